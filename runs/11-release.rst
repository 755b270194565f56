Check tables over the input edge and the release 1.0 run
========================================================

The view read-back of the rel-cb69ba2 build, with the views of ``b0139f6``,
failed on two of 36 comparisons, both pessimistic
(``runs/10-excerpts/view-readback.rpt``)::

    slack_reset_input_hold_SS_ps liberty 222.87 flat 235.72 difference -12.85 bound 5 FAIL
    slack_scan_input_setup_SS_ps liberty 145.86 flat 150.91 difference -5.05 bound 5 FAIL

Cause
-----

``write_timing_model`` gives each input's setup and hold check one scalar,
taken at the input transition in force when it runs. The early model was
written with ideal input edges and the late one with the edge of the SDC's
``BUFx2_ASAP7_75t_L`` on each pin's own load. The stand-in drives most
inputs straight from its ports, with ideal edges, and the valid, credit,
reset and first scan inputs through a ``BUFx2_ASAP7_75t_R``. No scalar can
serve both kinds of pin: the reset inputs' hold, read from the ideal-edge
early model, missed the stand-in buffer's edge on their 6.4 fF pins (the
SDC's driver gives 45 ps rising there), and
``scan_in[1..14]``'s setup, read from the driven-edge late model, counted
an edge that the stand-in's ports do not have. The other way round (driven
edges in the early model) read ``wb_*`` hold 15.6 ps optimistic in the
earlier trial.

Change (commit ``9ab5428``)
---------------------------

- ``flow/scripts/views.tcl`` writes each corner's model twice in its
  session, with ideal and with driven input edges, and
  ``scripts/liberty_check_tables.py`` merges the two: each setup and hold
  check becomes a table over ``constrained_pin_transition`` with the ideal
  value at 0 ps and the driven value at the driven edge. The merged checks
  go into both the late and the early model; the early one then has its
  clock-to-output arcs moved to the earliest arrival as before. The merge
  stops on any line that differs outside the check values, on a check
  without a driven edge, and on a driven edge of 0.01 ps or less. For
  ``rst_n`` at SS, hold on the rising edge reads 159.18 ps at 0 ps and
  144.91 ps at 44.97 ps.
- The read-back adds the TT corner, so it compares 54 port groups and
  three insertion pairs.
- ``make own-faults`` has a fourth view fault, ``liberty_ideal_checks``,
  which sets every check table back to its ideal-edge scalar in all six
  models.
- ``signoff/pending`` held only the ``view-readback`` row, and is removed.

Trial on the rel-cb69ba2 build
------------------------------

Run readback-9ab5428: the ``release2`` clone of rel-cb69ba2 fast-forwarded
to ``9ab5428``, ``make views`` (68 to 89 s a corner; no stage upstream
reran) and ``make own-view-readback``. Every comparison passed; the worst
differences were +0.68 ps at SS, +1.92 ps at TT and +0.67 ps at FF, all on
setup at ``req_ready``, against 12.85 ps before. Run view-faults-9ab5428,
``make own-view-faults`` on that build, saw all four view faults fail the
check in the part named, with the worst difference widening from 1.92 ps to
266.46 ps (all corners loaded) and to 15.76 ps (ideal-edge checks).

The release run
---------------

Run rel-9ab5428 is ``make signoff THREADS=8`` on a fresh clone of
``9ab5428`` at ``/work/rel3``, beside the project so that the locked limits
are compared, with ``build/`` linked to an empty cache folder. It took 123
minutes (02:51 to 04:55 UTC): global route 1,933 s, detailed route 3,464 s,
the three view sessions 68 to 83 s each. Its global-route database and its
ECO DEF are byte for byte those of rel-cb69ba2, so every layout figure is
unchanged. Sign-off passed every check with the lock compared, the
record included, since ``runs/signoff.csv`` (record-cb69ba2) already held
this layout's figures (``runs/11-excerpts/rel-9ab5428-signoff.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS operand_gather: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All seven own checks passed, the view read-back with the same report as
readback-9ab5428 (``runs/11-excerpts/view-readback.rpt``), and the hand-off
collected 35 files (``runs/11-excerpts/handoff-MANIFEST.txt``)::

    handoff: 35 files in build/handoff, commit 9ab5428, run operand_gather PASS
    exit 0

Against the hand-off of rel-cb69ba2 only the GDS and SPEF (their date
lines), the six models, the read-back report and the two reports that name
their sign-off run differ.

Run release-9ab5428 is ``signoff run signoff/operand_gather.toml --release
-j 8 --out build/signoff/release`` on that build
(``runs/11-excerpts/release-9ab5428.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS operand_gather: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures: setup +14.4 ps at SS, hold +12.1, +14.7 and +10.8 ps at SS, TT
and FF in both modes, 53,945 placed cells, 6,599 um^2, 555,952 um of wire,
118.8 mW (89.1 mW macros), IR drop 1.13%, 0 DRC violations.

Run faults-9ab5428 is ``make own-faults THREADS=4`` on the same build, run
beside the release run: all thirteen faults made their checks fail, and
the target passed
(``runs/11-excerpts/own-faults-9ab5428.txt``).

Not run
-------

- No quadrant-level place and route or flat timing of a real quadrant.
- No input edge slower than the SDC's driver has been compared with flat
  timing; the check tables extrapolate along their line there.
- No shift-mode model is written, so shift mode is not read back.
