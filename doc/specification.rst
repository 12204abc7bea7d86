.. ----------------------------------------------------------------------
.. specification.rst    Block specification, floorplan and clocking
.. ----------------------------------------------------------------------

==========================
Gujrato-OBA Specification
==========================

1 Overview
==========

Gujrato-OBA is the octree brick allocator of the mapping SoC. It takes depth
frames from the sensor, walks each pixel's truncation band through a sparse
map of bricks, allocates the bricks that are missing, and sends out a list of
the leaf bricks visited in each frame. The map covers a 4 m cube as
128 x 128 x 128 bricks with an edge of 31.25 mm, each brick holding 8 x 8 x 8
voxels. At most 6,144 bricks are allocated at a time, and the voxel store
outside the block is indexed by their brick IDs.

The block runs on one core clock at 864 MHz, eight times the sensor's pixel
clock of 108 MHz. Configuration comes over APB on its own clock, and memory
test is started through an IEEE 1149.1 TAP on TCK. The block is built as the
top level ``oba_top``, which contains four copies of one hardened partition,
``oba_slice``. The top computes keys, finds each key's subtree and sends the
key to one of the four slices. Each slice holds a quarter of the subtrees and
walks them from root to leaf.

The main figures of the block are listed below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Map                        128^3 bricks in 512 subtrees of 16^3 bricks
Bricks held                6,144 (brick IDs 0 to 6,143)
Tree nodes                 1,024 per slice, 4,096 in all
Depth input                64-bit AXI4-Stream, four 16-bit pixels a beat
Visible list               64-bit AXI4-Stream, four 16-bit entries a beat
Average load               one pixel per 8 core cycles, at most four keys each
Macros                     20 (16 node banks, root table, brick free list,
                           two bitmaps)
Cells                      29,386 per slice, 29,802 in the top's own logic
                           (section 6.8)
=========================  ====================================================

Ports, link protocols, formats and registers are specified in the interface
specification. The abstracts and the rules for placing the block in the chip
are in the integration notes.

2 Map and key format
====================

2.1 Keys
--------

A brick is addressed by its key, the coordinate of the brick in the map. The
fields derived from a key are listed below, with x, y and z each 7 bits wide.

==================  ============================  ============================
Field               Bits                          Use
==================  ============================  ============================
Key                 {x[6:0], y[6:0], z[6:0]}      21 bits, x in [20:14], y in
                                                  [13:7], z in [6:0]
Root index          {x[6:4], y[6:4], z[6:4]}      selects one of 512 subtrees
Octant at level L   {x[3-L], y[3-L], z[3-L]}      slot number in the node at
                                                  level L (L = 0 is the root
                                                  node, L = 3 the leaf node)
==================  ============================  ============================

2.2 Nodes and slots
-------------------

Each subtree is an octree of four node levels. A node is 128 bits wide and
holds eight 16-bit slots, slot s in bits [16s+15:16s]. Slots of levels 0 to 2
point to child nodes, and slots of the leaf level (3) hold brick IDs. The slot
format, which the root table halves share, is given below.

=========  ===================================================================
Bits       Meaning
=========  ===================================================================
15         valid (a slot with bit 15 clear is null)
12:0       brick ID, in a leaf slot
9:0        node index, in a slot of levels 0 to 2 and in a root table half
others     zero
=========  ===================================================================

A node index selects the bank with bits [1:0] and the row with bits [9:2].
Consecutive nodes therefore fall into different banks.

2.3 Tables of the top
---------------------

The root table, the brick free list and the visited bitmaps are addressed as
follows.

====================  ========================================================
Table                 Addressing
====================  ========================================================
Root table            word root[8:1], half root[0] (0 selects bits [15:0])
Slice of a root       root[1:0] ^ root[3:2] ^ root[5:4] ^ root[7:6] ^
                      {0, root[8]}
Brick free list       three IDs a word, {id2[38:26], id1[25:13], id0[12:0]}
Visited bitmap        word ID[12:5], bit ID[4:0] (192 of the 256 words used)
====================  ========================================================

Because sibling roots 2k and 2k+1 differ only in root[0], the hash sends them
to different slices.

3 Floorplan and clocking
========================

3.1 Floorplan
-------------

The top is a 2:1 rectangle. The four slices stand in a row on its south core
edge with 12 um channels between them. The band above them is the spine,
which holds from west to east the ray front end under the depth pins, the
root table and dispatch, and the result merge, bitmaps and output under the
visible-list pins. A column at the west end holds the brick free-list macro
upright, with the APB registers, the TAP and the top's BIST controller at its
south end beside their pins. Every wide interface is on the north edge, the
only edge that faces the mapping fabric. APB, TAP and scan pins are on the
south edge inside the west column.

Each slice is a 1:2 rectangle with all its pins on its north edge, which faces
the spine. The four node banks stand in two mirrored columns of two, with
their pins facing a central channel that holds the descent engine, its slot
multiplexers and the 128-bit read-modify-write buses. The key queue, hazard
table, brick buffer and result queue sit at the north end beside the pins.

The slices route on M1 to M6 and have their supply pins on M7. The top routes
on M1 to M7. Because M7 is vertical and the slices own M1 to M6 below it,
horizontal wiring of the top runs only in the spine. M8 and M9 carry power.
The outline arithmetic and the frozen outlines are in section 15.

3.2 Clocks
----------

The three clocks are asynchronous to each other. Their SDC names equal the
port names, and their periods are listed below. apb_pclk may run at any
frequency up to 200 MHz. An APB period longer than five core cycles (below
172.8 MHz) lengthens the core reset (section 11.2).

==========  ==========  ===========  ==========  =============================
Clock       Frequency   Functional   Shift       Uncertainty (setup / hold)
==========  ==========  ===========  ==========  =============================
core_clk    864 MHz     1.157 ns     10 ns       35 ps / 8 ps
apb_pclk    200 MHz     5.0 ns       10 ns       150 ps / 8 ps
tck         25 MHz      40 ns        40 ns       150 ps / 8 ps
==========  ==========  ===========  ==========  =============================

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast (FF, 0.77 V, 0 C) corners, both with 5% on-chip variation.

3.3 Modes
---------

Three modes are timed.

=======  ==========================================  ==========================
Mode     Settings                                    Clocks
=======  ==========================================  ==========================
func     scan_en = 0, test_mode = 0                  functional periods
shift    scan_en = 1, test_mode = 1                  shift periods
bist     BIST multiplexers select the controllers    core_clk at speed
=======  ==========================================  ==========================

3.4 Timing margins
------------------

Each level is handed off with the margins below in every mode, on
extracted parasitics, and the top timed flat with its four slices must
hold them as well. The slack already contains the uncertainty of section
3.2 and the 5% derates, so the margins come on top of them.

==========  ==========  ===============
Check       Corner      Least slack
==========  ==========  ===============
Setup       SS          +25 ps
Hold        FF          +10 ps
==========  ==========  ===============

A post-route ECO on each level repairs what falls below these margins. Both
ECOs aim hold at +15 ps: flat timing reads hold inside a slice 4 to 6 ps
worse than the slice alone, and the sign-off timing of the top read one of
its paths 1.4 ps worse than the ECO's own timing did.

4 Units
=======

4.1 Top
-------

The units of the top are listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Function
     - Storage
   * - Ray front end
     - Unpacks four pixels a beat, steps the ray direction per pixel and per
       row, scales it by depth and walks the band brick by brick (at most four
       keys a pixel). Drops repeats in a recent-key filter, and puts an
       end-of-frame marker behind each frame's last key.
     - eight-entry key filter, active configuration set
   * - Root table and dispatch
     - Looks up the root pointer, hashes the root index to a slice and sends
       the key on that slice's key link. Keeps a register table of pending and
       recently written roots, compared with every lookup including those
       still in the macro pipeline. Holds the first key of a frame until the
       previous frame has closed, and counts keys in flight per frame parity.
     - 1 x fakeram7_256x32, root register table
   * - Brick free list
     - FIFO of free brick IDs, read one word ahead. Grants IDs to the slices
       against credits, signals empty, and holds evicted IDs in quarantine.
     - 1 x fakeram7_2048x39, eight-entry quarantine
   * - Visited bitmap
     - One bit per brick ID for each frame parity. Test-and-set drops repeats.
       Two word registers with address compare sit in front of each macro.
       The idle bitmap is cleared in the background.
     - 2 x fakeram7_256x32
   * - Result merge and output
     - Round robin over the four result links, through the bitmap, packs four
       entries a beat and closes each frame with TLAST.
     - output beat register
   * - Initialization
     - Clears the tables, fills the free list, resets the slices and drains
       the block for map clear and BIST.
     - none
   * - APB registers
     - Staging, held and pending configuration sets, commands, status
       snapshot, counters and, from release 1.1, the free ID low-water mark.
     - three configuration sets
   * - TAP and BIST
     - IEEE 1149.1 TAP with the BIST data registers. A March C- controller
       tests the four top macros and starts the slices' controllers.
     - none

4.2 Slice
---------

The units of each slice are listed in data-flow order. CONTEXTS is 13, set
after the trial synthesis (section 6.4).

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Function
     - Storage
   * - Key queue
     - FIFO on the key link.
     - 8 entries
   * - Hazard table
     - Holds each claim on a node and makes any other descent that would read
       or write a claimed node wait.
     - one entry a context
   * - Descent engine
     - Runs the in-flight descents. Per bank one access a cycle, free-list
       refills first, then the oldest context first. Reads from root to leaf,
       allocates on a null slot, and clears leaf slots for evictions.
     - CONTEXTS contexts
   * - Node pool
     - 1,024 nodes in four banks. Each bank keeps one free list of groups of
       eight rows and a FIFO of free nodes taken ahead.
     - 4 x fakeram_256x128, four 16-entry FIFOs
   * - Brick buffer
     - Granted brick IDs held ahead, refilled by credit.
     - 3 entries
   * - Result queue
     - Results toward the top, followed by the output register.
     - 8 entries
   * - BIST
     - March C- over each bank in turn.
     - none

5 Pipeline and latency
======================

A node read takes two cycles. The address is registered into the macro, and in
the read cycle the read data, the slot select and the null test are
registered. Each level adds one cycle in which the context wins its bank. A
descent does not read the nodes that it has allocated, because a freshly taken
node is known to be empty.

The latency of an uncontended descent (empty key queue, no claim in the way,
res_ready high) is counted from the cycle in which the key is taken at the
pins to the cycle in which its result is first valid at res_valid. Its budget
is made up as follows.

===================  ======  ==============================================
Step                 Cycles  Made up of
===================  ======  ==============================================
Key entry            2       input register, key queue and context
Node read            3       arbitration, macro address, read data with slot
                             select and null test
Four node reads      12
Result               1       result queue and output register
Uncontended descent  15
Allocated level      4       take a node or ID, merge it into the held
                             128-bit word, arbitration, write
===================  ======  ==============================================

An allocated level is a node that the descent writes. The slice must meet a
latency of at most 15 cycles plus 4 for each allocated level. The table below
applies the bound to each kind of descent and compares it with the sum of the
steps that the descent makes, since a descent does not read the nodes that it
allocates.

===========================  =======  =========  ======  =======
Descent                      Reads    Allocated  Steps   Bound
===========================  =======  =========  ======  =======
Hit                          4        0          15      15
Null slot at level 3         4        1          19      19
Null slot at level 2         3        2          20      23
Null slot at level 1         2        3          21      27
Null slot at level 0         1        4          22      31
New root (alloc-root)        0        4          19      31
Eviction of a held brick     4        1          19      19
===========================  =======  =========  ======  =======

6 Throughput
============

6.1 Load
--------

The sensor delivers one pixel every eight core cycles on average, and with at
most four keys a pixel the block must absorb 0.5 keys a cycle. The power-virus
load is an empty map fed unique keys at the full beat rate, under which each
descent allocates.

6.2 Bank accesses per descent
-----------------------------

A hit costs four reads. Each allocated level costs one write of the whole
node, because the macros have no write mask. Taking a node from a bank's free
list costs one refill read per eight nodes (section 6.3). The accesses
per descent are listed below.

=======================  =======  =======  ============  ========
Descent                  Reads    Writes   Refill reads  Accesses
=======================  =======  =======  ============  ========
Hit                      4        0        0             4
Null slot at level 3     4        1        0             5
Null slot at level 0     1        4        3/8           5.4
New root                 0        4        4/8           4.5
=======================  =======  =======  ============  ========

With four accesses a cycle from its banks, a slice sustains 0.89 descents a
cycle that allocate at every level, against the 0.5 required. The virus load
needs two free nodes a cycle in each slice.

6.3 Grouped free lists
----------------------

Each bank keeps one free list of groups of eight rows. The head row r of a
group holds the next group head in slot 0 and the node indices of rows r+1 to
r+7 of the same bank in slots 1 to 7, each with its valid bit set. The next
link of the last group is null. One refill read of a head therefore yields
eight free nodes (the head itself and the seven listed) and the next head.
Each bank keeps a FIFO of 16 free nodes, refilled when it holds eight or
fewer. A refill returns three cycles after it is requested, and in that time
two nodes a cycle take six of the eight. The FIFO therefore does not run dry
while its bank has groups left.

The groups replace two lists per bank linked through single free nodes. Each
pop of such a list cost a read, and a descent that allocated at every level
needed eight accesses. Four banks then reached the required one descent every
two cycles only with no idle access, and the slice's throughput goal could not
be met in a measured window (the design review, case R6). With groups the same
descent needs about four and a half accesses.

6.4 Context limit
-----------------

A slice completes at most CONTEXTS descents per latency. At 16 contexts and
the bound of 31 cycles for a descent that allocates four levels, this is
16/31 = 0.52 descents a cycle. By the step counts of section 5 no allocating
descent takes more than 22 cycles, which gives 0.73 descents a cycle. At the
low end of the accepted range (12 contexts) the limit would be 0.55 by the
step counts and 0.39 by the bound. A setting below 16 therefore rests on the
step counts and must be confirmed by the workload figure.

The trial synthesis gave 30,212 cells a slice at 16 contexts, 24,900 at 12
and about 1,300 more for each context in between. The rule of the
requirements, the count nearest 22,000 cells within 12 to 24, picks 12. At
12 contexts the workload figure was 485 descents per 1,000 cycles, below the
goal of 500, while 13 gave 533.6 and 16 gave 536.5. CONTEXTS is therefore 13,
the smallest setting that meets the throughput goal and the one nearest
22,000 cells among those that do. The runs that gave these figures are
recorded with the project's runs.

6.5 Brick credits
-----------------

Brick IDs reach a slice over a link registered at both ends, with a round trip
of four cycles from credit to grant. Three credits sustain 0.75 IDs a cycle,
against the 0.5 that one descent every two cycles needs.

6.6 Top
-------

Dispatch sends at most one key a cycle, because the root table is
single-ported. Root words are written at most 512 times between
initializations, which does not affect the rate. The free list reads one word
for three IDs.

The bitmap costs two macro accesses for 32 results whose IDs lie in one word,
because the word registers hold the word in between. A repeat costs one read,
and a first visit to a scattered ID a read and a write. Because IDs are
granted in increasing order after initialization, ordinary frames sustain one
result a cycle and the worst case 0.5 a cycle, which equals the average load.
A skewed hash does not throttle the block, because each slice alone can absorb
the whole average load.

6.7 Measured figures
--------------------

Both benches measure throughput in a workload run (test=workload) on an empty
map fed unique keys at full rate. Because the pools run dry within a few
hundred descents a slice, the measured window is the burst from the first key
taken until any pool falls below a tenth (102 of 1,024 free nodes, or a tenth
of the IDs). A run may repeat bursts after a map clear. The activity for the
power and IR analysis is taken over the same window.

================  ========================  ======================  =========
Bench             Figure                    Counted                 Minimum
================  ========================  ======================  =========
Slice             descents_per_kcycle       descents finished       500
                                            (results taken)
Top               keys_per_kcycle           visible-list entries    500
================  ========================  ======================  =========

Each bench also prints window_start_ns and window_end_ns.

6.8 Measured size
-----------------

The statement of work estimated 22,000 cells a slice and 16,000 in the top's
own logic, about 104,000 placed cells for the block. Synthesis at 13 contexts
and the routed layouts of run R9 give the counts below. Placed cells exclude
fill, decap and taps.

=====================  ==========  ===========  ==========  ==================
Level                  Estimate    Synthesis    Placed      Placed, block
=====================  ==========  ===========  ==========  ==================
Slice                  22,000      29,386       35,187      140,748 (four)
Top, own logic         16,000      29,802       39,044      39,044
Block                  104,000     147,346                  179,792
=====================  ==========  ===========  ==========  ==================

The block thus holds about 180,000 placed cells, 1.73 times the estimate. Of
the 75,800 cells over it, 29,500 come from the four slices' synthesis, 13,800
from the top's synthesis and 32,400 from the layout (clock trees, hold and
slew buffers and timing repair), which adds 20% to each slice and 31% to the
top.

The units behind the difference are read from a second synthesis that keeps
every module (``make synth-modules``, cell_usage_by_module.txt). Kept borders
cost about 5% more cells than the flat netlist, so the shares are
approximate. The largest units are listed below.

============================  ========  ==========  ========================
Unit                          Cells     Registers   Main content
============================  ========  ==========  ========================
Slice: descent contexts       12,682    2,184       13 contexts of about 975
                                                    cells each
Slice: node pool              10,406    3,124       four banks of about 2,520
                                                    cells, each with its
                                                    128-bit read and write
                                                    words and slot muxes
Slice: node allocator,        5,133     553         popped-ahead nodes, claims,
hazard table, age matrix                            oldest-first selection
Slice: queues, BIST, rest     2,637     726         key and result queues,
                                                    brick buffer, March C-
Top: dispatch                 10,623    2,241       root register table, four
                                                    key links, pending keys
Top: ray front end            8,372     1,798       three axis steppers,
                                                    recent-key filter
Top: control                  6,549     1,821       APB staging, held and
                                                    pending sets, status
                                                    snapshot, BIST, TAP
Top: merge, free list,        5,777     1,263       result merge, brick free
bitmap, initialization                              list, visited bitmap
============================  ========  ==========  ========================

In the slice the descent contexts and the node banks make up three quarters
of the cells. The estimate counted neither the per-context state that
CONTEXTS multiplies (section 6.4) nor the banks' 128-bit registered read and
write words, which the fixed read latency and the read-modify-write of whole
nodes require. In the top, dispatch and control hold most of the excess,
because the root register table is compared with every lookup in the
pipeline and the configuration is kept in staging, held, pending and active
sets for the commit handshake (section 9 of the interface specification).

7 Ordering and hazards
======================

7.1 Claims
----------

A node becomes reachable only through the write of its parent. Because the
macros have no write mask, every write of a node must be based on a read of
that node made after its previous write. The hazard table enforces this rule.

A descent that finds a null slot claims the node that it will rewrite, and an
allocating descent also claims each new node that it will write. Any other
descent that would read or write a claimed node waits until the claim is
released and then reads the node again. A descent that holds a read of node N
which another descent has since claimed or written must read N again before
it claims N. Keys that share a node are therefore serialized, and no slot
written by one descent is lost by another.

Each bank holds the 128-bit words of up to four claims, into which their
writes merge. A descent that would claim a node while its bank already holds
four words reads the node again until a word is given back. An allocating
descent that holds its claim and its word when its brick ID is granted has
its result first valid at most 5 cycles after the cycle in which
brick_gnt_valid carries the ID. This holds while res_ready is high and every
descent in flight is an allocation that waits for its ID. Four of the cycles
take the ID, write the leaf and pass the result to the pins, and the fifth
is spent when the result queue still passes an earlier result.

In the cycle after a release, every descent that waits for the claim wakes,
and the oldest of them asks for the node at once. The others ask for it only
after the bank has decided the read of the oldest without a new claim, and
the bank then grants them in age order, one a cycle. A result that reaches
the result queue while the output register still holds the one before it
passes through the FIFO, which costs one cycle. The table below gives the
cycle in which the result of each waiter is first valid at res_valid, counted
from the cycle R in which the result of the releasing descent is first valid.
It holds when every waiter hits the released leaf, res_ready is high and no
other descent is in flight.

=========================  ==================
Descent                    Result first valid
=========================  ==================
Releasing descent          R
Oldest waiter              R + 5
Second waiter              R + 9
Waiter k, from 3 on        R + 8 + k
=========================  ==================

7.2 Reservation before the first write
--------------------------------------

At its first null slot a descent knows how many nodes it needs and whether it
needs a brick ID. It reserves all of them, from the banks' FIFOs and the brick
buffer, before its first write. If any is missing it writes nothing, releases
its claims and returns a drop. Child nodes are written before their parent,
so a node is reachable only once its contents are complete.

7.3 Release of claims
---------------------

An allocating descent releases its claims only after its result has entered
the result queue. A later descent that reaches the same leaf slot then finds
the brick and returns a hit behind the allocating result, so the first result
of a new brick to reach the top carries the new-brick flag, also when the
output is stalled.

7.4 Root allocation
-------------------

Root allocation crosses the partition boundary in these steps:

1. A lookup returns a null root pointer, and the root is not in the top's root
   register table. The top enters the root as pending and sends the key with
   key_alloc_root set.
2. Later keys and evictions of that root wait at the top.
3. The slice reserves four nodes and a brick ID and, before its first write,
   reports the root index and the new root node on the root link.
4. The top writes the root table half by read-modify-write and releases the
   waiting keys with the new pointer. They reach the new nodes only after the
   slice's writes, because those nodes are claimed.

If the slice cannot reserve all the nodes and the ID, it reports a failure
instead. The top then clears the pending entry and returns the waiting keys
as drops, which the drop counter includes, and a waiting eviction as a miss.

7.5 Tables of the top
---------------------

The root table and the bitmaps follow the same rule as the nodes. A root word
is written by read-modify-write, with the sibling half taken from the register
table or from a read made after the word's last write. A bitmap word held in a
word register is tested and set there, and no bitmap write is based on a stale
read.

8 Frames
========

The ray front end gives each frame a parity, 0 for the first frame after
initialization, and puts an end-of-frame marker behind the frame's last key
(also when the frame has none). Dispatch counts the keys of each parity in
flight, including keys that wait for a root. A frame closes when its marker
has been dispatched and its count is zero. The merge then sends the frame's
last beat with TLAST, or a single beat with vis_tkeep zero when the frame had
no entries. Dispatch holds the first key of a frame until the previous frame
has closed, and frames therefore do not overlap at the output.

A parity's bitmap is cleared, one word a cycle, only after its frame has
closed. A frame may start on a bitmap only after that clear has finished, and
the depth input stalls until then, before the frame's first beat, or right
after it where that beat cuts the frame before it short (interface
specification, section 5.2). Frames that end early or late, and
configuration changes at frame starts, are specified in the interface
specification, sections 5 and 9.

9 Eviction
==========

9.1 Path
--------

Eviction is the only way a brick ID returns to the free list. An APB command
sends a brick key through dispatch with key_evict set. The slice claims the
leaf node, rewrites it with the slot null and returns the ID, which the top
places in quarantine. An eviction whose brick, path or root is missing
changes nothing and sets the sticky evict_miss bit. Nodes are never freed.

9.2 Quarantine
--------------

An evicted ID may have been listed in the open frame, which has set its
bitmap bit. If the ID were granted again in that frame, the new brick would be
dropped as a repeat and would not be reported as new. Evicted IDs are
therefore held in an eight-entry quarantine FIFO, each tagged with the frame
that is open when the ID reaches the top. They are pushed onto the free list
when that frame has closed, or at once when no frame is open. A frame is open
from the dispatch of its first key or its marker until it closes.
STATUS.evict_busy is high while an eviction is in flight or the quarantine is
full, and a further eviction is then refused.

10 Exhaustion
=============

A slice's 1,024 nodes and the block's 6,144 brick IDs are not replenished by
use. When a descent cannot reserve what it needs (section 7.2) it returns a
drop, which the DROPS counter and the sticky drop_seen bit record, and the map
stays consistent. Hits and allocations that need fewer resources go on. The
top signals brick_empty to a slice when the free list is empty and no ID is on
its way to that slice. The slice then returns a drop instead of waiting for a
grant that cannot come. The map is refilled only by eviction or map clear.

From release 1.1 the register MIN_FREE_IDS keeps the lowest free-ID count
since software last re-armed it (interface specification, section 10.1).
Software reads it at its own pace and evicts ahead of exhaustion, without
having to sample FREE_IDS at the moment of the lowest count.

11 Resets
=========

11.1 Structure
--------------

Each domain has its own reset (core_rst_n, apb_presetn, trst_n), asserted
asynchronously and released through a two-flop reset synchronizer. All other
flops use synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The TAP flops and the TCK end of the BIST start handshake are the
exception. The TAP flops are reset asynchronously by trst_n, so that trst_n
resets the TAP with TCK stopped, and the TCK end of the BIST start by
core_rst_n. Both are left out of the scan chains. The top registers each
slice's core_rst_n and also holds it low during map clear and after BIST.

Only the core reset crosses into other domains. Its copy in the APB domain,
taken through a reset synchronizer there, clears the APB ends of the requests
into the core (commit, eviction, map clear and status clear), and the pin
clears the TCK end of the BIST start. While the core reset is active the core
end of each of these handshakes takes the synchronized toggle as its
reference, so both ends agree when the reset ends and no event is created.
The core's end of the status snapshot is cleared with the core, and the APB
end follows the far toggle during either reset. No reset of the APB domain or
of the TAP reaches the core, and neither changes a toggle that the core
receives, so a reset of either alone creates no event. A write's completion
enables single flops only, the toggles among them, so a reset edge can never
take a request in part.

11.2 Minimum lengths
--------------------

A reset must last until the far end of each handshake that it resets has
answered and the answer has passed the synchronizers back into the reset
domain. The chains and the resulting minimum lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Reset
     - Longest chain
     - Minimum low time
   * - core_rst_n
     - The APB ends answer on apb_pclk within one APB period, then two
       core synchronizer stages and the reference register (3). The slices,
       registered at the top and held at least 4 cycles, settle within this
       time.
     - 8 core cycles or one APB period plus 3 core cycles, whichever is
       longer
   * - apb_presetn
     - The APB registers clear at the first edge (1), and the APB end of the
       status snapshot takes the far toggle as its reference after two
       synchronizer stages (3). No core register takes part.
     - 4 APB cycles
   * - trst_n, TCK running
     - The TCK-side synchronizers and the agreement register of the BIST
       levels clear at the first edge (1), then two stages and the
       BIST_STATUS capture register (3).
     - 4 TCK cycles
   * - trst_n, TCK stopped
     - The TAP flops clear at once, and no other domain takes part. The
       minimum gives their clear pins ample width.
     - 8 core cycles

11.3 Reset of one domain
------------------------

A reset of one domain alone acts as follows. The outcome at the ports is
given in the interface specification, section 12.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core_rst_n
     - Resets the core logic and the slices, aborts a BIST run and cuts an
       open visible-list packet. The block then initializes, which clears the
       map and sets the sticky map_cleared bit. APB keeps its staging set and
       EVICT_KEY. A command or commit not yet taken by the core is discarded.
   * - apb_presetn
     - Resets the APB registers (staging set and EVICT_KEY to zero). The core
       keeps its active and pending sets and keeps running. A request in
       flight is taken whole by the core, because neither its toggle nor its
       held set, key or mask is reset, and a status clear that waits for one
       in flight is kept. Core registers answer once two status snapshots
       have arrived after the reset.
   * - trst_n
     - Puts the TAP into Test-Logic-Reset with IDCODE selected. No BIST start
       is created, and a BIST run in progress continues.

12 Initialization and map clear
===============================

Initialization follows a core reset, a map clear and the end of BIST. It runs
these steps:

1. Each slice is held in reset for at least four cycles, and the top's credit
   counters return to three. The slice then writes each bank's 32 group heads
   (rows 0, 8 and so on to 248), with key_ready low.
2. The root table (256 words) and both bitmaps (256 words each) are cleared.
3. The quarantine is emptied and the brick free list is filled in order with
   IDs 0 to 6,143 (2,048 words, one a cycle). This step sets the length of
   about 2,048 cycles, and the others run beside it.
4. STATUS.map_cleared is set and core_ready rises. core_ready is low from the
   start of each initialization until its end.

After a core reset the depth input also waits for a committed configuration.
After a map clear or BIST the active configuration is kept.

A map clear first stops taking depth beats, closes the open frame at once by
inserting its marker, and drains all keys and results so that the frame ends
with TLAST. It then reinitializes. The next frame starts at the next beat with
depth_tuser after that. The counters and sticky bits other than map_cleared
are kept by map clear and BIST and are cleared only by a core reset.

13 Memory BIST
==============

Every macro is tested with March C- at 864 MHz: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0). With all-zero and all-one backgrounds this
is ten accesses a word, one a cycle. BIST is started through the TAP
(BIST_START) and read through the TAP (BIST_STATUS) or STATUS.

A start waits until the core is idle. The front end closes an open frame and
stalls, and the keys, results and frame counts drain as for a map clear. The
top's controller then tests its four macros, starts the four slices with
bist_start, waits for all four bist_done levels and ORs the fail levels. Each
slice tests its banks in turn. The block then reinitializes, because the test
leaves every word zero while the lists and pointers keep their values. The
accesses add up as follows.

=====================  ==========  =============
Macro                  Words       Cycles
=====================  ==========  =============
Root table             256         2,560
Bitmaps                2 x 256     5,120
Brick free list        2,048       20,480
Slice banks            4 x 256     10,240
Total                              30,720
=====================  ==========  =============

The top's four macros are tested at the same time, so the free list's 20,480
cycles set their share. The four slices then test at the same time, and their
banks add 10,240 cycles. The initialization follows the 30,720 cycles. A core
reset during BIST aborts it, and the usual initialization follows.

14 Test modes and scan
======================

Scan uses mux-D flops, swapped in after the floorplan and stitched by location
after global placement. There are 20 chains, listed below. Each slice chain
holds about 1,650 flops and each core chain of the top about 2,090; the exact
lengths and the inversion of each chain follow from the final netlist. No chain crosses a clock domain or ends on a synchronizer's first
stage. The reset synchronizers, the TAP flops, the TCK end of the BIST
handshake and the TCK-side synchronizers are left out.

=================  ===========  =========================  ==========
Chains             Level        Flops                      Clock
=================  ===========  =========================  ==========
0 to 2             top          core domain                core_clk
3                  top          APB domain                 apb_pclk
4+4i to 4+4i+3     slice i      core domain                core_clk
=================  ===========  =========================  ==========

In shift mode scan_en holds the chip enable of each macro low, and shifting
writes no macro. Shifting leaves the flops, and so the pointers and toggles,
with arbitrary values. core_rst_n and apb_presetn must both be applied after
leaving shift, before any other operation. test_mode bypasses the reset
synchronizers so that the resets are controlled from their pins. The clock
gates take scan_en as their test enable.

15 Area and outline
===================

15.1 Utilization
----------------

Utilization at each level is the placed standard-cell area, taps included and
fill and decap excluded, plus the macro area, over the core area. A hardened
slice counts at the top by its outline, as the placer counts it. A flat
reading cannot be met. Counting only the slices' cells and macros, 54% at the
top would give a core of 397 x 198 um, about 7% wider than the row of four
slices alone and too narrow for three 12 um channels and the 20.3 um wide
free-list macro.

15.2 Slice outline
------------------

The slice outline follows from its cells and banks. The plan estimated
0.15 um2 a cell before synthesis. Synthesis at 13 contexts gives 29,386
cells, 4,781 um2 with the scan flops counted at their own size. The clock
tree, hold buffers and repairs add about 11% of that by the end of
routing, and the outline reserves it, so the routed slice stands at the
target (run R5 of the project's runs).

==============================  ==============================================
Item                            Value
==============================  ==============================================
Cells at synthesis, with scan   4,781 um2
Cells routed, with taps         5,372 um2
Banks                           4 x 16.72 x 84.0 um = 5,618 um2
Core                            102.9 x 206.0 um, 21,203 um2
Utilization, routed             51.7%
Bank columns                    2 x 84.0 um = 168 um of the height
Channel between columns         102.9 - 2 x 16.72 = 69.5 um
==============================  ==============================================

15.3 Top outline
----------------

The top outline follows from its own cells, its macros and the slice
outlines, each slice counting as its die of 107.2 x 210.3 um. The routed
top of run R6 is listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Cells at synthesis, with scan   4,851 um2 (29,810 cells)
Macros and slices               94,667 um2 (four slices of 22,557 um2, the
                                root table, bitmaps and free list)
Core                            610.3 x 305.4 um, 54.0% routed
Slice row                       4 x 107.2 + 3 x 11.8 = 464.3 um
West column                     145.9 um
Spine above the slices          95.0 um
==============================  ==============================================

The free-list macro (20.3 x 166.6 um) stands upright in the west column and
leaves the space below it for the APB registers, the TAP and the top's BIST
controller.

15.4 Frozen outlines
--------------------

The outlines were sized by the arithmetic above until run R9 and are now
fixed as numbers in each level's layout settings (DIE_AREA and CORE_AREA),
so that a new netlist cannot move them. A site is 0.054 um wide and a row
0.270 um high, and the core keeps a margin of 2.160 um (40 sites, 8 rows)
to the die on every side. The numbers follow from the core sizes of
sections 15.2 and 15.3, rounded up to whole sites and rows, as the table
below gives.

==========  ===========================  ===========================  ==========================
Level       Core, sites x rows           CORE_AREA (um)               DIE_AREA (um)
==========  ===========================  ===========================  ==========================
oba_slice   1,906 x 763                  2.160 2.160 105.084 208.170  0 0 107.244 210.330
oba_top     11,302 x 1,131               2.160 2.160 612.468 307.530  0 0 614.628 309.690
==========  ===========================  ===========================  ==========================

The slice core is 102.924 x 206.010 um and its die 107.244 x 210.330 um.
The top core is 610.308 x 305.370 um and its die 614.628 x 309.690 um.
The floorplan check fails where a layout's die or row box differs from
these numbers by a database unit, or where a utilization target is set
beside them. Cells added later (a new netlist, an ECO) change the
utilization, which the check holds within 0.5 points of the target on the
routed level, and never the outline.

15.5 Cell mix
-------------

SLVT cells make up at most 32% of the cells at each level.

16 Clock and power structure
============================

16.1 Clock trees
----------------

The core clock enters at the north centre. The top's tree reaches each
slice's clock pin early by the slice's own insertion delay (about 300 ps at
SS and 165 ps at FF), which the slice's timing views carry, so that the
registers of both levels are clocked together. Each slice builds its own
tree with its banks' clock pins on the register tree. The skew targets are 80 ps
within a slice and 100 ps across the block. The APB and TCK trees stay in the
west column. Clock gates (an ICG cell behind a wrapper) gate each context and
queue.

16.2 Clock-path transition
--------------------------

Every pin of every clock tree (ports, buffers, clock gates, multiplexers,
register and macro clock pins) is limited to 80 ps of transition at SS,
by set_max_transition -clock_path in each level's constraints of every mode.
The limit follows from the kit's SS tables, whose input slews step 5, 10,
20, 40, 80, 160 and 320 ps, and from the skew budgets.

The sharpest edges in the trees are about 20 ps. A slower edge at a pin
delays the stage behind it, and routing moves that delay after the tree
is balanced, so it must fit in the room that the tree leaves under the
skew target. The table gives the added delay of typical clock loads over
a 20 ps edge.

=======================================  ==========  ==========  ==========
Cell and load                            40 ps       80 ps       160 ps
=======================================  ==========  ==========  ==========
BUFx12f, 46 fF                           +6.6 ps     +16.2 ps    +29.6 ps
BUFx16f, 92 fF                           +7.0 ps     +18.0 ps    +33.5 ps
SDFHx1 clock to QN, 2.9 fF               +6.9 ps     +17.6 ps    +32.9 ps
=======================================  ==========  ==========  ==========

The trees aim at 50 ps of skew. That leaves 30 ps under the slice's 80 ps
target, which one stage at 80 ps (about 18 ps) fits and one at 160 ps
(about 33 ps) does not. Across the block the reserve is 50 ps under 100 ps,
and a trunk stage and a leaf stage at 80 ps take about 36 ps of it.
80 ps is also a point of the tables, so no clock pin is timed by
interpolation across the wide step to 160 ps. Sign-off also holds the
register clock pins to 60 ps at TT, where run R10b read 44 ps in the
slice and 40 ps in the top.

The tree builder aims at 60 ps at the register pins and leaves 20 ps for
the routed wires. It builds with BUFx8 and stronger buffers only, since
the weaker ones it had chosen for long trunk wires gave up to 108 ps at SS
in run R9.

16.3 Power grid
---------------

The slice grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps every
5.4 um that form the slice's supply pins. The straps over the central channel are placed from
the IR map of the bank rows, so that the read-modify-write buses keep their
tracks. The top adds M5, M6 and M7 straps over its own area and an M8 and M9
mesh over the whole block, with straps of 1.8 um every 6 um on both layers.
VDD and VSS bumps each stand on a 50 um grid, the two grids offset by 25 um
in both directions. Each bump's 16 um pad feeds the M9 straps of its rail
beneath it, and these feed points are the sources of the IR analysis. The
top's analysis takes each slice's current in at the middle row of the slice's
M7 pins, so the bump rows of the two rails stand 12.5 um either side of that
row (VDD below, VSS above), and both rails see the same distance to it.

16.4 IR budget
--------------

The static drop must stay within 3% of the supply on each rail at 1.25 times
the virus power. Because static drop is linear in current, this is 2.4% at the
simulated virus power. The drops of the two levels add, and the budget is
shared between them as below.

==========  =========================
Level       Drop at virus power
==========  =========================
Slice       1.0%
Top         1.4%
==========  =========================

The top's analysis takes each slice's power from the slice's own workload
run. Each macro is analysed at one access a cycle with the estimates below,
which exceeds what the grouped free lists need under the virus load. Figures
that rest on these estimates, or on the abstract macro models, are estimates.

==================  ===========
Macro               Power
==================  ===========
fakeram_256x128     3.0 mW
fakeram7_256x32     1.0 mW
fakeram7_2048x39    2.0 mW
==================  ===========

17 Verification
===============

A Python reference model (model/oba_model.py) implements this specification
and the interface specification at the pins. The top bench checks the block at
its pins against the model, and the slice bench drives the key link at full
rate and checks each result against the tree it has built. What a bench may
treat as free at the output is given in the interface specification, section
7.

The ordering rules of sections 7 to 9 are model-checked in two Murphi models,
the message model and the pipeline model. What they cover, what they leave out
and what they found are described in Protocol models.

18 Releases
===========

The releases of the block are listed below.

=======  ==============  =====================================================
Release  ID, IDCODE      Content
=======  ==============  =====================================================
1.0      0x0BA1_0100,    The block as specified here, without MIN_FREE_IDS.
         32'h10BA1001
1.1      0x0BA1_0101,    Release 1.0 with the register MIN_FREE_IDS and its
         32'h20BA1001    re-arm through STATUS_CLEAR bit 10.
1.2      0x0BA1_0101,    Release 1.1 with the frame start, the access after an
         32'h20BA1001    APB reset, the TAP's updates, the map clear during
                         BIST, the reset structure and the BIST_STATUS capture
                         as this specification and the interface
                         specification give them.
=======  ==============  =====================================================

Release 1.1 changes only the top's own logic. It was made as a functional ECO
on the routed database of release 1.0: the new and changed registers' logic
was synthesized from the release 1.1 RTL and copied into that database, with
the placement of every existing cell kept and the slice of release 1.0.

Release 1.2 also changes only the top's own logic, and keeps release 1.1's
identifiers. Its RTL, which holds release 1.1, is the project's own, and the
top is laid out from it in one run with the slice of release 1.0 (release
notes, section 6).
