Flow partition, schedule side
=============================

The schedule side ``tm_flow_sched`` keeps one 64-bit schedule word for each of
the 1,024 flows and turns admits, look-ups and head-length returns into finish
tags for the four queue partitions. Each port runs self-clocked fair queueing.
The word is read once for a departure, at its look-up, and the fields that the
return needs are carried in a table of flops until the return writes the word
back. Admits to a flow in that table change the table instead of the macro.

The words stand in eight ``fakeregfile_128x64`` macros, one per bank, each
behind a ``tm_sram`` wrapper. Three lanes work on them side by side, each
taking at most one operation per cycle: the admit lane, the look-up lane and
the return lane. A sweeper and the register window use ports that the lanes
leave free.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tm_flow_sched``
     - wrappers, bank port selection, virtual times, enqueue outputs and
       credits, class-decrement queue, post-reset clear, ``idle``,
       ``adm_room``, and in the same file the package ``tm_flow_sched_pkg``
       (word layout, bank map, tag and increment arithmetic)
   * - ``tm_flow_sched_admit``
     - admit lane and the record of its decisions
   * - ``tm_flow_sched_lookup``
     - look-up queues, look-up lane, look-up results
   * - ``tm_flow_sched_table``
     - in-flight table, return matching, stale marking
   * - ``tm_flow_sched_return``
     - return lane, next tag, record of closes
   * - ``tm_flow_sched_sweep``
     - enqueues that waited for a credit
   * - ``tm_flow_sched_regs``
     - registers at 0x0800 to 0x0FFF
   * - ``tm_flow_sched_fifo``
     - small first-in first-out queue of flops

Ports
-----

``tm_flow`` connects the look-up, return and enqueue ports straight to its
own ports. The schedule side registers every one of them itself (look-ups
into their queues, returns and enqueue credits into input registers) and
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
     - BIST command to the eight wrappers, their sticky fail bits (bank k in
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
   * - ``lku_valid``, ``lku_flow``, ``lku_tag``, ``lku_credit``
     - in, in, in, out
     - 4, 40, 72, 4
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
``lkr_length`` fields are driven by one shared register, and ``lkr_valid``
names the port.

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

The wrappers use byte mask groups (``MASK_GROUP = 8``). The fields are placed
so that every partial write touches only bytes whose whole content the writer
knows.

.. list-table::
   :header-rows: 1

   * - write
     - bytes
     - writer
   * - whole word
     - 0 to 7
     - admit of an idle flow, return close, clear
   * - weight, deficit, state, port
     - 0 to 2
     - admit of a queued flow
   * - weight
     - 0
     - weight update of a flow that is not in flight
   * - ``owed``, ``tag``, ``head[15:12]``
     - 5 to 7
     - owed enqueue

A flow maps to bank ``flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {2'b00, flow[9]}``
and word address ``flow[9:3]``. For fixed upper bits the bank is a
permutation of ``flow[2:0]``, so every aligned block of eight consecutive
flows covers all eight banks, and so do the flows ``8k`` for k = 0 to 7.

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
becomes stale in any cycle in which ``(V[p] - prev) mod 2^18 >= 2^16``, and
stays stale.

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
   made (the look-up itself moved ``V`` to ``later_of(V, prev)``), ``V``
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
     - bank and address, match against the in-flight table, the lane and
       the record, read request unless the read is left out (see below),
       ``L + 16 * D``
   * - A1
     - SRAM read, the two halves of the product with ``W + 1``
   * - A2
     - read data registered in the wrapper, increment
   * - A3
     - decision, class corrections, in-flight table update, ``V[p] + inc``
   * - A4
     - write request and enqueue from registers
   * - A5
     - ``enq_valid`` at the output

The lane keeps a record of its last four decisions on words (flow, state,
class, port, deficit, weight), and the return lane one of its last three
closes. In A3 the flow's state is taken from the first of these that applies:

1. the in-flight table, if it holds the flow in A3,
2. the newest decision or close on the flow on record (admit decisions from
   A0 - 1 on and closes from A0 on, which are the ones that the A0 read can
   miss), where a close counts as later than an admit decided in the same
   cycle,
3. the word read in A0.

The read is left out when the flow is in the table in A0, or when an older
admit of the flow is in A1 to A3 or was decided in the cycle before A0. That
decision is then still on record in A3. Leaving the read out merges a run of
admits of one flow, up to four cycles apart, into one read, and it also keeps
the read away from the A4 write of the same word.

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
     - bytes 0 to 2 written with the admit's weight and deficit, stored state
       and port, if either value changed, and the mismatch check
     - weight written if it changed
   * - in flight
     - table entry updated (weight, deficit and its fresh bit, first length
       recorded), and the mismatch check
     - weight of the entry replaced

A queued-flow write is also left out when the next admit, in A2, is a passed
packet of the same flow. That admit then writes its own values even if they
equal the recorded ones, because the macro has not seen the recorded ones.

Mismatch check. A passed packet of a queued or in-flight flow whose class or
port differs from the stored one counts one mismatch. The packet is scheduled
under the stored port and class. When the class differs, the lane also sends
``cls_dec`` of the admit's class and ``cls_inc`` of the stored class, because
the arrival path counted the packet under its own class.

Enqueues. The admit lane has the first claim on every port's enqueue register.
An admit of an idle flow enqueues when its port has more credits than the
enqueue already in A4 will use. Otherwise it writes the word with ``owed``
set and the increment in the tag field, and the sweeper sends it later.

Look-up lane
------------

Each port's look-ups enter a queue of four entries, which are the port's four
slots. The lane issues at most one look-up per cycle over the four ports. In
L0 it chooses, in round-robin order, a port with a waiting look-up, provided
that the in-flight table has an entry free after counting the look-ups in L1
to L3, the class-decrement queue holds at most two entries and the clear is
not running. The oldest look-up of the chosen port issues unless the admit
lane may read its bank in the same cycle (an admit in A0 on that bank that
matches no admit in A1 to A3 and not the last decision) or the A4 write is to
the same word. The port then tries again in the next cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - read request, entry leaves its queue, ``lku_credit`` registered
   * - L1
     - SRAM read
   * - L2
     - read data registered in the wrapper
   * - L3
     - decision: weight and deficit forwarded from admits on the flow decided
       in L0 - 1 to L3, result registered, ``V[p]`` updated, in-flight
       entry written, class decrement queued
   * - L4
     - ``lkr_valid`` at the output

The result carries the word's head length. The entry takes the look-up's tag,
the word's class, weight and deficit (after forwarding), and clears its
recorded length and return flags. An admit decided in L3 counts as earlier
than the look-up, so its weight and deficit reach the entry and it is itself
a queued-flow admit.

In-flight table
---------------

The table has ``INFLIGHT_ENTRIES`` entries (16), shared by the four ports. An
entry is reserved when its look-up issues (L0), written when the look-up is
decided (L3) and freed when the return lane closes it (R3). A flow is in at
most one entry, since it cannot depart again before its return is closed and
its new tag is enqueued.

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
     - the look-up's port and flow
   * - ``prev``
     - 18
     - the look-up's tag
   * - ``stale``
     - 1
     - set by stale marking
   * - ``class``
     - 4
     - stored class of the flow
   * - ``weight``
     - 8
     - newest weight
   * - ``deficit``, ``fresh``
     - 12, 1
     - newest deficit, set by an admit since the return lane took the entry
   * - ``known``, ``length``
     - 1, 16
     - next head length known, and its value
   * - ``returned``
     - 1
     - the head-length return has come back
   * - ``busy``
     - 1
     - the entry is in the return lane

A passed-packet admit of the flow sets ``known`` and ``length`` to its own
length if ``known`` is clear. A return with a length ``L > 0`` sets ``known``
and ``length = L`` in any case. A zero return changes neither. Both may happen
in one cycle with the same result in either order. So the next head is the
returned length when it is not zero, and otherwise the first length admitted
while the flow was in flight.

Returns
-------

Returns come back in departure order on each port, and are matched by port
and flow against the entries that have not yet returned. A return that matches
no entry is dropped and counted in ``STRAY``. Every return, matched or not,
frees its slot one cycle after it is registered, and ``ret_credit`` pulses in
the cycle after that.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - b
     - ``ret_valid`` at the input
   * - b + 1
     - input register, match, entry marked returned
   * - b + 2
     - ``ret_credit`` at the output

Return lane
-----------

The lane takes one returned entry per cycle, the lowest-numbered one that is
returned and not busy.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - R0
     - entry taken and marked busy, ``fresh`` cleared, ``length`` (or 0 when
       not ``known``) plus ``16 * deficit``
   * - R1
     - the two halves of the product with ``weight + 1``
   * - R2
     - increment, ``prev + inc``
   * - R3
     - close: next tag, word written, enqueue, entry freed

The increment uses the deficit and weight as they stood at the start of R0.
An admit decided in R0 to R3 changes the entry as usual. The close writes the
newest weight, and the deficit is written as the entry's deficit when
``fresh`` is set (a deficit that arrived after R0 waits for the next
increment), otherwise as 0.

.. list-table::
   :header-rows: 1

   * - entry at R3
     - outcome
   * - ``known``
     - word with state queued, head ``length``, the next tag and the entry's
       port and class, and an enqueue on the entry's port
   * - not ``known``, taken as not known in R0
     - word with state idle, head 0 and tag ``prev``, and no enqueue
   * - ``known`` now, taken as not known in R0
     - close abandoned, entry no longer busy, taken again later

R3 waits while the A4 write or the sweeper's write is to the same bank, and
for a backlogged outcome while the A4 enqueue or the sweeper uses the port or
the port has fewer than two credits. R0 to R2 wait with it. One credit is
kept for the admit lane, which cannot wait.

Owed enqueues
-------------

A word made owed by the admit lane is also put on a list of four flows. The
sweeper serves the list first. When the list is full, a further owed word
sets an overflow mark, and then the sweeper also reads the words in flow
order (flow i in its bank and address), from where it last stopped, until no
word is owed.

The sweeper handles one word at a time. It reads (S0) when neither the admit
lane nor a waiting look-up may use the bank and no write of the word can be
presented. The data is registered in S3 and used in S4. An owed word is sent
in S4 when its port has at least two credits, the A4 enqueue does not use the
port, the A4 write does not use the bank and no admit in A0 names the flow.
The send writes bytes 5 to 7 with ``owed`` clear and the tag ``V[p] + inc``,
and sends the enqueue. The return lane gives way to it. Otherwise the sweeper
reads the same word again. A listed word that is not owed (the scan sent it)
leaves the list, and a scanned one moves the scan to the next flow.

Owed words appear when a port needs more enqueues than its queue takes, for
example eleven new flows at one per cycle on a port that also departs at one
per two cycles, or when a queue stops returning credits. A queue that takes
one enqueue per cycle from its buffer returns credits within the round trip
of about seven cycles. A listed flow waits about five cycles after a credit
comes back. After an overflow, a scan visits every word in at least 5,120
cycles.

Order of operations on one flow
-------------------------------

Each operation takes effect at one point, and operations on a flow take effect
in the order of those points. In one cycle the order is: admit (A3), return
close (R3), look-up (L3). Return arrivals and admits in one cycle give the
same result in either order.

.. list-table::
   :header-rows: 1

   * - operation
     - takes effect
     - reaches the macro
   * - admit
     - A3, three cycles after ``adm_valid``
     - write presented in A4
   * - look-up
     - L3, three cycles after issue
     - no write
   * - return arrival
     - the cycle after ``ret_valid``
     - no write
   * - return close
     - R3
     - write presented in R3
   * - owed enqueue
     - S4
     - write presented in S4

.. list-table::
   :header-rows: 1

   * - collision
     - outcome
   * - admits of one flow in consecutive cycles
     - each decides in turn from the record, with one read for the run
   * - admit and look-up of one flow decided in one cycle
     - the admit is a queued-flow admit, its weight and deficit reach the
       entry
   * - admit after the look-up's decision
     - in-flight update
   * - admit in R0 to R3 of the flow's close
     - in-flight update, and a first recorded length after a zero return
       abandons the close
   * - admit in the three cycles after the close
     - decided from the record of closes
   * - passed packet during the flight, return not zero
     - the return's length is the next head, the packet stays behind it
   * - passed packet during the flight, zero return
     - the first admitted length is the next head
   * - zero return, no admit during the flight
     - flow idle
   * - return with no matching entry
     - dropped, counted in ``STRAY``, credit returned
   * - look-up read and A4 write of one word in one cycle
     - look-up waits a cycle
   * - two reads or two writes of one bank in one cycle
     - reads go to the admit lane, the look-up lane, the sweeper and the
       register window in this order, writes to the admit lane, the sweeper
       and the return lane
   * - admit of an idle flow, port without a spare credit
     - owed, sent by the sweeper
   * - weight update of an in-flight flow
     - entry weight replaced, written by the close

A passed packet admitted before the look-up's decision is in the packet
buffer by the cycle after its verdict, at least six cycles before the egress
sees the departure, so the return reflects it.

Departure loop
--------------

A flow cannot depart again before its return is closed and its new tag is in
the sorter. The loop below assumes the egress returns in the cycle after it
accepts the departure, and the queue's own stages as stated. Cycle 0 is the
dequeue.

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
     - ``lku`` output register (queue, assumed)
   * - 2
     - top
     - steering register
   * - 3
     - flow
     - look-up queue entry, L0
   * - 6
     - flow
     - L3, in-flight entry written
   * - 7
     - flow
     - ``lkr`` output register
   * - 8
     - top
     - steering register
   * - 9
     - queue
     - ``lkr`` input register (assumed)
   * - 10
     - queue
     - departure FIFO output, ``dep_valid`` and accept (assumed)
   * - 11
     - egress
     - ``hl_valid`` at the pins
   * - 12
     - top
     - south register, ``ret_valid`` at the flow partition
   * - 13
     - flow
     - return registered and matched
   * - 14 to 17
     - flow
     - R0 to R3, entry freed at the end of 17
   * - 18
     - flow
     - ``enq`` output register
   * - 19
     - top
     - steering register
   * - 20
     - queue
     - enqueue buffer register (assumed)
   * - 21
     - queue
     - in the sorter, may be dequeued

The loop is 21 cycles. With an egress that returns E cycles after it accepts,
it is 20 + E cycles, and a look-up holds its table entry from L0 to R3, for
13 + E cycles. A port departs one flow every two cycles only with at least
``ceil((20 + E) / 2)`` backlogged flows, 11 for E = 1. With n backlogged flows
and nothing else in the way a port reaches ``min(0.5, n / (20 + E))``
departures per cycle, for example 0.19 with four flows and 0.048 with one.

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
     - ``min(1, 16 / (13 + E))`` per cycle, less the cycles in which a
       chosen look-up gives way to an admit read
     - in-flight table, admit reads
   * - returns
     - 1 per cycle
     - one return lane
   * - admits
     - 1 per cycle, never waits
     - admit lane

Any one or two ports depart at one per two cycles. Four ports together share
at most one look-up per cycle, and with arrivals at one per cycle some cycles
go to admit reads, so each of the four gets a little over 0.2. Together that
is above the 0.70 per cycle that four ports of minimum frames need. Serving
four ports at 0.5 each would need a second ``cls_dec`` lane to the arrival
path, a second look-up lane and return lane, and about 30 in-flight entries.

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
cycles in which the chosen look-up gave way to an admit read, or no look-up
could be chosen only because of the A4 write or the class-decrement queue, or
R3 waited for the A4 write's bank. A cycle without such a wait clears it.
When it reaches 8, ``adm_room`` falls until it is cleared again. Arrivals
then pause and the bank serves the waiting operations. ``adm_room`` is also
low during the clear. The arrival path may send up to 12 admits after it
sees ``adm_room`` low, and the lane takes them all.

The stated rates hold when the flows that carry the traffic are spread so
that no bank carries more than half of the packets over a few tens of cycles.
Consecutive flow numbers from a multiple of 8 cover all banks equally, and the
workload gives port p the flows ``16p`` to ``16p + 15`` (two flows of every
bank on every port).

Four busy flows in one bank (flows 0, 9, 18 and 27, one on each port,
arrivals at one per cycle spread over them) cost bank 0 about 0.19 look-up
reads and 0.19 close writes per cycle. Their admits read only at the start
of a run and write only when a deficit or weight changes. Arrivals therefore
stay at one per cycle and each port departs at the loop rate of one per 21
cycles.

Class depths
------------

A look-up decision queues ``cls_dec`` of the stored class. A class correction
of the admit lane queues ``cls_dec`` of the admit's class and sends
``cls_inc`` of the stored class directly. The class-decrement queue has eight
entries and sends one decrement per cycle. Since look-ups issue only while it
holds at most two entries, it never overflows.

Registers
---------

Addresses are byte addresses of the register space. Other addresses in
0x0800 to 0x0FFF and writes to read-only registers complete with
``scfg_error``. Counters saturate at 65,535 and are cleared by reset, not by
``flush``.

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
returns the word with every write presented before its read. The two halves
come from separate reads, so they match only while the flow is idle. Other
accesses complete in the cycle after they are taken.

Reset, flush and clear
----------------------

Reset and ``flush`` empty the look-up queues, the lanes, the in-flight table
and the records, clear ``V``, the owed count and the class-decrement queue,
and set every enqueue credit count to 8. Then all eight macros are written
with zero words in parallel, one address per cycle, for 128 cycles, with
``clearing`` high and ``adm_room`` low. Look-ups that arrive during the clear
wait in their queues, and returns are matched as usual (against an empty
table after reset). A register access in progress completes across a flush.

Owed returns. The top keeps ``hl<p>_ready`` high during a BIST drain until
the schedule side is idle, so every return owed for a look-up comes back
before the march and the flush. A core reset does not wait. After it the
egress pipelines and the packet buffer must discard every return owed for a
departure sent before the reset, and every packet linked before it. A return
that still arrives is counted in ``STRAY`` and dropped.

Idle
----

``idle`` is high when the look-up queues and all lanes are empty, the
in-flight table is empty, no word is owed, the class-decrement queue is
empty, no register access is in progress and the clear is not running. The
top waits for it before a BIST march.

Integration rules
-----------------

* The queue partition takes one enqueue per cycle from its buffer while it is
  not clearing, so that credits come back within about seven cycles.
  Otherwise admits of new flows become owed and wait for the sweeper.
* The egress pipeline reads the next head length from the packet buffer no
  earlier than the cycle in which it accepts the departure.
* The packet buffer links a passed packet to its flow by the cycle after its
  verdict.
* A head length of 0 in a return means that the flow has no further packet,
  so a passed packet of length 0 behind another packet of its flow is never
  scheduled. Such packets must not reach the packet buffer.
* ``adm_*`` and ``scfg_*`` come from registers of the arrival path.

Size and timing
---------------

The counts below come from a synthesis of ``tm_flow_sched`` alone with yosys
and the flow's ABC script on the SS libraries, and the slack from OpenSTA on
that netlist after ``repair_design`` has buffered its fan-out, with an ideal
clock and no wires.

.. list-table::
   :header-rows: 1

   * - part
     - flops
   * - eight wrappers (input, mask, read data and BIST registers)
     - 1,200
   * - in-flight table, 16 entries, and its count
     - 1,221
   * - look-up queues, L1 to L3, results
     - 605
   * - admit lane, its record and the A4 registers
     - 549
   * - return lane, return inputs and the record of closes
     - 344
   * - enqueue outputs, credits, counters, class-decrement queue, clear
     - 236
   * - sweeper and its list, registers
     - 156
   * - total
     - 4,311

The netlist has 32,105 cells including the eight macros. Both figures are far
above half of the partition's budget (4,600 flops, about 20,000 cells). The
in-flight table, the wrappers and the look-up queues hold most of the flops.
Twelve in-flight entries would save about 300 flops at about 0.8 departures
per cycle for all ports together.

The worst register-to-register path has 65 ps of slack at 1.176 ns. The
paths with the most logic are the look-up choice in L0 with its read request,
the product halves in A1 and R1, the close in R3 with its enqueue and write,
and the admit lane's read decision in A0 (table match over 16 entries).
