.. ----------------------------------------------------------------------
.. r17_release_1_2.rst    Release 1.2, top laid out from mended RTL
.. ----------------------------------------------------------------------

==============================
R17 Release 1.2, both levels
==============================

R17 builds release 1.2: release 1.1's RTL, now in rtl/, with seven mends of
the top (release notes, section 6.1). The top was laid out from that RTL in
one run of the flow, and the slice from its unchanged RTL. Both levels were
built in the project's build folder, starting empty, and the steps of ``make
signoff`` were run there one by one, not as one ``make signoff`` from a clean
clone. The slice's sign-off ran at commit 8b65761, whose slice inputs equal
release 1.2's, and the top's at commit a25070c, with ``--release``.

1 Verdicts
==========

The sign-off command's verdicts::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL oba_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The slice passed every applicable check at the release bars. The top passed
30 of its 31 checks, the nine planted faults among them, and failed the
record check on one of its 18 figures::

    fail excepted_endpoints: 32359, recorded as 38205 (within 0.02)

The endpoints under timing exceptions fell by 15% because the core no
longer holds synchronizers of apb_presetn and trst_n, whose paths the
constraints bound as reset paths. The other 17 figures were within their
tolerances of the record, among them setup +52.6 ps (recorded +51.8),
hold +9.1 ps (+13.1), 29,736 synthesized cells (29,495), 292,200 um of
wire (286,698), 152.23 mW (152.21) and 650.2 keys per 1,000 cycles
(651.5). The record was renewed for the exceptions check alone (R17b,
section 6), as the command asks after a change that moves a figure.

The slice's rebuilt DEF and netlist are equal byte for byte to those of
R16 (the SHA-256 sums of its record). The top's layout is new. Its sums
are listed below::

    30ed51c88636b9a2b1105c7be5043eb91e2e0ce162a338ee0f50f717024b6ef8  build/slice/6_final.def
    89da320d7356e9194a546faceb2f77fdd2348704bf8ef0da7b722deff5170380  build/slice/6_final.v
    3dc183ef3462f10bc70c370b51ced244cedf83833030bb8dfeea8f1bc5170524  build/top/6_final.def
    8380ba78c96db3d762efa6020fd35ad98b2c2116a8f5478f61770526d8ce1fd2  build/top/6_final.v

A first run of the top's sign-off, at commit 7d4a947, was stopped after it
had failed the design check. The testbench then reached inside the design in 35 places
and had 19 runs where the sign-off command takes at most 12. The directed
runs of the mends were moved to tb/oba_top_directed.svh, which ``make
sim-directed`` compiles in, and the run above is the second.

2 Mends and their directed runs
===============================

Each directed run failed on the RTL before the mends (commit 0167d62) and
passed on the mended RTL, in the simulator (``make sim-directed``, log
lines below). The twelve runs of the sign-off bench pass on both.

================  ===================  ==============================
Run               Before the mends     Mended RTL
================  ===================  ==============================
frame_set         FAIL, 9 errors       PASS
apb_release       FAIL, 8 errors       PASS
bist_update       FAIL, 4 errors       PASS
clear_bist        FAIL, 2 errors       PASS
domain_reset      FAIL, 8 errors       PASS
toggle_reset      FAIL, 3 errors       PASS
bist_capture      FAIL, 2 errors       PASS
================  ===================  ==============================

Two of the mends changed on the way. A first version held depth_tready low
at a beat with depth_tuser through a path from depth_tuser to depth_tready,
which missed setup by 79 ps at placement against the port budgets (470 ps
in, 520 ps out). depth_tready now takes no input: after a frame's last row
has been taken at the port, the next beat waits for the bitmap of the new
frame's parity. A first APB version registered pready and the core-ready
gate, and the resets run of the bench failed on it (pready high at the
first edge of an APB reset, pslverr late at a core reset). The response
keeps the reset's immediate gating, and only single flops take the write's
completion.

3 Own checks
============

The steps of ``make signoff`` other than the two sign-off runs, with their
times::

    check-bumps               24 s    sim-sweep               296 s
    check-physical-slice     271 s    sim-sweep-bad            44 s
    check-physical-top      1183 s    sim-directed             46 s
    flat-timing              104 s    ir-maps                  33 s
    flat-timing-bad            6 s    ir-maps-bad               0 s
    sim-netlist               80 s    views                   379 s
    check-physical-bad        26 s    views-check             210 s
    picture-block             41 s    views-check-bad         194 s
    picture-cells             48 s
    checks: 16 passed, 1 failed (flat-timing)

They ran in four calls of scripts/run_checks.sh, partly beside the top's
sign-off; the table gives each step's last run. The steps named -bad
failed on their bad inputs as they should. Excerpts are in
excerpts/r17_own_checks.txt.

Every own check passed except flat timing. The top with its slices flat
reads hold +9.1 ps at FF in every mode, 0.9 ps short of the +10 ps hand-off
margin, on the scan-in hop from u_dispatch.hold_push_data[19] to
u_dispatch.p1_valid (QN to SI). The sign-off command's own timing of the
top reads the same path at +9.1 ps and passes it, since it judges slack
against zero. The flow's last report read +10.5 ps at FF, 1.4 ps above
sign-off, so its post-route ECO, which aims hold at +10 ps on the top,
stopped short. The miss stands as a listed item (section 7). The views of
both levels agree with flat timing within 0.4 ps in every mode and corner.

4 Figures
=========

The top's timing from the sign-off command, in ps:

======  ======  ==============  ==============
Mode    Corner  Setup           Hold
======  ======  ==============  ==============
func    SS      +52.6           +13.9
func    TT      +266.2          +12.5
func    FF      +358.1          +9.1
shift   SS      +828.1          +13.9
shift   TT      +932.7          +12.5
shift   FF      +989.4          +9.1
bist    SS      +52.6           +13.9
bist    TT      +266.2          +12.5
bist    FF      +358.1          +9.1
======  ======  ==============  ==============

The other figures of release 1.2 are listed below.

================================  ==================  =========================
Figure                            Release 1.2         From
================================  ==================  =========================
Flat setup SS, hold FF            +52.5, +9.1 ps      flat-timing
Skew, block and slice             52.3, 28.1 ps       check-physical-top
Clock-path slew, SS               70.1 ps             check-physical-top
SLVT, top's own cells and block   5.0%, 1.7%          check-physical-top
Placed standard cells, block      182,705             check-physical-top
Top's own cells                   39,009              check-physical-top
Scan chains 0 to 3 of the top     2,097, 2,101,       sim-netlist
                                  2,094 and 830
Power, workload window            152.23 mW           sign-off, power
Top drop, VDD and VSS             0.923%, 0.642%      ir-maps
Slice and top at 1.25 x           1.54%, 1.26%        ir-maps
Top throughput, keys              650.2 per 1,000     sign-off, bench
Mutants, all and control          29 of 30, 16 of 20  sign-off, mutants
Reset sweeps                      493 points, 0 fail  sim-sweep
================================  ==================  =========================

The mutant survivors are those of R14 and R16, two of them renumbered by
the draw (design review, section 3.2).

5 Time and memory
=================

The slice's build and sign-off took 33 minutes (20:20 to 20:53, with
``--release``). The top's layout took about 7 minutes and its sign-off 2
hours 50 minutes on twelve jobs (21:27 to 00:17), beside the own checks
and a CI run of the tree. Memory in use never exceeded 25 GB of the 47 GB
whenever ``free`` was read, and no swap was used. The disk kept 73 GB
free.

6 Record
========

R17b renewed the record: ``signoff run signoff/oba_top.toml --record
--only exceptions`` on the same layout wrote the exceptions check's three
figures to runs/signoff.csv (01:44)::

    PASS  exceptions   3 of 3 items passed, 4836 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: exceptions=24 excepted_endpoints=32359 max_delays_ns=56.157

Only excepted_endpoints changed. The top's sign-off at the release bars
has not been run again since.

7 Not run or open
=================

- Flat hold at FF is +9.1 ps, 0.9 ps short of the hand-off margin (section
  3). The top's post-route ECO needs a hold aim above +10 ps, as the
  slice's has, and a new run of the top.
- The drop at other bump phases was not run on R17's layout. Grid, bump
  sites and outline are those of release 1.1, whose phases passed (worst
  0.950% on VDD).
- Release 1.2 was not built by one ``make signoff`` from a clean clone. Its
  steps ran one by one in the project's build folder, and the slice's
  sign-off ran on the earlier commit named above.
- A beat with depth_tuser that cuts a frame short is taken without waiting
  for the bitmap; it then waits inside, as before, for its frame start.
- The ID register and IDCODE are release 1.1's.
