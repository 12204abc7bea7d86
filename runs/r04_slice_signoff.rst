.. ----------------------------------------------------------------------
.. r04_slice_signoff.rst    Slice to GDS and whole sign-off on ca18e4d
.. ----------------------------------------------------------------------

==============================================
R4 Slice to GDS and whole sign-off on ca18e4d
==============================================

The slice of commit ca18e4d (13 contexts) was built from its RTL to GDS and
timing views with ``make slice-signoff``, and the sign-off command was run
on it whole, in a clean copy of that commit.

1 Verdict
=========

The run passed 27 checks and failed one::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL oba_slice (not signed off): 27 passed; failed: record

record failed because runs/signoff.csv held no row yet. lock was not
applicable in that copy, which had no locked limits beside it; the
checkout's own lock check passes. A run with ``--record`` followed to write
the row. That run, on the same layout, ended with SIGNOFF PASS
(27 passed; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable), and its figures are in runs/signoff.csv.

2 Figures
=========

The main figures of the run are listed below.

==================================  ===============  ===================
Figure                              Measured         Target
==================================  ===============  ===================
Setup slack, func, SS               +56.7 ps         >= 0
Hold slack, worst corner            +12.3 ps         >= 0
Clock skew                          27.9 ps          80 ps
Clock-pin slew, TT                  45.4 ps          60 ps
Port skew                           18.0 ps          5% or 30 ps
Static IR drop                      0.37%            1.0%
Power at the workload               30.7 mW          n/a
Router violations, DRC markers      0, 0             0
Utilization                         54.5%            52%
Core                                98.3 x 196.6 um  1:2
Synthesized cells                   27,275           44,000 locked
Lines, branches covered             99.7%, 99.0%     90%
Mutants, all and control            96.7%, 90%       85%, 70%
Descents per 1,000 cycles           533.6            500
==================================  ===============  ===================

3 Open
======

Utilization ends at 54.5% against the 52% of the specification, because
the clock tree and hold repair add about 5,000 cells after the floorplan
fixed the outline at 52%. The outline must grow by that margin at RTL
freeze. The top is not yet routed, so the slice's budgets against the top
and the block's IR and skew are not judged. The kit has no GDS of
fakeram_256x128, so the bank cells are black boxes in the decks.
