Run 11: the flow partition's ECO and the top on routed views
==============================================================

Two runs at ``dfbe75c`` were stopped when the machine was replaced, and the
build folder went with it, so no database, layout picture or report of them
is kept. The figures below are those read from their logs while they ran.

Flow partition ECO
------------------

``make tm_flow-routed THREADS=8`` took run 9's routed flow partition into
the ECO stage. Repair on the extracted wires inserted or resized 716 cells
and changed 1,362 nets, with an estimate of -7.2 ps setup and +5.4 ps hold
afterwards. More than 500 changed nets send the stage straight to a full
reroute along the kept guides. Its violations fell from 20,173 after the first
pass to 3,591, 3,074, 262 and 146, and stood at 93 after pass 11, against 14
at pass 8 of run 9's route. The stage was stopped there, about 100 minutes
into routing. Whether the full reroute ends as cleanly as the detailed route
did, and how long it takes, is not known yet.

Top on routed views
-------------------

``make top-route PARTITION_STAGE=final PARTITION_STAGE_tm_flow=route
THREADS=6`` built the top from its floorplan on the queue partition's view
from run 8's final database and the flow partition's from run 9's
detail-routed one, with its own extraction.

.. list-table:: The top's own reports (SS in ``func``, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - clock tree
     - -51.4 ps
     - +9.6 ps
     - top flops at 397.2 to 428.1 ps
   * - global route, before repair
     - -185.6 ps (694 endpoints)
     - -96.5 ps (234 endpoints)
     -
   * - global route, after repair and second route
     - -37.8 ps (4 endpoints)
     - +10.7 ps
     - no overflow

The tree now balances to the partitions' inside delays from their views
(249.0 ps in ``u_flow``, 190.1 ps in each queue copy), with six delay
buffers at the root. Each partition pin's arrival lands within 9.0 ps of its
target. After the second global route the failing paths were
``u_queue3/scan_out[0]`` to ``scan_out[9]`` (-37.8 ps),
``u_queue2/scan_out[2]`` to ``scan_out[8]`` (-7.7 ps), ``scan_en`` into the
APB synchronizer's scan enable (-4.3 ps) and ``hl1_ready`` (-3.9 ps). At the
tree stage ``scan_in[10]`` to ``u_queue3/scan_in[1]`` took five buffers and
about 330 ps of wire after a port budget of 470 ps, with 91.8 ps of setup in
the view. Detailed routing had started when the machine was replaced.

Diagnosis and fix
-----------------

The far queue copies' scan pins are the one class of path that the top
cannot close by placement or buffering. The west edge budget of 470 ps and
the partition's own 470 ps leave nothing for 500 um of wire. Outside
``shift`` the scan ports are held still, so run 12 gives the block's scan
pins 20% of the period (235 ps) in ``func`` and ``bist`` and the queue
partition's scan pins 700 ps outside, and rebuilds both from their
floorplans.
