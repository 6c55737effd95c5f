Run 17: ``make signoff`` as one command
=======================================

Run 17 is the first run of ``make signoff`` as one command: every level from
synthesis to GDS in an empty build folder, ``signoff run`` of each level,
and the project's own checks. It carries five changes since run 16, each
from one of run 16's misses:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - run 16's miss
   * - ``bfbba9b``
     - the partitions' macro grid holds its M4-to-M5 vias to three cuts
     - 1,543 M4.W.3 markers at the top
   * - ``c4b53ab``
     - the refresh unit takes its address increment from the register and
       selects it after the arrival's flow compare (RTL, same function)
     - -28.6 ps from ``arr_valid`` in the flow partition
   * - ``5b2a2bf``
     - after the tree is built, a register clock pin over 25 um from its
       buffer moves to the nearest buffer of its tree within 25 um
     - clock pins over 60 ps at TT (flow partition 101.6 ps, top 76.3 ps)
   * - ``eed2bd1``
     - the top's bump rows are centred on the block's height, so that VSS
       has three rows (54 bumps) like VDD (57)
     - VSS drop 2.05% against 2% at the top
   * - ``ddae8bc``
     - the queue partition's budgets cover what the far copies need (the
       floorplan document's Partition port budgets)
     - the far copies over the queue partition's budgets in flat timing

Before the run, the bump change was tried on run 16's routed top alone
(``signoff run signoff/huila_tm.toml --only power,ir``): the drop read 1.84%
on VDD and 1.79% on VSS, both within 2%, where run 16 had read 1.69% and
2.05%.

How it was run
--------------

``make -j3 signoff THREADS=7`` in a checkout of its own with an empty build
folder, started at ``eed2bd1``. Forty minutes in, with both partitions in
detailed routing, the budget change (``ddae8bc``) was committed and the
checkout moved to it while that make went on. It finished the flow
partition's detailed route, took the queue partition to GDS on the
constraints it had read at ``eed2bd1``, ran the queue partition's sign-off,
which read ``ddae8bc``'s constraints against that layout (setup +12.6 ps,
hold -21.8 ps), and began the flow partition's ECO stage. It was stopped
there, and ``make -j3 signoff THREADS=7`` started again at ``ddae8bc`` on the
same build folder. Every stage hashes the content of its inputs, and
``ddae8bc`` changes none of the flow partition's, so the flow partition
went on from its routed database, and the queue partition started again
from synthesis. The stopped make's queue sign-off is not counted, and its
line in ``runs/signoff.csv`` was dropped.

Flow partition
--------------

Global route: 26 overflows, 43 after repair (run 16: 215 and 84), with
-177.1 ps before its repair on the schedule side's register read multiplexer.
Detailed route: 9 passes (18,962, 3,825, 2,603, 100, 16, 15, 14, 14, 0) in
33 min 20 s on 7 threads, to no marker. The ECO stage's first pass changed
1,197 nets and routed every net again (0 markers); the second changed 51
nets and routed them among the kept wires (0 markers); the stage took
54 minutes. The flow's own extraction of the final database reads -8.3 ps on
10 endpoints, hold +5.9 ps, and at least 240.3 ps into and 299.0 ps out of
the macros.

Sign-off (``signoff run signoff/tm_flow.toml -j 6``):

::

    FAIL  slack        52 of 54 items passed
        fail setup/func/SS: -0.010672 ns (at least 0), arr_valid to u_meter.u_refresh.count_q[2]$_SDFFE_PP0P_/D; 12 of 10720 endpoints miss, by 0.04736 ns in all
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.0748 % (at most 1), 6.77 mV at clkbuf_sram_25 (121.338, 101.79)
    PASS  routing      6 of 6 items passed
    PASS  clocks       15 of 15 items passed
    SIGNOFF FAIL tm_flow (not signed off): 25 passed; failed: ir, slack
    figures: ... setup_slack_ns=-0.010672 hold_slack_ns=0.005879 power_mw=111.97 cell_area_um2=6344.2

Routing and clock slew pass, which run 16 failed: no router marker at bank
3's schedule macro, and the worst clock pin is at 37.4 ps (run 16: 101.6 ps).
The tree stage moved one pin, ``u_meter.history_state[15]``, from a leaf
36 um away to one 3 um away. The refresh unit's change removed the carry
chain from the worst path, which now ends at the refresh unit's wait
counter after the same flow compare: 20 cells from the pin, launched at
470 ps outside. On run 16's routed top that pin is driven by the arrival
register right above it and takes 199 ps outside the partition (568.9 ps
at the pin, against the partition's mean clock arrival of 370.0 ps), so the
arrival pins' budget becomes 300 ps after this run (``f5630c6``).

The VDD drop sits where it sat in run 16 (0.98% there): at the two clock
buffers of bank 4's schedule macro, which the legalizer stacked at the
start of a row beside the macro's pin edge, under the last M5 strap. The
queue partition's worst VSS point is also an SRAM clock buffer. After this
run the tree stage moves a macro's second clock buffer 5.4 um down the pin
edge when the first stands within 3 um.

.. image:: images/r17_tm_flow_final.png
   :alt: routed flow partition, run 17

Queue partition
---------------

The budget change gave ``scan_en`` and ``test_mode`` the chain pins' 850 ps.
The flow times them in ``func`` with their case analysis removed, so that
shift paths are repaired, and ``scan_en`` reaches every flop through its
buffer tree: from the tree stage on, 3,769 scan-enable endpoints missed by
up to 92 ps (-68.9 ps after the tree, -104.5 ps at global route, TNS
-209 ns), and the repair spent itself there. Global route left no overflow.
Detailed route: 8 passes in 29 min 24 s, to no marker. The ECO stage's
first pass changed 1,587 nets and routed every net again; the second
changed 373, stopped once on ``DRT-1231`` and routed again with that pin's
net added (``_00423_``). The flow's own extraction of the final database:
-36.0 ps on 39 endpoints, hold -10.8 ps.

Sign-off (``signoff run signoff/tm_queue.toml -j 6``):

::

    FAIL  slack        47 of 54 items passed
        fail setup/func/SS: -0.035915 ns (at least 0), u_heap.u_sram.g_macro[3].u_sram.raddr[6]$_DFF_P_/QN to u_heap.u_sram.g_macro[3].u_sram.raddr_q[0]$_DFF_P_/D; 22 of 9506 endpoints miss, by 0.3212 ns in all
        fail output_setup/func/SS: -0.030448 ns (at least 0), _64415_/QN to dep_length[1]; 20 of 49 endpoints miss, by 0.2719 ns in all
        fail hold/func/FF: -0.013203 ns (at least 0), scan_in[0] to u_heap.u_sram.g_macro[0].u_sram.ren_q$_SDFF_PN0_/SI; 2 of 9506 endpoints miss, by 0.02544 ns in all
    SIGNOFF FAIL tm_queue (not signed off): 26 passed; failed: slack
    figures: ... setup_slack_ns=-0.035915 hold_slack_ns=-0.013203 power_mw=41.467 cell_area_um2=4950.7

Every other check passes, IR drop at 0.40% among them. Sign-off holds
``scan_en`` at 0 in ``func``, so the scan-enable paths themselves do not
show; what shows is the functional logic that the repair left behind (the
worst path has ``BUFx2`` and ``AO21x1`` stages at 104 to 162 ps of slew),
which run 16 had closed at +11.1 ps. ``3ee9930`` gives ``scan_en`` and
``test_mode`` their 700 ps again and keeps 850 ps on the chain pins; the
queue partition was built once more with it beside the top (see
`Queue partition at 3ee9930`_).

.. image:: images/r17_tm_queue_final.png
   :alt: routed queue partition, run 17

Top
---

Placed from both partitions' final views. After the tree the top's flops
spread from 363.9 to 414.1 ps of clock latency (run 16: 349.0 to 435.5 ps)
and the partitions' clock pins stood within -10.4 to +3.9 ps of them. The
tree stage moved three ``clk`` registers to nearer leaves (up to 42 um) and
left the ``apb_clk`` registers along the west channel, up to 96 um from
their buffers, because no buffer of that tree stands within 25 um. Global
route: 96 overflows, 76 after repair (run 16: 128 and 108). Detailed
route: 8 passes (4,437, 743, 619, 69, 3, 2, 2, 0) in 24 min 9 s on 7
threads, to no marker. The ECO stage's first pass changed 407 nets, the
second 41, each routed among the kept wires to no marker (43 min in all).
At the final stage the top's flops had moved to 375.4 to 474.6 ps, and the
partitions stood 19.0 to 47.7 ps before them
(``reports/final_partition_clocks.txt``).

``make signoff`` ran the top's sign-off without the partitions' typical
views, which only ``make top-views`` builds, so 17 checks stopped on
``there is no file build/huila_tm/blocks/tm_queue/tm_queue_TT.lib``. The
views were then written by ``flow/top/views.tcl`` for TT, and those checks
were run again with ``--only`` (``f034a30`` makes ``make signoff`` build
them first). ``runs/signoff.csv`` holds the figures of ``make signoff``'s
runs, with the top's timing and power figures from a further ``--only
size,slack,clocks,power,ir,sdc,constrained,exceptions --record`` run on the
same database:

::

    PASS  drc          3 of 3 items passed, 2080 s
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD: 1.8348 % (at most 2), 11.6 mV at u_flow (376.548, 62.64)
        drop/VSS: 1.7892 % (at most 2), 11.3 mV at u_flow (376.164, 62.64)
    FAIL  slack        45 of 51 items passed
        fail hold/func/FF: -0.019511 ns (at least 0), g_port[0].u_steer.queue_enq_tag[7]$_DFF_P_/QN to bist_result[0]$_SDFFE_PN0P_/SI; 1 of 2670 endpoints miss
    FAIL  clocks       21 of 24 items passed
        fail slew/func/TT: 65.922 ps (at most 60), apb_req_wdata[1]$_DFFE_PP_/CLK; 15 of 1053 pins over
    FAIL  levels       0 of 2 items passed
    figures: setup_slack_ns=0.053713 hold_slack_ns=-0.019511 power_mw=280.78 ir_drop_pct=1.8348 clock_slew_ps=65.922

The other 22 checks that ran pass, routing, macros, electrical, power and
crossings among them, and the bench's departure goal stays open (226). The
top's DRC passes, with no M4.W.3 marker (run 16: 1,543), so the
three-cut macro-grid vias cured it, and its IR drop passes on both rails
with the centred bump rows. Setup is +53.7 ps. The one hold miss is a scan
path that the ECO stage's hold repair left (``RSZ-0064``), the kind that
``4f1abcb`` now mends with a delay cell. The ``apb_clk`` slews come from the
registers that the tree stage could not move.

.. image:: images/r17_huila_tm_final.png
   :alt: routed top, run 17

The project's own checks
------------------------

- ``make scan-shift``: 16 of 16 chains traced and shifted (3 x 1,465,
  3 x 1,488, 1,048 flops).
- ``check-flat`` (six sessions, all fail): setup -35.9 ps on 77 endpoints at
  SS, inside the queue partition; hold +0.9 ps at SS (run 16: -7.3 ps) and
  -19.5 ps on the top's one endpoint at FF (run 16: -16.7 ps on 65); clock
  skew 133.2 ps at SS and 101.4 ps at FF against 50 ps. The queue copies
  keep the new budgets on all but 7 pins: ``u_queue0/enq_tag`` 571.2 ps
  against 470 ps, ``u_queue1/lkr_flow`` 607.2 ps against 560 ps,
  ``u_queue0/lkr_length`` 470.3 ps, ``lku_flow`` -75.9 ps and ``bist_fail``
  -70.1 ps against -70 ps, and ``u_queue2/dep_valid`` -10.9 ps at FF. With
  the partitions 19 to 48 ps before the top's flops, their registers see
  the top's paths late, which is what ``fab327e`` balances in the top's ECO
  stage.
- ``check-utilization``: the queue partition 53.3% (fails, from the repair
  on its scan-enable tree), the flow partition 52.0%.
- ``check-channels``: 16 channels, none failed.
- ``check-layers``: fails as in run 16 (880 groups of shapes).
- ``check-slvt``: 28.2% (queue), 9.4% (flow), 6.5% (top).
- ``check-sram-slack``: at least 485.6 ps into a macro in the queue
  partition (10 of 10) and 359.8 ps into and 381.2 ps out of one in the flow
  partition (32 of 32).

Queue partition at 3ee9930
--------------------------

Run 18 built the queue partition alone, in a checkout of its own beside
run 17's top (``make tm_queue-routed THREADS=7``, then ``signoff run
signoff/tm_queue.toml -j 5``). At ``3ee9930`` (scan_en and test_mode at
700 ps again) it reached +19.7 ps after the tree and +6.0 ps at global route,
and sign-off read setup +18.6 ps and failed only hold: three ``scan_in``
pins at -20.7 ps at FF, which the ECO stage's hold repair had given up on
(``RSZ-0064``) with 70 ps of setup slack on the same pins. ``4f1abcb`` puts
a delay cell at each such endpoint. The checkout then moved to
``4f1abcb``, whose tree-stage change (``3dda1ba``) rebuilt the partition
from the tree stage on: detailed route in 6 passes and 21 min 12 s, ECO
passes of 116 and 6 nets with three delay cells, and

::

    SIGNOFF PASS tm_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.032522 hold_slack_ns=0.000959 power_mw=41.253 cell_area_um2=4855.8

IR drop 0.40% (VDD) and 0.31% (VSS; run 17: 0.40% at an SRAM clock
buffer), clock slew 32.9 ps, utilization 52.5% and SLVT 27.9% (own checks
on its final database). The hold margin is 1.0 ps. No top has been built
on this partition.

.. image:: images/r18_tm_queue_final.png
   :alt: routed queue partition, run 18 at 4f1abcb

Not run or not checked
----------------------

- The top has not been built with ``3dda1ba``, ``f5630c6``, ``fab327e``,
  ``4f1abcb`` or ``bd46187``. The flow partition was started alone at
  ``ce6a04a`` (``make tm_flow-routed THREADS=7`` in run 18's checkout); its
  global route left 66 overflows, 96 after repair (run 17: 26 and 43), at
  -51.1 ps and hold +7.7 ps (run 17: -177.1 ps), and the tree stage put
  bank 4's two clock buffers apart. Detailed route: 12 passes in
  34 min 25 s to no marker, at -98.5 ps on 78 endpoints. The ECO stage's
  first pass changed 968 nets and routed every net again; its second pass
  started from -32.2 ps on 16 endpoints (run 17: -14.0 ps on 29), changed
  65 nets and left markers at two macro pin edges (M4 at (92.1, 35.6) and
  (102.0, 74.1) um), which its rounds were rerouting when this record was
  written. Its sign-off has not run, so the arrival budget's effect is not
  yet known.
- The flat check was not run on run 18's queue partition.
- The SRAM clock buffers' spacing has no IR figure for the flow partition.
