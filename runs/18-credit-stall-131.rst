STATUS.CREDIT_STALL on release 1.2.2 (release 1.3.1)
====================================================

Release 1.3 put STATUS.CREDIT_STALL on release 1.2.1's base layers, which
never went to the mask shop. Release 1.3.1 takes the same patch
(``eco/credit_stall.patch``), testbench and change design onto release
1.2.2's base layers. Cell and net names change with the base, so the
change file is picked again with ``make credit-stall-pick`` on release
1.2.2's global-route database.

The first pick
--------------

The pick on trial t5's global-route database, byte-identical to run
rel-454eb28's, wrote the change file of ``454eb28``, with spares of
islands i19, i20, i27, i28 and i30 as in release 1.3. In run rel-454eb28 its
metal-only stage stopped after 42 nets with two router violations, both M2
shorts by island i19 (``reports/8_credit_stall_drc.rpt``):

- ``credit_stall_wdata``, the output of ``spare_i19_buf_0`` (the buffer at
  ``axi_wdata[2]``), against the ``axi_clk`` leaf
  ``clknet_1_0__leaf_axi_clk_regs_split`` at (73.11, 2.38) um;
- ``credit_stall_write_delay0``, the output of ``spare_i19_buf_1`` (a hold
  delay stage), against ``axi_awaddr[6]`` at (71.85, 3.01) um.

Both buffers' output pins lie under wires that release 1.2.2's route laid
over them; the metal-only route holds every other wire, and the
global-route database that the pick reads has no wires to show it.
``bd64090`` let the metal-only stage route such a wire's net again, as the
ECO stage does; the router then stopped with DRT-0218 (guide not connected)
on both nets, a port net and a clock leaf. ``d181c37`` keeps the retry for
inner signal nets only, and lists the two spares in
``eco/credit_stall_avoid.txt``, which ``make credit-stall-pick`` passes to
the pick: ``axi_wdata[2]`` takes ``spare_i20_buf_0`` (22.6 um from the
pin) and the write bit's hold delay takes inverter pairs of island i19.

The built change
----------------

``make credit-stall-release THREADS=8`` at ``d181c37`` on the rel-454eb28
build, after that run had ended (so release 1.3.1 is not built by the one
uninterrupted run):

- Metal-only stage: 41 nets rerouted, 0 router violations, 2 minutes
  44 seconds, 6.9 GB. At global route the four new flops' D pins have
  +553 to +594 ps of setup at SS and +19.1 to +26.1 ps of hold at FF
  (``credit_stall_pick.rpt``).
- The change's sign-off: 29 checks passed, ``frozen`` included (base
  layers, pins, outline, clock tree, M8, M9 and V8 unchanged), ``equiv``,
  ``rtl``, ``bench`` and ``gatesim`` on the patched design; ``goals``
  failed on release 1.2.2's hold (+4.9 ps) and setup (+9.7 ps) and on
  ``placed_cells``, which still named release 1.2.1's 49,937 cells (50,181
  here; ``5d5f76e`` sets the goal). ``nets_rerouted`` read 41, the change
  file's.
- The scan shift check passed on all 16 chains of the changed netlist, and
  the spare check with the 23 used spares marked.
- Mask list against release 1.2.2's GDS: 13 changed masks, M1 to M7 and V1
  to V6, and no base layer (M1: 53 shapes outside the placed cells, where
  the router lands on pins).
- The abstract equals release 1.2.2's byte for byte; the hand-off
  ``build/handoff_credit_stall`` holds 18 files.

Records and the patched bench
-----------------------------

- record-credit-stall-454eb28 (``--record`` on the rel-454eb28 build, tree
  of ``4781cbc``): SIGNOFF OPEN, 28 checks passed with only release
  1.2.2's pending setup and hold goals open; committed as ``96b8133``.
- release-credit-stall-454eb28 (``--release``, tree of ``96b8133``):
  SIGNOFF FAIL, 29 checks passed with the lock compared, ``frozen`` and
  ``record`` included; ``goals`` fails on release 1.2.2's setup and hold.
- csfails-454eb28 (``make credit-stall-fails
  CREDIT_STALL_GATES=build/operand_gather/7_eco``): the patched bench fails
  on the frozen RTL and on release 1.2.2's synthesized and final netlists,
  in the five runs that read the new bit (axi, credits, random, reset_axi,
  reset_both), each on "STATUS.CREDIT_STALL reads 0".

Open: release 1.2.2's setup and hold goals, which the change does not
touch; release 1.3.1 was built after the one uninterrupted run, on its
build folder; the two avoided spares were found by a failed route, not by
the pick.
