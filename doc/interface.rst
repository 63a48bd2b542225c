Kava-RDE interface
==================

The engine has one clock, one reset, a 128-bit ingress stream from the receive
side, a 128-bit egress stream toward the switch core and the scan ports. This
note gives what is seen at the ports and what a user can rely on. The block
and configuration formats and the arithmetic are in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - clock, 909 ps in function, 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous reset, active low, at least 16 cycles
   * - ``ing_valid``
     - in
     - 1
     - ingress beat valid
   * - ``ing_keep``
     - in
     - 2
     - bit 0: lower block present; bit 1: upper block present
   * - ``ing_data``
     - in
     - 128
     - two blocks, lower first in stream order
   * - ``ing_ready``
     - out
     - 1
     - engine accepts a beat
   * - ``egr_valid``
     - out
     - 1
     - egress beat valid
   * - ``egr_keep``
     - out
     - 2
     - bit 0: lower result present; bit 1: upper result present
   * - ``egr_data``
     - out
     - 128
     - up to two results
   * - ``egr_ready``
     - in
     - 1
     - switch core accepts a beat
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 while ``scan_en`` is 0

All inputs are sampled and all outputs change on the rising edge of
``core_clk``.

Ingress
-------

A beat transfers on an edge where ``ing_valid`` and ``ing_ready`` are both
high. The sender may raise ``ing_valid`` at any time, and must then hold the
beat unchanged until it transfers. ``ing_ready`` may fall and rise without a
beat waiting. Outside reset and the clear after it, ``ing_ready`` is low only
while blocks back up inside the engine (behind a flush, under egress
back-pressure, or arriving faster than their slice takes them), so an idle
engine holds it high. Each present block of a beat is a gradient block or a
configuration word, and the lower one (bits 63:0) comes first. A beat with
``ing_keep`` = 0 transfers and carries nothing.

``core_rst_n`` is synchronized before it acts, so ``ing_ready`` falls within 5
cycles after ``core_rst_n`` falls. It then stays low while ``core_rst_n`` is low
and until the engine has finished its clear after reset (at most 300 cycles). A
beat taken in those first cycles is lost with the rest of the engine's state. A
beat offered in the first cycle after reset ends is not taken before
``ing_ready`` rises.

Egress
------

A beat transfers on an edge where ``egr_valid`` and ``egr_ready`` are both
high. While ``egr_valid`` is high and ``egr_ready`` low, the beat stays
unchanged. A beat carries one or two results. One result is always in the
lower half, so ``egr_keep`` is 01 or 11, and an absent upper half is 0. The
engine does not wait for a second result to fill a beat. While ``egr_valid``
is low, ``egr_keep`` and ``egr_data`` are 0. ``egr_valid`` falls within 5
cycles after ``core_rst_n`` falls, as ``ing_ready`` does, and stays low until
the clear after reset ends. A result that transfers before ``egr_valid`` falls
is valid.

The switch core may hold ``egr_ready`` low for any time. Results then back up
through the engine to the ingress, and ``ing_ready`` falls; no block or result
is lost or repeated.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two contributions to one slot
     - applied in ingress order, which fixes the saturated sums
   * - a configuration word and a block of its job in the same beat
     - the word applies to the block if the word comes first (lower half),
       and not if it comes second
   * - a block for a disabled job
     - dropped; it does not count as an arrival
   * - results of one slice (slot[1:0] equal)
     - leave in the order in which their completing blocks arrived
   * - results of different slices
     - order is free
   * - a flush
     - every block ahead of it is applied and its result sent; every block
       behind it finds all slots empty, whatever its job
   * - more contributions than expected (a reused slot without a flush)
     - the extra block opens the slot again as a first contribution
   * - a block of the next round sent before the slot's result has left
     - counted in the open round, or opens the slot again if the round has
       completed
   * - a block for a slot left open by an earlier job
     - adds to the stale state, with the stored expected count
   * - egress back-pressure
     - no loss; ingress stalls once the buffers are full
   * - reset during traffic
     - all blocks, results and open slots are lost; jobs are disabled

Sender rules
------------

The engine sums the blocks that arrive for a slot in ingress order, and blocks
carry no contributor or round number. A round is the set of blocks that one
result sums. The sums are only meaningful if the senders keep these rules:

- A slot is used by one job at a time.
- Each contributor sends one block per slot and round, so a round has exactly
  the job's expected count of blocks.
- A contributor sends its next block to a slot only after the slot's result
  for the current round has left the egress.
- A job's exponent or mode changes only while the job has no open slot, or
  together with a flush.
- A flush is sent only after the senders of every job have stopped and all of
  their blocks have arrived, when no slot that is still expected to complete
  is open. After the flush every contributor sends every unfinished round
  again, from its first block.

The engine cannot detect a breach of any of these rules. A flush is meant for
a job that lost a block or changes its exponent, but it empties the slots of
every job, which is why the senders of every job take part.

Throughput
----------

A slice takes one block every two cycles while successive blocks of the slice
alternate banks (slot[2]), and a block for the same bank as its predecessor
waits two cycles more. With slots in round-robin order over the four slices
and both banks, the engine takes two blocks every cycle, which is one full
ingress beat a cycle.

Scan
----

Scan is for manufacturing test. In mode ``shift`` ``scan_en`` is 1 and
``core_clk`` runs at 10 ns. Chain i runs from ``scan_in[i]`` through the
spine's flops and then through chain i of slices 0 to 3 to ``scan_out[i]``.
The chains invert, because the scan flop has only an inverted output. While
``scan_en`` is 1 the SRAM chip enables are held low and every clock gate is
open. In function ``scan_en`` must be 0 and ``scan_in`` is ignored.
