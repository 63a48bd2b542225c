Clean rebuild 6: make signoff from a clean checkout, slice run 13 and top run 20
================================================================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit ``167277f``
(the flow of ``b681604``, ``signoff/pending`` absent) with an empty build
folder, on the 15-core machine with stages pinned to 10 threads, from 13:31
to 16:33 UTC. ``SIGNOFF_JOBS`` sets only how many checks the sign-off command
runs side by side. Both levels end in SIGNOFF PASS, their record checks
included, every own check passes, and ``make signoff`` ended without error.

Slice run 13
------------

Every stage of the slice wrote the same output as slice runs 11 and 12,
byte for byte: the synthesized netlist and the 16 databases from the
floorplan to the final one. ``signoff run signoff/rde_slice.toml`` ends in SIGNOFF PASS with
29 checks, its record check among them: setup +0.465 ps at SS, hold
+6.4 ps at FF, IR drop 0.37% on VDD and 0.48% on VSS (limit 0.5%), cell area
2,585.4 um2, wire 145,330 um.

Top run 20
----------

Synthesis, floorplan and placement came out byte for byte equal to top runs
16 and 18. The clock stage's database differs from both run 16's and run
18's, but the global route, the detailed route and the slew ECO equal run
16's byte for byte, so top run 20 reached the routed database from which
top runs 17 and 19 started; its clock trim, final database, netlist and
GDS equal top run 19's byte for byte, and its extraction differs from run
19's in the date line only. The clock stage's difference is therefore one
that routing does not see; what it is was not looked into.

The clock trim stage made the choices of top run 19
(``runs/top-19-pin-trim.rst``)::

  ss: u_slice0 pin 221.8 -> 221.8 ps (aim 223.5), setup out of it 349.2 ps, no swap
  ss: u_slice1 pin 223.5 -> 223.5 ps (aim 223.5), setup out of it 342.8 ps, no swap
  ss: u_slice2 pin 215.0 -> 221.2 ps (aim 223.5), setup out of it 360.5 ps, clk_branch2 to RVT
  ss: u_slice3 pin 215.8 -> 222.1 ps (aim 223.5), setup out of it 373.0 ps, clk_pin_delay_1 to RVT
  ss: slice pins 221.2 to 223.5 ps, 2.2 ps apart
  ss: spine 416.9 to 447.3 ps, slices 397.2 to 450.1 ps, 15 swaps
  ff: slice pins 132.4 to 135.3 ps, 2.8 ps apart
  ff: leaf clk_outlier_22 to BUFx8_ASAP7_75t_R, earliest 250.3 -> 253.0 ps, hold into it 18.7 ps, SS estimate 424.9 ps (limit 448.1)
  ff: spine 253.0 to 272.2 ps, slices 250.3 to 281.6 ps, 16 swaps

``signoff run signoff/rde_top.toml`` ends in SIGNOFF PASS with 30 checks,
its record check against top run 17's figures among them: setup 0.0 ps at
SS (the lock-up latches that borrow), hold +9.0 ps at FF
(``u_steer.g_queue[2].entry[2][22]`` to ``entry[4][22]``'s scan input),
data slew 0.2748 ns against 0.32, clock slew 31.2 ps at TT, port-register
skew 13.4 ps at SS against 45.5, IR drop 1.49% on VDD and 1.79% on VSS, cell
area 3,673.9 um2, wire 192,414 um, power 227.4 mW. The worst edge-triggered
endpoint at SS, read on run 19's sign-off database (the same final
database) in a separate session from the sign-off's own database,
extraction and SDC, is ``u_egress.egr_data[38]`` from ``egr_ready`` at
+10.2 ps.

Own checks
----------

All pass: ``make reset4`` (RTL and gates), ``reset-tree`` (five
registers, each on its own branch), ``view-arcs`` (8 of 8 at SS, TT and
FF), ``wb-latency``, ``gating``, ``scan-shift`` (8 of 8 chains at each
level), ``vt-share`` (slice 11.62%, top 11.60% SLVT), ``hold-share``
(slice 4.04%, top 4.93%), ``idle-power`` (5.84%, 3.76 of 64.35 mW),
``check-floorplan`` at both levels, ``slice-window`` (50.5 ps: flops 224.4
to 255.8 ps, SRAMs 205.2 to 216.4 ps) and ``flat-timing`` at SS and FF,
whose summaries equal top run 19's line for line.

Flat timing::

  corner                          SS                  FF
  setup WNS (flops)               +0.5 ps (slice 0)   +210.0 ps
  hold WNS                        +25.3 ps            +6.4 ps
  insertion, skew                 450.1, 52.9 ps      281.6, 31.3 ps
  each slice's window             50.5 ps             28.3 ps
  slices' windows aligned         2.4 ps              2.9 ps
  spine                           422.1 to 447.3 ps   253.0 to 272.2 ps
  slices' combined window         397.2 to 450.1 ps   250.3 to 281.6 ps

::

  pass flat_slice_pin_latency: u_slice0 clock pin at 221.8 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice1 clock pin at 223.5 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice2 clock pin at 221.2 ps (2 cells on its net), budget 225 ps within 10 ps
  pass flat_slice_pin_latency: u_slice3 clock pin at 222.1 ps (2 cells on its net), budget 225 ps within 10 ps

Every slice pin lies 1.5 to 3.8 ps under the budget's 225 ps and at least
6.2 ps inside its tolerance, against 0.7 ps outside it in clean rebuild 5.
