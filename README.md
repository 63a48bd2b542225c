# Kava-RDE

Kava-RDE is a compressed-gradient reduction engine for a training-fabric
switch, in ASAP7 at 1.1 GHz (909 ps). Senders compress each block of 32
gradient elements to 32 sign bits and a BF16 scale; the engine sums the blocks
that up to 15 contributors send to one slot, by majority vote or scaled sum,
and returns one re-encoded block per completed slot. It is one top level,
`rde_top`, with the ingress parser, job table, steering and egress in a
central spine, and one hardened partition, `rde_slice`, placed four times as
two mirrored pairs. Each slice holds 16 accumulate-and-vote lanes, six
256x128 SRAMs in two banks and one 256x32 metadata SRAM.

![Routed top: four slices mirrored about the central spine, bank macros along each slice's far edge](runs/rde_top.png)

The documents are in `doc/`: the specification with its floorplan, clocking
and budgets (`doc/spec.rst`), the ports and ordering rules
(`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
design review (`doc/design_review.rst`). Runs and their records are in
`runs/`.

## Status

**Not signed off.** Both levels are routed to GDS. The slice's whole sign-off
run ends in SIGNOFF FAIL on four checks, each listed in `signoff/pending` with
its figure and cause: setup at SS (-95 ps, from SRAM clock pins that land
late), clock port skew and slew, static IR drop and five port buffers. The top
routed with no DRC marker and setup met in the flow, but hold misses by
-32.5 ps at FF, and flat timing over both levels shows 562 ps of insertion
(met) with 172 ps of skew (not met). The top's database was routed from the
clock stage before the port buffers were added to `flow/top_cts.tcl`, so a
clean `make` rebuilds the top from its clock tree. The top's sign-off run
passes 19 checks (setup among them, and LVS on the corrected GDS) and fails
equivalence and RTL match (the rewired slice scan inputs, and a constant flop
at bit 47 of the egress capture), port buffers, shift-mode hold (-11.2 ps),
clock-pin slew at TT and IR drop (VDD 2.48% and VSS 3.78% against 2.0%). Its
DRC, mutants and faults had not finished when the session closed. The
engine's idle power was not measured, because it needs the top's power run in
the idle window. The slice's figures come
from the flow and sign-off of commit `9270f56`, the top's and the flat figures
from the run recorded in `runs/top-01-clock-tree.rst` (flow of commit
`e2bc237`), and the bench figures from the current commit.

| target | limit | measured | source |
|---|---|---|---|
| throughput, round-robin workload | 1950 blocks per 1000 cycles | 2000 | bench `+test=workload` |
| lanes per slice | 8 to 16 | 16 | bench |
| ingress to egress latency | 20 cycles | 17 | bench `+test=latency` |
| slice port to write-back of both halves | 8 cycles | 5 | `make wb-latency` |
| slice setup at SS, 5% OCV | 0 ps | -95.5 ps (266 endpoints) | `signoff run`, slice |
| slice hold at FF and SS | 0 ps | +0.5 ps | `signoff run`, slice |
| slice clock window, SRAM pins included | 60 ps | 121 ps (flow estimate) | slice final report |
| insertion, port to any sink, flat | 595 ps | 562 ps at SS, 382 ps at FF | `make flat-timing` |
| skew, flat | 100 ps | 172 ps at SS, 140 ps at FF | `make flat-timing` |
| slices' windows aligned | 10 ps | 8 ps at SS | `make flat-timing` |
| flat setup at SS | 0 ps | -95.5 ps (slice SRAM paths) | `make flat-timing` |
| flat hold at SS and FF | 0 ps | -60.8 and -21.7 ps | `make flat-timing` |
| top setup at SS and hold at FF | 0 ps | 0.0 and -32.5 ps (flow final, extracted) | top flow |
| hold buffers, top | 10% of cell area | 6.2% | top flow final |
| SLVT cells, top | 32% | 10.9% | top flow final |
| hold buffers, slice | 10% of cell area | 9.4% | `make hold-share` |
| SLVT cells, slice | 32% | 18.3% | `make vt-share` |
| static IR drop, slice | 0.5% per rail | VDD 0.64%, VSS 1.14% | `signoff run`, slice |
| slice utilization | 54% | 48.4% placed | `make check-floorplan` |
| idle standard-cell power | 15% of full load | slice alone 3.4%; engine not measured | `signoff run --only power`, slice, workload and idle runs |
| slice power, steady workload window | none | 54.4 mW, of which 40.8 mW SRAM (estimate) | `signoff run --only power`, slice |

Closed at the slice: lock, design, bench, coverage, mutants, gate-level
simulation, size, structure, equivalence, RTL match, crossings, placement,
macros, grid, routing, parasitics, corners, sdc, constraints, exceptions,
power, DRC and LVS (ASAP7 has no LVS deck and no antenna rules; the SRAMs are
abstracts without layout). Figures that rest on the SRAM models are estimates,
because their timing views are typical only and their power is the planned
3.0 and 1.0 mW.

## Known weaknesses

- The flow's own final timing of the slice read +32 ps where sign-off's fresh
  extraction reads -95 ps, so the flow's figures are not yet a safe guide to
  sign-off's.
- Mutation testing passes its bars, but these mutants survive the bench: the
  slice's and the egress's clock-gate enables stuck at 1 (they change power
  alone, which no port shows), the order of a returned credit against the
  clear's credits, the scheduler's bank compare constant, and the end of the
  metadata clear, whose effect the zero-filled SRAM models hide. A directed
  case for the encoder's overflow compare was added after the run.
- The SRAM models have typical timing only and no layout, so DRC and LVS see
  them as abstracts.

## Building and testing

The project needs the machine's EDA tools where they lie: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, and the sign-off command
`signoff`, which judges every level and is the project's sign-off.

| command | does |
|---|---|
| `bash .ci/run` | the test command: lock, design and bench of both levels, the slice through global placement, `signoff --early` on both levels, the floorplan, reset and write-back checks |
| `make` | both levels from RTL to GDS and views |
| `make slice`, `make top` | one level |
| `make signoff` | every level from a clean checkout, then `signoff run` on each and the own checks |
| `make flat-timing` | flat timing over both levels at SS and FF, with insertion and skew per slice and SRAM group |
| `make reset4`, `make wb-latency`, `make scan-shift`, `make vt-share`, `make hold-share`, `make idle-power`, `make check-floorplan` | the own checks of what `signoff` does not measure |

Make `build/` a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes.
