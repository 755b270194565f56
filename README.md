# Operand gather unit

`operand_gather` feeds matrix tiles from a 256 x 1,024-bit warp register file
to the tensor core of one GPU SM quadrant, one 1,024-bit beat per cycle at
1,066 MHz on ASAP7. The register file is eight logical banks with a diagonal
skew, each bank two `fakeram_256x64` macros, sixteen in all. A bank arbiter
replays the second register of a beat when one rotation cannot place both,
a rotate at 128-bit granularity and a 16-bit element swizzle assemble the
tiles, and tiles leave on a credit-based port. Writeback enters as whole
registers, and configuration and counters sit behind AXI4-Lite.

![placed layout](runs/img/04_placed.png)

The design is **not signed off**. The RTL is frozen at commit `6227e6d`.
The layout figures below come from commit `c07da97` (run final-3, with the
whole `signoff` run full-3 on it) unless the run column names another;
records are in [runs/](runs/runs.rst), and "own" rows are the project's
scripts (`make own-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-major rate | 1,000 beats per 1,000 cycles | 1,000 | full-3, bench `test=workload` |
| Transposed rate | (full rate at 8 groups) | 1,000 | full-3, bench `test=workload` |
| Latency, request to first beat | at most 8 cycles | 7 | full-3, bench `test=workload` |
| Synthesized cells | about 48,000, at most 72,000 | 40,723 | full-3 |
| Cells in the routed layout, fill excluded | | 52,055 | final-3 |
| Utilization | 53% at the outline | 53.8% placed, 55.5% routed | place-4, final-3 |
| Setup, SS 0.63 V 100 C, 5% OCV | met | -7.0 ps on 3 endpoints | full-3 (open) |
| Hold, SS and FF | met | -1.5 ps on 1 endpoint at FF | full-3 (open) |
| Clock-pin slew at TT | at most 60 ps | 47.8 ps | full-3 |
| Data-pin slew | Liberty's 320 ps | 321.1 ps on 5 pins at FF | full-3 (open) |
| Buffer at every switching port | every port | 16 `scan_out` ports on their AND gates | full-3 (open, fixed in the stitch stage, not yet routed) |
| SLVT share | at most 35% | 6.1% | own, final-3 |
| Idle power, standard cells, share of full load | at most 15% | 4.9% (1.50 of 30.38 mW) | own, final-3 |
| Static IR drop, fed at bump sites 50 um apart | at most 3% per rail | 1.13% | full-3 |
| Control outputs known after reset | none unknown | none, RTL and netlist | own, final-3 |
| Scan shift through 16 chains | every chain | 16 of 16 | own, final-3 |
| DRC, LVS | clean | passed | full-3 |

## Closed and open

Closed: the specification and review table, the protocol model check, the
full-size RTL with `FULL_SWIZZLE_GROUPS` = 8 (frozen), the bench with
coverage and mutants, the kit set-up without the withdrawn 256x128 macro,
synthesis, the constraints for both modes, the flow from floorplan to GDS,
and these sign-off checks on the routed layout: bench, gate-level
simulation, equivalence, RTL match, crossings, size, placement, grid,
routing, power, IR drop, clocks, DRC and LVS. All six own checks pass on
final-3.

Open (each stands in [signoff/pending](signoff/pending)):

- Setup misses by 7.0 ps at SS on 3 swizzle endpoints and hold by 1.5 ps at
  FF on one AXI read-data bit (full-3). Global route read +15.2 and +7.9 ps.
  No ECO round has been run on final-3; the scripted ECO stage (`make eco`)
  did not converge on the earlier layout (run eco-1).
- 5 data pins reach 321.1 ps at FF against Liberty's 320 ps.
- The `scan_out` ports met their AND gates with no buffer in full-3. The
  stitch stage now adds one; that commit has not been routed or signed off.
- One row on the locked size figure: the locked `cells` is twice the
  specification's 48,000, so the configuration tightens the size bar back
  to the specification's.
- `make signoff` has not yet run end to end from a clean checkout. Final-3
  was built by `make final` in a build folder that already held synthesis,
  and sign-off and the own checks were started by hand.
- One mutant survives, the reset of the core-side copy of the AXI clear
  command (`u_event_counters.clear_seen`). No input sequence that the
  specification pins down shows it, because a clear may land on either core
  edge of its AXI cycle. The bars still pass (30 of 30 and 19 of 20).
- The hand-off views have a target (`make views`: Liberty at SS, TT and FF,
  each in a session of its own, the abstract LEF, GDS, netlist, SPEF and
  both SDC files). The script was run once at TT on final-3; the target as
  a whole has not been run.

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
| `make place` | floorplan, macros, pins, power grid, scan flops, placement |
| `make place-check` | the placed design against the floorplan and scan targets |
| `make final` | scan stitching, clock trees, routing, fill, netlist, SPEF and GDS |
| `make eco` | the scripted ECO round on the routed database |
| `make views` | hand-off views: Liberty per corner, LEF, GDS, netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | `make final`, the whole `signoff` run and the own checks |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make bench-reduced` | the same bench on a copy of the RTL at 6 full swizzle groups |
| `make model` | the Murphi models (needs Debian's `rumur`; not in CI) |

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, timing and ordering, enough to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/model_check.rst](doc/model_check.rst): the protocol model check
- [doc/integration.rst](doc/integration.rst): notes for the SM quadrant
