Port windows and hold cells (release 1.2.2)
===========================================

Release 1.2.1 (run rel-7ee72f0) passed every sign-off check but
``clocks``: port skew read 72.5 ps at SS and 51.0 ps at TT against
46.9 ps. Release 1.2 had passed port skew with 0.2 ps to spare and missed
hold at FF; release 1.2.1 mended hold and missed port skew. Release 1.2.2
keeps release 1.2.1's RTL, testbench, constraints, outline, spare plan and
the STATUS.CREDIT_STALL patch, and changes only the tree stage's clock
edits and the hold repair of the writeback inputs. Flow stages ran on 8
threads from the scan stitch on, in every run and trial below. The trials
of this record are named t0 to t5; release 1.2.1's trials t1 to t7 are run
record 15's. Trial t1 was stopped at the tree stage, where a tile output
gate group stood 1.5 ps outside its window after the other gates' moves had
moved the mean; the tree stage now takes the gates again for up to three
rounds.

Port skew by group in releases 1.1 and 1.2.1
--------------------------------------------

Sign-off's port skew item names only the worst register. ``make
port-groups`` sorts the port registers into groups by the ports whose
timing paths they lie on (``flow/scripts/port_groups.tcl``) and reads each
register's arrival from sign-off's own timing tables. Its counts of
registers over the limit equal sign-off's (1,452 at SS and 442 at TT in
rel-7ee72f0, 0 in release 1.1's rel-9f51fc0). Offsets are from the ``clk``
mean, in ps; "early" and "late" count the registers beyond 46.9 ps on each
side.

.. list-table::
   :header-rows: 1

   * - Release, corner
     - Writeback (1,034)
     - Request (25)
     - Tile output (1,035)
     - Credit (1)
     - Reset and scan (43)
   * - 1.1, SS
     - -37.0 to +15.4
     - +13.4 to +22.9
     - -0.4 to +33.9
     - +9.9
     - -29.2 to +22.9
   * - 1.2.1, SS
     - -72.5 to +50.2; 1,032 early, 2 late
     - +50.1 to +55.6; 25 late
     - -31.4 to +67.2; 394 late
     - +44.8
     - -65.2 to +55.6; 2 early, 26 late
   * - 1.2.1, TT
     - -51.0 to +34.6; 432 early
     - +33.4 to +37.2
     - -27.2 to +48.3; 10 late
     - +28.8
     - -45.1 to +37.2
   * - 1.2.1, FF
     - -39.6 to +25.2
     - +22.9 to +27.1
     - -24.3 to +37.0
     - +19.6
     - -34.3 to +27.1

So the pending row of release 1.2.1, which put all 1,452 registers in the
writeback group, was wrong: 420 of them stood late, in the tile output
groups 2 to 4, the request decoder and the reset and scan registers. The
late ones are ungated registers, behind the tree builder's delay chain, and
three tile output gate groups. The ``axi_clk`` items
passed in both releases (35.7 ps at most against 93.8 ps in rel-7ee72f0).

The cause: the move overshot
----------------------------

Release 1.2.1's tree stage, rerun on its own placement with a report of
each port unit (a port group's registers on one clock branch) after every
clock edit (trial t0), shows the writeback group at SS with placement
estimates:

.. list-table::
   :header-rows: 1

   * - Point in the tree stage
     - Gate's clock
     - Earliest
     - Latest
   * - after the first late-gate pass
     - ``clknet_1_0_0_clk``, 97 um
     - -39.9 ps
     - -22.4 ps
   * - after the second pass (lead 40 ps asked)
     - ``clknet_0_clk``, the root net, 132 um
     - -71.0 ps
     - -52.8 ps
   * - after the macros are hung and the clocks balanced
     - 
     - -76.6 ps
     - -58.4 ps
   * - final report
     - 
     - -76.1 ps
     - -57.9 ps

The group needed 6.3 ps more lead and moved 31 ps, timed right after the
move: the nearest tap due early enough was the root net, one level above.
The later edits added 5 ps. The record's unconfirmed cause, that the gate
on the root net loaded every branch below it after the group checks had
timed the tree, is refuted: the move itself overshot. At the same time the
ungated registers went from +25 ps to +48 ps and three tile output groups
to +46 to +49 ps as other gates moved earlier and took the mean with them.

How far each stage's estimate is from sign-off
----------------------------------------------

For each port unit, the drift of its earliest and latest register from a
stage to sign-off, on release 1.2.1 (``make port-drift``, committed as
``flow/port_drift.txt``; offsets without the 5% derates, as sign-off times
the clock):

- the tree stage's own final report (SS and FF): within 10.4 ps for every
  unit, within 9.0 ps for units of more than three registers;
- global route's parasitics (SS, TT and FF, a session a corner): within
  16.2 ps (the one spare flop at a chain's end), within 10.0 ps otherwise;
- a session of its own on the tree stage's database with placement
  estimates: 17 to 24 ps off for the late groups (ungated registers at
  +74 ps against +52 ps at sign-off), so it is not used.

Windows
-------

Each unit has a window at each corner: 46.9 ps less 5 ps, less its drift.
After the last clock edit the tree stage

1. times the writeback group on the six taps within 120 um whose
   predicted shift comes nearest its aim (2 ps inside its lower edge,
   which hold sets) and keeps the best one inside its window;
2. moves the ungated registers up their delay chain while they stand over
   their windows;
3. gives each gate whose units fall outside the tap that centres them,
   for up to three rounds, since each move moves the mean;

and checks every unit at SS and FF after its last edit, stopping with
FLW-0307 where one stands outside. The global-route stage checks every unit
again at SS, TT and FF, each corner in a session of its own, and stops with
FLW-0308. ``make port-window-fault`` (part of ``make own-faults``) runs
that check with an unmeetable table (``tests/cases/port_drift_unmeetable.txt``)
and passes only when it stops; on trial t2's database it stopped with
FLW-0308 on two writeback units.

In trial t2 the writeback gate went back to ``clknet_1_0_0_clk``
(release 1.2's place, earliest -31.2 ps at SS against a window from
-41.9 ps), the ungated root moved one more delay buffer up
(``delaybuf_29_clk``), and tile output gates 2 and 4 took earlier taps.
Every unit stood inside its window at the tree stage and at global route
at SS, TT and FF, the closest being tile output group 3 at SS (latest
38.7 ps against 40.8 ps at global route).

Hold cells for the writeback inputs
-----------------------------------

With the group back inside its window its ports need hold delay again.
Each trial ran the tree and global-route stages from release 1.2.1's
stitch database (``scripts/hold/hold_buffers.py``; cells and area leave out
taps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers, global route
     - On ``wb_data`` endpoints
     - Cells
     - Area
     - Setup, SS
     - Hold, FF
   * - release 1.2.1
     - writeback gate on the root net
     - 4,234
     - 530 ``BUFx2``
     - 49,837
     - 6,361.2 um^2
     - +23.0 ps
     - +8.0 ps
   * - e2 (run record 13)
     - hold cells freed for every class, release 1.0's layout
     - 280 in its round
     - 
     - 
     - +8 um^2 against ``BUFx2``
     - 
     - 
   * - t6 of release 1.2.1
     - writeback gate one level down
     - 4,671
     - 2,431 ``BUFx2``
     - 50,282
     - 6,393.2 um^2
     - +25.1 ps
     - 
   * - t0
     - release 1.2.1's tree; hold cells freed for the writeback class
     - 4,213
     - 522 ``HB4xp67``
     - 49,816
     - 6,374.5 um^2
     - +25.9 ps
     - +8.0 ps
   * - t2
     - port windows; hold cells freed for the writeback class
     - 4,322
     - 985 ``HB4xp67``
     - 49,942
     - 6,398.5 um^2
     - +28.7 ps
     - +8.0 ps
   * - t3
     - as t2, only ``HB1xp67`` and ``HB2xp67`` freed
     - 4,723
     - 1,370 ``HB2xp67``
     - 50,340
     - 6,398.8 um^2
     - +24.8 ps
     - +8.1 ps
   * - t4
     - as t2, writeback margins 3 ps (tree) and 4 ps (global route)
     - 4,294
     - 971 ``HB4xp67``
     - 49,912
     - 6,394.8 um^2
     - +21.8 ps
     - -0.9 ps
   * - t5
     - as t2, hold cells in tiers from ``HB4xp67`` down (the release)
     - 4,478
     - 6 ``HB4xp67``, 356 ``HB3xp67``, 276 ``HB2xp67``, 467 ``HB1xp67``
     - 50,086
     - 6,377.4 um^2
     - +25.5 ps
     - +7.8 ps

Repair takes the freed cell with the most delay for every endpoint, so
freeing all four gave one ``HB4xp67`` (about 40 ps at FF, 0.102 um^2) to
each endpoint, most of which needed less. In t5 each tier frees one cell
for the endpoints still short of the margin less that cell's reach, from
the largest down, and hold-buffer area fell from 343.8 to 325.0 um^2
against t2. Trial t4's lower margins left ``wb_data[947]`` at -0.9 ps with
no hold cell in front of it, so the margins stay at 6 ps (tree) and 8 ps
(global route). Only t0 to t5 ran at this release; e2 and t6 are earlier
releases' figures.

The release run
---------------

Run rel-454eb28 is ``make signoff THREADS=8`` on a fresh clone of
``454eb28`` beside the locked limits, with an empty build folder, in one
uninterrupted run of 7,232 s. Its scan-stitch database was byte-identical
to release 1.2.1's, and its tree and global-route databases to trial t5's,
so the trial and STATUS.CREDIT_STALL change files picked on t5's database
were the ones that ``make trial-pick`` and ``make credit-stall-pick`` wrote
again on the run's own (no difference). The make target ended with an
error: release 1.3.1's metal-only stage stopped on two router shorts
(run record 18). Every unit stood inside its window at the tree stage and
at global route (``5_groute_windows_*.log``).

Port skew by group at sign-off, ps from the ``clk`` mean, with the
writeback and tile output gate groups apart (``make port-groups`` and the
global-route stage's unit rows):

.. list-table::
   :header-rows: 1

   * - Unit
     - SS
     - TT
     - FF
     - SS at global route
   * - writeback, behind its gate (1,032)
     - -36.2 to -21.2
     - -25.2 to -12.8
     - -19.3 to -8.2
     - -30.8 to -14.9
   * - writeback, ungated (2)
     - +23.9
     - +16.8
     - +11.6
     - +16.0
   * - request, ungated (25)
     - +23.8 to +29.6
     - +15.2 to +19.3
     - +8.8 to +13.5
     - +15.8 to +25.4
   * - tile output, ungated (11)
     - +16.1 to +43.9
     - +8.7 to +32.9
     - +3.8 to +25.5
     - +10.2 to +31.1
   * - tile output group 1 (128)
     - -34.1 to -27.9
     - -28.1 to -21.9
     - -24.6 to -18.1
     - -36.9 to -31.9
   * - tile output group 3 (128)
     - +40.3 to +41.9
     - +30.1 to +31.6
     - +24.0 to +25.6
     - +36.0 to +38.2
   * - other tile output groups (768)
     - +3.2 to +17.2
     - -0.1 to +15.8
     - -1.8 to +15.3
     - -3.0 to +15.2
   * - credit, ungated (1)
     - +16.8
     - +9.3
     - +4.3
     - +10.5

No port register is over 46.9 ps at any corner (sign-off: 0 of 2,105).
The worst, ``tile_tag[5]``, stands 43.9 ps late at SS, over the 42 ps aim
of this release: from global route to sign-off it moved 12.8 ps against the
7.5 ps that the drift table gave, and the writeback group's earliest
register 5.4 ps against +0.4 ps. The table was measured on release 1.2.1,
whose ungated root was one delay buffer lower, so it does not carry over
in full; the 5 ps margin took the difference. ``make port-drift`` on this
build writes the table for the next release.

Before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel-9f51fc0)
     - Release 1.2.1 (rel-7ee72f0)
     - Release 1.2.2 (rel-454eb28)
   * - Port skew, ``clk``, SS / TT / FF
     - 37.0 / 27.2 / 23.5 ps
     - 72.5 / 51.0 / 39.6 ps
     - 43.9 / 32.9 / 25.6 ps
   * - Port registers over, SS / TT
     - 0 / 0
     - 1,452 / 442
     - 0 / 0
   * - Writeback group at SS, earliest to latest
     - -37.0 ps earliest
     - -72.5 ps earliest
     - -36.2 to -21.2 ps
   * - Hold buffers
     - 3,728 ``BUFx2``
     - 4,234 ``BUFx2``
     - 4,478: 3,373 ``BUFx2``, 467 ``HB1xp67``, 276 ``HB2xp67``, 356 ``HB3xp67``, 6 ``HB4xp67``
   * - Hold buffers by load: scan inputs only, logic, flop D, macros
     - 965, 1,941, 821, 1
     - 993, 2,727, 105, 409
     - 1,023, 2,906, 88, 461
   * - Delay cells of the ECO stage
     - 0
     - 11
     - 6
   * - Hold, SS / TT / FF (both modes)
     - +23.8 / +17.0 / +7.4 ps
     - +14.5 / +14.2 / +7.9 ps
     - +13.9 / +12.1 / +4.9 ps
   * - Setup, SS
     - +14.1 ps
     - +10.8 ps
     - +9.7 ps
   * - Clock skew
     - 114.7 ps
     - 175.0 ps
     - 157.6 ps
   * - Placed cells
     - 48,372
     - 49,937
     - 50,181
   * - Standard-cell area
     - 6,194.1 um^2
     - 6,365.9 um^2
     - 6,381.7 um^2
   * - Wire length
     - 544,494 um
     - 550,775 um
     - 551,975 um
   * - Sustained power at TT
     - 118.0 mW
     - 118.7 mW
     - 118.7 mW
   * - Idle share of full load (standard cells)
     - 4.7% (1.45 of 30.71 mW)
     - 6.3% (1.99 of 31.50 mW)
     - 6.4% (1.99 of 31.37 mW)
   * - Spare flops off their neighbours' range at SS, worst
     - no spares
     - 34 of 96, 94.8 ps
     - 36 of 96, 48.7 ps
   * - Tree stage / global route / detailed route
     - 161 / 374 / 3,752 s
     - 181 / 504 / 3,070 s
     - 365 / 618 / 3,125 s

The tree stage took twice as long for the port windows: six timed taps
for the writeback gate and for each of two tile output gates, each with a
fresh placement estimate. Global route includes the three window
sessions.

Misses
------

- Setup +9.7 ps at SS against the +10 ps goal, on ``select_q[31]`` to
  ``result_q[66]`` in swizzle group 1. The ECO stage swaps only paths
  under 4 ps. On a copy of this build's finish database, the ECO stage with
  14 ps swapped three cells and reached +16.2 ps; that setting is not in a
  built release.
- Hold +4.9 ps at FF against the +6 ps goal, on
  ``u_register_file.g_bank[6].write_data_q[3]`` into bank 6's low macro.
  The ECO stage judged every endpoint at +8.0 ps or more, on the finish
  stage's extraction with its six delay cells estimated; its own
  extraction after routing them read +4.9 ps. No ECO round reads that last
  extraction. A second round after the route was written and tried on a
  copy of this build; its swap session stopped twice in OpenSTA
  (``Path::prevArc``, an assertion and a segmentation fault) on the same
  input where two other sessions ran through, so it is not in the flow.
  Raising the ECO's hold target to 10 or 12 ps instead took 122 and 222
  delay cells, and the held route found no free row stretch for some.
- The own view read-back fails on the Liberty views' latest ``clk``
  insertion at FF: 253.0 ps in the views (1.05 times the 210.2 ps tree path
  and the 30.8 ps driver) against 244.6 ps in the layout's clock report,
  8.4 ps against the 8 ps bound (release 1.2.1: 7.5 ps). The cause was not
  found in this release; SS and TT read -1.3 and +6.3 ps.
- ``port_skew_ns`` is not a goal (it spans both clocks; ``axi_clk``'s limit
  is 93.8 ps). The 42 ps aim was missed at SS by 1.9 ps, within the limit.

Records, release runs and faults
--------------------------------

On the rel-454eb28 build, each from the clone at the commit named:

- record-454eb28 and record-trial-454eb28 (``--record``, tree of
  ``ae58575`` with the pending rows): SIGNOFF OPEN, 28 checks passed with
  the lock compared and only the pending goals open; committed as
  ``4781cbc``.
- release-454eb28 and release-trial-454eb28 (``--release``, tree of
  ``96b8133``): SIGNOFF FAIL, 29 checks passed with the lock compared,
  ``record`` included; ``goals`` fails on setup and hold, which the
  release bars do not allow open.
- faults-454eb28 (``make own-faults THREADS=4``, tree of ``4781cbc``): 18
  of 18 faults caught, ``port_drift_unmeetable`` (the global-route window
  check stopping with FLW-0308) among them.

Not run: a quadrant-level timing of the new views.
