Run 23: the queue partition signed off with routed SRAM slack
=============================================================

Run 23 builds the queue partition from an empty build folder on a new
machine and signs it off with the bench, the SRAM slack check and the scan
fault check of this session. Its RTL and flow scripts are those of
``c98bb68``. The queue partition's RTL has not changed since, and the
synthesis script change of ``79c15d1`` applies to the flow partition alone,
so a synthesis at ``b94f9f2`` gives the same netlist and make reran no later
stage. The flow change of ``flow/open.tcl`` that times ``test_mode`` from the
clock edge came after this run and would rebuild the partition.

How it was run
--------------

``make tm_queue-routed THREADS=4`` in a checkout of ``c98bb68`` from 15:53,
then in the main checkout at ``b94f9f2`` ``make signoff-tm_queue THREADS=4
SIGNOFF_CORES=4`` (18:36) and ``make check-sram-slack CHECK_LEVEL=tm_queue
CHECK_STAGE=final``, which now reads the final stage's SS parasitics.
Detailed routing took 52 minutes and ended without a marker. The ECO stage
made three passes: 108 nets, then 4, then none; the first pass's reroute
stopped on a pin without an access point and was run again with that net's
wires removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (``b6722f7``)
     - run 23
   * - setup after placement, the flow's report
     - not recorded here
     - +8.1 ps
   * - global-route overflow
     - 0
     - 0
   * - setup at global route after repair, the flow's report
     - not recorded here
     - +7.4 ps (hold -21.5 ps on 2 endpoints before the ECO)
   * - sign-off setup at SS (``func``, ``bist``)
     - +21.8 ps
     - +21.3 ps
   * - sign-off hold, worst corner (FF)
     - +5.0 ps
     - +2.9 ps
   * - IR drop
     - 0.40%
     - 0.40%
   * - utilization (routed)
     - 52.5%
     - 52.6%
   * - placed cells (taps included)
     - not recorded here
     - 35,930
   * - SRAM slack, routed, SS parasitics, propagated clocks
     - 484.1 ps (run 20, placement estimates)
     - 477.6 ps into and 783.5 ps out of the macros

``check_sram_slack`` printed::

    tm_queue: 35826 routed nets, parasitics from build/tm_queue/final_SS.spef, propagated clocks
    tm_queue: 477.6 ps into u_heap.u_sram.g_macro[4].u_sram.g_words128.u_macro
    check_sram_slack tm_queue: 10 passed, 0 failed

Sign-off ended ``SIGNOFF FAIL tm_queue (not signed off): 24 passed; failed:
gatesim; open: bench, coverage, mutants``. Every layout and timing check
passed (slack, corners, clocks, electrical, routing, drc, lvs, ir, grid,
placement, equiv). The failures all come from one bench run. loop_rate
fails its ``one_bank`` case at one arrival in four cycles (0.348 departures
a cycle against 0.375) and its ``shaped_spacing`` case, on the RTL and on
the synthesized and final netlists alike::

    fail final/test=loop_rate: fails from seed1, seed2, seed3, ones: BENCH FAIL at cycle 69950: one bank, one arrival in 4 cycles: port 0 departs 697 in 2000 cycles (0.348 a cycle), below the share of 3/8

Coverage and mutants cannot run while a run fails. The netlist runs of
loop_rate were given pending rows after this run, and the partition's
verdict is then OPEN on the schedule side's misses alone.

.. image:: images/r23_tm_queue_final.png
   :alt: routed queue partition, run 23

Not run: the flow partition and the top, which wait for the schedule side's
changes (run 24).
