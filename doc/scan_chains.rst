.. Written by scripts/scan_chains.tcl (make scan-chains) from each level's stitch database. Do not edit.

Scan chains
===========

The block has 16 chains, one scan-in and one scan-out port each, and 23,092 scan flops on them in all, so a pattern takes 1,488 shifts. Each partition's three chains are stitched in the partition, and the four queue copies share one layout. A bit leaves a chain inverted when the chain has an odd number of flops, since every scan flop passes its inverted output on. The lengths count the flops of each chain as the stitch stage joined them, and every chain was walked from its scan-in to its scan-out port.

.. list-table::
   :header-rows: 1

   * - chain
     - level
     - scan-in
     - scan-out
     - flops
     - shift clock (flops)
     - lockup latches
     - bit at scan-out
   * - 0
     - ``u_queue0``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 1
     - ``u_queue0``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 2
     - ``u_queue0``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 3
     - ``u_queue1``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 4
     - ``u_queue1``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 5
     - ``u_queue1``
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 6
     - ``u_queue2``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 7
     - ``u_queue2``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 8
     - ``u_queue2``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 9
     - ``u_queue3``
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 10
     - ``u_queue3``
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 11
     - ``u_queue3``
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1,465
     - ``clk`` (1,465)
     - none
     - inverted
   * - 12
     - ``u_flow``
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1,488
     - ``clk`` (1,488)
     - none
     - as shifted in
   * - 13
     - ``u_flow``
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1,488
     - ``clk`` (1,488)
     - none
     - as shifted in
   * - 14
     - ``u_flow``
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1,488
     - ``clk`` (1,488)
     - none
     - as shifted in
   * - 15
     - top
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1,048
     - ``clk`` (957), ``apb_clk`` (91)
     - ``scan_lockup`` (``DLLx1_ASAP7_75t_L`` on ``clk``)
     - as shifted in
