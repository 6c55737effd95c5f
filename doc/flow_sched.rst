Flow partition, schedule side
=============================

The schedule side ``tm_flow_sched`` keeps one 64-bit schedule word for each of
the 1,024 flows and turns admits, look-ups and head-length returns into finish
tags for the four queue partitions. Each port runs self-clocked fair queueing.
A departure reads its flow's word at its look-up, and its head-length return
reads the word again, so that only the flow number and the state that the
races between admits and returns need are held in flops while the flow is in
flight. Every other field stays in the word, which admits keep up to date
during the flight.

The words stand in eight ``fakeregfile_128x64`` macros, one per bank. Each
port has its own look-up lane, in-flight ring and return queue, so four
look-ups can issue in one cycle. Returns of all ports share a return pipeline
of three slots, which forms the next tags. The admit lane takes one admit per
cycle. A sweeper and the register window use read ports that the others leave
free. Each macro has a wrapper ``tm_sram_lane`` that holds only its own read
request and write selects, and the data of a write is held once, in the
registers of its writer (see `Macros and lanes`_).

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tm_flow_sched``
     - macros, read arbitration, admit writer and port writers, bist expected
       word, enqueue outputs and credits, class corrections, post-reset
       clear, valve, ``idle``, and in the same file the package
       ``tm_flow_sched_pkg`` (word layout, bank map, tag and increment
       arithmetic)
   * - ``tm_flow_sched_admit``
     - admit lane and what it knows of the words of its admits
   * - ``tm_flow_sched_port``
     - one port: look-up slots and lane, ``V[p]``, in-flight ring, return
       input register and return queue, look-up results and class decrement
   * - ``tm_flow_sched_return``
     - return pipeline of three slots, next tag
   * - ``tm_flow_sched_sweep``
     - enqueues that waited for a credit
   * - ``tm_flow_sched_regs``
     - registers at 0x0800 to 0x0FFF
   * - ``tm_flow_sched_fifo``
     - small first-in first-out queue of flops, head first
   * - ``tm_sram_lane`` (``rtl/common``)
     - one macro with its read request, write selects, bist compare, test
       observation of its pins and test bypass of its read word

Ports
-----

``tm_flow`` connects the look-up, return and enqueue ports straight to its
own ports. The schedule side registers every one of them itself (look-ups
into their slots, returns and enqueue credits into input registers) and
drives every output from a register, so ``tm_flow`` adds no stage. Three
groups of outputs pass one multiplexer after their registers: ``enq_flow[p]``
and ``enq_tag[p]``, chosen between the port's enqueue registers and the admit
lane's write registers (see `Macros and lanes`_), ``lkr_flow``, which selects
the result's ring entry, and the register window's completion ``scfg_done``,
``scfg_error`` and ``scfg_rdata``, which the arrival path's data register
takes in the same cycle. The admit channel and ``scfg_*`` inputs must come
from registers of the arrival path. Per-port buses are flat vectors, port p in
bits ``[w*p+w-1 : w*p]``.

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
   * - ``adm_ahead_valid``, ``adm_ahead_flow``
     - in
     - 1, 10
     - an arrival or settings write of the flow that reaches the admit
       channel four cycles later if it is passed (see `Return pipeline`_)
   * - ``adm_next_valid``, ``adm_next_flow``
     - in
     - 1, 10
     - the admit of the next cycle (see `Macros and lanes`_)
   * - ``adm_next_dropped``
     - in
     - 1
     - the operation on ``adm_next_flow`` is an arrival that is dropped
       (see `Return pipeline`_)
   * - ``adm_room``
     - out
     - 1
     - admits may be sent (see `Rates and back-pressure`_)
   * - ``cls_dec_valid``, ``cls_dec_class``
     - out
     - 5, 20
     - lower the depth of a class by one, on each of five lanes (lane p for
       the look-ups of port p, lane 4 for the admit lane's corrections)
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
     - look-up results, in look-up order per port, each port from its own
       registers (the flow from its ring)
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

The ports of ``tm_flow`` are unchanged. Only the class-decrement channel
between the schedule side and the arrival path is widened to five lanes, and
the arrival path applies all of them in the same cycle (see `Class
depths`_).

A look-up carries no tag. The tag of a queued flow also stands in the tag
field of its word, which the look-up reads, and the lane takes it from there
(see `Tags and virtual time`_).

A return's slot is the length it leaves in its port's return queue. Its
credit is sent when the return closes (R4, or without a read, see `Idle
closes`_) or when it is dropped as stray. Every return therefore gives back
exactly one credit, pulsed five cycles after it stands in its input register
when it is read at once and closes (see `Returns`_).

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
     - length of the flow's head packet in bytes (while the flow is in
       flight, the first length admitted during the flight once one is
       recorded, and until then the length of the packet that departed)
   * - 61:44
     - ``tag``
     - finish tag of the head packet, or its increment while ``owed`` is set
   * - 62
     - ``owed``
     - the flow waits for an enqueue credit (see `Owed enqueues`_)
   * - 63
     - spare
     - written as 0

A flow in flight keeps ``state`` 1 in the macro. Its ring entry marks it, and
the register window reports it separately. The weight field fits only because
the deficit is kept in units of 16 bytes. An admit's deficit ``d`` in bytes
counts as ``d >> 4``, so up to 15 bytes of a deficit are never charged. Every
passed packet of a backlogged flow adds its deficit to the field. A return
charges in its increment the field that its read finds, and its close
leaves in the field exactly what was added after the read, saturating at
4,095 units only in the field (see `Admit lane`_ and `Return pipeline`_). A
zero word is an idle flow with weight 0.

Writes are masked by field group. ``tm_sram_lane`` forms each writer's mask
from the writer's group registers (see `Macros and lanes`_), and a field that
a write leaves out keeps its value in the macro. The admit lane always writes
``weight`` and has three groups: deficit (``deficit``), head (``head``) and
rest (the whole word). A port writer never writes ``weight``, ``port`` or
``class`` and has four groups: state (``state`` and ``deficit``), head, tag
(``tag``) and owed (``owed`` and the spare bit). The fill registers write the
whole word. Every write covers only fields whose value its writer knows when
it decides.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 10 7 8 11 11 9

   * - write
     - groups
     - ``weight``
     - ``deficit``
     - ``state``
     - ``port``, ``class``
     - ``head``
     - ``tag``
     - ``owed``, spare
   * - passed packet of an idle flow (admit lane)
     - rest
     - admit's
     - 0
     - queued
     - admit's
     - admit's length
     - ``V[p] + inc``, or ``inc`` when owed
     - owed when the port has no credit, spare 0
   * - passed packet of a queued flow, also in flight (admit lane)
     - deficit
     - admit's
     - view's sum
     - kept
     - kept
     - kept
     - kept
     - kept
   * - passed packet that records the first length of a flow in flight
       (admit lane)
     - deficit, head
     - admit's
     - view's sum
     - kept
     - kept
     - admit's length
     - kept
     - kept
   * - weight update from a ``FLOW_SETTINGS`` write, in any state (admit
       lane)
     - none
     - new weight
     - kept
     - kept
     - kept
     - kept
     - kept
     - kept
   * - return close in R4, also one that carries an admit's write (port
       writer)
     - state, tag, and head unless the returned length is 0
     - kept
     - added since the read
     - queued
     - kept
     - returned length, or kept (the recorded one) when it is 0
     - next tag
     - kept
   * - idle close (port writer)
     - state, head
     - kept
     - 0
     - idle
     - kept
     - 0
     - kept
     - kept
   * - owed enqueue (sweeper, through the port writer)
     - tag, owed
     - kept
     - kept
     - kept
     - kept
     - kept
     - ``V[p] + inc``
     - 0
   * - clear, BIST (fill)
     - whole word
     - 0 or pattern
     - 0 or pattern
     - 0 or pattern
     - 0 or pattern
     - 0 or pattern
     - 0 or pattern
     - 0 or pattern

The register window (``WORD_LOW``, ``WORD_HIGH``) only reads. A weight
update writes only when the weight changes, and a passed packet of a queued
flow only when it adds a deficit, changes the weight, records or brings a
deferred deficit (see `Admit lane`_). Port and class are written only when a
flow becomes backlogged, and the tag is left alone when a flow goes idle, so
it is still the tag of its last departure.

Two writes of one flow in a row therefore leave each field to the later of
the two writes that cover it, and no write puts back a value older than its
decision.

.. list-table::
   :header-rows: 1

   * - first write
     - later write
     - word after both
   * - return close
     - admit's write of the queued flow, read before the close (in A0 to
       A2 at the close)
     - the close's ``state``, ``tag`` and ``head``, the admit's weight, and
       as deficit the view's sum, which took the close's deficit (see
       `Admit lane`_)
   * - weight update decided after the return's read and before its
       close
     - return close
     - the new weight, which the close does not write. The close's
       increment used the weight its read found, and the next increment
       uses the new one.
   * - admit's write of a passed packet after the return's read
     - return close
     - the admit's weight, and as deficit what was added after the read
       (see `Return pipeline`_)
   * - idle close
     - admit of the flow
     - the admit's whole word, since its view shows the flow idle
   * - owed admit
     - owed enqueue
     - the admit's word with the send's ``tag`` and ``owed`` clear
   * - owed enqueue
     - admit's write of the queued flow, read before the send
     - the send's ``tag`` and ``owed`` clear, the admit's weight and
       deficit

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
multiplexer, so there is no read data register for each macro.

.. list-table::
   :header-rows: 1

   * - writer
     - registers
     - drives
   * - admit lane
     - address, data, three field groups (deficit, head, rest)
     - decisions of the admit lane
   * - port writer p (four)
     - head, deficit, state bit and four field groups, with the port's enqueue
       output registers ``enq_flow[p]`` and ``enq_tag[p]`` as address and
       tag
     - return closes and idle closes of port p, and the sweeper's owed
       enqueues on port p, which take precedence
   * - fill
     - ``fill_q``, pattern pair, ``clear_address_q``
     - the post-reset clear and the bist writes, to all eight macros at once

A close or an owed enqueue of port p loads ``enq_flow[p]`` with its flow and,
when it enqueues, ``enq_tag[p]`` with its tag, in the cycle of its decision.
The macro is written in the next cycle from those registers. An idle close
loads ``enq_flow[p]`` without raising ``enq_valid[p]``. The sweeper and the
closes never load one port's enqueue registers in the same cycle (see
`Return pipeline`_), so the registers hold the writer's address and tag
through its write. An enqueue of the admit lane is sent from the admit
lane's write registers, which hold the new flow's address, tag and port, and
three more flops for the low bits of its flow. It leaves the port's enqueue
registers alone, so an idle close can take them in the same cycle.

.. list-table::
   :header-rows: 1

   * - reader
     - read data register
   * - admit lane
     - what the admit knows of its word in A3 (state, class, port, deficit,
       weight)
   * - look-up lane of port p
     - the look-up result (head), the class decrement, and ``V[p]``
   * - return pipeline slot
     - charge, weight and tag (R3)
   * - sweeper
     - ``owed``, port and increment
   * - register window
     - the arrival path's data register, through ``scfg_rdata``

A read requested in cycle t is registered in the macro's request register at
the end of t, read by the macro at the end of t+1, and registered by its
reader at the end of t+2. A write decided in cycle t is registered in its
writer's registers and the macro's write select at the end of t, and changes
the word at the end of t+1. A read requested in cycle t therefore returns
every write decided up to t-1. A write decided in t and a read requested in
t meet at the macro in the same cycle, and the read word is undefined, so
the lanes never let that happen on one word (see `Order of operations on one
flow`_). Each bank takes at most one read and one write a cycle.

Read arbitration. Every bank grants its read port in each cycle to the first
of these requests that names it.

1. The admit in A0, whenever its read is possible (see `Admit lane`_). The
   others give way to a possible read, since the read is decided late in
   the cycle.
2. Returns to be read (R0), one from each port at most, in a port order that
   rotates by one every cycle. A return asks only while its port has at
   least two enqueue credits more than it has returns in the pipeline, so
   that its close seldom lacks one. Only the first three ports in that order
   that have such a return ask, so that at most three are granted, and a
   fourth waits for a later cycle.
3. Look-ups (L0), one from each port at most, in the same rotating order.
4. The sweeper (S0).
5. The register window.

A request that is not granted stays where it is and asks again in the next
cycle. When a port's return and its look-up name one bank, the return is
granted and the look-up waits, except before an admit's read of that bank.

A return read in cycle t closes in t + 4, the cycle in which the admit that
stands in A0 at t + 1 decides, and a write of that admit to the bank would
fail the close (see `Return pipeline`_). The arrival path therefore hands
over the admit of the next cycle (``adm_next_valid``, ``adm_next_flow``),
and when it names the bank of a port's return while the port's look-up asks
for the same bank, the return does not ask and the look-up takes the read.
The bank loses no read by it. The return keeps its turn when the admit in A1
names the bank as well, because admits in every second cycle leave the port
no other free read, and its look-ups would then fill the ring.

Test observation and bypass. Every input pin of a macro (read enable and
address, write enable, address, data and mask, 144 pins) is folded by parity
into one of two scan flops of its ``tm_sram_lane``, and under ``test_mode``
the macro's read word is replaced ahead of every bank multiplexer.

.. list-table::
   :header-rows: 1

   * - flop
     - under ``test_mode`` it captures the parity of
     - it drives, under ``test_mode``
   * - ``observe_q``
     - read enable and address, write enable and address, write data bits
       31 to 0 (48 pins)
     - the even bits of the read word, each XOR the bit of the admit lane's
       write data register
   * - ``fail_q``
     - write data bits 63 to 32, and every mask pin ANDed with the bit of
       the admit lane's write data register 32 places away (96 pins)
     - the odd bits of the read word, in the same way

``observe_q`` is a flop of its own and captures in every cycle. ``fail_q``
is the BIST fail bit, which takes the second fold in place of its compare
under ``test_mode``, so the observation adds one flop to each macro. A
stuck-at fault on any leg of the and-or level (fill or one of the five
writers), on the write selects, on the read request or on the gate that
drives a pin changes exactly the pins it drives, and a scan pattern can make
that an odd count in one fold. The pins of one mask field are one net after
synthesis, and the data pins of bits 21 and 63 share a net, which the fill
alone drives, so a plain parity would cancel them. The mask pins are
therefore ANDed with scan-loaded bits before the fold, and the two data
pins lie in different folds. Synthesis keeps no flop of its own for bits
20, 21 and 63 of the admit lane's write data register, so the AND takes the
bit 32 places away, which is a flop for every field.

Synthesis maps the folds as a module of their own and flattens it afterwards
(``flow/synth.tcl``), so that each fold takes its inputs from the pin nets.
In a trial synthesis that mapped them with the rest, the fold of
``raddr_q`` took the flops' inverted outputs ahead of the inverters that
drive the pins, and 112 pin nets of the schedule macros reached no observe
flop. Each pin carries one extra load, a
gate of the fold, and the folds are not on any functional path.

The bypass gives the readers a word that scan controls in all 64 bits and
that differs from bank to bank through the two observe bits, so scan
patterns reach the bank multiplexer of every reader (admit lane, look-up
lanes, return slots, sweeper, register window) and the logic after it. In
functional operation the bypass adds one multiplexer level (an ``AO21`` in
synthesis) between the macro output and the bank multiplexers.

A synthesis of ``tm_flow`` shows every pin net of the eight schedule macros
reaching the flop of its fold. No fault proof or pattern count of this logic
is in the repository, and the slack into and out of the macros has not been
measured since the change, because the schedule side is not yet placed with
it.

Memory BIST follows the command bus of the specification. While ``en`` is
set, each macro's request register takes the bist read, the write selects
are cleared and the bist write goes through the fill registers to all eight
macros. The expected word is a pair of bits (odd bits, even bits) delayed by
the two cycles from the command to the macro output, common to the eight
macros. Each ``tm_sram_lane`` compares its own macro's output, ahead of the
bypass, with it and keeps its own sticky fail bit, so a failing macro is
named. The march therefore covers the macros, the fill leg of the and-or
level, the read request registers and the compare. The writer legs, the
bypass and the bank multiplexers are left to scan.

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

Each port p has a virtual time ``V[p]``, cleared by reset and flush and kept
in the port's own unit. When a look-up of tag t is decided (L2),
``V[p] = later_of(V[p], t)``. Taking the later value keeps ``V[p]`` from
moving back. A look-up is decided several cycles after the queue dequeued it,
and an enqueue sent in between can carry a tag earlier than the dequeued one.
The queue then dequeues that tag next, and without the rule ``V[p]`` would
step back by up to 2^16. Only the look-up lane of port p moves ``V[p]``, at
most once a cycle.

The tag t of a look-up is the ``tag`` field of its word. Every enqueue writes
its tag into that field before the enqueue can reach the queue (new backlog
in A3, close in R4, owed enqueue in S3), and no write changes the field while
the flow is queued or in flight, so it equals the tag that the queue
dequeued. The return reads the same field again as ``prev``.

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
     - ``later_of(prev + inc(L, D, W), V[p])`` with ``prev`` the word's
       tag, ``L`` the next head length, ``D`` and ``W`` as the return's read
       found them (see `Return pipeline`_)
   * - owed enqueue sent
     - ``V[p] + inc`` with the increment stored in the word

``V[p]`` is the register value in the cycle of the decision, so a look-up
decided in the same cycle is not yet included.

Stale entries. Each ring entry counts the crossings of ``V[p]`` since its own
look-up was decided, saturating at 2. A crossing is an update of ``V[p]``
that changes ``V[p][17:16]``. The entries whose look-up is still in L1 or L2
do not count, and neither does the update made by the entry's own look-up.
At the close, with ``V`` the register value and ``prev`` the tag read by the
return, the entry is stale when its count is 2 or
``(V - prev) mod 2^18 >= 2^16``.

This gives exactly the outcome of marking an entry once ``V - prev`` reaches
2^16 at any update, because ``V`` never moves back and so ``V - prev`` is
largest at the close. At the look-up's decision ``V_d = later_of(V, prev)``
is at least ``prev`` and less than ``prev + 2^16`` (step 4 below). Every
update moves ``V`` by less than 2^16 (step 3), so after c crossings
``V - V_d`` lies between ``(c - 1) * 2^16`` and ``(c + 1) * 2^16``. With a
count below 2, ``V - prev < 3 * 2^16 < 2^18``, the modular difference is the
true one and the compare is exact. With a count of 2, ``V - V_d > 2^16``,
and the entry is stale in either rule. The look-ups decide in ring order, so
the counts never rise from the oldest entry to the newest, and the ring holds
them as two counts of entries from the oldest, those with at least one
crossing and those with two. A crossing sets the first to the number of
entries past L2 and the second to the first, and a close lowers both by one.
The crossing comes late from the macro output, so it is registered and
reaches the counts one cycle later. In that cycle the counts are formed from
the registered crossing, the first being the entries past L2 less the one
that was in L2, whatever closed in between, and a close in the same cycle
sees them.
They replace the 18-bit copy of ``prev`` that exact marking at every update
would need.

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
   decided (the look-up itself moved ``V`` to ``later_of(V, prev)``), and
   ``V - prev < 2^16`` at the close, because the entry would be stale
   otherwise. Then ``prev + inc - V`` lies in ``(-2^16, 2^16)``, its modular
   sign is right, and ``later_of`` gives a value in ``[V, V + 2^16)``.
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

The invariant holds for any delay of a return.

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
     - read request unless the read is left out (see below), ``L + 16 * D``
       and ``W + 1``
   * - A1
     - SRAM read, the two halves of the product
   * - A2
     - word at the macro output, increment
   * - A3
     - decision, match against the in-flight rings, write registers,
       enqueue output register, recorded mark, class corrections,
       ``V[p] + inc``
   * - A4
     - write at the macro, ``enq_valid`` at the output

The read in A0 misses every decision and close made from A0 on. Each admit in
A0 to A2 therefore watches the decisions (A3) and the closes (R4 and idle
closes) of its flow. A decision is a full view of the word and replaces what
the admit kept. A close changes only ``state`` and leaves in the macro the
deficit added since its read, so it is applied to what the admit keeps, or
to the word read in A2 if the admit keeps nothing yet. The view's deficit
is then that amount plus the part that a deferred write (below) has not yet
brought to the macro. A close counts as later than a decision of the same cycle, also in
the decision that is kept for one cycle. The state of the flow in A3 is the
admit's view built this way.

A return close that is decided in the cycle in which the admit of its flow
would read the word in A0 hands that admit the word, and the read is left
out (see `Return pipeline`_). A return close carries the write of an admit
of the flow in A3 that keeps the weight, and is not decided beside one that
writes a new weight.
An idle close is not decided while any admit of the flow stands in A3 (see
`Return pipeline`_ and `Idle closes`_). A close decided in an admit's A0
therefore meets only an admit whose read is left out.

The views take in no owed enqueue of the sweeper, and need none. An owed
word is queued, so every admit of its flow decides and writes as for a
queued flow, and the send writes only ``tag`` and ``owed``, which no view
holds and no write of a queued word covers. A send and an admit's write of
one flow therefore keep each other's fields in either order (see `Schedule
word`_). The sweeper does not send while the admit in A0 names the flow, so
its write never meets that admit's read, and at a bank it writes only when
the admit lane neither writes the bank nor enqueues on the sweeper's port
and no close in R4 is made on that port or bank. It reads after the admit
lane, the returns and the look-ups (see `Owed enqueues`_).

The read is left out when an older admit of the flow is in A1 to A3, when
the last cycle's decision on a word was on the flow, or when a return close
hands the admit its word. That decision is kept
for one cycle for this purpose. Leaving the read out merges a run of admits
of one flow, up to four cycles apart, into one read. It also keeps the read
away from the write of an admit of the flow decided in the same cycle, which
reaches the macro together with the read. A flow in flight is read like any
other, since its word holds every field that the admit needs.

.. list-table::
   :header-rows: 1

   * - state in A3
     - ``adm_kind`` 0 (passed packet)
     - ``adm_kind`` 1 (weight update)
   * - idle
     - new tag ``V[p] + inc`` on the admit's port, whole word written, and
       an enqueue (or the owed mark)
     - weight written if it changed
   * - queued, not in flight
     - deficit added to the word's, written if the deficit is not zero or
       the weight changed, and the mismatch check
     - weight written if it changed
   * - queued and in flight, no length recorded
     - deficit added, written with the admit's length as head, the entry
       marked recorded, and the mismatch check
     - weight written if it changed
   * - queued and in flight, a length recorded
     - as for a queued flow
     - weight written if it changed

The fields that each of these writes covers are given in `Schedule word`_.

A flow is in flight in A3 when a valid entry of any port's ring holds it.
Each ring answers this in A2 for the next cycle, from its valid entries less
the oldest if it closes and the head of its slots if that is allocated, and
also says whether the entry is marked recorded. The lane registers both
answers, so the decision in A3 does not wait for the compares with the 36
entries, which only mark the entry that records. The
deficit is added to the one the admit knows and saturates (see the
interface's "Schedule word"), and a deficit of 0 leaves it as it is.

Deferred writes. A queued-flow write is left out when the next admit of the
flow is a passed packet in A2, or in A1 while the admit in A2 belongs to
another flow. That admit then writes the sum and weight that it knows even
if its own deficit is 0 and its weight unchanged, because the macro has not
seen them. Runs of admits of one flow at one per cycle, and two flows in
turn, therefore write once, at the end of the run. Each view keeps the part
of its deficit that is not yet in the macro, in 8 bits, so a write is left
out only while that part and the admit's own deficit add up to less than 256
units. A stream of one flow whose packets carry 128 to 255 units each
therefore writes at every second admit. A recording write is never left
out, because the next admit of the flow does not record, and neither is a
write that changes the weight, so that the weight in every view is the
macro's or that of a write already decided.

Added deficit. Every write of a queued word reports to the return pipeline
what it adds to the deficit in the macro, that is the admit's own deficit
and the view's unwritten part, whole, up to 4,095 units. Where the field
saturates, the write adds less to the field than it reports, and the close
still leaves every unit admitted after its read. A view's deficit after a
close is the close's deficit and the unwritten part, up to 4,095.

Mismatch check. A passed packet of a queued flow whose class or port differs
from the stored one counts one mismatch. The packet is scheduled under the
stored port and class. When the class differs, the lane also sends
``cls_dec`` of the admit's class on lane 4 and ``cls_inc`` of the stored
class, because the arrival path counted the packet under its own class.

Enqueues. The admit lane has the first claim on every port's enqueue
output. An admit of an idle flow enqueues when its port has a credit.
Otherwise it writes the word with ``owed`` set and the increment in the tag
field, and the sweeper sends it later.

Look-up lanes
-------------

Each port's look-ups enter a shift queue of four entries, which are the
port's four slots. Each port has its own look-up lane, which issues at most
one look-up per cycle, in slot order.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - head of the slots granted a read, leaves its slot, ``lku_credit``
       registered, ring entry allocated with the flow
   * - L1
     - SRAM read
   * - L2
     - decision from the word at the macro output: ``V[p]`` updated from its
       tag, crossings counted, the head into the result register, the class
       into the port's decrement register
   * - L3
     - ``lkr_valid`` at the output, ``cls_dec`` on lane p

The head of the slots asks for a read when the ring entry at the allocation
point is free and the clear is not running. It waits a cycle if the admit in
A3 writes its word, which would meet the read. Since the word is queued, that
write is known from the admit's A3 registers alone (a weight that changed or
a deficit added, and not left to the next admit), so the hold does not wait
for the admit's decision.

From the end of L0 the flow is in flight. The look-up's read reaches the
macro at the end of L1, before any write that an admit decided from L1 on,
so the result carries the head of the departing packet even when such an
admit records a new head in the word.

In-flight rings
---------------

Each port has a ring of ``RING_ENTRIES`` entries (9), 36 in all. An entry is
allocated when its look-up issues (L0), in ring order, and freed by its close
(R4 or an idle close). A port's returns close in ring order, because the
return pipeline takes them in order and a close that fails is read again
together with every younger return of its port (see `Return pipeline`_). The
ring is therefore a first-in first-out queue, and L0 waits while it is full.
A flow is in at most one entry, since it cannot depart again before its
return is closed and its new tag is enqueued.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``flow``
     - 10
     - the look-up's flow, from L0
   * - ``recorded``
     - 1
     - a passed packet was admitted during the flight and its length stands
       in the word's head field

The oldest entry stands at position 0, and every close moves the other
entries down by one position, so an entry's position is its distance from
the oldest. Each ring keeps three counts: entries in use, returns matched
and not yet closed, and returns in the pipeline. These counts are the
allocation point, the match point and the issue point, and an entry is valid
while its position is below the count in use. The look-up lane's entries in
L1 and L2 are the newest one or two, so the lane holds only valid bits and
the bank of the read in L2, which selects the macro output early in L2. The
look-up result in L3 takes its flow from the newest entry past L2.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - meaning
   * - ``used_q``, ``matched_q``, ``issued_q``
     - 4, 3, 3
     - entries in use, returns matched and not closed, returns in the
       pipeline
   * - ``once_q``, ``twice_q``
     - 4, 4
     - entries from the oldest with at least one and with two crossings
       (see `Tags and virtual time`_)
   * - ``crossing_q``
     - 1
     - a crossing in the last cycle, not yet in the counts
   * - ``issue_flow_q``
     - 10
     - the flow at the issue point
   * - ``issue_recorded_q``, ``issue_nonzero_q``
     - 1, 1
     - its recorded mark, and whether its return's length is not zero
   * - ``match_equal_q``
     - 1
     - the flow at the match point equals the return in the input register

The last three rows are look-ahead registers. The read arbitration and the
idle closes take the issue point's flow, bank, mark and length from them
without a multiplexer, and each is loaded in the cycle before with what its
point will hold, also across a close, a failed close (which takes the issue
point back to 0) and the look-up allocated in the same cycle. The issue
point's bank is formed from the copied flow by the bank map (see `Schedule
word`_), because the arbitration's bank lookups wait less than the compare
of the flow with the admit lane's. The match compares the flow at the next match point with the return
as it enters the input register. The oldest entry's flow and bank, which the
closes use, come straight from position 0.

Returns
-------

Returns come back in departure order on each port, which is look-up order, so
a return is matched against one entry only, the one at the port's match
point. It matches when that entry's look-up has issued, its return has not
yet come back and its flow is the return's flow. A return that does not
match is dropped, counted in ``STRAY`` and its credit is sent at once. A
matched return moves the match point on. A return that names another flow
than the one at the match point therefore leaves that entry, and every later
return of the port, waiting until a return of the entry's flow comes.

Each port has an input register for the return's valid and flow and a return
queue of four lengths, one for each of the port's four slots. The length is
written into the queue position after the last matched return at the edge
at which the return enters the input register, and it is kept only if the
return matches in the next cycle. A position is freed when the return
closes, so a close that fails still finds its length. The oldest return's
length stands at position 0, and a close moves the others down as in the
ring. Since every return holds a credit until its position is freed, a
return never finds the queue full.

A port's credit pulses are sent one per cycle from a count of credits owed,
because a stray and a close of one port can free two slots in one cycle.
The port holds at most four credits, so the count stays below 4 after each
pulse and takes two bits.

Return pipeline
---------------

The return pipeline has three slots and five stages, and every slot moves on
one stage per cycle, because a read in R0 returns its word in R2 whatever
happens elsewhere. Each cycle, R0 takes the oldest return of each port that
is neither in the pipeline nor closed (at the port's issue point), from its
queue or from its input register in the cycle in which it matches, and asks
for a read of its word. At most three returns are granted, at most one of a
port, and each takes a slot.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - R0
     - return chosen and granted a read
   * - R1
     - SRAM read
   * - R2
     - next head, charge, weight and ``prev`` from the word at the macro
       output and the return's length in the queue
   * - R3
     - increment ``inc(L, D, W)``, formed from the charge and the weight
       in one cycle
   * - R4
     - close: next tag, word written, enqueue, entry and queue position
       freed, credit owed

A return is asked for in R0 only if its length is not zero or its entry was
marked recorded before this cycle. The other returns close without a read
(see `Idle closes`_). R0 waits a cycle while the admit of the flow in A3
writes the word, which would meet the read at the macro. That write is known
from the admit's registers as for a look-up, and in addition a passed packet
writes when the entry is not marked recorded. An admit of the flow in A3
that writes nothing leaves R0 alone, so a return is read beside a stream of
its own flow's admits, whose writes are deferred to the end of the run.

R0 also waits while an admit of the flow may read the word four cycles
later, in the cycle of the close. The arrival path never stalls, so the
operation in its cycle 4 (``adm_ahead_valid`` and ``adm_ahead_flow``, an
arrival or a settings write) is the admit in A0 four cycles later if it is
passed. Its read is left out when an admit of the flow stands in A0 now,
because that admit's decision is then kept in the cycle of the close, and
R0 goes ahead in that case. R0 also goes ahead when the operation in cycle
7 of the arrival path is a dropped arrival of the flow
(``adm_next_dropped``). The arrival behind a dropped one is most often
dropped as well, and a stream of dropped arrivals would otherwise hold the
return for as long as it lasts. R0 therefore waits at most four cycles in a
row for these operations: an operation of the flow that it waits for
reaches cycle 7 three cycles later, and then either lets R0 go as a dropped
arrival or stands in A0 one cycle after that.

A passed arrival or a settings write of the flow three cycles behind the
dropped arrival still reaches A0 in the cycle of the close. R3 forms from
``adm_next_valid`` and ``adm_next_flow`` whether the admit in A0 of the next
cycle would read the word of the flow that the slot will close, and keeps
the class of the slot's word from R2 for it. In R4 the close then hands that
admit its word. The admit leaves its read out and takes the state and the
deficit that the close writes, the class, the slot's port and the weight
that the arrival carries. That weight is the macro's, because no settings
write of the flow is left in the lane, and a settings write in that place
writes its weight in any case. The class and the port are written only for
an idle flow, so the close's read holds them. The admit lane's A3 holds the dropped arrival in the cycle of such
a close, so only the port's enqueue credits can fail it, and the admit
leaves its read out only while they suffice. No close that lands therefore
meets a read of its word, and none fails for one.

In R2 the next head is the returned length when it is not zero, and otherwise
the word's head field, which holds the first length recorded during the
flight. The charge is that head plus ``16 * deficit`` of the word, and the
weight is the word's weight. Every admit decided before R0 has written the
word by then, or has deferred its write (see `Admit lane`_).

The close writes into the word the deficit added after its read, so the
part that its increment charged goes and every later addition stays. The
pipeline keeps the additions that the admit lane reported in the last two
cycles with their flows. In R3 each slot adds the ones of the flow that it
will close, together with the admit's report in that cycle, so that the sum
covers R1 to R3 when the slot reaches R4. That flow is the port's second
entry when an older return of the port stands in R4, because the slot goes
on only if that return closes and moves the ring, and the oldest otherwise.
R3 also compares that flow and its bank with the admit in A2, which is the
admit in A3 that the close meets, and R4 takes the sum and the compares from
registers. The close writes the sum. No admit of the flow writes in R0, and
a write of the flow in R4 is carried by the close (below), so that sum is
exactly the difference. It saturates at 4,095 units. A deficit whose write was deferred past
the read is not in the macro, so the admit lane's views keep it and the
next write of the flow brings it there.

.. list-table::
   :header-rows: 1

   * - admit of the flow decided from R0 to R4
     - outcome
   * - weight update
     - weight written to the word, kept by the close and used by the next
       increment
   * - passed packet
     - its addition to the deficit stays in the word for the next close,
       and the packet stays behind the returned head (or behind the
       recorded one after a zero return)

The close in R4 writes the word through its port's writer as `Schedule
word`_ gives, with the next tag (see `Tags and virtual time`_), and never
the weight, which a settings write may have changed since the read. It frees
the entry and the queue position, owes the credit and enqueues the flow on
its port.

When the admit in A3 is a passed packet of the same flow that keeps the
weight, the close carries its write. The close adds the admit's reported
deficit to the sum above, and the admit lane's write select stays low, so
the macro sees one write. A recorded length needs no write, because an
admit records only beside a return whose length is not zero, and the close
writes that length as the head. Whether the admit adds a deficit is taken
from its registers, ahead of its decision, so a write that is made only
because it records, and would otherwise have been deferred, is not carried.
A slot fails in R4 when

* the admit lane writes the same bank in this cycle, unless the close
  carries that write,
* the admit lane enqueues on the port, or
* the port has fewer than two enqueue credits. One credit is kept for the
  admit lane, which cannot wait.

A slot that fails writes nothing. It and every younger return of its port in
R1 to R3, and one granted in R0 in the same cycle, leave the pipeline, and
the port's issue point falls back to its oldest return, which is read again
from R0. Its length is still in the queue and its entry in the ring, so the
port's returns close in order and only that port loses time, about five
cycles a failure. Two slots in R4 never meet, because the slots of one stage
read different banks in the same cycle and name different ports.

A port reads its returns again from the cycle after a failure. A close fails
for its own flow's admits only beside an admit that writes a new weight,
once for each write of the flow's settings, or that records a length with
the flow's next admit one or two cycles behind, once in a flight at most. It
otherwise lands at its first attempt unless another flow's admit
writes the bank or the port lacks credits. Its read waits for its own flow's
admits at most five cycles in a row: four while the first arrivals of a run
are on their way and one for the run's read. Later admits of the run read
nothing and write at every second admit at most, unless every packet carries
256 units or more. A close that meets only its own flow's admits therefore
lands at most five cycles after its earliest R4 (R4 of the departure loop),
and about five more for each failure above. The valve counts the waits for
the flow's writes from the fourth in a row on, so a run whose every admit
writes is throttled after about 14 cycles of waiting (see `Rates and
back-pressure`_). Closes that fail for another flow's admits are bounded by
the valve as well.

Idle closes
-----------

A zero return whose entry was not marked recorded makes the flow idle without
a read. When it stands at its port's issue point and no return of the port
is in the pipeline, so that it is the port's oldest return, it closes in
that cycle unless

* the admit in A3 names the flow, or the admit in A0 may read its word,
* the admit lane writes the same bank,
* the sweeper sends on the port or writes the same bank, or
* a slot in R4 closes on the same bank.

One idle close is taken a cycle, in the rotating port order, so two idle
closes never meet on one bank.

The close makes the word idle through the port writer (see `Schedule
word`_), frees the entry and the return's queue position and owes its
credit. An admit of the flow decided before this cycle has marked the entry
recorded, and the return is read instead. An admit decided in this cycle
holds the close for a cycle, after which the entry is marked if the admit
was a passed packet. An admit decided later finds the flow idle and starts a
new busy period. So no close has to be given up because a length was recorded
after the return's read.

Owed enqueues
-------------

A word made owed by the admit lane is also put on a list of two flows. The
sweeper serves the list first. When the list is full, a further owed word
sets an overflow mark, and then the sweeper also reads the words in flow
order (flow i in its bank and address), from where it last stopped, until no
word is owed.

The sweeper handles one word at a time. It reads (S0) when no other reader
takes the bank and no write of the word can be presented. The word is
registered at the macro output in S2 and used in S3. An owed word is sent in
S3 when its port has at least two credits, the admit lane neither enqueues on
the port nor writes the bank and no admit in A0 names the flow. The send
writes ``tag`` and ``owed`` through port p's writer (see `Schedule word`_)
and sends the enqueue. It gives way to a close in R4 on its port or bank, and
an idle close gives way to it, so at a bank the sweeper writes after the
admit lane and the closes in R4 and before the idle closes, and it reads
after every reader but the register window. A word that is not sent is read
again. A listed word that is not owed (the
scan sent it) leaves the list, and a scanned one moves the scan to the next
flow.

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
in the order of those points. In one cycle the order is: admit (A3), close
(R4 or idle close), look-up decision (L2). Return arrivals and admits in one
cycle give the same result in either order.

.. list-table::
   :header-rows: 1

   * - operation
     - takes effect
     - reaches the macro
   * - admit
     - A3, three cycles after ``adm_valid``
     - written at the end of A4
   * - look-up
     - flow in flight from the end of L0, ``V[p]`` from the end of L2
     - no write
   * - return arrival
     - the cycle after ``ret_valid``
     - no write
   * - return read
     - R0
     - no write
   * - return close
     - R4, or the cycle of an idle close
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
   * - admit decided from L1 on, before the return
     - the word is written as for a queued flow, and the first passed
       packet also writes its length into the head field and marks the
       entry
   * - admit decided in the cycle in which the return would be read, and
       writing the word
     - the read waits a cycle
   * - admit decided in the cycle in which the return would be
       idle-closed
     - the idle close waits a cycle
   * - admit decided in the cycle of the close in R4 and writing the word
       with the weight unchanged
     - the close carries the write and adds the admit's deficit
   * - admit decided in the cycle of the close in R4 and writing a new
       weight, or recording a length in a write that would otherwise be
       deferred
     - the close fails and the return is read again
   * - arrival of the flow four cycles before A0 while the return would
       be read, and no admit of the flow in A0
     - the read waits a cycle, so no admit reads the word in the cycle of
       the close
   * - admit decided from R0 to R4
     - as in the table of `Return pipeline`_, with the increment read in
       R2
   * - admit in A0 to A2 while the flow's close is decided, or decided in
       the cycle of the close
     - the close's state and its clear are applied to the admit's view and
       to the decision kept for one cycle
   * - passed packet during the flight, return not zero
     - the return's length is the next head, the packet stays behind it
   * - passed packet during the flight, zero return
     - the first admitted length is the next head
   * - zero return, no admit during the flight
     - idle close, flow idle
   * - return with no matching entry
     - dropped, counted in ``STRAY``, credit returned
   * - two reads or two writes of one bank in one cycle
     - Reads follow the order of `Macros and lanes`_. Writes go to the
       admit lane, then closes in R4, then the sweeper, then idle closes.
   * - admit of an idle flow, port without a credit
     - owed, sent by the sweeper
   * - weight update of a flow in flight
     - written to the word, used by the next increment

A passed packet decided no later than L0 of its flow's look-up is in the
packet buffer by the cycle after its verdict, at least eight cycles before the
egress sees the departure, so the return reflects it. A packet decided from L1
on is recorded, and the return may or may not reflect it.

Departure loop
--------------

A flow cannot depart again before its return is closed and its new tag is in
the sorter. The count below follows the RTL of the three levels. Cycle 0 is
the dequeue, and the egress drives ``hl_valid`` E cycles after the cycle in
which it accepts the departure (E = 1 when it returns in the next cycle).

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
     - L0, ring entry allocated, read request
   * - 4
     - flow
     - L1, macro read
   * - 5
     - flow
     - L2, decision, result register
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
     - ``ret_valid`` at the flow partition, length into the return queue
   * - 10 + E
     - flow
     - return in its input register, matched, R0 read request
   * - 11 + E to 14 + E
     - flow
     - R1 to R4, entry and queue position freed at the end of R4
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

The loop is 18 + E cycles, 19 for E = 1, as in the design with one look-up
lane, because the return's read in R0 to R2 takes the cycles in which the
entry's fields used to be selected and the product formed. A port departs one
flow every two cycles only with at least ``ceil((18 + E) / 2)`` backlogged
flows, 10 for E = 1. With n backlogged flows and nothing else in the way a
port reaches ``min(0.5, n / (18 + E))`` departures per cycle, for E = 1 0.053
with one flow, 0.21 with four and 0.42 with eight.

A ring entry is allocated at the end of cycle 3 and freed at the end of
cycle 14 + E, and the L0 of cycle 15 + E can take it again, so one entry
carries one departure every 12 + E cycles. Every cycle in which the return
waits in its queue adds one cycle to that, and a failed close adds about
five.

Rates and back-pressure
-----------------------

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - cause
   * - look-ups, one port
     - 0.571 per cycle
     - four slots over a credit round trip of 7 cycles, in which each
       look-up waits a cycle in its slot for a ring entry or its bank (the
       lane itself issues one per cycle)
   * - look-ups, all ports together
     - 4 per cycle
     - one look-up lane for each port
   * - departures, one port
     - ``min(0.5, n / (18 + E), 9 / (12 + E))`` per cycle
     - the queue, the departure loop with n backlogged flows, the port's
       ring of 9 entries, before waits (measured rates below)
   * - returns, one port
     - 1 per cycle in R0, 0.57 per cycle over time
     - four queue positions, each freed in R4 and taken again 7 cycles after
       it was last taken
   * - returns, all ports together
     - 3 per cycle
     - three slots in the return pipeline
   * - class decrements
     - 5 per cycle
     - one lane for each port's look-ups and one for the admit lane
   * - admits
     - 1 per cycle, never waits
     - admit lane

The ring size follows from the table. A port can depart one flow every two
cycles only if ``9 / (12 + E) >= 0.5``, that is for E of at most 6. For a
slower egress each port departs at most ``9 / (12 + E)`` per cycle (0.45 at
E = 8). An egress that holds a port's returns keeps at most 9 of its
departures outstanding, and further look-ups of the port wait in their
slots. Each entry costs 11 flops, and the ninth entry on every port uses 44
of the flow partition's register budget (see `Size and timing`_). A ring of 8
entries would lower the bound to ``8 / (12 + E)``, and the rates run of the
table below then gives 0.50 a port at E = 2 and 0.45 at E = 4 without
arrivals.

The ring bound counts no waits. A look-up or a return that loses its bank
waits in its slot or its queue, and a failed close takes its slot for five
cycles and the younger returns of its port with it. Either lengthens the
turn of a ring entry, and since a ring frees its entries in order, every
later entry of the port waits as well. The lanes are not short of issue
slots (four look-ups and three returns a cycle against two of each), but
each port issues its look-ups and returns in order, so a request that waits
for its bank holds up the port's younger ones. A port at one departure per
two cycles has ``6 - E`` cycles of slack in each 18 cycles for all its
waits, so the rate falls first at a large E.

Arrivals add the admit lane's read, which every bank grants first, and its
writes, on whose bank a close in R4 fails. The table below is the output of
``make rates`` at ``fba5229``, the same as at ``a6ca2fa`` (see
:doc:`verification`).

Departures per cycle of each of four ports (the mean of the four), from
``+test=rates +rates_table=ports +rates_e=E +rates_gap=G``. Each port p has
16 flows of consecutive numbers (16p to 16p + 15), all with 64-byte packets
at weight 199, an increment of 800. The flows are admitted from idle with
``HOLD_DEPARTURES`` set, so that each starts at tag V + 800 with V = 0, and
each holds 71 to 88 packets when the hold is released. Arrivals of the same
packets then come one per G cycles round the same 64 flows. The egress is
always ready and returns each head length E cycles after it takes the
departure. The window is 1,000 cycles after 500 cycles of warm-up.

.. list-table::
   :header-rows: 1

   * - E
     - no arrivals
     - arrivals, one per four cycles
     - one per two cycles
     - one per cycle
   * - 1
     - 0.571
     - 0.507
     - 0.486
     - 0.434
   * - 2
     - 0.571
     - 0.501
     - 0.488
     - 0.440
   * - 4
     - 0.500
     - 0.481
     - 0.453
     - 0.426
   * - 6
     - 0.458
     - 0.440
     - 0.439
     - 0.399

Without arrivals every port therefore departs one flow per two cycles at the
same time for E of at most 4 (at E = 1 and 2 a little more, four per seven
cycles, as the look-up credits allow). With arrivals at one per cycle each
port departs 0.40 to 0.44 per cycle for any E up to 6, 1.60 to 1.76 per cycle
for the four ports, which still drains a backlog. The enqueue-credit gate in
R0 keeps closes that fail for want of a credit rare.

Bank load. A packet costs its flow's bank at most three reads (its admit, its
look-up, its return) and two writes (an admit that writes and its close). An
admit within a few cycles of an older admit of its flow costs no read, and an
admit of a queued flow that adds no deficit, changes no weight and records no
length costs no write, nor does one whose write is deferred. Each macro
serves one read and one write per cycle, so one bank carries at least a third
of a packet per cycle when every packet costs the most, and half a packet
when the admits of the bank's flows are merged. With arrivals at one per
cycle spread over flows whose numbers are consecutive from a multiple of 8,
four ports at one departure per two cycles load each bank with about 5/8 of a
read (an admit, two look-ups and two returns over eight banks) and 3/8 of a
write (an admit and two closes) per cycle.

All backlogged flows of one port in one bank. The port's look-ups and returns
share the bank's read port with the admits of those flows. When arrivals of
that port come to distinct flows at one per four cycles, the bank serves
0.25 admit reads, and the port departs ``min(0.5, 0.75 / 2)``, that is
0.375 per cycle, since a departure costs two of the remaining reads. The
figure is a ceiling, which the port reaches only if the bank is read in
every cycle and no read is repeated. Arrivals to random flows of 24 merge
the reads of about one admit in 24 (two arrivals in a row to one flow),
which raises the ceiling to about 0.380. A failed close repeats its own read
and those of the port's younger returns in R1 to R3, so a return gives its
read to the look-up before an admit's read of the bank (see `Macros and
lanes`_). The port then departs 0.379 a cycle, with 477 admit reads, four
failed closes and eight repeated reads in 2,000 cycles and a read in every
cycle. When arrivals come faster, the valve below lets about one admit
through in four cycles, so that the port departs at least a third of a
packet per cycle, and its arrivals take the rest of the bank. The design
with one look-up lane reached half a packet here, because the return did
not read. The flow numbering keeps this case rare: eight consecutive flows
never share a bank.

.. list-table::
   :header-rows: 1

   * - 24 flows of port 0 in bank 3, E = 1, arrivals of 64 to 256 bytes to
       random ones of them, over 2,000 cycles (loop_rate's ``one_bank``
       cases at ``a6ca2fa``)
     - departures per cycle
     - arrivals taken per cycle
   * - arrivals offered at every edge
     - 0.368
     - 0.275
   * - one per two cycles
     - 0.365
     - 0.275
   * - one per three cycles
     - 0.373
     - 0.260
   * - one per four cycles
     - 0.379
     - 0.250

Valve. If admits keep a bank busy, its look-ups and returns wait, and its
closes fail. A count of 5 bits follows one port and one of its banks at a
time. It rises by 3 in each cycle in which an admit of another flow holds
back that port's look-up or return of the bank (by its possible read) or
its idle close there (by its write) or fails its close of the bank in R4,
or in which the port's return of the bank has waited for its own flow's
writes for more than three cycles in a row (see `Return pipeline`_). It
rises by 9 instead when another flow's admit fails a close of the port
that has failed before and the admit lane also wrote the close's bank or
enqueued on its port in the cycle before. It falls by 1 in any other cycle,
saturating at 31 and 0. From 0 it follows the lowest-numbered port that is
held back, and the bank of its request. The count therefore climbs while
the admits take more than a quarter of the port's cycles on that bank.
When it reaches 31 the valve throttles: ``adm_room`` is high in one cycle
of four, at a fixed phase of the rotating port order, until the count is
back at 0. The arrival path sends an admit only in a cycle after
``adm_room`` was high, so from about 12 cycles on the admits come at most
once in four cycles, at a fixed phase. While it throttles, a return is not
read in a cycle in which an admit stands in A3, because the next admit
would reach A3 together with its close. If the followed port's close still
fails for another flow's admit while the valve throttles, ``adm_room``
stays low until that port closes or the count is back at 0. ``adm_room``
is also low during the clear, and for nothing else.

Arrivals that spread over the banks do not congest one. An admit's read or
write meets a port's request of a given bank in about one cycle in eight,
and the port's next request is most often of another bank, so the count
falls again within a few cycles. A close that fails for such an admit meets
a conflict in the cycle before its retry only as often, so its retries
add 3 each and seldom 9. In every loop_rate case of arrivals spread over the
banks at one per cycle, on all four ports draining a backlog and on up to
512 random flows, the valve never throttles and every arrival is taken at
its edge (``a6ca2fa``).

The valve bounds every close. A close that fails again for other flows'
admits that write its bank or enqueue on its port in every cycle adds 9 to
the count for every retry of five cycles, so the valve throttles after
about seven failures, and a close that fails after that stops the admits
until it lands. A close fails for its own flow's admits only on a new
weight or a recorded length (see `Return pipeline`_), and its read waits for them more than three
cycles in a row only while they each carry 256 units or more. The valve
then throttles them after about 14 cycles. It therefore holds back no
other stream of one flow: its reads are merged, its writes deferred or at
every second admit, and the stream is taken at one per cycle while the
flow departs, with or without a deficit on its packets (a stream of
2,048-byte packets at one per cycle, 128 units each, is taken at 120 in
120 cycles). A dropped arrival holds its flow's return back for three
cycles at most, while it moves from cycle 4 to cycle 7 of the arrival
path, and never raises the count, so a backlogged flow whose arrivals at
every edge are all dropped departs once per ``18 + E`` cycles while every
arrival is taken (42 times in 800 cycles at E = 1, ``a6ca2fa``).

With fewer backlogged flows the departure loop limits the port below these
figures, since every wait for the bank lengthens each flow's loop. Port 0
with 8 flows of bank 3 that have packets waiting and 4 more that are over
their shaper rate, whose arrivals come at every edge, departs 0.359 per
cycle at E = 1. One flow over its shaper rate whose arrivals come 5 and 6
edges apart in turn departs once per 19.8 cycles at E = 1 against its loop
of 19, and once per 22 cycles at E = 2 with gaps of 6 and 5 against 20,
because its own admits hold its look-up and its return's read for a cycle
or two in each loop. At E = 2 the loop of 22 cycles is twice the period of
the arrivals, so every loop meets them at the same phase.

Arrivals come at one per cycle at most, so four ports together receive at
most one packet per cycle. Two departures per cycle in all are therefore a
rate at which the ports drain a backlog, and a measurement of it needs a
backlog of at least the departures that it counts less the packets admitted
in the same time.

Class depths
------------

A look-up decision of port p sends ``cls_dec`` of the stored class on lane p
in the next cycle (L3). A class correction of the admit lane sends ``cls_dec``
of the admit's class on lane 4 and ``cls_inc`` of the stored class. A look-up
lowers its class from cycle 7 of the departure loop, the cycle before its
departure can first be offered. A mismatch moves one packet from the
arrival's class to the stored one from cycle 13 of the arrival. The
arrival path applies every lane in the cycle it arrives, so a class can fall
by up to five and rise by up to two (its own admit and ``cls_inc``) in one
cycle, and no decrement waits. The depth saturates at 0 and 4,095 as before.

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
     - [5:0] ring entries in use (all ports), [26:16] owed words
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
     - [0] the selected flow is in a ring

A read of ``WORD_LOW`` or ``WORD_HIGH`` asks for the bank's read port last
(see `Macros and lanes`_), from the second cycle after it is taken, and only
in a cycle in which no write of the word can be presented. It completes two
cycles after its read is granted, with the word at the macro output, and
returns the word with every write decided before its read. The two halves
come from separate reads, so they match only while the flow is idle. While
the flow is in flight the head field holds the first length recorded during
the flight, or the departed packet's length when none is recorded. Other
accesses complete in the cycle after they are taken. ``OCCUPANCY`` bits 5:0
and ``WORD_STATE`` come from registers loaded in every cycle, so they give the
rings as they stood in the cycle in which the read was taken.

Reset, flush and clear
----------------------

Reset and ``flush`` empty the look-up slots, the lanes, the rings, the return
input registers and queues, the return pipeline and the credits owed to the
top, clear ``V`` and the owed count, and set every enqueue credit count to 8.
The top sets its return credit counts to 4 on the same reset or flush. Then
all eight macros are written with zero words in parallel through the fill
registers, one address per cycle, for 128 cycles, with ``clearing`` high and
``adm_room`` low. Look-ups that arrive during the clear wait in their slots,
and returns are matched as usual (against empty rings after reset). A
register access in progress completes across a flush.

Owed returns. The top keeps ``hl<p>_ready`` high during a BIST drain until
the schedule side is idle, so every return owed for a look-up comes back and
closes before the march and the flush. The drain is bounded. From 4,096
cycles after the start of the run the top goes on to the march without
waiting for ``idle``, and the flush after the march empties the rings. This
covers an egress that never returns a departure and a return that names the
wrong flow, which is dropped as stray and leaves the departed flow's entry
waiting for good (see `Returns`_).

A core reset does not wait. After it the egress pipelines and the packet
buffer must discard every return owed for a departure sent before the reset,
and every packet linked before it. A return that still arrives is dropped and
counted in ``STRAY`` while its port's ring holds no entry of its flow at the
match point. If the flow has departed again on the same port since the reset,
the old return matches that departure's entry, its length becomes the flow's
next head, and the return that answers the new departure is the one counted
in ``STRAY``.

Idle
----

``idle`` is high when the look-up slots, the lanes and the return pipeline
are empty, every ring entry is free, no return stands in an input register or
a return queue, no credit is owed to the top, no word is owed, no register
access is in progress and the clear is not running. The top waits for it
before a BIST march, but for no longer than the bound of the drain (see
`Reset, flush and clear`_).

Integration rules
-----------------

* The arrival path must drop an arrival of length 0 (verdict drop) and never
  admit it. A head length of 0 in a return means that the flow has no further
  packet, so a passed packet of length 0 would either never be scheduled
  (behind another packet of its flow) or depart with length 0 (as the head of
  an idle flow).
* The arrival path applies the five class-decrement lanes and ``cls_inc`` in
  the cycle they arrive.
* The queue partition takes one enqueue per cycle from its buffer while it is
  not clearing, except that while it dequeues, an enqueue later than its heap
  root waits for a heap replace, at most one every two cycles. New flows that
  come faster become owed and wait for the sweeper.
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

Registers without a reset (ring entries, return lengths and the look-ahead
registers loaded from them) are checked only while they hold a look-up or a
return. A ring position holds one while it is below the count of entries in
use, and a return length while a return waits at its position. Outside those times the two sides of a check start at
different random values in a two-state simulation, and case equality would
pass them only in a four-state one.

The one-hot selects of a bank or a port are formed by compares
(``bank_select`` and ``port_select``) rather than by shifts, so that an
unknown flow or port gives a known zero while its valid is low. A shift by an
unknown amount gives an unknown vector, and after reset it made ``lkr_valid``,
and from it the queue's ``dep_valid``, unknown in the four-state check. The
RTL copies an element of a two-dimensional packed array into a variable of
its own before it selects bits of it, and tests one-hot vectors with
``at_most_one`` rather than ``$onehot0``, because Icarus Verilog 13 rejects a
select after a variable index and evaluates ``$onehot0`` of such an element
or of a concatenation wrongly.

Size and timing
---------------

The flow partition must fit its three scan chains of at most 1,600 flops, and
keeps about 100 of the 4,800 for flops that timing repair may clone, so its
budget is 4,700. The counts below come from a synthesis of ``tm_flow`` by the
steps of ``flow/synth.tcl`` (``read_slang``, ``synth -flatten -booth``,
``dfflibmap``, ``abc`` with ``flow/abc.script`` at 1,176 ps) on the SS
libraries of all three flavours, with the flops of the netlist grouped by the
register that each name stands for in the RTL. The left column is the design
with one look-up lane, one return lane and 12 in-flight entries. The right
column is this design with rings of 9
entries, synthesized at ``37c2f6f`` (``make tm_flow-synth``).

.. list-table::
   :header-rows: 1

   * - part
     - one lane
     - four lanes
   * - configuration tables (profiles, WRED parameters, class depths and
       averages)
     - 1,104
     - 1,104
   * - register bus and settings window
     - 160
     - 62
   * - arrival path, with its macro group's registers
     - 904
     - 977
   * - schedule macro registers: request, write selects, fail bit and
       (right) observe flop of each macro, the admit lane's writer, the
       close writer (left) or the port writers (right), bist expected word,
       fill and clear
     - 254
     - 339
   * - in-flight table of 12 entries of 73 bits with its close index (left),
       rings of 36 entries of 11 bits with their counts (right)
     - 881
     - 472
   * - look-up slots, lanes and results, with the class-decrement queue on the
       left
     - 268
     - 264
   * - admit lane and its view of the words
     - 332
     - 379
   * - return inputs (left), return inputs, return queues, credits owed and
       the match and length look-ahead bits (right)
     - 108
     - 280
   * - return lane (left), return pipeline (right)
     - 96
     - 382
   * - ``V``
     - 72
     - 72
   * - enqueue outputs and credits
     - 136
     - 139
   * - class-correction outputs (``cls_dec``, ``cls_inc``)
     - 10
     - 25
   * - counters, valve, ``idle`` and ``clearing``
     - 45
     - 69
   * - sweeper and its list, register window
     - 93
     - 102
   * - one flop that synthesis leaves without a name
     - 1
     - 1
   * - look-ahead copy of each port ring's entry at its issue point
     - 0
     - 44
   * - total
     - 4,464
     - 4,711

A register that moved between modules stays in the row of its unit (``V``
was in the admit lane on the left). In the right column a flop is placed by
the unit whose RTL holds its register, also where the netlist names it after
a net that it drives. The metering group's write register appears as
``u_cfg.window_word`` (64 flops) and the metering macros' fail bits as
``bist_fail`` (8), and both count with the arrival path. The length and
weight of the admit in A3 appear as ``admit_write_word`` (24) and count with
the admit lane, the oldest flow of each ring appears as ``closes`` and the
class kept for a handed word as ``close_handed_class``. The rings hold 11
bits an entry against 73 in the table, because the
tag, class, weight, deficit and next length stay in the word or the return
queue and the crossings are two counts a ring (see `Tags and virtual
time`_), which saves 409. The return side grows by 458, of which each port's
return queue holds 64 bits of lengths, the three pipeline slots take 99
each (the word's charge, weight, class and tag in R3, the increment and tag
in R4), the additions of the last two cycles 36 and the sums and compares
that R3 forms for each slot's close 45. R4 keeps the class of the slot whose
flow the next admit reads (4 flops), for the close that hands its word to
that admit. The look-up results take
16 flops on each port instead of one register for all, since the flow comes
from the ring, and the class of each port's result goes to its own
decrement lane, which replaces the queue of decrements (28 flops) of the
design with one lane. Each port's look-up lane also keeps the hold for the
admit in A3, decided a cycle ahead (1 flop a port). The macro registers
hold 15 flops on each macro (the read request, the write selects of five
writers, the fail bit and the observe flop, see `Macros and lanes`_), 71 in
the admit lane's writer and 132 in the port writers, of which 48 are their
deficit registers. The rotating order of the read arbitration (2 flops) is
counted with them.
The admit lane's views hold 8 bits each for the deficit not yet written
(see `Admit lane`_) and the lane keeps the rings' two answers for A3, and
the valve holds its count, its port and bank and its
throttle and stop bits (12). Beside those registers, the deficit left
by a close takes the 36 flops of the additions (the newer shares its flow
with the decision kept for one cycle), the 45 of the sums and compares for
R4, and 16 for the patch of a close that
an admit's read misses, 12 of them for its deficit. Each port keeps a mark
of a close failed by an
admit, a mark of the admit lane's write of its oldest entry's bank or
enqueue on the port in the last cycle and a count of its return's waits for
its own flow's writes (4 flops a port, 16). The enqueue outputs hold 3 flops for the low bits of an admit's
flow, whose enqueue leaves from the admit lane's write registers. The ring entries no
longer keep a mark of deficits written since the read, which saves 36.
Because a close moves the ring's entries (see `In-flight rings`_), only the
issue point needs a copy of its entry, and the copy holds the flow alone,
10 bits, and each ring keeps the crossing of the last cycle (4 flops in
all). The oldest entry is the register at position 0, the
match point keeps one bit, and entry valid bits follow from the counts. The
register window hands its reply to the arrival path's data register in the
cycle of its completion and keeps no reply register of its own. It
registers its count of entries in use and the selected flow's match with the
rings (7 flops). A ring of 7
entries would save 88 flops and a ring of 8 entries 44, with the bound of
`Rates and back-pressure`_ falling to ``7 / (12 + E)`` or ``8 / (12 + E)``.
The assertion flops (``checking_q``) do not appear, since synthesis ignores
the assertions that load them. The total is 11 flops above the budget of
4,700, so the flow partition is over its own budget. The scan stage stitches
its three chains with 1,570, 1,570 and 1,571 flops, which stay within the
limit of 1,600.

The SRAM wrappers of the flow partition hold no bit-wise write mask. The
metering group writes whole words, and ``tm_sram_lane`` forms each writer's
mask from its field-group registers by one and-or level.

Timing. The paths that this design adds or lengthens are the product in R3,
formed in one cycle from the charge and the weight, the read arbitration in
which the returns' match and the banks of the returns and look-ups of all
ports meet before the macro request registers, and the look-up decision in
L2, which updates ``V[p]`` from the macro output through the bank
multiplexer. They are not yet timed. Paths out of the macros kept at least
518 ps of slack in the design with one lane, and the L2 decision adds an
18-bit compare to one of them. The compare takes bit 17 of ``V - tag`` as
the XOR of both bit 17s with the borrow out of the low 17 bits, which a tree
of five and-or levels forms instead of the ripple of a subtraction. The
crossing is formed from the compare and the top bits of ``V`` and the tag,
not from the new ``V``. The register window's grant compares its
flow with the return flow of each port that asks for an idle close, on its
way to the macro request registers. The deficit that a close leaves is
summed in R3 and registered, and R4 adds only the admit's report in A3,
whose condition comes from the admit lane's registers and from R3's compare
of the flows. The result goes to the port writer's deficit register and,
through one more saturating addition, to the admit lane's views, which
select it by the flow alone and take the close's success last. The
close's success waits for the admit's write, which takes whether the flow
is in flight and recorded from registers loaded in A2, and does not depend
on the admit's possible read. The valve's count and
the failure marks are loaded from the close's failure, and the enqueue
outputs pass one multiplexer level after their registers. The look-ahead
of the arrival path compares the flows of cycles 4 and 7 of the metering
pipeline, both from registers, with each port's return flow before the read
grants, R4 takes whether the next admit reads its slot's word from a
register loaded in R3, and the bank
of the next cycle's admit, also from registers of the metering pipeline, and
that of the admit in A1 are compared with each port's return bank beside
it. All figures rest on the abstract macro timing and are estimates.

Ring paths. The read arbitration, the idle closes and the return's hold
start from registers of the port (the issue point's flow, mark and length
bit), and the oldest flow, the crossing state and the lengths that the
closes and R2 read come from registers with no multiplexer by a ring pointer
(the oldest bank two XOR levels after the oldest flow). The worst paths of the design before the look-ahead
registers started at the ring's oldest pointer, went through the pointer's
addition and the entry multiplexer and ended at the macro request registers
(run 22). The issue point's bank passes two XOR levels after the copy, on
the arbitration's bank lookups, which had about 70 ps more slack than the
flow compare after placement in run 24. The look-ahead registers take their
next values through a six-way multiplexer by the counts, ahead of the late
selects (grant, close, failed close, look-up grant), and every entry of a
port takes the close's move, so a close drives about 150 flops of its port
through its buffer tree. ``lkr_flow`` leaves the partition through a
nine-way and-or multiplexer whose selects compare the count in use with
constants, against the 706 ps that the port budget of 470 ps leaves of the
period. The crossing, which comes from the macro output in L2, loads one
register a port, and the close selects the crossing counts among values
formed ahead of it. The register window's reply reaches the
arrival path's data register from the macro output through the bank
multiplexer and three levels, fewer than the L2 decision. Its count of
entries in use adds the four rings' counts, each encoded from where the
ring's valid bits end, since they fill from the first entry. That count and
the compare of ``WORD_SELECT`` with every ring entry load registers in every
cycle, so the other replies pass only the address multiplexer after them.

A placement of this design by the stages of ``make tm_flow-placed`` in the
wider outline of 275.886 by 108.0 um, with the metering macros in the west
half, the schedule macros in the east half and banks 0 to 3 of each group in
the north row (48% utilization, chains of 1,557, 1,558 and 1,558 flops), ends
with 18.8 ps of worst slack and no failing endpoint. The closest paths run
from the slots' ports in R4 to the close's tag in the enqueue output
registers and to the charge in R3. The groups of the schedule side that are
longest keep this slack:

.. list-table::
   :header-rows: 1

   * - paths
     - slack
   * - paths into the admit lane's views (``known1_q`` to ``known3_q``,
       ``record_q``)
     - 24.7 ps
   * - R3's sums and compares for R4 (``r4_added_q``)
     - 20.9 ps
   * - macro output through the L2 decision's crossing to ``crossing_q``
     - 54.7 ps
   * - the close to ``once_q`` and ``twice_q``
     - 30.2 ps
   * - the close to the entries and lengths that it moves
     - 26.4 ps
   * - the close to the issue point's copy
     - 22.7 ps
   * - R4's close tag to the enqueue output registers
     - 18.8 ps
   * - the close to the valve
     - 22.7 ps
   * - ring count and entries to ``lkr_flow`` at the output
     - 24.6 ps
