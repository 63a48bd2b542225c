Kava-RDE specification
======================

Kava-RDE reduces sign-compressed gradients inside the training-fabric switch.
Senders compress each block of 32 gradient elements to 32 sign bits and one
BF16 scale, and keep their own error-feedback residuals. The engine sums the
blocks that up to 15 contributors send for the same slot and returns one
re-encoded block for each completed slot. The switch has 16 engines, one per
port group.

The engine is one top level, ``rde_top``, which holds the spine, and one
hardened partition, ``rde_slice``, placed four times. Everything runs on
``core_clk`` at 909 ps (1.1 GHz) in ASAP7. The ports, handshakes and ordering
rules are in the interface description. This document gives the function, the
arithmetic, the pipeline, the memories, clocking, test, the floorplan and the
budgets.

Formats
-------

A block is 64 bits, ``{tag[15:0], scale[15:0], sign[31:0]}``. Sign bit i
belongs to element i, and 1 means negative. The scale is BF16 (sign, 8-bit
biased exponent, 7-bit fraction). A beat of the 128-bit streams carries two
blocks, and the lower 64 bits come first in stream order.

.. list-table:: Tag
   :header-rows: 1

   * - bits
     - field
   * - 15
     - kind: 0 gradient block, 1 configuration word
   * - 14:11
     - job (16 jobs)
   * - 10
     - reserved, carried unchanged into the result tag
   * - 9:0
     - slot (1024): slice = slot[1:0], local slot = slot[9:2], bank = slot[2]

A configuration word has kind 1 and names its job in tag[14:11]. Tag bits
10 to 0 are ignored. Its other fields lie in the lower 48 bits:

.. list-table:: Configuration word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - mode: 0 majority vote, 1 scaled sum
   * - 7:4
     - expected contributor count, 1 to 15; 0 disables the job
   * - 15:8
     - accumulation exponent X, biased like a BF16 exponent
   * - 16
     - flush
   * - others
     - reserved, ignored

Jobs and slots
--------------

The job table holds mode, expected count and exponent for each of the 16 jobs.
After reset every job is disabled (expected count 0, mode 0, exponent 0). A
configuration word writes its job's entry, and the entry applies to every block
that follows the word in stream order, including the other block of the same
beat. A block for a disabled job is dropped without a trace.

A flush (a configuration word with bit 16 set) first writes its job's entry as
above. Then every slot of the engine is emptied: every block ahead of the flush
in stream order is processed and its result is sent normally, and every block
behind it finds all slots empty. Blocks behind a flush wait while it runs,
about 256 cycles, in which each slice clears its 256 metadata words.

Each slot has 32 element sums ``S[i]`` (19-bit signed), 32 vote counts ``V[i]``
(5-bit signed), an arrival count ``a`` (4 bits), an expected count ``x``
(4 bits) and a scale sum ``Σ`` (22 bits). A slot with ``a`` = 0 is empty. A
gradient block for slot s of an enabled job, with aligned scale A (see below),
is applied as follows:

- If the slot is empty, the block is its first contribution:
  ``S[i] = ±A``, ``V[i] = ±1``, ``a = 1``, ``x`` = the block's job's expected
  count, ``Σ = A``.
- Otherwise ``S[i] = sat(S[i] ± A)``, ``V[i] = V[i] ± 1``, ``a = a + 1``,
  ``Σ = Σ + A``, and ``x`` is kept.
- The sign is minus where sign bit i of the block is 1.
- When ``a`` then equals ``x``, the slot completes. The engine sends its result
  and the slot becomes empty.

``sat`` clamps to the range -262143 to 262143, which is ±(2^18 - 1), so every
magnitude fits 18 bits. Vote counts never leave -15 to 15, because a slot
completes at 15 arrivals at most. The scale sum never exceeds 15 (2^18 - 1),
which fits 22 bits.

Saturation makes the result depend on order, so the contributions to one slot
are applied in ingress order. The stored expected count is the first
contributor's. A later change of the job's expected count does not change an
open slot.

Senders use a slot for one job at a time and send it exactly its expected
number of contributions in each round. A round is the set of blocks that one
result sums, and each contributor sends one block per slot and round. A slot
that breaks this (a lost block, a job disabled while it has open slots) keeps
its partial state until a flush or a reset, and its next user adds to it. A
job's exponent or mode must change only while the job has no open slot, or
together with a flush, because each block is aligned by its own job's exponent
and the result is converted by the completing block's.

Blocks carry no contributor or round number, so the engine counts arrivals in
ingress order. A contributor must send its next block to a slot only after the
slot's result for the current round has left the engine at the egress. A block
sent earlier is counted in the open round, or opens the slot again if the round
has completed, and a round then sums the wrong blocks. The engine cannot detect
this, so the rule binds the senders alone.

A flush empties the slots of every job, not only those of its own job. It may
be sent only after the senders of every job have stopped and all of their
blocks have arrived, when no slot that is still expected to complete is open.
After the flush every contributor sends every unfinished round again, from its
first block. Otherwise the remaining blocks of a round that was open at the
flush would start a new sum and mix two rounds.

Decoder
-------

The decoder turns the BF16 scale (exponent e, fraction m) into an 18-bit
unsigned magnitude A, whose LSB weighs 2^(X - 127). The scale's sign bit is
ignored.

.. list-table::
   :header-rows: 1

   * - scale exponent e
     - A
   * - 0
     - 0
   * - 1 to 254
     - min(floor((128 + m) 2^(e - X - 7)), 2^18 - 1)
   * - 255
     - 2^18 - 1

The product is truncated toward zero. For a shift of 11 or more the value
saturates, and for a shift of -8 or less it is 0.

Encoder
-------

The completing block's mode selects the result, and its exponent X converts it:

.. list-table::
   :header-rows: 1

   * - mode
     - sign bit i
     - W
   * - scaled sum (1)
     - 1 where ``S[i]`` < 0
     - the sum of the 32 magnitudes ``|S[i]|``
   * - majority vote (0)
     - 1 where ``V[i]`` < 0 (a tie is positive)
     - 32 floor(Σ / a)

The scale is the BF16 number W 2^(X - 132), with the fraction truncated:

- W = 0 gives 0x0000.
- Otherwise p is the position of the leading one of W and E = p + X - 5.
- E of 0 or less gives 0x0000, and E of 255 or more gives 0x7F7F.
- Otherwise the scale is ``{1'b0, E[7:0], F}``, where F holds the seven bits of
  W below its leading one, padded with zeros on the right where p < 7.

In sum mode the scale is thus the mean absolute element sum, and in vote mode
the mean contributor scale. A single contributor whose scale decodes without
truncation or saturation comes back unchanged, with its sign bit 0. The result
tag is the completing block's tag.

Level boundary
--------------

The spine parses the ingress stream, looks up the job of each block, and
steers it by slot[1:0] to slice 0 to 3, together with its job's mode, expected
count and exponent. A flush reaches every slice as a flush marker. Each slice
returns results to the spine, which packs them onto the egress stream.

Both sides register every port of the boundary, so flow control uses credits
and no ready signal crosses it. The spine holds one credit for each entry of a
slice's input FIFO (4), and a slice holds one credit for each entry of its
result buffer in the spine (4).

.. list-table:: Boundary transfers
   :header-rows: 1

   * - transfer
     - rule
   * - block
     - ``blk_valid`` is high for one cycle per block or flush marker, with
       ``blk_data``, ``blk_mode``, ``blk_expected``, ``blk_exponent`` and
       ``blk_flush``. It costs the spine one credit.
   * - block credit
     - ``blk_credit`` is high for one cycle per entry that leaves the slice's
       input FIFO.
   * - result
     - ``res_valid`` is high for one cycle per result, with ``res_data``. It
       costs the slice one credit.
   * - result credit
     - ``res_credit`` is high for one cycle per entry that leaves the spine's
       result buffer.

A flush marker is the flush's configuration word itself on ``blk_data``, so
``blk_flush`` is its kind bit (``blk_data[63]``), and ``blk_mode``,
``blk_expected`` and ``blk_exponent`` carry the job entry that the word writes.
The slice reads only ``blk_flush`` of a marker. A marker takes a FIFO entry and
returns its credit like a block, and it produces no result.

After reset the spine holds no block credits and each slice holds 4 result
credits. A slice returns its 4 block credits, one a cycle, when its metadata
clear ends: the clear writes the 256 metadata words one an edge, and the first
credit leaves 259 cycles after the slice's ``rst_n`` rises (as the slice
testbench counts). A FIFO credit takes precedence on a cycle that has both, so
the last of the four may come later. The spine sends nothing before it holds a
credit.

Slice pipeline
--------------

A slice holds 16 lanes (``LANES`` = 16). A slot's 32 elements lie in two rows
of one bank, half 0 (elements 0 to 15) and half 1 (elements 16 to 31), so a
block takes two row reads and two row writes. The schedule counts clock edges
from the edge at which the slice's input register captures the block; an empty
FIFO passes a block straight through.

.. list-table:: Schedule
   :header-rows: 1

   * - edge
     - action
   * - 0
     - block in the input register (ungated clock)
   * - 1
     - aligned scale and sign word registered, bank chosen
   * - 2
     - read half 0, read metadata
   * - 3
     - read half 1; half 0 sums registered; metadata update registered
   * - 4
     - write half 0; half 1 sums registered
   * - 5
     - write half 1, write metadata; encoder reduces half 1
   * - 6
     - sum of the 32 magnitudes and the result sign word registered
   * - 7, 8
     - division of the scale sum finishes; W chosen by mode
   * - 9
     - BF16 conversion, result register
   * - 10
     - ``res_valid`` and ``res_data`` registered toward the spine

The read data passes the 19-bit saturating adder (and the 5-bit vote adder) and
a forwarding mux into the write-back register in one cycle. The forwarding mux
sits after the adders and selects the block's own addend alone for a first
contribution, so rows need no clearing and the metadata compare is not in
series with the add. The write-back register drives the SRAM write data
directly and also feeds the encoder, so a completed slot is never read back.
Every other SRAM input comes from a register next to the macro.

The bank select of the read data is registered one edge early, with a copy
for each lane. A single select register drove all 384 row multiplexers
through a buffer tree, which put the scheduler's stage register, not the
SRAM, at the head of the worst path at placement.

Each bank runs read, read, write, write. The scheduler keeps a reservation of
both banks and the metadata port for the next four edges and starts a block
only when all of its edges are free. Blocks that alternate banks therefore
start every two cycles, and a block for the same bank as its predecessor waits
two cycles more. A block leaves the input FIFO only when the output queue has
room for its result and for the result of every block already between the FIFO
and the queue (8 entries).

The 16 lanes and the write-back register are reserved too, for the two edges
after a block's reads. Successive block starts in a slice are therefore at
least two edges apart, whatever their banks. A start three edges after the
previous one is also refused, because the metadata write of the previous block
falls on that edge. Two blocks of one slice in one beat thus start two edges
apart if their banks differ and four if they share one, and their results
leave the slice as far apart.

Both halves are written back 5 edges after the slice port captures the block,
against a limit of 8.

Memories
--------

.. list-table:: Memories per slice
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_bank0_ram0`` to ``u_bank0_ram2``
     - fakeram_256x128
     - bank 0, slots with local slot[0] = 0
   * - ``u_bank1_ram0`` to ``u_bank1_ram2``
     - fakeram_256x128
     - bank 1, slots with local slot[0] = 1
   * - ``u_meta_ram``
     - fakeram7_256x32
     - metadata of the 256 local slots

A bank row is addressed by ``{local slot[7:1], half}`` and holds 16 elements of
24 bits in a 384-bit word R, whose bits 127:0 lie in macro 0, 255:128 in
macro 1 and 383:256 in macro 2. The macros have no write mask, so a row is
always written whole. Each 19-bit sum lies wholly in one macro:

.. list-table:: Row bit map
   :header-rows: 1

   * - field
     - bits of R
   * - sum of element j, j = 0 to 5
     - 19j + 18 : 19j
   * - sum of element j, j = 6 to 10
     - 128 + 19(j - 6) + 18 : 128 + 19(j - 6)
   * - sum of element j, j = 11 to 15
     - 256 + 19(j - 11) + 18 : 256 + 19(j - 11)
   * - vote count of element j
     - bits 5j + 4 : 5j of F = {R[383:351], R[255:223], R[127:114]}

Vote counts 2 and 9 cross a macro boundary. The metadata word of local slot s
is at address s and holds the arrival count in bits 3:0, the expected count in
bits 7:4 and the scale sum in bits 29:8. Bits 31:30 are written as 0.

Reset
-----

``core_rst_n`` is asynchronous and active low, and must stay low for at least
16 cycles of ``core_clk``. A two-stage synchronizer in the spine samples it,
and registers distribute the result as one synchronous reset per slice and one
for the spine. Every other flop uses a synchronous reset, because the ASAP7
scan flop has no asynchronous one. Sixteen cycles cover the synchronizer, the
distribution and every pipeline stage, including those behind the root clock
gates, whose enable is forced while reset is active.

Once the synchronized reset acts, within 5 cycles after ``core_rst_n``
falls, ``ing_ready`` and ``egr_valid`` are low, and they stay low after reset
until every slice has returned its credits. After reset each slice clears
its metadata macro in 256 cycles, so ``ing_ready`` rises about 265 cycles after
``core_rst_n`` rises, and at most 300. Blocks and results held at reset are
lost, and every job is disabled.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - limit
   * - slice port to write-back of both halves
     - 5 cycles
     - 8
   * - last contributor at the ingress pins to its result at the egress pins
     - 17 cycles
     - 20
   * - sustained blocks per 1000 cycles, slots in round-robin order
     - 2000
     - 1950

End-to-end latency is counted from the edge at which the beat with the last
contributor is accepted (``ing_valid`` and ``ing_ready`` high) to the first
edge after which ``egr_valid`` is high with its result, with no other traffic.

.. list-table:: End-to-end schedule
   :header-rows: 1

   * - edge
     - action
   * - 0
     - beat accepted into the ingress register
   * - 1
     - job lookup registered, configuration forwarded within the beat
   * - 2
     - block written into its slice's steering queue
   * - 3
     - block sent on ``blk_*`` against a credit
   * - 4 to 14
     - slice edges 0 to 10: decode, read and add, write-back, encoder
       (edges 4 to 9 of the slice), result register, ``res_valid``
   * - 15
     - result captured in the spine
   * - 16
     - round-robin arbiter and packer
   * - 17
     - egress register drives ``egr_*``

This gives 17 cycles against the limit of 20.

Clocking
--------

``core_clk`` is the only clock. It runs at 909 ps in mode ``func`` and at
10 ns in mode ``shift``, with 25 ps of setup and 8 ps of hold uncertainty and
5% OCV on cells and nets. Timing holds at SS (0.63 V, 100 C) for setup and
hold, and at FF for hold. ``scan_en`` is 0 in ``func`` and 1 in ``shift``.

The clock enters at the middle of the spine's south edge. A trunk runs north
to the die's centre and splits in an H to the four slice clock pins, which lie
at the middle of each slice's spine-facing edge at equal wire length. The
spine registers that talk to slice k hang on the branch that feeds slice k's
pin, so that a crossing shares most of its clock path and OCV pessimism on
hold stays small. The rest of the spine, with its three clock gates (job
table, steering, egress), is tapped from the centre, and every group is
padded to one common arrival by a chain of BUFx2 delay buffers at its root.
The clock stage aims the slice pins and the groups from its placement
estimate, which the routed wires do not follow exactly, so the routed top is
then trimmed against flat timing with the routed slices. Buffers change
flavour on the same footprint and wires, so nothing is routed again. First
the slice pins: the buffers that clock one slice alone change from LVT to RVT
until its pin lands within 2 ps of the latest pin at SS, while setup out of
the slice keeps its guard at SS and hold into it at FF. Then the spine: chain
buffers change from LVT to SLVT, and at FF the leaf buffers of registers
that come too early change from LVT to RVT, until every spine register lands
inside the slices' combined window at SS and at FF with 2 ps to spare, while
setup at the moved registers and hold on the paths into and out of them
keep their guards.

Each slice has a root clock gate right at its clock pin. Its enable is held
in ungated flops (the OR of reset active, metadata clear running, any block or
result inside the slice and a result credit just received), so an idle slice
stops its whole tree and a reset always reaches every flop. Only the input
port registers, the FIFO pointers, the gate control and the block credit return
run on the ungated clock. SRAM clock pins are taken off the tree that the tool
would build and hung on the register tree, so that they land near the
registers around them.

A credit can come back long after the receiving side has gone idle, for
example while ``egr_ready`` is low. The slice registers ``res_credit`` on the
ungated clock and that register opens the root gate, so the result credit
counter behind the gate gets an edge in the next cycle. The spine keeps its
block credit counters on the ungated clock for the same reason. Its egress gate
stays open while any result is captured or buffered, so every ``res_credit``
pulse is raised and cleared on a running clock.

.. list-table:: Clock budget at SS
   :header-rows: 1

   * - segment
     - budget
   * - ``core_clk`` port to a slice clock pin
     - 225 ps, within 10 ps at each of the four pins
   * - slice clock pin to its sinks, root gate included
     - 300 ps
   * - port to any flop or SRAM clock pin, flat
     - at most 595 ps
   * - all sinks of one slice, SRAM pins included
     - 60 ps window
   * - the four slices' windows
     - aligned within 10 ps
   * - flat skew over slices, spine and SRAM pins
     - at most 100 ps

The windows are absolute at every corner, because means do not bound a
spread: 60 ps per slice plus 10 ps between slices leaves 30 ps of the 100 ps
flat limit for the spine, whose registers are balanced into the slices'
combined window.

Level budgets
-------------

Every slice port is registered on the slice side, and every spine port toward
a slice on the spine side. Each crossing is therefore one register-to-register
path across the boundary, and the slice budget gives the spine side 300 ps of
it (input and output delays of 300 ps at the slice) and assumes a source
latency of 225 ps at the slice's clock pin, which each placed pin meets
within 10 ps at SS. The same budget holds in all four placed positions,
because the mirrored slices show the same pins to the spine at the same
heights, the H tree's arms are equal, and each pin is padded to the latest
one by the clock stage and trimmed to within 2 ps of it on the routed top.

Floorplan
---------

The slice is drawn as slice 0, with its spine-facing edge to the east. The six
256x128 macros (16.72 by 84 um each, pins on one edge on M4) stand in a row
along the north edge as three pairs: bank 0 macro k mirrored (MY, pins east),
channel k, bank 1 macro k (R0, pins west). Neighbouring pairs abut back to
back with a placement blockage in the seam. Channel k holds the lanes and the
encoder's magnitudes for macro k of both banks, so each 128-bit slice of a row
sits between its two SRAMs. A control band along the south edge holds the
input stage, decoder, scheduler, encoder tree and output queue. The 256x32
metadata macro stands upright in the south-east corner with its pins to the
west, facing the scheduler across a strip of rows.

.. list-table:: Slice sizes
   :header-rows: 1

   * - item
     - derivation
     - value
   * - cells to place
     - 2,078 um2 from synthesis, plus 0.073 um2 for each of 2,127 scan flops
     - 2,233 um2
   * - macros
     - 6 x 16.72 x 84 + 8.36 x 42
     - 8,778 um2
   * - cells placed (run 7, first outline)
     - placed cell area with taps and repair buffers
     - 2,364.5 um2
   * - channel width
     - first estimate 9.018 um (167 sites: channel 0 holds 6 of 16 lanes and
       their encoder share, 436 um2, at 70% after 20% growth), narrowed with
       the band so that run 7's placed cells fill 54% of the free area
     - 7.668 um (142 sites)
   * - control band
     - first estimate 14.04 um (52 rows: about 1,057 um2 at 70% after 20%
       growth, over 127.4 um), narrowed with the channels
     - 12.69 um (47 rows)
   * - outline
     - macros, channels, band, strip and pin margin
     - 139.266 x 98.850 um
   * - utilization
     - cells over core less macros (``make check-floorplan``)
     - 54.4% placed (target 54%)

The first outline, 143.3 by 100.2 um, placed at 47.8%: the metadata macro
stands upright for pin access, and the strip beside it adds free area. The
outline above is the one that run 7's placed cells call for; every region
stays under 60% at placement.

Every row ends in an end cap, which is also a tap, so the 7.7 um channel rows
meet the 30 um tap rule without taps of their own. Slice pins are on the east
edge on M4 and M6: ``blk_*`` in the northern part, ``core_clk`` and ``rst_n``
at the middle, ``res_*`` in the southern part and ``scan_*`` below them.
Slices route signals on M2 to M6 and carry power straps on M5 and M6, whose
M6 straps are the slice's supply pins.

The slice has 165 signal pins for about 23,000 placed cells. Rent's rule with
typical random-logic parameters (a few terminals per gate and an exponent near
0.6) would give well over a thousand, as in "Prediction of Interconnect Fan-out
Distribution Using Rent's Rule" (Zarkesh-Ha, Davis, Loh and Meindl),
Section 2.1. The slice is a registered stream with a narrow boundary, so pin
pitch never limits its edge: at the 0.192 um pin spacing the 165 pins need
about 32 um of the 100 um edge.

The top places slice 0 at R0 (north-west), slice 1 at MY (north-east),
slice 2 at R0 (south-west) and slice 3 at MY (south-east). The spine is a
column 40 um wide between the pairs, and the channel between the north and
south slices is 8.1 um wide, which makes the top 321.6 by 208.9 um. ``ing_*`` enter on the spine's north edge, and
``egr_*``, ``core_clk``, ``core_rst_n`` and ``scan_*`` sit on its south edge,
so data flows from north to south through the spine. The top routes signals
to M7, only M7 over the slices, and its grid joins the slices' M6 pins with
M7 straps to M8 and M9, which carry power. The slices draw 214 of the die's
226 mW, so over them the M7 straps come twice as dense as in the spine, a
VDD/VSS pair every 2.7 um.

Power
-----

Bumps are modelled as 16 um VDD and VSS pads, each rail on a 50 um pitch in
both directions and the two rails offset by 25 um. Each pad feeds sign-off at
points on the M9 straps under it. The static IR-drop limit of 2.5% per rail is
shared as 0.5% inside a slice and 2.0% at the top, because the drops of the two
levels add and the top's grid carries the whole die's current to the slices'
pins. The SRAMs are taken at 3.0 mW per 256x128 and 1.0 mW per 256x32.

Test
----

Full scan has 8 chains in each slice on its own ``scan_in[7:0]`` and
``scan_out[7:0]``. At the top, chain i runs through the spine's flops and then
through chain i of slices 0 to 3, with a lock-up latch (DLLx1) wherever it
enters a slice. Each ``scan_out`` is ANDed with ``scan_en``, so it is constant
in ``func``. SRAM chip enables are forced low while ``scan_en`` is 1, and the
clock gates' test enables follow ``scan_en``. The two synchronizer flops of
``core_rst_n`` stay out of the chains. Flops are mapped to DFFHQN, swapped to
SDFH after the floorplan and stitched by placement after global placement. The
chains invert, because SDFH has only an inverted output.
