Run 20: ``make signoff`` with the ECO stage's edge-strip blockages
==================================================================

Run 20 is ``make signoff`` at ``a3f8582``, which changes only the ECO stage
(``flow/eco.tcl``) after run 19: up to five passes of repair and routing,
V4 and M5 blocked over each register file's free M4 edge strips in every
routing session, and a hold margin of 15 ps at the top.

How it was run
--------------

``make -j3 signoff THREADS=7`` in a checkout of its own, started at 16:19
and ended at 21:33 with status 2 (the top and the project's own checks
fail).
Its build folder began as a copy of run 19's, and the stages hash their
inputs' content, so each partition started again at its ECO stage (the
first stage that reads ``flow/eco.tcl``), and the top from its floorplan,
which reads the partitions' new views. Synthesis, placement, the clock
tree, global and detailed routing of both partitions are run 19's, at
``5f9a8a3``, whose flow up to the ECO stage is the same as ``a3f8582``'s.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup (SS)
     - hold (FF)
     - failing checks
   * - ``tm_queue``
     - SIGNOFF PASS, 27 checks
     - +32.5 ps
     - +1.0 ps
     - none
   * - ``tm_flow``
     - SIGNOFF PASS, 27 checks
     - +11.5 ps
     - +5.4 ps
     - none
   * - ``huila_tm``
     - SIGNOFF FAIL, 27 pass
     - -29.2 ps (output ``dep0_valid``, 2 of 177 output endpoints)
     - +0.1 ps
     - slack (output setup); levels now pass

Queue partition
---------------

The ECO stage ran two passes (116 then 6 changed nets), and a third repair
changed nothing. Sign-off gives run 19's figures: +32.5 ps setup, +1.0 ps
hold, IR drop 0.40% on VDD, no routing violation.

.. image:: images/r20_tm_queue_final.png
   :alt: routed queue partition, run 20

Flow partition
--------------

Global and detailed route are run 19's (66 overflows, 96 after repair;
detailed route without a marker at -98.5 ps). The ECO stage:

.. list-table::
   :header-rows: 1

   * - pass
     - slack before repair
     - cells changed
     - nets rerouted
     - markers after routing
   * - 1
     - -98.5 ps, 78 endpoints
     - 467
     - 968 (every net)
     - 4
   * - 2
     - -30.4 ps, 16 endpoints
     - 25
     - 53
     - 0
   * - 3
     - -53.5 ps, 5 endpoints
     - 13
     - 29
     - 0
   * - 4
     - -15.2 ps, 20 endpoints
     - 2
     - 4
     - 0
   * - 5
     - +11.5 ps
     - 0
     - 0
     - (not routed)

The first pass's four markers lay at the west edge of schedule bank 3
(``net13205`` on M2 and M3 against the macro's edge, ``_03797_`` on M4 from
the strip into the obstruction), and the second pass's routing cleared
them. Run 19 kept two M4 markers inside the macros' pin edges
through every pass and round. The slack swings between passes come from
the wire buffers that each repair inserts and times without parasitics;
the fifth repair found nothing to do on the routed and extracted result.
Sign-off:

::

    PASS  electrical   28 of 28 items passed
        (slew) 0 pins over; worst _54708_/A 0.2481 ns (at most 0.25)
    PASS  slack        54 of 54 items passed
    PASS  routing      6 of 6 items passed
        0 violations
    PASS  ir           2 of 2 items passed
        0.52349 % (at most 1), 3.3 mV at clkbuf_sram_27 (152.388, 96.39)
    SIGNOFF PASS tm_flow: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Before the run, two trials on run 19's third-pass database (outside the
build folder) compared blockages for the two marker nets: with only V4
blocked over the strips, 6 markers remained, the router having placed its
cuts over the blockage; with V4 and M5 blocked from the pins' depth and the
fourth pass's changed nets routed too, none remained. The same blockages
with only the two marker nets routed left two markers of another kind (an
M3 short at bank 4's edge and a short between two nets).

.. image:: images/r20_tm_flow_final.png
   :alt: routed flow partition, run 20

Top
---

The top started again from its floorplan on the partitions' new views. Its
first global route gave 115 overflows, 120 after repair (run 19: 123 and
106), with -41.0 ps setup and 19 hold misses on estimated wires, the worst
from the core reset synchronizer to ``dep0_valid`` and ``scan_en`` into port
1's steering registers. Detailed route ended without a marker, at -17.8 ps
setup and +1.5 ps hold on extracted wires. The ECO stage balanced the
partitions' clock pins (``u_flow`` from -40.1 ps to +10.3 ps against the
top's flops, ``u_queue2`` from -44.8 to +5.5, ``u_queue3`` from -40.6 to
+9.7, with two delay buffers each) and changed 681 nets in its first pass.
Their routing stopped once on a pin without access point (``DRT-1231``), and
the stage routed them again with that pin's net. Passes 2 to 4 started from
+11.3, -17.8 and +10.5 ps setup (hold +1.7, +15.1 and +14.6 ps) and changed
106, 20 and 3 nets; the fifth repair changed nothing. The flow's final report
reads +10.5 ps setup and +15.1 ps hold. Sign-off:

::

    FAIL  slack        49 of 51 items passed
        fail output_setup/func/SS: -0.029227 ns (at least 0), u_core_reset.sync_q$_DFF_PN0_/QN to dep0_valid; 2 of 177 endpoints miss, by 0.05411 ns in all
    PASS  ir           2 of 2 items passed
        1.8351 % (at most 2), 11.6 mV at u_flow (376.548, 62.64)
    PASS  levels       2 of 2 items passed
    SIGNOFF FAIL huila_tm (not signed off): 27 passed; failed: slack; open: goals

Hold now passes at every corner (+0.1 ps at FF, run 19: -0.3 ps), with the
15 ps repair margin. The two output misses (``dep0_valid`` and
``hl0_ready``) start at the core reset synchronizer, whose leaf is clocked
about 30 ps after the port budget's reference pin, and run through the
reset's buffer tree (612 ps from the flop's clock pin to the output). The flow's own
report read the same outputs at +10.5 ps, so its reference for the output
budget differs from sign-off's on this path; that was not resolved in this
session.

.. image:: images/r20_huila_tm_final.png
   :alt: routed top, run 20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run 20
     - run 19
   * - ``check-layers``, ``check-channels``
     - 0 failed; 16 channels, 0 failed
     - the same
   * - ``check-utilization``
     - 52.5% queue, 52.0% flow
     - 52.5%, 51.9%
   * - ``check-slvt``
     - 27.9% queue, 9.1% flow, 6.3% top
     - 27.9%, 9.1%, 6.5%
   * - ``check-sram-slack``
     - at least 484.1 ps (queue) and 387.0 ps (flow)
     - the same
   * - ``scan-shift``
     - 16 of 16 chains (23,092 flops)
     - the same
   * - ``check-flat`` setup at SS
     - -46.5 ps (``g_port[1].u_south.read_q`` into the flow partition's
       ``return_length_q[18]``), -30.0 ps and -25.6 ps (the two reset
       outputs)
     - -43.4 ps (inside the flow partition)
   * - ``check-flat`` hold
     - +12.1 ps at SS, +4.5 ps at FF
     - -5.1 ps, -8.1 ps on the ``hl*`` inputs
   * - ``check-flat`` skew
     - 81.3 ps at SS, 78.0 ps at FF, against 50
     - 90.1 ps, 55.1 ps
   * - ``check-flat`` queue budgets
     - ``u_queue3/scan_out`` 866.6 ps against 850 at SS; every pin within
       its budget at FF
     - 2 pins over

Flat insertion at SS now runs from 401.0 ps (``u_queue2``) to 431.9 ps
(``u_flow``), with the top's flops at 415.7 ps. The ECO stage's two delay
buffers ahead of the flow partition's clock pin put its flops 16 ps after
the top's, the latest of all, and the path from the top's port 1 into it
misses by 46.5 ps.

``runs/signoff.csv`` carries this run's figures for all three levels.
