.. ----------------------------------------------------------------------
.. r09_clean_signoff.rst    Clean rebuild and sign-off of both levels
.. ----------------------------------------------------------------------

==============================================
R9 Clean rebuild and sign-off of both levels
==============================================

R8 left one open item, the top's static drop on VDD (1.43% against the
top's 1.4%). This run fixed it in the slice's supply pins and the bump
rows, and then ``make signoff SIGNOFF_ARGS=--record`` rebuilt both levels
from a clean checkout of commit e460406 into an empty build folder and ran
every step in one go. Both levels ended with SIGNOFF PASS.

1 Cause of the drop
===================

In the top's analysis each slice is a macro, and its whole current enters
at the middle row of its M7 supply pins (y = 107.325 um). The largest
branch currents of R8 were the M7 segments between that row and the
nearest M7 to M8 via, up to 5.9 mA each::

    M7 (510.048, 107.325) -> M7 (510.218, 108.280)   5.875e-03 A
    M7 (553.248, 107.325) -> M7 (553.418, 108.280)   5.610e-03 A

Two things made VDD worse than VSS. The VDD bump rows stood 17.7 um from
that row and the VSS rows 7.3 um, and the nearest VDD via row was 0.95 um
away against 0.45 um for VSS. Two changes followed:

- The slice's M7 straps stand every 5.4 um instead of 10.8 um, so each pin
  carries half the current at that row. The slice routes on M1 to M6, so
  the straps take no signal tracks.
- The bump generator reads the slices' placement and puts the rows of
  both rails 12.5 um either side of their middle row. Pitch, pad and the
  half-pitch offset between the rails are unchanged.

2 Trials
========

Each trial ran the sign-off command with ``--only ir`` in a separate
output folder.

==========================================  ===========  ===========
Trial                                       VDD          VSS
==========================================  ===========  ===========
R8 layout, old bump rows (R8)               1.43%        0.72%
R8 layout, new bump rows                    1.34%        not run
New slice pins, new bump rows               0.67%        0.62%
==========================================  ===========  ===========

The last trial does not count. Its build folder held the slice report of
R5, which no longer matched the new slice, and the slices entered the
analysis with no power (0.0 W each in its script). The clean run below
took 31.4 mW for each slice and gives the figures that stand.

3 Verdicts
==========

The whole run took 149 minutes on six jobs (excerpts/r09_*.txt).
Synthesis, layout and sign-off took 22 minutes for the slice and 106
minutes for the top, and the own checks 21 minutes::

    SIGNOFF PASS oba_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oba_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clean checkout stood outside the project's own folder, so neither run
could compare the locked limits (lock reads N/A). ``signoff lock`` in the
project's folder passes. ``record`` wrote the figures to runs/signoff.csv,
which is committed from this run.

The slice's placement and routing came out the same in both build
folders: the clean run's final slice DEF equals the one built before it,
byte for byte, and so does the top's.

4 Figures
=========

The table below compares this run with R5 (slice) and R8 (top).

==================================  ===============  ===============  ============
Figure                              R5 / R8          R9               Target
==================================  ===============  ===============  ============
Slice setup slack, SS               +31.6 ps         +48.6 ps         >= 0
Slice hold slack, FF                +11.8 ps         +11.3 ps         >= 0
Slice static drop                   0.39%            0.32%            1.0%
Slice clock skew                    31.8 ps          21.6 ps          80 ps
Top setup slack, SS                 +116.6 ps        +104.6 ps        >= 0
Top hold slack, FF                  +13.6 ps         +4.6 ps          >= 0
Top static drop, VDD                1.43%            0.92%            1.4%
Top static drop, VSS                0.72%            0.64%            1.4%
Top clock skew                      19.7 ps          37.4 ps          100 ps
Power at the workload, top          151.8 mW         151.6 mW         n/a
Slice utilization                   51.7%            51.7%            52%
Top utilization                     54.0%            54.0%            54%
Control mutants, each level         14 of 20         14 of 20         14 of 20
==================================  ===============  ===============  ============

The top's worst hold is now at an input port, depth_tdata[17] into
u_ray_front.input_data[17], with +4.6 ps. It was +13.6 ps in R8 on a
port path as well, so the margin left at the ports is small.
The drops of the two levels add to 1.24% on VDD against the 2.4% that the
specification shares between them.

5 Own checks
============

All nine steps of ``make signoff`` passed (excerpts/r09_own_checks.txt):

- ``make check-bumps``: the committed feed points equal those written from
  the rebuilt top's final DEF.
- ``make check-physical-slice``: utilization 51.7%, aspect 2.002, SLVT
  1.9% of cells, skew 21.6 ps at SS from every register's clock arrival
  (80 ps), worst clock-tree slew 70.7 ps at SS.
- ``make check-physical-top``: utilization 54.0%, aspect 0.500, channels,
  pins and layers as specified, SLVT 5.3% of the top's cells and 2.6%
  across the block. Skew across the block 60.5 ps at SS (100 ps), 21.6 ps
  within each slice (80 ps). The worst clock-tree slew is 105.7 ps at SS
  on a top buffer's input; no SDC limits it.
- ``make flat-timing``: the top with its four slices, every mode at SS and
  FF. Worst setup +84.5 ps (SS), worst hold +9.4 ps (FF).
- ``make sim-netlist``: 4 slice chains and 20 top chains shift clean on
  the final netlists; the memory test passes clean on both levels and
  reports a fault in each kind of macro; no control output is unknown
  after reset in the four-state runs; the bad cases (a broken chain, an
  unreported macro fault, an unknown control output on each level) fail.
- ``make flat-timing-bad`` and ``check-physical-bad`` fail as they
  should.

6 Not done
==========

No run compared the locked limits inside the clean run, as said above.
The top's input-port hold margin of +4.6 ps was not widened.

After R9 the slice bench gained a check of the cycle at which key_ready
rises after reset (interface specification, section 3.5). A run of the
bench, gatesim, coverage and mutants groups on the slice, with that bench
and R9's netlists, passed and caught 27 of 30 mutants (R9: 26, the reset
bypass now caught). The control mutants stay at the bar, 14 of 20 on each
level; the survivors are context wake terms, a context clock-gate enable
and a bank capture-mask constant.
