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

2 Clocks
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

3 Resets
========

Each clock domain has its own active-low reset. Each is asserted
asynchronously and released inside the block through a two-flop synchronizer,
so the chip need not release it in step with the clock. The minimum low times
are derived in the specification, section 11.

=============  ===========  ================================================
Reset          Domain       Minimum low time
=============  ===========  ================================================
core_rst_n     core_clk     8 core cycles
apb_presetn    apb_pclk     4 APB cycles
trst_n         tck          4 TCK cycles, or 8 core cycles with TCK stopped
=============  ===========  ================================================

A core reset clears the map, and the block then initializes as the
specification, section 12, describes. The resets may be applied alone or
together. What a reset of one domain alone does at the ports is given in the
interface specification, section 12. trst_n acts on the TAP directly, with
the condition on tms given in the interface specification, section 11.

4 Hand-off views
================

``make views`` builds the views of both levels from the final layouts, under
build/views/oba_top/ and build/views/oba_slice/. The views are listed below.

==============  =============================================================
View            Contents
==============  =============================================================
GDS             layout of the level, slices merged into the top
LEF             abstract with pins, obstructions and supply pins
Liberty         one view per corner, slow (SS, 0.63 V, 100 C) and fast (FF,
                0.77 V, 0 C), each written with that corner alone and
                without the ports' driving cells
Netlist         final Verilog netlist, scan chains stitched
SPEF            parasitics per corner
SDC             constraints per mode (func, shift, bist)
==============  =============================================================

The macros are the kit's abstract SRAM models (fakeram), so timing through
them and all power and IR figures are estimates until real macros replace
them.

5 Power
=======

The block's grid ends in an M8 and M9 mesh over its whole area, which the
chip's bumps feed directly. VDD and VSS bumps each lie on a 50 um grid over
the whole block, the two grids offset by 25 um in both directions, with a 16
um pad over the M9 straps of its rail. Counted from the block's origin, VDD
bump rows stand at y = 44.825 um plus multiples of 50 um and VSS rows at
19.825 um plus multiples of 50 um, which keeps the slices' middle row
(y = 107.325 um) halfway between the two rails' rows. The top's sign-off settings list the
feed points, which are the sources of the block's IR analysis. The slices take
power from the top's grid through their M7 straps. The IR-drop limit and its
split between the levels are given in the specification, section 16.

6 Port budgets
==============

The budgets below are the delays outside the block, counted from the clock
edge at the block's pins. The block uses the rest of the period. Each stream's
ready signal takes the budget of its own direction.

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

Each port is driven by a BUFx4_ASAP7_75t_R cell and loaded with 4 fF. The
slices' port budgets are internal to the block, and their links are registered
at both ends.

7 Pins and routing
==================

The mapping fabric's interfaces (depth input, visible list, core clock and
reset) are on the north edge, in the fabric router's order, because only that
edge faces the fabric. APB, TAP and scan are on the south edge within the west
column. The pin order of both edges is given in the interface specification,
section 4. The block routes on M1 to M7 and leaves M8 and M9 to its power
mesh.

8 Test
======

The block has 20 mux-D scan chains, reached through scan_in[19:0] and
scan_out[19:0], and chain i shifts from scan_in[i] to scan_out[i]. The test
modes are given in the specification, section 3.3. The clock of each chain,
the flops left out of the chains and the resets that must follow a shift are
given in section 14 of the specification.

Memory BIST runs at speed in the bist mode. It is started with the TAP
instruction BIST_START and read with BIST_STATUS, as the interface
specification, section 11, describes. A BIST run clears the map.

9 Visible list after a core reset
=================================

A core reset cuts an open visible-list packet, which then ends without a beat
with vis_tlast. The sink must drop the partial frame when core_rst_n is
asserted. The first beat after the reset belongs to a new frame. On the depth
side the block discards beats after a reset until one with depth_tuser, so
the sensor need not restart its frame.
