Interface of the operand gather unit
====================================

The unit ``operand_gather`` holds a register file of 256 warp registers of
1,024 bits and sends 4,096-bit matrix tiles from it to one tensor core, one
1,024-bit beat per cycle. Requests come from the warp scheduler, whole
registers are written back from the math pipes, and a 32-bit AXI4-Lite port
gives configuration, status and counters. This note gives what is seen at
the ports, fully enough to build a testbench from. Internal structure is in
the design plan.

Ports
-----

All ports are synchronous to ``clk`` except the ``axi_`` group, which is
synchronous to ``axi_clk``. Both resets are active low and synchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1,066 MHz (938 ps)
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - clk
     - request handshake
   * - ``req_data``
     - in
     - 64
     - clk
     - request fields
   * - ``wb_valid``
     - in
     - 1
     - clk
     - writeback strobe, no ready
   * - ``wb_addr``
     - in
     - 8
     - clk
     - register written back
   * - ``wb_data``
     - in
     - 1024
     - clk
     - register contents
   * - ``tile_valid``
     - out
     - 1
     - clk
     - a beat is on the tile port
   * - ``tile_data``
     - out
     - 1024
     - clk
     - beat data
   * - ``tile_last``
     - out
     - 1
     - clk
     - fourth beat of a tile
   * - ``tile_tag``
     - out
     - 8
     - clk
     - tag of the request
   * - ``tile_error``
     - out
     - 1
     - clk
     - beat of an illegal request
   * - ``tile_credit``
     - in
     - 1
     - clk
     - one credit returned per cycle high
   * - ``axi_clk``
     - in
     - 1
     - 
     - AXI clock, 533 MHz, ``clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI reset
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - 
     - 
     - axi_clk
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - axi_clk
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - axi_clk
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - 
     - 
     - axi_clk
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - axi_clk
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - 
     - scan chains 0 to 14 on ``clk``, chain 15 on ``axi_clk``

A transfer on a valid/ready pair happens at a rising edge out of reset (see
Resets) at which both are high. ``req_valid`` may fall, and ``req_data``
change, before the transfer. ``wb_valid`` and ``tile_credit`` are taken at
every rising edge out of reset (see Resets) at which they are high. The
outputs ``scan_out`` are driven low until scan is inserted.

Register file
-------------

Register r (0 to 255) holds 1,024 bits, seen as eight chunks of 128 bits
(chunk k is bits 128k+127 to 128k). Its contents after power-up are unknown
and are not changed by either reset, so a testbench writes every register it
reads. The internal bank layout is not visible at the ports except through
the rate rules below.

Writeback
---------

A writeback writes ``wb_data`` into register ``wb_addr`` as a whole. Each one
takes the register file for one cycle. Writebacks may come in every cycle.
Two writebacks to one register take effect in the order received.

Requests
--------

.. list-table:: ``req_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 7:0
     - base register B
     - 0 to 255
   * - 10:8
     - stride log2 j
     - 0 to 6; 7 is illegal
   * - 12:11
     - format
     - 0 BF16, 1 FP8, 2 INT8; 3 is illegal
   * - 13
     - transpose
     - BF16 only; set with FP8 or INT8 is illegal
   * - 23:16
     - tag
     - returned on every beat
   * - 15:14, 63:24
     - reserved
     - ignored

A request names the tile held in the four registers T_i = (B + i * 2^j)
mod 256, i = 0 to 3. Register T_i holds tile rows 4i to 4i+3, and row 4i+m
occupies chunks 2m and 2m+1 of T_i.

- BF16: the tile M is 16 x 16 elements of 16 bits. M[i][x] is 16-bit element
  (x mod 8) of chunk 2(i mod 4) + (x div 8) of T_(i div 4).
- FP8 and INT8: the tile M is 16 x 32 elements of 8 bits. M[i][x] is byte
  (x mod 16) of chunk 2(i mod 4) + (x div 16) of T_(i div 4).

Element e of a chunk is bits 16e+15 to 16e, and byte b is bits 8b+7 to 8b.

Every accepted request returns exactly four beats, q = 0 to 3, in order and
back to back unless stalled. Beat q carries the block (h, c) = (q mod 2,
q div 2): rows 8h to 8h+7 and the column half c (columns 8c to 8c+7 for
BF16, 16c to 16c+15 for the 8-bit formats). The beat has eight lane groups
of 128 bits (lane group g is ``tile_data[128g+127:128g]``, lanes 4g to 4g+3).
In the table, P(g, p) is the 16-bit position p (0 to 7) of lane group g, that
is ``tile_data[128g+16p+15:128g+16p]``.

.. list-table:: Lane maps
   :header-rows: 1

   * - Format
     - P(g, p) holds
   * - BF16, row-major
     - M[8h+g][8c+p]
   * - BF16, transposed
     - M[8h+p][8c+g]
   * - FP8 and INT8
     - bytes M[8h+g][16c+2r] (low byte) and M[8h+g][16c+2r+1] (high byte),
       where r = (p div 2) + 4 (p mod 2)

So for the 8-bit formats lane l of a group holds columns 2l, 2l+1, 2l+8 and
2l+9 of its row, low byte first. ``tile_tag`` carries the request's tag on
every beat, ``tile_last`` is high on beat 3 only, and ``tile_error`` is low.

Illegal requests
~~~~~~~~~~~~~~~~

A request with stride log2 7, format 3, or transpose with an 8-bit format is
illegal. It is accepted like any other and returns four beats with
``tile_data`` all zero, ``tile_error`` high, its tag, and ``tile_last`` on the
fourth. It reads no register, and it sets STATUS.ILLEGAL.

Tile port and credits
---------------------

``tile_valid`` is high for one cycle per beat. ``tile_data``, ``tile_tag``,
``tile_last`` and ``tile_error`` keep their values from the last beat while
``tile_valid`` is low. After a reset ``tile_valid``, ``tile_last``,
``tile_error`` and ``tile_tag`` are zero, and ``tile_data`` is unknown until
the first beat.

The unit holds a credit count, reset to ``TILE_CREDITS`` = 16. A beat takes
one credit when it starts, and cannot start without one. Each rising edge
with ``tile_credit`` high returns one credit, which can start a beat in the cycle that
starts at the next edge. A credit that would raise the count above 16 is dropped
and sets STATUS.CREDIT_OVERFLOW. A credit added in a cycle in which a beat
starts is never dropped, since the count then stays at or below 16.

A credit stall is a cycle in which the current request has a beat left to
start, no earlier rule issues an operation (see Timing and rate), and no
credit is available. CREDIT_STALL_COUNT counts these cycles, and each one
sets STATUS.CREDIT_STALL whether or not CTRL.COUNT_EN is set. The bit is set
at the ``clk`` edge that ends that cycle, one core cycle after the edge that
starts it.

Timing and rate
---------------

The unit issues at most one operation per cycle. An operation is a
writeback, a read pass of a beat, a second swizzle pass of a beat, or the
pass of an illegal beat. In each cycle, counted from the edge that starts
it:

1. A writeback accepted at that edge is issued.
2. Otherwise, if the current beat has an operation left, that is issued.
3. Otherwise, if the current request has a beat left to start and a credit
   is available, the beat's first operation is issued and takes the credit.

A request accepted at edge t is current from the cycle starting at t. A
beat is sent 6 cycles after its last operation is issued: when that
operation is issued in the cycle starting at edge u, ``tile_valid`` is high in
the cycle starting at edge u+6 and the tensor core samples it at edge u+7.
So with no writeback and no credit stall the first beat is sampled 7 cycles
after the request is accepted (the latency), and 8 for a transposed request
when F < 8 (below).

Beats of a tile take one operation each in the normal case. With
s(r) = popcount(r) mod 8 and the two registers of beat q, U = T_(2h) and
V = T_(2h+1), the beat takes:

- one read pass when s(V) = s(U) + 1 (mod 8). This holds for every beat of
  an aligned tile (bit j of B clear) at every stride, so aligned tiles run at
  one beat per cycle;
- otherwise two read passes, U first and V in the next operation (a
  replay). Bases 1 and 5 at stride 1, for example, replay every beat, and
  base 3 at stride 1 replays although its banks do not conflict;
- one more operation, a second swizzle pass, when the request is transposed
  and ``FULL_SWIZZLE_GROUPS`` (F) is below 8. It follows the beat's last
  read pass.

``req_ready`` is a register. It is high in a cycle exactly when the unit is
out of reset (below), CTRL.ENABLE is set, and either no request is current or
the current request's last operation is issued in that cycle. A writeback
accepted at the edge that starts the cycle takes that cycle's slot, so
``req_ready`` is then low if the last operation was due in it. A request accepted at the edge that ends that cycle starts at once, and
four-beat requests run back to back.

The rates follow: aligned tiles 1,000 beats per thousand cycles, row-major
or transposed at F = 8; 500 for transposed tiles at F < 8; 500 for tiles that
replay every beat, and 333 for those tiles transposed at F < 8. Every beat
of an unaligned tile replays unless the tile wraps past register 255 (bases
250, 251, 254 and 255 at stride 2, for example, replay two beats of four). A
writeback takes one cycle from the requests.

Where requests meet
-------------------

- A read and a writeback of one register. A read pass issued after the
  writeback's operation returns the new data, so every request accepted at
  or after the edge that accepts the writeback sees the new data. A request
  accepted earlier may return old or new data for each 128-bit chunk that
  its read passes read after the edge that accepts the writeback, and the
  order is free. The warp scheduler's scoreboard keeps this from happening,
  and the testbench does not check such chunks.
- Two registers of one beat on one bank. Handled by the replay above, with
  no effect on data.
- A writeback and a beat in one cycle. The writeback goes first and the beat
  waits one cycle.
- Illegal requests take their four operations and credits like legal ones
  and do not touch the register file.
- AXI accesses never stall traffic. A write to CTRL.ENABLE applies to
  requests accepted at or after the edge that takes its write response. A
  write to COUNT_EN, CLEAR or STATUS takes effect at most six core cycles
  after its write response, each counter and status bit at its own edge in
  that window. A read of a counter, STATUS or CREDITS returns the value that
  the register holds at some core edge from the read's acceptance to the
  edge that raises ``axi_rvalid``.

AXI4-Lite registers
-------------------

Two writes and one read can be outstanding: a second write's address and
data are taken while the first response waits. ``axi_awready`` and
``axi_wready`` are independent. The unit accepts each channel when its
holding register is empty, performs the write and raises ``axi_bvalid`` at the
first ``axi_clk`` edge at which it holds both channels and no response is
waiting, and holds ``axi_bvalid`` until ``axi_bready``. A read is accepted
when no read data is waiting, and ``axi_rvalid`` rises at the ``axi_clk``
edge after the read is accepted. Address bits 1:0 must be zero. An access to
an address that is not listed, a misaligned one, or a write to a read-only
register is answered SLVERR (2) and changes nothing (a read returns zero).
Strobes apply per byte.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - read/write
     - 0x3
     - [0] ENABLE: accept requests; [1] COUNT_EN: counters count;
       [8] CLEAR: writing 1 clears every counter, reads 0
   * - 0x004
     - STATUS
     - read, write 1 to clear
     - 0
     - [0] ILLEGAL: an illegal request was accepted;
       [1] CREDIT_OVERFLOW: a credit was dropped;
       [2] CREDIT_STALL: a credit stall occurred
   * - 0x008
     - CREDITS
     - read
     - 16
     - [4:0] credits available
   * - 0x00C
     - CONFIG
     - read
     - 
     - [3:0] ``FULL_SWIZZLE_GROUPS``; [12:8] ``TILE_CREDITS``
   * - 0x010
     - REQUEST_COUNT
     - read
     - 0
     - requests accepted
   * - 0x014
     - BEAT_COUNT
     - read
     - 0
     - cycles with ``tile_valid`` high
   * - 0x018
     - REPLAY_COUNT
     - read
     - 0
     - replay read passes issued
   * - 0x01C
     - WRITEBACK_COUNT
     - read
     - 0
     - writebacks accepted
   * - 0x020
     - CREDIT_STALL_COUNT
     - read
     - 0
     - cycles in which the current request has a beat left to start, no
       earlier rule issues an operation, and no credit is available
   * - 0x024
     - IDLE_COUNT
     - read
     - 0
     - cycles with no current request and no writeback issued

The counters are 32 bits, wrap, live in the core clock domain, and count
only while CTRL.COUNT_EN is set. A status bit that is set and cleared in the
same cycle stays set, and a counter clear wins over an event in its cycle.
Bits that the table does not list read as zero. STATUS.CREDIT_STALL is
present from release 1.3, and earlier releases read bit 2 as zero. Bits 0 and
1 are the same in every release. Whether IDLE_COUNT counts the cycle that
starts at the first edge at which ``rst_n`` is sampled high is free.

Resets
------

``rst_n`` is registered once before it is used. The core is in reset at an
edge when ``rst_n`` is low at that edge or was low at the edge before. At
such an edge no transfer is taken, even where ``req_ready`` is still high at
the first such edge. A request, a writeback or a credit there is ignored, and
``req_ready`` is low in the cycle after it. Reset clears the sequencer and
pipeline, the credit count (to 16), the tile outputs, the status bits and the
counters, and drops every beat in flight, so the tensor core must drop its
buffered beats on the same reset. Because the reset is registered, the
pipeline still advances at the first edge at which ``rst_n`` is low: a beat
may appear on ``tile_valid`` in the cycle after that edge, and a writeback
accepted before the reset still writes its register. The register file keeps
its contents. ``rst_n`` alone does not touch the AXI state machine or CTRL.
AXI reads during a core reset return the core registers' reset values.

``axi_rst_n`` is registered once in the ``axi_clk`` domain. The AXI side is in
reset at an ``axi_clk`` edge when ``axi_rst_n`` is low at that edge or was
low at the edge before. At such an edge no AXI transfer is taken, the AXI
state is cleared (the ready and valid outputs are low in the cycle after),
CTRL returns to its reset value, and any access in progress is dropped. A
write is performed at the edge that raises ``axi_bvalid``, so an AXI reset
before that edge drops it, and one after it drops only the response.

``axi_rst_n`` alone does not affect core traffic, apart from CTRL's return to
0x3, which the core follows within six core cycles of the first AXI reset
edge, so a disabled unit takes requests again and the counters count.
Requests, writebacks, credits, status and counters otherwise carry on.

The minimum length of each reset is two edges of its own clock at which it is
sampled low (2 ``clk`` cycles for ``rst_n``, 2 ``axi_clk`` cycles for
``axi_rst_n``). The first request can be accepted at the second edge after
``rst_n`` is first sampled high, and a writeback or credit at the first.

Scan
----

``scan_en`` selects scan shift in every scan flop. While it is high the clock
gates are open and the register file's chip enables are held low, so scan
never changes a register. Chains 0 to 14 hold ``clk`` flops and chain 15
``axi_clk`` flops. The scan mode runs both clocks at 10 ns.
