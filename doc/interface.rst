.. ----------------------------------------------------------------------
.. interface.rst    Ports, links, formats and registers
.. ----------------------------------------------------------------------

====================================
Gujrato-OBA Interface Specification
====================================

1 Conventions
=============

This document gives what can be seen at the ports of ``oba_top`` and
``oba_slice``, fully enough to verify the block from. Ports whose names end in
``_n`` are active low. The clock column of each port table names the clock at
whose rising edge the port is sampled or launched. Resets are asserted
asynchronously (async), and ports marked static are held constant in a mode.

A stream or link with valid and ready transfers in a cycle in which both are
high. Valid and its data stay stable until taken, and valid does not depend on
ready. Bit vectors are numbered from 0 at the least significant bit.

2 Top ports
===========

2.1 Clocks and resets
---------------------

The clock and reset ports are listed below. Periods and modes are given in the
specification, section 3.

=============  ====  ====  =======  ==================================
Port           Dir   Bits  Clock    Meaning
=============  ====  ====  =======  ==================================
core_clk       in    1     none     core clock, 864 MHz
core_rst_n     in    1     async    core reset
apb_pclk       in    1     none     APB clock, up to 200 MHz
apb_presetn    in    1     async    APB reset
tck            in    1     none     TAP clock, 25 MHz
trst_n         in    1     async    TAP reset
=============  ====  ====  =======  ==================================

2.2 Data streams
----------------

The depth input and the visible list are AXI4-Stream ports on core_clk.

=============  ====  ====  ==========  =======================================
Port           Dir   Bits  Clock       Meaning
=============  ====  ====  ==========  =======================================
depth_tdata    in    64    core_clk    four depth pixels (section 5)
depth_tvalid   in    1     core_clk    beat valid
depth_tready   out   1     core_clk    beat accepted
depth_tuser    in    1     core_clk    first beat of a frame
depth_tlast    in    1     core_clk    last beat of a row
vis_tdata      out   64    core_clk    four visible-list entries (section 7)
vis_tkeep      out   8     core_clk    byte qualifiers, two per entry
vis_tvalid     out   1     core_clk    beat valid
vis_tready     in    1     core_clk    beat accepted
vis_tlast      out   1     core_clk    last beat of a frame
=============  ====  ====  ==========  =======================================

2.3 APB, TAP and test
---------------------

The APB slave follows the AMBA APB protocol with apb_pready and
apb_pslverr. The TAP follows IEEE 1149.1.

=============  ====  ====  ==========  =======================================
Port           Dir   Bits  Clock       Meaning
=============  ====  ====  ==========  =======================================
apb_psel       in    1     apb_pclk    slave select
apb_penable    in    1     apb_pclk    access phase
apb_pwrite     in    1     apb_pclk    write
apb_paddr      in    12    apb_pclk    byte address
apb_pwdata     in    32    apb_pclk    write data
apb_prdata     out   32    apb_pclk    read data
apb_pready     out   1     apb_pclk    access complete
apb_pslverr    out   1     apb_pclk    access refused (section 8.1)
tms            in    1     tck         TAP mode select
tdi            in    1     tck         TAP data in
tdo            out   1     tck         TAP data out, launched on the falling
                                       edge
scan_en        in    1     static      scan shift enable
test_mode      in    1     static      test mode, reset synchronizers
                                       bypassed
scan_in        in    20    chain       scan chain inputs
scan_out       out   20    chain       scan chain outputs
=============  ====  ====  ==========  =======================================

Chains 0 to 3 belong to the top, and slice i takes chains 4+4i to 4+4i+3. The
clock of each chain is given in the specification, section 14. The RTL ties
scan_out low, and the chains are stitched during layout.

3 Slice ports and links
=======================

3.1 Ports
---------

All ports of ``oba_slice`` except scan_en and test_mode are on core_clk.
Each output comes from a flop and each input goes into a flop, except that a
ready may pass one gate into a hold enable. The ports are listed below by
link.

================  ====  ====  ========  =======================================
Port              Dir   Bits  Clock     Meaning
================  ====  ====  ========  =======================================
core_clk          in    1     none      core clock
core_rst_n        in    1     core_clk  reset, synchronous, from a top flop
key_valid         in    1     core_clk  key valid
key_ready         out   1     core_clk  key accepted
key_coord         in    21    core_clk  brick key
key_root_ptr      in    10    core_clk  root node index
key_alloc_root    in    1     core_clk  allocate the root node
key_evict         in    1     core_clk  evict the brick
key_frame         in    1     core_clk  frame parity
res_valid         out   1     core_clk  result valid
res_ready         in    1     core_clk  result accepted
res_brick         out   13    core_clk  brick ID
res_new           out   1     core_clk  brick allocated by this key
res_frame         out   1     core_clk  frame parity of the key
res_drop          out   1     core_clk  key dropped, nothing written
res_evicted       out   1     core_clk  result of an eviction
root_valid        out   1     core_clk  root report, one-cycle pulse
root_fail         out   1     core_clk  root allocation failed
root_index        out   9     core_clk  root index of the report
root_ptr          out   10    core_clk  new root node index
brick_credit      out   1     core_clk  one ID taken from the brick buffer
brick_gnt_valid   in    1     core_clk  brick grant, one-cycle pulse
brick_gnt_id      in    13    core_clk  granted brick ID
brick_empty       in    1     core_clk  no ID can be granted
bist_start        in    1     core_clk  start the slice BIST, one-cycle pulse
bist_done         out   1     core_clk  slice BIST finished
bist_fail         out   1     core_clk  slice BIST found a fault
scan_en           in    1     static    scan shift enable
test_mode         in    1     static    test mode
scan_in           in    4     core_clk  scan chain inputs
scan_out          out   4     core_clk  scan chain outputs, tied low in RTL
================  ====  ====  ========  =======================================

3.2 Key and result links
------------------------

The key and result links use valid and ready. key_ready is low while the slice
is in reset or initializing its node lists. The slice returns exactly one
result for each key taken. res_frame echoes key_frame, which carries no meaning
for an eviction. Results of one slice may leave in any order, except that a
result that finds a brick follows the result that allocated it. The latency
bound is given in the specification, section 5.

The outcome of each key is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 10 12

   * - Key and state
     - res_brick
     - res_new
     - res_drop
     - res_evicted
   * - Lookup, brick present (hit)
     - its ID
     - 0
     - 0
     - 0
   * - Lookup, path missing, nodes and ID reserved (allocated)
     - new ID
     - 1
     - 0
     - 0
   * - Lookup, nodes or ID exhausted (dropped, nothing written)
     - 0
     - 0
     - 1
     - 0
   * - Eviction, brick present (leaf slot cleared)
     - evicted ID
     - 0
     - 0
     - 1
   * - Eviction, path or brick missing (nothing changed)
     - 0
     - 0
     - 1
     - 1

A key with key_alloc_root set allocates the root node and all levels below it,
and its key_root_ptr is ignored. An eviction does not carry key_alloc_root.

3.3 Root link
-------------

The slice sends one root report for each key with key_alloc_root set, as a
one-cycle pulse of root_valid, and the top always takes it. Once the slice has
reserved all the nodes and the ID, and before its first write, it reports
root_fail = 0 with the key's root index in root_index and the new root node in
root_ptr. If it cannot reserve them all, it reports root_fail = 1 and returns
a drop result. The report always precedes the key's result.

3.4 Brick link
--------------

Brick IDs reach the slice against credits. The rules are:

- The top holds a credit count for each slice, three after a slice reset.
- A grant is a one-cycle pulse of brick_gnt_valid with brick_gnt_id. The top
  sends it only against a credit, which the grant uses up.
- The slice pulses brick_credit for one cycle each time it takes an ID out of
  its three-entry buffer. The pulse returns one credit.
- brick_empty is a level. It is high while the top's free list is empty and
  no grant is on its way to this slice. IDs in quarantine do not count.
- A descent that needs an ID while the buffer is empty returns a drop if
  brick_empty is high, and waits if it is low.

3.5 BIST and reset
------------------

The top pulses bist_start only while the slice is idle. bist_done is a level,
cleared at bist_start and set when the slice BIST has finished. bist_fail is
valid while bist_done is high. After its BIST the slice relinks its node
lists, empties its brick buffer and returns no credits. The top then resets
the slice.

While core_rst_n is low, key_ready, res_valid, root_valid and brick_credit
are low, also at the first core_clk edge that samples it low, because the
pin gates each of them. That path crosses the slice, so core_rst_n has an
input budget of 200 ps, against 700 ps for every other input and output of
the links, counted from the mean clock arrival at the slice's registers.

The slice is reset by core_rst_n low for at least four cycles. It then writes
its group heads with key_ready low. key_ready rises with the 35th rising edge
of core_clk that samples core_rst_n high, well within the top's
initialization.

4 Pin order
===========

Pins are placed in the order of the tables below, vector bits in increasing
index order, so that the first pin of each table is at the west end of its
edge.

4.1 Top, north edge
-------------------

The north edge carries the mapping fabric's interfaces, west to east, in the
fabric router's order. core_clk sits near the centre of the edge.

=====  ==============================================================  =====
Group  Pins                                                            Count
=====  ==============================================================  =====
1      depth_tdata[0] to depth_tdata[63]                               64
2      depth_tvalid, depth_tready, depth_tuser, depth_tlast            4
3      core_clk, core_rst_n                                            2
4      vis_tdata[0] to vis_tdata[63]                                   64
5      vis_tkeep[0] to vis_tkeep[7]                                    8
6      vis_tvalid, vis_tready, vis_tlast                               3
Total                                                                  145
=====  ==============================================================  =====

4.2 Top, south edge
-------------------

The south edge carries APB, TAP and test, west to east, within the west
column of the floorplan (122 um wide).

=====  ==============================================================  =====
Group  Pins                                                            Count
=====  ==============================================================  =====
1      apb_pclk, apb_presetn, apb_psel, apb_penable, apb_pwrite         5
2      apb_paddr[0] to apb_paddr[11]                                   12
3      apb_pwdata[0] to apb_pwdata[31]                                 32
4      apb_prdata[0] to apb_prdata[31]                                 32
5      apb_pready, apb_pslverr                                         2
6      tck, trst_n, tms, tdi, tdo                                      5
7      scan_en, test_mode                                              2
8      scan_in[0] to scan_in[19]                                       20
9      scan_out[0] to scan_out[19]                                     20
Total                                                                  130
=====  ==============================================================  =====

4.3 Slice, north edge
---------------------

All slice pins are on the north edge, west to east, in the order that the top
writes for the edge facing it.

=====  ==============================================================  =====
Group  Pins                                                            Count
=====  ==============================================================  =====
1      scan_en, test_mode, scan_in[0] to scan_in[3],                   10
       scan_out[0] to scan_out[3]
2      bist_start, bist_done, bist_fail                                3
3      key_valid, key_ready, key_coord[0] to key_coord[20],            36
       key_root_ptr[0] to key_root_ptr[9], key_alloc_root,
       key_evict, key_frame
4      core_clk, core_rst_n                                            2
5      res_valid, res_ready, res_brick[0] to res_brick[12], res_new,   19
       res_frame, res_drop, res_evicted
6      root_valid, root_fail, root_index[0] to root_index[8],          21
       root_ptr[0] to root_ptr[9]
7      brick_credit, brick_gnt_valid, brick_gnt_id[0] to               16
       brick_gnt_id[12], brick_empty
Total                                                                  107
=====  ==============================================================  =====

5 Depth input
=============

5.1 Beat format
---------------

A beat carries four pixels. Pixel k (k = 0 to 3, 0 leftmost) is in bits
[16k+15:16k] of depth_tdata and holds the depth in millimetres. A pixel of 0
has no depth and gives no keys. depth_tuser marks the first beat of a frame
and depth_tlast the last beat of each row. A row is IMAGE_WIDTH/4 beats and a
frame IMAGE_HEIGHT rows.

5.2 Acceptance
--------------

depth_tready is low in these states:

- core reset and initialization
- after a core reset, until a configuration has been committed
- map clear and BIST, from the stop given below until the following
  initialization has ended
- after a frame's last row has been taken, until the bitmap of the next
  frame's parity has been cleared (the extra beats of a long frame wait too)
- while a beat with depth_tuser waits for its frame to start
- while the key path is full

A map clear stops the depth input about three core cycles after its
MAP_CLEAR write completes, also when an eviction that the core has taken is
still finishing, although the clear itself is taken after the eviction. The
input stays stopped until the map clear's initialization has ended, also
while the clear waits behind a BIST run. A BIST start stops the input about
four core cycles after the falling edge of TCK in Update-DR that makes the
start. Beats taken before the stop belong to the frame that the map clear or
BIST closes.

After each initialization the front end takes and discards beats until one
with depth_tuser, which starts frame parity 0. These discarded beats do not
set frame_error.

5.3 Frames that end early or late
---------------------------------

A row ends at the beat with depth_tlast. The other cases are handled as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - depth_tlast before IMAGE_WIDTH/4 beats
     - The row ends there, and the missing pixels give no keys.
   * - depth_tlast after IMAGE_WIDTH/4 beats
     - Pixels past the width are ignored, and the row ends at depth_tlast.
   * - depth_tuser before the frame's last row has ended (short frame)
     - The open frame is closed at once by inserting its end-of-frame marker,
       STATUS.frame_error is set, and the beat starts the new frame.
   * - Beats after the last row and before the next depth_tuser (long frame)
     - The beats are discarded and STATUS.frame_error is set.

IMAGE_WIDTH must be a multiple of four from 4 to 1,024, and IMAGE_HEIGHT must
be from 1 to 1,024. Other values are not supported.

6 Ray arithmetic
================

The front end computes keys from the active configuration set (section 9)
exactly as below. The reference model and the RTL must agree bit for bit.

The registers used are POS_X/Y/Z (unsigned 16 bits, unit 1/256 brick),
D0, DU and DV (three signed 18-bit components each, unit 2^-20 brick per
millimetre), BAND and BAND_STEP (unsigned 16 bits, millimetres), IMAGE_WIDTH
and IMAGE_HEIGHT. Components are indexed by c in {x, y, z}.

::

    frame start:      row_dir   = D0
    after each row:   row_dir   = row_dir + DV      (18-bit wrap per component)
    row start:        pixel_dir = row_dir
    after each pixel: pixel_dir = pixel_dir + DU    (18-bit wrap per component)

    for a pixel of depth d != 0, k = 0 to 3:
      s_k   = d - BAND + k * BAND_STEP              (signed, 19 bits)
      no key if s_k <= 0 or s_k > 65535
      pos_c = POS_c + ((s_k * pixel_dir_c) >>> 12)
      no key unless 0 <= pos_c < 32768 for c = x, y and z
      key   = {pos_x[14:8], pos_y[14:8], pos_z[14:8]}

In the product s_k is taken as unsigned 16 bits and pixel_dir_c as signed 18
bits, giving a signed 34-bit product that is shifted arithmetically. The sum
is formed at full width (23 bits signed suffice), so it does not wrap.

Samples are taken in order k = 0 to 3, pixels in order within a beat and beats
in order. A recent-key filter then drops a key equal to one of the last eight
distinct keys issued in the frame, and the oldest of the eight is replaced by
each new key. The filter is emptied at each frame start. The front end takes
a beat at most every second cycle and issues at most one key a cycle. While
dispatch takes every key, a beat therefore costs at least two cycles. Within
it a pixel with depth costs one cycle for each sample with 0 < s_k <= 65535,
at least one and at most four, and a zero pixel costs none. An end-of-frame
marker follows the frame's last key, also in a frame without keys.

7 Visible list
==============

Each beat carries four 16-bit entries, entry j in bits [16j+15:16j] of
vis_tdata, filled from j = 0. The entry format is given below.

========  ================================================================
Bits      Meaning
========  ================================================================
15        new-brick flag
14:13     zero
12:0      brick ID
========  ================================================================

vis_tkeep has two bits per entry, bits [2j+1:2j] for entry j, and a beat
carries 8'h03, 8'h0F, 8'h3F or 8'hFF. Unused entries are zero. Only a frame's
last beat may be partly filled. vis_tlast marks the frame's last beat, and a
frame without entries is one beat with vis_tkeep zero and vis_tlast high.

Within a frame the order of entries is free and the set is exact. Every brick
found or allocated in the frame appears once, and dropped keys and evictions
give no entry. The new-brick flag is 1 only in the frame in which the brick
was allocated. The ID that a new brick receives is free, and the ID that a
brick keeps is fixed until it is evicted. Frames leave in order, and frame N's
beat with vis_tlast precedes every entry of frame N+1. A core reset cuts an
open packet, which then has no beat with vis_tlast.

8 APB registers
===============

8.1 Access rules
----------------

All registers are 32 bits wide. apb_paddr[1:0] are ignored, reserved bits read
0, and writes to them are ignored. The access rules are:

- apb_pready is high in the access phase, except for a COMMIT that must wait
  (section 9), while the APB logic is in reset, and for a core register
  until two status snapshots have arrived since the APB logic left reset (a
  few APB cycles). An access started in the cycle after apb_presetn rises
  therefore waits and then completes normally.
- Registers marked core answer with apb_pslverr and have no effect while
  core_ready is low.
- An unmapped address, and a write to a read-only register, answer with
  apb_pslverr and have no effect.
- A read of a write-only register returns 0 without error, subject to the
  rule for core registers.
- An access that answers with apb_pslverr returns read data 0.
- A write that completes without apb_pslverr takes effect once.

8.2 Register map
----------------

The register map is listed below. The reset column gives the value after the
reset named, and staging registers hold the values written until the next
APB reset.

.. list-table::
   :header-rows: 1
   :widths: 12 15 13 22 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0BA1_0101
     - block identifier (section 8.4)
   * - 0x004
     - COMMIT
     - WO, core
     - none
     - write 1 to bit 0 to commit the staging set (section 9). A write
       with bit 0 clear has no effect.
   * - 0x008
     - STATUS
     - RO, core
     - 0 (core_rst_n)
     - status bits (section 8.3)
   * - 0x00C
     - STATUS_CLEAR
     - WO, core
     - none
     - write 1 to bit 1, 2, 3 or 9 to clear that sticky STATUS bit, and
       1 to bit 10 to re-arm MIN_FREE_IDS (section 10.1)
   * - 0x010
     - EVICT_KEY
     - RW
     - 0 (apb_presetn)
     - [20:0] brick key to evict
   * - 0x014
     - EVICT
     - WO, core
     - none
     - write 1 to bit 0 to evict the key that EVICT_KEY holds at this
       write, refused while evict_busy (section 13). A write with bit 0
       clear has no effect.
   * - 0x018
     - MAP_CLEAR
     - WO, core
     - none
     - write 1 to bit 0 to drain and reinitialize, refused while
       clear_busy or while an EVICT is outstanding (section 13). A write
       with bit 0 clear has no effect.
   * - 0x020
     - KEYS
     - RO, core
     - 0 (core_rst_n)
     - [31:0] counter (section 10)
   * - 0x024
     - DROPS
     - RO, core
     - 0 (core_rst_n)
     - [31:0] counter
   * - 0x028
     - ENTRIES
     - RO, core
     - 0 (core_rst_n)
     - [31:0] counter
   * - 0x02C
     - FRAMES
     - RO, core
     - 0 (core_rst_n)
     - [31:0] counter
   * - 0x030
     - EVICTIONS
     - RO, core
     - 0 (core_rst_n)
     - [31:0] counter
   * - 0x034
     - FREE_IDS
     - RO, core
     - see section 10
     - [12:0] IDs in the free list
   * - 0x038
     - MIN_FREE_IDS
     - RO, core
     - 0 (core_rst_n)
     - [12:0] lowest FREE_IDS since the last re-arm (section 10.1)
   * - 0x100
     - IMAGE_WIDTH
     - RW staging
     - 0 (apb_presetn)
     - [10:0] pixels a row
   * - 0x104
     - IMAGE_HEIGHT
     - RW staging
     - 0 (apb_presetn)
     - [10:0] rows a frame
   * - 0x108
     - BAND
     - RW staging
     - 0 (apb_presetn)
     - [15:0] half band width, mm
   * - 0x10C
     - BAND_STEP
     - RW staging
     - 0 (apb_presetn)
     - [15:0] sample step, mm
   * - 0x110, 0x114, 0x118
     - POS_X, POS_Y, POS_Z
     - RW staging
     - 0 (apb_presetn)
     - [15:0] camera position, 1/256 brick
   * - 0x120, 0x124, 0x128
     - D0_X, D0_Y, D0_Z
     - RW staging
     - 0 (apb_presetn)
     - [17:0] signed, direction of the first pixel
   * - 0x130, 0x134, 0x138
     - DU_X, DU_Y, DU_Z
     - RW staging
     - 0 (apb_presetn)
     - [17:0] signed, step per pixel
   * - 0x140, 0x144, 0x148
     - DV_X, DV_Y, DV_Z
     - RW staging
     - 0 (apb_presetn)
     - [17:0] signed, step per row

Reads of the staging registers return the staging set, not the active set.
Reads of the RO core registers return the latest status snapshot (section
10). STATUS also shows what the APB side already knows. Its sticky bits read
as cleared from the completion of the STATUS_CLEAR write that clears them.
evict_busy, clear_busy and config_pending read high from the completion of
the EVICT, MAP_CLEAR and COMMIT write respectively.

8.3 STATUS
----------

The STATUS fields are listed below. Sticky bits are set by the event named and
cleared only through STATUS_CLEAR or a core reset. A set event that meets a
clear leaves the bit set.

=====  ===============  ======  ==============================================
Bit    Name             Kind    Meaning
=====  ===============  ======  ==============================================
0      core_ready       level   low from a core reset or the start of an
                                initialization until it ends (reads 1
                                whenever STATUS answers without error)
1      map_cleared      sticky  an initialization has cleared the map
2      frame_error      sticky  a short or long frame was seen
3      drop_seen        sticky  a key was dropped for want of a node or ID
4      evict_busy       level   an EVICT is outstanding (from the
                                completion of its write), an eviction is in
                                flight, the quarantine is full, a map clear
                                is outstanding or in progress, or BIST is in
                                progress
5      clear_busy       level   a map clear is outstanding (section 13) or in
                                progress
6      config_pending   level   a committed set is not yet active
7      bist_running     level   a BIST start has been taken, and the run and
                                the initialization after it have not ended
8      bist_fail        level   the last BIST run found a fault
9      evict_miss       sticky  an eviction found no brick
=====  ===============  ======  ==============================================

8.4 ID
------

The ID register identifies the block and its release. Its fields are listed
below.

=====  ======  ==============================================
Bits   Value   Field
=====  ======  ==============================================
31:16  0x0BA1  part number, as in the IDCODE (section 11)
15:8   0x01    major release
7:0    0x01    minor release
=====  ======  ==============================================

Release 1.0 reads 0x0BA1_0100.

9 Configuration commit
======================

Configuration takes effect as a whole at a frame start, in these steps:

1. Software writes the staging registers, in any order.
2. A COMMIT write copies the staging set into a held set in the APB domain
   and sends a request to the core. config_pending rises.
3. The core copies the held set into its pending set and acknowledges
   within four core cycles of the apb_pclk edge that completes the COMMIT
   write. Where a beat with depth_tuser has been taken on the pending set,
   a set that arrives before that frame has started is copied, and
   acknowledged, once the frame has started. A further COMMIT waits with
   apb_pready low until the acknowledgement.
4. At the next frame start (the next beat with depth_tuser that is taken) the
   pending set becomes the active set and config_pending falls.

A commit acknowledged before a frame start replaces a pending set that has
not yet become active. A frame uses one set throughout. After a core reset the
first commit is needed before depth_tready rises, and the first frame uses
that set. Staging registers may be written again as soon as the COMMIT write
has completed.

10 Status snapshot and counters
===============================

The core sends a snapshot of its status bits and counters, taken in one core
cycle, with a toggle. The APB side keeps it stable, acknowledges it, and the
core then sends the next. The fields of one snapshot therefore agree with each
other. Once the core's state stops changing, a read made 8 APB cycles plus 8
core cycles later returns the final values.

The counters are listed below. They wrap at 2^32 and are cleared only by a
core reset.

==========  ===================================================================
Counter     Counts
==========  ===================================================================
KEYS        lookup keys taken by dispatch from the front end, whether later
            dropped or not (evictions and end-of-frame markers excluded)
DROPS       lookup keys dropped for want of a node or an ID, in a slice or
            after a failed root allocation
ENTRIES     visible-list entries, counted when packed into a beat, so up to
            12 entries may still wait for vis_tready
FRAMES      frames closed, empty frames included
EVICTIONS   evicted IDs placed on the free list after quarantine. Whether an
            ID still in quarantine when a map clear or BIST closes its frame
            is counted is free, because the initialization empties the
            quarantine.
FREE_IDS    IDs the free list can grant now, not counting the quarantine and
            the slices' brick buffers
==========  ===================================================================

FREE_IDS reads 6,132 after initialization, once the twelve brick-buffer
entries have been granted.

10.1 Free ID low-water mark
---------------------------

MIN_FREE_IDS holds the lowest value that FREE_IDS has taken since it was last
re-armed, so software can schedule evictions before the free list runs dry. A
re-arm loads the current FREE_IDS. MIN_FREE_IDS is re-armed at the end of
every initialization (after a core reset, a MAP_CLEAR and a BIST run), in the
cycle after map_cleared is set, and when the core takes a STATUS_CLEAR write
with bit 10 set. It travels in the status snapshot with the counters, so a
read of FREE_IDS and one of MIN_FREE_IDS from the same snapshot satisfy
MIN_FREE_IDS <= FREE_IDS, and the read delay above holds for it too. It reads
0 from a core reset until the first snapshot after the initialization, and
6,132 once the brick buffers have been filled.

The outcomes of re-arms that meet other events are listed below.

================================  ============================================
Case                              Outcome
================================  ============================================
A re-arm in a cycle in which      The re-arm loads the value that FREE_IDS
FREE_IDS changes                  holds in that cycle. The new value is
                                  compared in the next cycle, so a decrease is
                                  never lost and an increase is not taken.
A STATUS_CLEAR re-arm taken       It loads the value of that cycle (0 while
during an initialization          the free list is refilled). The re-arm at
                                  the end of the initialization follows and
                                  loads the full count.
A STATUS_CLEAR re-arm taken in    Both load the same value.
the cycle of the re-arm at the
end of an initialization
A STATUS_CLEAR write that sets    The re-arm and the sticky clears are carried
bit 10 together with sticky bits  by one transfer and take effect in the same
                                  core cycle. A read shows the sticky clears
                                  from the completion of the write (section
                                  8.2) but the re-arm only from the first
                                  snapshot taken after the core has taken the
                                  write, so STATUS and MIN_FREE_IDS need not
                                  change together.
================================  ============================================

MIN_FREE_IDS and the re-arm through STATUS_CLEAR bit 10 hold from release 1.1.
In release 1.0 address 0x038 is unmapped and bit 10 of STATUS_CLEAR is
ignored.

11 TAP
======

The TAP has a 4-bit instruction register, which captures 4'b0001 in
Capture-IR. Its instructions are listed below.

===========  ===============  =====  ========================================
Code         Instruction      DR     Function
===========  ===============  =====  ========================================
4'b0001      IDCODE           32     identification, selected after
                                     Test-Logic-Reset
4'b0010      BIST_START       1      Update-DR with a 1 starts BIST
4'b0011      BIST_STATUS      3      {running, fail, done}, captured in
                                     Capture-DR, shifted-in bits ignored
4'b1111      BYPASS           1      bypass, also for every other code
===========  ===============  =====  ========================================

The IDCODE is 32'h20BA1001, made up as follows. Release 1.0 gives
32'h10BA1001, with version 0x1.

=========  =========  ===================================
Bits       Value      Field
=========  =========  ===================================
31:28      0x2        version
27:12      0x0BA1     part number
11:1       0x000      manufacturer
0          1          IDCODE marker
=========  =========  ===================================

tdo changes on the falling edge of tck and is driven low outside Shift-IR and
Shift-DR. As IEEE 1149.1 asks, the instruction is latched in Update-IR and
BIST_START's bit in Update-DR on the falling edge of tck, so a start is made
at the falling edge in Update-DR, also when tck then stops low. The block has
no boundary-scan register, so codes that IEEE 1149.1 gives to boundary scan
select BYPASS. trst_n resets the TAP asynchronously, also with tck stopped,
and tms must be high at the first rising edge of tck after trst_n rises.

A BIST start while a run is requested or in progress is ignored, and one
given during a core reset is discarded. trst_n makes no start and takes back
none that was made before it. done is set at the end of a run and cleared at
the next start, fail is valid with done, and running is high from the start
being taken until the run and the initialization after it have ended. A core
reset clears all three. BIST_STATUS captures only a state that two rising
edges of tck in a row have sampled, so a capture reads the state before a
change or the state after it, about four tck periods late.

12 Resets at the ports
======================

The ports behave as follows during each reset and after it ends. The minimum
lengths are derived in the specification, section 11.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the reset
   * - core_rst_n
     - depth_tready, vis_tvalid and the slices' key_ready are low while
       core_rst_n is low, also at the first core_clk edge that samples it
       low. An open visible-list packet is cut.
       Core registers answer with apb_pslverr and have no effect, also in an
       access that started before the reset, and a COMMIT waiting for its
       acknowledgement completes with apb_pslverr.
     - Initialization runs with depth_tready low. Core registers answer once
       core_ready is high. depth_tready rises after a commit, and beats are
       discarded until one with depth_tuser.
   * - apb_presetn
     - No APB access is answered. apb_pready is low from the first apb_pclk
       edge of the reset, so an access that meets the reset does not complete
       until the master leaves it, and a write has no effect. The depth input
       and the visible list go on with the active set.
     - apb_pready is low until the APB logic leaves reset. Staging registers
       and EVICT_KEY read 0. An access to a core register waits until two
       status snapshots have arrived and then answers with the current
       values, without apb_pslverr while core_ready is high. A request
       written before the reset is carried out.
   * - trst_n
     - The TAP is in Test-Logic-Reset, and tdo is low.
     - IDCODE is selected. No BIST start has been created, and a start made
       before the reset stands.

13 Contention
=============

The table below gives the outcome wherever requests can meet on one address or
resource. Where the order is free, any order listed is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two keys on one node (different slots)
     - The second waits for the first's claim and reads the node again. Both
       slots end set, each key gets its own result, and which one writes
       first is free.
   * - Two keys on one leaf slot (one key twice, beyond the filter)
     - One allocates and returns new = 1. The other finds the brick after the
       claim is released and returns new = 0 with the same ID. The visible
       list shows the brick once with new = 1. Which key allocates is free.
   * - Two keys of one new root
     - The first is sent with key_alloc_root and the others wait at the top,
       so the root is allocated once.
   * - Sibling roots in one root table word (2k and 2k+1)
     - The two roots go to different slices, and both halves end written. The
       order of the two writes is free.
   * - Two results in one bitmap word
     - Both bits are set and each ID is listed once in the frame, also in
       consecutive cycles.
   * - A repeat of a new brick in the same frame
     - The allocating result reaches the top first, so the brick is listed
       once with new = 1, also while the output is stalled.
   * - An eviction against an allocation of the same key
     - The order is free. Either the eviction comes first, finds no brick and
       sets evict_miss while the allocation goes on, or the allocation
       completes and is listed with new = 1, and the eviction then clears the
       slot and returns the ID.
   * - An eviction against a lookup of the same key
     - The order is free. Either the lookup finds the brick and lists its ID
       with new = 0 before the eviction, or the eviction comes first and the
       lookup allocates a new brick with new = 1.
   * - Evictions and the frame boundary
     - An evicted ID stays in quarantine until the frame open when it reached
       the top has closed, or is freed at once when no frame is open. It is
       not granted again in the frame in which it was listed.
   * - A frame boundary against late results
     - Dispatch holds frame N+1's first key until frame N has closed. Frame
       N's beat with vis_tlast precedes every entry of frame N+1.
   * - A short or long frame
     - As in section 5.3.
   * - A frame with no keys or no entries
     - One beat with vis_tkeep zero and vis_tlast high.
   * - A commit against a frame start
     - The frame uses, as a whole, the set that is pending in the cycle in
       which its beat with depth_tuser is taken, or the active set if none
       is. A commit that reaches the core after that cycle goes to a later
       frame (section 9, step 3). config_pending falls when the set becomes
       active.
   * - Two commits
     - The second waits with apb_pready low until the first is acknowledged.
       The later set replaces an earlier one that is not yet active.
   * - A core reset in mid-packet
     - The visible-list packet has no vis_tlast. The next beat after the
       reset belongs to a new frame of parity 0. Depth beats of the cut frame
       are discarded until depth_tuser.
   * - An APB access while the core is in reset or initializing
     - Core registers, COMMIT included, answer with apb_pslverr and have no
       effect. ID, EVICT_KEY and the staging registers answer normally.
   * - An eviction while another is busy, or during map clear or BIST
     - EVICT answers with apb_pslverr and has no effect. A map clear counts
       from its MAP_CLEAR write, while it is outstanding (written and not yet
       acknowledged in a status snapshot), until it has ended.
   * - A map clear against an eviction
     - A MAP_CLEAR written while an EVICT is outstanding (accepted and not
       yet acknowledged in a status snapshot) answers with apb_pslverr and
       has no effect. Once acknowledged, the eviction has been taken by the
       core, and a map clear taken later starts only after the eviction has
       finished. The eviction therefore always acts on the map as it was
       before the clear.
   * - A BIST start against an eviction
     - An eviction that the core has taken finishes before the test starts.
       An EVICT that reaches the core after the BIST start was taken waits
       until the test and the initialization after it have ended, then runs
       on the cleared map and sets evict_miss.
   * - A map clear against traffic
     - The open frame is closed at once and ends with vis_tlast, without
       frame_error. In-flight keys complete, then the map is cleared. The
       active set is kept.
   * - A map clear against a BIST start
     - Both run, one after the other in either order, and each ends with an
       initialization.
   * - BIST against traffic
     - BIST waits until the core is idle. The open frame is closed at once as
       for a map clear, the depth input stalls, and the map is cleared after
       the test.
   * - A sticky bit set while it is cleared
     - The bit stays set.
   * - A slice that needs an ID while none is free
     - With brick_empty high the descent returns a drop. While an ID is on its
       way brick_empty stays low and the descent waits.
