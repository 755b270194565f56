Wide mesh, clock leaf splits and scan_out gates
===============================================

Run final-3 rebuilt the layout from the floorplan with three changes that
answer the misses of full-1 and full-2, and full-3 is the whole ``signoff``
run on it (commit ``c07da97``, flow on 4 threads to placement and 8 from the
tree on, 61 minutes from floorplan to GDS).

Changes
-------

- Power grid. Full-2 dropped 4.18% on VDD and 6.02% on VSS. M9 reads 0.4
  ohm a square in sign-off, and the 1.6 um straps at 10.8 um gave each rail
  15% of M8 and M9. The straps are now 2.0 um (the deck's widest) at 6.0 um,
  a third of each layer a rail, and each M5 strap meets M8 every 6 um. The
  feed model now puts points 4 um apart along each strap under a 16 um pad,
  where it had one point a strap. A trial on the full-2 layout with only the
  grid swapped (``signoff run --only ir``) read 2.30/2.71% with the old mesh
  and the new feed points, 1.13/1.10% with the wide mesh, and 0.88/0.86%
  with six-cut stacks as well, which we did not take.
- Clock leaves. The tree stage copies the driver of every leaf whose far
  sinks exceed 45 ps at SS with placement estimates, and the copy takes the
  far half of the sinks. Ten leaves were split, and the worst estimate fell
  from 71.6 to 45.6 ps.
- The global-route repair runs with a 20% slew margin and 10/8 ps setup and
  hold margins (5/5 before).
- Each ``scan_out`` is an AND of the chain end with ``scan_en``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-2
     - full-3
   * - IR drop, worst rail
     - 6.02% (VSS)
     - 1.13%
   * - Clock-pin slew at TT
     - 82.7 ps, 10 pins over 60
     - 47.8 ps
   * - Data pins over 320 ps
     - 6 (353 ps at SS)
     - 5 (321.1 ps at FF)
   * - Setup, func SS
     - +0.5 ps
     - -7.0 ps, 3 endpoints
   * - Hold, FF
     - +0.6 ps
     - -1.5 ps, 1 endpoint
   * - Port skew, clk at SS
     - 46.4 ps
     - 44.8 ps
   * - Cells, fill excluded
     - 51,376
     - 52,055
   * - ``scan_out`` after reset (own check)
     - unknown
     - known

From the full-3 report::

    FAIL  slack  setup/func/SS  -0.007049 ns, u_element_swizzle.g_group[2].g_full.select_q[32]$_SDFF_PP0_/QN
          to u_element_swizzle.g_group[6].result_q[60]$_DFF_P_/D; 3 of 14512 endpoints miss
    FAIL  slack  hold/func/FF   -0.001482 ns, u_event_counters.g_counter[2].u_counter.high[3]$_SDFF_PP0_/QN
          to u_axi_lite_regs.axi_rdata[7]$_SDFFCE_PN0P_/D
    FAIL  electrical port_buffers  16 ports meet logic with no buffer or pad between: scan_out[0] ...

The flow's own final report agreed within half a picosecond (setup -7.0 ps,
hold -1.5 ps), while global route had read +15.2 and +7.9 ps, so the worst
setup slack fell by 22 ps from global route. The worst setup path runs
from a swizzle select register through an INVx4 with 19 loads, a BUFx5 with
55 loads (181 ps) and a BUFx3 with 36 loads to five gates of the lane-group
6 result logic. Its launch clock, behind the select gate, arrives 84 ps after
the capture clock of the result register. A larger placement buffer on the
select fan-out, or the select gate moved up the tree, would cover the 7 ps;
neither has been tried. The hold miss is a one-cycle crossing from a clk
counter to the axi_clk read-data register. The port-buffer miss is new with the AND gates, and the
stitch stage now puts a buffer after each gate; that change was run through
the stitch stage alone and has not been routed.

Own checks on final-3: 16 of 16 chains shift, no control output is unknown
after reset on RTL or netlist, SLVT 6.1%, idle power 4.9% (1.50 of 30.38 mW),
utilization 55.5%. The scan shift check was seen to fail with every
``scan_out`` gate's enable tied high (``tests/faults/scan_out_ungated.sh``).

Not done: no ECO round on final-3, and ``runs/signoff.csv`` still holds
full-2's figures (the record check passed on full-3).

.. image:: img/08_final.png
