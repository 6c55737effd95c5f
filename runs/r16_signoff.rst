Run 16: run 15's partitions to sign-off, and the top on them
=============================================================

Run 15's databases were lost with its machine before either partition's ECO
stage had ended. Run 16 builds both partitions again from synthesis at
``3854242``, with run 15's floor plans and grids (0.312 um M5 supply straps)
and one change to the ECO stage: when the router stops on a pin without
access point (``DRT-1231``) while it reroutes the changed nets, the net on
that pin loses its wires too and the changed nets are routed again, up to
three times, before the stage destroys every wire. The top is then built on
the new partitions.

How it was run
--------------

- On an empty build folder: ``make tm_queue-routed THREADS=7`` and
  ``make tm_flow-routed THREADS=8`` side by side.
- ``signoff run signoff/tm_queue.toml -j 4 --record`` once the queue
  partition's GDS was written.
- The top from the queue partition's final views and the flow partition's
  detail-routed views before its ECO stage: ``make top-eco
  PARTITION_STAGE_tm_queue=final PARTITION_STAGE_tm_flow=route THREADS=4``.

Both partitions repeated run 15's figures where run 15 had read them: the
flow partition's global route left 84 overflows at -20.0 ps, and its
detailed route one marker, an M4 short at bank 3's schedule macro.

Queue partition
---------------

Global route left no overflow (-6.8 ps, hold +9.3 ps, as in run 15).
Detailed route took 8 passes (14,642, 2,979, 2,455, 94, 4, 3, 3, 0) and
21 min 34 s on 7 threads, to no marker. The ECO stage changed 84 nets in
its first pass and routed them among the kept wires; its second pass found
nothing to change. On the flow's own extraction of the final database
(``reports/final_MODE_timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - hold at FF (ps)
     - into macros (ps)
     - out of macros (ps)
   * - ``func``
     - +11.1
     - +6.4
     - 483.9
     - 791.6
   * - ``bist``
     - +11.1
     - +6.4
     - 483.9
     - 791.6
   * - ``shift``
     - +5,369.8
     - +6.4
     - 9,307.9
     - none

Sign-off (``signoff run signoff/tm_queue.toml -j 4``, 862 s):

::

    SIGNOFF PASS tm_queue: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.011124 hold_slack_ns=0.006429 timed_endpoints=28665 ...
             wire_length_um=2.3404e+05 power_mw=41.244 cell_area_um2=4855

Its IR analysis read 0.39% (2.48 mV) against the partition's 1%, on the
0.312 um straps with the rail stacks that ``PDN-0195`` removed next to a
macro halo (run 13, with 0.12 um straps: 0.48%). The project's own checks on
the final database: SLVT 27.6% of cells (``check-slvt``), and at least
486.4 ps of setup slack into an SRAM and 791.6 ps out of one in ``func``
(``check-sram-slack``, 10 of 10).
