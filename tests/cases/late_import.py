import pathlib
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
text = source.read_text()

# The tile's import write is held back three cycles behind registers on the
# ungated clock, which keep the tile's clock running until it lands.
edits = [
    ("    assign root_enable = !rst_n || ctl_run || cfg_valid || activity;",
     "    logic [2:0] late_import;\n"
     "    assign root_enable = !rst_n || ctl_run || cfg_valid || activity || (|late_import);"),
    ("    assign import_write = hop_valid && hop_xin_valid && hop_import_bank != 2'd0;",
     "    always_ff @(posedge clk) late_import <= {late_import[1:0], hop_valid && hop_xin_valid && hop_import_bank != 2'd0};\n"
     "    assign import_write = late_import[2];"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{source}: the line to change is not found once: {old.strip()}")
    text = text.replace(old, new)
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{target}: import write three cycles late")
