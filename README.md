# Operand gather unit

`operand_gather` feeds matrix tiles from a 256 x 1,024-bit warp register file
to the tensor core of one GPU SM quadrant, one 1,024-bit beat per cycle at
1,066 MHz on ASAP7. The register file is eight logical banks with a diagonal
skew, each bank two `fakeram_256x64` macros, sixteen in all. A bank arbiter
replays the second register of a beat when one rotation cannot place both,
a rotate at 128-bit granularity and a 16-bit element swizzle assemble the
tiles, and tiles leave on a credit-based port. Writeback enters as whole
registers, and configuration and counters sit behind AXI4-Lite.

![placement of the release layout](runs/img/10_units.png)

The macros (blue) stand in a south and a north row, each pair facing over
a pin channel that holds its banks' address and data registers (green).
The band between the rows carries read data east and write data to the
banks, with the writeback registers (purple) at the west edge. The
crossbar takes the east of the block: the rotate, swizzle and tile output
registers (orange) around the swizzle's multiplexers, the grey mass in the
east half of the band. Grey cells are logic and buffers, whose names
synthesis flattens, so only registers are coloured by unit. Run
rel-cb69ba2, drawn by `flow/scripts/layout_picture.py --units` from the ECO
stage's DEF (`make signoff` writes it as
`build/operand_gather/reports/7_eco_units.png`).

**Release 1.0**, commit `91c6358`, layout from run rel-cb69ba2 (`make
signoff` on a fresh clone of `cb69ba2` beside the locked limits, with an
empty build folder). Its sign-off passed every check but the record (the
layout had moved since the figures were last recorded), and the release run
on its build reads **SIGNOFF PASS** with the locked limits compared (see
"Release 1.0"). The figures below are that run's unless the run column
names another. Records are in [runs/](runs/runs.rst), and "own" rows
are the project's scripts (`make own-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-major rate | 1,000 beats per 1,000 cycles | 1,000 | rel-cb69ba2, bench `test=workload` |
| Transposed rate | full rate (1,000 beats per 1,000 cycles) | 1,000 | rel-cb69ba2, bench `test=workload` |
| Latency, request to first beat | at most 8 cycles | 7 | rel-cb69ba2, bench `test=workload` |
| Synthesized cells | about 48,000, at most 72,000 | 40,723 | rel-cb69ba2 |
| Cells in the routed layout, fill excluded |  | 59,262 (flow), 53,945 placed (sign-off) | rel-cb69ba2 |
| Die area, fixed at RTL freeze | 33,200 to 33,240 um^2 | 33,230 um^2 (222.156 x 149.58 um) | rel-cb69ba2 |
| Utilization | 53% at the outline | 53.8% placed at freeze (place-4), 56.9% routed | rel-cb69ba2 |
| Setup, SS 0.63 V 100 C, 5% OCV | met | +14.4 ps | rel-cb69ba2 |
| Hold, SS, TT and FF, both modes | met, +6 ps kept for flat timing | +12.1, +14.7, +10.8 ps | rel-cb69ba2 |
| Clock-pin slew at TT | at most 60 ps | 50.6 ps | rel-cb69ba2 |
| Data-pin slew | Liberty's 320 ps | no pin over | rel-cb69ba2 |
| Buffer at every switching port | every port | passed | rel-cb69ba2 |
| SLVT share | at most 35% | 5.5% | own, rel-cb69ba2 |
| Idle power, standard cells, share of full load | at most 15% | 4.7% (1.48 of 31.54 mW) | own, rel-cb69ba2 |
| Static IR drop, fed at bump sites 50 um apart | at most 3% per rail | 1.13% VDD, 1.11% VSS | rel-cb69ba2 |
| Control outputs known after reset | none unknown | none, RTL and netlist | own, rel-cb69ba2 |
| Scan shift through 16 chains | every chain | 16 of 16 | own, rel-cb69ba2 |
| Line and branch coverage | at least 90% | 98.7% and 98.0% | rel-cb69ba2 (and in CI) |
| DRC, LVS | clean | passed | rel-cb69ba2 |
| Hand-off views read back | Liberty within 5 ps of flat timing | 2 of 36 comparisons over the bound, both pessimistic (reset hold -12.9 ps, scan_in setup -5.1 ps at SS); optimistic at most +2.1 ps | own, rel-cb69ba2 at `b0139f6` |

## Release 1.0

Release 1.0 is commit `91c6358`. Its layout was built by run rel-cb69ba2
(`make signoff` on a fresh clone of `cb69ba2` beside the locked limits,
with an empty build folder, 132 minutes). The later commits change no input
of a layout stage, so on that build only the views were written again with
the final `flow/scripts/views.tcl` of `b0139f6` (late and early models,
input edges), then the own checks and the hand-off ran again, and
`signoff run --record` wrote `runs/signoff.csv`, committed as `91c6358`
with the pending row. The release verdict is run release-cb69ba2, `signoff
run signoff/operand_gather.toml --release` on that build at `91c6358`:
**SIGNOFF PASS**, 30 checks passed and the lock compared, with `frozen`,
`antenna`, `rebuilt` and `levels` not applicable. Six of the seven own
checks pass on that build, and the seventh, the view read-back, is open
(below).

The hand-off is `build/handoff/` of that build: GDS, abstract LEF, late and
early Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC for both
modes, sign-off timing reports, port slack, clock report, power, IR drop
and the view read-back, listed with their hashes in its `MANIFEST`.
[doc/integration.rst](doc/integration.rst) gives the quadrant its numbers.

Closed: the specification and review table, the protocol model check, the
full-size RTL with `FULL_SWIZZLE_GROUPS` = 8 (frozen at `6227e6d`), the
bench with coverage and mutants, the kit set-up without the withdrawn
256x128 macro, synthesis, the constraints for both modes, the outline fixed
at the freeze figures and held by its goal, the flow from floorplan to GDS
with the ECO stage, hold of at least +6 ps at every corner in both modes,
every sign-off check on the release layout, and the own checks listed above,
each seen to fail on its fault input (`make own-faults`, run
faults-f635253 on the release build, twelve of twelve faults caught).

Open:

- The view read-back (own check `view-readback`, pending row
  `view-readback`) fails on two of 36 comparisons, both on the pessimistic
  side: at SS the Liberty reads hold at the reset inputs 12.9 ps below flat
  timing and setup at `scan_in` 5.1 ps below, against the 5 ps bound. The
  early model keeps ideal input edges, which the reset inputs' long wires
  make too fast. The TT Liberty and shift mode are not read back.
- `make signoff` of rel-cb69ba2 itself exited non-zero: its sign-off failed
  only the record check, because `runs/signoff.csv` still held
  clean-3391a2d's figures before this layout was recorded, and its
  view read-back ran with the views of `cb69ba2` (up to 15.8 ps
  optimistic at the inputs), which `b0139f6` replaced.
- One mutant survives, the reset of `u_event_counters.clear_seen`. It is
  equivalent: it differs only when `rst_n` is released while an AXI clear
  is asserted, and the counters are zero in that cycle either way (review
  table, row C6). The mutant bars pass (30 of 30 and 19 of 20).
- No quadrant-level run has read the views; the stand-in in tests/cases is
  the only top that has.

## Building

The project needs the machine's `signoff` command (version 1.6), ORFS with
its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. `build/` may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `.ci/run` | the CI test: bench, coverage and mutants through `signoff`, the flow through placement, the floorplan check and `signoff run --early` |
| `make kit` | run-time copy of the ASAP7 platform without `fakeram_256x128` |
| `make synth` | ORFS synthesis |
| `make place` | floorplan on the fixed outline, macros, pins, power grid, scan flops, placement |
| `make place-check` | the placed design against the fixed outline, the floorplan and the scan targets |
| `make final` | scan stitching, clock trees, routing, fill, netlist, SPEF and GDS |
| `make eco` | the ECO stage on the routed database: threshold-voltage swaps for setup, slew and hold, a new GDS and the layout picture |
| `make views` | hand-off views: late and early Liberty per corner, each corner in its own session, LEF, GDS, netlist, SPEF, SDC, port slack per corner |
| `make own-checks` | the project's own checks on the ECO layout, the view read-back included |
| `make own-faults` | each own check on a copy of the layout, views or kit with its fault from tests/faults; passes when every check fails |
| `make signoff` | `make final`, `make eco`, `make views`, the whole `signoff` run on the ECO layout, the own checks and the hand-off folder `build/handoff` |
| `make handoff` | collects the hand-off folder with its manifest from the views, the sign-off run and the own checks |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make bench-reduced` | the same bench on a copy of the RTL at 6 full swizzle groups |
| `make model` | the Murphi models (needs Debian's `rumur`; not in CI) |

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, timing and ordering, enough to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/model_check.rst](doc/model_check.rst): the protocol model check
- [doc/integration.rst](doc/integration.rst): notes for the SM quadrant, with the hand-off's numbers
- [runs/runs.rst](runs/runs.rst): the run records
