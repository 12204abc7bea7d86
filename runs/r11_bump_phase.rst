.. ----------------------------------------------------------------------
.. r11_bump_phase.rst    Top IR at other bump phases, view checks
.. ----------------------------------------------------------------------

==================================================
R11 Top IR at other bump phases, and view checks
==================================================

The bump rows of R9 stand 12.5 um either side of the slices' middle row,
where the top's analysis feeds each slice's current (Design Review, row
P4). The chip's bump grid may stand at another phase, so the top's IR check
was run again on R9's layout with both bump grids moved by half a pitch
(25 um). The hand-off views were built from R9's files in the same session
and checked.

1 Runs
======

Each run used its own copy of the top's configuration in the build folder,
with sites written by ``scripts/bump_sites.py --phase-x 25`` (and
``--phase-y``), and ``signoff run --only ir -j 3`` into its own output
folder. The committed configuration was not changed. Power was computed
again from the same workload in each run, and each took about 41 minutes
and 9.3 GB.

2 Results
=========

The worst drop of each run is listed below, with the point the sign-off
report names. The top's share of the limit is 1.4%.

======================  ===========  ===========  ======================================
Bump grid               VDD          VSS          Worst point
======================  ===========  ===========  ======================================
As assumed (R9)         0.921%       0.640%       VDD and VSS at u_slice3's feed row
Moved 25 um in x        0.807%       0.637%       VDD at u_slice3's feed row, VSS at
                                                  the root table macro (338.0, 259.8)
Moved 25 um in y        0.947%       0.619%       VDD at u_slice3's feed row, VSS at
                                                  the root table macro (338.0, 259.8)
Moved 25 um in x, y     0.831%       0.636%       VDD at u_slice3's feed row, VSS at
                                                  the root table macro (338.0, 259.8)
======================  ===========  ===========  ======================================

Every run stays within the top's 1.4%. The worst, VDD moved in y, adds to
1.263% with the slice's 0.316%, or 1.58% at 1.25 times the power, against
3%. The runs took 41, 39 and 37 minutes.

Report lines of the x run::

    PASS  ir           2 of 2 items passed, 2442 s
    drop/VDD  0.80686 % (at most 1.4), 5.65 mV at u_slice3 (558.648, 107.325)
    drop/VSS  0.63743 % (at most 1.4), 4.46 mV at u_dispatch.u_root_table.u_macro (338.008, 259.776)

3 View checks
=============

``make views views-check HANDOFF_BUILD=/var/cache/oba/clean_build`` built
both levels' views from R9's files and checked them. The LEF, GDS, netlist
and Liberty checks passed on both levels, and the top's LEF and Liberty
read, linked and timed at all three corners. The comparison of the top on
the slice's views with flat timing failed.

The first comparison grouped paths only by the slice boundary and found
setup into the slices 16.0 to 19.0 ps optimistic on the views. The worst
such path started at the scan_en port, and its external delay counted from
a register clock 16.1 ps later in the flat run (467.7 against 451.6 ps at
SS)::

    flat:   3.7  467.7 ^ u_ray_front.column_step3[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    views:  3.2  451.6 ^ u_free_list.brick_gnt_id[21]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)

The port budgets count from the mean clock arrival at the registers, and
the flat run counts the slices' registers in that mean. The comparison now
keeps register paths and port paths apart. Register paths into, out of and
between the top's registers agree within 1.0 ps in the functional and BIST
modes. Port paths differ by up to 19.0 ps (setup) and 26.7 ps (hold), and
shift-mode paths into the slices by up to 237 ps, because the views are
written in the functional mode. Both stand as faults::

    check_views: FAULT timing: func SS in_ports setup: views +16.0 ps more optimistic than flat (at most 5)
    check_views: FAULT timing: func SS out_ports hold: views +26.7 ps more optimistic than flat (at most 5)
    check_views: FAULT timing: shift SS into setup: views +237.4 ps more optimistic than flat (at most 5)

The check stays failing and is left out of ``make signoff`` until the
comparison holds both readings to one reference. The integration notes,
section 8.2, say which reading the port budgets hold for.

4 Not checked
=============

The quarter-pitch phase in y (12.5 um) was not run. It puts one rail's rows
on the slices' feed row and the other's 25 um from it, which by R9's record
is likely the worst phase for that rail.
