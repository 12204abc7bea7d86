.. ----------------------------------------------------------------------
.. r19_release_1_2.rst    Release 1.2, the release run
.. ----------------------------------------------------------------------

============================
R19 Release 1.2, release run
============================

R19 is one ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=12
CORES=12`` from a clean clone of commit 7e85ef3, laid beside the project,
into an empty build folder, with nothing else started beside it. It took
223 minutes. It rebuilt the slice and the top, ran the sign-off command on both
at the release bars, and ran every own check. It is the release run of
release 1.2.

Two earlier attempts did not finish and decide nothing. The first, from a
clone outside the project's folder, was stopped after the slice's
sign-off, since the command found no lock there and read lock as not
applicable. The second, from a clone laid as this one, was stopped in its
own checks after both levels had passed; its layouts equalled those
below.

1 Verdicts
==========

The sign-off command's verdicts::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oba_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels passed every applicable check at the release bars: lock, the
planted faults and the record of runs/signoff.csv among them. The
top's record compared 18 figures and the slice's 17, each within its
tolerance and each equal to R18's: on the top setup +52.5 ps, hold
+17.1 ps, 5,775.5 um2 of cells, 292,813 um of wire, 29,736 synthesized
cells, 152.25 mW and 650.2 keys per 1,000 cycles; on the slice setup
+55.8 ps, hold +16.6 ps and 533.6 descents per 1,000 cycles. The top's
nine planted faults were each caught, and its mutants left the same five
survivors as R18's (design review, section 3.2).
Every check's line, from both reports, is in
excerpts/r19_signoff_verdicts.txt.

2 Layouts
=========

Both layouts equal R18's byte for byte, and the slice's equals R16's and
R17's. The SHA-256 sums are listed below::

    30ed51c88636b9a2b1105c7be5043eb91e2e0ce162a338ee0f50f717024b6ef8  build/slice/6_final.def
    89da320d7356e9194a546faceb2f77fdd2348704bf8ef0da7b722deff5170380  build/slice/6_final.v
    6d72fd3499f50b48b0881c1270185327e467b37ff3a3e5813a49c141abe1a01e  build/top/6_final.def
    8a170219afd560dd93038ba40ef5df52e34e3fe3593c5a9ebbaf7c4da6570212  build/top/6_final.v

The pictures that the run wrote (the whole block, the top's cells and
clock tree, and the four drop maps) are equal byte for byte to those
committed in runs/pictures from R18's files.

3 Own checks
============

The steps of ``make signoff`` and their times::

    packages                  8 s    sim-sweep               204 s
    slice-signoff          1201 s    sim-sweep-bad            30 s
    check-bumps             205 s    sim-directed             36 s
    top-signoff            9232 s    ir-maps                  33 s
    check-physical-slice    224 s    ir-maps-bad               1 s
    check-physical-top     1078 s    views                   302 s
    flat-timing              85 s    views-check             243 s
    flat-timing-bad           5 s    views-check-bad         255 s
    sim-netlist              73 s    picture-block            66 s
    check-physical-bad       19 s    picture-cells            54 s
    checks: 20 passed, 0 failed

slice-signoff and top-signoff include the layout of their level. Every
own check passed: the bump sites against the mesh, the floorplan, SLVT,
skew and clock-slew checks of both levels, flat timing of the top with
its slices in every mode at SS and FF, scan shift through every chain and
the memory test, with planted memory faults, on the final netlists, the
four-state runs, the reset sweeps (493 points, no failure), the seven
directed runs of the release 1.2 mends, the drop maps with both levels
added, the views and their check against flat timing, and the pictures.
The steps named -bad failed on their bad inputs as they should. Excerpts
are in excerpts/r19_own_checks.txt.

Flat timing reads setup +52.5 ps at SS and hold +16.7 ps at FF in every
mode, against the hand-off margins of +25 ps and +10 ps, as in R18. The
top timed on the slice's views agrees with flat timing within 0.5 ps in
the functional and BIST modes; paths out of the slices in shift mode read
up to 9.1 ps pessimistic on the views at SS, as in releases 1.0 and 1.1.

4 Figures
=========

The top's timing from the sign-off command, in ps, equal to R18's:

======  ======  ==============  ==============
Mode    Corner  Setup           Hold
======  ======  ==============  ==============
func    SS      +52.5           +42.6
func    TT      +266.1          +27.4
func    FF      +358.2          +17.1
shift   SS      +828.1          +42.6
shift   TT      +932.7          +27.4
shift   FF      +989.4          +17.1
bist    SS      +52.5           +42.6
bist    TT      +266.1          +27.4
bist    FF      +358.2          +17.1
======  ======  ==============  ==============

The worst hold path of the top at FF runs from u_ray_front.walk_dir[44]
to u_ray_front.sample_dir[40]. The other figures of release 1.2 are
listed below.

================================  ==================  =========================
Figure                            Release 1.2         From
================================  ==================  =========================
Flat setup SS, hold FF            +52.5, +16.7 ps     flat-timing
Skew, block and slice             52.3, 28.1 ps       check-physical-top
Clock-path slew, SS               70.1 ps             check-physical-top
SLVT, top's own cells and block   4.9%, 1.7%          check-physical-top
Placed standard cells, block      183,586             check-physical-top
Top's own cells                   39,890              check-physical-top
Scan chains 0 to 3 of the top     2,097, 2,101,       sim-netlist
                                  2,094 and 830
Power, workload window            152.25 mW           sign-off, power
Top drop, VDD and VSS             0.923%, 0.642%      ir-maps
Slice and top at 1.25 x           1.54%, 1.26%        ir-maps
Top throughput, keys              650.2 per 1,000     sign-off, bench
Mutants, all and control          29 of 30, 16 of 20  sign-off, mutants
Reset sweeps                      493 points, 0 fail  sim-sweep
================================  ==================  =========================

Every figure equals R18's.

5 Time and memory
=================

R19 took 223 minutes (14:54 to 18:37) on twelve threads and jobs: 20
minutes for the slice's layout and sign-off, 3 for the bump-site check,
154 for the top's layout and sign-off, and 45 for the own checks. That is
within the five hours asked for a whole run.

Memory and swap were sampled with ``free`` every 30 s through the whole
run (445 samples). Memory in use had a median of 15.8 GB of the
machine's 47 GB. Two samples in the top's sign-off, at 17:42, read 47.3
and 46.0 GB; swap then rose from none to 4.5 GB of the 16 GB and held
there to the end. The largest single process held 25.4 GB. The disk kept
44 GB free at the lowest, with the planted faults' copies of the project
on it.

6 Not run or open
=================

- The drop at the other bump phases (``make ir-phases``) is not a step of
  ``make signoff`` and was not run on R19's files. R18 ran it on the same
  top layout, byte for byte, and every phase passed (worst 0.950% on VDD,
  25 um in y).
- A beat with depth_tuser that cuts a frame short is taken without waiting
  for the bitmap; it then waits inside, as before, for its frame start.
- The directed runs read and force signals inside the design, so they run
  in the simulator outside the sign-off command's bench, and its mutants
  are not judged against them.
- The ID register and IDCODE are release 1.1's.
