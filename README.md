# Huila-TM

Huila-TM is the egress traffic manager of one four-port 100GbE group of a
12.8 Tb/s switch, in ASAP7 at 850 MHz. It meters every arrival with a per-flow
single-rate three-color policer and per-class WRED, returns a verdict, and
schedules the flows of each port by self-clocked fair queueing in a register
sorter over a 1,023-node heap, four fifths of which lie in SRAM. Packets stay
in the packet buffer; the block handles flow tags only. It is built as a top
level, `huila_tm`, with four copies of the queue partition `tm_queue` and one
flow partition `tm_flow`, 36 SRAMs, memory BIST and scan.

![routed top level](runs/images/r13_huila_tm_final.png)

The design is not signed off as a whole. The RTL is frozen at `2e8432b`
(see [doc/spec.rst](doc/spec.rst)). Run 16 (`3854242` to `bd25321`) rebuilt
both partitions from an empty build folder with 0.312 um M5 supply straps
(see [runs/](runs/index.rst)), and its queue partition is signed off
(SIGNOFF PASS, 27 checks, +11.1 ps, hold +6.4 ps, IR drop 0.39%). Its flow
partition and its top were still in their ECO stages when this was
written. Run 15's flow partition (same floor plan and grid) routed to one
marker and left -22.1 ps on 6 endpoints with 4 markers after the first
pass of its ECO stage; run 14's top routed without a marker on the narrow
straps, whose IR drop at the top (4.88% and 11.21% against 2% in run 13's
sign-off) led to the wider ones.
The bench passes all 12 runs, with coverage and mutants in CI. Layout
figures name their run in the table below; the bench figures come from
`signoff run --only lock,design,bench` at `2e8432b`, and the coverage and
mutant figures from the runs listed in
[doc/verification.rst](doc/verification.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +11.1 ps (sign-off, run 16); `tm_flow` -18.1 ps (flow's extraction after the ECO stage, run 14; -170.4 ps at run 13's sign-off); top -13.0 ps (flow's extraction before its ECO stage, run 14) | 13, 14, 16 | `tm_queue` met, `tm_flow` and top open |
| hold at FF | `tm_queue` +6.4 ps (sign-off, run 16); `tm_flow` +0.9 ps (sign-off, run 13); top -1.1 ps on one endpoint (sign-off, run 13) | 13, 16 | met for both partitions |
| 60 ps setup slack into and out of every SRAM in `func` | at least 486.4 ps (`tm_queue`, run 16) and 391.1 ps (`tm_flow`, run 13), final databases, `check-sram-slack` | 13, 16 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 226 | bench `workload` | open (review finding F1) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.9% and 98.0% | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | `tm_queue` 28 and 20, `tm_flow` 29 and 16, top 28 and 18 | sign-off `mutants` ([verification](doc/verification.rst)) | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue, 3 x 1,488 flow, 1 x 1,048 top; 16 of 16 shift | `scan-shift` on the final netlists, run 13 | met |
| SLVT at most 32% of cells | 27.6% queue (run 16), 8.1% flow (run 13), final databases, `check-slvt` | 13, 16 | met |
| clock pin slew 60 ps at TT | within the limit (`tm_queue` sign-off `clocks`, 15 of 15) | 13 | met for `tm_queue` |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.39% (run 16; 0.48% in run 13); top 4.88% and 11.21% at the flow partition's centre; top grid trials with `analyze_power_grid` from 3.64% to 1.43% on VSS ([floorplan](doc/floorplan.rst)) | sign-off `ir`, 13, 16; trials, 14 | met for `tm_queue` (run 16), open at the top |
| about 126,000 placed cells, 36 SRAMs | 216,791 cells (taps included: 37,617 per queue partition, 54,356 flow, 11,967 top), 36 SRAMs | 13 | open |
| outline 6:1 | 744.66 by 126.63 um (5.9:1) at the RTL-freeze outlines | 13 | met when placed |
| utilization 52% per routed partition | 52.5% (`tm_queue`), 52.0% (`tm_flow`, before its ECO stage) | 13 | met |
| top channels at most 10 um | 8.64 to 9.99 um (routed top) | `check-channels`, run 12 | met |
| flat timing across the levels, every mode at SS and FF | setup -55.5 ps, hold -27.8 ps (SS) and -20.9 ps (FF), skew 96.6 ps against 50 on the final netlists and parasitics | `check-flat`, run 12 | open |
| `tm_flow` global route without overflow | 84 after repair (215 before) with 0.312 um straps; 75 in run 13's pin trial, 1,179 in run 13 | 15 | open |
| `signoff run` of every level | run 16: `tm_queue` SIGNOFF PASS (27 checks). Run 13: `tm_flow` SIGNOFF FAIL (22 pass; routing, lvs, slack, electrical fail); top SIGNOFF FAIL (20 pass; macros, ir, drc, lvs, slack, electrical, levels fail). Run 12's top: SIGNOFF FAIL (18 pass, 9 fail) | 12, 13, 16 | open |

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

`THREADS` sets the thread count of every OpenROAD run. Stages rerun when the
content of their inputs changes.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, configured in `signoff/` for each
level; only its SIGNOFF PASS counts as signed off.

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
| `scripts/` | the project's own checks (floorplan, utilization, layers, channels, SLVT share, SRAM slack, flat timing) |
| `doc/` | specification, interface, partitions, floorplan, design review, the project's own checks |
| `runs/` | the table of runs and their records |

## Open

Closed: the specification and review table, the RTL of every level, frozen
at `2e8432b` with the outline from run 12's routed area, the top-level
testbench with its reference model (all 12 runs pass, coverage and mutants
above their bars at every level), constraints by mode, the flow of the
partitions from synthesis to GDS with a two-pass ECO stage, the queue
partition signed off on the frozen RTL at 52.5% utilization (run 13), the scan
chains within their limits and a shift simulation through all 16 on run
12's final netlists, and the top routed and placed from the partitions' new
abstracts (run 13).

Open, in the order the next work takes them:

- Run 15 to its end. The partitions' wider M5 supply straps were chosen on
  a top grid trial with 0.36 um pins on both partitions and the flow
  partition's every 2.7 um (0.93% and 1.43%); that pitch left the flow
  partition 804 global-route overflows, so it keeps 5.4 um, and the pair
  now committed has no IR figure at the top yet. Both partitions need their
  routes, ECO stages and sign-off, and the top its rebuild on their final
  views, its ECO and relink stages, and sign-off.
- The flow partition. Run 14 routed it to 2 markers and its ECO stage left
  10 (M2 to M4 spacings and shorts at the bank macros) with -18.1 ps on
  four endpoints from `arr_valid` into `u_meter.handover_flow` and 20 pins
  over the slew limit. The ECO stage keeps a pass only if it adds no
  marker, so it dropped a second pass that gained slack for one marker more.
  Its floorplan keeps the macros paired by group, a departure from review
  finding R8's fix that has not been reviewed again.
- The top. Run 14's grid (0.6 um M8 every 2.7 um a supply, 2.0 um M9 every
  6 um) routed without a marker but left 94 global-route overflows over
  the flow partition's north-west corner, where its via stacks cut the M6
  tracks. Before its ECO stage it had -13.0 ps (scan paths), hold -24.2 ps
  on 69 endpoints and 138 pins over the slew limit. Run 13's sign-off
  also failed LVS on one short and DRC on two M4 spacings, both traced to
  the flow partition's own router markers near its north pins, and on the
  partition abstract, which the relink stage now checks. The top's own
  layer check finds its signal wires over the partitions' 2.16 um side
  margins (run 12).
- Flat timing and the queue partition's budgets: run 12's final data missed
  by 55.5 ps setup and 27.8 ps hold with 96.6 ps of skew, and the far queue
  copies' scan pins need more than the 700 ps that the partition leaves
  outside. Flat timing has not been run on run 13's data.
- Departures: 226 per 1,000 cycles on the lowest port against 500, with all
  four ports busy. The schedule side has one look-up lane and 12 in-flight
  entries for the four ports, and the two lanes and `2 * (12 + E)` entries
  that 0.5 a port needs do not fit the flow partition's scan budget (review
  finding F1).
- The block places 216,791 cells, taps included, against about 126,000 (run 13).
- `make signoff` has not run to its end from a clean checkout: run 13 took
  every level through its stages from one, but the flow partition's ECO
  stage was left out to give the top its views in the session, and the
  project's own checks were not run on its data.

`signoff/pending` lists each miss with its figure.
