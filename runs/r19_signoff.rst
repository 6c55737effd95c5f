Run 19: ``make signoff`` with run 17's fixes
============================================

Run 19 is the second ``make signoff`` as one command, from an empty build
folder, with the changes made after run 17: ``scan_en`` and ``test_mode`` at
700 ps in the queue partition (``3ee9930``), the flow partition's arrival pins
at 300 ps outside (``f5630c6``), SRAM clock buffers 5.4 um apart
(``3dda1ba``), the top's ECO stage balancing the partitions' clock pins on
extracted wires (``fab327e``), delay cells at hold endpoints that the repair
leaves (``4f1abcb``), an own clock buffer for far register pins (``bd46187``),
and the partitions' typical views ahead of the top's sign-off (``f034a30``).

How it was run
--------------

``make -j3 signoff THREADS=7`` in a checkout of its own, started at
``5578ded`` at 08:43 and ended at 13:37. At 09:10, before the top's
floorplan had started, the checkout moved to ``5f9a8a3``, which changes only
``flow/top/floorplan.tcl`` (the partitions' edge strips blocked on M1 to M5).
No stage that had run by then reads that file, so every figure below belongs
to ``5f9a8a3``. The make ended with status 2, because the flow partition, the
top and the project's own checks fail.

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
     - SIGNOFF FAIL, 24 pass
     - -43.4 ps, 5 endpoints
     - +5.3 ps (flow's own report)
     - slack, electrical (4 pins at 270 ps slew against 250), routing
       (2 M4 spacing markers at macro pin edges)
   * - ``huila_tm``
     - SIGNOFF FAIL, 26 pass
     - +9.7 ps (output ``dep0_valid``), +50.1 ps register to register
     - -0.3 ps, 1 endpoint
     - slack (hold at ``hl1_flow[1]``), levels (``tm_flow`` fails)

Queue partition
---------------

The queue partition came out as run 18 built it at ``4f1abcb`` (the stages
hash their inputs' content, and none of the later commits touch them):
+32.5 ps setup, +1.0 ps hold, IR drop within its 1%, utilization 52.5%.
It is the first queue partition to pass sign-off inside ``make signoff``.

.. image:: images/r19_tm_queue_final.png
   :alt: routed queue partition, run 19

Flow partition
--------------

Global route: 66 overflows, 96 after repair, at -51.1 ps. Detailed route to
no marker at -98.5 ps. The ECO stage's first pass changed 968 nets and
routed every net again. The second started from -32.2 ps on 16 endpoints,
and its repair reached +11.0 ps with 13 wire buffers from ``repair_design``
and five resized cells; routed, the 65 changed nets gave -43.4 ps. Two M4
markers stood at macro pin edges, and the macro round moved each one track
down and was dropped.

::

    FAIL  slack        52 of 54 items passed
        fail setup/func/SS: -0.043409 ns (at least 0), u_sched.close_index[1]$_DFFE_PP_/QN to enq_tag[15]$_DFF_P_/D; 5 of 10720 endpoints miss, by 0.1613 ns in all
    FAIL  electrical   25 of 28 items passed
        fail slew/func/SS: 4 pins over; worst _57570_/A1 0.2702 ns (at most 0.25), _57420_/A1 0.2699 ns (at most 0.25)
    FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: _37836_ and inst:u_sched.g_bank[3].u_sram.g_words128.u_macro at 102.055 74.124 um, inst:u_meter.u_banks.g_macro[4].g_words128.u_macro and net10460 at 92.130 35.628 um
    PASS  ir           2 of 2 items passed
    PASS  clocks       15 of 15 items passed

IR drop now passes, 0.52% on VDD and 0.44% on VSS (run 17: 1.07% at bank 4's
stacked clock buffers), and the arrival pins' budget took ``arr_valid`` off
the worst paths. The worst path runs from the schedule side's close index
through the tag adder to the ``enq_tag`` registers, and its last 120 ps are
two ``BUFx2`` wire buffers driving 12 and 18 fF, inserted by the second pass
and timed there without parasitics.

The two markers belong to nets that do not connect to the macros. Each comes
down on M5 over the macro, 30 to 50 nm inside its pin edge, and drops to M4
there, within the spacing of the macro's M4 obstruction.

Trials on the routed database (``build/tm_flow/eco.odb``), in a folder of
their own:

- A third pass of the ECO stage (repair, then routing of its 26 changed nets)
  gave -16.0 ps on 19 endpoints, hold +5.3 ps, and the same two markers.
  ``flow/eco.tcl`` now runs up to three passes; not yet built in a full run.
- Blocking M5 and V4 inside the pin edges of both macros around the markers
  and routing the two nets again left 15 markers after 8 passes; the trial
  was stopped and nothing of it was kept.

.. image:: images/r19_tm_flow_final.png
   :alt: routed flow partition, run 19

Top
---

The top's first global route gave 123 overflows, 106 after repair (run 17:
96 and 76), with the partitions' edge strips now blocked. Detailed route left
one marker, which the ECO stage cleared. The ECO stage balanced the
partitions' clock pins on the extracted wires: ``u_flow`` went from -32.4 ps
to -7.4 ps against the top's flops, ``u_queue2`` from -34.6 to -9.6 and
``u_queue3`` from -32.1 to -7.1, with one delay buffer each. Every
``apb_clk`` pin is now within the clock slew limit. Sign-off:

::

    FAIL  slack        48 of 51 items passed
        fail hold/func/FF: -0.000326 ns (at least 0), hl1_flow[1] to g_port[1].u_south.entry_q[1][17]$_DFFE_PP_/D; 1 of 2670 endpoints miss, by 0.000326 ns in all
    FAIL  levels       1 of 2 items passed
        fail tm_flow: build/signoff/tm_flow/report.json says FAIL
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.8351 % (at most 2); drop/VSS: 1.7894 % (at most 2)
    PASS  clocks       24 of 24 items passed
    SIGNOFF FAIL huila_tm (not signed off): 26 passed; failed: slack, levels; open: goals

The hold miss is an input path from the south pins to the head-length
registers of port 1, 0.3 ps short at FF.

.. image:: images/r19_huila_tm_final.png
   :alt: routed top, run 19

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run 19
     - run 17
   * - ``check-layers``
     - 0 failed
     - 880 groups of shapes over the partitions
   * - ``check-utilization``
     - 52.5% queue, 51.9% flow
     - 53.3%, 52.0%
   * - ``check-channels``
     - 16 channels, 0 failed
     - 0 failed
   * - ``scan-shift``
     - 16 of 16 chains, 23,092 scan flops
     - 16 of 16
   * - ``check-slvt``
     - 27.9% queue, 9.1% flow, 6.5% top
     - 28.2%, 9.4%, 6.5%
   * - ``check-sram-slack``
     - 10 and 32 paths, 0 failed
     - 0 failed
   * - ``check-flat``
     - setup -43.4 ps (inside the flow partition), hold -5.1 ps at SS and
       -8.1 ps at FF (the top's ``hl1_*`` inputs), skew 90.1 ps at SS and
       55.1 ps at FF against 50, ``u_queue0/bist_fail`` hold -72.5 ps
       against -70 and ``u_queue0/lkr_flow`` 560.2 ps against 560
     - setup -35.9 ps, hold -19.5 ps, skew 133.2 ps, 7 pins over

Mean clock insertion at SS in flat timing: top flops 406.3 ps, the queue
partitions 377.8 to 396.0 ps, the flow partition 377.0 ps.

Not run
-------

- The third ECO pass and the markers' cure have not been through a full run,
  so the flow partition has no sign-off with them.
- The top was built on the flow partition of this run, and nothing was rebuilt
  after ``make signoff`` ended.
