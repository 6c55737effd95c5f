Ports and registers
===================

Huila-TM has three neighbours. The packet buffer on the north edge offers
arrivals and takes verdicts. The four egress pipelines on the south edge take
departures and return head lengths, one pipeline for each port. The chip's
control and test logic on the west edge reaches the registers over APB and
drives the scan chains. Every port is synchronous to ``clk`` except the APB
ports, which are synchronous to ``apb_clk``, and the two resets.

Edges are rising edges of ``clk`` unless ``apb_clk`` is named. Cycle n is the
clock period that ends with edge n. A transfer on a valid and ready pair takes
place at an edge at which both are high, and the transfer is said to be taken
at that edge.

Ports
-----

Names with ``<p>`` stand for four ports, p from 0 to 3 (``dep2_valid``, for
example). Outputs marked "not reset" are payloads that are valid only with
their valid signal.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
     - reset
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock
     -
   * - ``rst_n``
     - in
     - 1
     - north
     - none
     - core reset, asserted low
     -
   * - ``arr_valid``
     - in
     - 1
     - north
     - ``clk``
     - arrival offered
     -
   * - ``arr_ready``
     - out
     - 1
     - north
     - ``clk``
     - the block takes an arrival at this edge
     - 0
   * - ``arr_data``
     - in
     - 32
     - north
     - ``clk``
     - arrival, see `Arrivals and verdicts`_
     -
   * - ``vrd_valid``
     - out
     - 1
     - north
     - ``clk``
     - verdict, one cycle high
     - 0
   * - ``vrd_flow``
     - out
     - 10
     - north
     - ``clk``
     - flow of the arrival
     - not reset
   * - ``vrd_drop``
     - out
     - 1
     - north
     - ``clk``
     - the packet is dropped
     - not reset
   * - ``vrd_color``
     - out
     - 2
     - north
     - ``clk``
     - policer color, 0 green, 1 yellow, 2 red
     - not reset
   * - ``dep<p>_valid``
     - out
     - 1
     - south
     - ``clk``
     - departure offered on port p
     - 0
   * - ``dep<p>_ready``
     - in
     - 1
     - south
     - ``clk``
     - the egress takes the departure at this edge
     -
   * - ``dep<p>_flow``
     - out
     - 10
     - south
     - ``clk``
     - departing flow
     - not reset
   * - ``dep<p>_length``
     - out
     - 16
     - south
     - ``clk``
     - length in bytes of the flow's head packet
     - not reset
   * - ``hl<p>_valid``
     - in
     - 1
     - south
     - ``clk``
     - head-length return offered on port p
     -
   * - ``hl<p>_ready``
     - out
     - 1
     - south
     - ``clk``
     - the block takes a return at this edge
     - 0
   * - ``hl<p>_flow``
     - in
     - 10
     - south
     - ``clk``
     - flow of the departure answered
     -
   * - ``hl<p>_length``
     - in
     - 16
     - south
     - ``clk``
     - length in bytes of the flow's next packet, 0 when there is none
     -
   * - ``apb_clk``
     - in
     - 1
     - west
     -
     - APB clock, asynchronous to ``clk``
     -
   * - ``apb_rst_n``
     - in
     - 1
     - west
     - none
     - APB reset, asserted low
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - ``apb_clk``
     - APB select, enable (unused), write
     -
   * - ``apb_paddr``
     - in
     - 16
     - west
     - ``apb_clk``
     - byte address
     -
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - ``apb_clk``
     - write data
     -
   * - ``apb_prdata``
     - out
     - 32
     - west
     - ``apb_clk``
     - read data
     - 0
   * - ``apb_pready``
     - out
     - 1
     - west
     - ``apb_clk``
     - the access completes at this edge
     - 0
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - ``apb_clk``
     - the access completes with an error
     - 0
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - scan test, low in functional and BIST operation
     -
   * - ``scan_en``
     - in
     - 1
     - west
     - ``clk``
     - scan shift, low in functional and BIST operation
     -
   * - ``scan_in``
     - in
     - 16
     - west
     - ``clk``
     - scan chain inputs
     -
   * - ``scan_out``
     - out
     - 16
     - west
     - ``clk``
     - scan chain outputs
     - not reset

The scan ports are described in `Scan test`_.

Arrivals and verdicts
---------------------

.. list-table:: ``arr_data``
   :header-rows: 1

   * - bits
     - field
     - range
   * - 31:22
     - flow
     - 0 to 1,023
   * - 21:6
     - length in bytes
     - 0 to 65,535
   * - 5:2
     - class
     - 0 to 15
   * - 1:0
     - port
     - 0 to 3

An arrival is taken at an edge at which ``arr_valid`` and ``arr_ready`` are
both high. ``arr_ready`` comes from a register and does not depend on
``arr_valid``. The block can take an arrival at every edge, and an arrival
that is not taken may be withdrawn or changed. ``arr_ready`` is low in reset
and in the SRAM clear that follows it, during a BIST run and while
``CONTROL.STOP_ARRIVALS`` is set. In service it also falls for a few cycles
at a time, while the flow partition inserts a settings access or a refresh
of its own into the arrival pipeline, and while a congested schedule bank
holds admits back. A bank is congested for a port when arrivals of other
flows take more than about a quarter of the cycles in which that port's
departures need the bank, or when a flow's own arrivals keep its head-length
return from being read for more than three cycles in a row, which only
arrivals that each carry a deficit of 4,096 bytes or more do. ``arr_ready``
is then high in one cycle of four until the congestion has passed, and low
throughout while a head-length return of that port still cannot be closed,
which lasts a few tens of cycles at most. Arrivals to flows that spread over
the banks, arrivals that are dropped and the arrivals of one flow at every
edge with deficits below 4,096 bytes never congest a bank, so only the
insertions above hold them back. A return that meets only its own flow's
arrivals is closed at its first attempt, by edge r + 11 for a return taken
at edge r. An arrival in between that writes a new weight for the flow, or
that is the flow's first packet admitted since its departure and has another
packet of the flow one or two edges behind it, can cost the return five more
cycles, and so can a settings access of the flow in the place of that
arrival.

An arrival taken at edge n gets its verdict in cycle n + 9. ``vrd_valid`` is
high for that one cycle and is sampled at edge n + 9. The latency is fixed,
because the arrival pipeline never stalls. Every arrival gets exactly one
verdict, verdicts come in arrival order, and arrivals taken at consecutive
edges get verdicts in consecutive cycles. The verdict has no ready signal, so
the packet buffer must take one in every cycle.

.. list-table::
   :header-rows: 1

   * - verdict output
     - value
   * - ``vrd_flow``
     - flow of the arrival
   * - ``vrd_color``
     - 0 green, 1 yellow, 2 red (3 does not occur)
   * - ``vrd_drop``
     - 1 when the packet is red, dropped by WRED or of length 0

The color comes from the flow's single-rate three-color policer and the drop
from WRED of the arrival's class, computed as the sections "Policer", "WRED"
and "Shaper and admit" of :doc:`flow` state. The profile tables and per-flow
settings that they use are registers (see `Arrival-path registers`_). An
arrival of length 0 is green and is never charged, but it is always dropped,
because a head-length return of 0 means that the flow has no further packet.

A passed packet (``vrd_drop`` low) must be linked to its flow in the packet
buffer by cycle n + 10, the cycle after its verdict, so that every head-length
read from that cycle on sees it. A dropped packet is never linked.

Flows and scheduling
--------------------

A passed packet of an idle flow makes the flow backlogged on the port and with
the class that the packet names. The flow keeps that port and class while it
stays backlogged. It becomes idle again only when a zero head-length return
finds no packet admitted while the flow was in flight. Each port serves its
backlogged flows in the order of their finish tags (self-clocked fair
queueing), and each departure carries the head packet of one flow. Flows with
equal tags leave in the order of their flow numbers. All 1,024 flows can be
backlogged at once. A flow has at most one departure outstanding, because it
departs again only after the return of its previous departure has been taken
and its new tag is queued. Tags, weights and the shaper deficit are described
in :doc:`flow_sched`, the queue in :doc:`queue`.

Departures and head-length returns
----------------------------------

A departure on port p is taken at an edge at which ``dep<p>_valid`` and
``dep<p>_ready`` are both high. ``dep<p>_flow`` names the flow and
``dep<p>_length`` gives the length of its head packet, which the egress
sends. Once ``dep<p>_valid`` is high it stays high, with ``dep<p>_flow`` and
``dep<p>_length`` unchanged, until the departure is taken or the core is
reset. The egress may hold ``dep<p>_ready`` low for any time.

For every departure taken on port p the egress must return exactly one head
length on ``hl<p>_*``, in departure order on that port. ``hl<p>_flow`` is the
departed flow and ``hl<p>_length`` the length of that flow's next packet in
the packet buffer (its oldest passed packet that has not departed), or 0 when
there is none. The egress reads the length no earlier than the cycle in which
it takes the departure and offers the return no earlier than the cycle after.
A return answering a departure taken at edge d is therefore taken at edge d + E
with E of at least 1. There is no upper limit on E, but the flow cannot depart
again until the return is back, and a BIST run waits for every owed return
for up to 4,096 cycles from its start (see `BIST run in traffic`_).

A return is taken at an edge at which ``hl<p>_valid`` and ``hl<p>_ready`` are
both high. ``hl<p>_ready`` comes from a register in front of a two-entry
buffer and does not depend on ``hl<p>_valid``. It stays high while the flow
partition keeps up. The flow partition holds four returns of each port and
frees each of them once it has closed the return, so a port can take about
six returns at consecutive edges and four in every seven edges after that. A return that is not taken may be
withdrawn or changed. ``hl<p>_ready`` is low in
reset and in the SRAM clear that follows it, and during a BIST run from the
end of its drain until the run ends.

Returns are checked in two places. The top counts, for each port, the
departures whose returns are still owed. A return taken while its port owes
none is counted in ``STRAY_RETURNS``. The flow partition matches each return
against the oldest departure of its port whose return is still owed, by
flow, and drops a return that does not match, counting it in ``STRAY``. A
return that names the wrong flow therefore leaves the departed flow in
flight, together with every later departure of its port, until a matching
return is taken. Only a BIST run, whose drain is bounded, or a reset clears
that state.

The timing of one flow's departure loop at the ports is as follows, for a
departure taken at edge d and its return taken at edge r = d + E. The cycles
inside the block are counted in :doc:`flow_sched` ("Departure loop").

.. list-table::
   :header-rows: 1

   * - event
     - earliest cycle
   * - return registered and matched in the flow partition
     - r + 2
   * - return closed, next tag formed
     - r + 6 (r + 2 for a zero return with no packet admitted during the
       flight)
   * - next departure of the same flow offered on ``dep<p>_valid``
     - r + 18

.. list-table:: Rates
   :header-rows: 1

   * - traffic
     - limit
   * - arrivals
     - one per cycle
   * - departures of one port
     - four per look-up credit round trip of seven cycles, and one per
       cycle in short bursts from the departure FIFO
   * - departures of each port, all ports busy
     - at most the lower of four per seven cycles and ``9 / (12 + E)`` per
       cycle, from the flow partition's in-flight ring of 9 entries for each
       port, and about 0.40 per cycle while arrivals come at one per cycle
   * - departures of one flow
     - one per ``18 + E`` cycles
   * - head-length returns, one port
     - about six at consecutive edges, then four in every seven edges
   * - head-length returns, all ports together
     - three per cycle

One port reaches one departure per two cycles only with at least
``ceil((18 + E) / 2)`` backlogged flows. Without arrivals all four ports
depart one flow per two cycles each at the same time when E is at most 4
(0.45 at E = 6). Arrivals take read and write cycles of the schedule macros
from the departures, and at one arrival per cycle each of four busy ports
departs 0.40 to 0.44 per cycle, 1.6 to 1.8 in all, for any E up to 6 (see
:doc:`flow_sched`, "Rates and back-pressure"). Arrivals come at one per
cycle, so the four ports together depart more than one packet per cycle only
while they drain a backlog.

APB
---

The APB port is an AMBA 3 APB slave with a 16-bit byte address, 32-bit data,
wait states and error responses. It has no byte strobes, so a write always
writes the whole register. The slave starts a transfer in its access phase
(``apb_psel`` and ``apb_penable`` high) and holds it there until
``apb_pready``. It handles one access at a time.

``apb_pready`` is high for exactly one cycle, and the access completes at the
edge that ends it. ``apb_pslverr`` is valid in that cycle, and so is
``apb_prdata`` for a read. An access that completes with ``apb_pslverr``
high returns 0 and has no effect. This happens when any of the following
holds.

* The address is not word aligned, lies at 0x1000 or above, or is not in the
  register map.
* The access writes a read-only register.
* The address lies in 0x0100 to 0x0FFF and a BIST run is in progress.
* The core domain is in reset or in the SRAM clear that follows it.

Every access crosses into the core domain through a four-phase request and
acknowledge with two-flop synchronizers, so the wait states depend on the
ratio of the clocks. The figures below hold for ``apb_clk`` at 100 MHz and
``clk`` at 850 MHz and count ``apb_clk`` cycles from the start of the setup
phase to the completing edge. They follow from the synchronizer stages. For a
top register or an arrival-path table the core raises its acknowledge within
seven ``clk`` cycles of the request, inside one ``apb_clk`` period, and the
acknowledge takes two ``apb_clk`` edges to come back.

.. list-table::
   :header-rows: 1

   * - access
     - ``apb_clk`` cycles
   * - top register or arrival-path table
     - 6
   * - schedule-side register other than ``WORD_LOW`` and ``WORD_HIGH``
     - 6 or 7, depending on the phase of the clocks
   * - settings window, ``WORD_LOW``, ``WORD_HIGH``
     - 7 or more, while the flow partition waits for a free SRAM cycle
   * - any access whose setup phase directly follows the completing edge of
       the previous access
     - 1 more, while the previous acknowledge falls
   * - any access while the APB side sees the core domain closed
     - 3

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read 0 and ignore writes. The reset values hold after a core reset and its
SRAM clear.

.. list-table:: Access types
   :header-rows: 1

   * - type
     - meaning
   * - RO
     - read only, a write completes with an error and has no effect
   * - RW
     - read and write
   * - WC
     - read, and a write of any value clears the register
   * - live
     - the value reflects the block's state at the time of the read

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - field
     - access
     - reset
   * - 0x0000
     - ``ID``
     - 31:0
     - block identity
     - RO
     - 0x4854_0100
   * - 0x0004
     - ``STATUS``
     - 0
     - ``CLEARING``, a partition is clearing its SRAMs
     - RO, live
     - 0
   * -
     -
     - 1
     - ``BIST_BUSY``, a BIST run is in progress
     - RO, live
     - 0
   * -
     -
     - 2
     - ``DRAINING``, the run waits for the partitions to become idle
     - RO, live
     - 0
   * -
     -
     - 3
     - ``BIST_DONE``, a run has ended since the last start
     - RO
     - 0
   * -
     -
     - 4
     - ``BIST_FAILED``, a fail bit of the last run is set
     - RO
     - 0
   * -
     -
     - 12:8
     - ``IDLE``, ``u_queue0`` to ``u_queue3`` in bits 8 to 11, ``u_flow`` in
       bit 12
     - RO, live
     - 0x1F with no traffic
   * - 0x0008
     - ``CONTROL``
     - 0
     - ``STOP_ARRIVALS``, hold ``arr_ready`` low
     - RW
     - 0
   * -
     -
     - 1
     - ``HOLD_DEPARTURES``, the queues dequeue no new entry
     - RW
     - 0
   * - 0x0010
     - ``BIST_START``
     - 0
     - A write of 1 starts a run unless one is running. Reads return
       ``BIST_BUSY``.
     - RW
     - 0
   * - 0x0014
     - ``BIST_CYCLES``
     - 15:0
     - length of the current or last run in cycles, saturating
     - RO
     - 0
   * - 0x0018
     - ``BIST_FAIL0``
     - 31:0
     - fail bits 31 to 0 of the last run
     - RO
     - 0
   * - 0x001C
     - ``BIST_FAIL1``
     - 3:0
     - fail bits 35 to 32 of the last run
     - RO
     - 0
   * - 0x0020
     - ``ARRIVALS``
     - 31:0
     - arrivals taken, wrapping
     - WC
     - 0
   * - 0x0024
     - ``DEPARTURES``
     - 31:0
     - departures taken on all ports, wrapping
     - WC
     - 0
   * - 0x0028
     - ``RETURNS``
     - 31:0
     - head-length returns taken on all ports, wrapping
     - WC
     - 0
   * - 0x002C
     - ``STRAY_RETURNS``
     - 15:0
     - returns taken at a port that owed none, saturating
     - WC
     - 0

Fail bit k of ``BIST_FAIL0`` and ``BIST_FAIL1`` names one macro, as
`Memory BIST`_ lists. The BIST run itself is described in
`BIST run in traffic`_.

Arrival-path registers
~~~~~~~~~~~~~~~~~~~~~~

Profiles p and q run from 0 to 3 and classes c from 0 to 15. A profile adds
its rate ``R`` to a bucket once every 2^X stamps, and a stamp is 256 cycles. Policer buckets and bursts are
in units of 4 bytes, the shaper's in bytes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - field
     - access
     - reset
   * - 0x0100 + 8p
     - ``POLICER_RATE[p]``
     - 9:0
     - ``RC``, committed rate
     - RW
     - 1,023
   * -
     -
     - 18:16
     - ``XC``, rate exponent
     - RW
     - 0
   * - 0x0104 + 8p
     - ``POLICER_BURST[p]``
     - 14:0
     - ``CBS``, committed burst
     - RW
     - 32,767
   * -
     -
     - 30:16
     - ``EBS``, excess burst
     - RW
     - 32,767
   * - 0x0140 + 4q
     - ``SHAPER[q]``
     - 11:0
     - ``RS``, shaper rate
     - RW
     - 4,095
   * -
     -
     - 14:12
     - ``XS``, rate exponent
     - RW
     - 0
   * -
     -
     - 29:16
     - ``SBS``, shaper burst
     - RW
     - 16,383
   * - 0x0200 + 4c
     - ``WRED[c]``
     - 7:0
     - green ``MIN``, in units of 16 packets
     - RW
     - 255
   * -
     -
     - 15:8
     - yellow ``MIN``
     - RW
     - 255
   * -
     -
     - 19:16
     - green ``SLOPE``
     - RW
     - 0
   * -
     -
     - 23:20
     - yellow ``SLOPE``
     - RW
     - 0
   * -
     -
     - 26:24
     - ``W``, averaging weight
     - RW
     - 0
   * - 0x0280 + 4c
     - ``CLASS_STATE[c]``
     - 11:0
     - depth in packets
     - RO, live
     - 0
   * -
     -
     - 27:16
     - average depth in packets
     - RO, live
     - 0
   * - 0x0300
     - ``FLOW_SELECT``
     - 9:0
     - flow of the settings window
     - RW
     - 0
   * - 0x0304
     - ``FLOW_SETTINGS``
     - 1:0
     - policer profile of the selected flow
     - RW
     - 0
   * -
     -
     - 5:4
     - shaper profile
     - RW
     - 0
   * -
     -
     - 15:8
     - weight (inverse share)
     - RW
     - 0
   * - 0x0308
     - ``FLOW_POLICER``
     - 14:0
     - committed bucket ``TC1`` of the selected flow, refilled to the read
     - RO, live
     - ``CBS`` of profile 0
   * -
     -
     - 30:16
     - excess bucket ``TE1``
     - RO, live
     - ``EBS`` of profile 0
   * - 0x030C
     - ``FLOW_SHAPER``
     - 13:0
     - shaper bucket ``S1`` of the selected flow, refilled to the read
     - RO, live
     - ``SBS`` of profile 0
   * -
     -
     - 23:16
     - stamp of the read
     - RO, live
     - the stamp

An access to ``FLOW_SETTINGS``, ``FLOW_POLICER`` or ``FLOW_SHAPER`` becomes an
operation of the arrival pipeline for the flow in ``FLOW_SELECT``. A write of
``FLOW_SETTINGS`` sets the three fields, fills the flow's buckets to the
bursts of its new profiles and sends the new weight to the schedule side. A
read refills the buckets up to the time of the read without a charge, which
changes nothing that an arrival can observe. The per-flow settings of every
flow return to their reset values at every SRAM clear, after a BIST run as
well as after a reset.

While a congested schedule bank holds admits back (``arr_ready`` low, see
`Arrivals and verdicts`_), the timing of a ``FLOW_SETTINGS`` write is free.
The write may wait until admits are taken again or take effect while they
are held, so neither the cycle in which it takes effect nor the cycle in
which its access completes is specified there. Its order against the flow's
arrivals and admits follows the rules for a write of ``FLOW_SETTINGS`` in
`Requests that meet`_ as at any other time.

Schedule-side registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - field
     - access
     - reset
   * - 0x0800 + 4p
     - ``VTIME[p]``
     - 17:0
     - virtual time of port p
     - RO, live
     - 0
   * - 0x0810
     - ``STRAY``
     - 15:0
     - returns that matched no departure in flight, saturating
     - RO
     - 0
   * - 0x0814
     - ``MISMATCH``
     - 15:0
     - passed packets naming another port or class than their backlogged
       flow, saturating
     - RO
     - 0
   * - 0x0818
     - ``OCCUPANCY``
     - 5:0
     - departures in flight (in-flight ring entries in use, all ports)
     - RO, live
     - 0
   * -
     -
     - 26:16
     - flows waiting for an enqueue credit (owed words)
     - RO, live
     - 0
   * - 0x0820
     - ``WORD_SELECT``
     - 9:0
     - flow of the schedule-word window
     - RW
     - 0
   * - 0x0824
     - ``WORD_LOW``
     - 31:0
     - bits 31:0 of the selected flow's schedule word
     - RO, live
     - 0
   * - 0x0828
     - ``WORD_HIGH``
     - 31:0
     - bits 63:32 of the selected flow's schedule word
     - RO, live
     - 0
   * - 0x082C
     - ``WORD_STATE``
     - 0
     - the selected flow is in flight
     - RO, live
     - 0

``STRAY`` and ``MISMATCH`` are cleared only by a core reset. A read of
``WORD_LOW`` or ``WORD_HIGH`` waits for a free read cycle of the flow's bank
and returns the word with every write made before it. Arrivals of one flow at
consecutive edges, or of two flows in turn, write the word once at the end of
their run. The two halves come from separate reads, so they agree only while
the flow is idle.

.. list-table:: Schedule word
   :header-rows: 1

   * - register
     - bits
     - field
   * - ``WORD_LOW``
     - 7:0
     - weight
   * -
     - 19:8
     - shaper deficit not yet charged, in units of 16 bytes, the sum of the
       deficits of the flow's passed packets that no closed return has
       charged, saturating at 4,095
   * -
     - 21:20
     - state, 0 idle, 1 backlogged (also while in flight)
   * -
     - 23:22
     - port of the backlogged flow
   * -
     - 27:24
     - class of the backlogged flow
   * -
     - 31:28
     - head length, bits 3:0
   * - ``WORD_HIGH``
     - 11:0
     - head length, bits 15:4
   * -
     - 29:12
     - finish tag of the head packet, or its increment while owed is set
   * -
     - 30
     - owed, the flow waits for an enqueue credit
   * -
     - 31
     - 0

Requests that meet
------------------

Each operation on a flow takes effect at one point, and operations on one flow
take effect in the order of those points. Measured from the edge at which the
transfer is taken at the pins, the points that matter at the ports are these.

.. list-table::
   :header-rows: 1

   * - operation
     - takes effect
   * - metering of an arrival taken at edge n
     - in the arrival pipeline, after every older arrival of the flow
   * - admit of an arrival taken at edge n, when it passes
     - edge n + 11
   * - head-length return taken at edge r
     - matched at edge r + 2, closed at edge r + 6 or later (at edge r + 2
       or later for a zero return with no packet admitted during the
       flight)
   * - settings access
     - when its operation enters the arrival pipeline, in the first cycle
       without an arrival

In one cycle an admit takes effect before a return's close, and a close before
a look-up. The outcomes below follow from these points.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - arrivals of one flow at consecutive edges
     - each is metered with the buckets that the previous one left, with no
       stall
   * - arrival of a flow and the head-length return of the same flow taken at
       one edge
     - The return was read before the packet could be linked, so it does not
       include it. A non-zero return gives the next head, and the packet
       stays behind it in the packet buffer. After a zero return the close
       normally takes effect first (edge r + 2 against n + 11), the flow
       becomes idle and the admit starts a new busy period on the packet's
       own port and class. If the close is delayed past the admit, the admit
       is recorded as in the next row and the flow stays on its old port and
       class. Either way the packet departs exactly once.
   * - admit of a flow between its look-up and its return (the flow is in
       flight)
     - No new enqueue. The weight is written to the flow's schedule word and
       the deficit added to the one there, where the return finds them, and
       the first admitted length is recorded in the word's head field. The
       packet is checked against the flow's port and class as for a
       backlogged flow.
   * - zero return, a length recorded during the flight
     - The first recorded length becomes the next head and the flow stays
       backlogged with a chained tag. An admit that meets the close may
       delay it and gives the same result.
   * - zero return, no admit during the flight
     - The flow becomes idle. Its next passed packet starts a new busy period
       on that packet's port and class.
   * - non-zero return
     - The returned length is the next head, whatever was admitted during the
       flight.
   * - passed packet naming another port or class than its backlogged flow
     - The verdict uses the arrival's own class for WRED. The packet is
       scheduled on the flow's stored port and class and departs on the
       stored port, its class depth is moved to the stored class, and
       ``MISMATCH`` counts it.
   * - enqueue and dequeue of one queue in one cycle
     - The dequeue takes the earliest entry already queued, and the enqueued
       entry takes the free place in the same cycle (directly, or through a
       replace at the heap root when it is later than the root). It can be
       dequeued from the next cycle on, even when it is the earliest.
   * - APB access during the SRAM clear after a core reset
     - completes with ``apb_pslverr`` high, for every address
   * - BIST start in traffic
     - see `BIST run in traffic`_
   * - two APB accesses to one register
     - The slave handles one access at a time, so two accesses take effect
       in the order of their completion, the later write wins and a read
       returns the last completed write. There is one
       ``FLOW_SELECT`` and one ``WORD_SELECT`` for all software, so two
       select-and-access sequences must not be interleaved.
   * - write of ``FLOW_SETTINGS`` and arrivals of the selected flow
     - Every arrival of the flow is metered either wholly with the old
       settings and buckets or wholly with the new settings and full
       buckets, and the new settings apply from one point in the flow's
       arrival order. Arrivals whose verdicts left before the write's setup
       phase use the old settings, and arrivals taken after its completing
       edge use the new ones. Between the two the order is free. The weight
       reaches the schedule side in the same order as the flow's admits.
   * - write of a profile or WRED table and arrivals
     - The same rule as for ``FLOW_SETTINGS``. A refill interval that began
       before the write may be refilled at either rate.
   * - write that clears a counter and an event in the same cycle
     - the event is not counted
   * - write of ``BIST_START`` during a run
     - ignored, completes without an error
   * - return owed from before a core reset
     - The egress and packet buffer must discard it (see
       :doc:`integration`). If it is still offered, it is taken only once
       ``hl<p>_ready`` rises again, and is dropped and counted in ``STRAY``
       (and in ``STRAY_RETURNS`` while its port owes none). A stale return
       naming a flow that has departed again on that port after the reset
       would be taken as that flow's return, which is why it must be
       discarded.
   * - return owed from before a BIST run
     - None can be while the egress returns within the drain's bound of
       4,096 cycles, because the run takes every owed return before its
       march. A run leaves the owed counts as they are, so a late return
       settles its port's count and is counted in ``STRAY`` alone.

Memory BIST
-----------

The memory BIST tests all 36 SRAMs in parallel at the core clock, with March
C- over four backgrounds as :doc:`top` describes. It is started and read over
APB with ``test_mode`` low, and a run takes the block out of service until it
ends. The top-level testbench measures 5,302 cycles from the start write to
the return to service on an idle block (``BIST_CYCLES``, bench run ``bist``),
against the specification's 12,000.

Each wrapper compares its own macro's output, ahead of any bank multiplexer
or test bypass, so a run names the failing macro. Around the macros a run
covers only the path by which the BIST reaches them, and scan covers the
rest (see `Scan test`_).

.. list-table:: Logic around the macros covered by a BIST run
   :header-rows: 1

   * - wrapper
     - covered
     - not covered
   * - ``tm_sram``
     - the BIST side of the input registers' multiplexers, the read data
       register, the compare
     - the functional side of the input multiplexers
   * - ``tm_sram_lane``
     - the read request registers, the fill leg of the write pins' and-or,
       the compare
     - the five writers' legs, the test bypass, the bank multiplexers
   * - ``tm_sram_group``
     - the update channel's registers and pin multiplexer legs, the compare
     - the access channel's pin multiplexer legs, the test bypass, both bank
       multiplexers

BIST registers
~~~~~~~~~~~~~~

These are the top registers that a run uses. A write to a read-only register
completes with ``apb_pslverr`` high and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
   * - 0x0004
     - ``STATUS``
     - 1
     - ``BIST_BUSY``, a run is in progress, from the start write to the
       return to service
     - RO, live
     - 0
   * -
     -
     - 2
     - ``DRAINING``, the run waits for the drain and the quiet block
     - RO, live
     - 0
   * -
     -
     - 3
     - ``BIST_DONE``, cleared when a run starts and set when it ends
     - RO
     - 0
   * -
     -
     - 4
     - ``BIST_FAILED``, any bit of ``BIST_FAIL0`` or ``BIST_FAIL1`` is set
     - RO
     - 0
   * - 0x0008
     - ``CONTROL``
     - 0
     - ``STOP_ARRIVALS``, hold ``arr_ready`` low, for the drain before a run
     - RW
     - 0
   * - 0x0010
     - ``BIST_START``
     - 0
     - a write with bit 0 set starts a run, and is ignored while one is
       running; a write with bit 0 clear has no effect; reads return
       ``BIST_BUSY``
     - RW
     - 0
   * - 0x0014
     - ``BIST_CYCLES``
     - 15:0
     - cycles of the current or last run, 1 in the cycle of the start
       write, saturating at 0xFFFF
     - RO
     - 0
   * - 0x0018
     - ``BIST_FAIL0``
     - 31:0
     - fail bits 31 to 0 of the last run
     - RO
     - 0
   * - 0x001C
     - ``BIST_FAIL1``
     - 3:0
     - fail bits 35 to 32 of the last run
     - RO
     - 0

The fail bits are taken from the wrappers once the march has ended, so
``BIST_FAIL0`` and ``BIST_FAIL1`` keep the previous run's result until then
and the new one until the next run's march ends or the core is reset. Each
wrapper clears its sticky fail bit before the march.

Starting a run and reading the result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Write 0x0000_0001 to ``BIST_START`` (0x0010). The run has started in the
   core when the write completes, so ``BIST_DONE`` already reads 0.
#. Read ``STATUS`` (0x0004) until ``BIST_DONE`` (bit 3) is 1.
#. Read ``BIST_FAIL0`` (0x0018) and ``BIST_FAIL1`` (0x001C). A set bit k
   names macro k of the table below. ``STATUS.BIST_FAILED`` is the OR of
   all 36 bits.
#. Read ``BIST_CYCLES`` (0x0014) for the run's length if it is wanted.

During the run the top registers can be read and written, and every access
to 0x0100 to 0x0FFF completes with an error. To keep the backlog, software
drains the block before the start, as `BIST run in traffic`_ describes.

SRAM numbering
~~~~~~~~~~~~~~

Bit k of the result is bit k mod 32 of ``BIST_FAIL0`` for k up to 31 and of
``BIST_FAIL1`` from 32 on. The instance paths are those of the RTL, and the
netlists keep them as the name of the macro inside its partition, for
example ``u_queue2/u_heap.u_sram.g_macro[3].u_sram.g_words128.u_macro``.
Port p runs from 0 to 3 and bank b from 0 to 7.

.. list-table::
   :header-rows: 1

   * - bit
     - macro
     - instance path in the RTL
   * - 5p (0, 5, 10, 15)
     - ``fakeregfile_64x64``, heap level 7 of port p
     - ``u_queue<p>.u_heap.u_sram.g_macro[0].u_sram.g_words64.u_macro``
   * - 5p + 1 (1, 6, 11, 16)
     - ``fakeregfile_64x64``, heap level 8 of port p
     - ``u_queue<p>.u_heap.u_sram.g_macro[1].u_sram.g_words64.u_macro``
   * - 5p + 2 (2, 7, 12, 17)
     - ``fakeregfile_128x64``, heap level 9 of port p
     - ``u_queue<p>.u_heap.u_sram.g_macro[2].u_sram.g_words128.u_macro``
   * - 5p + 3 (3, 8, 13, 18)
     - ``fakeregfile_128x64``, heap level 10 of port p, words 0 to 127
     - ``u_queue<p>.u_heap.u_sram.g_macro[3].u_sram.g_words128.u_macro``
   * - 5p + 4 (4, 9, 14, 19)
     - ``fakeregfile_128x64``, heap level 10 of port p, words 128 to 255
     - ``u_queue<p>.u_heap.u_sram.g_macro[4].u_sram.g_words128.u_macro``
   * - 20 + b (20 to 27)
     - ``fakeregfile_128x64``, metering bank b
     - ``u_flow.u_meter.u_banks.g_macro[b].g_words128.u_macro``
   * - 28 + b (28 to 35)
     - ``fakeregfile_128x64``, schedule bank b
     - ``u_flow.u_sched.g_bank[b].u_sram.g_words128.u_macro``

BIST run in traffic
~~~~~~~~~~~~~~~~~~~

A write of 1 to ``BIST_START`` takes the block out of service, tests all 36
SRAMs and puts the block back in service with all scheduling state discarded.
Let s be the edge at which the write takes effect in the core, which is before
the write completes on APB.

.. list-table::
   :header-rows: 1

   * - step
     - seen at the ports
   * - stop arrivals
     - The last arrival can be taken at edge s + 2. Arrivals taken up to then
       get their verdicts as usual.
   * - drain
     - The queues dequeue no new entry from cycle s + 10, but departures
       already dequeued are still offered and must be taken by the egress.
       ``hl<p>_ready`` stays high, and the run waits until every return owed
       for a departure has been taken, or until 4,096 cycles after s if that
       is later than the end of the drain. Strays offered in every cycle
       keep the flow partition busy and can hold the drain up to its bound
       of 4,096 cycles.
   * - march
     - Every ``hl<p>_ready`` is low and no departure is offered. The
       scheduling state and the SRAM contents are overwritten.
   * - clear and reopen
     - All partitions clear their SRAMs. ``BIST_DONE`` is set, and
       ``hl<p>_ready`` and then ``arr_ready`` rise again (see `Resets`_).

The run discards the backlog of every flow, the finish tags, the virtual
times, the departures in flight, the class depths and averages, the WRED
random generator (reloaded with its seed) and the per-flow settings and
buckets. A passed packet that has not departed by the end of the drain never
departs, and the packet buffer must discard it. The arrival-path tables,
``FLOW_SELECT``, ``WORD_SELECT``, ``STRAY``, ``MISMATCH`` and all top
registers keep their values. During the run, accesses to 0x0100 to 0x0FFF
complete with an error and the top registers can be read and written. The
run's length is reported in ``BIST_CYCLES`` and derived in :doc:`top`.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is
asserted asynchronously, and its release is synchronized to its own clock
inside the block. Either may be asserted alone, at any time.

``arr_ready``, ``vrd_valid``, every ``dep<p>_valid`` and every
``hl<p>_ready`` are gated by the core domain's synchronized reset, and
``apb_pready`` by the APB domain's, so each falls as soon as its reset is
asserted and no port takes a transfer while the logic behind it is in reset.

A core reset alone does the following.

* Every core register and every partition returns to reset, and the SRAMs
  are cleared afterwards. Arrivals taken but not yet answered get no verdict.
  Queued flows, departures in flight, tables, per-flow settings and all
  counters are lost.
* Returns owed for departures taken before the reset are not expected by the
  block any more.
* APB accesses complete with an error from the time the APB side sees the
  core closed until the clear has ended. An access in progress when the reset
  arrives completes with an error, unless its answer was already on its way,
  in which case it completes with that answer. Whether an interrupted write
  took effect is not defined.

An APB reset alone does the following.

* The APB half of the crossing returns to idle and an access in progress is
  abandoned without completing. The core half sees the request fall and
  drops the access. A forwarded access still runs to its end in the flow
  partition, so whether an interrupted write took effect is not defined.
* Traffic, a BIST run and every core register are unaffected.

The first transfers after a release are as follows. Edge 1 is the first edge
of ``clk`` at which ``rst_n`` is high, and edge A1 the first edge of
``apb_clk`` at which ``apb_rst_n`` is high. Every partition clears its SRAMs
in 128 cycles and lowers its ``clearing`` output at edge 132.

.. list-table::
   :header-rows: 1

   * - port
     - after a core reset
     - after an APB reset
   * - ``arr_valid``
     - first taken at edge 137
     - unaffected
   * - ``hl<p>_valid``
     - first taken at edge 137
     - unaffected
   * - ``dep<p>_valid``
     - no departure before the first arrival has been admitted
     - unaffected
   * - APB
     - an access is served when ``apb_psel`` and ``apb_penable`` are first
       sampled high at the third edge of ``apb_clk`` after edge 135 or later,
       and completes with an error when they are sampled earlier
     - ``apb_pready`` stays low up to edge A3, and an access in progress then
       or started later is served

In general ``hl<p>_ready`` rises at the fourth edge after the last partition
lowers its ``clearing`` output, so the first return is taken at the fifth.
After a reset ``arr_ready`` rises at the same edge. After a BIST run it rises
three edges later, because the flow partition's ``hold`` is released only
when the run ends, and the first arrival is taken at the eighth edge.

Scan test
---------

The block has 16 scan chains, each between one ``scan_in`` and one
``scan_out`` port. Every flop is an ASAP7 ``SDFH`` scan flop except the four
flops of the two reset synchronizers, which keep their asynchronous reset and
stay out of the chains. The chains, their lengths and clocks and the one
lockup latch are listed in :doc:`scan_chains`. The SRAMs themselves are
tested by the memory BIST, not by scan.

.. list-table:: Pins during a scan test
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``, ``apb_rst_n``
     - 1
     - 1, or a reset that the pattern applies
   * - ``clk``
     - one pulse for every bit, period at least 10 ns
     - one pulse, with ``apb_clk`` low
   * - ``apb_clk``
     - one pulse for every bit, with ``clk``
     - one pulse, with ``clk`` low

``test_mode`` stays high for the whole test. It passes ``rst_n`` and
``apb_rst_n`` straight to the registers, bypassing the synchronizers, and
puts every SRAM wrapper in its test state. Both resets must be held high
while the chains shift, because under ``test_mode`` they also gate
``arr_ready``, ``vrd_valid``, every ``dep<p>_valid`` and ``hl<p>_ready``, and
the shift mode's constraints hold them at 1.

In the test state the logic around every macro is tested by scan, and the
macro's own output is never captured.

.. list-table:: SRAM wrappers under ``test_mode``
   :header-rows: 1

   * - wrapper (macros)
     - macro input pins
     - macro read word
   * - ``tm_sram``, queue partitions (20)
     - driven straight by the wrapper's input registers, scan flops
     - the read data register takes the write data register
   * - ``tm_sram_lane``, schedule banks (8)
     - folded by parity into the wrapper's ``observe_q`` and its BIST fail
       bit, the mask pins each gated by a scan-loaded bit
     - replaced at the macro output, ahead of the readers' bank
       multiplexers, by the admit lane's write data register XOR the two
       observe bits
   * - ``tm_sram_group``, metering banks (8)
     - folded by parity into the macro's BIST fail bit
     - replaced at the macro output, ahead of both bank multiplexers, by the
       access write data register XOR the fail bit

A BIST fail bit of the flow partition therefore holds a parity after a scan
test, not a BIST result.

A shift is one rising edge of ``clk`` and one of ``apb_clk`` for every bit,
at a period of at least 10 ns, the shift mode's. Each ``scan_in`` is sampled
at that edge and may change from the edge up to 4 ns after it, and each
``scan_out`` is valid from 4 ns before the next edge until that edge. These
times count from the clock's mean arrival at the block's registers, as the
constraints do, which lies one insertion delay after the edge at the pin
(see :doc:`integration`). Chain 15
passes from its ``clk`` flops to its ``apb_clk`` flops through a latch that
is open while ``clk`` is low, so the rising edge of ``apb_clk`` may come up
to half a shift period before or after that of ``clk`` (with ``clk`` at a
50% duty cycle). The number of shifts for a pattern is the length of the
longest chain. Every scan flop passes its inverted output on, so flop i of a
chain, counted from 1 at ``scan_in``, holds the shifted bit inverted i times,
and a chain of odd length delivers its bits at ``scan_out`` inverted.

A capture lowers ``scan_en`` and pulses ``clk`` or ``apb_clk``, one at a time,
because the paths through the APB crossing are bounded by one core period
and not timed between the two clocks. The capture pulse comes at the shift
period. No mode of sign-off times the capture state (``test_mode`` high and
``scan_en`` low), so capture at speed is not covered. The layout flow times
those paths only at the functional period, with ``test_mode`` and ``scan_en``
free in the partitions and ``scan_en`` free at the top.
