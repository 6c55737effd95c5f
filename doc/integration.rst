Integration
===========

Huila-TM is handed to chip integration as one hard block, ``huila_tm``, with
two hardened partitions inside it. ``tm_queue`` is placed four times, as
``u_queue0`` to ``u_queue3``, and ``tm_flow`` once, as ``u_flow``. The
block sits between the packet buffer on its north edge and the four egress
pipelines of its ports on its south edge, and its APB and test ports are on
the west edge. Its ports, protocols and registers are specified in
:doc:`interface`. This document lists what the chip must provide and what it
receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional and BIST
     - scan shift
     - notes
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - drives the core domain and all 36 SRAMs, pin on the north edge over
       ``u_flow``
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - drives only the APB half of the register crossing, pin on the west
       edge

The block balances its own tree from ``clk`` to the partitions' clock pins,
so the chip sees one clock pin and the insertion delay in the block's Liberty
view. No clock is generated or divided inside the block.

In shift mode the tester must pulse ``clk`` and ``apb_clk`` from one shift
clock. Chain 15 passes from ``clk`` flops to ``apb_clk`` flops through a
lockup latch that is open while ``clk`` is low, which tolerates a skew of up
to half a shift period between the two clocks. For capture, the two domains
must be pulsed one at a time, because the paths through the APB crossing are
not timed between them.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - assertion
     - release
   * - ``rst_n``
     - core (``clk``)
     - low, asynchronous
     - synchronized inside the block by two flops on ``clk``
   * - ``apb_rst_n``
     - APB (``apb_clk``)
     - low, asynchronous
     - synchronized inside the block by two flops on ``apb_clk``

Each reset may be asserted alone, at any time and in any order with the
other, and must be held low for at least two rising edges of its own clock
with the clock running. Under ``test_mode`` the synchronizers pass the reset
pins straight through, so the tester controls both resets directly. After
``rst_n`` is released the block clears its SRAMs and opens its ports by
itself, as "Resets" in :doc:`interface` states. The profile tables, WRED
tables and per-flow settings are then at their reset values, and software
writes them before traffic that needs other values.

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

Reset of the block's core. When the block's ``rst_n`` is asserted, every
departure taken before it, up to the third edge after ``rst_n`` falls, is
forgotten by the block. The egress pipelines must discard every return owed
for those departures, and the packet buffer must discard every packet linked
to the block's flows and every packet whose verdict was still outstanding,
since none of them will depart. The chip's reset control must therefore
reset or flush the block's share of the packet buffer and the egress
pipelines together with ``rst_n``. A stale return that reaches the block after
the reset can be taken as the return of a new departure of the same flow and
give it a wrong head length.

BIST run. A BIST run returns every owed head length before its march, so no
return is owed afterwards. It discards the backlog of every flow, however, so
passed packets that have not departed never will. The run also clears the
per-flow settings. The following sequence avoids the loss.

#. Set ``CONTROL.STOP_ARRIVALS``.
#. Wait until the backlog has drained, which is when every ``CLASS_STATE``
   depth is 0, ``OCCUPANCY`` shows no departure in flight and
   ``STATUS.IDLE`` is 0x1F.
#. Write 1 to ``BIST_START`` and read ``STATUS`` until ``BIST_DONE`` is set.
#. Read ``BIST_FAIL0`` and ``BIST_FAIL1``.
#. Write the per-flow settings again and clear ``CONTROL.STOP_ARRIVALS``.

When a run is started without the drain, the packet buffer must discard the
packets of the block's flows that are still linked when the run ends.

Pin order
---------

The north and south pins are on M5, the west pins on M4, each pin at least two
tracks from the next. Positions come from the block's LEF. Bits of a bus on the
north and south edges stand in ascending order from west to east.

North edge. All north pins stand over ``u_flow``, west to east in this order:

.. list-table::
   :header-rows: 1

   * - order
     - pins
   * - 1
     - ``arr_valid``, ``arr_ready``
   * - 2
     - ``arr_data[0]`` to ``arr_data[31]``
   * - 3
     - ``clk``, ``rst_n``
   * - 4
     - ``vrd_valid``, ``vrd_drop``
   * - 5
     - ``vrd_color[0]``, ``vrd_color[1]``
   * - 6
     - ``vrd_flow[0]`` to ``vrd_flow[9]``

South edge. The ports stand in order from west to east, port 0 westmost, and
the 56 pins of port p stand under ``u_queue<p>`` in this order:

.. list-table::
   :header-rows: 1

   * - order
     - pins
   * - 1
     - ``dep<p>_valid``, ``dep<p>_ready``
   * - 2
     - ``dep<p>_flow[0]`` to ``dep<p>_flow[9]``
   * - 3
     - ``dep<p>_length[0]`` to ``dep<p>_length[15]``
   * - 4
     - ``hl<p>_valid``, ``hl<p>_ready``
   * - 5
     - ``hl<p>_flow[0]`` to ``hl<p>_flow[9]``
   * - 6
     - ``hl<p>_length[0]`` to ``hl<p>_length[15]``

West edge. The APB ports, ``apb_clk``, ``apb_rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` are on the west edge in the order
that the layout gives them.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - High for scan shift and capture, low in functional and BIST
       operation. It passes the reset pins straight to the core and APB
       logic, and makes every SRAM wrapper load its read-data register from
       its write-data register instead of the macro, so the logic on both
       sides of each macro is tested by scan.
   * - ``scan_en``
     - High to shift, low to capture, low in functional and BIST operation.
   * - ``scan_in``, ``scan_out``
     - 16 chains, listed below.

Every flop is replaced after synthesis by an ASAP7 ``SDFH`` scan flop, whose
inverted output feeds the next flop of the chain. The ATPG tool reads the
inversions from the netlist. The four flops of the two reset synchronizers
have an asynchronous reset and stay out of the chains. The macros themselves
are covered by the memory BIST, not by scan.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - level
     - clocks
     - flops
   * - 0 to 2
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``u_queue0``
     - ``clk``
     - from the layout
   * - 3 to 5
     - ``scan_in[5:3]``, ``scan_out[5:3]``
     - ``u_queue1``
     - ``clk``
     - from the layout
   * - 6 to 8
     - ``scan_in[8:6]``, ``scan_out[8:6]``
     - ``u_queue2``
     - ``clk``
     - from the layout
   * - 9 to 11
     - ``scan_in[11:9]``, ``scan_out[11:9]``
     - ``u_queue3``
     - ``clk``
     - from the layout
   * - 12 to 14
     - ``scan_in[14:12]``, ``scan_out[14:12]``
     - ``u_flow``
     - ``clk``
     - from the layout
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - top
     - ``clk``, then ``apb_clk`` behind the lockup latch
     - from the layout

No chain holds more than 1,600 flops or crosses a partition boundary. The
lengths are written by the stitch stage of each level into
``build/<level>/reports/scan_chains.txt`` and are to be copied here from the
signed-off layout.

Memory BIST
-----------

The memory BIST is run over APB at the core clock, with ``test_mode`` low.
It takes the block out of service as :doc:`interface` describes. Software
writes 1 to ``BIST_START``, reads ``STATUS`` until ``BIST_DONE`` is set and
then reads ``BIST_FAIL0`` (fail bits 31 to 0) and ``BIST_FAIL1`` (fail bits
35 to 32). ``STATUS.BIST_FAILED`` is set when any fail bit is. A set fail bit
names one macro, as the table gives. The register addresses and fields are
in the register map of :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
     - instance path in the RTL
   * - 5p (0, 5, 10, 15)
     - ``fakeregfile_64x64``, heap level 7 of port p
     - ``u_queue<p>.u_heap.u_sram.g_macro[0].u_sram.g_words64.u_macro``
   * - 5p + 1 (1, 6, 11, 16)
     - ``fakeregfile_64x64``, heap level 8 of port p
     - ``u_queue<p>.u_heap.u_sram.g_macro[1].u_sram.g_words64.u_macro``
   * - 5p + 2 (2, 7, 12, 17)
     - ``fakeregfile_128x64``, heap level 9 of port p
     - ``u_queue<p>.u_heap.u_sram.g_macro[2].u_sram.g_words128.u_macro``
   * - 5p + 3 (3, 8, 13, 18)
     - ``fakeregfile_128x64``, heap level 10 of port p, words 0 to 127
     - ``u_queue<p>.u_heap.u_sram.g_macro[3].u_sram.g_words128.u_macro``
   * - 5p + 4 (4, 9, 14, 19)
     - ``fakeregfile_128x64``, heap level 10 of port p, words 128 to 255
     - ``u_queue<p>.u_heap.u_sram.g_macro[4].u_sram.g_words128.u_macro``
   * - 20 + b (20 to 27)
     - ``fakeregfile_128x64``, metering bank b
     - ``u_flow.u_meter.u_banks.g_macro[b].g_words128.u_macro``
   * - 28 + b (28 to 35)
     - ``fakeregfile_128x64``, schedule bank b
     - ``u_flow.u_sched.g_bank[b].u_sram.g_words128.u_macro``

A fail bit is sticky for one run. Each run clears all 36 before its march, and
the result of a run stays in ``BIST_FAIL0`` and ``BIST_FAIL1`` until the next
run ends or the core is reset.

Hand-off views
--------------

The views of each partition are written into one folder,
``build/huila_tm/blocks/<level>/``, by ``make top-views``. Each Liberty model
is written in a session with that corner alone, from the partition's
constraints without ``set_driving_cell``. ``<corner>`` is ``SS``, ``TT`` or
``FF``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/huila_tm/blocks/<level>/``
   * - LEF abstract
     - ``<level>.lef``
   * - Liberty timing model
     - ``<level>_<corner>.lib``
   * - netlist after scan insertion and routing
     - ``<level>.v``
   * - constraints for the modes ``func``, ``bist`` and ``shift``
     - ``<level>.sdc``
   * - parasitics, routed partitions only
     - ``<level>_<corner>.spef``
   * - GDS, routed partitions only
     - ``<level>.gds``

``PARTITION_STAGE=final`` (the default) takes them from the routed database
and its extracted parasitics, ``PARTITION_STAGE=placed`` from the placed
database with estimated wires and ideal clocks, which gives estimates only.
Only the queue partition has been routed so far. The top's own GDS is
``build/huila_tm/final.gds``, which its detailed routing has not yet reached.
