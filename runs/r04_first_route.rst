Run 4: the queue partition routed, and its first whole sign-off run
===================================================================

The queue partition was taken through the new back-end stages to a routed
database and a GDS, on the floorplan of run 3 (152.28 um by 88.56 um), and
then through a whole ``signoff run signoff/tm_queue.toml -j 6``. Synthesis to
global routing ran with ``make tm_queue-routed THREADS=6`` at ``f9d9463``.
The first detailed route finished clean, but filler placement then stopped
(``DPL-0050 No fillers found for SLVTN``) before the database was written.
Detailed routing, the final stage and the GDS were therefore run again by
hand with the scripts of ``0daf734``, in which fill moved to the final stage
and covers every flavour, on the same global-routed database. The RTL is
that of ``f9d9463``. The next commit, ``c34cf5a``, only qualifies assertions.

The sign-off run read the bench of the working tree, which then held an
unfinished section of ``fill_drain`` (it printed
``one_path_departures_per_kcycle``). All other bench sources were those of
``9ad9979``.

.. list-table:: Stage by stage (SS in ``func``, the flow's own reports)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - standard cells (taps)
     - other
   * - synthesis
     -
     -
     - 32,315
     - 4,404 flops
   * - placed
     - +20.8 ps
     - ideal clocks
     - 33,705 (1,723)
     - utilization 46.3%
   * - clock tree
     - +24.3 ps
     - +9.5 ps
     - 35,248
     - 519 leaf buffers, depth 4 to 5
   * - global route
     - +12.2 ps
     - +6.6 ps
     - 35,275
     - no overflow, M2 52.0%
   * - detailed route
     -
     -
     -
     - 13,342 markers after the first pass, 0 after the sixth stubborn pass
   * - final (own extraction)
     - +24.3 ps
     - -0.2 ps, 1 endpoint
     - 35,275
     - utilization 48.0%, SLVT 19.1%, SRAM paths 482.6 ps in, 739.2 ps out

.. image:: images/r04_tm_queue_routed.png

Sign-off gave 22 checks passed and six failed (``build/signoff/tm_queue``)::

    FAIL  electrical   25 of 28 items passed, 624 s
            fail slew/func/SS: 7 pins over; worst _45466_/B 0.2622 ns (at most 0.25)
    FAIL  slack        51 of 54 items passed, 629 s
            fail hold/func/FF: -0.000249 ns (at least 0), u_heap.u_sram.g_macro[1].u_sram.wdata_q[31]$_SDFF_PN0_/QN
                to u_heap.u_sram.g_macro[2].u_sram.g_words128.u_macro/wdata_in[31]
    FAIL  clocks       12 of 15 items passed, 949 s
            fail slew/func/TT: 76.618 ps (at most 60), lku_flow[3]$_DFFE_PP_/CLK; 40 of 4404 pins over
    FAIL  ir           1 of 2 items passed, 1214 s
            fail drop/VDD: 1.0798 % (at most 1), 6.8 mV at u_heap.u_sram.g_macro[0].u_sram.g_words64.u_macro (6.34, 72.288)
    FAIL  gatesim      22 of 24 items passed, 1216 s
            fail synth/test=bist_stuck,sram_stuck=u_queue2.u_heap.u_sram.g_macro_2_,stuck_bit=12: ...
                BENCH FAIL at cycle 5829: STATUS reports BIST_FAILED 0, expected 1
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tm_queue (not signed off): 22 passed; failed: gatesim, ir, slack, clocks, electrical, record

Lock, design, bench, coverage (99.1% of lines, 99.0% of branches), mutants
(90% overall, 100% in control logic), size, structure, equivalence, RTL
match, crossings, placement, macros, grid, routing (no router marker),
parasitics, corners, constraints, exceptions, SDC, power (40.7 mW, of which
31.0 mW is the macros' stated 1.5 mW each plus their Liberty power), DRC (no
violation beyond the stock block's 9,329 markers) and LVS (pins traced to the
cells, since the platform has no LVS deck) passed. Timing and power rest on
the macros' typical-only views, so they are estimates.

Causes and the fixes that followed:

- Hold and slew. Our own extraction agreed with sign-off's to the
  picosecond (-0.2 ps), so the misses come from repairing against
  global-route estimates. An ECO stage now repairs slew, capacitance, setup
  and hold on the routed database against extracted parasitics and reroutes
  only the changed nets (``flow/eco.tcl``, ``accd580``). Its first try
  reran the router over 553,881 markers, because extraction had dropped the
  router's patches from the database it read; extraction now runs in a
  session of its own. On this database the ECO added 12 buffers for slew,
  8 hold buffers and resized 4 cells, and rerouted 109 nets, which the router
  closed with no marker after two passes. The flow's own extraction of the
  result gave setup +24.3 ps, hold +5.5 ps and no slew, capacitance or fanout
  violator. Sign-off was not run on it.
- Clock slew. The tree had no slew limit of its own, and the macros hung on
  leaf nets add 25 fF a pin. The tree is now held to 60 ps at SS, after the
  macros are hung, by ``repair_clock_nets``.
- Gate-level ``bist_stuck``. The run's old instance path never matched in
  a gate netlist; the partitions' designs now take the top's arguments.
- IR drop. The worst point is the 64x64 macro of heap level 7 at the
  partition's north-west corner, fed only by the M5 straps that cross it.
  This is not fixed yet.
- Record. ``runs/signoff.csv`` is written by ``make signoff``, which has not
  been run.

The SRAMs' clock pins, hung on the nearest leaf net, are clocked later than
the registers beside them (232.7 ps against 149.9 ps for the read-data
register of heap level 10 at SS), which costs the read paths 83 ps of their
739 ps and adds hold buffers at the macro inputs. The paths close, so this
was left as it is.

Not run in this record: the ECO stage and the new tree limit through routing
(run 5 builds them from the new floorplan), and hold at the SRAM inputs on a
separate corner list beyond SS and FF.
