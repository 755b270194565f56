Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 28 ps setup uncertainty and the 10% derate on the
typical-only macro view, in the functional mode. Placement figures use
estimated parasitics and ideal clocks; final-1 is sign-off's own extraction
with propagated clocks, and its hold figure is the worst over both corners
and modes. Area is placed standard-cell area with
taps, fill excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um^2)
     - Record
   * - synth-f8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 40,977
     - 
     - `Synthesis and swizzle size <01-synthesis-size.rst>`_
   * - synth-f7
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 42,069
     - 
     - same
   * - synth-f6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 42,530
     - 
     - same
   * - place-1
     - detailed placement, global route
     - +21.1 (-46.6 after global route)
     - 0 (-29,070 after global route)
     - not repaired
     - 0
     - 
     - 47,366
     - 5,663
     - `First placement <02-first-placement.rst>`_
   * - place-2
     - detailed placement
     - -1,017.0
     - -13,978
     - not repaired
     - 
     - 
     - 47,258
     - 5,644
     - `Functional scan enable <03-scan-enable.rst>`_ (failed)
   * - place-3
     - detailed placement
     - +58.2
     - 0
     - not repaired
     - 
     - 
     - 47,717
     - 5,785
     - `Functional scan enable <03-scan-enable.rst>`_
   * - place-4
     - detailed placement
     - +78.6
     - 0
     - not repaired
     - 
     - 
     - 47,482
     - 5,777
     - `Idle power and reset fixes <04-idle-power-rtl.rst>`_
   * - final-1 (sign-off full-1)
     - routed, filled, GDS
     - +0.5
     - 0
     - +0.6
     - 0
     - 0
     - 51,376
     - 6,257
     - `First routed layout and whole sign-off <05-first-signoff.rst>`_
   * - final-1 (sign-off full-2)
     - routed, filled, GDS
     - +0.5
     - 0
     - +0.6
     - 0
     - 0
     - 51,376
     - 6,257
     - `IR drop at the bump sites <06-bump-feed-ir.rst>`_ (IR failed)
   * - eco-1
     - detailed route of the ECO, stopped
     - 
     - 
     - 
     - 
     - 554 after iteration 0
     - 51,380
     - 
     - `ECO attempt on the slew misses <07-eco-attempt.rst>`_ (stopped)
   * - final-3 (sign-off full-3)
     - routed, filled, GDS
     - -7.0
     - -10.1
     - -1.5
     - 0
     - 0
     - 52,055
     - 6,311
     - `Wide mesh, clock leaf splits and scan_out gates <08-wide-mesh.rst>`_
   * - vA (trial)
     - global route
     - +27.9
     - 0
     - +8.5 (FF, flow)
     - 0
     - 
     - 
     - 
     - `Select fan-out, ECO stage and make signoff from a clean checkout <09-clean-signoff.rst>`_
   * - vB (trial)
     - global route
     - +25.6
     - 0
     - +7.5 (FF, flow)
     - 0
     - 
     - 
     - 
     - same
   * - eco-trial (final-3 with the ECO stage)
     - flavour swaps, signed off
     - +8.5
     - 0
     - +4.4
     - 0
     - 0
     - 52,055
     - 6,311
     - same
   * - clean-2cadb20 (make signoff, clean clone)
     - routed, filled, GDS, signed off
     - -6.7
     - -6.9
     - -4.6
     - 0
     - 0
     - 53,885
     - 6,336
     - same (FAIL)
   * - clean-3391a2d (make signoff, clean clone)
     - routed, ECO, filled, GDS, signed off
     - +17.5
     - 0
     - +2.5
     - 0
     - 0
     - 54,088
     - 6,377
     - same (record check only)
   * - full-6, full-7 (sign-off of the clean-3391a2d build)
     - same layout
     - +17.5
     - 0
     - +2.5
     - 0
     - 0
     - 54,088
     - 6,377
     - same
   * - clean-6a2fa38 (make signoff, clean clone)
     - routed, ECO, filled, GDS, SIGNOFF PASS
     - +17.5
     - 0
     - +2.5
     - 0
     - 0
     - 54,088
     - 6,377
     - same
   * - t1, t2, t3 (trials)
     - global route
     - +23.0, -31.6, +26.3
     - 0
     - +25.0, +25.0, +18.0 (FF, flow)
     - 0
     - 
     - 
     - 
     - `Hold margin, fixed outline and release 1.0 <10-release.rst>`_
   * - rel-017a714 (make signoff, clean clone beside the locked limits)
     - routed, ECO, filled, GDS, signed off
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - same (record check only; view read-back failed)
   * - rel-cb69ba2 (make signoff, clean clone beside the locked limits; release build)
     - routed, ECO, filled, GDS, signed off
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - same (record check only; layout identical to rel-017a714)
   * - record-cb69ba2, release-cb69ba2 (sign-off of the rel-cb69ba2 build)
     - same layout
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - same (release: SIGNOFF PASS, lock compared)
   * - readback-9ab5428, view-faults-9ab5428 (views of ``9ab5428`` on the rel-cb69ba2 build)
     - same layout
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - `Check tables over the input edge and the release 1.0 run <11-release.rst>`_
   * - rel-9ab5428 (make signoff, clean clone of the release commit beside the locked limits)
     - routed, ECO, filled, GDS, views, SIGNOFF PASS
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - same (layout identical to rel-cb69ba2; all own checks pass)
   * - release-9ab5428, faults-9ab5428 (sign-off and own faults on the rel-9ab5428 build)
     - same layout
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - same (release: SIGNOFF PASS, lock compared; 13 of 13 faults caught)
   * - e1 (trial: tree and global route of ``5c246c8`` from rel-9ab5428's stitch database)
     - global route
     - +25.1
     - 
     - +10.0 (FF)
     - 0
     - 
     - 53,084
     - 6,304
     - `Hold-buffer recovery <13-hold-recovery.rst>`_
   * - e6 (trial: tree and global route of ``9f51fc0`` from rel-5c246c8's stitch database)
     - global route
     - +25.3
     - 
     - +12.1 (FF)
     - 0
     - 
     - 53,686
     - 6,349
     - same
   * - rel-5c246c8 (make signoff, clean clone of ``5c246c8``)
     - routed, ECO, filled, GDS, views, SIGNOFF FAIL (clocks, goals, record)
     - +21.4
     - 0
     - +5.1
     - 0
     - 0
     - 53,087
     - 6,304
     - same (port skew 47.2 ps; hold goal missed)
   * - rel-b3f0829 (make signoff, clean clone of the release 1.0.1 commit beside the locked limits)
     - routed, ECO, filled, GDS, views, SIGNOFF PASS
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - `Abstract with reachable pins <12-abstract.rst>`_ (layout byte for byte release 1.0's)
   * - release-b3f0829, faults-b3f0829, gds-compare-b3f0829 (on the rel-b3f0829 build)
     - same layout
     - +14.4
     - 0
     - +10.8
     - 0
     - 0
     - 59,262
     - 6,754
     - same (release: SIGNOFF PASS, lock compared; GDS equal to release 1.0's but for its write time)
   * - rel-9f51fc0 (make signoff, clean clone of the release 1.1 commit beside the locked limits)
     - routed, ECO, filled, GDS, views, SIGNOFF FAIL (record only)
     - +14.1
     - 0
     - +7.4
     - 0
     - 0
     - 53,689
     - 6,349
     - `Hold-buffer recovery <13-hold-recovery.rst>`_ (all own checks pass)
   * - record-9f51fc0, release-9f51fc0, faults-9f51fc0, holdrep-9f51fc0 (on the rel-9f51fc0 build)
     - same layout
     - +14.1
     - 0
     - +7.4
     - 0
     - 0
     - 53,689
     - 6,349
     - same (record renewed; release: SIGNOFF PASS, lock compared, goals held; 15 of 15 faults caught)
   * - s1, s2, s3, s5 (release 1.2 trials, spare flop clock; s4 stopped at the tree stage)
     - global route
     - +22.8, +25.6, -30.0, +24.1
     - 0, 0, -102.9, 0
     - +11.0, +9.6, +11.8, +11.9 (FF, estimate)
     - 0 in s1, s2 and s5 (s3 not read)
     - 
     - 56,390, 55,068, 55,994, 55,221
     - 6,603, 6,505, 6,575, 6,517
     - `Spare cells and the metal-only stage <14-spares.rst>`_
   * - rel-aacd299 (make signoff, clean clone, first release 1.2 candidate)
     - routed, ECO, filled, GDS, views, SIGNOFF FAIL
     - +26.8
     - 0
     - -2.2
     - 0
     - 0
     - 55,151
     - 6,508
     - `Spare cells and the metal-only stage <14-spares.rst>`_ (port skew 52.9 ps, hold, 2,080 spare supply pins open)
   * - trial-aacd299 (metal-only trial on a copy of that build, some checks)
     - 8_trial
     - +26.8
     - 0
     - -2.4
     - 0
     - 
     - 55,151
     - 6,508
     - same (frozen, equiv, lvs, routing pass; slack fails as in the release)
   * - rel-960e34c (make signoff, clean clone of the release 1.2 commit beside the locked limits)
     - routed, ECO, filled, GDS, views, metal-only trial, SIGNOFF FAIL (goals: hold; record)
     - +10.3
     - 0
     - +1.7
     - 0
     - 0
     - 55,304
     - 6,520
     - `Spare cells and the metal-only stage <14-spares.rst>`_ (every sign-off check passes; all own checks pass)
   * - rel-960e34c, trial configuration (8_trial, in the same run)
     - metal-only trial, SIGNOFF FAIL (goals: hold; record)
     - +10.3
     - 0
     - +1.7
     - 0
     - 0
     - 55,304
     - 6,520
     - same (frozen passes: 0 cells added or moved, 12 nets rerouted)
   * - record-960e34c, record-trial-960e34c, release-960e34c, faults-960e34c (on the rel-960e34c build)
     - same layout
     - +10.3
     - 0
     - +1.7
     - 0
     - 0
     - 55,304
     - 6,520
     - same (records: SIGNOFF OPEN on the hold goal; release: SIGNOFF FAIL on it, 29 checks passed with the lock compared; 16 of 16 faults caught)
   * - e3 (ECO stage with delay cells on a copy of release 1.2's finished layout, sign-off's ``slack`` only)
     - ECO
     - +10.3
     - 0
     - +8.5
     - 0
     - 0
     - 55,315
     - 6,521
     - `Spare flops on both clocks and hold at its cause <15-release-121.rst>`_ (11 delay cells, 21 nets routed with the rest held)
   * - t1 to t6 (tree and global-route trials of release 1.2.1)
     - global route
     - +23.6 to +25.9
     - 0
     - +0.4 to +12.0
     - 0
     - 
     - 50,282 to 51,790 (standard cells)
     - 6,393 to 6,504
     - same (4,671 to 6,178 hold buffers against 4,232 in release 1.2)
   * - t7 (writeback lead 40 ps; the global-route database of rel-7ee72f0)
     - global route
     - +23.0
     - 0
     - +8.0
     - 0
     - 
     - 49,837 (standard cells)
     - 6,361
     - same (4,234 hold buffers)
   * - rel-491bb15 (make signoff, clean clone beside the locked limits; stopped in the views step)
     - routed, ECO with hold at SS alone
     - +10.8
     - 0
     - -4.1 (flow, FF)
     - 0
     - 0
     - 55,243
     - 6,520
     - same (the ECO stage's swap session had inherited PNR_CORNERS=slow)
   * - rel-7ee72f0 (make signoff at 7ee72f0 in the same clone and build, ECO stage onward)
     - ECO, GDS, views, trial, release 1.3, SIGNOFF FAIL (clocks: port skew)
     - +10.8
     - 0
     - +7.9
     - 0
     - 0
     - 55,254
     - 6,521
     - same (every other check and every goal passes; ten of ten own checks)
   * - rel-7ee72f0, trial configuration (8_trial, in the same run)
     - metal-only trial, SIGNOFF FAIL (clocks: port skew)
     - +10.8
     - 0
     - +7.9
     - 0
     - 0
     - 55,254
     - 6,521
     - same (frozen passes: 0 cells added or moved, 16 nets rerouted)
   * - record-7ee72f0, record-trial-7ee72f0, release-7ee72f0, faults-7ee72f0, maskfault-7ee72f0 (on the rel-7ee72f0 build)
     - same layout
     - +10.8
     - 0
     - +7.9
     - 0
     - 0
     - 55,254
     - 6,521
     - same (record: SIGNOFF OPEN on port skew; 17 of 17 faults caught; the mask list fails on a deleted fin)
   * - rel-7ee72f0, release 1.3 configuration (8_credit_stall, make credit-stall-release at f93aace on the same build)
     - metal-only change of function, SIGNOFF FAIL (record: no figures yet; clocks: port skew, open)
     - +10.8
     - 0
     - +7.9
     - 0
     - 0
     - 55,254
     - 6,521
     - `STATUS.CREDIT_STALL by metal only <16-credit-stall.rst>`_ (frozen passes: 0 cells added or moved, 41 nets rerouted; equiv, rtl, bench and gatesim on the patched design pass)
   * - record-credit-stall-7ee72f0, release-credit-stall-7ee72f0, csfails-7ee72f0 (on the rel-7ee72f0 build)
     - release 1.3 layout
     - +10.8
     - 0
     - +7.9
     - 0
     - 0
     - 55,254
     - 6,521
     - same (record: SIGNOFF OPEN on port skew; release: SIGNOFF FAIL on it, 29 checks passed; the patched bench fails on release 1.2.1's RTL and netlists)
   * - trials t0 and t2 to t5 of release 1.2.2 (tree and global route from release 1.2.1's stitch database; t1 was stopped at the tree stage)
     - global route
     - +21.8 to +28.7
     - 0
     - -0.9 to +8.1
     - 0
     - 
     - 49,816 to 50,340
     - 6,374.5 to 6,398.8
     - `Port windows and hold cells <17-release-122.rst>`_ (t5, the tiered hold cells, is the release: 4,478 hold buffers, 50,086 cells, 6,377.4 um^2)
   * - rel-454eb28 (make signoff from a fresh clone of 454eb28, one uninterrupted run)
     - GDS, ECO stage, sign-off, SIGNOFF FAIL (goals: setup +9.7 ps and hold +4.9 ps at FF; port skew passes at 43.9 ps)
     - +9.7
     - 0
     - +4.9
     - 0
     - 0
     - 55,498
     - 6,536.7
     - `Port windows and hold cells <17-release-122.rst>`_ (view read-back fails on the FF clock insertion, 8.4 ps against 8; release 1.3.1's metal-only stage stopped on two router shorts)
   * - record-454eb28, record-trial-454eb28, release-454eb28, release-trial-454eb28, faults-454eb28 (on the rel-454eb28 build)
     - same layout
     - +9.7
     - 0
     - +4.9
     - 0
     - 0
     - 55,498
     - 6,536.7
     - same (records: SIGNOFF OPEN on the pending goals; releases: SIGNOFF FAIL on the goals, 29 checks passed; 18 of 18 faults caught)
   * - rel-454eb28, release 1.3.1 configuration (8_credit_stall, make credit-stall-release at d181c37 on the same build)
     - metal-only change of function, 41 nets rerouted with 0 violations, SIGNOFF FAIL (goals)
     - +9.7
     - 0
     - +4.9
     - 0
     - 0
     - 55,498
     - 6,536.7
     - `STATUS.CREDIT_STALL on release 1.2.2 <18-credit-stall-131.rst>`_ (frozen passes; 13 metal masks, no base layer; record: SIGNOFF OPEN; release: SIGNOFF FAIL on the goals, 29 checks passed; the patched bench fails on the frozen RTL and release 1.2.2's netlists)
   * - rel-c47ac0d (make signoff from a fresh clone of c47ac0d, the RAM check derate)
     - tree stage, stopped with FLW-0307 (ungated units +68 ps after the ``clk`` mean at SS, window 37.6 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `RAM check derate (release 1.2.3) <19-release-123.rst>`_ (failed)
   * - tree stage trials on rel-c47ac0d's stitch database (the ungated root's tap, 6 and 16 taps timed)
     - tree stage; global route for 16 taps
     - 
     - 
     - 
     - 0
     - 
     - 49,501
     - 6,344.5
     - same (6 taps: one unit 3 ps outside; 16 taps: every unit inside at SS, TT and FF, 3,893 hold buffers)
   * - rel-107f7d5 (make signoff from a fresh clone of 107f7d5; ECO stage onward again at c52a916 in the same clone)
     - GDS, ECO stage, sign-off; stopped by a machine restart in the metal-only release
     - +17.7 (-1.8 after the first ECO pass)
     - 0
     - +6.2
     - 0
     - 0
     - 54,920
     - 6,504.3
     - same (the first ECO pass slowed a register for hold against its own D check; ``c52a916`` guards every pin)
   * - rel-3b2e208 (make signoff from a fresh clone of 3b2e208, one uninterrupted run; release 1.2.3)
     - GDS, ECO stage, sign-off, SIGNOFF PASS
     - +17.7
     - 0
     - +6.2
     - 0
     - 0
     - 54,920
     - 6,504.3
     - same (own checks pass but the spare check's AXI reach, 20.93 um against 20; the trial's scan shift check failed on chain 15)
   * - trial-eb8703d (make trial at eb8703d on the rel-3b2e208 build, the trial picked again)
     - metal-only trial, 16 nets rerouted with 0 violations, SIGNOFF PASS
     - +17.7
     - 0
     - +6.2
     - 0
     - 0
     - 54,920
     - 6,504.3
     - same (scan shift passes on all 16 chains)
   * - rel-3b2e208, release 1.3.2 configuration (8_credit_stall in the same run)
     - metal-only change of function, 49 nets rerouted with 0 violations, SIGNOFF FAIL (goals naming release 1.3.1)
     - +17.7
     - 0
     - +6.2
     - 0
     - 0
     - 54,920
     - 6,504.3
     - same (13 metal masks, no base layer; own checks and view read-back pass but the spare AXI reach)
   * - record-3b2e208, record-trial-3b2e208, record-credit-stall-3b2e208, release-3b2e208, release-trial-3b2e208, release-credit-stall-3b2e208, faults-3b2e208, csfails-3b2e208, maskfault-3b2e208 (on the rel-3b2e208 build)
     - same layout
     - +17.7
     - 0
     - +6.2
     - 0
     - 0
     - 54,920
     - 6,504.3
     - `RAM check derate (release 1.2.3) <19-release-123.rst>`_ (records: SIGNOFF PASS; releases: SIGNOFF PASS, 30 checks passed each; 18 of 18 faults caught; the patched bench fails on the frozen RTL and release 1.2.3's netlists; the mask list fails on a changed fin)
