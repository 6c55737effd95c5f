Floorplan and physical flow
===========================

Both partitions are hardened by the project's own Yosys and OpenROAD flow in
``flow/``, with the constraints in ``constraints/``. Each partition is a
rectangle 88.56 um tall, so that the top can stand the five of them in one
row, and its width follows from its synthesized area. Its SRAMs stand along
the north and south core edges with their pins facing common channels, its
pins are on M5 along the north edge (the departure port of ``tm_queue`` on
the south edge), and its supplies come out on M5. Signals route on M1 to M5.

Outlines
--------

The core is sized so that cells, taps and macros fill 52% of it once the
partition is routed. The synthesized standard-cell area is first raised by
the scan flops (an ``SDFHx1`` is 0.0729 um2 larger than the ``DFFHQNx1`` it
replaces), and then by a growth allowance of 16% for the clock tree, hold
buffers and timing repair, the middle of the 8 to 24% that ASAP7 blocks of
this size have shown between the scan netlist and routing. Taps and macros
are added at their drawn size. The core height is fixed at 312 rows
(84.24 um) and a margin of 2.16 um surrounds the core.

.. list-table:: Outline derivation (synthesis of this round)
   :header-rows: 1

   * - quantity
     - ``tm_queue``
     - ``tm_flow``
   * - standard cells after synthesis
     - 32,310 cells, 4,080.1 um2
     - 45,347 cells, 5,362.8 um2
   * - flops, each 0.0729 um2 larger as a scan flop
     - 4,404 (+321.1 um2)
     - 4,464 (+325.4 um2)
   * - growth allowance, 16%
     - +704.2 um2
     - +910.1 um2
   * - standard cells when routed
     - 5,105.4 um2
     - 6,598.3 um2
   * - taps (0.0292 um2 each)
     - 1,723 (50.2 um2)
     - 3,651 (106.5 um2)
   * - macros
     - 1,310.8 um2
     - 4,494.3 um2
   * - core at 52%
     - 12,436 um2
     - 21,537 um2
   * - core width at 84.24 um
     - 147.6 um
     - 255.7 um
   * - outline, in whole sites
     - 152.28 um by 88.56 um
     - 258.876 um by 88.56 um
   * - utilization expected when routed
     - 51.9%
     - 52.2%

The flow partition's outline was set from a synthesis 0.8% smaller than the
one above, so it comes to 52.2%. Both partitions are larger than planned
(24,000 and 20,000 cells), so the outlines are 1.55 and 1.67 times as wide as
planned, and the row of five partitions with its 10 um channels comes to about
918 um by 109 um, not 600 um by 100 um. The outline must be derived again
whenever synthesis moves by more than a few percent.

Rows, margins and taps
~~~~~~~~~~~~~~~~~~~~~~

Rows are 0.27 um tall and the M4 tracks repeat every 48 nm from the die
origin. A core edge on both grids must lie on a multiple of 2.16 um, hence
the 2.16 um margin and a row count in multiples of eight. A 128x64 macro
(33.6 um, 700 M4 pitches) flush with either core edge then has every pin on
an M4 track. A 64x64 macro (28 um) flush with the north edge has its pins
16 nm off the tracks, which the router must reach by off-track access.

Every macro is flush with a core edge or at least 14 um clear of it, so no
short row is left without a tap. Taps (``TAPCELL_ASAP7_75t_L``) stand every
25 um and at both ends of every row segment. Rows within 2 um of a macro are
removed, which keeps the macro's pin edge free for its hold buffers.

Queue partition
---------------

The five heap macros stand in one row along the north edge, in level order
from west to east. Macros of neighbouring levels face each other across a
channel that holds their wrappers (input registers, read data registers and
BIST compare), so each channel is as wide as its share of the five wrappers.
The flop heap, the sorter and the control lie in the 50.6 um below the row,
with the sorter and the departure FIFO along the south edge next to the
departure pins.

.. list-table:: Heap macros (``build/tm_queue/reports/macros.txt``)
   :header-rows: 1

   * - level
     - instance
     - orientation, pins
     - x (um)
     - channel
   * - 7
     - ``u_heap.u_sram.g_macro[0]``, 64x64
     - MY, east
     - 2.16
     - 1, 42.46 um wide
   * - 8
     - ``u_heap.u_sram.g_macro[1]``, 64x64
     - R0, west
     - 52.98
     - 1
   * - 9
     - ``u_heap.u_sram.g_macro[2]``, 128x64
     - R0, west
     - 82.57
     - 2, 21.23 um wide
   * - 10, words 0 to 127
     - ``u_heap.u_sram.g_macro[3]``, 128x64
     - MY, east
     - 90.93
     - 3, 42.47 um wide
   * - 10, words 128 to 255
     - ``u_heap.u_sram.g_macro[4]``, 128x64
     - R0, west
     - 141.76
     - 3

Levels 9 and 10 stand back to back, and the outer macros are flush with the
west and east core edges. The pins to the flow partition stand over the
channels, where no macro is in the way.

.. list-table:: Queue partition pins
   :header-rows: 1

   * - edge
     - x (um)
     - ports
   * - north, over channel 1
     - 13.0 to 50.5
     - ``rst_n``, ``hold``, ``flush``, ``clearing``, ``idle``, ``bist_*``,
       ``test_mode``, ``scan_*``
   * - north, over channel 2
     - 64.0 to 80.0
     - ``clk``, ``enq_*``
   * - north, over channel 3
     - 102.0 to 139.0
     - ``lku_*``, ``lkr_*``
   * - south
     - 51.5 to 100.5
     - ``dep_*``

Flow partition
--------------

Each bank's metering macro and schedule macro face each other across a 14 um
channel that holds the bank's two wrappers and its select logic, so that only
the bank's buses to the centre leave the pair. The pairs stand in four columns,
two at each side of the partition. A column holds two banks, one pair flush
with the north edge and one flush with the south edge, and neighbouring
columns stand back to back. The centre, 131.7 um wide, holds the arrival
pipeline under the north pins, the configuration tables and the schedule side.
Cells are placed at a target density of 0.5, lower than in the queue
partition, so that they spread over the whole centre (see `Global routing`_).

.. list-table:: Bank pairs (``build/tm_flow/reports/macros.txt``)
   :header-rows: 1

   * - column
     - metering macro (MY, pins east), x
     - schedule macro (R0, pins west), x
     - banks, north and south
   * - west outer
     - 2.16
     - 24.52
     - 0 and 4
   * - west inner
     - 32.88
     - 55.24
     - 1 and 5
   * - east inner
     - 195.28
     - 217.64
     - 2 and 6
   * - east outer
     - 226.00
     - 248.36
     - 3 and 7

.. list-table:: Flow partition pins, all on the north edge
   :header-rows: 1

   * - x (um)
     - ports
   * - 68 to 95
     - ``cfg_*``, ``bist_*``, ``test_mode``, ``scan_*``, ``hold``, ``flush``,
       ``clearing``, ``idle``
   * - 96 to 126
     - ``enq_*``, ``lku_*``
   * - 126 to 136
     - ``rst_n``, ``clk``, ``arr_*``, ``vrd_*``
   * - 136 to 164
     - ``lkr_*``, ``ret_*``

Tracks between the pairs
~~~~~~~~~~~~~~~~~~~~~~~~

M2 and M4 are blocked over every macro, and M1 and M3 by the macro's own
obstruction, so a horizontal wire can pass a column of pairs only through the
strip between its north and south macros. That strip is
84.24 - 2 x 33.6 = 17.04 um tall, which holds 355 M4 tracks (48 nm pitch)
and 473 M2 tracks (36 nm pitch), of which the cells in the strip use much of
M2. The nets that must pass each macro are counted from the placed database
(``crossing_report`` in ``flow/report.tcl``, written to
``build/tm_flow/reports/placed_crossings.txt``). A net that passes two
abutting macros is counted at each.

.. list-table:: Nets that must pass each macro column of the flow partition
   :header-rows: 1

   * - macros (x, um)
     - M4 tracks free
     - nets
   * - schedule 0 and 4 (24.52 to 32.88)
     - 355
     - 684
   * - metering 1 and 5 (32.88 to 41.24)
     - 355
     - 816
   * - schedule 1 and 5 (55.24 to 63.60)
     - 355
     - 1,111
   * - metering 2 and 6 (195.28 to 203.64)
     - 355
     - 1,260
   * - schedule 2 and 6 (217.64 to 226.00)
     - 355
     - 948
   * - metering 3 and 7 (226.00 to 234.36)
     - 355
     - 650

The inner columns carry 1,111 and 1,260 nets through 355 M4 tracks, so about
three quarters of them must take M2 in the strip, where the cells need it too.
The count holds each bank's own buses to the centre and the nets of centre
logic that the placer put in the channels. Global routing confirms the
shortage (see `Global routing`_). A layout with one pair to a column,
alternately north and south, leaves 50.6 um free at every column but shrinks
the centre to 62.8 um. On an earlier netlist of 6,460 flops it was left with
41,340 global-routing overflows, while this layout, on a still earlier and
larger netlist of 7,778 flops, was left with 25,260, so it was set aside. The
two runs did not share a netlist, and the comparison is only a coarse one.

Power grid
----------

The grid has M1 and M2 rails on every row and pairs of M5 straps (VDD and
VSS, 0.12 um wide, 0.072 um apart) every 5.4 um, which are also the
partition's supply pins. M2 meets M5 through stacked vias at every crossing.
The macros' supply pins are M4 bars across the full macro width, and the M5
straps that cross a macro connect to them through M4 to M5 vias.

The pitch is set by the macros, not by the drop. A macro is 8.36 um wide, and
at a pitch of 5.4 um at least one full pair of straps crosses every macro
wherever it stands. A pair and its spacing take about eight of the 112 M5
tracks in a pitch (7%).

The drop inside a partition is held to 1% (6.3 mV at 0.63 V). Taking a cell
power density of 3 W/mm2 (an allowance until the workload gives a power
figure), a row draws 1.3 uA per um. The M1 and M2 rails in parallel have
28 ohm per um, so a row fed from straps 5.4 um apart drops
1.3 uA x 28 ohm/um x (5.4 um)^2 / 8 = 0.13 mV at its middle. The via stack
from M2 to M5 (46 ohm) carries 7 uA, another 0.32 mV. A macro draws 1.5 mW
(2.4 mA), which enters through about 44 vias on each of its supply nets,
under 1 mV in all. The drop inside the partition is therefore about 1.5 mV,
a quarter of its share.

Partition port budgets
----------------------

A partition port faces a register in the top, and one set of budgets serves
all four queue partitions. On an input, the time outside the partition is the
top register's clock-to-output plus the channel route to the pin. On an
output it is the route from the pin plus the top register's setup. The top
adds a register stage wherever a route exceeds about 250 um.

.. list-table:: Outside time of a partition port at SS
   :header-rows: 1

   * - part
     - time
   * - clock to output of the top's register (``SDFHx1``, LVT, measured in
       the queue layout)
     - 58 ps
   * - route of 250 um, buffered on M5 (a ``BUFx4`` stage of about 30 ps
       every 50 um, with the platform's M5 resistance and capacitance)
     - 175 ps
   * - clock skew between the top's register and the partition's, until
       the tree is built
     - 50 ps
   * - setup of the receiving register
     - 25 ps
   * - sum
     - 308 ps
   * - budget, 40% of the period
     - 470 ps

The budget of 470 ps leaves 160 ps for detours and hold buffers in the
channel, and 671 ps inside the partition after the 35 ps of uncertainty, in
which each port is to be registered within a few cells. ``dep_*`` of the
queue partition are wired straight to the block's south pins, so they carry
the specification's south budget of 530 ps. In shift mode every port has
4 ns. The minimum delay of every port is 0, so hold is checked as if the top's
register changed at the mean clock arrival.

Constraints
-----------

``constraints/tm_queue.sdc``, ``constraints/tm_flow.sdc`` and
``constraints/huila_tm.sdc`` each serve the three modes, which they tell
apart by the variable ``SIGNOFF_MODE``. Times are in ps and loads in fF. The
port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of sign-off's ``sdc.tcl``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``test_mode``, ``scan_en``
     - partition ports
     - ``dep_*``
   * - ``func``
     - 1,176 ps
     - 0, 0
     - 470 ps
     - 530 ps
   * - ``bist``
     - 1,176 ps
     - 0, 0
     - 470 ps
     - 530 ps
   * - ``shift``
     - 10,000 ps
     - 1, 1
     - 4,000 ps
     - 4,000 ps

Every mode has 35 ps of setup and 8 ps of hold uncertainty, derates of 5%
early and late on cells and nets and of 10% on the fakeregfile macros, which
have a typical view only, a maximum transition of 250 ps, a maximum
capacitance of 60 fF and a maximum fanout of 32. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. The flow itself times the
``func`` constraints with the case analysis on ``test_mode`` and ``scan_en``
removed, so that shift paths are timed, buffered and later repaired for hold
along with the rest.

The top adds ``apb_clk`` (10,000 ps in every mode), the pin budgets of the
specification, and a bound of one core period with no hold check on both
resets and on the APB crossing, whose request and acknowledge pass tm_sync2
while the data is held.

Scan chains
-----------

Synthesis maps every flop to a ``DFFHQNx1`` (``DFFHQx4`` is kept out because
it has no scan twin). The scan stage replaces each one by the ``SDFHx1`` of
the same flavour, under its own name, and ties its scan enable to
``scan_en``. After global placement the flops are cut into three slices from
west to east, one per chain, with equal counts. Each chain runs down the
west half of its slice and back up the east half, in bands of 5.4 um walked
alternately west to east and east to west, so both its ends lie near the
north edge. The chain begins at ``scan_in[k]`` and its last flop drives
``scan_out[k]`` in place of the RTL's tie cell. A chain never ends on the
first stage of a synchronizer or on a flop that already drives a port.

An ``SDFH`` has only an inverted output, so a bit is inverted once by every
flop it passes. Flop i of a chain (counting from 1 at ``scan_in``) holds the
shifted bit inverted i times, and a chain of even length, as all six are,
delivers it at ``scan_out`` unchanged. Note that a flop's state is therefore
the inverse of the bit shifted into it wherever i is odd.

.. list-table:: Chains (``build/LEVEL/reports/scan_chains.txt``)
   :header-rows: 1

   * - level
     - flops in chains 0, 1, 2
     - wire of the chain, um
   * - ``tm_queue``
     - 1,468, 1,468, 1,468
     - 3,078, 3,358, 3,553
   * - ``tm_flow``
     - 1,488, 1,488, 1,488
     - 4,172, 3,461, 3,935

A level with more flops than its chains can take is still stitched, so that
its layout can be timed, and the chain table marks every chain over the limit
of 1,600.

Flow
----

Make runs one script for each stage. Every stage reads the checkpoint of the
one before and writes its own under ``build/LEVEL/``, with its log in
``logs/`` and its reports in ``reports/``. A stage reruns when the hash of
its inputs (RTL, scripts, settings, constraints and the checkpoint it reads)
changes, not when their dates do, so a stage whose output comes out the same
stops the rebuild there.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
     - work
   * - synthesis
     - ``flow/synth.tcl``
     - ``synth.v``
     - ``read_slang``, flatten, flops named after their registers, LVT
       flops, ABC over LVT, RVT and SLVT
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - outline, tracks, macros and pins by query, taps
   * - scan
     - ``flow/scan.tcl``
     - ``scan.odb``
     - ``DFFHQN`` to ``SDFH``, scan enable
   * - power grid
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     - rails, straps, macro connections
   * - global placement
     - ``flow/place_global.tcl``
     - ``gplace.odb``
     - timing- and routability-driven placement
   * - stitching
     - ``flow/stitch.tcl``
     - ``stitch.odb``
     - chains by location
   * - repair
     - ``flow/repair.tcl``
     - ``repair.odb``
     - port buffers, slew, capacitance and fanout, setup
   * - detailed placement
     - ``flow/place_detail.tcl``
     - ``placed.odb``
     - legal placement, mirroring, column crossings
   * - modes
     - ``flow/modes.tcl``
     - ``reports/placed_MODE_timing.txt``
     - placed timing in ``func``, ``bist`` and ``shift``
   * - global routing
     - ``flow/route_global.tcl``
     - ``grt.odb``
     - global route on M2 to M5, overflow and congestion map

Settings for each level are in ``flow/tm_queue.cfg.tcl`` and
``flow/tm_flow.cfg.tcl``, and the platform's files are named in
``flow/platform.tcl``. Every stage reports its timing (worst and total
slack, failing endpoints, the worst slack into and out of the macros, and
the five worst paths), its cell counts by kind and flavour with the SLVT
share and utilization, and a picture of the layout (``reports/STAGE.png``,
from ``flow/image.tcl``).

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - builds
   * - ``make`` or ``make place``
     - both partitions to detailed placement, with the timing of every mode
   * - ``make synth``, ``floorplan``, ``scan``, ``pdn``, ``gplace``,
       ``stitch``, ``repair``
     - both partitions to that stage
   * - ``make grt``
     - both partitions to global routing
   * - ``make LEVEL-STAGE``
     - one partition to one stage, for example ``make tm_flow-gplace``
   * - ``make LEVEL-clean``
     - removes ``build/LEVEL``

Timing before global placement has no wires and no buffers on the high-fanout
nets, so it only shows logic depth. The figures that count are those after
repair and detailed placement. ``THREADS`` (default 4) sets the thread count
of every OpenROAD run.

Global routing
--------------

Global routing runs on the placed database, with signals on M2 to M5, the
clock net on M4 and M5 (no tree is built yet) and 25% of every layer held
back for the detailed router. It stops after ten rounds of rip-up and
reroute and reports the overflow that is left, with a congestion map
(``reports/grt_congestion.png``).

.. list-table:: Global routing after placement (``build/LEVEL/logs/grt.log``)
   :header-rows: 1

   * - layer
     - ``tm_queue`` usage, overflow
     - ``tm_flow`` usage, overflow
   * - M2
     - 51.5%, 0
     - 74.5%, 23,105
   * - M3
     - 36.7%, 0
     - 58.2%, 206
   * - M4
     - 22.8%, 0
     - 48.7%, 17,584
   * - M5
     - 3.2%, 0
     - 10.7%, 46

The queue partition routes without overflow. The flow partition is left
with 40,941 overflows, nearly all on the horizontal layers, in the strips
between the north and south pairs and across the centre (the map in
``build/tm_flow/reports/grt_congestion.png``). It needs fewer horizontal
nets past the pair columns (for example read data chained from bank to bank
in the channels, so that one bus per side reaches the centre), a taller
strip, or more area, and the choice belongs with the architecture.

Results
-------

The figures below come from ``make place grt`` on the RTL of this round,
read from ``build/LEVEL/reports/``. Timing is at SS with the scan flops in,
5% derates (10% on the macros) and 35 ps of uncertainty, on wires estimated
from placement and with ideal clocks, since no tree is built yet. They are
estimates that rest on the macros' typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tm_queue``
     - ``tm_flow``
   * - cells after synthesis (flops)
     - 32,310 (4,404)
     - 45,347 (4,464)
   * - cells when placed, taps included
     - 33,917
     - 52,443
   * - cell area when placed, taps included
     - 4,510.1 um2
     - 6,168.5 um2
   * - utilization when placed
     - 46.7%
     - 49.7%
   * - SLVT share of the placed cells, taps included
     - 19.9%
     - 6.6%
   * - worst and total setup slack, ``func``
     - +42.1 ps, 0
     - +16.4 ps, 0
   * - worst and total setup slack, ``bist``
     - +42.1 ps, 0
     - +16.4 ps, 0
   * - worst and total setup slack, ``shift``
     - +5,396.1 ps, 0
     - +5,314.2 ps, 0
   * - worst slack into and out of an SRAM, ``func``
     - 673.3 ps, 806.3 ps
     - 308.6 ps, 330.0 ps
   * - global-routing overflow
     - 0
     - 40,941

Both partitions meet the target of this round (no worse than -59 ps, 5% of
the period) and the 60 ps on every SRAM path. The worst paths are these.

.. list-table::
   :header-rows: 1

   * - level
     - slack
     - path
   * - ``tm_queue``
     - 42.1 ps
     - ``dep_ready`` to ``u_lookup.slots``: after 530 ps outside, the port
       drives the enable of about 90 flops through an AND gate and three
       buffers, instead of a register near the pin
   * - ``tm_queue``
     - 66.0 ps
     - ``u_heap.ahead_node`` to ``u_heap.node_entry``, the flop heap's select
       of a node, whose index fans out to over a thousand flops
   * - ``tm_flow``
     - 16.4 ps
     - ``u_meter.refresh_load_word`` to ``u_meter.refresh_word``
   * - ``tm_flow``
     - 16.7 ps
     - ``u_meter.cycle6_chain`` to ``u_cfg.window_word``
   * - ``tm_flow``
     - 17.6 ps
     - ``u_meter.cycle4_op`` to ``u_meter.cycle5_drop_yellow``
   * - ``tm_flow``
     - 19.1 ps
     - ``u_meter.time_q`` to ``class_average``

Not yet done or not yet checked:

- No clock tree is built, so hold is not analysed, no hold buffer stands at
  the SRAM inputs, and the port budgets rest on the 50 ps skew allowance.
- The flow partition does not route as floorplanned. Its global routing
  leaves overflow in the strips between the pairs and across the centre
  (see `Global routing`_).
- The pins of the two 64x64 macros lie 16 nm off the M4 tracks. Whether the
  detailed router reaches them cleanly is not known until routing.
- The drop estimate of the power grid is not yet checked by an IR analysis.
- The outlines make the block about 918 um wide, against the plan's 600 um.

Top level
---------

The top, ``huila_tm``, places the five partitions as hard blocks in one row
and keeps its own logic (pin registers, tag steering, the APB slave, the
register block and the BIST controller) in the channels around them. It is
built by ``flow/top/`` from the partitions' views, with the constraints in
``constraints/huila_tm.sdc``.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

Each partition stands on a grid of 0.432 um in x and 2.16 um in y, so that
its M4 and M5 pins fall on the top's tracks and its rows on the top's rows.
Every channel is rounded down to that grid and never exceeds its 10 um.

.. list-table:: Partitions (``build/huila_tm/reports/partitions.txt``)
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
   * - ``u_queue0``
     - 9.936 to 162.216
     - 8.640 to 97.200
   * - ``u_queue1``
     - 171.936 to 324.216
     - 8.640 to 97.200
   * - ``u_flow``
     - 333.936 to 592.812
     - 8.640 to 97.200
   * - ``u_queue2``
     - 602.640 to 754.920
     - 8.640 to 97.200
   * - ``u_queue3``
     - 764.640 to 916.920
     - 8.640 to 97.200

The die is 917.46 um by 107.19 um (8.6 to 1). The north channel is 9.99 um
tall and the south channel 8.64 um. Rows are cut back 1 um around every
partition, and taps stand every 25 um in the channels.

.. list-table:: Block pins
   :header-rows: 1

   * - edge
     - ports
   * - north, over ``u_flow``
     - ``arr_*``, ``vrd_*``, ``clk``, ``rst_n``
   * - south, under ``u_queue<p>``
     - ``dep<p>_*``, ``hl<p>_*``
   * - west
     - ``apb_*``, ``scan_*``, ``test_mode``

Partition views
~~~~~~~~~~~~~~~

The top reads each partition through a hand-off set that ``make top-views``
writes into ``build/huila_tm/blocks/<partition>/``. The make variable
``PARTITION_STAGE`` selects the database it comes from: ``final`` (the
default) takes the routed partition with its extracted parasitics, and
``placed`` takes the placed database with ideal clocks and wires estimated
from placement, for use until the partitions are routed.

.. list-table:: Hand-off set of one partition
   :header-rows: 1

   * - file
     - content
   * - ``<partition>.lef``
     - abstract, every layer that the partition uses blocked
   * - ``<partition>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner
   * - ``<partition>.v``
     - netlist without taps, fill and decap
   * - ``<partition>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics (routed partitions only)
   * - ``<partition>.sdc``
     - the partition's constraints
   * - ``<partition>.gds``
     - layout (routed partitions only)

Each Liberty file is written in an OpenROAD session with only its own corner
loaded, because a session with several corners gives every view the slow
clock-to-output and hides hold misses at the top. The constraints are read
without ``set_driving_cell``, which ``write_timing_model`` would otherwise
count into every arc (about 25 ps). A routed partition is read with its
clock propagated, so its views carry the insertion delay of its own tree in
every arc and in the clock pin's ``max_clock_tree_path``.

A placed partition has no tree, and its clock pin would present the whole
ideal clock net (2.3 pF) to the top. Its views give the clock pin the input
capacitance of the partition's future root buffer (``BUFx12f``) instead, and
an insertion delay of zero. Both are estimates until the routed views
replace them.

Clock tree
~~~~~~~~~~

The tree is built from ``clk`` to the top's own flops, and each partition's
clock pin gets a driver of its own (``clock_u_<name>``), fed from the clock
port just north of the pin. The partition pins are taken off the net while
the tree builder runs. It would give them a macro tree and then delay the
register tree to match that tree's latency, which it takes from the views'
pin capacitance. With the 2.3 pF of a placed partition's ideal clock net,
the register tree came out 12 ns long with 699 delay buffers.

The partitions are then balanced to the top's flops. The offset of a
partition is the clock arrival at its pin, plus the insertion delay that its
view gives, less the mean arrival at the top's flops of ``clk``
(``reports/cts_partition_clocks.txt``). While any partition is more than
20 ps later than the flops, a delay buffer is added ahead of the register
tree's root. Each partition that is then more than 20 ps earlier gets delay
buffers ahead of its own driver. The tree builder ignores
``set_clock_latency`` on pins, so the balance is built into the tree, not
constrained.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7. The partitions' abstracts
block M1 to M5, so only M6 and M7 pass over them. Global routing keeps 25% of
every layer for the detailed router. It routes the worst 5% of the nets by
slack first and runs in its resistance-aware mode, which gives those nets
the upper layers, and it takes up to 30 rounds to remove overflow.

Scan ports of the far partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside shift the scan ports take the north edge's 470 ps, and the scan
outputs of ``u_queue3`` (``scan_out[9]`` to ``scan_out[11]``) missed it by up
to 113.9 ps at placement. Their paths run from the last flop of each chain to
the partition's north pin, which takes 176 to 249 ps inside the partition,
and then about 800 um west along the north channel to the pins at the north
end of the west edge. The top's repair buffers that route every 75 to 90 um
with ``BUFx12f`` stages of about 60 ps each, about 535 ps in all, so the
worst path takes 784 ps of the 671 ps that the budget leaves.

The placement estimate times every net at the platform's average wire
(32 ohm/um), whatever layer it will take. On M6 (12 ohm/um) the same distance
takes about 340 ps, so the fix belongs in global routing, where the layers
are known. OpenROAD's global router has no layer range for a single net. With
only the resistance-aware mode, it put parts of these routes on M4 to M7, and
``scan_out[10]`` still missed by 161.8 ps. Routing the worst nets first as
well, with more rounds, brings the three paths to within 15 ps of the budget
and leaves no overflow. The stage takes 5%, the best of the three shares
tried, and its repair on the routes' parasitics then gives them +87.1 ps and
more (see `Top-level results`_).

.. list-table:: Scan outputs after ``global_route`` on the placed top, before repair, with ideal clocks
   :header-rows: 1

   * - global routing
     - ``scan_out[9]``
     - ``scan_out[10]``
     - ``scan_out[11]``
     - overflow
   * - 10 rounds, no layer preference
     - -68.8 ps
     - -178.7 ps
     - -238.3 ps
     - left, not counted
   * - 10 rounds, resistance-aware
     - -4.3 ps
     - -161.8 ps
     - -95.8 ps
     - left, not counted
   * - 30 rounds, resistance-aware, worst 2% first
     - -13.5 ps
     - +10.6 ps
     - -10.3 ps
     - 0
   * - 30 rounds, resistance-aware, worst 5% first
     - +35.1 ps
     - +42.6 ps
     - -14.6 ps
     - 0
   * - 30 rounds, resistance-aware, worst 10% first
     - -19.6 ps
     - +2.6 ps
     - -53.0 ps
     - 0

The first two rows are on the placement of run 3, the others on the
placement below (``make top``, -90.1 ps at placement).

Repeaters placed in the channels between the partitions, to force each hop
over a partition on M6, were tried first and made the paths slower (by
325 ps on ``scan_out[11]``). Several hops came out of global routing on M3
alone, so that change was not kept.

Power grid and bump sites
~~~~~~~~~~~~~~~~~~~~~~~~~

The channels carry M1 and M2 rails on every row and M5 straps every 5.4 um,
like the partitions. Over the whole block, M8 straps (1.6 um, VDD and VSS
alternating every 5.4 um) meet the partitions' M5 straps and the channels'
M5 straps, and M9 straps (1.6 um, alternating every 4 um) cross the M8
straps. All vias above M5 use the V8 cut pitch of 0.114 um, because pdngen's
default arrays break the spacing rules of V6 and V8. The M9 straps are the
block's supply pins.

Power enters at the chip's bumps on M9. Each supply has its bumps on a
square array of 40 um, the VSS array half a pitch off the VDD array in both
directions, with a VDD bump at the centre of the block, and each pad is
16 um wide. Over this block that gives 69 VDD and 44 VSS bumps. The feed
points that sign-off takes are three points along each M9 strap of the
bump's own supply under the pad (``flow/top/bumps.tcl``).

The pitch follows from the top's share of the drop, 2% of 0.63 V. The
placed partitions draw 73.1 mW (``tm_queue``) and 137 mW (``tm_flow``) in
``report_power`` at SS with the default input activity of 0.1, of which
23.6 mW and 75.4 mW is the register files' own Liberty power. With the
specification's 1.5 mW per SRAM in its place they draw 57 mW and 86 mW, and
the top's own cells 5.8 mW, so the block draws about 320 mW on 0.098 mm2,
3.3 W/mm2. An allowance for the
clock trees, which the placed partitions lack, raises this to 4 W/mm2.

The drop of a mesh fed at bumps grows with the current of each bump, which
is the power density times p squared for a pitch p, and with the spreading
term ln(R/a) - (1 - a^2/R^2)/2, where R = p / sqrt(pi) is the radius of one
bump's share and a = 8 um the pad's half width. The ASAP7 notes of the
sign-off command give 1.3% for a mesh of 1.6 um M8 and M9 straps at
1.6 W/mm2 with each supply's bumps 50 um apart and fed under 16 um pads.
Scaled to 4 W/mm2:

.. list-table:: Drop against bump pitch, scaled from the ASAP7 figure
   :header-rows: 1

   * - pitch of each supply
     - spreading term
     - drop
   * - 50 um
     - 0.80
     - 3.3%
   * - 45 um
     - 0.71
     - 2.3%
   * - 43 um
     - 0.66
     - 2.0%
   * - 40 um
     - 0.60
     - 1.6%

A pitch of 40 um keeps the estimate at 1.6%, and leaves about a fifth of the
share for error in the power figure. An IR analysis of the top has not yet
confirmed it (see `Top-level results`_). The block's VSS array has two rows of
bumps against three for VDD, so VSS is the rail to watch in the IR analysis.

Stages and make targets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``make top-views``
     - the partitions' hand-off sets
   * - ``make top``
     - the top to detailed placement, with its timing in every mode
   * - ``make top-cts``, ``top-grt``, ``top-route``, ``top-final``
     - the top to that stage (``flow/top/cts.tcl``, ``route_global.tcl``,
       ``route_detail.tcl``, ``final.tcl``)
   * - ``make top-gds``
     - the top's GDS with the partitions' GDS merged in
   * - ``make top-routed``
     - GDS and the routed timing of every mode at SS and FF
       (``flow/top/timing.tcl``)

The register files have no layout in the platform, so their cells stay empty
in the merged GDS (``GDS_ALLOW_EMPTY``). Every stage reruns when the content
of its inputs changes, the views included.

Top-level results
~~~~~~~~~~~~~~~~~

The figures below come from ``make top top-views top-grt PARTITION_STAGE=placed``
on the placed partitions of run 3, read from ``build/huila_tm/reports/``
(global route from ``grt_timing.txt``, the tree from ``cts_timing.txt``).
Timing is at SS in ``func`` with 35 ps of uncertainty and 5% derates. Before
the tree the clocks are ideal, and the placed figures rest on the placement's
wire estimate. Every figure rests on the partitions' placed views (ideal
clocks inside them and the estimated clock pin), so all of them are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - global route
   * - standard cells of the top, taps included
     - 11,143
     - 11,526
     - 11,826
   * - SLVT share
     - 4.2%
     - 4.5%
     - 4.5%
   * - worst and total setup slack
     - -90.1 ps, -167.2 ps
     - -72.9 ps, -207.9 ps
     - -62.2 ps, -186.0 ps
   * - setup endpoints failing
     - 3
     - 7
     - 4
   * - worst hold slack
     - +12.1 ps (SS, ideal clocks)
     - +9.8 ps (SS and FF)
     - +7.1 ps (SS and FF)
   * - hold buffers added in the stage
     - 0
     - 101
     - 5
   * - global-routing overflow
     - not routed
     - not routed
     - 0

In ``shift`` the placed top has +745.1 ps. The tree reaches the top's 1,032
flops of ``clk`` at 317.8 to 362.2 ps (mean 335.8 ps), and the partitions'
pins within -16.5 to +6.0 ps of that mean, after 30 delay buffers ahead of
the partitions' drivers (``reports/cts_partition_clocks.txt``).

After global routing and its repair, on the routes' parasitics, the scan
outputs of ``u_queue2`` and ``u_queue3`` have +87.1 ps (``scan_out[11]``) to
+159.2 ps, and ``shift`` has +703.0 ps with no hold miss. The four failing
endpoints are ``dep<p>_ready`` into the queue partitions (-34.2 to
-62.2 ps). The queue partition's budget on ``dep_*`` is the block's own south
budget of 530 ps, so it leaves nothing for the top's port buffer (26 ps), and
the partition's driver, fed from the clock port, shares no clock path with
the top's tree, so 5% of both clock paths (about 30 ps) counts against it.
Inside the partition ``dep_ready`` enables about 90 flops through a gate and
three buffers (a setup of 557 ps in the view). A register at the
partition's pin, or a partition budget on ``dep_*`` about 70 ps below the
block's, is needed.

Global routing left no overflow (``reports/grt_congestion.png``) with
301,355 um of wire, 25.1% of M2, 21.3% of M4 and 7.5% of M6 used.

Not yet done or not yet checked at the top:

- The views come from the placed partitions. The balance of the tree, hold
  and the port paths must be measured again on the routed views.
- Detailed routing, fill, extraction, the GDS merge and the routed timing of
  every mode (``make top-routed``) have not been run, since setup is not met
  at global route.
- The bump pitch rests on a scaled estimate of the drop. OpenROAD's
  ``analyze_power_grid`` on the top after global routing, with bumps of
  16 um every 40 um and the partitions as loads of 57 mW and 86 mW (320 mW in
  all), gave 15.6 mV (2.5%) on VDD and 34.6 mV (5.5%) on VSS, both at the
  partitions' centres, where it attaches each partition's whole current.
  The top's own cells saw at most 5.1 mV on VDD and 20.8 mV on VSS (a clock
  buffer above ``u_flow``). The figures did not change with bumps every
  34 um, so they are set by the grid between the M8 straps and the loads,
  not by the bumps, and the grid must be understood (VSS in particular)
  before sign-off's IR analysis can confirm the pitch.
- The via arrays above M5 have not been checked against the DRC deck.
