Floorplan and physical flow
===========================

Both partitions are hardened by the project's own Yosys and OpenROAD flow in
``flow/``, with the constraints in ``constraints/``. Both are 108.0 um tall,
the height at which the row of five partitions makes a 6:1 block, and each
one's width follows from its synthesized area. Their SRAMs stand against the
north and south core edges with their pins facing channels that open onto the
logic. Their pins are on M5 along the north edge (the departure port of
``tm_queue`` on the south edge), and their supplies come out on M5. Signals
route on M1 to M5.

Outlines
--------

The core is sized so that cells, taps and macros fill 52% of it once the
partition is routed. The synthesized standard-cell area is first raised by
the scan flops (an ``SDFHx1`` is 0.0729 um2 larger than the ``DFFHQNx1`` it
replaces), and then by a growth allowance for the repair buffers of
placement, the clock tree, hold buffers and the repair after global routing.
ASAP7 blocks of this size have grown by 8 to 24% from the scan netlist to
routing, the more the further setup was missed. Taps and macros are added at
their drawn size. The core height is fixed (see `Common height`_), so the
width follows from the area. The outline must be derived again whenever
synthesis moves by more than a few percent.

The queue partition's outline was set from its routed area in run 12
(``scripts/check_utilization.tcl`` on the final database), which came out at
49.5% in an earlier, wider outline.

.. list-table:: Queue partition outline from the routed area of run 12
   :header-rows: 1

   * - quantity
     - ``tm_queue``
   * - cells, taps and macros when routed
     - 6,157.5 um2
   * - core at 52%
     - 11,841.3 um2
   * - core height
     - 103.68 um
   * - core width, in whole sites
     - 114.264 um
   * - outline
     - 118.584 um by 108.0 um

The flow partition's outline is derived from its synthesized netlist with a
growth allowance of 24%, the top of the range, because the netlist misses
setup by over 200 ps after placement. Placement alone adds 13.3% to this
netlist (8,409.8 um2 of standard cells against 7,424.5 um2), and the tree,
the hold buffers and the repair after global routing add the rest (see
`Flow partition results`_).

.. list-table:: Flow partition outline (``build/tm_flow/reports/scan_cells.txt``)
   :header-rows: 1

   * - quantity
     - ``tm_flow``
   * - standard cells after synthesis
     - 60,230 cells, 7,083.8 um2
   * - flops, each 0.0729 um2 larger as a scan flop
     - 4,673 (+340.7 um2)
   * - growth allowance, 24%
     - +1,781.9 um2
   * - standard cells when routed
     - 9,206.4 um2
   * - taps (0.0292 um2 each)
     - 3,450 (100.6 um2)
   * - macros
     - 4,494.3 um2
   * - core at 52%
     - 26,553.6 um2
   * - core height
     - 99.36 um
   * - core width, in whole sites
     - 267.246 um
   * - outline
     - 275.886 um by 108.0 um

The netlist has 4,673 flops, against the 4,988 of run 24's synthesis, and the
RTL in progress removes about 300 flops from the latter and changes some
logic, which brings it close to this netlist. Three hundred scan flops with
their enables take about 110 um2, half a point of utilization, so a change
of that size in either direction stays within the point by which a routed
partition lands from 52% anyway, since its repair and hold buffers move with
every build.

Common height
~~~~~~~~~~~~~

The block's aspect ratio is set by the partitions' common height, because each
core's area is fixed by the tables above and a taller core makes both
partitions narrower. The top stands the partitions in one row with channels of
10 um to the west, north and south and between neighbours, each rounded down
to the top's grid (0.432 um across, 2.16 um for the partitions' lower edge,
which puts them 8.64 um above the die edge), and a margin of 0.54 um on the
east. The block is therefore about 50 um wider than the five partitions
together and 18.63 um taller than one of them. The height moves in steps
of eight rows (see `Rows, margins and taps`_), and the queue partition's core
is 4.32 um shorter than the partition, the flow partition's 8.64 um.

.. list-table:: Block outline against the partition height (the top's floorplan arithmetic)
   :header-rows: 1

   * - partition height
     - ``tm_queue``, ``tm_flow`` width
     - block
     - aspect
   * - 105.84 um
     - 121.014 um, 281.826 um
     - 815.8 um by 124.5 um
     - 6.55
   * - 108.0 um
     - 118.584 um, 275.886 um
     - 799.5 um by 126.6 um
     - 6.31
   * - 110.16 um
     - 116.208 um, 270.216 um
     - 785.1 um by 128.8 um
     - 6.10

Both partitions are 108.0 um tall, the queue partition with 384 rows and the
flow partition with 368. The figures rest on the top's present channel
settings, and the top's floorplan derives its own outline from the
partitions' abstracts.

Rows, margins and taps
~~~~~~~~~~~~~~~~~~~~~~

Rows are 0.27 um tall and the M4 tracks repeat every 48 nm from the die
origin. A core edge on both grids must lie on a multiple of 2.16 um, hence
the 2.16 um margin of the queue partition and a row count in multiples of
eight. The flow partition has a margin of 4.32 um and 368 rows. Its macros
stand flush with the core's north and south edges, so the margin leaves a
strip above and below each macro row in which horizontal wires on M2 and M4
pass the macros. After the clock tree, global routing left 704 overflows
with a margin of 2.16 um, most of them over the back-to-back schedule macros
under the pins, and 140 with 4.32 um (run 9). A 128x64 macro
(33.6 um, 700 M4 pitches) flush with either core edge then has every pin on
an M4 track. A 64x64 macro (28 um) at the north edge stands 32 nm below it,
so that its origin and pins are on the tracks too. Flush with the edge, its
pins lay 16 nm off the tracks, and the detailed router found no path to some
of them.

Every macro is flush with a core edge (within less than one row) or at least
14 um clear of it, so no short row is left without a tap. Taps (``TAPCELL_ASAP7_75t_L``) stand every
25 um and at both ends of every row segment. Rows within 2 um of a macro are
removed.

Queue partition
---------------

The five heap macros stand in one row along the north edge, in level order
from west to east. Macros of neighbouring levels face each other across a
channel that holds their wrappers (input registers, read data registers and
BIST compare), so each channel is as wide as its share of the five wrappers.
Of the 78.24 um left beside the macros, channels 1 and 3 take two fifths each
and channel 2 one fifth. The flop heap, the sorter and the control lie in the
70.08 um below the row, with the sorter and the departure FIFO along the
south edge next to the departure pins.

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
     - 1, 31.30 um wide
   * - 8
     - ``u_heap.u_sram.g_macro[1]``, 64x64
     - R0, west
     - 41.82
     - 1
   * - 9
     - ``u_heap.u_sram.g_macro[2]``, 128x64
     - R0, west
     - 65.83
     - 2, 15.65 um wide
   * - 10, words 0 to 127
     - ``u_heap.u_sram.g_macro[3]``, 128x64
     - MY, east
     - 74.19
     - 3, 31.30 um wide
   * - 10, words 128 to 255
     - ``u_heap.u_sram.g_macro[4]``, 128x64
     - R0, west
     - 113.84
     - 3

Levels 9 and 10 stand back to back, and the outer macros are flush with the
west and east core edges. Channel 2, the narrowest, has 11.65 um of rows
beside its halos (about 390 um2), and five hold buffers (``HB1xp67``,
0.058 um2) at each of its macro's 144 inputs would take 42 um2 of it. The
pins to the flow partition stand over the channels, 2 um clear of the macros,
where no macro is in the way. The departure pins are centred on the south
edge.

.. list-table:: Queue partition pins
   :header-rows: 1

   * - edge
     - x (um)
     - ports
   * - north, over channel 1
     - 12.9 to 39.4
     - ``rst_n``, ``hold``, ``flush``, ``clearing``, ``idle``, ``bist_*``,
       ``test_mode``, ``scan_*``
   * - north, over channel 2
     - 52.4 to 63.7
     - ``clk``, ``enq_*``
   * - north, over channel 3
     - 84.8 to 111.6
     - ``lku_*``, ``lkr_*``
   * - south
     - 38.6 to 85.8
     - ``dep_*``

Flow partition
--------------

The macros stand in two rows whose pin channels open onto a band 32.16 um
tall that runs the length of the partition. Each group of macros takes one
half: the eight metering macros stand in the west half and the eight
schedule macros in the east half. The north row's macros are flush with the
north core edge and the south row's with the south edge. Macros with pins
east (MY) and west (R0) face each other across a channel that holds both
wrappers and the select logic between them, so every channel holds two banks
of one group. Neighbouring pairs stand back to back, and the outer macros are
flush with the west and east core edges, so that every macro's back faces
another macro or the core edge. The back-to-back macros of the south row
stand under north channels, so no column of macros other than the outer ones
spans both rows, and the band with one open row passes every column.

Metering banks 0 to 3 stand in the north row and 4 to 7 in the south row, in
two pairs each. Of the schedule banks only 0 and 1 stand in the north row, at
the two ends of one channel 116.97 um wide that holds the schedule's ports,
port rings and look-up lanes. Banks 2 to 7 stand in the south row. Banks 2
and 3 face the wide channel beside the metering half, which holds the admit
lane and the return pipeline, and banks 4 and 5, and 6 and 7, face two
channels of 16.81 and 16.82 um at the east end that hold little but their
wrappers. The port rings reach every schedule bank and the admit lane, and
no column stands between them (see `Tracks for the buses`_). The arrival
pipeline, the configuration tables and the metering side's central logic lie
in the band and the channels of the west half.

The metering channels in the north row are 50.06 um wide. In the south row
the channel of metering banks 4 and 5 is 14 um wide, and the pair of
metering bank 7 and schedule bank 2 stands under the middle of the eastern
metering channel of the north row. The two back-to-back schedule pairs of
the south row stand under the schedule's north channel, whose logic passes
over them in the band and the north row. A 16.8 um channel has 12.8 um of
rows beside the halos, about 430 um2, and in run 26 the channel of schedule
banks 6 and 7, 16.82 um wide, was 28% full at global route, hold buffers
included.

.. list-table:: Macro positions (``build/tm_flow/reports/macros.txt``)
   :header-rows: 1

   * - position
     - north row, x (um)
     - south row, x (um)
     - orientation, pins
   * - 0
     - metering bank 0, 4.320
     - metering bank 4, 4.320
     - MY, east
   * - 1
     - metering bank 1, 62.738
     - metering bank 5, 26.676
     - R0, west
   * - 2
     - metering bank 2, 71.098
     - metering bank 6, 35.036
     - MY, east
   * - 3
     - metering bank 3, 129.516
     - metering bank 7, 96.120
     - R0, west
   * - 4
     - schedule bank 0, 137.876
     - schedule bank 2, 104.480
     - MY, east
   * - 5
     - schedule bank 1, 263.206
     - schedule bank 3, 196.128
     - R0, west
   * - 6
     -
     - schedule bank 4, 204.488
     - MY, east
   * - 7
     -
     - schedule bank 5, 229.662
     - R0, west
   * - 8
     -
     - schedule bank 6, 238.022
     - MY, east
   * - 9
     -
     - schedule bank 7, 263.206
     - R0, west

.. list-table:: Channels between facing macros
   :header-rows: 1

   * - row
     - positions 0 and 1
     - positions 2 and 3
     - positions 4 and 5
     - positions 6 and 7
     - positions 8 and 9
   * - north
     - 50.06 um, metering
     - 50.06 um, metering
     - 116.97 um, schedule banks 0 and 1
     -
     -
   * - south
     - 14.00 um, metering
     - 52.72 um, metering
     - 83.29 um, schedule banks 2 and 3
     - 16.81 um, schedule banks 4 and 5
     - 16.82 um, schedule banks 6 and 7

Pairs of one group share a channel because the logic that joins banks lies
within a group: the metering macros' read data meet in two 8:1 selects, and
the schedule macros' in four (the admit, lookup, sweep and window words).
Where a channel held a metering and a schedule macro (run 2), that logic
joined neighbouring channels across the macros between them.

All ports stand on the north edge in two groups, none over a macro, each
spread evenly 1 um clear of the macros. The metering channel of banks 2 and
3 takes the arrival and control side (``cfg_*``, ``bist_*``, ``test_mode``,
``scan_*``, ``hold``, ``flush``, ``clearing``, ``idle``, ``rst_n``, ``clk``,
``arr_*`` and ``vrd_*``) from 80.46 to 128.52 um, and the schedule's north
channel the schedule's ports (``enq_*``, ``lku_*``, ``lkr_*`` and ``ret_*``)
from 147.24 to 262.21 um. Ports that stood over macros put their logic on
both sides of them, and the nets from the pins then came down over blocked
M2 and M4 (run 13).

Tracks for the buses
~~~~~~~~~~~~~~~~~~~~

M1 to M4 are blocked over every macro and M5 is not. A horizontal wire can
pass a column of macros only in the band, in the open row of the other macro
row, or in the 4.32 um margins above and below the core, and a channel's
buses leave it on M3 and M5 through its open end. Global routing holds back a
quarter of every layer, and the M5 straps take about 16% of M5.

Every net with pins on both sides of a column must cross it on M2 or M4.
``crossing_report`` in ``flow/report.tcl``
(``build/tm_flow/reports/placed_crossings.txt``) counts them for every column
of macros. Most of the macros' inputs come from registers that serve every
bank of a group (150 common flops on the metering side, 145 on the schedule
side), and each pair's two macros give 128 read-data bits to the group's
selects. The schedule side's read arbitration and admit lane reach every
schedule bank and every port's ring.

With both groups spread over the full width in one row each, the cross-bank
logic of both sides met at the middle of the partition. At the outline
above, about 2,000 nets crossed every x between 120 and 190 um, and the
columns there carried up to 1,560 nets each. Global routing of the placed
partition then put 10,033 of its 12,361 overflows on macros, on the four
columns nearest the middle. With the groups in halves, the columns at which
the halves meet carry only the traffic between the two sides and the ports.

A column with one macro row open passes 65.76 um of core plus the two
margins of 4.32 um, 74.4 um in all. That is 1,907 tracks on M2 (39 nm) and
1,550 on M4 (48 nm), 2,592 once a quarter is held back. The cells in and
beside the passage take about half of its M2 for their own wires (in the
trial routes below, nets shorter than 25 um made half of the M2 wires across
the busiest column). Within the schedule half about 1,500 to 1,800 nets span
every x between 160 and 225 um, in run 26 and in the present layout alike,
so a schedule column there runs close to full, and it overflows as soon as
many of its nets cannot use the open row.

A net whose pins on both sides of a column stand at the height of the
column's macros must leave their row, pass in the band or the other row and
return, up to 34 um each way. In run 26 schedule banks 1 and 2 stood back to
back in the north row, between the channel of the ports and that of banks 2
and 3. The placer spread the port rings and look-up lanes over both
channels, with 256 of the rings' flops and the 64 look-up result registers
east of the pair, so the rings' nets had pins in the north row on both sides
of it. Their detours ran through the band beside the pair, whose M3 was
full (324 and 311 wires on 315 tracks at y = 55 um, west and east of it),
and the router left 633 of its 853 overflows over the pair. The present
layout keeps the ports, the rings and the look-up lanes in one channel with
no column in it. The south pairs separate the wide channel from two
channels that hold mainly wrappers, and the band beside banks 3 and 4 keeps
room on M3 (284 wires on 315 tracks and 297 on 338).

.. list-table:: Nets across the columns of macros after placement, and overflow on and beside each column at global route after the tree (run 27, congestion report), before and after the stage's repair
   :header-rows: 1

   * - column
     - x (um)
     - nets
     - overflow
   * - south, metering banks 5 and 6
     - 26.68 to 43.40
     - 693, 693
     - 0, 0
   * - north, metering banks 1 and 2
     - 62.74 to 79.46
     - 762, 712
     - 0, 0
   * - south, metering bank 7 and schedule bank 2
     - 96.12 to 112.84
     - 488, 397
     - 0, 0
   * - north, metering bank 3 and schedule bank 0
     - 129.52 to 146.24
     - 467, 485
     - 0, 0
   * - south, schedule banks 3 and 4
     - 196.13 to 212.85
     - 1,244, 1,174
     - 21, 30
   * - south, schedule banks 5 and 6
     - 229.66 to 246.38
     - 808, 598
     - 1, 1

Schedule banks 3 and 4 carry more nets than the pair of run 26 (1,131 and
1,112) and still route, so the count alone does not decide. What failed in
run 26 was one cluster of logic on both sides of a pair at the macros'
height. The overflows left stand at the west face of bank 3, where the
wrappers' wires from the wide channel turn into the band.

Macro backs and pairing
~~~~~~~~~~~~~~~~~~~~~~~

The placer sees no cost in a wire across a macro, so logic that belongs to a
channel can stand on the far side of a macro, and global routing then puts
horizontal wires over the macro, where M2 and M4 have no track. Five things
in the floorplan cause this, and the present layout removes each of them.

A macro whose back faces open rows draws its wrapper behind it. In the
layout of run 5, with bank pairs at the ends of each row and an open middle,
the drivers of 67 of the 80 driven inputs of bank 3's metering macro stood
behind it. In the present layout every back faces another macro or the core
edge.

Back-to-back macros in both rows at one x leave only the band for the buses
that cross them, so the south row is offset and every column has the height
of one open row beside the band.

Pairs of macros from two groups put the select logic that joins the banks of
one group into channels on either side of a column, so each channel holds
two banks of one group.

A group spread over the whole width puts its cross-bank logic across every
column, and two such groups add up at the middle. Each group takes one half,
so its wires cross only its own half's columns.

The placer fills every channel to about the same density, so logic that
outgrows its channel spills across the macros beside it and stays connected
to its origin at the macros' height. The schedule's ports, rings and look-up
lanes therefore have the widest channel, with no column under it (run 26 put
a pair of schedule macros between them).

Placement regions, blockages and moving the wrappers after placement were
tried on the layout of run 5 and set aside. Regions let the wrappers fill the
channels, moved wrappers left 600 to 1,200 leaving nets in every channel,
hard blockages raised the wire demand by a third, and with soft blockages
timing repair put repeaters of passing nets into two channels, where global
routing stopped with ``GRT-0229``.

Flow partition results
~~~~~~~~~~~~~~~~~~~~~~

The floorplans were judged on the netlist of run 26 (``0c83d5b``), placed
with ``make tm_flow-placed`` and routed globally before the tree in a session
of its own with the settings of ``flow/route_global.tcl`` (signals on M2 to
M5, 25% of every layer held back, ten rounds). Setup is at SS with ideal
clocks, on wires estimated from placement, and after global routing on the
routes' estimated parasitics, before any repair. The first line is the
present floorplan (run 27).

.. list-table:: Flow partition floorplans on the netlist of run 26
   :header-rows: 1

   * - floorplan
     - setup placed
     - overflow before the tree (M2, M3, M4, M5)
     - setup at global route
   * - schedule banks 0 and 1 in the north row, 2 to 7 in the south row
     - +16.9 ps
     - 114 (73, 20, 18, 3)
     - -164.5 ps
   * - the same, the channel of banks 4 and 5 22.38 um wide
     - +11.5 ps
     - 287 (42, 44, 195, 6)
     - -380.7 ps
   * - four schedule banks in each row, the north pair of banks 1 and 2 at
       229.66 um and the south pair 8 um west of it
     - +17.5 ps
     - 2,444 (1,282, 221, 898, 43)
     - -265.5 ps
   * - four schedule banks in each row, as in run 26
     - +17.0 ps
     - 451 (59, 73, 304, 15)
     - -288.9 ps

Every floorplan placed at 48%. The wider channel of banks 4 and 5 moved the
pair of banks 3 and 4 6 um west, into the busier middle of the half, and
raised the overflow on it. With the north pair near the east end and the south
pair 8 um from it, the traffic that passes one pair in the north row and the
other in the south row had to change rows in the 8 um between them, and
both pairs overflowed. The flow itself then built the tree and routed the
present floorplan (run 27): 40 overflows before the stage's repair
(M2 9, M3 7, M4 13, M5 11) and 32 after it (M2 11, M3 12, M4 9, M5 0),
against run 26's 706 and 853 on the floorplan before it.

An earlier netlist, also with 4,673 flops, chose the layout of run 26 among
the floorplans below, on the same settings.

.. list-table:: Flow partition floorplans on an earlier netlist
   :header-rows: 1

   * - floorplan
     - utilization placed
     - setup placed
     - overflow before repair (M2, M3, M4, M5)
     - setup at global route
   * - groups in halves, 275.886 um
     - 49.0%
     - -216.4 ps, -267.5 ns
     - 10 (0, 8, 2, 0)
     - -487.0 ps
   * - the same, schedule banks 5 and 6 under the middle north channel
     - 48.7%
     - -264.2 ps, -316.2 ns
     - 1,518 (147, 187, 1,163, 21)
     - -564.0 ps
   * - groups in rows, 275.886 um
     - 49.0%
     - -237.8 ps, -273.4 ns
     - 12,361 (3,929, 873, 7,359, 200)
     - -842.1 ps
   * - groups in rows, 264.870 um (16% growth)
     - 51.0%
     - -262.3 ps, -339.1 ns
     - not routed
     - not routed
   * - groups in halves, 270.054 um (20% growth)
     - 50.1%
     - -219.6 ps, -290.1 ns
     - 2,618 (393, 242, 1,949, 34)
     - -566.7 ps
   * - groups in halves, schedule channels 10 um wider than the metering ones
     - 49.0%
     - -242.8 ps, -348.2 ns
     - 2,193 (1,690, 231, 218, 54)
     - -721.9 ps

With the south schedule pair under the middle north channel, its column and
the north schedule column carried 976 to 1,126 nets and took 1,511 of the
overflows. Moving the schedule half's columns toward the middle by widening
its channels raised those counts to 1,131 to 1,175, so the halves share the
width equally. The narrower outline placed at 50.1%,
which leaves too little for the tree and the repairs, and overflowed more.

The worst paths after placement run from a port ring's read pointer
(``u_sched.g_port[*].u_port.oldest_q``) through the read arbitration into the
admit lane's known-flow registers (``u_admit.known1_q`` to ``known3_q``),
another port's ring and the banks' read requests. They lie
within the schedule half, and none of these floorplans brings them under
-216 ps after placement. Into the macros the slack is +289.8 ps, and out of them
-159.9 ps. Letting the placer judge congestion by global routing
(``-routability_use_grt``) stopped it with a floating-point exception in its
second timing-driven pass.

With the south schedule pair under the middle north channel, the tree and
its repairs took that netlist to 8,702.6 um2 of cells and taps (49.7%), and
the flow's own global route after the tree left 1,923 overflows before
repair (M2 402, M3 174, M4 1,312, M5 35) against 1,518 before the tree.

Power grid
----------

The grid has M1 and M2 rails on every row and pairs of M5 straps (VDD and
VSS, 0.312 um wide, 0.072 um apart) every 5.4 um, which are also the
partition's supply pins. M2 meets M5 through stacked vias at every crossing,
three cuts across. Stacks the full width of the strap put M3 pads across
every rail and took a tenth of the flow partition's M3.
The macros' supply pins are M4 bars across the full macro width, and the M5
straps that cross a macro connect to them through M4 to M5 vias.

The width is set by the top. Sign-off feeds each partition at the middle
of its M5 supply pins, and with 0.12 um straps every 5.4 um (up to run 14)
the flow partition's centre dropped 4.88% (VDD) and 11.21% (VSS) in the
top's analysis against 2% (see Power grid and bump sites). A 0.312 um strap
is the widest width in M5's width table under the 0.36 um of the top grid
trial that passed. A pair and the wide-metal spacing on either side take
about 17 of the 112 M5 tracks in a pitch (16%). Inside a partition the
pitch is set by the macros. A macro is 8.36 um wide, and at 5.4 um at least
one full pair crosses every macro wherever it stands. The queue partition
has straps every 2.7 um, since its 64x64 macro in the north-west corner,
with one pair across its bars, dropped 1.08% in sign-off's analysis of run 7
against the 1% below. The flow partition keeps 5.4 um, because every 2.7 um
its global route left 804 overflows against 84 (run 15).

The drop inside a partition is held to 1% (6.3 mV at 0.63 V). Taking a cell
power density of 3 W/mm2 (an allowance until the workload gives a power
figure), a row draws 1.3 uA per um. The M1 and M2 rails in parallel have
28 ohm per um, so a row fed from straps 5.4 um apart drops
1.3 uA x 28 ohm/um x (5.4 um)^2 / 8 = 0.13 mV at its middle. The via stack
from M2 to M5 (46 ohm) carries 7 uA, another 0.32 mV. A macro draws 1.5 mW
(2.4 mA), which enters through about 44 vias on each of its supply nets,
under 1 mV in all. The drop inside the partition is therefore about 1.5 mV,
a quarter of its share. Sign-off's analysis of run 7 found 6.8 mV at the
64x64 macro in the queue partition's north-west corner, so the estimate
misses most of the drop at a macro that one pair of straps feeds.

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
queue partition are wired straight to the block's south pins. The block's
south budget is 530 ps, and the top adds its port buffer, the reset gate on
``dep_valid`` and 5% of the clock paths that it does not share with the
partition, up to 710 ps in flat timing on the placed levels
(:doc:`checks`). The partition therefore leaves 720 ps outside on
``dep_*``. Outside shift the scan ports are held still, but the last flop of
each chain drives its ``scan_out`` in every mode, so they stay timed. The
block gives its own scan pins 150 ps, taking the chip's test logic to sit at
the west edge, and a queue partition's scan pins leave 850 ps outside, enough
for ``u_queue3``, whose pins lie about 600 um from that edge.

That held for ``scan_in`` but not for ``scan_out``: flat timing on run 20's
final levels found ``u_queue3/scan_out`` taking 866.6 ps outside. Inside the
partition each chain ends on a flop whose output reaches the pin through one
buffer, about 160 ps from its clock pin at SS, and run 21's queue partition
kept 83.5 to 133.1 ps of setup slack on the three ``scan_out`` pins at 850 ps.
From commit ``119a870`` the outputs leave 910 ps outside, which keeps about 25 ps of that
slack inside and 43 ps over the far copy's need.

Flat timing on run 16's final levels measured what the far copies need beyond
the 470 ps (:doc:`checks`), and from run 17 the partition's budgets cover it
with some margin. Each of these pins meets a register within a few cells
inside, so the partition keeps at least 150 ps of setup slack on them.
``scan_en`` and ``test_mode`` keep 700 ps. The flow times them in ``func``
with their case analysis removed, so that shift paths are repaired, and
``scan_en`` reaches every flop through its buffer tree: at 850 ps that tree
missed by up to 92 ps on 3,769 endpoints in run 17, and the repair spent
itself there.

.. list-table:: Queue partition budgets beyond the 470 ps
   :header-rows: 1

   * - pins
     - needed on run 16
     - budget
   * - ``bist_cmd``, ``flush``, ``hold``, ``rst_n``, and ``scan_en`` and
       ``test_mode`` (constant in sign-off's modes)
     - 629 ps
     - 700 ps
   * - ``lkr_flow``
     - 524 ps
     - 560 ps
   * - ``scan_in`` (with the top's 150 ps in place of 235 ps)
     - 832 ps
     - 850 ps
   * - ``scan_out`` (with the top's 150 ps), from commit ``119a870``
     - 866.6 ps on run 20
     - 910 ps
   * - ``scan_*`` and ``dep_*`` in ``shift``
     - 4,682 ps
     - 5,000 ps
   * - outputs to the steering registers, stable after the mean clock arrival
     - 67 ps
     - 70 ps (``-min -70``)
   * - ``dep_ready`` and ``scan_in``, earliest arrival
     - 25 ps before
     - 35 ps before (``-min -35``)

The flow partition's arrival pins (``arr_valid``, ``arr_data``) stand right
under the top's arrival register in the north channel, whose path took 199 ps
outside the partition on run 16's routed top (568.9 ps at the pin against the
partition's mean clock arrival of 370.0 ps), so from run 18 they leave 300 ps
outside. Run 17's flow partition missed setup by 10.7 ps from ``arr_valid``
through the refresh unit's flow compare, with the 470 ps budget.

Every other port has 4 ns in shift mode, and a minimum delay of 0, so hold is
checked there as if the top's register changed at the mean clock arrival.

Constraints
-----------

``constraints/tm_queue.sdc``, ``constraints/tm_flow.sdc`` and
``constraints/huila_tm.sdc`` each serve the three modes, which they tell
apart by the variable ``SIGNOFF_MODE``. Times are in ps and loads in fF. The
port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of sign-off's ``sdc.tcl``), which takes as reference the
register whose clock arrives nearest the mean, chosen once, when the file is
read.

Sign-off chooses that register on its own extraction in a session of one
corner. The flow's sessions from the tree on have SS and FF open, and until
run 20 read the constraints before any parasitics. The flow then timed the
top's ``dep0_valid`` against another register and read +10.5 ps where
sign-off read -29.2 ps. From commit ``b6722f7`` a flow session annotates the
wires before it reads the constraints (the stage's extraction in the ECO
and final stages, an estimate from placement before them), and
``flow_budget_reference`` (``flow/open.tcl``) ranks the registers at SS alone
wherever several corners are open. Sign-off never defines that procedure, so
the constraints fall back to ``at_mean_arrival`` there.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``test_mode``, ``scan_en``
     - partition ports
     - ``dep_*``
     - queue partition scan ports
   * - ``func``
     - 1,176 ps
     - 0, 0
     - 470 ps
     - 720 ps
     - 850 ps
   * - ``bist``
     - 1,176 ps
     - 0, 0
     - 470 ps
     - 720 ps
     - 850 ps
   * - ``shift``
     - 10,000 ps
     - 1, 1
     - 4,000 ps
     - 5,000 ps
     - 5,000 ps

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
shifted bit inverted i times. A chain of even length delivers it at
``scan_out`` unchanged and one of odd length inverted, so the tester's
patterns follow each chain's parity. Note that a flop's state is the inverse
of the bit shifted into it wherever i is odd.

.. list-table:: Chains of runs 8 and 9 (``build/LEVEL/reports/scan_chains.txt``)
   :header-rows: 1

   * - level
     - flops in chains 0, 1, 2
     - wire of the chain, um
   * - ``tm_queue``
     - 1,471, 1,471, 1,471 (odd)
     - 3,431, 3,553, 3,522
   * - ``tm_flow``
     - 1,488, 1,488, 1,488 (even)
     - 3,829, 3,398, 3,665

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
     - tie cells at their loads, port buffers, slew, capacitance and
       fanout, setup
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

Synthesis leaves one tie cell of each kind for the whole partition, so the
repair stage first gives every constant input a tie cell of its own beside
it. In run 12 the single ``TIEHI`` of the flow partition drove the write
masks of all eight metering macros and reached 10.73 ns of slew; the same
stage on that run's database placed 512 ties.

Timing before global placement has no wires and no buffers on the high-fanout
nets, so it only shows logic depth. The figures that count are those after
repair and detailed placement. ``THREADS`` (default 4) sets the thread count
of every OpenROAD run.

Global routing
--------------

Floorplans are judged by global routing on the placed database, before the
clock tree is built (run 5), with signals on M2 to M5, the clock net on M4
and M5 and 25% of every layer held back for the detailed router. In the
flow itself global routing follows the clock tree (see `Routing`_). It stops after ten rounds of rip-up and
reroute and reports the overflow that is left, with a congestion map
(``reports/grt_congestion.png``).

.. list-table:: Global routing after placement, before the tree
   :header-rows: 1

   * - layer
     - ``tm_queue`` usage, overflow
     - ``tm_flow`` usage, overflow
   * - M2
     - 45.5%, 0
     - 52.5%, 73
   * - M3
     - 41.9%, 0
     - 49.2%, 20
   * - M4
     - 11.3%, 0
     - 35.5%, 18
   * - M5
     - 3.6%, 0
     - 17.5%, 3

The queue partition routes without overflow. The flow partition is left with
114 overflows, 108 of them on and beside the pair of schedule banks 3 and 4
(see `Tracks for the buses`_). Its figures come from the placed database of
run 27, routed in a session of its own with the settings of
``flow/route_global.tcl`` and without its repair.

Results
-------

The queue partition's figures below come from ``make grt place``,
read from ``build/LEVEL/reports/`` and ``build/LEVEL/logs/grt.log``. Timing
is at SS with the scan flops in, 5% derates (10% on the macros) and 35 ps of
uncertainty, on wires estimated from placement and with ideal clocks, since no
tree is built yet. They are estimates that rest on the macros' typical-only
view.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tm_queue``
   * - outline
     - 124.362 um by 108.0 um
   * - cells after synthesis (flops)
     - 32,315 (4,404)
   * - cells when placed, taps included
     - 33,911
   * - cell area when placed, taps included
     - 4,489.6 um2
   * - utilization when placed
     - 46.6%
   * - SLVT share of the placed cells, taps included
     - 19.9%
   * - worst and total setup slack, ``func`` and ``bist``
     - +66.2 ps, 0
   * - worst and total setup slack, ``shift``
     - +5,430.4 ps, 0
   * - worst slack into and out of an SRAM, ``func``
     - 618.8 ps, 822.3 ps
   * - global-routing overflow
     - 0

The queue partition meets the target (no worse than -59 ps, 5% of the
period) and the 60 ps on every SRAM path. The flow partition's figures are
in `Flow partition results`_.

Not yet done or not yet checked:

- No clock tree is built, so hold is not analysed, no hold buffer stands at
  the SRAM inputs, and the port budgets rest on the 50 ps skew allowance.
- The drop estimate of the power grid is not yet checked by an IR analysis.
- The top has not yet been placed with the present partitions.

Clock tree
----------

The tree is built on the placed database by ``flow/cts.tcl``. The SRAMs'
clock pins (``rclk`` and ``wclk``) are disconnected first, because the tree
builder puts macros on a tree of their own that reaches them well before the
registers beside them. After the tree is built, each clock pin gets a
``BUFx12f`` of its own beside the macro's pin edge, driven by the net that
drives the nearest leaf buffer, so the macro is clocked at the depth of the
wrapper registers that feed it and take its read data. A pin takes 25 fF.
Hung straight on a leaf net (run 7), the macros took that net past 60 ps of
slew at TT and were clocked 83 ps after their read registers; with buffers of
their own (run 8) they see 26 ps of slew at SS and fall inside the registers'
spread of arrivals. The tree uses ``BUFx12f`` at the root and ``BUFx4``, ``BUFx8`` and
``BUFx12f`` below it, all LVT, and clock wires are estimated with M5's
resistance, since the tree is routed on M4 and M5. The specification holds
clock pins to 60 ps of slew at the typical corner, and the tree, with the
macros on it, is held to that at SS.

From this stage on every session reads the slow (SS) and fast (FF) corners,
the constraints are read again with propagated clocks, and the port budgets
count from the mean clock arrival at the registers. Setup is repaired with
a margin of 20 ps, then hold with a margin of 10 ps over the 8 ps of
uncertainty, with the ``HB`` delay cells allowed for that step alone.

Routing
-------

Global routing (``flow/route_global.tcl``) runs on the tree, with signals on
M2 to M5, the clock on M4 and M5 and 25% of every layer held back. Setup and
hold are then repaired again against the routes' parasitics, and the whole
level is routed again. Routing only the nets that the repair changed stopped
the flow partition's repair with ``GRT-0232`` where the first route had left
overflow, and held the top's for over 40 minutes (run 9). Detailed routing (``flow/route_detail.tcl``)
follows the stored guides on the same layers.

An ECO stage (``flow/eco.tcl``) then repairs the routed database against
extracted parasitics, because the repairs before it worked on estimates and
left misses of a few picoseconds (run 4). The parasitics are extracted in a
session of their own, since extraction drops the router's patches from the
database it reads. Slew and capacitance are repaired with 10% of each limit
kept free, then setup with a margin of 10 ps and hold with 5 ps (15 ps at
the top, where sign-off read hold 10 ps worse than the flow's final report in
run 19). The nets of every cell that the repair added, resized or moved lose
their wires, and the detailed router connects them again while the other
wires stay. The repair and routing run again on the routed result, up to five
passes in all and until a pass changes nothing, since the buffers that a pass
inserts have no parasitics until their nets are routed (run 19).

Every routing session of the ECO stage blocks V4 and M5 over the free M4
strip inside each register file's west and east edges, from the pins'
depth (0.024 um) to the M4 obstruction (0.1 um). The router otherwise takes
nets that pass a macro's corner down M5 on the track just inside the edge
and onto M4 there, 36 nm from the obstruction, which leaves a spacing
marker that no later pass removes (run 19's flow partition, two markers).
Pins are reached on M4 from outside the edge and need neither layer in the
strip. The blockages are removed before the database is written.

``flow/final.tcl`` fills the rows with filler and decap cells of every
flavour, then writes the final database, DEF and netlist (without taps
and fill), then extracts parasitics with the platform's rules. The platform
has one set of extraction rules, so the SPEF files of the three corners
(``final_SS.spef``, ``final_TT.spef``, ``final_FF.spef``) are the same. The
GDS is streamed by KLayout from the DEF and the cells' layouts. The register
files have no layout in the platform, so their cells in the GDS are empty.

.. list-table:: Targets of the back end
   :header-rows: 1

   * - target
     - command
     - output in ``build/LEVEL/``
   * - ``make LEVEL-cts``
     - clock tree, setup and hold repair
     - ``cts.odb``
   * - ``make LEVEL-grt``
     - global routing and repair
     - ``grt.odb``
   * - ``make LEVEL-route``
     - detailed routing
     - ``route.odb``
   * - ``make LEVEL-eco``
     - repair against extracted parasitics
     - ``eco.odb``
   * - ``make LEVEL-final``
     - fill, database, DEF, netlist and SPEF
     - ``final.odb``, ``final.def``, ``final.v``, ``final_*.spef``
   * - ``make LEVEL-gds``
     - GDS
     - ``final.gds``
   * - ``make LEVEL-routed``
     - the GDS and routed timing in every mode at SS and FF
     - ``reports/final_MODE_timing.txt``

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

.. list-table:: Partitions (the top's floorplan arithmetic on the present outlines)
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
   * - ``u_queue0``
     - 9.936 to 128.520
     - 8.640 to 116.640
   * - ``u_queue1``
     - 138.240 to 256.824
     - 8.640 to 116.640
   * - ``u_flow``
     - 266.544 to 542.430
     - 8.640 to 116.640
   * - ``u_queue2``
     - 552.096 to 670.680
     - 8.640 to 116.640
   * - ``u_queue3``
     - 680.400 to 798.984
     - 8.640 to 116.640

The die is 799.524 um by 126.63 um (6.3 to 1, 101,244 um2), and every
channel between partitions is 9.67 to 9.72 um wide. The north channel is
9.99 um tall and the south channel 8.64 um. Rows are cut back 1 um around every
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
   * - ``<partition>_<corner>_clock.txt``
     - mean clock arrival at the partition's registers
   * - ``<partition>_budgets.txt``
     - the setup budget of every port in ``func``, from the partition's
       constraints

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
replace them. A partition taken after its tree (``cts`` or ``grt``) keeps the
tree as built, and its wires are estimated from placement with the clock
wires at M5's resistance, as its own tree stage estimates them. With the
platform's average resistance, run 26's flow partition read a mean insertion
delay of 232.2 ps at SS, against 199.8 ps on M5.

Clock tree
~~~~~~~~~~

The tree is built from ``clk`` to the top's own flops, and each partition's
clock pin gets a driver of its own (``clock_u_<name>``), fed from the clock
port just north of the pin. The partition pins are taken off the net while
the tree builder runs. It would give them a macro tree and then delay the
register tree to match that tree's latency, which it takes from the views'
pin capacitance. With the 2.3 pF of a placed partition's ideal clock net,
the register tree came out 12 ns long with 699 delay buffers.

The register tree is then balanced on its own. The tree builder names the
repeaters of its long wires ``wire*``, and the step that moves far clock
pins to a nearer buffer takes every clock load not named ``clkbuf_*`` for a
register. In run 28 it gave one such repeater a ``BUFx4`` of its own, and the
53 flops behind it, port 0's head-length buffer in the west channels, were
clocked 100 ps after the others. The repeaters are therefore renamed as tree
buffers before that step. A branch whose flops all lie more than 4 ps after
the flops' mean, and 8 ps on average, is then moved up its tree to the net
whose earlier arrival takes out about that much, in two passes, and a leaf
whose flops lie more than 8 ps before the mean gets delay buffers ahead of it.
In run 28 this took the top's flops from 377.1 to 430.4 ps at SS (a spread
of 53.3 ps) to 385.0 to 404.1 ps, with 24 branches and leaves moved or
delayed.

The partitions are then balanced to the top's flops. The offset of a
partition is the clock arrival at its pin, plus its mean insertion delay, less
the mean arrival at the top's flops of ``clk``
(``reports/cts_partition_clocks.txt``). Every arrival is taken midway between
its early and late arrival at SS, as sign-off's mean arrival takes it. The
mean insertion delay is the partition's own mean arrival at its registers,
which its view session writes beside each view (``<partition>_<corner>_clock.txt``).
Up to run 21 the top took the view's ``max_clock_tree_path`` instead, the
latest register with the late derate: 191.8 ps in run 21's queue partition at
SS against a mean of 154.9 ps, so every partition was balanced about 37 ps
early. While any partition is more than 4 ps later than the flops, a delay
buffer is added ahead of the register tree's root. Each partition that is
then more than 4 ps earlier gets delay buffers (``BUFx4``, 13 to 25 ps each)
ahead of its own driver, and the last of them takes the size from ``BUFx2``
to ``BUFx6f`` that leaves the offset nearest zero, or is taken out again. Up
to run 21 the balance was 20 ps, and run 20's flat timing found the flow
partition's registers 16 ps after the top's. The tree builder ignores
``set_clock_latency`` on pins, so the balance is built into the tree, not
constrained.

Partition budgets in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views carry each partition's own times, so the top's flow could spend on
its side of a pin the slack that the partition kept inside, and flat timing
then found the pin over the partition's budget (`Partition port budgets`_).
Every flow session of the top therefore holds its side of each queue
partition pin to the budget of ``constraints/tm_queue.sdc`` at SS, which the
view session writes to ``tm_queue_budgets.txt``. An output's arc from the
clock pin takes the partition's mean insertion delay plus the period, less
the setup uncertainty and the budget, the latest time at which the budget
lets the output change. An input's setup check takes the period less the
uncertainty, the budget and the mean insertion delay, so the input must
arrive within its budget of the partition's mean clock arrival. Only setup at
SS is held so, and only in the flow's sessions: sign-off and
``flow/top/timing.tcl`` time the views as they are. ``scan_en`` and
``test_mode`` have no arc from the clock in the view and stay as they are.
The flow partition's pins are left to their views, because flat timing
judges them by their slack. On a placement of run 28 without them, the
budgets turned ``u_queue0/flush`` from +168.1 ps to -113.3 ps and
``dep0_valid`` from +131.4 ps to -91.7 ps, close to what flat timing had found
over their budgets there (97 and 46 ps). Placed and repaired with them, every
queue partition pin was within its budget in flat timing after the tree.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7. The partitions' abstracts
block M1 to M5, so only M6 and M7 pass over them. Global routing keeps 25% of
every layer for the detailed router. It routes the worst 5% of the nets by
slack first and runs in its resistance-aware mode, which gives those nets
the upper layers, and it takes up to 30 rounds to remove overflow.

Test mode pin
~~~~~~~~~~~~~

The top's flow holds ``test_mode`` at 0, as ``func`` does, because under it
every register's reset comes straight from the reset pins, a path that only
shift times. With the case analysis in place neither ``buffer_ports`` nor
``repair_design`` touches the net, and in run 12 the pin drove the five
partitions' ``test_mode`` pins and the reset bypass muxes unbuffered, with
3.7 ns of slew at ``u_queue3``. The repair stage therefore lifts the case
analysis while it buffers the ports and repairs slew, capacitance and
fanout, and sets it again before timing repair.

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
like the partitions. Over the whole block, M8 straps (0.6 um, VDD and VSS
alternating every 1.35 um) meet the partitions' M5 straps and the channels'
M5 straps, and M9 straps (2.0 um, alternating every 3 um) cross the M8
straps. All vias above M5 use the V8 cut pitch of 0.114 um, because pdngen's
default arrays break the spacing rules of V6 and V8. Each stack from an M5
strap to an M8 strap holds four rows of cuts, which fill the 0.6 um strap and
keep its M6 pads 0.51 um tall, under M6's limit of 0.64 um (M6.W.2). The M9
straps are the block's supply pins.

Runs 12 and 13 had M8 straps of 1.6 um every 5.4 um and M9 straps of 1.6 um
every 4 um. Run 12's stacks filled the M8 straps with 13 rows of cuts and broke
M6.W.2 809 times; run 13 cut them to four rows, and its sign-off IR analysis
then read 4.88% (VDD) and 11.21% (VSS) at the flow partition's centre.
Sign-off attaches each partition's current at the middle of each of its M5
supply pins, so a partition's current reaches the top's grid through the
single column of V5 cuts that a 0.12 um pin takes and along the pin to the
nearest M8 strap of its supply. The M8 straps of run 13 passed the pins'
middle with VDD and left VSS 5.4 um away. ``analyze_power_grid`` on run 13's
top scan database, with sign-off's power figures (the flow partition 112 mW,
each queue partition 41 mW, 280 mW in all), its layer and cut resistances and
its feed points, gave these drops (worst point, VDD and VSS; trials of the
grid, not sign-off results):

.. list-table:: Top grid trials on run 13's top
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 13: 1.6 um M8 every 10.8 um a supply, four rows of cuts
     - 4.87%
     - 11.21%
   * - the same, cuts filling the 1.6 um straps (breaks M6.W.2)
     - 2.52%
     - 9.28%
   * - the same, VSS straps over the pins' middle in place of VDD
     - 10.45%
     - 6.00%
   * - 0.6 um M8 every 2.7 um a supply, 1.6 um M9 every 8 um
     - 4.11%
     - 4.27%
   * - 0.6 um M8 every 2.7 um, 2.0 um M9 every 6 um (run 14)
     - 3.87%
     - 3.64%
   * - run 14's grid, the flow partition's M5 pins 0.24 um wide
     - 2.38%
     - 2.48%
   * - run 14's grid, the flow partition's M5 pins 0.36 um wide
     - 1.57%
     - 2.01%
   * - run 14's grid, every partition's M5 pins 0.36 um wide, the flow
       partition's every 2.7 um
     - 0.93%
     - 1.43%
   * - run 13's grid with bumps placed to give each supply three rows
     - 5.29%
     - 10.74%

On the fourth row's grid, VSS dropped 0.53% with M5's resistance set near zero
and the others kept, so the top's grid alone cannot bring the drop under 2%,
and the partitions' supply pins widen to 0.312 um from run 15 (see the
partitions' Power grid), while the flow partition keeps its pitch of 5.4 um.
No top has yet been built on them, and the trials above did not cover this
pair of widths and pitches.

Power enters at the chip's bumps on M9. Each supply has its bumps on a
square array of 40 um, the VSS array half a pitch off the VDD array in both
directions, with a VDD column at the centre of the block and the rows centred
on its height, and each pad is 16 um wide. Over this block that gives three
rows of each supply, 57 VDD and 54 VSS bumps. The feed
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
confirmed it (see `Top-level results`_). Up to run 16 the rows started from a VDD
bump at the block's centre, which gave VSS two rows (36 bumps) against three for
VDD (57), and run 16's sign-off read 2.05% on VSS and 1.69% on VDD. The rows are
centred on the block's height from run 17 on.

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
   * - ``make top-cts``, ``top-grt``, ``top-route``, ``top-eco``,
       ``top-final``
     - the top to that stage (``flow/top/cts.tcl``, ``route_global.tcl``,
       ``route_detail.tcl``, ``flow/eco.tcl``, ``final.tcl``); the final
       stage first relinks the top (``flow/top/relink.tcl``)
   * - ``make top-gds``
     - the top's GDS with the partitions' GDS merged in
   * - ``make top-routed``
     - GDS and the routed timing of every mode at SS and FF
       (``flow/top/timing.tcl``)

The ECO stage is the partitions' (see `Routing`_): up to five passes of repair
against the routed top's extracted parasitics and routing of the changed nets,
with the top's constraints and its partitions' views at SS and FF. The relink
stage writes the repaired top as DEF and reads it again with the abstracts in
the blocks folder, so that a top whose partitions went through their ECO stage
after it took their views carries their final abstracts. It stops when a
partition's size or any pin differs from the abstract that the top was built
on, since the top's placement and routing then no longer fit; tried with one
pin of the flow partition moved by 0.216 um, it stopped and named the pin.

The register files have no layout in the platform, so their cells stay empty
in the merged GDS (``GDS_ALLOW_EMPTY``). Every stage reruns when the content
of its inputs changes, the views included.

Top-level results
~~~~~~~~~~~~~~~~~

On the placed views of run 8's queue partition and run 9's flow partition
(run 10), the top is 760.806 um by 126.630 um and meets setup when placed
(+1.1 ps in ``func`` and ``bist``, +778.7 ps in ``shift``) and after its tree
(+4.9 ps, hold +10.2 ps). The ``dep<p>_ready`` paths below no longer fail,
since the queue partition's departure FIFO keeps ``dep_ready`` off its slot
enables and leaves 720 ps outside. At global route, before repair, the scan
ports of ``u_queue3`` miss by up to 120.6 ps with 95 overflows left, and the
stage was stopped there. The rest of this section gives the earlier run on
the partitions of run 3.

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
