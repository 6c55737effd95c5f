Queue partition
===============

``tm_queue`` holds the schedule of one port. Every backlogged flow of the port
has exactly one entry in it, a 28-bit word of an 18-bit finish tag and the
10-bit flow number, and the partition hands out the earliest entry at each
dequeue. The entries live in a register sorter of ``SORTER_ENTRIES`` entries,
which always holds the port's earliest entries, and beneath it in a pipelined
heap of 1,023 nodes. The top six heap levels are flops and the bottom four are
sibling-pair words in five SRAMs. A dequeued entry becomes a look-up to the
flow partition, and the look-up result (flow and head length) leaves through a
small departure FIFO. The partition is placed four times, once for each port.
Its ports are listed in :doc:`spec`.

The design follows the register and hybrid priority queues of "Fast, Scalable
and Flexible Hardware Architectures for Queuing and Traffic Management"
(Chapter 3, the single-instruction multiple-data priority queue, and Section
2.2.3, hybrid priority queues built on a pipelined heap).

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tm_queue``
     - input registers, reset and flush, BIST command register
   * - ``tm_queue_enq_buffer``
     - eight-slot enqueue buffer and ``enq_credit``
   * - ``tm_queue_control``
     - dequeue, enqueue routing and heap issue, one decision per cycle
   * - ``tm_queue_sorter``, ``tm_queue_sorter_pair``
     - register sorter, built of pairs of neighbouring entries
   * - ``tm_queue_heap``
     - flop levels 1 to 6, stages P2 to P6, the SRAM entry interlock
   * - ``tm_queue_heap_check``
     - interlock test of one operation against the SRAM stages
   * - ``tm_queue_heap_sram``
     - SRAM levels 7 to 10, stages S7 to S10, forwarding, the SRAM clear and
       the five ``tm_sram`` wrappers
   * - ``tm_queue_heap_step``
     - compare and select of one heap stage, used at every level
   * - ``tm_queue_order``
     - entry compare
   * - ``tm_queue_lookup``
     - look-up credits, departure FIFO, ``idle``

Order of entries
----------------

An entry is ``{tag[17:0], flow[9:0]}``. Entry a is earlier than entry b when
``(a.tag - b.tag) mod 2^18 >= 2^17``, or when the tags are equal and
``a.flow < b.flow``. The flow partition keeps every live tag of a port within
``[V, V + 2^16)`` of the port's virtual time ``V``, so the modular compare is
a total order, and since a flow has at most one entry the flow number makes
every key distinct. Departures therefore follow one fixed order, and entries
with equal tags leave in flow-number order rather than in arrival order. The
heap cannot keep arrival order among equal tags without a sequence number in
every word, and the flow number gives the testbench an exact reference order
at no cost in width.

A dequeue and an enqueue in the same cycle act in that order: the dequeue
takes the earliest entry held before the cycle, even when the enqueue is
earlier. An enqueue waiting in the enqueue buffer is not yet in the order.

Sorter
------

The sorter is a sorted array of ``SORTER_ENTRIES`` registers, entry 0 being
the earliest, with a count of valid entries. It is built of
``SORTER_ENTRIES / 2`` pair modules, each holding two neighbouring entries and
their select logic, so ``SORTER_ENTRIES`` must be even (16 to 48 are
accepted). In one cycle it can pop its head (a dequeue) and insert one value
``v``, which is either the enqueued entry or the heap root. The enqueued entry
is compared with every valid entry in parallel, which gives a thermometer code
of the entries it precedes, and every entry then takes itself, its left or
right neighbour or ``v``. The heap root is never earlier than a sorter entry,
so it is inserted at the tail without a compare. When the sorter is full and
nothing is popped, the insert pushes out the latest entry, which may be the
new one, and that entry is spilled into the heap.

This is a one-cycle path by architecture. Its depth in gate levels is:

.. list-table::
   :header-rows: 1

   * - step
     - levels
   * - fan-out of the enqueued entry to the comparators
     - 2
   * - entry compare (18-bit modular subtract, tag equality and flow compare
       in parallel)
     - 8
   * - thermometer and neighbour select for each entry
     - 2
   * - late select between the enqueued entry and the heap root (the root
       compare runs beside the entry compares), with its fan-out
     - 4
   * - data select into the register
     - 2

The root compare, the full and empty tests, the look-up credits and the
heap's readiness all come from registers, so the only late signal into each
entry's select is the root compare. In the synthesized netlist the path from
the enqueue buffer's head through the compares into an entry has 23 cells, 18
of them logic, and takes 739 ps before wire load (see `Size and timing`_).

Heap
----

The heap is a binary heap of 1,023 nodes with holes, after the pipelined heap
of the cited thesis. Node ``i`` of level ``L`` has children ``2i`` and ``2i + 1``
of level ``L + 1``. Every node carries an occupancy count, the number of
entries in its subtree, and a count of zero marks an empty node. An empty node
always has an empty subtree. The root's count is the heap count ``H``.

.. list-table::
   :header-rows: 1

   * - level
     - nodes
     - storage
     - count bits
   * - 1
     - 1
     - flops (``H`` is its count)
     - 10
   * - 2 to 6
     - 2 to 32
     - flops
     - 11 - L
   * - 7
     - 64
     - ``fakeregfile_64x64`` 0, 32 words
     - 4
   * - 8
     - 128
     - ``fakeregfile_64x64`` 1, 64 words
     - 3
   * - 9
     - 256
     - ``fakeregfile_128x64`` 0, 128 words
     - 2
   * - 10
     - 512
     - ``fakeregfile_128x64`` 1 (words 0 to 127) and 2 (words 128 to 255)
     - 1

An SRAM word holds the two children of one node of the level above, so word
``i`` of level ``L`` holds nodes ``2i`` and ``2i + 1``. Each half is written on
its own through ``wmask`` (``tm_sram`` with ``MASK_GROUP`` 32). Counts
narrower than 4 bits are zero-extended.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 27:0
     - left node entry (tag 27:10, flow 9:0)
   * - 31:28
     - left node count
   * - 59:32
     - right node entry
   * - 63:60
     - right node count

Operations
~~~~~~~~~~

Every operation walks from the root towards a leaf, one level per stage. At
each level the stage reads the pair of children of the operation's current
node.

* Insert of ``y``. At the root, the earlier of ``y`` and the root stays and
  the other is carried. At every node below, the child with the smaller count
  is chosen (the left one on a tie), which always has room, its count rises
  by one, and it keeps the earlier of its entry and the carried value. An
  insert ends at the first empty node.
* Replace with ``x`` (a sift-down). The root has left for the sorter and its
  node is a hole. At every level the hole takes the earlier of ``x`` and the
  earlier child. When that is a child, the hole moves down into it. The hole
  takes ``x`` when ``x`` is earlier than both children or the children are
  empty. Counts do not change.
* Delete-minimum is a replace without ``x``: the earlier child always moves
  up, every count on the path falls by one, and the node where the hole stops
  becomes empty.

A stage writes at most one node: the hole of a replace or delete (a node of
the level above the pair), or the chosen child of an insert (a node of the
pair). The count it writes follows from the pair alone (``1 + left + right``
for a replace, ``left + right`` for a delete, ``child + 1`` for an insert), so
no stage needs a count from an earlier read. At level 10 a replace or delete
that moves the hole into a leaf also writes the leaf in the same stage.

Choosing the child with fewer entries sends consecutive inserts into
different subtrees, so a burst of inserts meets no interlock.

Pipeline
~~~~~~~~

The flop levels take one stage per level. An SRAM level takes three cycles,
because its word is read when the operation's node at the level above is
chosen and the data returns three cycles later. The table gives the cycle of
each stage relative to the cycle ``t`` in which ``tm_queue_control`` issues the
operation, without stalls.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - pair read
     - writes
   * - t
     - issue
     - none
     - the root goes to the sorter (replace, delete)
   * - t+1
     - P2
     - level 2 (flops)
     - root; insert: a level-2 node
   * - t+2 to t+4
     - P3 to P5
     - levels 3 to 5 (flops)
     - a node of the level above or of the pair
   * - t+5
     - P6
     - level 6 (flops)
     - a level-5 or level-6 node; read of the level-7 word requested
   * - t+8
     - S7
     - level-7 word
     - a level-6 node (flops) or a level-7 half word; level-8 read requested
   * - t+11
     - S8
     - level-8 word
     - a level-7 or level-8 half word; level-9 read requested
   * - t+14
     - S9
     - level-9 word
     - a level-8 or level-9 half word; level-10 read requested
   * - t+17
     - S10
     - level-10 word
     - a level-9 half word and a level-10 half word

The flop stages P2 to P6 stall together while the operation in P6 may not yet
enter the SRAM levels. The SRAM stages never stall, so a read always meets its
operation. The cycles between P6 and S7 and between the SRAM stages form a
shift register of twelve positions that carries each operation while its read
is in flight.

Hazards, forwarding and interlocks
----------------------------------

Two operations conflict only when they pass through the same node. Let B
follow A, and let ``k`` be the number of cycles between them at a stage.

A replace or delete A writes its hole at level ``L`` in the stage that reads
the level-``L+1`` pair. A later operation B that reads the level-``L`` pair
holding that hole needs A's new value, which is the result of A's next
compare, not of a read. In the flop levels A's next compare comes one cycle
after A read the level-``L`` pair, so B must follow A by two cycles. Between
P6 and S7, and between any two SRAM stages, it comes three cycles later, so B
must follow by four cycles whenever it shares A's path into the SRAM levels.

A chain of replaces along one path therefore runs at one every four cycles.
Reading ahead does not shorten this within the present SRAM organisation, as
`Replaces along one path`_ derives.

An insert A writes the chosen child in the same stage that reads its pair, so
any operation can follow an insert by one cycle, apart from the root rule
below.

The rules follow from this and from the SRAM wrapper, where a read presented
in the same cycle as a write of the same address returns an undefined word.

.. list-table::
   :header-rows: 1

   * - place
     - rule
     - reason
   * - issue
     - any operation at least two cycles after a replace or delete
     - B reads the level-``L`` pair one cycle after A wrote the hole there
   * - issue
     - a replace or delete at least two cycles after an insert
     - the root is rewritten in P2, and a replace hands the root to the
       sorter at issue
   * - issue
     - an enqueue that needs the heap root waits while an operation is in P2
     - the root is being rewritten
   * - P6
     - B may pass P6 behind a replace or delete A through the same level-5
       node only at ``k = 4`` or ``k >= 7``
     - ``k < 4`` misses A's hole, ``k = 5`` would need a write two cycles old,
       ``k = 6`` reads in the cycle of A's write
   * - P6
     - B may pass P6 behind an insert A through the same level-5 node only at
       ``k = 1`` or ``k >= 4``
     - ``k = 2`` would need a write two cycles old, ``k = 3`` reads in the
       cycle of A's write
   * - P6
     - an insert may not pass P6 three cycles behind a replace or delete
     - both would write the same SRAM in one cycle (the insert writes level
       ``L`` in stage S``L``, the replace in stage S``L+1``)

Sharing the level-5 node is tested against the operations in the first six
positions after P6, which are the only ones that can break a rule. Paths that
share the level-5 node may still part further down, so the test is
conservative. The test is made one cycle ahead, for the operation that will
be in P6 and the positions as they will be, and registered, because the stall
fans out to every flop stage and every flop node. The operation coming from
P5 is tested for both of its possible level-5 nodes, and the one chosen in P5
picks the result.

With these rules, every in-flight write that a stage must see was presented
exactly one cycle before the stage uses its word. Each SRAM level keeps that
one write (address, half and 32 bits) and lays it over the read data when the
addresses match. All other writes reach the macro before the read is
presented.

SRAM port budget
~~~~~~~~~~~~~~~~

Each macro has one read and one write port. The level-``L`` word is read only
by the stage that chooses a level-``L-1`` node (P6 for level 7, S7 for
level 8, S8 for level 9, S9 for level 10), and only one operation is in a
stage per cycle. The level-``L`` word is written by an insert in S``L`` and by
a replace or delete in S``L+1``, which are three cycles apart, and the last
rule above keeps them out of the same cycle. Level 10 is split by word address
bit 7, so its two macros see at most one read and one write between them.
Every operation reads one word per SRAM level, so inserts can enter the SRAM
levels at one per cycle.

Sorter and heap together
------------------------

The sorter always holds the port's earliest entries, so every sorter entry is
earlier than every heap entry, including those in flight. ``tm_queue_control``
makes one decision per cycle from the head of the enqueue buffer (``x``), the
sorter and the heap root.

.. list-table::
   :header-rows: 1

   * - state
     - sorter
     - heap
   * - dequeue allowed
     - pop the head
     - none
   * - heap empty, sorter has room
     - insert ``x``
     - none
   * - sorter full after this cycle's pop
     - insert ``x``, push out the latest entry
     - insert the pushed-out entry
   * - sorter has room, heap not empty, ``x`` earlier than the root
     - insert ``x``
     - none
   * - sorter has room, heap not empty, ``x`` not earlier than the root
     - insert the root at the tail
     - replace with ``x``
   * - no enqueue, heap not empty, fewer than ``LOW_MARK`` (2) entries left
     - insert the root at the tail
     - delete-minimum

A dequeue leaves a place in the sorter that is refilled by the next enqueue:
either the enqueue itself, or, when it is later than the heap root, the root,
with the enqueue replacing it in the heap. A departure whose flow comes back
therefore costs at most one heap operation, and a burst of new flows costs
one insert each. The low mark is small so that the refills owed while
departed flows are away (about 10 at one departure every two cycles and a
19-cycle loop through the flow partition and an egress that answers in the
next cycle) do not turn into
deletes.

Capacity
~~~~~~~~

The heap holds 1,023 entries and the sorter ``SORTER_ENTRIES``, at least
1,039 in all, which covers the 1,024 flows. An insert is never issued into a
full heap: with 1,024 flows and ``H = 1,023`` the sorter holds at most one
entry, so it has room and every enqueue takes the sorter or a replace.

Rates
~~~~~

Dequeues come from the sorter at up to one per cycle. The heap takes inserts
at one per cycle, but a replace or delete at most every two cycles, since its
root work reads the level-2 node that the previous one writes one cycle later.
When the returning flow's tag is later than the heap root, which is always the
case with equal weights, a departure costs one replace, and once the sorter's
entries are used up the port cannot depart faster than one every two cycles.
Every pair of replaces that shares a path into the SRAM levels takes two
cycles more (see `Replaces along one path`_). Returns that are earlier than
the root go straight into the sorter and cost nothing in the heap, which gives
headroom with unequal weights.

The tables below are the output of ``make rates`` (see :doc:`verification`).

Departures per 1,000 cycles of port 0, from ``+test=rates +rates_table=queue
+rates_flows=N +rates_increment=equal`` (or ``random``), with
``SORTER_ENTRIES`` = 16, E = 1, the egress always ready and no arrivals after
the build. The flows are 0 to N - 1, admitted from idle with
``HOLD_DEPARTURES`` set, so that each starts at tag V + inc with V = 0. Equal
increments are 800, from 64-byte packets at weight 199. Random increments lie
between 50 and 5,000, each from the shortest length that some weight turns
into it exactly, as listed below. Every flow holds enough packets to stay
backlogged through the window, 6,000 cycles after 2,000 cycles of warm-up.
The bound is the specification's over the window.

.. list-table::
   :header-rows: 1

   * - increments
     - flows
     - departures per 1,000 cycles
     - bound
   * - random
     - 12
     - 571
     - 632.0 (departure loop)
   * - equal
     - 24
     - 500
     - 668.7 (look-up credits)
   * - equal
     - 40
     - 500
     - 504.7 (heap, one replace per two cycles)
   * - equal
     - 70
     - 500
     - 504.7 (heap, one replace per two cycles)
   * - equal
     - 300
     - 500
     - 504.7 (heap, one replace per two cycles)
   * - equal
     - 1,000
     - 500
     - 504.7 (heap, one replace per two cycles)

.. list-table::
   :header-rows: 1

   * - flow
     - length (bytes)
     - weight
     - increment
   * - 0
     - 112
     - 225
     - 1,582
   * - 1
     - 44
     - 241
     - 665
   * - 2
     - 188
     - 244
     - 2,878
   * - 3
     - 210
     - 249
     - 3,281
   * - 4
     - 273
     - 187
     - 3,207
   * - 5
     - 290
     - 245
     - 4,458
   * - 6
     - 218
     - 255
     - 3,488
   * - 7
     - 12
     - 242
     - 182
   * - 8
     - 9
     - 232
     - 131
   * - 9
     - 96
     - 236
     - 1,422
   * - 10
     - 314
     - 223
     - 4,396
   * - 11
     - 282
     - 246
     - 4,353

Filling the queue with 1,024 new flows at one enqueue per cycle takes 1,043
cycles. The specification's 500 departures per 1,000 cycles is met with
equal weights at every backlog in the table, and missed by half when
successive minimums come down one path. That case does not
fill the window above: the testbench's one-path run drains 1,008 entries in
about 4,000 cycles and measures 253 departures per 1,000 cycles over its 991
departure pairs (see `Replaces along one path`_).

Replaces along one path
~~~~~~~~~~~~~~~~~~~~~~~

When successive minimums come down one path, every replace shares the path of
the replace before it, and the port departs one entry every four cycles. With
the present SRAM organisation (the two candidate words of a level always in
one macro, registered macro inputs and read data, one compare and select per
cycle) no change within the register budget brings such a chain to one replace
every two cycles. The argument is given in full, so that a proposed remedy can
be checked against it.

Let replace B follow replace A, and let ``c_A(L)`` be the cycle of A's compare
at level ``L``, the one that reads the level-``L`` pair. Where B's level-``L``
pair holds A's hole, B must compare the entry that A's level-``L+1`` compare
moves into that hole. One compare and select takes the whole cycle (18 levels
of logic, see `Size and timing`_), so B can use A's result from the next cycle
on:

    ``c_B(L) >= c_A(L+1) + 1``.

B can compare in the same cycle as A only by comparing its own entries with
every candidate of A's compare (A's level-``L+1`` pair and A's entry), seven
compares in place of three, and only if A's candidates are final in that
cycle. They are final only if the replace ahead of A kept the first rule at
level ``L+1``, so the same-cycle case cannot serve two successive levels.

Replaces enter at most every two cycles (the root rule). To keep that spacing
along a shared path, ``c_B(L) = c_A(L) + 2`` at every level that B shares.
With the first rule at every level, each replace must make its compares at
successive levels in successive cycles, ``c(L+1) = c(L) + 1``, from level 6
into level 7 and through the SRAM levels. Using the same-cycle case at every
other level relaxes this to one and two cycles a level in turn. The flop
levels take one cycle a level. The SRAM levels take three, because the address
of the word that a compare needs is fixed only by the compare above it, and a
read returns three cycles after its request (the wrapper's input register, the
macro and the read-data register). So today B follows A by four cycles.

A word that must be in hand three cycles after its request is still one of
several candidates when it is requested. With one cycle a level it is one of
four, requested in the cycle of the level-``L-3`` compare. With one and two
cycles in turn it is one of two, requested in the cycle of the level-``L-2``
compare, and both must be requested in that cycle. In this organisation the
two candidate words of a level (the child pairs of the two nodes of one pair)
lie in one macro, which reads one word a cycle, so the alternating schedule is
not possible. With one cycle a level, each replace has two reads of a macro
for four candidates, at one replace every two cycles.

Reading both candidate pairs one level ahead, in the cycle of the
level-``L-1`` compare and the next one, brings an operation's own
level-``L+1`` word in three or four cycles after that compare. Within the SRAM
levels that is two cycles a level. From level 6 to level 7 it is three
whenever the needed candidate is the second one read, because the flop levels
take one cycle a level and the level-7 candidates are known only from the
level-5 compare on. Where two paths share the level-5 node, B then still
follows A by four cycles, so on its own this gains little on a path shared
that far.

One cycle a level needs most words from somewhere other than a read. A replace
whose level-``L-1`` node is that of the replace ahead of it can take that
replace's level-``L`` word, held in a register with the earlier replace's
write laid over it, and needs no read. This holds down to the level at which
the two paths part. If B chooses at level ``M`` the sibling of A's level-``M``
node, B's word at level ``M+1`` is the sibling's child pair, which A can read
as its second candidate. B's word at level ``M+2`` is one of the sibling's two
grandchild pairs, chosen by B's level-``M+1`` compare. For
``c_B(M+2) = c_B(M+1) + 1`` it must be requested in cycle ``c_B(M) - 1``,
before B's level-``M`` compare has chosen the sibling, and no replace of the
chain has entered the sibling's subtree. A parting at level 5 or 6 meets the
same case at level 7 or 8. With held words and both candidates read, B
therefore comes at least one cycle late at every parting at levels 5 to 8, and
at a parting above level 5 unless its reads happen to pick the right one of
four level-7 words. The first rule passes the delay on to the replaces behind
B, unless one of them is already waiting on another.

The testbench's one-path run places 1,008 entries so that every left subtree
precedes its right neighbour and drains them as replaces. Its 991 measured
departure pairs follow replaces whose paths part as below. The counts come
from the insert and replace rules of this document applied to that order,
and they agree with the counts that the testbench prints (929 pairs share
the level-7 pair, 488 the level-10 pair).

.. list-table::
   :header-rows: 1

   * - level at which the two paths part
     - departure pairs
   * - 10
     - 473
   * - 9
     - 252
   * - 8
     - 126
   * - 7
     - 63
   * - 6
     - 32
   * - 5
     - 16
   * - 2 to 4
     - 14
   * - none (same level-10 pair)
     - 15

For one departure every two cycles on this order the chain may lose at most
about 32 cycles over the 991 pairs, since every departure needs a replace
behind it apart from the at most 16 entries that the sorter holds at the
start (``2 (991 - 16) + 32 = 1,982``). A cycle model (not kept in the
repository) that applies the rules of this section to the paths of this
order, reads the left candidate first and counts no port conflicts gives the
upper bounds below. For the present rules it gives 254, against the 253 that
the testbench measures.

.. list-table::
   :header-rows: 1

   * - scheme
     - departures per 1,000 cycles
   * - three cycles a level (the present design)
     - 254
   * - both candidates read one level ahead
     - 289
   * - words held for the next replace, both candidates read one level ahead
     - 463
   * - one and two cycles a level in turn, both candidates read in one cycle
       two levels ahead, the same-cycle case at levels 6 and 8
     - 500

Losing nothing at a parting would need, for every level of the current path,
the sibling's child pair and both its grandchild pairs read before the
parting and kept up to date with every write: ten words of 64 bits for
siblings at levels 6 to 9 alone, about 720 flops with their addresses, and
more for the third level below each parting. The register budget leaves 205
flops. The last row needs the two candidate words of every SRAM level in
different macros, which this organisation does not have. Split that way,
the eight halves of levels 7 to 10 fit the five macros only if levels 7 and 8
share the two 64-word macros and levels 9 and 10 the three 128-word macros,
so that their reads can meet, and the scheme leaves two more faults that the
model does not see. Inserts would need two reads a level each, eight a cycle
at one insert a cycle against five read ports, and at levels 7 and 9 the
replace four cycles ahead writes its hole in the cycle in which B requests
that word. The specification's one departure per two cycles
is therefore not met on orders whose successive minimums share a path into
the SRAM levels.

Enqueue buffer
--------------

The enqueue buffer has eight slots, the sender's eight credits. ``enq_valid``,
``enq_flow`` and ``enq_tag`` are written straight into the first free slot,
which is the input register. The head slot feeds the control, and each slot
freed returns one ``enq_credit`` pulse. While ``clearing`` is high no enqueue
is taken and no credit is returned.

Look-ups and departures
-----------------------

A dequeue sends the entry's flow on ``lku_valid`` and ``lku_flow`` (output
registers). The partition starts with four look-up credits after reset
or flush, spends one for each look-up and gets one back for each
``lku_credit`` pulse, which goes straight into the credit count. The flow
partition answers in look-up order with ``lkr_valid``, ``lkr_flow`` and
``lkr_length``, which are written straight into the departure FIFO. The FIFO
is a ring of eight slots with a write and a read pointer, and the slot under
the read pointer drives ``dep_flow`` and ``dep_length`` through an 8:1
multiplexer. ``dep_valid`` is a register.

``dep_ready`` is the one input that is not registered, since a valid and
ready port that registered ``ready`` would learn of each transfer a cycle late
and send every word twice. It moves only the read pointer, the fill count and
the ``dep_valid`` and ``idle`` registers. The FIFO shifted its slots towards
the port up to run 7, which put ``dep_ready`` on the enables of 208 flops, and
the top missed setup on it by 62.2 ps after global routing.

.. list-table:: Latencies of the partition
   :header-rows: 1

   * - from
     - to
     - cycles
   * - dequeue decided
     - ``lku_valid`` at the output
     - 1
   * - ``lkr_valid`` at the input
     - ``dep_valid`` at the output
     - 1
   * - ``enq_valid`` at the input
     - the earliest dequeue of that entry
     - 2
   * - ``lku_credit`` at the input
     - the earliest dequeue that spends the credit
     - 1
   * - ``flush`` at the input
     - ``clearing`` high, every state cleared
     - 2
   * - first edge with ``rst_n`` high at the input
     - ``clearing`` low
     - 129 edges

With the flow partition's look-up lane (:doc:`flow_sched`) and one register
of the top on each way, a look-up runs as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - dequeue decided
     - 0
   * - ``lku_valid`` at the output register
     - 1
   * - top's steering register
     - 2
   * - look-up queued in the flow partition's slot
     - 3
   * - look-up issued to its bank (L0), a cycle late
     - 4
   * - ``lku_credit`` at the flow partition's output register
     - 5
   * - ``lku_credit`` at the partition's input
     - 6
   * - a dequeue spends that credit again
     - 7
   * - flow partition's ``lkr`` output register (L3)
     - 7
   * - top's steering register, ``lkr_valid`` at the partition's input
     - 8
   * - ``dep_valid``
     - 9

A dequeue is allowed only when the FIFO has a slot for every look-up
outstanding and for the new one. At one departure every two cycles about five
look-ups are outstanding, so a FIFO of eight slots leaves room for the flow
partition's round-robin over four ports. The table is a port at its full
rate, whose ring of in-flight entries is full when the look-up comes, or whose
bank read goes to another request. The look-up then waits one cycle in its
slot, and its credit is spent again seven cycles after its dequeue, so four
credits carry four look-ups every seven cycles. A look-up that finds a free
entry and its bank issues in cycle 3, and every later step comes one cycle
earlier.

Hold, idle, flush and clear
---------------------------

``hold`` stops new dequeues, while look-ups in flight complete and the FIFO
keeps draining. ``idle`` is high when no look-up is outstanding and the FIFO is
empty.

``rst_n`` and ``flush`` are registered on entry, so a flush takes effect one
cycle after its pulse. Either one clears every count, valid bit and credit of
the partition, and the SRAM clear then writes an all-zero word (every count
zero) to all 128 addresses of the macros, the 64-word macros only to the
first 64. ``clearing`` is high during reset and the 128 cycles of the clear.
While it is high no enqueue is taken, and ``lku_credit`` and ``lkr_valid``
pulses from before the flush are ignored.

BIST and scan
-------------

``bist_cmd`` is registered on entry and drives all five wrappers.
``bist_fail`` comes straight from the wrappers' sticky fail registers, bits 0
to 4 for levels 7, 8, 9, 10 (words 0 to 127) and 10 (words 128 to 255). A
BIST run discards the schedule, and the top flushes the partition before
traffic resumes. ``scan_out`` is tied low, and the three chains are stitched
after synthesis.

Size and timing
---------------

``SORTER_ENTRIES`` is 16. The partition has 4,395 flops after synthesis,
which are stitched into three chains of 1,465 after placement. The
specification's register budget of 4,600 flops leaves 205 for flops that
timing repair clones and for any change to the design. Each sorter entry costs
28 flops, so 24 entries would not fit, and the cell count is well above the
planned 24,000 at the smallest accepted size.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - flops
   * - flop heap
     - 62 nodes with counts (1,736 entry and 362 count flops), root, heap
       count, stages P2 to P6, interlock
     - 2,303
   * - SRAM stages
     - twelve positions, last write of each level, clear
     - 605
   * - five ``tm_sram`` wrappers
     - input registers, read-data registers, BIST compare
     - 555
   * - sorter
     - 16 entries, count
     - 453
   * - look-ups
     - output registers, credits, departure FIFO of eight slots
     - 238
   * - enqueue buffer
     - eight slots, count, credit
     - 229
   * - input registers
     - ``rst_n``, ``flush``, ``hold`` and the ``bist_cmd`` bits that
       synthesis keeps
     - 12
   * - total
     -
     - 4,395

The counts come from the flow's synthesis script (``read_slang``,
``synth -flatten``, ``dfflibmap`` and ``abc`` with the ASAP7 SS libraries,
LVT first), which names every flop after its register, so each flop is
counted in the unit that holds its register. Three stage-node flops of the
flop heap are left unnamed and are counted there. Synthesized with its
modules kept, the partition has 4,664 flops. Flattening removes constant and
duplicated flops across module boundaries, most of them in the wrappers (806
with modules kept), and the flattened count is the one that the chains hold.

The synthesized partition has 34,836 standard cells and 5,557 um^2, of which
the five macros are 1,284 um^2, so the planned outline for 24,000 cells is too
small. ``abc`` was run with its ``map`` command, since its ``&nf`` mapper
stops with a fault on these libraries when the inverter and buffer library is
read first.

In a placement estimate (OpenROAD global placement in a 170 by 130 um outline,
then ``repair_design`` and ``repair_timing`` with a 60 ps setup margin, SS,
ideal clocks) every path between flops meets 1.176 ns with at least 27 ps of
slack, with 3.6 % of the 34,547 cells SLVT. The deepest paths are:

.. list-table::
   :header-rows: 1

   * - path
     - cells (of them buffers and inverters)
     - arrival
     - slack
   * - S9: forwarded read data, compares, hole into the level-8 wrapper's
       write register
     - 27 (9)
     - 1,106 ps
     - 27 ps
   * - P6: node register, pair multiplexer, compares, select into a flop
       node
     - 30 (12)
     - 1,065 ps
     - 54 ps
   * - interlock register through the issue decision to a sorter entry
     - 22 (14)
     - 1,051 ps
     - 74 ps

Both heap stages have 18 levels of logic besides the buffers, the top of the
budget. These figures are estimates: the SRAM models have a typical view only,
the paths into and out of the macros belong to the wrapper, and clock tree,
routing and scan are not included.

Verification
------------

The checks below were run during design with a randomized, self-checking
block-level testbench, which is not kept in the repository. It compared every
dequeue with the earliest entry the partition had accepted, checked every
departure against the look-up results in order, and at quiet points checked
the whole heap (counts, empty subtrees, heap order), the sorter order and the
split between sorter and heap. The SRAM models report a same-cycle read and
write of one address, and the RTL assertions were enabled. No run reported
either.

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - 1,024 flows at one per cycle, then drained at one every two cycles and
       at full rate, against the sorted order
     - pass
   * - replaces along one path (heap filled so that every left subtree
       precedes the right one)
     - pass, one replace every four cycles
   * - fair queueing traffic with returns, 12 to 1,024 flows, equal, random
       and wrapping increments
     - pass
   * - random ``dep_ready``
     - pass
   * - ``hold`` in mid-traffic: no dequeue starts, ``idle`` within 40 cycles
     - pass
   * - flush in mid-traffic, then new traffic
     - pass
   * - reset in mid-traffic, then new traffic
     - pass
   * - tags over the full modular window (virtual time wrapping up to nine
       times in a run)
     - pass
   * - ``SORTER_ENTRIES`` 16 and 32, six seeds, ten scenarios (120 runs);
       48 with one seed
     - pass
   * - the same tests with one interlock rule relaxed (``k = 2`` behind an
       insert, or ``k = 5`` behind a replace), with the interlock removed, and
       with forwarding removed
     - every change fails, by wrong order or a read and write of one address
       in one cycle

Not checked at block level: BIST through the wrappers, scan, and the
synthesized netlist.
