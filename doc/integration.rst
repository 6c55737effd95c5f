Integration
===========

Huila-TM is handed to chip integration as one hard block, ``huila_tm``, with
two hardened partitions inside it. ``tm_queue`` is placed four times, as
``u_queue0`` to ``u_queue3``, and ``tm_flow`` once, as ``u_flow``. The
block sits between the packet buffer on its north edge and the four egress
pipelines of its ports on its south edge, and its APB and test ports are on
the west edge. Its ports, protocols, registers, scan protocol and memory BIST
are specified in :doc:`interface`. This document lists what the chip
receives and what it must provide.

Hand-off files
--------------

``make handoff`` writes the hand-off into ``build/handoff/``, one folder for
each level, from the final databases of a finished build (``make signoff``).
It builds no flow stage itself. The make variable ``HANDOFF_FROM`` names the
build folder it reads (by default ``build``), and each file is written again
whenever the content of its sources changes. The constraints are read from
the checkout, so the target runs in the checkout that made the build. The target ends with
``scripts/check_handoff.py``, whose report is ``build/handoff/check.txt``
(see `Hand-off check`_). ``<corner>`` is ``SS``, ``TT`` or ``FF`` and
``<mode>`` is ``func``, ``bist`` or ``shift``.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff/``
     - content
     - source
   * - ``<partition>/<partition>.gds``
     - layout of ``tm_queue`` or ``tm_flow``
     - copy of ``build/<partition>/final.gds``, the final stage's DEF
       streamed by KLayout with the cells' layouts
   * - ``<partition>/<partition>.lef``
     - abstract, every occupied layer blocked
     - copy of the top's view, ``build/huila_tm/blocks/<partition>/``
       (``make top-views``, ``flow/top/views.tcl`` on ``final.odb``)
   * - ``<partition>/<partition>_<corner>.lib``
     - timing model of one corner
     - copy of the top's view, written in a session with that corner alone
       from the partition's ``func`` constraints less ``set_driving_cell``
   * - ``<partition>/<partition>.v``
     - routed netlist with the scan chains, without taps, fill and decap
     - copy of ``build/<partition>/final.v`` (``flow/final.tcl``)
   * - ``<partition>/<partition>_<corner>.spef``
     - parasitics
     - copy of ``build/<partition>/final_<corner>.spef``; the platform has one
       set of extraction rules, so the three files are the same
   * - ``<partition>/<partition>_<mode>.sdc``
     - constraints of one mode as plain SDC
     - ``flow/handoff_sdc.tcl``: the level's own constraints read in that
       mode on its final database and parasitics at SS, written by
       ``write_sdc``
   * - ``huila_tm/huila_tm.gds``
     - layout of the block with both partitions' layouts merged in, so the
       file stands alone
     - copy of ``build/huila_tm/final.gds``, the top's DEF streamed with the
       cells' layouts and the partitions' GDS
   * - ``huila_tm/huila_tm.lef``
     - abstract of the block, every layer from M1 to M9 blocked over the
       whole outline
     - ``flow/top/handoff_views.tcl`` on ``build/huila_tm/final.odb``, in the
       SS session
   * - ``huila_tm/huila_tm_<corner>.lib``
     - timing model of the block at one corner, its area the outline
     - ``flow/top/handoff_views.tcl``, a session with that corner alone (the
       partitions' views of that corner included) and the block's ``func``
       constraints less ``set_driving_cell``
   * - ``huila_tm/huila_tm_<corner>_clocks.txt``
     - mean clock arrival of ``clk`` and ``apb_clk`` at the block's
       registers, from which every port delay counts
     - the same session
   * - ``huila_tm/huila_tm.v``
     - hierarchical netlist: the top's module and both partitions' modules
     - ``build/huila_tm/final.v``, ``build/tm_queue/final.v`` and
       ``build/tm_flow/final.v`` in one file
   * - ``huila_tm/huila_tm_<corner>.spef``
     - parasitics of the top's own nets; each partition's are in its folder
     - copy of ``build/huila_tm/final_<corner>.spef``
   * - ``huila_tm/huila_tm_<mode>.sdc``
     - constraints of one mode as plain SDC
     - ``flow/handoff_sdc.tcl``, as for the partitions, with the partitions'
       slow views

A timing model is written from a session with one corner only, because a
session with several corners gives every view the slow clock-to-output and
hides hold misses. The constraints are read without ``set_driving_cell``,
which ``write_timing_model`` would otherwise count into every arc. The clocks
are propagated, so every arc includes the insertion delay of the level's own
tree, and the arcs carry no derate. The written SDC files count times in ps
and capacitance in fF, the libraries' units. Their port delays keep the
reference register that sign-off's ``at_mean_arrival`` chose, so they need
neither ``SIGNOFF_MODE`` nor sign-off's own files. The register files'
abstracts and typical Liberty models come from the platform
(``lef/fakeregfile_*.lef`` and ``lib/NLDM/fakeregfile_*.lib``) and are needed
only to read a partition's netlist flat. They have no layout, so their cells
are empty in every GDS.

Hand-off check
~~~~~~~~~~~~~~

``scripts/check_handoff.py`` fails the target when a view does not show what
it claims.

* In ``huila_tm.gds`` each partition's cell, and every cell below it, holds
  the same shapes on every layer and the same instances as in that
  partition's own ``<partition>.gds``. The top's sign-off judged the merged
  file, and each partition's sign-off the partition's own. The cell
  ``huila_tm`` places as many copies of each partition as the netlist does.
* Each level's LEF and its three Liberty views have the same pins, with the
  same directions. The block's Liberty area equals its LEF outline, and its
  LEF blocks M1 to M9 over the whole outline. A partition's views give the
  area of its cells, which is reported and not compared.
* The block's slow model keeps every north, south and APB port within its
  budget. With T the clock's period, U the 35 ps of setup uncertainty, B the
  time outside the block and M the mean clock arrival at SS from
  ``huila_tm_SS_clocks.txt``, an input's setup arc plus M, and an output's
  clock-to-output arc (at 10 fF plus the pin's own capacitance) less M, must
  each be at most T - U - B: 671 ps on the north edge, 611 ps on the south
  edge and 5,965 ps on APB. This is the inside share that
  :doc:`floorplan` (Partition port budgets) derives for a 470 ps budget. The
  arcs carry no derate, and sign-off's own timing counts from the reference
  register's late clock arrival, not the mean, so the two differ. On the
  queue partition's tree database of run 21, with wires estimated, the
  rule's margins came out 42 and 51 ps larger than the timing report's slack
  on two inputs and 26 and 28 ps smaller on two outputs, with the reference
  register clocked 24 ps after the mean. The ``func`` SDC must give every one
  of these ports exactly its budget B.

``make handoff-case`` shows the check failing: it removes ``hl2_length[7]``
from a copy of the block's LEF (``tests/cases/lef_pin_removed.py``), and the
check must fail on that pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional and BIST
     - scan shift
     - pin
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns)
     - north edge, over ``u_flow``; drives the core domain and all 36 SRAMs
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - west edge; drives only the APB half of the register crossing

``apb_clk`` may stop between APB accesses once both resets have been
released.

The block balances its own tree from ``clk`` to its own registers and to the
partitions' clock pins, so the chip sees one clock pin of each clock and the
insertion delay in the block's Liberty views (``min_clock_tree_path`` and
``max_clock_tree_path`` of the pin). Every port budget counts from the mean
arrival of the port's clock at the block's registers, which
``huila_tm_<corner>_clocks.txt`` gives. No clock is generated or divided
inside the block. The insertion delays of the hand-off build are gap G1 of
`Figures to fill from the build`_.

Port budgets
------------

Each budget is the time left outside the level on a port, counted from the
mean clock arrival at the level's registers, as the maximum input or output
delay of its constraints. The minimum delay is 0 unless the table gives
another. ``bist`` has the constraints of ``func``. The block's budgets are
the specification's; the partitions' are derived in :doc:`floorplan`
(Partition port budgets), whose figures the last column gives.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - ``func``, ``bist``
     - ``shift``
     - in the constraints
     - derivation
   * - ``huila_tm``
     - north: ``arr_valid``, ``arr_data`` in, ``arr_ready``, ``vrd_*`` out
     - 470 ps
     - 4,000 ps
     - ``north``
     - the specification's north budget
   * - ``huila_tm``
     - south: ``dep<p>_ready``, ``hl<p>_valid``, ``hl<p>_flow``,
       ``hl<p>_length`` in, ``dep<p>_valid``, ``dep<p>_flow``,
       ``dep<p>_length``, ``hl<p>_ready`` out
     - 530 ps
     - 4,000 ps
     - ``south``
     - the specification's south budget
   * - ``huila_tm``
     - APB: ``apb_p*``, against ``apb_clk``
     - 4,000 ps
     - 4,000 ps
     - ``apb_inputs``, ``apb_outputs``
     - the specification's
   * - ``huila_tm``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       (``scan_out[15]`` against ``apb_clk``)
     - 150 ps
     - 4,000 ps
     - ``test_budget``
     - the tester's 4 ns in shift; 150 ps otherwise, taking the chip's test
       logic to sit at the west edge
   * - ``huila_tm``
     - ``rst_n``, ``apb_rst_n``
     - at most 1,176 ps
     - at most 1,176 ps
     - ``set_max_delay``
     - see `Timing exceptions`_
   * - ``tm_queue``
     - to and from the top's steering registers: ``enq_*``, ``lku_credit``,
       ``lkr_valid``, ``lkr_length`` in, ``bist_fail``, ``clearing``,
       ``idle``, ``enq_credit``, ``lku_*`` out (outputs at least -70 ps)
     - 470 ps
     - 4,000 ps
     - ``budget``
     - 308 ps outside at SS, budget 40% of the period; outputs stable for
       the far copies' loads (67 ps on run 16)
   * - ``tm_queue``
     - ``lkr_flow``
     - 560 ps
     - 4,000 ps
     - ``return_budget``
     - 524 ps needed by the far copies on run 16
   * - ``tm_queue``
     - ``rst_n``, ``hold``, ``flush``, ``bist_cmd``
     - 700 ps
     - 4,000 ps
     - ``control_budget``
     - 629 ps needed by the far copies on run 16
   * - ``tm_queue``
     - ``dep_ready`` in (at least -35 ps), ``dep_valid``, ``dep_flow``,
       ``dep_length`` out
     - 720 ps
     - 5,000 ps
     - ``south``
     - the block's 530 ps with the top's port buffer, reset gate and
       unshared clock path, up to 710 ps in flat timing
   * - ``tm_queue``
     - ``scan_in`` (at least -35 ps)
     - 850 ps
     - 5,000 ps
     - ``chain_budget``
     - 832 ps needed by ``u_queue3``, 600 um from the west edge, with the
       top's 150 ps; 4,682 ps in shift
   * - ``tm_queue``
     - ``scan_out``
     - 910 ps
     - 5,000 ps
     - ``chain_output_budget``
     - 866.6 ps taken by ``u_queue3`` in flat timing on run 20, with the
       top's 150 ps
   * - ``tm_queue``
     - ``test_mode``, ``scan_en``
     - 700 ps
     - 4,000 ps
     - ``control_budget``
     - timed in the flow with their case analysis lifted; at 850 ps the
       ``scan_en`` tree missed on run 17
   * - ``tm_flow``
     - to and from the top's pin and steering registers: ``rst_n``,
       ``hold``, ``flush``, ``bist_cmd``, ``enq_credit``, ``lku_*``,
       ``ret_*``, ``cfg_*`` in, ``bist_fail``, ``clearing``, ``idle``,
       ``arr_accept``, ``vrd_*``, ``enq_*``, ``lku_credit``, ``lkr_*``,
       ``ret_credit``, ``cfg_done``, ``cfg_error``, ``cfg_rdata`` out
     - 470 ps
     - 4,000 ps
     - ``budget``
     - 308 ps outside at SS, budget 40% of the period
   * - ``tm_flow``
     - ``arr_valid``, ``arr_data``
     - 300 ps
     - 4,000 ps
     - ``arrival_budget``
     - the top's arrival register stands right above the pins (199 ps on
       run 16's routed top)
   * - ``tm_flow``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 470 ps
     - 4,000 ps
     - ``test_budget``
     - the partition ports' budget

Every level has 35 ps of setup and 8 ps of hold uncertainty on each clock,
derates of 5% early and late on cells and nets and of 10% on the register
files, a maximum transition of 250 ps, a maximum capacitance of 60 fF and a
maximum fanout of 32. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs carry 10 fF.

Timing exceptions
-----------------

The partitions have no exception beyond the case analysis of their modes.

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - reason
   * - every level
     - ``func``, ``bist``: ``test_mode`` and ``scan_en`` held at 0
     - the macros, reset synchronizers and functional flop inputs are in use
   * - every level
     - ``shift``: ``test_mode`` and ``scan_en`` held at 1, ``clk`` at 10 ns
     - the chains shift, every SRAM wrapper is in its test state (its
       macros' read words bypassed), and at the top the reset synchronizers
       are bypassed
   * - ``huila_tm``
     - ``shift``: ``rst_n`` and ``apb_rst_n`` held at 1
     - the tester holds both resets inactive while it shifts, and
       ``test_mode`` passes them straight to the gates on the ready and
       valid pins
   * - ``huila_tm``
     - ``set_max_delay 1176 -ignore_clock_latency`` from ``rst_n`` and
       ``apb_rst_n``, no hold check from them
     - each reset is asserted asynchronously and released through a reset
       synchronizer (or taken straight by the flops under ``test_mode``), so
       the pins are bounded by one core period rather than timed against a
       clock
   * - ``huila_tm``
     - ``set_max_delay 1176 -ignore_clock_latency`` from ``apb_clk`` to
       ``clk`` and back, no hold check between them
     - the request and acknowledge of the APB crossing each pass two flops of
       ``tm_sync2``, and address, data and read data are held while their
       qualifier is high, so the held word settles within one core period,
       before its synchronized qualifier arrives
   * - ``huila_tm``
     - ``scan_out[15]`` timed against ``apb_clk``
     - the top's chain ends on its APB-domain flops, which shift on
       ``apb_clk``

Resets
------

Each reset may be asserted alone, at any time and in any order with the
other, and must be held low for at least two rising edges of its own clock
with the clock running. Each is asserted asynchronously and released through
two flops on its own clock, and ``test_mode`` bypasses both synchronizers.
The first transfers after a release are given in "Resets" of
:doc:`interface`.

.. list-table::
   :header-rows: 1

   * - reset
     - the block
     - the packet buffer and the egress pipelines
   * - ``rst_n`` alone
     - ``arr_ready``, ``vrd_valid``, every ``dep<p>_valid`` and every
       ``hl<p>_ready`` fall as soon as ``rst_n`` is low, so no transfer is
       taken in reset. Every core register and partition returns to reset,
       and the SRAMs are cleared after the release. Arrivals taken but not
       answered get no verdict, and queued flows, departures in flight,
       per-flow settings, tables and counters are lost. APB accesses
       complete with an error until the clear has ended.
     - The packet buffer must discard every packet linked to the block's
       flows and every packet whose verdict was outstanding, since none of
       them will depart. Each egress pipeline must discard every head-length
       return still owed for a departure it took before ``rst_n`` fell: the
       block no longer expects it. A stale return that is still offered is
       taken once ``hl<p>_ready`` rises and dropped as a stray, unless its
       flow has departed again on that port since the reset, in which case
       it is taken as that departure's return with a wrong head length. The
       chip's reset control must therefore reset or flush the block's share
       of the packet buffer and the egress pipelines together with
       ``rst_n``. Software then writes the profile tables, WRED tables and
       per-flow settings before traffic that needs other than reset values.
   * - ``apb_rst_n`` alone
     - The APB half of the crossing returns to idle and an access in
       progress is abandoned without completing. Whether an interrupted
       write took effect is not defined. ``apb_pready`` stays low up to
       the third ``apb_clk`` edge after the release. Traffic, a BIST run and
       every core register are unaffected.
     - Nothing. Software repeats an interrupted access, and reads back a
       write that must have taken effect.

Packet buffer and egress pipelines
----------------------------------

The neighbours must keep the following rules, which the block relies on for
the order and the lengths of departures.

* The packet buffer takes a verdict in every cycle in which ``vrd_valid`` is
  high. It links every passed packet to its flow by the cycle after the
  verdict and never links a dropped one. Each flow's packets stay in arrival
  order, and the flow's next head length is the length of its oldest linked
  packet that has not departed.
* An egress pipeline reads the head length for a departure no earlier than
  the cycle in which it takes the departure. It returns exactly one head
  length for every departure, in departure order, no earlier than the cycle
  after it took the departure. It offers a return only when one is owed. A
  return offered without pause while none is owed keeps the head-length
  buffer busy and holds a BIST run in its drain.
* During a BIST drain the egress pipelines keep taking departures and
  returning head lengths, because the run waits for every owed return.

The rates in :doc:`interface` assume that an egress pipeline returns a head
length in the cycle after it takes the departure. A later return costs the
port throughput but not correctness.

A BIST run returns every owed head length before its march, so no return is
owed afterwards. It discards the backlog of every flow, however, so passed
packets that have not departed never will, and it clears the per-flow
settings. The following sequence avoids the loss.

#. Set ``CONTROL.STOP_ARRIVALS``.
#. Wait until the backlog has drained, which is when every ``CLASS_STATE``
   depth is 0, ``OCCUPANCY`` shows no departure in flight and
   ``STATUS.IDLE`` is 0x1F.
#. Start the run and read its result as "Memory BIST" of :doc:`interface`
   describes.
#. Write the per-flow settings again and clear ``CONTROL.STOP_ARRIVALS``.

When a run is started without the drain, the packet buffer must discard the
packets of the block's flows that are still linked when the run ends.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps of the top's mesh, 2.0 um wide and vertical, VDD and VSS alternating
every 3 um over the whole block. Below them M8 straps of 0.6 um alternate
every 1.35 um, the channels carry M5 straps and M1 and M2 rails, and each
partition brings its supplies out on its own M5 straps.

Power enters at the chip's bumps on M9. Each supply has its bumps on a square
array of 40 um with 16 um pads, the VSS array half a pitch off the VDD array
in both directions, with a VDD column at the centre of the block and the rows
centred on its height. Over the block that gives three rows of each supply,
57 VDD and 54 VSS bumps. Sign-off's IR analysis feeds the block at these
sites (three points along each M9 strap of the bump's own supply under its
pad, ``flow/top/bumps.tcl``), so the chip's bumps must stand there.

The static drop limit of 3% on each rail is split into 1% inside each
partition and 2% in the top, because their drops add. The drops of the
hand-off build are gap G2. The last full sign-off (run 20) read 0.40% in
``tm_queue`` and 0.52% in ``tm_flow`` (VDD), and 1.84% (VDD) and 1.79% (VSS)
in the top. The block's power at each corner is gap G3.

Layers and keep-outs
--------------------

The partitions route signals on M1 to M5, and the top routes signals on M2
to M7 and the clock on M4 to M7, with only M6 and M7 over the partitions.
The supply mesh on M8 and M9 covers the whole block. The block therefore
occupies every routing layer from M1 to M9, and its abstract blocks each of
them over the whole outline, so the chip routes nothing over the block and
places its own M9 supply only as the bump sites above require.
``write_abstract_lef`` ends each obstruction at the block's last shape, which
left the 0.54 um core margin along the east edge open on the placed top, so
the hand-off widens every obstruction to the outline. The partitions'
abstracts are the ones the top was built on and block their layers only as
far as their own shapes reach, up to 4.3 um short of their west and east
edges, strips that the top's floorplan blocks. The pins
stand on the die edge: the north and south pins on M5, the west pins on M4,
and none on the east edge. The chip reaches each pin from outside the
outline on the pin's layer. Inside the outline the block's rows stop 0.54 um
from the die edge. The flow sets no keep-out outside the outline.

Pin order
---------

The pin plan of :doc:`floorplan` (Block pins) places ``arr_*``, ``vrd_*``,
``clk`` and ``rst_n`` on the north edge over ``u_flow``, the 56 pins of port
p (``dep<p>_*`` and ``hl<p>_*``) on the south edge under ``u_queue<p>``, and
``apb_*``, ``scan_*`` and ``test_mode`` on the west edge. Within each group
the pin placer chooses the order, at least two tracks apart. :doc:`pin_order`
gives each north and south pin's layer, position and order from the top's
database, written by ``make pin-order`` (``scripts/pin_order.tcl``), which
fails when a pin leaves its edge, layer or partition or stands closer than
two tracks to its neighbour.

Scan and memory BIST
--------------------

The block has 16 scan chains, three in each partition and one in the top,
with the ports of the specification's "Scan chains at the top". Their
lengths, shift clocks and lockup latch are listed in :doc:`scan_chains`,
written by ``make scan-chains`` (``scripts/scan_chains.tcl``) from each
level's stitch database. The shift and capture protocol is "Scan test" of
:doc:`interface`. No chain holds more than 1,600 flops or crosses a
partition boundary.

Scan covers the logic around all 36 SRAMs but not the SRAMs. In every
wrapper, each macro input pin reaches a scan flop in capture with
``test_mode`` high (directly from an input register in the queue
partitions, through a parity fold in the flow partition), and each macro's
read word is replaced by a word from scan flops ahead of any bank
multiplexer. A pattern set must therefore treat the macros as black boxes
whose outputs are not used. The table "SRAM wrappers under test_mode" of
:doc:`interface` gives the wrappers' test states.

The memory BIST is run over APB at the core clock, with ``test_mode`` low.
It tests the macros and the paths by which it reaches them, and leaves the
functional legs of the macro inputs, the test bypasses and the bank
multiplexers to scan. Its registers, the sequence that starts a run and
reads its result, the numbering of all 36 macros, its coverage around them
and what a run does to traffic are given in "Memory BIST" of
:doc:`interface`.

Register-file model
-------------------

The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a
typical Liberty view only, which every corner reads, with twice the cells'
derate (10%). Every figure that passes through a macro is therefore an
estimate:

* the setup and hold slack of every SRAM path at SS and FF, including the
  60 ps of setup slack into and out of every SRAM that the specification
  asks for in ``func``, and the hold margin of the macros' inputs at FF;
* the partitions' slow and fast Liberty views, and through them the block's,
  wherever an arc passes a macro;
* the BIST's timing at speed, since every march command is a macro access;
* the power and IR drop, which read the register files' own Liberty power
  (the specification counts 1.5 mW for each SRAM).

The register files have no layout in the platform, so their cells are empty
in every GDS and are not covered by DRC or LVS.

Figures to fill from the build
------------------------------

These figures come from the build that the hand-off is made from and are not
yet measured on it.

.. list-table::
   :header-rows: 1

   * - gap
     - figure
     - where it comes from
   * - G1
     - insertion delay of ``clk`` and ``apb_clk`` at SS, TT and FF
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin
       in ``huila_tm_<corner>.lib``, and the mean arrival in
       ``huila_tm_<corner>_clocks.txt``
   * - G2
     - static IR drop of each level, VDD and VSS
     - sign-off's ``ir`` check of each level
   * - G3
     - power of the block at SS, TT and FF
     - sign-off's ``power`` check of the top
   * - G4
     - worst margin of the north, south and APB ports in the block's slow
       model
     - ``build/handoff/check.txt``
   * - G5
     - pin order and scan chains of the hand-off build's top
     - ``make pin-order`` and ``make scan-chains`` on it; the tables in
       :doc:`pin_order` and :doc:`scan_chains` come from a build of the same
       flow whose top was built on the partitions' placed views, and whose
       partition chains equal those of run 21
