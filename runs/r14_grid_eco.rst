Run 14: the flow partition's split pins, the top's grid and ECO stage
=====================================================================

Run 14 rebuilt the flow partition with its ports in two groups (committed
in ``a8e16fd``) and the top with a new power grid, an ECO stage and a relink
stage, on run 13's queue partition (``8ece8a5``, signed off). It was meant to
close the flow partition and to move the top's IR drop, slew and hold misses,
and its abstract mismatch, towards sign-off.

How it was run
--------------

- ``tm_flow``: ``make build/tm_flow/eco.odb THREADS=8`` in a worktree at
  ``6fd422c``, resumed at detailed routing from the placed and globally routed
  databases of the pin trial of run 13 (same commit content for every stage
  before it); then ``make tm_flow-routed`` for fill, GDS and timing.
- ``huila_tm``: in a second worktree at ``af9284e``, ``make top-eco
  PARTITION_STAGE_tm_queue=final PARTITION_STAGE_tm_flow=route THREADS=6``,
  with make's ``-o`` on the queue partition's final database and GDS and on
  the flow partition's routed database, so that the top started from the
  flow partition's routed views while that partition's ECO stage was still
  running.

The machine was shut down while the top's ECO stage was rerouting, at
``e03683b``. The top's relink, final and sign-off stages, and the flow
partition's sign-off, were not reached, and every database, report and
layout picture of the run was lost with the machine. The figures below are
the ones read from the logs while the run went on, so this record has no
picture.

Top grid trials
---------------

Before the run, ``analyze_power_grid`` on run 13's top scan database, with
sign-off's power figures, layer and cut resistances and feed points, placed
the top's IR drop (see the floorplan document, Power grid and bump sites).
Run 13's grid reproduced sign-off's 4.87% and 11.21%. The drop lay in the
partitions' 0.12 um M5 supply pins, where sign-off attaches each
partition's current at the middle of each pin, and in the four-row stacks
under 1.6 um M8 straps every 10.8 um that reached them. Run 14's grid (0.6 um
M8 straps every 2.7 um a supply, 2.0 um M9 straps every 6 um) read 3.87% and
3.64% in the same trial; widening the flow partition's M5 pins to 0.36 um read
1.57% and 2.01% on top of it.

A first top on run 13's partition views with this grid (``af9284e``, stopped
at detailed routing when the flow partition's routed views arrived) had 123
global-route overflows after the tree and 102 after repair, against none in
run 13, all over the flow partition's north-west corner and in the channel
above it (x 280 to 340 um, y 100 to 126 um): the stacks under every M8 strap
cut the M6 tracks there every 5.4 um.

Flow partition
--------------

With its ports in two groups, the flow partition routed in 14 passes and 1 h
17 min on 8 threads to 2 markers (an M4 short at the write data of the
schedule macro of bank 6), where run 13's had stopped at 218. The ECO stage
then took the extracted database from -70.2 ps on 101 endpoints to -18.1 ps
on 4.

.. list-table:: Flow partition, SS in ``func``, the flow's own extraction
   :header-rows: 1

   * - step
     - WNS (ps)
     - endpoints
     - hold (ps)
     - markers
   * - detailed route
     - -70.2
     - 101
     - +5.6
     - 2
   * - ECO repair, pass 1 (867 nets changed, whole reroute 1 h 23 min)
     - 
     - 
     - 
     - 10
   * - pass 2 (118 nets changed), dropped for one more marker
     - 
     - 
     - 
     - 11
   * - macro round 1 on pass 1, dropped for one more marker
     - 
     - 
     - 
     - 11
   * - final (pass 1)
     - -18.1
     - 4
     - +2.2
     - 10

The worst path before the ECO ran from ``test_mode`` to ``scfg_rdata``,
which the partition's own constraints leave free and the top holds
constant in ``func``. After it, the four misses ran from ``arr_valid`` to
``u_meter.handover_flow[9]`` (TNS -35.8 ps). The ten markers were M2 to M4
spacings and shorts at the bank macros near (102, 70) and (145, 32). Twenty
pins stayed over the slew limit at SS, the worst 273.5 ps against 250 ps.
The routed partition kept 52% utilization.

The ECO stage's rule keeps a pass only if it adds no marker. Pass 2 cut
the worst slack further but was dropped for one marker more, and the macro
round was tried only on pass 1's database. A marker limit that weighs the
slack a pass gains is still to be chosen.

Top
---

.. list-table:: Top, SS in ``func``, on the flow partition's routed views
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold at FF (ps)
     - overflow
     - markers
   * - detailed placement
     - +36.5
     - not run
     - not run
     - not run
   * - clock tree
     - +32.2
     - +9.6
     - not run
     - not run
   * - global route (after repair)
     - -43.5
     - -35.3
     - 121, then 94
     - not run
   * - detailed route, the flow's extraction
     - -13.0
     - -24.2 (69 endpoints)
     - 
     - 0

The tree put the partitions' clock pins between -10.8 ps and -2.0 ps of
each other. The worst global-route paths ran from ``scan_in[11]`` to
``u_queue3/scan_in[2]`` and from ``scan_en`` to the scan-enable pins, which
sign-off times in ``shift`` only. Detailed routing cleared every marker in
seven passes (2,725, 621, 635, 40, 4, 4, 0) and 1 h 15 min, with
240,073 um of wire. Before the ECO, 138 pins were over the slew limit. The
ECO stage's repair changed 883 nets, and their reroute was at 30% of its
first pass with 1,689 violations when the machine stopped.

Outcome
-------

Run 14 closed the flow partition's routing (10 markers against 218) and
brought its slack to -18.1 ps, without a sign-off run. The top grid alone
cannot bring the drop under 2%, so run 15 widens the partitions' M5
supply straps (see :doc:`r15_wide_straps`).
