.. ----------------------------------------------------------------------
.. r16_release_1_1.rst    Release 1.1, the release run
.. ----------------------------------------------------------------------

============================
R16 Release 1.1, release run
============================

R16 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit c23fa7e, laid beside the project, into an empty build folder, with
nothing else started beside it. It took 268 minutes. It rebuilt the
slice, the release 1.0 top and the release 1.1 top, ran the sign-off
command on all three at the release bars, and ran every own check on both
tops. It is the release run of release 1.1.

The disk had 102 GB free at the start, and the machine (47 GB of memory)
had 16 GB of swap. The two tops' sign-offs side by side had reached 59 GB
of memory and swap together half an hour in, so a third swap file of 8 GB
was added an hour in, while they ran (section 5).

1 Verdicts
==========

The sign-off command's verdicts::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oba_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS oba_top_eco: 32 passed; not applicable: antenna, rebuilt

All three levels passed at the release bars. On each, lock, the planted
faults and the record check of runs/signoff.csv passed, with 17 recorded
figures of the slice and 18 of each top within their tolerances. The
release 1.0 top's five planted faults and the release 1.1 top's four were
each caught by the bench run named in the report. On the release 1.1 top,
frozen passed 7 of 7 items (ports, pins, pin order, outline, placement and
clock tree unchanged, and every listed exception matched a change), and
goals 7 of 7:

==================  ========  ======================================
Figure              R16       Goal
==================  ========  ======================================
cells_moved         0         0
cells_added         385       at most 450
cells_removed       136       at most 150
nets_rerouted       988       at most 1,200
keys per kcycle     651.5     at least 500
die area, um2       190,344   190,344, as release 1.0
==================  ========  ======================================

Every check's line, from the three reports, is in
excerpts/r16_signoff_verdicts.txt.

2 Layouts
=========

The ECO stage's report (build/eco_top/reports/5_3_functional_eco.txt)
gives the figures of R14's record: 385 cells added, 41 of them registers,
136 removed, no start cell moved or resized, 748 nets rerouted by the
stage (988 by the sign-off command's count, which also takes the nets
whose wires the router moved), no router violation, and function-mode
setup of -144.3 ps before the repair of the new cells and +41.1 ps after
it. Every figure of both tops that the record check compares was within
its tolerance of R13's and R14b's records. The SHA-256 sums of the rebuilt files are listed below,
so that a later run can be compared with this one byte for byte; R16 had
no earlier file to compare with, since R15's build folder had been removed
for disk space::

    30ed51c88636b9a2b1105c7be5043eb91e2e0ce162a338ee0f50f717024b6ef8  build/slice/6_final.def
    89da320d7356e9194a546faceb2f77fdd2348704bf8ef0da7b722deff5170380  build/slice/6_final.v
    774c6b842ef2e924538a7b3c1722f240e8e5f52b8459557db504418ae6a55d1d  build/top/6_final.def
    1fd73489938200da0b0a4d420ae7740e3803597627bb4c86e494af8ca99784e0  build/top/6_final.v
    213f73c211cdbb7d7c97417902f882f2b55ae13dee94bd1677d21781ed80ac9c  build/eco_top/6_final.def
    8c4e9d5ae1961e4e600a5bf6e22358b18d13936d58f2e864aea14ab1c7bca20b  build/eco_top/6_final.v

3 Own checks
============

The steps of ``make signoff`` and their times::

    packages                  7 s    sim-sweep               147 s
    slice-signoff          1701 s    sim-sweep-bad            40 s
    check-bumps             177 s    ir-maps                  27 s
    top-signoffs           9993 s    ir-maps-eco              30 s
    check-eco-frozen         13 s    ir-maps-bad               0 s
    check-physical-slice    245 s    views                   295 s
    check-physical-top     1061 s    views-check             186 s
    check-physical-eco     1071 s    views-eco               291 s
    flat-timing              90 s    views-check-eco         180 s
    flat-timing-eco          87 s    views-check-bad         166 s
    flat-timing-bad           5 s    picture-block            43 s
    sim-netlist              85 s    picture-cells            44 s
    sim-netlist-eco          62 s    picture-eco               4 s
    check-physical-bad       18 s
    checks: 27 passed, 0 failed

Every own check passed on both tops: the bump sites against the mesh,
the frozen exception table written again from the ECO's report and found
equal to signoff/oba_top_eco_frozen.toml, the floorplan, SLVT, skew and
clock-slew checks, flat timing of each top with its slices in every mode at
SS and FF, scan shift through every chain and the memory test, with
planted memory faults, on the final netlists, the four-state run of
the release 1.1 RTL, the reset sweeps, the drop maps with both levels
added, the views of both releases and their check against flat timing, and
the pictures. The steps named -bad failed on their bad inputs as they
should. The views of the release 1.1 top agreed with flat timing within
0.4 ps in the functional and BIST modes, and shift-mode paths out of the
slices read 9.1 ps pessimistic on the views, as in R14 and R15. The
pictures the run wrote are equal byte for byte to the committed ones; the
slice's drop maps that it also wrote under pictures/release_1_1 equal
those of release 1.0 in pictures/ and are not committed twice. Excerpts are in
excerpts/r16_own_checks.txt.

4 Figures
=========

The timing of both tops from the sign-off command in R16, in ps:

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
======  ======  ==============  ==============  ==============  ==============
func    SS      +51.8           +46.9           +31.7           +30.2
func    TT      +273.9          +260.1          +22.7           +21.8
func    FF      +357.2          +346.5          +13.1           +12.7
shift   SS      +796.7          +715.0          +31.7           +30.2
shift   TT      +917.6          +856.9          +22.7           +21.8
shift   FF      +984.7          +933.6          +13.1           +12.7
bist    SS      +51.8           +46.9           +31.7           +30.2
bist    TT      +273.9          +260.1          +22.7           +21.8
bist    FF      +357.2          +346.5          +13.1           +12.7
======  ======  ==============  ==============  ==============  ==============

Flat timing of each top with its four slices, from the own checks, reads
the worst setup at SS at +51.5 ps on release 1.0 and +32.0 ps on release
1.1, and the worst hold at FF at +13.1 and +12.7 ps, in every mode above
the hand-off margins of +25 ps and +10 ps. The other figures of the
release 1.1 top are listed below; each equals R15's.

================================  ==================  =========================
Figure                            Release 1.1         From
================================  ==================  =========================
Skew, block and slice             38.1, 28.1 ps       check-physical-eco
Clock-path slew, SS               66.0 ps             check-physical-eco
SLVT, top's own cells and block   5.0%, 1.7%          check-physical-eco
Placed standard cells, block      182,736             check-physical-eco
Scan chains 0 and 3               2,115 and 822       sim-netlist-eco
Power, workload window            152.17 mW           sign-off, power
Top drop, VDD and VSS             0.923%, 0.642%      sign-off, ir
Slice and top at 1.25 x           1.54%, 1.26%        ir-maps-eco
Mutants, all and control          29 of 30, 16 of 20  sign-off, mutants
================================  ==================  =========================

5 Time and memory
=================

R16 took 268 minutes: 28 for the slice's build and sign-off, 3 for the
top's build and the bump-site check, 167 for the ECO's build and the two
tops' sign-offs side by side with seven jobs each, and 70 for the own
checks (section 3). That is within the five hours asked for a whole
run. The pair took 15 minutes longer than in R15, with swap in use for
most of it.

Memory and swap were sampled with ``free`` every 30 s through the whole
run. They reached 59 GB together (47 GB of memory and 12 GB of swap)
33 minutes into the pair and 65 GB (48 GB and 17 GB) two and a half hours
in; the samples do not say which checks held it. The second peak is more
than the 63 GB that the memory and the 16 GB of swap the run started with
hold together; the third swap file, added after the first peak, kept the
kernel from stopping a run. A machine of 47 GB therefore needs about 24 GB of swap for the pair
(README, section 2), or ``TOP_PAIR_JOBS=1``. Free disk fell from 102 GB to
49 GB at the lowest, with the 24 GB of swap files on the same disk; the
planted faults' copies of the project fit.

6 Not run or open
=================

- The drop at the other bump phases was not run on R16's files. The
  figures of the release 1.1 integration notes (section 5.3) come from
  R14's layout, which R15 rebuilt byte for byte; R16's layout matched
  every recorded figure but was not compared with R15's byte for byte,
  since R15's build folder was gone. The sums in section 2 allow that
  comparison for the next run.
- The run needed more swap than the README then named: a third swap file
  was added while the two tops ran. The README and mk/eco.mk now give
  24 GB.
- The limits of release 1.0 (release notes, section 4) hold for release
  1.1, and the three registers whose function did not change but which the
  ECO copied with new cones stay as R14 recorded them.
