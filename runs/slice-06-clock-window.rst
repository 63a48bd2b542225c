Slice run 6: one clock window for every sink, by ECO on the routed slice
========================================================================

The signed-off slice of run 5 spread its clock sinks over 110 ps at SS, where
the plan allows 60 ps for all sinks of a slice, SRAM pins included. In the
extracted slice (150 ps of source latency included):

.. list-table::
   :header-rows: 1

   * - sinks
     - earliest
     - latest
   * - SRAM clock pins
     - 344.5 ps
     - 373.5 ps
   * - flops (254 leaves)
     - 384.6 ps
     - 454.5 ps

The tree builder leaves its leaves unequal, and the SRAM buffers, sized at
the clock stage to land 30 ps ahead of their capturing registers, land 30 to
69 ps ahead in the extracted slice. The SRAMs cannot simply move later. Their read paths into
``u_lanes.write_row`` and ``u_scheduler.meta_update_q`` are the slice's
critical paths (16 to 60 ps of setup slack at SS), so an SRAM that moves
later takes that time from its read path unless its capturing registers move
too.

Clock ECO
---------

A new stage, ``flow/clock_eco.tcl``, runs on the routed and repaired slice
(after ``eco2``) against its own extraction:

- The window ends at the latest flop and is 52 ps long, 8 ps inside the plan's
  60 ps for what extraction after the change moves.
- Every SRAM takes BUFx2 delay ahead of its SRAM buffer until it reaches the
  window.
- Every leaf with a flop before the window takes BUFx2 delay ahead of the leaf
  buffer. A leaf that drives registers capturing SRAM data moves as far as its
  SRAMs, less its setup slack over 10 ps, but never past the latest flop.
- Only the new buffers are placed, and only their nets are routed again.

A net that changes loses its extracted parasitics, which made chains sized on
live timing overshoot. The chains are therefore sized from steps measured on
an extracted trial of the stage: a BUFx2 adds 26 ps at SS (64 leaves with one
buffer moved 23.6 to 35.6 ps, 16 with two moved 47.9 to 58.8 ps), and the
first one ahead of a BUFx12f SRAM buffer adds about 40 ps.

Two more rounds of the existing ECO follow. ``eco3`` swapped 554 cells to a
faster flavour and repaired hold, and ``eco4`` found nothing left to swap.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS, extracted)
     - run 5
     - after the clock ECO
     - run 6, final
   * - SRAM clock pins
     - 344.5 to 373.5 ps
     - 400.7 to 424.1 ps
     - 390.6 to 405.7 ps
   * - flops
     - 384.6 to 454.5 ps
     - 398.1 to 455.7 ps
     - 384.3 to 456.5 ps
   * - window over all sinks (plan 60 ps)
     - 110 ps
     - 57.6 ps
     - 72 ps
   * - setup WNS (flow)
     - +15.9 ps
     - -30.4 ps
     - +14.6 ps
   * - hold WNS at FF (flow)
     - +5.1 ps
     - -10.8 ps
     - +5.0 ps

Right after the clock ECO the window was 57.6 ps. The Vt swaps of ``eco3``
then pulled part of it back. They take the faster flavour for every cell on a
near-critical path, and those paths start at the clock source, so 23 of the
160 delay buffers and some leaf and SRAM buffers became faster. Five leaves
(``clkbuf_leaf_171``, ``172``, ``184``, ``243``, ``244``) went from about
401 to 385 ps, and ``u_bank0_ram0`` from 420.5 to 391.5 ps. The next step is
to keep clock cells out of the swaps in the rounds after the clock ECO, so
that the read paths close on data-path cells alone.

A trial of that step, outside the flow, ran one round of ``eco.tcl`` with
every clock buffer and delay buffer skipped by name on the clock ECO's
output, and extracted the result. It swapped 537 cells, routed 882 nets again,
and left all sinks within 57.6 ps (399.2 to 456.8 ps), setup +0.5 ps at SS
and hold +3.3 ps at FF in the flow's own extraction. Sign-off was not run on
it, and the top was not rebuilt on it, so the flow keeps the swaps as they
are for now.

Sign-off of run 6 (``signoff run signoff/rde_slice.toml --record``, verdict
lines in ``signoff-rde_slice.txt``) ends in SIGNOFF PASS with 28 checks:
setup +14.6 ps at SS, hold +5.0 ps at FF, IR drop 0.36% on VDD and 0.33% on
VSS, 53.9 mW. The flops' mean insertion from the slice's clock pin rose from
237 to 246 ps, which the top's clock stage now uses.
