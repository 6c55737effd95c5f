# Huila-TM

Huila-TM is the egress traffic manager of one four-port 100GbE group of a
12.8 Tb/s switch, in ASAP7 at 850 MHz. It meters every arrival with a per-flow
single-rate three-color policer and per-class WRED, returns a verdict, and
schedules the flows of each port by self-clocked fair queueing in a register
sorter over a 1,023-node heap, four fifths of which lie in SRAM. Packets stay
in the packet buffer; the block handles flow tags only. It is built as a top
level, `huila_tm`, with four copies of the queue partition `tm_queue` and one
flow partition `tm_flow`, 36 SRAMs, memory BIST and scan.

![routed top level](runs/images/r20_huila_tm_final.png)

The design is not signed off. At this commit the flow partition's schedule
side has been redesigned for the departure rate (a look-up lane, in-flight
ring and return queue for each port; see [doc/flow_sched.rst](doc/flow_sched.rst)
and review rows V1 to V14 in [doc/design_review.rst](doc/design_review.rst)).
The bench passed all 12 runs on it, with departures up from 226 to 389
per 1,000 cycles. Since then the order and loop_rate runs check shaper
deficits that add up, arrivals of shaped flows at every edge and the admit
valve. The order run and the shaped cases pass, and loop_rate still fails
on one congested bank at one arrival in four cycles (see Failing checks in
[doc/verification.rst](doc/verification.rst)); the registers run's check of
the `STRAY_RETURNS` ceiling passes since the counter clamps. That partition has been built only to
global route (run 22 at `1015318`), where it misses setup by 450.8 ps and
leaves 11,517 overflows, so it is not routed. The layout figures below
therefore come from the earlier schedule side: run 21 (`b6722f7`, a new
machine, from an empty build folder) signs off the queue partition at
+21.8 ps, and run 20 (`a3f8582`) is the last run with the flow partition and
the top routed and signed off (flow partition SIGNOFF PASS; top SIGNOFF FAIL
on two reset outputs at -29.2 ps, changed since by `b6722f7` and not yet
built at the top). Each row names its run; the runs are in [runs/](runs/index.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +21.8 ps (run 21); `tm_flow` +11.5 ps and top -29.2 ps at output `dep0_valid` (run 20, sign-off); changed `tm_flow` -450.8 ps at global route (run 22) | 20, 21, 22 | open |
| hold at FF | `tm_queue` +5.0 ps (run 21), `tm_flow` +5.4 ps, top +0.1 ps (run 20, sign-off) | 20, 21 | met on the earlier schedule side |
| 60 ps setup slack into and out of every SRAM in `func` | at least 484.1 ps (`tm_queue`) and 387.0 ps (`tm_flow`), final databases, `check-sram-slack` | 20 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 389 with every port draining a backlog (226 on the earlier schedule side) | bench `workload` at `1015318` | open (review findings F1, V4) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.9% and 97.6% on the changed schedule side (top bench) | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | `tm_flow` 28 of 30 and 16 of 20 on the changed schedule side; top passes (28 and 15 at `1015318`) | sign-off `mutants` ([verification](doc/verification.rst)) | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue, 3 x 1,488 flow, 1 x 1,048 top; 16 of 16 traced and shifted (23,092 scan flops) | `scan-shift` on the final netlists, run 20 | met |
| SLVT at most 32% of cells | 27.9% queue, 9.1% flow, 6.3% top, final databases, `check-slvt` | 20 | met |
| clock pin slew 60 ps at TT | every level passes sign-off `clocks` | 20 | met |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.40%, `tm_flow` 0.52% (VDD); top 1.84% (VDD) and 1.79% (VSS) | sign-off `ir`, 20 | met |
| about 126,000 placed cells, 36 SRAMs | 216,791 cells (taps included: 37,617 per queue partition, 54,356 flow, 11,967 top), 36 SRAMs | 13 | open |
| outline 6:1 | 744.66 by 126.63 um (5.9:1) at the RTL-freeze outlines | 13 | met when placed |
| utilization 52% per routed partition | 52.5% (`tm_queue`), 52.0% (`tm_flow`), `check-utilization` | 20 | met |
| top channels at most 10 um | 16 channels, none over 10 um (routed top) | `check-channels`, run 20 | met |
| flat timing across the levels, every mode at SS and FF | setup -46.5 ps (top's port 1 into the flow partition) and -30.0 ps (reset outputs); hold +12.1 ps at SS, +4.5 ps at FF; skew 81.3 ps at SS and 78.0 ps at FF against 50; `u_queue3/scan_out` 866.6 ps against 850 | `check-flat`, run 20 | open |
| `tm_flow` global route without overflow | 96 after repair (66 before), run 19's route | 19, 20 | open |
| `signoff run` of every level | `tm_queue` SIGNOFF PASS (28 checks, run 21); `tm_flow` SIGNOFF PASS (run 20, earlier schedule side); top SIGNOFF FAIL (27 pass; slack, run 20) | 20, 21 | open |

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

Closed: the specification and review tables (three reviews), the top-level
testbench with its reference model (coverage above its bar; mutants above
their bars at the top and the queue partition), constraints by mode, the
flow of every level from synthesis to GDS with an ECO stage of repair
passes, `make signoff` as one command from an empty build folder (runs 17,
19 and 21), the queue partition signed off inside `make signoff` (run 21),
and on the earlier schedule side the flow partition signed off and the
top's DRC, LVS, routing, clocks, IR drop, hold and levels (run 20).

Open, in the order the next work takes them:

- The changed flow partition: its read arbitration takes each port's ring
  entry by pointer through the bank select in one cycle (-315.9 ps at
  placement), it places at 59% where the outline was sized for 52% routed,
  and its global route leaves 11,517 overflows (run 22).
- Departures: 389 per 1,000 cycles against 500, since each port's look-ups
  and returns issue in order and wait on the admit lane's bank (V4); the
  one-path rate stays at 253, and the queue document shows why no remedy
  within the register budget reaches 500.
- The top: the reset-stage change (`b6722f7`, with the four stages kept apart from `a5f1be0`), the budget reference change
  and the clock balance on the partitions' mean insertion delay (`b1249cb`)
  have not been built at the top yet; flat timing on run 20 missed by
  46.5 ps into the flow partition and 30.0 ps at the reset outputs, with
  81.3 ps of clock skew against 50 ps.
- Global route: 96 overflows after repair in run 21's flow partition, at
  the corners of the channel mouths beside the central macros, where the
  ECO's reroutes also leave markers, so run 21's flow partition failed
  sign-off there (4 markers, 1 short, and 0.2 ps of clock slew on two pins);
  120 at run 20's top.
- The schedule side's admit valve breaks two rules that the bench checks: a
  port whose flows share a bank departs 0.348 a cycle at one arrival in four
  cycles against 0.375, and two flows over their shaper rate with packets 3
  or 4 cycles apart get 782 and 750 of 2,000 arrivals taken, while at 5
  cycles apart every arrival is taken and the two flows stop departing.
- The block places 216,791 cells, taps included, against about 126,000 (run 13).
- The hand-off views, pin orders, chain list and release 1.0 wait for a
  signed-off build.

`signoff/pending` lists each miss with its figure.
