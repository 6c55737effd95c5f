Run 10: the top on the partitions of runs 8 and 9
=================================================

The top was placed on views of the queue partition of run 8 and the flow
partition of run 9, written from their placed databases
(``make top PARTITION_STAGE=placed THREADS=6`` at ``1b45994``). The queue
partition's departure FIFO no longer puts ``dep_ready`` on 208 flop enables,
and its budget leaves 720 ps outside on ``dep_*``.

.. list-table:: The top's own reports (SS in ``func`` unless stated)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - placed, ``func`` and ``bist``
     - +1.1 ps
     - +13.8 ps
     - 760.806 by 126.630 um (6.01:1), 11,385 standard cells with 5,109 taps
   * - placed, ``shift``
     - +778.7 ps
     - +13.8 ps
     -
   * - clock tree
     - +4.9 ps
     - +10.2 ps
     -
   * - global route, before repair
     - -120.6 ps
     - -19.6 ps
     - 95 overflows (M2 10, M4 20, M6 65) after 60 rounds of rip-up

.. image:: images/r10_huila_tm_cts.png

The ``dep<p>_ready`` paths, which failed the top placed on run 3's
partitions by up to 90.1 ps, are no longer among the failing paths. At global route the worst paths are the
scan ports of ``u_queue3``, about 800 um from the west edge
(``scan_in[9]`` to ``u_queue3/scan_in[0]`` at -120.6 ps,
``u_queue3/scan_out[1]`` to ``scan_out[10]`` at -91.2 ps), which the
partition's scan budget of 470 ps does not leave room for, and
``hl1_ready`` at -70.0 ps.

Global routing took about 50 minutes for its 60 rounds. Its repair then ran
for over 40 minutes with an incremental route after each change, and was
stopped; the script now repairs and routes the whole top again. In a rerun
with that script (``make top-grt PARTITION_STAGE=placed``), repair on the
first route's parasitics brought setup to -72.8 ps with two endpoints failing,
both scan outputs of ``u_queue3`` (``scan_out[11]`` worst), and hold to
+4.5 ps. Its second route (16 minutes) ended with no overflow, setup -3.1 ps
on one endpoint (``u_queue3/scan_out[1]`` to ``scan_out[10]``) and hold
+4.1 ps (``reports/grt_timing.txt``); the whole stage took about 85 minutes.

Detailed routing on this database was started and then stopped after its
first pass (3,117 markers), since the placed views carry no clock insertion
delay: the tree report lists each partition's inside delay as 0.0 ps, so the
tree clocked the partitions' pins 5 to 17 ps before the top's flops, while
the routed queue partition's registers sit 130 to 200 ps behind its pin
(its routed view at SS). Run 11 builds the top again from its floorplan on
the routed views. Not run on this database: detailed routing, fill, GDS and
sign-off. With 126,630 um of height the block now stands at the
6:1 outline, built and placed; 207,028 cells are placed in all (the top's
11,385 and 36,140 and 51,083 in each queue and flow partition, taps
included), against about 126,000.
