Run 24: the flow partition with the schedule-side repairs, to global route
==========================================================================

Run 24 takes the flow partition at ``360d4d8`` from synthesis to global
route, to judge it there before any detailed routing. The RTL carries every
change since run 22: the added shaper deficits and the close that leaves
what was admitted since its read, the return beside its own flow's admits
and the new valve, the parity folds and the bypass at each macro's output,
and the port rings' look-ahead registers with the read arbitration formed
across the ports at once. The floorplan and outline are those of the RTL
freeze. ``90af5f3``, which followed, only rewrites one vector of the
arbitration for Icarus, with the same logic.

How it was run
--------------

``make tm_flow-grt THREADS=4`` in a checkout of its own with an empty build
folder, started at 20:02. The stage's repair after global route was not
waited for, because the route before it decides the question; the run was
stopped at 21:09 in that repair.

A trial at ``c3d1822`` (before the close change) had shown two things.
With the flow's sessions leaving ``test_mode`` free at the port budget of
470 ps, its paths through the new bypass at every macro output set placement
at -381.0 ps, a miss that sign-off, which holds ``test_mode`` by case
analysis, cannot see; ``be42f76`` times it from the clock edge in the flow,
and the same placement then read -34.0 ps at 60.4%. That trial's global
route before repair read -298.6 ps with 13,117 overflows.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (``1015318``)
     - run 24
   * - flops (synthesis)
     - 4,665
     - 4,988 (three chains would need 1,663 each)
   * - cells after placement (taps and ties included)
     - 69,336
     - 73,482 (10,649 buffers)
   * - utilization after placement
     - 59%
     - 62.0%
   * - setup after placement (SS)
     - -315.9 ps, 2,097 endpoints
     - -133.6 ps, 956 endpoints, -45.4 ns in all
   * - out of the macros after placement
     - not recorded
     - -27.2 ps (into them +368.8 ps)
   * - setup after the tree (SS)
     - -338.7 ps
     - -134.2 ps, 988 endpoints
   * - global route before repair, setup
     - -450.8 ps, 3,344 endpoints
     - -645.8 ps, 3,451 endpoints, -488.3 ns in all, hold -32.0 ps
   * - global-route overflow before repair
     - 11,517
     - 20,704 (M2 9,366, M4 10,137, M3 967, M5 234)

The worst paths after placement start at the admit lane's enqueue flow
register and end in the admit lane's views (``known3_q``, ``record_q``):
the close now compares the port's oldest flow with the additions of the
last three cycles, sums them and adds the result into the views, a path the
close change brought in::

    -133.6  u_sched.admit_enq_flow[3]$_DFF_P_/QN  u_sched.u_admit.known3_q[27]$_DFF_P_/D
    -130.9  u_sched.admit_enq_flow[6]$_DFF_P_/QN  u_sched.u_admit.record_q[26]$_DFF_P_/D

At global route the same paths, now starting at the close patch register
``closes``, lose another 500 ps to wires detoured around the overflowing
macro row, and the macro outputs read -257.3 ps::

    -645.8  u_sched.closes[66]$_DFF_P_/QN  u_sched.g_bank[0].u_sram.write_sources[5]$_SDFF_PP0_/D
    -631.8  u_sched.closes[66]$_DFF_P_/QN  u_sched.g_port[2].u_port.oldest_bank[1]$_DFF_P_/D
    -630.1  u_sched.closes[66]$_DFF_P_/QN  u_sched.u_admit.known3_q[27]$_DFF_P_/D

The router's last report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              517956        341526           65.94%             8 /  1 / 9366
    M3              661883        419360           63.36%             1 / 10 / 967
    M4              515346        239577           46.49%             9 /  1 / 10137
    M5              459215        114844           25.01%             1 /  6 / 234
    Total          2154400       1115307           51.77%            19 / 18 / 20704

.. image:: images/r24_tm_flow_placed.png
   :alt: flow partition after placement, run 24

Decision
--------

The partition is not routed. It does not fit the RTL-freeze outline: it
places at 62% against 52% routed, and its global route overflows over the
schedule macros' row. Its flops exceed the three chains' 4,800. The next
run needs the outline, the macro rows and channels derived again from this
netlist, fewer flops (the ring's size and the look-ahead copies are the
large items), and the close's new path into the admit lane's views
registered.

Not run: the stage's repair, detailed routing and everything after it, and
the top.
