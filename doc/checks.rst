Checks across levels
====================

Sign-off judges each level on its own and sees the partitions at the top only
through their Liberty and LEF views. The scripts below judge the targets of
the specification that need the levels together, or that sign-off does not
measure. They read what each level's final stage writes
(``build/LEVEL/final.odb``, ``final.v``, ``final_SS.spef`` and
``final_FF.spef``), and every one of them fails when an input is missing or
cannot be read.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the three final netlists in OpenSTA, with
``tm_queue`` instantiated as ``u_queue0`` to ``u_queue3`` and ``tm_flow`` as
``u_flow``, and reads the platform's NLDM Liberty of one corner (the files
that ``cell_libs`` in ``flow/platform.tcl`` names) and the two register-file
views, which exist at a typical corner only. Each mode (``func``, ``bist``,
``shift``) is timed at SS and at FF in a session of its own, six sessions in
all, with ``constraints/huila_tm.sdc`` read under ``SIGNOFF_MODE`` and the
clocks propagated. The check passes when the worst setup and the worst hold
slack are not negative in every session.

Each level's own SPEF is read, the queue partition's once for each copy with
``read_spef -path``. OpenSTA keeps one parasitic network for a net, so every
net that crosses a partition pin is then left with the wires of one level
only (1,148 partially annotated drivers on the placed levels of run 3).
``scripts/boundary_spef.tcl`` therefore writes those nets once more, whole,
into ``build/checks/flat/boundary_CORNER.spef``: the top's half and each
partition's half joined at an internal node where the partition pin was, in
the top's units. Read last, it replaces the halves. On the trial levels
described under `Results`_ this gave the same slack and budgets, to the
picosecond, as one file of all the levels joined. With the routed queue
partition's extracted SPEF it takes under a minute, where joining all the
files took 14. The session fails if any net with a load has no parasitics, or
parasitics on only some of its pins.

A clock net with more loads than the constraints' fanout limit of 32 cannot be
a built tree. The session stops with a failure on such a net, because OpenSTA
ran for over half an hour without finishing when it propagated a clock
through one net of 23,000 pins.

Queue partition budgets
-----------------------

The four copies of the queue partition were closed against one set of port
budgets, those of ``constraints/tm_queue.sdc``, which ``signoff/tm_queue.toml``
states as well, and which :doc:`floorplan` derives under Partition port
budgets. ``scripts/queue_budgets.tcl`` reads that file in each mode on the
partition's own netlist and lists every port's maximum and minimum delay, so
the check follows any change of the budgets.

The partition counts a port delay from the mean clock arrival at its own
registers, so the flat session measures each copy's outside time against
that copy's mean arrival (SRAM clock pins left out, as in sign-off's mean).
For every pin of every copy:

.. list-table::
   :header-rows: 1

   * - pin
     - late outside time, at most the budget
     - early outside time, at least the minimum
   * - input
     - latest arrival at the first load inside, less the mean
     - earliest arrival at the driver outside, less the mean
   * - output
     - period plus the mean, less the setup uncertainty and the setup
       required time at the driver inside
     - the mean plus the hold uncertainty, less the hold required time at
       the loads outside

Each side is taken where it makes the outside time larger, so the few
picoseconds of wire between a pin and the partition's port buffer count
against the budget. ``test_mode`` and ``scan_en``, which are constant in every
mode, are left out. Any other pin without a timed path fails. Every pin's
figures are written to ``build/checks/flat/boundary_MODE_CORNER.txt``.

Clock skew and insertion delay
------------------------------

The same session takes the clock arrival at every sink of ``clk`` in the
block: the clock pins of all registers of all levels and both clock pins of
each of the 36 SRAMs. The ``apb_clk`` registers are left out, because that
clock is asynchronous to ``clk``. A sink's latency is the middle of its early
and late arrival, as in sign-off's mean arrival. The session reports the
least, mean and largest latency of each level, and fails when the spread over
all sinks exceeds the bound.

The bound is 50 ps at both corners. The partition port budget of 470 ps was
derived in :doc:`floorplan` with 50 ps for the skew between the top's
register and the partition's register on a boundary path. A spread within
50 ps over every sink keeps every such pair within that allowance wherever
the registers stand. ``SKEW_BOUND`` (in ps) overrides it for a test.

Utilization
-----------

``scripts/check_utilization.tcl`` reads a routed partition's database and
divides the area of its cells, taps and macros by the core area, leaving out
fill and decap as sign-off does. The partition passes within one point of the
specification's 52%. One point is about 125 um2 of the queue partition's core
and 215 um2 of the flow partition's, 2 to 3% of their standard-cell area when
routed. A routed partition further from 52% shows that the growth allowance
of :doc:`floorplan` was wrong, and its outline must be derived again. A database
without routed signal wires fails, because utilization counts only once the
tree, hold buffers and repair are in.

Routing layers
--------------

Sign-off already holds each level's signals and supplies to its top layer
(M5 in the partitions, M7 and M9 at the top). ``scripts/check_layers.tcl``
reads the three final databases together and checks the rules between the
levels that sign-off does not:

- No top wire or via lies on M1 to M5 over a partition, except where it meets
  one of that partition's pins on the same layer, give or take 0.05 um. Over
  the partitions the top has M6 and M7 for signals and M8 and M9 for power.
  Should a partition's own wires reach above M5, the highest of them takes
  the place of M5 in this rule.
- Each partition brings its supplies out on M5.
- Each supply net of the top has wires on M8 and M9, and its pins on M9.

Channels
--------

``scripts/check_channels.tcl`` reads the top's database and measures the
channel between neighbouring partitions and between each partition and the
die edge. The five partitions must stand west to east as ``u_queue0``,
``u_queue1``, ``u_flow``, ``u_queue2``, ``u_queue3``, and every channel must
be at most the specification's 10 um. There is no tolerance, because the top
floorplan rounds every channel down to its grid. An overlap fails.

SLVT share and SRAM slack
-------------------------

``scripts/check_slvt.tcl`` counts the logic cells of one level by threshold
flavour, taps, fill and decap aside, and fails above the specification's 32%
SLVT. ``scripts/check_sram_slack.tcl`` times one level in ``func`` at SS and
fails when the worst setup slack into or out of any SRAM is under the
specification's 60 ps. Given ``SPEF``, it reads the level's extracted
parasitics and fails unless every clock is propagated. Without it, it
estimates the wires from placement with ideal clocks, and it fails on a
database that has routed wires, so a routed level cannot be judged on
estimates. Both run on one level's database, through ``make check-slvt``
and ``make check-sram-slack`` with ``CHECK_LEVEL`` and ``CHECK_STAGE``, or
straight from ``openroad`` as shown under `Results`_. With
``CHECK_STAGE=final`` the target passes the level's SS parasitics from its
final stage, and ``make signoff`` runs it so on both partitions, the only
levels with SRAMs.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make -k checks``
     - all four checks below, each to its verdict
   * - ``make check-flat``
     - the flat sessions, with the budgets and the skew
   * - ``make check-utilization``
     - both partitions
   * - ``make check-layers``
     - the three levels together
   * - ``make check-channels``
     - the top
   * - ``make checks-estimate``
     - netlists and parasitics estimated from each level's placed database,
       or from the stage that ``ESTIMATE_STAGE_<level>`` names (``final``
       takes the level's extracted files as they are), in
       ``build/checks/estimate``, with the clock wires on the layer of each
       level's own tree stage (M5 in the partitions, M6 at the top)
   * - ``make checks-cases``
     - every failing case below

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``CHECKS_FROM``
     - ``build``
     - where ``LEVEL/final.v`` and ``LEVEL/final_CORNER.spef`` are read
   * - ``CHECKS_LAYOUT_FROM``
     - ``build``
     - where ``LEVEL/STAGE.odb`` is read
   * - ``CHECKS_STAGE``
     - ``final``
     - the database stage, ``placed`` before routing
   * - ``CHECKS_IDEAL_CLOCKS``
     - 0
     - 1 to time a level set that has no tree yet; the skew check then fails
   * - ``CHECKS_TIMEOUT``
     - 3600
     - seconds for one flat session

The checks build no level. Their inputs are not make prerequisites, so a
missing one fails its check with a message of its own, and the boundary nets
and the queue budgets are derived afresh on every run. The joined boundary
nets and every session's log, summary and worst paths are written to
``build/checks/flat``. Each flat session runs on one thread
and takes about three minutes on the placed block with ideal clocks and six
with propagated ones.

Failing cases
-------------

Every check is seen to fail on a bad input. A case target passes when the
check fails with the expected message.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - bad input
     - expected message
   * - ``case-flat-setup``
     - flat slack
     - ``tests/cases/flat_detour.tcl`` delays the net into ``u_flow/arr_valid``
       by 1.5 ns
     - ``setup slack``
   * - ``case-flat-budget``
     - queue budgets
     - ``tests/cases/queue_pin_late.tcl`` delays the net into
       ``u_queue2/enq_valid`` by 300 ps
     - ``u_queue2/enq_valid takes``
   * - ``case-flat-skew``
     - clock skew
     - ``tests/cases/clock_branch_late.tcl`` delays the clock net into
       ``u_queue3`` by 100 ps
     - ``clock skew``
   * - ``case-flat-missing``
     - flat slack
     - the queue partition's parasitics missing
     - ``no QUEUE_SPEF``
   * - ``case-utilization``
     - utilization
     - ``tests/cases/macros_removed.tcl`` deletes the queue partition's SRAMs
     - ``utilization``
   * - ``case-layers``
     - routing layers
     - ``tests/cases/stray_wire.tcl`` adds a top wire on M4 across
       ``u_queue1``
     - ``M4 of case_stray``
   * - ``case-channels``
     - channels
     - ``tests/cases/partition_shifted.tcl`` moves ``u_queue0`` 5 um west
     - ``u_queue0 to u_queue1``
   * - ``case-slvt``
     - SLVT share
     - ``tests/cases/slvt_swap.tcl`` swaps every cell to SLVT
     - ``SLVT share``
   * - ``case-sram-slack``
     - SRAM slack
     - ``tests/cases/sram_moved.tcl`` moves an SRAM 400 um away on the
       placed queue partition, and the routed queue partition is then
       timed without its parasitics
     - ``ps into``, ``no parasitics given``

The three flat cases edit the design in the session, after the constraints
are read (``CASE``), by lengthening one net with ``set_assigned_delay``. The
others edit a copy of the database in ``build/checks/cases``. The skew case
can show its effect only on levels that have trees. On the trial above,
with ``SKEW_BOUND=400``, the spread rose from 388.6 ps (passes) to 495.0 ps
(fails) when the clock net into ``u_queue3`` grew from 138.8 ps to 238.8 ps.

Scan shift simulation
---------------------

The scan shift simulation shifts patterns through all 16 chains of the block's
gate-level netlist. The top's netlist holds the four ``tm_queue`` instances and
``tm_flow`` as modules of their own netlists. Standard cells use the platform's
Verilog models, and the SRAMs use the models in ``sim/models``. It runs in
Verilator.

.. list-table::
   :header-rows: 1

   * - command
     - netlists
   * - ``make scan-shift``
     - ``build/<level>/final.v`` of ``huila_tm``, ``tm_queue`` and ``tm_flow``
   * - ``make scan-shift SCAN_STAGE=placed``
     - written from ``build/<level>/placed.odb`` into ``build/scan/placed``
   * - ``make scan-shift-bad``
     - the same netlists with the SI pin of one flop of chain 15 tied low

``SCAN_TOP_V``, ``SCAN_QUEUE_V`` and ``SCAN_FLOW_V`` override single
netlists, and ``SCAN_ODB_ROOT`` selects another build tree. Results are in
``build/scan/<stage>/trace.txt`` and ``shift.log``.

Each chain is first traced in the netlist. The trace starts at its
``scan_in`` port, passes through buffers and inverters to an SI pin, continues
from that flop's QN or a lockup latch's Q, and ends at ``scan_out``. A chain's
length is its number of flops. Its parity counts the inversions, one for each
SDFH flop (the library's SDFHx1 has only QN) and one for each inverter on the
path. The trace fails a chain that breaks, forks, loops or ends at another
``scan_out``. It also fails a flop whose SE is not ``scan_en`` or that no clock
port clocks, a change of clock without a lockup latch that is open while its
clock is low, and a scan flop that lies on no chain or on two.

The simulation holds ``test_mode`` and ``scan_en`` high and both resets
asserted. ``clk`` and ``apb_clk`` run at 100 MHz, with ``apb_clk`` 2 ns behind
``clk``, so chain 15 shifts correctly only through its lockup latch. Flops
start random. Every chain receives zeros for the longest chain plus 64 cycles,
then a single one, then PRBS-31 until the whole pattern has left the longest
chain. From cycle L - 1 on, each ``scan_out`` bit must equal the bit shifted in
L - 1 cycles earlier, inverted when the parity is odd. The cycle at which the
walking one appears gives a second measure of the length, and a chain passes
when no bit differs and the two lengths agree.

The simulation has no delays. A flop clocked through more buffers than the
flop before it in its chain would capture the new bit, so the trace names such
flops in a note. Shift timing is left to static timing analysis. The SRAM
models' collision assertion is switched off (``+verilator+noassert``), because
the macro inputs carry scan data in shift.

On the placed netlists of runs 8, 9 and 10 (``make scan-shift
SCAN_STAGE=placed``) all 16 chains pass: 1,471 flops of odd parity in each of
chains 0 to 11, 1,488 in chains 12 to 14 and 1,120 in chain 15, with all
23,236 scan flops on a chain, after a build of 1,053 s. On the placed
netlists of run 3 all 16 chains passed as well: 1,468 flops in each of chains 0 to 11, 1,488 in chains 12 to 14,
and 1,120 in chain 15 (1,029 on ``clk``, the latch, 91 on ``apb_clk``), all of
even parity. All 23,200 scan flops lie on a chain, and the four
reset-synchronizer flops have no scan. The 4,593 shift cycles took 63 to 117 s
after a build of 844 to 1,037 s. The same run with the top and queue
databases after clock-tree synthesis passed as well. ``make scan-shift-bad``
reports chain 15 broken after 611 flops in the trace and failing in the
shift, with the other 15 chains passing. The final netlists have not been
simulated yet, since the flow partition and the top are not routed.

Results
-------

Of the levels, only the queue partition is routed so far. The flat checks
have run on the placed databases of run 3 (``make checks-estimate`` with
``CHECKS_LAYOUT_FROM`` at that run's build directory, then ``make check-flat
CHECKS_FROM=build/checks/estimate CHECKS_IDEAL_CLOCKS=1``), and the layout
checks on the same databases with ``CHECKS_STAGE=placed``. The parasitics
are estimated from placement, the clocks are ideal and no hold buffer is
placed, so every flat figure below is an estimate, and it rests on the
register files' typical-only view.

.. list-table:: Flat slack (``build/checks/flat/flat_MODE_CORNER.txt``)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - -88.2 ps, 111 endpoints
     - 11.7 ps
     - 119.7 ps
     - -12.0 ps, 245 endpoints
   * - ``bist``
     - -88.2 ps, 111 endpoints
     - 11.7 ps
     - 119.7 ps
     - -12.0 ps, 245 endpoints
   * - ``shift``
     - 708.1 ps
     - 11.7 ps
     - 946.2 ps
     - -12.0 ps, 244 endpoints

The worst setup path runs from ``u_queue3`` to ``scan_out[11]`` at the west
edge, which takes the north budget outside ``shift``. The next ones run from
``dep2_ready`` into ``u_queue2``, which the top reaches through a port buffer
although the partition takes the whole south budget. The hold failures at FF
are at the SRAM inputs, where no hold buffer stands before the tree is built.

.. list-table:: Worst outside time of each copy, ``func`` at SS (``boundary_func_SS.txt``)
   :header-rows: 1

   * - copy
     - inputs, late
     - outputs, late
     - outputs, early
   * - ``u_queue0``
     - 568.0 ps
     - 709.7 ps
     - 41.0 ps
   * - ``u_queue1``
     - 634.2 ps
     - 742.3 ps
     - -0.2 ps
   * - ``u_queue2``
     - 995.1 ps
     - 956.7 ps
     - 0.2 ps
   * - ``u_queue3``
     - 1,069.8 ps
     - 995.4 ps
     - 41.0 ps

Most pins that the top's steering registers serve keep their budgets. The
exceptions, and the pins that run to the block's own ports, are these:

- ``scan_in`` and ``scan_out`` of every copy take 526 to 1,070 ps against
  470 ps, because they run up to 800 um from the west edge without a
  register, and 4,056 to 4,600 ps against 4,000 ps in ``shift``, where the
  top gives the tester its whole 4 ns.
- ``dep_*`` of every copy take 567 to 710 ps against 530 ps (4,037 to
  4,180 ps in ``shift``). The top adds a port buffer and, on ``dep_valid``,
  the reset gate, but the partition was given the block's whole south budget.
- ``bist_cmd``, ``flush``, ``hold`` and ``rst_n`` of ``u_queue0`` (17 pins)
  and ``u_queue3`` (6 pins) take 473 to 499 ps against 470 ps.
- ``bist_fail[2]`` of ``u_queue1`` reaches a top register with no wire delay
  to spare, so its early outside time of -0.2 ps falls short of the minimum
  of 0 by that register's hold time. At FF the same holds for 37 pins of
  ``u_queue1`` and ``u_queue2`` (``bist_fail``, ``lku_flow``, ``lku_tag``),
  down to -2.2 ps.

Skew and insertion delay were not measured on these levels, since the clocks
are ideal. A trial on placed levels with trees built for the purpose (the
queue partition from its clock-tree stage, the flow partition and the top
from trees built outside the flow, not balanced to each other) ran each
propagated session in about six minutes. It measured a spread of 388.6 ps at
SS in ``func``, from 385.7 ps at the top's own registers to 774.4 ps in
``u_queue3``, while each partition copy spread over about 65 ps of its own.
With the routed queue partition's extracted SPEF in place of its estimate,
the copies spread over 53 ps each and the block over 339.9 ps. These figures
show the check at work and are not figures of the design.

.. list-table:: Layout checks
   :header-rows: 1

   * - check, database
     - figure
     - verdict
   * - utilization, ``tm_queue`` routed (``build/tm_queue/final.odb``)
     - 48.0% (cells 4,625.6 um2, taps 50.2 um2, macros 1,310.8 um2, core
       12,464.2 um2)
     - fails, 4 points under 52%
   * - utilization, ``tm_flow`` placed, run 3
     - 49.3% (cells 5,976.8 um2, taps 106.5 um2, macros 4,494.3 um2, core
       21,443.8 um2)
     - fails, not routed
   * - channels, top placed, run 3
     - west edge 9.936 um, east edge 0.540 um, between partitions 9.720 to
       9.828 um, north 9.990 um, south 8.640 um
     - passes
   * - layers, routed ``tm_queue`` with the placed top and flow partition of
       run 3
     - ``tm_queue`` wires up to M5 and supply pins on M5; the top's M5 VDD
       straps of the south channel run 0.8 um into ``u_flow`` (96 shapes, y
       8.64 to 9.44 um)
     - fails, and the top and flow partition are not routed

On the routed queue partition the SLVT share is 20.1% (6,755 of 33,552
logic cells), and the worst SRAM slack with its extracted parasitics is
482.6 ps into ``g_macro[4]`` and 739.2 ps out of ``g_macro[3]`` (``env
LEVEL=tm_queue ODB=build/tm_queue/final.odb SPEF=build/tm_queue/final_SS.spef
openroad -no_init -exit scripts/check_sram_slack.tcl``), so both pass.

The routed queue partition comes to 48.0%, so its core is about 8% larger
than 52% needs (11,500 um2 against 12,464 um2), and its outline is to be
derived again as :doc:`floorplan` describes.

Not yet run: the flat checks on routed levels and with the final trees, and
the layout checks on a routed top and flow partition.
