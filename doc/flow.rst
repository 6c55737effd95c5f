Flow partition
==============

The flow partition ``tm_flow`` holds the state of the 1,024 flows. Its
arrival path meters every arrival and answers with a verdict, and its schedule
side keeps the finish tags and talks to the four queue partitions. A
configuration decoder (``tm_flow_cfg``) serves the partition's register space.
The partition contains sixteen ``fakeregfile_128x64`` macros in eight banks.
Each bank has one metering macro, used only by the arrival path, and one
schedule macro, used only by the schedule side.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tm_flow``
     - partition top, output registers for ``idle`` and ``clearing``
   * - ``tm_flow_cfg``
     - register decoder, policer, shaper and WRED tables, settings window
   * - ``tm_flow_meter``
     - arrival pipeline, post-reset clear
   * - ``tm_sram_group``
     - the eight metering macros with one set of channel registers, and their BIST
   * - ``tm_flow_meter_bucket``
     - bucket update and color of cycle 6
   * - ``tm_flow_meter_wred``
     - class depths, class averages, random number generator
   * - ``tm_flow_meter_refresh``
     - background refresh of refill times
   * - ``tm_flow_meter_elapsed``
     - elapsed time of one profile, used by the pipeline and the refresh
   * - ``tm_flow_sched``
     - schedule side, described in :doc:`flow_sched`

Flows map to banks by a hash of all ten flow bits, so that flows numbered in
strides of eight spread over the banks. The word address is ``flow[9:3]`` and
the bank is ``flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {2'b00, flow[9]}``. The map
is a bijection, and both sides use it.

Arrival path
------------

An arrival carries the flow in ``arr_data[31:22]``, the length in bytes in
``[21:6]``, the class in ``[5:2]`` and the port in ``[1:0]``. The path reads
the flow's metering word, colors the packet with a color-blind single-rate
three-color marker (RFC 2697), refills and charges the flow's shaper, and
decides with per-class WRED. Red packets and WRED drops are dropped. Every
arrival gets exactly one verdict, in arrival order, and every passed packet is
sent to the schedule side as an admit. The division of the traffic manager
into policing, scheduling and shaping follows "Fast, Scalable and Flexible
Hardware Architectures for Queuing and Traffic Management", section 5.3.1.

The path takes one operation in every cycle and never stalls, also when
consecutive arrivals belong to one flow. Operations are arrivals and three
kinds that the partition inserts itself into free slots (settings writes,
settings reads and refresh operations, see `Per-flow settings`_ and
`Refill-time refresh`_).

Pipeline
~~~~~~~~

Cycle 0 is the top's arrival pin register. An arrival presented on
``arr_valid`` in cycle 1 gets ``vrd_valid`` in cycle 8 at the partition's
output, seven cycles later. The top adds its verdict pin register, so the
verdict leaves the block nine cycles after the arrival was taken at the pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - operation select (arrival or inserted), bank select, match against
       the five older operations in cycles 2 to 6, read request to the
       metering banks
   * - 2
     - SRAM read
   * - 3
     - read data registered in the wrapper
   * - 4
     - newest profiles and weight (forwarded or from the word), elapsed time,
       buckets forwarded from distance 3 to 5, WRED decision
   * - 5
     - rate look-up, refill multiplies and the sums that cycle 6 needs,
       buckets forwarded from distance 2
   * - 6
     - bucket update and color, buckets forwarded from distance 1, write-back
       request unless superseded
   * - 7
     - write-back in the macro, shaper deficit, verdict and admit registers,
       settings window reply
   * - 8
     - ``vrd_*`` and ``adm_*`` valid at the outputs, class depth raised

The distance d of an operation is the number of cycles by which the newest
older operation of the same flow is ahead of it (1 to 5), found in cycle 1 by
comparing the flow with the five operations in cycles 2 to 6. An operation
presents its write-back in cycle 6 with the buckets formed in that cycle, and
the macro holds the word at the end of cycle 7, so a read presented by an
operation six or more cycles behind returns it. For d of 5 or less the macro
word would be stale, so the operation reads no macro at all and takes every
value from the newer operation, as the table shows. This also keeps a read
and a write of one address out of the same cycle. The newest operation of a
flow always holds the whole state of the flow. In the table, the cycle k
register is the one that holds an operation during its cycle k. The state of
cycle 7 is the write data register of the metering wrapper, and the states of
cycles 8 and 9 are two registers behind it.

.. list-table::
   :header-rows: 1

   * - d
     - profiles and weight
     - buckets
   * - 1
     - cycle 5 register, in cycle 4
     - state of cycle 7, in cycle 6 (the loop)
   * - 2
     - cycle 6 register, in cycle 4
     - state of cycle 7, in cycle 5
   * - 3
     - state of cycle 7, in cycle 4
     - state of cycle 7, in cycle 4
   * - 4, 5
     - states of cycles 8 and 9, in cycle 4
     - the same states, in cycle 4
   * - none or 6 and more
     - the word read from the macro
     - the word read from the macro

No refill time is kept with a forwarded state. The newer operation took its
stamp in its own cycle 4, one to five cycles earlier, so the elapsed time
follows from the cycle counter (see `Time and elapsed time`_).

An operation that is followed by a newer operation of its flow at a distance
of 1 to 5 skips its write-back, because the newer one writes the whole state
later and has taken the values by forwarding. The operation in cycle 6 is
followed in this way when one of the operations in cycles 1 to 5 has the
matching distance, so no flag is kept for it. A stream of one flow therefore
writes its bank only when the stream pauses, which leaves the bank's write
port to the refresh. An operation that reads the macro always finds the word
of the newest older operation, since that one had no follower within five
cycles and its write landed before the read.

Cycle 6 is the one-cycle loop. With d = 1 it starts from the previous cycle's
result, so all sums that do not depend on the buckets are formed in cycle 5
and cycle 6 only adds them to the buckets, compares and selects. The bursts
and the charge are not registered for cycle 6. They are differences of the
prepared sums, for example ``CBS = (NC - LC) - (NC - CBS - LC)``, formed
beside the loop. The prepared policer sums have 17 bits and the shaper sums
18 bits, which is exact while the refill is below 2^16. A larger refill fills
every bucket, because ``CBS + EBS`` and ``SBS`` are below 2^16, so a flag
registered with the sums selects the full case. The logic depth of the loop is
budgeted below in ASAP7 gate levels at the slow corner. The levels are
estimates, and `Flop and cell counts`_ gives the placed figures.

.. list-table::
   :header-rows: 1

   * - step
     - levels
   * - bucket select (forwarded or from cycle 5)
     - 1
   * - 3:2 compression of bucket, bucket and prepared sum
     - 2
   * - 18-bit prefix adder, sign only for compares
     - 6
   * - clamp case with the large-refill flag, green, yellow
     - 3
   * - admit (color and WRED flags)
     - 1
   * - output select with fan-out to 14 bits
     - 3
   * - total, shaper bucket path
     - 16

The state of cycle 7 also drives the write data pins of the eight metering
macros, so the placement must keep the loop's own branch of that register
short.

Cycle 5 holds the rate look-up, the two refill multiplies (10 by 8 and 12 by
8 bits) and the subtractions of bursts and charge from their products. The
rate look-up is a 4:1 selection on the multiplicand, beside the recoding of
the elapsed time. Cycle 4 holds the forwarding select, the profile look-up and
an 8-bit masked subtraction, about 14 levels, and beside them the WRED
decision, a 16:1 class selection followed by one three-input sum.

Metering word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 14:0
     - committed bucket ``TC``
     - 4 bytes
   * - 29:15
     - excess bucket ``TE``
     - 4 bytes
   * - 43:30
     - shaper bucket ``S``
     - 1 byte
   * - 51:44
     - refill time ``T``
     - 256 cycles
   * - 53:52
     - policer profile
     -
   * - 55:54
     - shaper profile
     -
   * - 63:56
     - weight (inverse share, copied to the schedule side)
     -

The word is always written whole. Policer buckets hold up to 131,068 bytes,
so every length passes a full bucket. Their 4-byte unit frees the bits for the
refill time, at the cost of rounding each charge up to whole units (a 65-byte
packet is charged 68 bytes). The shaper bucket keeps byte resolution, since its
deficit enters the finish tag, and so the shaper burst is limited to 16,383
bytes.

Time and elapsed time
~~~~~~~~~~~~~~~~~~~~~

A 16-bit cycle counter is cleared by reset and by ``flush`` and counts every
cycle. Its bits [15:8] are the stamp ``t`` (unit 256 cycles, 301 ns). An
operation's stamp is ``t`` in its cycle 4, and every operation writes its
stamp into ``T``. The clear address and the WRED rotation are low bits of the
same counter. The counter is 0 in the first cycle of the SRAM clear, so it
holds 128 in the cycle that begins at the edge at which clearing falls. After
a core reset it holds n mod 2^16 in cycle 4 of an arrival taken at edge n.

Each profile has a rate ``R`` and an exponent ``X`` (0 to 6). The elapsed time
of a profile is counted in units of 2^X stamps:

``e = (((t & M) - (T & M)) mod 256) >> X``, with ``M = 8'hFF << X``.

This equals ``floor(t' / 2^X) - floor(T' / 2^X)`` for the unwrapped times
``t'`` and ``T'``, so the elapsed times of successive updates add up exactly and
no fraction of a unit is lost. The value is correct while ``t' - T'`` is at
most ``256 - 2^X`` stamps, which is 192 stamps (49,152 cycles) for ``X = 6``.
The refresh below keeps every flow within that age.

An operation that takes its state by forwarding has as ``T`` the stamp that
the newer operation took d cycles earlier. That is ``t - 1`` when the low eight
counter bits are below d, and ``t`` otherwise. Its elapsed time is therefore 1
when ``T = t - 1`` and the low X bits of ``t`` are zero, and 0 otherwise.

The refills are ``NC = RC * eC`` in 4-byte units and ``NS = RS * eS`` in
bytes, exact integers without saturation (``NC`` below 2^18, ``NS`` below
2^20).

.. list-table::
   :header-rows: 1

   * - profile
     - rate unit
     - range at ``X = 0``
     - resolution at ``X = 6``
   * - policer, ``RC`` 10 bits
     - 4 bytes per 2^X stamps
     - 0 to 108.7 Gb/s in steps of 106 Mb/s
     - 1.66 Mb/s
   * - shaper, ``RS`` 12 bits
     - 1 byte per 2^X stamps
     - 0 to 108.8 Gb/s in steps of 26.6 Mb/s
     - 0.42 Mb/s

A profile refills a whole ``R`` at each step of 2^X stamps, so a burst size
should exceed ``R`` to let the rate be reached. Fine rates need a large ``X``
and coarse steps, high rates a small ``X``.

Policer
~~~~~~~

The policer is a color-blind single-rate three-color marker. Tokens refill the
committed bucket up to ``CBS`` and overflow into the excess bucket up to
``EBS``. The packet is charged ``LC = ceil(L / 4)`` units, where ``L`` is the
length in bytes. In exact integers:

.. code-block:: text

   TC1 = min(CBS, TC + NC)
   TE1 = min(EBS, TE + max(0, TC + NC - CBS))
   green  if TC1 >= LC:             TC2 = TC1 - LC, TE2 = TE1
   yellow if not green, TE1 >= LC:  TC2 = TC1,      TE2 = TE1 - LC
   red    otherwise:                TC2 = TC1,      TE2 = TE1

The policer charges by color alone. A green or yellow packet that WRED drops
has spent its tokens.

WRED
~~~~

Every class has a depth (packets admitted and not yet looked up) and an
average, both 12-bit packet counts. For a green or yellow packet the table of
its class gives the minimum ``MIN`` (units of 16 packets) and the slope
``SLOPE`` (0 to 15) of its color:

.. code-block:: text

   excess = AVG[class] - 16 * MIN
   P      = 0                            if excess <= 0
   P      = min(4096, excess << SLOPE)   otherwise
   drop   = LFSR[11:0] < P

``P = 4096`` always drops and ``P = 0`` never does. ``AVG`` is read in the
arrival's cycle 4. The decision is formed in that cycle as the sign of
``(LFSR[11:0] >> SLOPE) + 16 * MIN - AVG``, which is negative exactly when the
packet drops, for every 12-bit random number.

The random number is a 16-bit Fibonacci LFSR for the polynomial
x^16 + x^14 + x^13 + x^11 + 1. One step is
``b = x[0] ^ x[2] ^ x[3] ^ x[5]`` and ``x = {b, x[15:1]}``. The seed is
``16'hACE1``, loaded by reset and by ``flush``. Each arrival uses the value in
its cycle 5 and then steps it once, so the k-th arrival since reset or flush
(counting from 0) sees the seed stepped k times. Inserted operations neither
use nor step it. The period is 65,535. The arrival in cycle 4 is given the
value that it meets in cycle 5, which is the next value when the operation in
cycle 5 is an arrival.

The depth of class c is one higher from cycle 9 of a passed arrival of class c
on, the cycle after its admit is presented. The schedule side lowers it
with ``cls_dec`` and raises it with ``cls_inc``. The counter saturates at 4,095
and at 0. Saturation makes the count differ from the true depth, which the
thresholds cannot reach (4,080 packets at most).

Averages are updated in rotation, one class per cycle. The rotation ``u`` is
the low four bits of the cycle counter. In the cycle with ``u = c`` the
difference between depth and average of class c is sampled as magnitude and
sign, and in the next cycle the new average is computed from the class's
average, read again, and written, with ``W`` the class's average weight:

.. code-block:: text

   diff = DEPTH - AVG
   AVG  = AVG + max(1, diff >> W)      if diff > 0
   AVG  = AVG - max(1, (-diff) >> W)   if diff < 0

The average therefore moves by at least one packet while it differs from the
depth and reaches it exactly. Depths, averages and ``u`` are cleared by reset
and flush.

Shaper and admit
~~~~~~~~~~~~~~~~

The shaper bucket is refilled like the committed bucket,
``S1 = min(SBS, S + NS)``, and charged only by a passed packet:

.. code-block:: text

   passed, S1 >= L:   S2 = S1 - L,  deficit = 0
   passed, S1 <  L:   S2 = 0,       deficit = L - S1
   not passed:        S2 = S1

The deficit in bytes goes with the admit, and the schedule side adds it to the
packet's length when it forms the tag increment. It is always below 2^16.

.. list-table::
   :header-rows: 1

   * - verdict output
     - value
   * - ``vrd_flow``
     - flow of the arrival
   * - ``vrd_color``
     - 0 green, 1 yellow, 2 red
   * - ``vrd_drop``
     - red, or WRED drop of a green or yellow packet

.. list-table::
   :header-rows: 1

   * - admit field
     - passed packet (``adm_kind`` 0)
     - settings write (``adm_kind`` 1)
   * - ``adm_flow``
     - flow
     - flow
   * - ``adm_length``
     - ``L``
     - 0
   * - ``adm_class``, ``adm_port``
     - from the arrival
     - 0
   * - ``adm_weight``
     - weight of the flow's word
     - the new weight
   * - ``adm_deficit``
     - shaper deficit
     - 0

Arrivals with a length of zero are legal, but they are always dropped
(``vrd_drop`` set), because a head-length return of zero means that the flow
has no further packet and a zero-length packet could never be scheduled. The
policer still colors them green and charges nothing, so no flow state
changes, and they do not raise their class depth.

Accepting arrivals
~~~~~~~~~~~~~~~~~~

``arr_accept`` is a register. It is low while the clear runs, while ``hold``
is high and while ``adm_room`` from the schedule side is low. The top still
delivers the arrivals that it took before it saw the fall, and they are
processed as usual, so the partition never refuses an arrival on
``arr_valid``. An inserted operation enters in the first cycle without an
arrival. While it waits, ``arr_accept`` is low for one cycle in every eight,
starting with the first. The top's arrival path is a chain of registers, so
each such cycle gives exactly one free slot three cycles later, and an
insertion costs one arrival slot under full load. ``adm_room`` is high while the
schedule side can take at least 12 more admits, which covers the seven
operations in the pipeline and the four arrivals still on their way.

``idle`` is high, one cycle late, when no operation is in cycles 1 to 8, no
inserted operation waits and the schedule side is idle.

Refill-time refresh
~~~~~~~~~~~~~~~~~~~

With 8 bits of refill time at 256-cycle resolution, a flow whose time was not
updated for 49,152 cycles would read a wrong elapsed time (for ``X = 6``) and
could be dropped with buckets that should be full. Making the field cover the
longest fill time instead is not possible. The slowest policer refills one
unit in 2^6 stamps, and filling 65,534 units of committed and excess bucket
takes 4,194,176 stamps (1.07 x 10^9 cycles, 1.26 s), which needs a 23-bit
field in stamps.

The refresh unit therefore rewrites every flow's word with the refill up to
the present, through the update channel of the metering wrapper (see
`Metering wrapper`_), on the ports that the arrival path leaves free. The
arrival path uses one read port and one write port in a cycle, so at least
seven banks are free for each. Because refills add up exactly, a refresh
changes no color, drop or deficit, and the reference model can ignore it.

The unit visits the words in index order (bank ``i[2:0]``, address
``i[9:3]``). The address is the update channel's address register and the word
under refresh is the channel's word register, in which each step replaces its
field and ``T`` changes last. The arithmetic is one 19-bit adder, used once a
cycle. A product stops at 2^16, which already fills every bucket:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - work
   * - request
     - 1
     - read the word when its bank's read port is free
   * - wait
     - 2
     - read latency
   * - load
     - 1
     - stamp, from which both elapsed times follow
   * - committed refill
     - 8
     - ``NC`` by shift and add, one elapsed bit a cycle
   * - committed bucket
     - 2
     - ``TC + NC``, then ``TC1`` and the overflow
   * - excess bucket
     - 2
     - ``TE`` plus overflow, then ``TE1``
   * - shaper refill
     - 8
     - ``NS``
   * - shaper bucket
     - 2
     - ``S + NS``, then ``S1``
   * - write
     - 1
     - the word with ``T`` set to the stamp, when the bank's write port is free
   * - written
     - 1
     - the index moves on, after the write has used the address register

A visit takes 28 cycles, so a sweep of all flows takes 28,672 cycles. A word
is skipped without a write when an operation of the same flow is in cycles 1
to 6 at the read request or enters cycle 1 before the write, because that
operation updates the time itself and the refresh would otherwise overwrite
newer state. An operation in cycle 7 has already written its word.

A stream of seven or more flows of one bank in turn, one every cycle, reads
and writes that bank in every cycle and could keep the unit out without end.
When the unit waits 4 cycles for a port, it hands the flow to the arrival path
as a refresh operation (a settings read without a reply), which costs one
arrival slot. Streams of fewer flows of one bank, the one-flow stream
included, read and write no macro while they last and need no hand-over.

The longest visit takes 46 cycles: 4 for the read port (three waits and the
request), 25 for the arithmetic, 4 waiting for the write port, and 13 until the
hand-over enters, when a settings access takes the first free slot and the
next one comes eight cycles later. A sweep therefore takes at most 47,104
cycles, and two refreshes of one flow are at most 185 stamps apart, within the
192 stamps that the elapsed time allows for ``X = 6``. After a clear the
unit starts at ``i = 1016`` (bank 0 of address 127, where the clear ended),
and it pauses while the BIST owns the macros.

A change of a profile table applies to every interval refilled after it. An
interval that began before the change can be refilled at either value,
depending on when the refresh visited the flow. Tests that compare against a
model change a profile only while its flows are idle and then rewrite their
settings.

Clear, flush and hold
~~~~~~~~~~~~~~~~~~~~~

After reset and after ``flush``, the arrival path writes all eight metering
macros in parallel through the update channel, one address per cycle, for 128
cycles. ``clearing`` is
high and ``arr_accept`` low meanwhile. Every flow's word becomes profile 0 for
both policer and shaper, weight 0, buckets full at ``CBS``, ``EBS`` and ``SBS``
of profile 0 as the tables stand, and ``T = 0``. The schedule side clears its
own macros, and its copy of the weight must be 0 after its clear.

``flush`` discards the operations in the pipeline without verdicts, so the top
flushes only when the partition is idle. Configuration tables keep their
values over ``flush`` and return to their reset values at reset. ``hold``
keeps ``arr_accept`` low, while the pipeline drains and inserted operations
still run.

Metering wrapper
~~~~~~~~~~~~~~~~

The eight metering macros are instantiated through ``tm_sram_group``
(parameters ``MACROS``, 8 here, and ``WORDS``, 64 or 128), which keeps one set
of registers for all its macros instead of a set for each. The macro
of bank k is ``u_meter.u_banks.g_macro[k].g_words128.u_macro``. The wrapper
has two request channels.

* The access channel serves the pipeline. It has a read port and a write port
  with per-macro enables, one read address register, one write address
  register, one 64-bit write data register and one read data register behind
  the 8:1 bank multiplexer.
* The update channel serves the refresh, the clear and the BIST. It has
  per-macro read and write enables, one address register for both, and one
  64-bit word register that receives the word read and drives the write data,
  because its users change a word in place.

Each macro pin is driven from the registers of one channel or the other
through a single multiplexer, selected by that macro's update enable
registers. Every write is of a whole word, and the mask pins are tied high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ren``, ``raddr``, ``rdata``
     - in, in, out
     - ``MACROS``, 7, 64
     - access read, data three cycles after the request
   * - ``wen``, ``waddr``, ``wdata``
     - in
     - ``MACROS``, 7, 64
     - access write
   * - ``raddr_q``, ``waddr_q``, ``wdata_q``
     - out
     - 7, 7, 64
     - the access channel's address and write data registers
   * - ``update_ren``, ``update_wen``, ``update_addr``
     - in
     - ``MACROS``, ``MACROS``, 7
     - update read or write, never both in one cycle
   * - ``update_load``, ``update_data``
     - in
     - 1, 64
     - load the word register
   * - ``update_addr_q``, ``update_word``
     - out
     - 7, 64
     - the update channel's address and word registers
   * - ``bist_cmd``, ``bist_fail``
     - in, out
     - 15, ``MACROS``
     - BIST command, one sticky fail bit for each macro
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - 1
     - as for ``tm_sram``

The latencies are those of ``tm_sram``. A request presented in cycle t is
captured by the channel's registers at the end of t and reaches the macro at
the end of t+1. A read word is in ``rdata`` or ``update_word`` in cycle t+3,
and a read presented in cycle t+1 or later returns the word of a write
presented in cycle t. Each channel reads at most one macro in a cycle, and a macro is not
used by both channels in one cycle. A load of the word register wins over a
read that returns in the same cycle, so that the clear after a flush is not
overwritten by a refresh read requested in the cycle of the flush.

The access channel's registers carry no BIST multiplexer, so the pipeline
uses them as its own registers. The read address register holds the upper
flow bits of cycle 2, the write address register those of cycle 7, and the
write data register the state of cycle 7. The refresh keeps the upper bits of
its index in the update channel's address register and works on the word in
the word register.

Under ``bist_cmd`` ``en`` the update channel's registers take the command, so
every macro gets the same enables, address and background word, and the
access enables are held low. Each macro's read word is compared with the
expected word in the cycle in which the macro drives it, without a register
of its own, and sets that macro's sticky fail bit. Every background repeats
every two bits, so the two low bits of the word register, taken one cycle
after the command, give the whole expected word. A fail bit is set two cycles
after its read command, one cycle earlier than in ``tm_sram``.

Under ``test_mode`` each macro's fail bit takes the parity of the macro's 80
input pins (read and write enables, both addresses and the write data) in
place of its compare, and the macro's read word is replaced, ahead of both
bank multiplexers, by the write data register XOR that fail bit. The mask
pins are tied high and carry no logic. Synthesis maps the parities apart
from the rest of the partition, so that each takes the pin nets themselves
(see :doc:`flow_sched`, "Macros and lanes").

.. list-table::
   :header-rows: 1

   * - logic around a metering macro
     - scan
     - BIST
   * - both legs of every pin multiplexer, the enables' OR
     - observed through the macro's fail bit
     - update leg only
   * - channel registers
     - yes
     - update channel
   * - bank multiplexers of the access read data and of the word register
     - controlled through the bypass
     - no
   * - compare and fail bit
     - no (the fail bit captures the parity)
     - yes
   * - macro
     - no
     - yes

The observation takes no flop of its own, and each pin carries one extra
load, a gate of its macro's parity. A synthesis of ``tm_flow`` shows every
pin net of the eight metering macros, other than the tied mask pins,
reaching its macro's fail bit.

Every macro input comes from a channel register through one multiplexer, and
every macro output reaches a register through the test bypass and the bank
multiplexer, or through the compare. The margins of these paths are in `Flop and cell counts`_.

Flop and cell counts
~~~~~~~~~~~~~~~~~~~~

The counts come from ``flow/synth.tcl`` (ASAP7 libraries at the slow corner,
before scan insertion), run on ``tm_flow`` as a whole and on each part of the
arrival path as its own top. Cell counts include the macros. The earlier
figures are those of the arrival path with a ``tm_sram`` for each metering
macro, and both partition figures use the same schedule side.

.. list-table::
   :header-rows: 1

   * - part
     - flops before
     - flops now
     - cells before
     - cells now
   * - metering wrappers (8 ``tm_sram``, now one ``tm_sram_group``)
     - 1,280
     - 264
     - 4,952
     - 4,376
   * - arrival pipeline and forwarding
     - 911
     - 650
     - 7,718
     - 4,512
   * - ``tm_flow_meter_bucket``
     - 0
     - 0
     - 1,712
     - 2,165
   * - ``tm_flow_meter_wred``
     - 433
     - 413
     - 4,038
     - 4,442
   * - ``tm_flow_meter_refresh``
     - 120
     - 38
     - 2,178
     - 1,661
   * - ``tm_flow_cfg``
     - 820
     - 782
     - 5,832
     - 6,043
   * - arrival path and decoder, parts added up
     - 3,564
     - 2,149
     - 26,430
     - 23,199
   * - ``tm_flow``
     - 7,841
     - 6,446
     - 57,756
     - 54,147
   * - ``tm_flow`` less the schedule side alone (4,311 flops, 32,317 cells)
     - 3,530
     - 2,135
     - 25,439
     - 21,830

The pipeline's cells are its module's count less those of its four
submodules, so they are approximate. Synthesis of the whole partition removes
or merges a few registers across the boundary (the schedule side uses only
bits 15:4 of ``adm_deficit``, for example), which is why the last row is below
the sum of the parts.

The partition was also placed with the stages of ``make tm_flow-place``
(floorplan to detailed placement, then the timing of each mode with parasitics
estimated from placement) on this netlist. It meets setup in ``func`` and
``bist``. Repair stops at 20 ps of margin, so many paths end near it.

.. list-table::
   :header-rows: 1

   * - path, placed, ``func``
     - worst setup slack
   * - whole partition (``arr_valid`` to the refresh's hand-over flow)
     - 2.1 ps
   * - into the macros
     - 567.9 ps
   * - out of the macros
     - 449.9 ps
   * - cycle 6 loop, into the state of cycle 7
     - 41.0 ps
   * - cycle 5 sums
     - 30.7 ps
   * - cycle 4 WRED decision
     - 24.7 ps
   * - cycle 4 elapsed time
     - 64.2 ps
   * - class average rotation
     - 35.7 ps
   * - update word of the refresh
     - 25.3 ps

The placed partition has 61,203 standard cells and 16 macros at 55.7%
utilization. Its three scan chains hold 2,148 or 2,149 flops each, above the
limit of 1,600.

The flops were cut in these steps:

* the eight wrappers became one group with one set of registers, and the
  pipeline's own cycle 2 address, cycle 7 address and cycle 7 state are those
  registers;
* the write-back moved to cycle 6, which shortened the forwarding window to
  five cycles and left two state registers behind cycle 7 instead of three;
* bursts, charge and the plain refills are no longer carried into cycle 6,
  the refill sums are narrower, and rates and WRED slopes are not copied
  into pipeline registers;
* WRED is decided in cycle 4, so only two drop flags go on;
* the refresh works in the update channel's word register and keeps neither a
  copy of the word nor its elapsed times;
* the clear address, the WRED rotation and the write-back skip are derived
  from registers that exist anyway;
* the decoder's input data register also returns the read data.

The arrival path is still 49 flops above its target of 2,100 (35 in the
partition), and the partition as a whole is 1,846 flops above the 4,600 that
its three scan chains of at most 1,600 flops allow, most of them on the
schedule side. The remaining flops of the arrival path hold state that the
function needs: the tables (730), the class depths and averages (384), the
operations in flight with their forwarding states and prepared sums, and the
wrapper's three data registers.

Configuration tables
--------------------

The partition decodes byte addresses 0x0100 to 0x0FFF of the register space,
32-bit words, word aligned. Addresses 0x0800 to 0x0FFF belong to the schedule
side and are passed to it unchanged (``scfg_addr`` is ``cfg_addr[10:0]``). An
address in 0x0100 to 0x07FF that is not listed, any other address, and a write
to a read-only register complete with ``cfg_error``. A read with an error
returns 0. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - bits
   * - 0x0100 + 8p
     - ``POLICER_RATE[p]``, p = 0 to 3
     - RW
     - [9:0] ``RC``, [18:16] ``XC`` (7 is stored as 6)
   * - 0x0104 + 8p
     - ``POLICER_BURST[p]``
     - RW
     - [14:0] ``CBS``, [30:16] ``EBS``, 4-byte units
   * - 0x0140 + 4q
     - ``SHAPER[q]``, q = 0 to 3
     - RW
     - [11:0] ``RS``, [14:12] ``XS`` (7 is stored as 6), [29:16] ``SBS`` in
       bytes
   * - 0x0200 + 4c
     - ``WRED[c]``, c = 0 to 15
     - RW
     - [7:0] green ``MIN``, [15:8] yellow ``MIN``, [19:16] green
       ``SLOPE``, [23:20] yellow ``SLOPE``, [26:24] ``W``
   * - 0x0280 + 4c
     - ``CLASS_STATE[c]``
     - RO
     - [11:0] depth, [27:16] average
   * - 0x0300
     - ``FLOW_SELECT``
     - RW
     - [9:0] flow for the settings window
   * - 0x0304
     - ``FLOW_SETTINGS``
     - RW
     - [1:0] policer profile, [5:4] shaper profile, [15:8] weight
   * - 0x0308
     - ``FLOW_POLICER``
     - RO
     - [14:0] ``TC1``, [30:16] ``TE1``
   * - 0x030C
     - ``FLOW_SHAPER``
     - RO
     - [13:0] ``S1``, [23:16] ``T``

.. list-table::
   :header-rows: 1

   * - table
     - reset value
   * - ``POLICER_RATE``
     - ``RC`` 1023, ``XC`` 0
   * - ``POLICER_BURST``
     - ``CBS`` and ``EBS`` 32,767
   * - ``SHAPER``
     - ``RS`` 4095, ``XS`` 0, ``SBS`` 16,383
   * - ``WRED``
     - both ``MIN`` 255, both ``SLOPE`` 0, ``W`` 0
   * - ``FLOW_SELECT``
     - 0

With the reset values no flow below about 100 Gb/s is ever red, and WRED
drops only above an average of 4,080 packets. The shaper still acts at its
reset values. A flow that sends more than 16,383 bytes plus 4,095 bytes a
stamp (about 108.8 Gb/s) gets a deficit, which enters its next tag. Four
profiles of each kind keep the tables small, and the metering word has two
bits for each profile number.

A table write takes effect for operations that read the table after it.
Exponents, WRED minimums and slopes are read in cycle 4, rates and bursts in
cycle 5. Every table value that an operation uses is read once, so a write
never gives one operation two values of one field.

The access protocol on ``cfg_*`` follows the specification. ``cfg_valid`` is
held until ``cfg_done``, and the decoder takes no new access until it has seen
``cfg_valid`` low after a completion. ``cfg_done`` of a table access is high
two cycles after ``cfg_valid`` reaches the partition. Accesses to the settings
window complete after their operation has passed the pipeline, and accesses to
the schedule side when ``scfg_done`` returns. On ``scfg_*``, ``scfg_valid`` is
high from the start of an access up to and including the cycle of
``scfg_done`` and low for at least one cycle between accesses, and the
schedule side answers each access with exactly one ``scfg_done`` pulse.

One 32-bit register holds the write data of an access and then its read data.
It follows ``cfg_wdata`` while no access runs, keeps it through the access,
and takes the reply when the access completes, so ``cfg_rdata`` is valid only
in the cycle of ``cfg_done``. This relies on the top holding ``cfg_wdata``
from before ``cfg_valid`` rises until after ``cfg_done``.

Per-flow settings
-----------------

The policer profile, shaper profile and weight of a flow are written and read
through ``FLOW_SELECT`` and ``FLOW_SETTINGS``. Each access to ``FLOW_SETTINGS``,
``FLOW_POLICER`` or ``FLOW_SHAPER`` becomes one operation of the arrival path
for the flow in ``FLOW_SELECT``, inserted into a free slot. It reads the word
with the same forwarding as an arrival, so it can neither lose a bucket update
of an arrival in flight nor restore spent tokens.

A write of ``FLOW_SETTINGS`` sets the three fields, fills the buckets to
``CBS``, ``EBS`` and ``SBS`` of the new profiles, and sets ``T`` to the
operation's stamp. It also sends an admit with ``adm_kind = 1`` and the new
weight, so the schedule side's copy of the weight stays equal to the metering
word. Arrivals of the flow after the write see the new settings and full
buckets, and arrivals before it are metered with the old ones.

A read refills the buckets up to the operation's stamp without a charge and
returns the result. ``FLOW_POLICER`` returns ``TC1`` and ``TE1``, and
``FLOW_SHAPER`` returns ``S1`` and the stamp. The read writes the refilled word
back, which changes nothing that an arrival can observe. The values depend only
on the flow's operations and the time of the read, not on the refresh.

A settings access waits for a free slot as described in `Accepting
arrivals`_. A write also waits for ``adm_room``, because it sends an admit.

Schedule side
-------------

The schedule side of the partition, with the schedule word, the in-flight
table, the finish tags and the ports' virtual times, is described in
:doc:`flow_sched`. The arrival path and the schedule side exchange the
following signals inside the partition.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - ``adm_valid``, ``adm_kind``
     - arrival path
     - 1, 1
     - one admit per cycle at most, presented in cycle 8, see the admit table
   * - ``adm_flow``, ``adm_length``, ``adm_class``, ``adm_port``
     - arrival path
     - 10, 16, 4, 2
     - as in the admit table
   * - ``adm_weight``, ``adm_deficit``
     - arrival path
     - 8, 16
     - as in the admit table
   * - ``adm_ahead_valid``, ``adm_ahead_flow``
     - arrival path
     - 1, 10
     - the arrival or settings operation in cycle 4, which is the admit four
       cycles later if it is passed
   * - ``adm_next_valid``, ``adm_next_flow``
     - arrival path
     - 1, 10
     - the admit of the next cycle, from the registers of cycle 7
   * - ``adm_room``
     - schedule side
     - 1
     - room for at least 12 more admits
   * - ``cls_dec_valid``, ``cls_dec_class``
     - schedule side
     - 1, 4
     - lower the depth of a class by one
   * - ``cls_inc_valid``, ``cls_inc_class``
     - schedule side
     - 1, 4
     - raise the depth of a class by one
   * - ``scfg_valid``, ``scfg_write``, ``scfg_addr``, ``scfg_wdata``
     - decoder
     - 1, 1, 11, 32
     - access to 0x0800 to 0x0FFF
   * - ``scfg_done``, ``scfg_error``, ``scfg_rdata``
     - schedule side
     - 1, 1, 32
     - completion of that access
