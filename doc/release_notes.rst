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
