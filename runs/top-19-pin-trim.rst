Top run 19: the slice pins aimed from the routed top
====================================================

Top run 19 is top run 17's routed database (slew ECO stage of clean
rebuild 4's top, on slice run 11) with the clock trim stage of commit
``b681604``. ``make handoff`` found every stamp before the trim unchanged,
so only the trim, the final stage, GDS and views ran again, on 10 threads.

Cause
-----

The clock stage pads each slice pin to the latest pin of its placement
estimate (there 0.2 ps apart). Routed, the south pins (slices 2 and 3)
arrived 6 to 9 ps before the north ones at SS: 221.8, 223.5, 215.0 and
215.8 ps in top run 17, and 222.5, 223.7, 214.3 and 215.3 ps in top run 18,
whose slice 2 missed the budget of 225 ps within 10 ps by 0.7 ps
(``runs/clean-05-make-signoff.rst``). The same spread left the slices'
windows 8.6 and 9.6 ps apart against 10.

What the stage does now
-----------------------

The SS session of ``flow/top_clock_trim_sta.tcl`` first reads each slice
pin as flat timing does (the earliest load inside the slice on its clock
net) and takes the latest pin as the aim. For each other pin it lists the
buffers that clock that slice alone, walking back from the pin while every
load behind a buffer lies in the slice or is a scan lock-up latch at the
top on that slice's clock, and changes them from LVT to RVT one at a time:
each time every candidate is tried and taken out again, and the one that
lands the pin nearest the aim is kept, while the pin comes nearer and stays
within 2 ps past the aim and the worst setup slack of the paths out of the
slice (borrowing lock-up latches left out) stays at 20 ps or does not fall.
Measured on top run 18's database, an RVT BUFx12f on a south branch adds
6.1 ps at the pin at SS and 2.3 ps at FF; the same swap on a north branch
adds 7.3 ps, and an SLVT one takes 4.4 ps off.

Moving the south slices later raises the slices' earliest sink at FF by
about 2.3 ps, and the spine's earliest register at FF (``u_reset.spine_q``,
alone on the outlier buffer ``clk_outlier_22``) then sat 0 ps inside the
window. Taking one of its group's chain swaps back instead would have left
that group 0.9 ps inside the slices' latest sink at SS on this database,
and 1.8 ps past it on run 18's (452.1 ps unswapped against 450.3). So the FF
session now first changes the leaf
buffers of a group's early registers from LVT to RVT, earliest first, while
the group is early, as long as hold into the leaf's registers stays at 4 ps
and the leaf's latest SS arrival, moved by three times the swap's step at
FF, stays inside the SS limit; the SS session writes those arrivals. The FF
session also takes a slice pin's swaps back if hold into that slice falls
under 4 ps. ``flow/top_clock_trim.tcl`` applies each swap after checking
that both cells have one size and the same shapes on every pin.

The stage's report (``build/rde_top/reports/trim_ss.txt`` and
``trim_ff.txt``), group lines left out::

  ss: u_slice0 pin 221.8 -> 221.8 ps (aim 223.5), setup out of it 349.2 ps, no swap
  ss: u_slice1 pin 223.5 -> 223.5 ps (aim 223.5), setup out of it 342.8 ps, no swap
  ss: u_slice2 pin 215.0 -> 221.2 ps (aim 223.5), setup out of it 360.5 ps, clk_branch2 to RVT
  ss: u_slice3 pin 215.8 -> 222.1 ps (aim 223.5), setup out of it 373.0 ps, clk_pin_delay_1 to RVT
  ss: slice pins 221.2 to 223.5 ps, 2.2 ps apart
  ss: slices' sinks 397.2 to 450.1 ps (8628 sinks)
  ss: spine 416.9 to 447.3 ps, slices 397.2 to 450.1 ps, 15 swaps
  ff: u_slice2 pin 132.4 ps, hold into the slice 42.8 ps, 1 swaps
  ff: u_slice3 pin 133.1 ps, hold into the slice 39.3 ps, 1 swaps
  ff: slice pins 132.4 to 135.3 ps, 2.8 ps apart
  ff: slices' sinks 250.3 to 281.6 ps (8628 sinks)
  ff: leaf clk_outlier_22 to BUFx8_ASAP7_75t_R, earliest 250.3 -> 253.0 ps, hold into it 18.7 ps, SS estimate 424.9 ps (limit 448.1)
  ff: spine 253.0 to 272.2 ps, slices 250.3 to 281.6 ps, 16 swaps

The chain swaps are those of run 17 (13 BUFx2 to SLVT). A second pin swap
on slices 2 and 3 would have put them about 3 ps past the aim, and the
north pins have no swap, since the aim is the latest pin.

Results
-------

Flat timing (``make flat-timing``) on the final netlists and extractions::

  corner                          SS                  FF
  setup WNS (flops)               +0.5 ps (slice 0)   +210.0 ps
  hold WNS                        +25.3 ps            +6.4 ps
  insertion, skew                 450.1, 52.9 ps      281.6, 31.3 ps
  each slice's window             50.5 ps             28.3 ps
  slices' windows aligned         2.4 ps              2.9 ps
  spine                           422.1 to 447.3 ps   253.0 to 272.2 ps
  slices' combined window         397.2 to 450.1 ps   250.3 to 281.6 ps
  slice pins (budget 225 +-10)    221.8, 223.5, 221.2, 222.1 ps

Every check passes at both corners. ``signoff run signoff/rde_top.toml
--record`` ends in SIGNOFF PASS with 29 checks: setup 0.0 ps at SS (the
lock-up latches that borrow), hold +9.0 ps at FF (``u_steer.g_queue[2]``,
as in run 17), data slew 0.2748 ns, clock slew 31.2 ps at TT,
port-register skew 13.4 ps at SS, IR drop 1.49% on VDD and 1.79% on VSS,
cell area 3,673.9 um2, wire 192,414 um. The worst edge-triggered endpoint at
SS, read in a separate session from the sign-off's own database, extraction
and SDC, is ``u_egress.egr_data[38]`` from ``egr_ready`` at +10.2 ps. The
record it wrote was not kept, since the figures of the repository come from
the clean rebuild that followed (``runs/clean-06-make-signoff.rst``).

The own checks ``reset4``, ``reset-tree``, ``view-arcs``, ``wb-latency``,
``gating``, ``scan-shift``, ``vt-share`` (top 3,077 SLVT cells of 26,521,
11.60%), ``hold-share`` (4.93%), ``check-floorplan`` and ``slice-window``
pass on this build.
