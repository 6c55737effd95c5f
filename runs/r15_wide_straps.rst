Run 15: wide M5 supply straps in the partitions
===============================================

The top's IR drop lies in the partitions' M5 supply pins, which sign-off
feeds at their middle (see :doc:`r14_grid_eco`). Run 15 rebuilds both
partitions from synthesis with M5 straps of 0.312 um, up from 0.12 um, and
was to give the top its new abstracts. It was started on an empty build
folder, since the machine that held run 14's databases had been replaced.

How it was run
--------------

- ``make tm_queue-routed THREADS=4`` and ``make tm_flow-routed THREADS=8``
  in the main checkout, and a second ``tm_flow`` to global route on 3
  threads in a worktree, both partitions from the same synthesized
  netlists.
- After the first two trials the M2 to M5 stacks were held to three cuts
  across (``add_pdn_connect -max_columns 3``), and the three runs were
  started again from the power grid.
- The flow partition's detailed route then went on from the worktree's
  global-route database (``make tm_flow-routed THREADS=8 -o
  build/tm_flow/grt.odb``), whose settings differ from the committed ones
  only in a comment.

Flow partition at global route
------------------------------

Overflow is given after global routing and after the repair that follows
it. Slack is the worst setup slack at SS in ``func`` on the global-route
parasitics, hold the worst at FF.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M2 to M5 stacks
     - overflow
     - WNS (ps)
     - hold (ps)
   * - 0.12 um every 5.4 um (run 13's pin trial, as run 14)
     - full width
     - 58, then 75
     - -27.7
     - not read
   * - 0.312 um every 2.7 um
     - full width
     - 1,249, then 1,280
     - -89.0
     - -14.2
   * - 0.312 um every 5.4 um
     - full width
     - 137, then 218
     - -81.0
     - +0.1
   * - 0.312 um every 2.7 um
     - three cuts across
     - 580, then 804
     - -120.5
     - -19.5
   * - 0.312 um every 5.4 um (committed)
     - three cuts across
     - 215, then 84
     - -20.0
     - -5.4

With full-width stacks the overflow lay on M2 (684) and M4 (430), and M3's
capacity fell from 630,077 to 564,071: each stack put an M3 pad the width
of the strap across every rail. Three cuts across gave M3 back its capacity
(630,228) and cut the overflow by half, but straps every 2.7 um still left
804, nearly all on M2. At 5.4 um the flow partition came back to run 14's
figures (84 overflows, 16 on M5, -20.0 ps against -27.7 ps). The worst
path is still ``u_sched.close_index`` to the read port of bank 7's schedule
macro.

.. image:: images/r15_tm_flow_congestion.png
   :alt: global-route congestion of the flow partition with 0.312 um straps every 5.4 um

The queue partition, with 0.312 um straps every 2.7 um and three-cut
stacks, had no overflow after global routing or repair, -6.8 ps on two
endpoints and hold +9.3 ps.

pdngen removed the stacks under one strap for part of its length in each
partition (``PDN-0195``: 110 places in the flow partition at x 120.852 um
and 137.017 um, 66 in the queue partition at x 60.186 um), where they would
meet a macro's halo. The rails there are fed from the neighbouring straps.
Each partition's sign-off IR analysis is still to be run on them.

Flow partition at detailed route
--------------------------------

Detailed routing took 14 passes and 33 min on 8 threads (19,703, 3,920,
3,322, 141, 14, 8, 8, 2, 2, then 1 in every pass after) to one marker, an
M4 short at the schedule macro of bank 3 (``reports/route_drc.rpt``), with
503,191 um of wire. On the flow's own extraction before the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - markers
     - 2
     - 1
   * - WNS (ps)
     - -70.2
     - -53.8
   * - failing endpoints
     - 101
     - 47
   * - hold at FF (ps)
     - +5.6
     - -8.6 (8 endpoints)

The worst path is ``u_sched.close_index[1]`` to bank 7's read enable, then
``u_sched.admit_enq_flow`` to bank 2's write sources and to ``enq_tag``.

The ECO stage's first pass changed 1,094 nets, and since more than its
limit of 500 were changed the whole partition was routed again (16 passes,
19,298 down to 4 markers: three spacings and one short at bank 3's
schedule macro near (102, 70) and (102, 74)). After it the partition had
-22.1 ps on 6 endpoints, all from ``arr_valid`` into ``u_meter``, and hold
-0.5 ps on one. Its second pass changed 55 nets, and their routing among
the kept wires stopped on ``DRT-1231`` (no access point on the scan-enable
pin of ``u_sched.close_wdata_q[49]``), so the stage routed the whole
partition again. That route was running when this record was written.

The queue partition's detailed route was stopped in its first pass, when
the flow partition's first route was stopped (both match the same process
name), and started again on 7 threads from its global-route database. It
took 8 passes (14,642, 2,979, 2,455, 94, 4, 3, 3, 0) and 25 min to no
marker, with 234,323 um of wire.

Open
----

The top grid trial that read 0.93% and 1.43% had 0.36 um pins on both
partitions and the flow partition's every 2.7 um, so the committed pair of
widths and pitches has no IR figure yet. The top has not been rebuilt on
these partitions.
