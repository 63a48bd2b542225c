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

**Both levels pass sign-off, and every own check passes but two: the design
is not signed off.** On the builds of this commit's flow (slice run 6, top run
5), `signoff run signoff/rde_slice.toml --record` ends in SIGNOFF PASS with 28
checks and `signoff run signoff/rde_top.toml --record` in SIGNOFF PASS with 29
checks (verdict lines in `runs/signoff-rde_slice.txt` and
`runs/signoff-rde_top.txt`, records `runs/slice-06-clock-window.rst` and
`runs/top-04-clock-balance.rst`). Flat timing over both levels passes at SS
and FF, with 77.6 ps of skew. The RTL is frozen at commit `4a68b73`
(`runs/rtl-freeze.rst`). The slice is 143.3 by 100.2 um (14,360 um2) and the
top 329.7 by 211.6 um (69,752 um2).

Open, each in `signoff/pending` with its figure and cause:

- Slice clock window: 72 ps over all sinks of a slice against the plan's 60.
  The clock ECO reached 57.6 ps, and the Vt swaps of the next ECO round,
  which also reach clock buffers on near-critical launch paths, pulled part
  of it back.
- Slice utilization at placement: 47.8% against 54%.

| target | limit | measured | source |
|---|---|---|---|
| throughput, round-robin workload | 1950 blocks per 1000 cycles | 2000 | bench `+test=workload` |
| lanes per slice | 8 to 16 | 16 | bench |
| ingress to egress latency | 20 cycles | 17 | bench `+test=latency` |
| slice port to write-back of both halves | 8 cycles | 5 | `make wb-latency` |
| slice setup at SS, 5% OCV | 0 ps | +14.6 ps | slice sign-off, run 6 |
| slice hold, every mode and corner | 0 ps | +5.0 ps at FF | slice sign-off, run 6 |
| slice IR drop, VDD and VSS | 0.5% | 0.36% and 0.33% | slice sign-off, run 6 |
| slice clock window, all sinks | 60 ps | 72 ps (SRAMs 391 to 406 ps, flops 384 to 457 ps, SS) | extracted slice, run 6 |
| slice utilization at placement | 54% | 47.8% (53.4% in the final slice) | `make check-floorplan` |
| top setup at SS and hold, every mode and corner | 0 ps | 0.0 ps and +7.4 ps | top sign-off, run 5 |
| top clock-pin slew at TT | 60 ps | passes | top sign-off, run 5 |
| top IR drop, VDD and VSS | 2.0% | 1.57% and 1.78% | top sign-off, run 5 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean | top sign-off, run 5 |
| insertion, port to any sink, flat | 595 ps | 520.9 ps at SS, 333.2 ps at FF | `make flat-timing`, run 5 |
| skew, flat | 100 ps | 77.6 ps at SS, 72.7 ps at FF | `make flat-timing`, run 5 |
| hold buffers | 10% of cell area | slice 5.8%, top 5.7% | `make hold-share` |
| SLVT cells | 32% | slice 12.9%, top 14.6% | `make vt-share` |
| idle standard-cell power | 15% of full load | 5.74% (3.79 of 66.0 mW) | `make idle-power` |
| scan shift through every chain, flat routed netlists | all chains | 8 of 8 at each level | `make scan-shift` |
| no unknown control output after reset (Icarus, four-state) | none | none | `make reset4` |

All layout figures and own checks come from slice run 6 and top run 5, built
by the flow of this commit; `make reset4` and `make wb-latency` were run on
its RTL and synthesized netlists, and the bench figures come from the current
commit. Figures that rest on the SRAM models are estimates, because their
timing views are typical only and their power is the planned 3.0 and 1.0 mW.

## Known weaknesses

- The slice's sinks span 72 ps, not 60. The SRAMs' read paths are the
  slice's critical paths, so the clock ECO moves their capturing registers
  with them, and the following Vt swaps reach clock buffers too. Keeping clock
  cells out of those swaps is the next step.
- The spine's clock stage re-hangs registers that the tree builder put on far
  leaves, one BUFx8 each. This repairs a poor clustering after the fact.
- The slice closes setup by 14.6 ps only after the ECO rounds swap near-critical
  cells to a faster flavour (413 cells before the clock ECO, 554 after it).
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
