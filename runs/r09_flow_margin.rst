Run 9: the flow partition with a routing margin
===============================================

Run 6 left 682 global-route overflows in the flow partition, 471 of them over
the back-to-back schedule macros of banks 3 and 4 under the pins, and
proposed to split the pins into two groups over the channels beside those
macros. Three floorplans were taken through the clock tree and global routing
with ``make tm_flow-grt``, the third one in a copy of the checkout with its
own build folder. Synthesis gave 45,753 cells, as in run 6.

.. list-table:: Global routing after the clock tree, before repair
   :header-rows: 1

   * - trial
     - change against run 6
     - overflow (M2 / M3 / M4 / M5)
     - placed WNS
     - utilization after the tree
   * - 1
     - pins in two groups, over the two middle north channels only
     - 7,769 (2,611 / 470 / 4,564 / 124)
     - +19.0 ps
     -
   * - 2
     - none (run 6's floorplan, now with the tree)
     - 704 (115 / 109 / 449 / 31)
     - +2.7 ps
     -
   * - 3
     - core margin 4.32 um instead of 2.16 um
     - 140 (51 / 42 / 39 / 8)
     - +8.7 ps
     - 53.0%

Splitting the pins made it far worse, with or without the tree (7,722 on the
placed database alone). 6,714 of its overflows lay over macros, on nets that
joined the two pin groups' logic across the schedule macros between them and
across the metering pairs beneath. With one group over the macros, port nets
reach the band between the rows on M5, which is free over the macros, and
only the nets that turn sideways under the pins are short of M2 and M4
tracks. The wider margin gives them a strip of 4.32 um between the macros and
the die edge, and does the same for the metering row at the south edge.

The third trial went on. Its core has 368 rows and 20,335 um2, so the
partition is at 53.0% after the tree, above the 52% that the outline was
sized for.

``make tm_flow-routed THREADS=8`` then took the third trial on. Global
routing and its repair changed twice in this run. The first repair rerouted
incrementally after each change and stopped with ``GRT-0232`` (congestion too
high) where the first route had left overflow, so the stage now repairs on
the routes' parasitics and then routes the whole partition again.

.. list-table:: After the clock tree (SS in ``func``, the flow's own reports)
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
   * - clock tree (placement estimates)
     - -22.7 ps
     - -31.1 ps
     - +7.1 ps
     -
   * - global route, before repair
     - -204.2 ps
     - -136,082 ps
     - -12.9 ps
     - 140
   * - after repair and the second route
     - -55.7 ps
     - -6,970 ps
     - -12.7 ps
     - 304

The worst path before repair ran from a look-up slot's scan flop
(``u_sched.u_lookup.g_slots[0].u_slots.entry_q[0]``, an ``SDFHx1``) through
the bank hash to bank 0's read enable at the west edge. The flop drove
28.8 fF at 378 ps of slew, and the capture clock came 48 ps early. Repair
brought the worst path to -43.7 ps on the first route's parasitics, and the
second route, with different detours, left -55.7 ps and 36 hold misses.
Detailed routing ran all 64 passes in 2 h 57 min on 8 threads (18 GB at
its peak) and left 37 markers, from 20,533 after its first pass::

    violation type: Short
        srcs: net:_01870_ inst:u_sched.g_bank\[3\].u_sram.g_words128.u_macro
        bbox = (101.6530, 96.2400) - (106.4560, 96.2640) on Layer M4

36 are M4 shorts of 18 nets that the router took across the back-to-back
schedule macros of banks 3 and 4, inside their obstruction, each reported
against the macro and against a supply bar, and one is a V4 cut spacing.
They lie where global routing had left its overflow, under the pins.

.. list-table:: Routed, before the ECO stage's repair (own extraction, SS in ``func``)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS, failing endpoints
     - -88.2 ps, -10,694.5 ps, 591
   * - hold WNS, failing endpoints
     - -7.1 ps, 11
   * - SRAM paths, in and out
     - 328.3 ps, 229.0 ps
   * - wire
     - 493,800 um

The worst paths start at ``u_sched.admit_enq_flow[3]`` and end in the admit
stage's ``known3_q`` register, and next come the look-up slots into bank 1's
read address. The ECO stage's repair, on those parasitics, changed 716 cells
and brought its own estimate to -7.2 ps with hold met (+5.4 ps), and it
rerouted 1,362 nets. Its detailed routing, the marker rounds at the macros,
fill, GDS and sign-off had not ended when the session closed, so the flow
partition has no GDS yet.
