.. ----------------------------------------------------------------------
.. r10_rebuild_eco.rst    Rebuild with frozen outlines, new trees and ECO
.. ----------------------------------------------------------------------

=========================================================
R10b Rebuild with frozen outlines, new trees and the ECO
=========================================================

This run rebuilt both levels with the three fixes of the Design Review,
rows P1 to P3: the outlines as numbers in the settings, the 80 ps
clock-path limit with trees built to it, and the post-route ECO. It ran
``make slice-gds slice-views top-gds``, then the sign-off command with
``--only slack,electrical,clocks`` on the slice and then the top, and the
own checks ``check-physical-slice``, ``check-physical-top`` and
``flat-timing``. Synthesis gave the same slice netlist as R9.

1 Outlines
==========

Both levels now take their die and core from DIE_AREA and CORE_AREA. The
top's floorplan DEF equals R9's byte for byte. The slice's has the same
die, rows, tracks, pins, macros, taps and supply grid. It differs in the
threshold of 96 cells not yet placed, which the floorplan stage swaps
while reading the new clock-path limit. Both routed DEFs pass the
floorplan check against the settings' numbers.

2 Clock trees
=============

The trees now aim at 60 ps at the register pins and take only BUFx8 and
stronger buffers. In R9 the top's trunk held BUFx4 to BUFx6f buffers
on long wires. The worst pins were the inputs of the two trunk buffers
that one BUFx4 (clkbuf_3_1_0_core_clk) drove over such a wire. The
clock-tree check, run with the new limit on R9's top, fails there::

    SS func  FAULT: clock slew over its limit at 11 pin transitions, worst 105.7 ps (rise)
             at clkbuf_4_2_0_core_clk/A against 80.0 ps

The table gives the worst clock-path slew of each level over all modes,
from the clock-tree check.

============================  ==============  ==============  ==========
Level and corner              R9              R10b            Limit
============================  ==============  ==============  ==========
Slice, SS                     70.7 ps         59.9 ps         80 ps
Top with slices, SS           105.7 ps        60.5 ps         80 ps
============================  ==============  ==============  ==========

The stronger buffers made both trees later. At SS the slice's registers
are clocked 283 to 308 ps after its clock pin (R9: 253 to 274 ps), and
the block's registers 477 to 533 ps after the top's clock port (R9: 403
to 463 ps). Skew fell across the block from 60.5 ps to 55.9 ps and rose
in the slice from 21.6 ps to 25.5 ps, against 100 ps and 80 ps.

3 ECO
=====

Both ECOs repaired hold only, with hold buffers, since no scene was
under the setup margin. The figures below are the worst slack over the three
modes, which agree here, from each level's report 5_4_eco.txt
(excerpts/r10_eco_reports.txt).

=====================  ===============  ===============  ===============  ===============
Level                  Setup SS before  Setup SS after   Hold FF before   Hold FF after
=====================  ===============  ===============  ===============  ===============
Slice (aim +15 ps)     +30.0 ps         +30.0 ps         +11.9 ps         +16.3 ps
Top (aim +10 ps)       +49.8 ps         +49.8 ps         +9.0 ps          +15.1 ps
=====================  ===============  ===============  ===============  ===============

The slice's ECO added 957 cells and routed 1,908 nets again, the top's
189 cells and 378 nets. Neither left a router violation.

4 Sign-off figures
==================

The table compares R9 with this run. Both levels passed slack, electrical
and clocks::

    PASS  electrical   19 of 19 items passed, 2514 s
    PASS  slack        63 of 63 items passed, 2515 s
    PASS  clocks       33 of 33 items passed, 3444 s
    SIGNOFF PARTIAL oba_top (not signed off): 3 passed; not run: lock, design, ...

==================================  ===============  ===============  ============
Figure                              R9               R10b             Target
==================================  ===============  ===============  ============
Slice setup slack, SS               +48.6 ps         +32.3 ps         +25 ps
Slice hold slack, FF                +11.3 ps         +16.0 ps         +10 ps
Slice clock skew                    21.6 ps          25.5 ps          80 ps
Top setup slack, SS                 +104.6 ps        +57.1 ps         +25 ps
Top hold slack, FF                  +4.6 ps          +14.8 ps         +10 ps
Top clock skew                      37.4 ps          25.2 ps          100 ps
Top clock slew at TT                48.3 ps          39.9 ps          60 ps
Flat setup slack, SS (own check)    +84.5 ps         +56.6 ps         +25 ps
Flat hold slack, FF (own check)     +9.4 ps          +14.8 ps         +10 ps
Slice utilization                   51.7%            51.9%            52%
Top utilization                     54.0%            54.1%            54%
==================================  ===============  ===============  ============

The own checks passed on both levels (excerpts/r10_own_checks.txt). Flat
timing now reads +56.6 ps of setup at SS and +14.8 ps of hold at FF in
every mode, where R9 read +84.5 ps and +9.4 ps. Under the new margins R9's
own files fail flat timing on that hold::

    FLAT-TIMING MARGIN hold 9.4 ps under the margin of 10.0 ps

The bad case of ``make flat-timing-bad`` on this run's slice, with 12 ps
more hold uncertainty, fails the same way at +4.0 ps.

5 Not done
==========

The first build of this run left the four banks and the top's macros
PLACED instead of fixed, because the ECO released every locked cell after
legalization. The routed floorplan check failed on the banks, the ECO was
corrected to release only the cells it had locked, and both levels were
built again with the same figures.

The setup margin fell at both levels, in the slice from +48.6 ps to
+32.3 ps and in the top from +104.6 ps to +57.1 ps, because the new trees
are later. Both stay above +25 ps.

Only the slack, electrical and clocks checks of the sign-off command
ran. The netlist, equivalence, layout, IR and simulation checks, and the
own netlist simulations, were not run on the new layouts, so the ECO's
hold buffers are not yet proved against the RTL at sign-off.
