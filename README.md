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

**Both levels end in SIGNOFF PASS, and every own check passes, on the
build of commit `feb154b`. A later clean rebuild did not repeat it and
missed two clock targets at the top; see Open below.** Since `feb154b` the
flow has changed only in the slice's clock ECO (commit `09670e9`); run on
run 9's input, the new stage wrote run 9's database byte for byte. The slice is run 9 of a clean rebuild of
commit `a76b19f`: a fresh clone with an empty build folder built both levels
from RTL to GDS and views, the slice and the top's placement under commit
`71bac31`, whose flow for those stages is the same, and the rest under
`a76b19f` by `make signoff SIGNOFF_JOBS=8` (slice run 9 came out byte for
byte the databases of the earlier incremental build;
`runs/clean-02-make-signoff.rst`). The top is run 14: run 11's routed
database from that clean rebuild, through the top's slew ECO stage as
commit `feb154b` has it, then fill, GDS and views (`runs/top-14-eco-ndr.rst`).
`signoff run signoff/rde_slice.toml --record` ends in SIGNOFF PASS with 28
checks and `signoff run signoff/rde_top.toml --record` in SIGNOFF PASS with
29, and the top's run again without `--record` with 30, its record check
among them (verdict lines in `runs/signoff-rde_slice.txt` and
`runs/signoff-rde_top.txt`). Flat timing over both levels passes setup,
hold, insertion, skew and the plan's three clock windows at SS and FF. The
RTL is frozen at commit `4a68b73` (`runs/rtl-freeze.rst`). The slice outline
was changed after the freeze to meet the plan's 54% utilization, with no RTL
change. The slice is 139.266 by 98.850 um (13,766 um2) and the top 321.604
by 208.866 um (67,172 um2).

Closed by commits `4612045` and `feb154b`: the top's ECO stage. The top's
flow had none, and the slice's slew round, tried on the routed top, stopped
in the detailed router (run 12). The top's stage repairs slew and
capacitance against its own extraction and the flow's 280 ps. In run 13 it
routed every net again, which took 17 minutes and moved the clock arrivals
by up to 1.4 ps. The router's stop came from the tree builder's
double-spacing rules on 72 clock nets: with them cleared, the reloaded top
reads no violation. The stage now clears them and routes only the nets it
touched. In run 14 it put 3 buffers on the `scan_en` net of the scan-in
gates (289.1 ps before) and routed 40 nets clean in 4 minutes, leaving the
clock's wires as run 11 routed them. The worst data slew at sign-off fell
from 0.2891 to 0.2758 ns.

Closed by commit `a76b19f`: the spine's registers inside the slices'
combined clock window. Top run 10 put one leaf of the spine's register tree
0.3 ps ahead of the window at FF. The clock stage now gives each leaf that
lands more than 10 ps ahead of its goal a buffer of the size that brings it
nearest, and aims the spine 4 ps earlier. The spine lands at 436.3 to
461.8 ps against the slices' 407.8 to 463.8 ps at SS, and at 259.9 to
276.1 ps against 255.4 to 287.4 ps at FF (`runs/top-10-early-leaves.rst`).
The third clean rebuild missed this window again at FF, and it is listed
in `signoff/pending` with the slices' alignment (see Open below).

Closed by commit `9f318ba`: slice utilization, 54.4% at placement against 54%,
with the slice's clock window met at 51.9 ps (`runs/slice-09-outline.rst`).

The test command (`bash .ci/run`) passed all 12 steps on commit `8faaa54`
in a fresh clone with an empty HOME, in about 12 minutes; after it only this
README, the run records and the wording of `signoff/pending` have changed. `make faults` caught
15 of 15 on the build of slice run 9 and top run 14.

Open: a clean rebuild does not repeat this build, and the last one missed
two of the plan's clock targets at the top (`runs/clean-03-make-signoff.rst`).
`make signoff SIGNOFF_JOBS=8` in a fresh clone of commit `340d468` wrote a
slice clock-stage database that differs from run 9's in three cells'
orientation; a third run of that stage gave a third database. From there the
slice ended at -5.4 ps setup at SS, because the clock ECO moved one SRAM
with -1.9 ps of read slack by a whole 31 ps step. Commit `09670e9` gives the
clock ECO a finer step for that case (a smaller drive of the SRAM's own
buffer), which does not fire on run 9. Under it the same clone built slice
run 10, which signs off (setup +6.6 ps, hold +2.2 ps, clock window 57.9 ps),
and top run 15, whose sign-off passes every check but the record check
(wire length 4% over the recorded run 14) and whose flat timing misses:

- the slices' alignment at SS, 13.4 ps against 10 ps: the top's clock stage
  pads a slice pin in whole BUFx8 steps of about 27 ps, and one step carried
  the south pins, 14 ps ahead, about 13 ps past the north ones (9 ps in top
  run 11, where routing happened to bring them within 2.5 ps);
- the spine inside the slices' window at FF: its earliest registers (the
  steering's credit registers of queue 1 and part of the egress capture
  register) are 11.6 ps ahead of the slices' earliest sink. Their arrivals
  grow about 1.7 times from FF to SS and the slices' 1.53 times, so the
  spine fits both corners only when it sits late in the slices' window.

Both misses stand in `signoff/pending` as rows of the project's own
checks; no sign-off key is listed there, since the signed-off build passes
every one. Every other own check passes on that build. The first calls for a finer step
at the slice pins (a choice of buffer sizes, as the spine's early leaves
get), which is not yet in the flow: a trial copy of the clock stage left
the pins 3.7 ps apart in its estimate where the flow leaves 12.9, but was
not routed; the second calls for a narrower spine at FF
(26.2 ps wide here, 16.2 ps in top run 14, against one slice's 24.2 ps)
and an aim later in the slices' window, or for spine delay that scales
between corners as the slices' trees do; none of these has been tried. The thinnest margins of the signed-off build are listed
under known weaknesses.

| target | limit | measured | source |
|---|---|---|---|
| throughput, round-robin workload | 1950 blocks per 1000 cycles | 2000 | bench `+test=workload` |
| lanes per slice | 8 to 16 | 16 | bench |
| ingress to egress latency | 20 cycles | 17 | bench `+test=latency` |
| slice port to write-back of both halves | 8 cycles | 5, with the rows as the bit map gives them | `make wb-latency` |
| slice setup at SS, 5% OCV | 0 ps | +13.8 ps | slice sign-off, run 9 |
| slice hold, every mode and corner | 0 ps | +2.9 ps at FF | slice sign-off, run 9 |
| slice IR drop, VDD and VSS | 0.5% | 0.40% and 0.39% | slice sign-off, run 9 |
| slice clock window, all sinks | 60 ps | 51.9 ps (SRAMs 216 to 233 ps, flops 231 to 268 ps from the slice's clock pin, SS) | `make slice-window`, run 9 |
| slice utilization at placement | 54% | 54.4% | `make check-floorplan`, run 9 |
| slice region density at placement | 70% | channels 49.6 to 50.1%, control band 59.2%, east column 55.9% | `make check-floorplan`, run 9 |
| top setup at SS and hold, every mode and corner | 0 ps | 0.0 ps (lock-up latches that borrow), +18.8 ps at flops, and +7.3 ps hold | top sign-off, run 14 |
| top clock-pin slew at TT | 60 ps | 28.9 ps | top sign-off, run 14 |
| top data slew, every corner | 0.32 ns | 0.2758 ns at SS | top sign-off, run 14 |
| top IR drop, VDD and VSS | 2.0% | 1.50% and 1.80% | top sign-off, run 14 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean | top sign-off, run 14 |
| insertion, port to any sink, flat | 595 ps | 463.8 ps at SS, 287.4 ps at FF | `make flat-timing`, top run 14 |
| skew, flat | 100 ps | 56.0 ps at SS, 32.0 ps at FF | `make flat-timing`, top run 14 |
| each slice's window, flat | 60 ps | 51.9 ps at SS, 30.4 ps at FF | `make flat-timing`, top run 14 |
| slices' windows aligned, flat | 10 ps | 4.1 ps at SS, 1.6 ps at FF | `make flat-timing`, top run 14 |
| spine inside the slices' window, flat | inside | inside at both corners, 1.9 ps to spare at SS (late side) and 4.5 ps at FF (early side) | `make flat-timing`, top run 14 |
| hold buffers | 10% of cell area | slice 4.5%, top 4.9% | `make hold-share`, top run 14 |
| SLVT cells | 32% | slice 12.7%, top 14.5% | `make vt-share`, top run 14 |
| idle standard-cell power | 15% of full load | 5.56% (3.61 of 64.9 mW) | `make idle-power`, top run 14 |
| gated clocks in the idle test's quiet window (RTL) | none running | 0 edges on all 7 gated clocks in 2,000 cycles | `make gating` |
| scan shift through every chain, flat routed netlists | all chains | 8 of 8 at each level | `make scan-shift` |
| no unknown control output after reset (Icarus, four-state) | none | none | `make reset4` |

The placed slice's density and congestion maps of run 9 are
`runs/rde_slice_density.png` and `runs/rde_slice_congestion.png` (`make maps`;
0 global-route overflow, 84 of 1,040 density bins over 70%), and each own
check has been seen to fail on a broken input (`runs/own-checks-faults.rst`).

All layout figures and own checks come from slice run 9 of the clean
rebuild of commit `a76b19f` (`runs/clean-02-make-signoff.rst`) and top run
14 under commit `feb154b` (`runs/top-14-eco-ndr.rst`). Every own check was run
again on that build under `feb154b`: `make reset4`, `make wb-latency` and
`make gating` on its RTL and synthesized netlists (unchanged since
`a76b19f`), and the rest on the final netlists and databases. The bench
figures come from the sign-off runs of the same build.
Figures that rest on the SRAM models are estimates, because their timing
views are typical only and their power is the planned 3.0 and 1.0 mW.

## Known weaknesses

- The top's sign-off setup slack of 0.0 ps is that of the 32 lock-up latches
  in the scan chains, which borrow up to 121 ps at SS in function mode, where
  the slices' `scan_out` arcs reach them after the latch opens. Their outputs
  feed only scan inputs, which `scan_en` = 0 shuts in function. The worst
  flop endpoint has +18.8 ps (`u_egress.egr_data[113]` from `egr_ready`, in
  the sign-off's own slack list), and flat timing reads +13.8 ps at SS inside
  slice 0. The spine fits the slices' clock window with 1.9 ps to spare at SS and
  4.5 ps at FF. The second clean rebuild repeated the slice byte for byte and the
  top through placement. Top run 14 adds only the ECO stage and what follows
  it to that rebuild's routed top, and two runs of the stage wrote the same
  database. The third clean rebuild did not repeat the slice's clock stage
  (see Open above), so the signed-off databases are one outcome of a flow
  that does not always repeat; which step of that stage varies was not
  found. The tree builder was not repeatable at ten threads
  (three runs of the top's clock stage from one placed database gave 25,821,
  25,822 and 25,824 cells) and runs on one thread (`runs/top-07-cts-one-thread.rst`).
  A change anywhere ahead of the top's clock stage can move the spine's
  routed arrivals by a few picoseconds, as the first trial of top run 11
  showed (`runs/top-10-early-leaves.rst`).
- The spine's clock stage balances on its own placement estimate, which the
  routed tree exceeds by 20 to 33 ps depending on the group, and fits the
  spine's leaves with whole buffers. Flat timing is the only judge of the
  result.
- The slice's sinks fit the plan's 60 ps window only by an ECO that moves
  leaves and SRAMs with delay buffers after routing (17 buffers in run 9),
  and the later ECO rounds must keep every clock cell's flavour to hold it
  (51.9 ps).
- The slice's hold margin at FF is 2.9 ps at sign-off (5.1 ps in run 7), and
  flat timing reads 3.7 ps.
- The slice's flow repairs slew against the library's limit before routing;
  a round after the ECO rounds repairs what routing pushed over, 12% under the
  limit (one net in run 9). The ECO rounds let the global router end with
  overflow and stop on any violation that the detailed router leaves, since
  on a routed slice the global router sees only the nets it routes again.
- The top's ECO stage repairs slew and capacitance only, not setup or hold.
  It clears the tree builder's double-spacing rules on 72 clock nets before
  it routes, since with them the detailed router reads 230 spacing
  violations on a reloaded routed top and then stops (DRT-1231,
  `runs/top-12-eco-trial.rst`, `runs/top-14-eco-ndr.rst`). All 230 lie on
  M1 and M2, the pieces of those nets that reach the cells' pins, where the
  rules ask for 36 nm against the layers' 18 nm; with the rules' spacing on
  those two layers set to the layers' own, the reload reads none. Those nets
  keep the wires that the main flow routed under the rules, and sign-off
  holds them to the LEF's spacing. Why the routing run that wrote the pin
  pieces did not count them against the rules was not confirmed in the
  router's source.
- The spine's clock stage re-hangs registers that the tree builder put on far
  leaves, one BUFx8 each. This repairs a poor clustering after the fact.
- The slice closes setup by 13.8 ps only after the ECO rounds swap near-critical
  cells to a faster flavour (756 cells before the clock ECO, 182 after it).
- Mutation testing passes its bars, but four mutants survive the sign-off
  benches, which may not look inside the design. Three change only clock
  gating: the slice's root gate enable stuck at 1, and two terms of the
  egress gate's enable (one stuck at 1, one inverted). `make gating` runs the
  top's testbench on the RTL, counts the edges of every gated clock, and
  catches all three, because each leaves a clock running in the idle test's
  quiet window (`runs/own-checks-faults.rst`). The fourth starts bank 0's row
  pair on the odd row. The second access of each block then becomes a write,
  the halves are stored in swapped rows, and the lanes still receive the
  right half 1 only because the SRAM model returns the old word during a
  write. Traced over 160 runs of the slice testbench, the slice's ports were
  equal on every cycle with and without it, and no legal input sequence was
  found that tells them apart, so no test at the ports catches it. No formal
  proof of that was attempted. `make wb-latency` reads each open slot's rows
  back by the specification's row bit map and catches it (88 wrong elements
  in its run, `runs/own-checks-faults.rst`). With a macro that gives
  undefined or new data during a write, this mutant would corrupt half 1 of
  every bank-0 block that adds to an open slot. The slice testbench
  (`tests/slice_tb.sv`), which drives the slice at its own ports as an eager
  spine, catches the lost-credit mutant that the top's bench cannot reach,
  since the spine waits for every initial credit.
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
| `make reset4`, `make wb-latency`, `make gating`, `make scan-shift`, `make vt-share`, `make hold-share`, `make idle-power`, `make check-floorplan` | the own checks of what `signoff` does not measure |
| `make slice-window` | the routed slice's clock window at SS against the plan's 60 ps |
| `make faults` | each own check once on a deliberately broken input, which it must fail (`runs/own-checks-faults.rst`) |
| `make maps` | the placed slice's density map and its global route's congestion map, as pictures in `runs/` |

Make `build/` a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes.
