Top run 17: the spine's delay chains trimmed against flat timing on the routed top
==================================================================================

Top run 17 is top run 16 (clean rebuild 4, slice run 11) with one new stage,
``clock_trim``, between the slew ECO and the final stage (commit
``6daa8c2``; ``make handoff`` there finds every stamp unchanged). Every stage before
it found its stamp unchanged and was not run again; the slice was not run
again. Stages ran on 10 threads, the two flat timing sessions of the trim on
10 threads as well.

Cause
-----

In top run 16, flat timing put the spine's registers 424.7 to 456.7 ps from
the ``core_clk`` port at SS, against the slices' combined window of 391.0 to
450.1 ps, 6.6 ps late (``runs/clean-04-reset-budget-views.rst``). The clock
stage pads each of the spine's eight register groups with a chain of LVT
BUFx2 at its root until its mean lands on one target, from its placement
estimate. Five groups then routed past the slices' latest sink. A shift of
the whole spine would not serve: at FF the spine fitted with only 4.9 ps at
the early side, and its arrivals grow more from FF to SS than the slices'.

What the stage does
-------------------

``flow/top_clock_trim_sta.tcl`` loads the routed top (its netlist and its own
extraction, written from the slew ECO's database by ``flow/trim_inputs.tcl``)
and the routed slice in one sta session for each corner, as flat timing does.
It finds the delay chains by the clock stage's names (``clk_delay<n>``), and
each group as every flop that its chain's last buffer reaches through
buffers and inverters; the eight groups must hold every spine flop that flat
timing counts (4,412), or the stage fails.

At SS, each group whose latest register lands less than 2 ps before the
slices' latest sink has its chain buffers changed from
``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL`` one at a time, from the
group's end of the chain, until it fits; a swap is taken back if the worst
setup slack at the group's registers would fall under 20 ps. An SLVT BUFx2
was measured 3.1 ps faster than an LVT one at SS and 1.0 ps at FF on one
chain, so each swap pulls a group in at SS and hardly moves it at FF. At FF
the chosen swaps are checked: while a group's earliest register lands less
than 2 ps after the slices' earliest sink, or the worst hold slack of the
paths that its registers launch falls under 4 ps, its last swap is taken
back. ``flow/top_clock_trim.tcl`` then swaps the chosen cells in the routed
database. The two masters have one size and the same pin shapes (the stage
compares them and fails otherwise), so nothing is placed or routed again.

The stage's report (``build/rde_top/reports/trim_ss.txt`` and
``trim_ff.txt``)::

  ss: 8 chains, 45 buffers, 4412 spine registers
  ss: slices' sinks 391.0 to 450.1 ps (8628 sinks)
  ss: clk_spine_y_regs        158 registers, latest 453.1 -> 445.3 ps (limit 448.1), earliest 416.9 ps, setup 858.7 ps, 2 of 6 swapped
  ss: clk_edge0_y              64 registers, latest 456.7 -> 445.9 ps (limit 448.1), earliest 434.9 ps, setup 467.1 ps, 3 of 5 swapped
  ss: clk_edge1_y              64 registers, latest 449.5 -> 445.0 ps (limit 448.1), earliest 436.5 ps, setup 466.0 ps, 1 of 4 swapped
  ss: clk_edge2_y              64 registers, latest 454.5 -> 446.7 ps (limit 448.1), earliest 442.2 ps, setup 558.6 ps, 2 of 10 swapped
  ss: clk_edge3_y              64 registers, latest 453.7 -> 446.0 ps (limit 448.1), earliest 441.8 ps, setup 301.0 ps, 2 of 10 swapped
  ss: u_steer.steer_clk      2196 registers, latest 454.9 -> 447.3 ps (limit 448.1), earliest 426.8 ps, setup 152.2 ps, 2 of 4 swapped
  ss: u_job_table.table_clk   370 registers, latest 448.5 -> 443.9 ps (limit 448.1), earliest 438.6 ps, setup 174.8 ps, 1 of 5 swapped
  ss: u_egress.egress_clk    1432 registers, latest 442.6 -> 442.6 ps (limit 448.1), earliest 434.0 ps, setup 19.6 ps, 0 of 1 swapped
  ss: spine 416.9 to 447.3 ps, slices 391.0 to 450.1 ps, 13 swaps
  ff: 8 chains, 45 buffers, 4412 spine registers
  ff: slices' sinks 248.0 to 281.6 ps (8628 sinks)
  ff: clk_spine_y_regs        158 registers, 250.3 to 271.4 ps (earliest limit 250.0), hold from them 10.4 ps, 2 swapped
  ff: clk_edge0_y              64 registers, 258.5 to 272.2 ps (earliest limit 250.0), hold from them 16.6 ps, 3 swapped
  ff: clk_edge1_y              64 registers, 259.9 to 265.1 ps (earliest limit 250.0), hold from them 16.6 ps, 1 swapped
  ff: clk_edge2_y              64 registers, 259.0 to 262.8 ps (earliest limit 250.0), hold from them 14.7 ps, 2 swapped
  ff: clk_edge3_y              64 registers, 258.8 to 262.2 ps (earliest limit 250.0), hold from them 15.0 ps, 2 swapped
  ff: u_steer.steer_clk      2196 registers, 254.6 to 268.4 ps (earliest limit 250.0), hold from them 9.0 ps, 2 swapped
  ff: u_job_table.table_clk   370 registers, 258.0 to 262.9 ps (earliest limit 250.0), hold from them 12.4 ps, 1 swapped
  ff: u_egress.egress_clk    1432 registers, 260.0 to 266.7 ps (earliest limit 250.0), hold from them 12.2 ps, 0 swapped
  ff: spine 250.3 to 272.2 ps, slices 248.0 to 281.6 ps, 13 swaps

The FF check took no swap back. The binding group is the ungated spine
(``clk_spine_y_regs``): with two swaps it ends 4.8 ps inside the window at
SS and starts 2.3 ps inside it at FF; with one it would have ended 0.9 ps
inside at SS.

Trials before the stage
-----------------------

A first trial read the arrivals with both corners in one sta session
(``define_corners``, each Liberty set and each extraction read with
``-corner``). Its arrivals were about 100 ps short of flat timing's at SS
(the ungated spine's latest 356.3 ps against 453.1) and every group's spread
was nearly zero, so the session took no wire delay. One corner a session,
as flat timing runs, gave flat timing's figures to the tenth of a
picosecond, and the stage runs so.

Results
-------

Flat timing (``make flat-timing``) on the final netlists and extractions::

  corner                          SS                  FF
  setup WNS (flops)               +0.5 ps (slice 3)   +210.6 ps
  hold WNS                        +25.3 ps            +6.4 ps
  insertion, skew                 450.1, 59.1 ps      281.6, 33.6 ps
  each slice's window             50.5 ps             28.3 ps
  slices' windows aligned         8.6 ps              5.2 ps
  spine                           416.9 to 447.3 ps   250.3 to 272.2 ps
  slices' combined window         391.0 to 450.1 ps   248.0 to 281.6 ps
  slice pins (budget 225 +-10)    221.8, 223.5, 215.0, 215.8 ps

Every check passes at both corners (``PASS flat_timing ss``, ``PASS
flat_timing ff``), so the row of the spine's window left
``signoff/pending``, which now holds none.

``signoff run signoff/rde_top.toml --record`` ends in SIGNOFF PASS with 29
checks: setup 0.0 ps at SS (the lock-up latches that borrow), hold +9.0 ps
at FF (``u_steer.g_queue[2].entry[2][22]`` to ``entry[4][22]``'s scan
input; run 16: +8.7), data slew 0.2748 ns against 0.32, clock slew 31.2 ps
at TT, port-register skew 13.4 ps at SS against 45.5, IR drop 1.49% on VDD
and 1.79% on VSS, cell area 3,673.9 um2, wire 192,410 um, power 227.4 mW.
The worst edge-triggered endpoint at SS, read in a separate session from
the sign-off's own database, extraction and SDC, is
``u_egress.egr_data[38]`` from ``egr_ready`` at +10.4 ps.

With the 13 swapped buffers the top has 3,077 SLVT cells of 26,521
(11.60%, limit 32%, ``make vt-share``); the cell area is unchanged, and the
layout picture, drawn from the GDS's routing layers, came out byte for byte
the same as run 16's.
