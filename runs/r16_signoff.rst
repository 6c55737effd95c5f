Run 16: run 15's partitions to sign-off, and the top on them
=============================================================

Run 15's databases were lost with its machine before either partition's ECO
stage had ended. Run 16 builds both partitions again from synthesis at
``3854242``, with run 15's floor plans and grids (0.312 um M5 supply straps)
and one change to the ECO stage: when the router stops on a pin without
access point (``DRT-1231``) while it reroutes the changed nets, the net on
that pin loses its wires too and the changed nets are routed again, up to
three times, before the stage destroys every wire. The top is then built on
the new partitions.

How it was run
--------------

- On an empty build folder: ``make tm_queue-routed THREADS=7`` and
  ``make tm_flow-routed THREADS=8`` side by side.
- ``signoff run signoff/tm_queue.toml -j 4 --record`` once the queue
  partition's GDS was written.
- The top from the queue partition's final views and the flow partition's
  detail-routed views before its ECO stage: ``make top-eco
  PARTITION_STAGE_tm_queue=final PARTITION_STAGE_tm_flow=route THREADS=4``;
  then, once the flow partition was final, its views again and the top's
  relink, final, GDS and timing stages on them: ``make top-views
  top-routed PARTITION_STAGE=final -o build/huila_tm/eco.odb -o
  build/tm_queue/eco.odb THREADS=6`` (the queue partition's ECO stage had
  run at ``3854242``, whose ECO script differs from ``bd25321`` only in the
  wording that it reads).
- ``signoff run`` of the flow partition (``-j 5``) and of the top (``-j 8``),
  both with ``--record``, and the project's own checks: ``make
  scan-shift``, ``make -k checks``, ``check-slvt`` and ``check-sram-slack``.

- The flow partition's ECO stage ran first at ``3854242``. Its second pass
  stopped on ``DRT-1231`` in the router's other wording ("Pin
  u_sched.close_wdata_q[49]$_DFF_P_/SE does not have access point"), which
  the new rule did not read, so the stage routed every net again; that
  route stood at 14 markers after 14 of its 16 passes (pass 1: 4). A second
  ``make`` on the same build folder, started by mistake for the top's bump
  points, then began the stage again beside it (the stage's settings had
  changed) and overwrote its log and its first pass's database. Both were
  stopped, and the stage was run again from its first pass at ``bd25321``,
  which reads both wordings.

Both partitions repeated run 15's figures where run 15 had read them: the
flow partition's global route left 84 overflows at -20.0 ps, and its
detailed route one marker, an M4 short at bank 3's schedule macro.

Queue partition
---------------

Global route left no overflow (-6.8 ps, hold +9.3 ps, as in run 15).
Detailed route took 8 passes (14,642, 2,979, 2,455, 94, 4, 3, 3, 0) and
21 min 34 s on 7 threads, to no marker. The ECO stage changed 84 nets in
its first pass and routed them among the kept wires; its second pass found
nothing to change. On the flow's own extraction of the final database
(``reports/final_MODE_timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - hold at FF (ps)
     - into macros (ps)
     - out of macros (ps)
   * - ``func``
     - +11.1
     - +6.4
     - 483.9
     - 791.6
   * - ``bist``
     - +11.1
     - +6.4
     - 483.9
     - 791.6
   * - ``shift``
     - +5,369.8
     - +6.4
     - 9,307.9
     - none

Sign-off (``signoff run signoff/tm_queue.toml -j 4``, 862 s):

::

    SIGNOFF PASS tm_queue: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.011124 hold_slack_ns=0.006429 timed_endpoints=28665 ...
             wire_length_um=2.3404e+05 power_mw=41.244 cell_area_um2=4855

Its IR analysis read 0.39% (2.48 mV) against the partition's 1%, on the
0.312 um straps with the rail stacks that ``PDN-0195`` removed next to a
macro halo (run 13, with 0.12 um straps: 0.48%). The project's own checks on
the final database: SLVT 27.6% of cells (``check-slvt``), and at least
486.4 ps of setup slack into an SRAM and 791.6 ps out of one in ``func``
(``check-sram-slack``, 10 of 10).

.. image:: images/r16_tm_queue_final.png
   :alt: routed queue partition, run 16

Flow partition
--------------

Global route: 215 overflows, 84 after repair, -20.0 ps, hold -5.4 ps.
Detailed route: 14 passes (19,703, 3,920, 3,322, 141, 14, 8, 8, 2, 2, then
1) in 27 min 21 s on 8 threads, to the one marker, with 503,191 um of
wire; -53.8 ps on 47 endpoints and hold -8.6 ps before the ECO stage.

ECO stage at ``bd25321``:

- Pass 1 changed 1,094 nets, more than the limit of 500, so every net was
  routed again (16 passes, 39 min, 19,298 down to 4 markers): -22.1 ps on 6
  endpoints, TNS -86.2 ps, hold -0.5 ps, as in run 15.
- Pass 2 changed 55 nets. Their route stopped on ``DRT-1231`` at the
  scan-enable pin of ``u_sched.close_wdata_q[49]``; the stage added that
  pin's net (``net11723``) to the list and routed again (16 passes, 22 min,
  833 down to 4 markers), where run 15 had fallen back to a whole reroute.
  The pass stood, with 4 markers as before it.
- Round 1 blocked the three boxes at bank 3's schedule macro and rerouted
  their nets; it left 4 markers of 4 and was dropped.

On the flow's own extraction of the final database: -19.9 ps on 3
endpoints (TNS -43.6 ps) in ``func`` and ``bist``, +5,274.1 ps in
``shift``, hold +6.3 ps, at least 237.5 ps into and 260.2 ps out of the
macros.

Sign-off (``signoff run signoff/tm_flow.toml -j 5``, 920 s):

::

    FAIL  slack        52 of 54 items passed
        fail setup/func/SS: -0.02862 ns (at least 0), arr_valid to u_meter.handover_flow[9]$_DFF_P_/D; 5 of 10720 endpoints miss, by 0.07711 ns in all
    FAIL  routing      5 of 8 items passed
        fail rules/Metal_Spacing/M3: 1 ... inst:u_sched.g_bank[3].u_sram.g_words128.u_macro and net10614 at 101.973 70.081 um
        fail rules/Metal_Spacing/M4: 2 ... VSS and net10614 at 102.002 70.068 um, ... net10541 at 102.055 74.988 um
        fail rules/Short/M4: 1 ... inst:u_sched.g_bank[3].u_sram.g_words128.u_macro and net12916 at 102.079 75.372 um
    FAIL  clocks       12 of 15 items passed
        fail slew/func/TT: 101.58 ps (at most 60), u_meter.refresh_word[2]$_DFFE_PP_/CLK; 1 of 4464 pins over
    SIGNOFF FAIL tm_flow (not signed off): 24 passed; failed: routing, slack, clocks

LVS, DRC (on the windows that the deck drew), electrical and hold pass
(run 13 failed LVS on a short at the north pins and had 218 markers). IR
drop reads 0.98% (6.18 mV) against 1%, on the 0.312 um straps every 5.4 um.
SLVT is 9.1% of cells (``check-slvt``), and setup slack into the SRAMs is
at least 392.1 ps and out of them 362.0 ps in ``func``
(``check-sram-slack``, 32 of 32).

The worst path, read on the final database at SS::

    470.0  702.0 ^ input external delay (clock network delay 232.0)
    ...    20 cells: the refresh unit's port arbitration, then an OR3x1
           chain of four (33 to 41 ps each) and the flow index
    1351.0         data arrival time at u_meter.handover_flow[9]$_DFF_P_/D
    209.4          clock network delay of the capture flop
    -19.9          slack

The budget of ``arr_valid`` is launched at 232.0 ps of clock latency, and
this capture flop's clock arrives at 209.4 ps, 22.6 ps earlier. Neither
pass of the ECO stage closed the path. Next fixes: a later clock at the ``handover_flow`` register
(insert_buffer on its leaf net, before the repair), or a register between
the arbitration and the flow index in the refresh unit, an RTL change that
this report gives the reason for. The clock pin over the slew limit is
``u_meter.refresh_word[2]`` at (56.9, 15.9) um, which the tree builder hung
on a leaf whose buffer stands at (23.9, 10.0) um, with three other flops
near that buffer: 19.2 fF of wire on the leaf. It is so in ``cts.odb``
already, so the ECO stage did not cause it; a check of each leaf's span
after the tree, moving a far sink to a nearer leaf, is the next fix. The four markers stand at the macro's pin edge, where
run 15 left them too.

.. image:: images/r16_tm_flow_final.png
   :alt: routed flow partition, run 16

Top
---

Placed from the queue partition's final views and the flow partition's
detail-routed views: +42.7 ps and hold +16.0 ps at placement, +23.3 ps and
hold +9.1 ps after the tree. The tree put the partitions' clock pins
between -14.6 ps and +5.5 ps of the partitions' own insertion delays
(``reports/cts_partition_clocks.txt``). Global route left 128 overflows,
108 after repair (57 on M6, 40 on M4, 11 on M2), in the north channel
over the flow partition (x 300 to 340 um, y 107 to 126 um), with -7.5 ps
and hold -33.9 ps on 3 endpoints. Detailed route: no marker, 38 min on 4
threads; +19.3 ps and hold -23.9 ps on 3 endpoints before the ECO stage.

The ECO stage's first pass changed 403 nets and routed them among the kept
wires (37 min, 5,404 down to 0 markers): +12.0 ps, hold -12.1 ps on one
endpoint. Its second pass changed 19 nets (31 min, to 0 markers). The
relink stage found every partition's size and pins as the top was built,
and the final stage, on the flow partition's final views, read +12.1 ps
and hold +6.7 ps in ``func`` and ``bist`` and +554.6 ps in ``shift``.

Sign-off (``signoff run signoff/huila_tm.toml -j 8``, 1,661 s):

::

    PASS  slack        51 of 51 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  macros       11 of 11 items passed
    FAIL  clocks       21 of 24 items passed
        fail slew/func/TT: 76.253 ps (at most 60), g_port[3].u_south.entry_q[0][5]$_DFFE_PP_/CLK; 13 of 1053 pins over
    FAIL  drc          3 of 4 items passed
        fail rule/M4.W.3: 1543 of 'M4 vertical width may not be an even integer multiple of its minimum width'
             at (327.79, 112.18) in huila_tm, (328.10, 112.18) in huila_tm, (327.79, 108.34) in huila_tm and 1540 more; stock blocks have none
    ERROR power, ir, levels: macro.report: there is no file build/signoff/tm_queue/report.json
    SIGNOFF FAIL huila_tm (not signed off): 23 passed; failed: power, ir, drc, clocks, levels; open: goals
    figures: ... setup_slack_ns=0.026806 hold_slack_ns=0.006689 timed_endpoints=8566 ...

Setup (+26.8 ps), hold (+6.7 ps), LVS, routing and the slew of every
signal pin now pass at the top; run 13's top failed all five.

The M4.W.3 markers are the partitions' own M4-to-M5 vias on the register
files' supply pins. Those pins are M4 bars 0.096 um tall, and with 0.312 um
straps the via ``VIA45_1_5_58_58`` has an M4 pad of 0.312 by 0.096 um, an
even multiple (4) of M4's minimum width (1,014 such vias in each queue
partition, read from its final database). Inside a partition the pad lies
within the macro's pin; at the top the register files' cells are empty in
the partitions' layouts, so each pad stands alone in the merged GDS. The
partitions' own sign-off drc passed on the windows that its deck drew.
A pdngen trial on the queue partition's scan database showed the cause:
with 0.12 um straps (run 13) the via at a macro pin was ``VIA45_1_2_58_58``
with an M4 pad of 0.104 by 0.024 um; with 0.312 um straps it is
``VIA45_1_5_58_58``, 0.312 by 0.096 um. With the macro grid's connection
held to three cuts (``add_pdn_connect -max_columns 3``, as the rail stacks
are) it is ``VIA45_1_3_58_58``, 0.162 by 0.024 um. That setting is
committed after this run (``bfbba9b``). Both partitions were taken from
synthesis to global route with it in a separate build folder (``make
tm_queue-grt tm_flow-grt BUILD=...``): the timing summaries after placement and
after the tree read the same as run 16's, and global route differs:

.. list-table::
   :header-rows: 1

   * - level
     - overflow, run 16
     - overflow, three-cut macro vias
     - WNS (ps), run 16
     - WNS (ps), three-cut macro vias
   * - ``tm_queue``
     - 0, then 0
     - 0, then 0
     - -6.8
     - -6.8
   * - ``tm_flow``
     - 215, then 84
     - 114, then 88
     - -20.0
     - -61.5

The flow partition's worst path is the same one in both
(``u_sched.close_index[1]`` to bank 7's read enable, which run 16's
detailed route left at -53.8 ps and its ECO stage closed). Neither
partition has been routed with the setting, so its DRC and the top's are
still to be seen.

The power, ir and levels checks read each partition's sign-off report from
its default folder, and these runs had written theirs elsewhere, so the
three stopped with an error. With the two partitions' run folders linked
into place, ``signoff run signoff/huila_tm.toml --only power,ir,levels -j
8`` gave:

::

    PASS  power        4 of 4 items passed
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.0513 % (at most 2), 12.9 mV at u_flow (376.164, 62.64)
        (drop/VDD: 1.6875 % (at most 2), 10.6 mV at u_flow (376.548, 62.64))
    FAIL  levels       1 of 2 items passed
        fail tm_flow: build/signoff/tm_flow/report.json says FAIL
    figures: power_mw=280.02

The top's IR drop came down from 4.88% (VDD) and 11.21% (VSS) in run 13 to
1.69% and 2.05%, with the worst point still at the flow partition's
centre, whose own drop is 0.98%. VSS has 36 bumps to VDD's 57 on the
specification's array (288 feed points to 459).

.. image:: images/r16_huila_tm_final.png
   :alt: routed top, run 16

The project's own checks
------------------------

- ``make scan-shift`` on the three final netlists: 16 of 16 chains shift
  (3 x 1,465 flops in each queue partition, 3 x 1,488 in the flow
  partition, 1,048 in the top).
- ``check-flat`` (six sessions): setup -4.3 ps on one endpoint and hold
  -7.3 ps on 7 at SS in ``func`` and ``bist``; hold -16.7 ps on 65
  endpoints at FF in every mode; setup met at FF and in ``shift``. Clock
  skew across the levels 119.0 ps against 50 ps (insertion at SS: the
  top 334.4 to 406.0 ps, the queue copies 315.8 to 371.7 ps, the flow
  partition 287.1 to 357.8 ps). The queue copies miss their one set of
  budgets: the far copies' scan pins take up to 916.6 ps outside against
  700 ps, ``bist_cmd``, ``flush`` and ``hold`` up to 628.7 ps against
  470 ps, and hold at ``bist_fail`` and ``lku_flow`` down to -59.2 ps.
  Run 12's data had missed by -55.5 ps setup and -27.8 ps hold.
- ``check-utilization``: 52.5% (queue) and 52.0% (flow), within 52% +/- 1.
- ``check-channels``: 16 channels, none failed.
- ``check-layers``: fails. The top's signal wires lie on M2 to M5 over the
  queue partitions' and the flow partition's edges where those route (880
  groups of shapes; run 12: 848), and 41 VDD and 42 VSS M5 shapes of the
  top lie over the flow partition's west edge from (266.4, 115.0) um.
