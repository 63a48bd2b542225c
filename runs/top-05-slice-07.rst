Top run 6: the slice of run 7, and a routed slew miss
=====================================================

The top was rebuilt from global placement on the views of slice run 7
(``runs/slice-07-clock-cells-held``). The slice's flops now land 252 ps
(mean) after its clock pin at SS, so the spine's clock stage balances to that
figure in place of 246 ps. The clock stage read the slice pins at 224.8 ps
(mean) and set the spine's target to 476.8 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup WNS at SS (sign-off)
     - 0.0 ps
     - 0.0 ps
   * - hold WNS (sign-off)
     - +7.4 ps
     - +7.8 ps
   * - flat insertion, SS and FF (limit 595 ps)
     - 520.9 and 333.2 ps
     - 508.5 and 327.5 ps
   * - flat skew, SS and FF (limit 100 ps)
     - 77.6 and 72.7 ps
     - 77.7 and 66.7 ps
   * - all sinks of one slice, flat, SS (plan 60 ps)
     - 72 ps
     - 57.5 ps
   * - IR drop, VDD and VSS
     - 1.57% and 1.78%
     - 1.57% and 1.78%
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)

Sign-off (``signoff run signoff/rde_top.toml --record``, verdict lines in
``signoff-rde_top.txt``) failed on slew alone::

  fail slew/func/SS: 47 pins over; worst _37013_/B 0.3488 ns (at most 0.32)
  fail slew/func/FF: 49 pins over; worst _37013_/B 0.369 ns (at most 0.32)

Every pin over the limit is on one net, ``net872``, which a BUFx10 from the
placement repair drives into 105 loads. The flow's repair at global route
met the limit on estimated wires, and the routed wire broke it. Run 5 had
the same structure and passed, so the margin was thin before.

A slew-repair ECO round on the routed top was tried: ``repair_design
-slew_margin 10`` added two buffers on three nets inside one round of the
slice's ECO script (Vt swaps of clock cells held). Detailed routing of the
331 touched nets then stopped::

  [ERROR DRT-1231] Pin u_steer.g_queue\[1\].entry\[2\]\[23\]$_DFFE_PP_/SE does not have access point

The stage was taken out of the flow again, and the miss stands in the pending
list. The next step is to destroy the wires of the nets that DRT-1231 names
and route again, or to give the flow a maximum fanout so that the placement
repair splits such a net before routing.

Flat timing (``make flat-timing``) passes at SS and FF. Scan shift (8 of 8
chains at each level), the SLVT share (slice 12.8%, top 14.6%), the
hold-buffer share (slice 6.1%, top 5.5%), the floorplan check, ``make reset4``
and ``make wb-latency`` were run on this build and pass, apart from the
listed slice utilization. Idle power was not measured again on this build.
