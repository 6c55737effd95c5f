Run 30: the queue partition rebuilt and the top laid out on the repaired partitions
=================================================================================

Run 30 rebuilds the queue partition from an empty build folder and lays out
the top on it and on the flow partition of run 29. It is the first top with
every repair of the schedule side and with run 27's floorplan of the flow
partition, whose pins over the schedule channel moved.

Queue partition
---------------

``make tm_queue-routed THREADS=4`` in the main checkout at ``9ff264a`` from
07:25, then ``make signoff-tm_queue SIGNOFF_CORES=4`` at ``374d905``. The
queue partition's RTL, scripts and settings are those of run 25, and every
figure came out as in run 25::

    SIGNOFF PASS tm_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - run 30
   * - sign-off setup (SS), hold (FF)
     - +11.6 ps, +6.7 ps
     - +11.6 ps, +6.7 ps
   * - into and out of the macros, the flow's routed report
     - 474.1 ps, 714.9 ps
     - 474.1 ps, 714.9 ps
   * - IR drop (VDD, VSS), utilization, placed cells
     - 0.40%, 0.31%, 52.5%, 35,855
     - 0.40%, 0.31%, 52.5%, 35,855
   * - coverage (lines, branches), mutants (all, control)
     - not run in run 25
     - 99.1%, 99.1%, 28 of 30, 20 of 20

The ECO stage's rules of ``972c019`` and ``07659a1`` reran that stage twice.
Its passes changed 145 nets, then 4, then none, as before, and the database
it wrote was the same byte for byte each time, so make stopped there and the
sign-off above stands for the scripts of ``07659a1``. The change after it
sets only the date of a database that the stage keeps as routed.

Top
---

A first top was built with ``make top-grt PARTITION_STAGE=placed
THREADS=3`` from 08:25, on the placed views of both partitions, to try the
top flow's changes of run 28 on the moved pins. It reached global route at
08:42 with the following figures, and was then replaced.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold
     - overflow
   * - placed (timing-driven global placement)
     - +23.8 ps
     - +13.8 ps
     - not run
   * - tree
     - +21.9 ps
     - +9.9 ps
     - not run
   * - global route after repair
     - +6.6 ps
     - +7.8 ps
     - 0

The top itself was then built with ``make -o build/tm_queue/final.odb -o
build/tm_flow/route.odb top-eco PARTITION_STAGE_tm_queue=final
PARTITION_STAGE_tm_flow=route THREADS=3``: the queue partition's final
views and the flow partition's views from its detail-routed database before
its ECO stage, whose parasitics ``flow/extract.tcl`` extracted. The ``-o``
options kept make from starting the partitions' own stages, which another
make was running at the time. Timing-driven global placement stopped with::

    [CRITICAL RSZ-2008] buffering pin wire957/Y: wire step options empty

on a long-wire repeater that the placer's own repair had inserted. The same
stop came with ``-keep_resize_below_overflow 0``, whose timing-driven
iterations are virtual (``wire957``), and with ``set_opt_config
-disable_buffer_pruning true`` (``wire990``). Each was tried in a session of
its own on a copy of the power-grid database. Global placement by wire
length and routability ran, and ``873de5f`` made it the top's placement.
The repair stage then buffers ``scan_en`` and the long channel nets, which
placement alone leaves at -20.4 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS), the flow's report
     - hold
     - overflow or markers
   * - placed
     - -0.3 ps, 7 endpoints (``scan_en`` into port 3's head-length buffer)
     - +14.0 ps
     - not run
   * - tree
     - +21.3 ps
     - +9.3 ps
     - not run
   * - global route after repair
     - -18.1 ps, 3 endpoints (port 0's enqueue pins)
     - +9.0 ps
     - 0
   * - detailed route (71 minutes)
     - -29.9 ps, 5 endpoints, -79.8 ps in all
     - +7.3 ps
     - 0 markers

The tree balances the partitions within -5.0 and +3.9 ps of the top's
flops, which span 368.4 to 414.7 ps at SS (``cts_partition_clocks.txt``).
The paths that miss leave the register of port 0's tag steering for
``u_queue0``'s ``enq_tag`` and ``enq_flow`` pins, which every session of
the top's flow holds to the queue partition's input budget. Sign-off times
the views as they are.

.. image:: images/r30_huila_tm_route.png
   :alt: top after detailed routing, run 30

Scan shift
----------

``make scan-shift SCAN_STAGE=placed`` wrote each level's netlist from its
placed database (the top's of this run, the partitions' of runs 29 and 30),
traced the chains and shifted a walking one through each::

    trace: 16 of 16 chains traced, 23339 scan flops on chains
    PASS chain 12: 1570 flops, parity 0, walking one after 1570, 3273 bits compared
    PASS chain 13: 1570 flops, parity 0, walking one after 1570, 3273 bits compared
    PASS chain 14: 1571 flops, parity 1, walking one after 1571, 3272 bits compared
    PASS chain 15: 1048 flops, parity 0, walking one after 1048, 3795 bits compared
    scan shift: 16 passed, 0 failed

The queue partitions' twelve chains hold 1,465 flops each. The build of the
simulation took 549 s and the shift 30 s. The chains are stitched before
the tree, and no later stage restitches them, but the final netlists were
not written at this record, so the shift has not run on them.

ECO stage
---------

The top's ECO stage made four passes, with the script of ``873de5f``. The
first changed 749 nets and routed them to no marker, the second 143 and the
third 32, and the fourth found nothing to change. The flow's report before
the fourth pass, on the third pass's routing with extracted parasitics::

    worst setup slack  11.8 ps
    total negative     0.0 ps
    failing endpoints  0
    worst hold slack   15.1 ps

The stage then stopped before it wrote ``eco.odb``::

    eco: pass 4 changed 0 nets
    [ERROR STA-0341] incomplete command at end of file.

``flow/eco.tcl`` had been changed twice in the same checkout while the
stage ran (``07659a1`` and ``1caf142``), and the session, which reads its
script as it goes, met the changed file at its end. The routed database of
the third pass (``eco_changed3.odb``) is in the build folder, but the stage
must run again, with the script as committed, before the relink, the final
stage and sign-off.

Not run
-------

The top's relink to the flow partition's final views, its final stage, its
sign-off, flat timing, the scan shift on the final netlists and the
hand-off.
