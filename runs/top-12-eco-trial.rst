Top run 12 (trial): a slew ECO on the routed top
================================================

The top's flow ends with detailed routing and fill; it has no ECO stage on
the routed database, and the slice's has five. This trial put the slice's
slew round (``flow/eco_slew.tcl``) after the top's detailed routing, on a
copy of the build folder of the clean rebuild of commit ``a76b19f`` (top
run 11), with the stage reading the routed database's own extraction. The
flow change was not committed, and top run 11 remains the signed-off top.

What the routed top reads
-------------------------

Against the flow's 280 ps limit (``constraints/rde_top_flow.sdc``, 12.5%
under the sign-off's 0.32 ns), the routed top has six slew violations, all
on the one net that carries ``scan_en`` to the scan-in gates behind the
lock-up latches::

  Pin                 Limit    Slew   Slack
  scan_in_gate_5/B   280.00  289.10   -9.10 (VIOLATED)
  scan_in_gate_4/B   280.00  289.08   -9.08 (VIOLATED)
  ...
  scan_in_gate_0/B   280.00  288.80   -8.80 (VIOLATED)

This is the 0.2891 ns that the top's sign-off reports as its worst data
slew. With a 12% margin under 280 ps (246 ps), 435 pins are over the
limit, at up to 278 ps besides those six: mostly SE pins of flops in the
steering queues, the ingress data register and the egress buffers, and
the scan-out gates' ``scan_en`` pins, with the inputs and outputs of
fanout buffers and five D pins of the egress capture register.

Trials
------

Trial A, 12% margin (246 ps)::

  [INFO RSZ-0034] Found 19 slew violations.
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 35 buffers in 20 nets.
  eco_slew: 871 nets routed again

The detailed router's first pass rose to 1,159 violations at 80%, and the
third pass began with 296 and stopped with::

  [ERROR DRT-1231] Pin u_job_table.upper_request\[33\]$_DFF_P_/SE does not have access point

Trial B, no margin (280 ps)::

  eco_slew: 6 slew violations before, worst slack -9.1 ps
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
  eco_slew: 40 nets routed again
  [INFO GRT-0009] rerouting 4 nets.
  [INFO DRT-0199]   Number of violations = 265.   (first pass: 152 M1 and 79 M2 spacing, 18 shorts)
  [INFO DRT-0199]   Number of violations = 231.   (second pass: 230 M1 and M2 spacing, 1 short)
  [ERROR DRT-1231] Pin u_job_table.upper_request\[33\]$_DFF_P_/SE does not have access point

Diagnosis
---------

Both trials stopped on the same pin: the SE pin of an SDFHx1 flop in the
job table at (167.508, 182.790) um, orientation MX. A third run read top
run 11's routed database and ran the detailed router on it with nothing
changed (same layers, ten threads). Its first pass found 230 violations
(152 M1 and 78 M2 spacing), its second 230, and its third stopped with the
same DRT-1231 on the same pin. The stop therefore comes from loading the
routed top into the router again, not from the repair.

Each of the 230 violations names a clock net or a clock cell among its
sources: 638 nets of the top are clock nets, and the ones named are
mostly those of the spine's delay chains (``clk_delay``), its edge and
outlier buffers and the clock gates' outputs. The run that wrote the
database ended its detailed routing with 0 violations, and the sign-off's
DRC of run 11's GDS is clean. The slice's ECO rounds load their routed
databases the same way and also start from 67 to 240 violations, but
their later passes end at 0. Why the top's clock nets read as spacing
violations once loaded, and why the router then finds no access point for
that pin, was not found. The flow sets no non-default rule itself, but the
tree builder gave 72 of the top's clock nets its own double-spacing rules
(``CTS_NDR_0`` to ``CTS_NDR_8``): the nets of the spine's two taps and the four
edge taps, the three spine clock gates' outputs, 11 of the trees' nets
below them and 52 nets named ``netN``, as a later reading of the routed
top found. Whether the router reads those rules
differently on a reloaded database was not tested.

Decision
--------

The top keeps no ECO stage, and its flow is unchanged. The 9 ps of the
six ``scan_en`` pins over the flow's 280 ps limit are on a net that is
static in function mode and within the sign-off's 0.32 ns (31 ps to
spare). A repair of the top would go in before detailed routing, in the
global-route stage, which reroutes the whole top and so needs a new flat
timing of the spine's clock window (2.0 ps to spare at SS in run 11).

Top run 13 adds an ECO stage to the top's flow that clears every net's
wires and routes them all again after the repair, which routed clean
(``runs/top-13-eco.rst``). In top run 14 the same reload with those 72
nets' rules cleared read 0 violations, and the stage now routes only the
touched nets (``runs/top-14-eco-ndr.rst``).
