Run 27: the flow partition with its schedule banks rearranged, to global route
===============================================================================

Run 27 takes the netlist of run 26 (``0c83d5b``) through a new floorplan of
the schedule half, in the same outline of 275.886 by 108.0 um. Schedule
banks 0 and 1 alone stand in the north row, at the two ends of one channel
116.97 um wide that holds the schedule's ports, port rings and look-up
lanes. Banks 2 to 7 stand in the south row: banks 2 and 3 in the wide
channel beside the metering half, banks 4 to 7 in two channels of 16.8 um at
the east end. The metering half is unchanged. The floorplan document derives
the arrangement (Flow partition, Tracks for the buses).

How it was run
--------------

``make tm_flow-grt THREADS=4`` in a checkout of its own from 05:34, with
run 26's build stage folder copied in, hashes included, so that synthesis was
reused and every stage from the floorplan on ran again. Floorplan to global
route with its repair took 50 minutes. Two other floorplans ran beside it and
were stopped after placement or the tree, once a global route of their
placed databases in a session of their own (the settings of
``flow/route_global.tcl`` without its repair) had judged them. The same
session route was run on run 26's placed database for comparison.
``scripts/check_floorplan.tcl`` passes on the global-route database (2,022
checks). Its build lies in ``build/tm_flow``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (``0c83d5b``)
     - run 27 (same netlist)
   * - standard cells after placement (taps and ties included)
     - 70,619 (8,835 buffers)
     - 70,624 (8,775 buffers)
   * - utilization after placement, after the tree, at global route
     - 48.2%, 49.1%, 49.4%
     - 48.0%, 48.9%, 49.3%
   * - setup after placement (SS)
     - +17.0 ps
     - +16.9 ps
   * - setup after the tree (SS), hold
     - +14.0 ps, +1.3 ps
     - +20.8 ps, +8.0 ps
   * - global route of the placed database, before the tree
     - 451 overflows (M2 59, M3 73, M4 304, M5 15), -288.9 ps
     - 114 overflows (M2 73, M3 20, M4 18, M5 3), -164.5 ps
   * - global route before repair, setup
     - -320.3 ps, 1,365 endpoints, -38.2 ns in all
     - -154.3 ps, 1,475 endpoints, -63.8 ns in all
   * - global-route overflow before repair
     - 706 (M2 85, M3 89, M4 513, M5 19)
     - 40 (M2 9, M3 7, M4 13, M5 11)
   * - after the stage's repair
     - -227.6 ps, 1,285 endpoints, -35.3 ns, hold +6.7 ps, 853 overflows
       (M2 96, M3 91, M4 640, M5 26)
     - -136.4 ps, 971 endpoints, -21.9 ns, hold +7.1 ps, 32 overflows
       (M2 11, M3 12, M4 9, M5 0)
   * - into and out of the macros after repair
     - +183.5 ps, -78.2 ps
     - +128.7 ps, -123.7 ps
   * - standard cells at global route
     - 72,759 (10,778 buffers), 8,634.0 um2
     - 72,799 (10,770 buffers), 8,593.8 um2

The router's own lines, before and after the stage's repair::

    M2              686229        360914           52.59%             3 /  0 /  9
    M3              865815        425263           49.12%             0 /  3 /  7
    M4              674244        244243           36.22%             2 /  0 / 13
    M5              600337        110032           18.33%             0 /  1 / 11

    M2              686070        362183           52.79%             2 /  0 / 11
    M3              865815        424544           49.03%             0 /  4 / 12
    M4              674244        253612           37.61%             3 /  0 /  9
    M5              600337        114515           19.08%             0 /  0 /  0

Of the 32 overflows after repair, 30 stand on and beside the south pair of
schedule banks 3 and 4 (x 196.13 to 212.85 um), at the west face of bank 3.

.. list-table:: Floorplans judged by the session route of the placed database
   :header-rows: 1

   * - floorplan
     - crossings of the busiest schedule pair
     - overflow (M2, M3, M4, M5)
   * - run 27
     - 1,244, 1,174
     - 114 (73, 20, 18, 3)
   * - run 27 with the channel of banks 4 and 5 22.38 um wide (pair of banks
       3 and 4 at 190.57 um)
     - 1,249, 1,205
     - 287 (42, 44, 195, 6)
   * - four schedule banks in each row, north pair of banks 1 and 2 at
       229.66 um, south pair of banks 5 and 6 at 204.93 um
     - 1,062, 1,098 (south), 914, 961 (north)
     - 2,444 (1,282, 221, 898, 43)
   * - run 26
     - 1,131, 1,112
     - 451 (59, 73, 304, 15)

Diagnosis. In run 26, 802 nets at global route crossed the north pair of
schedule banks 1 and 2, and 633 of the 853 overflows lay over it. The
channel east of the pair held 256 flops of the port rings and the 64 look-up
result registers, while the lanes of its own banks 2 and 3 kept 2 of their
30 flops there. The placer fills every channel to about the same density (35
to 43% in each channel and band section of the schedule half, 28% in the
channel of banks 6 and 7) and spread the rings from the ports' channel
across the pair. Nets of the rings and lanes then had pins in the north row
on both sides of the pair, and the band beside it, through which their
detours must run, had a full M3 (324 and 311 wires on 315 tracks). Moving
the pairs alone was not enough: with the north pair near the east end and
the south pair 8 um west of it, both pairs overflowed, most likely because
the traffic that passes one pair in the north row and the other in the south
row must change rows in the 8 um between them. With the rings in one channel
and no column under the ports, the busiest pair carries more nets than run
26's (1,244 against 1,131) and routes, and its far side holds mainly the
wrappers of banks 4 and 5. A wider channel for banks 4 and 5 put that pair 6
um further into the half and raised the overflow.

A placement blockage of 25% density over the passage of banks 3 and 4 was
considered, to leave more of its M2 to the nets that cross. Detailed
placement treats such a blockage as a full one: on the placed database it
moved 4,348 of the 4,467 cells out of the area, so it was not used.

The setup that is left after repair lies in three groups of paths:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack
     - endpoints
   * - register window select (``u_regs.select_q``) into the arrival path's
       ``cfg_rdata``, across the halves in one cycle
     - -136.4 ps
     - 7
   * - schedule macro read data into the ports' ``vtime`` and
       ``crossing_q``, through the bank select and a carry chain of 13
       majority gates
     - -123.7 ps
     - 76
   * - admit lane (``admit_last_flow``, ``admit_pending_flow``) into the
       port rings' lengths, slots and heads and the banks' read requests
     - -56.2 ps
     - about 400

The worst read path starts at bank 1, at the north channel's east end, and
ends in the ``vtime`` registers of ports 0 and 1, 70 to 90 um west, after 240 ps
in the macro and 211 ps in its first gate. Every port reads every bank, so
in each arrangement tried here some bank stood that far from some port.
Before repair the worst paths were the return pipeline's ``r4_increment_q``
into the enqueue tags (-154.3 ps).

.. image:: images/r27_tm_flow_grt.png
   :alt: flow partition at global route, run 27

Decision
--------

The floorplan is kept: the global route after repair leaves 32 overflows
against 853, and setup improves from -227.6 to -136.4 ps. Setup still misses
by far more than detailed routing can be expected to recover, and the paths
that miss are set by logic in one cycle across the half (the register
window's reply, the read word's carry chain into ``vtime``, the admit lane's
compare with every ring) rather than by overflow. They need RTL stages or
repair in the routed stages, since no floorplan of this half tried here
shortens them. Not run: detailed routing and everything after it, sign-off
of the partition, and the top, whose pin positions over the schedule channel
now differ from those of the previous abstracts.
