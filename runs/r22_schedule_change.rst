Run 22: the changed schedule side to global route
=================================================

Run 22 takes the flow partition with the redesigned schedule side (commit
``1015318``: a look-up lane, an in-flight ring of 9 entries and a return
queue for each port, and a return that reads the schedule word again) from
synthesis to global route, to judge it there before any detailed routing. The
floorplan, the outline of the RTL freeze and every flow script are those of
run 21.

How it was run
--------------

``make tm_flow-grt THREADS=4`` in a checkout of its own with an empty build
folder, started at 01:03. The stage's repair was not waited for, because the
route before it already decides the question.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (earlier schedule side)
     - run 22
   * - flops (synthesis)
     - 4,464
     - 4,665
   * - cells after placement (taps and ties included)
     - 53,122
     - 69,336
   * - buffers after placement
     - 6,428
     - 12,172
   * - utilization after placement
     - 50%
     - 59%
   * - setup after placement (SS)
     - +19.2 ps
     - -315.9 ps, 2,097 endpoints, -381.9 ns in all
   * - setup after the tree (SS)
     - +22.2 ps
     - -338.7 ps, 2,292 endpoints
   * - global route before repair, setup
     - -126.4 ps, 929 endpoints
     - -450.8 ps, 3,344 endpoints, hold -33.9 ps
   * - global-route overflow before repair
     - 63 (96 after repair)
     - 11,517 (M2 6,311, M4 4,521, M3 551, M5 134)

The worst paths start at each port ring's read pointer (``oldest_q``) and
end at the macros' read-request registers (``u_sched.g_bank[*].u_sram.raddr_q``,
``ren_q``), the ring's own counters and the admit lane's known-flow registers:

::

    -315.9  u_sched.g_port[0].u_port.oldest_q[1]$_SDFFE_PP0P_/QN  u_sched.g_bank[0].u_sram.raddr_q[0]$_DFF_P_/D
    -301.9  u_sched.g_port[3].u_port.oldest_q[1]$_SDFFE_PP0P_/QN  u_sched.g_port[2].u_port.used_q[0]$_SDFF_PP0_/D
    -295.9  u_sched.g_port[3].u_port.oldest_q[1]$_SDFFE_PP0P_/QN  u_sched.u_admit.known3_q[13]$_DFF_P_/D

The read arbitration of one cycle takes every port's ring entry by pointer,
compares its flow with the other requests and the admit lane, and selects
the request address of each of the eight banks. A port's ring pointer
therefore reaches every bank's request register and every other port's
lane through the compare, which is the placement's 69,000 cells and the
global route's overflow over the band between the macro rows.

.. image:: images/r22_tm_flow_cts.png
   :alt: flow partition with the changed schedule side after the tree, run 22

Decision
--------

The changed flow partition is not routed. Its RTL needs the arbitration
split over two cycles, with the ring entry registered ahead of the bank
select, before the partition is placed again, and its outline must then be
derived again from the routed area, since it places at 59% where the
earlier design placed at 50%. The specification's changes since the freeze
and the pending rows say so.

Not run: the stage's repair and second global route, detailed routing and
everything after it.
