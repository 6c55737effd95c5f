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

Sign-off runs and the project's own checks
------------------------------------------

``signoff run signoff/tm_flow.toml -j 5 --record`` on the flow
partition's final database ended in 31 minutes with::

    SIGNOFF FAIL tm_flow (not signed off): 22 passed; failed: structure,
    routing, lvs, slack, electrical

and wrote its figures to ``runs/signoff.csv``. ``signoff run
signoff/huila_tm.toml -j 4 --record`` on the top's, with the partitions'
final views, had passed 17 checks and failed six when this record was
written, and its DRC and the checks after it had not ended, so the top has
no verdict on record.

.. list-table:: Failed sign-off checks
   :header-rows: 1

   * - level and check
     - tool's line, shortened
   * - ``tm_flow`` ``structure``
     - 72 unread inputs ..., ``lku_tag[0]`` ... and 67 more
   * - ``tm_flow`` ``lvs``
     - 3 shorts: VDD to ``_01928_``, VSS to ``_01870_`` to ``_12180_``,
       ``net10379`` to ``u_sched.g_bank[4].u_sram.macro_wdata[10]``
   * - ``tm_flow`` ``routing``
     - 4 of 12 items passed: the 22 markers at the schedule macros of banks
       3 and 4
   * - ``tm_flow`` ``electrical``
     - slew/func/SS: 657 pins over; worst
       ``u_meter.u_banks.g_macro[0].g_words128.u_macro/wmask_in[63]``
       10.73 ns (at most 0.25)
   * - ``tm_flow`` ``slack``
     - setup/func/SS: -0.043216 ns ... 98 of 10720 endpoints miss;
       hold/func/FF: -0.004409 ns, ``u_meter.refresh_word[28]`` to bank 5's
       ``wdata_in[28]``
   * - ``huila_tm`` ``structure``
     - 1 unread inputs ...: ``apb_penable``
   * - ``huila_tm`` ``crossings``
     - other/rst_n: ``rst_n``, ``apb_rst_n``: matches no crossing that an
       earlier entry has not taken
   * - ``huila_tm`` ``macros``
     - lef/tm_flow: 11 differences from the LEF that the layout was made
       with: the obstructions on LVTN ...
   * - ``huila_tm`` ``electrical``
     - slew/func/SS: 35 pins over; worst ``u_queue3/test_mode`` 3.735 ns
   * - ``huila_tm`` ``slack``
     - output_setup/func/SS: -0.000632 ns, ``hl1_ready``; hold/func/FF:
       -0.01363 ns, ``u_queue1/bist_fail[0]`` to ``bist_fail_q[5]``, 25 of
       2814 endpoints miss
   * - ``huila_tm`` ``lvs``
     - 1 shorts: net3545 to net4274 to net4694 to net4906

Of the flow partition's, ``lock``, ``design``, ``size``, ``equiv``,
``placement``, ``grid``, ``bench``, ``parasitics``, ``corners``,
``coverage``, ``power``, ``macros``, ``crossings``, ``ir``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``gatesim``, ``rtl``,
``drc`` and ``mutants`` passed. The flow partition's 72 unread inputs are the four ports' look-up
tags: the schedule side takes the port's virtual time from the flow's own
last tag in its schedule word, so the tag that each queue sends, and the
top's steering registers that carry it, serve nothing. The top ignores
``apb_penable``. Both are RTL changes for the freeze. The top's ``macros``
failure comes from timing a top built on the global-route abstracts against
the final ones. The top's flow holds ``test_mode`` at 0 in its own timing
(``flow/top/constraints.tcl``), which is the likely reason why nothing
buffered that net; this has not been confirmed. The 10.73 ns slew at the
metering macros' write masks and the top's one short, between four of its
own nets, have not been looked into yet.

The scan shift simulation on the final netlists of all three levels
(``make scan-shift``) passes 16 of 16 chains. Flat timing on the final
netlists and extracted parasitics of every level (``make check-flat``)
fails: -55.5 ps setup and -27.8 ps hold at SS in ``func``, -20.9 ps hold at
FF, and 96.6 ps of clock skew over 23,220 sinks against 50 ps. Against the
one set of queue-partition budgets, the far copies' ``scan_in`` and
``scan_out`` take up to 870.3 ps outside against 700 ps, and ``bist_cmd``,
``enq_*``, ``flush``, ``hold``, ``rst_n``, ``lkr_*`` up to 633.1 ps
against 470 ps; ``lku_*`` and ``bist_fail`` of ``u_queue1`` and
``u_queue2`` miss hold at their pins by up to 101.5 ps.

What the next run takes from this: the top's tree balanced again on the
final views, the budgets checked against the flat figures above before the
next partition build, and the unread ports and the two slews above.
