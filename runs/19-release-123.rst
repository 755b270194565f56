Macro check derate (release 1.2.3) and STATUS.CREDIT_STALL on it (release 1.3.2)
================================================================================

Release 1.2.2 (run rel-454eb28) missed its setup goal by 0.3 ps and its
hold goal at FF by 1.1 ps, and its worst hold endpoint, a bank 6 write
data input of the RAM, rested on a derate that was not applied: the
constraints derated the RAM's cell delays only, and a cell-delay derate
does not reach a timing check, so its setup and hold checks stood at the
view's 50 ps where the plan gives 55 ps. Release 1.2.3 keeps release
1.2.2's RTL, testbench, outline, spare plan and patch. Its run is
rel-3b2e208, one uninterrupted ``make signoff THREADS=8`` on a fresh clone
of ``3b2e208`` beside the locked limits, with an empty build folder; the
runs before it found the two flow faults that it mends. Every flow stage
ran on 8 threads.

Constraints
-----------

Both modes' constraints now derate the RAM's checks too::

    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]

A one-register case in OpenSTA (a ``DFFHQNx1`` driving ``we_in``, FF
Liberty) read ``library hold time 50.000`` and ``library setup time
-50.000`` without them and 55.000 for both with them. In the release run
every RAM input path of sign-off's hold report reads ``library hold time
0.0550``.

Tree stage: the ungated registers
---------------------------------

Run rel-c47ac0d (``make signoff THREADS=8`` on a fresh clone of
``c47ac0d``, the constraints change and an ECO setup margin of 14 ps)
stopped at the tree stage after 10 minutes::

    [ERROR FLW-0307] 9 port units outside their windows, first writeback/ungated SS 68.01628915722252 68.13803963341299 -46.199999999999996 37.6

The new placement changed the tree. The second late-gate pass moved 25
gates of 128 registers each earlier by 13 to 46 ps and hung several of
them on the ungated root's delay chain, so the ``clk`` mean moved earlier
and the ungated units went from 27 ps after it (first pass) to 70 ps
(second pass). The port window step then found no single-load delay
buffer above the ungated root to bypass. Where none is left, the root now
takes an earlier tap, timed like a gate's on the taps whose predicted
shift is nearest its aim, 5 ps inside the ungated windows' upper edge.

.. list-table::
   :header-rows: 1

   * - Tree stage on rel-c47ac0d's stitch database
     - Taps timed for the root
     - Ungated units at SS, latest
     - Result
   * - as committed
     - none
     - +72.6 to +80.7 ps
     - FLW-0307, 9 units outside
   * - root move, 6 taps
     - 6, best 41 um away
     - tile output +37.4 ps (window 34.4)
     - FLW-0307, 1 unit outside
   * - root move, 16 taps (the release)
     - 16, best 29 um away
     - +15.7 to +23.8 ps
     - every unit inside at the tree stage and at SS, TT and FF after
       global route

The global-route database of the last row has 49,501 standard cells,
3,893 hold buffers (1,090 of them hold cells) and 6,344.5 um^2, against
50,086, 4,478 and 6,377.4 um^2 for release 1.2.2's (trial t5). The trial
and release 1.3.2 change files were picked on it (``107f7d5``).

ECO stage: a register slowed for hold
-------------------------------------

Run rel-107f7d5 is ``make signoff THREADS=8`` on a fresh clone of
``107f7d5``. Its global-route database equals byte for byte the one above.
The finish stage read setup +7.2 ps and hold -4.6 ps at FF. The first ECO
pass took setup to +17.7 ps with one swap and hold at FF to +8.1 ps with
165 swaps and 9 delay cells, but its estimate after the delay cells, and
the routed extraction, read setup -1.8 ps (TNS -1,876.8 ps)::

    Endpoint: u_register_file.g_bank[5].write_data_q[16]$_DFF_P_
    ...  u_register_file.g_bank[5].write_data_q[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -60.7 1144.6   library setup time
    -1.8   slack (VIOLATED)

The register had been slowed from L to R for the RAM input that it feeds.
The hold swap's guard took the setup slack at the cell's outputs only, and
the slower flop's own setup time at its D pin, at +18.1 ps before, grew by
20 ps. The run was stopped in the views step. ``c52a916`` makes the guard
take every pin of the cell, and holds an endpoint that took a delay cell
to 12 ps (target 8 ps plus 4 ps) in the later rounds, since release
1.2.2's bank 6 endpoint fell from +8.0 ps estimated to +4.9 ps routed.
``make eco`` and ``make signoff`` then ran in the same clone at
``c52a916`` from the ECO stage on; no stage before it reads ``eco.tcl``.
The second pass kept three write data registers (``kept, 18.1 ps of
setup`` and two more), made 162 swaps and 13 delay cells, and its routed
extraction read setup +17.7 ps and hold +6.2 ps at FF. That run's
metal-only release was stopped by a machine restart, so the release was
built again in one run, rel-3b2e208, from a fresh clone.

Run rel-3b2e208
---------------

``make signoff THREADS=8`` on a fresh clone of ``3b2e208`` (the flow of
``c52a916``; the two commits after it change pending rows only) beside the
locked limits, with an empty build folder, ran for 157 minutes. Stage times:
tree 354 s, global route 559 s, detailed route 4,110 s, ECO 212 s. The ECO stage repeated rel-107f7d5's second
pass exactly: three write data registers kept (``kept, 18.1 ps of
setup`` for bank 5's bit 16), 162 swaps, 13 delay cells, and an estimate
of +17.7 ps setup and +8.1 ps hold at FF, which the routed extraction
read as +6.2 ps.

- Sign-off on the release configuration: **SIGNOFF PASS**, 30 checks
  passed with the lock compared; ``frozen``, ``antenna``, ``rebuilt`` and
  ``levels`` not applicable.
- Own checks on the release layout: all passed but the spare check, which
  fails on one AXI register's reach (20.93 um against 20 um, below). The
  view read-back passed (slack within 0.92 ps of flat timing, ``clk``
  insertion within 3.9 ps), as did the abstract's routing trial (2,294
  nets, 0 violations).
- ``make clock-pairs``: ``axi_clk`` may arrive at most 60.8, 30.4 and
  8.7 ps after ``clk`` at SS, TT and FF, and 95.1, 59.5 and 36.6 ps
  before it.
- Hand-off: 41 files in ``build/handoff``, its ``MANIFEST`` naming the
  commit and the sign-off run as PASS.
- Trial (``eco/trial.tcl`` of ``107f7d5``): 16 nets rerouted with 0 router
  violations in 1 minute 30 seconds; its sign-off run read SIGNOFF PASS,
  30 checks passed, ``frozen`` included. The own scan shift check on the
  trial netlist **failed**: chain 15 read 25 flops against 89. The AXI
  register clone had taken the buffer between the chain's last flop
  (``axi_bresp[1]``) and its ``scan_out`` gate, so the chain ended at the
  spare flop. The pick left out scan inputs but not buffers on the scan
  path. ``823c955`` leaves every load on a scan path with its register;
  the pick on this run's global-route database then clones
  ``axi_bresp[1]`` onto the inverter that it drives, its one functional
  load. Run trial-eb8703d (``make trial THREADS=8`` at ``eb8703d``
  on the same build, the new change file): 16 nets rerouted with 0 router
  violations in 1 minute 39 seconds at 5.4 GB; sign-off SIGNOFF PASS, 30
  checks passed, ``frozen`` included (0 cells added or moved); scan shift
  passed on all 16 chains, and the spare check failed only on the AXI
  reach, as on the release.
- Release 1.3.2 (``eco/credit_stall.tcl`` of ``107f7d5``): 49 nets
  rerouted with 0 router violations in 2 minutes 20 seconds at 6.7 GB. Its
  sign-off run passed 29 checks, ``frozen`` included, and failed
  ``goals`` only on the goals that still named release 1.3.1's layout
  (50,181 placed cells, 41 nets) and on release 1.2.2's two pending rows,
  under which nothing failed; ``8d11b75`` and ``eb8703d`` set and remove
  them. It reads setup +17.7 ps and hold +15.7, +15.6 and +6.2 ps at SS,
  TT and FF. The own checks on the changed layout, netlist, extraction and
  views passed but the spare check's AXI reach, as on the release:
  scan shift on all 16 chains, reset X, idle power (6.2% of full load),
  clock report, and the view read-back (slack within 0.93 ps of flat
  timing, ``clk`` insertion within 3.9 ps). ``make clock-pairs`` on it:
  ``axi_clk`` at most 60.9, 27.2 and 8.7 ps late and 95.3, 59.7 and
  36.8 ps early. The mask list names 13 changed masks, M1 to M7 and V1 to
  V6, and no base layer; the abstract equals the release's byte for byte;
  the hand-off ``build/handoff_credit_stall`` holds 36 files with the
  timing, clock pair, clock, power, IR and read-back reports.

Records, releases and faults
----------------------------

On the rel-3b2e208 build, with the lock compared in every run:

- Runs record-3b2e208, record-trial-3b2e208 and
  record-credit-stall-3b2e208 (``--record``, tree of ``eb8703d``, the
  trial's new change file built by trial-eb8703d): SIGNOFF PASS each, 29
  checks passed, ``runs/signoff.csv`` committed as ``11e98ce``.
- Runs release-3b2e208, release-trial-3b2e208 and
  release-credit-stall-3b2e208 (``--release``, tree of ``11e98ce``):
  **SIGNOFF PASS** each, 30 checks passed, ``record`` and ``goals``
  included (``frozen`` on the trial and release 1.3.2). The release 1.3.2
  hand-off was collected again from release-credit-stall-3b2e208's
  reports; its ``MANIFEST`` names ``11e98ce`` and that run as PASS.
- Run faults-3b2e208 (``make own-faults THREADS=4``): 18 of 18 faults
  caught. The spare check fails on this layout anyway (the AXI reach), so
  the target's rule, that each check fails, does not by itself show the
  two spare faults caught; their own items failed
  (``spare_axi_clk_flops 11 12``, ``spare_islands 66 67``).
- Run maskfault-3b2e208 (``make credit-stall-masks-fault``): the mask
  list failed on the copy of the release GDS with one fin deleted
  (``fin.drawing``, 1 differing), as it should.
- Run csfails-3b2e208 (``make credit-stall-fails
  CREDIT_STALL_GATES=build/operand_gather/7_eco THREADS=4``): the patched
  bench fails on the frozen RTL and on release 1.2.3's synthesized and
  final netlists in the five runs that read the new bit, with every seed.

Excerpts are in ``19-excerpts/``; the layout picture is
``img/19_units.png``.


Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2.2 (rel-454eb28)
     - Release 1.2.3 (rel-3b2e208)
   * - Release verdict (``--release``)
     - SIGNOFF FAIL (goals)
     - SIGNOFF PASS
   * - RAM setup and hold check
     - 50 ps
     - 55 ps
   * - Setup, SS
     - +9.7 ps
     - +17.7 ps
   * - Hold, SS / TT / FF
     - +13.9 / +12.1 / +4.9 ps
     - +15.2 / +15.6 / +6.2 ps
   * - Worst hold endpoint
     - bank 6 low macro, ``wd_in[3]``
     - bank 7 high macro, ``wd_in[24]`` from ``write_data_q[88]``
   * - Port skew, SS / TT / FF
     - 43.9 / 32.9 / 25.6 ps
     - 40.8 / 29.1 / 24.3 ps
   * - Placed cells
     - 50,181
     - 49,603
   * - Standard-cell area
     - 6,381.7 um^2
     - 6,349.3 um^2
   * - Hold buffers (hold cells)
     - 4,478 (1,105)
     - 3,893 (1,090)
   * - ECO swaps, delay cells
     - 167, 6
     - 162, 13
   * - Clock skew
     - 157.6 ps
     - 174.8 ps
   * - Wire length
     - 551,975 um
     - 552,616 um
   * - Sustained power at TT
     - 118.7 mW
     - 118.8 mW
   * - Idle share of full load
     - 6.4%
     - 6.2%
   * - View read-back, FF ``clk`` insertion
     - +8.4 ps (failed, bound 8)
     - +2.5 ps
   * - Detailed route
     - 3,125 s
     - 4,110 s

The spare check reads ``u_axi_lite_regs.clear_command`` 20.93 um from
island i20 against the plan's 20 um, so one AXI register is beyond an
``axi_clk`` spare flop's reach (``spare_axi_reach_max_um 20.93 20.0
FAIL``); the islands are placed before global placement, and the
constraints change moved the placement. Why release 1.2.2's FF insertion
stood 8.4 ps over was not found.

