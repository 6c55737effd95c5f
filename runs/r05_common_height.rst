Run 5: both partitions at one height of 108 um
==============================================

Both partitions were given one height, 108.0 um (384 rows of core), at which
the row of five partitions with the top's channels comes to 760.8 um by
126.6 um, 6.01:1 (computed from the outlines; the top has not been placed with
them). The flow partition's facing pairs moved from four columns at its west
and east sides into a north row and a south row whose channels open onto a
central band, so that no bus has to cross a column of macros. Each trial ran
synthesis to global routing without a clock tree, with four threads, in a
separate checkout of ``f018a4f`` with the floorplan settings that landed in
``d4d9ecd``. The derivation and the track counts are in ``doc/floorplan.rst``.

.. list-table:: Trials on ``tm_flow`` (global route after placement)
   :header-rows: 1

   * - trial
     - change
     - overflow
     - placed WNS
   * - A (and H, the same again)
     - north and south rows, channels onto the band
     - 12,717 (M2 5,789, M3 943, M4 5,654, M5 331)
     - +16.4 ps
   * - B
     - placement regions over the channels
     - 19,222
     - +16.1 ps
   * - C
     - soft blockages, wrappers moved to the channel mouths
     - stopped, GRT-0229, after repair put repeaters in two channels
     - +17.1 ps
   * - D
     - hard blockages
     - stopped, DPL-0036 (four cells with no legal site)
     -
   * - E
     - hard blockages and a soft strip at the closed ends
     - stopped, DPL-0033 (1,536 end caps)
     -
   * - F
     - E with the end caps kept clear
     - 49,985 (wire demand up a third)
     - +21.3 ps
   * - G
     - stray wrapper cells moved into their channels
     - 34,384
     - +16.4 ps

Trial A is the floorplan that landed. It cut the overflow of run 2 (40,941)
by two thirds, but not to zero. Of the 12,717, 10,317 are horizontal wires
over macros, where M2 and M4 have no track. In every pair one macro's pins
face away from the middle of the partition, and the placer puts the drivers
of that macro's inputs behind it: 67 of the 80 inputs of bank 3's metering
macro, 70 of bank 7's, and 38 and 27 of the 144 of banks 4 and 5's schedule
macros. The read multiplexers of banks 5 and 6 are also split across their
two channels, and other logic fills the channels, so 400 to 970 nets leave
each channel against 494 usable tracks.

.. image:: images/r05_tm_flow_congestion.png

The queue partition at 124.36 um by 108.0 um routed globally without overflow
(M2 45.5%, M3 41.9%, M4 11.3%, M5 3.6%), with placed WNS +66.2 ps in ``func``
and ``bist`` (run 3: +42.1 ps), SRAM paths of 618.8 ps in and 822.3 ps out,
33,911 standard cells and 46.6% utilization when placed.

The next step for the flow partition is one macro to a channel, each with its
pins facing the middle, which gives up the facing pairs of the plan's fix for
finding R8 and so needs the plan reviewed again. Placement regions and
blockages together made the placer diverge (GPL-0305), so fencing the
wrappers while keeping other logic out of the channels could not be tried in
one placement. The flow partition's cell count (45,635 after synthesis,
2.3 times the plan's) is the larger cause, and no floorplan of this area
removes it.

Not run: clock trees, routing and IR on these floorplans, and the top with
the new partitions.
