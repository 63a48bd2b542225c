Top run 13: a slew ECO stage on the routed top
==============================================

Top run 12 put the slice's slew round after the top's detailed routing and
stopped both times in the detailed router with DRT-1231 (a pin without an
access point) on a net that the repair had not touched; the router stopped
the same way on top run 11's routed database with nothing changed, after
its first pass found 230 spacing violations on clock nets
(``runs/top-12-eco-trial.rst``). This run adds the top's own ECO stage,
``flow/top_eco_slew.tcl``, between detailed routing and the final stage.
It repairs slew and capacitance as the slice's round does, and once
anything has changed it clears the wires of every signal and clock net and
routes them all again along their global routes, as the first detailed
routing did, in place of routing only the touched nets over the reloaded
wires.

Input: the routed database of top run 11 from the clean rebuild of commit
``a76b19f`` (the top's flow through detailed routing is unchanged), its own
extraction, and the flow SDC's limits (280 ps slew, 12.5% under the
sign-off's 0.32 ns; ``SLEW_MARGIN = 0``).

What the stage did
------------------

::

  top_eco_slew: 6 slew violations before, worst slack -9.1 ps
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
  [INFO GRT-0009] rerouting 4 nets.
  top_eco_slew: 22 cells new, resized, moved or reconnected
  top_eco_slew: 25767 nets routed again

The six violations were the ``scan_en`` pins of the scan-in gates behind
the lock-up latches (288.8 to 289.1 ps). Legalization moved the three new
buffers by 1.1 um in all; no other cell moved. The detailed router's
passes read 8,932, 1,557, 1,273 and then 53, 16, 6 and 3 violations and
ended at 0 after 17 minutes on ten threads (run 11's first detailed routing
took 19 minutes). Total wire length is 180,971 um against run 11's 180,909.
The stage was run a second time on the same routed database and
extraction, on ten threads into a folder of its own, and wrote a database
byte for byte the same as the first.

Figures, run 11 against run 13
------------------------------

Sign-off (``signoff run signoff/rde_top.toml --record``, then again without
``--record``, both SIGNOFF PASS):

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 13
   * - setup at SS, function mode (lock-up latches that borrow)
     - 0.0 ps
     - 0.0 ps
   * - worst flop endpoint at SS (``u_egress.egr_data[113]`` from ``egr_ready``)
     - +18.3 ps
     - +17.2 ps
   * - hold at FF
     - +7.3 ps
     - +6.5 ps (``u_job_table.job_entry[12][9]`` SI, from ``u_ingress.data_q[5]``)
   * - worst data slew at SS (limit 0.32 ns)
     - 0.2891 ns, ``scan_in_gate_5/B``
     - 0.2753 ns, SE of ``u_steer.g_queue[1].entry[4][47]``
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.50% and 1.80%
     - 1.50% and 1.80%
   * - cell area
     - 3,643.9 um2
     - 3,644.2 um2
   * - power at TT, workload
     - 227.93 mW
     - 227.93 mW

Flat timing (``make flat-timing``, both levels' final netlists and
extractions in one sta session a corner):

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 13
   * - setup at edge-triggered endpoints, SS
     - +13.8 ps (in slice 0)
     - +13.8 ps (in slice 0)
   * - hold, SS and FF
     - +6.8 and +3.7 ps
     - +9.4 and +3.7 ps
   * - insertion, SS and FF (limit 595 ps)
     - 463.8 and 287.4 ps
     - 463.7 and 287.3 ps
   * - skew, SS and FF (limit 100 ps)
     - 56.0 and 32.0 ps
     - 55.4 and 31.5 ps
   * - each slice's window, SS and FF (limit 60 ps)
     - 51.9 and 30.4 ps
     - 51.9 and 30.4 ps
   * - slices' windows aligned, SS and FF (limit 10 ps)
     - 4.1 and 1.6 ps
     - 3.4 and 1.1 ps
   * - spine against the slices' window, SS
     - 436.3 to 461.8 in 407.8 to 463.8 ps (2.0 ps to spare)
     - 436.7 to 461.1 in 408.3 to 463.7 ps (2.6 ps to spare)
   * - spine against the slices' window, FF
     - 259.9 to 276.1 in 255.4 to 287.4 ps (4.5 ps to spare)
     - 260.4 to 274.7 in 255.8 to 287.3 ps (4.6 ps to spare)

Routing every net again moved the groups' earliest and latest clock
arrivals by at most 1.4 ps (the spine's latest sink at FF, 276.1 to
274.7 ps). The spine's window and the slices' alignment came out with
slightly more margin, and top hold with 0.8 ps less, 6.5 ps above the limit. The own
checks were run again on this build and pass: ``make reset4``,
``wb-latency``, ``gating``, ``scan-shift`` (8 of 8 chains at each level),
``vt-share`` (top 14.51% SLVT), ``hold-share`` (top 4.89%), ``idle-power``
(5.56%), ``check-floorplan`` and ``slice-window``; ``make faults`` caught
15 of 15 broken inputs.

Decision
--------

The stage stays in the top's flow. The reroute of every net costs as much
as the first detailed routing; the cause of the reload violations is still
not known, so the stage does not route over reloaded wires.

Top run 14 found the cause of the reload violations, the tree builder's
non-default rules on 72 clock nets, and the stage now clears them and
routes only the touched nets (``runs/top-14-eco-ndr.rst``).
