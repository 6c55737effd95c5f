Run 6: the flow partition's macros paired by group
==================================================

Three more floorplans of the flow partition were tried at the outline of run 5
(213.3 um by 108.0 um), each placed with ``make tm_flow-place THREADS=4`` and
globally routed on the placed database without a clock tree, in a separate
checkout of ``57398ac`` with the settings that landed in the commit of this
record. Synthesis there gave 45,753 cells.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (M2 / M3 / M4 / M5)
     - placed WNS, ``func``
     - standard cells (taps)
   * - run 5, A
     - bank pairs in two rows, open middle
     - 12,717 (5,789 / 943 / 5,654 / 331)
     - +16.4 ps
     - 52,420
   * - 1
     - bank pairs back to back, 35.48 um channels, rows aligned
     - 13,980 (2,418 / 294 / 11,225 / 43)
     - +19.6 ps
     - 51,407
   * - 2
     - as 1, the south row offset under the north channels
     - 12,623 (3,607 / 551 / 8,339 / 126)
     - +13.9 ps
     - 51,535
   * - 3
     - as 2, pairs by group: schedule macros north, metering macros south
     - 682 (115 / 102 / 431 / 34)
     - +2.7 ps
     - 51,242

In run 5, 686 of the 834 nets routed over macros were not the macros' own:
they joined channel logic to the middle across macros whose backs faced it.
Trial 1 lined the macros up so that only the band was left for 1,310
crossing nets against 1,178 usable tracks. Trial 2 gave every macro column
70 um of free height, and the crossings left were schedule read data with
their selects between banks 5 and 6 and write data between banks 1 and 2:
logic that joins the banks of one group. Trial 3 pairs two banks of one group
in each channel (banks 2k and 2k+1 facing, pairs back to back, the outer
macros flush with the core edges), which cut the wire demand by 11% and the
overflow by 95%.

.. image:: images/r06_tm_flow_congestion.png

471 of the 682 overflows are horizontal wires over the back-to-back schedule
macros of banks 3 and 4, right under the pins, and most of the rest lie at
the mouths of the two channels beside them. They come from 66 nets between
the two middle north channels, driven by 31 flops and 17 port input buffers,
because the pins above those macros put port logic on both sides of them.
The next step is to split the pins into two groups over the channels only.
The worst placed path, +2.7 ps, is ``arr_valid`` into
``u_meter.handover_flow[9]`` (the next is +22.2 ps), since the metering logic
now sits in the south, far from the north pins.

This arrangement gives up the plan's facing pair of each bank (finding R8),
and the change has not been reviewed again. Not run: the clock tree and any
stage after it, and utilization after routing (48.8% when placed).
