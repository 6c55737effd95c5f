Run 29: the flow partition with every repair, routed and signed off
===================================================================

Run 29 takes the flow partition at ``37c2f6f`` from synthesis to GDS and
sign-off. Its RTL carries every repair of the schedule side, the valve's
mends (a count that follows one port and one of its banks, and a return
that goes ahead of its flow's dropped arrivals), the close that hands its
word to an admit of its flow, and three timing changes (the tag compare as
a borrow tree, the look-up hold decided a cycle ahead, the register
window's registered count). Its floorplan is run 27's: schedule banks 0
and 1 alone in the north row, banks 2 to 7 in the south row, in the outline
of 275.886 by 108.0 um.

How it was run
--------------

``make tm_flow-grt THREADS=8`` and then ``make tm_flow-routed THREADS=8`` in
a checkout of ``37c2f6f`` from an empty build folder, from 07:26.
Synthesis to global route with its repair took 34 minutes and detailed
routing 58 minutes. The first ECO stage was stopped while it routed its first pass,
because each of its passes would have routed every net again (2,110 changed
nets against a limit of 500), and ``972c019`` then let a later pass repair
only a routed result within 50 ps of met. The stage was started again with
that rule and stopped once more when the machine ran out of memory: its
routing session (25 GB) ran beside the top's detailed route and the queue
partition's ECO stage, and the kernel ended it. The third start's first pass changed the same 2,110 nets, and its routing
of every net along the kept guides stood at 793 markers after its fifteenth
optimization iteration of 16, where the detailed route had had 6. That
start was stopped, and ``07659a1`` applied the rule to the first pass as
well. The fourth start then measured the routed result and left it as it
was::

    eco: routed setup slack -180.6 ps, more than 50 ps from met, so no repair
    eco: pass 1 changed 0 nets
    eco: round 1 stopped, its result dropped: [ERROR DRT-1231] Pin u_sched.closes\[13\]$_DFFE_PP_/SE does not have access point
    eco: route.odb is the routed database

Its one round at the macros, which blocks the markers' boxes on M4 and
routes their net again, stopped on a pin without access point and was
dropped, so the detailed route stands with its 6 markers. The final stage,
GDS and the routed timing in every mode followed, and ``make
signoff-tm_flow SIGNOFF_CORES=4`` ran in the main checkout at ``07659a1``,
on a copy of this build folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 27 (run 26's netlist)
     - run 29 (``37c2f6f``)
   * - flops (synthesis)
     - 4,673
     - 4,711
   * - scan chains after stitching (limit 1,600)
     - 1,557, 1,558 and 1,558
     - 1,570, 1,570 and 1,571
   * - standard cells after placement (taps and ties included)
     - 70,624 (8,775 buffers)
     - 71,930 (9,546 buffers)
   * - setup after placement (SS), out of the macros
     - +16.9 ps
     - +11.9 ps, +22.9 ps
   * - setup after the tree (SS), hold, out of the macros
     - +20.8 ps, +8.0 ps
     - +11.6 ps, +8.1 ps, +11.6 ps
   * - global route before repair: setup, overflow
     - -154.3 ps, 40 (M2 9, M3 7, M4 13, M5 11)
     - -231.3 ps on 1,834 endpoints, 453 (M2 321, M3 33, M4 77, M5 22)
   * - global route after repair: setup, hold, overflow
     - -136.4 ps, +7.1 ps, 32
     - -173.8 ps on 1,347 endpoints (-48.1 ns), +1.2 ps, 141 (M2 79, M3
       32, M4 19, M5 11)
   * - detailed route: markers, setup with the flow's constraints, setup
       with ``func``'s (``test_mode`` and ``scan_en`` held at 0)
     - not run
     - 6 (5 shorts, 1 cut spacing), -180.6 ps on 1,350 endpoints, -128.1
       ps on 1,308 endpoints (-59.8 ns)
   * - final, the flow's routed timing in ``func`` and ``bist`` (SS setup,
       FF hold), and in ``shift``
     - not run
     - -128.1 ps on 1,308 endpoints, hold -1.0 ps on 2 endpoints; +5,119.1
       ps in ``shift``

The flow's own reports time ``test_mode`` and ``scan_en`` as signals, so
that hold is repaired on the test logic too. Their worst paths before the
repair at global route run through the test bypass of the schedule macros
(``observe_q`` of bank 6 into the return pipeline's ``r3_charge_q``) and
from ``test_mode`` into ``cfg_rdata``, which ``func`` holds still. With
``func``'s constraints the routed partition misses by 128.1 ps, in two
groups of one-cycle paths:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack, routed, ``func`` at SS
   * - schedule macro read data through the bank select and the tag
       compare into each port's ``vtime`` and ``crossing_q`` (bank 6 to
       port 1)
     - -128.1 ps
   * - return pipeline's ``r4_port_q`` into the admit lane's record, the
       port rings' lengths and entries and the ports' issue registers
     - -95.9 ps

The borrow tree took the compare's own depth down, but the read word still
crosses the schedule half from the farthest bank to every port in one
cycle, after 240 ps in the macro. Both groups are set by the RTL's cycle
boundaries, not by the floorplan or the repair: the read word needs a
register beside its bank before the compare, and the close's port needs a
cycle before the rings and the admit lane use it. Each adds a cycle to the
departure loop of the specification, so neither was tried in this run.

Global route overflowed more than run 27's on the same floorplan (453
before repair against 40). The overflows stand where run 27's did, on and
beside the south pair of schedule banks 3 and 4 (x 190 to 220 um, at the
pair's north end). The netlist has 1,306 more cells after placement than
run 26's, mostly buffers. Detailed routing nevertheless closed to 6
markers.

.. image:: images/r29_tm_flow_route.png
   :alt: flow partition after detailed routing, run 29

.. image:: images/r29_tm_flow_congestion.png
   :alt: global-route congestion of the flow partition before repair, run 29

Sign-off
--------

``make signoff-tm_flow SIGNOFF_CORES=4`` at ``07659a1``, 44 minutes::

    SIGNOFF FAIL tm_flow (not signed off): 23 passed; failed: routing, lvs, slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.12812 ns (at least 0), u_sched.g_bank[6].u_sram.g_words128.u_macro/rdata_out[44] to u_sched.g_port[1].u_port.vtime[4]$_SDFFE_PP0P_/D; 1297 of 11214 endpoints miss, by 59.95 ns in all
    fail output_setup/func/SS: -0.014288 ns (at least 0), u_sched.g_port[0].u_port.used_q[3]$_SDFF_PP0_/QN to lkr_flow[8]; 11 of 302 endpoints miss, by 0.05194 ns in all
    fail hold/func/FF: -0.000972 ns (at least 0), u_sched.g_bank[0].u_sram.lane_wdata[220]$_SDFF_PP0_/QN to u_sched.g_bank[6].u_sram.g_words128.u_macro/wdata_in[28]; 2 of 11214 endpoints miss, by 0.001251 ns in all
    fail slew/func/SS: 552 pins over; worst _106909_/A1 0.8572 ns (at most 0.25), _059497_/B 0.855 ns (at most 0.25)
    fail capacitance/func/SS: 1 pins over; worst place20118/Y 62.67 fF (at most 60)
    fail shorts: 2 shorts: net18076 to net19717 on M2 at 196.065 38.025 um, VSS to net19965 on M4 at 200.308 31.980 um

.. list-table::
   :header-rows: 1

   * - check
     - run 29
   * - setup, SS (``func``, ``bist``); output setup; hold, FF
     - -128.1 ps on 1,297 endpoints; -14.3 ps on 11 outputs; -1.0 ps on 2
   * - slew and capacitance
     - 552 pins over 250 ps at SS (worst 857.2 ps), one output at 62.7 fF
   * - routing, LVS
     - 6 markers (4 M4 shorts of one net with VSS at bank 3's macro edge,
       one M2 short and one V3 cut spacing at x 196 um), 2 shorts
   * - IR drop (VDD, VSS)
     - 0.52%, 0.86% (limit 1%)
   * - utilization, placed cells
     - 50.0%, 70,602
   * - coverage (lines, branches), mutants (all, control)
     - 99.3%, 98.1%, 26 of 30, 17 of 20
   * - clocks, DRC deck, equivalence, crossings, gate-level bench
     - pass
   * - power (workload, SS)
     - 114.1 mW

The ECO stage would have repaired the slew, the capacitance and the hold
as well as setup, and the rule of ``07659a1`` leaves all of them to a
result within 50 ps of met. A repair of the electrical limits alone, with
setup left as routed, was not tried in this run. The draws of mutants leave
flow 1, 5, 17 and 22 and control 97, 98 and 102. Control 97 inverts the
look-up hold's compare after a pop (``head_admitted_q``), one of the timing
changes of this RTL. The RTL's assertion on that register is not in the
mutated netlist, and no bench case catches the inversion, so the bench
needs one.

Not run or not met
------------------

The scan shift simulation passes through the partition's three chains on
its placed netlist (run 30) and has not run on the final one.
