Run 28: the top rebuilt on the repaired partitions, to global route
===================================================================

Run 28 built the top from the queue partition of run 25 and the flow
partition of run 26, whose views it took from the placed and tree stages,
since the flow partition was not routed. It was the first top build since
run 21, and it decided four changes of the top's flow, which landed in
``a5ce114``, ``d73334c``, ``5c79ac2`` and ``dac8572``. Its build folder was
lost with its machine before this record was written, so the record gives
the figures that the changes' commit messages and the floorplan document
took from it, and no report lines or layout picture.

Findings and changes
--------------------

.. list-table::
   :header-rows: 1

   * - finding in run 28
     - change
     - figure after the change
   * - The step that moves far clock pins to a nearer buffer gave a
       long-wire repeater of the register tree a ``BUFx4`` of its own, and
       the 53 flops of port 0's head-length buffer behind it were clocked
       100 ps after the others. The top's flops spanned 358.3 to 485.6 ps
       at SS, and the partitions lay within -15.3 and +7.6 ps of their mean.
     - Repeaters renamed as tree buffers before that step, late branches
       moved up their tree, early leaves delayed, partitions balanced within
       4 ps (``a5ce114``).
     - Flops at 366.4 to 395.7 ps, partitions within -3.9 and +5.7 ps; flat
       timing on the estimated levels at the tree: skew 48.6 ps at SS and
       45.3 ps at FF against 50.
   * - Flat timing found ``u_queue0/flush`` 97 ps and ``dep0_valid`` 46 ps
       over their budgets, because the top spent the slack that the queue
       partition kept inside its pins.
     - Every flow session of the top holds its side of each queue pin to the
       partition's budget at SS (``d73334c``).
     - Every queue pin within its budget in flat timing after the tree.
   * - The estimate of flat timing took each level's placed database and the
       platform's average clock wire, which put the top's flops about 100
       ps later than the tree had built them (mean 485.7 ps against 379.8
       ps at SS).
     - ``checks-estimate`` takes any stage of each level and the clock wires
       on each level's tree layer (``5c79ac2``).
     - Skew 48.6 ps at SS on the tree stage's estimates.
   * - At global route, the path from port 1's head-length buffer entries
       through its read multiplexer to the flow partition's ``ret_*`` pins
       missed by 212.5 ps. The entries stood in the channel west of
       ``u_flow`` and the read pointer in the north channel.
     - The registers that feed ``ret_*`` stand in a region in the upper rows
       of the north channel over the return pins (``dac8572``).
     - Not built before the machine was lost.

Not run
-------

Detailed routing of the top, its sign-off and the project's own checks on
it. The flow partition's pins over its schedule channel moved with the
floorplan of run 27, so run 28's floorplan of the top does not match the
flow partition that is routed now.
