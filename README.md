# Huila-TM

Huila-TM is the egress traffic manager of one four-port 100GbE group of a
12.8 Tb/s switch, in ASAP7 at 850 MHz. It meters every arrival with a per-flow
single-rate three-color policer and per-class WRED, returns a verdict, and
schedules the flows of each port by self-clocked fair queueing in a register
sorter over a 1,023-node heap, four fifths of which lie in SRAM. Packets stay
in the packet buffer; the block handles flow tags only. It is built as a top
level, `huila_tm`, with four copies of the queue partition `tm_queue` and one
flow partition `tm_flow`, 36 SRAMs, memory BIST and scan.

![routed top level](runs/images/r12_huila_tm_final.png)

The design is not signed off as a whole. Run 12 rebuilt every level at
`a5cb40f` (see [runs/](runs/index.rst)). The queue partition is signed off
(SIGNOFF PASS, 27 checks). The flow partition has its final database and
GDS, at -43.2 ps and hold -4.4 ps with 22 router markers. The top is routed
without a marker and has its GDS; it meets +22.2 ps and hold +3.4 ps on the
partitions' global-route views that its tree was balanced to, and -0.3 ps
and hold -13.6 ps on their final views.
The bench passes all 12 runs,
with coverage and mutants in CI. Layout figures name their run in the table
below; the bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` at `9ad9979` and were printed unchanged
by every later bench run, and the coverage and mutant figures from the runs
listed in [doc/verification.rst](doc/verification.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +28.4 ps (sign-off); `tm_flow` final -43.2 ps; top -0.3 ps on the partitions' final views | 12 | `tm_queue` met, `tm_flow` and top open |
| hold at FF | `tm_queue` +6.0 ps (sign-off); `tm_flow` final -4.4 ps; top -13.6 ps on the partitions' final views | 12 | met for `tm_queue` |
| 60 ps setup slack into and out of every SRAM in `func` | at least 481.5 ps (`tm_queue` final) and 365.0 ps (`tm_flow` final), `check-sram-slack` | 12 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 228 | bench `workload` | open (review finding F1) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.9% and 98.0% | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | `tm_queue` 28 and 20, `tm_flow` 29 and 16, top 28 and 18 | sign-off `mutants` ([verification](doc/verification.rst)) | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,471 per queue, 3 x 1,488 flow, 1 x 1,120 top; 16 of 16 shift | `scan-shift` on the final netlists, run 12 | met |
| SLVT at most 32% of cells | 23.9% queue, 9.0% flow, 6.5% top, final databases | 12 | met |
| clock pin slew 60 ps at TT | 16.7 ps (`tm_queue`, sign-off) | 12 | met for `tm_queue` |
| static IR drop 1% in a partition | 0.50% (`tm_queue`, sign-off) | 12 | met for `tm_queue` |
| about 126,000 placed cells, 36 SRAMs | 207,028 cells (taps included), 36 SRAMs | 10 | open |
| outline 6:1 | 760.806 by 126.630 um (6.01:1), built and placed | 10 | met when placed |
| utilization 52% per routed partition | 49.5% (`tm_queue`, sign-off), 53.9% (`tm_flow` final) | 12 | open |
| top channels at most 10 um | 8.64 to 9.99 um (routed top) | `check-channels`, run 12 | met |
| flat timing across the levels, every mode at SS and FF | setup -55.5 ps, hold -27.8 ps (SS) and -20.9 ps (FF), skew 96.6 ps against 50 on the final netlists and parasitics | `check-flat`, run 12 | open |
| `tm_flow` global route without overflow | 304 after repair (140 before) | 9, 12 | open |
| `signoff run` of every level | `tm_queue` SIGNOFF PASS (27 checks); `tm_flow` SIGNOFF FAIL (22 pass; structure, routing, lvs, slack, electrical fail); the top's run had 17 pass and 6 fail before its DRC, and no verdict | 12 | open |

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

Closed: the specification and review table, the RTL of every level, the
top-level testbench with its reference model (all 12 runs pass, coverage and
mutants above their bars at every level), constraints by mode, the flow of
the partitions from synthesis to GDS with an ECO stage, the queue partition
signed off (run 12, as in run 8), the scan chains within their limits and a
shift simulation through all 16 on the final netlists, the 6:1 outline
built, and the top routed without a marker, with its GDS (run 12).

Open, in the order the next work takes them:

- The flow partition's timing and sign-off. Run 12 repeats run 9 up to its
  detailed route (global routing leaves 304 overflows after repair), and
  after the ECO stage's full reroute the final database misses setup by
  43.2 ps (98 endpoints at sign-off, from `u_sched.close_index` into the admit and
  enqueue registers) and hold by 4.4 ps, with 22 router markers at the
  schedule macros. Its floorplan keeps the macros paired by group, a
  departure from review finding R8's fix that has not been reviewed again.
  Its utilization is 53.9% against 52%.
- The top's tree, balanced again on the partitions' final views, and its
  sign-off. Flat timing on the final data misses by 55.5 ps setup and
  27.8 ps hold with 96.6 ps of skew, and the far queue copies' scan pins
  need more than the 700 ps that the partition leaves outside (run 12).
  The flow partition reads none of its `lku_tag` inputs and the top reads
  no `apb_penable`, both for the RTL freeze. The
  top's own layer check finds its signal wires over the partitions' 2.16 um
  side margins, which their abstracts leave open on M1 to M5 (848 groups of
  shapes, run 12). The queue partition's final layout has no wire or strap
  in those margins; the flow partition's and the top's DRC on the merged
  layout are still to be seen. The 40 um bump pitch rests
  on an estimate that the IR analysis has not confirmed.
- Departures: 228 per 1,000 cycles on the lowest port against 500, with all
  four ports busy. The schedule side has one look-up lane and 12 in-flight
  entries for the four ports, and the two lanes and `2 * (12 + E)` entries
  that 0.5 a port needs do not fit the flow partition's scan budget (review
  finding F1).
- The block places 207,028 cells against about 126,000, and the queue
  partition routes to 49.5% against 52%. RTL freeze waits for the flow
  partition's timing.
- `make signoff` has not been run from a clean checkout; `runs/signoff.csv`
  holds both partitions' figures from their sign-off runs with `--record`.

`signoff/pending` lists each miss with its figure.
