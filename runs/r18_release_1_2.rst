.. ----------------------------------------------------------------------
.. r18_release_1_2.rst    Release 1.2, top laid out with a higher hold aim
.. ----------------------------------------------------------------------

================================
R18 Release 1.2, both levels
================================

R18 builds release 1.2 again after R17, whose top missed the +10 ps hold
margin at FF by 0.9 ps in flat timing. The only change to the layout is
the hold aim of the top's post-route ECO, raised from +10 ps to +15 ps
(flow/oba_top/backend.mk, commit 4d10d48). The top was laid out again
from its clock tree on, since the stage stamps include that file; the
slice was not laid out again. The steps of ``make signoff`` were run one
by one in the project's build folder, not as one ``make signoff`` from a
clean clone:

- the slice's sign-off at the release bars, at commit 4d10d48;
- the record of the top's placement and routing checks (R18a, section 6),
  at commit 4d10d48, committed as 7e85ef3;
- the top's sign-off at the release bars, at commit 7e85ef3;
- the own checks, at commits 4d10d48 (check-physical-slice, check-bumps)
  and 7e85ef3 (the others);
- the drop at other bump phases (section 7), at commit 0b17207.

1 Verdicts
==========

The sign-off command's verdicts::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oba_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels passed every applicable check at the release bars. On the
top these include the nine planted faults and the record, whose 18 figures
were each within their tolerance: setup +52.5 ps (recorded +51.8), hold
+17.1 ps (+13.1), 5,775.5 um2 of cells and 292,813 um of wire (both
renewed by R18a), 29,736 synthesized cells (29,495), 152.25 mW (152.21)
and 650.2 keys per 1,000 cycles (651.5). Excerpts of both runs are in
excerpts/r18_signoff_verdicts.txt.

The slice's DEF and netlist are equal byte for byte to those of R16 and
R17. The top's layout is new. The SHA-256 sums are listed below::

    30ed51c88636b9a2b1105c7be5043eb91e2e0ce162a338ee0f50f717024b6ef8  build/slice/6_final.def
    89da320d7356e9194a546faceb2f77fdd2348704bf8ef0da7b722deff5170380  build/slice/6_final.v
    6d72fd3499f50b48b0881c1270185327e467b37ff3a3e5813a49c141abe1a01e  build/top/6_final.def
    8a170219afd560dd93038ba40ef5df52e34e3fe3593c5a9ebbaf7c4da6570212  build/top/6_final.v

The top's DEF and netlist also equal those of a trial layout with the same
hold aim, made in a separate clone before the change was committed.

2 The top's post-route ECO
==========================

The ECO times the routed and filled top on extracted wires in every mode
and repairs it to its margins. With the hold aim at +15 ps it added 881
hold cells and rerouted 1,753 nets, with no router violation. Its own
timing, in ps (build/top/reports/5_4_eco.txt)::

    scene        setup_before  hold_before  setup_after   hold_after
    func_slow            45.6         17.7         45.6         42.9
    func_fast           357.2         10.5        357.2         17.7
    shift_fast          985.7         10.5        985.7         17.7
    bist_fast           357.2         10.5        357.2         17.7

The scan-in hop from u_dispatch.hold_push_data[19] to u_dispatch.p1_valid,
which R17 left at +9.1 ps, is no longer among the 15 worst hold paths at
FF in the sign-off command's report of the top.
The top's standard cells rose from 39,009 to 39,890.

3 Own checks
============

The steps of ``make signoff`` other than the two sign-off runs, with their
times::

    check-bumps               22 s    sim-sweep               210 s
    check-physical-slice     229 s    sim-sweep-bad            24 s
    check-physical-top      1066 s    sim-directed             30 s
    flat-timing               86 s    ir-maps                  34 s
    flat-timing-bad            6 s    ir-maps-bad               1 s
    sim-netlist               79 s    views                   371 s
    check-physical-bad        24 s    views-check             211 s
    picture-block             42 s    views-check-bad         187 s
    picture-cells             40 s    packages                  6 s
    checks: 18 passed, 0 failed

They ran in three calls of scripts/run_checks.sh: check-physical-slice
and check-bumps beside the top's record run, the next fourteen beside the
top's sign-off once its netlist and parasitics had been written, and the
drop maps after it. The steps named -bad failed on their bad inputs as
they should. Excerpts are in excerpts/r18_own_checks.txt.

Flat timing, the top with its four slices flat, reads setup +52.5 ps at
SS and hold +16.7 ps at FF in every mode, against the hand-off margins of
+25 ps and +10 ps. The worst hold path now lies inside each slice, from
u_pool.g_bank[0].u_bank.prior_claim to decide_stale, as in the slice's
own sign-off (+16.6 ps).
The top timed on the slice's views agrees with flat timing within 0.5 ps
in the functional and BIST modes; paths out of the slices in shift mode
read up to 9.1 ps pessimistic on the views at SS, as in releases 1.0 and
1.1.

4 Figures
=========

The top's timing from the sign-off command, in ps:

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
to u_ray_front.sample_dir[40], at +17.1 ps. Setup at SS is +52.5 ps,
against R17's +52.6 ps.

The other figures of release 1.2 are listed below.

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
Top drop, VDD and VSS             0.923%, 0.642%              ir-maps
Slice and top at 1.25 x           1.54%, 1.26%           ir-maps
Top throughput, keys              650.2 per 1,000     sign-off, bench
Mutants, all and control          29 of 30, 16 of 20               sign-off, mutants
Reset sweeps                      493 points, 0 fail  sim-sweep
================================  ==================  =========================

5 Time and memory
=================

The top's layout from its clock tree to GDS took 12 minutes on twelve
threads (02:05 to 02:17). The slice's sign-off took 23 minutes on four
jobs (02:20 to 02:43), beside the top's layout and record run. The top's
sign-off took 2 hours 29 minutes on twelve jobs (02:46 to 05:15), beside the own checks
and a CI run of the tree from a clean clone. Memory in use, read once a minute from 04:05 to the
run's end, was 25 to 29 GB of the machine's 47 GB but for one reading of
45 GB. The swap files held under 1 MB, and the disk kept 62 GB free.

6 Record
========

R18a renewed the record for the top's placement and routing checks:
``signoff run signoff/oba_top.toml --record --only placement,routing`` on
the new layout wrote their four figures to runs/signoff.csv (02:46)::

    PASS  placement    4 of 4 items passed, 333 s
    PASS  routing      6 of 6 items passed, 1686 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=1.9034e+05 core_area_um2=1.8637e+05 cell_area_um2=5775.5 wire_length_um=2.9281e+05

The 881 hold cells took the top's cell area from 5,673.6 to 5,775.5 um2
(1.8%) and its wire from 286,698 to 292,813 um (2.1%, past the record's
2%). The die and core areas are unchanged. The move of the wire was seen
before the release run: a count of the routed segments in the DEFs gave
sign-off's 292,201.6 um for R17's layout and 292,813.2 um for the trial
layout, which the new one equals.

7 Drop at other bump phases
===========================

``make -j2 ir-phases`` ran the sign-off command's drop check of the top
alone, once for each bump grid moved from the assumed sites, two phases at
a time on three jobs each, after the top's sign-off (05:41 to 06:43, about
42 minutes a phase). Excerpts are in excerpts/r18_ir_phases.txt.

================================  ==========  ==========  ==========
Bump grid                         VDD         VSS         Verdict
================================  ==========  ==========  ==========
As assumed (sign-off)             0.923%      0.642%      PASS
Moved 25 um in x                  0.809%      0.641%      PASS
Moved 25 um in y                  0.950%      0.624%      PASS
Moved 25 um in x and y            0.833%      0.639%      PASS
Moved 12.5 um in y                0.699%      0.807%      PASS
================================  ==========  ==========  ==========

Every phase stays within the top's 1.4%. The worst is VDD moved in y by
half a pitch, 0.950%, as for release 1.1 (0.950%); VSS moves by at most
0.006 points from release 1.1's figures.

The target's first summary, at commit 0b17207, failed after all four
phases had passed, since its last search for drop lines in a log found
none. The summary is now a step of its own, ``make ir-phases-summary``,
which reads each phase's report; it ran on the same files and passed, and
it fails when a phase has no verdict.

8 Not run or open
=================

- Release 1.2 was not built by one ``make signoff`` from a clean clone. Its
  steps ran one by one in the project's build folder, partly side by side,
  and the slice was not laid out again (its layout equals R16's).
- A beat with depth_tuser that cuts a frame short is taken without waiting
  for the bitmap; it then waits inside, as before, for its frame start.
- The ID register and IDCODE are release 1.1's.
