.. ----------------------------------------------------------------------
.. r05_slice_signoff.rst    Slice on the fixed RTL, outline for the routed area
.. ----------------------------------------------------------------------

========================================================
R5 Slice on the fixed RTL, outline for the routed area
========================================================

The slice RTL of commit 6eeecfa (waiters woken by the claim they wait on)
was built to GDS and views with ``make slice-views slice-gds``, and the
sign-off command was run on it whole with ``--record``.

1 Outline
=========

The outline is sized from the synthesized cell area with scan flops and
taps. R4 ended at 54.5%, because the clock tree, hold buffers and repairs
add area after the floorplan. On the new RTL the first layout, sized at
52% of the synthesized area, ended at 54.8%::

    Outline: cells 4780.9 um2 (6587 scan flops), taps 86.8 um2, macros 5617.9 um2
    cells  36400   SLVT 3.4 %   utilization 54.8 %

The outline now reserves that growth (LAYOUT_GROWTH). The final cell
area gave the factor: 5,351 um2 routed against 4,781 um2 synthesized.

=============  ===============  ==============  ==========  ==========
Growth         Core (um)        Routed util.    Setup SS    Hold FF
=============  ===============  ==============  ==========  ==========
none           100.44 x 200.88  54.8%           +40.0 ps    +12.9 ps
1.12           103.14 x 206.28  51.5%           +37.9 ps    +11.2 ps
1.11           102.92 x 206.01  51.7%           +28.4 ps    +11.9 ps
=============  ===============  ==============  ==========  ==========

The own final-stage check holds utilization to half a point of the
target, so 51.5% missed it and 1.11 was taken.

2 Sign-off
==========

The run on the 1.11 outline ended with SIGNOFF PASS (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable, the
last because ``--record`` renewed runs/signoff.csv). A run on the same
layout before the record showed only record failing, since the figures
had moved from R4 (core area 21,276 um2 against 19,318 um2 recorded).

==================================  ===============  ===================
Figure                              Measured         Target
==================================  ===============  ===================
Setup slack, func, SS               +31.6 ps         >= 0
Hold slack, func, FF                +11.8 ps         >= 0
Clock skew                          31.8 ps          80 ps
Clock-pin slew, TT                  45.4 ps          60 ps
Port skew                           17.2 ps          5% or 30 ps
Static IR drop                      0.39%            1.0%
Power at the workload               31.4 mW          n/a
Router violations, DRC markers      0, 0             0
Utilization                         51.7%            52%
Core                                102.9 x 206.0    1:2
Synthesized cells                   29,386           44,000 locked
Lines, branches covered             100%, 98.9%      90%
Mutants, all and control            86.7%, 70%       85%, 70%
Descents per 1,000 cycles           533.6            500
==================================  ===============  ===================

3 Own checks
============

On the same files, ``make check-physical-slice``, ``flat-timing-slice``,
``sim-scan-slice`` and ``sim-bist-slice`` passed:

- utilization 51.7%, aspect 2.00, pins and layers as specified, SLVT share
  1.5% of the cells;
- skew 31.8 ps at SS, from every register's clock arrival, the same in
  all three modes; worst clock-tree slew 70.6 ps at SS, which no SDC
  limits;
- flat timing of the slice alone: setup +31.3 ps and hold +34.8 ps at SS,
  +179.9 ps and +11.8 ps at FF, in each mode;
- scan shift through the four chains of 1,646 to 1,647 flops; the memory
  test passes on the final netlist, and reports the fault with one placed
  in a bank.

4 Open
======

Mutants sit exactly at the control bar (14 of 20). The survivors are
listed in the mutant report of the run; they change only the order in
which blocked contexts wake, which no pin shows within the testbench's
runs.
