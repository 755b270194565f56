include = ["signoff/operand_gather.limits.toml", "signoff/power_sources.toml", "signoff/operand_gather.design.toml"]

[vars]
design = "design.json"
# the metal-only trial on the release layout, which stays the start
layout = "build/operand_gather/8_trial"

[files]
synth = "build/synth/results/asap7/operand_gather/base/1_2_yosys.v"

[[allow]]
what = "unread_input"
names = ["axi_wdata[2]"]
reason = "an AXI write bit that no register defines before release 1.3, which the interface note says is ignored"

[frozen]
start = "build/operand_gather/7_eco.odb"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "a metal-only change reconnects spare cells on the signal layers and leaves the base layers, pins, tree and power mesh as released"

# RELEASE 1.2 GOALS, HELD AFTER THE TRIAL
[[goal]]
figure = "placed_cells"
max = 50400

[[goal]]
figure = "cell_area_um2"
max = 6400

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.010
