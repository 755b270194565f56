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
rel-9ab5428, drawn by `flow/scripts/layout_picture.py --units` from the ECO
stage's DEF (`make signoff` writes it as
`build/operand_gather/reports/7_eco_units.png`).

**Release 1.0** is commit `9ab5428`. Run rel-9ab5428 is `make signoff` on
a fresh clone of that commit beside the locked limits, with an empty build
folder; it built the layout, the views and the hand-off, and its sign-off
and own checks passed. The release run on its build, release-9ab5428, reads
**SIGNOFF PASS** with the locked limits compared (see "Release 1.0"). The
figures below are rel-9ab5428's unless the run column names another.
Records are in [runs/](runs/runs.rst), and "own" rows are the project's
scripts (`make own-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-major rate | 1,000 beats per 1,000 cycles | 1,000 | rel-9ab5428, bench `test=workload` |
| Transposed rate | full rate (1,000 beats per 1,000 cycles) | 1,000 | rel-9ab5428, bench `test=workload` |
| Latency, request to first beat | at most 8 cycles | 7 | rel-9ab5428, bench `test=workload` |
| Synthesized cells | about 48,000, at most 72,000 | 40,723 | rel-9ab5428 |
| Cells in the routed layout, fill excluded |  | 59,262 (flow), 53,945 placed (sign-off) | rel-9ab5428 |
| Die area, fixed at RTL freeze | 33,200 to 33,240 um^2 | 33,230 um^2 (222.156 x 149.58 um) | rel-9ab5428 |
| Utilization | 53% at the outline | 53.8% placed at freeze (place-4), 56.9% routed | rel-9ab5428 |
| Setup, SS 0.63 V 100 C, 5% OCV | met | +14.4 ps | rel-9ab5428 |
| Hold, SS, TT and FF, both modes | met, +6 ps kept for flat timing | +12.1, +14.7, +10.8 ps | rel-9ab5428 |
| Clock-pin slew at TT | at most 60 ps | 50.6 ps | rel-9ab5428 |
| Data-pin slew | Liberty's 320 ps | no pin over | rel-9ab5428 |
| Buffer at every switching port | every port | passed | rel-9ab5428 |
| SLVT share | at most 35% | 5.5% | own, rel-9ab5428 |
| Idle power, standard cells, share of full load | at most 15% | 4.7% (1.48 of 31.54 mW) | own, rel-9ab5428 |
| Static IR drop, fed at bump sites 50 um apart | at most 3% per rail | 1.13% VDD, 1.11% VSS | rel-9ab5428 |
| Control outputs known after reset | none unknown | none, RTL and netlist | own, rel-9ab5428 |
| Scan shift through 16 chains | every chain | 16 of 16 | own, rel-9ab5428 |
| Line and branch coverage | at least 90% | 98.7% and 98.0% | rel-9ab5428 (and in CI) |
| DRC, LVS | clean | passed | rel-9ab5428 |
| Hand-off views read back | Liberty within 5 ps of flat timing at SS, TT and FF | all 54 comparisons within; worst +1.92 ps (TT) | own, rel-9ab5428 |

## Release 1.0

Release 1.0 is commit `9ab5428`; the commits after it change only
documents and run records. Run rel-9ab5428 is `make signoff` on a fresh
clone of `9ab5428` beside the locked limits, with an empty build folder
(123 minutes). Its layout is byte for byte that of the earlier
release candidates rel-017a714 and rel-cb69ba2, so the recorded figures in
`runs/signoff.csv` (run record-cb69ba2) still held, and its sign-off passed
every check with the lock compared. The release verdict is run
release-9ab5428, `signoff run signoff/operand_gather.toml --release` on that
build: **SIGNOFF PASS**, 30 checks passed and the lock compared, with
`frozen`, `antenna`, `rebuilt` and `levels` not applicable. All seven own
checks pass on that build, the view read-back included.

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
every sign-off check on the release layout, the hand-off views read back
against flat timing, and the own checks listed above, each seen to fail on
its fault input (`make own-faults`, run faults-9ab5428 on the release build,
thirteen of thirteen faults caught). `signoff/pending` is empty and has been removed.

Open:

- One mutant survives, the reset of `u_event_counters.clear_seen`. It is
  equivalent: it differs only when `rst_n` is released while an AXI clear
  is asserted, and the counters are zero in that cycle either way (review
  table, row C6). The mutant bars pass (30 of 30 and 19 of 20).
- No quadrant-level run has read the views; the stand-in in tests/cases is
  the only top that has. No shift-mode timing model is written; the
  quadrant times scan shift flat.
- The stand-in drives most inputs with ideal edges and a few through a
  `BUFx2`; an edge slower than the SDC's driver is extrapolated in the
  models' check tables and has not been compared with flat timing.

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
| `make views` | hand-off views: late and early Liberty per corner with setup and hold tabled over the input edge, each corner in its own session, LEF, GDS, netlist, SPEF, SDC, port slack per corner |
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
