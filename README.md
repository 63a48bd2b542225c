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

**Signed off: `make signoff` from a clean checkout of commit `167277f`
(clean rebuild 6: slice run 13, top run 20) ends without error: SIGNOFF PASS
at both levels, their record checks included, and every own check passes
(`runs/clean-06-make-signoff.rst`).** Nothing is pending: `signoff/pending`
is absent. The figures below come from that run. `signoff run
signoff/rde_slice.toml` ends in SIGNOFF PASS with 29 checks and `signoff run
signoff/rde_top.toml` with 30, each with its record check against
`runs/signoff.csv`, which holds the figures of slice run 11 and top run 17
(verdict lines in `runs/signoff-rde_slice.txt` and
`runs/signoff-rde_top.txt`). Slice run 13 wrote slice run 11's databases
byte for byte; top run 20's global route equals top run 16's, and from there
on it wrote the databases of top run 19, which is top run 17's routed top
with the present clock trim (`runs/top-19-pin-trim.rst`). `make faults`
catches 18 of 18 on the same layout (top run 19,
`runs/own-checks-faults.rst`). The RTL is that of the freeze at commit
`4a68b73` with one later change, in `rtl/top/rde_reset.sv`
(`runs/rtl-freeze.rst`). Every ECO of the build is a stage of the flow; no
script or patch outside it is needed. The slice is 139.266 by 98.850 um
(13,766 um2) and the top 321.604 by 208.866 um (67,172 um2).

The test command (`bash .ci/run`) passed all 13 steps on commit `167277f`
in a fresh clone with an empty HOME; after it only documents and run
records changed.

Open:

- The spine sits 2.8 ps inside the slices' combined window at SS (latest
  447.3 against 450.1 ps) and 2.7 ps inside it at FF (earliest 253.0
  against 250.3 ps). The clock trim stage aims for 2 ps at each corner;
  a group that it cannot fit by flavour swaps is left for flat timing to
  fail.
- A clean rebuild does not always repeat. The slice's clock stage has
  written databases that differ in a few cells' orientation, and each
  rebuild then took its own course (setup at sign-off +13.8 ps in run 9,
  +6.6 in run 10, +0.5 in run 11); in clean rebuilds 5 and 6 every slice
  stage wrote run 11's database byte for byte. The top's clock stage,
  although its tree builder runs on one thread, wrote three different
  databases from one placed database in top runs 16, 18 and 20; those of
  runs 16 and 20 routed to the same database, that of run 18 to another
  (`runs/clean-05-make-signoff.rst`, `runs/clean-06-make-signoff.rst`).
  Which step varies was not found.
- The top's worst flop has +10.2 ps of setup at SS and the slice +0.5 ps,
  and the slice's IR drop on VSS is 0.48% against 0.5%.

| target | limit | measured | source |
|---|---|---|---|
| throughput, round-robin workload | 1950 blocks per 1000 cycles | 2000 | bench `+test=workload` |
| lanes per slice | 8 to 16 | 16 | bench |
| ingress to egress latency | 20 cycles | 17 | bench `+test=latency` |
| slice port to write-back of both halves | 8 cycles | 5, with the rows as the bit map gives them | `make wb-latency` |
| slice setup at SS, 5% OCV | 0 ps | +0.5 ps | slice sign-off, run 13 |
| slice hold, every mode and corner | 0 ps | +6.4 ps at FF | slice sign-off, run 13 |
| slice IR drop, VDD and VSS | 0.5% | 0.37% and 0.48% | slice sign-off, run 13 |
| slice clock window, all sinks | 60 ps | 50.5 ps (SRAMs 205 to 216 ps, flops 224 to 256 ps from the slice's clock pin, SS) | `make slice-window`, run 13 |
| slice utilization at placement | 54% | 54.5% | `make check-floorplan`, run 13 |
| slice region density at placement | 70% | channels 49.5 to 50.3%, control band 59.1%, east column 55.8% | `make check-floorplan`, run 13 |
| top setup at SS and hold, every mode and corner | 0 ps | 0.0 ps (lock-up latches that borrow), +10.2 ps at flops, and +9.0 ps hold | top sign-off, run 20 |
| top clock-pin slew at TT | 60 ps | 31.2 ps | top sign-off, run 20 |
| top data slew, every corner | 0.32 ns | 0.2748 ns at SS | top sign-off, run 20 |
| top IR drop, VDD and VSS | 2.0% | 1.49% and 1.79% | top sign-off, run 20 |
| top DRC, LVS, equivalence, gate-level simulation | clean | clean | top sign-off, run 20 |
| insertion, port to any sink, flat | 595 ps | 450.1 ps at SS, 281.6 ps at FF | `make flat-timing`, top run 20 |
| skew, flat | 100 ps | 52.9 ps at SS, 31.3 ps at FF | `make flat-timing`, top run 20 |
| each slice's window, flat | 60 ps | 50.5 ps at SS, 28.3 ps at FF | `make flat-timing`, top run 20 |
| slices' windows aligned, flat | 10 ps | 2.4 ps at SS, 2.9 ps at FF | `make flat-timing`, top run 20 |
| spine inside the slices' window, flat | inside | inside at SS (422.1 to 447.3 in 397.2 to 450.1 ps) and FF (253.0 to 272.2 in 250.3 to 281.6 ps) | `make flat-timing`, top run 20 |
| slice clock pin latency at SS, flat | 225 ps within 10 ps | 221.2 to 223.5 ps | `make flat-timing`, top run 20 |
| reset registers | one per slice, one for the spine, each slice's on its branch | 5, each on its own branch | `make reset-tree`, top run 20 |
| scan ports in the top's shift views | an arc from `core_clk` at each `scan_out`, setup and hold at each `scan_in` | 8 of 8 each, at SS, TT and FF | `make view-arcs`, top run 20 |
| hold buffers | 10% of cell area | slice 4.0%, top 4.9% | `make hold-share`, top run 20 |
| SLVT cells | 32% | slice 11.6%, top 11.6% | `make vt-share`, top run 20 |
| idle standard-cell power | 15% of full load | 5.84% (3.76 of 64.4 mW) | `make idle-power`, top run 20 |
| gated clocks in the idle test's quiet window (RTL) | none running | 0 edges on all 7 gated clocks in 2,000 cycles | `make gating` |
| scan shift through every chain, flat routed netlists | all chains | 8 of 8 at each level | `make scan-shift` |
| no unknown control output after reset (Icarus, four-state) | none | none | `make reset4` |

The placed slice's density and congestion maps of run 11 (the same placement as run 13) are
`runs/rde_slice_density.png` and `runs/rde_slice_congestion.png` (`make maps`;
0 global-route overflow, 81 of 1,040 density bins over 70%), and each own
check has been seen to fail on a broken input (`runs/own-checks-faults.rst`).

All layout figures and own checks come from slice run 13 and top run 20,
the `make signoff` of commit `167277f` (`runs/clean-06-make-signoff.rst`);
every own check ran on that build. The bench figures come from its
sign-off runs.
Figures that rest on the SRAM models are estimates, because their timing
views are typical only and their power is the planned 3.0 and 1.0 mW.

## Known weaknesses

- The top's sign-off setup slack of 0.0 ps is that of the 32 lock-up latches
  in the scan chains, which borrow up to 140 ps at SS in function mode in
  flat timing (18 of 32 borrow), where the slices' `scan_out` arcs reach
  them after the latch opens. Their outputs feed only scan inputs, which
  `scan_en` = 0 shuts in function. The worst flop endpoint has +10.2 ps
  (`u_egress.egr_data[38]` from `egr_ready`, read in a separate session
  from the sign-off's own database, extraction and SDC), and flat timing
  reads +0.5 ps at SS inside slice 0, the slice's own margin. The slice
  pins' latency and the spine's window are measured only by flat timing. The
  databases of runs 13 and 20 are one outcome of a flow that does not
  always repeat (see Open): the tree builder gave three different trees at
  ten threads (25,821, 25,822 and 25,824 cells from one placed database,
  `runs/top-07-cts-one-thread.rst`) and runs on one thread, which narrowed
  the differences but did not remove them (`runs/clean-05-make-signoff.rst`).
  A change anywhere ahead of the top's clock stage can move the slice pins'
  and the spine's routed arrivals by a few picoseconds.
- The top's clock stage balances the slice pins and the spine on its own
  placement estimate, which the routed tree does not follow: the south
  pins arrive 6 to 9 ps before the north ones and the spine's groups 20 to
  33 ps later than estimated, and it fits the spine's leaves with whole
  buffers. The clock trim stage corrects this on the routed top by flavour
  swaps alone, in steps of about 6 ps at a slice pin and 3 to 4 ps on a
  spine chain at SS: it can make a slice pin later (never earlier, since
  the latest pin is its aim), a group earlier and an early leaf later. A
  pin or group that the swaps cannot reach is left for flat timing to
  fail. In top run 20 it changed 2 branch buffers and 1 leaf buffer to
  RVT and 13 of the 45 chain buffers to SLVT.
- The slice's sinks fit the plan's 60 ps window only by an ECO that moves
  leaves and SRAMs with delay buffers and smaller SRAM buffer drives after
  routing (3 delay buffers and 3 resized SRAM buffers in run 11), and the
  later ECO rounds must keep every clock cell's flavour to hold it
  (50.5 ps).
- The slice's hold margin at FF is 6.4 ps at sign-off, and flat timing
  reads 6.4 ps.
- The slice's flow repairs slew against the library's limit before routing;
  a round after the ECO rounds repairs what routing pushed over, 12% under the
  limit. The ECO rounds let the global router end with
  overflow and stop on any violation that the detailed router leaves, since
  on a routed slice the global router sees only the nets it routes again.
- The top's ECO stage repairs slew and capacitance only, not setup or hold;
  in the database of top runs 16, 17, 19 and 20 it found nothing to repair and
  routed no net. When it
  routes, it first clears the tree builder's double-spacing rules on the
  clock nets (72 in top run 14), since with them the detailed router reads 230 spacing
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
- The slice closes setup by 0.5 ps only after four ECO rounds that swap
  near-critical cells to a faster flavour. Round 4 read +7.4 ps on its own
  estimate and the routed slice came to +0.5 ps.
- Mutation testing passes its bars, but five mutants survive the sign-off
  benches of this build, which may not look inside the design. Three change only clock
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
  since the spine waits for every initial credit. The fifth inverts the
  condition under which the scheduler loads `meta_slot_q` from the decoder's
  slot (`rtl/slice/slice_scheduler.sv`, line 170). By reasoning from the
  RTL it is equivalent: the decoder loads its slot only when a block or a
  flush is taken, block starts are at least two edges apart and a flush
  waits for an empty pipeline, so the slot is the same in a block's first
  and second stage, and `meta_slot_q` is read only in the third. No test at
  the ports can tell them apart, so none was added; no formal proof was
  attempted.
- The senders' rules (one block per contributor, slot and round; a flush only
  with every job stopped) cannot be checked by the engine. The bench keeps
  them where a run says so and breaks the first on purpose elsewhere.
- The top's shift views are written with `scan_en` free, so they carry the
  function paths' arcs too, at the shift period. The function views give
  the scan ports no arcs, since `scan_en` is 0 there.
- The SRAM models have typical timing only and no layout, so DRC and LVS see
  them as abstracts.

## Building and testing

The project needs the machine's EDA tools where they lie: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME`, and the sign-off command
`signoff`, which judges every level and is the project's sign-off.

| command | does |
|---|---|
| `bash .ci/run` | the test command: lock, design and bench of both levels, the slice through global placement, `signoff --early` on both levels, the floorplan, reset, reset-distribution, write-back and clock-gating checks, and the top's mutants and coverage |
| `make` | both levels from RTL to GDS and views |
| `make handoff` | the hand-off set in `build/handoff/`: GDS, LEF, netlists, parasitics, SDC, and the top's function and shift timing views (`doc/integration.rst`) |
| `make slice`, `make top` | one level |
| `make signoff` | every level from a clean checkout, then `signoff run` on each and the own checks |
| `signoff run signoff/NAME.toml --record` | a level's sign-off, writing its main figures to `runs/signoff.csv` for the record check |
| `make flat-timing` | flat timing over both levels at SS and FF, with insertion and skew per slice and SRAM group, the plan's clock windows and each slice pin's latency against the slice budget |
| `make reset4`, `make reset-tree`, `make view-arcs`, `make wb-latency`, `make gating`, `make scan-shift`, `make vt-share`, `make hold-share`, `make idle-power`, `make check-floorplan` | the own checks of what `signoff` does not measure |
| `make slice-window` | the routed slice's clock window at SS against the plan's 60 ps |
| `make faults` | each own check once on a deliberately broken input, which it must fail (`runs/own-checks-faults.rst`) |
| `make maps` | the placed slice's density map and its global route's congestion map, as pictures in `runs/` |

Make `build/` a link to a folder outside the checkout before a long run. A
stage reruns when the content of its inputs changes.
