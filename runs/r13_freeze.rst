Run 13: the frozen RTL from a clean checkout
============================================

Every level was built from a clean checkout of the frozen RTL in a worktree
of its own, started at ``c1dbf51`` and moved on to ``2e8432b``, ``c6785a5``
and ``4ca958c`` before the stages that those commits changed had started:
``make tm_queue-routed THREADS=4`` and ``make tm_flow-routed THREADS=8`` side
by side, then the top with ``make top-final PARTITION_STAGE_tm_queue=final
PARTITION_STAGE_tm_flow=grt THREADS=5``. The run was meant to decide the
RTL freeze and the outlines that come with it.

Changes since run 12
--------------------

Run 12's top sign-off, which had not ended in its own session, was run
again in full from a worktree at ``02944f8`` (``signoff run
signoff/huila_tm.toml -j 3 --record``, 2 h 17 min) and ended in SIGNOFF
FAIL: 18 checks passed, and structure, crossings, macros, ir, drc, lvs,
slack, electrical and levels failed. Its DRC, on 201 of the die's 1,001
windows, found 809 M6 shapes wider than 0.64 um (M6.W.2) and 12 bends in
the top's M4 wires (M4.AUX.3) near the flow partition's north edge; its IR
check stopped because the configured feed points lay on no M9 wire. That
run and the flow partition's called for the changes below.

.. list-table::
   :header-rows: 1

   * - change
     - reason (run 12)
   * - the look-up tag port is removed from both partitions, with the top's
       steering registers for it
     - ``tm_flow`` structure: 72 unread ``lku_tag`` inputs
   * - the APB slave starts a transfer in its access phase
     - top structure: ``apb_penable`` unread
   * - each tie cell is repeated at its load in the repair stage
     - ``tm_flow`` electrical: one ``TIEHI`` drove every write mask of the
       metering macros, 10.73 ns of slew
   * - the top's repair stage buffers ``test_mode`` with its case analysis
       lifted
     - top electrical: 3.735 ns of slew at ``u_queue3/test_mode``
   * - four rows of cuts in each of the top's M5 to M8 stacks
     - top DRC: 809 M6 shapes over 0.64 um (M6.W.2)
   * - outlines from the routed area at 52%: ``tm_queue`` 118.584 um and
       ``tm_flow`` 220.86 um wide
     - 49.5% and 53.9% routed
   * - the bump feed points of the top at its new outline
     - top IR: the configured feed points lay on no M9 wire
   * - the top's shift-mode entry for the reset pins is removed from its
       sign-off configuration
     - top crossings: the entry matched nothing, since sign-off does not
       search the shift mode
   * - the ECO stage repairs twice, and buffers nets that repair leaves over
       the slew limit
     - run 12's flow partition lost 36 ps between its ECO repair and its
       reroute; run 13's first queue sign-off (below)

The APB change first made the bench's weight-share check fail (77 to 29).
A trace of that run showed the scheduling rule held for every tag and the
check's window ended inside a batch of eight departures of one weight, so
the check now counts whole batches (T1 in the design review table). The
bench passes at every level with 226 departures per 1,000 cycles, two fewer
than before, since the workload's configuration accesses now take one
``apb_clk`` cycle more.

Queue partition
---------------

.. list-table:: Queue partition, own reports (SS in ``func``, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - detailed placement
     - +19.1 ps
     - +9.8 ps
     -
   * - clock tree
     - +20.1 ps
     - +5.6 ps
     -
   * - global route
     - +12.0 ps
     - +9.6 ps
     - no overflow
   * - detailed route, own extraction
     - +16.1 ps
     - +8.2 ps
     - 8 passes to no marker, 1 h 19 min on 4 threads
   * - final, own extraction
     - +28.8 ps
     - +5.4 ps
     - SRAM paths 486.4 ps in, 840.4 ps out

The ECO stage changed 37 cells and rerouted their 69 nets in the session of
the changed nets, from 214 markers to none in four passes. The final
database has 37,616 standard cells (1,785 of them taps), 26.3% of them SLVT,
and its utilization is 52.5% (``scripts/check_utilization.tcl``), within a
point of the target for the first time.

The first ``signoff run signoff/tm_queue.toml -j 4 --record`` on this
database ended in SIGNOFF FAIL with 25 checks passed and one failed,
electrical::

    fail slew/func/SS: 2 pins over; worst u_heap.u_sram.g_macro[3].u_sram.raddr_q[1]$_DFF_P_/D
    0.2946 ns (at most 0.25), _51074_/Y 0.288 ns (at most 0.25)

The driver is an ``AOI21x1``, the largest of its kind, 30 um from its flop.
The net was over the limit already in the detailed route, and the ECO's
``repair_design``, which works on extracted parasitics there, counted it
and inserted nothing. The ECO stage was changed twice while the run went
on: it now repairs the routed result a second time after its reroute, and
it gives every net that repair leaves over the slew limit a ``BUFx4``
halfway between driver and loads. The stage was run again from the same
detailed route (``make tm_queue-routed THREADS=4`` at ``a492ec7``): the
first pass buffered ``_33594_`` with the rest of its 39 cells and rerouted 73
nets from 214 markers to none, and the second pass found nothing to
change. Setup and hold came out as before (+28.8 ps, +5.4 ps), with 37,617
standard cells.

The second run (``signoff run signoff/tm_queue.toml -j 4 --record``, 40
min) ended in SIGNOFF PASS with 26 checks, at +28.8 ps and hold +5.0 ps.
Its IR check gives 0.48% on VDD and 0.38% on VSS.

.. image:: images/r13_tm_queue_final.png

Flow partition
--------------

The wider outline did not help the flow partition. Its placement came out
at -2.2 ps and its tree at -25.7 ps, as in run 12, but global routing left
1,230 overflows before repair and 1,179 after it, against 140 and 304 in
run 12, nearly all in the centre band and along the schedule macros of banks
3 and 4 under the pins. The worst path at global route (-122.4 ps) ends in
the read enable of bank 0's schedule macro at the far west, from
``u_sched.close_index`` through an ``OR4x1`` that drives 28.9 fF with
327 ps of slew.

Detailed routing took 17 passes and 2 h 38 min on 8 threads and stopped at
218 markers (149 shorts, 40 end-of-line keep-outs, 11 metal spacings), all
but one between x = 100 and 120 um and y = 60 and 100 um: at the back-to-back
schedule macros of banks 3 and 4 (63 markers name one of them) and in the
rows just below them. Run 12 had its markers in the same place, 12 of them.
The pins of the partition stand over this pair, so the nets from the pins
come down over the macros, where M2 and M4 are blocked, and turn in the rows
under them.

.. list-table:: Detailed route of the flow partition, markers after each pass
   :header-rows: 1

   * - passes 1 to 4
     - passes 5 to 8
     - passes 9 to 12
     - passes 13 to 17
   * - 21,696, 4,683, 3,824, 585
     - 402, 336, 327, 322
     - 297, 294, 252, 245
     - 237, 220, 219, 218, 218

The ECO stage was not run on this database. Its repair and full reroute
took about 1 h 30 min in run 12, and the top could not have been built on
its result in this session. The stage was stopped as it began, the detailed
route was copied to ``eco.odb`` (and its marker report to
``reports/eco_drc.rpt``), and ``make tm_flow-routed THREADS=8 -o
build/tm_flow/eco.odb`` went on from the final stage. The final database is
therefore the detailed route with fill.

.. list-table:: Flow partition, own reports (SS in ``func``, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS, TNS, failing endpoints
     - hold WNS
   * - detailed placement
     - -2.2 ps, -3.7 ps, 2
     - +10.2 ps
   * - clock tree
     - -25.7 ps, -56.0 ps, 3
     - +8.4 ps
   * - global route, before repair
     - -120.2 ps, -41,245.9 ps, 1,111
     - -14.2 ps
   * - global route, after repair
     - -122.4 ps, -2,679.4 ps, 226
     - +0.6 ps
   * - final (detailed route), own extraction
     - -170.4 ps, -2,095.1 ps, 172
     - +0.9 ps

The final database's utilization is 52.0% (before the ECO's cells), its
SLVT share 8.1%, and every SRAM path keeps at least 391.1 ps. The worst
paths after routing are ``u_sched.close_index[1]`` to bank 0's read enable
(-170.4 ps), the admit stage's ``admit_enq_flow`` to the enqueue output
registers (-72.1 ps), and ``arr_data[24]`` into ``u_meter.handover_flow``
(-68.6 ps), whose 470 ps outside leaves the partition's input logic about 650 ps for
some twelve cells.

``signoff run signoff/tm_flow.toml -j 4 --record`` on this database ended
in SIGNOFF FAIL with 22 checks passed and four failed: routing (the
router's markers), lvs (12 shorts, one of them joining ``VDD``, ``VSS``
and two signal nets), slack (-170.4 ps setup on 172 endpoints, hold
met) and electrical (596 pins over 250 ps of slew at SS, worst 567 ps,
none of them at a macro's write mask). Structure passes, now that no input
of the partition goes unread.

.. image:: images/r13_tm_flow_congestion.png

.. image:: images/r13_tm_flow_final.png

Top
---

The top was built on the queue partition's final views and the flow
partition's global-route views, since the flow partition's route ended
late in the session. Run 12 showed that the flow partition's insertion delay
moves little between those stages (254.9 ps in its global-route view,
247.8 ps in its final one) while the queue partition's moves a lot (211.9 ps
and 175.3 ps). The tree builder balanced all five partition pins to within
17 ps of the top's flops (``reports/cts_partition_clocks.txt``, 242.3 ps
inside the flow partition and 172.7 ps inside each queue copy).

.. list-table:: Top, own reports (SS in ``func``, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - detailed placement
     - +17.0 ps
     - +12.1 ps
     - 6 tie cells placed at their loads, ``test_mode`` buffered at its pin
   * - clock tree
     - +28.4 ps
     - +9.9 ps
     -
   * - global route, before repair
     - +15.6 ps
     - -2.5 ps (5)
     -
   * - global route, after repair and second route
     - -16.8 ps (2)
     - +9.5 ps
     - no overflow
   * - detailed route
     -
     -
     - 5 passes (2,688, 522, 452, 21, 0), 1 h 1 min on 5 threads
   * - final, own extraction
     - +24.6 ps
     - +6.7 ps
     - views as built
   * - final, on both partitions' final views
     - +24.6 ps
     - -1.1 ps (1)
     -

The two paths that missed at global route run from the core reset
synchronizer's output (``u_core_reset.sync_q``) to the reset gates of
``dep3_valid`` and ``hl3_ready`` at the far east, about 700 um away; the
final extraction meets them. The one hold miss on the final views is
``u_flow/bist_fail[5]`` into ``bist_fail_q[25]``, by 1.1 ps at FF, where the
flow partition's clock-to-output changed between its global-route and final
views. The top's power grid now has no M6 shape taller than 0.396 um.

Once the flow partition had its final database, its views were written
from it (``make top-views PARTITION_STAGE=final -o build/tm_flow/eco.odb
-o build/tm_queue/final.odb -o build/tm_queue/final.gds``) and the routed
top was timed and streamed on them without being built again (``make
top-routed PARTITION_STAGE=final`` with ``-o build/huila_tm/final.odb`` as
well). The same targets without the first ``-o`` would have run the flow
partition's ECO stage, which the run left out.

.. image:: images/r13_huila_tm_final.png

``signoff run signoff/huila_tm.toml -j 8 --record`` on the top with both
partitions' final views ended in SIGNOFF FAIL after 1 h 30 min, with 20
checks passed and seven failed: macros, ir, drc, lvs, slack, electrical and
levels (the flow partition's run failed, and the queue partition's report
still held its first run when the top read it). Its DRC, on 195 of 975
windows, found two M4 spacing markers (M4.S.1) at (381.76, 99.10), beside
the flow partition's north edge, and no M6 width error.

.. list-table:: The top's failed sign-off checks, run 13
   :header-rows: 1

   * - check
     - what it found
   * - electrical
     - 70 pins over 250 ps of slew at SS, worst 354 ps at ``place2512/A``,
       on channel nets of 77 to 170 um that the top's repair estimated
       shorter; the top's flow has no repair after detailed routing
   * - slack
     - hold -1.1 ps at FF on ``u_flow/bist_fail[5]`` to ``bist_fail_q[25]``
   * - macros
     - the flow partition's abstract differs from the one the top was made
       with, its global-route view
   * - ir
     - 4.88% on VDD and 11.21% on VSS against 2%, at the flow partition's
       centre (376, 63)
   * - lvs
     - one short between ``VDD`` and three of the top's nets
   * - drc
     - two M4 spacings at (381.76, 99.10) in the 195 windows drawn
   * - levels
     - the partitions' own runs had failed when the top read them

Structure and crossings pass, so the unread ``apb_penable`` and the
unmatched reset entry of run 12 are gone, and ``test_mode`` no longer
appears among the slew failures. The IR figure is the top's first, since
run 12's feed points were stale. It comes with this run's four rows of cuts
in the stacks from M5 to M8, which cut the vias between the top's M8 straps
and the partitions' M5 straps to about a third; the next run must weigh the
M6 width rule against that.

Pin placement of the flow partition
-----------------------------------

The flow partition's markers and overflows sit where its pins stand over
the back-to-back schedule macros of banks 3 and 4. A trial on the same
netlist, in a worktree of its own, put the ports in two groups over the two
middle channels only: the arrival and control ports over the western one,
the look-ups and returns over the eastern one (``flow/tm_flow.cfg.tcl`` as
committed after this run; ``make tm_flow-grt THREADS=8``).

.. list-table:: Flow partition, pins over the macros against pins over the channels
   :header-rows: 1

   * - figure
     - run 13, one group
     - trial, two groups
   * - detailed placement
     - -2.2 ps
     - +18.9 ps
   * - clock tree
     - -25.7 ps
     - -7.7 ps
   * - global-route overflow after the tree, after repair
     - 1,230, 1,179
     - 58, 75
   * - global route after repair (setup, failing endpoints, hold)
     - -122.4 ps, 226, +0.6 ps
     - -27.7 ps, 8, +5.1 ps

The worst paths of the trial at global route start at ``test_mode``, which
the flow leaves free and sign-off holds at 0 in ``func``, and at
``arr_valid``. The next build of the flow partition takes the two groups.

.. image:: images/r13_tm_flow_split_pins_congestion.png

Scan and the project's own checks
---------------------------------

``make scan-shift`` on the three final netlists (the queue partition's
before its ECO rerun, which added one buffer) passes through all 16 chains:
three of 1,465 flops in each queue copy, three of 1,488 in the flow
partition and 1,048 in the top, 201,328 cells in all.
``scripts/check_utilization.tcl`` gives 52.5% for the queue partition and
52.0% for the flow partition, ``check-slvt`` 27.6% and 8.1%, and
``check-sram-slack`` at least 486.4 ps and 391.1 ps. Flat timing,
``check-layers`` and ``check-channels`` were not run on run 13's data, and
``make signoff`` did not run as one command: its steps were run one by one
as above, without the flow partition's ECO stage.
