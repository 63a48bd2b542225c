Integration notes
=================

Kava-RDE is delivered as one routed macro, ``rde_top``, with its own power
grid up to M9. The chip places 16 copies, one per port group. These notes give
what the chip needs to place, connect, time and test it. The ports and their
rules are in the interface description.

Views
-----

``make handoff`` writes the views under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``rde_top.gds``, ``rde_slice.gds``
   * - abstract
     - ``rde_top.lef``, ``rde_slice.lef``
   * - timing, function
     - ``rde_top_<corner>.lib``, ``rde_slice_<corner>.lib`` for SS, TT and FF;
       the top's written from ``rde_top_func.sdc`` (``scan_en`` at 0, so its
       scan ports carry no arcs), the slice's with ``scan_en`` free
   * - timing, shift
     - ``rde_top_shift_<corner>.lib`` for SS, TT and FF, written from
       ``rde_top_shift.sdc`` with ``scan_en`` left free, since OpenSTA passes
       no clock edge through a clock gate whose test enable is held at 1:
       ``scan_out[i]`` timed from ``core_clk``, ``scan_in[i]`` and
       ``scan_en`` with setup and hold checks (``make view-arcs``)
   * - netlist
     - ``rde_top.v``, ``rde_slice.v``
   * - parasitics
     - ``rde_top.spef``, ``rde_slice.spef``
   * - constraints
     - ``rde_top_func.sdc``, ``rde_top_shift.sdc``, and the slice's budget in
       ``rde_slice_func.sdc`` and ``rde_slice_shift.sdc``
   * - clock report
     - ``rde_top_clock_ss.txt``, ``rde_top_clock_ff.txt``: insertion and skew
       per slice, per SRAM group and for the spine, from the flat extracted
       run (written by ``make flat-timing``, which ``make signoff`` runs)

The SRAMs are the ASAP7 platform's fakeram macros. Their timing views are
typical only, so every figure that rests on them is an estimate, and sign-off
derates them by 10%.

Placement and pins
------------------

- ``ing_*`` sit on the north edge, above the spine. The receive side should
  be placed to the north.
- ``egr_*``, ``core_clk``, ``core_rst_n`` and ``scan_*`` sit on the south edge,
  toward the switch core.
- Signal pins are on M5. The macro is 321.6 by 208.9 um, blocks M1 to M7 for
  routing over it, and carries its own M8 and M9 power straps.

Power
-----

VDD and VSS come in on the M9 straps. Sign-off models the bumps as 16 um VDD
and VSS pads, each rail on a 50 um pitch in both directions, the rails offset
by 25 um, and feeds each pad at the M9 straps under it. The static IR-drop limit
of 2.5% is shared as 0.5% inside a slice and 2.0% in the top's grid, because
the top's grid carries the current of the whole die to the slices' M6 pins.
The SRAM currents are estimates (3.0 mW per 256x128 and 1.0 mW per 256x32).

Clock and reset
---------------

- ``core_clk`` is the only clock, at 909 ps in function and 10 ns in scan
  shift. It enters at the middle of the south edge.
- The insertion delay from ``core_clk`` to every flop and SRAM clock pin is
  at most 595 ps at SS, which matches the neighbouring port groups, and the
  skew at most 100 ps.
- ``core_rst_n`` is asynchronous and synchronized inside. Hold it low for at
  least 16 cycles with the clock running.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the macro
   * - ``ing_valid``, ``ing_keep``, ``ing_data``
     - input delay 400 ps
   * - ``ing_ready``
     - output delay 400 ps
   * - ``egr_valid``, ``egr_keep``, ``egr_data``
     - output delay 450 ps
   * - ``egr_ready``
     - input delay 450 ps
   * - ``scan_*``
     - 40% of the 10 ns shift period

Budgets count from the mean clock arrival at the port registers, which every
port has. The SDC files take that arrival from ``at_mean_arrival`` in the
sign-off command's ``sdc.tcl``, so they read only where that command is
installed. The drivers are BUFx4 and the loads 4 fF.

Inside the macro, the slice boundary has its own budget: the spine side of
every crossing takes 300 ps, and the slice assumes a source latency of 225 ps
at its clock pin at SS, which each of the four placed pins meets within
10 ps (``make flat-timing`` holds each pin to it).

Test
----

Scan has 8 chains. Chain i runs from ``scan_in[i]`` through the spine's flops
and then through chain i of slices 0 to 3 to ``scan_out[i]``, with a lock-up
latch wherever it crosses a level. The chains invert. Shift at 10 ns with
``scan_en`` at 1. ``scan_out`` is 0 while ``scan_en`` is 0.
