STATUS.CREDIT_STALL by metal only (release 1.3)
================================================

Release 1.3 adds bit 2 of STATUS, CREDIT_STALL, on release 1.2.1's base
layers, taken as taped out. The frozen ``rtl/``, ``tb/``, model and scripts
stay release 1.2.1's. The RTL, model and testbench change is
``eco/credit_stall.patch``, which ``make credit-stall`` applies to a copy
under ``build/eco/credit_stall`` with a design description of its own, and
the layout change is the change file ``eco/credit_stall.tcl``, run by the
metal-only stage on release 1.2.1's ``7_eco``. This is the first change of
function through that stage.

The change and its test
-----------------------

The patch holds ``axi_wdata[2]`` in the AXI block's write data register,
widens the clear command and the core's edge detect and sticky bits to
three, sets bit 2 from ``credit_stall`` whether or not COUNT_EN is set, and
returns it in the read multiplexer. The interface note gives the bit and
its latency (set at the edge that ends the stalled cycle).

The patched testbench checks the bit inside the existing twelve runs:

- credits: set by a stall with COUNT_EN clear (the counter does not move),
  cleared by a write of 1, kept by writes of 0, with strobe 0 clear or with
  other strobes, and a clear at twelve offsets during a long stall, where a
  bit set and cleared in one cycle must stay set;
- axi: STATUS read during traffic while credits return slowly, with clears
  mixed in;
- reset_axi: the bit is kept through both AXI reset loops;
- reset_both: the bit is cleared by a core reset alone.

Every existing check passes unchanged. ``make credit-stall-fails`` runs the
patched bench on release 1.2.1's RTL and passes only when the bench fails
there on the new bit: the credits, axi, reset_axi, reset_both and random
runs fail on "STATUS.CREDIT_STALL reads 0, expected 1", the other seven
pass. With ``CREDIT_STALL_GATES`` it runs the gate simulation too, which failed
the same way on release 1.2.1's synthesized and final netlists, from all
four starts (run csfails-7ee72f0, ``runs/16-excerpts/csfails-7ee72f0.txt``).
The bench was also seen to fail on six broken copies of the patched RTL (a
clear that wins over a set, the bit masked by COUNT_EN, ``axi_wdata[2]``
dropped, the strobe ignored, no clear on a core reset, a clear on an AXI
reset). CI runs the patched bench with ``--only design,bench`` (16 s).

The change file
---------------

The logic that differs between release 1.2.1's netlist and the patched
copy's synthesis was read from the two netlists' cones: four new registers
and the gate in front of ``axi_rdata[2]``. ``make credit-stall-pick``
writes that logic with spares, finding each tap in the global-route
database by structure, from named registers through buffers (``runs/16-excerpts/credit_stall_pick.rpt``, on trial
t7's global-route database, the same file as run rel-7ee72f0's):

.. list-table::
   :header-rows: 1

   * - Patched register or gate
     - Clock
     - Spares (island, distance of the flop from the register it stands beside)
   * - ``u_axi_lite_regs.write_data[2]``, behind the write gate
     - ``axi_clk``
     - i19: ``axiflop_0`` (7.3 um), hold multiplexer ``ao22_0`` and
       ``nor2_0``, ``buf_0`` at ``axi_wdata[2]``, hold delay ``buf_1`` and
       ``inv_0`` to ``inv_3``
   * - ``status_clear_command[2]``
     - ``axi_clk``
     - i20: ``axiflop_0`` (18.3 um), ``nor2_0``
   * - ``u_event_counters.status_clear_seen[2]``
     - ``clk``
     - i27: ``flop_1`` (12.3 um), ``nor2_0``
   * - ``u_event_counters.status[2]``
     - ``clk``
     - i27: ``flop_0`` (14.0 um), ``inv_0``, ``aoi21_0``, ``aoi22_0``,
       ``buf_0`` toward the read multiplexer; i28: ``nor2_0``
   * - ``axi_rdata[2]``'s gate, rebuilt
     - ``axi_clk``
     - i30: ``aoi22_0`` in place of AOI21 ``_50674_``, ``nand2_0``,
       ``nor2_0``, ``aoi21_0`` as a NOR2 (4.4 to 6.4 um)

The read address decode for 0x004 is no single net in the layout, so the
pick tries the nets feeding the read multiplexer of bits 0 and 1 over all
4,096 read addresses and takes the smallest exact AND of them. The
pick applies the change in its own session, routes it globally and times
it. A new flop with less than 18 ps of hold at FF gets spare buffers or
inverter pairs ahead of its D, since no cell can be added: ``axi_wdata[2]``
into the write data flop read -11.0 ps without its delay on an earlier
global-route database of the same flow. Sign-off's
``equiv`` on the change applied to a copy of the global-route database
passed (6,671 registers), and failed on an unchanged copy.

New paths and taps at global route (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - New flop input
     - Setup
     - Hold
   * - ``spare_i19_axiflop_0/D``
     - +573.1 ps
     - +23.5 ps
   * - ``spare_i20_axiflop_0/D``
     - +574.1 ps
     - +18.9 ps
   * - ``spare_i27_flop_1/D``
     - +580.4 ps
     - +18.1 ps
   * - ``spare_i27_flop_0/D``
     - +521.0 ps
     - +34.7 ps

The tapped nets keep 185 ps of setup or more at SS (the credit-stall term
``_26197_`` is the nearest, at 185.2 ps), so none is near the +10 ps goal.

The metal-only stage
--------------------

Run rel-7ee72f0 built the change on release 1.2.1's ``7_eco``
(``runs/16-excerpts/8_credit_stall_metal_eco.rpt``)::

    instances unchanged: 496599
    touched nets: 41
    router violations: 0
    route session: 2:22.70 wall, 6.6 GB peak
    held nets compared: 50574 routed, differing 0
    M8/V8/M9 special shapes: 3816 in the release, 3816 after, identical
    metal eco check: PASS

A first build of the change in that run wired status[2]'s QN straight to
the read multiplexer in island i30, about 60 um from the flop, and sign-off
failed ``electrical`` on 4 pins of that net (328 ps of slew at SS against
Liberty's 320 ps, the flop's own scan successor among them). The pick now
puts a spare buffer of the flop's island (``spare_i27_buf_0``) on the far
branch, which adds one net (41 for 40), and ``f93aace`` carries it.

Sign-off of the change
----------------------

The change's configuration ``signoff/operand_gather_credit_stall.toml``
names the patched copy's netlist and design description, keeps
``axi_wdata[2]`` off its unread-input list, and freezes the base layers,
pins, outline, clock tree and the M8, V8 and M9 mesh against release
1.2.1's ``7_eco``. Its run in rel-7ee72f0 (``make credit-stall-release`` at
``f93aace`` on that build) passed every check but ``clocks``, which fails
on release 1.2.1's port skew, listed as open, and ``record``, which had no
figures yet::

    PASS  frozen       7 of 7 items passed, 188 s
    PASS  electrical   13 of 13 items passed, 218 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  gatesim      24 of 24 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  rtl          6 of 6 items passed, 648 s
    OPEN  clocks       14 of 16 items passed, 693 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF FAIL operand_gather_credit_stall (not signed off): 28 passed; failed: record; open: clocks

The goals held: hold +7.9 ps, setup +10.8 ps, ``cells_added``,
``cells_moved`` and ``cells_resized`` 0, ``placed_cells`` 49,937 as in
release 1.2.1, and ``nets_rerouted`` 41, the change file's nets, with no
other net rerouted. Coverage on the patched RTL left two lines of
``beat_sequencer.sv`` uncovered, as on release 1.2.1, and no changed line.
Sign-off's draw of mutants put none on the 21 changed lines of
``axi_lite_regs.sv``, ``event_counters.sv`` and ``operand_gather.sv``; it
caught 30 of 30 and 19 of 20, and the survivor is release 1.2.1's
equivalent mutant of ``clear_seen``.

Mask list and hand-off
----------------------

``scripts/mask_list.py`` compared the changed GDS with release 1.2.1's,
flattened, layer by layer (``runs/16-excerpts/masks.rpt``): 13 of 47
layers differ, M1 to M7 and V1 to V6, and no base layer. No differing
shape lies inside a placed cell; the 53 M1 shapes are the router's
landings on pins. The mask list fails on a copy of the release GDS with
one fin of a scan flop deleted (run maskfault-7ee72f0, ``make
credit-stall-masks-fault``).

.. list-table::
   :header-rows: 1

   * - Mask
     - Differing shapes
   * - M1, M2, M3
     - 53, 367, 351
   * - V1, V2, V3
     - 226, 602, 164
   * - M4, V4, M5, V5
     - 86, 22, 12, 5
   * - M6, V6, M7
     - 3, 1, 1

The hand-off ``build/handoff_credit_stall/`` holds 18 files: the changed
layout's GDS, netlist and SPEF, Liberty for SS, TT and FF from sessions of
their own, the abstract LEF, whose copy written from the changed layout
equals release 1.2.1's byte for byte, the spare inventory with the 23 used
spares marked, the spare check and the mask list. The views took 3
sessions on 8 threads; the stage's route took 2 minutes 23 seconds at
6.6 GB.

Not done
--------

- No single uninterrupted ``make signoff`` of ``f93aace`` was made. The
  release 1.3 step ran alone on run rel-7ee72f0's build after the change
  file was picked again, and release 1.2.1's stages up to the ECO stage
  come from the fresh clone of ``491bb15``.
- Release 1.3 keeps release 1.2.1's port skew miss, so neither is signed
  off.
- record-credit-stall-7ee72f0 (``--record``, tree of ``b730cab``): SIGNOFF
  OPEN, 28 checks passed, only ``clocks`` open. release-credit-stall-7ee72f0
  (``--release``, tree of ``d7a0b01``): SIGNOFF FAIL, 29 checks passed with
  the lock compared, ``frozen``, ``goals`` and ``record`` included, and
  ``clocks`` failed on release 1.2.1's port skew.
