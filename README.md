# Huila-TM

Huila-TM is the egress traffic manager of one four-port 100GbE group of a
12.8 Tb/s switch, in ASAP7 at 850 MHz. It meters every arrival with a per-flow
single-rate three-color policer and per-class WRED, returns a verdict, and
schedules the flows of each port by self-clocked fair queueing in a register
sorter over a 1,023-node heap, four fifths of which lie in SRAM. Packets stay
in the packet buffer; the block handles flow tags only. It is built as a top
level, `huila_tm`, with four copies of the queue partition `tm_queue` and one
flow partition `tm_flow`, 36 SRAMs, memory BIST and scan.

![routed top level](runs/images/r30_huila_tm_route.png)

The design is not signed off. At this commit the RTL has every repair of
the schedule side, the admit valve's mends (a count that follows one port
and one of its banks, and a return that goes ahead of its flow's dropped
arrivals), the close that hands its word to an admit of its flow, so that
a return meeting only its own flow's arrivals closes at its first attempt,
and three timing changes of the schedule side. Every bench run passes at
`5c51d97`, among them loop_rate's cases of arrivals spread over the banks
and of a backlogged flow whose arrivals are dropped, and return_race's
sweep of a dropped and a passed arrival around a close. The top's coverage
and mutants pass at `fba5229`, before return_race's last case.

The queue partition is rebuilt from an empty build folder and signed off:
SIGNOFF PASS at `374d905` (run 30, the same figures as run 25). The flow
partition with every repair is routed to 6 markers and through its final
stage (run 29). It misses setup by 128.1 ps in `func` at SS, so its ECO
stage leaves it as routed, on one-cycle paths that the RTL's cycle
boundaries set: the schedule macros' read word into each port's
virtual time, and the close's port into the port rings and the admit lane.
The top is laid out on the queue partition's final views and the flow
partition's routed views, and routes without a marker (run 30). The flow
partition's sign-off fails on setup, hold by 1.0 ps, slew, and its
routing's 6 markers and 2 shorts (run 29). The top's ECO stage reached
+11.8 ps of setup and +15.1 ps of hold in the flow's report, but stopped
before writing its database, because its script was changed while it ran,
so the top's final stage and sign-off are still to run. Each row names its run; the
runs are in [runs/](runs/index.rst). The text and the table describe runs
29 and 30 with the RTL of `37c2f6f` and the scripts of `07659a1` (the
top's ECO stage runs those of `873de5f`), and the bench at `fba5229`.

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +11.6 ps (sign-off); `tm_flow` -128.1 ps (sign-off); top -29.9 ps routed before its ECO stage, at port 0's enqueue pins held to the queue partition's budget, and +11.8 ps after its third ECO pass (flow's report) | 29, 30 | open |
| hold at FF | `tm_queue` +6.7 ps, `tm_flow` -1.0 ps on 2 endpoints (sign-off); top +15.1 ps after its third ECO pass (flow's report) | 29, 30 | open |
| 60 ps setup slack into and out of every SRAM in `func` | `tm_queue` 474.1 ps into and 714.9 ps out of its macros, routed; `tm_flow` +174.8 ps into and -128.1 ps out of its macros, routed | 29, 30 | open (estimate: typical-only macro views) |
| arrivals, 1,000 per 1,000 cycles | 1,000 in the workload, with arrivals spread over the banks (six seeds, flows 0 to 511) and while a backlogged flow's arrivals are dropped; 992 with 23 settings reads over APB | bench `workload`, `loop_rate` at `fba5229` | met |
| departures, 500 per 1,000 cycles on the lowest port | 398 with every port draining a backlog | bench `workload` | open (review findings F1, V4) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| SRAM inputs observed and outputs bypassed in scan | 41 of 41 target faults and 2,656 of 2,656 pin-net faults around the flow partition's macros detected in one capture cycle | `make scan-faults` on the RTL of `37c2f6f` | met |
| no control output unknown after reset (four-state) | passes, and fails on its case | `make xcheck case-xcheck` on the RTL of `37c2f6f` | met |
| coverage 90% of lines and branches | 99.3% and 98.4% (top, `fba5229`), 99.1% and 99.1% (`tm_queue`, `374d905`), 99.3% and 98.1% (`tm_flow`, `07659a1`) | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | 29 and 17 (top, `fba5229`), 28 and 20 (`tm_queue`, `374d905`), 26 and 17 (`tm_flow`, `07659a1`) | sign-off `mutants` | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue partition, 1,570, 1,570 and 1,571 in the flow partition, 1,048 in the top; all 16 traced and shifted on the placed netlists of runs 29 and 30 (final netlists not yet written) | `make scan-shift SCAN_STAGE=placed`, runs 29 and 30 | met on the placed netlists |
| SLVT at most 32% of cells | 27.5% queue (final, `check-slvt`, run 25), none in the flow partition at global route, 3.4% top after placement (flow's reports) | 25, 29, 30 | met where measured |
| clock pin slew 60 ps at TT | 20.0 ps (`tm_queue`), 21.3 ps (`tm_flow`) (sign-off `clocks`) | 29, 30 | open for the top |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.40% (VDD) and 0.31% (VSS), `tm_flow` 0.52% and 0.86%; the top not yet measured on this layout | sign-off `ir`, 29, 30 | open for the top |
| about 126,000 placed cells, 36 SRAMs | 225,907 cells (taps included: 35,855 per queue partition, 70,602 flow, 11,885 top after placement), 36 SRAMs | 29, 30 | open |
| outline 6:1 | 799.524 by 126.63 um (6.3:1) | 30 | open |
| utilization 52% per routed partition | 52.5% (`tm_queue`), 50.0% (`tm_flow`, in its outline of 275.886 by 108.0 um) (sign-off) | 29, 30 | open |
| top channels at most 10 um | 16 channels, none over 10 um (routed top of run 20); not checked on run 30 | `check-channels`, run 20 | open |
| flat timing across the levels, every mode at SS and FF | not run on runs 29 and 30; run 20: setup -46.5 ps, skew 81.3 ps at SS against 50 | `check-flat`, run 20 | open |
| `tm_flow` global route without overflow | 453 before repair and 141 after it, at the south pair of schedule banks 3 and 4; 6 markers after detailed routing | 29 | open |
| `signoff run` of every level | `tm_queue` SIGNOFF PASS at `374d905`; `tm_flow` SIGNOFF FAIL at `07659a1` (routing, LVS, slack, electrical); the top not reached at this commit | 29, 30 | open |

ECO scripts. The layouts use no ECO beyond the flow's own ECO stage
(`flow/eco.tcl`), which every build runs after detailed routing, and the
tree holds no other metal-change script and no RTL patch of an ECO. The
patches in `tests/equiv` are mutations for the equivalence proofs of the
verification document.

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs `signoff run --only
lock,design,bench,coverage,mutants` on the top, the queue partition through
placement and scan stitching with its own placement and floorplan checks (and
a rotated-macro case that must fail), and `signoff run --early` on every
level.

## Building

| command | what it builds |
|---|---|
| `make place` | both partitions from synthesis to detailed placement, with timing in every mode |
| `make LEVEL-routed` | a partition through the clock tree, routing, ECO, fill, extraction and GDS (`build/LEVEL/final.*`) |
| `make top` | the top's own placement from the partitions' views (`PARTITION_STAGE=placed` before they are routed) |
| `make top-routed` | the top through its clock tree, routing and GDS |
| `make scan-shift` | the scan shift simulation through all 16 chains of the final netlists |
| `make checks` | flat timing, utilization, layers and channels (`doc/checks.rst`); `make checks-cases` shows each failing on its case |
| `make signoff` | every level to GDS, `signoff run` of each and the project's own checks, with the figures in `runs/signoff.csv` |
| `make handoff` | the hand-off to chip integration in `build/handoff/` from a finished build's final databases, with its check (`doc/integration.rst`); `make handoff-case` shows the check failing on its cases |
| `make pin-order`, `make scan-chains` | `doc/pin_order.rst` from the top's final database and `doc/scan_chains.rst` from each level's stitch database |

`THREADS` sets the thread count of every OpenROAD run. Stages rerun when the
content of their inputs changes.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, configured in `signoff/` for each
level; only its SIGNOFF PASS counts as signed off. The top's power, ir and
levels checks read each partition's report from its default folder
(`build/signoff/LEVEL`), so the partitions are signed off there first, as
`make signoff` does.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (SRAM wrappers, synchronizers), `queue/`, `flow/`, `top/` |
| `sim/models/` | behavioural models of the two register-file macros |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | the four-state check, the scan shift simulation and the project's own failing cases |
| `constraints/` | SDC of each level, modes `func`, `bist` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage; `flow/top/` assembles the top |
| `Makefile`, `mk/` | the targets above, CI and the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design files of the three levels |
| `scripts/` | the project's own checks (floorplan, utilization, layers, channels, SLVT share, SRAM slack, flat timing, hand-off) and the generators of the pin order and scan chain tables |
| `doc/` | specification, interface, partitions, floorplan, design review, the project's own checks |
| `runs/` | the table of runs and their records |

## Open

Closed: the specification and review tables (four reviews; W1 to W5 of the
fourth fixed and W6 and W7 stated, each with its bench case), the top-level testbench with its reference
model, coverage and mutants at the top and the queue partition on this RTL,
constraints by mode, the flow of every level from synthesis to GDS with an
ECO stage of repair passes, `make signoff` as one command from an empty
build folder (runs 17, 19 and 21), the queue partition signed off (run 30),
the four-state check and the scan fault check around the flow partition's
macros, and the two faults of the admit valve (arrivals spread over the
banks, a backlogged flow whose arrivals are dropped), each with a bench case
that failed before its mend.

Open, in the order the next work takes them:

- The flow partition's sign-off (run 29): setup -128.1 ps in `func`, out of
  the schedule macros into each port's virtual time and from the close's
  port into the port rings. Both paths need a register stage in the RTL,
  which lengthens the departure loop of the specification by a cycle. Its
  slew (552 pins), hold (-1.0 ps) and 6 routing markers with 2 shorts remain,
  since the ECO stage repairs nothing more than 50 ps from met.
- The top (run 30): its ECO stage again with the committed script, then the
  relink to the flow partition's final views, the final stage, sign-off,
  flat timing, the scan shift on the final netlists and the hand-off.
- Bench cases for the flow partition's surviving mutants (run 29).
- The flow partition's 4,711 flops exceed its register budget of 4,700,
  while its chains stay within 1,600.
- The outline of 275.886 by 108.0 um exceeds the RTL freeze's die-area
  goals of the partition and the top (pending rows).
- Departures: 398 per 1,000 cycles against 500 (F1, V4); the one-path rate
  stays at 253, and the queue document shows why no remedy within the
  register budget reaches 500.
- Some mutants survive, argued in the verification document without a
  proof.
- The block places about 72,000 cells in the flow partition and 35,900 in
  each queue partition, taps included, against about 126,000 in all.
- The hand-off views, pin orders, chain list and release 1.0 wait for a
  signed-off build.

`signoff/pending` lists each miss with its figure.
