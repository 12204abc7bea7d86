.. ----------------------------------------------------------------------
.. integration.rst    Notes for placing the block in the chip
.. ----------------------------------------------------------------------

=============================
Gujrato-OBA Integration Notes
=============================

1 Block
=======

Gujrato-OBA is delivered as one hardened block, ``oba_top``, with four
hardened ``oba_slice`` partitions inside it. It is implemented in ASAP7 on one
supply (VDD and VSS) and needs no level shifters or isolation. Its function,
floorplan and clocking are given in the specification, and its ports and
registers in the interface specification.

The figures in these notes come from run R13, the release sign-off of both
levels from a clean checkout, and each names the report it was read from.
The bump-phase runs of section 5.3 are the one exception, and they name their
own runs. Release 1.1 changes only the top's own logic, and section 11 gives
what differs for the chip; sections 7.1 and 7.2 give its scan chains and
IDCODE. Release 1.2 again changes only the top's own logic, and section 12
gives what differs from release 1.1.

==========================  ===================================================
Item                        Value (R13)
==========================  ===================================================
Die                         614.628 x 309.690 um
Slices                      4, each 107.244 x 210.330 um, on the south core
                            edge
Signal pins                 275, all on M5, north and south edges
Routing layers              M1 to M7; M8 and M9 hold the power mesh
Supply                      0.7 V, one VDD and one VSS
Power at the virus load     152.1 mW, of which 125.7 mW in the four slices
==========================  ===================================================

2 Pins
======

Every signal pin is an M5 shape of 0.024 x 0.084 um at the die edge. The pins
of each edge are listed below from west to east, with the x position of the
first and last pin of each group, counted from the block's origin. The order
inside each group follows the bit index upward, and the order of the groups is
the one that the interface specification, section 4, requires.

The north edge faces the mapping fabric. Its pins stand about 4.24 um apart.

==================================================  ======  =====================
Pins                                                Count   x (um)
==================================================  ======  =====================
depth_tdata[0] to depth_tdata[63]                   64      1.980 to 269.148
depth_tvalid, depth_tready, depth_tuser,            4       273.372 to 286.092
depth_tlast
core_clk, core_rst_n                                2       290.364, 294.588
vis_tdata[0] to vis_tdata[63]                       64      298.812 to 565.980
vis_tkeep[0] to vis_tkeep[7]                        8       570.204 to 599.916
vis_tvalid, vis_tready, vis_tlast                   3       604.140 to 612.636
==================================================  ======  =====================

The south edge carries APB, the TAP and scan within the west column. Its pins
stand about 1.1 um apart.

==================================================  ======  =====================
Pins                                                Count   x (um)
==================================================  ======  =====================
apb_pclk, apb_presetn, apb_psel, apb_penable,       5       4.140 to 8.556
apb_pwrite
apb_paddr[0] to apb_paddr[11]                       12      9.660 to 21.708
apb_pwdata[0] to apb_pwdata[31]                     32      22.764 to 56.748
apb_prdata[0] to apb_prdata[31]                     32      57.852 to 91.788
apb_pready, apb_pslverr                             2       92.892, 93.996
tck, trst_n, tms, tdi, tdo                          5       95.100 to 99.468
scan_en, test_mode                                  2       100.572, 101.676
scan_in[0] to scan_in[19]                           20      102.780 to 123.564
scan_out[0] to scan_out[19]                         20      124.668 to 145.500
==================================================  ======  =====================

3 Clocks
========

The block has three clocks, asynchronous to each other. Their periods,
uncertainties and modes are given in the specification, section 3. Their
sources and entry points are listed below.

==========  ====================================================  ============
Port        Source                                                Enters at
==========  ====================================================  ============
core_clk    864 MHz, eight times the depth sensor's 108 MHz       north edge,
            pixel clock. The depth input and the visible list     centre
            are synchronous to it.
apb_pclk    clock of the APB bus that carries the configuration   south edge,
                                                                  west column
tck         clock of the chip's IEEE 1149.1 test port             south edge,
                                                                  west column
==========  ====================================================  ============

The insertion delay from each clock pin to the registers is listed below,
from the earliest to the latest register, with extracted parasitics. The
core_clk figures include the registers of all four slices, whose own trees
take 256.6 to 284.7 ps at SS from the slice's clock pin
(physical/slice/clock.log). The figures come from the clock-tree check of R13
(physical/top/clock.log) in the functional mode, and the shift and bist modes
give the same.

==========  =====================  =====================  =====================
Clock       SS (0.63 V, 100 C)     TT (0.70 V, 25 C)      FF (0.77 V, 0 C)
==========  =====================  =====================  =====================
core_clk    475.2 to 513.2 ps      344.9 to 375.3 ps      268.7 to 296.6 ps
apb_pclk    301.1 to 307.8 ps      226.9 to 232.1 ps      182.1 to 187.5 ps
tck         225.4 to 225.9 ps      167.6 to 168.4 ps      133.8 to 134.7 ps
==========  =====================  =====================  =====================

The port budgets of section 6 count from the clock at the block's own
registers, which the constraints name as reference pins. The chip's tree must
therefore reach the block's clock pins earlier than the chip's registers that
exchange data with the block, by the insertion delay above (486 ps on average
for core_clk at SS in R13's sign-off timing), or the difference comes off the
budgets.

4 Resets
========

Each clock domain has its own active-low reset. Each is asserted
asynchronously and released inside the block through a two-flop synchronizer,
so the chip need not release it in step with the clock. The minimum low times
are derived in the specification, section 11. apb_pclk may run at any
frequency up to 200 MHz, asynchronous to core_clk. The core reset's 8 cycles
cover an APB period of up to five core cycles (172.8 MHz), and a slower
apb_pclk lengthens the core reset as the table gives.

=============  ===========  ================================================
Reset          Domain       Minimum low time
=============  ===========  ================================================
core_rst_n     core_clk     8 core cycles or one APB period plus 3 core
                            cycles, whichever is longer
apb_presetn    apb_pclk     4 APB cycles
trst_n         tck          4 TCK cycles, or 8 core cycles with TCK stopped
=============  ===========  ================================================

A core reset clears the map, and the block then initializes as the
specification, section 12, describes. The resets may be applied alone or
together. What a reset of one domain alone does at the ports is given in the
interface specification, section 12. trst_n acts on the TAP directly, with
the condition on tms given in the interface specification, section 11.

5 Supply
========

5.1 Bumps
---------

The block's grid ends in an M8 and M9 mesh over its whole area, which the
chip's bumps feed directly. The M9 straps of each rail are 1.8 um wide and
stand every 6 um across the die, so a bump of either rail finds straps of its
own rail at any position. The bumps assumed in sign-off are listed below.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Pitch                       50 um for each rail, the two grids offset by 25 um
                            in x and y
Pad                         16 um, over the M9 straps of its rail
VDD bump rows               y = 44.825 um plus multiples of 50 um
VSS bump rows               y = 19.825 um plus multiples of 50 um
Phase                       the slices' middle row (y = 107.325 um) halfway
                            between a VDD row and a VSS row
Bumps                       72 VDD and 72 VSS
==========================  ===================================================

The top's sign-off settings list the feed points (signoff/oba_top_bumps.toml),
which are the sources of the block's IR analysis. The slices take power from
the top's grid through their M7 straps.

5.2 Current and static drop
---------------------------

The current of each rail at the simulated virus power is listed below (R13,
power check of each level's sign-off run, at the typical corner and 0.7 V).
The current is the power over 0.7 V, and VDD and VSS carry the same current.

==========================  ==============  ==============
Level                       Power           Current
==========================  ==============  ==============
Slice, each                 31.44 mW        44.9 mA
Block (top and slices)      152.11 mW       217.3 mA
==========================  ==============  ==============

The static drop is shared between the levels as the specification, section
16.3, describes: 1.0% of 0.7 V for a slice and 1.4% for the top at the
simulated virus power, so that the sum stays within 3% at 1.25 times that
power. The worst drop of each level and rail in R13 is listed below, as
``make ir-maps`` reads it from the sign-off runs' files (ir_maps/ir_table.txt,
equal to the ir items of both sign-off reports). The maps are in
runs/pictures (``oba_slice_ir_VDD.png`` and the like). Drop at 1.25 times the
power is the same figure scaled, since static drop is linear in current.

==========  =====  ========  ========  =======  ========  =======================
Level       Rail   Drop      Drop      Share    At 1.25x  Worst point (um)
                   (mV)      (%)       used     (%)
==========  =====  ========  ========  =======  ========  =======================
Slice       VDD    2.162     0.309     31%      0.386     clkbuf_leaf_22_core_clk
                                                          (20.952, 88.830), M1
Slice       VSS    2.552     0.365     36%      0.456     clkbuf_leaf_22_core_clk
                                                          (20.952, 88.560), M1
Top         VDD    6.463     0.923     66%      1.154     u_slice3 feed point
                                                          (558.648, 107.325)
Top         VSS    4.494     0.642     46%      0.802     u_slice3 feed point
                                                          (557.912, 107.325)
Sum         VDD    8.625     1.232              1.540     limit 3.0
Sum         VSS    7.046     1.007              1.258     limit 3.0
==========  =====  ========  ========  =======  ========  =======================

The slice's peak on both rails lies at the west end of the channel's rows,
against the west bank column, 2.2 to 2.4 um above the lower edge of the
upper bank row (y of 88.6 to 88.8 um). There the first M5 strap of each rail
that crosses the M1 and M2 rails stands 4.1 to 4.3 um into the rows (3.6 to
3.8 um at the east end), because the strap nearest the bank edge falls over
the bank and its halo, so the row ends are fed from one side. Over the upper
bank row the channel holds the busiest logic, with a median drop of 0.41 mV
(VDD) and 0.40 mV (VSS) against 0.01 to 0.02 mV over the lower bank row and
the north end. The grid over the bank rows and the channel is the slice's
uniform mesh (M5 and M7 straps every 5.4 um, M6 between them), with no
straps added, so the read-modify-write buses keep their tracks. At about a
third of its share no change is needed. If the slice's share is ever
reached, a strap pair at each channel edge would feed the row ends from both
sides without touching the tracks over the centre.

At the top the worst point is each slice's feed point, because the analysis
takes a slice's whole current in at the middle row of its M7 pins. It takes
each of the top's own macros in at one point as well. Away from the slices,
the top's worst drop is at the root table in the spine (x = 338.008 um),
with 4.695 mV on VDD and 4.340 mV on VSS, and its standard cells drop at
most 2.506 mV (VDD) and 2.382 mV (VSS).

5.3 Bump phase
--------------

The bump grid of the chip may stand at another phase than the one assumed.
The top's IR check was therefore run again in R11 with both bump grids moved
by half a pitch (25 um), each with its own copy of the sign-off configuration
and otherwise the same files as R9 (``signoff run --only ir``). These runs
used R9's layout, and R13 keeps R9's grid and bump sites. Neither the bump
sites (signoff/oba_top_bumps.toml) nor the top's grid script
(flow/oba_top/pdn.tcl) changed between R9's commit (e460406) and R13's
(3a0a9f7). The bump generator only gained a phase option, which leaves the
sites unchanged when it is not given, and R13's ``make check-bumps`` wrote
the sites again from R13's layout and found them equal to the committed
file. The results are listed below, with R13's own figures at the assumed
phase and those of the release 1.1 top.

=================================  ==========  ==========  ====================
Bump grid                          VDD         VSS         Within 1.4%
=================================  ==========  ==========  ====================
As assumed (R13)                   0.923%      0.642%      yes
As assumed (R9)                    0.921%      0.640%      yes
Moved 25 um in x (R11)             0.807%      0.637%      yes
Moved 25 um in y (R11)             0.947%      0.619%      yes
Moved 25 um in x and y (R11)       0.831%      0.636%      yes
Release 1.1, as assumed (R14b)     0.923%      0.642%      yes
Release 1.1, 25 um in x (R15)      0.809%      0.636%      yes
Release 1.1, 25 um in y (R15)      0.950%      0.618%      yes
Release 1.1, 25 um in x, y (R14)   0.833%      0.636%      yes
Release 1.1, 12.5 um in y (R14)    0.699%      0.807%      yes
=================================  ==========  ==========  ====================

Every phase stays within the top's share. The worst is VDD with the grid
moved in y, 0.947%, which with R9's slice drop of 0.316% adds to 1.263%, or
1.58% at 1.25 times the power, against the limit of 3%. R13's layout moves
the top's drop at the assumed phase by 0.002 points only. In every run,
R13's included, the VDD peak stays at u_slice3's feed row. Moved in y by
half a pitch, the rows of both rails stay 12.5 um from that row and only
change sides. A quarter pitch in y puts one rail's rows 25 um from the feed
row. On the release 1.1 layout that phase loads VSS most, 0.807%, while
VDD is still worst at half a pitch in y, 0.950%. The release 1.1 rows come
from ``make ir-phases-eco`` on R14's layout, which R15 rebuilt byte for
byte (runs/r15_release_1_1.rst, section 5). Should a
chip's phase ever exceed the share, the remedy lies in the top's mesh over
the slices: more M8 straps, and so more M7 to M8 via rows, next to each
slice's middle row, where R9's record found the largest branch currents, so
that a slice's current reaches the bumps over more parallel paths whatever
the phase.

6 Port budgets
==============

The budgets below are the delays outside the block, counted from the clock
at the block's registers (section 3). The block uses the rest of the period.
Each stream's ready signal takes the budget of its own direction.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - depth_tdata, depth_tvalid, depth_tuser, depth_tlast
     - core_clk
     - 470 ps
     -
   * - depth_tready
     - core_clk
     -
     - 520 ps
   * - vis_tdata, vis_tkeep, vis_tvalid, vis_tlast
     - core_clk
     -
     - 520 ps
   * - vis_tready
     - core_clk
     - 470 ps
     -
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - apb_pclk
     - 2.0 ns
     -
   * - apb_prdata, apb_pready, apb_pslverr
     - apb_pclk
     -
     - 2.0 ns
   * - tms, tdi
     - tck
     - 10 ns
     -
   * - tdo
     - tck
     -
     - 10 ns
   * - scan_en
     - core_clk
     - 100 ps
     -
   * - scan_in, test_mode (shift mode)
     - core_clk
     - 2.0 ns
     -
   * - scan_out (shift mode)
     - core_clk
     -
     - 2.0 ns

Each port is driven by a BUFx4_ASAP7_75t_R cell and loaded with 4 fF. The
slices' port budgets are internal to the block. Their links are registered
at both ends, and each slice's reset pin also gates its link outputs, so
that pin has 200 ps of input budget against 700 ps for the others.

7 Test access
=============

7.1 Scan
--------

The block has 20 mux-D scan chains, reached through scan_in[19:0] and
scan_out[19:0], and chain i shifts from scan_in[i] to scan_out[i]. Chains 0
to 3 are the top's own, and chains 4 to 19 are the slices' four chains each,
in slice order. Shift runs at 100 MHz with scan_en and test_mode high. The
lengths below were measured by shifting a single one through each chain of
the final netlists (netlist_sim/top/scan.log of R13 for release 1.0, and
eco_checks/netlist_sim/top/scan.log of R14 for release 1.1). A chain of odd
parity delivers the complement of what entered, because the kit's scan flop
has only an inverted output. Release 1.1 stitches its 26 new core-domain
flops into chain 0 and its 15 new APB-domain flops into chain 3.

===========  =====================  =====================
Chains       Release 1.1            Release 1.0
===========  =====================  =====================
0            2,115, odd             2,089, odd
1            2,083, odd             2,083, odd
2            2,081, odd             2,081, odd
3            822, even              807, odd
4 to 19      1,647, odd (1,646,     1,647, odd (1,646,
             even, for 7, 11, 15,   even, for 7, 11, 15,
             19)                    19)
===========  =====================  =====================

The longest chain sets the shift length, 2,115 cycles in release 1.1 and
2,089 in release 1.0. The same run holds every macro's ce_in low through
its shift cycles (10,639 in release 1.1, 10,509 in release 1.0), and traffic passes
through the block after the core reset that follows the shift. The clock of
each chain, the flops left out of the chains and the core reset that must
follow a shift are given in the specification, section 14.

7.2 TAP and memory BIST
-----------------------

The TAP has a 4-bit instruction register. Its instructions are listed below;
the interface specification, section 11, gives the data registers in full.

===========  ===============  ==================================================
Code         Instruction      Use
===========  ===============  ==================================================
4'b0001      IDCODE           32'h20BA1001 (release 1.1; 32'h10BA1001 in release
                              1.0), selected after Test-Logic-Reset
4'b0010      BIST_START       Update-DR with a 1 starts memory BIST
4'b0011      BIST_STATUS      {running, fail, done}, captured in Capture-DR
4'b1111      BYPASS           also for every other code
===========  ===============  ==================================================

Memory BIST runs March C- on all 20 macros at speed in the bist mode, with
core_clk at 864 MHz. It starts only while the core is idle. done is set at the
end of a run and fail is valid with it. A BIST run clears the map, and the
block initializes again before it takes depth input.

8 Hand-off views
================

8.1 Building
------------

``make views`` builds the views of both levels from the final databases and
the sign-off runs into build/views/oba_top/ and build/views/oba_slice/.
``HANDOFF_BUILD=DIR`` builds them from another build folder, such as a
finished sign-off build. The views are listed below. None of them is
committed.

==============  =============================================================
View            Contents
==============  =============================================================
GDS             layout of the level; the top's has the slice's stream merged
                in and is compared with it shape by shape
LEF             abstract with pins, obstructions of every used layer over the
                whole outline, and supply pins
Liberty         one view per mode (func, shift, bist) and corner, slow (SS,
                0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF,
                0.77 V, 0 C), each written in a session with that mode's
                constraints, that corner alone and without the ports' driving
                cells (oba_slice_slow.lib for func, oba_slice_shift_slow.lib
                for shift, and the like)
Netlist         final Verilog netlist, scan chains stitched
SPEF            sign-off extraction, one file per corner; the kit has one RC
                set, so the three files are equal
SDC             constraints of each mode (func, shift, bist), written with
                every helper and port budget resolved
==============  =============================================================

8.2 Checks
----------

``make views-check`` checks the views as their users would, and fails on a
fault. Each LEF is held to its GDS (outline, a pin shape and a label of each
signal pin inside its LEF shape, and every metal shape under an obstruction or
a pin), to its netlist's ports and to each Liberty view (pins, directions and
the order slow, typical, fast of the arc delays). The top's LEF and each of
its Liberty views are read into the timer around a netlist that places the
block, and must link and time. The top is timed with the slices on their
Liberty views of the mode and corner and again flat, with the slices as
netlists and parasitics, and no view may read more than 5 ps more optimistic
than flat timing. Both readings use the top's hand-off SDC of the mode, in
which the reference registers of the port budgets are resolved as written for
the top alone, so the port paths count from the same pin in both. In flat
timing a path into a slice ends at a register inside it, and a path that
crosses a slice from an input to an output counts as out of it in both
readings. The comparison takes the worst path of each group in setup and
hold.

On R13 every check of the LEF, GDS, netlist and Liberty views passed, the
top's LEF and Liberty linked and timed at all three corners, and the timing
comparison passed in every mode and corner (views/check.log). Its differences
at the worst path of each group (views minus flat, func mode) are listed
below. The bist mode gives the same figures.

=========================================  =========  =========  =========
Paths (func mode)                          SS         TT         FF
=========================================  =========  =========  =========
Top registers into the slices, setup       0.0 ps     0.0 ps     0.0 ps
Top registers into the slices, hold        +0.1 ps    +0.1 ps    +0.1 ps
Slices out to top registers, setup         -0.5 ps    -0.3 ps    -0.1 ps
Slices out to top registers, hold          -0.2 ps    -0.3 ps    -0.1 ps
Top register to top register, both         0.0 ps     0.0 ps     0.0 ps
From input ports, both                     0.0 ps     0.0 ps     0.0 ps
To output ports, both                      0.0 ps     0.0 ps     0.0 ps
=========================================  =========  =========  =========

In the func and bist modes every group agrees within 0.5 ps, and no view
reads more than 0.1 ps more optimistic than flat timing. The port paths agree
exactly. In the shift mode the paths out of the slices to the top's
registers read more pessimistic on the views, by 9.1 ps (SS), 6.5 ps (TT)
and 5.1 ps (FF) in setup, with over 8.3 ns of slack, and by at most 0.9 ps
in hold. Every other shift group agrees within 0.1 ps.

9 Visible list after a core reset
=================================

A core reset cuts an open visible-list packet, which then ends without a beat
with vis_tlast. The sink must drop the partial frame when core_rst_n is
asserted. The first beat after the reset belongs to a new frame. On the depth
side the block discards beats after a reset until one with depth_tuser, so
the sensor need not restart its frame.

10 Known limits
===============

The limits below hold for R13 and for every view built from it.

- The SRAM macros are the kit's abstract models (fakeram). Their Liberty files
  are typical-only and stand in at SS and FF with a 10% derate, so timing
  through the macros is an estimate. Their power is what the Liberty file
  gives (about 2.5 mW each at the workload) plus the specification's estimate
  at one access per cycle (256x128 at 3.0 mW, 256x32 at 1.0 mW, 2048x39 at
  2.0 mW), so the currents and drops of section 5 are estimates too.
- None of the three macros ships a GDS. The node banks and the top's memories
  are empty cells in both levels' streams, so DRC and LVS treat them as black
  boxes, and the merged GDS is not ready for tape-out until real macros
  replace them.
- The top's LEF gives its supply pins as the whole mesh, vias included
  (about 15 MB).
- The drops at 1.25 times the virus power (section 5.2) are the 1 x figures
  scaled, not a second analysis. Static drop is linear in current while the
  supply points stay fixed, so the scaling holds for the static analysis.

11 Release 1.1
==============

Release 1.1 adds the register MIN_FREE_IDS and new identifiers to the top
(interface specification, sections 8.2, 8.4, 10.1 and 11), made as a
functional ECO on the routed top of release 1.0 with the slice unchanged.
Pins, pin order, outline, the LEF abstract's shape, the supply grid and the
place of every release 1.0 cell are unchanged, and the sign-off command's
frozen check proves it (runs R14b, R15 and R16). For the chip, the
differences are listed below.

===========================  ======================  ======================
Item                         Release 1.0 (R13)       Release 1.1 (R16)  
===========================  ======================  ======================
ID register                  0x0BA1_0100             0x0BA1_0101
IDCODE                       32'h10BA1001            32'h20BA1001
Register 0x038               unmapped, answers       MIN_FREE_IDS, RO, core
                             with apb_pslverr
Scan chain 0 and 3 lengths   2,089 and 807           2,115 and 822
Shift cycles of a pattern    2,089                   2,115
Top setup slack, SS          +51.8 ps                +46.9 ps
Top hold slack, FF           +13.1 ps                +12.7 ps
Clock-path slew, SS          64.8 ps                 66.0 ps
Power, workload window       152.1 mW                152.2 mW
Top drop, VDD and VSS        0.92%, 0.64%            0.92%, 0.64%
===========================  ======================  ======================

The clock insertion delays, port budgets and the views' agreement with flat
timing are as in sections 3, 6 and 8.2. The skew figures are unchanged, and
the mean register arrival at SS moves by 0.3 ps for core_clk and 1.0 ps for
apb_pclk. On R14 the top on the slice's views agreed with flat timing within
0.4 ps in the functional and BIST modes, and shift-mode paths out of the
slices read up to 9.1 ps pessimistic on the views, as in release 1.0
(eco_checks/views/check.log). The hand-off views of release 1.1 are
built by ``make views-eco`` into build/eco_checks/views, and R16, the
release run, found the same agreement. At every bump phase of section 5.3
the release 1.1 top stays within its 1.4% (worst 0.950% on VDD, half a
pitch in y).

12 Release 1.2
==============

Release 1.2 is release 1.1 with the mends of the release notes, section 6.1,
and its top is laid out anew from RTL with the slice unchanged. Pins, pin
order, outline, the slices' places and the supply grid are those of release
1.0 and 1.1. What the chip sees differently is listed below.

===========================  ======================  ======================
Item                         Release 1.1 (R16)       Release 1.2 (R19)
===========================  ======================  ======================
A frame's first beat         taken, and waits        waits at the port after
                             inside for the bitmap   a frame's last row
                                                     until the bitmap of
                                                     its parity is clean
BIST start and instruction   rising edge leaving     falling edge in
update                       Update-DR or Update-IR  Update-DR or Update-IR
Scan chains 0 and 3, top     2,115 and 822           2,097 and 830
Shift cycles of a pattern    2,115                   2,101
Top setup slack, SS          +46.9 ps                +52.5 ps
Top hold slack, FF           +12.7 ps                +17.1 ps
Clock-path slew, SS          66.0 ps                 70.1 ps
Block skew, SS               38.1 ps                 52.3 ps
Power, workload window       152.2 mW                152.2 mW
Top drop, VDD and VSS        0.92%, 0.64%            0.92%, 0.64%
===========================  ======================  ======================

The core reset's minimum is 8 core cycles or one APB period plus 3 core
cycles, whichever is longer (section 4), and apb_pclk may run at any
frequency up to 200 MHz. After an APB reset alone, an access to a core
register waits with apb_pready low until two status snapshots have arrived,
a few APB cycles, and then completes without apb_pslverr while core_ready is
high. depth_tready takes no input combinationally, as before. The views
of release 1.2 agree with flat timing within 0.5 ps in the functional and
BIST modes, and shift-mode paths out of the slices read up to 9.1 ps
pessimistic on the views, as in releases 1.0 and 1.1 (R19). Release 1.2 is
signed off by R19, its release run (release notes, section 6.3), and the
figures in this section are those of R19. At every bump phase of section
5.3 the release 1.2 top stays within its 1.4% (worst 0.950% on VDD, half a
pitch in y; R18, on the layout that R19 rebuilt byte for byte).
