Top run 14: the ECO stage routes only the touched nets
======================================================

Top run 13's ECO stage routed every net of the top again, because the
detailed router, run on a reloaded routed top, first read 230 spacing
violations on clock nets and then stopped on a pin without an access point
(DRT-1231, ``runs/top-12-eco-trial.rst``). That cost a full detailed
routing (17 minutes) and moved the clock arrivals by up to 1.4 ps.

Diagnosis
---------

The flow sets no non-default rule, but the tree builder gave 72 of the
top's clock nets its own double-spacing rules (``CTS_NDR_0`` to
``CTS_NDR_8``): the nets of the spine's two taps and the four edge taps,
the three spine clock gates' outputs, 11 of the trees' nets below them and
52 nets named ``netN``. A diagnostic session read top run 11's routed
database, cleared those rules on the 72 nets, and ran one pass of the
detailed router with nothing else changed (six threads)::

  diag: cleared ndr on 72 nets
  [INFO DRT-0199]   Number of violations = 0.

The same reload with the rules kept had read 230 violations, each on a
clock net (top run 12). The violations therefore come from those rules
being applied to the reloaded wires; the sign-off's routing check holds
such nets to the LEF's spacing, not to the rules, and passed run 11. Where
the violations lie is in the section before the decision.

The change
----------

``flow/top_eco_slew.tcl`` now clears the tree builder's rules once the
repair has changed anything, destroys the wires of the touched nets only
(as the slice's slew round does) and routes those. The clock nets keep
their wires.

::

  top_eco_slew: 6 slew violations before, worst slack -9.1 ps
  [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
  top_eco_slew: 40 nets routed again
  top_eco_slew: non-default rules cleared on 72 nets
  [INFO DRT-0199]   Number of violations = 34.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

The detailed router took 4 minutes 14 seconds on ten threads (run 13:
17 minutes). The stage was run twice from the same routed database, once
as a trial outside the build folder and once by ``make top``, and wrote the
same database byte for byte.

Figures
-------

Sign-off (``signoff run signoff/rde_top.toml --record``, then again without
``--record``) and flat timing (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (no ECO)
     - run 13 (every net routed again)
     - run 14 (touched nets only)
   * - sign-off setup at SS (lock-up latches that borrow)
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - worst flop endpoint at SS (``u_egress.egr_data[113]`` from ``egr_ready``)
     - +18.3 ps
     - +17.2 ps
     - +18.8 ps
   * - sign-off hold at FF
     - +7.3 ps
     - +6.5 ps
     - +7.3 ps (``u_egress.capture_bits[72]`` SI)
   * - worst data slew at SS (limit 0.32 ns)
     - 0.2891 ns
     - 0.2753 ns
     - 0.2758 ns, SE of ``u_steer.g_queue[1].entry[5][51]``
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.50% and 1.80%
     - 1.50% and 1.80%
     - 1.50% and 1.80%
   * - wire length
     - 180,910 um
     - 180,971 um
     - 180,916 um
   * - flat setup at edge-triggered endpoints, SS
     - +13.8 ps
     - +13.8 ps
     - +13.8 ps
   * - flat hold, SS and FF
     - +6.8 and +3.7 ps
     - +9.4 and +3.7 ps
     - +6.7 and +3.7 ps
   * - flat insertion and skew, SS
     - 463.8 and 56.0 ps
     - 463.7 and 55.4 ps
     - 463.8 and 56.0 ps
   * - slices' windows aligned, SS and FF
     - 4.1 and 1.6 ps
     - 3.4 and 1.1 ps
     - 4.1 and 1.6 ps
   * - spine against the slices' window, SS
     - 436.3 to 461.8 in 407.8 to 463.8 ps
     - 436.7 to 461.1 in 408.3 to 463.7 ps
     - 436.3 to 461.9 in 407.8 to 463.8 ps (1.9 ps to spare)
   * - spine against the slices' window, FF
     - 259.9 to 276.1 in 255.4 to 287.4 ps
     - 260.4 to 274.7 in 255.8 to 287.3 ps
     - 259.9 to 276.1 in 255.4 to 287.4 ps (4.5 ps to spare)

With the clock wires left as routed, the clock figures are those of run 11
to within 0.1 ps. The spine's spare at SS is 0.7 ps less than in run 13,
whose margin came from routing the clock again. Hold is back to run 11's
+7.3 ps, and the worst flop endpoint is 0.5 ps better than run 11's. The own checks were run again on this build
and pass: ``make reset4``, ``wb-latency``, ``gating``, ``scan-shift``,
``vt-share`` (top 14.51% SLVT), ``hold-share`` (top 4.89%), ``idle-power``
(5.56%), ``check-floorplan`` and ``slice-window``; ``make faults`` caught
15 of 15 broken inputs.

Later diagnosis: where the 230 violations lie
---------------------------------------------

Two more diagnostic sessions read top run 11's routed database and ran one
pass of the detailed router on it with nothing else changed (four threads
each). Every one of the tree builder's rules asks for twice the layer's
spacing on every layer from M1 to M7 (36 nm on M1 to M3, against the
layers' 18 nm). The top routes clock nets on M4 to M7 only, so such a net's
wires on M1 and M2 are the short pieces that reach the cells' pins.

- With the rules kept, the router again read 230 violations, all of them
  metal spacing: 152 on M1 and 78 on M2, none above. 97 of them are
  against the VDD or VSS rails, 63 name a clock cell, and 57 name the clock
  net alone.
- With the rules kept but their spacing on M1 and M2 set to the layers'
  own, it read 0.

The violations are therefore the rules' double spacing applied to the pin
pieces on M1 and M2, which cannot keep 36 nm from the rails and the cells'
own shapes. The routing run that wrote those pieces left 0 violations; that
its checks leave the pin pieces out of the rules is the likely reason, but
the router's source was not read to confirm it. The ECO stage's clearing of
the rules changes no wire of those nets, and the sign-off's routing check
holds them to the LEF's spacing.

Decision
--------

The stage stays in this form: it changes only what the repair touches, and
leaves the clock tree's wires as top run 11 routed them.
