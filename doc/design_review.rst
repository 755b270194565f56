Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on cases found by reading. Each
row gives the failing case, its severity, the fix (or why there is none) and
the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Transposed tile at base 1, stride 1: T0 and T1 both have skew 1, so
       the replay reads the same four banks into the same read-data registers
       and overwrites the first pass.
     - serious
     - U is granted first and V replayed next cycle. The beat is assembled in
       the rotate register, which has a load enable per 128-bit slot, rotated
       by s(U) + c and then s(V) - 1 + c.
     - bench ``test=replay`` (every base and stride, row-major and
       transposed); the pipeline model in the protocol model check
   * - R2
     - Back-to-back requests behind a request queue: the second request's
       first beat came 10 cycles after acceptance.
     - serious
     - No queue. ``req_ready`` is a register that is high when the sequencer
       is idle or issues its last operation in that cycle.
     - bench ``test=workload`` checks the latency of every conflict-free
       request and prints ``FIGURE latency_cycles``
   * - R3
     - A single writeback after idle: a gate enable registered a cycle ahead
       saw ``wb_valid`` low, so the input register missed the data.
     - serious
     - The writeback input gate takes ``wb_valid`` from the pin and stands at
       the west edge.
     - bench ``test=writeback`` (a writeback after idle and after reset, read
       back); the gate enable path in the placed timing report
   * - R4
     - Row-major and transposed beats used different lane maps.
     - serious
     - Both deliver 8 x 8 blocks in fragment order. Lane group g is row g of
       the block, or column g when transposed.
     - bench ``test=formats`` against the reference model
   * - R5
     - A synchronous reset did not reach flops behind a closed clock gate, so
       stale valid bits could send a phantom beat.
     - serious
     - Every flop with a reset is on an ungated clock or behind a gate that
       is forced on during reset. ``tile_last``, ``tile_error`` and
       ``tile_tag`` are reset flops.
     - bench reset runs; sign-off gate-level simulation from random and
       all-ones starts
   * - R6
     - The crossbar spread along the band needed about 3,500 wires across a
       vertical cut of 3,317 tracks.
     - serious
     - The crossbar is one block east of the macro rows, so the cut carries
       about 1,000 wires.
     - global-route congestion map of the first placement (run place-1: no
       overflow, hot strips only along the macro rows)
   * - R7
     - Cell count and area were understated, giving 63% utilization before
       scan and repair.
     - serious
     - Estimates revised, trial core 233 x 156 um, outline fixed at RTL
       freeze, ``FULL_SWIZZLE_GROUPS`` set from the first synthesis count.
     - first synthesis count and placed utilization (runs synth-f8 to
       synth-f6 and place-4)
   * - R8
     - Full rate holds only for aligned tiles.
     - minor
     - The interface note gives the full rate for aligned tiles and the
       replay rate for others.
     - bench ``test=workload`` (aligned) and ``test=replay`` (per-beat cycle
       counts)
   * - R9
     - Macro power would be counted twice in the IR analysis, and feeding
       every strap along its length would hide the mesh.
     - minor
     - Kept as margin and stated in the plan. The analysis is fed at bump
       sites about 50 um apart.
     - sign-off IR check with ``power.sources`` at the bump sites (run
       full-2: 4.18% on VDD and 6.02% on VSS; full-3 with the wide M8 and M9
       mesh: 1.13%, passed)
   * - R10
     - The kit's macro model ORs writes and drives X when its enable is low.
     - minor
     - The project's own behavioural model with the LEF's pins is named in the
       sign-off configuration.
     - bench ``test=writeback`` overwrites all ones with zeros and reads back
   * - C1
     - Base 3, stride 1, row-major: s(T0) = 2 and s(T1) = 1, so no bank
       conflicts, yet one rotation by s(T0) put rows of T1 in the wrong slots.
       The plan assumed every unaligned base conflicts.
     - serious
     - A beat takes one pass only when s(V) = s(U) + 1 (mod 8), otherwise it
       is replayed whether or not its banks conflict.
     - bench ``test=replay`` over every base and stride; the pipeline model
   * - C2
     - A writeback accepted at the edge where ``req_ready`` was already high
       delayed the last beat, and the next request overwrote the request
       register that the beat still needed.
     - serious
     - ``req_ready`` takes the ``wb_valid`` pin into its prediction, so it is
       low whenever a writeback takes the slot of the last operation. No
       holding register is needed.
     - bench ``test=writeback`` race case; the message model
   * - C3
     - Below eight full groups, row-major beats were wrong, since rotation by
       s alone put rows 4 to 7 in slots that the reduced groups cannot see.
     - serious
     - Rotate by s + c (replay by s(V) - 1 + c). Reduced group g is wired to
       slot sigma(g).
     - bench ``test=formats`` and ``test=workload`` at the configured value;
       the reduced-group configuration is run by ``make bench-reduced``
   * - C4
     - An AXI-only reset dropped returning credits and writebacks, and four
       such resets hung the tile port.
     - serious
     - Only ``rst_n`` blocks requests, writebacks and credits. ``axi_rst_n``
       alone affects only the AXI port and CTRL.
     - bench ``test=reset_axi`` (four AXI-only resets in traffic, then
       CREDITS and full rate)
   * - C5
     - Below eight full groups, the next beat loaded the rotate register
       before the transposed beat's second swizzle pass.
     - serious
     - The second pass is an operation of its own, issued right after the
       beat's last read pass, so no other beat loads the rotate register in
       between.
     - bench ``test=workload`` (transposed, back to back) at the configured
       value; ``make bench-reduced``; the pipeline model
   * - C6
     - The surviving mutant holds ``u_event_counters.clear_seen`` out of
       reset, so it follows ``clear_command`` through a core reset. It
       differs from the design only when ``rst_n`` is released while an AXI
       clear command is still asserted (``axi_rst_n`` stays released). The
       design then clears the counters in the first core cycle after
       release and the mutant does not.
     - none
     - No fix. That clear cannot be observed. Every counter and its event
       register ``event_q`` are reset by the same ``rst_q``, so in the first
       cycle after release the counters read zero and count nothing, cleared
       or not. The specification gives no order between the two resets and
       a clear, so no test can ask for more. The mutant is equivalent.
     - argued here. The sequence (clear command held across the release of
       ``rst_n``) is run by no bench test, because both outcomes are equal.
   * - S1
     - A plain incremental detailed route is no metal-only ECO on this
       block. With eight changed nets it swept the whole die at about
       20 GB and had not finished after 40 minutes (run record "ECO attempt
       on the slew misses"), and it rewires nets that the change never
       touched.
     - serious
     - ``make metal-eco`` routes only the nets whose pins the change file
       moves. Every other net is made special, with its wires copied as
       special wires, for the route alone, and its own wire is detached
       and put back afterwards. A check session compares every held net's
       wire, the M8, V8 and M9 shapes and every instance with the release
       database, and the stage records its time and memory.
     - the trial's ``frozen`` figures (``nets_rerouted``, ``cells_moved``,
       ``cells_added``) and its sign-off run in rel-960e34c; the stage's
       report ``8_trial_metal_eco.rpt``
   * - S2
     - A spare scan flop with its clock pin tied is on no clock, so the
       chain stitch stops on its count of scan flops. A clocked spare flop
       that is dont_touch stops the tree builder.
     - serious
     - Only the data input and the spare gates' inputs are tied. Spare flops
       are placed fixed but not dont_touch, sinks of a clock branch that the
       tree builder builds, and members of a chain from the start.
     - scan shift check on the release and trial layouts; ``frozen``
       keeping ``clock_tree`` in the trial's sign-off run; the spare check's
       clock and chain lines (rel-960e34c)
   * - S3
     - Spares inserted before the placement stage's clean-up lose their
       buffers to buffer removal, and tie fan-out repair gives every tied
       input a tie cell of its own: about 2,500 tie cells for 1,000 spares,
       against about 2,000 cells of room under 50,400.
     - serious
     - Insert after the clean-up, right before global placement, with one
       tie cell for each 30 tied inputs of an island, counted in the spare
       budget.
     - the spare check's counts (80 tie cells for 1,120 spares) and the
       ``placed_cells`` goal (rel-960e34c)
   * - S4
     - A trial run by hand after ``make signoff`` is not rebuilt from
       committed files, and nothing ties its start to the signed build.
     - serious
     - ``make signoff`` ends with ``make trial``: the metal-only stage from
       the build's own ``7_eco`` database, written as stage ``8_trial`` so
       that ``7_eco`` stays the release layout and the ``frozen`` start,
       then the trial's sign-off run and the scan shift and spare checks on
       it.
     - the release's clean run rel-960e34c
   * - S5
     - A pending row cannot stand beside SIGNOFF PASS: any pending row makes
       the verdict SIGNOFF OPEN, and ``--release`` allows nothing open. The
       trial configuration also has no recorded figures for its ``record``
       check.
     - minor
     - A ``tool:`` row would make the release a listed miss. The trial's
       figures are recorded with ``--record`` like the release's.
     - the release and trial verdicts (release-960e34c, record-trial-960e34c)
   * - T2
     - An AXI input that no logic reads has no port buffer, because the
       placement stage buffers only loaded ports. A fix that starts to read
       it would wire the pin straight into a spare gate, and sign-off asks
       for a buffer at every switching port.
     - serious
     - The islands near the AXI registers hold a second spare buffer, and
       every AXI input pin lies within 30 um of a spare buffer. A change
       that reads such a pin puts a spare buffer at it first.
     - the spare check's AXI pin reach (28.2 um at most) and ``electrical``
       on the release and trial configurations (rel-491bb15)
   * - T3
     - Delay cells added for hold in a stage after the ECO stage would
       leave the trial, the views and the next metal change on a database
       without them, and base layers that differ from the release GDS.
     - serious
     - The delay cells are the ECO stage's last step, inside the stage that
       writes ``7_eco``, with only the nets that they split routed again.
     - the trial's ``frozen`` against ``7_eco`` (rel-491bb15)
   * - T5
     - Release 1.2 stood 34.7 um^2 under the 6,400 um^2 goal. A second
       ``clk`` flop in every island adds 29.2 um^2, and ``axi_clk`` flops
       with their multiplexers and the tree and hold buffers that they bring
       take the rest.
     - serious
     - The plan weighs every spare it adds against cells it takes out: the
       80 XNOR2 gates go (-12.8 um^2), and only the six AXI islands and the
       four islands by the STATUS registers take flops (+7.8 um^2 with
       their multiplexers, inverters, buffers and ties).
     - the ``cell_area_um2`` goal and the spare check's counts
       (rel-491bb15)
   * - T6
     - The trial's change file names cells and nets of release 1.2's
       global-route database, which a new base renames.
     - minor
     - The trial is picked again with ``make trial-pick`` on release
       1.2.1's global-route database, with a fourth change that clones an
       AXI register into an ``axi_clk`` spare flop.
     - the trial's metal-only stage and sign-off run (rel-491bb15)

   * - T1
     - The shared part of the sign-off configuration fixed the synthesized
       netlist, the design description and the unread-input list, and
       included files cannot override one another. A change's configuration
       would compare the changed layout with the old function, or fail to
       load.
     - serious
     - The shared part keeps what every configuration shares. Each
       configuration sets its netlist and design description, and the
       unread-input list keeps ``axi_wdata[2]`` in an entry of its own on
       the release 1.2.1 configurations. The change's configuration names
       the patched copy's netlist and the design description that ``make
       credit-stall`` writes beside it.
     - ``equiv``, ``rtl``, ``bench`` and ``gatesim`` on the change's
       configuration (rel-7ee72f0); the patched bench failing on release
       1.2.1's RTL (``make credit-stall-fails``)
   * - T4
     - The bench has the twelve runs that sign-off allows, so a thirteenth
       would not count at a release, and sign-off draws mutants over every
       module, so no run can be limited to the changed lines.
     - serious
     - The new checks join the credits, AXI and reset runs. The record
       names the mutants on the changed lines and any changed line left
       uncovered.
     - ``bench``, ``coverage`` and ``mutants`` on the change's configuration
       (rel-7ee72f0) and in CI (``--only design,bench``)
   * - T6
     - The change's taps load existing nets on paths near the setup goal.
       A second bench with coverage and mutants in CI would pass the
       20-minute aim. Both jobs need a full run each.
     - minor
     - The change file's pick times the tapped nets before and after. CI
       runs the patched bench with ``--only design,bench``. The change's
       patches, model, testbench and change file were written while
       release 1.2.1 was built, and release 1.3 is built by the same
       ``make signoff``.
     - the pick report (``credit_stall_pick.rpt``); CI; run rel-7ee72f0
   * - U1
     - Release 1.2.2: the kit's hold cells were tried already (trial e2), where
       repair took ``HB4xp67`` for every buffer at the same count and more
       area; at release 1.2.1's 4,234 hold buffers that ratio would put the
       block about 56 um^2 over the area goal.
     - serious
     - The cells are freed only for the writeback inputs' repair, where
       endpoints took chains of ``BUFx2``, and tier by tier from the largest
       down, so each endpoint takes the smallest cell that covers its need
       (plan, "Budgets"). Trials t2 (``HB4xp67`` alone), t3 (``HB1xp67`` and
       ``HB2xp67``) and t5 (tiers) at global route; the detailed route of
       the release run shows their pin access.
     - the trial table in the run record "Port windows and hold cells
       (release 1.2.2)"; ``cell_area_um2``, ``placed_cells`` and ``drc`` in
       the release run
   * - U2
     - The drift term took the fall of the ``clk`` mean from global route to
       sign-off, which every register shares and which cancels; with it the
       writeback lead could be 18 ps at most, about 1,120 cells over the
       goal.
     - serious
     - Each port unit's window at each corner takes its own earliest and
       latest register at the stage's final report and their measured
       drift to sign-off (``flow/port_drift.txt``), plus 5 ps.
     - the tree stage's and the global-route stage's window reports; the
       ``clocks`` items on ``clk`` at SS, TT and FF in the release run
   * - U3
     - The lead setting is a floor, not a set point: the nearest tap due
       early enough was the root net, and 40 ps gave 72.5 ps at sign-off; a
       window check alone can stop the stage but cannot bring the group back.
     - serious
     - After the last clock edit the tree stage times the writeback group
       on the taps nearest its aim and keeps the best one inside its
       window, moves the ungated registers and any other gate whose units
       fall outside, and checks every unit after its last edit, stopping
       with FLW-0307; the global-route stage checks again at SS, TT and FF
       and stops with FLW-0308.
     - the tree stage's window report (``4_cts.log``), the global-route
       window logs (``5_groute_windows_*.log``), and ``make
       port-window-fault`` (in ``make own-faults``), which stops on an
       unmeetable table
   * - U4
     - The budget covered only the early side: at SS 1,452 of 2,108 port
       registers were over in release 1.2.1, and only 1,032 of them were
       writeback registers; 394 tile output, 25 request and 26 reset and
       scan registers stood late.
     - serious
     - Windows on both sides for every unit; the ungated registers come up
       their delay chain and late gates take earlier taps until inside.
       ``port_skew_ns`` is not made a goal, since it spans both clocks.
     - ``make port-groups`` on releases 1.1, 1.2.1 and 1.2.2 (run record,
       table by group and side); the ``clocks`` items in the release run
   * - U5
     - Reporting TT in the tree session would move every port budget that
       its hold repair uses, since the SDC's reference register is chosen
       across the loaded corners.
     - minor
     - TT is checked at global route in a session that loads it alone, as
       SS and FF are there.
     - the global-route stage's TT window log; the hold figures of the
       release run at FF
   * - U6
     - The RAM's view is typical-only and the plan gives it a 10% derate,
       55 ps setup and hold, but the constraints derated only its cell
       delays, which do not reach a timing check: its setup and hold
       checks stood at the view's 50 ps, and release 1.2.2's worst hold
       endpoint, a bank 6 write data input at +4.9 ps at FF, had the
       missing 5 ps as its whole margin.
     - serious
     - Both modes' constraints derate the RAM's checks too
       (``set_timing_derate -cell_check``, late and early 1.10), so the
       flow's repairs and sign-off time 55 ps.
     - the ``goals`` and ``timing`` checks of the release run, on every
       configuration, whose RAM input paths read a library setup and hold
       time of 55 ps (``timing/hold_func_FF.rpt`` of the hand-off)
   * - U7
     - With the RAM check derate the second late-gate pass hung clock
       gates on the ungated root's delay chain, so no single-load delay
       buffer was left to bypass, and the ungated units stood 68 ps after
       the ``clk`` mean at SS against a window edge of 37.6 ps; the tree
       stage stopped with FLW-0307 (run rel-c47ac0d).
     - serious
     - Where no delay buffer is left to bypass, the ungated root takes the
       earlier tap that puts the ungated units nearest 5 ps inside their
       upper window edge, timed on 16 taps.
     - the tree stage's and the global-route stage's window reports in the
       release run; the ``clocks`` items at SS, TT and FF
   * - U8
     - The metal-only release's target judged its changed layout only by
       sign-off, scan shift and the spare check, and its hand-off carried
       no timing, clock, power or IR report, although its Liberty views
       are written again from the changed layout and the quadrant takes
       them.
     - serious
     - The metal-only release target writes the changed views first, then runs
       the reset X check, idle power, clock report and view read-back on
       the changed layout, netlist, extraction and views beside the scan
       shift and spare checks; its hand-off collects the same timing,
       clock pair, clock, power and IR reports as the release's, and
       stops when one is missing.
     - the metal-only release target in the release run (``own_credit_stall``
       reports and the hand-off ``MANIFEST``)
   * - U9
     - The ECO stage's hold swaps guarded only the setup slack at a cell's
       outputs. A write data register slowed from L to R for the RAM
       input that it feeds took 20 ps more setup time at its own D pin,
       which stood at +18.1 ps, and setup fell to -1.8 ps at SS (run
       rel-107f7d5, first ECO pass).
     - serious
     - The guard takes the worst setup slack over every pin of the cell,
       so a register's own D check counts. An endpoint that took a delay
       cell is held to 12 ps in the later rounds, 4 ps over the target,
       since its new wires are only estimated there.
     - the ECO stage's log (``kept`` lines) and the ``goals`` check of the
       release run
   * - U10
     - The trial's pick left out a register's scan input when it chose the
       loads that a clone takes, but not a buffer or gate on the scan
       path. An AXI register at the end of chain 15 drove its
       ``scan_out`` gate through two buffers, the clone took the first of
       them, and the trial netlist's chain 15 ended at the spare flop,
       25 flops long against 89 (run rel-3b2e208, own check
       ``scan-shift`` on ``8_trial``).
     - serious
     - The pick leaves every load on a scan path with its register: a scan
       input, a ``scan_out`` gate, or a buffer, inverter or hold cell that
       reaches one. An AXI clone with one functional load takes that load.
     - the own check ``scan-shift`` on the trial netlist in ``make trial``
