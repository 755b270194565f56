Hold margin, fixed outline and release 1.0
==========================================

Run clean-3391a2d signed off with hold at +2.5 ps at FF, +4.9 ps at TT and
+6.2 ps at SS. Five endpoints lay under +6 ps at FF, in both modes::

    2.5  u_control_pipeline.stage_e2[5]$_SDFF_PN0_/SI  <- scan_in[7]
    4.5  u_axi_lite_regs.axi_rdata[27]$_SDFFCE_PN0P_/D <- u_event_counters.g_counter[3].u_counter.high[23]/QN
    5.2  u_axi_lite_regs.axi_rdata[22]$_SDFFCE_PN0P_/D <- u_event_counters.g_counter[2].u_counter.high[18]/QN
    5.5  u_register_file.g_bank[5].u_hi.u_macro/wd_in[24] <- u_register_file.g_bank[5].write_data_q[88]/QN
    5.9  u_register_file.g_bank[5].u_hi.u_macro/wd_in[34] <- u_register_file.g_bank[5].write_data_q[98]/QN

They are a scan input port, two one-cycle paths from the ``clk`` counters to
the ``axi_clk`` read-data register, and two macro write-data inputs. The
scan input was the only one under +6 ps at TT. Global route had repaired
hold to 15.0 ps, but legalizing the 1,624 hold buffers took the worst FF
hold to 7.4 ps before routing (``5_groute.log``)::

    final |       0 |    1624 |            0 |    +0.7% |  15.010 |   0.000 | ...
    worst_hold_slack_fast_ps 7.4

The ECO stage can only swap flavours, and the cells on the scan input path
had no slower twin. We therefore keep more hold in hand before routing: 25
ps, repaired in two rounds with legalization between them, and hold buffers
may not take a path's setup under the 25 ps setup margin. The ECO stage
swaps for hold up to 8 ps.

Trials at global route
----------------------

Each trial ran the global-route stage from the same tree (scratch folders,
8 threads). Slack is the flow's own estimate after repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold repair
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Hold buffers
     - Cells placed
     - Stage time
   * - clean-3391a2d
     - 15 ps, one round
     - +25.6 ps
     - +15.8 ps
     - +7.4 ps
     - 1,624
     - 48,771
     - 7 min
   * - t3
     - 18 ps, two rounds
     - +26.3 ps
     - +32.8 ps
     - +18.0 ps
     - 3,890
     - 51,037
     - 20 min
   * - t1 (taken)
     - 25 ps, two rounds, setup kept
     - +23.0 ps
     - +32.8 ps
     - +25.0 ps
     - 6,798
     - 53,945
     - 38 min
   * - t2
     - as t1, select gate per lane group, no early clock
     - -31.6 ps
     - +25.5 ps
     - +25.0 ps
     - 209
     - 59,601
     - 41 min

t1 was taken because it is the only trial that keeps the 25 ps at FF after
legalization, and routing had cost the worst FF path another 5 ps before.
Its worst setup path (+23.0 ps) runs from ``u_control_pipeline.rotate_amount``
into the read rotate. The global route itself had no overflow on any layer
(24.7% of M2 to M7 used). t1 stopped in its first detailed-route iterations,
because the release run had reached the same stage with the same global
route (worst slacks equal to the tenth of a picosecond) and two detailed
routes do not fit the machine's memory.

t2 answers whether the early select clock can go. It sized its own outline
from its larger netlist (220.3 x 146.9 um), so its figures are not on the
fixed outline. Its per-group select
gates keep 43 select flops instead of the eight that synthesis merges for
all groups, at 4,160 more cells (+10%) and 380 um^2 more (+7%) at
synthesis. Without the early clock its select groups launched at down to
-72.8 ps at the tree stage, global route read -39.1 ps before repair against
-31.7 ps with the early clock, and hold repair with the setup margin kept
left -31.6 ps on ``wb_valid`` into the write path's input gate, with
``RSZ-0064`` (hold not repaired within the margin). The early clock stays.

Release run
-----------

The outline is now fixed at the freeze figures (plan, "RTL freeze"). The
floorplan stage with the fixed numbers wrote the same placed database, byte
for byte, as the netlist-sized one, and the floorplan check fails when the
die and core are widened by one site (``make own-faults``, fault
``outline_moved``)::

    FAIL  core 217.944 x 145.260 um against 217.836 x 145.26 fixed at freeze
    FAIL  die 222.264 x 149.580 um against 222.156 x 149.58 fixed at freeze

Run rel-017a714 is ``make signoff`` on a fresh clone of commit ``017a714``
placed beside the project, with the locked limits beside it and an empty
build folder (133 minutes, 56 of them in detailed routing, 23.1 GB peak).
Global route read the same slacks as trial t1 to the tenth of a
picosecond. The routed layout read -12.7 ps of setup at SS in the flow's
own report, and the ECO stage swapped two cells to faster twins, which gave
+14.4 ps. No hold swap was needed (worst +13.8 ps at SS, +10.8 ps at FF).
Sign-off compared the lock and passed every check but the record, which
still held clean-3391a2d's figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 166 s
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 6599.2, recorded as 6222 (within 124)
            fail wire_length_um: 5.5595e+05, recorded as 5.4384e+05 (within 1.09e+04)
    SIGNOFF FAIL operand_gather (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Six of the seven own checks passed. The view read-back of that commit
failed on most port groups (hold at the outputs up to 29 ps optimistic in
the Liberty), which commit ``cb69ba2`` answers with an early model for
``read_liberty -min`` and a model written without the port load.

Run rel-cb69ba2 is the release build: ``make signoff`` on a fresh clone of
commit ``cb69ba2`` beside the project, with an empty build folder (132
minutes; its detailed route was held for four minutes while rel-017a714's
finished, since two do not fit in memory). Its final DEF is byte for byte
that of rel-017a714, and its sign-off read the same 29 passes and the same
record miss::

    PASS  slack        36 of 36 items passed, 141 s
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL operand_gather (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Own checks on rel-cb69ba2: scan shift (16 of 16 chains), four-state reset,
SLVT share (5.5%), idle power (4.7%), clock report and macro shape passed.
The view read-back of ``cb69ba2`` failed, with the Liberty up to 15.8 ps
optimistic on input setup at SS (reset inputs).

Commit ``b0139f6`` changes only the views script and adds ``input_edges.tcl``. On the
rel-cb69ba2 build we fast-forwarded the clone to it, rewrote the views
(``make views``, which rebuilt nothing upstream, because every stage's
stamp hashes the same inputs), and ran the own checks and the hand-off
again. ``signoff run --record`` on the same build wrote
``runs/signoff.csv`` (run record-cb69ba2). The release verdict is run
release-cb69ba2, ``signoff run --release`` on that build with the recorded
figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS operand_gather: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks at ``b0139f6`` on the same build passed but one: the view
read-back, whose LEF part, flat parasitics (2,205 boundary nets, none left
bare) and insertion part passed, and whose slack part failed on two of 36
comparisons, both pessimistic (``runs/10-excerpts/view-readback.rpt``)::

    slack_reset_input_hold_SS_ps liberty 222.87 flat 235.72 difference -12.85 bound 5 FAIL
    slack_scan_input_setup_SS_ps liberty 145.86 flat 150.91 difference -5.05 bound 5 FAIL

The miss stands in ``signoff/pending`` as ``view-readback``. The hand-off
folder was collected from the release run (``runs/10-excerpts``
holds its manifest).


.. list-table::
   :header-rows: 1

   * - Figure
     - clean-3391a2d
     - rel-cb69ba2
   * - Setup, SS, func / shift
     - +17.5 / +4,569.9 ps
     - +14.4 / +4,542.5 ps
   * - Hold, SS / TT / FF, both modes
     - +6.2 / +4.9 / +2.5 ps
     - +12.1 / +14.7 / +10.8 ps
   * - Hold endpoints under +6 ps, SS / TT / FF
     - 0 / 1 / 5
     - 0 / 0 / 0
   * - ``clk`` skew at SS (own clock report)
     - 152.7 ps
     - 152.3 ps
   * - Port skew / clock-pin slew (sign-off)
     - 44.8 / 47.6 ps
     - 44.7 / 50.6 ps
   * - Cells, flow report / sign-off placed
     - 54,088 / 48,771
     - 59,262 / 53,945
   * - Standard-cell area, sign-off
     - 6,222 um^2
     - 6,599 um^2
   * - Utilization
     - 55.7%
     - 56.9%
   * - Die area
     - 33,230 um^2 (netlist-sized)
     - 33,230 um^2 (fixed)
   * - Wire length
     - 543,837 um
     - 555,952 um
   * - Power, sustained, TT
     - 118.0 mW
     - 118.8 mW
   * - IR drop, VDD / VSS
     - 1.13% / 1.10%
     - 1.13% / 1.11%

Not done: no quadrant-level run reads the views. The view read-back still
fails on the reset inputs' hold and ``scan_in`` setup at SS, on the
pessimistic side.

``make own-faults`` on the release build at ``b0139f6`` saw every fault
make its check fail, the three view faults included (a pin moved to
another edge, an FF model written with every corner loaded, the insertion
attributes removed), except the outline fault. The floorplan check stopped
there, because ``make signoff`` does not build the placement report that
it reads. ``make own-faults`` now builds that report first, and run
faults-f635253 (the same build at ``f635253``) saw all twelve faults caught
(``runs/10-excerpts/own-faults-f635253.txt``)::

    fault outline_moved: the floorplan check failed as it should:
        FAIL  core 217.944 x 145.260 um against 217.836 x 145.26 fixed at freeze
        FAIL  die 222.264 x 149.580 um against 222.156 x 149.58 fixed at freeze
    fault liberty_all_corners: slack failed as it should:
        worst difference 12.85 ps unfaulted, 266.46 ps faulted
