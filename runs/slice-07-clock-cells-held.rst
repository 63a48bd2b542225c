Slice run 7: clock cells held in the ECO rounds after the clock ECO
===================================================================

In run 6 the clock ECO brought every sink of the slice into 57.6 ps, and the
Vt swaps of the next ECO round pulled it back to 72 ps, against the plan's
60 ps. The swap loop takes the faster flavour for every cell on a path within
the margin, and a path's pins start at the clock source, so clock buffers on
near-critical launch paths were swapped too. Five leaves and ``u_bank0_ram0``
arrived up to 30 ps earlier.

Fix
---

``flow/eco.tcl`` now skips every cell that drives a net of type CLOCK when the
stage setting ``HOLD_CLOCK_CELLS`` is 1. That covers the tree's buffers, the
root gate, the SRAM clock buffers and the clock ECO's delay buffers, and
leaves the dummy loads (``clkload*``), which drive nothing. The two rounds
after the clock ECO (``eco3`` and ``eco4``) set it, and the two before it
keep the old behaviour, so ``eco`` and ``eco2`` rebuilt to the same database
(``eco2.odb`` was byte-identical, and the clock ECO was not run again).

The read paths from the SRAMs now close on data-path cells alone::

  eco: round 0, 188 paths within the margin, 459 cells made faster
  ...
  eco: round 7, 7 paths within the margin, 0 cells made faster
  eco: 882 nets routed again

``eco3`` swapped 537 cells and ``eco4`` two more, with 40 nets routed again.

Results
-------

Sink arrivals are read at SS from the routed slice and its own extraction,
with the 150 ps of source latency included.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - SRAM clock pins
     - 390.6 to 405.7 ps
     - 401.1 to 424.2 ps
   * - flops
     - 384.3 to 456.5 ps
     - 398.5 to 456.0 ps
   * - window over all sinks (plan 60 ps)
     - 72 ps
     - 57.5 ps
   * - flops' mean insertion from the clock pin
     - 246 ps
     - 252 ps
   * - setup WNS at SS (sign-off)
     - +14.6 ps
     - +11.2 ps
   * - hold WNS at FF (sign-off)
     - +5.0 ps
     - +5.1 ps
   * - cell area (sign-off)
     - 2,642 um2
     - 2,648 um2
   * - SLVT cells (flow)
     - 12.9%
     - 12.8%
   * - IR drop, VDD and VSS (sign-off)
     - 0.36% and 0.33%
     - 0.35% and 0.32%

Sign-off of run 7 (``signoff run signoff/rde_slice.toml --record``, verdict
lines in ``signoff-rde_slice.txt``) ends in SIGNOFF PASS with 28 checks, at
53.9 mW. The slice clock window leaves the pending list. The top's clock
stage now balances the spine to 252 ps after the slice's clock pin, and the
top was rebuilt from global placement on these views (``top-05-slice-07``).

The setup margin fell by 3.4 ps, since 23 delay buffers and some leaf buffers
keep their slower flavour. The worst path is still an SRAM read into
``u_lanes.write_row``.
