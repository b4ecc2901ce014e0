# Limber-DCC lane partition, settings of both revisions

# Port budgets
# The lane's share of each path to and from the top's broadcast, return and
# reset registers, as the lane's constraints derive them from the floorplan.
[[timing.port]]
name = ["in_*", "cfg_*"]
input_pct = [0, 35]

[[timing.port]]
name = ["core_rst_n"]
input_pct = [0, 45]

[[timing.port]]
name = ["out_*"]
output_pct = [0, 35]

# Scan ports carry the specification's scan budgets in shift. Functional mode
# reads no chain and leaves half the period to the top's wires.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 40]

# Shift mode leaves scan_en free so that its tree and the capture cycle are
# timed; it takes the scan inputs' budget.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAMs, simulated by the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan from the floorplan on
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after the floorplan and the chains are stitched at placement, so scan_out is driven only in the layout"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["in_desc[26]", "in_desc[27]", "in_desc[28]", "in_desc[29]", "in_desc[30]", "in_desc[31]"]
reason = "descriptor bits 31 to 26 are reserved and ignored (Interface, Top-level ports, Read port)"
