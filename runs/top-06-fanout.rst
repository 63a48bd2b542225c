Top run 7: data nets split to 32 loads, routed slew met
=======================================================

Top run 6 (``top-05-slice-07``) failed sign-off on the slew of one routed
net, ``net872``: a BUFx10 that the placement repair had put into 105 loads of
the egress packing logic. Its sign-off lines were::

  fail slew/func/SS: 47 pins over; worst _37013_/B 0.3488 ns (at most 0.32)
  fail slew/func/FF: 49 pins over; worst _37013_/B 0.369 ns (at most 0.32)

Diagnosis
---------

The net of run 6 was read again in OpenSTA, first with the placement
estimate on the routed database and then with the routed extraction
(``final.spef``), at SS:

.. list-table::
   :header-rows: 1

   * - pin
     - placement estimate (rise)
     - routed extraction (rise)
   * - driver output ``place872/Y``
     - 126 ps
     - 120 ps
   * - far load ``_38466_/C``
     - 156 ps
     - 363 ps

The driver's slew agrees, so the cell is not too weak for its load. The
routed tree over 105 pins (about 30 um tall and 5 um wide, 304 resistor
segments) adds 200 ps of slew along the wire, which the estimate misses.
Repair at placement and at global route therefore saw no miss. The cause is
the fanout, not one wire: any such net is at risk, and run 5 had passed with
the same structure on thin margin.

Fix
---

The top's flow constraints (``constraints/rde_top_flow.sdc``, which sign-off
does not read) now set ``set_max_fanout 32`` and ``set_max_transition 280``
on the design. The repair after global placement found one fanout miss, ten slew
misses and two long wires, and put 188 buffers into ten nets; after placement
no signal net has more than 34 pins. The top was rebuilt from global placement; the slice
is that of run 7, unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup WNS at SS (sign-off)
     - 0.0 ps
     - 0.0 ps
   * - hold WNS (sign-off)
     - +7.8 ps
     - +9.5 ps
   * - worst data slew (sign-off, limit 0.32 ns)
     - 0.369 ns (47 pins over)
     - 0.2725 ns at SS (``fanout36/A``), 0 pins over
   * - flat insertion, SS and FF (limit 595 ps)
     - 508.5 and 327.5 ps
     - 508.6 and 321.3 ps
   * - flat skew, SS and FF (limit 100 ps)
     - 77.7 and 66.7 ps
     - 76.7 and 59.1 ps
   * - all sinks of one slice, flat, SS (plan 60 ps)
     - 57.5 ps
     - 57.5 ps
   * - flat hold, SS and FF
     - not recorded and +5.1 ps
     - +7.2 and +5.1 ps
   * - IR drop, VDD and VSS
     - 1.57% and 1.78%
     - 1.57% and 1.78%
   * - cells and cell area
     - 25,583 and 3,645 um2
     - 26,233 and 3,669 um2
   * - hold buffers (share of cell area)
     - 5.5%
     - 5.95%
   * - SLVT cells
     - 14.6%
     - 14.28%
   * - idle standard-cell power (limit 15%)
     - 5.74% (slice 6, top 5)
     - 5.72% (3.77 of 65.9 mW)
   * - sign-off verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS, 29 checks

The clock stage's hold repair ran into its cap of 10% of the cells
(RSZ-0060 after 2,513 buffers, hold -23.1 ps at FF on estimated wires, against
+1.2 ps in run 6); the repair at global route, whose cap is 20%, brought hold
to +13.6 ps at FF before routing, and detailed routing ended with no
violation. The first sign-off run of this build failed only because the
pending row of the slew miss was still listed (``nothing fails under the
pending row rde_top:electrical: remove the row``); the row was removed and
sign-off run again in full (``signoff run signoff/rde_top.toml --record``,
verdict lines in ``signoff-rde_top.txt``), which ended::

  PASS  electrical   13 of 13 items passed, 71 s
  SIGNOFF PASS rde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make flat-timing``) passes at SS and FF. Scan shift (8 of 8
chains), the SLVT and hold-buffer shares, the floorplan check and idle power
(``make idle-power``) were run on this build and pass, apart from the listed
slice utilization.
