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

The design is not signed off. At this commit the RTL has the repairs of the
shaper deficit (each admit adds its deficit and a close leaves what was
admitted since its read), the admit valve (a flow's own stream is taken at one
per cycle, and a port whose flows share one bank departs 0.36 a cycle
under arrivals at every edge, against a third), the
`STRAY_RETURNS` ceiling, and scan access around the flow partition's 16 SRAMs
(parity folds of every input pin, a bypass at each macro output; `make
scan-faults`). `make signoff` now judges SRAM slack on the routed levels'
extracted parasitics and runs the four-state check, as `make ci` does. The
bench passes every run.

Only the queue partition has been built from the current sources (run 23:
its RTL is unchanged since `c98bb68`). Every layout and timing check of its
sign-off passes.
The flow partition with all changes has been judged to global route only
(run 24, see the table), and the top has not been built since run 21. The
layout figures of the flow partition and the top therefore still come from
the earlier schedule side, run 20 (`a3f8582`). Each row names its run; the
runs are in [runs/](runs/index.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +21.3 ps (run 23, sign-off); `tm_flow` -133.6 ps after placement and -645.8 ps at global route before repair (run 24); earlier schedule side: `tm_flow` +11.5 ps, top -29.2 ps at `dep0_valid` (run 20, sign-off) | 20, 23, 24 | open |
| hold at FF | `tm_queue` +2.9 ps (run 23, sign-off); earlier schedule side `tm_flow` +5.4 ps, top +0.1 ps (run 20) | 20, 23 | met where built |
| 60 ps setup slack into and out of every SRAM in `func` | `tm_queue` 477.6 ps into and 783.5 ps out of its macros, routed, extracted parasitics and propagated clocks (run 23); `tm_flow` -52.6 ps out of its macros after the tree (run 24, estimated wires) | 23, 24 | open (estimate: typical-only macro views) |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 398 with every port draining a backlog | bench `workload` | open (review findings F1, V4) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| SRAM inputs observed and outputs bypassed in scan | 41 of 41 target faults and 2,656 of 2,656 pin-net faults around the flow partition's macros detected in one capture cycle, on the RTL and on the synthesized netlist | `make scan-faults`, `scan-faults-gates` at `90af5f3` | met |
| no control output unknown after reset (four-state) | passes | `make xcheck` at `90af5f3` | met |
| coverage 90% of lines and branches | not judged at this commit; 98.9% and 97.6% at `1015318` | sign-off `coverage` ([verification](doc/verification.rst)) | open (pending) |
| mutants, 26 of 30 and 14 of 20 | not judged at this commit; `tm_flow` 28 of 30 and 16 of 20, top 28 and 15 at `1015318` | sign-off `mutants` ([verification](doc/verification.rst)) | open (pending) |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue, 3 x 1,488 flow, 1 x 1,048 top, all shifted (run 20); the flow partition now synthesizes to 4,648 flops and a placement at this commit stitches 1,549, 1,549 and 1,550 (not shifted) | `scan-shift`, run 20; synthesis of the flow partition at this commit | open |
| SLVT at most 32% of cells | 27.9% queue, 9.1% flow, 6.3% top, final databases, `check-slvt` | 20 | met |
| clock pin slew 60 ps at TT | every level passes sign-off `clocks` | 20 | met |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.40%, `tm_flow` 0.52% (VDD); top 1.84% (VDD) and 1.79% (VSS) | sign-off `ir`, 20 | met |
| about 126,000 placed cells, 36 SRAMs | 216,791 cells (taps included: 37,617 per queue partition, 54,356 flow, 11,967 top), 36 SRAMs | 13 | open |
| outline 6:1 | 799.52 by 126.63 um (6.3:1) by the top's floorplan arithmetic with the flow partition's present outline; 744.66 by 126.63 um (5.9:1) at the RTL-freeze outlines | 13 | open |
| utilization 52% per routed partition | 52.6% (`tm_queue`, run 23); `tm_flow` 49.0% after placement in its present outline (275.886 by 108.0 um), sized with 24% growth for 52% routed | 23, [floorplan](doc/floorplan.rst) | open |
| top channels at most 10 um | 16 channels, none over 10 um (routed top) | `check-channels`, run 20 | met |
| flat timing across the levels, every mode at SS and FF | setup -46.5 ps (top's port 1 into the flow partition) and -30.0 ps (reset outputs); hold +12.1 ps at SS, +4.5 ps at FF; skew 81.3 ps at SS and 78.0 ps at FF against 50; `u_queue3/scan_out` 866.6 ps against 850 | `check-flat`, run 20 | open |
| `tm_flow` global route without overflow | 10 on the placed partition before the tree, at the band corners of the schedule half's two columns of macros (12,361 with the groups in rows); not yet run after the tree | [floorplan](doc/floorplan.rst) | open |
| `signoff run` of every level | `tm_queue` FAIL on gatesim only, from loop_rate's miss, every layout and timing check passing (run 23; OPEN with the netlist rows added since); `tm_flow` and top not built at this commit (run 20: flow SIGNOFF PASS, top FAIL on slack) | 20, 23 | open |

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
testbench with its reference model, constraints by mode, the flow of every
level from synthesis to GDS with an ECO stage of repair passes, `make
signoff` as one command from an empty build folder (runs 17, 19 and 21), the
queue partition's layout and timing checks (run 23), the four-state check and
the scan fault check around the flow partition's macros in `make ci` and
`make signoff`, and on the earlier schedule side the flow partition signed off
and the top's DRC, LVS, routing, clocks, IR drop, hold and levels (run 20).

Open, in the order the next work takes them:

- The flow partition after the tree. Its outline is derived again
  (275.886 by 108.0 um for 52% routed) and its macros stand in two
  halves, metering west and schedule east, which takes the placed
  partition's global route from 12,361 overflows to 10, with setup at
  -216.4 ps after placement from the read arbitration. The tree and the
  global route after it are still to be run on it. The locked
  `die_area_um2` goals are listed as pending at the new outline, and the
  top has not been placed on it.
- The flow partition's flops: 4,648 against the budget of 4,700 and the
  4,800 of its three chains. The port rings move their entries at each
  close, so only the issue point keeps a look-ahead copy (44 flops), and
  the register window's reply goes straight to the arrival path's data
  register. A placement in a wider outline of 275.886 by 108.0 um, which
  is not yet the partition's configuration, stitches chains of 1,557,
  1,558 and 1,558 and ends with 18.8 ps of worst slack and no failing
  endpoint (flow_sched, "Size and timing").
- The review of the changed schedule side (W1 to W7 in
  [doc/design_review.rst](doc/design_review.rst)): W1 to W5 are fixed and
  have bench cases in loop_rate and order, and W6 and W7 are open.
- Departures: 398 per 1,000 cycles against 500 (F1, V4); the one-path rate
  stays at 253, and the queue document shows why no remedy within the
  register budget reaches 500.
- The top: not built since run 21; flat timing on run 20 missed by 46.5 ps
  into the flow partition and 30.0 ps at the reset outputs, with 81.3 ps of
  clock skew against 50 ps, and the changes since (`b6722f7`, `a5f1be0`,
  `b1249cb`) are not yet built at the top.
- The block places 216,791 cells, taps included, against about 126,000 (run 13).
- The hand-off views, pin orders, chain list and release 1.0 wait for a
  signed-off build.

`signoff/pending` lists each miss with its figure.
