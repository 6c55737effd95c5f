Run 1: first synthesis and placement of both partitions
=======================================================

The first complete RTL of both partitions was synthesized and placed with
``make place`` at four threads. Both partitions placed with timing nearly met,
but the flow partition held 7,778 flops against the 4,800 that its three scan
chains of 1,600 can hold, and its scan stitching could not meet the chain
limit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tm_queue``
     - ``tm_flow``
   * - standard cells placed, taps included
     - 34,186
     - 65,971
   * - flops
     - 4,403
     - 7,778
   * - worst setup slack, ``func`` at SS
     - +53.9 ps
     - -22.9 ps
   * - total negative slack
     - 0
     - -2,195.7 ps
   * - utilization (cells, taps and macros over the core)
     - 46.8%
     - 50.4%

From ``build/tm_flow/reports/placed_cells.txt``::

    flop             7778
    standard cells          65971
    slvt share                8.7 %

The flops came from the SRAM wrappers: sixteen ``tm_sram`` instances each held
their own input, write-data and read-data registers and the BIST pipeline,
about 160 flops each, or 2,576 in all. The metering side can make only one
pipeline access per cycle and the schedule side a fixed set of lane accesses,
so the same registers were held eight times over. The next round shared them:
``tm_sram_group`` holds the metering macros' registers once per channel, and
``tm_sram_lane`` leaves the schedule side's write and read-data registers in
its lanes. The flow partition's worst path was ``arr_valid`` into the metering
wrappers' read enables without a register, which the arrival path then
registered.

The queue partition was synthesized with 16 sorter entries, the smallest
that the specification accepts, because 24 entries would pass its flop
budget. Its cell count (34,186 placed) is already above the plan's 24,000 at
that size.

Not checked in this run: clock tree, hold, routing and every sign-off check
beyond the placed timing. The flow partition's figures rest on RTL that was
changed before it was committed.
