.. ----------------------------------------------------------------------
.. r01_trial_synthesis.rst    Trial synthesis and the context count
.. ----------------------------------------------------------------------

==========================================
R1 Trial synthesis and the context count
==========================================

The first full synthesis counted the cells of both levels at the slow corner
(SS) with LVT, RVT and SLVT cells, registers kept and clock gates kept. The
slice was synthesized with 16 contexts on commit 76fdb5e, and again in
scratch copies with other settings of CONTEXTS. The top was synthesized with
the slice as a black box.

1 Cell counts
=============

The counts from synthesis are listed below.

=================================  ===========  =========  =================
Netlist                            Cells        Registers  Estimate
=================================  ===========  =========  =================
Slice, 16 contexts                 30,212       6,365      22,000
Slice, 12 contexts                 24,900       n/a        22,000
Slice, 24 contexts                 41,300       n/a        22,000
Top, own logic                     29,695       7,123      16,000
=================================  ===========  =========  =================

Each context costs about 1,300 cells, so 12 contexts (24,900) comes nearest
the slice estimate of 22,000. The top's own logic is 1.86 times its estimate.
About half of it is the control plane and the ray front end (14,500 cells,
of which 968 flops hold the four copies of the configuration set), and the
rest is dispatch, the free list, the bitmaps and the merge (14,600 cells).
Both levels stay within the locked planned sizes (44,000 and 32,000 cells)
and well within the 1.5 times that the size check allows.

2 Context count and throughput
==============================

The slice testbench's workload run measured the figure below for each
setting, with the same stimulus.

========  =========================================
CONTEXTS  FIGURE descents_per_kcycle (goal >= 500)
========  =========================================
12        485
13        533.6
14        517.6
15        528.8
16        536.5
========  =========================================

The rule of nearest 22,000 cells picks 12, which misses the throughput goal.
CONTEXTS was therefore set to 13, the smallest setting that meets the goal
and the one nearest 22,000 cells among those that do. The specification,
section 6.4, states the choice.

3 What went unchecked
=====================

At 13 to 15 contexts the testbench's latency run hung, because it filled
fifteen contexts with keys waiting for bricks; the run was corrected to
use the context count. At 15 contexts the exhaust_nodes run also hung with
one key in flight near node exhaustion. That fault did not show at 13 or 16
contexts and is listed as an open item of the slice RTL.
