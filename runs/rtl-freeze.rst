RTL freeze
==========

The RTL is frozen at commit ``4a68b73``. The bench, coverage and mutants pass
on it, and both levels are built from it from synthesis on.

The last two changes each came from a report:

- The lanes' bank select is registered one edge early, with a copy for each
  lane. The placed slice's worst path ran from the single select register
  through a chain of rebuffer cells to the write-back register
  (``runs/slice-04-bank-select``). Placed setup at SS went from -198.8 to
  -84.4 ps.
- Bit 47 of the egress capture (the scale's sign, always 0) is now built as a
  constant outside the capture register. The register held a constant with no
  reset, so synthesis removed it, and the top's sign-off failed its RTL match
  on the missing registers.

From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in a run record. Changes to the
testbench, the reference model and the documents are not held by the freeze.

Outline
-------

The slice outline fixed at the freeze, 143.3 by 100.2 um, placed at 47.8%
against the plan's 54% (``make check-floorplan``). It was replaced by the
outline that the placed cells call for, 139.266 by 98.850 um (narrower
channels and control band, same macro row), once the slice's clock tree met
its window on it (``slice-09-outline``); the top follows at 321.6 by
208.9 um. The RTL did not change.

Changes after the freeze
------------------------

Commit ``80910a1`` changes ``rtl/top/rde_reset.sv`` alone. Its five reset
distribution registers (one per slice, one for the spine, as the
specification's Reset section asks) carried no keep attribute, so the merge
of equal cells folded them into one register that drove all four slices and
the spine. ``make reset-tree`` on the synthesized top of commit ``f7c07de``::

  reset_tree: 1 distribution registers in u_reset: u_reset.slice_rst_n[0]$_DFF_P_
  reset_tree: FAIL 1 distribution registers in u_reset, expected 5
  reset_tree: FAIL u_reset.slice_rst_n[0]$_DFF_P_ drives rst_n of u_slice0 and u_slice1 and u_slice2 and u_slice3
  reset_tree: FAIL 0 distribution registers drive no slice, expected one for the spine

and on that of ``80910a1``, with each register a kept scalar::

  reset_tree: 5 distribution registers in u_reset: u_reset.g_slice[0].slice_q$_DFF_P_, ...
  reset_tree: pass build/rde_top/synth.v: one register per slice and one for the spine

The slice's RTL did not change, and the levels are built from ``80910a1``
on.
