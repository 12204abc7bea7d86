.. ----------------------------------------------------------------------
.. r13_release.rst    Release 1.0, whole sign-off at the release bars
.. ----------------------------------------------------------------------

===================================================
R13 Release 1.0, whole sign-off at the release bars
===================================================

R13 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit 3a0a9f7, laid beside the project so that the locked limits were
compared, into an empty build folder, on six jobs. It took 179
minutes. It is the first whole run without --record since the review of
the landed design, so its record check compared every main figure with
runs/signoff.csv, and the first at the release bars.

Three changes came between R12 and this run. The top's constraints
exclude the assertion of core_rst_n through the slices' reset pins from
setup (c55f09b), which changed the top's synthesis input and so its
layout. The top's figures in runs/signoff.csv were renewed for that by a
sign-off run of the rebuilt top with --only and --record (3a0a9f7), all
but the power figure, which that run read without the slices' share. The
testbenches gained the checks of the design review, section 3.2. The
hand-off views gained a timing model per mode, and the comparison of the
top on the slice's views with flat timing now reads the hand-off
constraints on both sides, so ``make views-check`` joined the steps.

1 Verdicts
==========

Both levels passed every applicable check at the release bars::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oba_top: 31 passed; not applicable: frozen, antenna, rebuilt

Lock, goals (die area of each level within its locked range), planted
faults (one in the slice, five in the top) and the record passed on both
levels. The steps of ``make signoff`` and their times::

    slice-signoff         1359 s    check-physical-bad      14 s
    check-bumps            158 s    sim-sweep              133 s
    top-signoff           7223 s    sim-sweep-bad           29 s
    check-physical-slice   204 s    ir-maps                 25 s
    check-physical-top     870 s    ir-maps-bad              1 s
    flat-timing             74 s    views                  246 s
    flat-timing-bad          4 s    views-check            151 s
    sim-netlist             72 s    views-check-bad        145 s
    picture-block           36 s    picture-cells           41 s
    checks: 18 passed, 0 failed

2 Figures
=========

The table compares R12 with this run. Slack is the worst over the modes,
at SS for setup and FF for hold, from the sign-off command.

====================================  ============  ============  ============
Figure                                R12           R13           Target
====================================  ============  ============  ============
Slice setup slack, SS                 +55.8 ps      +55.8 ps      +25 ps
Slice hold slack, FF                  +16.6 ps      +16.6 ps      +10 ps
Slice static drop, VDD and VSS        0.31%, 0.36%  0.31%, 0.36%  1.0%
Slice cells, synthesis and placed     29,435,       29,435,       44,000
                                      35,920        35,920
Top setup slack, SS                   +68.7 ps      +51.8 ps      +25 ps
Top hold slack, FF                    +12.8 ps      +13.1 ps      +10 ps
Top clock skew (sign-off)             19.4 ps       18.8 ps       100 ps
Top static drop, VDD and VSS          0.92%, 0.64%  0.92%, 0.64%  1.4%
Block power, workload window          152.2 mW      152.1 mW      n/a
Top cells, synthesis and placed       29,495,       29,495,       32,000
                                      38,470        38,791
Top utilization                       54.0%         54.1%         54%
Top exceptions, endpoints touched     22, 36,421    24, 38,205    n/a
Top throughput (per 1,000 cycles)     651.5         651.5         500
Slice mutants, all and control        27, 14        29, 18        26, 14
Top mutants, all and control          27, 14        27, 16        26, 14
Flat setup slack, SS, every mode      +62.7 ps      +51.5 ps      +25 ps
Flat hold slack, FF, every mode       +12.8 ps      +13.1 ps      +10 ps
Skew across the block (own check)     59.0 ps       38.1 ps       100 ps
Skew within a slice (own check)       28.1 ps       28.1 ps       80 ps
Worst clock-path slew, SS             65.5 ps       64.8 ps       80 ps
SLVT, slice / top's own / block       0.8, 7.3,     0.8, 5.1,     32%
                                      2.2%          1.7%
Drop added, 1.25 x, VDD and VSS       1.54%, 1.26%  1.54%, 1.26%  3%
Reset sweep points failing            0 of 485      0 of 485      0
====================================  ============  ============  ============

The record check compared all 15 of the slice's recorded figures and 16
of the top's with runs/signoff.csv and found each within 2% (a slack
within 23 ps). The top's power was 152.11 mW against the recorded
152.21 mW, which R12 wrote, and every other figure equalled its record
in the digits the check prints. The flat
setup slack is the top's own worst path (u_ray_front), +51.5 ps, against
the top's sign-off figure of +51.8 ps.

The slice's layout equals R12's, since nothing that builds it changed,
and its figures are R12's to the last digit.

3 Views against flat timing
===========================

``make views`` wrote both levels' views from R13's files, a Liberty
model per mode and corner among them, and ``make views-check`` passed.
The top timed on the slice's views agreed with flat timing, both under the
top's hand-off constraints, within 0.5 ps on every group of the functional
and BIST modes at SS, TT and FF. In shift mode the paths out of the slices
read up to 9.1 ps (setup, SS) and 0.9 ps (hold) more pessimistic on the
views, and every other group agreed within 0.1 ps. The top's own LEF and
Liberty views linked and timed at all three corners.

Functional mode, worst slack of each group in ps (flat, views)::

    corner  into          out           own          in ports      out ports
    SS      198.6  198.6  196.7  196.2   51.5  51.5  108.9  108.9   85.4   85.4   setup
    SS      153.2  153.3  121.2  121.0   31.6  31.6   51.5   51.5  100.9  100.9   hold
    FF      633.8  633.8  629.9  629.8  561.4 561.4  414.7  414.7  345.1  345.1   setup
    FF       63.1   63.2   54.1   54.0   13.1  13.1   11.1   11.1   50.8   50.8   hold

4 Not done
==========

The top's IR at other bump phases was not run again on this layout; R11
ran it on R9's layout with the same grid and bump sites. The 1.25 times
figures of static drop are the simulated figures scaled, since the drop
of a resistive grid with fixed supply points is linear in the currents.
