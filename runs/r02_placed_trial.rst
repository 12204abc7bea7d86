.. ----------------------------------------------------------------------
.. r02_placed_trial.rst    Both levels placed at 1.157 ns
.. ----------------------------------------------------------------------

==================================
R2 Both levels placed at 1.157 ns
==================================

Both levels were taken through synthesis, floorplan, scan swap, global
placement, scan stitching and detailed placement on commit ca18e4d, with
CONTEXTS at 13. The top placed the four slices by the abstract of the placed
slice. Timing was read after placement at the slow corner (SS, 0.63 V,
100 C) with scan flops, clock gates, 5% derates and the specified
uncertainty, with ideal clocks.

1 Figures
=========

The placed figures of both levels are listed below.

=========================  ===================  ===================
Figure                     oba_slice            oba_top
=========================  ===================  ===================
Cells after synthesis      27,279 (5,882 regs)  29,704 (7,123 regs)
Die                        102.6 x 200.9 um     588.5 x 296.5 um
Worst setup slack          +56.6 ps             -31.5 ps
Total negative slack       0                    -54.5 ps
Failing endpoints          0                    2
Worst hold slack (ideal)   +5.2 ps              +55.6 ps
=========================  ===================  ===================

Both levels are within the trial goal of 5% of the period (worst slack no
worse than -58 ps).

2 Worst paths
=============

The top's two failing endpoints are the word count of the brick free list::

    u_free_list.word_count[11]$_SDFF_PP0_/D   1089.3  1120.8  -31.5 (VIOLATED)
    u_free_list.word_count[10]$_SDFF_PP0_/D   1091.6  1114.7  -23.0 (VIOLATED)
    u_free_list.brick_empty[2]$_SDFF_PP0_/D   1080.6  1078.2    2.3 (MET)

The path runs from the head count through the 12-bit count update and the
empty decision. The count is an up-down counter whose increment and
decrement are both decided in the same cycle. Registering the decrement
request, so that the count and the empty level follow one cycle later, is
the change planned for it; it is not made yet. The slice's worst paths are the read request of a
context after arbitration (+56.6 ps) and the scan enable of the bank
queues (+62.6 ps). Excerpts are in runs/excerpts/.

3 Pictures
==========

runs/pictures/oba_slice_placed.png and runs/pictures/oba_top_placed.png
show the placed levels. The top's picture shows the macros, the slices'
outlines and the pins, and leaves out the top's standard cells.

4 What went unchecked
=====================

Clock trees, routing and parasitics are not in these figures. The top's
west column came out 138 um wide and its spine 91 um high, against 122 um
and 79 um in the plan's outline arithmetic, because both levels' cell areas
are larger than the plan's estimate (section 15 of the specification).
