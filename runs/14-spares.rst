Spare cells and the metal-only stage (release 1.2)
==================================================

Release 1.1 (run rel-9f51fc0) held no spare cells, so any functional fix
after tape-out would need new base-layer masks. Release 1.2 adds 1,120
spare cells in 67 islands, fixed and tied off, and a scripted metal-only
ECO stage that reconnects them and routes only the nets that a change
touches, tried on a change that keeps the function. The RTL, the testbench,
the constraints and the outline are release 1.1's. Flow stages ran on 8
threads from the scan stitch on, in every run and trial below. The plan's
section "Spare cells" gives the model, the contents and the reasoning.

Spare plan
----------

``scripts/spare_islands.py`` covered every free site of the floorplan with
islands whose centres lie within 19.3 um of it (samples every 1 um along
every fourth row) and made the fifth of the islands with the most cell area
in reach on release 1.1's placement large. The committed plan,
``flow/spares/islands.txt``:

.. list-table::
   :header-rows: 1

   * - Islands
     - Cells
     - Flops
     - Tie cells
     - Gates
     - Area
   * - 54 standard, 13 large
     - 1,120
     - 80
     - 80
     - 960 (160 inverters, 80 of each other kind)
     - 140.0 um^2

Clock trials at the tree and global-route stages
------------------------------------------------

The first placement with the spares (the flops as plain sinks of ``clk``)
gave the tree stage 1,210 more hold buffers than release 1.1. Each trial
below changed only how the spare flops reach the clock, from the same
placement, and was judged at global route before any detailed route
(``scripts/hold/hold_buffers.py``; cells and area leave out taps and tie
cells):

.. list-table::
   :header-rows: 1

   * - Trial
     - Spare flop clock
     - Hold buffers, tree
     - Hold buffers, global route
     - Cells, global route
     - Area, global route
   * - release 1.1
     - no spares
     - 2,858
     - 3,728
     - 48,369
     - 6,194.0 um^2
   * - s1
     - sinks of the ungated registers' tree
     - 4,068
     - 5,380
     - 51,073
     - 6,447.8 um^2
   * - s2
     - one branch of their own (run rel-aacd299)
     - 2,981
     - 4,085
     - 49,751
     - 6,349.9 um^2
   * - s3
     - eight regional branches
     - 3,591
     - 4,993
     - 50,677
     - 6,419.5 um^2
   * - s4
     - hung on the nearest tree net after the build
     - 4,555
     - not run
     -
     -
   * - s5
     - one branch, ungated root moved up the delay chain
     - 2,781
     - 4,232
     - 49,904
     - 6,361.6 um^2

In s1 the 80 spare flops spread the ungated registers' tree, 207 sinks in
release 1.1, over the whole die. In s4 the nearest tree nets due near the
clock's mean lay up to 94 um away, so most spare flops took a trunk net
(median 26 um of wire, 133 um at most), and the trunk's load moved the
mean arrival from 357 to 445 ps at SS. s2 was taken for the first release
candidate.

Failed candidate rel-aacd299
----------------------------

Run rel-aacd299 (``make signoff THREADS=8`` on a fresh clone of
``aacd299`` beside the locked limits, empty build folder) built the s2
layout. Sign-off failed on four counts besides ``record``
(``runs/14-excerpts/rel-aacd299-signoff.txt``)::

    FAIL  slack   fail hold/func/FF: -0.002225 ns (at least 0), req_data[22] to u_request_decoder.tag[6]$_DFFE_PP_/D
    FAIL  grid    fail pins: 2080 supply pins are on no net of their kind (global_connect ties cells that were added late)
    FAIL  clocks  fail port_skew/func/SS/clk: 0.052948 ns (at most 0.0469), u_tile_output.tile_error$_SDFFE_PN0P_/CLK at 0.3795, mean 0.3266; 41 of 2109 port registers over
    FAIL  goals   fail hold_slack_ns: -0.002225 (at least 0.006)

- Supply pins. The 2,080 pins are the VDD and VSS pins of the 1,040 spare
  gates and tie cells. They are dont_touch, and the finish stage's
  ``global_connect`` cannot connect a dont_touch cell. The spares now take
  their supplies when they are inserted, before dont_touch is set
  (``flow/scripts/spares.tcl``). The IR check failed with them.
- Port skew and hold. Both failing registers are ungated. The tree builder
  pads the ungated registers' tree with a chain of delay buffers at its
  root, and beside the spare branch it used seven where release 1.1 used
  six. Those 207 registers then arrived 19.5 ps after the mean of all
  registers at SS on the tree stage's estimates, against 8.6 ps in release
  1.1, and they hold most of the port registers. A port-held input lost its
  hold to the later capture at FF, and the ECO stage had no slower twin
  left on that path (the hold buffers are RVT already). The tree stage now
  moves the ungated root up the delay chain while those registers arrive
  more than 5 ps after the mean (trial s5: one buffer, 13.5 ps after the
  mean to 8.4 ps before it).

The metal-only trial was rehearsed on a copy of rel-aacd299's ECO
database before the fix (run trial-aacd299): the stage rerouted its 12
nets with 0 router violations in 1 minute 29 seconds at 5.8 GB, and
``frozen``, ``structure``, ``equiv``, ``lvs``, ``electrical`` and
``routing`` passed on its own configuration. ``slack`` failed there on
the same port-held register as the release.

Release run rel-960e34c
-----------------------

Run rel-960e34c is ``make signoff THREADS=8`` on a fresh clone of
``960e34c`` beside the locked limits, with an empty build folder (98
minutes, the trial included). Its layout is the s5 trial's: the global-route
report and the tree stage's report are the same to the last digit. Every
sign-off check passed. The goals check failed on hold, and ``record`` on
the area that the spares moved
(``runs/14-excerpts/rel-960e34c-signoff.txt``)::

    FAIL  goals        8 of 9 items passed, 0 s
            fail hold_slack_ns: 0.001712 (at least 0.006)
    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 6365.3, recorded as 6194.1 (within 124)
    SIGNOFF FAIL operand_gather (not signed off): 28 passed; failed: goals, record

The hold miss is one endpoint, the one that failed in rel-aacd299:
``req_data[22]`` into ``u_request_decoder.tag[6]`` at +1.7 ps at FF; the
next endpoint is +6.6 ps. Moving the ungated root up the delay chain took
that endpoint from -2.2 to +1.7 ps and port skew from 52.9 to 46.7 ps,
but not to the +6 ps goal, and the ECO stage's hold swaps had no slower
twin left on the path (``eco hold round 1 (slow fast): 2 paths under 8.0
ps, 0 swaps``). It stands in ``signoff/pending`` for the release and the
trial configurations.

All nine own checks passed. The spare check on the ECO layout
(``runs/14-excerpts/spare-check.rpt``)::

    spare_islands 67 67 PASS
    spare_cells 1120 1120 PASS
    spare_tie_fanout_max 30 30 PASS
    spare_area_share_pct 2.20 1.5 PASS
    spare_reach_max_um 19.60 20.0 PASS
    spare_registers_beyond_reach 0 0 PASS

The scan shift check passed on all 16 chains, which hold the 80 spare flops
(chains 0 to 14 of 442 or 443 flops). The view read-back judged every pin
on all three pin lines (0 each), and its fault abstract failed all three.
The hand-off holds 38 files, ``spares/inventory.tsv`` and
``spares/check.rpt`` among them (``runs/14-excerpts/handoff-MANIFEST.txt``).

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 is run rel-9f51fc0, release 1.2 run rel-960e34c. Sign-off's
figures, except idle power and hold buffers (own check ``idle-power`` and
``scripts/hold/hold_buffers.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Spare cells
     - none
     - 1,120 in 67 islands, 140.0 um^2 (2.20%)
   * - Placed cells (goal at most 50,400)
     - 48,372
     - 49,987
   * - Standard-cell area (goal at most 6,400 um^2)
     - 6,194.1 um^2
     - 6,365.3 um^2
   * - Utilization
     - 55.57%
     - 56.11%
   * - Hold buffers
     - 3,728
     - 4,232
   * - Setup at SS, TT, FF (goal at least +10 ps at SS)
     - +14.1, +177.3, +238.3 ps
     - +10.3, +181.8, +247.3 ps
   * - Hold at SS, TT, FF, both modes (goal at least +6 ps)
     - +23.8, +17.0, +7.4 ps
     - +20.7, +12.0, +1.7 ps
   * - Clock skew, ``clk`` at SS
     - 114.7 ps
     - 161.4 ps
   * - Port skew, ``clk`` at SS (at most 46.9 ps)
     - 37.0 ps
     - 46.7 ps
   * - Clock-pin slew at TT
     - 51.2 ps
     - 45.7 ps
   * - Wire length
     - 544,494 um
     - 545,936 um
   * - Sustained power at TT
     - 117.98 mW
     - 118.68 mW
   * - Idle power, standard cells (at most 15% of full load)
     - 4.7% (1.45 of 30.71 mW)
     - 6.2% (1.94 of 31.42 mW)
   * - Static IR drop, VDD and VSS
     - 1.13%, 1.11%
     - 1.13%, 1.11%
   * - Stage times: global placement, tree, global route, detailed route, finish, ECO
     - 90, 161, 374, 3,752, 92, 171 s
     - 75, 142, 417, 2,878, 69, 141 s

The spares by type, each LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area
   * - ``INVx2``
     - 160
     - 9.33 um^2
   * - ``BUFx2``
     - 80
     - 5.83 um^2
   * - ``NAND2x1``, ``NOR2x1``
     - 80 each
     - 7.00 um^2 each
   * - ``AOI21x1``, ``OAI21x1``
     - 80 each
     - 9.33 um^2 each
   * - ``AOI22x1``, ``OAI22x1``
     - 80 each
     - 11.66 um^2 each
   * - ``XOR2x2``, ``XNOR2x2``
     - 80 each
     - 12.83 um^2 each
   * - ``AO22x1``
     - 80
     - 10.50 um^2
   * - ``SDFHx1``
     - 80
     - 29.16 um^2
   * - ``TIELOx1``
     - 80
     - 3.50 um^2

Release 1.1's stage times were taken with a second build on the machine.

Metal-only trial
----------------

``make trial`` ran in rel-960e34c on the build's own ``7_eco`` database. The
change file ``eco/trial.tcl`` was picked on the global-route database of
trial s5 (``make trial-pick``), whose cell and net names the later stages
keep:

- two spare inverters of island i34 in series on net ``_04737_``, the
  output of swizzle select register
  ``u_element_swizzle.g_group[0].g_full.select_q[44]``, before its load
  ``place8040``, a placement repair buffer (island 11.9 um away);
- ``OAI21`` ``_47451_``, which drives request decoder register
  ``stored_single[0]``, rebuilt from ``spare_i28_oai21_0`` (11.9 um away),
  the old gate's output left open;
- beat sequencer register ``credits[0]`` cloned into ``spare_i28_flop_0``
  (4.4 um away), which takes two of its five loads.

The stage's report (``runs/14-excerpts/trial-960e34c-metal-eco.rpt``)::

    instances unchanged: 496543
    touched nets: 12
    held nets: 50661, 1029687 shapes as special wires for the route
    router violations: 0
    nets rerouted: 12
    held nets compared: 50588 routed (50661 in all), differing 0
    M8/V8/M9 special shapes: 3816 in the release, 3816 after, identical
    route session: 1:55.05 wall, 5.9 GB peak
    check session: 0:37.96 wall, 1.4 GB peak
    extract session: 0:20.50 wall, 0.6 GB peak

The 12 nets are the change file's: the nets that gained or lost a pin, the
two new nets and the two islands' tie nets. No other net was rerouted.
The trial's sign-off run (``signoff/operand_gather_eco_trial.toml``,
``runs/14-excerpts/trial-960e34c-signoff.txt``) passed every check;
``frozen`` read 0 changes on ``base_layers``, ``pins``, ``outline``,
``clock_tree`` and the layers M8, M9 and V8, with ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 12. Setup stayed at +10.3 ps and hold at +1.7 ps at FF,
so the trial fails the same hold goal as the release, and ``record``,
which had no figures for it yet. The scan shift check passed on all 16
chains of the trial netlist, and the spare check counted the 4 spares that
the change used and passed.

What failed or was not run
--------------------------

- The hold goal of +6 ps, missed at FF by one port-held endpoint in the
  release and the trial (+1.7 ps). A third attempt was not run: the hold
  repair or the port budget of that input would have to change, and a
  full run takes about 100 minutes.
- Setup (+10.3 ps against +10) and port skew (46.7 ps against 46.9) pass
  with little room.
- The spares' clock was judged at the tree and global-route stages only
  in trials s3 and s4; s4 was not taken to global route.
- The trial keeps the function. No functional change has gone through the
  stage, and it writes no new hand-off views.
- The island plan came from release 1.1's placement density, not from
  release 1.2's.

Record and release
------------------

Runs record-960e34c and record-trial-960e34c (``--record`` on the
rel-960e34c build, tree of ``2673ef9``, which adds the pending rows)
renewed ``runs/signoff.csv`` for the release and the trial, committed as
``07754e3``. Both read SIGNOFF OPEN with 28 checks passed and only the hold
goal open (``runs/14-excerpts/record-960e34c.txt`` and
``record-trial-960e34c.txt``). Run release-960e34c (``--release`` on that
build, tree of ``07754e3``) read::

    PASS  record       19 of 19 items passed, 0 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail hold_slack_ns: 0.001712 (at least 0.006) [open: ...]
    SIGNOFF FAIL operand_gather (not signed off): 29 passed; failed: goals

So release 1.2 is not signed off, and release 1.1 stays the signed-off
release.

Faults
------

Run faults-960e34c (``make own-faults THREADS=4`` on the rel-960e34c
build) caught 16 of 16 faults (``runs/14-excerpts/own-faults-960e34c.txt``).
The new fault ``spare_island_removed`` deletes island i25 in the channel
between banks 2 and 3 and fails the spare check on the island and cell
counts and on reach. The abstract fault ``lef_bloated_obstruction`` now
fails all three pin lines::

    lef_pin_clear pins_under_obstruction 2350 ... FAIL
    lef_pin_spacing signal_pins_without_minimum_spacing 2278 ... FAIL
    lef_pin_path signal_pins_without_clear_path_to_edge 2278 ... FAIL
