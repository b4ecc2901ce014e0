# Limber-DCC top level
include = "signoff/dcc_top.limits.toml"
design = "designs/dcc_top.json"
patience = 3

# The lane's views, which -D lane_views=FOLDER replaces
[vars]
lane_views = "build/flow/dcc_lane/results/asap7/dcc_lane/base"

# Modes, from one constraint file
[[mode]]
name = "func"
sdc = ["constraints/dcc_top.sdc"]
vars = { DCC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dcc_top.sdc"]
vars = { DCC_MODE = "shift" }

# Port budgets beyond the specification's
# Shift mode keeps the functional percentages, of the 10 ns period.
[[timing.port]]
name = ["rd_*"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["ctl_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# Shift mode leaves scan_en free so that its tree and the capture cycle are
# timed; it takes the scan inputs' budget.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0, 50]

# Functional mode reads no chain, so the scan ports get a nominal 10% outside share.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 10]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 10]

# Hardened lane, eight copies, from the lane's flow
[[macro]]
name = "dcc_lane"
lef = "$lane_views/dcc_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/dcc_lane_slow.lib", typical = "$lane_views/dcc_lane_typical.lib", fast = "$lane_views/dcc_lane_fast.lib" }
report = "build/signoff-runs/lane/report.json"

# SRAMs inside the lanes
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Register and write port bits with no function
[[allow]]
what = "unread_input"
names = ["ctl_addr[0]", "ctl_addr[1]", "ctl_wdata[4]", "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]",
         "ctl_wdata[8]", "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]",
         "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]",
         "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]",
         "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"]
reason = "byte address bits 1 and 0 are ignored, and no register has a writable bit above bit 3 (Interface, Register port and Registers)"

[[allow]]
what = "constant_output"
names = ["wr_bits[0]", "wr_bits[1]", "wr_bits[2]", "wr_bits[3]", "wr_bits[4]"]
reason = "a beat holds whole 32-bit words, so bits 4 to 0 of its length are 0 (Interface, Write port)"

# Top flow results
[files]
synth = "build/flow/dcc_top/results/asap7/dcc_top/base/1_2_yosys.v"
odb = "build/flow/dcc_top/results/asap7/dcc_top/base/6_final.odb"
gds = "build/flow/dcc_top/results/asap7/dcc_top/base/6_final.gds"

# Configuration into the core
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold"]
reason = "the holding register changes only while request and acknowledge agree, and the core loads its copy on the synchronized request"

# Status back to the register file
[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
reason = "the status holding register changes only while request and acknowledge differ, and the control side loads it on the synchronized acknowledge"

# Handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "each toggle passes a two-stage synchronizer in the other domain"

# Asynchronous resets in functional use
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each port clears the first two stages of its own synchronizer, which releases on its clock"

# Asynchronous resets in shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the tester drives the functional resets directly and holds them still while it shifts"

# Scan from the floorplan on
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after the floorplan and the top's own chains are stitched at placement, so those scan_out bits are driven only in the layout"
