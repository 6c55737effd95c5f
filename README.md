# Huila-TM

Huila-TM is the egress traffic manager of one four-port 100GbE group of a
12.8 Tb/s switch, in ASAP7 at 850 MHz. It meters every arrival with a per-flow
single-rate three-color policer and per-class WRED, returns a verdict, and
schedules the flows of each port by self-clocked fair queueing in a register
sorter over a 1,023-node heap, four fifths of which lie in SRAM. Packets stay
in the packet buffer; the block handles flow tags only. It is built as a top
level, `huila_tm`, with four copies of the queue partition `tm_queue` and one
flow partition `tm_flow`, 36 SRAMs, memory BIST and scan.

![routed top level](runs/images/r16_huila_tm_final.png)

The design is not signed off as a whole. The RTL is frozen at `2e8432b`
(see [doc/spec.rst](doc/spec.rst)). Run 16 (`3854242` to `bd25321`, see
[runs/](runs/index.rst)) rebuilt every level from an empty build folder
with 0.312 um M5 supply straps in the partitions, to GDS and a whole
`signoff run` of each. The queue partition is signed off (SIGNOFF PASS, 27
checks, +11.1 ps, hold +6.4 ps, IR drop 0.39%). The flow partition fails
on setup (-28.6 ps on 5 endpoints from `arr_valid`), 4 router markers at
one schedule macro and one clock pin over the slew limit; its LVS, DRC and
IR drop (0.98%) pass. The top passes setup (+26.8 ps), hold (+6.7 ps), LVS,
routing and the electrical limits, and fails on 1,543 M4.W.3 markers at the
partitions' macro-pin vias, 13 clock pins over the slew limit, IR drop on
VSS (2.05% against 2%; VDD 1.69%) and the flow partition's sign-off
(levels). The figures below come from run 16 unless a row names another.
The bench passes all 12 runs, with coverage and mutants in CI. Layout
figures name their run in the table below; the bench figures come from
`signoff run --only lock,design,bench` at `2e8432b`, and the coverage and
mutant figures from the runs listed in
[doc/verification.rst](doc/verification.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +11.1 ps (sign-off, run 16); `tm_flow` -28.6 ps on 5 endpoints (sign-off, run 16); top +26.8 ps (sign-off, run 16) | 16 | `tm_queue` and top met, `tm_flow` open |
| hold at FF | `tm_queue` +6.4 ps, `tm_flow` +6.3 ps, top +6.7 ps (sign-off) | 16 | met at every level |
| 60 ps setup slack into and out of every SRAM in `func` | at least 486.4 ps (`tm_queue`) and 362.0 ps (`tm_flow`), final databases, `check-sram-slack` | 16 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 226 | bench `workload` | open (review finding F1) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.9% and 98.0% | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | `tm_queue` 28 and 20, `tm_flow` 29 and 16, top 28 and 18 | sign-off `mutants` ([verification](doc/verification.rst)) | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue, 3 x 1,488 flow, 1 x 1,048 top; 16 of 16 shift | `scan-shift` on the final netlists, run 16 | met |
| SLVT at most 32% of cells | 27.6% queue, 9.1% flow, final databases, `check-slvt` | 16 | met |
| clock pin slew 60 ps at TT | `tm_queue` within the limit; `tm_flow` one pin at 101.6 ps; top 13 pins, worst 76.3 ps (sign-off `clocks`) | 16 | met for `tm_queue` |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.39%, `tm_flow` 0.98%; top 1.69% (VDD) and 2.05% (VSS) at the flow partition's centre (run 13: 4.88% and 11.21%) | sign-off `ir`, 16 | met for both partitions, open at the top |
| about 126,000 placed cells, 36 SRAMs | 216,791 cells (taps included: 37,617 per queue partition, 54,356 flow, 11,967 top), 36 SRAMs | 13 | open |
| outline 6:1 | 744.66 by 126.63 um (5.9:1) at the RTL-freeze outlines | 13 | met when placed |
| utilization 52% per routed partition | 52.5% (`tm_queue`), 52.0% (`tm_flow`), `check-utilization` | 16 | met |
| top channels at most 10 um | 16 channels, none over 10 um (routed top) | `check-channels`, run 16 | met |
| flat timing across the levels, every mode at SS and FF | setup -4.3 ps (SS), hold -7.3 ps (SS) and -16.7 ps on 65 endpoints (FF), skew 119.0 ps against 50 on the final netlists and parasitics; the queue copies miss their one set of budgets | `check-flat`, run 16 | open |
| `tm_flow` global route without overflow | 84 after repair (215 before) with 0.312 um straps; 75 in run 13's pin trial, 1,179 in run 13 | 15, 16 | open |
| `signoff run` of every level | `tm_queue` SIGNOFF PASS (27 checks); `tm_flow` SIGNOFF FAIL (24 pass; routing, slack, clocks fail); top SIGNOFF FAIL (23 pass; drc, clocks fail, and power, ir and levels stopped without the partitions' reports; run again alone: power passes, ir and levels fail) | 16 | open |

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
| `scripts/` | the project's own checks (floorplan, utilization, layers, channels, SLVT share, SRAM slack, flat timing) |
| `doc/` | specification, interface, partitions, floorplan, design review, the project's own checks |
| `runs/` | the table of runs and their records |

## Open

Closed: the specification and review table, the RTL of every level, frozen
at `2e8432b` with the outline from run 12's routed area, the top-level
testbench with its reference model (all 12 runs pass, coverage and mutants
above their bars at every level), constraints by mode, the flow of every
level from synthesis to GDS with a two-pass ECO stage, the queue partition
signed off (run 16), every level taken to GDS and a whole `signoff run`
from an empty build folder (run 16), hold, the electrical limits and LVS
met at every level's own sign-off, the scan chains within their limits with a shift
simulation through all 16 on run 16's final netlists, and the project's
own checks run on run 16's data.

Open, in the order the next work takes them:

- The flow partition's setup: -28.6 ps at sign-off on 5 endpoints, from
  `arr_valid` through the refresh unit's port arbitration and the flow
  index into `u_meter.handover_flow`, whose clock arrives 22.6 ps before
  the latency that launches the port's budget. A later clock at that
  register, or a register in the refresh unit (an RTL change that the
  report gives the reason for), is the next fix. Its 4 router markers
  stand at the pin edge of bank 3's schedule macro through both ECO passes
  and the macro round, and one clock pin is over the slew limit.
- The top's DRC: 1,543 M4.W.3 markers (sampled windows) at the partitions'
  M4-to-M5 vias on the register files' supply pins, whose pads are 0.312 by
  0.096 um, an even multiple of M4's minimum width. Inside a partition the
  pad lies within the macro's pin; at the top the register files' cells are
  empty, so the pads stand alone. The macro grid's vias are held to three
  cuts after run 16 (pads 0.162 by 0.024 um in a pdngen trial); no level
  has been built with that setting yet.
- The top's IR drop on VSS: 2.05% against 2% at the flow partition's centre
  (VDD 1.69%), with 36 VSS bumps to 57 VDD bumps on the specification's
  array; the flow partition's own drop is 0.98%.
- Clock pin slews at the top: 13 pins over 60 ps at TT, worst 76.3 ps in
  `g_port[3].u_south`.
- Flat timing and the queue partition's budgets (`check-flat`): setup
  -4.3 ps and hold -16.7 ps at FF on 65 endpoints, skew 119.0 ps across the
  levels against 50 ps, and the far queue copies' scan pins take up to
  916.6 ps outside against the 700 ps that the partition leaves.
- The top's signal wires over the partitions' edges where they route, and
  its M5 supply shapes over the flow partition's west edge (`check-layers`).
- The flow partition's global route keeps 84 overflows after repair, over
  the back-to-back schedule macros; its floorplan keeps the macros paired by
  group, a departure from review finding R8's fix that has not been
  reviewed again.
- Departures: 226 per 1,000 cycles on the lowest port against 500, with all
  four ports busy. The schedule side has one look-up lane and 12 in-flight
  entries for the four ports, and the two lanes and `2 * (12 + E)` entries
  that 0.5 a port needs do not fit the flow partition's scan budget (review
  finding F1).
- The block places 216,791 cells, taps included, against about 126,000 (run 13).
- `make signoff` has not run as one command: run 16 ran its steps one by one
  from an empty build folder, with the top built on the flow partition's
  detail-routed views before its ECO stage and relinked to its final views.

`signoff/pending` lists each miss with its figure.
