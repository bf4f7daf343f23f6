import sys

# The SDC without its port delays, so that no path starts at an input port or
# ends at an output port.
source, target = sys.argv[1], sys.argv[2]
dropped = 0
with open(source) as sdc, open(target, "w") as out:
    for line in sdc:
        if line.split()[:1] in (["set_input_delay"], ["set_output_delay"]):
            dropped += 1
            continue
        out.write(line)
if dropped == 0:
    sys.exit(f"no port delay in {source}")
print(f"{dropped} port delays of {source} left out of {target}")
