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

The design is not signed off. At this commit the RTL has every repair of
the schedule side: shaper deficits that add up and are charged once (also
when the field saturates), closes that land within a bounded time (a close
carries its own flow's admit write, and a throttling valve stops other flows'
admits while a port's close still fails), a valve that holds back no
arrival that congests nothing, the return that yields its bank's read to its
port's look-up, port rings that fit the flow partition's three scan chains,
the `STRAY_RETURNS` ceiling and scan access around the flow partition's 16
SRAMs. Every bench run passes at `a6ca2fa`, also from a random start of
every flop, with loop_rate's cases of the admit valve on arrivals spread
over the banks and on a backlogged flow whose arrivals are dropped.
Coverage and mutants passed at every level at `0c83d5b`, and the top's
coverage (99.3% of lines, 98.4% of branches) and mutants (28 of 30, 16 of
20) pass at `a6ca2fa`.

The queue partition is built from the current sources and signed off:
SIGNOFF PASS at `40a0c81` (run 25). The flow partition with every
repair reaches global route in its new outline and is not routed: it meets
timing after the tree, but its global route overflows over one column of
schedule macros (run 26). The top has not been built since run 21, so its
layout figures come from the earlier schedule side, run 20 (`a3f8582`).
Each row names its run; the runs are in [runs/](runs/index.rst). The text and
the table describe commit `4ac9914` and the runs it names, the queue
partition's sign-off at `40a0c81` and the bench at `a6ca2fa`.

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +11.6 ps (run 25, sign-off); `tm_flow` +17.0 ps after placement, +14.0 ps after the tree, -227.6 ps at global route after repair (run 26); earlier schedule side: top -29.2 ps at `dep0_valid` (run 20, sign-off) | 20, 25, 26 | open |
| hold at FF | `tm_queue` +6.7 ps (run 25, sign-off); `tm_flow` +6.7 ps at global route (run 26, flow's report); top +0.1 ps (run 20) | 20, 25, 26 | met where built |
| 60 ps setup slack into and out of every SRAM in `func` | `tm_queue` 474.1 ps into and 714.9 ps out of its macros, routed, extracted parasitics and propagated clocks (run 25); `tm_flow` +14.0 ps out of its macros after the tree and -78.2 ps at global route (run 26, estimated wires) | 25, 26 | open (estimate: typical-only macro views) |
| arrivals, 1,000 per 1,000 cycles | 1,000 in the workload, and 1,000 with arrivals spread over the banks and while a backlogged flow's arrivals are dropped (`a6ca2fa`) | bench `workload`, `loop_rate` | met |
| departures, 500 per 1,000 cycles on the lowest port | 398 with every port draining a backlog | bench `workload` | open (review findings F1, V4) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| SRAM inputs observed and outputs bypassed in scan | 41 of 41 target faults and 2,656 of 2,656 pin-net faults around the flow partition's macros detected in one capture cycle | `make scan-faults` at `0c83d5b` | met |
| no control output unknown after reset (four-state) | passes | `make xcheck` at `0c83d5b` | met |
| coverage 90% of lines and branches | 99.3% and 98.5% (top), 99.3% and 98.3% (`tm_flow`), 99.1% and 99.1% (`tm_queue`) | sign-off `coverage` at `0c83d5b` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | 28 and 16 (top, with the order run's check of top 30), 27 and 19 (`tm_flow`), 28 and 20 (`tm_queue`) | sign-off `mutants` at `0c83d5b`, top again with the new check | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue, 1 x 1,048 top, all shifted (run 20); the flow partition stitches 1,557, 1,558 and 1,558 (run 26, not shifted) | `scan-shift`, runs 20, 26 | open |
| SLVT at most 32% of cells | 27.5% queue (run 25), 9.1% flow, 6.3% top (run 20), final databases, `check-slvt` | 20, 25 | met |
| clock pin slew 60 ps at TT | every level passes sign-off `clocks` | 20 | met |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.40% (VDD) and 0.31% (VSS) (run 25), `tm_flow` 0.52% (VDD, run 20); top 1.84% (VDD) and 1.79% (VSS) (run 20) | sign-off `ir`, 20, 25 | met |
| about 126,000 placed cells, 36 SRAMs | 216,791 cells (taps included: 37,617 per queue partition, 54,356 flow, 11,967 top), 36 SRAMs | 13 | open |
| outline 6:1 | 799.52 by 126.63 um (6.3:1) by the top's floorplan arithmetic with the flow partition's present outline; 744.66 by 126.63 um (5.9:1) at the RTL-freeze outlines | 13 | open |
| utilization 52% per routed partition | 52.5% (`tm_queue`, run 25); `tm_flow` 49% at global route in its outline of 275.886 by 108.0 um, sized for 52% routed (run 26) | 25, 26 | open |
| top channels at most 10 um | 16 channels, none over 10 um (routed top) | `check-channels`, run 20 | met |
| flat timing across the levels, every mode at SS and FF | setup -46.5 ps (top's port 1 into the flow partition) and -30.0 ps (reset outputs); hold +12.1 ps at SS, +4.5 ps at FF; skew 81.3 ps at SS and 78.0 ps at FF against 50; `u_queue3/scan_out` 866.6 ps against 850 | `check-flat`, run 20 | open |
| `tm_flow` global route without overflow | 32 after repair (40 before), at the south pair of schedule banks 3 and 4; setup -136.4 ps after the stage's repair | 27 | open |
| `signoff run` of every level | `tm_queue` SIGNOFF PASS at `40a0c81` (run 25); `tm_flow` and top not built at this commit (run 20: flow SIGNOFF PASS, top FAIL on slack) | 20, 25 | open |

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

Closed: the specification and review tables (four reviews; W1 to W6 of the
fourth fixed, each with its bench case), the top-level testbench with its
reference model, coverage and mutants at every level, constraints by mode,
the flow of every level from synthesis to GDS with an ECO stage of repair
passes, `make signoff` as one command from an empty build folder (runs 17,
19 and 21), the
flow partition's flops within its three scan chains (run 26), the queue partition signed off (run 25), the
four-state check and the scan fault check around the flow partition's
macros in `make ci` and `make signoff`, and on the earlier schedule side the
flow partition signed off and the top's DRC, LVS, routing, clocks, IR drop,
hold and levels (run 20).

Open, in the order the next work takes them:

- The flow partition's setup at global route (run 27): with schedule banks
  0 and 1 alone in the north row the route leaves 32 overflows after repair
  (853 in run 26), and setup reads -136.4 ps. The misses are one-cycle paths
  (the register window's reply into `cfg_rdata`, the read word's carry chain
  into the ports' `vtime`, the admit lane into the port rings), which no
  floorplan tried shortens. They need RTL stages, then routing and sign-off.
- The outline of 275.886 by 108.0 um exceeds the RTL freeze's die-area
  goals of the partition and the top (pending rows).
- The top: not built since run 21; flat timing on run 20 missed by 46.5 ps
  into the flow partition and 30.0 ps at the reset outputs, with 81.3 ps of
  clock skew against 50 ps.
- Departures: 398 per 1,000 cycles against 500 (F1, V4); the one-path rate
  stays at 253, and the queue document shows why no remedy within the
  register budget reaches 500.
- Some mutants survive, argued in the verification document without a
  proof.
- The block places about 70,600 cells in the flow partition and 35,900 in
  each queue partition, taps included, against about 126,000 in all.
- The hand-off views, pin orders, chain list and release 1.0 wait for a
  signed-off build.

`signoff/pending` lists each miss with its figure.
