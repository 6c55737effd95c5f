Verification
============

The block is verified at its pins by one SystemVerilog testbench,
``huila_tm_tb`` (``tb/huila_tm_tb.sv``). It instantiates ``huila_tm`` once as
``dut`` with the register-file models of ``sim/models/``, drives every port
from bench units and judges every output against reference models. Verilator
builds it with ``--binary --timing``. The same bench serves all three levels,
so the partitions are tested where they stand in the top.

Testbench structure
-------------------

The top module generates ``clk`` with the period given by ``+period_ns``
(1.176 ns by default) and ``apb_clk`` at 10 ns, started 0.37 ns late so that
its edges fall away from the core edges. ``test_mode`` and the scan inputs
are held at 0. The units are these:

* ``tb_arrival_source.sv`` drives ``arr_*`` from a queue of packets, each
  with its own idle gap, and hands every accepted word to the verdict model.
* ``tb_egress.sv``, one for each port, takes departures under a ready
  pattern (always, every second cycle, a set percentage, one cycle in eight,
  or stopped) and offers each head-length return, in departure order, after
  a set delay.
* ``tb_apb_master.sv`` makes APB accesses and records their core cycles.
* ``tb_packet_buffer.sv`` holds the packets of each flow with the flow's
  port and class, and gives the head length that a return carries.
* ``tb_settings.sv`` holds register addresses and a mirror of the tables,
  ``tb_common.sv`` the tasks shared by runs, and ``tb_run_*.sv`` one run each.

``fail`` prints ``BENCH FAIL at cycle N`` with its reason and ends the run at
the 20th failure, ``finish`` prints ``BENCH PASS`` when there was none, and
``figure`` prints ``FIGURE name value``. A watchdog fails the run after
100,000 core cycles (160,000 in registers and refill_wrap, 320,000 in
loop_rate, 400,000 in rates).

The verdict model (``tb_verdict_model.sv``) refills each arrival's buckets up
to the stamp of its cycle 4 (256 cycles a stamp) and charges
``(length + 3) / 4`` units for the color. For WRED it steps a copy of the
block's LFSR (seed 0xACE1) and judges the drop whenever the draw falls
outside the probabilities of the lowest and highest class average that it
allows. A packet of length 0 must drop. Class depths are kept as bounds,
because a departure leaves the count within 4 cycles of its pin and up to
eight packets a port may be looked up early. The stamp counter's phase,
measured by ``calibrate_stamp``, must follow from the reset release. The
heap model (``tb_heap_model.sv``) places entries by the heap's insert and
replace rules, and fill_drain builds its one-path case with it.

Nothing is judged until a reset has acted. From then on, every run checks
the following:

* each verdict answers an accepted arrival, names its flow and has the
  model's color and drop
* each departure names a flow with a packet, carries its head length, leaves
  on the flow's port and does not precede the return of the flow's previous
  departure (the first packet after a zero return may still join the old busy
  period and use the old port, until it departs or the bench drains)
* an offered departure stays offered, unchanged, until it is taken
* ``arr_ready`` and ``dep_valid`` stay low while a run requires it
* ``apb_pready``, ``apb_pslverr`` and read data are known when sampled
* the register-file models flag a read and a write of one address on one
  edge with ``$error``, from the first edge after the bench's core reset is
  released (``power_up`` sets ``fakeregfile_reset::released``)
* after every drain, no flow holds a packet or waits for a return

Choosing a run
--------------

``+test=NAME`` selects the run (workload when absent). ``+period_ns`` sets the
core clock period. ``+zero_length`` gives the latency run packets of length
0. ``+sram_stuck=TEXT`` makes every register-file model whose instance path
contains ``TEXT`` read bit 5 stuck at one, and ``+stuck_mask=HEX``,
``+stuck_bit=N`` or ``+stuck_all`` gives the fail bits that bist_stuck
expects. The rates run measures the cell that ``+rates_table=ports`` or
``+rates_table=queue`` and the following plusargs select (see `Rate
tables`_).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - plusarg
     - when absent
     - meaning
   * - ``+rates_e=E``
     - 1
     - egress return delay, the head length offered E cycles after the
       departure is taken
   * - ``+rates_gap=G``
     - 0
     - one arrival every G cycles after the release (ports table), 0 for
       none
   * - ``+rates_flows=N``
     - 16, or 40 in the queue table
     - backlogged flows of each port (ports table) or of port 0
   * - ``+rates_increment=KIND``
     - ``equal``
     - ``equal`` or ``random`` increments (queue table)

The bench sections of ``designs/huila_tm.json``, ``designs/tm_queue.json``
and ``designs/tm_flow.json`` name the same top, twelve plusargs entries and
40 s for all runs, and the rates run is not among those entries. They test ``dut``, ``dut.u_queue0`` (with all four
copies) and ``dut.u_flow`` in turn, and a partition's section lists the
rest of the RTL ahead of the bench. For each level, the sign-off tool runs
every entry with ``+period_ns=1.176`` appended, and a run passes when its
last line is ``BENCH PASS`` with no failure, ``$error`` or failed assertion.
The tool accepts twelve runs at most, so a new case is placed in the run
whose subject it shares.

Every stimulus is generated by the run modules, so no run reads a file and
the data lists are empty. ``tests/cases/`` holds the failing cases of the
layout checks and of the register-file models' collision check (see
`Register-file models`_), not bench inputs. Ready pattern 2 and the random arrivals of
fill_drain and of loop_rate's one-bank, spread and ``dropped_classes``
cases draw from ``$urandom`` (``spread_ports`` seeds it with 1 to 6 in
turn), and the rest follows fixed formulas.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 68 18

   * - run
     - what it drives and checks
     - FIGURE
   * - workload
     - Twenty-four flows a port, backlogged by 4,000 arrivals with every
       egress stopped, then one arrival a cycle with every port ready. Half
       the flows use class 5, whose average sits in the drop region. Four
       ports at one departure per two cycles drain a backlog, since
       arrivals come at one a cycle, so every port must keep at least ten
       flows with a packet waiting (``ceil((18 + E) / 2)`` at E = 1) in
       every cycle of the 1,000-cycle window. Class depths and averages lie
       within the model's bounds.
     - ``arrivals_per_kcycle``, ``departures_per_kcycle`` (lowest port)
   * - latency
     - Three 1,000-byte packets on 1,500 committed and 1,000 excess bytes
       are green, yellow and red. Trains at forwarding distances 1 to 7 keep
       ``arr_ready`` high and the latency fixed. Then packets of length 0,
       the WRED rotation, packets over 16 KB, and class averages. The
       rotation's streams alternate between classes 9 and 11, so together
       they meet every offset from their class's sample once, and a stream
       drops by its own class's average while the other class is empty.
       Last, for each port in turn, one packet of every class departs
       while a stopped port holds packets of all sixteen classes, and
       every class depth must read as it did before.
     - ``verdict_cycles``
   * - latency +zero_length
     - the latency run with packets of length 0 in every train
     - ``verdict_cycles``
   * - bist
     - BIST on an idle block, then in traffic with returns owed. Forwarded
       accesses fail during the run, no fail bit is set, the ports stay
       closed no longer than ``BIST_CYCLES`` (at most 12,000), and
       scheduling state is cleared while tables keep their values.
     - ``bist_cycles`` (idle block)
   * - bist_stuck
     - Every 128-word macro reads bit 5 stuck at one, and the fail bits
       equal ``ffffe739c``, which names each of them and no 64-word macro.
     -
   * - resets
     - The entry adds ``+verilator+rand+reset+2``, so every flop, memory and
       bench variable starts at a random value drawn from the seed that
       the sign-off tool passes ahead of the entry (``+verilator+seed+1``),
       and no assertion may fail after the power-up reset,
       which the run holds for 4 ``apb_clk`` and 8 ``clk`` edges before any
       traffic. Then a core reset in traffic with a read in progress, a second one while
       port 2's heap inserts every cycle, then APB resets that cut three
       accesses. No port takes a transfer before edge 137 after the release,
       APB is refused before the third ``apb_clk`` edge after edge 135, and
       every packet departs once. A third core reset is followed by a return
       owed from before it that names the first flow to depart again on
       port 0, offered ahead of that departure's own return, and one of the
       two is counted in ``STRAY`` and ``STRAY_RETURNS``.
     -
   * - registers
     - Reset values, read-back of writable fields, errors on writes to
       read-only registers and on 23 unmapped or unaligned addresses, stop
       and hold, counters, the settings window against the model, a
       settings write racing its flow's arrivals, eight settings writes
       while idle flows of bank 0 congest the bank (judged on their order
       against the flow's arrivals and on the weight in ``WORD_LOW``, since
       their timing there is free), 24 ``WORD_LOW`` reads racing a first
       admit, and stray returns on empty rings. Three strays in a row on
       each port, one cycle later in each of 40 trials against a ``STATUS``
       read, must show the flow partition's ``IDLE`` bit low in some read,
       because a return in the input register keeps the partition busy, and
       must all count in ``STRAY``. Last, ``stray_saturation`` offers 16,500
       strays at every edge on each of the four ports with no departure
       owed. ``STRAY_RETURNS`` must then read exactly 65,535, ``RETURNS``
       66,000 and ``STRAY`` its saturated value, because four ports count
       in most cycles and the counter meets its ceiling with several strays
       in one cycle.
     -
   * - order
     - Flows that come back after idling (on port 2, and twice on port 0
       while its V passes the wrap) take V + inc and depart behind exactly
       the queued entries with earlier tags. Also the tag window,
       mismatches, shaper deficits, a stale in-flight entry, saturated and
       long increments, weight shares, and a flow admitted one tag unit
       ahead of the sorter's head. Last, flow 7 on port 0 under a shaper
       profile with neither refill nor burst, so that each deficit is the
       packet's whole length. In ``deficit_sum``, with departures held,
       packets of 160, 480, 320 and 64 bytes must leave the deficit field of
       ``WORD_LOW`` at 0, 30, 50 and 54 units, because the first packet's
       deficit goes into its own tag and every later one adds ``d >> 4``
       to the deficit not yet charged. In ``deficit_charge`` four packets of
       160 bytes, released at E = 1, must move ``VTIME[0]`` by exactly
       1,280. At weight 15 an increment equals the bytes charged, so each
       packet adds its length and its deficit whichever close charges it.
       In ``clipped_deficit`` a new flow of port 1 at weight 0 on the same
       profile, with an egress that returns 16 cycles after each departure,
       gets packets of 64, 65,535 and 1,600 bytes. The second one fills the
       deficit field to its ceiling of 4,095 units before the first return
       reads it, and the third is admitted 3, 4, 5 or 9 edges after that
       return is taken, which is after the read. With the second return
       held, ``WORD_LOW`` must read the third packet's 100 units, and once
       the flow has drained ``VTIME[1]`` must have moved by the three
       increments, 8 + 8,190 + 200 = 8,398. The same offsets with packets of
       64, 160 and 320 bytes, which stay below the ceiling, must read 20
       units and move V by 68.
     -
   * - fill_drain
     - All 1,024 flows on one port in turn, tied tags, all ports at once, a
       deep backlog, owed enqueues, random traffic, a slow egress, heaps
       that take inserts deep in their SRAM levels during replaces, and the
       one-path heap case. Late admits leave in tag order, an egress taking
       one departure every two cycles gets 495 in 1,000 cycles, and V moves
       at most 94 a departure in owed runs. In ``deep_inserts`` every port
       drains 120 flows of three packets while 130 new flows arrive for it,
       so lone inserts follow the replaces into the SRAM levels. In
       ``held_inserts`` port 0 holds 150 flows of three packets, and 80
       times its egress runs for 20 to 26 cycles and stops, after which 16
       new flows of 1,500 bytes come 2 and 4 cycles apart. The queue takes
       them by replaces until the sorter is full and by inserts after it, so
       an insert held behind a sift-down of its own level-5 node can stand
       three cycles behind another sift-down when it may enter (twice in
       the run). In both cases every packet must depart once.
     - ``one_path_departures_per_kcycle``
   * - return_race
     - 45 trials a port land later packets of a flow before its look-up, in
       flight, in the close and after it. A BIST drain waits for held
       returns, and a return naming the wrong flow counts as stray. Then
       directed closes: a packet lands at each offset from -8 to +2 cycles
       of a return that closes after its read and from -9 to -3 of a zero
       return, which covers an admit whose read meets the close of its flow
       (offsets -2 and -6); a return with a dropped zero-length packet of
       its flow at -5 and a passed one at -2 must be followed by the flow's
       next departure as soon as with the dropped packet alone, so it
       closes at its first attempt (r + 6); the same pair is swept with the
       dropped packet at each offset from -8 to 0 and the passed one 1 to 4
       edges behind it or left out (45 returns), and every next departure
       must come at most three cycles later than after a return that meets
       no arrival; zero returns of flows 3 and 10 (one bank, ports
       0 and 1) are taken 1 cycle apart and together, and both flows must
       be idle, out of the rings and depart again; and in 40 trials a
       settings write that repeats a weight lands next to a passed packet
       whose flow closes in the cycle before its read, and the word must
       keep that packet's deficit unless a close read it. On port 1 nine
       flows fill the ring with their returns held, so the look-ups of flows
       910 and 911 wait in the slots, and a second packet of the shaped flow
       911 lands at each of 15 offsets from the release. In one trial its
       admit stands in A2 when 910 leaves its slot (taken 15 cycles ahead of
       910's departure), and 911 must depart twice with its own lengths in
       every trial. No mismatch, and every class depth returns to 0. Then a
       BIST run starts while port 3 owes a return that it then offers
       naming another flow, and must end within 12,000 cycles with the
       return counted in ``STRAY``. Last, in
       ``owed_send_meets_admit`` from a reset, the sweeper sends owed words
       while an admit of the same flow is in flight. Every flow uses a
       shaper profile with neither refill nor burst, so every admit of a
       queued word writes its deficit. While port 2 drains 150 flows of one
       packet, 76 new flows (400 + 8i, 2,000 bytes) arrive at one a cycle.
       Their tags are later than the heap's root, so the queue takes them by
       replaces, one in two cycles, and about half of them become owed. The
       scan of owed words reaches them after the backlog has gone and sends
       them in flow order, four cycles a word, on the idle port, where a
       departure follows its send by the same time as it follows an admit's
       enqueue in A3. The bench measures K, from the arrival taken to the
       departure, on a new flow, predicts each send from the one before,
       and places an 80-byte packet of the next owed flow so that its admit
       stands in A1, A2, A0 or A3 at the send, or arrives a cycle after it.
       The stage at the send is then (departure - arrival) - (K - 3). Each
       flow must depart once for each packet, no send may come while the
       admit in A0 names its flow, V of port 2 must move by exactly the
       increments of these departures (250 for a first packet and 10 for a
       second, whose deficit is charged at the return), and at least one
       send must meet an admit of its flow in A1 to A3.
     -
   * - loop_rate
     - Ten cases of 1 to 16 flows on 1, 2 or 4 ports at E = 1, 6 and 12,
       then four flows in one bank. Each port's rate lies within 10% of
       ``min(0.5, n / (18 + E), 9 / (12 + E))``, the departure loop's and
       the port's own in-flight ring's limit, whatever the other ports do.
       Then the admit valve, each case from a reset. In
       ``one_flow_stream`` flow 17 (port 1, class 0, 8 bytes) is offered
       at every edge for 2,000 cycles while it departs at E = 1, and every
       arrival from the first one taken must be taken at the edge that
       offers it. In ``one_bank`` 24 flows of port 0 that all map to bank 3
       (flow i has ``flow[8:6] = i >> 3``, ``flow[5:3] = i mod 8`` and
       ``flow[2:0] = 3 ^ (i mod 8) ^ (i >> 3)``) get 40 packets each with
       departures held. After the release at E = 1, arrivals of 64 to 256
       bytes come to random flows of the 24, and over 2,000 cycles after the
       first 300 the port must depart at least the share that the Bank load
       rules of :doc:`flow_sched` state, a third of a packet a cycle with an
       arrival at every edge and 0.375 with one arrival in four cycles.
       Every one of the 24 flows must still be backlogged at the end.
       Last, in ``shaped_spacing``, flows 40 and 41 of port 2 (weight 15)
       use a shaper profile with neither refill nor burst, so every passed
       packet carries its whole length as a deficit. Packets of 64 to 256
       bytes come to the two flows in turn, each flow's every 3, 4 or 5
       cycles, and zero-length arrivals of flow 1000, which drop and admit
       nothing, fill the other edges, so an arrival is offered at every edge.
       The egress takes every departure at E = 1. Each spacing starts from a
       reset, and over 2,000 cycles after the first 300 every offered
       arrival must be taken at its edge, no packet of the two flows may
       drop, and each flow must depart.
       Five more cases follow, each from a reset. ``one_bank`` runs again at
       one arrival in two and in three cycles, where the floor is a third.
       In ``shaped_turns`` flows 3, 10, 17, 24, 39, 46, 53 and 60 of port 0
       get 128 packets of 64 bytes each with departures held, enough to
       stay backlogged at one departure a loop through the window, and flows
       66, 75, 80 and 89 (weight 15) use a shaper profile with neither refill
       nor burst. All twelve lie in bank 3. After the release at E = 1 the
       four shaped flows are offered a 64-byte arrival in turn at every
       edge, and over 2,000 cycles after the first 300 the port must depart
       at least a third of a packet a cycle. In ``shaped_gaps`` flow 21 of
       port 1 (weight 15, the same profile) gets 64-byte arrivals 5 and 6
       edges apart in turn at E = 1, then 6 and 5 at E = 2, and over the same
       window it must stay backlogged and depart at least 90% of
       ``2000 / (18 + E)`` times. In ``new_flows`` an arrival for port 0 is
       offered at every edge to flows 0, 1, 2 and so on at E = 1, and at
       least 95% of the 3,000 edges from the first one taken must take one.
       The refresh hands a flow over to the arrival path at most once in a
       visit of 28 cycles (see :doc:`flow`), which leaves 0.964. In
       ``large_deficit_stream`` flow 17 (weight 15, the same profile) is
       offered 120 arrivals of 2,048 bytes at every edge, each passed with
       its whole length as a deficit, and all must be taken within 124
       cycles of the first, four slots for hand-overs of the refresh.
       Four cases of the valve on arrivals that spread over the banks, and
       on a backlogged flow whose arrivals are dropped, close the run, each
       from a reset with E = 1 on every port. No two successive arrivals of
       these cases share a metering bank (``flow[2:0]``), so the refresh
       never waits four cycles for a port and hands no flow over (see
       :doc:`flow`), and every edge of a window must take its arrival, as
       the specification's Rates section requires. In ``spread_ports``
       flows 16p + i of port p (class p) get 64 rounds of one packet each,
       of 64 to 512 bytes, with departures held. After the release an
       arrival to a random port p and flow 16p + random(16) is offered at
       every edge, and all 4,000 edges after the first 200 must take one,
       on each of the seeds 1 to 6. In ``spread_flows`` 64-byte arrivals
       with random classes come to random flows of 0 to 511 on port
       flow mod 4, and all 3,000 edges after the first 20 must take one. In
       the next 3,000 cycles 23 ``FLOW_SETTINGS`` reads are made, and at
       most 23 edges may refuse, because each access inserted into the
       arrival pipeline costs exactly one slot under full load (see
       :doc:`flow`, Accepting arrivals). Random flows of the first 64, 128,
       192 and 256, with 64 to 256 bytes, follow for 1,000 cycles each. In
       ``dropped_stream`` flow 17 of port 1 (weight 15) gets 60 green
       packets of 64 bytes with departures held, on policer profile 1 with
       no refill, a committed burst of 960 units and no excess burst. After
       the release the flow is offered a 64-byte arrival at every edge, each
       red and dropped. Over 800 cycles after the first 20 every edge must
       take its arrival, and the flow, still backlogged, must depart at
       least 90% of ``800 / (18 + E)`` times, 38. The case runs again with
       the default policer and WRED of class 0 at a floor of 0 and slope 15,
       which drops every arrival while the class average is above 0. In
       ``dropped_classes`` port 0 is stopped with 64 packets of every class
       (flow 600 + c in class c), and WRED of every class at a floor of 1
       and slope 6 drops 5/8 to 3/4 of the arrivals at those averages.
       Flow 17 is then offered an arrival at every edge with a random class,
       and all 1,000 edges after the first 20 must take one.
     - ``stream_arrivals_per_kcycle``, ``bank_departures_per_kcycle``,
       ``bank_quarter_departures_per_kcycle``,
       ``bank_half_departures_per_kcycle``,
       ``bank_third_departures_per_kcycle`` and
       ``turns_departures_per_kcycle`` (port 0's departures),
       ``shaped3_arrivals_per_kcycle`` to ``shaped5_arrivals_per_kcycle``,
       ``gaps_e1_departures_per_kcycle`` and
       ``gaps_e2_departures_per_kcycle`` (flow 21),
       ``new_arrivals_per_kcycle``, ``large_stream_cycles``,
       ``spread_seed1_arrivals_per_kcycle`` to
       ``spread_seed6_arrivals_per_kcycle``,
       ``spread512_arrivals_per_kcycle``,
       ``spread512_reads_arrivals_per_kcycle``,
       ``spread64_arrivals_per_kcycle`` to
       ``spread256_arrivals_per_kcycle``,
       ``dropped_red_arrivals_per_kcycle``,
       ``dropped_wred_arrivals_per_kcycle``, their
       ``_departures_per_kcycle`` (flow 17) and
       ``dropped_classes_arrivals_per_kcycle``
   * - refill_wrap
     - Flows idle for 257 stamps, past the wrap of the refill time, read full
       and color as the model says, and 32 flows read ``FLOW_POLICER`` as
       the model refills them.
     -
   * - rates
     - One cell of a rate table (see `Rate tables`_). Every flow stays
       backlogged through the window, no packet drops, the words read after
       the build hold the tag V + inc, and each port's departures lie
       between the floor and the specification's bound.
     - ``port_departures_per_kcycle`` (mean of four ports) or
       ``queue_departures_per_kcycle``

Rate tables
-----------

The rates run measures one cell of the departure-rate tables in the Rates
and back-pressure section of :doc:`flow_sched` and the Rates section of
:doc:`queue`. Its workload is fixed by the run, and the plusargs select only
the cell.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - ports table
     - queue table
   * - flows
     - 16 a port, flows 16p to 16p + 15 on port p
     - N flows, 0 to N - 1, on port 0
   * - packets
     - 64 bytes at weight 199, an increment of 800, class ``flow mod 16``
     - as the ports table for equal increments. Random increments lie
       between 50 and 5,000 (a fixed hash of the flow number), each from the
       shortest length that some weight turns into it exactly.
   * - backlog
     - built with ``HOLD_DEPARTURES`` set, each flow's packets spread evenly
       over the build, then released
     - as the ports table
   * - starting tags
     - every flow admitted from idle at V = 0, so its tag is V + inc
     - as the ports table
   * - arrivals after the release
     - one every G cycles, the same packets round the same 64 flows
     - none
   * - egress
     - always ready, return E cycles after the departure
     - as the ports table, E = 1 unless ``+rates_e`` is given
   * - warm-up and window
     - 500 and 1,000 cycles
     - 2,000 and 6,000 cycles

Each flow holds its share of 2/3 departures a cycle over warm-up, window and
100 cycles, with a margin of 25% and four packets. The share is SCFQ's, in
proportion to ``1 / inc`` and capped at one departure per 18 + E cycles. The
run reads the schedule words of up to 64 flows, spread over all of them,
after the build. Each must hold the flow's weight and head length, no
deficit and no owed enqueue, and the tag V + inc. The packets are short
enough that no flow exceeds the shaper's 16 bytes a cycle at its reset
values. The following limits of a port's departures in a window of W cycles
apply.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - limit
     - departures in W cycles
   * - look-up credits, four of them, each spent again at least six cycles
       after its dequeue
     - at most ``4 * ceil(W / 6) + 12``
   * - in-flight ring, nine entries, one departure per 12 + E cycles each
     - at most ``9 * ceil(W / (12 + E))``
   * - departure loop, one departure per 18 + E cycles for each of n flows
     - at most ``n * ceil(W / (18 + E))``
   * - heap, one replace or delete per two cycles, with equal increments
       and 38 flows or more
     - at most ``ceil(W / 2) + 28``
   * - floor, without arrivals
     - at least 90% of ``W * min(0.5, n / (18 + E), 9 / (12 + E))``
   * - floor, with arrivals
     - at least 70% of the same, and four ports together depart more often
       than arrivals are taken

The 12 counts the departure FIFO's eight slots and the four look-ups owed
at the start of the window, and the heap's 28 adds the sorter's 16 entries.
With equal increments a returning flow is never earlier than the heap root.
At most 21 flows are out of the queue (four look-up credits, nine ring
entries and eight enqueue credits), so with 38 flows or more the heap never
empties and every sorter entry after the start comes from a replace or a
delete. With 16 flows a port all entries fit in the sorter, so the heap's
0.5 is no limit of the ports table. The floor without arrivals is the
tolerance of loop_rate. Arrivals take bank slots from look-ups and returns,
and the floor of 70% still leaves each port above the 0.25 a cycle that
arrivals at one a cycle bring it.

``make rates`` builds the bench once in ``build/rates/obj`` and runs
``scripts/rate_tables.sh``, which runs the 22 cells four at a time
(``RATE_JOBS`` sets the number) and prints both tables as list-tables, each
after its workload sentence, and a table of the random increments. The
output replaces the two documents' tables. A cell whose run fails is marked
``(fails)``, the script lists it with its first failure and exits with
status 1. Verilator builds the bench with the C++ unoptimised in about a
minute, against about twelve minutes with its default optimisation on a
loaded machine. The 22 cells then take about a minute, of which the
1,000-flow cell takes 30 s, mostly for its 1,000 ``FLOW_SETTINGS`` writes.

Each check of the run was seen to fail on a copy of the bench with a bad
input, which is not kept: departures counted twice (the credit limit at
E = 1 and the heap's limit with 70 flows), an egress ready one cycle in
eight (the floor in all 22 cells, which the script marked as failing),
backlogs halved (flow 48 runs dry in the window) and weights one below the
run's (the starting words, with tag 796 for 800).

Figures
-------

The figures come from ``signoff run signoff/huila_tm.toml --only
lock,design,bench`` at commit ``1015318``, with the schedule side's redesign,
in which every run passes. The workload counts departures over a window in
which every port drains a backlog (226 on the earlier schedule side). The
sign-off tool reports each figure with ``bench_`` ahead of its name, and the
twelve runs take about 7 s of simulation.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - figure
     - value
     - specification
   * - ``arrivals_per_kcycle``
     - 1,000
     - 1,000, met
   * - ``departures_per_kcycle``
     - 389
     - 500 on every port, open (F1, V4)
   * - ``verdict_cycles``
     - 9
     - at most 10, met
   * - ``bist_cycles``
     - 5,302
     - at most 12,000, met
   * - ``one_path_departures_per_kcycle``
     - 253
     - 500, open (S2)

Both open figures stand in ``signoff/pending``, and :doc:`design_review`
gives their causes.

``loop_rate`` and ``return_race`` were written against the changed
specification before its RTL came in, and failed on the earlier schedule
side: four busy ports departed 0.23 a cycle each at E = 1 against 0.5, and a
BIST drain never ended after a return that named the wrong flow (V9). Both
pass on the changed RTL.

Failing checks
--------------

No run fails on the RTL at ``a6ca2fa``. ``signoff run signoff/huila_tm.toml
-j 2 --only lock,design,bench`` passes all 16 bench items, and the bench
takes 122 s with its build. The cases of the valve on spread and on dropped
arrivals pass with these figures.

The return_race and fill_drain cases for W7 and the heap's interlock were
first run on the RTL of ``acb40ae``, before the valve's mends, where they
passed at all three levels (``signoff run -j 2 --only lock,design,bench``).
There the bench took 113 s with its build and 18.7 s of simulation, of
which fill_drain took 2.4 s and 74,000 of its 100,000 watchdog cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - measured at ``a6ca2fa``
     - bound
   * - ``spread_ports``, seeds 1 to 6
     - 4,000 arrivals in 4,000 cycles on every seed
     - 4,000
   * - ``spread_flows``, flows 0 to 511
     - 3,000 in 3,000 cycles
     - 3,000
   * - ``spread_flows``, with 23 ``FLOW_SETTINGS`` reads
     - 2,977 in 3,000 cycles (23 refused)
     - 2,977 (23 refused)
   * - ``spread_flows``, the first 64, 128, 192 and 256 flows
     - 1,000 in 1,000 cycles each
     - 1,000
   * - ``dropped_stream``, red
     - 800 in 800 cycles, flow 17 departs 42 times
     - 800, at least 38 departures
   * - ``dropped_stream``, WRED
     - 800 in 800 cycles, flow 17 departs 42 times
     - 800, at least 38 departures
   * - ``dropped_classes``
     - 1,000 in 1,000 cycles, 762 of 1,021 arrivals dropped, 51
       departures
     - 1,000

The ``one_bank`` cases draw their arrivals from ``$urandom``, so
a plain ``verilator --binary --timing`` build of the same bench (``make
rates-bench``) draws others and gives slightly different counts (at
``a6ca2fa`` 737, 736, 749 and 759 departures at one arrival in one to four
cycles, and every other figure of the valve's cases the same).

The earlier cases of loop_rate pass with these figures at ``a6ca2fa``:
``one_bank`` departs 0.368, 0.365 and 0.373 a cycle (736, 729 and 745 in
2,000 cycles) at one arrival in one, two and three cycles against a third,
and 0.379 (757 in 2,000 cycles, 500 arrivals) at one arrival in four cycles
against 0.375, ``shaped_turns`` 0.359 against a third,
``shaped_gaps`` 101 and 91 departures of flow 21 in 2,000 cycles at E = 1
and 2 against 95 and 90, ``new_flows`` takes 3,000 arrivals in 3,000
cycles, ``large_deficit_stream`` 120 arrivals in 120 cycles and
``one_flow_stream`` and ``shaped_spacing`` every arrival. The order run
passes with ``clipped_deficit``, and the resets run passes from its random
start. Each of these cases failed on the RTL before its repair, as the
commit messages that added them and the repairs record. The netlist
simulations were not run on this RTL, and its coverage and the top's
mutants are given in `Coverage`_ and `Mutants`_.

The design review's W7 has its bench case, ``owed_send_meets_admit`` in
return_race, which passes on the RTL of ``acb40ae`` in the sign-off run
above, with the same figures in a ``make rates-bench`` build. K is 23
cycles, the scan sends 31 of the 76 new flows after the backlog has gone, and
30 of them get a later packet. Of those sends, 8 meet the admit of their
flow in A1 and 8 in A2, so the collision occurs 16 times, and V of port 2
moves by 8,050, the sum of the increments. The stages measured are 1, 2, 4,
1, 2, 4, -1 and 4 in turn. A send planned for A0 waits for the admit and
reads the word again, and a send planned for A3 would read the word in the
admit's A0 and gives way to its read, so both are sent four cycles after
the admit's read (stage 4). No send meets an admit in A3 for that reason,
and a send in the A3 of an admit that writes its bank waits as well. A
scratch copy of the RTL that printed every send with the stages of its
flow's admits gave the same 16 sends in A1 and A2 and the same stages, so
the stage that the bench derives from the departure is the true one. As a
control, a trial copy of the RTL whose send also writes the state group,
with the flow queued and the deficit at 0, fails the case. V then moves
7,995 against 8,050, because each of the 11 sends that follow an admit's
decision (stage 4) clears that admit's 5 units. The trial copies were made
for the checks only.

Coverage
--------

The sign-off tool's coverage check requires all runs together to reach 90%
of the RTL's lines and of its branches, counting a module's instances once,
and lists the misses in ``coverage/uncovered.txt``. No exclusion is
configured. At ``9ad9979``, before the checks added since to six of the
runs, the command above gave 98.5% of the lines and 97.5% of the branches.
With those checks, ``signoff run signoff/huila_tm.toml -j 2 --only
lock,design,bench,coverage`` gave 98.9% (2,092 of 2,116 lines) and 98.0%
(888 of 906 branches). On the changed schedule side, with the checks for the
flow partition's mutants, the same command gives 98.9% (2,222 of 2,246
lines) and 97.6% (897 of 919 branches), and ``signoff/tm_flow.toml`` 98.7%
(1,446 of 1,465 lines) and 97.0% (546 of 563 branches). Among the misses are
the ``test_mode`` selects, the clamp of exponent 7 and saturating counters
that no run fills.

At ``0c83d5b``, with every schedule-side repair and its bench cases, the
command gives 99.3% of the lines (2,478 of 2,495) and 98.5% of the branches
(971 of 986) at the top, 99.3% and 98.3% for ``signoff/tm_flow.toml`` and
99.1% and 99.1% for ``signoff/tm_queue.toml``.

At ``a6ca2fa`` the top gives 99.3% of the lines (2,522 of 2,539) and 98.4%
of the branches (981 of 997). A new miss is the branch of
``tm_flow_sched.sv`` in which a return's wait count stays at 3: a return now
waits for more than three cycles in a row only for its own flow's writes,
which only a stream with 256 units or more on every packet makes, and no
run sends one. ``tm_flow.toml`` and ``tm_queue.toml`` were not measured.

At ``fba5229`` the top gives 99.3% of the lines (2,557 of 2,574) and 98.4%
of the branches (989 of 1,005), with the same branch of the wait count
among the misses. The partitions' figures at this commit are those of their
sign-off runs.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 more in control
logic, each one bit of an operator, condition, constant or register inverted
or stuck, or a lost reset. A mutant is caught when a run fails or hangs, and
the bars are 26 of 30 and 14 of 20. ``signoff run signoff/LEVEL.toml -j N
--only mutants --out DIR`` at commit ``076e492`` gives the
following counts. Survivors carry their number in ``mutants/mutants.csv``.

The changed schedule side gives the flow partition a new draw. Before the
checks below, ``signoff run signoff/tm_flow.toml -j 2 --only
lock,design,bench,coverage,mutants`` caught 25 of 30, a failure against 26,
and 16 of 20. Four survivors of the first draw changed pins that no run
judged, and each now has a check that fails on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - check that catches it
   * - flow 0, ``tm_flow_meter.sv:459``, bit 1 of the class that selects
       the WRED average stuck at 0
     - latency. Class 11's streams in the rotation phases must drop by
       class 11's average, and the mutant reads the empty class 9.
   * - flow 5, ``tm_flow_meter_wred.sv:36``, bit 2 of decrement lane 2's
       class stuck at 0 in class 9's compare
     - latency, ``class_lanes``. A class 13 look-up on port 2 also lowers
       class 9, which the stopped port holds at a known depth.
   * - flow 29, ``tm_flow_sched_port.sv:382``, port 0's ``input_valid_q``
       left out of ``busy``
     - registers, ``stray_idle``. Strays on port 0 no longer lower
       ``IDLE`` bit 12, which 3 of the 40 reads show low on every port.
   * - top 30, ``tm_flow_sched_admit.sv:119``, bit 2 of the flow in A1
       inverted in the compare that selects the close's deficit
     - order, ``clipped_trial`` with a fourth packet, on every port. The
       fourth stands in A1 at the first close, and on port 2 its write
       drops the third one's 20 units, so the field reads 30, not 50.

Each check was first run against a copy of the RTL with the one-line
change made by hand (flow 29 changed in all four ports) and failed there,
and passed on the unchanged RTL. The same command then catches 28 of 30
(93.3%) and 16 of 20 (80%), and passes. The survivors of the first draw are
flow 3 and 26, those of the control draw flow 95, 104, 106 and 108.
At the top, ``signoff run signoff/huila_tm.toml -j 3 --only
lock,design,bench,mutants`` draws anew on the changed RTL and catches 28 of
30 and 15 of 20, so it passes. Its survivors (top 15, 25, 94, 98, 100, 104
and 106) are not yet argued, and the top rows below belong to the earlier
draw.

At ``0c83d5b`` the draws catch 27 of 30 and 16 of 20 at the top, 27 of 30
and 19 of 20 for ``tm_flow`` and 28 of 30 and 20 of 20 for ``tm_queue``, so
every level passes. The top's survivors of this draw are top 14
(``tm_queue_order.sv:14``), 25 and 106 (``tm_queue_heap_check.sv:28``), 30
(``tm_flow_sched_admit.sv:119``, a bit of the flow in A1 inverted in the
compare of the close's deficit), 99 (``tm_flow_sched.sv:932``), 101
(``tm_sram.sv:156``) and 108 (``tm_queue_heap.sv:264``). Top 30 is caught
by the order run (row above). Top 14, 101 and 108 make the same changes as
top 16, 100 and 107 of the earlier draw, and the arguments given for those
below apply to them. With the order run's check, the top's
draw at ``4ac9914`` catches 28 of 30 and 16 of 20.

Top 25 and 106 drop the interlock term that keeps an insert from entering
the SRAM levels three cycles behind a sift-down, 25 in ``u_queue0``'s check
of an operation held in P6 and 106 in ``u_queue1``'s check of one moving
into P6 on the left. The insert then writes its child in the same level
and cycle as the sift-down writes its hole, the hole's write wins, and an
entry is lost. fill_drain now catches both. ``deep_inserts`` brings lone
inserts behind replaces into the SRAM levels of every queue, and
``held_inserts`` brings port 0 an insert that is held behind a sift-down
of its own level-5 node while another sift-down stands three cycles ahead
(twice in the run, counted in a scratch copy of the RTL). Each mutant's
change was made to its own instance alone in a scratch copy of the RTL,
with the RTL's assertions removed, as in the mutated netlist. With 106,
fill_drain fails in ``deep_inserts`` (``flow 125 departs again before its
head-length return``, and four packets never depart), with 25 it fails in
``held_inserts`` (``port 0 departs flow 0 (length 0), which has no
packet``, and two flows are stranded), and the unchanged copy passes. The
tool's own check does not run on this bench, since loop_rate fails with no
mutant on. On a copy of the project whose bench leaves out the loop_rate
entry, ``signoff run signoff/huila_tm.toml -j 3 --only design,mutants``
catches both in fill_drain, 25 at cycle 49,783 and 106 at cycle 49,759,
each with a departure of flow 1023 of length 0 that has no packet (the
tool's random start and seed move the failure into ``deep_inserts``). That
copy catches 28 of 30 and 17 of 20, with survivors 4, 14, 99, 101 and 108.
Top 4 (``tm_flow_meter.sv:336``) is caught by loop_rate alone, as in the
draw before the valve's cases.

Top 99 (``tm_flow_sched.sv:932``, ``!restart`` stuck at 1 in
``bank_ren``) lets a read requested in a restart cycle reach a schedule
macro. It is taken as equivalent at the pins, without a proof. In a core
reset the macro's read register in ``tm_sram_lane`` is reset by ``rst_n``
itself, so only the BIST's one-cycle flush is left, and no reader asks
there. The flush comes after the drain, the march and 24 collect cycles.
Arrivals are closed and forwarded accesses refused from the start of the
run, the queues hold their look-ups, and returns are closed from the end of
the drain. A drain that ends waits for the partition's idle, which covers
the admit lane, every port's look-ups and returns, the return pipeline,
the sweeper and the register window, and nothing can start a read after
it. A drain cut short at 4,096 cycles leaves departures whose returns never
come. A read still owed then is granted within a cycle on the idle banks,
long before the flush, and the sweeper, the only reader that asks again
and again, stops once no word is owed. An owed word is sent once its port
has two credits, and the queues give credits back under a hold, because a
hold stops only their look-ups. Even a read in the flush cycle would change
no pin, because the flush clears every reader, so the word read is never
used, and the clear then writes every word.

At ``fba5229`` (the RTL of ``37c2f6f``), ``signoff run
signoff/huila_tm.toml -j 3 --only lock,design,bench,coverage,mutants``
passes, and the top's draw catches 29 of 30 and 17 of 20 (997 s for the
mutants). The tool proves top 27 (``tm_flow_cfg.sv:127``) and top 93
(``tm_top_bist.sv:105``) equivalent. The survivors are top 14
(``tm_queue_order.sv:14``), 100 (``tm_flow_sched.sv:974``, ``!restart``
stuck at 1 in ``bank_ren``), 102 (``tm_sram.sv:156``) and 110
(``tm_queue_heap.sv:264``). They make the same changes as top 14, 99, 101
and 108 of the draw at ``0c83d5b``, and the arguments above and below apply
to them unchanged. Top 25 and 106 of that draw are caught by fill_drain.
The queue partition's sign-off at ``374d905`` catches 28 of 30 and 20 of
20, with survivors queue 13 and 24, proved equivalent below. The flow
partition's sign-off at ``07659a1`` (the RTL of ``37c2f6f``) catches 26 of
30 and 17 of 20, so its check passes, with survivors flow 1
(``tm_flow_sched.sv:1392``, a bit of port 3's return bank inverted in the
valve's compare), 5 (``tm_flow_meter_refresh.sv:178``, a bit of the
saturation value), 17 (``tm_flow_sched.sv:1234``, a write-data bit into an
enqueue tag), 22 (``tm_flow_sched_port.sv:477``, ``match_equal_q`` stuck at
1) and control 97 (``tm_flow_sched_port.sv:152``, the look-up hold's
compare after a pop inverted), 98 (``tm_flow_sched_admit.sv:376``) and 102
(``tm_flow_sched.sv:1421``). Flow 5 makes the change of flow 4 at
``076e492``, proved equivalent below. The others are not examined yet, and
they need bench cases. For control 97, return_race's
``lookup_meets_admit`` case fails on a copy of the RTL with that compare
inverted and the RTL's assertion on the look-up hold removed, on the
register-file model's check (``read and write of address 113 on one
edge``), and passes on the unchanged RTL. loop_rate fails on that copy too,
although the sign-off draw found no run failing on control 97, so its
mutated netlist differs from the copy in a way not examined. The draw has
not been run again with the new case.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - level
     - all
     - control
     - survivors
   * - ``tm_queue``
     - 28 of 30
     - 20 of 20
     - 13, 24
   * - ``tm_flow``
     - 29 of 30
     - 18 of 20
     - 4, 103, 108
   * - ``huila_tm``
     - 28 of 30
     - 18 of 20
     - 0, 16, 100, 107

The draw follows the RTL, so the schedule side's redesign drew new mutants
in the flow partition and at the top, and the survivors above belong to the
earlier RTL. On the changed RTL (commit ``1015318``) the top's check passes,
with survivors 15 and 25 of its first draw (a constant bit of the queue
partition's tag compare and a term of the heap's insert interlock) and 94,
98, 100, 104 and 106 of its control draw. The flow partition's check fails
there, 25 of 30 in the first draw against 26, with survivors 0, 3, 5, 26 and
29 (the WRED average's class select, the refresh product's saturation value,
a class-decrement lane's class, a port ring's restart value and its busy
term). Those need tests of their own, and the row in ``signoff/pending``
stands until they are in.

Flow 94 and 109 were survivors until the register-file models armed their
collision check from the reset (see `Register-file models`_). With a read
register stuck at one, the first SRAM clear after the reset writes the
address under read, and every run fails on the model's message.

The tool proved none of the survivors equivalent. Where a survivor cannot
change an output, ``tests/equiv/run.sh CASE`` proves it with a miter of the
module against a copy under ``/tmp/huila_equiv`` with the mutation applied
(``tests/equiv/CASE.patch``). Yosys reads both copies with ``read_slang``,
flattens them and cuts every macro out at its pins. The two copies share all
inputs, including the macros' read data, and every output must agree in
every cycle. A macro's write address, data and mask need agree only while
its write enable is high, and its read address only while its read enable
is high, since the macro ignores them otherwise. Both copies start from all
zeros, registers and memories alike, and ``abc pdr`` in SymbiYosys proves the
miter for every input sequence. Where a survivor is equivalent only given
its surroundings, a second kind of case proves that property of the
unmutated RTL with a checker bound into the module (``forward_check.sv``,
``clear_check.sv``), the RTL's own assertions removed. A case whose name ends
in ``_control`` applies a change or claims a property that must fail, and it
fails, which shows that the check sees a difference at the outputs or at the
macro pins. The results below come from ``tests/equiv/run.sh`` with each case
named, on the RTL of commit ``076e492``, and the times from a machine shared
with other runs. The ``top0`` case stands in the script although it gave no
result.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - result
   * - queue 13, ``tm_queue_heap_sram.sv:175``, ``grow[3]`` stuck at 1 as
       the condition of the write address
     - Equivalent. ``queue13`` proves ``tm_queue_heap_sram`` equal to its
       mutated copy: the level-10 write address changes only while that
       level's write enable is low (PASS, 399 s). Its control, which also
       raises the write enable, fails.
   * - queue 24, ``tm_queue_lookup.sv:117``, ``!clearing`` stuck at 1 in
       ``dequeue_ok``
     - Equivalent, through an invariant. ``dequeue_ok`` feeds only
       ``pop = dequeue_ok && !sorter_empty`` in ``tm_queue_control``, so the
       mutant can change ``pop`` only while ``clearing`` is high and the
       sorter holds an entry. ``queue24_clear`` proves on ``tm_queue``, with
       the macros cut out, that the sorter is empty whenever ``clearing`` is
       high (PASS, 36 s). Its control, which claims the sorter empty outside
       the clear, fails. A direct miter of ``tm_queue`` did not finish in
       2,400 s.
   * - flow 4, ``tm_flow_meter_refresh.sv:178``, saturation value 0x10020
       instead of 0x10000
     - Equivalent. ``flow4`` proves ``tm_flow_meter_refresh`` equal to its
       mutated copy (PASS, 639 s). A saturated product fills every bucket
       to its burst with either value.
   * - flow 94 and 109, ``tm_sram_lane.sv:60``, ``ren_q`` of schedule banks
       0 and 7 stuck at 1
     - Caught in every run by the register-file model of the bank, at the
       first SRAM clear after the reset (``read and write of address 0 on
       one edge``).
   * - flow 103, ``tm_flow_cfg.sv:84``, ``local_q`` stuck at 1 in
       ``policer_hit``
     - Equivalent within the block. ``flow103`` proves ``tm_flow_cfg`` equal
       to its mutated copy under the assumption that ``cfg_valid`` comes
       only with an aligned address below 0x1000 (PASS, 19 s), and fails
       without it (``flow103_control``). ``flow103_top`` proves that
       ``tm_top_regs`` raises ``cfg_valid`` only with such an address
       (PASS, under 1 s), and its control fails.
   * - flow 108, ``tm_flow_meter.sv:195``, ``!window_write`` stuck at 1 in
       ``window_ready``
     - Survivor, allowed by the specification. The mutant lets a
       ``FLOW_SETTINGS`` write enter the arrival pipeline while a congested
       bank holds admits back, so the write completes earlier (by about one
       ``apb_clk`` period in the trials tried) and ``vrd_flow`` moves while
       ``vrd_valid`` is low. The register window's section of
       :doc:`interface` leaves the write's timing there free. The registers
       run judges what it does bind in a congested bank, the order against
       the flow's arrivals and the weight, and the mutant meets both.
   * - top 0, ``tm_flow_sched.sv:538``, ``moved_valid_q`` stuck at 1
     - Not proved. A miter of ``tm_flow_sched`` that compares every output
       fails in 12 cycles on ``enq_tag`` while ``enq_valid`` is low: with
       ``moved_valid`` held high, entries that are not in use are marked
       stale, and a close path then forms another tag on a port that does
       not enqueue. A queue partition takes ``enq_tag`` only with its
       valid, so ``top0`` compares each port's tag only then, and that
       proof gave no result within an hour and was stopped. Otherwise the
       extra checks repeat the stale check against an unchanged V on
       entries that were checked after their own look-up moved V, which
       gives the same marks.
   * - top 16, ``tm_queue_order.sv:14``, 0x20000 becomes 0x28000 in the
       level-9 left and right compare of ``u_queue1``
     - Not proved. The changed range needs a left child at level 9 more
       than 0x18000 ahead of its sibling, so more than 2^15 behind V. Only
       tags formed before a jump of V and still on their way to the queue
       lie that far back, at most the eight enqueue credits and a few
       admits. They are the earliest tags in the queue and stay in the
       sorter or near the root, and too few of them exist to fill a level-9
       node's eight ancestors. A proof needs the window invariant of
       :doc:`flow_sched` across both partitions, which no case covers.
   * - top 100, ``tm_sram.sv:156``, ``check_pipe`` of ``u_queue3``'s level-7
       macro loses its reset
     - Not proved, and not equivalent at the queue partition's pins. A
       partition reset lasts at least two cycles and the pipe is three
       deep, so a core reset during a BIST read check can leave a check bit
       that sets the sticky fail bit after the release. ``BIST_FAIL`` takes
       fail bits only at the end of a run, the reset ends the run, and the
       next run clears the sticky bits before its march, so no pin of the
       block shows it. A proof would need the top's BIST controller with
       the partition.
   * - top 107, ``tm_queue_heap.sv:264``, bit 0 of the restart loop's first
       level inverted, which in the mutated netlist loads
       ``stage_continue[3]`` into ``stage_valid[4]`` in the first cycle of a
       restart instead of clearing it
     - Not proved. A restart of two cycles or more clears it in its second
       cycle. The partition reset lasts at least two cycles, and the
       one-cycle flush comes only after a BIST drain and march, when the
       heap is idle. A proof would need that property of the BIST
       controller.

On the changed schedule side the flow partition's draw is new. Its
survivors, and the answers to them, are below (flow 0, 5 and 29 are caught
by the checks added to the latency and registers runs).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - why it stands
   * - queue 13, ``tm_queue_heap_sram.sv:175``, ``grow[3]`` stuck at 1
     - The write address changes only in cycles without a write, and the
       write enable and forwarding register are both gated by the write.
   * - queue 24, ``tm_queue_lookup.sv:117``, ``!clearing`` stuck at 1
     - ``clearing`` is high only after a restart has emptied the sorter, and
       nothing is inserted meanwhile, so no dequeue can occur.
   * - flow 3, ``tm_flow_meter_refresh.sv:178``, saturation value 0x10020
       instead of 0x10000
     - Any product of 2^16 or more fills every bucket to its burst anyway.
       Proved for the module, see below.
   * - flow 26, ``tm_flow_sched_port.sv:301``, port 3's ``oldest_q``
       restarts at 8 instead of 0
     - Index 8 is a valid ring position, and every index is taken modulo
       9 from ``oldest_q``, so the ring only starts one place earlier. The
       admit lane and the registers use the entries one by one or
       together, never by position. Not proved, see below.
   * - flow 95, ``tm_sram_lane.sv:60``, ``ren_q`` of schedule bank 0
       stuck at 1
     - The macro then reads every cycle, and each reader samples only the
       cycle after its own read.
   * - flow 104, ``tm_flow_cfg.sv:84``, ``local_q`` stuck at 1
     - The top forwards only aligned addresses from 0x0100 to 0x0FFF, so
       ``local_q`` is 1 for every access that reaches the partition.
   * - flow 106, ``tm_flow_sched.sv:768``, ``write_pending[3]`` stuck at 0
       in ``window_written``
     - Not examined yet. It would show as a ``WORD_LOW`` read on port 3
       that meets a close of its flow, which no run arranges (the window
       race of the registers run uses port 1).
   * - flow 108, ``tm_flow_meter.sv:195``, ``!window_write`` stuck at 1
     - A ``FLOW_SETTINGS`` write can enter while admits are paused. Every
       admit is still taken, but look-ups and closes in that bank move by a
       few cycles, and the specification bounds that timing nowhere.
   * - top 0, ``tm_flow_sched.sv:538``, ``moved_valid_q`` stuck at 1
     - The stale check is repeated against an unchanged V.
   * - top 16, ``tm_queue_order.sv:14``, 0x20000 becomes 0x28000
     - The changed range needs a left child at level 9 more than 0x18000
       ahead of its sibling, so more than 2^15 behind V. Only tags formed
       before a jump of V and still on their way to the queue lie that far
       back, at most the eight enqueue credits and a few admits. They are
       the earliest tags in the queue and stay in the sorter or near the
       root, and too few of them exist to fill a level-9 node's eight
       ancestors.
   * - top 100, ``tm_sram.sv:156``, ``check_pipe`` loses its reset
     - A stale check bit only sets a sticky fail bit, which the next BIST run
       clears before its march. ``BIST_FAIL`` takes bits only at the end of
       a run.
   * - top 107, ``tm_queue_heap.sv:264``, bit 0 of the loop's first level
       inverted, which in the mutated netlist loads ``stage_continue[3]``
       into ``stage_valid[4]`` in the first cycle of a restart instead of
       clearing it
     - A restart of two cycles or more clears it in its second cycle. The
       partition reset lasts at least two cycles, and the one-cycle flush
       comes only after a BIST drain and march, when the heap is idle.

Every survivor of the draws before the schedule side's change was
simulated against the unmutated design in all twelve runs, comparing every pin of the level in every cycle, and none changed a
pin in those runs (a caught mutant at the top and in the flow partition did,
as a control of the comparison). Flow 108 changes pins only in a longer
scenario with a congested bank, outside the twelve runs: the settings write
then completes 8 cycles earlier and ``vrd_flow`` moves while ``vrd_valid``
is low.

Flow 3 is proved equal to the unmutated module by
``tb/formal/refresh_product.sh 10020 prove`` from the project's root. The
script builds two copies of ``tm_flow_meter_refresh`` with their state on a
probe port, the second with the mutant's saturation value, and SymbiYosys
(smtbmc with yices) compares every output of the two under shared inputs
after a common reset. Besides the outputs, the miter asserts that the
control registers of the copies are equal and that the sums differ only by
the 0x20 of a saturated product, in a range where every clamp takes its
burst. This makes the property 3-inductive, and the run ends with
``successful proof by k-induction`` and ``DONE (PASS)``. As a control,
``tb/formal/refresh_product.sh 08020 bmc`` puts in a saturation value that
does change the buckets, and ends with ``DONE (FAIL)``, a failed assertion at
step 12. The tool's own proof of the whole partition was left undecided
after its time limit.

Flow 26 is not proved. At the port's level, ``entry_valid``,
``entry_flow`` and ``entry_recorded`` are outputs and move by one place, and
with free inputs a close on an empty ring drives ``used_q`` past 9, where
the ring positions no longer correspond. A proof therefore needs the
admit lane and the register block in the miter, or assumptions on the
port's closes, and neither was done.

The second core reset of the resets run catches no mutant of these draws and
is kept as a reset check.

Register-file models
--------------------

The models in ``sim/models`` arm their read and write collision check from
the first edge after the bench's core reset is released. The model files
declare the package ``fakeregfile_reset``, and ``power_up`` in
``tb_common.sv`` sets its ``released`` when it releases ``rst_n``, by which
time the wrapper has held both enables low through the reset. A read enable
that never falls is therefore checked as well. A bench that does not set the
variable, such as ``tests/xcheck``, gets the check only once both enables
have been low at eight edges in a row, as before, so a read enable stuck high
keeps it off there. The scan shift simulation turns assertions off in any
case.

``make case-regfile-collision`` builds ``tests/cases/regfile_collision_tb.sv``
with the 128-word model and holds the read enable high through the reset. It
passes when the write then goes to another address, and fails with ``read
and write of address 5 on one edge`` when the write meets the address under
read. With ``+unannounced``, which leaves ``released`` clear, the same bad
case passes without a message, which is the weakness that the release
removes.

Four-state check
----------------

``tests/xcheck`` simulates the RTL in Icarus, where every register starts
unknown, with every input known and no traffic. It releases both resets,
waits for the SRAM clear to end, and then samples ``arr_ready``,
``vrd_valid``, every ``dep_valid`` and ``hl_ready``, ``apb_pready`` and
``apb_pslverr`` for 200 idle cycles, through one APB read and for 20 cycles
after it. It fails on any unknown bit, and also when ``arr_ready`` has not
risen 20,000 cycles after the reset. ``make xcheck`` runs it, and so do
``make ci`` and ``make signoff``.

``make case-xcheck`` removes the reset of the south unit's held-return count
in a copy of the RTL (``build/xcheck/case``), and the check must then fail
with ``hl_ready`` unknown on every port.

Scan faults around the macros
-----------------------------

The specification's targets require the SRAM inputs to be observed and the
outputs bypassed, so that scan tests the logic around each macro.
``make scan-faults`` judges this for the flow partition's 16 macros, eight
schedule banks (``tm_sram_lane``) and eight metering banks
(``tm_sram_group``), by single stuck-at faults.

Yosys reads ``rtl/common`` and ``rtl/flow`` with ``tm_flow`` as the top and
maps them to generic gates without ABC (``tests/dft/netlist.tcl``), so every
and-or and multiplexer of the RTL keeps gates of its own. The macros are
black boxes. Under full scan a register can be loaded with any value and its
input is captured and shifted out, so ``tests/dft/scan_faults.py`` cuts every
register into a free input at its output and an observed point at its input.
Macro outputs are free as well, and macro inputs observe nothing. With
``test_mode`` at 1 and ``scan_en`` at 0, a fault is detected when some
register state and input values make a register input or a partition output
differ between the good and the faulty netlist in one capture cycle.

For each fault the script builds a miter of the logic behind the observed
bits that the fault reaches and a faulted copy of its fanout, and ABC's
``iprove`` answers it. The pattern that ABC returns is simulated again on
both copies before the fault counts as detected. A fault whose fanout reaches
no register and no output is undetected without a proof. The check passes
when every fault is detected. A site that cannot be found exactly once fails
it.

ABC is used because it merges the two copies' equal logic before it solves.
Yosys's own ``sat`` on a miter of the two whole netlists gives the same
verdicts for the arrival control and the admit lane's leaf, but its proof of
the leaf takes 5 minutes, against a fraction of a second in ABC.

Fault sites
~~~~~~~~~~~

The named sites are found from the macro pins and the registers named in the
RTL, so that they are found again when the logic around the macros changes.
A writer leg is the input of the pin's or-tree through which the writer's
term (the AND of ``wsel_q`` and the writer's bit) enters, or ``wsel_q``
itself on ``wen_in``. An access leg is the gate input, ahead of the pin, that
the access register drives. A leaf of a bank multiplexer is the first
multiplexer at which one bank's word meets another bank's, and the reader is
told by the register on its select (the window reader by the register that it
reaches). A bypass on the macro output does not move the leaf.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - group
     - sites
     - faults
   * - schedule writer legs
     - each bank's ``wdata_in``, ``waddr_in`` and ``wen_in`` leg of one
       writer (admit lane on banks 0 and 4, port 0 on 1, port 1 on 2 and 6,
       port 2 on 5, port 3 on 3 and 7), stuck-at-0, 1 and 0, and port 2's
       legs of bank 5's ``wmask_in[17]`` and ``wdata_in[45]``
     - 26
   * - metering access legs
     - one pin multiplexer or enable of each bank (``wdata_in``, ``waddr_in``,
       ``raddr_in``, ``ren_in``, ``wen_in``), both values
     - 8
   * - bank multiplexer leaves
     - schedule readers admit lane, port 2 look-up, sweeper, return slot 0
       and window, and the metering access and update reads
     - 7
   * - pin nets
     - every net on a macro input pin, at its driver, stuck-at-0 and 1. A
       net on several pins of one macro counts once, and a pin tied to a
       constant is left out.
     - 2,656
   * - controls
     - the ``arr_data[9]`` leg of ``cycle2_length[3]``, the input gates of
       ``admit_wdata_q[17]`` and of the metering ``update_ren_q[2]``
     - 3

A port writer drives the deficit field as zero, so port 2 has no leg on
bank 5's ``wdata_in[17]`` and its legs on ``wmask_in[17]`` and
``wdata_in[45]`` are judged instead. The mask bits of one field have equal
logic and share one or-tree in the netlist, so the ``wmask_in[17]`` leg
drives the 12 deficit pins ``wmask_in[8]`` to ``wmask_in[19]``. Observing
the pins through one XOR of all of them would cancel that fault.

``make scan-faults-gates`` judges the pin nets and the controls on the
flow's own netlist of the partition (``build/tm_flow/synth.v`` from ``make
tm_flow-synth``), read with the functions of the ASAP7 cells
(``tests/dft/gates.tcl``). The writer legs and multiplexer leaves are RTL
structures, which the mapped netlist does not keep, so they are not looked
for there.

Result
~~~~~~

On ``4fec9ad`` both checks fail. ``make scan-faults`` takes 29 s (26 s for
the netlist) and ``make scan-faults-gates`` 30 s. A netlist in which the pins
reach registers takes about 100 s for either, because every pin-net fault
then needs a proof.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - group
     - detected
     - reason for the misses
   * - schedule writer legs
     - 0 of 26
     - no register or output in the fanout
   * - metering access legs
     - 0 of 8
     - no register or output in the fanout
   * - bank multiplexer leaves
     - 0 of 7
     - redundant with ``test_mode`` at 1, proved, since the bypass replaces
       the multiplexer's output
   * - pin nets
     - 0 of 2,656
     - no register or output in the fanout, in the RTL and in the mapped
       netlist
   * - controls
     - 3 of 3
     -

::

  target   UNDETECTED  schedule bank 5, port 2 leg of wmask_in[17], stuck-at-0
                       site: input B of a $_OR_, net and(u_sched.g_bank[5].u_sram.wsel_q[3], u_sched.port_deficit_q[2]), ahead of 12 macro pins
                       no register or output in its fanout
  target   UNDETECTED  schedule admit lane bank multiplexer, bank 1 leg of bit 9, stuck-at-0
                       site: input B of a $_MUX_, net u_sched.bank_rdata[73]
                       redundant in test mode, proved, 6230 gates, 1 observed bit
  control  DETECTED    arrival length leg arr_data[9] of cycle2_length[3], stuck-at-0
                       site: input B of a $_MUX_, net arr_data[9]
                       captured by u_meter.cycle2_op[9], 66 gates, 1 observed bit
  pins     u_sched.g_bank[5]: 0 of 172 pin-net faults detected
  scan faults: 0 of 41 target faults, 0 of 2656 pin-net faults, 3 of 3 controls detected, 3 s: FAIL

Other copies of the RTL show that the checks can pass and what they reject.
The trial copies were made for the checks only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - ``scan-faults`` (targets, pin nets, controls)
     - ``scan-faults-gates`` (pin nets, controls)
   * - ``4fec9ad``
     - 0 of 41, 0 of 2,656, 3 of 3, fail
     - 0 of 2,656, 3 of 3, fail
   * - trial, a bypass on each macro output and every pin captured in a
       register
     - 41 of 41, 2,656 of 2,656, 3 of 3, pass
     - not run
   * - trial, as above with the write pins folded into one XOR bit
     - 40 of 41, 2,560 of 2,656, 3 of 3, fail
     - not run
   * - ``1957197``, the pins folded by parity into scan flops and each read
       word bypassed at the macro output
     - 41 of 41, 2,656 of 2,656, 3 of 3, pass (101 s)
     - 2,656 of 2,656, 3 of 3, pass (100 s)
   * - ``80510f5``, the same RTL, with the folds mapped apart in the flow
       partition only
     - 41 of 41, 2,656 of 2,656, 3 of 3, pass (93 s)
     - 2,656 of 2,656, 3 of 3, pass (102 s)
   * - ``1957197`` synthesized with the synthesis script of ``4fec9ad``
     - same RTL as above
     - 2,456 of 2,656, 3 of 3, fail

The single XOR bit misses the ``wmask_in[17]`` leg and 12 pin-net faults of
each schedule bank (six shared mask nets at both values), because nets that
drive an even number of pins cancel in the fold. The mapped netlist of
``1957197`` without its own synthesis script misses 100 pin nets of the
schedule banks at both values, among them every ``raddr_in`` pin. Each such
pin is driven by an inverter after the ``raddr_q`` flop, and the fold takes
the flop's ``QN`` itself, so a fault on the inverter escapes the fold. The RTL
check cannot see this, which is why the mapped netlist is judged as well.

The check judges single stuck-at faults in one capture cycle only, so it
does not judge transition faults, the path through a macro from a write to a
read, or BIST.

``make scan-faults SCAN_FAULTS_RTL=DIR`` judges another copy of the RTL,
``SCAN_FAULTS_NETLIST`` names another netlist for ``scan-faults-gates``, and
``SCAN_FAULTS_DIR`` moves the results from ``build/scan_faults``. The report
is ``report.txt`` there, with a line for every pin-net fault. The miter and
ABC log of each named fault, and of each pin net that reaches a register but
is not detected, are in ``work``.
