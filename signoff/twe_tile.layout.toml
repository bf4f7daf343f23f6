# SCAN
# The chains are stitched in layout. The RTL declares the scan ports, with
# scan_out tied low and scan_in unread, and the functional mode holds scan_en
# at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["issue_instr[59]", "issue_instr[60]", "issue_instr[61]", "issue_instr[62]", "issue_instr[63]"]
reason = "the instruction word's reserved bits 63:62 and import_source 61:59, which only the top's import select reads"

# PORT MODEL
# The spine drives each input through a BUFx2 and loads each output with
# about 4 fF. The budgets are each grade's, in its own configuration.
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
