.. ----------------------------------------------------------------------
.. release_notes.rst    Contents and limits of each release
.. ----------------------------------------------------------------------

=========================
Gujrato-OBA Release Notes
=========================

1 Release 1.0
=============

Release 1.0 is commit 3a0a9f7 of this repository. It holds the RTL of both
levels and their testbenches, the reference model, the constraints of the
three modes, the synthesis, scan, floorplan, power-grid, placement, clock-tree,
routing and ECO scripts, the sign-off configurations and the documents. The
hand-off views are built from it by make and are not committed (integration
notes, section 8).

It was made by one ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout laid beside the project, into an empty build folder, on six jobs
(run R13, runs/r13_release.rst). The run took 179 minutes and ended
as follows::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oba_top: 31 passed; not applicable: frozen, antenna, rebuilt
    checks: 18 passed, 0 failed

The release bars leave nothing open: no item of either level stands in a
pending list, and lock, goals, planted faults and the record of
runs/signoff.csv passed on both levels. All 18 steps of ``make signoff``
passed, the views, their check against flat timing, the drop maps and the
pictures among them.

2 Contents
==========

The items delivered with the release are listed below.

==============================  ==============================================
Item                            Where
==============================  ==============================================
RTL, one module per file        rtl/common, rtl/slice, rtl/top
Testbenches and their cases     tb/, tests/cases
Reference model                 model/
Constraints by mode             constraints/
Flow settings and scripts       flow/, scripts/, tools/
Sign-off configurations         signoff/
Specification and notes         doc/
Run records and pictures        runs/
Hand-off views                  ``make views``, into build/views
Drop maps                       ``make ir-maps``, into runs/pictures
==============================  ==============================================

3 Figures
=========

The main figures of R13 are listed below against the specification's
targets. Slack is the worst over the three modes, at SS for setup and at FF
for hold, after the specified uncertainty.

================================  ========================  ======================
Figure                            Target                    R13
================================  ========================  ======================
Slice setup, SS                   +25 ps margin             +55.8 ps
Slice hold, FF                    +10 ps margin             +16.6 ps
Top setup, SS                     +25 ps margin             +51.8 ps
Top hold, FF                      +10 ps margin             +13.1 ps
Flat setup, SS, every mode        +25 ps margin             +51.5 ps
Flat hold, FF, every mode         +10 ps margin             +13.1 ps
Skew, slice and block             80 ps, 100 ps             28.1 ps, 38.1 ps
Clock-path slew, SS               80 ps                     64.8 ps
SLVT share of the block           32%                       1.7%
Drop, slice and top, 1.25 x       3% per rail               1.54% VDD, 1.26% VSS
Utilization, slice and top        52%, 54%                  52.0%, 54.1%
Placed standard cells             about 104,000             182,487
Top throughput                    500 per 1,000 cycles      651.5
Block power, workload window      n/a                       152.1 mW
Mutants, control, slice and top   14 of 20                  18, 16
================================  ========================  ======================

The README gives every target of the statement of work with its figure.
The views of both levels, built by the release run, were timed against
flat timing and agreed within 0.5 ps in the functional and BIST modes and
within 9.1 ps, on the pessimistic side, in shift mode (integration notes,
section 8.2).

4 Known limits and open items
=============================

The limits below hold for release 1.0 and every view built from it.

- The SRAM macros are the kit's abstract models. Their Liberty files are
  typical-only and stand in at SS and FF with a 10% derate, and their power
  is the specification's estimate, so timing through them, power and drop
  are estimates. They ship no GDS, so DRC and LVS see the banks and the
  top's memories as black boxes, and the merged GDS needs the real macros
  before tape-out.
- The drops at 1.25 times the virus power are the simulated drops scaled.
  Static drop at fixed supply points is linear in the currents, so the
  scaling is exact for the assumed bumps.
- The top's drop at other bump phases (half a pitch in x, in y and in
  both) comes from R11, on R9's layout, whose grid and bump sites equal
  those of this release. The quarter-pitch phase in y, which loads a rail
  most, was not run (integration notes, section 5.3).
- Ten mutants survive the testbenches, above both bars on each level. Each
  is listed with its reason in the design review, section 3.2. Two of the
  top's catches depend on the random frames of one run.
- The top's testbench runs take about 40 s together, the sign-off
  command's guide for its runs, and sign-off notes when they are over it.
- The planted short-frame fault of the top is caught by a design
  assertion in the testbench run, not by a check of the testbench.

No item is open at the release bars.

5 Release 1.1
=============

5.1 Change
----------

Release 1.1 is the top of release 1.0 with one functional change, and the
slice of release 1.0 unchanged. The new read-only register MIN_FREE_IDS
(0x038) holds the lowest value of FREE_IDS since it was last re-armed, at
the end of every initialization or by a STATUS_CLEAR write with bit 10
set, so software can schedule evictions before the free list runs dry. The
ID register reads 0x0BA1_0101 and the IDCODE is 32'h20BA1001. The interface
specification, sections 8.2, 8.4, 10.1 and 11, gives the register, its
re-arm in every cycle case and the identifiers.

5.2 How it is made
------------------

At commit c23fa7e the RTL, testbenches and scripts of release 1.0 stay as
they were, so ``make`` there builds release 1.0 and then release 1.1. The
change is eco/release_1_1.patch,
which carries the RTL, the top testbench, the four-state testbench, the
reference model and its cases. make applies it to a copy of the sources in
build/eco/tree and synthesizes the copy with the top's synthesis settings.

The ECO itself is a stage on the routed release 1.0 top database
(flow/eco/functional_eco.tcl). scripts/eco_compare.py compares the two
synthesized netlists. Each register input, macro input and output port is
an endpoint, and an endpoint is changed when its cone computes another
function, judged by 2^18 random settings of the cone's sources together
with the set of sources it reads. The cones of the changed and new
registers are copied from the new netlist down to nets that the routed
database already carries with the same function. The stage then removes
the gates that only old cones used, places each new cell at the mean of
its neighbours with every start cell locked, clocks each new register from
the leaf of its domain's tree that clocks the nearest existing register,
and stitches the new registers into a chain of their domain after the
nearest chain flop, in the order of a nearest-neighbour walk. The changed
nets are routed again, the new paths are repaired in function mode with
only new cells sized or moved, and the post-route ECO of release 1.0, the
fill, the final report and the stream merge follow. signoff/oba_top_eco.toml
judges the result, with the layout frozen to the release 1.0 database
except for the listed removed gates and new registers
(signoff/oba_top_eco_frozen.toml, written from the ECO's report).

5.3 Runs
--------

Release 1.1 is commit c23fa7e. Run R16, its release run, was one ``make
signoff SIGNOFF_ARGS=--release`` from a clean clone of that commit
(runs/r16_release_1_1.rst), 268 minutes. It rebuilt the slice, the
release 1.0 top and the release 1.1 top, ran the sign-off command on all
three at the release bars, and passed all 27 steps, every own check on both
tops among them: floorplan, SLVT, skew and clock slew, flat timing, scan
shift, the memory test and the four-state run on the release 1.1 netlist,
the drop maps, the views and their check against flat timing, and the
pictures. The sign-off command's verdicts::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oba_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS oba_top_eco: 32 passed; not applicable: antenna, rebuilt

Lock, goals, planted faults and the record passed on all three, and frozen
on the release 1.1 top. The record check found all 18 recorded figures of
the release 1.1 top within their tolerances of R14b's record. R15, the run
of f09a6c4 before it, had failed on both tops for want of disk space
(runs/r15_release_1_1.rst).

The main figures of release 1.1 are listed below (R16's sign-off of the
release 1.1 top and its own checks).

================================  ========================  ======================
Figure                            Target                    Release 1.1
================================  ========================  ======================
Top setup, SS                     +25 ps margin             +46.9 ps
Top hold, FF                      +10 ps margin             +12.7 ps
Flat setup, SS, every mode        +25 ps margin             +32.0 ps
Flat hold, FF, every mode         +10 ps margin             +12.7 ps
Skew, slice and block             80 ps, 100 ps             28.1 ps, 38.1 ps
Clock-path slew, SS               80 ps                     66.0 ps
SLVT share of the block           32%                       1.7%
Drop, slice and top, 1.25 x       3% per rail               1.54% VDD, 1.26% VSS
Top drop, other bump phases       1.4% per rail             0.95% VDD, 0.81% VSS
Placed standard cells             about 104,000             182,736
Top throughput                    500 per 1,000 cycles      651.5
Block power, workload window      n/a                       152.2 mW
ECO: cells added, removed, moved  bounded by the patch      385, 136, 0
Mutants, all and control          26 of 30, 14 of 20        29, 16
================================  ========================  ======================

5.4 Open items
--------------

- Three registers whose function did not change were copied with new
  cones, because their synthesized cones read another set of sources
  (runs/r14_release_1_1.rst, section 1).
- The limits of release 1.0 (section 4) hold for release 1.1 too.

6 Release 1.2
=============

6.1 Change
----------

Release 1.2 is release 1.1 with seven mends of the top's own logic, each
with a directed run of the top testbench that fails on the RTL before the
mend and passes on the mended RTL (``make sim-directed``). The slice is
unchanged, and the identifiers are release 1.1's.

=================  ==========================================================
Run                Rule now held
=================  ==========================================================
frame_set          A frame uses the set pending in the cycle in which its
                   first beat is taken. After a frame's last row that beat
                   waits for the bitmap of its parity, and a commit that
                   arrives while the frame waits to start on the pending set
                   is taken once it has started (interface specification,
                   sections 5.2 and 9).
apb_release        After an APB reset alone, core registers wait until two
                   status snapshots have arrived and then answer without
                   apb_pslverr; core_ready, the request toggles, the held
                   words and their acknowledges are kept (sections 8.1 and
                   12).
bist_update        Update-IR and Update-DR latch on the falling edge of TCK,
                   so a BIST start stands against a later trst_n and with TCK
                   stopped low (section 11).
clear_bist         A map clear that waits behind a BIST run keeps the depth
                   input stopped until its own initialization has ended
                   (section 5.2).
domain_reset       No reset of the APB domain or of the TAP enters the core,
                   so a request meets such a reset only whole (specification,
                   section 11.3).
toggle_reset       The request toggles and the BIST start toggle are cleared
                   only with the core reset, while the core end follows them,
                   so no reset of a sending domain creates an event
                   (specification, section 11.1).
bist_capture       BIST_STATUS passes on a sample only when two samples in a
                   row agree, so every capture reads a state that the core
                   has held (interface specification, section 11).
=================  ==========================================================

6.2 How it is made
------------------

rtl/, tb/, model/ and tests/ hold release 1.1 with the mends, and the top
is laid out from that RTL in one run of the flow, as release 1.0 was. The
slice is rebuilt from its unchanged RTL and scripts. The functional ECO of
release 1.1 (eco/release_1_1.patch, mk/eco.mk, tools/eco.mk, flow/eco,
flow/oba_top_eco, designs/oba_top_eco.json and signoff/oba_top_eco*.toml)
stays in the tree outside the build and CI; it runs at commit c23fa7e.

6.3 Runs
--------

Release 1.2 is commit 7e85ef3. Run R19, its release run, was one ``make
signoff SIGNOFF_ARGS=--release`` from a clean clone of that commit into an
empty build folder (runs/r19_release_1_2.rst), 223 minutes; later
commits change only documents and run records. It rebuilt the slice and
the top, ran the sign-off command on both at the release bars, and passed
all 20 steps, every own check among them. The sign-off command's
verdicts::

    SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS oba_top: 31 passed; not applicable: frozen, antenna, rebuilt

The slice's layout equals release 1.1's byte for byte. The top's
post-route ECO aims hold at +15 ps and adds 881 hold cells, and the worst
hold path at FF lies inside the slices in flat timing. The record holds
the figures that release 1.2 moved, each renewed in a run of its own: the
endpoints under timing exceptions (R17b), fewer since the core holds no
synchronizers of the APB and TAP resets, and the top's cell area and wire
length (R18a), which the hold cells raised. With the bump grid moved by
half a pitch in x, in y and in both, and by a quarter pitch in y (``make
ir-phases``, run R18 on the layout that R19 rebuilt byte for byte), the
top's drop stays within its 1.4%, the worst being VDD moved 25 um in y,
0.950%.

The main figures of R19 are listed below.

================================  ========================  ======================
Figure                            Target                    R19
================================  ========================  ======================
Top setup, SS                     +25 ps margin             +52.5 ps
Top hold, FF                      +10 ps margin             +17.1 ps
Flat setup, SS, every mode        +25 ps margin             +52.5 ps
Flat hold, FF, every mode         +10 ps margin             +16.7 ps
Skew, slice and block             80 ps, 100 ps             28.1 ps, 52.3 ps
Clock-path slew, SS               80 ps                     70.1 ps
SLVT share of the block           32%                       1.7%
Drop, slice and top, 1.25 x       3% per rail               1.54% VDD, 1.26% VSS
Placed standard cells             about 104,000             183,586
Top throughput                    500 per 1,000 cycles      650.2
Block power, workload window      n/a                       152.2 mW
Mutants, all and control          26 of 30, 14 of 20        29, 16
================================  ========================  ======================

6.4 Open items
--------------

- A beat with depth_tuser that cuts a frame short is taken at once and
  waits inside for its frame start, as before; only a first beat that
  follows a frame's last row waits at the port.
- The directed runs read and force signals inside the design, so they run
  in the simulator outside the sign-off command's bench, and its mutants
  are not judged against them.
- The ID register and IDCODE are release 1.1's.
