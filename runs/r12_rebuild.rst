Run 12: every level rebuilt, the top routed
===========================================

Every level was built again from synthesis at ``a5cb40f``, after the machine
was replaced: ``make tm_queue-routed THREADS=6`` and ``make tm_flow-routed
THREADS=8`` side by side, and the top with ``make top-final
PARTITION_STAGE_tm_queue=grt PARTITION_STAGE_tm_flow=grt THREADS=4`` on
views written from both partitions' global-route databases, with their trees
as built and wires estimated from placement. Three changes came in with it:
the scan pins' budgets outside ``shift`` (235 ps at the block's pins, 700 ps
outside the queue partition's), detailed routing cut to 16 passes, and the
ECO stage's routing sessions ending with ``exit``.

Queue partition
---------------

The new scan budget left the queue partition's timing as it was. At global
route ``test_mode``, which the flow times with its case analysis removed and
which now leaves 700 ps outside, took the worst paths into the bypass
registers of the SRAM wrappers at +3.1 ps. Detailed routing ended without a
marker after 7 passes (12,930, 2,095, 1,505, 48, 1, 1, 0) in 54 minutes.

The first ECO run showed a fault of the stage itself. Its routing session
wrote its database and then stopped with::

    Error: eco.tcl, 54 invoked "return" outside of a proc.

so the stage took the session for failed and started a full reroute. With
``exit`` in its place, the rerun repaired 41 cells and routed their 76 nets
in the session of the changed nets, from 191 markers to none in four passes.

.. list-table:: Queue partition, own reports and sign-off (SS in ``func``)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - clock tree
     - +19.4 ps
     - +8.5 ps
     -
   * - global route
     - +3.1 ps
     - +5.9 ps
     - no overflow
   * - detailed route, own extraction
     - +12.3 ps
     - +4.1 ps
     - no marker
   * - final, own extraction
     - +27.3 ps
     - +6.0 ps
     - SRAM paths 485.3 ps in, 807.4 ps out
   * - sign-off
     - +28.4 ps
     - +6.0 ps
     - IR drop 0.50%, utilization 49.5%, 35,819 cells

``signoff run signoff/tm_queue.toml -j 3 --record`` ended in SIGNOFF PASS
with 27 checks passed, as run 8 did. The project's own checks on the final
database give 23.9% SLVT cells, at least 481.5 ps of slack into an SRAM and
839.3 ps out of one, and 49.5% utilization against 52%, which stays open.

.. image:: images/r12_tm_queue_final.png

Top
---

The top's tree is balanced to the partitions' inside delays from their
views, 254.9 ps in ``u_flow`` and 211.9 ps in each queue copy, and every
partition pin's arrival lands within 21.0 ps of its target (``u_queue3``,
the worst). The far queue copies' scan pins, which failed runs 10 and 11,
are no longer among the failing paths.

.. list-table:: Top, own reports (SS in ``func``, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - clock tree
     - +30.2 ps
     - +9.6 ps
     - top flops at 406.2 to 454.4 ps after routing
   * - global route, before repair
     - -75.7 ps (24 endpoints)
     - -86.5 ps (26 endpoints)
     - 87 overflows (M2 16, M4 19, M6 52), 34 minutes
   * - global route, after repair and second route
     - +7.1 ps
     - +9.4 ps
     - no overflow
   * - detailed route
     -
     -
     - 6 passes (2,832, 498, 428, 23, 7, 0), 1 h 40 min on 4 threads
   * - final, own extraction
     - +22.2 ps
     - +3.4 ps
     - no failing endpoint

Before repair the worst paths ran from ``scan_en`` into the scan enables
of the APB synchronizer's flops and from ``hl0_flow[6]`` into the south
port's input register. After the final stage the worst is ``hl1_ready`` at
+22.2 ps, then ``scan_en`` into the scan enables of the APB synchronizer
and of the look-up steering registers of ``g_port[3]``.

.. image:: images/r12_huila_tm_final.png

Flow partition
--------------

Up to its detailed route the flow partition repeated run 9 on the same 8
threads: -22.7 ps after the tree, 140 overflows at global route and 304
after repair, -55.7 ps after the second route. Detailed routing stopped
after 16 passes at 12 markers, in 1 h 36 min. On its own extraction it had
-88.2 ps (606 failing endpoints) and hold -7.1 ps (11), as in run 9.

The ECO stage repaired 717 cells and rerouted 1,364 nets, so it destroyed
every wire and routed again along the kept guides: 20,510 markers after the
first pass, 232 after the fourth and 22 after the sixteenth. 15 of them are
shorts against the schedule macros of bank 4, so the first marker round
blocked their boxes and rerouted their nets. Its first pass opened 251
markers, and it ended at 27 after 16 passes, five more than it started
from, but the stage took its result all the same and began a second round
from it, which ended at 29. A round now stands only when it leaves fewer
markers than it started from (``flow/eco.tcl`` of ``6485ea8``).

That change was saved while the stage still ran, and OpenROAD reads its
script as it goes, so the stage read the new lines after its own end and
stopped::

    eco: eco_round2.odb is the routed database
    Error: eco.tcl, 242 invalid command name "stopped,"

and make deleted ``eco.odb``. Under the rule now committed the stage keeps
the full reroute's database (22 markers), since the first round left 27. The
run's own ``eco_all.odb`` and its marker report were therefore copied to
``eco.odb`` and ``reports/eco_drc.rpt``, and ``make tm_flow-routed
THREADS=8 -o build/tm_flow/eco.odb`` went on from the final stage. A clean
build at ``6485ea8`` runs the stage in full, from the same repaired database
on the same 8 threads, but it has not been run.

.. list-table:: Flow partition, own reports (SS in ``func``, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS, TNS, failing endpoints
     - hold WNS, failing endpoints
   * - global route, after repair
     - -55.7 ps, -6,970 ps, 381
     - -12.7 ps, 36
   * - detailed route, own extraction
     - -88.2 ps, -11,166 ps, 606
     - -7.1 ps, 11
   * - final, after the ECO stage
     - -43.2 ps, -1,587.5 ps, 87
     - -4.4 ps, 1

The ECO repair had estimated -7.2 ps on the routed parasitics, but the full
reroute that followed took new detours, and the final stage's extraction
gives -43.2 ps. The worst paths start at ``u_sched.close_index[1]`` and end
in ``enq_tag`` and the admit stage's ``known1_q`` registers. The project's
own checks on the final database give 53.9% utilization against 52%, 9.0%
SLVT cells, and at least 365.0 ps of slack on every SRAM path. The database
keeps the full reroute's 22 markers (16 shorts, 5 metal spacings and one
end-of-line spacing), most of them at the schedule macro of bank 4.

.. image:: images/r12_tm_flow_final.png

Top on the final views
----------------------

Once both partitions had a final database, their views were written from it
(``make top-views PARTITION_STAGE=final``) and the routed top was timed on
them without being built again (``make top-routed PARTITION_STAGE=final -o
build/huila_tm/final.odb``). The tree had been balanced to the global-route
views, whose inside delays were 254.9 ps and 211.9 ps. On the final views
setup is -0.3 ps on one endpoint (``scan_in[11]`` to
``u_queue3/scan_in[2]``) and hold -13.6 ps on 25 endpoints at FF, in every
mode. The top's tree is to be balanced again on the final views.
