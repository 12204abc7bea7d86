.. ----------------------------------------------------------------------
.. r12_closure_signoff.rst    Whole sign-off after the review fixes
.. ----------------------------------------------------------------------

========================================================
R12 Whole sign-off after the review of the landed design
========================================================

R12 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 79bf9fc, laid beside the project so that the lock was compared,
into an empty build folder, on six jobs. It is the first whole run after
the fixes of the Design Review, section 2 (V1 to V5, P1 to P3): the reset
gating of every handshake, the ordered EVICT and MAP_CLEAR, the outlines as
numbers, the 80 ps clock-path limit and the post-route ECO. Those changes
moved the timing, power and cell figures, so the run was given --record,
and runs/signoff.csv now holds its figures. Its record check therefore
read N/A on both levels (figures written, not compared). A whole run
without --record, which compares them, has not been made.

An earlier start of this run, on commit de3c47e, was stopped during the
slice's sign-off, because a CI run of the same commit showed the top's
control mutants at 13 of 20, under the bar. Moving the clear run's memory
fault from slice 2 to slice 0 had caught slice 0's fail flag but let slice
2's March address order survive. The fault went back to slice 2 (79bf9fc),
and the run was started again from an empty folder.

1 Verdicts
==========

Both levels passed every applicable check::

    SIGNOFF PASS oba_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS oba_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Lock, goals (die area of each level within its locked range) and faults
passed on both levels. The faults check planted one fault in the slice and
five in the top, and the run named for each failed (Design Review,
section 3.1).

Of the project's own steps, 13 passed and 3 failed (excerpts/r12_own_checks.txt):

- flat-timing read -140.0 ps of setup at SS in the function and BIST
  modes, on the assertion of core_rst_n through the slices' reset pins into
  their output flops, a path that the top's own sign-off, on the slice's
  views, does not see. The top's constraints now exclude it from setup as
  the other assertion paths (c55f09b). Flat timing run again on R12's
  files then read +62.7 ps of setup at SS and +12.8 ps of hold at FF in
  every mode.
- sim-netlist passed every scan, memory-test and four-state run, but its
  slice four-state bad case no longer changed the RTL, since the slice's
  result valid was renamed by the reset gating, and it failed as it must
  on an unchanged copy. The pattern was corrected (9617a6c), and
  sim-netlist run again on R12's netlists passed, every bad case failing
  as expected.
- views-check-bad found no timing summaries, because it relied on
  views-check, which is not among the steps. It now builds them itself
  (6a59877), and its expected fault no longer carries R9's figure
  (its commit after that); run again on R12's files, it passed.

The sign-off verdicts above were not affected by these three changes,
which touch only the top's constraints for flat timing and two bad
cases. The top's sign-off ran with the constraints before c55f09b.

2 Figures
=========

The table compares R9 with this run. Slack is the worst over the modes,
at SS for setup and FF for hold, from the sign-off command.

====================================  ============  ============  ============
Figure                                R9            R12           Target
====================================  ============  ============  ============
Slice setup slack, SS                 +48.6 ps      +55.8 ps      +25 ps
Slice hold slack, FF                  +11.3 ps      +16.6 ps      +10 ps
Slice clock skew                      21.6 ps       28.1 ps       80 ps
Slice static drop                     0.32%         0.36%         1.0%
Slice cells, synthesis                29,386        29,435        44,000
Slice placed cells                    35,187        35,920        n/a
Slice utilization                     51.7%         52.0%         52%
Top setup slack, SS                   +104.6 ps     +68.7 ps      +25 ps
Top hold slack, FF                    +4.6 ps       +12.8 ps      +10 ps
Top clock skew                        37.4 ps       19.4 ps       100 ps
Top static drop                       0.92%         0.92%         1.4%
Top power, workload window            151.6 mW      152.2 mW      n/a
Top cells, synthesis                  29,802        29,495        32,000
Top placed cells                      n/a           38,470
Top utilization                       54.0%         54.0%         54%
Top throughput                        651.5         651.5         500
Slice mutants, all and control        26/30, 14/20  27/30, 14/20  26, 14
Top mutants, control                  14/20         14/20         14
====================================  ============  ============  ============

The top's timing exceptions grew from 20 to 22 and the endpoints they
touch from 21,043 to 36,421. The two new ones exclude from setup the
assertion of core_rst_n through the slices' gated link outputs in the
function and BIST modes. The release of the reset leaves its synchronizer
from a clock edge and stays timed.

The own checks gave the figures below on R12's files.

====================================  ============  ============  ============
Figure                                R9            R12           Target
====================================  ============  ============  ============
Flat setup slack, SS, every mode      +84.5 ps      +62.7 ps      +25 ps
Flat hold slack, FF, every mode       +9.4 ps       +12.8 ps      +10 ps
Skew within a slice                   21.6 ps       28.1 ps       80 ps
Skew across the block                 60.5 ps       59.0 ps       100 ps
Worst clock-path slew, SS             105.7 ps      65.5 ps       80 ps
SLVT, slice / top's own / block       1.9%, 5.3%    0.8%, 7.3%,   32%
                                                    2.2%
Drop, slice + top, 1.25 x, VDD        1.55%         1.54%         3%
Drop, slice + top, 1.25 x, VSS        1.20%         1.26%         3%
Reset sweep points failing            n/a           0 of 485      0
====================================  ============  ============  ============

3 Post-route ECO
================

The ECO of each level timed the routed database on its extracted
parasitics in every mode at SS and FF. Figures are worst slack in ps::

    oba_slice  scene        setup_before  hold_before  setup_after   hold_after
               func_fast           135.0         11.2        135.0         15.2
               func_slow            54.8         35.8         54.8         39.2
    cells changed 945 (new 945), nets rerouted 1890, router violations 0

    oba_top    func_fast           353.0         13.9        353.0         13.9
               func_slow            57.0         34.2         57.0         34.2
    cells changed 0, every scene meets the margins

The slice's ECO repairs hold to 15 ps, since the top reads hold inside a
slice 4 to 6 ps worse than the slice alone. The top met its margins
before the ECO, so it changed nothing.

4 Not done
==========

The record check compared nothing in this run, as said above. The control
share of the mutants stands at the bar on both levels, without the room
that the review asked for (Design Review, section 3.2). The hand-off
views' check against flat timing (``make views-check``) is not among the
steps and fails on port paths and shift-mode paths (R11).
