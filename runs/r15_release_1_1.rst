.. ----------------------------------------------------------------------
.. r15_release_1_1.rst    Release 1.1, whole run at the release bars
.. ----------------------------------------------------------------------

==============================================
R15 Release 1.1, whole run at the release bars
==============================================

R15 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit f09a6c4, laid beside the project, into an empty build folder, with
nothing else started beside it until the two top sign-offs had begun. It
took 258 minutes. It rebuilt the slice, the release 1.0 top and the
release 1.1 top, ran the sign-off command on all three at the release
bars, and ran every own check on both tops. R15b is the release 1.1 top's
sign-off at the release bars run again on R15's files after R15 had
ended, because R15's run of it failed on a full disk.

1 Layouts
=========

The rebuilt DEFs of the slice, the release 1.0 top and the release 1.1
top, and the release 1.1 netlist, are byte for byte those of R14 (``cmp``
on build/slice/6_final.def, build/top/6_final.def,
build/eco_top/6_final.def and build/eco_top/6_final.v); the slice and
release 1.0 DEFs are also R13's. R15 therefore judges the same layouts as
R13, R14 and R14b.

2 Verdicts
==========

The sign-off command's verdicts in R15 and R15b::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL oba_top (not signed off): 29 passed; failed: drc, faults; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL oba_top_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

The slice passed at the release bars with its record compared, as in R13
and R14.

Both tops failed for want of disk space, not on a figure. Two tops' runs
side by side held more memory than the machine's 47 GB (section 4), so a
24 GB swap file was added on the build disk a quarter of an hour after they
had started.
The sign-off command copies the project for each planted fault, and with
the swap file beside the build folder the disk filled up (3.5 GB were
left when it was seen). Each fault's run then stopped with "No space left
on device" and wrote no report, so the faults check of both tops ended in
an error, and one of the release 1.0 top's 385 DRC windows (window 337)
wrote an empty report, so its drc check ended in an error too. Every other
check passed on both tops at the release bars, the record check among
them (18 of 18 figures on each top), and goals (7 of 7 on the release 1.1
top: the frozen figures and the die area) and frozen (7 of 7). The swap
file was removed once the pair had ended.

R15b (``make eco-signoff ECO_SIGNOFF_ARGS=--release FLOW_THREADS=10
ECO_SIGNOFF=build/eco_top_signoff_release`` in R15's clone, started at once
after R15's tops had ended, beside the last own checks of R15 and a
bump-phase drop run) had not finished when this record was written. The
checks it had passed by then, at the release bars: lock, size, structure,
equiv, design, bench, rtl, coverage, placement, gatesim, frozen, mutants,
power, drc, crossings, lvs, parasitics, electrical, slack, corners, grid,
ir. Still running or waiting: macros, clocks, constrained, exceptions, sdc,
routing, levels, goals, faults, record.
It was stopped later, before its verdict, with macros, clocks,
constrained, exceptions and sdc passed as well (27 checks) and routing,
levels, goals, faults and record not finished. R16 (r16_release_1_1.rst)
then judged the release 1.1 top in a whole release run.

The release 1.0 top's planted faults were run again alone on R15's files
(``signoff run signoff/oba_top.toml --only faults -j 3`` into a folder of
their own, 15 minutes; the sign-off command allows --only only without
--release), and all five were caught::

    PASS  faults       5 of 5 items passed, 869 s

Its DRC was not run again, since the check takes about two and a half
hours at the top. In R15 it passed in 384 of 385 windows, the 29 other
checks passed, and its layout is R13's, which passed at the release bars
with the same configuration.

3 Own checks
============

The steps of ``make signoff`` and their times::

    packages                 6 s    sim-netlist-eco         74 s
    slice-signoff         1719 s    check-physical-bad      16 s
    check-bumps            181 s    sim-sweep              158 s
    top-signoffs          9140 s    sim-sweep-bad           46 s
    check-eco-frozen        11 s    ir-maps                 32 s
    check-physical-slice   255 s    ir-maps-eco             30 s
    check-physical-top    1093 s    ir-maps-bad              0 s
    check-physical-eco    1183 s    views                  303 s
    flat-timing             84 s    views-check            183 s
    flat-timing-eco         91 s    views-eco              328 s
    flat-timing-bad          6 s    views-check-eco        202 s
    sim-netlist             96 s    views-check-bad        171 s
    picture-block           42 s    picture-cells           44 s
    picture-eco              3 s
    checks: 26 passed, 1 failed (top-signoffs)

Every own check passed on both tops: the bump sites against the mesh,
the frozen exception table written again from the ECO's report and found
equal to signoff/oba_top_eco_frozen.toml, the floorplan, SLVT, skew and
clock-slew checks, flat timing of each top with its slices, scan shift
through every chain and the memory test on both final netlists, the reset
sweeps, the drop maps with both levels added, the views and their check
against flat timing, and the pictures. The steps named -bad failed on
their bad inputs as they should. Excerpts are in
excerpts/r15_own_checks.txt and excerpts/r15_signoff_verdicts.txt.

4 Time and memory
=================

R15 took 258 minutes, of which 152 went to the two tops' sign-offs side
by side with seven jobs each. That is within the five hours asked for a
whole run, against about six with the two one after the other.

The pair held more memory than R14 had shown. Seen with ``ps`` and
``free``: the release 1.1 top's sign-off command held 18.8 GB, the
release 1.0 top's up to 12.4 GB, and each had timing sessions of 3 to 8
GB beside it; at the peak 38 GB of memory and 6 GB of swap were in use,
and 10 GB of swap later. Without swap the kernel would have stopped one
of them, as it stopped a drop run that had been started beside them
(section 5). On a machine of 47 GB the pair therefore needs about 16 GB
of swap, on a disk that keeps room for the faults' copies beside the
build folder (R15's build grew to 33 GB), or ``TOP_PAIR_JOBS=1``.

5 Drop at other bump phases
===========================

The release 1.1 top's drop at half a pitch in x and in y alone, which R14
had left unfinished, was run in R14's clone on R14's layout (equal byte
for byte to R15's) with ``make ir-phases-eco`` and its ECO_PHASES set to
one phase at a time, beside R15's slice and top runs. With R14's figures
for the other phases:

================================  ==========  ==========  ==================
Bump grid                         VDD         VSS         Run
================================  ==========  ==========  ==================
As assumed                        0.923%      0.642%      R14b
Moved 25 um in x                  0.809%      0.636%      R15 period, 45 min
Moved 25 um in y                  0.950%      0.618%      R15 period
Moved 25 um in x and y            0.833%      0.636%      R14
Moved 12.5 um in y                0.699%      0.807%      R14
================================  ==========  ==========  ==================

The figures are the largest drop in each rail's voltage file, as a share
of 0.7 V. The first run of VSS at 25 um in y was stopped by the kernel
for memory while the two top sign-offs ran (its processes had been marked
to go first), and a second run of the whole phase after R15's own checks
gave both rails (VSS 0.618%). Every phase stays within the top's 1.4%. The
worst is VDD moved in y by half a pitch, 0.950%, as on release 1.0 (R11,
0.947%): the ECO leaves the grid and the bumps as they were, and the
quarter pitch in y, which R14 ran as the likely worst, loads VSS most
(0.807%) but not VDD.

6 Not run or open
=================

- Release 1.1 has no single ``make signoff SIGNOFF_ARGS=--release`` with
  SIGNOFF PASS on all three levels: R15's two tops failed on disk space,
  and R15b, which judged the release 1.1 top alone after it, was stopped
  before its verdict. R16 is that run.
- The release 1.0 top's DRC was not run again on R15's files after
  window 337 wrote no report; R13 passed it on the same layout.
