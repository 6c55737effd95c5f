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
(see [doc/spec.rst](doc/spec.rst)), and run 13 rebuilt every level from a
clean checkout of it (see [runs/](runs/index.rst)). The queue partition
is signed off on the frozen RTL (SIGNOFF PASS, 26 checks, +28.8 ps, hold
+5.0 ps, 52.5% utilization), after its first run had failed on one net
left at 288 ps of slew, which the ECO stage now buffers. The flow partition's global route
left 1,179 overflows and its detailed route 218 markers around the
schedule macros of banks 3 and 4; without its ECO stage it misses setup by
170.4 ps. The top, built on the new abstracts, meets +24.6 ps and misses
hold by 1.1 ps on one endpoint on the partitions' final views; its sign-off
run ends in SIGNOFF FAIL with 20 checks passed and macros, ir, drc (two M4
spacing markers), lvs, slack, electrical and levels failed.
The bench passes all 12 runs, with coverage and mutants in CI. Layout
figures name their run in the table below; the bench figures come from
`signoff run --only lock,design,bench` at `2e8432b`, and the coverage and
mutant figures from the runs listed in
[doc/verification.rst](doc/verification.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +28.8 ps (sign-off); `tm_flow` -170.4 ps (sign-off, no ECO); top +24.6 ps (final views) | 13 | `tm_queue` met, `tm_flow` and top open |
| hold at FF | `tm_queue` +5.0 ps (sign-off); `tm_flow` +0.9 ps (sign-off); top -1.1 ps on one endpoint (sign-off) | 13 | met for both partitions |
| 60 ps setup slack into and out of every SRAM in `func` | at least 486.4 ps (`tm_queue`) and 391.1 ps (`tm_flow`), final databases, `check-sram-slack` | 13 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 226 | bench `workload` | open (review finding F1) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.9% and 98.0% | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | `tm_queue` 28 and 20, `tm_flow` 29 and 16, top 28 and 18 | sign-off `mutants` ([verification](doc/verification.rst)) | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue, 3 x 1,488 flow, 1 x 1,048 top; 16 of 16 shift | `scan-shift` on the final netlists, run 13 | met |
| SLVT at most 32% of cells | 27.6% queue, 8.1% flow, final databases | 13 | met |
| clock pin slew 60 ps at TT | within the limit (`tm_queue` sign-off `clocks`, 15 of 15) | 13 | met for `tm_queue` |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.48% (VDD) and 0.38% (VSS); top 4.88% and 11.21% at the flow partition's centre | sign-off `ir`, 13 | met for `tm_queue`, open at the top |
| about 126,000 placed cells, 36 SRAMs | 216,791 cells (taps included: 37,617 per queue partition, 54,356 flow, 11,967 top), 36 SRAMs | 13 | open |
| outline 6:1 | 744.66 by 126.63 um (5.9:1) at the RTL-freeze outlines | 13 | met when placed |
| utilization 52% per routed partition | 52.5% (`tm_queue`), 52.0% (`tm_flow`, before its ECO stage) | 13 | met |
| top channels at most 10 um | 8.64 to 9.99 um (routed top) | `check-channels`, run 12 | met |
| flat timing across the levels, every mode at SS and FF | setup -55.5 ps, hold -27.8 ps (SS) and -20.9 ps (FF), skew 96.6 ps against 50 on the final netlists and parasitics | `check-flat`, run 12 | open |
| `tm_flow` global route without overflow | 1,179 after repair (1,230 before) | 13 | open |
| `signoff run` of every level | run 13: `tm_queue` SIGNOFF PASS (26 checks) after the ECO's slew fix; `tm_flow` SIGNOFF FAIL (22 pass; routing, lvs, slack, electrical fail); top SIGNOFF FAIL (20 pass; macros, ir, drc, lvs, slack, electrical, levels fail). Run 12's top: SIGNOFF FAIL (18 pass, 9 fail) | 12, 13 | open |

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

- The flow partition. Run 13 rebuilt it at the wider outline and left 1,179
  global-route overflows and 218 router markers (149 shorts), nearly all
  at and below the schedule macros of banks 3 and 4, which stand back to
  back under the pin field; run 12 had 304 and 12 on the same floorplan
  plan, so the pair under the pins is the weak point. A trial with the
  ports in two groups over the middle channels only left 58 overflows after
  the tree and -27.7 ps at global route, and the flow now places them so;
  no detailed route of it is on record yet. Its worst paths run
  from `u_sched.close_index` to bank 0's read enable at the far west
  (-170.4 ps before any ECO), and from the arrival pins into
  `u_meter.handover_flow`. The ECO stage was not run on it in run 13. Its
  floorplan keeps the macros paired by group, a departure from review
  finding R8's fix that has not been reviewed again.
- The top's sign-off on run 13 (SIGNOFF FAIL, 20 checks passed): static IR drop of 4.88% on VDD and 11.21% on
  VSS at the flow partition's centre against 2% (the first IR figure of
  the top, since run 12's feed points were stale; the stacks from M5 to M8
  now have four rows of cuts, which the next run must weigh against the
  drop), one short between `VDD` and three of its own nets at LVS, two M4
  spacing markers at DRC (no M6 width error is left), 70
  pins over the slew limit on long channel nets with no post-route repair
  in the top's flow, hold -1.1 ps at FF on one endpoint, and the flow
  partition's abstract, which changed between the global-route view that
  the top was built on and the final one. The top's own layer check finds
  its signal wires over the partitions' 2.16 um side margins (run 12), and
  the flow partition's final layout has wires in its south margin.
- Flat timing and the queue partition's budgets: run 12's final data missed
  by 55.5 ps setup and 27.8 ps hold with 96.6 ps of skew, and the far queue
  copies' scan pins need more than the 700 ps that the partition leaves
  outside. Flat timing has not been run on run 13's data.
- Departures: 226 per 1,000 cycles on the lowest port against 500, with all
  four ports busy. The schedule side has one look-up lane and 12 in-flight
  entries for the four ports, and the two lanes and `2 * (12 + E)` entries
  that 0.5 a port needs do not fit the flow partition's scan budget (review
  finding F1).
- The block places about 207,000 cells against about 126,000.
- `make signoff` has not run to its end from a clean checkout: run 13 took
  every level through its stages from one, but the flow partition's ECO
  stage was left out to give the top its views in the session, and the
  project's own checks were not run on its data.

`signoff/pending` lists each miss with its figure.
