include = ["signoff/operand_gather.limits.toml", "signoff/power_sources.toml", "signoff/operand_gather.design.toml"]

[vars]
# release 1.3.2, which adds STATUS.CREDIT_STALL to the patched copy by metal only on the release layout
design = "build/eco/credit_stall/design.json"
layout = "build/operand_gather/8_credit_stall"

[files]
synth = "build/eco/credit_stall/synth/results/asap7/operand_gather/base/1_2_yosys.v"

[frozen]
start = "build/operand_gather/7_eco.odb"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "a metal-only change reconnects spare cells on the signal layers and leaves the base layers, pins, tree and power mesh as released"

# RELEASE 1.3.2 GOALS
# The change keeps every cell of release 1.2.3 in place (49,603 placed cells
# in run rel-3b2e208) and reroutes only the 49 nets of its change file.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "placed_cells"
min = 49603
max = 49603

[[goal]]
figure = "nets_rerouted"
min = 49
max = 49
