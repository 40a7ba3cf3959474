Firebrat-SST specification
==========================

Firebrat-SST is an eight-tile systolic stream array for a small-cell radio baseband. Complex samples
enter from the SoC fabric into ingress SRAMs, travel around a ring of eight tiles at one sample per
compute cycle, and leave through egress SRAMs. Each tile forwards the stream, consumes it into its
multiply-accumulate lanes, or does both. The block is hardened on ASAP7 in two levels: the tile
(``firebrat_tile``), built once and placed eight times, and the top (``firebrat``), which holds the
tiles, six SRAM macros and the fabric-side logic.

This guide describes how the array works and how it is built. The ports, registers and every
outcome that a verification engineer needs are in the interface specification (``doc/interface.rst``).
The review findings and the tests that cover them are in the design review table
(``doc/design_review.rst``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.5, 1.2 GHz grade
     - Release 1.4.1, 1.1 GHz
     - Serves
   * - ``clk_core``
     - 1.2 GHz, 833 ps
     - 1.1 GHz, 909 ps
     - tiles, ingress feeder, egress packer, core side of the configuration bridge, SRAM read or write
       pins on the core side
   * - ``clk_fab``
     - 600 MHz, 1,667 ps
     - 600 MHz, 1,667 ps
     - ingress writer, egress reader, register block, fabric side of the bridge, SRAM fabric pins

The two clocks are asynchronous. This tree builds release 1.5, whose compute grade runs ``clk_core``
at 833 ps with ``clk_fab`` and everything else unchanged. Release 1.4.1 is built from commit 45a3323
(release 1.4.2, which changed no layout). The statements below that depend on the compute period name
the period they hold at. Two modes are timed: ``func`` at the clock rates above, and
``shift`` (scan shift) with both clocks at 200 MHz. Timing is signed off at SS 0.63 V 100 C with
5% on-chip variation, and hold also at FF. Setup uncertainty is 27 ps on ``clk_core`` and 50 ps on
``clk_fab``, and hold uncertainty is 10 ps.

Data flow
---------

A ring sample is 34 bits: the tag in bits 33 and 32, I in bits 31 to 16 and Q in bits 15 to 0, both
two's complement. The SRAMs hold 32-bit samples, two to a 64-bit word, with the earlier sample in bits
63 to 32.

.. list-table:: Tag codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - DATA
     - a data sample
   * - 1
     - EOB
     - a data sample that ends a block
   * - 2
     - FILL
     - a local-store word (I is the coefficient's real part, Q its imaginary part)
   * - 3
     - CMT
     - a commit marker with I and Q zero; every tile forwards it and loads its active configuration
       from its shadow registers as it passes

The fabric writes frames into the ingress SRAMs at up to two samples per fabric cycle
(1.2 Gsample/s). The ingress feeder reads one word every two compute cycles and sends one sample per
cycle (1.1 Gsample/s at 909 ps, 1.2 Gsample/s at 833 ps) into tile 0, adding the tags from the frame
registers. The ring runs from tile 0 to tile 7. Tile 7 feeds the egress packer, which writes one word
every two compute cycles, or more often when blocks of odd length leave half-empty words. The egress
reader streams one word per fabric cycle, across region boundaries without a gap. At 909 ps it keeps
up with the packer except with odd blocks shorter than 11 samples, and at 833 ps it is slightly slower
than the packer with every block length (see Egress). The egress port has no ready
input. Setting ``EGR_PAUSE`` stops the stream, after which the packer stops returning credits to tile 7
once its free space is used, so the ring backs up without loss.

Links
-----

Every link (feeder to tile 0, tile to tile, tile 7 to packer) carries ``valid`` and a 34-bit sample,
with a one-cycle credit pulse in the other direction. The sender starts with 8 credits after reset,
spends one for each sample and gets one back for each credit pulse. The receiver has an 8-entry FIFO
and returns a registered credit pulse in the cycle after each pop. The round trip from a send to the
returned credit is five cycles (output register, FIFO write, pop, credit register, counter update),
so 8 credits cover it and a link runs at one sample per cycle. Credit return is registered once per
hop, so it is the FIFO depth, not extra pipelining, that covers the round trip.

Tile
----

.. list-table:: Tile units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Link in
     - ``tile_link_in``
     - 8-entry FIFO for ``in_``, one credit pulse per pop
   * - Link out
     - ``tile_link_out``
     - credit counter and output register for ``out_``, result queue, ordered merge of forwarded
       samples and results
   * - Local store
     - ``tile_local_store``
     - two banks of 16 words of 32 bits in flops, one filled from the stream while the lanes read the
       other
   * - Sequencer
     - ``tile_sequencer``
     - 16-entry kernel table sequencing, loop counters, token counters and the fire decision
   * - MAC lane
     - ``tile_mac_lane``
     - a 16x16 signed multiplier and a 40-bit accumulator with a wrap count, ``LANES`` instances
   * - Readout
     - ``tile_readout``
     - combines lane pairs, shifts with round half to even, saturates to 16 bits
   * - Configuration
     - ``tile_config``
     - shadow and active registers, status and monitoring counters

Modes
~~~~~

``CTRL.MODE`` selects what the tile does with the sample at the head of its FIFO.

* In forward mode every sample goes east unchanged. A forwarding tile adds two cycles: the FIFO write
  and the output register. After it forwards a CMT marker the tile waits one cycle while the commit
  applies, so samples that follow the marker without a gap add three cycles.
* In consume mode DATA and EOB samples are consumed by the kernel, one step each, and the results go
  east.
* In both mode DATA and EOB samples are consumed and also forwarded. The decision is made in the
  cycle before the pop, so a both-mode tile adds three cycles.

In every mode a CMT marker is forwarded and loads the active configuration. In consume and both
mode a FILL sample is taken into the local store when ``CTRL.FILL_EN`` is set and the tile has taken
fewer than 16 in the current fill run. Otherwise, and always in forward mode, it is forwarded.

In forward mode the sequencer's step clock stays closed, because a forwarding tile pops without a
fire decision and its step registers keep their values. The commit flag is clocked in every cycle,
since a forwarded CMT marker sets it too, and a pending commit opens the step clock in time for the
cycle in which a new mode applies.

Output order
~~~~~~~~~~~~

The order of everything that a tile sends east depends only on its input and configuration, never on
timing, so that the reference model can predict it exactly.

* In consume mode results leave in fire order as soon as a credit is present. A forwarded FILL or CMT
  waits until every result of every earlier step has left.
* In both mode, let sample k be the k-th DATA or EOB sample that the tile pops. All results of the
  step that sample k fired leave directly after the forwarded copy of sample k+8. The distance of 8
  covers the pipeline from the pop to the result queue, so at full rate a result is always ready when
  it is due. Later samples wait behind a due result.
* A forwarded EOB, FILL or CMT first lets out every result that is still pending, including the EOB's
  own. A block's results therefore always leave before its EOB, and no result falls into the next
  block.

In consume mode the last result of the step that consumed an EOB carries the EOB tag and every other
result is DATA. In both mode every result is DATA, because the forwarded EOB marks the end of the
block.

Fire rule
~~~~~~~~~

A step that emits results fires only when its input sample is present, a downstream credit is
present and the result queue has a free slot for each of its results. The slots are reserved when the
step fires. The downstream credit is spent only when a result moves from the queue into the output
register, which keeps the link's credit loop at five cycles.

The decision is made one cycle ahead from registered counters. It counts the FIFO's tokens, the
credits and the free slots less the pops, sends and fires that are already decided and not yet
applied. Without that bypass, a FIFO with one sample left fires twice, and a neighbour with one credit
left receives two results. In both mode a single decision per FIFO head covers the fire, its queue
slots and the forward credit together, so a sample is never consumed twice or skipped.

Result queue depth
~~~~~~~~~~~~~~~~~~

A queue slot is held from the fire decision until the decision that moves its result into the output
register. For the scale kernel that is ``READOUT_LATENCY`` + 2 = 8 cycles (``LANE_LATENCY`` is 3 and
``READOUT_LATENCY`` is 6), so 8 slots stream one result per cycle.

Both mode sets the depth. A result falls due only after the forwarded copy of the sample 8 pops later,
so when step k is decided, the steps k−8 to k all hold their slots. Each of them can give two results,
as a one-step butterfly or a dual CMAC step does, so the queue is 18 entries deep. With fewer slots a
both-mode tile deadlocks.

Kernels
~~~~~~~

A tile runs a program from its 16-entry kernel table. Each entry names an operation, its first
coefficient address in the local store, a loop count, the readout shift, the next entry, and whether
it emits a result at the end of its loop. The tile keeps the current entry and the iteration within
it. Each consumed DATA or EOB sample is one step. The loop ends after ``COUNT`` + 1 steps or at an EOB
sample. At the end of the loop the next entry starts, except after an EOB, when the program restarts at
entry 0 for the next block.

A step clears the accumulators before it adds its products when it is the first step after an emit,
after an EOB or after reset. Otherwise it adds to them, so an entry without ``EMIT`` carries its sum
into the next entry. Chain entries in one sum only when they have the same operation and the same
``DUAL`` setting, because the readout combines the lanes as the emitting step's operation does, and
a lane is cleared only by a step that uses it at the start of a sum. SCALE and the odd BFLY step always
start a new sum. A step that ends its loop on an EOB always emits, whatever ``EMIT`` says, so every
block produces at least one result.

The coefficient word w holds wI in bits 31 to 16 and wQ in bits 15 to 0. Lanes come in pairs. Lane
2p is the I lane of pair p and lane 2p+1 its Q lane.

.. list-table:: Operations
   :header-rows: 1

   * - Operation
     - Each step
     - Result
   * - CMAC (complex MAC)
     - w = LS[(COEF + n) mod 16], I += xI·wI − xQ·wQ, Q += xI·wQ + xQ·wI. Pair 0 takes xI·wI and
       xI·wQ, pair 1 takes −xQ·wQ and xQ·wI.
     - at the end of the loop when ``EMIT`` is set, or at an EOB
   * - FIR (real tap)
     - h = wI of LS[(COEF + n) mod 16], I += xI·h, Q += xQ·h on pair 0
     - at the end of the loop when ``EMIT`` is set, or at an EOB
   * - BFLY (radix-2 butterfly)
     - even n holds sample a. Odd n forms t = W·b with W = LS[(COEF + n/2) mod 16] on pairs 0 and 1
     - two results on consecutive cycles, a·2^15 + t and then a·2^15 − t
   * - SCALE
     - h = wI of LS[COEF], I = xI·h, Q = xQ·h on pair 0, cleared every step
     - one result per step

The butterfly's held sample a reaches the readout as a third term, shifted by 15 to match the Q15
twiddle. A butterfly without b, because an EOB or the end of the entry's loop falls on an even step, takes b
as zero and gives a·2^15 twice.

Lanes in pairs
~~~~~~~~~~~~~~

``LANES`` is 6 as built, set in ``tile_pkg`` from trial synthesis. The RTL also supports 2 and 4.

.. list-table:: Rates in samples per cycle
   :header-rows: 1

   * - Operation
     - LANES = 2
     - LANES = 4
     - LANES = 6
   * - CMAC
     - 0.5 (two cycles on one pair)
     - 1
     - 1
   * - FIR, SCALE
     - 1
     - 1
     - 1
   * - BFLY
     - 0.67 (three cycles for two samples)
     - 1
     - 1

With ``LANES`` = 2 a complex product takes two cycles on the only pair. The first cycle adds the xI
terms and the second the xQ terms, with the I lane negated. With ``LANES`` = 6 and ``DUAL`` set on a
CMAC entry, pair 2 runs a real FIR tap on the same sample with coefficients from ``COEF2``, and its
result follows the CMAC's. The peak rate of one real MAC per lane per cycle is reached by CMAC with
``LANES`` = 2 or 4, and by CMAC with ``DUAL`` with ``LANES`` = 6.

Lane pipeline and arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - OP
     - operand registers, loaded only when the lane is issued, so an idle lane holds its operands
   * - M1
     - radix-4 Booth partial products, compressed to two rows
   * - M2
     - the two rows and the accumulator through a 3:2 row and one adder, sign-extended to 41 bits, with
       clear and hold. This is the single-cycle loop.
   * - after M2
     - the wrap count, updated beside the loop from the registered overflow flags
   * - R1 to R3
     - pair combine, shift with round half to even, saturate and pack

The product of two 16-bit signed operands is 32 bits wide, and (−32768)·(−32768) = 2^30 fits. M2 adds
the accumulator and the product at 41 bits. When bits 40 and 39 of the sum differ, the 40-bit
accumulator has wrapped. The accumulator keeps bits 39 to 0, and the lane's wrap count steps up for a
positive wrap (bit 40 clear) or down for a negative one. The true lane value is acc + wrap·2^40. The
wrap count is 4 bits, signed, and saturates at +7 and −7, so that the lane value always fits the 44
bits that the readout takes. A lane holds its exact sum while its wrap count stays within ±7. A
longer sum, more than about 7,000 full-scale products in one lane, gives an unspecified result.

A full-scale complex MAC adds up to 2^30 per cycle to a lane, so a 40-bit accumulator wraps after 512
samples. A 3:2 row drops its top carry, so the overflow test is made on the 41-bit sum, not on the
carries into and out of bit 39. The readout combines whole lane values (acc + wrap·2^40) at full
width before it rounds and saturates once. Two lanes that have both wrapped therefore still give
the right difference.

The readout rounds v·2^−SHIFT half to even: with q = floor(v/2^SHIFT) and remainder r, q grows by one
when r is more than half, or exactly half and q is odd. It then saturates q to −32768 and 32767. Any
saturation sets the tile's sticky ``STATUS.SAT`` bit.

Local store
~~~~~~~~~~~

The local store has two banks of 16 words. The kernel reads the active bank while FILL samples write
the other. A tile with ``CTRL.FILL_EN`` takes FILL samples at addresses 0, 1, 2 and on, up to 16 in a
fill run, and forwards any further ones. The fill run ends at the first DATA, EOB or CMT sample that
the tile pops after it has taken at least one FILL. The banks then swap and the fill address returns
to zero. In consume and both mode the banks swap, and ``STATUS.BANK`` changes, as soon as that sample
is at the head of the FIFO, which can be before it pops. The feeder puts FILL samples only at the start of a frame, so a swap never falls inside a
block. When several tiles have ``FILL_EN`` set, the first 16 FILL samples of a frame go to the first
of them, the next 16 to the next, and so on. After reset both banks are zero and bank 0 is active.

Configuration
~~~~~~~~~~~~~

Registers that a running kernel reads (the kernel table and ``CTRL``) are shadowed. A write lands in
the shadow copy and sets ``STATUS.PENDING``. The active set is loaded from the shadow set when a CMT
marker is popped, so all eight tiles change configuration at the same point of the stream, whatever
the clock phase and back-pressure. A step carries every configuration value that it needs down the
pipeline, so a commit never changes a step in flight. A ``COMMIT`` write to the top makes the feeder
send one CMT marker at its next block boundary.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Ingress writer
     - ``ingress_writer``
     - ``clk_fab``
   * - Ingress feeder
     - ``ingress_feeder``
     - ``clk_core``
   * - Egress packer
     - ``egress_packer``
     - ``clk_core``
   * - Egress reader
     - ``egress_reader``
     - ``clk_fab``
   * - Register block
     - ``reg_block``
     - ``clk_fab``
   * - Configuration bridge
     - ``cfg_bridge``
     - both, across the crossing
   * - Synchronizers
     - ``sync_bit``, ``sync_reset``
     - each domain
   * - SRAM wrapper
     - ``sram_2clk_128x64``
     - write and read clock
   * - Clock gate wrapper
     - ``clock_gate``
     - any

Ingress
~~~~~~~

The four ingress SRAMs form two halves of 512 samples. Half 0 is SRAM 0 and SRAM 1, and half 1 is
SRAM 2 and SRAM 3. The fabric fills one half while the feeder drains the other. A frame of
``FRAME_LEN`` samples starts at the first word of the next half and, if it is longer than 512 samples,
continues in the following half. When the fabric writes the last word that the frame uses in a half,
the writer hands the half over to the core together with a descriptor (word count, part of the frame,
frame registers). The fabric fills a half in 427 ns. At 909 ps the feeder drains one in 465 ns, so
the fabric is the faster side, and ``EGR_PAUSE`` can hold the feeder for long. A write to a half that
the fabric does not own is therefore dropped, counted in ``DROPS`` and flagged on ``reg_irq``, and the
fabric must wait for a half to return (``ING_STATUS``, ``ING_HALF0``, ``ING_HALF1``) before it writes
into it.

At 833 ps the feeder drains a half in 426.5 ns, a little faster than the fabric fills one, so the
feeder is the side that waits. It starts a half only once the half's request has passed its
synchronizer, which the writer toggles after the half's last word, and it sends nothing in the
meantime. Tile 0 sees no valid sample in those cycles, and the gap travels around the ring. No sample
is lost or sent twice, because the feeder reads only halves that the fabric has handed over and
returns each one once, after its last sample. In the testbench's consume run at 833 ps, whose
writer reads ``ING_STATUS`` before each half of its back-to-back frames, the feeder's output waits 14
``clk_core`` cycles at the boundary inside a frame and 22 to 23 between frames, so the stream averages
about 0.966 samples per cycle. In a long stream of even blocks behind four full egress regions, with a
writer that reads ``ING_STATUS`` at each frame and polls it back to back before each half, the feeder
waits 8 or 9 cycles inside a frame and 18 or 19 between frames, and tile 7's output averages 0.977
samples per cycle over 23 whole halves (run K1). The drop rule still matters at 833 ps. A half
returns a synchronizer round trip after the feeder has sent its last sample, so a fabric that writes
without waiting for the return loses its first writes.

The feeder tags samples by their index k in the frame. The first ``FILL_LEN`` samples are FILL. After
them, every ``BLOCK_LEN``-th data sample and the frame's last sample are EOB, and the others DATA.
When the feeder has sent a half's last sample it returns the half to the fabric, which raises an
interrupt.

Egress
~~~~~~

The two egress SRAMs hold four regions of 64 words (128 samples). Region r lies in SRAM r mod 2, at
words 64·(r div 2) to 64·(r div 2) + 63, so consecutive regions alternate between the SRAMs. The packer
fills the regions in the order 0, 1, 2, 3, 0, and the reader drains them in the same order.

The packer takes samples from tile 7 through an 8-entry link FIFO, drops FILL and CMT samples, and
packs DATA and EOB samples two to a word, the earlier in bits 63 to 32. A word that ends a block with
one sample has zero in its second half, and the next block starts in a new word. For each word written,
the packer also records in the region's block-end map, of one flop per word, whether the word ends a
block. The map and the region's last-word index form the region's descriptor, which belongs to the
region's owner in the same way as the SRAM words. The descriptor flops have no reset, so that a core
reset cannot change a descriptor while the reader still uses it. Every map bit of a word is written
with the word, and the index when the region is handed over, so no old value is ever read.

The packer fills one region at a time and hands it to the fabric in two cases.

* The region is full. Its 64th word has been written.
* Its last word ends a block, and the next region in order is with the packer. This hands each block
  over as soon as it ends while the reader keeps up, so that a short block does not wait for the next
  one.

While the reader still holds the next region, the packer goes on filling the open region after a block
end, so a region can hold several blocks. When the next region comes back, the packer hands the open
region over at once if its last word ends a block, and otherwise at the next block end or when the
region is full. After a full region it writes on into the next region only once that region is back,
and meanwhile it stops taking samples, so tile 7 runs out of credits and the ring backs up without
loss.

The reader streams the words of the region that it owns on ``egr_data``, one per fabric cycle while
``EGR_PAUSE`` is clear, and marks every word whose map bit is set with ``egr_last``. It reads the next
region's first word in the cycle after the current region's last word whenever it already owns the
next region at that point, so words leave on consecutive fabric cycles across region boundaries. It
takes each word's map bit in the cycle in which it issues the word's read, and toggles the region's
acknowledge at the edge at which the SRAM reads the last word, so the region's bit in ``EGR_STATUS``
falls one cycle later. A region that arrives while the reader waits is started in the cycle in which
its request leaves the synchronizer, and its first read issues in the next cycle.

Each handover takes a round trip of about eight ``clk_core`` and six ``clk_fab`` cycles (17 ns at
909 ps, 16.7 ns at 833 ps): the
returned region's acknowledge through the core's three-flop synchronizer, the packer's decision, and
the request through the fabric's three-flop synchronizer. With four regions this round trip lies
beside the reader's work, not in its path. The packer only waits when all four regions are with the
fabric, which needs a full region, so the reader then has at least 64 words to stream without a gap
while the round trip runs. The port therefore carries 0.6 words per ns whenever words wait in regions
that the fabric owns, and the reader is never what holds the ring back while the ring needs at most
that. At 909 ps only a stream from idle with very short blocks can make the reader wait a few cycles
for a region that is still being filled. At 833 ps very short blocks can also make it wait under a
backlog, as described below.

The port carries two samples per word, so its bound in samples per ``clk_core`` cycle is
2 T\ :sub:`core` / T\ :sub:`fab`. A block of L samples needs L / 2 words when L is even and
(L + 1) / 2 when L is odd, because its last word then holds one sample, which lowers the bound with
odd blocks to 2 T\ :sub:`core` L / (T\ :sub:`fab` (L + 1)). What counts is the blocks that leave tile 7,
averaged over the stream. A frame whose last block is short, or a consume-mode kernel that emits fewer
results per block, lowers the average of samples per word.

.. list-table:: Egress port bound
   :header-rows: 1

   * - Blocks
     - 909 ps
     - 833 ps
   * - Port bound, samples per ``clk_core`` cycle
     - 1.091
     - 0.9994
   * - Even lengths
     - sustained (0.55 of the port's 0.6 words per ns)
     - bound to 0.9994. Across ingress halves the feeder also waits for each half, so a long stream of
       even blocks runs at about 0.97 (0.977 in run K1)
   * - Odd lengths of 13 and more
     - sustained (13 samples need 0.592 words per ns)
     - bound to 0.9994 L / (L + 1), 0.928 for 13 and 0.968 for 31
   * - Odd length 11
     - exactly the port's rate, sustained only while the clocks keep their nominal ratio
     - bound to 0.916
   * - Odd lengths below 11
     - bound to 1.091 L / (L + 1), 0.982 for 9, 0.818 for 3, 0.545 for 1
     - bound to 0.9994 L / (L + 1), 0.899 for 9, 0.750 for 3, 0.500 for 1

At 909 ps the array therefore sustains one sample per ``clk_core`` cycle with every even block length
and every odd length of 13 and more. At 833 ps the port bounds every stream that lasts long enough to
fill the four regions, and the packer is then the side that waits. A long stream of odd blocks of 13 to 31
samples does fill them, because the port's bound for it (0.928 to 0.968) lies below the feeder's pace
across ingress halves (0.977 in run K1, see Ingress). A long stream of even blocks does not in run K1:
the port's 0.9994 lies above that pace, so regions that start full drain and the feeder's waits bound
the stream. After a full region the packer writes on only once the next region is back, and meanwhile it
stops taking samples, so tile 7 runs out of credits and the ring backs up, hop by hop, to the feeder,
which stops reading. No sample is lost or sent twice. The ring's output stalls in bursts of a few
cycles, one at each region that the packer waits for, and runs at the port's bound on average. With the
four regions empty at the start, the ring runs at the feeder's pace until the backlog, which grows by
the difference between that pace and the port's bound, has filled them.

With very short blocks the handovers cost more than that at 833 ps. Each block end hands the open region
over as soon as the next region is back, so under a backlog the regions leave less than full and the
reader waits a few cycles for each one to cross. With the forward case's window for blocks of 2 samples
in the second frame of a stream, where the 909 ps case has it, the 833 ps run counted 299 samples in 306
cycles (0.977), with 14 cycles of packer stall and 8 ``clk_fab`` cycles of reader idle in the window.
Streamed from four full regions, the same blocks run at the port's bound while samples stand in the
ring: the 833 ps case's window of 2-sample blocks (``ring_rate_even2``), the 1,000 cycles after the held
words have left, reads 0.999. Over a longer stream they run at the feeder's pace across ingress halves,
0.977 over 23 halves in run K1. The testbench holds the windows from full regions to their minimums and
holds no window to the transient's figure of 0.977 or to the long stream's.

Release 1.0 used the two SRAMs as two halves of 128 words and spent two fabric cycles starting each
half, so the round trip after a full half was not hidden with odd blocks shorter than 39 samples. The
four regions and the reader's gapless start replaced that scheme by a functional ECO on the routed
release 1.0 top.

Crossings
~~~~~~~~~

Ownership of each ingress half and each egress region passes between the domains by a request and
acknowledge toggle pair.
Each toggle synchronizer has three flops, one more than the in-reset flag synchronizers, so a domain
always sees the other's reset no later than the toggle changes that the reset causes. With equal
depths the core could see a half's request withdrawn a cycle before it saw the fabric's reset, and
take the stale half again. Because the core returns its end of each pair one ``clk_core`` cycle after
it raises its flag, a request toggle that a core reset returns to idle can still show at the reader's
synchronizer one fabric edge before the reader sees the core in reset, when the two synchronizers
resolve a cycle apart. The reader issues the first read of a region no earlier than the edge after it
sees the request, so the reset comes first and no word of the returned region leaves. The SRAM
contents cross inside the macro, and the owner's descriptor
is held stable while the other side reads it. For an egress region the descriptor is the last-word index and the block-end map, which the packer
writes only while it owns the region. Configuration accesses cross through ``cfg_bridge`` as
a held bus qualified by a synchronized toggle, and are applied to one tile, or to all eight as a
broadcast, by a one-cycle ``cfg_valid``. Nothing else crosses, apart from the reset pins, the reset flags and the
tiles' busy bits, which are synchronized bit by bit.

Every crossing between the two clocks, in either direction, and the compute reset pin ``rst_core_n`` are
bounded to one compute period. The hold checks of the reset pins and of crossing paths that start at a
register are dropped. ``scan_en``, an input timed on ``clk_core``, keeps its hold check into the
``clk_fab`` flops and clock gates in functional mode. The constraints of both modes write these
bounds from the functional compute period, and ``make ci-crossing-bounds``, which also runs among the own
checks of ``make signoff``, fails when any of them is missing or differs from that period.

Resets
~~~~~~

Each reset pin is sampled by a two-flop synchronizer in its own domain and used as a synchronous
reset, because the ASAP7 scan flops have no asynchronous reset. A pulse must last at least two cycles
of its domain's clock. At power-up, hold both pins low together for at least 16 ``clk_fab`` cycles,
so that every synchronizer has filled before the reset sequence starts.

A domain in reset raises an in-reset flag and keeps it raised while its pin is low. The other domain
synchronizes the flag in two flops, returns its own ends of every toggle pair with that domain to
idle while it sees the flag, and returns an acknowledge two flops after its synchronizer, so four of
its flops after the flag. Once its pin is high, the domain in reset drops its flag when the
acknowledge arrives (through two flops), waits for the acknowledge to fall, and holds its internal
reset for two more cycles before it leaves reset. A reset pulse of any length therefore ends only
when the domain's own ends of every toggle pair are idle and its synchronizers of the other domain's
toggles have settled, apart from a request that the other domain issued after it stopped seeing the
flag, which is kept. The extra two cycles matter because two synchronizers that see inputs
change on one edge can resolve a cycle apart.

After a fabric reset of at least five ``clk_fab`` cycles, the flag falls at the third ``clk_fab`` edge
that sees the pin high, two for the pin's synchronizer and one for the state. The core's acknowledge
falls four ``clk_core`` flops later, 2.7 to 3.6 ns after the flag at 909 ps, so the first flop of the
fabric's acknowledge synchronizer takes it at the second or third ``clk_fab`` edge after the flag. At
833 ps it falls 2.5 to 3.3 ns after the flag, which is still the second edge or later. The second
flop, the state and the two extra cycles add four edges, at the last of which the internal reset ends,
and the register block accepts a request from the next edge. A shorter pulse ends when its flag's
acknowledge has returned, not at the pin. After a core reset the fabric stops seeing the core in
reset at the third ``clk_fab`` edge after the core's flag falls, two for the synchronizer and one for
its own register of the flag, and accesses that need the core are accepted from that edge. The
interface specification gives the resulting edges for each case.

If the pin falls again while the flag is down and the acknowledge is still up, the flag stays down
until the acknowledge falls and is then raised again. Every acknowledge that ends a sequence
therefore answers a flag raised in that sequence. A domain still acknowledges the other while its own
pin is held low. Only while both pins are low, as each domain sees them through its own
synchronizers, is the acknowledge held low. This gives both controllers a known state from the pins
alone at power-up, when their flags and acknowledges start unknown.

A core reset alone resets the tiles (stream, kernel state and configuration), the feeder, the packer
and the core side of the bridge. The fabric returns every ingress half to itself with its contents
discarded, abandons the egress region it is reading and returns every region to the packer, and answers register accesses that need the core
with ``reg_err``. Ingress writes are dropped and counted while it sees the core in reset.

A fabric reset alone resets the register block, the writer, the reader and the fabric side of the
bridge. While the core sees the fabric in reset it also holds its own stream reset, so the tiles
(configuration included), the feeder and the packer start again empty and no partial block survives.
Software reprograms the tiles after either reset.

After either reset the writer and feeder start again at ingress half 0 and the packer and reader at
egress region 0, so halves and regions are drained in the order in which they were filled. An ingress
half handed over just before a fabric reset may
still be drained in the cycles before the core sees the flag. Its data is complete, and the core then
discards it with the rest of the stream state. In the same way, after the core's reset pin falls the
reader can still send words of the cut stream, including a region handed over just before the reset,
until it sees the core's flag (see the egress row of the reset table in the interface specification). A request made after the fabric saw the core leave
reset, an ingress half or a configuration access, can reach the core in its last reset cycles. It is
kept, because the core's reset returns only the core's own end of each toggle pair to idle, and the
half is drained or the access applied after the reset. A reset pin asserted again while its own reset sequence runs starts the sequence again.

No port accepts a transfer while the logic behind it is in reset. The outcome of each access during
and right after a reset is given in the interface specification.

Protocol models
---------------

Three Murphi models check the link and ingress handover, the sequencer and the egress region handover
before and beside the RTL. You run them with ``make model``, outside CI, in about two and a half
minutes on two threads.

* The link model has a sender, a receiver with a 2-entry FIFO and its credits, the registered credit
  return, a tile in each of the three modes, a downstream that stalls at will, and the handover of two
  ingress halves by toggle pairs. Either domain can be reset at any time. It checks that no FIFO
  overflows, credits are conserved, no sample is lost, repeated or reordered, each half has exactly
  one owner, and the protocol cannot deadlock.
* The sequencer model follows the fire decision cycle by cycle, with token counters written one cycle
  after their event, result-queue slots reserved at fire, credits spent at dequeue, and the bypass of
  decisions not yet applied. It checks that no step fires without its sample, credit or slot, that no
  sample is consumed twice or skipped, and that the pipeline cannot deadlock. Without the bypass it
  fails in five cycles.
* The egress model has three regions of two words, a packer that writes a word, or a word that ends a
  block, at any core edge and hands regions over by the rules in Egress, a reader that sends one word
  a fabric edge with the gapless start, ``EGR_PAUSE`` at will, toggle synchronizers of three flops and
  flag synchronizers of two, any one of which can resolve a cycle late, and either domain's reset at
  any step. It checks that a region has one owner at most and is written and read only by its owner,
  that each word's block-end mark and the region's last-word index are read as written, that words
  leave in order with none lost or repeated apart from those a reset discards, that no acknowledge
  comes for a region the packer holds and no request is withdrawn while the fabric holds it, and that
  from every reachable state the written words can still leave once resets and pauses stop.

The models leave out the configuration bridge, the configuration bridge, FILL and CMT samples, frames
longer than one half, two-result steps and the kernel table. The both-mode order rule is not model
checked, and rests on the testbench. The link model found the two faults that the reset rules above
now prevent: a reset racing a handover toggle, and a half pointer kept through a core reset. The egress
model fails, as it should, on a packer that writes a region before its acknowledge, a reader that
returns a region early, a block end handed over only in the cycle in which it is written, a region
pointer kept through a reset and toggle synchronizers as short as the flag's (``make model-bad``). It
leaves out the fourth region, the 64-word size, the SRAM read latency, packing two samples to a word,
the status and interrupt bits, and a reset pin asserted again during its own sequence.

Writing the egress model settled these rules, which the RTL follows.

* A region whose request equals its acknowledge is with the packer. The fabric owns it only while its
  request differs and the fabric does not see the core in reset.
* The packer and the reader act on values registered before each edge, and a reset seen at an edge
  overrides that edge's action.
* When the next region comes back, the packer can hand the open region over and write the next word
  into the returned region at the same edge.
* The reader takes a word, its block-end mark and the region's last-word index together, and returns
  the region at the edge at which the SRAM reads the last word.
* Block-end marks and last-word indexes have no reset. They must stay stable through the cycles in
  which the reader still streams after the core's reset pin falls.

Testbench
---------

The top testbench (``tb/firebrat_tb.sv``) runs the commands that the case generator
(``tests/cases/gen_cases.py``) writes from the reference model, one file for each run and pair of
clock periods, ``tests/cases/RUN/CORE_FAB/commands.hex`` with the ``clk_core`` and ``clk_fab`` periods
in ps (``909_1667``, ``833_1667``). The generator holds the list of period pairs and writes every run
for each of them, and the files are committed with it. The testbench takes its ``clk_core`` period
from ``+period_ns=``, which the sign-off command puts last on every run, and its ``clk_fab`` period
from ``+fab_period_ns=`` (1.667 ns when it is not given). It rounds both to ps and opens the case of
that pair. If no case exists for the run's periods, the run stops with an ERROR line and BENCH FAIL
before its first command. The 909 ps cases are byte for byte those of release 1.4.1, which held one
case for each run.

The figures that depend on the clocks are derived from the two periods. The port bound B is
2 T\ :sub:`core` / T\ :sub:`fab` samples per ``clk_core`` cycle, which the cases round up to the
thousandth (1.091 at 909 ps, where it is 1.0906, and 1.000 at 833 ps, where it is 0.9994), so that no
minimum lies below the exact bound less the tolerance. A window of odd blocks of L samples is bound to
B L / (L + 1), and a window of even blocks to B. It must reach 1 where that bound less the 1% tolerance
still reaches 1, and otherwise the bound less 1%, rounded down to the thousandth. Every odd length is
measured from four full regions, and so is each even length of the ring windows that the port bounds
by this rule (none at 909 ps, 128 and 2 at 833 ps). The ring's own rate of one sample per cycle per hop
is measured where neither port bounds it. Each ``ring_rate`` window lies inside one ingress half, which the
feeder reads without a wait, unless the fabric writes a half faster than the feeder drains one (at
909 ps). Where the port carries fewer samples than the ring at the window's block length (every
length at 833 ps), the window is in the first frame of the stream, while the egress regions have room.
A ``ring_rate_evenL`` window does not lie inside one ingress half. It opens in the cycle in which the 256
held words have left and lasts 1,000 cycles, which hold one half boundary (in run K1 the feeder waits 25
``clk_core`` cycles there). The samples that stand in the ring when the window opens, 40 in run K1, cover
that wait, so tile 7 keeps to the port's bound. From the same cycle on, tile 7's output reads 1.000 in
every window inside one ingress half, so 0.990 holds in those windows and in the testbench's. It does not
hold in longer windows, which cross more half boundaries with nothing to cover the feeder's waits: in run
K1 windows of 2,000 cycles read 0.973 to 0.986. Before the held words have left, the port bounds the ring
while the packer waits for regions.
Watchdogs count ``clk_fab`` cycles and grow where ``clk_core`` is slower against ``clk_fab`` than at
909 ps.

.. list-table:: Rate figures and their minimums
   :header-rows: 1

   * - Figure
     - Window
     - 909 ps
     - 833 ps
   * - ``ring_rate``
     - tile 7's output with blocks of 128, 2 and 41 samples, and at 909 ps also the sustained odd
       lengths from full regions
     - 1, windows of 600 cycles
     - 1, windows of 259 cycles
   * - ``ring_rate_oddL``
     - tile 7's output with odd blocks of L samples, from the cycle in which the 256 held words have
       left, for at least 1,000 cycles and until the swing of tile 7's count within one region, F (R −
       F) / R samples with F samples filling a region in R cycles, is at most 0.8% of the window's count
     - 1 for L of 13 to 31, and 0.990, 0.972, 0.945, 0.900, 0.810, 0.540 for L of 11, 9, 7, 5, 3, 1
     - 0.919, 0.928, 0.945, 0.959 for L of 13, 15, 21, 31, and 0.907, 0.891, 0.866, 0.825, 0.742,
       0.495 for L of 11, 9, 7, 5, 3, 1
   * - ``ring_rate_evenL``
     - tile 7's output with even blocks of L samples after four full regions are released, in the
       1,000 cycles from the cycle in which the 256 held words have left, which hold one ingress half
       boundary; from that cycle on, 0.990 also holds in any window inside one ingress half, and not
       across several halves
     - not measured, since the port does not bound them
     - 0.990 for L of 128 and 2
   * - ``consume_rate``, ``lane_rate``, ``partial_lane_rate``, ``butterfly_rate``
     - 150 cycles inside the second half of a frame
     - 1
     - 1

``hop_latency``, the cycles that a tile adds (see Modes), is the same at either period.

Size
----

.. list-table:: Cells per tile at synthesis (slow corner, LVT and RVT)
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Area (um²)
   * - 2
     - 11,434
     - 1,718
   * - 4
     - 14,392
     - 2,049
   * - 6
     - 19,074
     - 2,584

The requirements estimate about 23,000 cells per tile as placed and about 12,000 of the top's own.
With ``LANES`` = 4 the placed tile had 14,337 cells (run P1), so ``LANES`` = 6, the nearest to the
estimate, is built. The table above comes from a rough synthesis of each setting.

.. list-table:: Cells of release 1.5 (run F15), without taps, end caps, fill and macros
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Area at synthesis (um²)
     - Cells routed
     - Spare cells among them
     - Area routed (um²)
   * - Tile
     - 17,695
     - 2,826.1
     - 18,966
     - 120
     - 3,321.8
   * - Top's own
     - 4,657
     - 753.9
     - 7,267
     - 615
     - 1,167.4

Both levels stay below the estimates, and nothing is added to reach them. The top's own logic is
small because its SRAM regions need little control. In release 1.0 it had 10,688 routed cells, most of
the difference being the buffers that the router's noise cures added on nets into or over the tiles
and SRAMs. Release 1.3 had 18,745 routed cells in the tile, 255 of them spare cells, and 6,925 of the
top's own, 405 of them spare cells (run F8). ``make cell-breakdown`` counts the cells of a build by
kind and stage, as ``scripts/cell_breakdown.py`` sorts them, and the synthesis figures are those of
the synthesis report, with the tiles and SRAMs left out of the top's.

Floorplan
---------

Tile
~~~~

The tile is a 75.6 um square, frozen with the RTL. Its 73.44 um square core of 272 rows holds the
cells at 58% utilization at the floorplan, inside 1.08 um margins. Link in is on the west edge and link out on the east edge, at the same heights,
so facing tiles connect straight across a channel. Every pin stands where the release 1.3 tile has it,
read from a pin file. Configuration, status, clock, reset and scan pins
are on the south edge. The lanes and readout sit in the middle, the local store between link in and
the lanes, and the sequencer and configuration along the south edge. The tile routes on M1 to M6.

All link and configuration outputs come from flops, and all inputs go to flops through at most a
buffer and the input mux. The tile's port budgets follow from the routed array, as the next section
shows.

Tile port budgets
~~~~~~~~~~~~~~~~~

The grade's tile port budgets of release 1.5.1 come from round H1c's routed array (the tile of release
1.5's budgets built with release 1.5.1's flow, and its top with the coupling rule on the broadcast, the
scan enable tree, the SRAM addresses and the bridge's read mux), timed flat across both levels with
their extracted wires, the functional constraints at 833 ps and 5% OCV, one corner a session. Every
figure counts from the tile's own mean clock arrival. Release 1.5's budgets came from run F14 (commit
783c3b1) by the same method, and release 1.4.1's from run F4 at 909 ps. You can derive them again from
a routed build with ``make port-budgets``, which writes the figures of each port, the budgets and the
tables below, and stops on a report that is missing, cut short or unreadable.

An input's ``-min`` is its earliest arrival at FF and its ``-max`` its latest at SS, over all eight
tiles and every bit, taken at the first cell inside the tile. From that arrival the tile alone must
subtract what it adds to its own budget there, namely the BUFx4 driving cell, the port wire and the
derate on the reference register's latency. Each budget then has a margin for the next top's own tree
and channels, and is rounded outward to 0.1 ps.

**Margin rule.** The margin is 1.2 times the spread of the deriving array's eight tile clock pins at
FF, taken midway between early and late arrival as the means are, rounded up. The budgets change the
tile, and so the top's tree and the spread of the build that signs off, which must fall within the
margin. Over the grade's routed arrays the spread at FF was 22.7 ps (run F14), 24.3 ps (run F15),
35.5 ps (round H1b) and 36.9 ps (round H1c, 41.7 ps at SS), so the margin is 45 ps. Release 1.5's rule
was the spread itself, 23 ps from run F14, which run F15's 24.3 ps exceeded.

The links between tiles have time to spare, so 60 ps of it goes to the sending tile. Its outputs may
leave up to 60 ps later than in the deriving array, and the receiving tile's ``-max`` adds those 60 ps.
The array's scan enable and chain budgets are 20% and 30% of the period (167 and 250 ps), and the
arrivals of ``scan_en`` and ``scan_in`` carry them. In the tables below, the launch clock is the
launching register's clock arrival, and the clock to output is its clock-to-output delay, or for an
array port its budget and driver from the top's reference register. The channel is the rest of the
path up to the first cell inside the tile, through the sender's logic and output buffer and the top's
wires. The arrival is their sum, with the share of on-chip variation in it given in parentheses.

.. list-table:: Input budgets from round H1c of release 1.5.1, in ps from the tile's mean clock arrival
   :header-rows: 1

   * - Port
     - Corner
     - Launched by
     - Launch clock
     - Clock to output
     - Channel to tile
     - Arrival (OCV in it)
     - Tile alone adds
     - Budget
   * - ``in_data``
     - FF, tile 0
     - ``u_ingress_feeder.out_data[33]``
     - -21.0
     - 40.6
     - 11.3
     - +30.9 (14.0)
     - -9.4
     - ``-min -4.7``
   * -
     - SS, tile 6
     - ``u_tile_5/u_link_out.out_data[13]``
     - +76.3
     - 94.4
     - 120.3
     - +291.0 (33.6)
     - +20.8
     - ``-max 375.3``
   * - ``in_valid``
     - FF, tile 5
     - ``u_tile_4/u_link_out.out_valid``
     - -36.6
     - 37.2
     - 38.1
     - +38.7 (16.1)
     - -9.4
     - ``-min 3.1``
   * -
     - SS, tile 6
     - ``u_tile_5/u_link_out.out_valid``
     - +65.0
     - 92.2
     - 88.6
     - +245.8 (31.4)
     - +20.7
     - ``-max 330.2``
   * - ``out_credit``
     - FF, tile 5
     - ``u_tile_6/u_link_in.in_credit``
     - -54.5
     - 40.2
     - 41.2
     - +26.9 (15.5)
     - -9.2
     - ``-min -8.9``
   * -
     - SS, tile 3
     - ``u_tile_4/u_link_in.in_credit``
     - +32.5
     - 101.5
     - 127.6
     - +261.7 (32.6)
     - +21.1
     - ``-max 345.6``
   * - ``cfg_addr``
     - FF, tile 7
     - ``u_cfg_bridge.cfg_addr[0]``
     - -46.3
     - 42.5
     - 25.4
     - +21.6 (14.1)
     - -9.4
     - ``-min -14.0``
   * -
     - SS, tile 4
     - ``u_cfg_bridge.cfg_addr[1]``
     - -7.2
     - 124.7
     - 331.1
     - +448.6 (41.9)
     - +21.0
     - ``-max 472.7``
   * - ``cfg_wdata``
     - FF, tile 7
     - ``u_cfg_bridge.cfg_wdata[29]``
     - -46.5
     - 34.3
     - 16.2
     - +4.0 (13.1)
     - -9.4
     - ``-min -31.6``
   * -
     - SS, tile 3
     - ``u_cfg_bridge.cfg_wdata[8]``
     - +2.0
     - 105.6
     - 325.7
     - +433.3 (40.8)
     - +20.8
     - ``-max 457.5``
   * - ``cfg_valid``
     - FF, tile 7
     - ``u_cfg_bridge.cfg_valid[7]``
     - -39.2
     - 49.9
     - 20.3
     - +31.0 (14.6)
     - -9.4
     - ``-min -4.6``
   * -
     - SS, tile 2
     - ``u_cfg_bridge.cfg_valid[2]``
     - +3.3
     - 142.2
     - 248.5
     - +394.0 (39.0)
     - +20.7
     - ``-max 418.3``
   * - ``cfg_write``
     - FF, tile 7
     - ``u_cfg_bridge.cfg_write``
     - -47.1
     - 39.4
     - 47.1
     - +39.4 (15.0)
     - -9.4
     - ``-min 3.8``
   * -
     - SS, tile 4
     - ``u_cfg_bridge.cfg_write``
     - -8.3
     - 94.3
     - 255.5
     - +341.5 (36.8)
     - +20.7
     - ``-max 365.8``
   * - ``rst_n``
     - FF, tile 7
     - ``u_core_reset.link_reset_n``
     - -33.2
     - 32.6
     - 52.5
     - +52.0 (15.7)
     - -9.4
     - ``-min 16.3``
   * -
     - SS, tile 3
     - ``u_core_reset.link_reset_n``
     - -5.0
     - 76.8
     - 422.1
     - +493.9 (43.6)
     - +20.8
     - ``-max 518.2``
   * - ``scan_en``
     - FF, tile 6
     - array port ``scan_en``, at its own budget from the top's reference register
     - -4.5
     - 3.0 (budget and driver)
     - 71.1
     - +69.6 (15.8)
     - -3.1
     - ``-min 27.6``
   * -
     - SS, tile 7
     - array port ``scan_en``, at its own budget from the top's reference register
     - +26.2
     - 174.7 (budget and driver)
     - 216.8
     - +417.7 (32.6)
     - +33.2
     - ``-max 429.6``
   * - ``scan_in``
     - FF, tile 7
     - array port ``scan_in[15]``, at its own budget from the top's reference register
     - -18.8
     - 0.5 (budget and driver)
     - 17.6
     - -0.7 (12.9)
     - -9.4
     - ``-min -36.4``
   * -
     - SS, tile 2
     - array port ``scan_in[5]``, at its own budget from the top's reference register
     - +35.8
     - 251.3 (budget and driver)
     - 157.6
     - +444.7 (29.5)
     - +20.7
     - ``-max 469.1``

.. list-table:: Output budgets from round H1c of release 1.5.1, in ps from the tile's mean clock arrival, and loads in fF
   :header-rows: 1

   * - Port
     - Captured by
     - Capture side, as -max / -min
     - Own output, 60 ps later / no earlier
     - Budget
     - Load
   * - ``out_data``
     - ``u_tile_4/u_link_in.entry[123]``
     - 166.2 / 0.4
     - 462.2 / -33.7
     - ``-max 462.3``, ``-min -44.7``
     - 29.1 (24.23 at tile 3, ``out_data[30]``)
   * - ``out_valid``
     - ``u_tile_6/u_link_in.g_entry[7].u_entry_gate.u_icg``
     - 321.4 / 34.3
     - 513.7 / -40.4
     - ``-max 513.7``, ``-min -40.4``
     - 25.1 (15.87 at tile 3, ``out_valid``)
   * - ``in_credit``
     - ``u_tile_3/u_link_out.credit_in``
     - 172.1 / -13.1
     - 501.5 / -46.8
     - ``-max 501.5``, ``-min -58.2``
     - 22.2 (16.57 at tile 4, ``in_credit``)
   * - ``cfg_rdata``
     - ``u_cfg_bridge.read_data[0]``
     - 548.5 / 28.7
     - not a link
     - ``-max 593.5``, ``-min -16.3``
     - 39.3 (24.90 at tile 7, ``cfg_rdata[4]``)
   * - ``sts_busy``
     - ``u_reg_block.g_busy_sync[5].u_busy_sync.stage[0]``
     - 195.7 / none
     - not a link
     - ``-max 240.8``, ``-min 41.4``
     - 22.6 (11.18 at tile 7, ``sts_busy``)
   * - ``scan_out``
     - array port ``scan_out[10]``
     - 381.4 / 23.7
     - not a link
     - ``-max 426.4``, ``-min -21.4``
     - 16.5 (11.55 at tile 6, ``scan_out[0]``)

Each output's load is its largest net in a routed array (receivers' pin capacitance and wire, without
the tile's own port wire) with 20% added for the next top's wiring, or the load that an earlier array
gave where that is larger. Round H1c's stream nets reach 24.23 fF, so the stream's load is 29.1 fF; the
read data keep run F14's 39.3 fF (H1c's largest net 24.90 fF) and the others run F5's (commit 420529e).
Every output drives its net through a held buffer of its own, a BUFx6f on ``cfg_rdata`` and
``sts_busy``, which run to the bridge in the south strip, and a BUFx4 on the links and chains.

These budgets hold the links only while the top's tree keeps the eight tile clock pins within the
45 ps margin of each other at FF. Each output budget also covers its port's worst bit only, so a link's
``-max`` and its sender's output budget add up only through flat timing. The flat check across both
levels, which times every link with the real tree and wires, is therefore the judge of the links, not
the tile's own sign-off.

Scan shift keeps the functional earliest arrivals and hold requirements, since the same registers
launch and capture. Its latest arrivals stay at 2000 ps, except the chains. A chain that starts or ends
at an array port gains there the array's shift budget of 2000 ps over its functional one of 250 ps,
which gives ``scan_in`` 2219.1 and ``scan_out`` 2176.4. ``sts_busy`` keeps its ``-min`` of 41.4 ps in
both modes, since the array checks no hold on it.

Top
~~~

.. list-table:: Top floorplan, north up
   :header-rows: 1

   * - Region
     - Contents
   * - West column, about 45 um wide
     - upper half: the four ingress SRAMs in two columns of two, pins facing an 18 um logic channel
       that holds the ingress writer and feeder. Lower half: the two egress SRAMs on each side of the
       channel that holds the packer and reader. ``ing_`` pins on the west edge at the upper row's
       height, ``egr_`` pins at the lower row's
   * - Upper tile row
     - ``u_tile_0`` to ``u_tile_3``, west to east, orientation R0
   * - Lower tile row
     - ``u_tile_4`` to ``u_tile_7``, east to west, orientation MY, so tile 3 feeds tile 4 down the east
       side and tile 7 ends beside the egress SRAMs
   * - Channels
     - 9.984 um between tiles and between the rows, for links, configuration and clock spines. Tiles
       are placed on a 48 nm grid, so the channel is one grid step under the 10 um limit
   * - South strip, about 15 um
     - register block, bridge, reset synchronizers, with the ``reg_`` pins on a 90 um stretch of the
       south edge below the strip's west end, and the ``clk_``, ``rst_`` and ``scan_`` pins along the
       rest of the edge

Every top pin stands where the release 1.4 top has it, read from a pin file.

The SRAM pins are on one edge on M4, so the SRAMs are placed R0 or MY only. The top routes to M7,
and M8 and M9 carry power. The top die is 397.440 by 181.440 um, frozen with the RTL.

The register block and the bridge are held in a region over the south strip below the tiles' halo,
so that global placement can't pull them into the west column or the tile channels. Legalization
keeps the cells of other groups out of the region. The buffers that repair adds to its members' nets,
the port buffers at the register pins and the spare clusters in the strip join its group, and the
strip's top 2 um, between the region and the tiles, stays open to every cell. The register port sits below the
strip's west end, beside the west column, whose ingress and egress logic the register block controls.
With the port below the middle of the tile rows instead, the wires between the west column, the
tiles and the bridge had to pass along the strip's few horizontal tracks, and global routing
overflowed there. The tiles block M1 to M6, so long horizontal runs at the top can only use the south
strip, the middle channel and the north margin.

Each SRAM's 64 write-mask pins are tied high in its wrapper. Three shared tie cells hold each SRAM's
mask, on runs of 22, 22 and 20 pins on held nets, inside the repair's fanout limit of 24, because repair
would otherwise give every pin a tie cell of its own (384 in release 1.0).

Repair at the top buffers only for the libraries' slew, capacitance and fanout limits and for timing.
The router's own cures against switching neighbours, which added one buffer to each of 2,848 nets into
or over the tiles and SRAMs in release 1.0 while none of those nets broke a limit, are turned off.
No check of this project analyses crosstalk noise, so none of these nets is checked for it. A glitch
matters most where a net is not sampled at a clock edge: the nets from ``rst_core_n`` and ``rst_fab_n``
to their synchronizers, the first stages of the crossing synchronizers, and the gated clock nets of the
SRAMs, on which a rising glitch is a write. A noise analysis of the flat layout should cover these.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only changes. Every cluster holds the same
cells, with each input tied low through one of the cluster's own two tie cells and each output left
open. The library has no mux cell, so an AO22 with one of the spare inverters on its select serves as
a two-input mux.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Count
   * - INVx2
     - 2
   * - BUFx2
     - 1
   * - NAND2x1, NOR2x1
     - 2 each
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
   * - AO22x1
     - 1
   * - SDFHx1
     - 1
   * - TIELOx1
     - 2

The clusters are placed so that every point of a level's core outside its macros lies within a
Manhattan distance of 50 um of a cluster's centre, the reach limit at both levels. Sites are chosen
for a planned reach less an allowance for legalization. The tile's clusters are planned for 30 um
(sites for 28 um), which takes 8 clusters. Release 1.3 planned 22 um with 17 clusters, which held the
placed tile of the 1.2 GHz grade over its utilization plan of 58 ± 3%. The top's sites are chosen for
45 um. Its south-west corner, from the core's corner to 10 um past the north-east corner of
``u_tile_7``, is reached by two clusters at every point, so that a change which uses up the nearest
cluster there still finds every kind within 50 um. The release 1.4 change used up the one cluster of
that corner and left nine kinds 69.5 to 74.5 um away. At the top the clusters stand in the west
column, the south strip, the middle channel, the channels between the tiles and the north and east
margins, never over a tile or an SRAM. They stay out of the ingress and egress regions, whose logic
crowds the SRAM pins. Those in the south strip join the group of the register block's region, because
legalization keeps cells of other groups out of a region. The farthest points at the top lie in the
narrow strip north of the upper tiles.

The spares are added right after the scan chains are stitched, so that no chain takes them. Their
gates and tie cells are held (dont_touch) through repair, the clock tree, hold repair and fill. The
spare flops are left free, because a held flop stops the clock tree builder, and their clock pins are
tied low, so that no tree reaches them. The gated-flop share, the scan chain checks and the placed
design's constraint check leave out every flop that is named as a spare and has its clock tied, and
count it again once a change clocks it.

A spare flop counts as idle only while its clock is tied. A spare that a change has put to use counts
as logic.

.. list-table:: Spare cells of the final layouts (make spares-tile, make spares-top)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um²)
     - Leakage at TT (nW)
     - Largest distance (um)
   * - Tile, each
     - 8
     - 120
     - 13.18
     - 11.7
     - 28.8
   * - Top's own
     - 41
     - 615
     - 67.55
     - 59.9
     - 45.7, and 45.0 in the south-west corner with its nearest cluster used up
   * - Array
     - 105
     - 1,575
     - 172.99
     - 153.5
     -

These figures come from run F15's final layouts (``make spares-tile``, ``make spares-top``), and
leakage is taken at the typical corner of the power sign-off. The project's own checks in
``make signoff`` judge every kind of spare against the 50 um limit on both routed levels, and at the
top also in the corner with its nearest cluster used up. Run F15 passes both. With its spares the
tile is placed at 61.0% utilization, of which the spares take 0.2 points (run F15).

To use a spare in a metal-only change:

1. Pick the nearest cluster that has the cell you need. Cells are named
   ``spare_<cluster>_<cell>_<n>``, tie cells ``spare_tie_<cluster>_<n>`` and their nets
   ``spare_low_<cluster>_<n>``.
2. Take the inputs that you need off the tie net and connect them and the output to the changed nets.
   Inputs that you don't use stay tied.
3. For a flop, connect its clock to a leaf net whose arrival lies near the mean of the flops that it
   exchanges data with, and whose clock gate is open in every cycle in which the flop must load. Never
   use a branch that feeds a tile clock pin or its delay buffers, which arrive 137.7 to 169.7 ps
   before the mean of the top's registers at SS in run F15.
   At the top, clusters in the tile channels and the east margin have no such leaf nearby, so a flop
   there needs a longer clock wire. Where the flop must hold its value, build the load enable from the
   cluster's AO22 as a multiplexer. Its scan enable and scan input stay tied low unless the change also
   puts it on a chain.
4. Route only the nets that you changed, as the ECO flow of release 1.4 did, so that the base layers
   stay as they are.

Release 1.4 used the spares for the egress-full interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5).
It took 12 of cluster 0's 13 cells (all but BUFx2) and 5 of cluster 17's (NOR2, AOI21, INV, AO22 and
SDFH), both in the south strip beside the register block. The flag's flop was clocked from
``clknet_leaf_11_clk_fab``, which no gate closes, and enable bit 5's from the ``IRQ_ENABLE`` write
gate. Both flops joined scan chain 17 through their spare scan inputs. After the change nine kinds lay
beyond the 50 um reach in the top's south-west corner (run F9, ``make spares-top``), which the
corner rule above now prevents. In release 1.5 the interrupt is synthesized with the rest of the top,
and every spare of both levels is unused (run F15).

Metal-only ECO flow
~~~~~~~~~~~~~~~~~~~

Release 1.4's change was made by a metal-only ECO flow on the routed release 1.3 top. That flow, with
its stages, checks and sign-off configuration, is kept at commit 45a3323, which builds release 1.4.1's
layouts, and this tree does not hold it. A change there starts from the routed top of the release that
it changes and is written in three parts under ``eco/``: the RTL patch, the reference model's patch
and the netlist patch ``spares.txt``, which lists each spare or design pin with the net that it joins
and that net's driver. The flow rewires the listed pins with every driver checked, routes only the
changed nets with every other net held as fixed wiring, splices their wires into the routed layout,
and fails if any other net differs. The ECO top's sign-off configuration has the same limits, and its
``[frozen]`` table keeps the ports, pins, outline, placement, base layers, clock tree and power
layers.

Once released, a change's RTL and model patches are folded into ``rtl/`` and ``model/`` and kept
under ``eco/`` as the means to get back to the base. This tree keeps release 1.4's patches for that
purpose. ``make base-src`` copies ``rtl/`` and ``model/`` under ``build/base/src``, takes the patches
out of the copy in reverse without fuzz, and compares every file with the sha256 record of release
1.3 (``eco/release_1_3.sha256``, written by ``make base-record`` from release 1.3's commit). The
egress-full cases must fail on that copy.


Repeaters at the top
~~~~~~~~~~~~~~~~~~~~

The top's repeaters are planned per net class from the placed layout, before the clock tree and the
repairs on the global routes. Every pin pair of a net is routed as a vertical, a horizontal and a
vertical run, with the horizontal run kept off the tiles, because the tiles block M1 to M6. Horizontal
runs therefore use the south strip, the middle channel and the north margin, and vertical runs use the
tile channels or cross the tiles on M7, the only vertical top layer above the tiles' layers.

Each class gets the horizontal and vertical layer pair that holds most of its tile, SRAM and port pins.
That is M4 and M5 for every class with such pins, and M2 and M3 for logic alone. A net's resistance
and capacitance per um are those of its layers, weighted by its horizontal, vertical and over-tile
wire.

The first stage of a net is driven by its real driver at the slow corner:

.. list-table::
   :header-rows: 1

   * - Driver
     - Drive taken from
   * - Top cell, such as a register
     - the cell's own Liberty tables
   * - Tile output pin
     - the tile view's tables, which include the held port buffer behind each output: a BUFx6f
       behind ``cfg_rdata`` and ``sts_busy``, a BUFx4 behind ``out_data``, ``out_valid``,
       ``in_credit`` and ``scan_out``
   * - Input port
     - the top's port buffer where the port meets logic, else the constraints' driving cell

Every sink adds its pin capacitance, spread along the net's wire. An output port loads its net with
the port buffer's input, or with the constraints' load where a buffer or inverter drives it. The slew
limit is the tightest among the sinks and the repeater. A net needs no repeater when its driver alone
meets that limit. Otherwise the driver takes the first stage as far as it can drive into a repeater,
and equal repeaters take the rest at their settled reach.

The repeater of a class is the buffer, of the RVT ones that repair may use, that gives the class the
least total repeater area. A net past the fanout limit of 24 also gets the fanout repeaters that repair
makes, one on the larger side of every junction that passes the limit, counted from the sinks back to
the driver. A net gets whichever count is higher. The repeaters stand evenly along the net's tree and
never over a tile.

The routed outcome counts the electrical repair buffers on each class. Setup repair rebuffers the
nets past the fanout limit as well, so both kinds of repair cell are listed for those nets. A class
more than a quarter off its plan is bound by its wire length when its routed wire, cut at the planned
pitch, needs as many repeaters as it got, within a quarter.

.. list-table:: Repeater plan and routed outcome by net class, run F8
   :header-rows: 1

   * - Class
     - Nets
     - Layers
     - Repeater
     - Pitch (um)
     - Planned
     - Where planned
     - Routed outcome
   * - Configuration broadcast
     - 75
     - M4/M5
     - BUFx2_R
     - 143
     - 122
     - tile channels 107, south strip 15
     - 71 (tile channels 31, west column 28, south strip 12)
   * - Tile read data and status
     - 264
     - M4/M5
     - BUFx2_R
     - 155
     - 2
     - tile channels 2
     - 37 (tile channels 33, south strip 4)
   * - Scan
     - 54
     - M4/M5
     - BUFx2_R
     - 94
     - 83
     - west column 51, tile channels 19, middle channel 6, south strip 5, east margin 1, north margin 1
     - 27 (west column 19, tile channels 5, south strip 3)
   * - Ring ends, tile links, top ports
     - 545
     - M4/M5
     - BUFx2_R
     - none
     - 0
     - none
     - 0
   * - SRAM pins
     - 552
     - M4/M5
     - BUFx2_R
     - none
     - 0
     - none
     - 0
   * - Resets
     - 36
     - M4/M5
     - BUFx2_R
     - 110
     - 6
     - west column 3, tile channels 3
     - 4 (west column 2, south strip 1, tile channels 1)
   * - Other logic
     - 4,148
     - M2/M3
     - BUFx2_R
     - 61
     - 96
     - west column 44, south strip 40, tile channels 7, middle channel 3, north margin 2
     - 76 (west column 32, tile channels 23, south strip 18, north margin 3)

In all, run F8 (commit 8c61688) plans 309 repeaters against 215 electrical repair buffers and 931
setup repair cells. None stands over a tile. Long horizontal runs use the south strip and the middle
channel, and the nets to the upper row's configuration pins cross the lower tiles on M7. ``scan_en``
(1,742 sinks) is planned 81 fanout repeaters, and the routed top has 23 electrical repair buffers and
132 setup repair cells on it. Four classes are more than a quarter off their plan. Repair meets the
slew limit on weak first stages by sizing the driver and by setup repair, which the plan doesn't count.
``make repeater-plan`` makes the plan and the comparison for the built top.

Clocking
--------

``clk_core`` enters at the middle of the south edge. A balanced trunk feeds two spines, one in the
south strip for the lower row's clock pins and one in the middle channel for the upper row's, and the
top's own compute flops and SRAM pins. The top's tree is balanced against each tile's internal
insertion delay as its timing view gives it. The budget is 595 ps from the port to any flop, flat,
with at most 100 ps of skew, so that the array balances with the neighbouring channel decoder on the
chip's tree. The planned split is about 300 ps at the top and 230 ps inside the tile, which leaves
65 ps. Run F15 gives 229.4 to 261.4 ps to the tile pins and 175.7 ps on average inside the tile at SS.
Its flops lie 404.3 to 475.3 ps after the port in flat timing at SS, a skew of 71.0 ps, with
``u_tile_6/u_config.ctrl_active[1]`` the latest, so 119.7 ps of the budget stay unused.
``clk_fab`` serves only the west column and the south strip.

Tile clock delay buffers
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's timing view gives its insertion as clock-tree arcs to the earliest and the latest flop, and
the tree builder lines up the latest with the top's registers. The tile's flops therefore sit ahead of
the top's registers on average. That widens the skew, and it moves the array's mean arrival, from
which the ``scan_en`` budget counts, ahead of the top's registers, which then see less hold on
``scan_en``.

After the tree is built, the top's clock stage therefore puts held delay buffers in front of each
tile's ``clk_core`` pin, named ``u_tile_N_clock_delay_M``. It reads the tile's mean insertion from the
pin at SS, which the routed tile's SS view session writes (``firebrat_tile_ss.insertion``, 156.6 ps in
run F15, where the tile's final stage reads 175.7 ps), and adds one ``BUFx4_ASAP7_75t_L`` at a time
until the tile's mean flop arrival lies less than half a buffer's delay ahead of the mean of the top's
registers at SS, at most four. Each buffer adds about 26 ps at SS in run F15.

.. list-table:: Each tile's mean flop arrival against the mean of the top's registers at SS, run F15 (ps)
   :header-rows: 1

   * - Tiles
     - Delay buffers
     - Before the buffers, clock stage
     - After the buffers, clock stage
     - Routed, flat timing
   * - ``u_tile_0``, ``u_tile_1``
     - 2
     - -56.9, -57.0
     - -5.7, -5.7
     - -1.5, -1.3
   * - ``u_tile_2``, ``u_tile_3``
     - 2
     - -39.8, -40.0
     - +10.5, +10.2
     - +11.1, +10.9
   * - ``u_tile_4``, ``u_tile_5``
     - 1
     - -32.1, -38.0
     - -5.7, -11.9
     - +2.3, +9.2
   * - ``u_tile_6``, ``u_tile_7``
     - 1
     - -37.8, -37.4
     - -11.8, -11.0
     - +30.3, -2.3

The clock stage works on the placed layout's estimated wires, and its columns come from
``build/firebrat/8_cts.log``. The routed column compares the mean of the early and late arrival over
each tile's flops with the same mean over the top's registers in the flat timing of both routed levels
(``build/flat/final-final/func_ss.insertion``). After routing, tile 6's pin arrives latest (261.4 ps at
SS against 229.4 to 247.0 ps for the others), and its flops sit 30.3 ps after the top's registers. The
flat skew is 71.0 ps, and the flat ``scan_en`` hold at SS reads +6.5 ps. The buffers are held through
every later repair, and a netlist change must keep them.

Inside the tile
~~~~~~~~~~~~~~~

Inside the tile, the tree is built from LVT buffers with at most 30 ps of skew, from the places of the
registers alone. Its leaves take up to 64 registers within a 100 um span, which covers the core, so
that each clock gate's word hangs on one leaf. The widest words, such as the kernel table's shadow and
active registers, the local store's words and the readout's delay words, hold 31 to 41 registers spread
over 45 to 68 um. A shorter span splits each of them into 5 to 9 leaves of 3 to 8 registers, each leaf a
buffer, and the split changes as placement moves. A gate with 10 registers or fewer gets a held BUFx4
ahead of the tree, which would otherwise leave it bare. In run F15 the tile's tree has 199 buffers,
10 of them under small gates, and the tile's mean insertion delay in its final stage is 175.7 ps at SS
and 99.5 ps at FF.

SRAM clocks
~~~~~~~~~~~

Each SRAM pin holds data for 50 ps after its clock edge, which a register's clock-to-output can't
give at FF. After the tree is built, each SRAM write clock's gate therefore moves to the tree net
that brings the SRAM's clock pin nearest 45 ps before the mean arrival of its clock's registers at FF.
A move stays only if the SRAM's own arrival comes nearer that lead. The read clocks stay balanced
with the registers, because leading them cost more hold buffers on the read paths than it saved. In
run F15 the write clocks lead by 46.1 to 47.8 ps at FF.

Links and hold
~~~~~~~~~~~~~~

In run F15 the tiles' clock pins lie 132.4 to 158.2 ps after the port at FF, 25.8 ps apart, more
than the 23 ps margin that the tile budgets leave for it. Hold on the links between tiles is
therefore judged at the top, which times each link through both tiles' views, and repaired there in
the channel where it misses. In run F15 no link misses, and the top has no hold buffer on the tile
links.

Hold is repaired at each level after the tree and again on the global routes, and only at the ends
under that level's margin. The tile's margin is 6 ps, which keeps in hand what flat timing reads worse
than the tile alone, and its repair aims 3 ps past it, because the estimates read hold up to 3 ps
better than sign-off's extraction. The top's margin is 5 ps. Only the repair after the tree may use
the library's delay cells (HB1 to HB4xp67, RVT), one of which gives the delay of several buffers, such as
the 30 to 45 ps that an input port of the top needs at FF under its budget. They are barred in every
other step, global route included. The port buffers keep their size through that repair, because a
delay cell in their place drives the whole port net weakly and reads less delay on extracted wires than
estimated.

A last fix stage, ``11_fix``, runs at both levels between detailed routing and the final stage,
because the global-route estimates can still read a hold end a few ps better than extraction. It
extracts the routed layout, times it at SS and FF, and puts an ``HB1xp67`` delay cell, named
``hold_fix_`` and a number, in front of every register or macro input under 3 ps of hold where setup
has at least 60 ps to give, then routes the opened nets again. In run F15 it mends ``scan_in[2]`` into
``u_link_in.entry[42]`` in the tile (-1.39 to +5.67 ps at FF) and finds nothing to mend at the top. In
all, the tile has 114 hold buffers, 92 of them delay cells, and the top 243, of which 224 are delay
cells and 193 stand behind the top's input ports, whose budgets start at the clock edge (run F15).

Clock gates
~~~~~~~~~~~

Every register group is gated by a ``clock_gate`` wrapper around an ASAP7 ICG. Its enable comes
straight from a flop, because the token counters decide one cycle ahead, and a gate drives at most
about 64 flops. The test enable of every gate is ``scan_en``. At least 90% of flops must be behind a
gate, and 95% is planned, because each point of ungated flops costs about half a point of idle
power. Each SRAM clock pin has a gate that is open only in cycles with an access.

The register block's egress-full flag (``IRQ_STATUS.EGR_FULL``, new in release 1.4) and its ``reg_irq``
flop run on the free-running ``clk_fab``, not behind the register groups' gate. That gate opens only on
events and register accesses, and neither the arrival of the fourth egress region nor the cycles in
which the regions stay full open it, so a gated flag would miss them and ``reg_irq`` would not follow it.

Crosstalk
---------

The layout's timing and flat timing read every coupling capacitance of the extracted wires once, as
a capacitance to ground. The extraction writes a coupling between two nets as a ``*CAP`` entry with
two nodes in each net's section. In run F15 the tile's parasitics hold 64,544 couplings on 3,954 of
its 19,840 nets, and summed over the nets they are 2.15 pF of the 14.74 pF of wire capacitance that the
nets see (15%). The top's hold 134,300 couplings on 5,028 of its 7,848 nets, 11.08 pF of 28.07 pF
(39%). The extraction keeps a coupling as such only above its threshold, so smaller ones stay counted
once in every estimate below.

``make crosstalk`` estimates what switching neighbours do to the worst paths. It lists the 50 worst
setup paths at SS and the 50 worst hold paths at SS and at FF, one to an endpoint. The tile is timed
alone with its own constraints and both corners in one session, as its final stage times it. The top
is timed flat over the tile's netlist and parasitics, one corner a session, as flat timing does. Every
net on a listed path is a victim, and where the path crosses a tile port, so is the top's net beyond
it. For setup each victim's coupling is counted twice on the late side at SS, as if every neighbour
switched against it. For hold it is not counted at all on the early side, as if every neighbour
switched with it. Each listed path is then timed again through the same pins. A second estimate
counts the coupling of every net outside the clock network in the same way and gives the worst slack
and the failing endpoints of each check.

.. list-table:: Crosstalk estimate (run F15, ``make crosstalk``, slack in ps)
   :header-rows: 1

   * - Level and check
     - Nominal, worst
     - Listed paths, worst
     - Listed paths, largest change
     - Every data net, worst
     - Every data net, failing endpoints
   * - Tile, setup at SS
     - 16.52
     - 15.74
     - -5.79
     - 15.74
     - 0
   * - Tile, hold at SS
     - 14.16
     - 14.16
     - -7.85
     - 14.16
     - 0
   * - Tile, hold at FF
     - 5.67
     - 5.67
     - -1.42
     - 5.67
     - 0
   * - Top flat, setup at SS
     - 24.23
     - 23.25
     - -4.87
     - -4.35
     - 1
   * - Top flat, hold at SS
     - 6.47
     - 2.72
     - -6.98
     - 1.27
     - 0
   * - Top flat, hold at FF
     - 7.57
     - 7.56
     - -1.12
     - 0.68
     - 0

The tile meets setup and hold in both estimates. Its worst setup path, from the link output's
``out_data[18]`` register to its port, has 0.13 fF of coupling and loses 0.77 ps. Run F14's tile missed
setup by 11.53 ps at its ``cfg_rdata`` ports, on paths without coupling, before the tile's port budgets
were derived again for the grade.

Hold at the top is met, but with little to spare. The worst listed path at SS runs from ``scan_en``
to the scan enable of the bridge's ``cfg_wdata[2]`` register. Three of its five nets carry 2.17 fF
of coupling beside 10.66 fF to ground, so it falls from 6.47 to 2.72 ps, and the bound leaves 1.27 ps.
Sign-off's own timing of the top, which reads the tiles through their timing views, gives this
endpoint +0.6 ps, and a change of 3.75 ps there would leave it about 3 ps short. That is arithmetic on
two different analyses, because the estimate was not run on sign-off's parasitics. At FF the bound's
worst end is the egress reader's read address into egress SRAM 0 on ``clk_fab`` (0.68 ps).

Setup at the top is the exposure. The bound fails one endpoint, tile 4's ``access_data[18]``
register, which the configuration broadcast drives from the bridge's ``cfg_wdata[18]``. The path lies
outside the 50 worst and meets setup by 168.75 ps with the coupling counted once. Its four repeater
nets of 16.5 to 24.6 fF grow to 23.2 to 40.6 fF, so it misses by 4.35 ps. On these nets the coupling
is 1.1 to 2.6 times the ground capacitance, and each couples to 7 to 19 other nets. The full change
therefore needs many of them to switch against it in the same window.

Run F14 bounded the same check at -106.66 ps with 36 failing endpoints, all on the configuration bus
of tiles 1, 3, 4 and 5 and the bridge's read data. Both runs lay out the same RTL. F15's top was placed
and routed again with other pins, spare clusters and clock stage, so the bus runs through other
repeaters and routes. In F14 the worst access path, to tile 4's ``access_addr[3]``, met setup by
116.04 ps, and its four repeater nets carried 14.3 to 21.1 fF of coupling (70 fF in all). In F15 the
same endpoint meets setup by 210.60 ps, the worst of the 320 access registers by 162.48 ps, and the
failing path's nets carry 6.7 to 16.4 fF (50 fF in all). The bound takes 173.10 ps from that path
against 222.70 ps in F14, and from more slack. Which layout change moved the bus was not isolated.

The estimate has these limits:

* The factor of 2 stands for a neighbour that switches against the victim at the same time and as
  fast. It ignores when each neighbour switches and how fast, so it overstates where the transitions
  do not overlap, and it can understate where a strong neighbour drives a weak victim.
* Couplings below the extraction's threshold stay counted once. The clock nets keep their coupling in
  both estimates, so clock crosstalk is not estimated.
* Glitches on quiet nets are not estimated.
* The first estimate covers the listed paths alone. The second assumes that every neighbour of every
  net switches against it at once, which no pattern does, so it bounds the change rather than
  predicting it.

Routing rule for coupled nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5.1 the top routes the net classes whose crosstalk bound read under +5 ps in some
round with the non-default rule ``coupling_space``: the default width at twice the spacing, so that an
empty track lies on each side of the wire. The flow finds the nets by query (``flow/routing_rules.tcl``,
settings in ``flow/firebrat.tcl``):

* the configuration broadcast, back through repeaters from every tile ``cfg_*`` input pin (F15:
  -4.35 ps, setup at SS);
* the scan enable tree, forward through repeaters from ``scan_en`` (F15: +1.99 ps, setup at SS, and
  +1.27 ps, hold at SS);
* the SRAM addresses, back through repeaters from every SRAM ``*addr_in*`` pin (F15: +0.68 ps, hold at
  FF);
* the bridge's read mux, back through logic from the ``u_cfg_bridge.read_data`` registers, without the
  nets at the tiles' read data pins (round H1b: -17.94 ps, setup at SS);
* the compute reset's spread, forward through repeaters from the ``u_core_reset`` reset registers
  (round H1c: -11.47 ps, setup at SS).

Nets that touch no block pin take the rule before global route, so that global route charges their
tracks. Nets at tile or SRAM pins take it once the repairs are routed again: global route charges a
spaced wire on every layer, and the gcell rows at the tiles' pin edges have only part of their tracks.
The detailed router keeps the spacing within their global routes, except next to pins, where it writes
the wire as taper. Global route holds back 10% of each layer's tracks and 8% of M6's; at 12% one edge
at the mouth of the channel between tiles 7 and 6 went a track over. The SRAM address nets run up to
40 um side by side over the SRAM columns, so the fix stage also gives every SRAM address pin under 13 ps
of hold at either corner in either mode a delay cell, since the rule alone left up to 7.6 ps of
coupling there. ``make signoff`` fails when the bound of any check of either level is under 0 ps.

Timing in the flow
------------------

From release 1.5.1 the stages after the clock tree time the layout as sign-off does, so that their
repairs aim at sign-off's figures. Each session reads the constraints again once loads and parasitics
are in place, counts the port budgets from the reference register that sign-off chooses at each corner,
counts an output's budget from that register's arrival on the side of the check, takes routed wires
from OpenROAD's extraction with the platform's via resistance, times a gate's joined inputs one by one,
lists hold in both modes, and reports each mode and corner alone. The flow's final figures and
sign-off's agree within 2 ps on worst setup and worst hold for each mode and corner at both levels,
except where the run record states a difference and its cause. The fix stage's hold goal of 3 ps
therefore holds as sign-off reads it.

Power
-----

The tile grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and block pins on the M6
straps. The top grid repeats this in its standard-cell areas, adds M7 vertical straps over the whole
die that land on the tiles' M6 pins, and an M8 and M9 mesh that carries the supply. Static IR drop is
limited to 3% per rail, shared as 0.5% inside the tile and 2.5% at the top because the two drops add.
Feed points are the SoC's bumps on a 50 um grid, each spread over the M9 straps under its pad. Each
SRAM counts 2 mW, so the four ingress SRAMs put 8 mW (about 3.4 W/mm²) in the north-west corner. A VDD
and a VSS bump sit over that group.

The static IR drop is judged in the locked bench's full-load window, the workload run between
``workload_from_ns`` and ``workload_to_ns``, in which all eight tiles compute, at SS 0.63 V 100 C, the
corner of the targets. Release 1.5 judged it at the whole run's mean at TT, which lies about a fifth
below the full load. The tile's worst point lies in its M1 and M2 rails where clock buffers share a
rail span between M5 straps (see the run record of release 1.5.1); an M5 strap pitch of 3.6 um in place
of 5.4 um takes that drop down by a third, at 6% of M5's routing resource, and is kept in hand.

Flops and clock gates use RVT, clock buffers and logic LVT, and SLVT only where timing repair needs
it, with a swap back by slack. With RVT clock buffers the latest flop sat 648 ps after the port, past
the insertion limit. SLVT stays at most 28% of cells. Standard-cell power at idle (clocks running, no tokens) is
at most 15% of full load, and at partial load (two tiles computing, six forwarding) at most 45%.

Scan
----

Full scan uses synchronous reset. Each tile has four chains of about 1,170 flops on ``clk_core``,
stitched by location after global placement, with their ports declared in the RTL. At the top,
``scan_in`` and ``scan_out`` are 18 bits wide. Bits 0 to 15 thread the tile chains in pairs (top
chain j runs through chains 2·(j mod 2) and 2·(j mod 2)+1 of tile j/2), about 2,340 flops and 11.7 us
to load at 200 MHz. Bits 16 and 17 carry the top's own flops on ``clk_core`` and ``clk_fab``. No
chain ends on a synchronizer's first stage.
