Flow partition, schedule side
=============================

The schedule side ``tm_flow_sched`` keeps one 64-bit schedule word for each of
the 1,024 flows and turns admits, look-ups and head-length returns into finish
tags for the four queue partitions. Each port runs self-clocked fair queueing.
The word is read once for a departure, at its look-up, and the fields that the
return needs are carried in a table of flops until the return writes the word
back. Admits to a flow in that table change the table instead of the macro.

The words stand in eight ``fakeregfile_128x64`` macros, one per bank. Three
lanes work on them side by side, each taking at most one operation per cycle:
the admit lane, the look-up lane and the return lane. A sweeper and the
register window use ports that the lanes leave free. Each macro has a wrapper
``tm_sram_lane`` that holds only its own read request and write selects, and
the data of a read or a write is held once, in the lane that uses it (see
`Macros and lanes`_).

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tm_flow_sched``
     - macros, read and write ports, writer registers, bist expected word,
       virtual times, enqueue outputs and credits, class-decrement queue,
       post-reset clear, ``idle``, ``adm_room``, and in the same file the
       package ``tm_flow_sched_pkg`` (word layout, bank map, tag and increment
       arithmetic)
   * - ``tm_flow_sched_admit``
     - admit lane and what it knows of the words of its admits
   * - ``tm_flow_sched_lookup``
     - look-up slots, look-up lane, look-up results
   * - ``tm_flow_sched_table``
     - in-flight table, return matching, stale marking
   * - ``tm_flow_sched_return``
     - return lane, next tag
   * - ``tm_flow_sched_sweep``
     - enqueues that waited for a credit
   * - ``tm_flow_sched_regs``
     - registers at 0x0800 to 0x0FFF
   * - ``tm_flow_sched_fifo``
     - small first-in first-out queue of flops, head first
   * - ``tm_sram_lane`` (``rtl/common``)
     - one macro with its read request, write selects and bist compare

Ports
-----

``tm_flow`` connects the look-up, return and enqueue ports straight to its
own ports. The schedule side registers every one of them itself (look-ups
into their slots, returns and enqueue credits into input registers) and
drives every output from a register, so ``tm_flow`` adds no stage. The admit
channel and ``scfg_*`` must come from registers of the arrival path. Per-port
buses are flat vectors, port p in bits ``[w*p+w-1 : w*p]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``test_mode``, ``flush``
     - in
     - 1
     - as for ``tm_flow``
   * - ``bist_cmd``, ``bist_fail``
     - in, out
     - 15, 8
     - BIST command to the eight macros, their sticky fail bits (bank k in
       bit k)
   * - ``clearing``, ``idle``
     - out
     - 1
     - macro clear running, schedule side idle (see `Idle`_)
   * - ``adm_valid``, ``adm_kind``, ``adm_flow``, ``adm_length``
     - in
     - 1, 1, 10, 16
     - admit channel
   * - ``adm_class``, ``adm_port``, ``adm_weight``, ``adm_deficit``
     - in
     - 4, 2, 8, 16
     - admit channel, continued
   * - ``adm_room``
     - out
     - 1
     - admits may be sent (see `Rates and back-pressure`_)
   * - ``cls_dec_valid``, ``cls_dec_class``
     - out
     - 1, 4
     - lower the depth of a class by one
   * - ``cls_inc_valid``, ``cls_inc_class``
     - out
     - 1, 4
     - raise the depth of a class by one
   * - ``enq_valid``, ``enq_flow``, ``enq_tag``, ``enq_credit``
     - out, out, out, in
     - 4, 40, 72, 4
     - enqueues to the four queues (8 slots each)
   * - ``lku_valid``, ``lku_flow``, ``lku_credit``
     - in, in, out
     - 4, 40, 4
     - look-ups from the queues (4 slots a port)
   * - ``lkr_valid``, ``lkr_flow``, ``lkr_length``
     - out
     - 4, 40, 64
     - look-up results, in look-up order per port
   * - ``ret_valid``, ``ret_flow``, ``ret_length``, ``ret_credit``
     - in, in, in, out
     - 4, 40, 64, 4
     - head-length returns (4 slots a port)
   * - ``scfg_valid``, ``scfg_write``, ``scfg_addr``, ``scfg_wdata``
     - in
     - 1, 1, 11, 32
     - register access, offset from 0x0800
   * - ``scfg_done``, ``scfg_error``, ``scfg_rdata``
     - out
     - 1, 1, 32
     - completion of that access

At most one look-up result leaves in a cycle, so the four ``lkr_flow`` and
``lkr_length`` fields are driven by one register for all four, and
``lkr_valid`` names the port.

A look-up carries no tag. The tag of a queued flow also stands in the tag
field of its word, which the look-up reads, and the lane takes it from there
(see `Tags and virtual time`_). The tag port that the queues once drove was
removed at RTL freeze, with the top's steering registers for it, because
sign-off's structure check found its 72 inputs unread.

A return is matched in the cycle in which it stands in its input register, so
its slot is free at once, and ``ret_credit`` is that register's valid bit.

Schedule word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``weight``
     - copy of the flow's inverse weight
   * - 19:8
     - ``deficit``
     - shaper deficit not yet charged, in units of 16 bytes
   * - 21:20
     - ``state``
     - 0 idle, 1 queued (also while the flow is in flight)
   * - 23:22
     - ``port``
     - port of the backlogged flow
   * - 27:24
     - ``class``
     - class of the backlogged flow
   * - 43:28
     - ``head``
     - length of the flow's head packet in bytes
   * - 61:44
     - ``tag``
     - finish tag of the head packet, or its increment while ``owed`` is set
   * - 62
     - ``owed``
     - the flow waits for an enqueue credit (see `Owed enqueues`_)
   * - 63
     - spare
     - written as 0

A flow in flight keeps ``state`` 1 in the macro. The in-flight table marks
it, and the register window reports it separately. The weight field fits only
because the deficit is kept in units of 16 bytes. An admit's deficit ``d`` in
bytes is stored as ``d >> 4``, so up to 15 bytes of a deficit are never
charged. A zero word is an idle flow with weight 0.

Writes are masked by field, and every partial write touches only fields whose
whole content the writer knows.

.. list-table::
   :header-rows: 1

   * - writer
     - fields written
   * - admit of an idle flow, clear, bist
     - whole word
   * - admit of a queued flow
     - ``weight``, ``deficit``
   * - weight update of a flow that is not in flight
     - ``weight``
   * - return close, flow stays backlogged
     - ``weight``, ``deficit``, ``state``, ``head``, ``tag``
   * - return close, flow goes idle
     - ``weight``, ``deficit`` (0), ``state``, ``head`` (0)
   * - owed enqueue
     - ``owed``, ``tag``

Port and class are written only when a flow becomes backlogged, and the tag
is left alone when a flow goes idle, so it is still the tag of its last
departure.

A flow maps to bank ``flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {2'b00, flow[9]}``
and word address ``flow[9:3]``. For fixed upper bits the bank is a
permutation of ``flow[2:0]``, so every aligned block of eight consecutive
flows covers all eight banks, and so do the flows ``8k`` for k = 0 to 7.

Macros and lanes
----------------

Each macro has its own read request register (enable and address) and one
write select register for each writer, all in its ``tm_sram_lane``. The
address, data and mask of a write are held once for all macros, in the
registers of the writer, and each macro pin is driven from a register through
one and-or level. The read word is registered by its reader after the bank
multiplexer, so there is one read data register for each reader and none for
each macro.

.. list-table::
   :header-rows: 1

   * - writer
     - registers
     - drives
   * - admit lane
     - address, data, two field groups
     - decisions of the admit lane
   * - return lane
     - address, data, three field groups
     - closes, and the sweeper's owed enqueues, which take precedence
   * - fill
     - ``fill_q``, pattern pair, ``clear_address_q``
     - the post-reset clear and the bist writes, to all eight macros at once

.. list-table::
   :header-rows: 1

   * - reader
     - read data register
   * - admit lane
     - what the admit knows of its word in A3 (state, class, port, deficit,
       weight)
   * - look-up lane
     - the allocated in-flight entry (tag, class, weight, deficit) and the
       look-up result (head)
   * - sweeper
     - ``owed``, port and increment
   * - register window
     - ``scfg_rdata``

A read requested in cycle t is registered in the macro's request register at
the end of t, read by the macro at the end of t+1, and registered by its
reader at the end of t+2. A write decided in cycle t is registered in its
writer's registers and the macro's write select at the end of t, and changes
the word at the end of t+1. A read requested in cycle t therefore returns
every write decided up to t-1. A write decided in t and a read requested in
t meet at the macro in the same cycle, and the read word is undefined, so
the lanes never let that happen on one word (see `Order of operations on one
flow`_). Each bank takes at most one read and one write a cycle.

Under ``test_mode`` every reader takes the admit lane's write data register
instead of the macro output, so the logic on both sides of the macros is
tested by scan.

Memory BIST follows the command bus of the specification. While ``en`` is
set, each macro's request register takes the bist read, the write selects
are cleared and the bist write goes through the fill registers to all eight
macros. The expected word is a pair of bits (odd bits, even bits) delayed by
the two cycles from the command to the macro output, common to the eight
macros. Each ``tm_sram_lane`` compares its own macro's output with it and
keeps its own sticky fail bit, so a failing macro is named. A compare
under ``test_mode`` does not set the bit.

Behavioural macro models
~~~~~~~~~~~~~~~~~~~~~~~~

``fakeregfile_64x64`` and ``fakeregfile_128x64`` (``sim/models``) stand in
for the macros in every simulation of the block and carry the LEF's pin
names. A read of an address that is written on the same edge returns the old
word inverted in place of the macro's undefined word, so that a design which
relies on either the old or the new word fails its tests. The model also
reports the collision as an error from the first edge after the testbench's
core reset is released. A model cannot see the reset, and registers start
random or unknown in gate-level and four-state simulation, so the testbench
sets the variable ``released`` of the package ``fakeregfile_reset``, which the
model files declare, when it releases the reset. By then the wrapper has held
both enables low for the whole reset, so a read enable that never falls, such
as a read register stuck at one, is still checked. A model also arms once both
enables have been low at eight edges in a row, which covers a testbench that
does not set the variable (``tests/xcheck``), but a read enable stuck high
never allows it there. ``make case-regfile-collision`` shows the check
failing on a read enable held high through reset that meets a write of its
address, passing the same case without the collision, and missing the
collision when the release is not announced.

``+sram_stuck=TEXT`` sets bit 5 of every read word in each model whose
instance path contains TEXT. Backslashes and spaces are removed from both
before the compare, because a gate-level netlist escapes instance names.

Tags and virtual time
---------------------

Tags are 18 bits and compared modulo 2^18. Tag a is earlier than b when
``(a - b) mod 2^18 >= 2^17``, and ``later_of(a, b)`` is b when a is earlier
than b, otherwise a. The increment of a packet of ``L`` bytes is

.. code-block:: text

   inc(L, D, W) = min(65535, ((L + 16 * D) * (W + 1)) >> 4)

with ``D`` the deficit in 16-byte units and ``W`` the weight field, so
weight 15 gives one tag unit per byte and a larger weight is a smaller share.

Each port p has a virtual time ``V[p]``, cleared by reset and flush. When a
look-up of tag t is decided, ``V[p] = later_of(V[p], t)``. Taking the later
value keeps ``V[p]`` from moving back. A look-up is decided several cycles
after the queue dequeued it, and an enqueue sent in between can carry a tag
earlier than the dequeued one. The queue then dequeues that tag next, and
without the rule ``V[p]`` would step back by up to 2^16.

The tag t of a look-up is the ``tag`` field of its word. Every enqueue writes
its tag into that field before the enqueue can reach the queue (new backlog
in A3, close in R3, owed enqueue in S3), and no write changes the field while
the flow is queued, so it equals the tag that the queue dequeued.

.. list-table::
   :header-rows: 1

   * - event
     - new tag
   * - admit of an idle flow
     - ``V[p] + inc(L, D, W)`` with the admit's own length, deficit and
       weight
   * - return close, entry stale
     - ``V[p]``
   * - return close, entry not stale
     - ``later_of(prev + inc(L, D, W), V[p])`` with ``prev`` the look-up's
       tag, ``L`` the next head length, ``D`` and ``W`` as taken by the
       return lane (see `Return lane`_)
   * - owed enqueue sent
     - ``V[p] + inc`` with the increment stored in the word

``V[p]`` is the register value in the cycle of the decision, so a look-up
decided in the same cycle is not yet included. An in-flight entry of port p
becomes stale when ``(V[p] - prev) mod 2^18 >= 2^16`` after an update of
``V[p]``, and stays stale. The check runs in the cycle after each update, on
the entries of that port whose look-up is decided.

Window invariant
~~~~~~~~~~~~~~~~

Every live tag x of port p (in the queue, on its way to or from it, or a
look-up not yet decided) satisfies ``V[p] - 2^16 < x < V[p] + 2^16`` in
unwrapped integers. Any two live tags therefore differ by less than 2^17, and
the modular order is a total order. The proof is by induction over events,
with ``V`` unwrapped as it moves forward.

1. Every tag is formed in ``[V, V + 2^16)``. For a new flow and an owed
   enqueue this holds because ``inc < 2^16``. A stale entry takes ``V``. For
   an entry that is not stale, ``prev`` was at most ``V`` when the entry was
   decided (the look-up itself moved ``V`` to ``later_of(V, prev)``), ``V``
   moves by less than 2^16 at each update (step 3), and the entry would have
   been marked once ``V - prev`` reached 2^16, so ``0 <= V - prev < 2^16``.
   Then ``prev + inc - V`` lies in ``(-2^16, 2^16)``, its modular sign is
   right, and ``later_of`` gives a value in ``[V, V + 2^16)``. Stale marking
   lags ``V`` by one cycle, and in that cycle ``2^16 <= V - prev < 2^17``
   while ``inc < 2^16``, so ``later_of`` gives ``V``, as a stale entry would.
2. ``V`` never decreases, so a tag formed at ``V' <= V`` is below
   ``V' + 2^16 <= V + 2^16``. This is the upper bound.
3. ``V`` changes only to a live tag t that is later than it, so it moves by
   less than 2^16.
4. Lower bound. Let ``V`` be the tag t* of a decided look-up and x a live
   tag formed at ``V_x``. If t* was formed at a virtual time of at most
   ``V_x``, then ``t* < V_x + 2^16 <= x + 2^16``. Otherwise t* was formed
   after x. Both went to the same queue through the same in-order channel,
   so x reached the queue first and was there when t* was dequeued. The
   queue dequeues its earliest tag, so ``t* <= x``. In both cases
   ``x > V - 2^16``.

Stale marking is exact because ``V - prev`` grows by less than 2^16 per
update, so it is seen between 2^16 and 2^17 before the modular difference
could wrap. The invariant holds for any delay of a return.

Admit lane
----------

The arrival path presents at most one admit per cycle, and the lane takes
every one of them without waiting. Stage A0 is the cycle in which
``adm_valid`` is high.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - A0
     - match against the in-flight table and the lane, read request unless
       the read is left out (see below), ``L + 16 * D`` and ``W + 1``
   * - A1
     - SRAM read, the two halves of the product
   * - A2
     - word at the macro output, increment
   * - A3
     - decision, write registers, enqueue output register, in-flight table
       update, class corrections, ``V[p] + inc``
   * - A4
     - write at the macro, ``enq_valid`` at the output

The read in A0 misses every decision and close made from A0 on. Each admit in
A0 to A2 therefore watches the decisions (A3) and closes (R3) of its flow and
keeps the newest one as its view of the word, a close counting as later than
a decision of the same cycle. In A2 the word at the macro output becomes the
view unless an event is already kept. In A3 the flow's state is taken from
the first of these that applies:

1. the in-flight table, if it holds the flow in A3,
2. the admit's view of the word.

The read is left out when the flow is in the table in A0, when an older admit
of the flow is in A1 to A3, or when the last cycle's decision on a word was on
the flow. That decision is kept for one cycle for this purpose. Leaving the
read out merges a run of admits of one flow, up to four cycles apart, into
one read. It also keeps the read away from the write of an admit of the flow
decided in the same cycle, which reaches the macro together with the read.

An entry whose look-up has not yet read the word (L1 or L2) has no class. An
admit that finds its flow in such an entry takes the class from its own view
of the word, which always exists because the look-up issued after the admit's
read. A decision in the table is also passed to younger admits of the flow for
the same reason.

.. list-table::
   :header-rows: 1

   * - state in A3
     - ``adm_kind`` 0 (passed packet)
     - ``adm_kind`` 1 (weight update)
   * - idle
     - new tag ``V[p] + inc`` on the admit's port, whole word written with
       state queued, the admit's port, class, weight and head length,
       deficit 0, and an enqueue (or the owed mark)
     - weight written if it changed
   * - queued
     - weight and deficit written if either changed, and the mismatch check
     - weight written if it changed
   * - in flight
     - table entry updated (weight, deficit, first length recorded), and the
       mismatch check
     - weight of the entry replaced

A queued-flow write is also left out when the next admit, in A2, is a passed
packet of the same flow. That admit then writes its own values even if they
equal the ones it knows, because the macro has not seen them.

Mismatch check. A passed packet of a queued or in-flight flow whose class or
port differs from the stored one counts one mismatch. The packet is scheduled
under the stored port and class. When the class differs, the lane also sends
``cls_dec`` of the admit's class and ``cls_inc`` of the stored class, because
the arrival path counted the packet under its own class.

Enqueues. The admit lane has the first claim on every port's enqueue
register. An admit of an idle flow enqueues when its port has a credit.
Otherwise it writes the word with ``owed`` set and the increment in the tag
field, and the sweeper sends it later.

Look-up lane
------------

Each port's look-ups enter a shift queue of four entries, which are the
port's four slots. The lane issues at most one look-up per cycle over the
four ports.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - port chosen, entry leaves its slot, ``lku_credit`` registered, in-flight
       entry allocated with flow and port, read request
   * - L1
     - SRAM read, the word's bank registered for the macro output
   * - L2
     - word at the macro output into the entry (tag, class, weight and
       deficit) and its head into the result register
   * - L3
     - decision: ``V[p]`` updated from the entry's tag, class decrement
       queued, ``lkr_valid`` at the output

In L0 the lane chooses, in round-robin order, a port whose head look-up does
not meet a possible read of the admit lane on the same bank (an admit in A0
that matches no admit in A1 to A3 and not the last decision), provided that
the in-flight table has an entry free, the class-decrement queue holds at most
two entries and the clear is not running. The chosen look-up is held for a
cycle if the admit in A3 writes its word. The admit's write to a queued word
depends only on its A3 registers (a weight or deficit that changed and is not
left to the next admit), so the hold does not wait for the admit's decision.

From the end of L0 the flow is in flight, and admits decided from L1 on update
the entry. Weight and deficit that such an admit wrote in L1 or L2 are kept
when the word arrives in L2. An admit decided in L0 writes the macro before
the read (or holds the look-up), and the read returns its values.

In-flight table
---------------

The table has ``INFLIGHT_ENTRIES`` entries (12), used by all four ports. An
entry is allocated when its look-up issues (L0) and freed when the return lane
closes it (R3). A flow is in at most one entry, since it cannot depart again
before its return is closed and its new tag is enqueued.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``valid``
     - 1
     - entry in use
   * - ``port``, ``flow``
     - 2, 10
     - the look-up's port and flow, from L0
   * - ``prev``
     - 18
     - the look-up's tag, from L2
   * - ``stale``
     - 1
     - set by stale marking
   * - ``class``
     - 4
     - stored class of the flow, from L2
   * - ``weight``
     - 8
     - newest weight
   * - ``deficit``
     - 12
     - newest deficit not yet charged
   * - ``length``
     - 16
     - next head length, 0 while it is not known
   * - ``returned``
     - 1
     - the head-length return has come back and the return lane has not
       taken the entry

A passed-packet admit of the flow sets ``length`` to its own length if
``length`` is 0. A return with a length ``L > 0`` sets ``length = L`` in any
case. A zero return leaves it. Both may happen in one cycle with the same
result in either order. So the next head is the returned length when it is
not zero, and otherwise the first length admitted while the flow was in
flight. A packet of length 0 is never recorded (see `Integration rules`_).

Returns
-------

Returns come back in departure order on each port, and are matched by port
and flow against the entries that have not yet returned and are not in the
return lane. A return that matches no entry is dropped and counted in
``STRAY``. Every return, matched or not, is taken in the cycle after
``ret_valid``, and ``ret_credit`` pulses in that cycle.

Return lane
-----------

The lane takes one returned entry per cycle, the lowest-numbered one, and
clears its ``returned`` bit while it holds it.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - R0
     - entry taken, ``length`` plus ``16 * deficit`` and ``weight + 1``, and
       the entry's deficit cleared if ``length`` is not 0
   * - R1
     - the two halves of the product
   * - R2
     - increment, ``prev + inc``
   * - R3
     - close: next tag, word written, enqueue, entry freed

The increment uses the length, deficit and weight as they stood at the start
of R0. The deficit charged in R0 is cleared in the entry, so what remains is a
deficit admitted from R0 on, which waits for the next increment. An admit
decided in R0 to R3 changes the entry as usual. The close writes the newest
weight and the entry's deficit.

.. list-table::
   :header-rows: 1

   * - entry at R3
     - outcome
   * - length known in R0
     - word with state queued, head ``length`` and the next tag, and an
       enqueue on the entry's port
   * - length not known in R0 and not now
     - word with state idle and head 0, and no enqueue
   * - length not known in R0 but known now
     - close abandoned, entry marked returned again and taken again later

R3 waits while the admit lane writes the same bank in this cycle or the
sweeper has an owed word in S3, and for a backlogged outcome while the admit
lane enqueues on the port or the port has fewer than two credits. R0 to R2
wait with it. One credit is kept for the admit lane, which cannot wait.

Owed enqueues
-------------

A word made owed by the admit lane is also put on a list of two flows. The
sweeper serves the list first. When the list is full, a further owed word
sets an overflow mark, and then the sweeper also reads the words in flow
order (flow i in its bank and address), from where it last stopped, until no
word is owed.

The sweeper handles one word at a time. It reads (S0) when neither the admit
lane nor a waiting look-up may use the bank and no write of the word can be
presented. The word is registered at the macro output in S2 and used in S3.
An owed word is sent in S3 when its port has at least two credits, the admit
lane neither enqueues on the port nor writes the bank and no admit in A0
names the flow. The send writes ``owed`` clear and the tag ``V[p] + inc``
through the return lane's write registers, and sends the enqueue. The return
lane gives way to it. Otherwise the sweeper reads the same word again. A
listed word that is not owed (the scan sent it) leaves the list, and a
scanned one moves the scan to the next flow.

Owed words appear when a port needs more enqueues than its queue takes, for
example eleven new flows at one per cycle on a port that also departs at one
per two cycles, or when a queue stops returning credits. A queue that takes
one enqueue per cycle from its buffer returns credits within the round trip
of about seven cycles. A listed flow waits about four cycles after a credit
comes back. After an overflow, a scan visits every word in at least 4,096
cycles.

Order of operations on one flow
-------------------------------

Each operation takes effect at one point, and operations on a flow take effect
in the order of those points. In one cycle the order is: admit (A3), return
close (R3), look-up decision (L3). Return arrivals and admits in one cycle
give the same result in either order.

.. list-table::
   :header-rows: 1

   * - operation
     - takes effect
     - reaches the macro
   * - admit
     - A3, three cycles after ``adm_valid``
     - written at the end of A4
   * - look-up
     - flow in flight from the end of L0, word in the entry from the end of
       L2, ``V[p]`` from the end of L3
     - no write
   * - return arrival
     - the cycle after ``ret_valid``
     - no write
   * - return close
     - R3
     - written at the end of the next cycle
   * - owed enqueue
     - S3
     - written at the end of the next cycle

.. list-table::
   :header-rows: 1

   * - collision
     - outcome
   * - admits of one flow in consecutive cycles
     - each decides in turn from what it saw, with one read for the run
   * - admit decided in L0 of the flow's look-up, writing the word
     - look-up held for a cycle, then reads the written word
   * - admit decided in L1 to L3 of the flow's look-up
     - in-flight update, its weight and deficit kept over the word read
   * - admit in R0 to R3 of the flow's close
     - in-flight update, and a first recorded length after a zero return
       abandons the close
   * - admit in A0 to A2 while the flow's close is decided
     - decided from the close as the admit saw it
   * - passed packet during the flight, return not zero
     - the return's length is the next head, the packet stays behind it
   * - passed packet during the flight, zero return
     - the first admitted length is the next head
   * - zero return, no admit during the flight
     - flow idle
   * - return with no matching entry
     - dropped, counted in ``STRAY``, credit returned
   * - two reads or two writes of one bank in one cycle
     - reads go to the admit lane, the look-up lane, the sweeper and the
       register window in this order, writes to the admit lane, then the
       sweeper, then the return lane
   * - admit of an idle flow, port without a credit
     - owed, sent by the sweeper
   * - weight update of an in-flight flow
     - entry weight replaced, written by the close

A passed packet decided no later than L0 of its flow's look-up is in the
packet buffer by the cycle after its verdict, at least eight cycles before the
egress sees the departure, so the return reflects it. A packet decided from L1
on is recorded in the entry, and the return may or may not reflect it.

Departure loop
--------------

A flow cannot depart again before its return is closed and its new tag is in
the sorter. The count below follows the RTL of the three levels and was
checked against a trace of the top-level testbench (``+test=loop_rate``,
one flow on port 0). Cycle 0 is the dequeue, and the egress drives
``hl_valid`` E cycles after the cycle in which it accepts the departure
(E = 1 when it returns in the next cycle).

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - event
   * - 0
     - queue
     - dequeue from the sorter
   * - 1
     - queue
     - ``lku`` output register
   * - 2
     - top
     - steering register, look-up enters its slot
   * - 3
     - flow
     - L0, entry allocated, read request
   * - 4
     - flow
     - L1, macro read
   * - 5
     - flow
     - L2, word into the entry and the result register
   * - 6
     - flow
     - L3, ``lkr`` at the output
   * - 7
     - top
     - steering register, result written into the queue's departure FIFO
   * - 8
     - queue
     - ``dep_valid`` at the pins, departure accepted
   * - 8 + E
     - egress
     - ``hl_valid`` at the pins, taken by the south register
   * - 9 + E
     - top
     - ``ret_valid`` at the flow partition
   * - 10 + E
     - flow
     - return registered and matched
   * - 11 + E to 14 + E
     - flow
     - R0 to R3, entry freed at the end of R3
   * - 15 + E
     - flow
     - ``enq`` output register
   * - 16 + E
     - top
     - steering register, enqueue written into the queue's buffer
   * - 17 + E
     - queue
     - buffer head inserted into the sorter
   * - 18 + E
     - queue
     - in the sorter, may be dequeued

The loop is 18 + E cycles, 19 for E = 1. The trace gave 19 cycles between
dequeues of the flow at E = 1, and the same run finds departures of one flow
at least 19 cycles apart at E = 1 and 24 at E = 6. A look-up holds its table
entry from L0 to R3, for 12 + E cycles. A port departs one flow every two
cycles only with at least ``ceil((18 + E) / 2)`` backlogged flows, 10 for
E = 1. With n backlogged flows and nothing else in the way a port reaches
``min(0.5, n / (18 + E))`` departures per cycle. For E = 1 that is 0.053
with one flow, 0.21 with four and 0.42 with eight, and the run measured
0.053, 0.211 and 0.421.

Rates and back-pressure
-----------------------

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - cause
   * - look-ups, all ports together
     - 1 per cycle
     - one look-up lane, one ``cls_dec`` lane
   * - look-ups, one port
     - 0.67 per cycle
     - four slots over a slot round trip of about 6 cycles
   * - departures, all ports together
     - ``min(1, 12 / (12 + E))`` per cycle
     - in-flight table of 12 entries, each held for 12 + E cycles
   * - returns
     - 1 per cycle
     - one return lane
   * - admits
     - 1 per cycle, never waits
     - admit lane

A look-up whose bank meets a possible admit read gives way to another port's
look-up, so the lane loses a cycle to admit reads only when every waiting
look-up meets one. With arrivals at one per cycle the lane then issues in
nearly every cycle, and from E = 1 on the table sets the rate of the four
ports together (0.92 per cycle at E = 1). Any one port departs at one per two
cycles. Four ports of minimum frames need 0.70 departures per cycle, which
the table carries up to E = 5. Serving four ports at 0.5 each would need a
second ``cls_dec`` lane to the arrival path, a second look-up lane and return
lane, and ``2 * (12 + E)`` in-flight entries.

The table has 12 entries to keep the partition within its flop budget of
4,600. The partition's synthesis in :doc:`floorplan` has 4,464 flops with 12
entries, and each further entry costs 73, so 14 entries (4,610 flops) would
exceed the budget, while 13 (4,537) would fit it and give one departure per
cycle at E = 1.

The table below was measured at one arrival per cycle, spread over 11
backlogged flows a port (flows ``16p`` to ``16p + 10``, 64 to 70 bytes,
weight 15), in 2,000-cycle windows, by a testbench of ``tm_flow_sched`` alone
with models of the queues, the egress and the packet buffer (kept outside the
repository, run with ``+test=all +seed=1`` and ``+egress=E``). The queue model
takes one dequeue per cycle, so one port can exceed 0.5. The bench's egress
model answers one cycle later than the E of the departure loop above, so its
combined rates follow ``12 / (13 + E)``. The left column of each pair is the
same RTL built with 14 entries, the right column this design.

.. list-table:: Departures in 2,000 cycles, 14 entries / 12 entries
   :header-rows: 1

   * - traffic
     - E = 1
     - E = 3
     - E = 5
     - E = 8
   * - one port, 11 flows
     - 1,091 / 1,091
     - 999 / 999
     - 908 / 908
     - 800 / 800
   * - one port, 4 flows
     - 400 / 400
     - 362 / 362
     - 332 / 332
     - 296 / 296
   * - two ports, 11 flows each, both ports
     - 2,000 / 1,714
     - 1,748 / 1,500
     - 1,556 / 1,333
     - 1,329 / 1,141
   * - four ports, 11 flows each, all ports
     - 1,995 / 1,714
     - 1,749 / 1,500
     - 1,556 / 1,333
     - 1,333 / 1,142
   * - four busy flows in bank 0, each flow
     - 100 / 100
     - 84 / 84
     - 83 / 83
     - 71 / 71

One port alone is not held back by the table. Two or four busy ports lose up
to 14 % against 14 entries, as ``12 / (13 + E)`` against ``14 / (13 + E)``
predicts. In every run the four busy flows of bank 0 took all 2,000 arrivals
with ``adm_room`` high throughout.

Bank load. A packet costs its flow's bank at most two reads (its admit, its
look-up) and two writes (its admit, its close). An admit of an in-flight flow
costs nothing, an admit within a few cycles of an older admit of its flow
costs no read, and an admit that changes neither deficit nor weight of a
queued flow costs no write. Each macro serves one read and one write per
cycle, so one bank carries at least 0.5 packets per cycle even when every
packet costs the most. The admit lane needs at most one read and one write
per cycle and takes them first. Look-ups, closes, the sweeper and the
register window take the ports that are left.

If admits keep a bank busy, its look-ups and closes wait. A counter counts the
cycles in which a waiting look-up could not issue only because of admit reads,
the A3 write of its word or the class-decrement queue, or R3 waited for the
admit lane's write to its bank. A cycle without such a wait clears it. When it
reaches 8, ``adm_room`` falls until it is cleared again. Arrivals then pause
and the bank serves the waiting operations. ``adm_room`` is also low during
the clear. The arrival path may send up to 12 admits after it sees
``adm_room`` low, and the lane takes them all.

The stated rates hold when the flows that carry the traffic are spread so
that no bank carries more than half of the packets over a few tens of cycles.
Consecutive flow numbers from a multiple of 8 cover all banks equally.

Class depths
------------

A look-up decision queues ``cls_dec`` of the stored class. A class correction
of the admit lane queues ``cls_dec`` of the admit's class and sends
``cls_inc`` of the stored class directly. The class-decrement queue has eight
entries and sends one decrement per cycle. Look-ups issue only while it holds
at most two entries, taken one cycle ahead from its count and this cycle's
pushes and pop, so it never overflows.

Registers
---------

Addresses are byte addresses of the register space. Other addresses in
0x0800 to 0x0FFF and writes to read-only registers complete with
``scfg_error``. Counters saturate at 65,535 and are cleared by reset, not by
``flush``. A stray return or a mismatch shows in its counter two cycles
after the return is taken or the admit decided.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - bits
   * - 0x0800 + 4p
     - ``VTIME[p]``, p = 0 to 3
     - RO
     - [17:0] ``V[p]``
   * - 0x0810
     - ``STRAY``
     - RO
     - [15:0] returns that matched no entry
   * - 0x0814
     - ``MISMATCH``
     - RO
     - [15:0] passed packets naming another port or class than their
       backlogged flow
   * - 0x0818
     - ``OCCUPANCY``
     - RO
     - [4:0] in-flight entries in use, [26:16] owed words
   * - 0x0820
     - ``WORD_SELECT``
     - RW
     - [9:0] flow of the window, cleared by reset
   * - 0x0824
     - ``WORD_LOW``
     - RO
     - bits 31:0 of the selected flow's word
   * - 0x0828
     - ``WORD_HIGH``
     - RO
     - bits 63:32 of the selected flow's word
   * - 0x082C
     - ``WORD_STATE``
     - RO
     - [0] the selected flow is in the in-flight table

A read of ``WORD_LOW`` or ``WORD_HIGH`` reads the macro in a cycle in which
no lane, the sweeper or a waiting look-up may use the bank's read port and no
write of the word can be presented. It completes three cycles later and
returns the word with every write decided before its read. The two halves
come from separate reads, so they match only while the flow is idle. Other
accesses complete in the cycle after they are taken.

Reset, flush and clear
----------------------

Reset and ``flush`` empty the look-up slots, the lanes and the in-flight
table, clear ``V``, the owed count and the class-decrement queue, and set
every enqueue credit count to 8. Then all eight macros are written with zero
words in parallel through the fill registers, one address per cycle, for 128
cycles, with ``clearing`` high and ``adm_room`` low. Look-ups that arrive
during the clear wait in their slots, and returns are matched as usual
(against an empty table after reset). A register access in progress completes
across a flush.

Owed returns. The top keeps ``hl<p>_ready`` high during a BIST drain until
the schedule side is idle, so every return owed for a look-up comes back
before the march and the flush. A core reset does not wait. After it the
egress pipelines and the packet buffer must discard every return owed for a
departure sent before the reset, and every packet linked before it. A return
that still arrives is counted in ``STRAY`` and dropped.

Idle
----

``idle`` is high when the look-up slots and all lanes are empty, the
in-flight table is empty, no return stands in its input register, no word is
owed, the class-decrement queue is empty, no register access is in progress
and the clear is not running. The top waits for it before a BIST march.

Integration rules
-----------------

* The arrival path must drop an arrival of length 0 (verdict drop) and never
  admit it. A head length of 0 in a return means that the flow has no further
  packet, and a length of 0 in the in-flight table means that no next head is
  known, so a passed packet of length 0 would either never be scheduled
  (behind another packet of its flow) or depart with length 0 (as the head of
  an idle flow).
* The queue partition takes one enqueue per cycle from its buffer while it is
  not clearing, so that credits come back within about seven cycles.
  Otherwise admits of new flows become owed and wait for the sweeper.
* The egress pipeline reads the next head length from the packet buffer no
  earlier than the cycle in which it accepts the departure.
* The packet buffer links a passed packet to its flow by the cycle after its
  verdict.
* ``adm_*`` and ``scfg_*`` come from registers of the arrival path.

Simulation
----------

Every assertion of the schedule side is evaluated only after the first
reset. Each module with assertions keeps a flop (``checking_q``) that starts
at 0 in simulation and is set by the reset, because registers start random or
unknown in gate-level and four-state simulation. Synthesis reads the RTL with
``--ignore-assertions``, so the flop has no load and is removed.

The one-hot selects of a bank or a port are formed by compares
(``bank_select`` and ``port_select``) rather than by shifts, so that an
unknown flow or port gives a known zero while its valid is low. A shift by an
unknown amount gives an unknown vector, and after reset it made ``lkr_valid``,
and from it the queue's ``dep_valid``, unknown in the four-state check. The
RTL copies an element of a two-dimensional packed array into a variable of
its own before it selects bits of it, and tests one-hot vectors with
``at_most_one`` rather than ``$onehot0``, because Icarus Verilog 13 rejects a
select after a variable index and evaluates ``$onehot0`` of such an element
or of a concatenation wrongly. The four-state check (``tests/xcheck/run.sh``)
elaborates these files and passes.

Size and timing
---------------

The counts below come from a synthesis of ``tm_flow_sched`` alone by the
steps of ``flow/synth.tcl`` (``read_slang``, ``synth -booth``, ``dfflibmap``,
``abc`` with ``flow/abc.script`` at 1,176 ps) on the SS libraries of all three
flavours, with ``INFLIGHT_ENTRIES`` 12 as ``tm_flow`` builds it and, for
comparison, 14. Flops are grouped by register name in the netlist, with the
virtual times counted in the admit lane.

.. list-table::
   :header-rows: 1

   * - part
     - flops, 14 entries
     - flops, 12 entries
   * - macro registers: per macro request and write selects and fail bit,
       writer registers, bist expected word, fill and clear
     - 240
     - 240
   * - in-flight table, 73 bits an entry
     - 1,022
     - 876
   * - look-up slots, lane and results
     - 228
     - 228
   * - admit lane, its view of the words, virtual times
     - 423
     - 423
   * - return lane and return inputs
     - 209
     - 209
   * - enqueue outputs and credits, counters, class-decrement queue, valve
       and ``idle``
     - 226
     - 226
   * - sweeper and its list, registers
     - 127
     - 127
   * - total
     - 2,475
     - 2,329
   * - cells, including the eight macros
     - 24,984
     - 23,608

The assertion flops (``checking_q``) do not appear, since synthesis ignores
the assertions that load them. The wrappers hold no data registers of their
own, because the write data is held once in each writer and the read word is
registered by its reader, and the look-up slots hold only the flow, because
the tag comes from the word.

The cell count is still above half of the partition's budget of about
20,000. The table (about 8,100 cells at 14 entries when synthesized as its
own top, mostly return matching over the entries and four ports and the entry
updates) and the return lane (about 5,200 at 14 entries, mostly its selection
of entry fields and the product) hold most of them, and each macro's pins and
compare take about 300.

Timing was taken with OpenSTA on the 14-entry netlist after
``repair_design`` had buffered its fan-out, with an ideal clock, 35 ps of
uncertainty and no wires. The worst register-to-register path had 88 ps of
slack at 1.176 ns. Paths out of the macros, with the macro's clock-to-output
derated by 10 %, kept at least 518 ps of slack, and paths into the macros at
least 746 ps, because every macro pin is one and-or level after a register
and every read word goes through the bank multiplexer into a register. The
paths with the most logic are the look-up choice in L0 with the allocation of
its entry, the admit decision in A3, the close in R3 with its enqueue and
write, and the product halves in A1 and R1. The 12-entry netlist of this
round, whose logic differs only in the table size, was not timed again on its
own. The placed flow partition, with 12 entries, is timed in
:doc:`floorplan`. All these figures are estimates, since the macro timing is
abstract.
