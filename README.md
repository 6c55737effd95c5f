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

The design is not signed off. The RTL, testbench, constraints and the flow
through placement of every level exist; clock trees, routing, GDS and sign-off
are the next work. The layout figures come from run 3 in
[runs/](runs/index.rst) (partitions at commit `9fed201`, the top at `9e50009`), and
the bench figures from `signoff run --only lock,design,bench` at commit `6e758b1`,
where 11 of the 12 runs pass.

| target (specification) | measured | run | state |
|---|---|---|---|
| 1.176 ns at SS, placed setup slack no worse than -59 ps | `tm_queue` +42.1 ps, `tm_flow` +19.8 ps, top -113.9 ps | run 3 | top open |
| 60 ps setup slack into and out of every SRAM in `func` | 673 / 806 ps (`tm_queue`), 330 / 315 ps (`tm_flow`) | run 3 | met, estimate |
| arrivals, 1,000 per 1,000 cycles | 1,000 | bench `workload` | met |
| departures, 500 per 1,000 cycles on the lowest port | 228 | bench `workload` | open |
| verdict within 10 cycles | 9 | bench `latency` | met |
| BIST of all 36 SRAMs within 12,000 cycles | 5,302 (5,352 started in traffic) | bench `bist` | met |
| 16 scan chains, none over 1,600 flops | 3 x 1,468 per queue, 3 x 1,488 flow, 1 x 1,120 top | run 3 | met, stitched |
| SLVT at most 32% of cells | 19.9% queue, 6.9% flow, 3.2% top, 15.5% in all | run 3 | met |
| about 126,000 placed cells, 36 SRAMs | 198,846 cells (15,115 taps), 36 SRAMs | run 3 | open |
| outline 6:1 | 917.5 by 107.2 um, 8.6:1 | run 3 | open |
| utilization 52% per routed partition | 46.7% and 49.3% placed, not routed | run 3 | open |
| `tm_flow` global route without overflow | 40,941 overflows on M2 and M4 | run 2 | open |
| IR drop 3% per rail, hold at FF, routing, GDS | not run | | open |
| `signoff run` at every level | only `lock`, `design`, `bench` and `--early` run | | open |

## Test command

    make ci

`.ci/run` installs what it needs and calls it. It runs `signoff run --only
lock,design,bench` on the top, the queue partition through placement and scan
stitching with its own placement and floorplan checks (and a rotated-macro
case that must fail), and `signoff run --early` on every level.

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
| `tests/` | the four-state check and the project's own failing cases |
| `constraints/` | SDC of each level, modes `func`, `bist` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage; `flow/top/` assembles the top |
| `Makefile`, `mk/` | `make place` (partitions), `make top`, `make ci`, own checks |
| `signoff/`, `designs/` | sign-off configurations and design files of the three levels |
| `scripts/` | the project's own checks (floorplan, SLVT share, SRAM slack) |
| `doc/` | specification, interface, partitions, floorplan, design review |
| `runs/` | the table of runs and their records |

## Open

Closed: the specification and review table, the RTL of every level, the
top-level testbench with its reference model, constraints by mode, the flow
through placement of every level at full size, CI, and the scan chains within
their limits.

Open, in the order the next work takes them:

- Departures. With all four ports busy, each departs at about 0.23 per cycle
  against the specification's 0.5, because the flow partition has one
  look-up lane for the four ports, and a queue partition issues a heap
  replace at most every two cycles (every four where replaces share a path
  into the SRAM levels, the second review's case S2). Both remedies cost
  flops that the scan budget does not have yet (see the specification,
  "Rates").
- The flow partition does not route: 40,941 global-route overflows on M2 and
  M4 beside its macro columns (design-review finding R8, run 2). Its floorplan
  must change, together with the 6:1 outline, which the block misses at 8.6:1
  because it is 1.58 times the planned cell count.
- The top misses placed timing by 113.9 ps on three scan outputs outside
  shift (run 3).
- The bench's `order` run fails: a flow that returns to a busy port waits
  behind 96 departures against a bound of 8. The schedule side's trace shows
  the flow accepted at the pins five departures before it leaves, and the
  bench counts from the cycle in which it queued the packets, so the cause is
  not settled. Mutants need a passing bench and are not in CI yet.
- Clock trees, hold, routing, GDS, hand-off views, IR drop, flat timing, the
  scan shift simulation and a whole `signoff run` of every level have not
  been run. Coverage is not in CI yet.
- RTL assertions in the queue partition, `tm_sram`, `tm_sram_group` and the
  arrival path can fire before reset from a random initial state; those of
  the schedule side wait for reset.

`signoff/pending` lists each miss with its figure.
