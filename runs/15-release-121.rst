Spare flops on both clocks and hold at its cause (release 1.2.1)
=================================================================

Release 1.2 (run rel-960e34c) passed every sign-off check but missed the
hold goal at FF on one port-held endpoint, and all 80 of its spare flops
were on ``clk``, so the plan's status-bit fix, which needs two flops on each
clock, could not be made by metal. Release 1.2.1 keeps release 1.2's RTL,
testbench, constraints and outline. Flow stages ran on 8 threads from the
scan stitch on, in every run and trial below.

Why the port-held class lost its margin
---------------------------------------

We timed every port-held endpoint within 30 ps at FF on release 1.2's
global-route database (global-route parasitics, FF alone) and on its ECO
layout with sign-off's FF parasitics, and split each change of slack into
the port budget's reference (the mean ``clk`` arrival), the data path and
the capturing register's clock:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Endpoints
     - Slack change, mean
     - Reference
     - Capture clock
     - Data
   * - ``req_data``
     - 22
     - -4.3 ps (worst -13.4)
     - -24.3 ps
     - -16.7 to -18.5 ps
     - 0.0 ps
   * - ``wb_data``
     - 834
     - +6.4 ps
     - -24.3 ps
     - -27 to -29 ps
     - -0.4 ps
   * - AXI inputs
     - 32
     - -5.0 ps
     - -12.1 ps
     - -6 to -12 ps
     - -1.8 ps

The extracted tree is faster than its global-route estimate, and the mean
falls by 24.3 ps. The request decoder's registers are ungated, and since
the tree stage moved their root up the builder's delay chain most of their
latency is in the chain's cells, which the estimate gets right, so they
fall only 17 to 18 ps and end 6 to 8 ps later against the mean. The
writeback group's latency is mostly wire, so it gains. ``req_data[22]``
into ``u_request_decoder.tag[6]`` had 15.1 ps at global route and 1.7 ps at
sign-off.

No threshold-voltage swap was left on that path, so the ECO stage now ends
with delay cells (plan, "Hold margins"). Tried on a copy of release 1.2's
``6_final`` database (trial e3), the step put 11 ``BUFx2`` (RVT) cells in
front of 10 endpoints and routed their 21 nets with every other wire held:
0 violations after 10 cells moved off held M1 and M2 wires (a first route
shorted a delay cell's net to a held clock leaf), 1 minute 56 seconds,
6.3 GB. Sign-off's ``slack`` on the result read +8.5 ps at FF against
+1.7 ps, and setup stayed +10.3 ps.

Trials at the tree stage and global route
-----------------------------------------

The spares' new contents (below) changed the placement and with it the
tree. Each trial was judged at global route before any detailed route
(``scripts/hold/hold_buffers.py``; cells and area leave out taps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers, tree
     - Hold buffers, global route
     - Held from ``wb_data``
     - Cells
     - Area
     - Setup, SS
   * - release 1.2
     - 
     - 2,781
     - 4,232
     - 1,851
     - 49,904
     - 6,361.6 um^2
     - +24.1 ps
   * - t1
     - new spares; ungated root two delay buffers up (19.4 ps before the mean)
     - 4,616
     - 5,980
     - 
     - 51,591
     - 6,487.8 um^2
     - +25.7 ps
   * - t2
     - ungated root one buffer up, as in release 1.2
     - 4,555
     - 5,903
     - 2,668
     - 51,520
     - 6,483.9 um^2
     - +23.6 ps
   * - t3
     - writeback lead 35 ps, late gates checked again after the macros are hung
     - 4,890
     - 6,178
     - 
     - 51,790
     - 6,503.5 um^2
     - +24.8 ps
   * - t4
     - second check before the macros, each macro on the closest tap
     - 3,634
     - 4,908
     - 
     - 50,532
     - 6,412.1 um^2
     - +25.9 ps
   * - t5
     - writeback margin 6 ps at global route
     - 3,634
     - 4,711
     - 
     - 50,335
     - 6,397.7 um^2
     - +25.9 ps
   * - t6
     - writeback margin 6 ps at the tree stage, 8 ps at global route
     - 3,406
     - 4,671
     - 2,431
     - 50,282
     - 6,393.2 um^2
     - +25.1 ps
   * - t7
     - writeback lead 40 ps
     - 2,850
     - 4,234
     - 530
     - 49,837
     - 6,361.2 um^2
     - +23.0 ps

- t1 and t2 differ only in the ungated root, and took nearly the same
  count, so the root's place was not the cause. Both had 1,370 more hold
  buffers behind ``wb_data`` than release 1.2: the 1,032 writeback
  registers came 15 ps ahead of the mean (placement estimates), against
  37 ps in release 1.2, where the tree stage's move of their gate had
  overshot its 20 ps lead.
- In t3 the writeback gate moved, but the macros had been hung before the
  second check, and their leads ran from -2.6 to 169 ps. Bank 0's RAMs,
  clocked after their input registers, took 733 hold buffers on their
  inputs. t4 hangs the macros after the check, each on the tap due closest
  before its lead within 60 um.
- A lead of 35 ps stopped the writeback gate one tree level short, 32 ps
  ahead of the mean (t6). At 40 ps it took the root net, and the
  writeback ports kept 530 hold buffers (t7). t7 is release 1.2.1's tree:
  run rel-491bb15's global-route database is the same file, byte for byte.
- The writeback margins of t5 and t6 stay, since those inputs gain at
  sign-off and the ECO stage's delay cells take any that miss.

Spare flops on both clocks
--------------------------

The plan's section "Spare cells" traces the status-bit fix through the RTL:
two ``axi_clk`` flops (the write data bit behind ``u_write_gate``, the clear
command) and two ``clk`` flops (edge detect, sticky bit), a hold
multiplexer for the gated one, and a buffer for ``axi_wdata[2]``, which no
logic reads and which has no port buffer. ``scripts/spare_islands.py``
keeps release 1.2's 67 islands and footprints, takes the XNOR2 out of every
set and adds by role (``flow/spares/islands.txt``):

.. list-table::
   :header-rows: 1

   * - Islands
     - Added
     - Spares in all
   * - 6 with an AXI register within reach (i19, i20, i30, i31, i41, i42)
     - two ``axi_clk`` flops, an AO22, two inverters, a buffer
     - 
   * - 4 with a core STATUS register within reach (i27, i28, i32, i33)
     - a second ``clk`` flop
     - 
   * - all 67
     - XNOR2 taken out
     - 1,086 cells, 135.2 um^2 (release 1.2: 1,120, 140.0 um^2)

The ``axi_clk`` spare flops are sinks of the ungated ``axi_clk`` tree and
members of chain 15 (89 flops), and the ``clk`` ones keep their branch
(``clkbuf_spare_flops``), which arrived 13 ps after the registers' mean at
the tree stage, so the new balance step added no buffer.

What the spare branch cost in release 1.2
-----------------------------------------

Trial s2 of release 1.2 (run rel-aacd299) had the spare branch alone, and
rel-960e34c the branch and the ungated root one delay buffer up. Hold
buffers come from the trial table of run record 14, idle power from the
own check ``idle-power``, and the ``clk`` skew from the own check
``clock-report`` (macros included), each on those runs' layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - s2, branch
     - Release 1.2
     - Branch
     - Root move
   * - Hold buffers, tree stage
     - 2,858
     - 2,981
     - 2,781
     - +123
     - -200
   * - Hold buffers, global route
     - 3,728
     - 4,085
     - 4,232
     - +357
     - +147
   * - Idle power, standard cells
     - 1.452 mW
     - 1.949 mW
     - 1.938 mW
     - +0.497 mW
     - -0.011 mW
   * - ``clk`` skew, own clock report
     - 150.8 ps
     - 243.5 ps
     - 238.5 ps
     - +92.7 ps
     - -5.0 ps

The branch is ungated, so its 27 buffers and the 80 flops' clock pins
toggle in every idle cycle: 0.450 mW of the 0.497 mW (per-instance idle
power at TT on rel-960e34c). The spare flops do not set the skew
themselves: on release 1.2's routed layout the register spread at SS is
171.6 ps with or without them, and both ends are gated groups (an event
counter's low group on the early end). The branch changed the tree that
the builder made, and that tree set the spread. Sign-off's ``clk`` skew
rose from 114.7 to 161.4 ps, but s2 had no sign-off figure for it, so that
rise is not split.

Release run rel-7ee72f0
-----------------------

The run was made in two parts on one build folder. ``make signoff
THREADS=8`` on a fresh clone of ``491bb15`` beside the locked limits, with
an empty build folder, built every stage to the ECO stage (global route
504 s, detailed route 3,070 s). Its ECO stage then read -4.1 ps of hold at
FF: make hands a target's exported variables down to its prerequisites, so
the swap session inherited the route session's ``PNR_CORNERS=slow`` and
repaired hold and placed delay cells at SS alone. The run was stopped in
the views step, ``7ee72f0`` fixes the ECO stage, and ``make signoff`` from
a checkout of ``7ee72f0`` in the same clone reran only what changed: the
ECO stage onward and the trial. Its release 1.3 step failed ``electrical``
on a long net of the change (run record 16), so it was stopped, and ``make
credit-stall-release`` ran at ``f93aace`` on the same build after the
change file was picked again. No stage input before the ECO
stage differs between the two commits, so those stages are what a clean
run of ``7ee72f0`` builds (the global-route database is also byte for
byte trial t7's).

The ECO stage swapped 162 cells and put 11 delay cells in front of 10
endpoints (4 AXI read data and address registers, ``wb_issue`` and 4 RAM
write data pins), with 9 of them moved off held M1 and M2 wires and their
21 nets routed with 0 violations. The flow's report then read +14.5 ps of
hold at SS and +8.0 ps at FF.

Sign-off (``runs/15-excerpts/rel-7ee72f0-signoff.txt``) passed every check
but ``clocks``, and every goal::

    FAIL  clocks       14 of 16 items passed, 571 s
            fail port_skew/func/SS/clk: 0.072506 ns (at most 0.0469), u_write_path.chunk[394]$_DFF_P_/CLK at 0.2771, mean 0.3496; 1452 of 2108 port registers over
            fail port_skew/func/TT/clk: 0.051035 ns (at most 0.0469), u_write_path.chunk[394]$_DFF_P_/CLK at 0.2025, mean 0.2536; 442 of 2108 port registers over
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL operand_gather (not signed off): 29 passed; failed: clocks

The writeback group arrives at 277 ps at SS, as in release 1.2 (279 ps),
but the mean of the ``clk`` registers moved from 326 to 350 ps, so the
group stands 72.5 ps ahead. The 40 ps lead of trial t7 put its gate on the
tree's root net, 132 um away, and the tree stage's own report read the
``clk`` mean at 427.6 ps against 387.8 ps in release 1.2, though the clock
balance step a few steps earlier had read 373.1 ps. We take it that the
root net's new long load slowed every branch below it, and that the
groups' checks ran on arrivals from before that load was timed. This was
not confirmed by a trial. Trials t2 and t6 kept the gate one level down,
where it passed port skew in release 1.2 with 0.2 ps to spare, at 400 to
600 more hold buffers. Port skew stands in ``signoff/pending`` for the
release, trial and release 1.3 configurations.

All ten own checks passed. The spare check counts 84 ``clk`` and 12
``axi_clk`` spare flops against the plan, every AXI register within
18.44 um of an island with an ``axi_clk`` spare flop and every AXI input
within 28.23 um of a spare buffer (``runs/15-excerpts/spare-check.rpt``).

Spare flop clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-arrivals`` gives each spare flop's clock arrival beside the
range of the functional registers on its clock within 20 um of its island
(``spares/arrivals_SS.rpt`` and ``arrivals_FF.rpt`` in the hand-off):

.. list-table::
   :header-rows: 1

   * - Spare flops
     - Outside their neighbours' range, SS
     - Worst, SS
     - Outside, FF
     - Worst, FF
   * - 84 on ``clk``
     - 30
     - 94.8 ps late
     - 37
     - 53.6 ps
   * - 12 on ``axi_clk``
     - 4
     - 46.4 ps
     - 4
     - 14.0 ps
   * - release 1.2, 80 on ``clk``
     - 19
     - 54.6 ps late
     - 20
     - 32.8 ps

The worst islands are i00 to i08 and i13, at the west edge, whose
neighbours are the writeback group, clocked early on purpose, and i41 and
i42 at the south-east corner. One branch cannot follow both that group and
the gated groups around the crossbar, so we give the skew instead of
tuning it: a change file that puts a spare flop beside the writeback
registers must time its paths with the reports' offsets. Release 1.3's
flops stand in i19, i20 and i27, where the offset is at most 21.9 ps.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 is run rel-9f51fc0, release 1.2 run rel-960e34c and release
1.2.1 run rel-7ee72f0. Sign-off's figures, except idle power, hold buffers
and spare arrivals (own checks ``idle-power`` and ``spare-arrivals``,
``scripts/hold/hold_buffers.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.2.1
   * - Spare flops by clock
     - none
     - 80 ``clk``
     - 84 ``clk``, 12 ``axi_clk``
   * - Spare cells
     - none
     - 1,120, 140.0 um^2
     - 1,086, 135.2 um^2
   * - Placed cells (goal at most 50,400)
     - 48,372
     - 49,987
     - 49,937
   * - Standard-cell area (goal at most 6,400 um^2)
     - 6,194.1 um^2
     - 6,365.3 um^2
     - 6,365.9 um^2
   * - Hold buffers: only scan inputs, into logic, into flop D, into macros
     - 3,728 (965 only scan inputs)
     - 4,232: 990, 2,297, 815, 130
     - 4,234: 993, 2,727, 105, 409
   * - ECO delay cells
     - none
     - none
     - 11
   * - Setup at SS, TT, FF (goal at least +10 ps at SS)
     - +14.1, +177.3, +238.3 ps
     - +10.3, +181.8, +247.3 ps
     - +10.8, +159.0, +223.9 ps
   * - Hold at SS, TT, FF, both modes (goal at least +6 ps)
     - +23.8, +17.0, +7.4 ps
     - +20.7, +12.0, +1.7 ps
     - +14.5, +14.2, +7.9 ps
   * - Clock skew, ``clk`` at SS
     - 114.7 ps
     - 161.4 ps
     - 175.0 ps
   * - Port skew, ``clk`` at SS (at most 46.9 ps)
     - 37.0 ps
     - 46.7 ps
     - 72.5 ps
   * - Spare flops outside their neighbours' arrival range, SS
     - 
     - 19 of 80, worst 54.6 ps
     - 34 of 96, worst 94.8 ps
   * - Clock-pin slew at TT
     - 51.2 ps
     - 45.7 ps
     - 47.3 ps
   * - Wire length
     - 544,494 um
     - 545,936 um
     - 550,775 um
   * - Sustained power at TT
     - 117.98 mW
     - 118.68 mW
     - 118.73 mW
   * - Idle power, standard cells (at most 15% of full load)
     - 4.7% (1.45 of 30.71 mW)
     - 6.2% (1.94 of 31.42 mW)
     - 6.3% (1.99 of 31.50 mW)
   * - Static IR drop, VDD
     - 1.13%
     - 1.13%
     - 1.13%
   * - Stage times: global placement, tree, global route, detailed route, finish, ECO
     - 90, 161, 374, 3,752, 92, 171 s
     - 75, 142, 417, 2,878, 69, 141 s
     - 77, 181, 504, 3,070, 75, 276 s

Port skew and setup stay away from release 1.1's margins (37.0 ps and
+14.1 ps). The spare branch is not the cause in this release: the branch
arrives 13 ps after the mean and within range for most islands, while the
port skew miss is the writeback group's lead, and the setup paths at SS
are the swizzle's select decode, as in release 1.1. The global route of
release 1.2.1 ran beside the CI run, which is why it took longer.

Records, release and faults
---------------------------

- record-7ee72f0 and record-trial-7ee72f0 (``--record`` on the build, tree
  of ``acf59ae``, with port skew pending): SIGNOFF OPEN, 28 checks passed
  with the lock compared, only ``clocks`` open.
- release-7ee72f0 (``--release``, tree of ``b730cab``): SIGNOFF FAIL, 29
  checks passed, ``clocks`` failed, since the release bars allow nothing
  open.
- faults-7ee72f0 (``make own-faults THREADS=4``): 17 of 17 faults caught.
  The new fault ``spare_axi_flop_on_clk`` moved ``spare_i19_axiflop_0``
  onto the ``clk`` tree, and the spare check failed it on its counts by
  clock (11 ``axi_clk`` flops against 12, 85 ``clk`` against 84) and named
  the flop.

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Port skew (72.5 ps at SS, 51.0 ps at TT) misses, so release 1.2.1 is
  not signed off. The cause given above rests on the tree stage's reports;
  no trial with the gate one level down and the new spares reached
  sign-off.
- No single uninterrupted ``make signoff`` of the release commit was made;
  the run is two parts on one build folder, as described above.
- The idle power of the spare branch in release 1.2.1 was not split from
  the rest (6.3% of full load in all, 0.1 point over release 1.2).
