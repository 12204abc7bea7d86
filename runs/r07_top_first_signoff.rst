.. ----------------------------------------------------------------------
.. r07_top_first_signoff.rst    First whole sign-off run of the top
.. ----------------------------------------------------------------------

=======================================
R7 First whole sign-off run of the top
=======================================

The top of run R6 e (25 um mesh, commit 346ac82 with the working tree's
top settings of that time) was signed off whole, in a copy of the
checkout with the slice of R5's 1.12 outline beside it. The run took 100 minutes
on six jobs, most of it in drc and ir. It failed eight checks; each is
listed with its cause and the fix that followed.

1 Failures
==========

The failing lines of the report are below, shortened.

::

    FAIL  structure  13 unread inputs not listed under [[allow]] what = "unread_input":
                     apb_paddr[0], apb_paddr[1], apb_pwdata[21], ...
    FAIL  gatesim    0 of 24 items passed
                     %Error: oba_node_allocator.sv:264: Assertion failed in
                     oba_top_tb.dut.u_u_slice1.u_engine.u_allocator.g_least_check[2]
    FAIL  crossings  2714 crossings with no [[crossing]] entry
    FAIL  slack      setup/shift/SS: -0.30021 ns, core_rst_n to
                     u_control.u_apb_regs.copy_frames[31]; 336 of 14578 endpoints miss
    FAIL  drc        rule/M7.W.2: 13 of 'Max. horizontal width of M7 : 640nm'
                     rule/V6.S.1-2-3: 5504 of 'Min. spacing between V6 : 45nm'
    FAIL  ir         drop/VDD: 5.1933 % (at most 1.4), 36.4 mV at u_slice3
                     drop/VSS: 3.1199 % (at most 1.4), 21.8 mV at clkbuf_leaf_98_core_clk
    FAIL  levels     oba_slice: build/slice_signoff/report.json says FAIL
    ERROR record     runs/signoff.csv has no row for oba_top
    SIGNOFF FAIL oba_top (not signed off): 21 passed; failed: gatesim, structure,
                 crossings, ir, drc, slack, levels, record

2 Causes and fixes
==================

- structure: registers are word aligned and at most 21 bits wide, so two
  address bits and eleven data bits of the APB are never read. They are
  listed with that reason.
- gatesim: the gate runs start from random and all-ones states. Before
  the first reset reaches a slice, its registers break the invariants
  that its assertions check, and every run failed at 1 ns. The top
  testbench holds the design's assertions off until the first core reset
  is released. The same 24 runs then passed.
- crossings: the top's configuration named none. The toggles and levels
  into synchronizers, the held words copied behind them, and the reset
  pins are now listed.
- slack: in shift mode test_mode passes the reset pins to every register,
  which the 1,157 ps bound of function mode then timed. Each mode now
  bounds the reset pins by its own clock's period (10 ns in shift). Flat
  timing had shown the same miss before this run ended.
- drc: the grid stacked cuts from M6 straight to M8 at a cut pitch that
  breaks V6 spacing, and the stack's M7 pads were wider than M7 allows
  across its direction. The top grid now has M7 straps, joined to M6 and
  M8 at the cut pitch that the slice uses, and which passed its own drc.
- ir: the 1.6 um straps every 25 um of M8 and M9 (0.401 ohm a square in
  the analysis) carried the slices' current to the bumps, and the drop
  peaked at the slices. The mesh now has 1.8 um straps every 6 um on both
  layers, 4.7 times the conductance, fed at every strap of the rail under
  each bump's pad.
- levels: the copy held that slice's run, whose verdict was FAIL on
  record alone. The slice's recorded run of R5 passed.
- record: the top had no row yet; the next run records one.

3 Passed
========

lock, size, design, equiv, bench, rtl, coverage, mutants (control 14 of
20), lvs, placement, power, parasitics, electrical, corners, grid, clocks,
constrained, exceptions, sdc, macros, routing and goals passed; the
workload gave 651.5 entries per 1,000 cycles and 151.5 mW. The next whole
run is R8.
