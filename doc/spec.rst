Huila-TM specification
======================

Huila-TM is the egress traffic manager of one group of four 100GbE ports.
It sits between the packet buffer (north) and the four egress pipelines
(south) and schedules flow tags only. Packets stay in the packet buffer.
Every arrival is metered by a per-flow single-rate three-color policer and
checked by per-class WRED, and the block answers with a verdict. Admitted
packets make their flow backlogged, and each backlogged flow has one entry in
its port's queue, ordered by a self-clocked fair queueing finish tag. The block
is built in ASAP7 for a core clock of 850 MHz (1.176 ns) at the slow corner.

This document is the reference for the RTL, the testbench and the layout.
The partitions are described in :doc:`queue`, :doc:`flow`, :doc:`flow_sched`
and :doc:`top`, the ports and registers in :doc:`interface`, the floorplan in
:doc:`floorplan`, memory BIST in :doc:`top`, and scan and the chip's
obligations in :doc:`integration`.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - instances at the top
     - contents
     - SRAMs
   * - ``tm_queue``
     - ``u_queue0`` to ``u_queue3``, west to east in port order
     - sorter, heap, look-up interface, departure FIFO of one port
     - two ``fakeregfile_64x64``, three ``fakeregfile_128x64``
   * - ``tm_flow``
     - ``u_flow``, in the centre
     - arrival path (policer, shaper, WRED), schedule side (banks,
       in-flight rings, tags, virtual times), configuration tables
     - sixteen ``fakeregfile_128x64``
   * - ``huila_tm``
     - top
     - pin registers, tag steering, APB slave and register block, BIST
       controller, reset synchronizers
     - none

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func`` and ``bist``
     - period in ``shift``
     - use
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - every register of the core domain, both SRAM clocks
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB slave only, asynchronous to ``clk``

``rst_n`` and ``apb_rst_n`` are asserted low. Each is asserted
asynchronously and released synchronously by a two-flop reset synchronizer
in the top, which ``test_mode`` bypasses. Every other register uses a
synchronous reset, because the scan flops of the library have no reset pin.
The top registers the synchronized core reset once more before it reaches
the partitions, so a partition sees ``rst_n`` as a synchronous input with the
same latency in all five places.

Cycle numbering
---------------

Cycles of the arrival path are counted from the arrival pin register in the
top, which is cycle 0. The flow partition registers the verdict in cycle 7
and the verdict pin register drives ``vrd_*`` in cycle 8, so a testbench that
accepts an arrival at edge n samples its ``vrd_valid`` at edge n + 9. The
specification's limit is 10 cycles.

Partition boundaries
--------------------

Every partition registers each of its inputs and drives each output from a
register. The top adds exactly one register stage on every path between the
flow partition and a queue partition, whatever the distance, so all four
queue partitions see the same latencies and one set of port budgets serves
them. Transfers between partitions use valid signals and credits. The
receiver owns a buffer of a stated depth, the sender starts with that many
credits after reset or flush, spends one per valid cycle and gets one back for
each credit pulse. No ready signal crosses a partition boundary.

Queue partition ports
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset (asserted low)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - the partition's three scan chains (tied low in the RTL)
   * - ``bist_cmd``
     - in
     - 15
     - registered BIST command, see `Memory BIST command`_
   * - ``bist_fail``
     - out
     - 5
     - sticky fail bits, heap levels 7, 8, 9, 10 (lower), 10 (upper)
   * - ``hold``
     - in
     - 1
     - start no new dequeue, while look-ups in flight complete
   * - ``flush``
     - in
     - 1
     - one-cycle pulse: discard all scheduling state and clear the SRAMs
   * - ``clearing``
     - out
     - 1
     - SRAM clear after reset or flush is running
   * - ``idle``
     - out
     - 1
     - no look-up outstanding and the departure FIFO empty
   * - ``enq_valid``, ``enq_flow``, ``enq_tag``
     - in
     - 1, 10, 18
     - enqueue of one flow with its finish tag
   * - ``enq_credit``
     - out
     - 1
     - one pulse for each enqueue slot freed (8 slots)
   * - ``lku_valid``, ``lku_flow``
     - out
     - 1, 10
     - look-up of a dequeued flow
   * - ``lku_credit``
     - in
     - 1
     - one pulse for each look-up slot freed in the flow partition
   * - ``lkr_valid``, ``lkr_flow``, ``lkr_length``
     - in
     - 1, 10, 16
     - look-up result in look-up order: the flow and its head length
   * - ``dep_valid``, ``dep_ready``, ``dep_flow``, ``dep_length``
     - out, in, out, out
     - 1, 1, 10, 16
     - departure port, wired to ``dep<p>_*`` of the top; ``dep_valid``
       passes one gate with the top's synchronized core reset

Flow partition ports
~~~~~~~~~~~~~~~~~~~~

Per-port buses are flat vectors, port p in bits ``[w*p+w-1 : w*p]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - as for the queue partition
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - the partition's three scan chains (tied low in the RTL)
   * - ``bist_cmd``
     - in
     - 15
     - registered BIST command
   * - ``bist_fail``
     - out
     - 16
     - sticky fail bits, metering banks 0 to 7 in bits 7:0, schedule banks
       0 to 7 in bits 15:8
   * - ``hold``
     - in
     - 1
     - accept no arrival (BIST drain); returns are still taken
   * - ``flush``
     - in
     - 1
     - one-cycle pulse: discard all state but the configuration tables and
       clear the SRAMs
   * - ``clearing``, ``idle``
     - out
     - 1
     - SRAM clear running; nothing in the arrival pipeline, no admit pending
       and every in-flight ring empty
   * - ``arr_valid``, ``arr_data``
     - in
     - 1, 32
     - arrival from the top's pin register
   * - ``arr_accept``
     - out
     - 1
     - the partition takes arrivals; the top may still send four after it
       falls
   * - ``vrd_valid``, ``vrd_flow``, ``vrd_drop``, ``vrd_color``
     - out
     - 1, 10, 1, 2
     - verdict, in arrival order
   * - ``enq_valid``, ``enq_flow``, ``enq_tag``
     - out
     - 4, 40, 72
     - enqueues to the four queues
   * - ``enq_credit``
     - in
     - 4
     - enqueue credits from the queues
   * - ``lku_valid``, ``lku_flow``
     - in
     - 4, 40
     - look-ups from the queues
   * - ``lku_credit``
     - out
     - 4
     - look-up credits (4 slots a port)
   * - ``lkr_valid``, ``lkr_flow``, ``lkr_length``
     - out
     - 4, 40, 64
     - look-up results
   * - ``ret_valid``, ``ret_flow``, ``ret_length``
     - in
     - 4, 40, 64
     - head-length returns from the top's south registers
   * - ``ret_credit``
     - out
     - 4
     - return credits (4 slots a port)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - register access from the top, held until ``cfg_done``
   * - ``cfg_done``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - one-cycle completion, with an error for an unmapped address

SRAM wrapper
------------

Every macro is instantiated through ``tm_sram`` (parameter ``WORDS``, 64 or
128, and ``MASK_GROUP``, the number of adjacent data bits that share one mask
register, 1 by default). The macro instance is ``g_words64.u_macro`` or
``g_words128.u_macro`` inside the wrapper. It holds the macro's input registers, the read data register beside the
macro, the test bypass and the BIST logic. A read requested in cycle t (``ren``
and ``raddr`` presented to the wrapper) is captured by the input register at
the end of t, by the macro at the end of t+1, and by the read data register at
the end of t+2, so ``rdata`` is valid in cycle t+3. A write presented in cycle t
changes the macro at the end of t+1. A read presented in cycle t+1 or later
returns the new word. A read presented in the same cycle as a write of the
same address returns an undefined word, and the users forward instead. Only
the bits set in ``wmask`` are written, and the bits of one mask group must
agree.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - 1
     - both macro clocks are ``clk``
   * - ``ren``, ``raddr``
     - in
     - 1, 7
     - read request (bit 6 unused at 64 words)
   * - ``wen``, ``waddr``, ``wdata``, ``wmask``
     - in
     - 1, 7, 64, 64
     - write request
   * - ``rdata``
     - out
     - 64
     - registered read data, three cycles after the request
   * - ``bist_cmd``
     - in
     - 15
     - BIST command
   * - ``bist_fail``
     - out
     - 1
     - sticky compare failure

Under ``test_mode`` the read data register takes the write data register's
content instead of the macro's output. Every macro pin is driven straight by
an input register, whose input logic scan observes, so the logic on both
sides of each ``tm_sram`` macro is tested by scan. The behavioural models ``fakeregfile_64x64`` and
``fakeregfile_128x64`` carry the LEF's pin names and are used only in
simulation. A model fails an assertion when a read and a write of one
address meet at one edge, from the first edge after the testbench's core
reset is released, which the testbench announces through the package
``fakeregfile_reset`` (see :doc:`flow_sched`).

Two variants share registers where only a fixed set of accesses can occur in
a cycle, as the scan budget requires. ``tm_sram_group`` (the eight metering
macros) holds one set of input registers for the arrival pipeline and one for
the refresh and BIST, with one read-data register after the bank multiplexer;
its BIST compare reads each macro's own output, so a failing macro is still
named, and its fail bit is set one cycle earlier than in ``tm_sram``.
``tm_sram_lane`` (the eight schedule macros) holds only a macro's read request,
write selects and fail bit, while the lanes of the schedule side hold the
write data and the read data after the bank multiplexer. Both are described
in :doc:`flow` and :doc:`flow_sched`. Every macro input comes from a register
through at most one multiplexer level, and every macro output reaches a
register. Because the variants' pins are driven through logic, each folds its
macro's input pins by parity into scan flops under ``test_mode`` (the fail
bit, and in ``tm_sram_lane`` one observe flop more), and replaces the macro's
read word at the macro output, ahead of the bank multiplexers, by a word from
scan flops. The logic around each of the 36 macros is therefore tested by
scan.

Memory BIST command
-------------------

The BIST controller in the top drives ``bist_cmd`` to all partitions through
registers. A wrapper that sees ``en`` ignores its functional requests.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - ``en``
     - BIST owns the macro ports
   * - 1
     - ``wen``
     - write the background word at ``addr``
   * - 2
     - ``ren``
     - read ``addr``
   * - 3
     - ``check``
     - compare this read with the background word
   * - 4
     - ``clear``
     - clear the sticky fail bit
   * - 5
     - ``invert``
     - invert the background word
   * - 7:6
     - ``background``
     - 0 solid, 1 checkerboard (bit i is i[0] xor addr[0]), 2 column
       stripes (i[0]), 3 row stripes (addr[0])
   * - 14:8
     - ``addr``
     - word address; 64-word wrappers skip addresses with bit 6 set

Each wrapper delays ``check``, ``addr`` and the background fields by the read
latency and compares the macro's read data with the expected word, so the
controller needs no knowledge of where a macro sits.

Scan chains at the top
----------------------

.. list-table::
   :header-rows: 1

   * - top ports
     - chains
   * - ``scan_in[3p+2:3p]``, ``scan_out[3p+2:3p]``
     - the three chains of ``u_queue<p>``
   * - ``scan_in[14:12]``, ``scan_out[14:12]``
     - the three chains of ``u_flow``
   * - ``scan_in[15]``, ``scan_out[15]``
     - the top's own chain, ending with its APB-domain flops behind a
       lockup latch

Partition control timing
------------------------

The BIST controller and the register block rely on three properties of the
partitions. ``idle`` falls within 5 cycles of any work that started before
``hold`` arrived. ``clearing`` rises within 14 cycles of ``flush`` or of the
release of ``rst_n``, and stays high until the clear ends (holding it high
through reset meets this). A partition adds at most 19 register stages in
all to ``bist_cmd`` and ``bist_fail``.

Register budgets
----------------

Each chain holds at most 1,600 flops, so the queue partition is designed to at
most 4,600 flops, the flow partition to at most 4,700 and the top to at most
1,500, which leaves room for flops that timing repair may clone. The flow
partition's budget is derived by unit in :doc:`flow_sched`.

Power
-----

Power enters the block at the chip's bumps on M9. Each supply has its bumps
on a square grid of 40 um pitch, the VSS grid offset from the VDD grid by half
a pitch in both directions, with 16 um pads. The static drop limit of 3% on
each rail is split into 1% inside a partition and 2% in the top, since their
drops add. Every SRAM counts as 1.5 mW. The pitch is derived in
:doc:`floorplan` from the block's estimated power density. It is an
estimate, and sign-off's IR analysis of the top has not yet confirmed it.

Rates
-----

An arrival is taken in every cycle, without a bubble, also when successive
arrivals belong to one flow (see :doc:`flow`). A port departs at most four
flows per seven cycles, the rate of its look-up credits. The queue partition
issues a heap replace at most every two cycles, and replaces that share a path
into the SRAM levels at most every four (see :doc:`queue`). A port with a large
backlog of flows of equal weight departs 0.50 per cycle (see :doc:`queue`,
Rates). The schedule side has a look-up lane and an in-flight ring of 9 entries for each port and a return pipeline of three slots
for all ports. Without arrivals every port departs one flow per two cycles
at the same time for an egress that returns within four cycles of taking a
departure (E of at most 4), and at most ``9 / (12 + E)`` per cycle for a
slower one. Arrivals share the schedule macros with the departures, and at
one arrival per cycle each of four busy ports departs about 0.40 per cycle
(see :doc:`flow_sched`). Since arrivals come at one per cycle, four ports at one
departure per two cycles drain a backlog, and a measurement of that rate needs
a backlog that covers the departures it counts beyond the packets admitted
meanwhile.

A flow cannot depart again before its head-length return has come back and its
next tag is enqueued. The loop is counted in :doc:`flow_sched`, which states
how many backlogged flows a port needs for one departure per two cycles.

Sizes
-----

``SORTER_ENTRIES`` is 16, the smallest size the plan accepts. The queue
partition already has more cells than planned at that size, and 24 entries
would pass its flop budget. The counts below are from run 3 in ``runs/``
(placed standard cells include the taps).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells after synthesis
     - placed standard cells
     - flops
     - SRAMs
   * - ``tm_queue``, each of four
     - 24,000
     - 32,315
     - 33,917
     - 4,404
     - 5
   * - ``tm_flow``
     - 20,000
     - 45,468
     - 51,976
     - 4,464
     - 16
   * - ``huila_tm`` own
     - 10,000
     - 4,459
     - 11,202
     - 1,124
     - 0
   * - block
     - about 126,000
     - 179,187
     - 198,846
     - 23,204
     - 36

The block is 1.58 times the planned size. The queue partition's heap and
sorter logic and the flow partition's in-flight table matching and
configuration read-back are the largest contributors (see :doc:`queue`,
:doc:`flow` and :doc:`flow_sched`). The outline is therefore set at RTL
freeze, from the routed partitions, as the floorplan document describes.

RTL freeze
----------

The RTL is frozen at commit ``2e8432b``. The first full pass through routing
and sign-off (run 12) called for two RTL changes, which came in with it. The
look-up tag port, whose 72 inputs the flow partition never read, is gone
with the top's steering registers for it, and the APB slave starts a
transfer in its access phase and so reads ``apb_penable``. Any later change
to the RTL needs a reason from a report, a review or a failing test, given
in its commit and run record.

Three changes have come in since the freeze. Run 16's sign-off of the flow
partition missed setup by 28.6 ps from ``arr_valid`` into the refresh unit's
address register, through the arrival's flow compare and the address
increment's carry chain. From commit ``c4b53ab`` the refresh unit takes the
increment from the register alone and selects it after the compare, with the
same function (run 17).

From commit ``b6722f7`` the reset gate of each south port's ``dep<p>_valid``
and ``hl<p>_ready`` comes from a reset stage beside the port, because run 20's
sign-off of the top missed output setup by 29.2 ps from the core reset
synchronizer through its buffer tree to ``dep0_valid`` (see the top
document's Resets).

The flow partition's schedule side was then redesigned, because the bench's
departure goal failed at 226 per 1,000 cycles against 500 (review finding
F1). Each port has its own look-up lane, in-flight ring and return queue, and
the return reads the schedule word again (:doc:`flow_sched`). The change was
reviewed once more (V1 to V14 in :doc:`design_review`), and the BIST
controller's drain was bounded for V9. It raises the figure to 389 per 1,000
cycles and the flow partition's flops from 4,464 to 4,665, and the scan
observation of the schedule macros' pins adds 8 more, to 4,673. Its placement
(run 22) misses setup by 315.9 ps from the rings' read pointers into the
macros' read requests, so its timing is not closed.

The outline follows from the partitions' routed area in run 12 at 52%
utilization, with the channels of the floorplan document.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - ``tm_queue`` core at 52%
     - 11,841.3 um2, outline 118.584 um by 108.0 um
   * - ``tm_flow`` core at 52%
     - 21,089.8 um2, outline 220.860 um by 108.0 um
   * - channels
     - 10 um west, north, south and between partitions (8.64 to 9.99 um once
       rounded to the top's grid)
   * - block
     - 744.66 um by 126.63 um, 5.9 to 1 (run 13)

Three misses stand at the freeze and may need RTL work later, each with its
report: the departure rate (review finding F1), the flow partition's paths
from ``u_sched.close_index`` to the admit, enqueue and bank-select
registers, which no run has closed, and the far queue copies' steered pins,
which flat timing finds over their budget.
