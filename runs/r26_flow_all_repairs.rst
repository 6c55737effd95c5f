Run 26: the flow partition with every repair, in its new outline, to global route
=================================================================================

Run 26 takes the flow partition at ``0c83d5b`` from synthesis to global
route. Its RTL carries every repair of the schedule side: the close that
carries its own flow's admit write and the look-ahead of the arrival path,
the throttling valve, the unclipped deficits, the return that yields its
bank's read to its port's look-up, the port rings that move their entries at
each close, and the close's sum formed a cycle ahead. Its outline is the new
one of 275.886 by 108.0 um, with the metering macros in the west half and the
schedule macros in the east half, as the floorplan document derives it.

How it was run
--------------

``make tm_flow-grt THREADS=8`` in the main checkout from 01:17, with an
empty tm_flow build stage folder apart from an older synthesis that the
hashes replaced. Synthesis to global route, repair included, took 48
minutes. Detailed routing was not started, because the global route
overflows and setup is missed by more than 200 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 24 (``360d4d8``, RTL-freeze outline)
     - run 26 (``0c83d5b``, new outline)
   * - flops (synthesis)
     - 4,988
     - 4,673
   * - scan chains after stitching
     - three would need 1,663
     - 1,557, 1,558 and 1,558 (limit 1,600)
   * - cells after placement (taps and ties included)
     - 73,482
     - 70,635 (8,835 buffers)
   * - utilization after placement, after the tree, at global route
     - 62.0%, not recorded, not recorded
     - 48%, 49%, 49%
   * - setup after placement (SS)
     - -133.6 ps, 956 endpoints
     - +17.0 ps, none failing
   * - setup after the tree (SS), hold
     - -134.2 ps
     - +14.0 ps, hold +1.3 ps
   * - out of the macros after the tree
     - -52.6 ps
     - +14.0 ps (into them +288.3 ps)
   * - global route before repair, setup
     - -645.8 ps, 3,451 endpoints
     - -320.3 ps, 1,365 endpoints, -38.2 ns in all
   * - global-route overflow before repair
     - 20,704
     - 706 (M2 85, M3 89, M4 513, M5 19)
   * - after the stage's repair
     - not run
     - -227.6 ps, 1,285 endpoints, hold +6.7 ps, 853 overflows
       (M2 96, M3 91, M4 640, M5 26), out of the macros -78.2 ps

The outline and the cut flops did what they were for: the partition places
at 48% with chains within 1,600 flops, and every path meets timing after
placement and after the tree. The global route is where it fails.

Diagnosis. The overflow is horizontal and lies on top of the north row's
back-to-back pair of schedule banks 1 and 2 (x 196 to 213 um, y 70 to
104 um), 633 of the 853 overflows, with 50 more in the band beneath it and
51 beside the south pair of banks 5 and 6. The pair separates the two north
schedule channels, one holding the schedule ports and the port rings, the
other the wrappers of banks 2 and 3, and every net between them must cross
that column, either over the macros, where the router finds only a few
tracks, or through the 32 um band between the rows. Before the tree the
floorplan's own trial on an older netlist left 10 overflows there, so the
tree's buffers and the hold buffers at the macro inputs tip the column over.
The worst paths after repair run from the admit lane to the port rings'
lengths, which each close moves, and lose their slack to the wires detoured
around that column::

    -227.6  u_sched.admit_pending_flow[6]$_DFF_P_/QN  u_sched.g_port[0].u_port.lengths[24]$_DFFE_PP_/D
    -220.1  u_sched.admit_pending_flow[6]$_DFF_P_/QN  u_sched.g_port[0].u_port.lengths[29]$_DFFE_PP_/D

Before repair the worst were ``ret_valid[0]`` into the port's
``issue_nonzero_q`` (-320.3 ps) and the return pipeline's R4 port into a
port ring's lengths (-210.5 ps).

.. image:: images/r26_tm_flow_grt.png
   :alt: flow partition at global route, run 26

Decision
--------

The partition is not routed. The next run needs fewer nets across the
north schedule pair (the port rings and the wrappers of the banks they read
on one side of it, or the pair split so that the ports' channel reaches
all four north banks), and the rings' length registers fed from registers
nearer the close. Not run: detailed routing and everything after it, sign-off
of the partition, and the top.
