Clean rebuild 3: slice run 10 and top run 15, and a clock stage that does not repeat
====================================================================================

A fresh clone of commit ``340d468`` (top run 14's flow), with ``build``
linked to an empty folder, ran ``make signoff SIGNOFF_JOBS=8`` on the
machine of 15 cores, stages pinned to 10 threads, from 17:06 UTC.

First attempt: the slice misses setup
-------------------------------------

Synthesis, floorplan, grid, scan and placement came out byte for byte equal
to slice run 9. The clock stage did not: its database differs from run 9's
in the orientation of three cells (two of the clock root's delay buffers
and one flop), and its log differs in one line only::

  run 9:    [INFO DPL-0020] Mirrored 9001 instances
  rebuild:  [INFO DPL-0020] Mirrored 9002 instances

A third run of the stage by hand, from the same placed database at the same
thread count on a quieter machine, wrote a third database, which differs
from run 9's in one flop's orientation. Every figure and timing report of
the stage is the same in all three; only a hold report differs, by 0.1 ps
on one clock buffer. ``optimize_mirroring`` run alone on one stage's output
gave the same result in two runs at 10 threads and two at 1 thread, so what
differs between runs of the stage was not found. For part of the first
attempt's clock stage the machine also carried two diagnostic sessions of
four threads (the spacing diagnosis in ``top-14-eco-ndr``).

From that one orientation on, the slice took another course. The figures
that each stage reads from the extraction of its input (setup at SS)::

  stage                 run 9      rebuild
  after global route    -55.0      -35.3 ps
  before the clock ECO   -2.4       -1.9 ps
  before ECO round 4    +13.1      -12.8 ps
  final                 +13.8       -5.4 ps (TNS -41.4 ps)

The clock ECO is where the two part. It brings every SRAM up to the
window's floor (the latest flop less 52 ps) with chains of BUFx2 ahead of
the SRAM's own buffer, in whole steps of 26 ps (40 ps for the first one
ahead of a BUFx12f). In the rebuild the latest flop was 1.1 ps later than in
run 9 (420.7 against 419.6 ps), so the floor rose to 368.7 ps, and bank 0's
third SRAM, at 363.9 ps with -1.9 ps of read slack, lay 4.8 ps under it::

  clock_eco: u_bank0_ram2.u_macro at 363.9 ps, read slack -1.9 ps, 1 buffers for 26.0 ps

The BUFx2 moved it 31 ps on the extracted wires. The registers that capture
its read data could not follow, since they would have passed the latest
flop, and the read paths lost what the SRAM gained. In run 9 the same SRAM
sat at 371.3 ps, above the floor, and took no buffer. Rounds 3 and 4
recovered part of it, but the paths are already of the fastest flavour, and
round 4's pin swaps, which the resizer read as +11.5 ps, came to nothing
once routed. The worst path of the final slice::

  Startpoint: u_bank0_ram2.u_macro
  Endpoint: u_lanes.write_row[279]$_DFFE_PP_
  ...
  clk_eco_delay5927/Y (BUFx2_ASAP7_75t_R)     324.7
  u_bank0_ram2.u_macro/clk (fakeram_256x128)  393.6
  slack (VIOLATED)                             -5.4

A fifth ECO round, tried on the rebuild's routed slice outside the build,
found 42 paths within the margin and only 4 cells to make faster, and
the resizer again only swapped pins. It was not pursued.

The first attempt was stopped by hand in the top's clock stage, once the
slice's figures were known.

The change
----------

Commit ``09670e9`` gives the clock ECO a finer step for that case: where an
SRAM's first whole step would carry it further past the floor than its read
slack, the SRAM's own buffer takes the strongest smaller drive of its
flavour that lands it within 2 ps of the floor, timed on the extracted
wires, and the chain is used only where none does. On the rebuild's
database::

  clock_eco: u_bank0_ram2.u_macro takes BUFx5_ASAP7_75t_SL for its buffer, 4.4 ps later, slew 113.5 ps

The window keeps 8 ps of the plan's 60 for the estimate, and a resized
buffer leaves the SRAM 0.4 ps under the floor here. The rule does not fire
on slice run 9's database: the stage of commit ``09670e9``, run on run 9's
input at ten threads, printed the same seven SRAM lines as run 9's log,
resized no buffer, and wrote run 9's clock ECO database byte for byte.

Second attempt: the same clone under commit ``09670e9``
-------------------------------------------------------

The clone was brought to commit ``09670e9`` and ``make signoff
SIGNOFF_JOBS=8`` run again from 18:45 UTC; its slice is slice run 10 and its
top is top run 15. The stamps of the stages up to
the slice's clock ECO matched, so the slice started again from there, from
the same database as the first attempt, and everything after it (the rest of
the slice, the top from placement, views, sign-off and the own checks) was
built again. The slice, stage by stage (setup at SS on each stage's
extraction, then after its repair)::

  stage          before     after
  clock ECO      -1.9 ps    (43 delay buffers, one SRAM buffer resized)
  ECO round 3   -30.4 ps    +2.9 ps (estimate)
  ECO round 4    -2.0 ps    -2.0 ps (estimate)
  slew round     +6.2 ps
  final          +6.6 ps, TNS 0, hold +2.2 ps at FF

The worst setup path of the final slice runs from bank 0's first SRAM to
``u_lanes.write_row[57]``, and the worst hold path from
``u_scheduler.meta_update_q[8]`` to the metadata SRAM. The slice's clock
window (``make slice-window``) is 57.9 ps against the plan's 60 (run 9:
51.9 ps): flops at 234.2 to 275.8 ps and SRAMs at 217.8 to 244.1 ps from the
slice's clock pin at SS, the earliest sink being the SRAM whose buffer was
resized.

The top was then built again from placement, since the slice's views had
changed. Its clock stage, routing and ECO stage ran without error; the ECO
stage found 46 slew violations (worst -40.6 ps against the flow's 280 ps),
routed 126 nets again, cleared the tree builder's rules on 71 nets and
ended with 0 routing violations.

Results of the second attempt
-----------------------------

``signoff run`` in the clone, and the own checks that ``make signoff`` runs:

.. list-table::
   :header-rows: 1

   * - figure
     - slice run 9 and top run 14 (signed off)
     - this rebuild
   * - slice sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (its record check among them)
   * - slice setup at SS and hold at FF (sign-off)
     - +13.8 and +2.9 ps
     - +6.6 and +2.2 ps
   * - top sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: 28 checks pass, the record check fails on the wire
       length (188,140 um against the recorded 180,920, within 3,620)
   * - top setup at SS and hold at FF (sign-off)
     - 0.0 (lock-up latches) and +7.3 ps
     - 0.0 (lock-up latches) and +9.9 ps
   * - top power and cell area (sign-off)
     - 227.9 mW, 3,643.9 um2
     - 228.1 mW, 3,660.7 um2
   * - flat setup at edge-triggered endpoints, SS
     - +13.8 ps
     - +6.6 ps (``u_slice0/u_lanes.write_row[57]``)
   * - flat insertion and skew, SS and FF
     - 463.8 and 56.0 ps; 287.4 and 32.0 ps
     - 475.6 and 71.4 ps; 294.3 and 42.5 ps
   * - each slice's window, SS and FF (limit 60 ps)
     - 51.9 and 30.4 ps
     - 57.9 and 24.2 ps
   * - slices' windows aligned, SS and FF (limit 10 ps)
     - 4.1 and 1.6 ps
     - **13.4 ps (miss)** and 6.7 ps
   * - spine inside the slices' window, SS
     - 436.3 to 461.9 in 407.8 to 463.8 ps
     - 426.5 to 454.4 in 404.3 to 475.6 ps
   * - spine inside the slices' window, FF
     - 259.9 to 276.1 in 255.4 to 287.4 ps
     - **251.8 to 278.0 in 263.4 to 294.3 ps (miss, 11.6 ps early)**
   * - ``make reset4``, ``wb-latency``, ``gating``, ``scan-shift``,
       ``check-floorplan``, ``slice-window``
     - pass
     - pass
   * - SLVT share, slice and top (limit 32%)
     - 12.7% and 14.5%
     - 12.6% and 14.4%
   * - hold-buffer share, slice and top (limit 10%)
     - 4.5% and 4.9%
     - 3.8% and 5.0%
   * - idle standard-cell power (limit 15% of full load)
     - 5.56%
     - 5.97%

The slices' pins no longer land together. Flat timing puts slices 0 and 1
(north) 13.4 ps ahead of slices 2 and 3 (south) at SS. The top's clock
stage pads the four slice pins on its placement estimate: its log reads
the south pins at 193.0 and 192.6 ps, about 14 ps ahead of the north pins
(about 207 ps on the same measure), and gives each south branch one BUFx8,
to 219.6 and 219.0 ps. A session that read the
arrival at each slice's clock pin (SS, the flow's SDC) in the stage's saved
database and in the routed, extracted top found:

.. list-table::
   :header-rows: 1

   * - database
     - slices 0 and 1 (north)
     - slices 2 and 3 (south)
     - apart
   * - top run 11, end of the clock stage (estimate)
     - 221.5, 221.5 ps
     - 231.3, 230.3 ps
     - 9.3 ps
   * - top run 11, routed (run 14 keeps its clock wires)
     - 221.8, 221.8 ps
     - 224.5, 224.1 ps
     - 2.5 ps
   * - top run 15, end of the clock stage (estimate)
     - 220.8, 220.7 ps
     - 233.8, 233.4 ps
     - 12.9 ps
   * - top run 15, routed
     - 216.4, 216.7 ps
     - 228.2, 228.2 ps
     - 11.7 ps

The padding itself sets this. The stage pads a slice pin with whole BUFx8s
when it lies more than 14 ps ahead of the latest slice pin, and a BUFx8
there adds about 27 ps. The south pins lay about 14 ps ahead, so one BUFx8
each carried them about 13 ps past the north pins. The stage's own measure
(the clock-arrival helper that its padding uses) reads the end-of-stage
database at 206.5 and 206.4 ps north and 219.1 and 218.7 ps south, about
14.5 ps under the pins' arrival property above, and a rerun of the stage
from the same placed database with a probe after the padding read the
pins at 221.6, 221.2, 234.3 and 233.7 ps, as at the stage's end. Nothing
later in the stage moves them by more than 0.5 ps. With 27 ps steps the rule can leave a pin up
to about 13.5 ps from the others whichever way it decides, more than the
plan's 10 ps; in run 11 routing happened to bring them within 2.5 ps. The
fix this calls for is a finer step at the slice pins (a choice of buffer
sizes, as the spine's early leaves already get), which has not been made.
At FF the spine's earliest registers fall 11.6 ps ahead of the slices'
earliest sink; at SS they lie inside the slices' window. A copy of the flat
timing script that also lists the spine's sinks, run on this build at both
corners, names the earliest at FF: the steering's credit registers of
queue 1 (251.8 ps at FF, 429.8 ps at SS) and a group of the egress's
capture register, bits 81 to 125 (253.5 ps at FF, 434.5 ps at SS, for bit
117). Their arrivals grow 1.71 times from FF to SS, the ingress data
register's 1.67 times, and the slices' earliest sinks' 1.53 times (263.4
to 404.3 ps). A spine that fits the slices' window at SS therefore lands
early at FF unless it sits late in that window; in top run 14 its earliest
sinks (the ingress data register, 259.9 ps at FF) fitted with 4.5 ps to
spare. Why these registers land 8 ps earlier at FF in this build than the
earliest did in run 14 was not traced further. Moving the spine alone
would not do: its spread at FF is 26.2 ps (16.2 ps in run 14), wider than
one slice's own window there (24.2 ps), so its early groups must come
closer to the rest as well.

Trial: a finer step at the slice pins (not committed)
-----------------------------------------------------

A copy of the top's clock stage, run outside the build from top run 15's
placed database, gave each slice pin more than 3 ps ahead of the latest
one buffer of the size (BUFx4, BUFx6f, BUFx8, BUFx10, BUFx12f or BUFx16f)
that lands it nearest, as the spine's early leaves get. The latest pin read
207.3 ps on the stage's measure::

  TRIAL u_slice2 BUFx6f  215.4   BUFx8 220.1   BUFx10 216.0   BUFx12f 210.9   BUFx16f 212.1
  TRIAL cts: slice pin u_slice2 from 193.0 to 210.9 ps (latest 207.3) with BUFx12f_ASAP7_75t_L
  TRIAL cts: slice pin u_slice3 from 192.6 to 210.5 ps (latest 207.3) with BUFx12f_ASAP7_75t_L

On the pins' arrival property the south pins then read 225.3 and 224.9 ps
against the north's 221.6 and 221.2, 3.7 ps apart where the committed
stage leaves 12.9. Any one buffer there adds at least about 18 ps, so this
is near the best a single buffer gives. The trial stopped later in the
stage, at the spine's early leaves, because its copy restarted the leaf
buffers' numbering and a name was taken twice; it was neither routed nor
timed flat, and the flow is unchanged.

Conclusion
----------

- ``make signoff`` from a clean checkout does not repeat the signed-off
  build: the slice's clock stage writes a slightly different database from
  run to run, and later stages carry the difference into figures that move
  by tens of picoseconds.
- With the clock ECO's finer step (commit ``09670e9``), the rebuilt slice
  signs off, with less margin than run 9.
- The rebuilt top misses two of the plan's clock targets in flat timing:
  the slices' alignment at SS and the spine's place in the slices' window
  at FF. Its sign-off fails only the record check, whose figures are those
  of top run 14. Both misses are open. The first comes from the top's clock
  stage, whose 27 ps step at the slice pins carried the south pins about
  13 ps past the north ones; it calls for a finer step there. The second comes from
  the spine's arrivals growing about 1.7 times from FF to SS against the
  slices' 1.53, so that the spine fits both corners only when it sits late
  in the slices' window, and from a spine spread at FF (26.2 ps) wider
  than run 14's (16.2 ps).
- Slice run 9 and top run 14 remain the signed-off build. The new rule does
  not fire on run 9's clock ECO, whose database the new stage wrote again
  byte for byte, so the current flow still yields run 9 from run 9's
  clock-stage database.
