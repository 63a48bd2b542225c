Clean rebuild 5: make signoff from a clean checkout, slice run 12 and top run 18
================================================================================

``make signoff`` ran in a fresh clone of commit ``d147f10`` (the stage
inputs of ``6daa8c2``) with an empty build folder, on the 15-core machine
with stages pinned to 10 threads, from 07:47 to 10:55 UTC. Both levels end
in SIGNOFF PASS, their record checks included, and every own check passes
but one: flat timing puts slice 2's clock pin 0.7 ps outside the slice
budget at SS, so ``make signoff`` ended with an error.

Slice run 12
------------

Every stage of the slice wrote the same database as slice run 11, byte for
byte (synthesis, floorplan, placement, clock stage, global and detailed
route, the clock ECO, the four ECO rounds, the final database), and the
same views. ``signoff run signoff/rde_slice.toml`` ends in SIGNOFF PASS
with 29 checks, its record check among them.

Top run 18
----------

Synthesis, floorplan and placement came out byte for byte equal to top run
16's. The clock stage did not, although its tree builder runs on one
thread: from the same placed database its log differs from run 16's in the
fanout distribution of one of the tree builder's nets (``5:1, 6:2, 8:2,
9:2, 13:1`` against ``5:1, 6:2, 7:1, 9:3, 13:1``), a few average sink wire
lengths (45.23 against 45.44 um) and, from there on, the arrivals that the
stage reads (the outliers' and the groups' arrivals differ by up to
0.3 ps, one outlier register moved to another level). So one thread does
not make the top's clock stage repeat; what differs was not found.

The clock trim stage swapped 11 chain buffers (run 17: 13)::

  ss: slices' sinks 390.2 to 450.3 ps (8628 sinks)
  ss: clk_spine_y_regs        158 registers, latest 452.1 -> 447.4 ps (limit 448.3), earliest 420.1 ps, setup 858.3 ps, 1 of 6 swapped
  ss: clk_edge0_y              64 registers, latest 456.8 -> 446.0 ps (limit 448.3), earliest 437.0 ps, setup 469.1 ps, 3 of 5 swapped
  ss: clk_edge1_y              64 registers, latest 450.4 -> 445.9 ps (limit 448.3), earliest 438.3 ps, setup 464.2 ps, 1 of 4 swapped
  ss: clk_edge2_y              64 registers, latest 453.5 -> 445.8 ps (limit 448.3), earliest 441.3 ps, setup 557.2 ps, 2 of 10 swapped
  ss: clk_edge3_y              64 registers, latest 453.3 -> 445.6 ps (limit 448.3), earliest 441.4 ps, setup 297.5 ps, 2 of 10 swapped
  ss: u_steer.steer_clk      2196 registers, latest 455.6 -> 448.0 ps (limit 448.3), earliest 427.1 ps, setup 143.0 ps, 2 of 4 swapped
  ss: u_job_table.table_clk   370 registers, latest 446.5 -> 446.5 ps (limit 448.3), earliest 441.1 ps, setup 169.1 ps, 0 of 5 swapped
  ss: u_egress.egress_clk    1432 registers, latest 443.2 -> 443.2 ps (limit 448.3), earliest 434.8 ps, setup 14.2 ps, 0 of 1 swapped
  ss: spine 420.1 to 448.0 ps, slices 390.2 to 450.3 ps, 11 swaps
  ff: spine 251.1 to 271.4 ps, slices 247.3 to 281.6 ps, 11 swaps

Without the trim this top's spine would have ended 6.5 ps past the slices'
latest sink at SS, as top run 16's did.

``signoff run signoff/rde_top.toml`` ends in SIGNOFF PASS with 30 checks,
its record check against top run 17's figures among them: setup 0.0 ps at
SS (the lock-up latches that borrow), hold +9.4 ps at FF, data slew
0.2711 ns against 0.32, clock slew 28.8 ps at TT, port-register skew
11.4 ps at SS, IR drop 1.49% on VDD and 1.79% on VSS, cell area
3,675.0 um2, wire 192,436 um, power 227.4 mW. The worst edge-triggered
endpoint at SS, read in a separate session from the sign-off's own
database, extraction and SDC, is ``u_egress.egr_data[38]`` from
``egr_ready`` at +11.0 ps.

Own checks
----------

All pass but flat timing at SS: ``make reset4``, ``reset-tree`` (five
registers, each on its own branch), ``view-arcs``, ``wb-latency``,
``gating``, ``scan-shift``, ``vt-share`` (top 11.59% SLVT), ``hold-share``
(top 4.93%), ``idle-power`` (5.83%), ``check-floorplan``, ``slice-window``
(50.5 ps). Flat timing::

  corner                          SS                  FF
  setup WNS (flops)               +0.5 ps (slice 2)   +210.7 ps
  hold WNS                        +24.2 ps            +6.4 ps
  insertion, skew                 450.3, 60.1 ps      281.6, 34.2 ps
  each slice's window             50.5 ps             28.3 ps
  slices' windows aligned         9.6 ps              5.9 ps
  spine                           420.1 to 448.0 ps   251.1 to 271.4 ps
  slices' combined window         390.2 to 450.3 ps   247.3 to 281.6 ps

  pass flat_slice_pin_latency: u_slice0 clock pin at 222.5 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice1 clock pin at 223.7 ps (2 cells on its net), budget 225 ps within 10 ps
  FAIL flat_slice_pin_latency: u_slice2 clock pin at 214.3 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice3 clock pin at 215.3 ps (2 cells on its net), budget 225 ps within 10 ps

Slice 2's pin is 0.7 ps early (run 17: 215.0 ps, 0.0 ps to spare), and the
slices' alignment is 9.6 ps against 10. Both come from one cause: the
top's clock stage pads the south pins to the latest pin of its placement
estimate, and the routed south pins come 6 to 9 ps earlier than the north
ones. The miss stands in ``signoff/pending``. A trim of the south pins'
buffers to a slower flavour on the routed top, ahead of the spine's trim,
would move slices 2 and 3 later at both corners; it was not made.
