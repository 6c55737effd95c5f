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

The design is not signed off as a whole. The RTL was frozen at `2e8432b`
(see [doc/spec.rst](doc/spec.rst)) and has had one change since, with its
reason from a sign-off report (`c4b53ab`). Run 17 (`ddae8bc`, see
[runs/](runs/index.rst)) is the first `make signoff` as one command: every
level from an empty build folder to GDS, `signoff run` of each, and the
project's own checks. It fixed run 16's top DRC (no M4.W.3 marker), the
top's IR drop (1.83% VDD, 1.79% VSS against 2%), the flow partition's
router markers and clock slew, and brought the flow partition to -10.7 ps.
No level passes sign-off in it. The flow partition fails on setup
(-10.7 ps from `arr_valid`) and IR drop (1.07% against 1%). The queue
partition fails on setup (-35.9 ps) and hold (-13.2 ps), because run 17's
budget change gave `scan_en` 850 ps and the repair spent itself on the
scan-enable tree; with that fixed (`3ee9930`), run 18 built the queue
partition alone to +18.6 ps, failing only hold at three `scan_in` pins
(-20.7 ps). The top passes setup (+53.7 ps), DRC, LVS, routing and IR
drop, and fails on one hold endpoint (-19.5 ps), 15 `apb_clk` pins over
the clock slew limit (65.9 ps) and the partitions' levels. Run 16's queue
partition (SIGNOFF PASS at `3854242`) remains the last signed-off
partition. The figures below come from run 17 unless a row names another.
The bench passes all 12 runs, with coverage and mutants in CI. The bench
figures come from `signoff run --only lock,design,bench` at `2e8432b` and
again in run 17's sign-off, and the coverage and mutant figures from the
runs listed in [doc/verification.rst](doc/verification.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` -35.9 ps (run 17), +18.6 ps (run 18), +11.1 ps (run 16, signed off); `tm_flow` -10.7 ps on 12 endpoints; top +53.7 ps (sign-off) | 17, 18 | top met, partitions open |
| hold at FF | `tm_queue` -13.2 ps (run 17), -20.7 ps at three `scan_in` pins (run 18); `tm_flow` +5.9 ps; top -19.5 ps on one scan path (sign-off) | 17, 18 | `tm_flow` met |
| 60 ps setup slack into and out of every SRAM in `func` | at least 485.6 ps (`tm_queue`) and 359.8 ps (`tm_flow`), final databases, `check-sram-slack` | 17 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 226 | bench `workload` | open (review finding F1) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.9% and 98.0% | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | `tm_queue` 28 and 20, `tm_flow` 29 and 16, top 28 and 18 | sign-off `mutants`, run 17 | met |
| 16 scan chains, none over 1,600 flops, shift through all | 3 x 1,465 per queue, 3 x 1,488 flow, 1 x 1,048 top; 16 of 16 traced and shifted | `scan-shift` on the final netlists, run 17 | met |
| SLVT at most 32% of cells | 28.2% queue, 9.4% flow, 6.5% top, final databases, `check-slvt` | 17 | met |
| clock pin slew 60 ps at TT | `tm_queue` 21.2 ps; `tm_flow` 37.4 ps; top 15 `apb_clk` pins over, worst 65.9 ps (sign-off `clocks`) | 17 | met for both partitions |
| static IR drop 1% in a partition, 2% at the top | `tm_queue` 0.40%, `tm_flow` 1.07% (VDD, at two stacked SRAM clock buffers); top 1.83% (VDD) and 1.79% (VSS) | sign-off `ir`, 17 | met for `tm_queue` and the top |
| about 126,000 placed cells, 36 SRAMs | 216,791 cells (taps included: 37,617 per queue partition, 54,356 flow, 11,967 top), 36 SRAMs | 13 | open |
| outline 6:1 | 744.66 by 126.63 um (5.9:1) at the RTL-freeze outlines | 13 | met when placed |
| utilization 52% per routed partition | 53.3% (`tm_queue`, after run 17's repair on the scan-enable tree), 52.0% (`tm_flow`), `check-utilization` | 17 | `tm_flow` met |
| top channels at most 10 um | 16 channels, none over 10 um (routed top) | `check-channels`, run 17 | met |
| flat timing across the levels, every mode at SS and FF | setup -35.9 ps (inside the queue partition), hold +0.9 ps at SS and -19.5 ps on one endpoint at FF, skew 133.2 ps against 50; 7 queue pins over their budgets | `check-flat`, run 17 | open |
| `tm_flow` global route without overflow | 43 after repair (26 before) | 17 | open |
| `signoff run` of every level | `tm_queue` SIGNOFF FAIL (26 pass; slack); `tm_flow` SIGNOFF FAIL (25 pass; ir, slack); top SIGNOFF FAIL (slack, clocks, levels) | 17 | open |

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
at `2e8432b` with the outline from run 12's routed area and one change
since (`c4b53ab`), the top-level testbench with its reference model (all 12
runs pass, coverage and mutants above their bars at every level),
constraints by mode, the flow of every level from synthesis to GDS with a
two-pass ECO stage, `make signoff` as one command from an empty build
folder (run 17), the queue partition signed off once (run 16), the top's
DRC, LVS, routing, setup and IR drop, the scan chains within their limits
with a shift simulation through all 16, and the project's own checks on
run 17's data.

Committed after run 17 and not yet built at every level (run 18 built
only the queue partition, at `3ee9930` and again at `4f1abcb`):

- `3ee9930`: `scan_en` and `test_mode` keep 700 ps in the queue partition.
- `f5630c6`: the flow partition's arrival pins leave 300 ps outside (the
  top's path took 199 ps), for its -10.7 ps from `arr_valid`.
- `3dda1ba`: a macro's second clock buffer stands 5.4 um from the first,
  for the flow partition's 1.07% VDD drop at two stacked buffers.
- `fab327e`: the top's ECO stage balances the partitions' clock pins again
  on the extracted wires (run 17: partitions 19 to 48 ps before the top's
  flops at the final stage, against -10 to +4 ps after the tree).
- `4f1abcb`: the ECO stage puts a delay cell on each endpoint that the
  hold repair leaves (run 18's three `scan_in` pins, the top's one).
- `bd46187`: register clock pins with no buffer of their tree within
  25 um get a buffer beside them (the top's 15 `apb_clk` pins over 60 ps).
- `f034a30`: `make signoff` builds the partitions' typical views before
  the top's sign-off, which run 17 lacked (its top sign-off was run again
  for the checks that stopped on them).

Open, in the order the next work takes them:

- No level passes sign-off in one run: the next `make signoff` carries the
  changes above. The queue partition's run 18 at `4f1abcb` is recorded in
  [runs/r17_signoff.rst](runs/r17_signoff.rst).
- The top's `apb_clk` registers along the west channel lie up to 96 um from
  their tree's buffers, and 15 of their clock pins are over 60 ps at TT in
  run 17; `bd46187` is not yet built.
- Flat timing (`check-flat`): clock skew 133.2 ps across the levels
  against 50 ps, hold -19.5 ps on one scan path at FF, and 7 queue
  boundary pins just over their budgets (`enq_tag` 571 ps, `lkr_flow`
  607 ps, `lku_flow` hold -75.9 ps).
- The top's signal wires over the partitions' edges where they route, and
  its M5 supply shapes over the flow partition's west edge (`check-layers`).
- The flow partition's global route keeps 43 overflows after repair, over
  the back-to-back schedule macros; its floorplan keeps the macros paired by
  group, a departure from review finding R8's fix that has not been
  reviewed again.
- Departures: 226 per 1,000 cycles on the lowest port against 500, with all
  four ports busy. The schedule side has one look-up lane and 12 in-flight
  entries for the four ports, and the two lanes and `2 * (12 + E)` entries
  that 0.5 a port needs do not fit the flow partition's scan budget (review
  finding F1).
- The block places 216,791 cells, taps included, against about 126,000 (run 13).

`signoff/pending` lists each miss with its figure.
