# Limber-DCC lane partition, 1.06 GHz revision
include = ["signoff/dcc_lane.limits.toml", "signoff/dcc_lane_common.toml"]
design = "designs/dcc_lane.json"

# Revision clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "period_ns"
max = 0.943

# Modes, from one constraint file
[[mode]]
name = "func"
sdc = ["constraints/dcc_lane.sdc"]
vars = { DCC_MODE = "func", PERIOD = "943", BUDGET_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/dcc_lane.sdc"]
vars = { DCC_MODE = "shift" }

# Workload at the revision's period
[power]
workload = "test=workload +period_ns=0.943"

# ECO results
[files]
synth = "build/flow/dcc_lane/results/asap7/dcc_lane/base/1_2_yosys.v"
odb = "build/flow/dcc_lane/results/asap7/dcc_lane/1g06/6_final.odb"
gds = "build/flow/dcc_lane/results/asap7/dcc_lane/1g06/6_final.gds"

# Base revision
[frozen]
start = "build/flow/dcc_lane/results/asap7/dcc_lane/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the revision is a timing ECO on the base revision's routed database: cells are resized, swapped in threshold, buffered or moved, and function, pins, outline and the clock tree stay"
