.. ----------------------------------------------------------------------
.. r06_top_routed.rst    Top from placement to GDS
.. ----------------------------------------------------------------------

============================
R6 Top from placement to GDS
============================

The top was taken from placement through clock tree, routing, fill and
GDS on the routed slice's views (``make top-gds``). Six runs were needed
before it routed clean; each stopped on one cause, listed below with the
fix that the next run carried. Figures are the flow's own timer at the
slow corner for setup and the fast corner for hold.

1 Runs
======

The runs are listed in order.

====  ================================  ===========================================================
Run   Stopped at                        Cause and fix
====  ================================  ===========================================================
a     clock tree, check of the memory   Setup -260.5 ps from core_rst_n to depth_tready; free-list
      clock pins                        memory +37.7 ps from the register mean. The reset pin's
                                        assertion passes the synchronizer's clear pins, which no
                                        clock launches: a setup false path to that port. The mean
                                        took the APB and TCK registers too: it now takes the clock
                                        with the most registers.
b     global route, DRT-0073            317 memory pins had no access point: the memories were
                                        placed exactly, off their tracks. place_macro now moves
                                        them onto the tracks.
c     global route, DRT-0073            214 slice pins had no access point, for the same reason.
                                        The slices move onto tracks too, with 11.8 um asked for
                                        the channels.
d     detailed route, 37 markers        VDD to VSS spacing on M8 and M9: wires of 1 um and wider
                                        need 1 um, the straps stood 0.8 um apart. Now 1.2 um.
e     GDS                               clean; setup +102.7 ps, hold +12.5 ps, 54.1%
f     GDS                               the same on the final slice views; setup +84.3 ps, hold
                                        +13.6 ps, 54.0%
====  ================================  ===========================================================

Run a's repair reported::

    [INFO LPN-0116] The worst path runs from core_rst_n to depth_tready, with slack -260.553.
    Error: cts.tcl, 90 Macro clock pins off the register tree:
      u_bitmap.g_bank[0].u_bank.u_map.u_macro/clk +32.8 ps at slow;
      u_free_list.u_free_list.u_macro/clk +37.7 ps at slow

2 Clock tree
============

The tree builder takes each slice's clock pin as a sink with the
insertion delay of its view (285 ps at SS, 150 ps at FF inside the slice),
so the slices' registers and the top's own arrive together. In run f the
slices' clock pins lie 280 to 297 ps before the top registers' mean at SS
and 153 to 172 ps before it at FF, and the memories within 7 ps of it.
The top's own registers spread over 20.8 ps.

3 Final figures
===============

After run f the whole sign-off run of R7 asked for a denser mesh. The
top routed again on it (run g, commit cf1ffa7) gave the figures below.

==========================  =================  ==================
Figure                      Run f              Run g
==========================  =================  ==================
Setup, SS                   +84.3 ps           +108.4 ps
Hold, FF                    +13.6 ps           +14.0 ps
Router markers              0                  0
Cells                       39,029             39,138
SLVT share (top cells)      5.1%               5.9%
Utilization                 54.0%              54.0%
==========================  =================  ==================

4 Not done
==========

The top's clock trunk is the tree builder's, balanced on the slices'
insertion delays; no trunk was drawn by hand along the spine. The
picture of the routed top (pictures/oba_top_routed.png) shows wires and
macros; standard cells are too small to show at its scale.
