Run 3: every level placed from a clean checkout
===============================================

Both partitions and the top were built with ``make place`` and ``make top``
from a fresh checkout of ``9fed201`` with an empty build folder (six threads
for the partitions, ten for the top). The top was then placed again at
``9e50009`` and timed with the constraints of ``9af7a72``, which changed only
the top's scan-port budgets outside shift and the clock of ``scan_out[15]``;
the partitions' inputs are the same in all three commits, and make did not
rebuild them. Every level is placed at full size, both partitions meet placed
timing in every mode, and the top misses it only on three scan outputs in
``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tm_queue``
     - ``tm_flow``
     - ``huila_tm`` own
   * - cells after synthesis
     - 32,315
     - 45,468
     - 4,459
   * - standard cells placed (taps)
     - 33,917 (1,723)
     - 51,976 (3,651)
     - 11,202 (4,572)
   * - flops
     - 4,404
     - 4,464
     - 1,124
   * - scan chains
     - 3 of 1,468
     - 3 of 1,488
     - 1 of 1,120 (1,029, lockup latch, 91)
   * - SLVT share
     - 19.9%
     - 6.9%
     - 3.2%
   * - utilization
     - 46.7%
     - 49.3%
     - partitions and channels
   * - worst setup slack, ``func`` and ``bist``
     - +42.1 ps
     - +19.8 ps
     - -113.9 ps (TNS -163.3 ps, 3 endpoints)
   * - worst setup slack, ``shift``
     - +5,396.1 ps
     - +5,314.3 ps
     - +708.1 ps
   * - worst slack into and out of an SRAM
     - 673.3 ps, 806.3 ps
     - 330.2 ps, 314.8 ps
     - inside the partitions

The block holds 198,846 placed standard cells (four queue partitions, the flow
partition and the top), 15,115 of them taps, against the plan's 126,000, and
15.5% of them are SLVT. The outline is 917.46 um by 107.19 um, 8.6:1.

From ``build/huila_tm/reports/placed_func_timing.txt``::

       slack  startpoint                                                   endpoint
      -113.9  u_queue3/scan_out[2]                                         scan_out[11]
       -35.4  u_queue3/scan_out[0]                                         scan_out[9]
       -14.0  u_queue3/scan_out[1]                                         scan_out[10]
         7.6  u_queue2/scan_out[2]                                         scan_out[8]
        16.5  g_port[3].u_south.ready_q$_SDFF_PP0_/QN                      hl3_ready

The three failing paths run from the last flop of each chain of ``u_queue3``,
at the east end, to the scan outputs on the west edge, about 900 um, against
the north edge's 470 ps that the scan ports take outside shift. In shift they
have the tester's 4 ns and pass. Every functional path passes. A chain that
ends at its partition's west edge, or a repeater flop that belongs to the
chain near the east queues, would remove these misses; neither is in this run.

The first timing of this placement, with the constraints of ``9fed201``, gave
-3,121.3 ps in ``shift`` from ``apb_req_addr[5]`` to ``scan_out[15]``: the
top's chain ends on APB-domain flops, and its output was timed against
``clk``. It is now timed against ``apb_clk``, the clock on which those flops
shift, which gave the +708.1 ps above.

.. image:: images/r03_huila_tm_placed.png

.. image:: images/r03_tm_queue_placed.png

.. image:: images/r03_tm_flow_placed.png

Open after this run: the block is 1.58 times the planned cell count and
8.6:1 instead of 6:1, the flow partition overflows in global route (run 2),
and neither clock trees, hold, routing, GDS nor sign-off have been run.
Figures rest on ideal clocks, placement wire estimates and the macros'
typical-only view. The top's views of the partitions come from their placed
databases with ideal clocks.
