Run 21: ``make signoff`` on a new machine
=========================================

Run 21 is ``make signoff`` at ``b6722f7`` from an empty build folder, the
first on this machine. It carries two changes since run 20, each from one of
run 20's misses at the top: the flow reads the constraints after the wires
are annotated and ranks the budget reference registers at SS alone, as
sign-off does (run 20's flow read +10.5 ps at ``dep0_valid`` where sign-off
read -29.2 ps), and each south port takes its reset gate from a reset stage
beside its pins.

How it was run
--------------

``make -j3 signoff THREADS=6`` in a checkout of its own, started at 22:15.
Synthesis to global route of both partitions took about 11 minutes, the
queue partition reached SIGNOFF PASS at 00:11, and the flow partition's
sign-off ended at 03:20 with SIGNOFF FAIL. The top had passed its clock tree
when this record was written, so its sign-off and the project's own checks
belong to a later record.

Queue partition
---------------

Global route without overflow, detailed route to no marker, and an ECO stage
of three passes (the first changed 107 nets, the second 4, the third none).
Setup came out 21 ps below run 20's, since the budgets now count from the
register nearest the mean at SS on extracted wires.

::

    SIGNOFF PASS tm_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.021781 hold_slack_ns=0.00504 cell_area_um2=4861.3 core_area_um2=11847 power_mw=41.273

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - setup at SS (sign-off)
     - +32.5 ps
     - +21.8 ps
   * - hold at FF (sign-off)
     - +1.0 ps
     - +5.0 ps
   * - IR drop (VDD)
     - 0.40%
     - 0.40%
   * - cell area with macros
     - 4,855.8 um2
     - 4,861.3 um2
   * - ``scan_out`` setup slack inside (SS, flow's session)
     - not measured
     - 83.5 to 133.1 ps at 850 ps outside

The ``scan_out`` slack is what the queue partition budgets of ``119a870`` use
(910 ps outside on the chain outputs).

.. image:: images/r21_tm_queue_final.png
   :alt: routed queue partition, run 21

Flow partition
--------------

Global route left 63 overflows, 96 after repair, in the same places as run
19's: the corners of the channel mouths next to the back-to-back macros
nearest the centre (the south-west corner of bank 3's schedule macro at
x = 101.5 to 103.7 um, y = 69 to 72 um, and the north-east corner of bank
4's metering macro at x = 90.6 to 92.9 um, y = 37 to 39 um). The nets there
are the read data of those macros and the buffers of the buses that leave
both channels towards the pins in the middle of the north edge, so the
traffic of two channels turns at one corner of each. The congestion map:

.. image:: images/r21_tm_flow_congestion.png
   :alt: flow partition congestion after global route, run 21

Detailed routing left one marker, and the ECO stage's first pass changed 992
nets and routed all of them again (-115.9 ps before that repair, +5.6 ps
after). Its second and third passes changed 37 and 6 nets, and their
reroutes left 14 and 11 markers at the west pin edge of bank 3's schedule
macro (x = 101.97 to 102.23 um), the corner that global routing also found
full. Two marker rounds, each blocking the marker's box and rerouting its
nets, left 10 and then 7.

At about 02:53 a process kill meant for another build stopped the make in
the flow partition's final stage. ``make -j3 signoff THREADS=6`` was started
again on the same build folder, and since the stages hash their inputs'
content, it went on from the flow partition's final stage. Sign-off of the
flow partition:

::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: net9755 to net9937
    FAIL  routing      4 of 10 items passed
            fail rules/Lef58EolKeepOut/M4: VSS and _39381_ at 102.005 70.080 um
            fail rules/Metal_Spacing/M2: inst:u_sched.g_bank[3].u_sram.g_words128.u_macro and u_sched.g_bank[3].u_sram.macro_rdata[24] at 101.975 70.155 um
    FAIL  clocks       12 of 15 items passed
            fail slew/func/TT: 60.191 ps (at most 60), u_meter.refresh_load_word[50]$_DFFE_PP_/CLK; 2 of 4464 pins over
    setup_slack_ns=0.011853 hold_slack_ns=0.005321

25 checks pass, setup +11.9 ps and hold +5.3 ps among them. The short and
the routing markers are the ECO's marker rounds at that corner (net9755 was
rerouted in the second round), and the clock slew is 0.2 ps over on two
pins of one leaf. Run 20 had passed with the same floorplan after five ECO
passes on run 19's route. The cause is in the floorplan, not the router:
both channels' buses are turned at the corners nearest the pins. Nothing
was changed for it in this run, and the flow partition's RTL has since
changed (run 22), so the fix is to be judged on that partition's floorplan.

Top, to the clock tree
----------------------

The top reached its clock tree at 03:20. With the reset stages, the south
outputs keep +35.2 ps at the tree (``hl3_ready``) where run 20's reset tree
path had missed sign-off, but synthesis had merged the four equal stages into
one, port 0's, which drives every port's pins from the west. Commit
``a5f1be0`` keeps them apart. The tree balanced the partitions on their
views' latest register (191.8 ps inside a queue partition), which the clock
balance of ``b1249cb`` replaces with the mean insertion delay (154.9 ps):

::

    top flops    961  min   372.7  mean   400.1  max   486.5 ps
    instance   master         pin   inside   offset
    u_flow     tm_flow      160.1    241.7      1.7
    u_queue0   tm_queue     206.7    191.8     -1.6
    u_queue3   tm_queue     188.8    191.8    -19.5

.. image:: images/r21_tm_flow_final.png
   :alt: routed flow partition, run 21
