Slice run 3: clock tree and the SRAM clock pins
===============================================

The routed slice (upright metadata macro) closed setup in the flow's own
final report (+32.3 ps at SS) but not at sign-off, which extracts again and
propagates the clock at every pin::

  fail setup/func/SS: -0.095491 ns (at least 0), u_bank1_ram2.u_macro/rd_out[38]
    to u_lanes.write_row[307]$_DFFE_PP_/D; 266 of 5123 endpoints miss

The path shows the cause. Both bank macros of channel 2 hang on the same
fifth-level net of the register tree, which then carries 74 fF::

    12   73.8335    0.0728    0.0329    0.3818 ^ clkbuf_5_25__f_gated_clk/Y
                    0.2331    0.1020    0.4838 ^ u_bank1_ram2.u_macro/clk
     1    0.7147    0.0071    0.2398    0.7236 v u_bank1_ram2.u_macro/rd_out[38]

The SRAM clock arrives 177 ps after the capturing register's (0.484 against
0.307 ns past the edge, source latency included), with a 233 ps slew, so the
read path loses what the plan meant it to gain. The flow hangs each SRAM pin
on the input net of the leaf buffer nearest to it, and that net is long.

The clock report of the same run shows the other half of the problem:

.. list-table::
   :header-rows: 1

   * - figure (SS, flow estimate)
     - plan
     - run 3
   * - slice pin to sinks
     - about 300 ps
     - 306 to 427 ps (extracted)
   * - window of all sinks
     - 60 ps
     - 121 ps
   * - ungated input registers against the root gate pin
     - matched
     - 250 ps later

A trial of the clock stage alone (not routed), with a buffer of its own at each
SRAM clock pin driven from that same net, cut the tree's spread at the clock
stage from 240 to 123 ps and the hold buffers from 8.8% to 6.6% of cell area,
but left the SRAMs about 120 ps late, because the fifth-level net itself is
long. The fix that follows from the paths is to drive the SRAM buffers from a
higher level of the tree, sized to land 20 to 40 ps ahead of the registers,
and to build the top of the tree by hand so that the ungated registers and the
root gate share one driver. Neither was done in this session, so sign-off
setup, the clock slew at 24 leaf buffers (up to 364 ps against 320) and the
port skew of ``u_scheduler.bank_we_q[0]`` stay open.
