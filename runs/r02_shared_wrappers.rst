Run 2: shared wrapper registers and global route of both partitions
===================================================================

After the wrapper registers were shared, both partitions were placed again and
globally routed. Both meet placed timing at SS in every mode with positive
slack, and each fits its three scan chains. The queue partition routes
globally without overflow. The flow partition does not: 40,941 overflows, all
but 252 of them on the horizontal layers M2 and M4, which the macros block.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tm_queue``
     - ``tm_flow``
   * - cells after synthesis (flops)
     - 32,310 (4,404)
     - 45,347 (4,464)
   * - standard cells placed, taps included
     - 33,917
     - 52,443
   * - utilization
     - 46.7%
     - 49.7%
   * - SLVT share
     - 20.9%
     - 7.1%
   * - worst setup slack, ``func`` and ``bist``
     - +42.1 ps
     - +16.4 ps
   * - worst setup slack, ``shift``
     - +5,396 ps
     - +5,314 ps
   * - worst slack into and out of an SRAM
     - 673 ps, 806 ps
     - 309 ps, 330 ps
   * - scan chains
     - 3 of 1,468
     - 3 of 1,488
   * - global-route overflow
     - 0
     - 40,941

The flow partition's global route (``build/tm_flow/logs/grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              490636        365281           74.45%             7 /  1 / 23105
    M3              633316        368623           58.21%             2 /  7 / 206
    M4              489537        238582           48.74%             7 /  1 / 17584
    M5              465495         49862           10.71%             1 /  3 / 46
    Total          2078984       1022348           49.18%            17 / 12 / 40941

.. image:: images/r02_tm_flow_congestion.png

The congestion lies in the strips beside the macro columns. The flow partition
is 88.56 um tall, and each column of facing metering and schedule macros
leaves a 17 um strip through which up to 1,260 nets must cross east to west
on 355 M4 tracks, the case of design-review finding R8. The vertical layers
are lightly used (M5 at 10.7%). A floorplan with one pair a column did worse
(41,340 against 25,260 on different netlists, so the comparison is coarse).
The next floorplan must give the crossing buses more height: a taller
partition, which the 6:1 outline needs anyway (see below), fewer macros a
column, and read data chained from bank to bank in the channels.

The partitions are wider than planned (152.28 um and 258.88 um at 88.56 um),
because their cell counts are 1.4 and 2.3 times the plan's. In one row with
10 um channels the block would be about 918 um by 109 um, 8.4:1 against the
specification's 6:1. The outline is set at RTL freeze, and the partitions will
then be made taller and narrower (about 111 um tall for a 6:1 block of this
area).

.. image:: images/r02_tm_queue_placed.png

The flow partition's netlist in this run came from RTL between two commits,
with the schedule side already reduced and the arrival path not yet; its
figures are an estimate of the committed design. Every figure rests on the
macros' typical-only timing view (10% derate) and ideal clocks. Not run:
clock tree, hold, detailed routing, sign-off.
