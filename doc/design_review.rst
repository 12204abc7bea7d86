.. ----------------------------------------------------------------------
.. design_review.rst    Architecture review findings and their fixes
.. ----------------------------------------------------------------------

=========================
Gujrato-OBA Design Review
=========================

1 Findings
==========

The architecture was reviewed independently against the requirements before
design work began, and only faults that could be shown with a failing case
were reported. Rows O, L and B come from that review and cover ordinary
operation, limits and mode changes, and budgets. Rows R come from a second
review of the architecture after those fixes. Each finding below was found
real, and the architecture was changed. A serious finding gives wrong output,
a hang or a missed target.

The findings, their fixes and the tests or runs that cover them are listed
below. Bench runs are named as top or slice test=NAME.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, L1
     - Frames overlap at the output. Frame N's last key misses (31 cycles)
       while frame N+1's first key hits in the same slice (15 cycles) and
       passes it in the result queue. The merge either packs it into frame N
       or waits and deadlocks. A count that reaches zero in mid-frame closes
       the frame early, and an empty frame never closes.
     - serious
     - End-of-frame marker from the front end. Dispatch holds a frame's first
       key until the previous frame has closed, which happens when its marker
       has been dispatched and its count is zero. An empty frame closes with
       one beat with vis_tkeep zero.
     - top test=frames, message model
   * - O2, B2
     - The bitmap test-and-set reads a stale word. IDs 0 and 1 return in
       consecutive cycles, both read the word as zero, the second write clears
       bit 0, and brick 0 is listed twice in the frame. Serializing instead
       limits the output to 0.33 results a cycle.
     - serious
     - Two word registers with address compare in front of each bitmap macro,
       so no write is based on a stale read. Two accesses per 32 IDs in order,
       0.5 results a cycle for scattered first visits.
     - top test=bitmap, top test=workload (keys_per_kcycle)
   * - O3
     - Root table race. Two keys of one new root are looked up in consecutive
       cycles, both read null, and the root is allocated twice. Sibling roots
       2k and 2k+1 written from stale reads erase each other, because the
       table has no write mask.
     - serious
     - Register table of pending and recently written roots, compared with
       every lookup in the macro pipeline. Root words written by
       read-modify-write with a fresh sibling half.
     - top test=roots, message model
   * - O4, B3
     - A brick grant for each allocation over the registered link takes 6 to
       7 cycles at the leaf level (4 allowed) and gives 0.25 IDs a cycle
       against 0.5 needed. With the free list empty a slice waits forever.
     - serious
     - Three-entry brick buffer in each slice, refilled by credit. brick_empty
       level from the top.
     - slice test=latency, slice test=exhaust_ids, top test=exhaust
   * - O5, L4D
     - IDs returned over APB may still be held by their leaf slot. ID 5 of
       key k1 is returned and granted to k2, and both keys report ID 5.
     - serious
     - IDs return only by eviction of a brick key, which clears the leaf slot
       under a claim before the ID is freed.
     - top test=evict (planted fault evicted_id_unquarantined), slice
       test=evict
   * - L2
     - Configuration copied at a frame start mixes old and new pose, and a
       reset of one domain alone creates or loses a toggle edge.
     - serious
     - Staging set, commit and acknowledged toggle handshake. A frame uses
       the set pending when its first beat is taken. The far ends of the
       requests into the core are cleared only with the core reset, while
       the core end takes their toggles as its reference.
     - top test=config, top test=resets, directed runs frame_set,
       domain_reset and toggle_reset
   * - L3
     - Core reset alone in mid-traffic. After initialization the front end
       takes mid-frame beats as row 0, the open visible packet has no TLAST,
       and APB writes complete during the reset.
     - serious
     - Beats discarded until depth_tuser. depth_tready low until
       initialization and a commit. core_ready level to APB, with
       apb_pslverr while low. Sticky map_cleared bit. The packet cut is
       stated in the interface specification.
     - top test=resets, slice test=resets
   * - L4
     - Pool exhaustion hangs or corrupts the map. The last ID leaves a context
       waiting. A dropped alloc-root key leaves its root pending forever. A
       descent that links new nodes and then finds no ID leaves a reachable
       node that still holds a free-list link.
     - serious
     - A descent reserves every node and ID it needs before its first write,
       or writes nothing and returns a drop. root_fail on the root link.
     - slice test=exhaust_nodes, slice test=exhaust_ids, slice
       test=alloc_root, top test=exhaust, pipeline model, message model
   * - L5
     - BIST or scan leaves macros and pointers out of step. March C- leaves
       every word zero while the free-list heads keep their values, and
       shift makes random writes into the macros.
     - serious
     - BIST only when idle, with initialization after it or its abort. BIST
       start as a toggle. Macro enables held low by scan_en in shift, and a
       reset after shift.
     - top test=bist, slice test=bist, scan runs of the final netlists
       (sim-scan-slice, sim-scan-top: ce_in checked in shift, resets and
       traffic after it; sim-scan-bad must fail)
   * - B1
     - One node taken ahead per bank refills one node every three cycles, so
       four banks give 1.33 nodes a cycle against the 2 needed at one fully
       allocating descent every two cycles.
     - serious
     - Two free lists per bank and refills first in bank arbitration (2.67
       nodes a cycle). Replaced by the grouped free lists of R6.
     - slice test=workload (descents_per_kcycle), pipeline model
   * - B4
     - The virus load cannot be sustained for long, because a slice's 1,024
       nodes last about 256 fully allocating descents. Activity measured after
       exhaustion understates the IR load.
     - serious
     - The measured and power window is the burst before any pool falls below
       a tenth, bursts may repeat after a map clear, and SRAM power is the
       estimate at one access a cycle on every macro.
     - top and slice test=workload, power and IR checks of sign-off
   * - B5
     - Slice test pins on the south edge cannot be reached, because the
       slices stand on the top's south core edge and the top cannot route
       across them.
     - serious
     - Every slice port on the north edge.
     - floorplan check script in CI (pin sides), global route of the top
   * - R1
     - An evicted ID reused in the same frame hides the new brick. With the
       free list empty, brick A (ID 7) is listed in frame N and then evicted.
       ID 7 is granted at once to new brick B, whose result the bitmap drops
       as a repeat. In frame N+1 B is listed with new = 0, so the change of
       owner is never reported.
     - serious
     - Evicted IDs wait in an eight-entry quarantine until the frame open
       when they reached the top has closed. evict_busy while it is full.
     - top test=evict, message model
   * - R2
     - With TCK stopped, a core reset starts BIST. A BIST run leaves the TCK
       end of the start toggle at 1, and a core reset clears the core end,
       which then sees a change. The next TCK edge applies the pending TCK
       reset, and the second change starts a run that erases the live map.
       trst_n cannot reset the TAP without TCK.
     - serious
     - TAP flops reset asynchronously from trst_n and left out of the scan
       chains. The TCK end of the start toggle cleared asynchronously by
       core_rst_n, and the core end follows the synchronized toggle while
       the core reset is active.
     - top test=resets (planted fault tap_reset_synchronous), top test=bist,
       directed runs bist_update and toggle_reset
   * - R3
     - One lost depth row hangs the block. 479 of 480 rows arrive and then a
       beat with depth_tuser. The frame never gets its marker, dispatch holds
       the next frame forever, and only a core reset, which clears the map,
       recovers. Counting rows instead loses frame alignment.
     - serious
     - depth_tuser before the last row closes the open frame with an
       inserted marker. Beats after the last row are discarded until
       depth_tuser. Both set the sticky frame_error bit.
     - top test=short_frame (planted fault short_frame_no_marker, caught by
       the dispatch's frame-parity assertion)
   * - R4
     - Map clear and BIST leave granted IDs in the brick buffers. Slice 0
       holds IDs 100 to 102, the free list is refilled with 0 to 6,143, and
       ID 100 later goes to a second brick in slice 1. Up to 12 IDs are held
       twice.
     - serious
     - Map clear and the end of BIST reset every slice through its
       core_rst_n and restore the credit counters to three before the free
       list is refilled.
     - top test=clear, top test=bist, slice test=hazard (planted fault
       bricks_kept_over_clear, caught by the brick buffer's assertion)
   * - R5
     - Under output backpressure a repeat overtakes the allocating result.
       Context A allocates brick K, releases its claim and waits at a full
       result queue. Context B, with the same key beyond the filter, finds K
       and enters the queue first. The top lists K with new = 0 and drops A's
       result as a repeat.
     - serious
     - An allocating descent releases its claims only after its result has
       entered the result queue. The pipeline model checks that a brick's
       first result carries the new-brick flag.
     - slice test=hazard, slice test=backpressure, pipeline model. No
       planted fault: a claim released before its result is queued passed
       every slice run, because results leave the queue oldest first and a
       waiter's result can never pass the allocating one.
   * - R6
     - The slice's throughput minimum equals the banks' peak. A fully
       allocating descent needs eight accesses, so 500 descents a kcycle needs
       every access slot. In the measured window (about 230 descents) the
       first key's entry and the unfinished descents at the end give about
       484.
     - serious
     - One free list per bank of groups of eight rows. A refill read supplies
       eight nodes, so the descent needs about four and a half accesses. The
       figure counts finished descents.
     - slice test=workload, pipeline model
   * - none
     - Checked without a fault: macro areas, the slice and top outlines
       (92.6 x 185.2 um and 528 x 264 um at 0.15 um2 a cell), the IR split
       (1.25 x 2.4% = 3.0%), the SRAM read cycle at SS with 5% OCV (about
       600 ps of slack) and the port timing of the registered slice links.
     - none
     - none
     - floorplan check script in CI, timing and IR checks of sign-off

2 Review of the Landed Design
=============================

Both levels had passed sign-off in run R9 when the RTL, testbenches,
constraints, flow and run records were read again. Rows V cover function
and tests, rows P the physical design. Each fix below was made at its
cause, and each directed test was seen to fail on the RTL before its fix.
Run R12 is the whole ``make signoff`` from a clean checkout after the
fixes (runs/r12_closure_signoff.rst).

The findings, their fixes and the tests, runs and planted faults that
cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Ports live during reset. vis_tvalid was reset by the registered
       datapath reset and stayed high for two core edges after core_rst_n
       fell. apb_pready came from synchronous-reset flops, so a write that
       met apb_presetn completed with no effect, and a core-backed access
       registered before core_rst_n fell completed without apb_pslverr. The
       slices' valids and readies were still offered at the first edge of
       their reset, and key_ready at the first two edges of a core reset.
     - serious
     - The synchronized resets gate vis_tvalid, apb_pready and the slices'
       reset pins at once. A core-backed response turns into an error with
       read data 0 while the core is not ready. The slice's reset pin gates
       key_ready, res_valid, root_valid and brick_credit, with a 200 ps
       input budget for that pin.
     - top test=resets (every port from the first edge of each reset, APB
       accesses and a waiting COMMIT straddling both resets; planted fault
       vis_tvalid_in_reset), slice test=resets, make sim-sweep
   * - V2
     - EVICT written a few APB cycles after MAP_CLEAR was accepted and then
       ran on the cleared map. The reverse order and a BIST start meeting
       an eviction had no specified outcome.
     - serious
     - evict_busy counts an outstanding clear. MAP_CLEAR answers
       apb_pslverr while an EVICT is outstanding. A map clear or BIST start
       in the core waits until a taken eviction has finished. Each order is
       given in the interface specification, sections 8 and 13.
     - top test=evict (EVICT 0 to 8 APB cycles after MAP_CLEAR and the
       reverse; planted fault evict_during_clear), top test=smoke and
       test=bist (BIST start over the TAP around an accepted EVICT, both
       outcomes)
   * - V3
     - Resets never started from a random state, were swept only across the
       commit handshake, trst_n never met the BIST-start toggle, and the
       three resets were applied only at the same instant.
     - serious
     - A sweep testbench outside the sign-off bench, run by the simulator
       with random start states. 485 points: every core cycle of the commit,
       eviction, map clear, status clear and snapshot transfers with each
       reset, every half cycle of the BIST start with each reset and trst_n,
       staggered orders of all three resets, and random starts of the top
       (9) and the slice (2).
     - make sim-sweep (no failure after the V1 and V2 fixes, 175 before the
       slice fix), make sim-sweep-bad, both in make signoff
   * - V4
     - Mutant survivors: the context clock-gate enable, the context wake
       terms, the bank capture-mask constant, the slice's init_active
       enable and the top's March reset.
     - serious
     - Tests added for each (reset from a busy slice, CONTEXTS-1 repeats of
       one leaf key with bricks withheld, missing-leaf keys on one bank,
       assertions of the wake order and of key_ready against init_active).
       The mutants check simulates the RTL without its assertions, so the
       assertions kill none. The slice's hazard run then checked the wake
       schedule and the held-word bound of the specification, section 7.1,
       and the top's bitmap run gained frames confined to one slice. The
       capture-mask constant and three wake terms are caught in the slice,
       two wake terms in the top. The remaining survivors and their
       reasons are in section 3.
     - mutants check of both levels: control 18 of 20 (slice) and 16 of
       20 (top) against the bar of 14, R13
   * - V5
     - The scan benches tied the resets high and checked only chain
       continuity, and the status settle time was never read at its stated
       delay.
     - serious
     - The scan runs of both levels fail if a macro's ce_in rises while
       scan_en is high, then apply all three resets at their minimum
       lengths and run keys with known results. The top bench reads FRAMES
       at the stated settle time.
     - make sim-netlist on R12's netlists (sim-scan-slice, sim-scan-top,
       sim-scan-bad must fail), top test=smoke
   * - P1
     - The top's hold at its input ports was +4.6 ps at FF and flat hold
       +9.4 ps, although the flow repaired hold to 15 ps. No scripted
       post-route ECO existed.
     - serious
     - The last hold repair ran on global-route estimates, and the clock
       latencies shrank unevenly once extracted (44 ps at the port budget's
       reference register against 27 ps at the capture register), which
       took 28 ps of the path's margin unseen (R10a). A post-route ECO on
       extracted parasitics now repairs every mode at SS and FF to the
       hand-off margins, +25 ps setup at SS and +10 ps hold at FF
       (specification, section 3.4).
     - ECO reports of R12 (before and after), flat-timing held to the
       margins, flat-timing-bad
   * - P2
     - No clock-path transition limit. The worst clock-tree slew was
       105.7 ps at SS on a top leaf buffer.
     - moderate
     - 80 ps at SS on every clock pin in every mode's SDC (specification,
       section 16.2), trees of BUFx8 and stronger buffers aimed at 60 ps.
       The clock-tree check reads every pin of the tree at each corner and
       mode and fails over the limit.
     - check-physical-slice and check-physical-top in R12, their bad cases
   * - P3
     - The outline was recomputed from the netlist on every run.
     - moderate
     - DIE_AREA and CORE_AREA as numbers in each level's settings, derived
       in the specification, section 15.4. The floorplan check compares the
       layout with them.
     - die_area_um2 goal of sign-off, floorplan check and its bad case
   * - P4
     - The top's IR analysis feeds each slice's current at its middle row,
       and the bump rows were phased to that point. The drop at another
       bump phase was unknown.
     - moderate
     - The top's drop was run with the bump grid moved by half a pitch in x,
       in y and in both (R11): at most 0.947% on VDD and 0.637% on VSS,
       against the top's 1.4%. The integration notes give each figure.
     - own IR runs of R11
   * - P5
     - On a machine without Pillow, ``make signoff`` from a clean checkout
       of release 1.0 signed off both levels with R13's figures, but the
       steps ir-maps, ir-maps-bad and picture-cells stopped with
       ModuleNotFoundError for PIL. No install step provided it and the
       README did not name it.
     - moderate
     - One install step, scripts/install_packages.sh, installs every
       system package that the checks, pictures and views import (pytest,
       docutils, NumPy, Pillow, KLayout's Python module) and fails unless
       the system's Python then imports them all. CI runs it, and it is the
       first step of ``make signoff``. The README names the packages.
     - CI (every landing), step packages of ``make signoff``

3 Planted Faults and Mutant Survivors
=====================================

3.1 Planted faults
------------------

Each serious finding that a small patch can plant has a fault in the
sign-off configuration of its level, with the patch in tests/cases/faults/
(its first lines say 'deliberate test bug'). The faults check of R12
plants each in a copy of the project and requires the named run to fail.
The faults and the runs that caught them in R12 are listed below.

=============================  =====  ==========  ==========================================
Fault                          Level  Finding     Caught by
=============================  =====  ==========  ==========================================
evicted_id_unquarantined       top    O5, R1      test=evict
short_frame_no_marker          top    O1, R3      test=short_frame (frame-parity assertion)
tap_reset_synchronous          top    R2          test=resets
vis_tvalid_in_reset            top    V1          test=resets
evict_during_clear             top    V2          test=evict
bricks_kept_over_clear         slice  R4          test=hazard (brick buffer assertion)
=============================  =====  ==========  ==========================================

No fault is planted for R5. A claim released before its result is queued
passed every slice run, because results leave the queue oldest first and
a waiter's result can never pass the allocating one.

The release 1.1 configuration plants four faults of its own in the
low-water mark, with patches in tests/cases/faults/eco/ written against
the patched copy of the sources. Its smoke run goes on with the
low-water mark checks, and must fail on each. Each was first seen to fail
that run in the simulator, and the clean copy to pass it.

=============================  ==========================================  ==========================
Fault                          Rule broken                                 First error seen
=============================  ==========================================  ==========================
status_clear_rearm_ignored     STATUS_CLEAR bit 10 re-arms                 re-arm alone: MIN_FREE_IDS
                                                                           5620, 5628 expected
init_rearm_lost                the end of an initialization re-arms        power-on, at rest:
                                                                           MIN_FREE_IDS 0, 6132
                                                                           expected
snapshot_registered_min        the snapshot holds the minimum with the     MIN_FREE_IDS 5928 read
                               count of the same cycle                     after FREE_IDS 5927
min_follows_rises              the mark never rises between re-arms        after 8 evictions:
                                                                           MIN_FREE_IDS 5628, 5620
                                                                           expected
=============================  ==========================================  ==========================

3.2 Mutant survivors
--------------------

In R12 the control share of the mutants stood exactly at the bar (14 of
20) on both levels. Two checks were then added to the testbenches. The
slice's hazard run checks the result cycle of every waiter on one claim
and the 5-cycle bound of an allocation that holds its word, both stated
in the specification, section 7.1. The top's bitmap run ends with two
frames for each slice in turn whose keys all go to that slice, so that
all contexts of one slice wait on each other's claims. A context that
wakes out of turn is then left waiting on a node that no later key reads,
and the input stalls.

With them the slice catches 29 of 30 mutants over all modules and 18 of
20 in control logic, and the top 27 of 30 and 16 of 20, in the mutants
check of R13 (release 1.0).

After release 1.0 the top's testbench gained two directed parts, with the
RTL unchanged. The bitmap run now opens with eight rounds of frames for
each slice in turn, whose keys all go to that slice (picker seeds 60, 61,
66 and 63), and fails, naming the slice, when an open frame neither takes
a depth beat nor gives a visible beat for 3,000 cycles. The clear run,
after its memory test with a fault in slice 2's banks, moves the fault to
the banks of slices 0, 1 and 3 in turn, and each memory test must report
it in BIST_STATUS and in STATUS. Survivor 7 is now caught by the waiter
frames, and survivor 18 by the clear run. Mutants 91 and 103 are caught by
the waiter frames with their own seeds: with the same faults planted by
hand in a copy of the RTL, twelve other seeds for slices 0 and 2 caught
the fault of 91 in 10 cases and that of 103 in all 12. The catch of 7
rests on slice 2's seed 66, which brings a claim and a read of two rows
one bit apart into adjacent cycles of bank 2; none of twelve other seeds
caught it, and the waiter frames reach only 7 of the 256 bank, bit and
polarity faults of prior_row. The top's figures are now 29 of 30 and 16 of
20 (run R14). Release 1.2's top gives the same figures with the same
survivors, two of them renumbered by the draw (runs R17 to R19).

The mutants check simulates the RTL without its assertions, so the
design's own assertions kill none. The survivors left and their reasons
are listed below.

=========  =======  ===================================================  =================================================
Level      Number   Mutant                                               Reason it survives
=========  =======  ===================================================  =================================================
slice      25       bank read_valid reset value stuck at 1               one false decision while every context is in
                                                                         reset; nothing reaches the ports
slice      95       context clock-gate enable reset term stuck at 1      keeps an idle context clocked; power only
slice      106      waiting_next term !read_mine stuck at 0              the bank's read data always comes in the first
                                                                         cycle of waiting, so the term never acts
top        20       slice 2 key queue enabled during initialization      the top sends no key before core_ready
top        90       reset of the top March engine's check registers      no output changes, see below
top        101      bank entry_free_mask[3] stuck at 0 (slice 0)         a claim with no free entry reads again; only
                                                                         timing moves
top        107      core clear_take without its clear_busy term          APB refuses a second MAP_CLEAR until the first
                                                                         has finished
top        108      context woken reset value stuck at 0 (slice 1)       results come later but unchanged; the
                                                                         specification bounds only uncontended latency
=========  =======  ===================================================  =================================================

The top's March survivor (90) is the reset of the check register of the
top's March engine (u_march_root.check_data). Without its reset it copies
the engine's read enable, which the first reset edge clears, and the
engine's reset leaves a two-flop synchronizer, so it is low for at least
two edges. check_data is therefore 0 after every reset, as in the design.
The check did not prove it within its time.

The top's two new catches (91 and 103) depend on the random frames of the
bitmap run (seed 6): other seeds missed 91, and both are caught as a stall
of the depth input or by the watchdog, not by a dedicated check. The
slice's wake schedule is an exact table of cycles, so a later change of
the wake path or the result queue needs the table of section 7.1 renewed.
