Run 8: the queue partition with its own SRAM clock buffers
==========================================================

``make tm_queue-routed THREADS=6`` rebuilt the queue partition from synthesis
to GDS with four changes against run 7, each aimed at one of its sign-off
misses or at the top's failing path:

- the departure FIFO is a ring with read and write pointers, so that
  ``dep_ready`` no longer enables the 208 slot flops, and the partition leaves
  720 ps outside on ``dep_*`` (``5825c40``);
- each SRAM clock pin has a leaf buffer of its own (``BUFx12f``) beside the
  macro, fed from the net that feeds the nearest leaf buffer, where run 7 hung
  both pins of a macro on that leaf's net;
- M5 straps every 2.7 um instead of 5.4 um;
- an ECO round that blocks a marker's box at a macro and reroutes the nets
  that it names.

The flow scripts were those of ``c719fcb``, except global routing, which
ran the script of ``5825c40`` (repair with incremental routing). Run 9
changed that script to route the whole partition again after repair, so a
later ``make`` reruns the queue partition from global routing.

.. list-table:: Stage by stage (SS in ``func`` with the test controls free, the flow's own reports)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - utilization
     - other
   * - synthesis
     -
     -
     -
     - 34,799 cells, 4,413 flops
   * - placed
     - +28.7 ps
     - ideal clocks
     - 48%
     -
   * - clock tree
     - +25.0 ps
     - +7.3 ps
     - 49%
     - SRAM clock pins 26 ps of slew at SS
   * - global route
     - +16.3 ps
     - +7.7 ps
     - 49%
     - no overflow
   * - detailed route
     -
     -
     -
     - 13,073 markers after the first pass, 0 at the end
   * - ECO
     -
     -
     -
     - 45 cells added, resized or moved, 102 nets rerouted, no marker
   * - final (own extraction)
     - +23.9 ps
     - +5.7 ps
     - 49%
     - SLVT 22.8%; SRAM paths 479.1 ps in, 795.8 ps out

.. image:: images/r08_tm_queue_routed.png

Sign-off on the final database (``signoff run signoff/tm_queue.toml
--only`` with every layout check, at ``c719fcb``) passed every check that
run 7 failed::

    PASS  routing      rules pass 0 violations
    PASS  ir           drop/VDD 0.49286 % (at most 1), 3.11 mV at u_heap.u_sram.g_macro[1].u_sram.g_words64.u_macro
                       drop/VSS 0.51524 % (at most 1), 3.25 mV at clkbuf_sram_7
    PASS  clocks       slew/func/TT 36.565 ps (at most 60), 0 of 4413 pins over
                       port_skew/func/SS/clk 0.011044 ns (at most 0.0588)
    PASS  slack        setup/func/SS 0.023882 ns, hold/func/FF 0.006825 ns

Only the pending rows of run 7 failed, since nothing fails under them any
more, and they were removed. On the final parasitics at SS the SRAM clock
pins are reached at 196.0 to 210.4 ps with 26 ps of slew, inside the
registers' spread of 178.0 to 223.3 ps (median 188.6 ps), where run 7 clocked
them 83 ps after their read registers.

The whole run that followed (``signoff run signoff/tm_queue.toml -j 6
--record``) wrote ``runs/signoff.csv`` and failed only on the pending row of
its own record. With that row removed, a second whole run at the same
database and configuration ended::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       1 of 1 items passed
    SIGNOFF PASS tm_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Power came to 41.1 mW and the extracted wire to 228,296 um.

The project's own checks, run by hand on ``final.odb`` with the commands
that ``make signoff`` uses (``scripts/check_slvt.tcl``,
``scripts/check_sram_slack.tcl``, ``scripts/check_utilization.tcl``), give an
SLVT share of 24.0% (within 32%), all ten SRAM paths in ``func`` at 478.5 ps or more against 60 ps,
and utilization 49.5%, which fails its bar of 52% +/- 1. The outline could
still shrink by about 5%. Not run in this record: flat timing with the top, which waits for the
top's routed database.
