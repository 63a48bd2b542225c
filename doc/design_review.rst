Design review
=============

The plan was reviewed before any design work, against the requirements alone.
Each finding below is a failing case worked through the plan, and the plan in
the specification carries every fix. The last column names the test or run
that covers the case now. Bench runs are named by their plusargs. The last
four rows come from a second reading of the plan against the RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - With the root clock gate opened by traffic alone and synchronous resets
       everywhere, a reset of an idle slice gave the gated flops no edge. The
       metadata clear never started and queue pointers kept random values.
     - serious
     - The root gate enable is the OR of reset active, metadata clear running
       and input, pipeline, encoder and output-queue occupancy, held in
       ungated flops.
     - Four-state reset simulation (``make reset4``); gate-level bench from
       random starts (sign-off ``gatesim``); ``+test=reset`` asserts reset while
       idle and in mid-traffic.
   * - The metadata macro was read on even and written on odd edges only while
       blocks started on the same parity. A block after a one-cycle gap read
       metadata on the edge where its predecessor wrote it.
     - serious
     - The scheduler reserves both banks and the metadata port four edges
       ahead and starts a block only when all of its edges are free.
     - ``+test=gaps`` (random gaps of 0 to 3 cycles to one slice, both bank
       orders, the same slot hit back to back), checked by the scoreboard. No
       assertion on the SRAM ports was written.
   * - Ready signals registered on both sides of the level boundary reached the
       sender a cycle late, so the next transfer landed on a full register.
     - serious
     - Credits on both boundary transfers, an input FIFO that covers the credit
       round trip, and no ready across the boundary.
     - ``+test=backpressure`` (same-bank bursts, ``egr_ready`` low for long
       periods); the scoreboard counts every block and result once.
   * - A slot left part-filled stayed open, and its next user added to stale
       sums with the old expected count.
     - serious
     - A flush flag in the configuration word empties every slot in stream
       order. The contract on slot use is in the specification.
     - ``+test=config`` disables a job with open slots and reuses the slots
       without and then with a flush.
   * - A 175 by 95 um slice put half of its free area in three sparse channels
       and packed the control column far past 100%.
     - serious
     - Macros in a row along the north edge, a control band under all three
       channels, the encoder's per-element work in the channels, regions sized
       at no more than 70% local density, 54% overall.
     - Floorplan check (``make check-floorplan``: utilization and the
       density of each channel, the control band and the east column); the
       placed slice's density and congestion maps of run 9 (``make maps``,
       ``runs/rde_slice_density.png`` and ``runs/rde_slice_congestion.png``);
       run 9 places at 54.4% (``runs/slice-09-outline``).
   * - The first-contribution select came from the metadata macro and went in
       series with the 19-bit add, about 120 ps short at SS.
     - serious
     - The forwarding mux sits after the adders, so the select is not in
       series with the add.
     - Placed timing at SS with OCV, path named in the first placed run's
       record.
   * - Results of blocks already past the input FIFO could find the output
       queue full under egress back-pressure.
     - moderate
     - A block leaves the FIFO only when the 8-entry output queue has room for
       it and for every block in flight.
     - ``+test=backpressure`` with ``egr_ready`` low for 30 cycles and more and
       expected count 1.
   * - With the default row halo, 15 um channels had rows too short for taps.
     - moderate
     - Channels of at least 15 um with a 0.5 um row halo, or taps placed in
       every row by the floorplan script.
     - ``signoff run --early`` tap rule on the placed slice in CI.
   * - A 50 ps slice window, SRAMs 40 ps early and a 25 ps spine offset add to
       115 ps, and means do not bound a spread.
     - moderate
     - Absolute windows at every corner: 60 ps per slice with SRAM pins,
       slices aligned within 10 ps, spine inside their window.
     - Flat insertion and skew report per slice and per SRAM group at both
       corners (``make flat-timing``), which also judges the three windows,
       and a clock trim stage on the routed top that aims the slice pins
       and sets the spine's delay chains and early leaves against flat
       timing. All three pass at SS and FF in top run 20, the ``make
       signoff`` of a clean checkout (``runs/clean-06-make-signoff``).
   * - At about 1.8 W/mm2 with 50 um bumps the top's grid alone could drop
       more than the 1.5% it was given.
     - moderate
     - 0.5% in the slice and 2.0% at the top; each rail's bumps on a 50 um
       pitch, modelled as points on the M9 straps under each pad.
     - Sign-off ``ir`` at both levels.
   * - A job's exponent changed while a slot was open mixed two LSB weights in
       one sum.
     - moderate
     - Each block is aligned by its own exponent and the result converted by
       the completing block's; exponent or mode change only on an empty job or
       with a flush.
     - ``+test=config`` (exponent change on a quiet job, and with a flush).
   * - Sixteen 24-bit elements do not split into three 128-bit macros as whole
       elements.
     - minor
     - Each 19-bit sum lies in one macro and two vote counts cross a boundary,
       by the bit map in the specification.
     - ``+test=saturation`` drives every element to saturation both ways.
   * - A configuration word in the lower half of a beat came too late for the
       block in the upper half.
     - minor
     - A configuration word applies to the other block of its own beat; the
       lookup forwards it.
     - ``+test=config`` (word and block in one beat, both orders).
   * - At 8 lanes the second pass over a row had no read data left, because
       the SRAM drives X once its enable is low.
     - minor
     - A hold register per bank at 8 lanes.
     - Not applicable: the slice is built with 16 lanes, which read each row
       once.
   * - An idle slice whose root gate had closed would miss a result credit
       returned later (much later with ``egr_ready`` low) if the credit
       counter saw only the gated clock, and it would hang after four lone
       results. Steering gated with an empty queue had the same hazard for
       block credits.
     - serious
     - None needed. ``res_credit`` is registered on the ungated clock and
       that register opens the root gate, the steering's credit counters run
       on the ungated clock, and the egress gate stays open while a result is
       buffered.
     - ``+test=idle``, last two phases: 55 lone blocks to one slice, each
       completing its own slot 45 to 60 cycles after the last, with
       ``egr_ready`` low over seven results and 50 to 200 cycles more, and 19
       blocks that fill the slice FIFO before the egress opens. The slice
       testbench's ``+test=stalls`` holds every result credit back for 100
       to 600 cycles at the slice's own ports.
   * - Two blocks of one slice in one beat (slots 0 and 4) have different
       banks, and if the second started one edge after the first, half 1 of
       the first and half 0 of the second would need the same lanes and
       write-back register.
     - serious
     - None needed. The scheduler holds the lanes for the two edges after the
       reads, so block starts in a slice are at least two edges apart. The
       rule is in the schedule of the specification.
     - ``+test=gaps +seed=5``, last two phases: back-to-back beats of two
       blocks for one slice, both banks in both orders, expected counts 3 and
       4, and on a quiet engine a check that the two results of such a beat
       leave at least two cycles apart. The bench may not reach inside the
       design, so there is no assertion on the scheduler.
   * - A flush for one job emptied the open slots of every job, and the rest
       of another job's round then started a new sum that mixed two rounds.
     - serious
     - A flush only after the senders of every job have stopped and all
       their blocks have arrived, and every unfinished round sent again. The
       rule is in the specification and in the sender rules of the interface.
     - The bench stops with an error if its own stimulus sends a flush while
       another enabled job has a round open. ``+test=modes`` finishes its open
       rounds before its flush, and ``+test=config +seed=3`` flushes with only
       the flushing job's own slots or a disabled job's slots open.
   * - A contributor that sent its next round to a slot before another
       contributor's block of the current round arrived had the wrong blocks
       summed, because blocks carry no contributor or round number.
     - moderate
     - A sender rule: one block per contributor, slot and round, and the next
       block only after the round's result has left the engine. The engine
       cannot detect a breach.
     - Not testable at the ports. Every run prints how many blocks reached a
       slot whose previous result was still inside. ``+test=workload``,
       ``+test=latency``, ``+test=saturation`` and the new phases of
       ``+test=idle`` and ``+test=gaps`` keep the rule. The other runs reopen
       slots early to exercise the extra-block case, which the model follows.

The review also recomputed the write-back latency (5 cycles against 8), the
end-to-end latency (18 against 20), the throughput on the round-robin workload,
the pin pitch on the slice and spine edges, the insertion budget (about 450 ps
against 595 at SS), the root gate enable's slack, the SRAM input hold at FF and
the hold-buffer share at the slice crossings. Those were estimates. The
measured figures are in the README and under runs/.
