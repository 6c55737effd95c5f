Design review
=============

The plan was reviewed twice, each time by working concrete cases through it.
The first review gave R1 to R11, and the plan was fixed as they state. The
second review gave S1 to S6, which are answered in the specification and the
RTL as the table says. F1 was found later, while the departure rate was
measured, and T1 is a fault of the testbench found when the APB slave's start
moved to the access phase. The schedule side was then changed for F1, and a
third review, of that change, of the one-path derivation for S2 and of the
flow partition's macro arrangement, gave V1 to V14. A fourth review, of the
shaper-deficit close, the return beside its own flow's admits and the admit
valve, gave W1 to W7 on the specification alone. W1 to W5 are fixed, as
the table states, and have bench cases. W6 and W7 needed no change of the
RTL and are stated in the description of the schedule side, and both have
bench cases. Its rows give the state
on the changed RTL at the commit that brought it in, from ``signoff run --only
lock,design,bench`` there. Each row names the testbench run (``+test=NAME`` of ``huila_tm_tb``)
or the flow run that covers it. The state column gives the outcome of the
bench at commit ``9ad9979`` (``signoff run --only lock,design,bench,coverage,mutants``),
which run 17's sign-off repeated at ``ddae8bc`` after the one RTL change since the
freeze, and of the layout runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
     - state
   * - R1
     - A flow idle across a wrap of its port's virtual time returns with a
       stale tag, and the modular compare then has a cycle.
     - serious
     - A flow that becomes backlogged takes ``V + inc``; its stored tag is
       never used. The increment saturates below 2^16 and includes the
       shaper deficit. A backlogged flow keeps its port and class.
     - ``order``
     - passes
   * - R2
     - Same-flow forwarding came before the value it needs, so three
       back-to-back packets of one flow were all green.
     - serious
     - The bucket update takes the previous cycle's result of the same
       flow and the write-back registers for older ones (a one-cycle loop);
       refill times are forwarded at the elapsed-time stage.
     - ``latency``
     - passes
   * - R3
     - Flows 0, 8, 16 and 24 shared one schedule bank, which needed two
       reads per departure.
     - serious
     - The word is read once at the look-up and carried to the return in
       the in-flight table; the bank is a hash of all ten flow bits.
     - ``workload``, ``loop_rate``
     - passes
   * - R4
     - Each departure cost two heap operations, so the heap halved the
       port's rate.
     - serious
     - One heap operation per cycle with forwarding; the refill pairs with
       the next enqueue as one replace; a lone delete-minimum only below
       the low mark.
     - ``fill_drain``
     - passes
   * - R5
     - An admit racing a head-length return was enqueued twice, stranded
       or sent with a length of zero.
     - serious
     - The in-flight table records the first length admitted during the
       flight, and a zero return takes it.
     - ``return_race``
     - passes
   * - R6
     - WRED class depth never fell, so a steady class was dropped after
       about 200 admits.
     - serious
     - The class is kept in the schedule word and its depth falls at the
       look-up.
     - ``workload``
     - passes
   * - R7
     - BIST started in traffic rewrote the macros under live scheduling
       state.
     - serious
     - A start lowers ``arr_ready``, holds departures, drains, runs the
       march and then the post-reset clear; scheduling state is discarded.
     - ``bist``
     - passes
   * - R8
     - Twelve of the flow partition's sixteen macros could not reach the
       centre through the gaps between them.
     - serious
     - The plan's facing pair of each bank still left 12,717 overflows
       (run 5), because the logic that joins the banks sat in neighbouring
       channels and was wired over the macros between them. The metering
       macros now stand in the west half and the schedule macros in the
       east half, facing pairs sharing a channel with every macro's back
       against another macro or the core edge. Schedule banks 0 and 1 stand
       alone in the north row at the ends of the ports' channel, and banks 2
       to 7 in the south row (run 27). This departs from the plan's fix and
       has not been reviewed again.
     - flow partition floorplan and global route (``runs/``)
     - open: 453 overflows before global-route repair and 141 after it in
       run 29, on and beside the south pair of schedule banks 3 and 4, and
       6 markers after detailed routing (run 27 on run 26's netlist: 40 and
       32; run 26's floorplan: 706 and 853; run 20, the earlier schedule
       side: 96 after repair and no marker at sign-off)
   * - R9
     - Two scan chains could not hold the flow partition's flops.
     - serious
     - Three chains in each partition and one in the top; wrappers share
       registers across banks.
     - scan chain report of each placed partition
     - chains of 1,465 in each queue partition (run 25), 1,570, 1,570 and
       1,571 in the flow partition (run 29) and 1,048 in the top (run 30),
       all within 1,600; the shift simulation passes through all 16 on the
       placed netlists of runs 29 and 30 (and on run 20's final netlists)
   * - R10
     - One flow could not depart again before its return, so a port with
       four flows reached 0.18 departures per cycle.
     - serious
     - The loop is counted in the specification, which states the number
       of backlogged flows per port that the rate needs.
     - ``workload``, ``loop_rate``
     - passes
   * - R11
     - Outlines sized from synthesis leave no room for scan, the tree and
       repair.
     - minor
     - Utilization is the routed partition's, and outlines are sized for
       52% there.
     - utilization check of each routed partition
       (``scripts/check_utilization.tcl``)
     - met at the RTL-freeze outlines: 52.5% in the queue partition and
       52.0% in the flow partition (run 20; 51.9% in run 19), on their
       final databases; run
       17's queue partition read 53.3% after its repair on the scan-enable
       tree (49.5% and 53.9% in run 12)
   * - S1
     - A flow whose return comes late gets ``prev + inc`` far behind the
       virtual time, and the sorter loses an entry.
     - serious
     - The next tag is the later of ``prev + inc`` and ``V``, and an
       in-flight entry that ``V`` has left 2^16 behind takes ``V``. Every
       live tag stays within ``[V, V + 2^16)``.
     - ``order``
     - passes
   * - S2
     - Dependent heap replaces every two cycles need a value that the SRAM
       levels have not produced yet.
     - serious
     - Operations that share a path into the SRAM levels are interlocked
       at one every four cycles; paths that part above level 6 run at one
       every two cycles.
     - ``fill_drain``: a heap of 1,024 flows built so that successive
       minimums come down one path, drained as replaces
     - order holds; 253 departures per 1,000 cycles on that path against
       the specification's 500, so open. Three remedies are worked through
       in :doc:`queue` (Replaces along one path): none reaches 500 within
       the register budget and the five macros
   * - S3
     - A return owed from before a BIST run or core reset is accepted
       afterwards as a new one.
     - serious
     - BIST keeps ``hl<p>_ready`` up until every owed return is in. A
       return that matches no in-flight entry is dropped and counted. The
       egress pipelines must discard owed returns at a core reset.
     - ``return_race``, ``bist``, ``resets``
     - passes
   * - S4
     - A per-flow setting written during traffic is overwritten by an
       arrival's write-back.
     - serious
     - Each window access runs through the arrival pipeline in its own slot
       with the same forwarding.
     - ``registers``
     - passes
   * - S5
     - The refill time wraps while a flow is idle, so a conforming packet
       is dropped.
     - serious
     - A background refresh brings every flow's refill time forward on
       free SRAM ports before the field can wrap.
     - ``refill_wrap``
     - passes
   * - S6
     - Head-length returns need the flow's weight, which only the metering
       word held.
     - serious
     - The schedule word holds a copy of the weight, which the settings
       window updates together with any in-flight entry.
     - ``registers``, ``order``
     - passes
   * - F1
     - Four ports at one departure per two cycles need two look-ups and two
       returns a cycle, and each departure holds an in-flight entry of 73
       flops for 12 + E cycles, so the table needs ``2 * (12 + E)`` entries
       (about 2,500 flops at E = 5). The flow partition's three chains hold
       4,800 flops and the partition has 4,464 with 12 entries.
     - serious
     - Each port has its own look-up lane, an in-flight ring of 9 entries of
       14 bits and a return queue, and the return reads the schedule word
       again instead of carrying it (:doc:`flow_sched`), 4,665 flops in all.
       Without arrivals every port departs one flow per two cycles up to
       E = 4. With arrivals each port's in-order look-ups and returns wait
       on the admit lane's bank, see V4.
     - ``workload``, ``loop_rate``
     - open: 389 departures per 1,000 cycles on the lowest port with a
       backlog and one arrival per cycle (226 before the change);
       ``loop_rate`` passes
   * - T1
     - The weight-share check of the bench's ``order`` run counted the first
       third of port 1's departures. The eight flows of one weight move with
       equal tags and leave in batches of eight, so that window ended part
       way through a batch. Starting APB transfers one cycle later moved it
       from 75 to 31 (a pass) to 77 to 29 (a fail), with every tag still
       following the scheduling rule.
     - minor
     - The check counts every departure up to the last one of weight 0,
       while both weights are backlogged: 160 to 84 with the old APB start,
       160 to 77 with the new one, and 160 to 156, a fail, when a trial
       copy of the RTL gives every return the increment of weight 0.
     - ``order``
     - passes
   * - V1
     - An admit reads its word in A0 in the cycle in which a close of the
       same flow decides its write, so the admit reads an undefined word.
     - serious
     - A close (R4 or idle) waits while the admit lane may read its flow
       in that cycle; stated under Admit lane.
     - ``return_race`` (a packet at every offset from -9 to +2 cycles of
       a return)
     - passes
   * - V2
     - Two idle closes of different ports on one bank in one cycle reach
       one write port, and the lost one strands its flow.
     - serious
     - One idle close is taken a cycle, and it also waits on R4 closes,
       the sweeper and the admit write on its bank. The register window
       and the sweeper now check every asking port.
     - ``return_race`` (flows 3 and 10, same cycle and one apart)
     - passes
   * - V3
     - A hold of the return pipeline loses the read word of the slots in
       R1 and R2.
     - serious
     - The pipeline no longer holds: a failed close cancels its port's
       younger returns, which are read again.
     - ``return_race``, ``workload``
     - passes
   * - V4
     - Four ports at one departure per two cycles are not reached with
       bank conflicts and arrivals, since a look-up or return that loses
       its bank is never caught up.
     - serious
     - None within this change. The rate is stated with its waits
       (:doc:`flow_sched`, Rates and back-pressure): about 0.37 a port at
       one arrival per cycle, 0.5 at one per four cycles.
     - ``workload``, ``loop_rate``
     - open, see F1
   * - V5
     - An admit that keeps the previous cycle's decision misses a close
       decided in that cycle, so a weight write that changes nothing can
       drop the next deficit.
     - serious
     - A close waits while the admit in A3 names its flow, so the kept
       decision never meets a close decided beside it.
     - ``return_race`` (40 trials of a repeated weight beside a close)
     - passes
   * - V6
     - The bank-load write figure was 5/8 of a write per bank.
     - minor
     - Corrected to 3/8 (an admit and two closes over eight banks).
     - none (a stated figure)
     - corrected
   * - V7
     - The flop table did not add up against the measured 4,464.
     - minor
     - Both netlists recounted with one rule: 4,464 before and 4,665
       after.
     - flow synthesis
     - corrected
   * - V8
     - A late return after a core reset was said to be counted as stray,
       but it matches when it names the flow of the port's first new
       departure.
     - minor
     - Stated as it happens: the stale return is taken as that flow's and
       the real one is counted in ``STRAY``.
     - ``resets``
     - passes
   * - V9
     - A BIST drain has no bound: a return that names the wrong flow
       leaves a departure in flight and the drain never ends.
     - minor
     - From cycle 4,096 of a run the drain and the return stop no longer
       wait for ``idle`` (``tm_top_bist``).
     - ``return_race`` (BIST with a misnamed return owed)
     - passes
   * - V10
     - The one-path run was described with 1,024 flows and 255 in a
       6,000-cycle window, but drains 1,008 entries in about 4,000
       cycles.
     - minor
     - The case left the rates table for its own run's figure (253 over
       991 pairs).
     - ``fill_drain``
     - corrected
   * - V11
     - The sibling-word argument named only levels 9 and 10 as sharing
       macros.
     - minor
     - Levels 7 and 8 must share the two 64-word macros as well; the
       conclusion stands.
     - none (an argument)
     - corrected
   * - V12
     - The queue document put ``dep_valid`` one cycle later than the
       departure loop, and used a 22-cycle loop.
     - minor
     - Aligned with the departure loop: ``lkr`` at 6, ``dep_valid`` at 8,
       19 cycles at E = 1.
     - ``loop_rate``
     - corrected
   * - V13
     - Floorplan text: the north channels are not all 35.48 um, the outer
       macros stand in both rows, the south pairs were placed wrongly in
       words, and the M5 tracks used the old strap share.
     - minor
     - Corrected (1,205 and 475 usable tracks at the channel ends).
     - ``build/tm_flow/reports/macros.txt``
     - corrected
   * - V14
     - The floorplan's net counts come from the one-lane design: about
       426 nets leave a schedule channel and about 66% of the central
       crossing is used.
     - minor
     - None yet. The crossing report of the changed netlist and its
       global route decide whether the arrangement still fits.
     - ``crossing_report``, global route of the changed partition
     - open
   * - W1
     - Four over-rate flows of one bank take arrivals at every edge in turn.
       No admit reads the bank, every admit writes it, and a return of
       another flow of that bank fails its close in R4 at every try. Failed
       closes are not counted by the valve, so it stays open, the port's
       ring fills and the port stops departing while arrivals last.
     - serious
     - The valve counts closes that other flows' admits fail, throttles
       the admits to one in four cycles and stops them while the port's
       close still fails, so every close lands, and a close carries the
       write of its own flow's admit. With 128 packets on each held flow
       the port departs 0.359 a cycle.
     - ``loop_rate``, ``shaped_turns``
     - fixed
   * - W2
     - 24 flows of port 0 in one bank, arrivals at every second edge to
       distinct flows. The admit's read holds the port back in half the
       cycles, and the count, up by one and down by two, never reaches 8, so
       the port departs at most 0.25 a cycle against the floor of a third
       (one arrival at two edges in three gives 1/6).
     - serious
     - The count rises by 3 and falls by 1, and above a quarter of the
       cycles held back the valve throttles the admits to one in four
       cycles. A return leaves its read to its port's look-up of the same
       bank before an admit's read of that bank, so that the admit's write
       does not fail its close. The port departs 0.368, 0.365, 0.373 and
       0.379 a cycle at one arrival in one, two, three and four cycles
       (``a6ca2fa``).
     - ``loop_rate``, ``one_bank`` at one arrival in one to four cycles
     - fixed
   * - W3
     - One over-rate flow with arrivals at gaps of 5, 6, 5, 6 edges meets
       every retry of its own close with an admit write, also with the
       extra wait after every second failure, and never closes.
     - serious
     - A close carries the write of its own flow's admit that keeps the
       weight, and a return is not read while an arrival of its flow four
       cycles ahead would read the word in the cycle of the close, so the
       close lands at its first attempt. Flow 21 departs 101 and 91 times
       in 2,000 cycles at E = 1 and 2.
     - ``loop_rate``, ``shaped_gaps``
     - fixed
   * - W4
     - A word at or near 4,095 units: an admit during the return's flight
       reports the clipped addition, so the close leaves less than the
       deficit admitted since its read (0 instead of 100 at 4,095).
     - minor
     - The admit reports its whole deficit, and the close, the views and
       the field saturate at 4,095 only where they are summed.
     - ``order``, ``clipped_deficit``
     - fixed
   * - W5
     - One flow with arrivals at every edge and a deficit of 128 units or
       more on every packet: each admit writes, the return waits in R0, the
       valve closes and the stream is taken at about 0.31 a cycle.
     - serious
     - A write is deferred while the unwritten deficit stays below 256
       units, so 128-unit packets write at every second admit. The valve
       counts a return's waits for its own flow only from the fourth in a
       row, so a stream with 256 units or more on every packet, which holds
       its own return in R0 at every write, is throttled after a few
       cycles.
     - ``loop_rate``, ``large_deficit_stream``
     - fixed
   * - W6
     - The specification does not state which fields a close and an admit
       write. If writes were whole words, an admit's write after a close
       would restore the old tag and head, and a close would undo a weight
       written during its flight.
     - minor
     - Writes are masked by field group (``tm_sram_lane``), and each covers
       only fields whose value its writer knows. An admit's write of a
       queued word covers the weight, the deficit and a recorded head, and
       a close never covers the weight. The section Schedule word of
       "Flow partition, schedule side" gives the fields of every write and
       what two writes of one flow in a row leave.
     - ``order`` (``clipped_deficit``, third packet in A1 at the close),
       ``return_race`` (``weight_in_flight``)
     - fixed
   * - W7
     - The sweeper's write of an owed flow is not among the writes that an
       admit in A0 to A2 takes into its view, and its bank priority against
       admits and closes is not stated in the reviewed sections.
     - minor
     - No change is needed. The send writes only the tag and the owed bit,
       which no view holds and no write of a queued word covers, and an
       owed word is queued. It waits while an admit of the flow is in A0,
       and at a bank it writes after the admit lane and the closes in R4
       and before the idle closes. The sections Admit lane and Owed
       enqueues of "Flow partition, schedule side" state both.
     - ``return_race``, ``owed_send_meets_admit`` (sends of owed words
       on an idle port, 8 with the admit of the flow in A1 and 8 in A2)
     - passes
