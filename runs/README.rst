.. ----------------------------------------------------------------------
.. README.rst    Table of runs
.. ----------------------------------------------------------------------

====
Runs
====

Each run that decided something is listed below, with the commit it ran on
and its main figures. Slack is the worst slack at the slow corner (SS,
0.63 V, 100 C) in functional mode, with 5% derates and the specified
uncertainty. A record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 10 8 8 8 8 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - 76fdb5e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,885 (slice cells)
     - r01_trial_synthesis.rst
   * - R2 slice
     - ca18e4d
     - placement
     - +56.6
     - 0
     - +5.2
     - n/a
     - n/a
     - 20,610 (die)
     - r02_placed_trial.rst
   * - R2 top
     - ca18e4d
     - placement
     - -31.5
     - -54.5
     - +55.6
     - n/a
     - n/a
     - 174,470 (die)
     - r02_placed_trial.rst
   * - R3 slice
     - not landed
     - GDS, whole sign-off
     - +26.2
     - 0
     - +12.2
     - 1 gcell
     - 0
     - 21,040 (die)
     - r03_slice_routed.rst
   * - R4 slice
     - ca18e4d
     - GDS, whole sign-off
     - +56.7
     - 0
     - +12.3
     - n/a
     - 0
     - 20,610 (die)
     - r04_slice_signoff.rst
   * - R5 slice
     - 6eeecfa, cf1ffa7
     - GDS, whole sign-off
     - +31.6
     - 0
     - +11.8
     - 0
     - 0
     - 22,557 (die)
     - r05_slice_signoff.rst
   * - R6 top
     - cf1ffa7
     - GDS
     - +108.4
     - 0
     - +14.0
     - 0
     - n/a
     - 190,344 (die)
     - r06_top_routed.rst
   * - R7 top
     - 346ac82
     - whole sign-off
     - -300.2
     - -28,680
     - +12.4
     - 0
     - 5,517
     - 190,795 (die)
     - r07_top_first_signoff.rst
   * - R8 both
     - cf1ffa7
     - whole sign-off, own checks
     - +116.6
     - 0
     - +13.6
     - 0
     - 0
     - 190,344 (die)
     - r08_signoff_both_levels.rst
   * - R9 slice
     - e460406
     - clean rebuild, whole sign-off
     - +48.6
     - 0
     - +11.3
     - 0
     - 0
     - 22,557 (die)
     - r09_clean_signoff.rst
   * - R9 top
     - e460406
     - clean rebuild, whole sign-off, own checks
     - +104.6
     - 0
     - +4.6
     - 0
     - 0
     - 190,344 (die)
     - r09_clean_signoff.rst
   * - R10a top
     - R9's databases
     - diagnosis of the port hold loss
     - n/a
     - n/a
     - +5.2
     - n/a
     - n/a
     - n/a
     - r10_hold_diagnosis.rst
   * - R10b slice
     - e0ff30d
     - GDS, sign-off slack, electrical, clocks, own checks
     - +32.3
     - 0
     - +16.0
     - 0
     - n/a
     - 22,557 (die)
     - r10_rebuild_eco.rst
   * - R10b top
     - e0ff30d
     - GDS, sign-off slack, electrical, clocks, own checks
     - +57.1
     - 0
     - +14.8
     - 0
     - n/a
     - 190,344 (die)
     - r10_rebuild_eco.rst
   * - R11 top
     - f7e8f81
     - IR only on R9's layout, bumps moved by half a pitch; views of R9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 190,344 (die)
     - r11_bump_phase.rst
   * - R12 slice
     - 79bf9fc
     - clean rebuild, whole sign-off, own checks
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r12_closure_signoff.rst
   * - R12 top
     - 79bf9fc
     - clean rebuild, whole sign-off, own checks
     - +68.7
     - 0
     - +12.8
     - 0
     - 0
     - 190,344 (die)
     - r12_closure_signoff.rst
   * - R13 slice
     - 3a0a9f7
     - release 1.0, clean rebuild, whole sign-off at the release bars, own
       checks
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r13_release.rst
   * - R13 top
     - 3a0a9f7
     - release 1.0, clean rebuild, whole sign-off at the release bars, own
       checks
     - +51.8
     - 0
     - +13.1
     - 0
     - 0
     - 190,344 (die)
     - r13_release.rst
   * - R14 slice
     - 2f0b13b
     - clean rebuild (equal to R13), whole sign-off at the release bars
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r14_release_1_1.rst
   * - R14b top 1.1
     - 2f0b13b
     - release 1.1 ECO on R14's rebuild of release 1.0, first whole
       sign-off (--record), own checks in R14
     - +46.9
     - 0
     - +12.7
     - 0
     - 0
     - 190,344 (die)
     - r14_release_1_1.rst
   * - R15 slice
     - f09a6c4
     - clean rebuild (equal to R14), whole run at the release bars; tops
       failed on a full disk
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r15_release_1_1.rst
   * - R15b top 1.1
     - f09a6c4
     - release 1.1 sign-off at the release bars on R15's files, stopped
       before its verdict (27 checks passed)
     - +46.9
     - 0
     - +12.7
     - 0
     - 0
     - 190,344 (die)
     - r15_release_1_1.rst
   * - R16 slice
     - c23fa7e
     - release 1.1 run: clean rebuild, whole sign-off at the release bars,
       own checks
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r16_release_1_1.rst
   * - R16 top 1.0
     - c23fa7e
     - release 1.1 run: release 1.0 top rebuilt and signed off at the
       release bars
     - +51.8
     - 0
     - +13.1
     - 0
     - 0
     - 190,344 (die)
     - r16_release_1_1.rst
   * - R16 top 1.1
     - c23fa7e
     - release 1.1: ECO rebuilt, signed off at the release bars, own checks
     - +46.9
     - 0
     - +12.7
     - 0
     - 0
     - 190,344 (die)
     - r16_release_1_1.rst
   * - R17 slice
     - 8b65761
     - release 1.2's slice: rebuilt equal to R16's, whole sign-off at the
       release bars
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r17_release_1_2.rst
   * - R17 top
     - a25070c
     - release 1.2's top laid out from RTL, whole sign-off at the release
       bars (record failed), own checks (flat hold missed)
     - +52.6
     - 0
     - +9.1
     - 0
     - 0
     - 190,344 (die)
     - r17_release_1_2.rst
   * - R18 slice
     - 4d10d48
     - release 1.2's slice: layout of R17, whole sign-off at the release
       bars
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r18_release_1_2.rst
   * - R18 top
     - 7e85ef3
     - release 1.2's top laid out with a hold aim of +15 ps, record renewed
       (R18a), signed off at the release bars, own checks
     - +52.5
     - 0
     - +17.1
     - 0
     - 0
     - 190,344 (die)
     - r18_release_1_2.rst
   * - R19 slice
     - 7e85ef3
     - release 1.2 run: clean rebuild (equal to R16's), whole sign-off at
       the release bars, own checks
     - +55.8
     - 0
     - +16.6
     - 0
     - 0
     - 22,557 (die)
     - r19_release_1_2.rst
   * - R19 top
     - 7e85ef3
     - release 1.2 run: clean rebuild (equal to R18's), whole sign-off at
       the release bars, own checks
     - +52.5
     - 0
     - +17.1
     - 0
     - 0
     - 190,344 (die)
     - r19_release_1_2.rst

The RTL was frozen at commit 3892887, with the slice's liveness fix
(6eeecfa) and the top's free-list timing fix as its last changes; R5 to
R9 ran on it. R9 is one ``make signoff`` from a clean checkout, and both
levels ended with SIGNOFF PASS. R10b rebuilt both levels with frozen
outlines, clock trees held to 80 ps of transition and a post-route ECO,
and ran only the slack, electrical and clocks checks of the sign-off
command. R12 is the whole ``make signoff`` from a clean checkout after the
fixes of the review of the landed design, with SIGNOFF PASS on both levels
and three own steps fixed and run again on its files. R13 is release 1.0:
one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, with
SIGNOFF PASS on both levels, the record compared and every step passing.
R14 and R15 are whole runs of release 1.1, the ECO of the release 1.0 top.
R14b wrote the release 1.1 top's record, and R15b judged it at the release
bars after R15's tops had failed on a full disk, but was stopped before
its verdict. R16 is release 1.1: one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout, with SIGNOFF PASS on the
slice and both tops and every step passing. R17 is release 1.2, the top
laid out from its mended RTL: SIGNOFF PASS on the slice, and on the top 30
of 31 checks with the record failed on a figure that the change moved, and
flat hold 0.9 ps short of its margin. R18 is release 1.2 with the
top laid out again with a higher hold aim in its post-route ECO: SIGNOFF
PASS at the release bars on both levels and every own step passing, with
the steps run one by one in the build folder. R19 is release 1.2's
release run: one ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout, with SIGNOFF PASS on both levels and every step passing, and
both layouts equal to R18's byte for byte.
Pictures of the layouts are in pictures/ and short report excerpts in
excerpts/. The routed pictures are the flow's own drawings, reduced by
``make pictures-routed`` (scripts/reduce_picture.py), and the picture of
the whole block is drawn from the merged GDS by ``make picture-block``.

The drop maps in pictures/ (``LEVEL_ir_RAIL.png``) are written by
``make ir-maps`` (scripts/ir_maps.py) from the voltage files of the sign-off
runs' ir check, so they hold the signed-off currents and bump sites. Those
now committed were made from R18's files, which R19 wrote again byte
for byte, and those of the release 1.1 top
in pictures/release_1_1/ from R14b's. The worst point of each map is
marked, and the script fails unless it equals the sign-off report's.
