.. ----------------------------------------------------------------------
.. r08_signoff_both_levels.rst    Whole sign-off of both levels and own checks
.. ----------------------------------------------------------------------

=================================================
R8 Whole sign-off of both levels and own checks
=================================================

On commit cf1ffa7 the slice (layout of R5) and then the top (layout of R6
g, on the denser mesh) were signed off whole with ``--record``, and the
project's own checks ran on the same files. The slice's run is the one
recorded in R5.

1 Verdicts
==========

The slice's run ended with SIGNOFF PASS (28 passed). The top's run took
110 minutes on six jobs and passed 28 checks; ir failed on VDD by 0.03
points::

    FAIL  ir     drop/VDD: 1.4293 % (at most 1.4), 10 mV at u_slice3 (558.648, 107.325)
                 drop/VSS: 0.71843 % passes
    PASS  levels 1 of 1 items passed
    SIGNOFF FAIL oba_top (not signed off): 28 passed; failed: ir

The miss stands in signoff/pending, so the same run now reads OPEN. The
other seven failures of R7 are gone: structure, gatesim (24 of 24),
crossings (9 of 9), slack (63 of 63), drc (no marker outside the classes
that stock blocks also show), levels and record.

2 Figures
=========

The top's figures are listed below, with R7's where they moved.

==================================  ===============  ===============  ============
Figure                              R7               R8               Target
==================================  ===============  ===============  ============
Setup slack, worst mode, SS         -300.2 ps        +116.6 ps        >= 0
Hold slack, FF                      +12.4 ps         +13.6 ps         >= 0
Static drop, VDD                    5.19%            1.43%            1.4%
Static drop, VSS                    3.12%            0.72%            1.4%
DRC markers judged                  5,517            0                0
Clock skew, top registers           n/a              19.7 ps          100 ps
Power at the workload               151.5 mW         151.8 mW         n/a
Utilization                         54.1%            54.0%            54%
Cells, all levels                   n/a              147,317          n/a
Entries per 1,000 cycles            651.5            651.5            500
Control mutants                     14 of 20         14 of 20         14 of 20
==================================  ===============  ===============  ============

3 Own checks
============

Each ran on the files of these runs and passed (excerpts/r08_*.txt):

- ``make flat-timing``: the top with its four slices, parasitics of both
  levels, every mode at SS and FF. Worst setup +61.6 ps (SS), worst hold
  +1.8 ps (FF, at vis_tdata[40], a port path whose budget counts from the
  mean arrival of all registers); across a slice's pins the worst hold is
  +25.1 ps. Hold inside each slice reads 11.8 ps flat, as alone.
- ``make check-physical-top``: utilization 54.0%, aspect 0.500, channels
  11.75 to 11.80 um, pins and layers as specified, SLVT 5.9% of the top's
  cells and 2.5% across the block. Skew across the block 79.5 ps at SS from
  every register's clock arrival (100 ps), 31.8 ps within each slice
  (80 ps). The worst clock-tree slew is 100.9 ps at SS on a top leaf
  buffer's input; no SDC limits it, and sign-off's register clock-pin slew
  is 45.7 ps at TT against 60 ps.
- ``make check-bumps``: the committed feed points equal those written from
  the top's final DEF.
- ``make sim-scan-top``, ``sim-bist-top``, ``sim-xcheck-slice``,
  ``sim-xcheck-top``, ``sim-netlist-bad``: 20 chains shift clean on the
  final netlists of both levels; the memory test passes clean and reports
  a fault in each kind of macro; no control output is unknown after reset;
  every bad case fails.
- ``make flat-timing-bad`` and ``check-physical-bad`` fail as they should.

4 Not done
==========

``make signoff`` was not run in one go from a clean checkout; its steps
ran one by one on this checkout's build folder. The top's IR miss is the
only open sign-off item. A fix would feed each slice's M7 pins from more
M8 straps, or widen the mesh over the slices; it was not tried.
