Floorplan and physical flow
===========================

Both partitions are hardened by the project's own Yosys and OpenROAD flow in
``flow/``, with the constraints in ``constraints/``. Each partition is a
rectangle 88.56 um tall, so that the top can stand the five of them in one
row, and its width follows from its synthesized area. Its SRAMs stand along
the north and south core edges with their pins facing shared channels, its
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
   * - standard-cell area after synthesis
     - 4,093.8 um2
     - 7,111.8 um2
   * - flops, each 0.0729 um2 larger as a scan flop
     - 4,403 (+321.0 um2)
     - 7,778 (+567.0 um2)
   * - growth allowance, 16%
     - +706.4 um2
     - +1,228.6 um2
   * - standard cells when routed
     - 5,121.1 um2
     - 8,907.4 um2
   * - taps (0.0292 um2 each)
     - 1,723 (50.2 um2)
     - 3,834 (111.8 um2)
   * - macros
     - 1,310.8 um2
     - 4,494.3 um2
   * - core at 52%
     - 12,466 um2
     - 25,988 um2
   * - core width at 84.24 um
     - 148.0 um
     - 308.5 um
   * - outline
     - 152.28 um by 88.56 um
     - 312.876 um by 88.56 um

Both partitions are far larger than planned (24,000 and 20,000 cells). The
queue partition synthesizes to 32,694 cells and the flow partition to 57,996,
so the outlines are 1.55 and 2.0 times as wide as planned, and the row of
five partitions with its 10 um channels comes to about 972 um by 109 um, not
600 um by 100 um. The flow partition also holds 7,778 flops against a budget
of 4,600 (see `Scan chains`_).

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
The flop heap, the sorter and the control lie in the 48.6 um below the row,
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

Each bank's metering macro and schedule macro face each other across a
14 um channel that holds the bank's two wrappers and its select logic, so
that only the shared buses leave the pair. Four pairs stand at each side of
the partition, side by side and alternately flush with the north and the
south core edge. The centre, 62.8 um wide, holds the arrival pipeline under
the north pins. The configuration tables and the schedule side spread over
the centre and the free halves of the pair columns.

.. list-table:: Bank pairs (``build/tm_flow/reports/macros.txt``)
   :header-rows: 1

   * - pair column, west to east
     - edge
     - bank
     - metering macro (MY, pins east), x
     - schedule macro (R0, pins west), x
   * - 1
     - north
     - 0
     - 2.16
     - 24.52
   * - 2
     - south
     - 4
     - 32.88
     - 55.24
   * - 3
     - north
     - 1
     - 63.60
     - 85.96
   * - 4
     - south
     - 5
     - 94.32
     - 116.68
   * - 5
     - north
     - 2
     - 187.84
     - 210.20
   * - 6
     - south
     - 6
     - 218.56
     - 240.92
   * - 7
     - north
     - 3
     - 249.28
     - 271.64
   * - 8
     - south
     - 7
     - 280.00
     - 302.36

.. list-table:: Flow partition pins, all on the north edge
   :header-rows: 1

   * - x (um)
     - ports
   * - 96 to 124, over the free north half of column 4
     - ``cfg_*``, ``bist_*``, ``test_mode``, ``scan_*``, ``hold``, ``flush``,
       ``clearing``, ``idle``
   * - 126 to 153
     - ``enq_*``, ``lku_*``
   * - 153 to 163
     - ``rst_n``, ``clk``, ``arr_*``, ``vrd_*``
   * - 163 to 187
     - ``lkr_*``, ``ret_*``

Tracks between the pairs
~~~~~~~~~~~~~~~~~~~~~~~~

M2 and M4 are blocked over every macro, and M1 and M3 by the macro's own
obstruction, so a horizontal wire can pass a macro only above or below it.
Had both pairs of a column stood in it, one flush with each edge, the only
passage would be the strip between them, 84.24 - 2 x 33.6 = 17.04 um or 355
M4 tracks. With one pair to a column, every column leaves 50.64 um free, or
1,055 M4 tracks and 1,406 M2 tracks, of which the cells there use much of
M2. The nets that must pass each macro are counted from the placed database
(``crossing_report`` in ``flow/report.tcl``, written to
``build/tm_flow/reports/placed_crossings.txt``).

CROSSING_TABLE

Power grid
----------

The grid has M1 and M2 rails on every row and pairs of M5 straps (VDD and
VSS, 0.12 um wide, 0.072 um apart) every 5.4 um, which are also the
partition's supply pins. M2 meets M5 through
stacked vias at every crossing. The macros' supply pins are M4 bars across
the full macro width, and the M5 straps that cross a macro connect to them
through M4 to M5 vias.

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

An ``SDFH`` has only an inverted output, so every flop inverts the chain:
a value shifted in arrives at ``scan_out[k]`` inverted once for each flop
ahead of it.

.. list-table:: Chains (``build/LEVEL/reports/scan_chains.txt``)
   :header-rows: 1

   * - level
     - flops in chains 0, 1, 2
     - wire of the chain, um
   * - ``tm_queue``
     - QUEUE_CHAINS
     - QUEUE_CHAIN_WIRE
   * - ``tm_flow``
     - FLOW_CHAINS
     - FLOW_CHAIN_WIRE

The flow partition's chains are over the limit of 1,600 flops. The flow still
stitches them, so that the layout can be timed, and the chain table marks them
"over".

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
   * - ``make LEVEL-STAGE``
     - one partition to one stage, for example ``make tm_flow-gplace``
   * - ``make LEVEL-clean``
     - removes ``build/LEVEL``

``THREADS`` (default 4) sets the thread count of every OpenROAD run.

Results
-------

RESULTS_TABLE
