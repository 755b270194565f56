# Operand gather unit

`operand_gather` feeds matrix tiles from a 256 x 1,024-bit warp register file
to the tensor core of one GPU SM quadrant, one 1,024-bit beat per cycle at
1,066 MHz on ASAP7. The register file is eight logical banks with a diagonal
skew, each bank two `fakeram_256x64` macros, sixteen in all. A bank arbiter
replays the second register of a beat when one rotation cannot place both,
a rotate at 128-bit granularity and a 16-bit element swizzle assemble the
tiles, and tiles leave on a credit-based port. Writeback enters as whole
registers, and configuration and counters sit behind AXI4-Lite.

![placement of the release 1.2.2 layout](runs/img/17_units.png)

The macros (blue) stand in a south and a north row, each pair facing over
a pin channel that holds its banks' address and data registers (green).
The band between the rows carries read data east and write data to the
banks, with the writeback registers (purple) at the west edge. The
crossbar takes the east of the block: the rotate, swizzle and tile output
registers (orange) around the swizzle's multiplexers, the grey mass in the
east half of the band. The 67 islands of spare cells are magenta. Grey
cells are logic and buffers, whose names synthesis flattens, so only
registers are coloured by unit. Run rel-454eb28, drawn by
`flow/scripts/layout_picture.py --units` from the ECO stage's DEF (`make
signoff` writes it as `build/operand_gather/reports/7_eco_units.png`).

**Release 1.2.2** is commit `454eb28`, and it is **not signed off**. Run
rel-454eb28 is one uninterrupted `make signoff THREADS=8` from a fresh
clone of `454eb28` beside the locked limits, with an empty build folder.
Port skew, release 1.2.1's miss, now passes at every corner (43.9 ps at SS
against 46.9 ps, no port register over), as do every other sign-off check,
the area and cell goals and 9 of the 10 own checks. Two goals miss by a
little: setup +9.7 ps against +10 ps and hold at FF +4.9 ps against +6 ps,
both in `signoff/pending`; and the own view read-back fails on the FF
clock insertion of the Liberty views (8.4 ps from the layout's, bound
8 ps). **Release 1.3.1**, the STATUS.CREDIT_STALL bit by metal only on
release 1.2.2's base layers, stopped in that run on two router shorts and
was built again on the same build folder after `bd64090` (see
"Releases"). Release 1.1 (commit `9f51fc0`) remains the signed-off
release. The figures below are rel-454eb28's unless the run column names
another. Records are in [runs/](runs/runs.rst), and "own" rows are the
project's scripts (`make own-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-major rate | 1,000 beats per 1,000 cycles | 1,000 | rel-454eb28, bench `test=workload` |
| Transposed rate | full rate (1,000 beats per 1,000 cycles) | 1,000 | rel-454eb28, bench `test=workload` |
| Latency, request to first beat | at most 8 cycles | 7 | rel-454eb28, bench `test=workload` |
| Synthesized cells | about 48,000, at most 72,000 | 40,723 | rel-454eb28 |
| Placed cells in the routed layout, taps and fill excluded | about 48,000; release goal at most 50,400 | 50,181 with 1,086 spares and 6 delay cells | rel-454eb28 |
| Hold buffers | | 4,478, 1,105 of them the kit's hold cells on the writeback inputs (release 1.2.1: 4,234, 1.1: 3,728) | rel-454eb28, `hold_buffers.py` |
| Standard-cell area | release goal at most 6,400 um^2 | 6,381.7 um^2 with 135.2 um^2 of spares (release 1.2.1: 6,365.9) | rel-454eb28 |
| Spare cells | at least 1.5% of the standard-cell area; every register within 20 um of a complete island; every AXI register within 20 um of an `axi_clk` spare flop | 2.12%; 19.60 um at most; 18.44 um at most | own, rel-454eb28 |
| Die area, fixed at RTL freeze | 33,200 to 33,240 um^2 | 33,230 um^2 (222.156 x 149.58 um) | rel-454eb28 |
| Utilization | 53% at the outline | 56.2% routed | rel-454eb28 |
| Setup, SS 0.63 V 100 C, 5% OCV | met; release goal +10 ps | **+9.7 ps** (goal missed) | rel-454eb28 |
| Hold, SS, TT and FF, both modes | met; release goal +6 ps kept for flat timing | +13.9, +12.1, **+4.9 ps** (goal missed at FF) | rel-454eb28 |
| Port skew, `clk` | at most 46.9 ps at SS, TT and FF; aim 42 ps | 43.9, 32.9, 25.6 ps, no port register over (release 1.2.1: 72.5 ps at SS) | rel-454eb28 |
| Clock-pin slew at TT | at most 60 ps | 49.2 ps | rel-454eb28 |
| Data-pin slew | Liberty's 320 ps | no pin over | rel-454eb28 |
| Buffer at every switching port | every port | passed | rel-454eb28 |
| SLVT share | at most 35% | 6.3% | own, rel-454eb28 |
| Sustained power at TT | | 118.7 mW (89.1 mW macros) | rel-454eb28 |
| Static IR drop, fed at bump sites 50 um apart | at most 3% per rail | 1.13% | rel-454eb28 |
| Idle power, standard cells, share of full load | at most 15% | 6.4% (1.99 of 31.37 mW) | own, rel-454eb28 |
| Control outputs known after reset | none unknown | none, RTL and netlist | own, rel-454eb28 |
| Scan shift through 16 chains | every chain | 16 of 16, spare flops included | own, rel-454eb28 |
| Line and branch coverage | at least 90% | 98.7% and 98.0% | rel-454eb28 (and in CI) |
| DRC, LVS | clean | passed | rel-454eb28 |
| Hand-off views read back | Liberty within 5 ps of flat timing at SS, TT and FF; clock insertion within 8 ps | slack within 1.17 ps; **clock insertion at FF 8.4 ps over the layout's** (own check failed) | own, rel-454eb28 |
| Abstract: no obstruction over a pin, a clear path from the edge | every pin | passed | own, rel-454eb28 |
| Routing trial from the abstract | every edge, pin layer and rail | 0 violations | own, rel-454eb28 |
| Metal-only trial | only the touched nets rerouted, base layers kept | `frozen` passed | rel-454eb28, trial configuration |

## Releases

Each release is built by `make signoff` from its commit, beside the locked
limits, with an empty build folder; its release verdict is
`signoff run signoff/operand_gather.toml --release` on that build.

### Release 1.2.2: port windows and hold cells (not signed off)

Commit `454eb28`; `bd64090` after it changes the metal-only stage for
release 1.3.1, and the commits after that add the pending rows, the
sign-off record and documents. The RTL, testbench, constraints, outline,
spare plan and STATUS.CREDIT_STALL patch are release 1.2.1's. Two flow
changes ([run record](runs/17-release-122.rst), with the before-and-after
table for releases 1.1, 1.2.1 and 1.2.2):

- **Port windows.** Each port unit (a port group's registers on one clock
  branch) has a window at each corner: the 46.9 ps limit less 5 ps, less
  the drift that its earliest and latest register showed from the stage to
  sign-off on release 1.2.1 (`flow/port_drift.txt`). After its last clock
  edit the tree stage times the writeback gate on the taps nearest its aim
  and keeps the best inside its window, moves the ungated registers up
  their delay chain and gives late gates earlier taps until every unit is
  inside, and stops where one is not; the global-route stage checks every
  unit again at SS, TT and FF, each corner in a session of its own.
- **Hold cells for the writeback inputs.** The kit's hold cells are freed
  for those endpoints' repair alone, tier by tier from `HB4xp67` down, so
  that each takes the smallest cell that covers its need.

Results of run rel-454eb28 (`make signoff THREADS=8`, one uninterrupted
run of 7,232 s on a fresh clone of `454eb28` with an empty build folder):

- `signoff run` on the release configuration: 29 checks passed, `goals`
  failed on setup (+9.7 ps) and hold at FF (+4.9 ps); `clocks` passed,
  with port skew at 43.9, 32.9 and 25.6 ps at SS, TT and FF and no port
  register over the limit (`make port-groups`: writeback -36.2 to +23.9 ps,
  tile output -34.1 to +43.9 ps at SS).
- 50,181 placed cells, 6,381.7 um^2, 4,478 hold buffers (1,105 of them
  hold cells), 6 delay cells, clock skew 157.6 ps, setup +9.7 ps, hold
  +13.9, +12.1 and +4.9 ps, wire 551,975 um, 118.7 mW.
- Own checks: 9 of 10 passed. The view read-back failed on one item, the
  Liberty views' latest `clk` insertion at FF, 8.4 ps over the layout's
  against a bound of 8 ps (7.5 ps in release 1.2.1); the slack comparisons
  stayed within 1.17 ps of flat timing against 5 ps.
- The trial's sign-off run: 29 checks passed, `frozen` included, `goals`
  failed on the release layout's hold and setup.
- The make target ended with an error, since release 1.3.1's metal-only
  stage stopped on two router shorts (below).
- Runs record-454eb28, record-trial-454eb28 and release-454eb28:
  SIGNOFF OPEN for both records (`--record`, tree of `ae58575`), 28
  checks passed with the lock compared and only the pending goals open,
  committed as `4781cbc`; runs release-454eb28 and release-trial-454eb28
  (`--release`, tree of `96b8133`): **SIGNOFF FAIL**, 29 checks passed with
  the lock compared, `record` included; `goals` fails on setup and hold,
  which the release bars do not allow open.
- Run faults-454eb28 (`make own-faults THREADS=4` on that build): 18 of 18
  faults caught, `port_drift_unmeetable` among them.

### Release 1.3.1: STATUS.CREDIT_STALL by metal only on release 1.2.2 (not signed off)

The same patch, testbench and change design as release 1.3, on release
1.2.2's base layers; the change file is picked again on release 1.2.2's
global-route database ([run record](runs/18-credit-stall-131.rst)).

- In run rel-454eb28 the metal-only stage stopped on two M2 shorts: the
  output pins of two spare buffers of island i19 lie under held wires of an
  `axi_clk` leaf and `axi_awaddr[6]`, which the global-route database that
  the pick reads does not show. `d181c37` lists those spares in
  `eco/credit_stall_avoid.txt`, and the pick takes another AXI island's
  buffer for `axi_wdata[2]` and inverter pairs for the hold delay.
- `make credit-stall-release THREADS=8` at `d181c37` on the rel-454eb28
  build (not the one uninterrupted run): 41 nets rerouted, 0 violations,
  2 minutes 44 seconds, 6.9 GB. The change's sign-off passed 29 checks,
  `frozen` included (base layers, pins, outline, tree and M8, M9, V8
  unchanged), and failed `goals` on release 1.2.2's setup and hold and on
  the placed-cell goal, which still named release 1.2.1's 49,937 cells;
  `5d5f76e` sets it to release 1.2.2's 50,181.
- Scan shift passed on all 16 chains of the changed netlist, and the spare
  check with the 23 used spares marked. The mask list names 13 changed
  masks, M1 to M7 and V1 to V6, and no base layer; the abstract equals
  release 1.2.2's byte for byte; the hand-off `build/handoff_credit_stall`
  holds 18 files.
- Run record-credit-stall-454eb28 (`--record`, tree of `4781cbc`): SIGNOFF
  OPEN, 28 checks passed with only release 1.2.2's pending goals open,
  committed as `96b8133`. Run release-credit-stall-454eb28 (`--release`,
  tree of `96b8133`): **SIGNOFF FAIL**, 29 checks passed with the lock
  compared, `frozen` and `record` included; `goals` fails on release
  1.2.2's setup and hold.
- The patched bench fails on the frozen RTL and on release 1.2.2's
  synthesized and final netlists, in the five runs that read the new bit
  (run csfails-454eb28, `make credit-stall-fails
  CREDIT_STALL_GATES=build/operand_gather/7_eco`).

### Release 1.3: STATUS.CREDIT_STALL by metal only on release 1.2.1 (not signed off)

Commit `f93aace`. It is a metal-only change on release 1.2.1's base layers:
STATUS gets bit 2, CREDIT_STALL (read, write 1 to clear), set by a beat
that could not start for want of a credit whether or not COUNT_EN is set.
The frozen RTL, testbench, model and scripts are release 1.2.1's; the
function change is the patch `eco/credit_stall.patch`, which `make
credit-stall` applies to a copy, and the layout change is the change file
`eco/credit_stall.tcl`, derived from the patched netlist by `make
credit-stall-pick` and built by the metal-only stage
([run record](runs/16-credit-stall.rst)).

- The change uses 23 spares of 5 islands (i19, i20, i27, i28, i30): two `axi_clk` flops (write data
  bit with a hold multiplexer, clear command), two `clk` flops (edge
  detect, sticky bit), a buffer at `axi_wdata[2]`, the read data bit's gate
  rebuilt from an AOI22 with the 0x004 decode, and spare buffers and
  inverters as hold delay and on one long net. It loads eleven existing
  nets, each with 185 ps of setup or more.
- The metal-only stage rerouted its 41 nets with 0 violations in 2 minutes
  23 seconds at 6.6 GB, and held every other routed net and the M8, V8
  and M9 shapes unchanged.
- In run rel-7ee72f0 (`make credit-stall-release` at `f93aace` on that
  build, the step that `make signoff` ends with) the change's sign-off
  passed every check but release 1.2.1's port skew (open) and `record`,
  `frozen`, `equiv`, `rtl`, `bench` and `gatesim` on the patched design
  included, and held its goals: hold +7.9 ps, setup +10.8 ps, 0 cells
  added, moved or resized, 49,937 placed cells and 41 nets rerouted. The
  scan shift check passed on all 16 chains of the changed netlist.
- The mask list names 13 changed masks, M1 to M7 and V1 to V6, and no base
  layer; the hand-off `build/handoff_credit_stall` holds 18 files, its
  abstract equal byte for byte to release 1.2.1's.
- Run record-credit-stall-7ee72f0 (`--record` on that build, tree of
  `b730cab`) read SIGNOFF OPEN, 28 checks passed with only the pending port
  skew open, and its figures are committed as `d7a0b01`. Run
  release-credit-stall-7ee72f0 (`--release`, tree of `d7a0b01`): **SIGNOFF
  FAIL**, 29 checks passed with the lock compared, `frozen`, `goals` and
  `record` included; `clocks` fails on release 1.2.1's port skew.
- The patched bench fails on release 1.2.1's RTL and on its synthesized
  and final netlists, in the five runs that read the new bit (run
  csfails-7ee72f0, `make credit-stall-fails
  CREDIT_STALL_GATES=build/operand_gather/7_eco`), and CI runs it on the
  patched copy.

### Release 1.2.1: spare flops on both clocks and hold at its cause (not signed off)

Commit `7ee72f0`; `acf59ae` after it adds the pending rows, and the
commits after that change only the sign-off record and documents. The RTL,
testbench, constraints and outline are release 1.2's. The spares keep
release 1.2's 67 islands: the XNOR2 of every set goes, the six islands by
the AXI registers take two `axi_clk` spare flops each with a hold
multiplexer, inverters and a pin buffer, and the four by the STATUS
registers a second `clk` flop (1,086 cells, 135.2 um^2). The ECO stage
ends with delay cells on the endpoints still under 8 ps, routing only the
nets they split with every other wire held. The trial is picked again on
this layout, with a fourth change that clones an AXI register into an
`axi_clk` spare flop ([run record](runs/15-release-121.rst), with the
before-and-after table for releases 1.1, 1.2 and 1.2.1).

- Run rel-7ee72f0: `make signoff THREADS=8` on a fresh clone of `491bb15`
  beside the locked limits, with an empty build folder, to the ECO stage;
  then, after `7ee72f0` fixed the ECO stage's corners, `make signoff` in
  the same clone at `7ee72f0`, which reran the ECO stage onward. Every
  sign-off check passed except `clocks` (port skew 72.5 ps at SS and
  51.0 ps at TT, the writeback input group), and every goal held: 49,937
  placed cells, 6,365.9 um^2, setup +10.8 ps, hold +14.5, +14.2 and
  +7.9 ps. All ten own checks passed, and the hand-off holds 40 files.
- The trial in that run rerouted its 16 nets with 0 violations in
  1 minute 40 seconds at 5.4 GB, and its sign-off run passed every check
  but the same `clocks` items, `frozen` included (0 cells added, moved,
  removed or resized, 16 nets rerouted).
- Runs record-7ee72f0 and record-trial-7ee72f0 (`--record` on that build,
  tree of `acf59ae`) renewed `runs/signoff.csv`, committed as `b730cab`;
  each read SIGNOFF OPEN, 28 checks passed with the lock compared and only
  the pending port skew open.
- Run release-7ee72f0 (`--release` on that build, tree of `b730cab`):
  **SIGNOFF FAIL**, 29 checks passed with the lock compared, `record` and
  `goals` included; `clocks` fails on port skew, which the release bars do
  not allow open.
- Run faults-7ee72f0 (`make own-faults THREADS=4` on that build): 17 of 17
  faults caught, `spare_axi_flop_on_clk` and `spare_island_removed` among
  them.

### Release 1.2: spare cells and the metal-only stage (not signed off)

Commit `960e34c`; `2673ef9` after it adds the pending rows, and the commits
after that change only the sign-off record and documents. The RTL,
testbench, constraints and outline are release 1.1's. The layout carries
1,120 spare cells in 67 islands (140.0 um^2, 2.20% of the standard-cell
area), placed fixed and tied off before global placement, with the spare
flops on a clock branch of their own and in the scan chains; every
functional register stands within 19.60 um of a complete island. `make
metal-eco` reconnects spares and routes only the touched nets, and `make
signoff` ends with a trial of it (`eco/trial.tcl`): two spare inverters in
series on a crossbar register's output, a request decoder `OAI21`
rebuilt from a spare, and a beat sequencer credit register cloned into a
spare flop that takes two of its five loads
([run record](runs/14-spares.rst), with the before-and-after table).

- Run rel-960e34c (`make signoff THREADS=8` on a fresh clone, 98 minutes): every sign-off check passed. The goals check failed on hold
  (+1.7 ps at FF against +6 ps, one port-held endpoint) and `record` on
  the area, which the spares moved. All nine own checks passed, the spare
  check and the view read-back on all three pin lines among them, and the
  hand-off holds 38 files with the spare inventory.
- The metal-only trial in that run rerouted its 12 nets with 0 router
  violations in 1 minute 55 seconds at 5.9 GB, and compared 50,588 held
  routed nets and the M8, V8 and M9 shapes with the release layout, all
  equal. Its sign-off run passed every check, `frozen` included
  (`cells_added` 0, `cells_moved` 0, `nets_rerouted` 12), and failed the
  same hold goal (+1.7 ps) and `record`. The scan shift check passed on
  all 16 chains of the trial netlist.
- Runs record-960e34c and record-trial-960e34c (`--record` on that build,
  tree of `2673ef9`) renewed `runs/signoff.csv` for both configurations,
  committed as `07754e3`. Each read SIGNOFF OPEN, 28 checks passed with
  the lock compared and only the pending hold goal open.
- Run release-960e34c (`--release` on that build, tree of `07754e3`):
  **SIGNOFF FAIL**, 29 checks passed with the lock compared, `record`
  included; the goals check fails on the open hold row, which the release
  bars do not allow.
- Run faults-960e34c (`make own-faults THREADS=4` on that build): 16 of
  16 faults caught, `spare_island_removed` and the abstract fault failing
  all three pin lines among them.
- The earlier candidate rel-aacd299 failed port skew (52.9 ps), hold
  (-2.2 ps at FF) and the grid check (2,080 spare supply pins open).
  `960e34c` mends the grid and port skew and brings that endpoint to
  +1.7 ps (run record, "Failed candidate rel-aacd299").

### Release 1.1: hold-buffer recovery

Commit `9f51fc0`; `f2b4f88` after it renews only the sign-off record
`runs/signoff.csv`, and the commits after that change only documents and
run records. The RTL, testbench, constraints and outline are release
1.0's. The scan chains are stitched again by clock leaf after the tree,
with each chain's end flops kept near the clock's mean arrival, and global
route repairs hold to a margin for each class of endpoint, derived in the
plan from what each class lost from global route to sign-off on release
1.0. Hold buffers fell from 9,302 to 3,728, placed cells from 53,945 to
48,372 and standard-cell area from 6,599.2 to 6,194.1 um^2; hold is now
+7.4 ps at FF (+10.8 before), setup +14.1 ps (+14.4), port skew 37.0 ps
(44.7), and idle power stays at 4.7% of full load
([run record](runs/13-hold-recovery.rst), with the before-and-after
table).

- Run rel-9f51fc0 (`make signoff THREADS=8`, 111 minutes with a second
  build on the machine): every check passed but `record`, since area and
  wire length had moved; all eight own checks passed, the view read-back
  and the routing trial included.
- Run record-9f51fc0 (`--record` on that build) renewed
  `runs/signoff.csv`, committed as `f2b4f88`.
- Run release-9f51fc0 (`--release` on that build, tree of `f2b4f88`):
  **SIGNOFF PASS**, 30 checks passed with the lock compared and the
  release goals held (`placed_cells` at most 50,400, `cell_area_um2` at
  most 6,300, hold at least +6 ps, setup at least +10 ps); `frozen`,
  `antenna`, `rebuilt` and `levels` not applicable.
- Run faults-9f51fc0 (`make own-faults THREADS=4` on that build): fifteen
  of fifteen faults caught.
- The hand-off is `build/handoff/` of that build, 36 files listed with
  their hashes in its `MANIFEST`, which names `f2b4f88` and the sign-off
  run as PASS. [doc/integration.rst](doc/integration.rst) gives the
  quadrant its numbers.

An earlier candidate, run rel-5c246c8, failed sign-off on port skew
(47.2 ps) and on the hold goal (+5.1 ps); `9f51fc0` answers both (run
record, "Failed candidate").

### Release 1.0.1: an abstract whose pins a router can reach

Commit `b3f0829`. It changes the views, their checks and the documents
only, and its layout, RTL and testbench are release 1.0's: the abstract
LEF is written from the layout by `flow/scripts/abstract.py`, with
obstructions on routing and cut layers only, open over each pin and its
clearance and along each M9 strap; the view read-back fails on an
obstructed pin or a blocked path from the edge; and own check
`abstract-trial` routes the stand-in top from the abstract
([run record](runs/12-abstract.rst)).

- Run rel-b3f0829 (`make signoff THREADS=8`): SIGNOFF PASS with the lock
  compared, all eight own checks passed, hand-off of 36 files with the new
  abstract.
- Run release-b3f0829 (`--release` on that build): **SIGNOFF PASS**, 30 checks passed with the lock
  compared; `frozen`, `antenna`, `rebuilt` and `levels` not applicable.
- The layout is byte for byte release 1.0's: its GDS, with the write time
  that the GDS writer stamps set to release 1.0's, has the SHA-256 in
  release 1.0's `MANIFEST` (`scripts/gds_stamp_match.py`, run
  gds-compare-b3f0829), and the netlist, the Liberty files and 22 other
  hand-off files keep release 1.0's hashes.
- Run faults-b3f0829 (`make own-faults THREADS=4` on that build): fifteen
  of fifteen faults caught, `lef_bloated_obstruction` (release 1.0's
  abstract written again) and `trial_wire_cut` among them.

### Release 1.0

Commit `9ab5428`; the commits up to `b351fb3` after it change only
documents and run records. Run rel-9ab5428 is `make signoff` on a fresh
clone of `9ab5428` beside the locked limits, with an empty build folder
(123 minutes), and release-9ab5428, `--release` on its build, read
**SIGNOFF PASS**, 30 checks passed with the lock compared; seven own checks
passed, and faults-9ab5428 caught thirteen of thirteen faults
([run record](runs/11-release.rst)). Its figures: 53,945 placed cells,
9,302 hold buffers, 6,599.2 um^2, setup +14.4 ps, hold +12.1, +14.7 and
+10.8 ps, 118.8 mW, IR drop 1.13%. Its abstract obstructs every pin; use
release 1.0.1's abstract with its layout.

## Closed and open

Figures in this README come from run rel-454eb28 at `454eb28` (release
1.2.2) and the steps on its build named under "Releases"; the commits after
`454eb28` change only the metal-only stage and release 1.3.1's change file
(`bd64090`, `d181c37`), goals, pending rows, records and documents.

Closed: the specification and review table, the protocol model check, the
full-size RTL with `FULL_SWIZZLE_GROUPS` = 8 (frozen at `6227e6d`), the
bench with coverage and mutants, the kit set-up without the withdrawn
256x128 macro, synthesis, the constraints for both modes, the outline fixed
at the freeze figures and held by its goal, the flow from floorplan to GDS
with the ECO stage and its delay cells, port skew on the spare-cell base
(43.9, 32.9 and 25.6 ps at SS, TT and FF against 46.9 ps, each port unit
held to a window at the tree stage and after global route), the
writeback inputs' hold cells, every sign-off check on the release 1.1 and
1.2.2 layouts but the goals, the release 1.1 goals, the area and cell
goals on release 1.2.2, the spare cells on both clocks and their check,
the spare flops' clock arrivals, the metal-only ECO stage and its trial
with `frozen` passing, the STATUS.CREDIT_STALL patch, its bench and its
change file through the metal-only stage on release 1.2.2 (0 violations,
13 metal masks, no base layer), the hand-off views read back against
flat timing in slack, the abstract with reachable pins and its routing
trial, and the own checks, each seen to fail on its fault input (`make
own-faults`, `make credit-stall-masks-fault`, `make port-window-fault`).

Open:

- Release 1.2.2 misses two goals: setup +9.7 ps at SS against +10 ps
  (swizzle group 1's select to result path) and hold +4.9 ps at FF against
  +6 ps (a macro input of bank 6). The ECO stage swaps only setup paths
  under 4 ps, and it judges hold on the finish stage's extraction with its
  delay cells estimated, never on its own extraction after routing them,
  where that endpoint fell from +8.0 to +4.9 ps. Both stand in
  `signoff/pending` for the release, trial and release 1.3.1
  configurations, so none is signed off and the release bars fail. A
  second ECO round on the routed extraction was written and tried on a copy
  of the build, and its swap session stopped twice inside OpenSTA on the
  same input where two other sessions ran through; it is not in the flow.
- The own view read-back fails on one item: the Liberty views' latest
  `clk` insertion at FF is 8.4 ps over the layout's clock report against a
  bound of 8 ps (release 1.2.1: 7.5 ps, passed). The cause was not found.
- Port skew at SS is 43.9 ps on `tile_tag[5]`, within the limit but over
  the 42 ps aim: from global route to sign-off the ungated tile output
  registers moved 12.8 ps against the 7.5 ps of the drift table, which was
  measured on release 1.2.1. `make port-drift` on the rel-454eb28 build
  gives the next table; it has not been taken into `flow/port_drift.txt`.
- Release 1.3.1 was not built by the one uninterrupted run: that run's
  metal-only stage stopped on two router shorts, and the change file was
  picked again and built on the same build folder afterwards. The pick
  reads the global-route database, which cannot show a held wire over a
  spare's pin; the two such spares are listed by hand in
  `eco/credit_stall_avoid.txt`.
- Clock skew is 157.6 ps. Spare flops by the writeback and tile output
  groups arrive up to 48.7 ps away from their neighbours at SS; the
  hand-off gives the offsets, and a change file there must time its paths
  with them.
- One mutant survives, the reset of `u_event_counters.clear_seen`. It is
  equivalent: it differs only when `rst_n` is released while an AXI clear
  is asserted, and the counters are zero in that cycle either way (review
  table, row C6).
- No quadrant-level run has read the views; the stand-in in tests/cases is
  the only top that has. No shift-mode timing model is written; the
  quadrant times scan shift flat.
- The stand-in drives most inputs with ideal edges and a few through a
  `BUFx2`; an edge slower than the SDC's driver is extrapolated in the
  models' check tables and has not been compared with flat timing.
- The routing trial uses OpenROAD's router only. Another router's pin
  access rules and the quadrant's real floorplan are not covered.
- The mask list counts M1 shapes outside the placed cells as metal, so a
  change whose router lands on a pin changes the M1 mask too.

## Building

The project needs the machine's `signoff` command (version 1.6; the runs above used 1.6d), ORFS with
its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. `build/` may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `.ci/run` | the CI test: bench, coverage and mutants through `signoff`, the patched bench of release 1.3 (`--only design,bench`), the flow through placement, the floorplan check and `signoff run --early` |
| `make kit` | run-time copy of the ASAP7 platform without `fakeram_256x128` |
| `make synth` | ORFS synthesis |
| `make place` | floorplan on the fixed outline, macros, pins, power grid, scan flops, placement |
| `make place-check` | the placed design against the fixed outline, the floorplan and the scan targets |
| `make final` | scan stitching, clock trees with each port unit held to its window at SS and FF, global routing with the windows checked again at SS, TT and FF, detailed routing, fill, netlist, SPEF and GDS |
| `make eco` | the ECO stage on the routed database: threshold-voltage swaps for setup, slew and hold, delay cells on the endpoints still under 8 ps with only their nets routed again, a new GDS and the layout picture |
| `make views` | hand-off views: late and early Liberty per corner with setup and hold tabled over the input edge, each corner in its own session, LEF, GDS, netlist, SPEF, SDC, port slack per corner |
| `make own-checks` | the project's own checks on the ECO layout, the view read-back and the spare check (counts, tie-off, area share and reach against `flow/spares/islands.txt`) included |
| `make own-faults` | each own check on a copy of the layout, views or kit with its fault from tests/faults; passes when every check fails |
| `make port-groups` | on a finished build: each port group's earliest and latest register against the `clk` mean at SS, TT and FF from sign-off's arrivals, with the registers over the limit on each side (a breakdown of sign-off's port skew item; `make signoff` runs it) |
| `make port-drift` | on a finished build: the drift of each port unit from the tree stage's final report and from global route to sign-off, written to `flow/port_drift.txt.new` for review |
| `make port-window-fault` | the global-route stage's port window check with an unmeetable drift table; passes when the check stops (part of `make own-faults`) |
| `make hold-report` | on a finished build: hold buffers by what they feed at the tree, global-route and ECO stages, and the hold slack that each class of endpoint loses from global route to sign-off at FF |
| `make signoff` | `make final`, `make eco`, `make views`, the whole `signoff` run on the ECO layout, `make port-groups`, the own checks, the spare flops' clock arrivals, the hand-off folder `build/handoff`, `make trial` and `make credit-stall-release` |
| `make spare-arrivals` | each spare flop's clock arrival at SS and FF beside the functional registers on its clock within 20 um of its island |
| `make metal-eco ECO=eco/NAME.tcl` | the metal-only ECO stage: the change file reconnects cells of the ECO layout, only the nets it touches are routed again, and stage `8_NAME` gets its database, DEF, netlist, SPEF and GDS, with its report (touched nets, held nets compared, time and memory) |
| `make trial` | `make metal-eco ECO=eco/trial.tcl`, the sign-off run of `signoff/operand_gather_eco_trial.toml` on `8_trial`, and the scan shift and spare checks on it |
| `make trial-pick` | picks the trial's cells and nets again on the global-route database and writes `eco/trial.tcl` |
| `make credit-stall` | the release 1.3 patch (`eco/credit_stall.patch`) applied to a copy of the RTL, testbench and model under `build/eco/credit_stall`, with its design description |
| `make credit-stall-synth` | synthesis of the patched copy |
| `make credit-stall-fails` | the patched bench on the frozen RTL (and, with `CREDIT_STALL_GATES`, on a layout's netlist); passes only when the new checks fail |
| `make credit-stall-pick` | derives `eco/credit_stall.tcl` from the patched netlist's difference on the global-route database: taps, spares of the nearest islands, hold delay from spares |
| `make credit-stall-release` | release 1.3: the patched copy and netlist, `make metal-eco ECO=eco/credit_stall.tcl`, the sign-off run of `signoff/operand_gather_credit_stall.toml`, the scan shift and spare checks, the changed layout's views, the mask list and the hand-off folder `build/handoff_credit_stall` |
| `make credit-stall-masks-fault` | the mask list on a copy of the release GDS with one fin deleted; passes when the mask list fails |
| `make spare-plan` | plans the spare islands again on the floorplan and writes `flow/spares/islands.txt` (`SPARE_DENSITY_DB` names the placed database that gives the cell density) |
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
