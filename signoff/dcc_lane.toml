# Limber-DCC lane partition
include = ["signoff/dcc_lane.limits.toml", "signoff/dcc_lane_common.toml"]
design = "designs/dcc_lane.json"

# Modes, from one constraint file
[[mode]]
name = "func"
sdc = ["constraints/dcc_lane.sdc"]
vars = { DCC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dcc_lane.sdc"]
vars = { DCC_MODE = "shift" }

# Lane flow results
[files]
synth = "build/flow/dcc_lane/results/asap7/dcc_lane/base/1_2_yosys.v"
odb = "build/flow/dcc_lane/results/asap7/dcc_lane/base/6_final.odb"
gds = "build/flow/dcc_lane/results/asap7/dcc_lane/base/6_final.gds"
