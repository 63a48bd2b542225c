Slice run 1: placement
======================

The first placed slice (first outline, 130.6 by 103.7 um,
54% utilization) missed setup by 469 ps at SS. Every one of the worst paths
started at ``scan_en``::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_bank0_ram0.u_macro
     11   23.2  104.0   50.7  500.7 ^ scan_en (in)
     22   27.7   38.9   68.0  568.7 ^ load_slew190/Y (BUFx16f_ASAP7_75t_R)
  ...
                            -468.9   slack (VIOLATED)

The flow reads the function SDC with ``scan_en`` left free, so that shift
paths get hold repair at the function clock. With a 300 ps input delay the
enable then had to reach 2,127 scan flops and the seven SRAM chip enables
inside 609 ps, and repair strung 16 buffers in series to do it.

We kept the enable free for hold and made its setup paths a false path in the
flow only (``SCAN_EN_FREE``). Sign-off holds ``scan_en`` at 0 in ``func`` and
times the shift paths in ``shift`` at 10 ns, so this exception never reaches
sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - before (setup WNS, TNS)
     - after
   * - global placement
     - -468 ps, -150,735 ps
     - -114 ps, -19,859 ps
   * - placed and repaired
     - -469 ps, -151,343 ps
     - -114 ps, -22,675 ps

The remaining misses were the SRAM read into the lane adders and the bank
select of the scheduler, which drives 384 mux inputs across all three
channels (``u_scheduler.stage_bank`` into ``u_lanes``).
