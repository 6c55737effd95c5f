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

The design is not signed off as a whole. The RTL was frozen at `2e8432b`
(see [doc/spec.rst](doc/spec.rst)) and has had one change since, with its
reason from a sign-off report (`c4b53ab`). Both partitions pass sign-off in
run 20 (`a3f8582`, see [runs/](runs/index.rst)): the queue partition at
+32.5 ps setup and +1.0 ps hold, the flow partition at +11.5 ps and +5.4 ps
with no routing marker. The top fails only on slack: two outputs from the
core reset synchronizer miss setup by 29.2 ps, while hold (+0.1 ps at FF),
DRC, LVS, routing, clocks, IR drop (1.84%) and the levels check pass. Run 20
started from a copy of run 19's build folder, so its partitions reran from
their ECO stage and the top from its floorplan; run 19 (`5f9a8a3`) is the
last `make signoff` from an empty build folder. The figures below come from
run 20 unless a row names another. The bench
passes all 12 runs, with coverage and mutants in CI. The bench figures come
from `signoff run --only lock,design,bench` at `2e8432b` and again in run
19's sign-off, and the coverage and mutant figures from the runs listed in
[doc/verification.rst](doc/verification.rst).

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, setup slack not negative, every mode | `tm_queue` +32.5 ps, `tm_flow` +11.5 ps; top -29.2 ps at output `dep0_valid` (sign-off) | 20 | partitions met |
| hold at FF | `tm_queue` +1.0 ps, `tm_flow` +5.4 ps, top +0.1 ps (sign-off) | 20 | met |
| 60 ps setup slack into and out of every SRAM in `func` | at least 484.1 ps (`tm_queue`) and 387.0 ps (`tm_flow`), final databases, `check-sram-slack` | 20 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 226 | bench `workload` | open (review finding F1) |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles, a failing macro named | 5,302 (5,352 started in traffic); `bist_stuck` names every stuck macro | bench `bist`, `bist_stuck` | met |
| coverage 90% of lines and branches | 98.9% and 98.0% | sign-off `coverage` ([verification](doc/verification.rst)) | met |
| mutants, 26 of 30 and 14 of 20 | `tm_queue` 28 and 20, `tm_flow` 29 and 16, top 28 and 18 (run 17); the sign-off `mutants` check passes at every level in runs 19 and 20 | sign-off `mutants`, runs 17, 19 and 20 | met |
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
| `signoff run` of every level | `tm_queue` and `tm_flow` SIGNOFF PASS (27 checks each); top SIGNOFF FAIL (27 pass; slack) | 20 | partitions met, top open |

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

Closed: the specification and review table, the RTL of every level, frozen
at `2e8432b` with the outline from run 12's routed area and one change
since (`c4b53ab`), the top-level testbench with its reference model (all 12
runs pass, coverage and mutants above their bars at every level),
constraints by mode, the flow of every level from synthesis to GDS with an
ECO stage of repair passes, `make signoff` as one command from an empty
build folder (runs 17 and 19), both partitions signed off inside
`make signoff` (run 20), the top's DRC, LVS, routing, clocks, setup and IR
drop, hold and levels, the scan chains within their limits with a shift
simulation through all 16, and the project's own checks for utilization,
channels, layers, SLVT share and SRAM slack on run 20's data.

Open, in the order the next work takes them:

- The top misses setup by 29.2 ps at `dep0_valid` and `hl0_ready`, from
  the core reset synchronizer through the reset's buffer tree; the flow's
  own report read these outputs at +10.5 ps, so its output budget on this
  path differs from sign-off's.
- Flat timing (`check-flat`): the top's port 1 into the flow partition
  misses by 46.5 ps, since the ECO stage's clock delay put the flow
  partition's flops 16 ps after the top's; clock skew 81.3 ps at SS and
  78.0 ps at FF against 50; `u_queue3/scan_out` 866.6 ps against 850.
- Global route keeps overflows after repair: 96 in the flow partition, over
  the back-to-back schedule macros, and 120 at the top, in the north channel
  over the flow partition. The flow partition's floorplan keeps the macros
  paired by group, a departure from review finding R8's fix that has not
  been reviewed again.
- Departures: 226 per 1,000 cycles on the lowest port against 500, with all
  four ports busy. The schedule side has one look-up lane and 12 in-flight
  entries for the four ports, and the two lanes and `2 * (12 + E)` entries
  that 0.5 a port needs do not fit the flow partition's scan budget (review
  finding F1).
- The block places 216,791 cells, taps included, against about 126,000 (run 13).

`signoff/pending` lists each miss with its figure.
