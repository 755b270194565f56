# Operand gather unit

`operand_gather` feeds matrix tiles from a 256 x 1,024-bit warp register file
to the tensor core of one GPU SM quadrant, one 1,024-bit beat per cycle at
1,066 MHz on ASAP7. The register file is eight logical banks with a diagonal
skew, each bank two `fakeram_256x64` macros, sixteen in all. A bank arbiter
replays the second register of a beat when one rotation cannot place both,
a rotate at 128-bit granularity and a 16-bit element swizzle assemble the
tiles, and tiles leave on a credit-based port. Writeback enters as whole
registers, and configuration and counters sit behind AXI4-Lite.

![placement of the release 1.2.3 layout](runs/img/19_units.png)

The macros (blue) stand in a south and a north row, each pair facing over
a pin channel that holds its banks' address and data registers (green).
The band between the rows carries read data east and write data to the
banks, with the writeback registers (purple) at the west edge. The
crossbar takes the east of the block: the rotate, swizzle and tile output
registers (orange) around the swizzle's multiplexers, the grey mass in the
east half of the band. The 67 islands of spare cells are magenta. Grey
cells are logic and buffers, whose names synthesis flattens, so only
registers are coloured by unit. Run rel-3b2e208, drawn by
`flow/scripts/layout_picture.py --units` from the ECO stage's DEF (`make
signoff` writes it as `build/operand_gather/reports/7_eco_units.png`).

**Release 1.2.3** is the layout that commit `3b2e208` builds (its flow is
`c52a916`'s; the two commits after it change pending rows only), and it
is **signed off**: `signoff run signoff/operand_gather.toml --release` on
its build read SIGNOFF PASS (run release-3b2e208), and one own-check miss,
a spare's reach, is listed under "Open". Run rel-3b2e208 is one
uninterrupted `make signoff THREADS=8` from a fresh clone of `3b2e208`
beside the locked limits, with an empty build folder. **Release 1.3.2**,
the STATUS.CREDIT_STALL bit by metal only on release 1.2.3's base layers,
is built by the same run, and its release run read SIGNOFF PASS (run
release-credit-stall-3b2e208). Before them, release 1.1 (commit `9f51fc0`)
was the last release signed off. The figures below are rel-3b2e208's. Timing, power and IR figures rest on the RAM's typical-only
view with the plan's 10% derate, and are estimates (marked "est."). Records
are in [runs/](runs/runs.rst), and "own" rows are the project's scripts
(`make own-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-major rate | 1,000 beats per 1,000 cycles | 1,000 | rel-3b2e208, bench `test=workload` |
| Transposed rate | full rate (1,000 beats per 1,000 cycles) | 1,000 | rel-3b2e208, bench `test=workload` |
| Latency, request to first beat | at most 8 cycles | 7 | rel-3b2e208, bench `test=workload` |
| Synthesized cells | about 48,000, at most 72,000 | 40,723 | rel-3b2e208 |
| Placed cells in the routed layout, taps and fill excluded | about 48,000; release goal at most 50,400 | 49,603 with 1,086 spares and 13 delay cells | rel-3b2e208 |
| Hold buffers | | 3,893, 1,090 of them the kit's hold cells on the writeback inputs (release 1.2.2: 4,478) | rel-3b2e208, `hold_buffers.py` |
| Standard-cell area | release goal at most 6,400 um^2 | 6,349.3 um^2 with 135.2 um^2 of spares | rel-3b2e208 |
| Spare cells | at least 1.5% of the standard-cell area; every register within 20 um of a complete island; every AXI register within 20 um of an `axi_clk` spare flop | 2.13%; 19.49 um at most; **20.93 um** (own check failed) | own, rel-3b2e208 |
| Die area, fixed at RTL freeze | 33,200 to 33,240 um^2 | 33,230 um^2 (222.156 x 149.58 um) | rel-3b2e208 |
| Utilization | 53% at the outline | 56.1% routed | rel-3b2e208 |
| Setup, SS 0.63 V 100 C, 5% OCV, RAM checks derated 10% | met; release goal +10 ps | +17.7 ps (est.) | rel-3b2e208 |
| Hold, SS, TT and FF, both modes | met; release goal +6 ps kept for flat timing | +15.2, +15.6, +6.2 ps (est.; the worst endpoint is a RAM input) | rel-3b2e208 |
| Port skew, `clk` | at most 46.9 ps at SS, TT and FF; aim 42 ps | 40.8, 29.1, 24.3 ps, no port register over | rel-3b2e208 |
| Clock-pin slew at TT | at most 60 ps | 48.0 ps | rel-3b2e208 |
| Data-pin slew | Liberty's 320 ps | no pin over | rel-3b2e208 |
| Buffer at every switching port | every port | passed | rel-3b2e208 |
| SLVT share | at most 35% | 6.0% | own, rel-3b2e208 |
| Sustained power at TT | | 118.8 mW (est.; 89.1 mW macros) | rel-3b2e208 |
| Static IR drop, fed at bump sites 50 um apart | at most 3% per rail | 1.13% (est.) | rel-3b2e208 |
| Idle power, standard cells, share of full load | at most 15% | 6.2% (1.97 of 31.54 mW) (est.) | own, rel-3b2e208 |
| Control outputs known after reset | none unknown | none, RTL and netlist | own, rel-3b2e208 |
| Scan shift through 16 chains | every chain | 16 of 16, spare flops included | own, rel-3b2e208 |
| Line and branch coverage | at least 90% | 98.7% and 98.0% | rel-3b2e208 (and in CI) |
| DRC, LVS | clean | passed | rel-3b2e208 |
| Hand-off views read back | Liberty within 5 ps of flat timing at SS, TT and FF; clock insertion within 8 ps | slack within 0.92 ps; `clk` insertion within 3.9 ps, `axi_clk` within 0.3 ps | own, rel-3b2e208 |
| Abstract: no obstruction over a pin, a clear path from the edge | every pin | passed | own, rel-3b2e208 |
| Routing trial from the abstract | every edge, pin layer and rail | 0 violations | own, rel-3b2e208 |
| Metal-only trial | only the touched nets rerouted, base layers kept | 16 nets rerouted, 0 violations, `frozen` passed, scan shift 16 of 16 chains | trial-eb8703d on the rel-3b2e208 build, trial configuration |
| Release 1.3.2 (STATUS.CREDIT_STALL by metal only) | base layers kept, signed off | 49 nets rerouted, 0 violations, `frozen` passed; 13 metal masks, no base layer; SIGNOFF PASS | rel-3b2e208, release 1.3.2 configuration |

## Releases

Each release is built by `make signoff` from its commit, beside the locked
limits, with an empty build folder; its release verdict is
`signoff run CONFIG --release` on that build. Each run record gives the
release's changes, runs and before-and-after figures.

| Release | Commit | Change | Build run | Verdict (`--release`) | Record |
|---|---|---|---|---|---|
| 1.0 | `9ab5428` | first full layout | rel-9ab5428 | SIGNOFF PASS; abstract obstructs every pin | [11](runs/11-release.rst) |
| 1.0.1 | `b3f0829` | abstract written from the layout, routing trial | rel-b3f0829 | SIGNOFF PASS | [12](runs/12-abstract.rst) |
| 1.1 | `9f51fc0` | hold-buffer recovery | rel-9f51fc0 | SIGNOFF PASS | [13](runs/13-hold-recovery.rst) |
| 1.2 | `960e34c` | spare cells, metal-only stage and trial | rel-960e34c | SIGNOFF FAIL: hold goal (+1.7 ps at FF) | [14](runs/14-spares.rst) |
| 1.2.1 | `7ee72f0` | spare flops on both clocks, ECO delay cells | rel-7ee72f0 | SIGNOFF FAIL: port skew (72.5 ps) | [15](runs/15-release-121.rst) |
| 1.3 | `f93aace` | STATUS.CREDIT_STALL by metal on 1.2.1 | rel-7ee72f0 | SIGNOFF FAIL: 1.2.1's port skew | [16](runs/16-credit-stall.rst) |
| 1.2.2 | `454eb28` | port windows, hold cells | rel-454eb28 | SIGNOFF FAIL: setup (+9.7 ps), hold at FF (+4.9 ps) | [17](runs/17-release-122.rst) |
| 1.3.1 | `d181c37` | STATUS.CREDIT_STALL by metal on 1.2.2 | rel-454eb28 (same build, after it) | SIGNOFF FAIL: 1.2.2's goals | [18](runs/18-credit-stall-131.rst) |
| 1.2.3 | `3b2e208` | RAM check derate, ungated root tap, ECO swap guard | rel-3b2e208 | SIGNOFF PASS (release-3b2e208) | [19](runs/19-release-123.rst) |
| 1.3.2 | `3b2e208` | STATUS.CREDIT_STALL by metal on 1.2.3 | rel-3b2e208 (same run) | SIGNOFF PASS (release-credit-stall-3b2e208) | [19](runs/19-release-123.rst) |

### Release 1.2.3: the RAM's checks derated

The RTL, testbench, outline, spare plan and STATUS.CREDIT_STALL patch are
release 1.2.2's. Three changes:

- **RAM check derate.** Both modes' constraints derate the RAM's setup and
  hold checks by the plan's 10% (`set_timing_derate -cell_check`, late and
  early 1.10: 55 ps for the view's 50 ps) beside its cell delays, so the
  flow's repairs and sign-off time the checks that the plan states. The
  cell-delay derate alone never reached a check.
- **Ungated root tap.** Where no single-load delay buffer is left above
  the ungated root, the tree stage gives the root the earlier tap that puts
  the ungated port units nearest 5 ps inside their upper window edge.
- **ECO swap guard.** A hold swap keeps 40 ps of setup at every pin of the
  cell, the register's own D check included, and an endpoint that took a
  delay cell is held to 12 ps in the later rounds.

Results of run rel-3b2e208:

- Run rel-3b2e208 (`make signoff THREADS=8`, 157 minutes on a fresh
  clone with an empty build folder): the release configuration's sign-off
  read **SIGNOFF PASS**, 30 checks passed with the lock compared, every
  goal held (49,603 placed cells, 6,349.3 um^2, setup +17.7 ps, hold
  +6.2 ps at FF). The RAM input paths read a library setup and hold time
  of 55 ps.
- Own checks: all passed but the spare check's AXI reach (20.93 um against
  20 um, "Open"). The view read-back passed: Liberty slack within 0.92 ps
  of flat timing, `clk` insertion within 3.9 ps. Hand-off: 41 files in
  `build/handoff`.
- The trial: its sign-off run read SIGNOFF PASS, `frozen` included, but
  the own scan shift check failed on the trial netlist's chain 15 (25
  flops against 89), since the AXI clone had taken a buffer on the chain's
  way to `scan_out`. `823c955` mends the pick. Run
  trial-eb8703d (`make trial THREADS=8` at `eb8703d` on the same build)
  rerouted the new change file's 16 nets with 0 router violations; its
  sign-off read SIGNOFF PASS, 30 checks passed, `frozen` included (0 cells
  added or moved), and scan shift passed on all 16 chains.
- Runs record-3b2e208, record-trial-3b2e208 and record-credit-stall-3b2e208
  (`--record` on that build, tree of `eb8703d`): SIGNOFF PASS each, 29
  checks passed with the lock compared, committed as `11e98ce`. Runs
  release-3b2e208 and release-trial-3b2e208 (`--release`, tree of
  `11e98ce`): **SIGNOFF PASS**, 30 checks passed with the lock compared,
  `record` included.
- Run faults-3b2e208 (`make own-faults THREADS=4` on that build): 18 of 18
  faults caught, `port_drift_unmeetable` and `trial_wire_cut` among them;
  the two spare-check faults only weakly ("Open").

### Release 1.3.2: STATUS.CREDIT_STALL by metal only on release 1.2.3

STATUS gets bit 2, CREDIT_STALL (read, write 1 to clear), set by a credit
stall (see the interface note) whether or not COUNT_EN is set.
The frozen RTL, testbench and model are release 1.2.3's; the function
change is the patch `eco/credit_stall.patch`, which `make credit-stall`
applies to a copy, and the layout change is `eco/credit_stall.tcl`, picked
from the patched netlist by `make credit-stall-pick` on release 1.2.3's
global-route database and built by the metal-only stage. `make signoff`
ends with `make credit-stall-release`, which signs it off with
`signoff/operand_gather_credit_stall.toml`, writes its views, runs the own
checks that judge a layout on it and collects `build/handoff_credit_stall`.

- In run rel-3b2e208: 49 nets rerouted with 0 router violations in 2
  minutes 20 seconds at 6.7 GB, every cell of release 1.2.3 in place. The
  change's sign-off passed 29 checks, `frozen`, `equiv`, `rtl`, `bench`
  and `gatesim` on the patched design included, and failed `goals` only
  on goals and pending rows that still named release 1.3.1's layout,
  which `8d11b75` and `eb8703d` set and remove. It reads setup +17.7 ps
  and hold +15.7, +15.6 and +6.2 ps at SS, TT and FF (est.).
- Own checks on the changed layout, netlist, extraction and views: scan
  shift (16 of 16 chains), reset X, idle power (6.2%), clock report and
  view read-back passed (slack within 0.93 ps, `clk` insertion within
  3.9 ps); the spare check fails on the same AXI reach as the release.
  The allowed skew between the clock pins is 8.7 ps late and 36.8 ps early
  for `axi_clk` at FF.
- The mask list names 13 changed masks, M1 to M7 and V1 to V6, and no
  base layer; the abstract equals release 1.2.3's byte for byte; the
  hand-off `build/handoff_credit_stall` holds 36 files, the timing, clock,
  power, IR and read-back reports among them.
- Run release-credit-stall-3b2e208 (`--release` on that build, tree of
  `11e98ce`): **SIGNOFF PASS**, 30 checks passed with the lock compared,
  `frozen` and `record` included. Its hand-off was collected again with
  that run's reports (`make credit-stall-handoff
  CREDIT_STALL_SIGNOFF=build/signoff/release-credit-stall-3b2e208`).
- The patched bench fails on the frozen RTL and on release 1.2.3's
  synthesized and final netlists, in the five runs that read the new bit
  (run csfails-3b2e208, `make credit-stall-fails
  CREDIT_STALL_GATES=build/operand_gather/7_eco`), and CI runs it on the
  patched copy.

The change files of releases 1.3 and 1.3.1 are in the history at `f93aace`
and `d181c37`; the metal-only stage of this tree builds only the current
one.

## Closed and open

Figures in this README come from run rel-3b2e208 at `3b2e208` and the
sign-off runs on its build named under "Releases"; the commits after
`3b2e208` change the trial's pick and change file (`823c955`), release
1.3.2's goals and pending rows, the sign-off record and documents.

Closed: the specification and review table, the protocol model check, the
full-size RTL with `FULL_SWIZZLE_GROUPS` = 8 (frozen at `6227e6d`), the
bench with coverage and mutants, the kit set-up without the withdrawn
256x128 macro, synthesis, the constraints for both modes with the RAM's
checks derated as the plan states, the outline fixed at the freeze figures
and held by its goal, the flow from floorplan to GDS with the ECO stage
and its delay cells, port skew (each port unit held to a window at the
tree stage and after global route), every sign-off check and goal on release 1.2.3, its trial and release
1.3.2 (setup +17.7 ps and hold +6.2 ps at FF with the RAM's checks at
55 ps), the spare cells on both
clocks and their check (one reach miss, below), the spare flops' clock
arrivals, the metal-only ECO stage and its trial, the STATUS.CREDIT_STALL
patch, its bench and its metal-only release with the same own checks and
hand-off reports as the release, the skew allowed between the two clock
pins, the hand-off views read back against flat timing, the abstract with
reachable pins and its routing trial, and the own checks, each seen to
fail on its fault input (`make own-faults`, `make credit-stall-masks-fault`,
`make port-window-fault`).

Open:

- The spare check fails on one item: `u_axi_lite_regs.clear_command`
  stands 20.93 um from island i20, the nearest with an `axi_clk` spare
  flop, against the plan's 20 um. The islands are placed before global
  placement, and the RAM check derate moved the placement; a fix to this
  register would need 0.93 um more wire from the spare. It stands in
  `signoff/pending` as an own-check row.
- The spare check already fails on the release layout, so `make
  own-faults` would count its two faults as caught even if their own items
  passed. In run faults-3b2e208 their own items failed
  (`spare_axi_clk_flops 11 12`, `spare_islands 66 67`), but the target
  does not require it.
- Clock skew is 174.8 ps at SS. At SS 49 of the 96 spare flops arrive
  outside the range of the functional registers within 20 um of their
  island, by up to 60.9 ps, and island i30's flop, whose neighbours are the
  early-clocked swizzle select registers, by 152.6 ps
  (`spares/arrivals_SS.rpt` of the hand-off). A change file there must time
  its paths with those offsets.
- The port drift table `flow/port_drift.txt` was measured on release 1.2.1;
  `make port-drift` on a finished build writes the next one, which has not
  been taken in.
- One mutant survives, the reset of `u_event_counters.clear_seen`. It is
  equivalent: it differs only when `rst_n` is released while an AXI clear
  is asserted, and the counters are zero in that cycle either way (review
  table, row C6).
- Why release 1.2.2's Liberty views read the FF `clk` insertion 8.4 ps
  over its layout's was not found; release 1.2.3's read 2.5 ps.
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
- The metal-only pick reads the global-route database, which cannot show a
  routed wire over a spare's pin; spares known to lie under one are listed
  by hand in `eco/credit_stall_avoid.txt`.

## Building

The project needs the machine's `signoff` command (version 1.6; the runs above used 1.6d), ORFS with
its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. `build/` may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `.ci/run` | the CI test: bench, coverage and mutants through `signoff`, the patched bench of STATUS.CREDIT_STALL (`--only design,bench`), the flow through placement, the floorplan check and `signoff run --early` |
| `make kit` | run-time copy of the ASAP7 platform without `fakeram_256x128` |
| `make synth` | ORFS synthesis |
| `make place` | floorplan on the fixed outline, macros, pins, power grid, scan flops, placement |
| `make place-check` | the placed design against the fixed outline, the floorplan and the scan targets |
| `make final` | scan stitching, clock trees with each port unit held to its window at SS and FF (the writeback gate, the ungated root and late gates taking the taps that put their units inside), global routing with the windows checked again at SS, TT and FF, detailed routing, fill, netlist, SPEF and GDS |
| `make eco` | the ECO stage on the routed database: threshold-voltage swaps for setup (paths under 14 ps), slew and hold (each swap keeping 40 ps of setup at every pin of the cell), delay cells on the endpoints still under 8 ps (12 ps once they have one) with only their nets routed again, a new GDS and the layout picture |
| `make views` | hand-off views: late and early Liberty per corner with setup and hold tabled over the input edge, each corner in its own session, LEF, GDS, netlist, SPEF, SDC, port slack per corner |
| `make own-checks` | the project's own checks on the ECO layout, the view read-back and the spare check (counts, tie-off, area share and reach against `flow/spares/islands.txt`) included |
| `make own-faults` | each own check on a copy of the layout, views or kit with its fault from tests/faults; passes when every check fails |
| `make port-groups` | on a finished build: each port group's earliest and latest register against the `clk` mean at SS, TT and FF from sign-off's arrivals, with the registers over the limit on each side (a breakdown of sign-off's port skew item; `make signoff` runs it) |
| `make port-drift` | on a finished build: the drift of each port unit from the tree stage's final report and from global route to sign-off, written to `flow/port_drift.txt.new` for review |
| `make port-window-fault` | the global-route stage's port window check with an unmeetable drift table; passes when the check stops (part of `make own-faults`) |
| `make hold-report` | on a finished build: hold buffers by what they feed at the tree, global-route and ECO stages, and the hold slack that each class of endpoint loses from global route to sign-off at FF |
| `make signoff` | `make final`, `make eco`, `make views`, the whole `signoff` run on the ECO layout, `make port-groups`, the own checks, the spare flops' clock arrivals, `make clock-pairs`, the hand-off folder `build/handoff`, `make trial` and `make credit-stall-release` |
| `make clock-pairs` | on a finished build: the worst sign-off slack of the register paths between `clk` and `axi_clk` each way at SS, TT and FF, one corner a session on sign-off's parasitics, and the skew between the two clock pins that they allow (`reports/own/clock-pairs.rpt`, handed off as `timing/clock_pairs.rpt`) |
| `make spare-arrivals` | each spare flop's clock arrival at SS and FF beside the functional registers on its clock within 20 um of its island |
| `make metal-eco ECO=eco/NAME.tcl` | the metal-only ECO stage: the change file reconnects cells of the ECO layout, only the nets it touches are routed again, and stage `8_NAME` gets its database, DEF, netlist, SPEF and GDS, with its report (touched nets, held nets compared, time and memory) |
| `make trial` | `make metal-eco ECO=eco/trial.tcl`, the sign-off run of `signoff/operand_gather_eco_trial.toml` on `8_trial`, and the scan shift and spare checks on it |
| `make trial-pick` | picks the trial's cells and nets again on the global-route database and writes `eco/trial.tcl`; a load on a scan path stays with its register |
| `make credit-stall` | the STATUS.CREDIT_STALL patch (`eco/credit_stall.patch`) applied to a copy of the RTL, testbench and model under `build/eco/credit_stall`, with its design description |
| `make credit-stall-synth` | synthesis of the patched copy |
| `make credit-stall-fails` | the patched bench on the frozen RTL (and, with `CREDIT_STALL_GATES`, on a layout's netlist); passes only when the new checks fail |
| `make credit-stall-pick` | derives `eco/credit_stall.tcl` from the patched netlist's difference on the global-route database: taps, spares of the nearest islands, hold delay from spares |
| `make credit-stall-release` | the metal-only release of STATUS.CREDIT_STALL: the patched copy and netlist, `make metal-eco ECO=eco/credit_stall.tcl`, the sign-off run of `signoff/operand_gather_credit_stall.toml`, the changed layout's views, the scan shift, spare, reset X, idle power, clock report and view read-back checks and `make clock-pairs` on the changed layout, the mask list and the hand-off folder `build/handoff_credit_stall` with the same timing, clock, power and IR reports as the release's |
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
