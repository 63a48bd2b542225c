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

**Both levels pass sign-off; the design is not signed off.** `signoff run
signoff/rde_slice.toml` ends in SIGNOFF PASS with all 29 checks (5 not
applicable), on the slice built by the flow of commit `84ff3ea` and recorded
at commit `ba30af5`. `signoff run signoff/rde_top.toml --record` ends in
SIGNOFF PASS with 29 checks (5 not applicable) on top run 4, built by the flow
of this commit (`runs/top-03-slice-grid.rst`, verdict lines in
`runs/signoff-rde_top.txt`). The RTL is frozen at commit `4a68b73`
(`runs/rtl-freeze.rst`). The slice is 143.3 by 100.2 um (14,360 um2) and the
top 329.7 by 211.6 um (69,752 um2).

The design counts as signed off only when the own checks pass as well. These
stay open, each in `signoff/pending` with its figure and cause:

- Flat skew over both levels: 214 ps at SS and 97 ps at FF against 100. Each
  slice spreads its sinks over 110 ps, and about twenty spine registers by the
  south edge land up to 100 ps after the rest.
- Slice clock window (110 ps over all sinks against 60) and slice utilization
  at placement (47.8% against 54%).

| target | limit | measured | source |
|---|---|---|---|
| throughput, round-robin workload | 1950 blocks per 1000 cycles | 2000 | bench `+test=workload` |
| lanes per slice | 8 to 16 | 16 | bench |
| ingress to egress latency | 20 cycles | 17 | bench `+test=latency` |
| slice port to write-back of both halves | 8 cycles | 5 | `make wb-latency` |
| slice setup at SS, 5% OCV | 0 ps | +15.9 ps | slice sign-off |
| slice hold, every mode and corner | 0 ps | +5.1 ps at FF | slice sign-off |
| slice IR drop, VDD and VSS | 0.5% | 0.35% and 0.33% | slice sign-off |
| slice clock window, all sinks | 60 ps | 110 ps (SRAMs 344 to 373 ps, flops 385 to 455 ps, SS) | extracted slice, `runs/top-03-slice-grid` |
| slice utilization at placement | 54% | 47.8% (53.0% after the tree, repair and ECO) | `make check-floorplan` |
| top setup at SS and hold, every mode and corner | 0 ps | 0.0 ps and +9.5 ps | top sign-off, run 4 |
| top clock-pin slew at TT | 60 ps | passes | top sign-off, run 4 |
| top IR drop, VDD and VSS | 2.0% | 1.57% and 1.77% | top sign-off, run 4 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean | top sign-off, run 4 |
| insertion, port to any sink, flat | 595 ps | 591 ps at SS, 346 ps at FF | `make flat-timing`, run 4 |
| skew, flat | 100 ps | 214 ps at SS, 97 ps at FF | `make flat-timing`, run 4 |
| hold buffers | 10% of cell area | slice 5.6%, top 5.6% | `make hold-share` |
| SLVT cells | 32% | slice 11.7%, top 14.9% | `make vt-share` |
| idle standard-cell power | 15% of full load | 5.76% (3.63 of 63.0 mW) | `make idle-power` |
| scan shift through every chain, flat routed netlists | all chains | 8 of 8 at each level | `make scan-shift` |
| no unknown control output after reset (Icarus, four-state) | none | none | `make reset4` |

The slice's figures come from the build of commit `84ff3ea`
(`runs/slice-05-eco.rst`). The top's figures marked "run 4" and flat timing
come from top run 4, built by the flow of this commit. The other own checks
(scan, shares, utilization, idle power) come from the build of commit
`e0f1709` (`runs/top-02-grid-and-tree.rst`) and were not run again on run 4.
The bench figures come from the current commit. Figures that rest on the SRAM
models are estimates, because their timing views are typical only and their
power is the planned 3.0 and 1.0 mW.

## Known weaknesses

- Scan shift, idle power, the hold-buffer and SLVT shares and the floorplan
  check were not run again on top run 4.
- The slice's clock tree spreads its sinks over 110 ps (the plan allows 60).
  Its SRAMs land 40 to 75 ps ahead of the flops' mean, not 20 to 40, and they
  cannot simply move later, because their read paths have only 16 to 60 ps of
  setup slack.
- The tree builder hangs about twenty spine registers by the south edge on a
  leaf 170 um away, and the repeaters on that wire land them 100 ps late, 4 ps
  inside the insertion limit.
- The slice closes setup by 15.9 ps only after the ECO stage swaps 413 cells
  on near-critical paths to a faster flavour. The margin before the ECO was
  -13.2 ps.
- Mutation testing passes its bars, but these mutants survive the bench: the
  clock-gate enables of the slice and the egress stuck at 1 (they change power
  alone, which no port shows), the order of a returned credit against the
  clear's credits, and a constant bit in the scheduler's bank compare.
- The senders' rules (one block per contributor, slot and round; a flush only
  with every job stopped) cannot be checked by the engine. The bench keeps
  them where a run says so and breaks the first on purpose elsewhere.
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
| `signoff run signoff/NAME.toml --record` | a level's sign-off, writing its main figures to `runs/signoff.csv` for the record check |
| `make flat-timing` | flat timing over both levels at SS and FF, with insertion and skew per slice and SRAM group |
| `make reset4`, `make wb-latency`, `make scan-shift`, `make vt-share`, `make hold-share`, `make idle-power`, `make check-floorplan` | the own checks of what `signoff` does not measure |

Make `build/` a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes.
