Clean rebuild 4: slice run 11 and top run 16, with per-slice resets, the slice's pin latency and the top's shift views
======================================================================================================================

The build folder was empty (a new machine of 15 cores), so ``make handoff``
built both levels from RTL to GDS and views, stages pinned to 10 threads,
from 02:51 to 04:58 UTC. The stage inputs are those of commit ``7f30614``:
``make handoff`` there finds every stamp unchanged. The slice's inputs did
not change after commit ``e234937``; the top's clock stage is that of
commit ``775e07a`` and its shift views those of ``7f30614``. Three faults
were mended before the build, each with a check that fails before the mend
and passes after it.

Reset distribution
------------------

``rde_reset`` wrote five equal registers with no keep attribute, so the
merge of equal cells folded them into one, which drove ``rst_n`` of all four
slices and, inverted, the spine's reset. The top's clock stage then found it
as a boundary register of every slice and left it on slice 3's branch.
Commit ``80910a1`` makes each register a kept scalar (a kept ``[3:0]``
vector still lost three of its bits to the merge, in a synthesis of
``rde_reset`` alone). ``make reset-tree`` on the synthesized top of the
commit before (``f7c07de``)::

  reset_tree: 1 distribution registers in u_reset: u_reset.slice_rst_n[0]$_DFF_P_
  reset_tree: FAIL 1 distribution registers in u_reset, expected 5
  reset_tree: FAIL u_reset.slice_rst_n[0]$_DFF_P_ drives rst_n of u_slice0 and u_slice1 and u_slice2 and u_slice3
  reset_tree: FAIL 0 distribution registers drive no slice, expected one for the spine

and on the routed top of run 16::

  reset_tree: u_reset.g_slice[0].slice_q$_DFF_P_ clocked through clk_edge0
  reset_tree: u_reset.g_slice[1].slice_q$_DFF_P_ clocked through clk_edge1
  reset_tree: u_reset.g_slice[2].slice_q$_DFF_P_ clocked through clk_edge2
  reset_tree: u_reset.g_slice[3].slice_q$_DFF_P_ clocked through clk_edge3
  reset_tree: u_reset.spine_q$_DFF_P_ (spine) clocked through no edge buffer
  reset_tree: pass build/rde_top/final.v: one register per slice and one for the spine, each on its own branch

The only other per-destination copy in the RTL, the scheduler's bank select
(one per lane), was already kept scalar: the slice's synthesized netlist
has its 16 flops.

The slice's clock latency
-------------------------

The slice SDC gave 150 ps from ``core_clk`` to the slice's clock pin. Commit
``e234937`` states 225 ps within 10 ps at SS (run 14's pins read 221.8 to
224.5 ps, run 15's 216.4 to 228.2), and flat timing now holds each placed
pin to it, read at the first cells that the pin's net reaches inside the
slice. Run 16 at SS::

  pass flat_slice_pin_latency: u_slice0 clock pin at 221.8 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice1 clock pin at 223.5 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice2 clock pin at 215.0 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice3 clock pin at 215.8 ps (2 cells on its net), budget 225 ps within 10 ps

Slice 2's pin lies on the tolerance's edge (10.0 ps early). With the former
figure in place of the budget (``make faults``, the slice SDC with 150 ps)
the same build fails every pin. The builds that the former figure was
written for are gone with the old machine, so the check was not run on
them.

The top's scan views
--------------------

The top's hand-off Liberty was written from the function SDC alone, where
``scan_en`` is held at 0, so no ``scan_out[i]`` had an arc. Commit
``f07880c`` adds a shift set, written from the shift SDC, and
``make view-arcs``, which parses it. With ``scan_en`` held at 1 the first
shift set of run 16 gave every ``scan_out[i]`` its arc but failed the
inputs at all three corners::

  view_arcs: FAIL build/rde_top/views/rde_top_shift_ss.lib: scan_in[0] has no setup check against core_clk
  view_arcs: FAIL build/rde_top/views/rde_top_shift_ss.lib: scan_in[0] has no hold check against core_clk
  view_arcs: FAIL build/rde_top/views/rde_top_shift_ss.lib: scan_in[2] has no setup check against core_clk
  ...

Chain 0 starts on ``u_egress.egr_data[116]``, behind the egress clock
gate, and in OpenSTA a clock gate whose test enable is held at 1 passes no
rising edge (the sign-off command's help, closing, asap7), so its flops were
untimed in the view; chain 1 starts on an ungated flop and was the only one
checked. Commit ``7f30614`` writes the shift set with ``scan_en`` free::

  view_arcs: pass build/rde_top/views/rde_top_shift_ss.lib: 8 scan outputs with an arc from core_clk, 8 scan inputs with setup and hold checks
  view_arcs: pass build/rde_top/views/rde_top_shift_tt.lib: ...
  view_arcs: pass build/rde_top/views/rde_top_shift_ff.lib: ...

``make faults`` runs the check on the function set, which lacks the arcs.

Slice run 11
------------

The clock stage mirrored 9,092 instances (run 9: 9,001; run 10: 9,002), so
the slice took its own course from there. Setup at SS, as each stage reads
it from its input's extraction (flow figures)::

  placed                  -102.5 ps
  clock stage             -6.2 ps
  global route            -26.8 ps
  ECO round 1 in          -8.8 ps
  ECO round 2 in          +11.5 ps
  clock ECO in            +3.9 ps
  ECO round 3 in          -18.1 ps
  ECO round 4 in          +7.4 ps
  slew round in, final    +0.5 ps

The clock ECO took the finer step of commit ``09670e9`` on three SRAMs::

  clock_eco: u_bank0_ram1.u_macro takes BUFx5_ASAP7_75t_SL for its buffer, 16.7 ps later, slew 83.3 ps
  clock_eco: u_bank0_ram2.u_macro takes BUFx5_ASAP7_75t_SL for its buffer, 6.1 ps later, slew 94.9 ps
  clock_eco: u_bank1_ram2.u_macro takes BUFx10_ASAP7_75t_L for its buffer, 6.8 ps later, slew 86.4 ps

Round 4 read +7.4 ps on its own estimate and the routed slice came to
+0.5 ps. ``signoff run signoff/rde_slice.toml --record`` ends in SIGNOFF PASS
with 28 checks, and again without ``--record`` with 29, its record check
among them: setup +0.465 ps at SS, hold +6.4 ps, IR drop 0.37% on VDD and
0.48% on VSS (limit 0.5%), cell area 2,585.4 um2, wire 145,330 um. The
slice's clock window is 50.5 ps (flops 224.4 to 255.8 ps, mean 242.1;
SRAMs 205.2 to 216.4 ps; ``make slice-window``), utilization 54.46%.

Top run 16
----------

The clock stage put one buffer on each south branch and none on the north
ones (commit ``775e07a``), and its estimate left the four pins 0.2 ps apart.
Routed, the north pins read 221.8 and 223.5 ps and the south 215.0 and
215.8 ps at SS. ``signoff run signoff/rde_top.toml --record`` ends in
SIGNOFF PASS with 29 checks: setup 0.0 ps at SS (the lock-up latches that
borrow; +5.2 ps at the worst flop, ``u_egress.egr_data[38]`` from
``egr_ready``), hold +8.7 ps, data slew 0.2748 ns against 0.32, clock slew
31.2 ps at TT, IR drop 1.49% on VDD and 1.79% on VSS (limit 2.0%), cell
area 3,673.9 um2, wire 192,410 um.

Flat timing (``make flat-timing``), both levels' final netlists and
extractions::

  corner                          SS                  FF
  setup WNS (flops)               +0.5 ps (slice 3)   +210.2 ps
  hold WNS                        +24.7 ps            +6.4 ps
  insertion, skew                 456.7, 65.7 ps      281.6, 33.6 ps
  each slice's window             50.5 ps             28.3 ps
  slices' windows aligned         8.6 ps              5.2 ps
  spine                           424.7 to 456.7 ps   252.9 to 275.7 ps
  slices' combined window         391.0 to 450.1 ps   248.0 to 281.6 ps

The spine misses the slices' combined window at SS by 6.6 ps on the late
side (listed in ``signoff/pending``); clean rebuild 3 missed it at FF on
the early side. The latest spine registers are egress capture registers on
slice 0's branch (five BUFx2 delay cells below ``clk_edge0``) and queue 1's
entries on the steering's gated tree; the earliest are registers that the
clock stage re-hung as outliers (the spine's reset register, part of the
ingress data register). The spine spreads over 32.0 ps at SS and 22.8 ps
at FF, and its arrivals grow more from FF to SS (424.7 against 252.9 ps at
its earliest) than the slices' (391.0 against 248.0), so by that ratio an
aim about 7 ps earlier would fit both corners with under 1 ps to spare.
Grouped by the root of their clock path (flat timing's arrivals, each
register's path traced in the routed netlist)::

  group                         registers   SS             FF
  boundary, slice 0 (clk_edge0)        64   445.7-456.7    262.1-275.7
  boundary, slice 1 (clk_edge1)        64   441.0-449.5    261.4-266.6
  boundary, slice 2 (clk_edge2)        64   449.9-454.5    261.6-265.3
  boundary, slice 3 (clk_edge3)        64   449.5-453.7    261.4-264.8
  ungated spine (clk_spine)           158   424.7-453.1    252.9-274.0
  egress, gated                      1432   434.0-442.6    260.0-266.7
  job table, gated                    370   443.2-448.5    259.5-264.4
  steering, gated                    2196   434.5-454.9    257.1-270.9

Every group is aimed at one target from the slice pins' estimated mean, and
the routed south pins came about 7 ps earlier than the north ones, so slices
2 and 3 end at 441.5 and 441.8 ps while their boundary registers end about
12 ps later. A narrower spine tree, or groups aimed from the routed pins,
is the fix; neither was tried.

The slice's clock stage, run again
----------------------------------

Clean rebuild 3 found the slice's clock stage writing databases that
differ in a few cells' orientation from run to run. Two more runs of the
stage (``flow/cts.tcl`` as the flow calls it, 10 threads) from slice run
11's placed database, side by side on the 15-core machine, each took about
six minutes and wrote the same DEF as run 11's own clock stage, byte for
byte; each log reads ``Mirrored 9092 instances``, as run 11's does. What
made the stage differ in clean rebuild 3 was not found.
