include = ["signoff/operand_gather.limits.toml", "signoff/power_sources.toml", "signoff/operand_gather.design.toml"]

[vars]
# the reduced-swizzle variant runs the same bench on a generated copy of the RTL
design = "design.json"
# the signed-off layout is the ECO stage's, which swaps flavours on the routed database
layout = "build/operand_gather/7_eco"

[files]
synth = "build/synth/results/asap7/operand_gather/base/1_2_yosys.v"

[[allow]]
what = "unread_input"
names = ["axi_wdata[2]"]
reason = "an AXI write bit that no register defines before release 1.3, which the interface note says is ignored"

[[fault]]
name = "withdrawn_shape"
build = "sh tests/faults/withdrawn_shape.sh"
command = "python3 scripts/check_macro_shape.py --kit build/kit/asap7"
says = "fakeram_256x128"

# RELEASE 1.2 GOALS
# Hold buffers were a sixth of release 1.0's placed cells. The placed count
# stays within 5% of the estimate of about 48,000, spare cells included, and
# the cell area allows release 1.1's 6,300 um2 plus the spares. The hold and
# setup margins keep the sign-off slack that flat timing at the quadrant needs.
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
