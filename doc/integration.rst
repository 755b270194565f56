Integration notes
=================

These notes are for the SM quadrant that instantiates ``operand_gather``.
The port behaviour is in the interface note and is not repeated here.
Release 1.2.3 (the layout that commit ``3b2e208`` builds, run rel-3b2e208)
is the current layout, and release 1.3.2 changes its metal only ("Release
1.3.2"). Figures come from run rel-3b2e208 where no run is named. Timing
figures of paths through the RAM, and every power and IR figure, rest on
its typical-only view with a 10% derate, so they are estimates. No quadrant-level place and route has been run, so none of
these figures has been seen from the quadrant's side except in the
stand-in described under "Views read back".

Release 1.2.3 at a glance: 49,603 placed cells with 1,086 spares and 13
delay cells, 6,349.3 um^2, setup +17.7 ps, hold +15.2, +15.6 and +6.2 ps
at SS, TT and FF, ``clk`` skew 174.8 ps, port skew 40.8, 29.1 and 24.3 ps
at SS, TT and FF, 118.8 mW sustained, idle 6.2% of full load, IR drop
1.13%.

The port list, the pin positions and the port budgets are release 1.2.2's,
so the abstract's pins stand. The constraints now derate the macro's setup
and hold checks too, and the layout is new, so the quadrant must take this
release's Liberty views and SPEF.

Port timing
-----------

The block is closed against these budgets, counted from the mean clock
arrival at its registers. The quadrant must meet them at its side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``req_*`` inputs
     - clk
     - 420 ps
   * - ``wb_*`` inputs
     - clk
     - 470 ps
   * - ``tile_*`` outputs
     - clk
     - 375 ps
   * - ``tile_credit``, ``rst_n``, ``req_ready``
     - clk
     - 469 ps (half the period)
   * - ``axi_*`` inputs and outputs
     - axi_clk
     - 940 ps
   * - ``scan_*`` in shift mode
     - both at 10 ns
     - half the period

Inputs are characterised with a ``BUFx2_ASAP7_75t_L`` driver and outputs
with a 3 fF load. The worst slack inside the block on each port group is
in ``timing/ports_*.rpt`` of the hand-off. It is taken in functional mode
with the late model's constraints, which replace the driving cell by its
edge at each input and leave the output load out, so it differs from
sign-off's by a few picoseconds. The figures are estimates, since paths
into and out of the RAM rest on its typical-only view:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``req_*`` inputs
     - +160.4 ps
     - +24.2 ps
     - +7.4 ps
   * - ``req_ready``
     - +231.2 ps
     - +167.9 ps
     - +86.5 ps
   * - ``wb_*`` inputs
     - +108.6 ps
     - +29.5 ps
     - +13.0 ps
   * - ``tile_credit``
     - +222.0 ps
     - +75.1 ps
     - +37.2 ps
   * - ``tile_*`` outputs
     - +289.5 ps
     - +64.1 ps
     - +25.7 ps
   * - ``axi_*`` inputs
     - +516.9 ps
     - +31.0 ps
     - +6.0 ps
   * - ``axi_*`` outputs
     - +709.7 ps
     - +86.0 ps
     - +36.5 ps
   * - ``scan_in``, ``scan_en``
     - +161.5 ps
     - +18.6 ps
     - +13.2 ps
   * - ``rst_n``
     - +103.0 ps
     - +41.5 ps
     - +9.7 ps
   * - ``axi_rst_n``
     - +516.9 ps
     - +71.4 ps
     - +24.1 ps

Hold margin
-----------

Sign-off reads these worst slacks inside the block, in both modes
(estimates: the worst hold endpoint is a RAM input):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Worst hold endpoint
   * - SS
     - +17.7 ps
     - +15.2 ps
     -
   * - TT
     - +182.7 ps
     - +15.6 ps
     -
   * - FF
     - +240.8 ps
     - +6.2 ps
     - bank 7's high macro, ``wd_in[24]`` from ``write_data_q[88]``, with the
       macro's 55 ps hold check

Flat timing at the quadrant reads hold inside a block about 4 to 6 ps worse
than the block alone. The block keeps at least +6 ps at every corner for
that, which leaves the quadrant's flat run at 0 ps or better inside the
block. The macro's setup and hold checks carry the 10% derate of its
typical-only view (55 ps for the view's 50 ps).

Clocks
------

The block times every path between ``clk`` and ``axi_clk`` as a
synchronous one-cycle path with both clocks aligned at their pins: CTRL
and the clear commands into the core, and the counters, CREDITS and STATUS
into ``axi_rdata``. A Liberty model carries no check between its two clock
pins, so the quadrant cannot time these paths from the views and must hold
the skew between the pins within these bounds (``timing/clock_pairs.rpt``,
``make clock-pairs`` on sign-off's parasitics). With ``axi_clk`` d ps after
``clk`` at the pins, paths from ``clk`` to ``axi_clk`` gain d of setup and
lose d of hold, and paths back do the opposite:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk``, setup / hold
     - ``axi_clk`` to ``clk``, setup / hold
     - ``axi_clk`` at most this late
     - ``axi_clk`` at most this early
   * - SS
     - +392.0 / +60.8 ps
     - +149.9 / +95.1 ps
     - 60.8 ps
     - 95.1 ps
   * - TT
     - +557.4 / +30.4 ps
     - +353.7 / +59.5 ps
     - 30.4 ps
     - 59.5 ps
   * - FF
     - +647.2 / +8.7 ps
     - +467.1 / +36.6 ps
     - 8.7 ps
     - 36.6 ps

The insertion delay of each tree from its pin, the mean and range of the
register and macro clock pins (own check ``clock-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` range
     - ``axi_clk`` mean
     - ``axi_clk`` range
   * - SS
     - 333.9 ps
     - 200.7 to 385.0 ps
     - 363.6 ps
     - 355.1 to 377.9 ps
   * - TT
     - 244.9 ps
     - 141.8 to 288.6 ps
     - 268.7 ps
     - 262.5 to 282.1 ps
   * - FF
     - 194.9 ps
     - 108.9 to 233.6 ps
     - 212.8 ps
     - 206.6 to 225.8 ps

Power and IR drop
-----------------

All figures are estimates, since the macro's power is Liberty's and the
2.5 mW a macro given for IR analysis.

.. list-table::
   :header-rows: 1

   * - Condition
     - Macros
     - Standard cells
     - Total
     - Source
   * - Sustained workload, TT
     - 89.1 mW
     - 29.6 mW
     - 118.8 mW
     - sign-off power check, with 2.5 mW a macro added to Liberty's
   * - Sustained workload, TT
     - 47.9 mW
     - 31.5 mW
     - 79.5 mW
     - own check ``idle-power``, Liberty only
   * - Idle, TT
     - 47.9 mW
     - 2.0 mW
     - 49.9 mW
     - own check ``idle-power``, Liberty only

The block's own static IR drop at TT with the sustained workload is
an estimated 1.13% on VDD and 1.11% on VSS, against the specification's 3% a rail.
That leaves about 1.9% of the 3% to the quadrant's grid and bumps. The
analysis feeds each M9 strap at points 4 um apart under 16 um bump pads, one
pad for each rail about every 50 um in both directions, with VSS pads
halfway between VDD pads. A quadrant with other bump sites must run the
analysis again with its own sources (``signoff/power_sources.toml`` holds
the points used here).

Physical
--------

- The outline is 222.156 x 149.58 um (33,230 um^2), fixed at RTL freeze.
- Writeback enters on the west edge, tiles leave on the east edge,
  requests enter on the north edge, and AXI, scan, clocks and resets are on
  the south edge. Pins on the north and south edges are on M5 and M7, pins
  on the east and west edges on M4 and M6.
- Signals route on M1 to M7 inside the block. M8 and M9 carry the power
  mesh (2.0 um straps, VDD and VSS 1.0 um apart, 6.0 um pitch a rail), and
  the block's supply pins are its 72 M9 straps.
- The quadrant routes no signal over the block, on any layer. A signal
  wire reaches its pin from outside the die edge, on the pin's own layer.
- On M9 the quadrant may only lay stripes of each rail over the block's
  straps, at the strap's width, and may run them on across the block along
  the strap. The 1.0 um between straps is M9's spacing for 2 um wires, so
  nothing else fits there. Everything above M9 (``V9`` and ``Pad``, for the
  bumps) is the quadrant's.
- ``scan_out`` is low whenever ``scan_en`` is low, since each chain end goes
  through an AND with ``scan_en``.

Test
----

- ``scan_en`` high selects scan shift in every flop, opens every clock gate
  and holds the register file's chip enables low. It must be low in
  functional operation.
- There are 16 chains. Chains 0 to 14 are on ``clk`` with 442 or 443 flops
  each, the 84 ``clk`` spare flops among them, and chain 15 is on
  ``axi_clk`` with 89 flops, 12 of them spares. ASAP7's scan
  flop has only an inverting output, so a chain inverts at each flop, and a
  bit leaves ``scan_out`` inverted when the chain length is odd.
- The chains are stitched after the clock tree, leaf by leaf, so that
  neighbours in a chain share a clock buffer where they can. The order of
  each chain is in ``reports/scan_chain_order.rpt`` of the build.

Spare cells
-----------

The block holds 1,086 spare cells in 67 islands, tied off and placed fixed,
for fixes after tape-out that change metal only. Every functional register
stands within 20 um of an island that holds a ``clk`` spare flop and one
gate of every kind (inverter, buffer, NAND2, NOR2, AOI21, OAI21, AOI22,
OAI22, XOR2 and an AO22 for a hold multiplexer), all LVT, and every AXI
register but ``u_axi_lite_regs.clear_command`` stands within 20 um of an
island with two ``axi_clk`` spare flops (that register is 20.93 um from
island i20, the nearest such island). The
plan's section "Spare cells" gives the model and the contents.

- ``spares/inventory.tsv`` in the hand-off lists every spare with its
  island, instance, cell, place, orientation, whether a change has used it
  and, for a flop, its clock. A fix is planned from it: the nearest free
  spares of the kinds that the fix needs, and their island's tie cell,
  whose net each input leaves. ``spares/check.rpt`` is the spare check on
  the released layout.
- ``spares/arrivals_SS.rpt`` and ``spares/arrivals_FF.rpt`` give each
  spare flop's clock arrival beside the range of the functional registers
  on its clock within 20 um of its island. A change file's new paths
  between a spare flop and those registers must be timed with that skew.
- Spare gate inputs and spare flop D pins are tied low, and gate outputs
  are open. The quadrant's own spare-cell tools must leave them so, and
  must not remove, resize or fill over them.
- ``clk`` spare flops are clocked from ``clkbuf_spare_flops``, a branch of
  the ``clk`` tree of their own, and ``axi_clk`` spare flops are sinks of
  the ungated ``axi_clk`` tree. All sit in the scan chains (``axi_clk``
  ones in chain 15). A fix that uses one leaves the tree's sinks and the
  16 chains as they are. A register that the RTL keeps behind a clock gate
  is rebuilt on a spare flop with a hold multiplexer, since a metal change
  cannot reach a gated clock.
- An AXI input that no logic reads has no port buffer. A fix that reads
  one takes a spare buffer at the pin first (every AXI input is within
  30 um of one).
- A fix is made with ``make metal-eco ECO=eco/NAME.tcl`` on the signed-off
  build, which reconnects the spares and routes only the touched nets, and
  is signed off with a configuration like
  ``signoff/operand_gather_eco_trial.toml``, whose ``[frozen]`` table keeps
  the base layers, pins, outline, clock tree and the M8, V8 and M9 mesh.
  The views of the changed layout must then be written again.

Release 1.3.2
-------------

Release 1.3.2 adds STATUS bit 2, CREDIT_STALL (read, write 1 to clear), by
metal only on release 1.2.3's base layers; the interface note describes
the bit. It is built by the same run, and its hand-off is
``build/handoff_credit_stall/``, with its own ``MANIFEST``:

- the changed layout's GDS, netlist, SPEF, SDC and Liberty for SS, TT and
  FF, written from the changed layout one corner a session, and its port
  slack per corner;
- the abstract LEF, which must equal release 1.2.3's byte for byte, so the
  quadrant's floorplan and routing of release 1.2.3 stand;
- the change's sign-off setup and hold reports per mode and corner, its
  clock report and clock pair slacks, its sustained and idle power and IR
  drop, and the read-back of its views, as in the release's hand-off;
- ``spares/inventory.tsv`` with the spares that the change uses marked;
- ``masks.rpt``, the layers whose shapes differ from release 1.2.3's GDS
  and how many differ on each. No base layer is among them. M1 shapes
  outside the placed cells count as metal, since the router lands on pins
  there.

The change keeps every cell of release 1.2.3 in place and reroutes only
the 49 nets of its change file; it loads twelve existing nets and the
``axi_wdata[2]`` input. The quadrant must take the new Liberty and SPEF.
On the changed layout sign-off reads setup +17.7 ps at SS and hold +15.7,
+15.6 and +6.2 ps at SS, TT and FF (estimates, as above), and the
allowed skew between the clock pins is 60.9, 27.2 and 8.7 ps with
``axi_clk`` late and 95.3, 59.7 and 36.8 ps with it early at SS, TT and FF
(``timing/clock_pairs.rpt`` of its hand-off). Its views read back within
0.93 ps of flat timing, and the ``clk`` insertion within 3.9 ps, as the
release's.

Hand-off views
--------------

``make signoff`` collects the hand-off in ``build/handoff/``, with a
``MANIFEST`` that gives each file's hash, the commit and the sign-off run
that made it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read back by
   * - ``views/operand_gather.gds``
     - layout of the ECO stage
     - sign-off DRC and LVS
   * - ``views/operand_gather.lef``
     - abstract, written from the ECO layout by ``flow/scripts/abstract.py``
     - own checks ``view-readback`` (size, pins, obstructions, supplies)
       and ``abstract-trial`` (routing from the abstract)
   * - ``views/operand_gather_{SS,TT,FF}.lib``,
       ``views/operand_gather_{SS,TT,FF}_early.lib``
     - late and early timing models, one session a corner, functional mode
     - ``view-readback`` at SS, TT and FF (slack and insertion)
   * - ``views/operand_gather.v``
     - netlist of the ECO stage
     - ``view-readback`` (flat reference), sign-off
   * - ``views/operand_gather_{SS,TT,FF}.spef``
     - sign-off's extraction at each corner; the three files are the same
       (one hash in the ``MANIFEST``), since the kit's
       extraction rules have one RC corner
     - sign-off timing; ``view-readback`` reads the flow's SPEF
   * - ``views/operand_gather_{func,shift}.sdc``
     - constraints of both modes
     - sign-off timing
   * - ``timing/``
     - sign-off setup and hold reports per mode and corner, port slack per
       corner, clock report, clock pair slacks and allowed pin skew
       (``clock_pairs.rpt``)
     -
   * - ``power/``, ``ir/``
     - sustained and idle power, worst drop per rail
     -

The SDC sources the sign-off command's ``sdc.tcl`` for the port budgets,
which count from the mean clock arrival at the registers. The timing models
are written from a copy of the functional SDC without ``set_driving_cell``
(saved beside each Liberty file as ``.model.sdc``), since a timing model
counts the clock port's driving cell into every arc and would read hold at
the quadrant better than flat timing.

Abstract
--------

``flow/scripts/abstract.py`` writes the abstract from the ECO layout by
query: the pins and straps from the layout, the layers and their rules from
the technology LEF. It carries every signal pin and both supply pins with
the layout's shapes, and obstructions on routing and cut layers only:

- M1 to M8 are obstructed over the whole block except over each signal pin
  and a clearance around it. The clearance is the largest spacing that the
  technology LEF asks of a wire next to a wide shape on the pin's layer
  (0.072 um on M4 to M7), taken on every side of the pin and clipped at the
  die edge, so it stands on the pin's three inner sides.
- M9 is obstructed everywhere except the supply straps, each kept open
  along its length to both die edges.
- Each cut layer from V1 to V8 is obstructed except where a metal layer
  beside it is kept open.

The own check ``view-readback`` fails if any pin's shape overlaps an
obstruction on its layer, if a signal pin lacks its layer's minimum spacing
to an obstruction inside the block or a clear path from the die edge, if an
opening in M1 to M8 lies more than 0.2 um from a pin of its layer or one in
M9 outside a strap's run, or if an obstruction stands on any layer other
than a routing or cut layer up to M9. It fails on release 1.0's abstract,
which obstructed every layer over the whole block with its pins and straps
and the threshold-voltage implant layers as well (fault
``lef_bloated_obstruction`` in ``make own-faults``).

Routing trial
-------------

The own check ``abstract-trial`` uses the abstract as the quadrant would.
The stand-in top is floorplanned with 20.16 um of margin in x and 17.28 um
in y around the block, which sits on a point common to every layer's track
grid (x a multiple of 2.88 um, y of 8.64 um). The block is placed from the
hand-off LEF as a fixed macro, the top's ports go on its edges on the pin
layers (M4 and M6 east and west, M5 and M7 north and south), and the 22
stand-in cells stand in a row window in the south margin. The top's grid is
M1 followpin rails in that window, M9 stripes laid over each of the block's
72 straps at their width for the top's full height, and via stacks from the
rails to the stripes. OpenROAD's global and detailed router then route every
net on M2 to M7. ``scripts/signoff/route_connectivity.py`` reads the routed
database: the router's last violation count, each net's wiring cut into
rectangles and joined where they touch (and through each pin, whose shapes
are one conductor), the block pins reached on each edge and layer, and the
straps under a stripe. Its fault ``trial_wire_cut`` removes the routing of
four nets and must make it fail.

On the release 1.2.3 layout the trial routed all 2,294 nets with no router
violation after 5 passes and no unconnected pin. It reached 517 block pins
on M4 and 516 on M6 on the west edge, 518 and 518 on the east edge, 72 on
M5 and 71 on M7 on the south edge and 33 and 33 on the north edge, and
each rail's 36 straps lay under a stripe, with the rail's wiring one
conductor.

Views read back
---------------

The own check ``view-readback`` reads the views as the quadrant will. A
stand-in top (``tests/cases/quadrant_standin.v``) has a register launching
into and one capturing from each port group, with the budget's remaining
time as wire delay. Most inputs come straight from the stand-in's ports
with ideal edges; the valid, credit, reset and first scan inputs come
through a ``BUFx2_ASAP7_75t_R``. It is timed at SS, TT and FF twice, once
with the block's Liberty and once flat with the block's netlist and SPEF,
without OCV derates, because the model is written without them. The two
must agree within 5 ps on every port group. The bound is the sum of what
the model cannot follow, with 2 ps kept above it:

- the setup and hold checks are linear between the ideal and the driven
  input edge (below), and the stand-in's buffer drives the model's lumped
  pin capacitance where flat timing drives the RC net: under 1 ps in the
  first cell;
- clock-to-output arcs are interpolated between seven loads: up to 2 ps;
- the model's values are rounded to 0.01 ps.

Each corner has two models, which the quadrant must read as its timer's
late and early library (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``):

- Both carry each input's setup and hold check as a table over the
  constrained pin's transition, with two points: the value at an ideal
  edge (0 ps) and the value at the edge of the SDC's ``BUFx2_ASAP7_75t_L``
  driver on the pin's own load. ``write_timing_model`` gives each check one
  scalar at the edge in force, so the views are written twice, and
  ``scripts/liberty_check_tables.py`` merges the two writes. With scalars,
  no single edge served every top: ideal edges read the reset inputs' hold
  12.9 ps below flat timing at SS (their long wires make the edge count),
  and driven edges read hold on inputs that the top drives with a fast
  edge up to 15.6 ps above it. The quadrant's timer now looks each check
  up at the edge that it gives the pin. An edge slower than the driven one
  is extrapolated along the same line.
- ``operand_gather_<corner>_early.lib`` has its clock-to-output arcs moved
  to the earliest arrival, for hold. ``write_timing_model`` builds those
  arcs from the latest arrival only, and with the late model alone hold at
  the outputs read up to 29 ps better than flat timing.
- Both are written without the SDC's ``set_load``. The parasitics are
  reduced with the port load in place, so with it every clock-to-output arc
  counted the 3 fF twice (9 ps at SS).

On the release 1.2.3 layout every comparison is within the bound. The
worst differences at each corner, Liberty slack minus flat slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst difference
     - Where
   * - SS
     - +0.67 ps
     - setup at the ``axi_*`` outputs
   * - TT
     - +0.92 ps
     - setup at ``req_ready``
   * - FF
     - +0.92 ps
     - setup at the reset inputs

Hold at the reset inputs reads 210.36 ps against 210.20 ps flat at SS. The
latest clock insertion that the Liberty implies matches the clock report
within 3.9 ps for ``clk`` at SS, 0.5 ps at TT and 2.5 ps at FF, and within
0.3 ps for ``axi_clk`` (bound 8 ps).

Not run
-------

- No quadrant-level place and route or flat timing of the real quadrant.
- The routing trial uses OpenROAD's router and its pin access rules only.
  Another router's own pin access, the quadrant's real floorplan, its
  neighbours' shapes beside the block, and a rule deck run on the trial's
  GDS are not covered, and the stand-in cells' via stacks were not checked
  against the deck.
- No shift-mode model is written, so shift mode is not read back: the
  quadrant times scan shift flat, with the netlist, SPEF and
  ``operand_gather_shift.sdc``. ``scan_out`` has no timed path in
  functional mode, so the read-back leaves it unchecked.
