Run 25: the queue partition rebuilt with test_mode timed from the clock
=======================================================================

Run 25 rebuilds the queue partition after ``be42f76``, which makes the
flow's sessions time ``test_mode`` from the clock edge instead of leaving it
at the port budget. The queue partition's RTL and its synthesis are those of
run 23, so make reran every stage from the floorplan on. It was signed off
in the main checkout at ``b711d02``, whose bench carries the schedule side's
latest RTL.

How it was run
--------------

``make tm_queue-routed THREADS=4`` in a checkout of ``f3bb9e6`` from 22:15,
with run 23's synthesis in its build folder, then in the main checkout
``make signoff-tm_queue SIGNOFF_CORES=4`` (00:33), ``make check-sram-slack
CHECK_LEVEL=tm_queue CHECK_STAGE=final`` and ``make check-slvt
CHECK_LEVEL=tm_queue CHECK_STAGE=final``. Global route left no overflow,
detailed routing took 53 minutes, and the ECO stage made three passes (145
nets, then 4, then none).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 23 (``c98bb68``)
     - run 25 (``f3bb9e6``)
   * - setup after placement, the flow's report
     - +8.1 ps
     - +19.8 ps
   * - setup at global route after repair, the flow's report
     - +7.4 ps
     - -29.6 ps on 60 endpoints, hold -23.6 ps on 2 (mended by the ECO)
   * - sign-off setup at SS (``func``, ``bist``)
     - +21.3 ps
     - +11.6 ps
   * - sign-off hold, worst corner (FF)
     - +2.9 ps
     - +6.7 ps
   * - IR drop (VDD, VSS)
     - 0.40%
     - 0.40%, 0.31%
   * - utilization (routed)
     - 52.6%
     - 52.5%
   * - placed cells (taps included)
     - 35,930
     - 35,855
   * - SRAM slack, routed, SS parasitics, propagated clocks
     - 477.6 ps into and 783.5 ps out of the macros
     - 474.1 ps into and 714.9 ps out of the macros
   * - SLVT share
     - not recorded here
     - 27.5%

The worst setup path is now a scan input in ``func``, which the
configuration budgets at 150 ps, into a shift flop of the heap's SRAM
check pipeline::

    slack setup/func/SS 0.01158 ns (at least 0), scan_in[1] to u_heap.u_sram.g_macro[2].u_sram.check_pipe[2]$_SDFF_PN0_/SI
    slack hold/func/FF 0.006667 ns (at least 0), scan_in[0] to u_heap.u_sram.g_macro[0].u_sram.wen_q$_SDFF_PN0_/SI

Sign-off ended ``SIGNOFF OPEN tm_queue (not signed off): 24 passed; open:
bench, coverage, mutants, gatesim``. Every layout and timing check passed
(slack, corners, clocks, electrical, routing, drc, lvs, ir, grid,
placement, equiv, rtl). The open items all come from one bench case,
loop_rate's ``one_bank`` at one arrival in four cycles, which fails on the
RTL and on both netlists alike and has its pending rows::

    fail final/test=loop_rate: fails from seed1, seed2, seed3, ones: BENCH FAIL at cycle 69933: one bank, one arrival in 4 cycles: port 0 departs 721 in 2000 cycles (0.360 a cycle), below the share of 3/8

.. image:: images/r25_tm_queue_final.png
   :alt: routed queue partition, run 25

Not run: the flow partition and the top on this build.

Sign-off at ``40a0c81``
-----------------------

Once every bench case passed on the repaired schedule side, ``make
signoff-tm_queue SIGNOFF_CORES=6`` was run again on the same database at
``40a0c81`` (02:29). Its layout, timing and power figures are those above,
and the function checks now pass too: the bench (15 of 15, through the top's
testbench), coverage (99.1% of lines, 99.1% of branches), mutants (28 of 30
and 20 of 20) and the netlist simulations of every run::

    SIGNOFF PASS tm_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
