Operand gather unit: design plan
================================

The operand gather unit feeds matrix tiles to the tensor core of one SM
quadrant. It holds 256 warp registers of 1,024 bits in eight logical banks
and sends a 16 x 16 BF16 tile (or a 16 x 32 FP8 or INT8 tile, also 4,096
bits) as four 1,024-bit beats, one beat per cycle at 1,066 MHz. The chip
carries 528 copies. We build and sign off one flat block, ``operand_gather``,
on ASAP7. What is seen at the ports is specified in the interface note; this
plan gives the structure, the floorplan, the clocking and the budgets behind
it.

Each logical bank is 256 x 128 bits. The memory release withdrew the
256 x 128 macro, so a bank is two ``fakeram_256x64`` macros with a shared
address, ``lo`` for bits 63:0 and ``hi`` for bits 127:64, sixteen macros in
all. The kit set-up drops the withdrawn shape from the run-time copy of the
platform, so no build can reach it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - request decoder
     - request register, legality, tile registers T0 to T3 and their skews
   * - beat sequencer
     - one operation per cycle, credits, ``req_ready``
   * - bank arbiter
     - per-bank address and enables, replay decision, rotate amount and slot
       mask
   * - register file
     - eight banks of two macros behind an SRAM wrapper, read-data registers
   * - write path
     - writeback input register, write rotate, write-data registers
   * - read rotate
     - rotate register with a load enable per 128-bit slot
   * - element swizzle
     - 16-bit element select per lane group, full and reduced groups
   * - tile output
     - output registers, credit return register and count
   * - AXI registers and counters
     - AXI4-Lite slave, CTRL, STATUS, counters

Register file and skew
----------------------

Chunk k (128 bits) of register r is stored in row r of bank
(k + s(r)) mod 8, with the diagonal skew s(r) = popcount(r) mod 8. A
writeback writes all eight banks in one cycle, the data rotated by s(r).

A tile is the four registers T_i = B + i * 2^j (mod 256). Beat q carries
the 8 x 8 block (h, c) = (q mod 2, q div 2) and reads chunks c, c+2, c+4 and
c+6 of U = T_(2h) and of V = T_(2h+1). When bit j of B is clear (an aligned
tile), V = U + 2^j sets a bit that U lacks, so s(V) = s(U) + 1 and the eight
chunks fall on eight different banks, U's on one parity and V's on the
other. That holds for unit and every power-of-two stride. No skew that
depends on the register alone can serve unaligned bases at both stride 1 and
stride 2, so the full rate is specified for aligned tiles.

The read data is rotated at 128-bit granularity. A beat is read in one pass
exactly when s(V) = s(U) + 1 (mod 8). Otherwise U is read first and V is
replayed in the next operation. The pass rules are:

.. list-table::
   :header-rows: 1

   * - Operation
     - Banks read
     - Rotate amount R
     - Slots loaded
   * - single pass
     - U where (b - s(U) - c) mod 8 is even, V elsewhere
     - s(U) + c
     - all
   * - first pass
     - U where (b - s(U) - c) mod 8 is even
     - s(U) + c
     - 0, 2, 4, 6
   * - replay
     - V where (b - s(V) - c) mod 8 is even
     - s(V) - 1 + c
     - 1, 3, 5, 7

Slot k of the rotate register takes the read data of bank (k + R) mod 8. In
every case the completed rotate register holds block row m in slot 2m and
block row 4+m in slot 2m+1, so the swizzle selects never depend on the
skew, the column half or a replay. Adding c to the rotation keeps row-major
beats within their own slot for both column halves, which the reduced swizzle
groups rely on.

The condition s(V) = s(U) + 1 is stricter than "no bank conflict". At base 3
and stride 1, U = 3 and V = 4 have skews 2 and 1. Their chunks fall on
different banks, but one rotation cannot place both, so the beat is replayed.
When s(V) - s(U) is even the two registers need the same four banks, and the
replay is also what resolves that conflict.

Pipeline
--------

The sequencer issues one operation per cycle: a writeback, a read pass, a
second swizzle pass or the pass of an illegal beat. A writeback sampled at
an edge takes the next cycle. Otherwise the current beat's remaining pass goes
next, and otherwise the next beat starts if a credit is available.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Registered at the edge
   * - E0
     - request
     - request register (north edge)
   * - E1
     - decode and arbitrate
     - per-bank address and enables beside the macros, rotate amount, slot
       mask, swizzle mode
   * - E2
     - bank access
     - the macros sample address and enables
   * - E3
     - read data
     - 16 x 64 read-data flops at the macro pins
   * - E4
     - rotate
     - rotate register, 8 slots with their own load enables
   * - E5
     - swizzle
     - 16-bit element swizzle per lane group
   * - E6
     - output
     - ``tile_*`` registers at the east edge, sampled by the tensor core at E7

A single-pass beat is sampled seven cycles after its request is accepted.
Arbitration and the replay decision take the one E0 to E1 cycle. Writeback
data is sampled at E0 into registers at the west edge, rotated, registered
beside the macros at E1 and written at E2, the same depth as a read.

``req_ready`` is a register. It predicts whether the current request's last
operation issues in the next cycle, and it takes the ``wb_valid`` pin into
that prediction, because a writeback sampled at the same edge takes that
cycle. There is no request queue, so an accepted request starts at once and
four-beat requests follow each other with no gap.

Element swizzle
---------------

Lane group g is output bits 128g+127:128g. Block row rho lies in slot
sigma(rho) = 2 (rho mod 4) + rho div 4 of the rotate register. A full swizzle
group selects each of its eight 16-bit positions from any of the 64 elements
of the rotate register. A reduced group selects only within its own slot
sigma(g), and takes the result of full group g - F on a transposed second
pass (F is ``FULL_SWIZZLE_GROUPS``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Position p of group g takes
   * - BF16 row-major
     - slot sigma(g), element p
   * - FP8 and INT8
     - slot sigma(g), element (p div 2) + 4 (p mod 2)
   * - BF16 transposed
     - slot sigma(p), element g

Row-major maps need only the in-slot selects, so every group can serve them.
A transposed beat needs full groups. Below eight full groups a transposed
beat takes a second swizzle pass in the next cycle, for groups F to 7, and
the sequencer issues that pass as an operation of its own so that no other
beat loads the rotate register in between. The transposed rate then halves
and its first beat takes 8 cycles.

The rotate and the swizzle act alike on each of the 16 bits of an element,
so the datapath is 16 identical bit slices, each a 64 x 64 one-bit crossbar
with shared selects.

Clocks and resets
-----------------

- ``clk`` runs at 1,066 MHz (938 ps), one eighth of the 8.53 Gb/s HBM3 pin
  rate. ``axi_clk`` at 533 MHz is divided from it at the chip's clock
  generator and enters edge aligned on its own pin. Paths between the two are
  ordinary synchronous paths of one 938 ps cycle, and no synchronizer is
  used.
- Commands from the AXI side to the core (counter clear, status clear) are
  held for one ``axi_clk`` cycle and detected in the core by a rising-edge
  detect, so each acts once.
- Both resets are synchronous and registered once in their own domain.
  Data registers have no reset. Every flop with a reset is on an ungated clock
  or behind a gate whose enable is forced on during reset, because a closed
  gate would hide the reset.
- Clock gates (``ICGx1_ASAP7_75t_L`` behind the ``clock_gate`` wrapper) sit at
  the root of each wide register group: writeback input, write data per bank,
  read data per bank, rotate per slot, swizzle and output per lane group.
  Their enables are registered a cycle ahead so that they time at 938 ps. The
  writeback input gate is the exception. Its enable is the ``wb_valid`` pin,
  since an enable registered a cycle ahead would miss a writeback after idle,
  and the gate stands at the west edge.
- Each 32-bit event counter has two gates of its own, one for the low nibble
  and one for the upper 28 bits, opened only on a carry out of the nibble.
  Events are registered before they reach the gates. The AXI holding and read
  registers have gates too. With no traffic the only flops clocked in every
  cycle are the control state, the event registers and IDLE_COUNT's nibble.
- Scan: full scan in 16 chains, shifted at 100 MHz, 15 chains on ``clk`` and
  one on ``axi_clk``. ASAP7 has no scan flop with an asynchronous reset,
  which is one reason the resets are synchronous. The gates' test enable is
  ``scan_en``, and the SRAM wrappers hold chip enable low while it is high.

Floorplan
---------

The outline is a rectangle of about 3:2, fixed at RTL freeze from 53%
utilization (placed standard cells with taps, fill excluded, plus macros,
over the core). The macro is 16.72 x 42.0 um with every pin on one long
edge (M4), so each bank stands as a column.

- ``lo`` macros form a row along the south core edge and ``hi`` macros a row
  along the north edge, bank 0 at the west. Neighbouring columns face each
  other over a shared pin channel of about 10 um (R0 and MY in the south
  row, MX and R180 in the north row), which puts the address and clock pins
  near the centre band. Each channel holds the address, write-data and
  read-data registers of its two banks.
- The band between the rows carries read data east and write data to the
  banks. Writeback enters on the west edge into its registers and the write
  rotate. The request register, decoder and arbiter sit in the band below
  the north request pins, and the AXI block and the clock entry at the south
  centre.
- The crossbar (rotate register, swizzle, output registers) is one compact
  block east of the macro rows over the core's full height, beside the east
  edge where the tiles leave.
- Signals route on M1 to M7. M8 and M9 carry power.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``6227e6d``. The outline is the placement of that
RTL at 53% utilization (run place-4). The floorplan stage takes the core as
fixed numbers, 2,017 sites by 538 rows (217.836 x 145.26 um), with a
2.16 um pin ring to a die of 222.156 x 149.58 um (33,230 um^2). It still
reports the utilization that each netlist reaches in that core and stops
when it is more than 3 points from 53%, and the floorplan check compares
the core and die with these numbers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed standard-cell area with scan flops and taps, fill excluded
     - 5,777 um^2
   * - Macro area
     - 11,236 um^2
   * - Core
     - 217.8 x 145.3 um (3:2), 31,643 um^2
   * - Utilization at placement
     - 53.8%

The clock tree, hold buffers, repair and spare cells take the utilization of
the routed layout to 56.1% (run rel-960e34c).

Sizes
~~~~~

The estimate was 48,000 cells. Synthesis gives about 40,700 at eight full
swizzle groups (run clean-3391a2d: 40,723). The routed layout of release
1.2 holds 49,987 placed cells in sign-off's count, which leaves out the
5,317 tap cells, and 55,304 in the flow's count, with the clock tree,
fanout and hold buffers and the 1,120 spare cells (run rel-960e34c). Of
those, 4,232 are hold buffers, and the standard cells take 6,365.3 um^2.
Release 1.1 held 48,372 placed cells (53,689 in the flow's count), 3,728
of them hold buffers, in 6,194.1 um^2 (run rel-9f51fc0). Release 1.0 held 53,945 placed cells, 59,262 in the flow's count,
9,302 of them hold buffers (run rel-9ab5428); the difference is the
hold-buffer recovery under "Budgets". Fewer full swizzle groups raise the
count, because the rotate
leaves every block row in a fixed slot and each output position then has
at most three sources (run record "Synthesis and swizzle
size"), so ``FULL_SWIZZLE_GROUPS`` is 8, which also keeps transposed tiles
at full rate. The locked cell figure of 96,000 is a ceiling at twice the
estimate, and the sign-off configuration holds synthesis to 1.5 times it.

The outline follows the measured area. The figures below are the trial
estimates made before the first synthesis, kept for the floorplan's
reasoning. Only the macro area stands as measured.

- Macros: 16 x 16.72 x 42.0 = 11,236 um^2.
- Standard cells, lower bound: about 6,200 scan flops at 0.36 um^2 and a
  64-to-1 select of about 28 cells for each of 1,024 output bits, plus the
  two rotates, give about 8,000 um^2. With the macros at 53% the trial core
  is about 36,300 um^2, 233 x 156 um, and the macros take 31% of it.
- Two rows of eight macros with four 10 um channels each are about 174 um
  long, which leaves about 59 um for the crossbar block east of them and
  about 72 um of band between the rows.
- A vertical cut through the band carries about 1,000 wires (read data of
  banks 0 to 3 to the east, write data to banks 4 to 7) against about 2,400
  M4 and M6 tracks in the band and 1,300 M6 tracks over the macros. Spreading
  the rotate and swizzle along the band instead would need about 3,500 wires
  across the same cut, more than every horizontal track there.

Power
-----

M1 and M2 rails, M5 straps that also pick up the macros' M4 supply stripes,
and an M8 and M9 mesh that carries the power. The block's supply pins are
its M9 straps. IR drop is analysed at the typical corner with the sustained
workload's activity and 2.5 mW added for each macro, against 3% per rail,
with the supply fed at bump sites about 50 um apart. The macro's Liberty
already gives about 3 mW from its clock pin at 1,066 MHz, so the analysis
carries about 5.5 mW a macro, which is conservative.

The macros draw about three quarters of the block's power, so the mesh is
sized for them. M8 and M9 straps are 2.0 um wide, the widest that the rule
deck allows, with VDD and VSS 1.0 um apart at a 6.0 um pitch for each rail.
This puts a third of each of the two layers on each rail, and an M5 strap
gets a via stack to M8 every 6 um along its length. M8 and M9 carry no
signals. Each bump pad is 16 um square, and the analysis feeds each M9 strap
of the pad's rail at points 4 um apart along the length that the pad covers.
VSS bumps sit halfway between VDD bumps in the same rows. With the earlier
mesh (1.6 um straps at 10.8 um) the drop was 4.2% on VDD and 6.0% on VSS
with one feed point per strap and bump (run full-2); with the wide mesh it
was 1.1% on both rails in a trial on the same routed layout.

Budgets
-------

Timing per stage: 938 ps less 28 ps of uncertainty, about 45 ps of
clock-to-output, 20 ps of setup, 5% OCV and 18 ps of scan mux leaves about
780 ps of logic and wire. The macro's view is typical-only, so it carries a
10% derate (about 240 ps clock-to-output, 55 ps setup and hold). Both modes'
constraints put it on the cell delays (``-cell_delay``, early 0.90 and late
1.10) and on the setup and hold checks (``-cell_check``, late and early
1.10), since a cell-delay derate does not reach a check. Its 50 ps
hold on 1,184 input pins would cost about five buffers each, so the macros
are clocked ahead of their input registers rather than padded.

Closure. Each swizzle select bit drives about a hundred muxes. Left to the
slew limit alone, placement repair gave one select buffer 55 loads and
another 86, and their routed wires read about 26 ps slower than the global
route's estimate (run full-3). Placement repair therefore builds fanout trees
at 30 loads, and the tree stage clocks a gate group early when its registers
launch paths with less slack than they capture (useful skew, up to 90 ps):
the select gate moves off the delay buffers that the tree builder adds to
balance its small branch. Global-route repair keeps 25 ps of setup in hand
for the step to extraction, and hold buffers may not take a path's setup
under it.

Hold. Release 1.0 repaired hold at global route to 25 ps on every endpoint,
which left 9,302 hold buffers, 17% of its placed cells, 4,543 of them only
on scan hops (run rel-9ab5428). The chains had been stitched in placement
order before the tree, so 2,798 hops joined flops on different leaves. The
tree stage now stitches them again by leaf (819 such hops in run
rel-9f51fc0), with each chain's two end flops, which sign-off counts as port
registers, kept within 25 ps of the clock's mean arrival. Global-route
repair then gives each class of endpoint its own margin, from the hold
slack that the class lost from global route to sign-off at FF on the
release 1.0 layout (run hold-loss-9ab5428, ``make hold-report`` on the
rel-9ab5428 build, endpoints under 35 ps at global route), plus the 6 ps
kept for flat timing at the quadrant:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Loss, 99th percentile
     - Loss, largest
     - Margin
   * - Scan hops on one leaf
     - 2,771
     - 2.8 ps
     - 6.2 ps
     - 12 ps
   * - Scan hops across leaves
     - 1,962
     - 6.0 ps
     - 16.0 ps
     - 22 ps
   * - Held from a port
     - 696
     - 5.6 ps
     - 10.2 ps
     - 12 ps
   * - Registers
     - 1,194
     - 10.5 ps
     - 14.5 ps
     - 18 ps
   * - Macro inputs
     - 385
     - 12.0 ps
     - 14.5 ps
     - 18 ps

A hop across leaves also loses the change in its two clock paths from the
global route's estimate to extraction, which a hop on one leaf does not, so
hops across leaves take their largest loss and those on one leaf keep 12 ps.
A first release candidate with 10 ps on every scan hop (run rel-5c246c8)
left a hop from the early write-path group at 5.1 ps after the ECO stage.
Port-held endpoints leave out the scan-enable pins, which sign-off holds
constant. Registers and macro inputs share 18 ps, their 99th percentile
plus 6 ps; rel-5c246c8 left them at 8.5 ps or more after the ECO stage.
The classes are repaired from the highest margin down, each lower class
masked from repair by a hold false path until its turn, so that an endpoint
never takes buffers for a margin above its own. ``HB1xp67`` to
``HB4xp67`` delay cells were tried for hold repair alone (trial e2): the
repair took ``HB4xp67`` for all 280 of its buffers at global route, with
the same count and 8 um^2 more area than ``BUFx2``, since almost every
endpoint needs one buffer. They stay barred (run record "Hold-buffer
recovery").

Release 1.1 (run rel-9f51fc0) leaves 3,728 hold buffers (965 only on scan
inputs) against 9,302, and reads hold of +23.8, +17.0 and +7.4 ps at SS, TT
and FF in both modes. Measured again on its own layout (run
holdrep-9f51fc0), the largest loss of each class from global route to
sign-off at FF stays under its margin: 7.8 ps on hops on one leaf, 16.3 ps
on hops across leaves, 10.7 ps on port-held endpoints, 13.6 ps on registers
and 11.5 ps on macro inputs.

Release 1.2 (run rel-960e34c), with the spare cells and their clock
branch, leaves 4,232 hold buffers (990 only on scan inputs) and reads
+20.7, +12.0 and +1.7 ps at SS, TT and FF. The FF figure misses the 6 ps
on one port-held endpoint, ``req_data[22]`` into
``u_request_decoder.tag[6]`` (see "Spare cells").

The last misses on the routed layout are closed by swapping cells to their same-size
twins of another threshold voltage (the ECO stage, hold up to 8 ps), which
leaves placement and wires as they are.

Release 1.2's miss had its cause in the clock, not in the data path. From
global route to sign-off at FF the mean ``clk`` arrival, from which the port
budgets count, fell 24.3 ps once the estimated tree wires were replaced by
extracted ones, while the request decoder's ungated registers fell only 16.7
to 18.5 ps, because their latency is mostly the builder's delay chain of
cells. The request inputs lost 4.3 ps on average and up to 13.4 ps against
their 12 ps margin, while the writeback inputs, whose group's latency is
mostly wire, gained 6.4 ps on average (run rel-960e34c, every port-held
endpoint within 30 ps). No swap was left on the worst path, since its hold
buffers were RVT already. From release 1.2.1 the ECO stage ends with delay
cells: every endpoint still under 8 ps at SS or FF on the finish stage's
extracted parasitics, with 60 ps of setup to spare, takes a ``BUFx2`` (RVT)
in front of it, placed beside it on a stretch of the row that no M1 or M2
wire crosses. Only the nets that the cells split are routed again, with
every other wire held as the metal-only stage holds it, inside the stage
that writes ``7_eco``, so the release layout, the trial's start and the
views all include them. On release 1.2's layout it took 11 cells and
21 nets (1 minute 56 seconds of routing at 6.3 GB), and sign-off then read
+8.5 ps at FF for +1.7 ps (trial e3). Release 1.2.1 took 11 cells too.

The writeback inputs gain at sign-off, so they take 6 ps of margin at the
tree stage and 8 ps at global route instead of 10 and 12 ps. In release
1.2.1 the spares' new contents changed the tree, and the writeback group
(1,032 registers behind one gate) came 15 to 32 ps ahead of the mean on
placement estimates, against 37 ps in release 1.2. Its ports then took up
to 2,668 hold buffers against 1,851 (trials t2 to t6, run record 15). With
a lead of 40 ps the tree stage put the group's gate on the root net and
the ports took 530, but sign-off read the group 72.5 ps ahead of the mean
at SS, over the 46.9 ps port skew limit (run rel-7ee72f0). The lead must
keep the group within that limit, which release 1.2's one level down did
with 0.2 ps to spare.

Release 1.2.1 (run rel-7ee72f0) leaves 4,234 hold buffers and 11 delay
cells and reads +14.5, +14.2 and +7.9 ps at SS, TT and FF.

Port windows (from release 1.2.2). Sign-off holds every register on a port
path within 46.9 ps of the ``clk`` mean at SS, TT and FF, on both sides. A
shift that every register shares cancels, so the budget is each group's
offset from the mean, not the mean's move. In release 1.2.1, 1,452 of the
2,108 port registers stood over the limit at SS, on both sides: the 1,032
writeback registers early (earliest 72.5 ps ahead), and 394 tile output
registers (groups 2 to 4, to 67.2 ps), the 25 request registers (to
55.6 ps) and 26 reset and scan registers late; at TT 442 were over (run
rel-7ee72f0, ``make port-groups``). The registers are sorted into port
groups by the ports whose paths they lie on (writeback, request, tile
output, credit, reset and scan; ``flow/scripts/port_groups.tcl``), and each
group's registers on one clock branch form a unit, since a branch moves
whole when its gate takes another tap.

Each unit has a window at each corner: the limit less 5 ps, less the drift
that its earliest and latest register showed from the stage to sign-off
(``flow/port_drift.txt``, ``make port-drift``). The tree stage's own final
report tracks sign-off within 10.4 ps for every unit (9.0 ps for units of
more than three registers), and the global route's parasitics within
16.2 ps (10.0 ps), where a session of its own on the tree stage's database
with placement estimates was 17 to 24 ps off for the late groups.
Offsets are taken without the 5% derates, as sign-off times the clock.

The lead setting is a floor, not a set point: the tree builder's nearest
tap due early enough was the root net, so a lead of 40 ps put the
writeback group 71 ps ahead right after the move, before any later edit
(release 1.2.1's tree rerun as trial t0). That refutes the guess that
loading the root net after the group checks moved it; the move itself
overshot. After the last clock edit the tree stage therefore times the
writeback group on the six taps whose predicted shift comes nearest its
aim, 2 ps inside its lower edge (which hold sets), and keeps the best
inside the window; then moves the ungated registers up their delay chain
while they stand over their windows, and where no single-load delay buffer
is left above their root, gives the root the tap among the 16 nearest its
aim that puts them nearest 5 ps inside their upper edge; then gives each gate whose units fall
outside the tap that centres them, up to three rounds, since each move
moves the mean. After the last edit it checks every unit at SS and FF and
stops with an error where one stands outside. The global-route stage
checks every unit again at SS, TT and FF, each corner in a session of its
own (TT is not loaded into the tree session, where it would move every
port budget that hold repair uses), and stops the same way; ``make
port-window-fault`` shows it stopping on an unmeetable table.

No ``[[timing.offset]]`` is listed for the writeback group: releases 1.0 to
1.2 met the limit without one, and the block's Liberty arcs on ``wb_data``
are what the quadrant budgets against.

Hold cells for the writeback inputs (from release 1.2.2). With the group
inside its window its ports need hold delay again: trial t6 took 2,431
``BUFx2``, about 2.4 an endpoint. The kit's hold cells, barred with every
``*xp*`` cell, are freed for that class's repair alone, at the tree stage
and at global route, and repair then takes one ``HB4xp67`` (about 40 ps at
FF, 0.102 um^2) an endpoint. Freeing only ``HB1xp67`` and ``HB2xp67``
(about 22 ps) took 401 more hold buffers and 0.5 um^2 more (trials t2 and
t3). The repair therefore runs in tiers from ``HB4xp67`` down to
``HB1xp67``, each tier freeing its one cell for the endpoints still short
of the margin less that tier's reach (30, 22, 15 and 0 ps), so that each
endpoint takes the smallest cell that covers its need: 18.8 um^2 of hold
buffers less than ``HB4xp67`` alone (trial t5). Lowering the writeback
margins to 3 ps at the tree stage and 4 ps at global route left
``wb_data[947]`` at -0.9 ps at global route with no hold cell in front of
it (trial t4), so they stay at 6 and 8 ps.

Release 1.2.3 (run rel-3b2e208) leaves 3,893 hold buffers, 1,090 of them
hold cells, and 13 delay cells, and reads +15.2, +15.6 and +6.2 ps at SS, TT and FF with
+17.7 ps of setup, with the RAM's checks at 55 ps. The ECO stage swaps setup
paths under 14 ps, and a hold swap keeps 40 ps of setup at every pin of the
cell, since a register slowed for the RAM input that it feeds also slows
its own D check. Port skew reads 40.8, 29.1 and 24.3 ps at SS, TT and FF, with no port
register over the limit.

The early select clock stays. The select registers of all eight lane groups
are merged by synthesis into eight flops, because every select bit is a
function of the registered mode alone. A trial (t2) gave each lane group a
select gate of its own, which keeps one set of select registers per group
(43 flops), and built the tree without the early clock. It added 4,160
cells (+10%) and 380 um^2 (+7%) at synthesis, the lane groups' select
registers still launched at -72.8 ps of slack at the tree stage, and global
route read -39.1 ps before repair against -31.7 ps with the early clock.
The worst paths are the select decode into the multiplexers, not the
fan-out alone, so the per-group registers were not taken.

Inputs: a request leaves about 450 ps and a writeback about 400 ps to reach
a register, so both are registered at the edge. The tile outputs leave about
530 ps from the output register.

Spare cells
-----------

From release 1.2 the block carries spare gates and flops in its base layers,
so that a small functional fix after tape-out needs new metal masks only.
The spares are tied off and fixed in place, and a fix reconnects them in the
metal-only ECO stage (``make metal-eco``).

ECO model
~~~~~~~~~

We size the spares for the fixes that a unit of this kind most often needs,
each within one unit, and trace each kind through the RTL as it stands:

.. list-table::
   :header-rows: 1

   * - Fix
     - Example
     - Spares
   * - Changed condition
     - the sequencer issues only when one more credit is held
     - 3 to 5 of NAND2, NOR2, AOI21, OAI21, one or two inverters, in the
       island nearest the register whose D changes
   * - Status bit or register field
     - a sticky STATUS bit, set by an event and cleared by a write of 1
     - two ``axi_clk`` flops and two ``clk`` flops, traced below
   * - Counter bit
     - one more bit on an event or credit counter
     - one flop on the counter's clock, XOR2 for the increment (an inverter
       after it for XNOR), NAND2 or NOR2 for the carry, a hold multiplexer

A status bit cleared by a write crosses both clocks, since the AXI block
keeps only the write data bits that a register defines (``axi_wdata[8]``
and ``[1:0]``):

.. list-table::
   :header-rows: 1

   * - Register or gate
     - Clock and gate in the RTL
     - Spares
   * - Write data bit (``u_axi_lite_regs.write_data``)
     - ``axi_clk`` behind ``u_write_gate``, enable ``axi_wvalid & axi_wready``
     - ``axi_clk`` flop, hold multiplexer (AO22 and NOR2)
   * - Port buffer for the pin that the fix starts to read (``axi_wdata[2]``)
     - none; the placement stage buffers only ports that logic reads
     - ``BUFx2`` at the pin, before any other use
   * - Clear command (``status_clear_command``)
     - ``axi_clk``, ungated, synchronous reset
     - ``axi_clk`` flop, NOR2 (or AOI21 with its A inputs joined)
   * - Edge detect (``u_event_counters.status_clear_seen``)
     - ``clk``, ungated, synchronous reset
     - ``clk`` flop, NOR2
   * - Sticky bit (``u_event_counters.status``)
     - ``clk``, ungated, synchronous reset
     - ``clk`` flop, inverter, AOI21, AOI22, NOR2
   * - Read multiplexer bit (``axi_rdata``)
     - ``axi_clk`` behind ``u_read_data_gate``; the register exists for every
       bit that another register uses
     - the gate in front of its D rebuilt from a spare AOI22, NAND2 and an
       inverter

A metal change cannot reach a gated clock without changing the tree, so a
register that the RTL keeps behind a clock gate takes a spare flop on the
ungated clock with a hold multiplexer on its D. ASAP7 has no two-input
multiplexer cell, so the hold multiplexer is an ``AO22`` fed by a NOR2 of
the flop's QN and the enable, the form that synthesis gives the unit's
enabled registers. A spare flop has only QN, so an inverter or an inverting
gate takes its place where Q is needed. Inverting gates serve most
conditions, which is why the islands hold NAND, NOR, AOI and OAI gates even
though synthesis maps most logic to AND2, AO21 and OA21 (12.2, 11.8 and
10.0% of the 40,723 synthesized cells).

Contents
~~~~~~~~

A standard island holds one fix of the model on one clock, and a counter
of two bits takes a large island or two standard ones. Islands that have an
AXI register within reach hold the ``axi_clk`` part of two status fixes, and
islands that have a core STATUS register within reach hold a second ``clk``
flop:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Standard island
     - Large island
     - Added for AXI registers
     - Added for STATUS registers
   * - Inverter
     - ``INVx2``
     - 2
     - 4
     - 2
     -
   * - Buffer
     - ``BUFx2``
     - 1
     - 2
     - 1
     -
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 2 each
     -
     -
   * - AOI21, OAI21, AOI22, OAI22
     - ``x1``
     - 1 each
     - 2 each
     -
     -
   * - XOR2
     - ``XOR2x2``
     - 1
     - 2
     -
     -
   * - Hold multiplexer
     - ``AO22x1``
     - 1
     - 2
     - 1
     -
   * - Scan flop on ``clk``
     - ``SDFHx1``
     - 1
     - 2
     -
     - 1
   * - Scan flop on ``axi_clk``
     - ``SDFHx1``
     -
     -
     - 2
     -
   * - Tie-low cell
     - ``TIELOx1``
     - 1
     - 2
     - 1 where the tied inputs pass 30
     -

We weigh every spare that release 1.2.1 adds against cells it takes out.
The XNOR2 of every set goes, since an XOR2 and a spare inverter make one,
and the room it leaves in each island's footprint takes the added cells:

.. list-table::
   :header-rows: 1

   * - Change from release 1.2
     - Cells
     - Area
   * - 80 ``XNOR2x2`` taken out
     - -80
     - -12.8 um^2
   * - 12 ``axi_clk`` flops, 6 AO22, 12 inverters, 6 buffers in the 6 AXI
       islands
     - +36
     - +6.3 um^2
   * - 4 ``clk`` flops in the 4 STATUS islands
     - +4
     - +1.5 um^2
   * - Tie cells
     - +6
     - +0.3 um^2
   * - Spares in all
     - 1,086 (1,120)
     - 135.2 um^2 (140.0)

Release 1.2 stood 34.7 um^2 under the 6,400 um^2 goal, so the plan leaves
39.5 um^2 for the clock and hold buffers that the new flops bring and for
the delay cells of the ECO stage. The release's figure is measured in its
run record.

Every spare is LVT. The threshold voltage cannot change in a metal-only fix,
and a fix's path reaches its island and back over up to 40 um of extra
wire, on units whose worst paths have about 14 ps of setup slack. LVT is
also the flavour of every functional flop. The drive of ``x1`` and ``x2``
covers the few loads that a fix drives. Each island's tied inputs (30 in a
standard island) are filled onto its tie cells up to the flow's fanout limit
of 30.

Islands
~~~~~~~

``scripts/spare_islands.py`` places the islands on the floorplan and writes
every spare's cell and place to ``flow/spares/islands.txt`` (``make
spare-plan``, committed with its generator). Islands are chosen greedily
until every free site of the core, sampled every 1 um along every fourth
row, lies within 19.3 um (Manhattan) of an island's centre. A site is at
most about 0.7 um from a sample, so a register's centre stands within about
20 um of a complete island wherever placement puts it, and the spare check
measures the distance on the layout. The channels
and the west strip are narrow, so the cover needs 67 islands. The 13 islands
(a fifth) with the most standard-cell area within reach in release 1.1's
placement are large: eleven in the crossbar and the east half of the band,
and two at the writeback edge. Islands keep two rows and 20 sites apart, and
cells within an island two sites apart for pin access.

In release 1.2 the spares were 1,120 cells and 140.0 um^2, 2.2% of the
standard-cell area against the 1.5% asked for, and from release 1.2.1 they
are 1,086 cells and 135.2 um^2. The placed-cell goal of 50,400 allows for
them, and the cell-area goal moved from release 1.1's 6,300 to 6,400 um^2.
The six AXI islands lie along the south edge and the row above it, and
cover the AXI registers where placement puts them near the south edge. The
islands are placed before global placement, so their rows do not bound the
distance of a register that is placed after them: in release 1.2.3 (run
rel-3b2e208) every AXI register but one is within 20 um of an ``axi_clk``
spare flop (19.20 um at most), and ``u_axi_lite_regs.clear_command`` stands
20.93 um from island i20, so the spare check fails on it. Every AXI input
pin is within 30 um of a spare buffer (28.2 um at most, at the west end of
the read address pins), and the pins that no logic reads today within
23.3 um.

Insertion, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The placement stage inserts the spares after its netlist clean-up (buffer
  removal, tie fan-out repair, port buffers) and right before global
  placement. Inserted earlier, the spare buffers would be removed and every
  tied input would get a tie cell of its own.
- Every spare is placed fixed. Gates, tie cells and tie nets are
  dont_touch, so no repair or ECO swap can resize, move or use them. The
  ECO stage's threshold-voltage swap skips every ``spare_*`` cell too.
- Spare flops are not dont_touch, since the tree builder and the chain
  stitch must connect them. They keep their size because every scan flop
  is dont_use for the resizer.
- Each spare gate input and each spare flop's D is on a tie cell of its
  own island, and gate outputs are left open. The spare flops' SE is on
  ``scan_en``.
- The ``clk`` spare flops are sinks of a clock branch of their own behind
  ``clkbuf_spare_flops`` at the core's centre, which the tree builder
  builds as a tree apart. As sinks of the ungated registers' tree they
  spread that tree over the whole die: the tree stage then took 4,068 hold
  buffers against 2,858 in release 1.1, and global route 5,380 against
  3,728 (trial s1). Eight regional branches took 3,591 at the tree stage
  (trial s3), and hanging each spare flop on the nearest tree net after the
  build loaded the trunk and moved the mean arrival 88 ps later (trial s4).
  The tree stage delays the branch at its input if its flops' mean arrival
  comes more than 10 ps before the registers' mean. In release 1.2.1 it
  came 13 ps after it, so no buffer was added.
- The ``axi_clk`` spare flops stay sinks of the ungated ``axi_clk`` tree,
  whose leaves lie beside them, so a fix's flop is clocked like the AXI
  registers around it.
- The builder pads the ungated registers' tree with a chain of delay
  buffers at its root until it meets the gated branches. Beside the spare
  branch it added one buffer more than in release 1.1, so those registers,
  which hold most port registers, came about 20 ps after the mean of all
  registers (9 ps in release 1.1). Run rel-aacd299 then failed port skew
  (52.9 ps against 46.9) and hold at FF (-2.2 ps on a port-held request
  register). The tree stage now moves the ungated root up the delay chain
  while those registers arrive more than 5 ps after the mean. A second
  buffer taken out left them 19 ps before the mean and cost 1,748 more hold
  buffers at global route (trial t1), so the tolerance stays at 5 ps.
- The ``clk`` spare flops are stitched into the 15 ``clk`` chains with the
  functional flops, by position and again by clock leaf after the tree,
  and the ``axi_clk`` spare flops into chain 15 with the AXI registers. The
  own scan checks count them as chain members: the scan shift check shifts
  through every flop that ``scan_chains.rpt`` lists, spares included, and
  the floorplan check counts 6,643 ``clk`` scan flops (84 of them spares)
  and 89 ``axi_clk`` scan flops (12 spares). A fix that takes a spare flop
  leaves it in its chain, so the 16 chains stay whole.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

A plain incremental detailed route on this block swept the whole die and
did not finish (run record "ECO attempt on the slew misses"), so ``make
metal-eco ECO=eco/NAME.tcl`` routes only what a change touches:

- The change file reconnects pins of placed cells with ``eco_disconnect``,
  ``eco_connect`` and ``eco_new_net``. The stage fails if any instance's
  master, place, orientation or status differs afterwards, so a change can
  never add, move, resize or swap a cell.
- A net whose pins changed is touched, and its wires are removed. Every
  other net is made special for the route, with its wires copied as
  special wires. Its own wire and guides are detached, because the
  detailed router deletes the wires and reads the guides of special nets
  too, and are put back afterwards.
- The global and detailed routers then route only the touched nets, on the
  flow's layers, on 8 threads (``flow/scripts/held_route.py``, which the
  ECO stage's delay cells use too). The router's pin access catalog is cleared
  first, since ``7_eco`` mixes access points from the first route with
  new ones, and writing them back failed.
- A check session compares the written database with ``7_eco``: every
  instance, every held net's wire, guides and flags, and the M8, V8 and M9
  shapes, and that each touched net is one conductor with every pin on it.
  The stage writes its database, DEF, netlist, SPEF and GDS as ``8_NAME``,
  so ``7_eco`` stays the release layout, and reports its time and memory.
