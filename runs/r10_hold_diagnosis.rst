.. ----------------------------------------------------------------------
.. r10_hold_diagnosis.rst    Where the top's port hold margin went in R9
.. ----------------------------------------------------------------------

==================================================
R10a Where the top's port hold margin went in R9
==================================================

The flow repairs hold to a 15 ps margin, yet R9 signed the top off with
+4.6 ps at FF on an input port path (depth_tdata[17] into
u_ray_front.input_data[17]) and flat timing read +9.4 ps (Design Review,
row P1). This run timed R9's own top databases again, without changing
them, to find which step lost the margin.

1 Trials
========

The path was timed at FF in functional mode twice. The first trial used
the database after global routing, on the global-route parasitic estimate
that the flow's last hold repair had used. The second used the final
database on its extracted parasitics. The second gave +5.2 ps, within
0.6 ps of sign-off's +4.6 ps. The port's input delay counts from a
reference register's clock pin, which the constraints picked when the
clock tree was built (u_dispatch.g_link[3].u_link.u_queue.store[2][26]).

The table below splits the change between the two trials. Times are the
early arrivals at FF.

=====================================  ==============  ==============  ==========
Item                                   Global route    Extracted       Change
=====================================  ==============  ==============  ==========
Clock at the reference register        253.3 ps        209.4 ps        -43.9 ps
Clock at the capture register          282.7 ps        255.9 ps        -26.8 ps
Capture after reference                29.4 ps         46.5 ps         +17.1 ps
Data, port to D pin                    78.5 ps         67.7 ps         -10.8 ps
Hold slack                             +32.9 ps        +5.2 ps         -27.7 ps
=====================================  ==============  ==============  ==========

Over the whole tree the FF clock latency fell from 262.9 ps to 227.1 ps
between the two. The worst hold of the level fell from +15.0 ps, the
repair margin, to +5.2 ps::

    5_1_grt  fast   hold   WNS      15.0 ps
    6_final  fast   hold   WNS       5.2 ps

2 Cause
=======

The last hold repair ran on the global-route estimate, on which the
clock latencies came out 12% (SS) to 16% (FF) longer than on the
extracted wires, and by different amounts on each branch. The reference register hangs on a branch of eight
stages whose latency fell by 44 ps, and the capture register on a
branch of ten stages that fell by only 27 ps, so the capture clock came
17 ps later against the port budget. The port wire was also estimated
11 ps slow. Nothing timed or repaired the level on extracted wires
afterwards, so 28 ps of the path's margin was lost unseen. The flat
reading of +9.4 ps (a scan path in the top's control unit) was lost the
same way.

The other suspects were ruled out. The port buffer, which the flow holds
as placed, did not stop the repair, which put its hold buffer behind the
AND-OR gate. The slice views play no part, since the path lies in the top
alone. The reference register picked at the tree stage stood 3 ps from
the one that sign-off picks on the routed tree, a minor share.

3 Fix
=====

Both levels gained a post-route ECO that extracts the routed database,
reads each mode's constraints again on those wires (so the port budgets
count from the routed tree's mean) and repairs to the hand-off margins of
the specification, section 3.4. Run R10b measures it. Run on R9's own
databases it took the top's worst FF hold from +5.7 ps to +15.8 ps with
345 hold buffers, and the slice's from +12.1 ps to +17.5 ps with 937, with
setup unchanged and no router violations.
