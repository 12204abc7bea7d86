.. ----------------------------------------------------------------------
.. r03_slice_routed.rst    First routed slice and whole sign-off runs
.. ----------------------------------------------------------------------

=============================================
R3 First routed slice and whole sign-off runs
=============================================

The slice was taken from placement through clock tree, routing, fill, GDS
and one timing view per corner, and the sign-off command was run on it
whole four times while the slice RTL was still being changed. None of the
four layouts was built from a landed commit, so these runs show the state
of the flow and of the layout checks, not a sign-off of the design.

1 Stages
========

The fourth layout (netlist of 28,111 cells) gave the figures below at each
stage, from the flow's own timer.

===============  =================  =================  =========
Stage            Setup SS / FF      Hold SS / FF       Skew SS
===============  =================  =================  =========
Clock tree       +18.7 / +168 ps    +24.9 / +15.0 ps   26.7 ps
Global route     +16.9 / +182 ps    +32.4 / +14.9 ps   35.4 ps
Final            +24.1 / +192 ps    +31.7 / +12.3 ps   32.9 ps
===============  =================  =================  =========

Global routing overflowed in one gcell; detailed routing went from 4,095
markers in its first pass to none. Total negative slack was zero at every
stage.

2 Sign-off
==========

The fourth whole run passed lock, design, bench, coverage (98.8% of lines,
96.6% of branches), mutants, size, equiv, structure, crossings, placement,
macros, grid, routing, drc (no marker beyond the stock ones), lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions.
Its figures included setup +26.2 ps and hold +12.2 ps (func, SS and FF),
skew 30.1 ps, port skew 18.7 ps, and 0.8% SLVT. It failed:

- rtl and gatesim, because the RTL and the testbench were edited after
  that layout's synthesis;
- power and ir, because the workload run did not finish on the final
  netlist for the same reason (the third run, on a consistent snapshot,
  measured a static drop of 0.37% against the slice's share of 1.0%);
- goals, at 467.4 descents per 1,000 cycles, measured on RTL in the middle
  of a change;
- record, since runs/signoff.csv had no row yet.

A timing repair after the clock tree had rebuilt the logic behind the
bist_start input and removed its port buffer, which failed the electrical
check on an earlier layout. The clock-tree hook now holds every port cell.

3 What went unchecked
=====================

The kit has no GDS for fakeram_256x128, so the bank cells stay empty in the
GDS and the decks take them as black boxes by their LEF pins. Utilization
rose from 52% at the floorplan to 54.7% at the end, mostly through about
2,400 hold buffers on scan inputs. The picture of the routed slice in
runs/pictures/ is that of run R4.
