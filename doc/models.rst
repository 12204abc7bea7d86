.. ----------------------------------------------------------------------
.. models.rst    Protocol models and their findings
.. ----------------------------------------------------------------------

===============
Protocol models
===============

The ordering rules of the allocator (the specification, section 3) are checked
by two Murphi models in ``model/murphi``. The message model follows keys, roots,
brick grants and results between the top and two slices. The pipeline model
follows one slice's descent engine cycle by cycle. Both are cut to the smallest
size at which requests still collide. ``make model`` builds each with rumur,
compiles the generated C and runs it. It runs outside CI.

1 Message model
===============

The message model (``message.m``) holds the top and two slices. Its two roots
are the two halves of one root-table word, and the hash sends them to different
slices, so slice 0 owns root 0 and slice 1 owns root 1. Root 0 has two brick
keys on separate leaf nodes and root 1 has one, so a root costs two nodes and a
second leaf of root 0 finds the node pool empty.

The top contains the front end, which emits the keys of each frame and its
end-of-frame marker. Dispatch has two lookup stages (the root-table read and
the resolution against the register table of pending and written roots), the
frame hold and the in-flight counts per parity. Root messages are written into
the word by read-modify-write, one at a time. The brick free list grants
against one credit per slice over a grant link, and credits return over their
own link. Evicted IDs wait in the quarantine. The result merge takes results
from either slice in any order and tests them against the visited bitmap of
their parity. An APB eviction of key 0 of root 0 and a map clear can be issued
at any time.

A slice takes keys from a one-entry key queue into one context. A descent is
one atomic step that reads, reserves and writes, and a second step puts its
result into a one-entry result queue. Every receiving rule checks that the
message is one that its state expects, and fails the run otherwise.

The sizes of the message model are given in the table below.

===========================  ================================================
Item                         Size in the model
===========================  ================================================
Slices                       2
Roots                        2, one root-table word
Brick keys                   3 (two of root 0, one of root 1)
Nodes per slice              2
Brick IDs                    2
Brick credits per slice      1
Key queue, result queue      1 entry each
Contexts per slice           1
Keys per frame               0 to 2, then the end-of-frame marker
Evictions                    key 0 of root 0
===========================  ================================================

2 Pipeline model
================

The pipeline model (``pipeline.m``) is one slice advanced one core cycle per
rule, with the top as its environment. Nodes have two slots and the tree has two
levels (a root node and leaf nodes). Both keys use slot 0 of the root and share
one leaf node, so they collide at both levels.

A node access takes three cycles: arbitration, the address cycle of the macro
and the read cycle, in which read data, slot select and null test are
registered. The decision on the slot is taken in the next cycle, which is also
the arbitration cycle of the next level. Each bank grants one access per cycle,
a refill first and then the oldest context. A write is arbitrated like a read
and changes the node at the end of its address cycle. New child nodes are
written before their parent.

The node pool has two banks of two rows. Each bank keeps its free list as
groups of two rows, in which the group head in row 0 holds the next head in
slot 0 and row 1 in slot 1. A refill reads the head and pushes both rows into a popped-ahead
FIFO of four nodes, and it is requested when the FIFO holds two or fewer. The
pool starts full (four nodes) or with one node, which stands for a pool near
exhaustion.

The environment sends lookups of either key and evictions of key 0, and sends
the first lookup of the root with key_alloc_root. It holds keys of a pending
root until the root message and answers for itself an eviction while no root
exists. It takes results when it chooses, grants brick IDs promptly against one
credit over a one-cycle link, and drives brick_empty. In any cycle it may take
one bank for a descent of another root, which is older than every context in
this slice. It changes the frame parity only when no key is in the slice.

The sizes of the pipeline model are given in the table below.

===========================  ================================================
Item                         Size in the model
===========================  ================================================
Contexts                     3
Banks                        2, two rows each
Slots per node, levels       2, 2
Brick keys                   2
Popped-ahead FIFO            4 nodes, refill at 2 or fewer
Brick IDs, credits           2, 1
Key queue, result queue      1 entry each
===========================  ================================================

3 Properties
============

The properties and the model that checks each are listed below. An assertion
or invariant fails the run at the first state that breaks it.

=========================================  =================  ===============================================
Property                                   Model              Checked as
=========================================  =================  ===============================================
No slot allocated twice                    both               no write to a valid slot or root half
No read of a node between its pop and      pipeline           every read finds its node written; a valid
its first write                                               slot points only at a written node
No write loses another descent's slot      both               a read-modify-write finds the node as it read it
No brick ID held by two slots              both               every ID has exactly one holder (free list,
                                                              link, buffer, context, slot, result, quarantine)
Results keep their frame                   both               a result's parity is the frame that is open
A brick's first result carries new         both               no hit or eviction of an ID is listed before
                                                              the new result of that ID
An ID keeps one key within a frame         message            a bitmap bit is never set by two keys
No key waits forever                       message            liveness: from every state a state with no key
                                                              in the top or the slices can be reached
No stall                                   both               deadlock test: every state has a successor that
                                                              differs from it
Unexpected message                         both               an assertion in every receiving rule
=========================================  =================  ===============================================

The liveness search of rumur did not finish within the time limit on the
pipeline model, so the pipeline model relies on the deadlock test. The
environment can always stop sending keys and take results, so a context that
could wait forever leads to a reachable state in which nothing can change.
A livelock in which states keep changing without progress is not covered there.

4 Decisions
===========

The models force the following rules where the specification leaves a choice.
The descent engine and the top implement them.

Descent engine:

1. A context decides on its slot in the cycle after the read cycle. If the slot
   is null (or an eviction finds its brick), the context claims the node, and
   the claim is registered at the end of that cycle. Arbitration sees claims
   from the next cycle on.
2. A context that wants to claim a node that is already claimed waits until the
   claim is released and then reads the node again. Two contexts never decide
   on one node in the same cycle, because the bank serves one read a cycle, so
   no same-cycle arbitration of claims is needed (the model passes without it).
3. When a claim on node N is registered, every other context with a read of N
   in flight or held is marked stale, and a stale context reads N again before
   it claims it. A stale context whose slot is valid goes on, because a valid
   child pointer never changes. A stale leaf hit and a stale eviction miss are
   reported as they are, ordered before the writer. The model also passes with
   the stale mark removed, because a read reaches its decision two cycles after
   its macro access and a claim that leads to a write is held longer than that.
   The claim check of rule 2 then forces the second read, and the mark may be
   left out of the RTL as long as that timing holds.
4. An allocate-root descent claims its new root node when it reserves. The top
   releases the root's waiting keys after root_valid, which comes before the
   first write, so without this claim a released key can read the root node
   before it has been written (case 1 in section 5).
5. Every claim (allocation, eviction or drop) is released in the cycle in which
   its result enters the result queue. The result queue takes one result per
   cycle. With this rule the order of entry between contexts is free (the
   model passes with youngest first as well as oldest first). Releasing claims
   at the last write and entering results oldest first also passes, but
   releasing at the last write with any other order of entry lists a hit ahead
   of its allocation (case 7 in section 5).
6. A descent reserves all its nodes and its brick ID in one cycle, or none of
   them. It waits while they can still come (a free list is not empty, a refill
   is in flight, or brick_empty is low). It drops when the nodes it needs can
   no longer come, or when the brick buffer is empty and brick_empty is high.
   Reservations are served oldest first, and at most one brick ID leaves the
   brick buffer per cycle, because brick_credit returns one credit a cycle.
7. A reserved node is taken from the bank whose popped-ahead FIFO holds more
   nodes, bank 0 on a tie. A refill is requested in the cycle after the FIFO
   falls to the refill level and wins its bank's next arbitration.

Top:

8. Dispatch resolves a lookup against the register table ahead of the
   root-table data. A key whose root is pending holds the dispatch stage until
   the root message has been handled. The first item of frame f (a key or the
   marker) is dispatched only when frame f-1 has closed and bitmap f is clean
   (case 6).
9. Root messages are handled one at a time. The read of the read-modify-write
   is issued after the previous root write has completed, so the sibling half
   in that read is current. root_valid cannot be stalled, so the top queues root
   messages, one entry per pending-table entry. A written root stays in the
   register table while a lookup holds root-table data read before the write
   (case 5).
10. On root_fail the pending entry is cleared and the key that waits on it is
    finished at the top as a counted drop. It never entered the frame's count.
    An eviction that waits on a pending root that fails is answered as a miss.
11. An eviction whose root is null is answered at the top as a miss and is not
    sent to a slice. Evictions are not counted in a frame's keys in flight and
    make no visible entry.
12. An evicted ID is tagged with the parity of the frame that dispatch has open
    when the eviction result reaches the top. It is pushed onto the free list
    when that frame closes, or at once if no frame is open (case 2).
13. brick_empty takes no account of the quarantine (case 3).
14. A map clear drains the block, then holds every slice in reset with its
    brick buffer emptied. While a slice is in reset the top sends it no grant
    and ignores its brick_credit. The reset ends only when no grant or credit
    is left on the links, and then the credit counters are set to their full
    value, the quarantine is empty, and the free list is refilled (case 4).

5 Testbench cases
=================

Each rule below was confirmed by running the model with the rule taken out and
reading the counterexample. Each case is a directed test for the slice or top
testbench.

1. Root read before its write (pipeline, 10 cycles): allocate a new root while
   another root's descents keep the banks busy, send a second key of the same
   root as soon as root_valid has been seen, and check that its read returns
   the written root node and that the brick is allocated once.
2. Evicted ID reused in its frame (message, 29 steps): with every ID in use,
   visit brick A, evict A and allocate brick B in the same frame. Check that
   A's ID is not granted before that frame's TLAST and that B is listed with
   new set in the frame in which it receives an ID.
3. Quarantine with an empty free list (message, 29 steps, deadlock): evict while
   the free list is empty and send a new brick in the same frame. Check that
   the new brick is dropped and that the frame closes.
4. Map clear with IDs in the links and buffers (message, 5 and 6 steps): issue a
   map clear while slices hold granted IDs and a grant is on its link. Check
   that no ID is granted twice after the refill (every ID leaves once in the
   6,144 grants that follow).
5. Root written under a lookup (message, 15 steps): send two keys of a new root
   back to back, so that the second key's root-table read precedes the root
   write. Check one root allocation and one root_valid.
6. Frame hold (message, 15 steps): end a frame with a slow allocating key and
   start the next with fast hits on another slice. Check that no entry of the
   next frame leaves before the TLAST of the first.
7. Repeat behind an allocation under backpressure (pipeline, 28 cycles): with
   res_ready low, allocate a brick and send the same key again. Check that the
   result with res_new set leaves before the hit.

6 Results
=========

Each model is run with four threads on generated C compiled with
``-O2 -mcx16``. The results of the passing runs are given below.

==========  =============  ===============  ==========
Model       States         Rules fired      Time
==========  =============  ===============  ==========
message     4,084,148      17,343,160       97 s
pipeline    7,684,622      38,817,069       211 s
==========  =============  ===============  ==========

The message model spends about 27 s on the states and the rest on the
liveness search. A run that finds an error, or that passes five minutes, makes
``make model`` fail, and the log of each run stays in ``build/murphi``.

7 What the models leave out
===========================

The message model leaves out:

- Reordering of results within a slice, since each slice has one context.
  The pipeline model covers it.
- The time taken by the bitmap clear, which is taken as finished when its
  frame closes.
- The word registers in front of the bitmap, the result packing and TLAST.
- Short frames, BIST and core reset. BIST end follows the map-clear sequence.
- More than one credit per slice, and evictions of keys other than key 0.

The pipeline model leaves out:

- Inner levels, and the allocation of several levels by one lookup. An
  allocate-root descent reserves two nodes, which uses the same rule.
- A chain of groups in a free list. Each bank holds one group, so the next-head
  link is always null.
- Grant latency beyond the one-cycle link, the root table and the top's frame
  logic.
- The latency bound of the specification, which the slice testbench checks.
- Livelock, as noted in section 3.
