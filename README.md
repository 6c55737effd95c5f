# Huila-TM

Huila-TM is the egress traffic manager of one four-port 100GbE group of a
12.8 Tb/s switch, in ASAP7 at 850 MHz. It meters every arrival with a per-flow
single-rate three-color policer and per-class WRED, returns a verdict, and
schedules the flows of each port by self-clocked fair queueing in a register
sorter over a 1,023-node heap, four fifths of which lie in SRAM. Packets stay
in the packet buffer; the block handles flow tags only. It is built as a top
level, `huila_tm`, with four copies of the queue partition `tm_queue` and one
flow partition `tm_flow`, 36 SRAMs, memory BIST and scan.

![placed top level](runs/images/r03_huila_tm_placed.png)

The design is not signed off. The queue partition is routed to GDS and has
had two whole `signoff run`s (run 7: 21 checks pass; a router short, clock
slew, IR drop and the record remain, each listed in `signoff/pending`). The flow partition does not yet route (682 global-route
overflows in run 6), so neither it nor the top has a GDS. The bench passes all 12 runs, with coverage and mutants in
CI. The layout figures come from runs 3 to 5 in [runs/](runs/index.rst)
(run 7: `tm_queue` at `accd580` with the floorplan of `d4d9ecd`, signed off
at `7b5b71f`; run 6: `tm_flow`'s floorplan), the top's from its global route on placed partition views at
`b95c399`, and the bench figures from `signoff run --only
lock,design,bench,coverage,mutants` at `9ad9979`.

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` routed +12.0 ps (sign-off); `tm_flow` placed +2.7 ps; top -62.2 ps at global route | 7, 6, top | partitions met where built, top open |
| hold at FF | `tm_queue` routed +7.2 ps (sign-off) | 7 | met for `tm_queue` |
| 60 ps setup slack into and out of every SRAM in `func` | 444.3 / 756.5 ps (`tm_queue` routed), 323 / 362 ps (`tm_flow` placed) | 7, 5 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 228 | bench `workload` | open (review finding F1) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.5% and 97.5% | sign-off `coverage` | met |
| mutants, 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | sign-off `mutants` | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,468 per queue, 3 x 1,488 flow, 1 x 1,120 top; 16 of 16 shift | scan shift on placed netlists | met on placed netlists |
| SLVT at most 32% of cells | 19.1% queue routed, 8.0% flow placed, 4.5% top | 4, 5 | met |
| clock pin slew 60 ps at TT | 71.9 ps at 34 pins (`tm_queue`) | 7 | open |
| static IR drop 1% in a partition | 1.08% (`tm_queue`) | 4, 7 | open |
| about 126,000 placed cells, 36 SRAMs | 198,846 cells (15,115 taps), 36 SRAMs | 3 | open |
| outline 6:1 | 760.8 by 126.6 um (6.01:1) computed from the 108 um partitions, not built | 5 | open |
| utilization 52% per routed partition | 49.6% (`tm_queue`) | 7 | open |
| top channels at most 10 um | 9.72 to 9.99 um (placed top of run 3) | `check-channels` | met where built |
| flat timing across the levels, every mode at SS and FF | setup -88.2 ps, hold -12.0 ps on placed data with ideal clocks | `check-flat`, run 3 data | open |
| `tm_flow` global route without overflow | 682 overflows | 6 | open |
| `signoff run` of every level | `tm_queue` whole run FAIL: one router short, clock slew, IR drop, no record (21 checks pass); `tm_flow` and the top only `--early` | 7 | open |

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
mutants above their bars), constraints by mode, the flow of the partitions
from synthesis to GDS with an ECO stage, the queue partition routed to GDS
with a whole sign-off run on record, the scan chains within their limits and
a shift simulation through all 16.

Open, in the order the next work takes them:

- The flow partition does not route: 682 global-route overflows (run 6), most
  of them over the two schedule macros under its pins, after its macros were
  paired by group instead of by bank (a departure from review finding R8's
  fix that has not been reviewed again). Its worst placed path is +2.7 ps,
  from `arr_valid`. Its cell count is 2.3 times the plan's.
- Departures: 228 per 1,000 cycles on the lowest port against 500, with all
  four ports busy. The schedule side has one look-up lane and 12 in-flight
  entries for the four ports, and the two lanes and `2 * (12 + E)` entries
  that 0.5 a port needs do not fit the flow partition's scan budget (review
  finding F1).
- The queue partition's sign-off misses (run 7): one M4 short at a macro's
  pin strip, clock slew 71.9 ps against 60 at TT after routing, IR drop 1.08%
  against 1% at the corner macro, and no `runs/signoff.csv` yet.
- The top: -62.2 ps at global route on `dep<p>_ready` into the queue
  partitions, whose departure budget equals the block's and leaves nothing
  for the top (a budget below 530 ps, or a register at the partition pin),
  then detailed routing, GDS and sign-off once both partitions are routed.
  The 40 um bump pitch rests on an estimate that the IR analysis has not
  confirmed.
- The block is 1.58 times the planned cell count, and the 6:1 outline is only
  computed. RTL freeze waits for a routable flow partition.
- Flat timing across the levels, the project's layer and channel checks and
  the scan shift simulation have run only on placed or estimated data, since
  no routed top exists. On that data flat timing misses by -88.2 ps (setup)
  and -12.0 ps (hold), and the queue partition's port budgets for `dep_*` and
  the scan pins are not met in the flat design, because they equal the
  block's and leave nothing for the top.

`signoff/pending` lists each miss with its figure.
