.. ----------------------------------------------------------------------
.. r14_release_1_1.rst    Release 1.1 ECO, first whole run
.. ----------------------------------------------------------------------

============================================
R14 Release 1.1 ECO and its first whole run
============================================

R14 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit 2f0b13b, laid beside the project, into an empty build folder, on six
jobs for the layout and seven for each top's sign-off. It rebuilt the slice
and the release 1.0 top, made the functional ECO of release 1.1 on the
routed release 1.0 top, and ran the sign-off command and the own checks on
all of them.

The release 1.1 configuration could not be judged at the release bars in
this run. Its record had no row yet, and the sign-off command refuses
--record together with --release ("CI and releases compare figures with the
record; write it in a run of your own"), so the step top-signoffs failed at
once for oba_top_eco while oba_top ran on. The configuration's first whole
run was then made in the same clone, on the same layout, with --record and
without --release (R14b below), into the folder that the own checks read.

1 ECO
=====

The netlist comparison found 71 changed endpoints, all register inputs,
among them the 41 new registers. Besides the registers of the change
(response_data[12:0], response_error, response_core, held_clear_mask,
waiting_clear_mask, status_clear_toggle, data_shift[29:28] of the TAP and
the new min_free_ids, snapshot_min_free_ids and copy_min_free_ids), three
registers whose function is unchanged were taken as changed because their
synthesized cones read another set of sources (u_init.clear_pending,
u_ray_front.u_key_queue.read_index[1] and the busy flags of two March
engines). Their cones were copied as well, which costs cells but not
function; the equivalence check proves every register. The ECO's report
(build/eco_top/reports/5_3_functional_eco.txt) gives::

    cells added 385 (registers 41), cells removed 136, start cells moved 0, resized 0
    nets rerouted 748
    router violations 0
    function mode before repair: setup -144.3 ps at SS, hold 13.0 ps at FF
    function mode after repair of 96 cells: setup 41.1 ps at SS, hold 13.0 ps at FF

The copied cones came in at synthesis sizes, about 50 um from the cells
they were written beside, and missed setup by 144 ps on the flow's
extraction. The worst paths ran from the core_rst_n pin, bounded by one core
period, through the APB side's core-ready logic into held_clear_mask and
response_data. A first trial without the repair step, which left the new
cells to the post-route ECO of release 1.0, ended at -75.8 ps, since that
stage locks every placed cell and only adds buffers. The ECO stage now
repairs the new paths itself, with only new cells sized, swapped or moved,
to a setup margin of 40 ps, and the post-route ECO then found every mode
within the hand-off margins and changed nothing.

The 26 new core-domain registers take leaves 24, 26, 29 and 33 of the
core_clk tree and were stitched into chain 0 after
u_status_snapshot.snapshot_status[5]. The 15 new APB-domain registers take
leaves 7, 8 and 10 of the apb_pclk tree and went into chain 3 after
u_apb_regs.response_ready. No clock buffer was added, so the trees keep
their levels. The scan shift of all 20 chains passed on the final netlist
(chain 0 now 2,115 flops, chain 3 822).

The stages took 3 minutes from the release 1.0 GDS to the release 1.1 GDS
(R14's file times): patch 1 s, synthesis 8 s, netlist comparison 18 s,
functional ECO 33 s, post-route ECO 25 s, final report 6 s and the stream
merge 92 s.

The sign-off command's frozen check of R14b counts the changes against
the release 1.0 database, as listed below with the goals of
signoff/oba_top_eco.toml.

==================  ======  =======================================
Figure              R14b    Goal
==================  ======  =======================================
cells_moved         0       0
cells_resized       0       none
cells_added         385     at most 450
cells_removed       136     at most 150
nets_rerouted       988     at most 1,200
==================  ======  =======================================

Ports, pins, pin order, outline, the place of every start cell and the
clock tree passed unchanged, with the 136 removed gates and 41 new
registers as the only exceptions (signoff/oba_top_eco_frozen.toml, which
the step check-eco-frozen wrote again from R14's ECO report and found
equal). The sign-off command counts 988 rerouted nets where the ECO stage
counts 748; its count also takes the nets whose wires the router moved.

2 Verdicts
==========

R14's steps and R14b's verdict::

    slice:   SIGNOFF PASS oba_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    R14b:    SIGNOFF PASS oba_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    R14:     checks: 24 passed, 3 failed (top-signoffs, ir-maps, ir-maps-eco)

The slice passed at the release bars, with its record compared. The
release 1.0 top's run was killed by the kernel's out-of-memory killer 28
minutes in, after lock, size, structure, design, equivalence, bench, rtl,
coverage, gatesim, grid, placement and mutants had passed, because the
release 1.1 record run and a bump-phase drop run had been started beside
it (one top run holds up to 20 GB). It gave no verdict. Its layout is
byte for byte R13's, which passed at the release bars. ir-maps failed for
want of that run's report, and ir-maps-eco because it ran before R14b had
finished; ir-maps-eco passed when run again after R14b. Every other own
check passed on both tops: the floorplan, SLVT, skew and clock-slew
checks, flat timing, scan shift, the memory test and the four-state run on
the release 1.1 netlist with the release 1.1 testbenches, the views and
their check against flat timing, and the pictures.

R14b judged release 1.1 with every check: equivalence to the patched
synthesis, rtl, crossings, frozen, DRC, LVS, timing, power and drop among
them. The four planted faults of the new function each failed the smoke
run, and the mutants check caught 29 of 30 and 16 of 20, the same
survivors as release 1.0's top. Its record was written, not compared.

3 Figures
=========

The timing of the top before and after the ECO is listed below, from the
sign-off command (R13 for release 1.0, R14b for release 1.1), in ps.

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

The worst setup path of release 1.1 runs from the core_rst_n pin, bounded
by one core period, into the new cones of the APB side. Flat timing reads
it at +32.0 ps (own check), against +51.5 ps for release 1.0's worst path;
every mode stays above the hand-off margins of +25 ps setup at SS and
+10 ps hold at FF. The other figures are listed below.

================================  ==============  ==============
Figure                            Release 1.0     Release 1.1
================================  ==============  ==============
Flat setup, SS, every mode        +51.5 ps        +32.0 ps
Flat hold, FF, every mode         +13.1 ps        +12.7 ps
Skew, block and slice             38.1, 28.1 ps   38.1, 28.1 ps
Clock-path slew, SS               64.8 ps         66.0 ps
Top cells, placed                 38,791          39,040
SLVT, top's own cells             5.1%            5.0%
Cell area of the top              5,673.6 um2     5,707.1 um2
Wire length                       286,698 um      295,440 um
Power, workload window            152.1 mW        152.2 mW
Top drop VDD, VSS                 0.92%, 0.64%    0.92%, 0.64%
Slice and top at 1.25 x, VDD      1.54%           1.54%
Slice and top at 1.25 x, VSS      1.26%           1.26%
================================  ==============  ==============

4 Drop at other bump phases
===========================

The release 1.1 top's drop was run again with both bump grids moved
(``make ir-phases-eco`` in R14's clone, the drop check alone with -j 3).
The quarter-pitch phase in y moves 12 VDD bumps off the straps, so it feeds
VDD at 60 bumps. The runs that finished before this record are listed
below.

================================  ==========  ==========  ==================
Bump grid                         VDD         VSS         Run time
================================  ==========  ==========  ==================
As assumed (R14b)                 0.923%      0.642%      in R14b
Moved 12.5 um in y                0.699%      0.807%      40 minutes
Moved 25 um in x and y            0.833%      0.636%      48 minutes
================================  ==========  ==========  ==================

Each stays within the top's 1.4%. The worst point is u_slice3's feed row,
except VSS with the grid moved in x and y, whose worst point is the root
table macro (338.0, 259.8), as in R11. The quarter pitch in y adds to
0.81% + 0.36% = 1.17% on VSS with the slice's drop, or 1.46% at 1.25 times
the power, against 3%.

The phases of half a pitch in x and in y alone were started in the same
clone and had not finished when this record was written; R11 ran them on
release 1.0's layout, whose grid and bump sites are the same.

5 Not run or open
=================

- The release 1.1 configuration has not been judged at the release bars.
  That needs a run with --release after R14b's record, and R14b is its
  first whole run.
- The release 1.0 top's sign-off in R14 gave no verdict (killed for
  memory). Its layout equals R13's.
- The drop at half a pitch in x and in y alone has no finished run on the
  release 1.1 layout.

The picture runs/pictures/release_1_1/oba_top_eco_cells.png
(scripts/eco_picture.py, ``make picture-eco``) marks the cells that the ECO
added in red and the places of the removed cells in blue, over the start
cells in grey. Most new cells lie in the APB and status logic north of
slice 0. Of the 44 new cells west of slice 0, 38 are buffers that the
ECO's timing repair put on the apb_paddr, apb_pwdata and apb_pwrite nets,
between the input buffers at the south-west ports and the new decode, and
6 are decode gates placed between those ports and their loads (traced in
the final DEF after R15). The drop maps of the release 1.1 top are in the same folder.
