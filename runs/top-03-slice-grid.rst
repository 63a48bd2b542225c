Top run 4: denser M7 over the slices, spine balanced to the slice's real insertion
==================================================================================

The rebuilt top of run 3 passed 28 sign-off checks and missed only on static
IR drop::

  OPEN  ir  fail drop/VDD: 2.1449 % (at most 2), 15 mV at u_slice1 (257.05, 157.701)

Where the drop lies
-------------------

We read the drop on the signed-off database of run 3 with sign-off's own
solver setup, changing one thing at a time. Each row holds one supply on a
whole layer instead of at the bumps.

.. list-table::
   :header-rows: 1

   * - supply held at
     - VDD drop
   * - the bumps (as signed off)
     - 2.14%
   * - every M9 strap
     - 1.36%
   * - every M8 strap
     - 1.29%
   * - every M7 strap
     - 1.17%

With M7 held ideal the drop is still 1.17%, so most of it lies between the
top's M7 straps and the slices' M6 pins, which are all that the top sees of a
slice. Each slice draws about 77 mA through 18 VDD pins, and with VDD M7
straps every 5.4 um a pin's current runs up to 2.7 um along its M6 strap to
the nearest V6 cut. Halving the M7 pitch halves that length.

.. list-table::
   :header-rows: 1

   * - M7 grid (trial on the same database)
     - VDD
     - VSS
   * - 5.4 um pitch everywhere (run 3)
     - 2.14%
     - 1.99%
   * - 2.7 um pitch everywhere
     - 1.57%
     - 1.77%
   * - 2.7 um over the slices, 5.4 um in the spine
     - 1.57%
     - 1.77%

Modelling each bump by eight points along the whole 16 um of each strap
under it, in place of three, gave 1.98% on its own. We kept the three-point
model, which reads higher.

Run 4
-----

The first try put the 2.7 um pitch over the whole die. Detailed routing then
stalled at 42 markers, all end-of-line and spacing on M4 to M6, after 15
passes::

  Viol/Layer          M4     M5     M6
  EOL                  3      5      3
  Metal Spacing        6     15     10

It was stopped before the router wrote its marker report, so their place is
not known. The second try keeps the spine's grid as it was and gives the
slices' macro grid its own M7 straps at 2.7 um, joined to M6 and M8. A halo
of 1.6 um above and below each slice covers the strips to the die edge and
the channel, where pdngen otherwise left an M7 gap that it could not repair
(PDN-0179). No signal of the top runs over the slices on M7. Detailed routing
ended with no marker after 19 passes, in 22 minutes at 10 threads.

The same run corrects the slice insertion that the spine is balanced to. The
flow gave 302 ps. In the routed and extracted slice its registers land 237 ps
(mean) after the clock pin, and the flat run of the two levels read the same
237 ps, so the spine's target fell from 506 to 441 ps at the clock stage.

Sign-off
--------

The whole sign-off run of run 4 (``signoff run signoff/rde_top.toml
--record``, verdict lines in ``signoff-rde_top.txt``) ends in SIGNOFF PASS
with 29 checks passed, DRC, LVS, equivalence and gate-level simulation among
them. IR drop:

.. list-table::
   :header-rows: 1

   * - rail
     - run 3
     - run 4
   * - VDD
     - 2.14%
     - 1.57%
   * - VSS
     - 1.99%
     - 1.77%

Flat timing (``make flat-timing``) on run 4:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS
     - 0.0 ps
     - +43.7 ps
   * - hold WNS
     - +20.3 ps
     - +5.1 ps
   * - insertion (limit 595 ps)
     - 591.2 ps
     - 345.5 ps
   * - skew (limit 100 ps)
     - 213.5 ps
     - 96.5 ps

The hold misses of the earlier flat run on the scan inputs are gone. Skew at
SS has two causes. Each slice spreads its sinks over 110 ps (in slice 0, SRAMs at
378 to 407 ps and registers at 418 to 488 ps), where the plan allows 60. The SRAMs cannot simply move later, since their read paths have only 16
to 60 ps of setup slack at SS in the signed-off slice, so the registers that
capture their data would have to move with them. And about twenty of the spine's ungated registers by the south edge (the
reset synchronizer, the egress's valid flags) hang on a leaf that the tree
builder placed 170 um away at the north end of the spine: the repeaters on
that wire land them up to 100 ps after the rest, at 591 ps, 4 ps inside the
insertion limit.
