Top level
=========

The top level ``huila_tm`` holds the five partitions and the logic between
them and the pins. It contains the north pin registers, the tag steering
between the flow partition and the four queue partitions, the head-length
input buffers on the south edge, the reset synchronizers, the APB slave with
its register block, and the memory BIST controller. Every register of the top
except the APB slave runs on ``clk``. The top holds no SRAM.

The top's own logic synthesizes to 1,124 flops, against a budget of 1,500
(yosys ``read_slang`` and ``synth`` of ``huila_tm`` with ``tm_queue`` and
``tm_flow`` as black boxes, each unit also synthesized alone for the table).
Of these, 91 are the APB slave's on ``apb_clk`` and 4 are the two reset
synchronizers, one on each clock. Every other flop runs on ``clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - flops
   * - north pin registers
     - ``tm_top_north``
     - 49
   * - tag steering, one for each port
     - ``tm_top_steer``
     - 4 x 87
   * - south pin registers and head-length input, one for each port
     - ``tm_top_south``
     - 4 x 70
   * - APB slave (``apb_clk``)
     - ``tm_top_apb``
     - 91
   * - register block and core half of the crossing
     - ``tm_top_regs``
     - 209
   * - BIST controller and service state
     - ``tm_top_bist``
     - 94
   * - partition control and state, partition reset
     - ``huila_tm``
     - 49
   * - reset synchronizers
     - ``tm_reset_sync``
     - 2 x 2

North channel
-------------

An arrival is taken at the pins when ``arr_valid`` and ``arr_ready`` are both
high at a rising edge of ``clk``. Cycles of the arrival path are counted from
that edge (edge n), and cycle k is the clock cycle between edges n + k and
n + k + 1. The arrival pin register holds the arrival in cycle 0 and drives
``arr_valid`` and ``arr_data`` of ``u_flow``, and the ``ARRIVALS`` counter
counts its valid bit rather than the pins. ``arr_ready`` comes from a
register that is high when the flow partition's ``arr_accept`` was high two
cycles earlier and the block is in service.

The flow partition may lower ``arr_accept`` with up to four arrivals still to
come. Because ``arr_accept`` passes one register in the top and ``arr_ready``
is registered, at most three arrivals reach ``u_flow`` after ``arr_accept``
falls (those in the cycle of the fall and the two after it). No skid buffer
is needed for that.

The flow partition works on the arrival in cycles 1 to 7 and drives its
verdict from a register in cycle 7. The verdict pin register drives ``vrd_*``
in cycle 8, so a testbench sampling at rising edges sees ``vrd_valid`` at
edge n + 9, the ninth edge after the accepting one. The bench's latency run
reports this as ``verdict_cycles 9``. The limit is 10 cycles.

South channel
-------------

Departures come from the departure FIFO of each queue partition, whose output
registers drive ``dep<p>_flow`` and ``dep<p>_length`` straight. ``dep<p>_valid``
passes one AND gate in the top with the top's synchronized core reset, so it
falls as soon as ``rst_n`` is asserted. The queue partition registers its reset
once more inside and on its own would still offer a departure up to the third
edge of a core reset. ``dep<p>_ready`` goes to the queue partition without a
gate and pops the FIFO there, so every transfer at the pins is also a pop in
the queue. In the first two edges of a core reset the queue may still pop
a departure that the pins no longer offer. The queue's own reset empties the
FIFO at the third edge, so that pop changes nothing.

No pin input of the south edge reaches a counter or other logic of the top
without a register. A flop of each port records every departure taken at the
pins (``dep<p>_valid`` and ``dep<p>_ready`` both high), and the
``DEPARTURES`` counter and the owed count below use that flop, one cycle
after the transfer. Inside the queue partition ``dep<p>_ready`` drives the
FIFO enables directly, within that partition's own port budget.

Each port's head-length input is a two-entry buffer whose entries are the
input registers of ``hl<p>_flow`` and ``hl<p>_length``. A return is taken when
``hl<p>_valid`` and ``hl<p>_ready`` are both high at an edge. Only a flag
register, which records each return taken, and the write pointer use that
handshake. The entry at the write pointer is free whenever ``hl<p>_ready`` is
high, and it takes the pins in every such cycle, whether or not a return is
offered. The buffer's count, the owed count and the ``RETURNS`` and
``STRAY_RETURNS`` counters follow from the flag one cycle later. ``hl<p>_ready`` is a register. Because the count lags the pins by one
cycle, the ready logic treats every cycle in which ``hl<p>_ready`` was high as
one in which a return was taken, and raises ``hl<p>_ready`` for the next cycle
only when that count leaves at least one of the two entries free. A return
taken at one edge is offered to the flow partition from that edge on, so the
port still takes one return every cycle while the flow partition keeps up,
and the flag adds no cycle to the departure loop.

The buffer's head drives ``ret_valid``, ``ret_flow`` and ``ret_length`` of
``u_flow`` when the port has a return credit. The top starts with four
credits per port after reset and after a BIST flush, spends one for every
return sent and gets one back for every ``ret_credit`` pulse.

The top counts for each port the departures whose returns are still owed. A
return taken while its port owes none is a stray return. It is still sent to
the flow partition, which drops it, and it is counted in ``STRAY_RETURNS``.
Departures and returns enter the owed count from their registered copies, so
both arrive one cycle late and a return taken at the edge after its
departure still settles it. After a core reset the owed counts are zero, so
returns of departures made before the reset are counted as strays.

Tag steering
------------

Every path between the flow partition and a queue partition passes exactly one
register in the top, for all four ports alike. Valid and credit registers are
reset, payload registers are not.

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
     - registers in the top
   * - ``enq_valid``, ``enq_flow``, ``enq_tag``
     - ``u_flow``
     - ``u_queue<p>``
     - 1
   * - ``enq_credit``
     - ``u_queue<p>``
     - ``u_flow``
     - 1
   * - ``lku_valid``, ``lku_flow``
     - ``u_queue<p>``
     - ``u_flow``
     - 1
   * - ``lku_credit``
     - ``u_flow``
     - ``u_queue<p>``
     - 1
   * - ``lkr_valid``, ``lkr_flow``, ``lkr_length``
     - ``u_flow``
     - ``u_queue<p>``
     - 1
   * - ``ret_valid``, ``ret_flow``, ``ret_length``
     - head-length buffer
     - ``u_flow``
     - 0 after the buffer entry
   * - ``ret_credit``
     - ``u_flow``
     - credit counter
     - 0
   * - ``arr_valid``, ``arr_data``
     - pins
     - ``u_flow``
     - 1 (the pin register)
   * - ``vrd_*``
     - ``u_flow``
     - pins
     - 1 (the pin register)
   * - ``arr_accept``
     - ``u_flow``
     - ``arr_ready`` register
     - 1
   * - ``dep<p>_valid``, ``dep<p>_flow``, ``dep<p>_length``
     - ``u_queue<p>``
     - pins
     - 0 (``dep<p>_valid`` passes the reset gate)
   * - ``dep<p>_ready``
     - pins
     - ``u_queue<p>``
     - 0
   * - ``hl<p>_valid``, ``hl<p>_flow``, ``hl<p>_length``
     - pins
     - head-length buffer
     - 1 (the return flag and the buffer entries)

Partition control
-----------------

The partitions' control inputs come from registers in the top, and their state
outputs are registered in the top before use.

.. list-table::
   :header-rows: 1

   * - signal
     - path in the top
   * - ``rst_n``
     - core reset synchronizer, then one register to all five partitions
   * - ``hold``
     - controller register, then one register (queues also take
       ``CONTROL.HOLD_DEPARTURES``)
   * - ``flush``
     - controller register, one cycle high
   * - ``bist_cmd``
     - controller register
   * - ``clearing``, ``idle``, ``bist_fail``
     - one register in the top

The controller trusts ``idle`` from the ninth cycle after it raises ``hold``,
so a partition must lower ``idle`` within five cycles of starting any work that
it began before ``hold`` reached it. The controller trusts ``clearing`` from
the seventeenth cycle after a flush and the thirty-second after a reset
release, so a partition must raise ``clearing`` within 14 cycles of seeing
``flush`` or the release of ``rst_n`` at its port. Holding ``clearing`` high
through reset meets this.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is
asserted asynchronously and released on the second rising edge of its own
clock by ``tm_reset_sync``. Every other flop of the top uses the synchronized
reset as a synchronous reset. The partitions see ``rst_n`` one cycle after the
top's core logic. Under ``test_mode`` both synchronizers pass their reset pin
straight through, so the tester controls the resets during scan.

``arr_ready``, ``vrd_valid``, every ``hl<p>_ready``, every ``dep<p>_valid``
and ``apb_pready`` are gated by their domain's synchronized reset, so each
falls at once when its reset is asserted and no port accepts or offers a
transfer while the logic behind it is in reset. Each south port takes its gate
from a ``tm_reset_stage`` of its own beside its pins, a flop cleared
asynchronously by the synchronized core reset and released one edge after
it. The gate then runs from a register to the pins, where the synchronized
reset itself arrives through the buffer tree of every core register (run 20:
612 ps, and 29.2 ps short of the south budget at ``dep0_valid``). The later
release changes nothing at the pins, because ``hl<p>_ready`` and
``dep<p>_valid`` stay low until the SRAM clear has ended. A queue partition takes the core
reset through two more registers (the top's partition reset register and its
own input register), and the gate on ``dep<p>_valid`` covers that delay (see
`South channel`_).

A core reset alone does the following.

* All core registers of the top and all partitions return to reset. Arrivals
  that were accepted but not yet answered get no verdict. Departures whose
  returns are still owed are answered by stray returns later.
* ``arr_ready`` and every ``hl<p>_ready`` stay low until the partitions have
  finished the SRAM clear that follows the reset. Every ``dep<p>_valid`` falls
  when ``rst_n`` is asserted and stays low until the queue has a departure
  looked up after the clear.
* The register block is closed for the same time. An APB access that starts
  while the APB side sees the core closed completes at once with
  ``apb_pslverr`` high. An access in progress when the core reset arrives
  completes with ``apb_pslverr`` high once the APB side sees the core closed,
  unless its answer was already on its way, in which case it completes with
  that answer. Whether an interrupted write took effect is not defined.
* The core half of the crossing returns to idle and ignores a request that
  is still up when its reset ends, until that request has fallen.

An APB reset alone does the following.

* The APB half returns to idle. ``req`` falls, ``apb_pready`` is low, and a new
  access waits until the core half has dropped its acknowledge.
* The core half sees the request fall (and the synchronized APB reset) and
  abandons the access. A forwarded access still runs to ``cfg_done`` at the
  flow partition but is not acknowledged. Whether an interrupted write took
  effect is not defined.
* Traffic, BIST and every core register are unaffected.

APB slave and crossing
----------------------

The APB slave runs on ``apb_clk`` and hands each access to the core domain by
a four-phase handshake. The APB half raises ``req`` with the address, write
data and direction in registers that hold still while ``req`` is high. The core
half synchronizes ``req`` with ``tm_sync2``, captures the three fields into its
own registers without synchronizers, performs the access and raises ``ack``
with the read data and error in registers that hold still while ``ack`` is
high. The APB half synchronizes ``ack``, takes the answer into
``apb_prdata`` and ``apb_pslverr``, raises ``apb_pready`` for one cycle and
lowers ``req``. The core then lowers ``ack``, and the APB half waits for that
before it starts the next access.

A transfer starts in its access phase and ``apb_pready`` stays low until its
answer is back. ``req`` rises at the edge that ends the first cycle of the
access phase, and the core half raises ``ack`` for a top register within five ``clk`` cycles, well
inside one ``apb_clk`` period. The synchronized ``ack`` sets the
``apb_pready`` register at the third edge after ``req`` rose, and the transfer
completes at the fourth. The APB half raises ``req`` for the next access no
earlier than the third edge after the previous completing edge, because it
must first see ``ack`` fall. An access phase that starts sooner waits for
that edge, as the table shows.

.. list-table:: Access to a top register, ``apb_clk`` at 10 ns, ``clk`` at 1.176 ns
   :header-rows: 1

   * - idle ``apb_clk`` cycles between the previous completing edge and the
       setup phase
     - ``apb_clk`` cycles from the start of the setup phase to the completing
       edge
   * - 0 (the access directly follows another)
     - 7
   * - 1, 2 or more, or no previous access
     - 6

The bench's master leaves one idle cycle or more between accesses. Of its
211 accesses to top registers in the twelve runs, counted in ``apb_clk``
edges, 205 took 6 cycles, four refused while the core was closed took 3, and
two took 7. The first row, which the bench does not exercise, follows from the
handshake: the request still waits for the previous acknowledge to fall. A
forwarded access takes that plus the flow partition's time from
``cfg_valid`` to ``cfg_done``.

Unlike the north and south pins, the APB inputs feed the slave's handshake
logic and request registers without a register of their own. Their budget
of 4 ns on a 10 ns clock leaves ample room for the few cells in between.

Besides ``req`` and ``ack``, the core half synchronizes the APB domain's reset,
and the APB half synchronizes a core-domain flag that is low from a core reset
until the partitions have finished their SRAM clear. The flag stays low for at
least 32 cycles, more than three ``apb_clk`` periods, so the APB side always
sees it.

The request fields (17 bits of address and direction, 32 of data) must reach
the core's capture registers within one ``clk`` period of ``req``, and the
answer (33 bits) must reach ``apb_prdata`` and ``apb_pslverr`` within one
``apb_clk`` period of ``ack``. The constraints state these as maximum delays
on the crossing.

Forwarding
~~~~~~~~~~

Word-aligned addresses 0x0100 to 0x0FFF go to ``u_flow`` over ``cfg_*`` with
the full byte address in ``cfg_addr``. ``cfg_valid`` rises with the other
fields stable and stays high up to and including the cycle in which
``cfg_done`` is seen, then falls for at least 8 cycles before the next access.
``cfg_error`` completes the APB access with ``apb_pslverr`` high and
``apb_prdata`` zero.

An access completes with ``apb_pslverr`` high and has no effect when any of
the following holds.

* The address is not word aligned, lies at 0x1000 or above, or is not in the
  register map below.
* The access writes a read-only register.
* The access is forwarded while a BIST run is in progress.
* The core domain is in reset or its SRAM clear after reset is running.

Registers
---------

Addresses are APB byte addresses of 32-bit registers. Bits not listed read
zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - read
     - 0x4854_0100
     - block identity
   * - 0x0004
     - ``STATUS``
     - read
     - live
     - state of the block, fields below
   * - 0x0008
     - ``CONTROL``
     - read, write
     - 0
     - service controls, fields below
   * - 0x0010
     - ``BIST_START``
     - read, write
     - 0
     - bit 0 written as 1 starts a run (ignored while one runs), and reads
       as ``BIST_BUSY``
   * - 0x0014
     - ``BIST_CYCLES``
     - read
     - 0
     - bits 15:0, length of the current or last run in cycles, saturating
   * - 0x0018
     - ``BIST_FAIL0``
     - read
     - 0
     - fail bits 31 to 0 of the last run
   * - 0x001C
     - ``BIST_FAIL1``
     - read
     - 0
     - bits 3:0, fail bits 35 to 32 of the last run
   * - 0x0020
     - ``ARRIVALS``
     - read, write clears
     - 0
     - arrivals accepted at the pins, wrapping
   * - 0x0024
     - ``DEPARTURES``
     - read, write clears
     - 0
     - departures of all ports, wrapping
   * - 0x0028
     - ``RETURNS``
     - read, write clears
     - 0
     - head-length returns taken at all ports, wrapping
   * - 0x002C
     - ``STRAY_RETURNS``
     - read, write clears
     - 0
     - bits 15:0, returns at a port that owed none, saturating

The four event counters all count from pin registers. A write that clears a
counter takes effect at one edge of ``clk``. Arrivals, departures and returns
taken at the edge before it are lost to that counter, and those taken from
that edge on are counted.

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - ``CLEARING``
     - a partition is clearing its SRAMs
   * - 1
     - ``BIST_BUSY``
     - a BIST run is in progress
   * - 2
     - ``DRAINING``
     - the run waits for the owed returns and for the partitions to become
       idle
   * - 3
     - ``BIST_DONE``
     - a run has ended since the last start
   * - 4
     - ``BIST_FAILED``
     - a fail bit of the last run is set
   * - 12:8
     - ``IDLE``
     - idle of ``u_queue0`` to ``u_queue3`` (bits 8 to 11) and ``u_flow``
       (bit 12)

.. list-table:: ``CONTROL`` fields
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - ``STOP_ARRIVALS``
     - hold ``arr_ready`` low
   * - 1
     - ``HOLD_DEPARTURES``
     - raise ``hold`` to the queue partitions, which stop dequeueing

Fail bit ``5p+k`` names level ``7+k`` of ``u_queue<p>`` for k from 0 to 3 and
the upper level-10 macro for k = 4. Fail bit ``20+b`` names metering bank b of
``u_flow`` for b from 0 to 7, and ``28+b`` its schedule bank b.

Memory BIST
-----------

A write of 1 to ``BIST_START`` takes the block out of service, tests all 36
SRAMs in parallel and puts it back in service with all scheduling state
discarded. Queued flows, finish tags, virtual times, backlogs and the
in-flight table are lost, and the flow partition keeps only its configuration
tables. The top's registers keep their values. A run goes through these steps.

#. ``arr_ready`` falls within three cycles of the start write reaching the
   core. The controller waits 5 cycles, so the arrivals already taken reach
   the flow partition.
#. ``hold`` rises to all partitions. The queues start no new dequeue but
   finish their look-ups and send every departure already looked up. The
   flow partition refuses arrivals but still takes returns, and
   ``hl<p>_ready`` stays high. The controller waits at least 9 cycles and
   until every partition reports idle and no port owes a head-length return,
   so every return owed by the egress is back. From cycle 4,096 of the run
   (``BIST_CYCLES`` at 4,096) it stops waiting for them.
#. Every ``hl<p>_ready`` falls. The controller waits at least 9 cycles and
   until the block is still idle, nothing is owed and the north pin register
   and the south buffers are empty, sending the ``clear`` command all the
   while. From cycle 4,096 of the run it waits only for the empty pin
   register and buffers.
#. The march runs for 5,120 cycles, one command per cycle.
#. The controller sends empty commands with ``en`` set for 25 cycles and then
   takes the 36 fail bits into ``BIST_FAIL0`` and ``BIST_FAIL1``.
#. ``flush`` pulses to all partitions and the south credit counters return to
   four. The controller waits at least 17 cycles and until no partition is
   clearing, then releases ``hold``, sets ``BIST_DONE`` and reopens the ports.

Stray returns are taken and counted in step 2 as at any other time. Strays
offered in every cycle keep the flow partition busy and can hold the drain up
to its bound of 4,096 cycles. The empty south buffers are required only in
step 3, when ``hl<p>_ready`` is low and no stray can enter them.

The bound of 4,096 cycles covers an egress that never returns a departure,
and a return that names the wrong flow, which the flow partition drops as
stray while the departed flow stays in flight (see :doc:`flow_sched`). The
march then runs with departures still in flight, and the flush after it
empties the partitions. A return that arrives after the run is dropped as
stray. A run leaves the owed counts as they are, so a late return settles its
port's count and is counted in ``STRAY`` alone.

The march is March C- at the core clock, over word addresses 0 to 127 for
each of the four backgrounds of the command (solid, checkerboard, column
stripes, row stripes), taken in that order. In each background, "0" is the
background word and "1" its inverse.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - commands per address
     - cycles
   * - w0
     - up
     - 1
     - 128
   * - r0, w1
     - up
     - 2
     - 256
   * - r1, w0
     - up
     - 2
     - 256
   * - r0, w1
     - down
     - 2
     - 256
   * - r1, w0
     - down
     - 2
     - 256
   * - r0
     - up
     - 1
     - 128

A read and the following write of one address go in consecutive cycles,
because the macro must never see a read and a write of one address at one
edge. One background takes 1,280 cycles and the four take 5,120. The 64-word
wrappers ignore commands whose address has bit 6 set. Every wrapper compares
its own read data, so the controller needs no knowledge of where a macro sits.

``BIST_CYCLES`` counts from the cycle of the start write to the return to
service, that cycle included. With the fixed waits it comes to

  5,187 + (drain time beyond 18 cycles) + (clear time beyond 17 cycles).

The drain time depends on the egress, which must take the departures and send
the returns. The clear time is the partitions' SRAM clear of about 128
cycles. The limit of 12,000 cycles leaves 6,813 cycles for both. The drain
ends by cycle 4,096 of the run at the latest, so a run lasts at most about
4,096 + 9 + 5,120 + 25 + 17 + 128, that is 9,395 cycles, with the clear time
at 128. In simulation, a run whose egress held one port's returns for good
took 9,384 cycles.

The fail bits are captured 25 cycles after the last command. Besides the
partitions' own registers, the path from the controller's command register
holds five (the wrapper's input, macro, read data and fail registers and the
top's fail register), so a partition may place up to 19 registers in all on
``bist_cmd`` and ``bist_fail`` between its ports and the wrappers.

Common units
------------

``tm_sram`` wraps one ``fakeregfile_64x64`` or ``fakeregfile_128x64``
(parameter ``WORDS``) as the specification's "SRAM wrapper" describes. The
macro instance is ``u_macro`` inside ``g_words64`` or ``g_words128``. The
wrapper also takes a parameter ``MASK_GROUP`` (1 by default), which lets a user
whose writes only mask whole fields keep one mask register for each group of
``MASK_GROUP`` bits. The group of bits ``[g*MASK_GROUP +: MASK_GROUP]`` then
takes its mask from bit ``g*MASK_GROUP`` of ``wmask``, and an assertion checks
that every bit of a group agrees. At the default a 128-word wrapper holds 224
flops.

Every assertion in the RTL is evaluated only after the first reset. A module
with assertions keeps a flop (``checking_q``) that starts at 0 in simulation
and is set in the first cycle of its reset, because registers start random or
unknown in gate-level, random-start and four-state simulation. Synthesis reads
the RTL with ``--ignore-assertions``, so the flop has no load and is removed.

``tm_sync2`` is a two-flop synchronizer of parameter width without reset. It
is the only place where a signal from the other clock domain is first sampled.
A width above one is used only for independent single-bit signals.

``tm_reset_sync`` asserts its output with the reset pin, releases it on the
second rising edge after the pin rises, and passes the pin through under
``test_mode``.

The behavioural models ``fakeregfile_64x64`` and ``fakeregfile_128x64`` in
``sim/models`` carry the LEF's pin names. A read and a write of one address at
one edge return the old word inverted and fail an assertion once the
testbench's core reset has been released. For a fault test, the
plusarg ``+sram_stuck=<text>`` makes every model whose instance path contains
the text return bit 5 of every read word as 1 (for example
``+sram_stuck=u_queue2`` or a longer path naming one macro).

Scan chains
-----------

The scan ports stand in the RTL, and ``scan_out[15]`` is tied low there.
Scan insertion after synthesis replaces every flop with a scan flop and
stitches the chains.

.. list-table::
   :header-rows: 1

   * - top ports
     - chains
   * - ``scan_in[3p+2:3p]``, ``scan_out[3p+2:3p]``
     - the three chains of ``u_queue<p>``
   * - ``scan_in[14:12]``, ``scan_out[14:12]``
     - the three chains of ``u_flow``
   * - ``scan_in[15]``, ``scan_out[15]``
     - the top's own chain of 1,048 flops, the core domain's 957 first,
       then the APB slave's 91 behind a lockup latch

The four flops of the reset synchronizers and the four south reset stages have
an asynchronous reset and stay out of the chain. Under ``test_mode`` each
stage passes its input straight through, as the synchronizers do.
