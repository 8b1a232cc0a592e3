Alchiba-DM specification
========================

Alchiba-DM is the transmit distribution matcher of a 100 GBaud
dual-polarization coherent DSP. The chip carries eight of them, two for each
real dimension. The block takes the payload bit stream from the framer and
maps it into blocks of 300 two-bit amplitude indices for the FEC encoder.
Each block is shaped by one of 16 programmable prefix-free codebooks. Fifteen
of them are the shaping rates of 90 to 570 bits a block from "FPGA
Implementation of Prefix-Free Code Distribution Matching for Probabilistic
Constellation Shaping" (section 2, Table 1), and one more slot serves for
uniform mapping of up to 600 bits. The symbol rate does not change with the
shaping rate, so the block must deliver at least 50 amplitudes a cycle at
every codebook.

The design targets ASAP7 at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C),
with hold also closed at FF. It is hardened in two levels. The top level
``pcdm_top`` holds the input distributor, the codebook store and its loader,
the APB registers and the output interleaver. Four copies of the matcher
partition ``pcdm_matcher`` (``u_matcher0`` to ``u_matcher3``) do the mapping,
and block i goes to partition i mod 4. The ports, stream formats, codebook
format, registers and the outcome of requests that meet are defined in the
Interface document. This page explains how the design meets it and derives
its sizes and margins.

Normal operation
----------------

Software loads the codebooks over APB, selects one with ``RATE`` and sets
``CTRL.EN``. From then on the framer streams 128 bits a beat and the FEC
encoder receives 64 amplitudes a beat. Rate changes are armed in advance for
a stated block number, so both ends of the link switch on the same block.

As an example, take the 570-bit codebook from reset. Block 5 is bits 2,850 to
3,419 of the stream, which is bit 34 of beat 22 up to bit 91 of beat 26. The
distributor writes it into the queue of ``u_matcher1`` as nine 64-bit words,
the last six bits zero. The partition maps it to 300 amplitudes and writes
them to its output buffer as ten words. The interleaver then sends them as
amplitudes 1,500 to 1,799 of the output stream, from amplitude 28 of beat 23
to amplitude 7 of beat 28.

::

   framer -> distributor ==q_==> u_matcher0..3 ==ob_==> interleaver -> FEC
                                      ^
                                      | cb_ (one bus for all four)
   APB -> APB registers -> core registers, codebook store, loader

Top level
---------

Input distributor
~~~~~~~~~~~~~~~~~

The distributor cuts the stream into blocks of B bits of the codebook that
applies, left-aligns each block to a 64-bit word and writes it into the queue
of partition i mod 4 with its codebook index (``q_sob``, ``q_cb``). It has
two write lanes, even blocks on lane 0 (partitions 0 and 2) and odd blocks on
lane 1 (partitions 1 and 3), so a beat that ends one block and starts the
next writes two partitions in the same cycle. Each lane has a staging FIFO
of six words. ``in_ready`` is a flop, computed a cycle ahead from the lane
credits and counting the words that each lane writes in that cycle. At
B = 90 a single beat can touch three blocks (beat 2 holds the end of block
2, all of block 3 and the start of block 4). Such a beat is finished in a
second cycle with ``in_ready`` low. At 90 bits a block the framer needs only
15 bits a cycle, so this costs nothing.

The distributor counts blocks from 0 after a core reset. An armed rate
change carries the block number at which it applies, and the distributor
switches at that block, whatever the ``pclk`` phase. An arming that
arrives after its block has started is dropped and flagged as late.

Codebook store and loader
~~~~~~~~~~~~~~~~~~~~~~~~~

The store holds 16 codebooks of 16 entries, one 64-bit word per entry, at
address {c, e}. It is built from two 128x64 banks, with bank = address bit 0,
and keeps the one-cycle read latency of a single memory. The bank mux sits in
the cycle after the read edge, behind the 218 ps access.

A partition that needs a codebook raises ``cb_req``. The loader serves one
partition at a time, lowest first, and answers with 17 beats on consecutive
cycles on the ``cb_`` bus that all four partitions share. The header beat
comes from the core's copy of ``HDR[c]`` and the entry beats come from the
store. Register accesses use the store only in cycles that the loader leaves
free. The store has no reset, so entries at NENT and above can hold any value
(unknown in simulation). The partition loads all 16, and its detectors and
compaction ignore those past NENT.

APB block and its crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block runs on ``pclk``. Local registers answer with no wait
state. An access that needs the core goes through a four-phase
request/acknowledge handshake, with its operation, address and data held
stable until the acknowledge is seen. Request and acknowledge each cross
through ``pcdm_sync``, and the held payload is sampled only after the
synchronized request, so it needs no synchronizer. A core access
takes about four ``pclk`` cycles.

The core registers execute each request against the core's copies of
``CTRL``, ``RATE`` and the headers. They also hold the block counters and
the pending arming and make the in-use check. A codebook is in use when it is
the core's selection or pending arming, belongs to a block started in the
last three cycles, sits in a lane's job or staging FIFO, or is held or tagged
in any partition (``st_cb_held``, ``st_cb_valid``, ``st_cb_tags``).

A block's codebook must be in one of these sets at every step of its way,
because the check reads them only through registers. Take a one-word block
of codebook c that starts in cycle 0, with the next block armed for another
codebook. c leaves the selection or arming at the end of cycle 0. The core
registers keep the codebook of each block started in the last three cycles
(``launched_codebook``, aged with the registered block starts), so the check
sees c in cycles 1 to 3. The lane's set, which the check reads through its
own register and a register in the core, shows the job from cycle 3. A lane
keeps a block's codebook in its set for four cycles from the cycle in which
its first word is driven out to the partition, so the set has no gap between
the job or FIFO entry and the partition's ``st_cb_tags``, even for a word
that waits in the FIFO. Release 1.0 set that term a cycle later, from the
lane's output register, and had no launched set, so a write whose check fell
in one of the uncovered cycles was taken (see the interface's requests that
meet).

The core flags its reset with a level that crosses into ``pclk``
(``CORE.IN_RESET``). While it is set, any access that needs the core, new
or already waiting, completes at once with ``apb_pslverr``. The one
exception is an access whose answer the APB side took before the level
reached it, which completes with that answer. The acknowledge and the level
pass the same synchronizer, so the answer can be taken a ``pclk`` edge
before the level is seen. The core therefore writes its answer (read data
and error bit) with the acknowledge and keeps it, through its reset too,
until it executes its next request, and the APB side gives a taken answer
ahead of the level. The shortest
legal core reset is 8 ns, less than a ``pclk`` period, so a plain level
could fall between two ``pclk`` edges. The core therefore holds the level
after its reset until the ``pclk`` side echoes it back through a second
``pcdm_sync``. The APB side drops any waiting request when it sees the
level, and the core takes a request only once it has seen the request low
after the echo, so a request left high across the reset is never served
after it. The APB side then copies the 16 headers and ``CTRL`` into the
core, and ``in_ready`` stays low until that copy is done (``CORE.READY``).
The copy is driven by a second level, ``core_unconfigured``, which the
core reset sets and only the last copy step clears, so a copy cut short by
another reset, or held off by an APB reset, is started again. After an APB
reset alone the APB side first sends ``CTRL.EN = 0`` and serves no core
access before that.

``RATE`` lives in the core and is not copied. The core keeps it through its
own reset (that flop has no reset), so the core restarts with the codebook
that its next block would have used, an armed change that has taken effect
included. A pending arming is dropped by the reset and sets
``STATUS.CANCELLED``, which has no reset either for the same reason. Both
get their power-on value from the first copy after an APB reset, which sets
``RATE`` to 0 and clears ``CANCELLED`` unless a ``RATE`` read or write, or an
``ARM`` write, has completed without ``apb_pslverr`` since that reset.

Output interleaver
~~~~~~~~~~~~~~~~~~

The interleaver emits blocks in input order, block i from partition i mod 4,
as one continuous stream of 64 amplitudes a beat. Since 300 is not a multiple
of 64, block i starts at amplitude 44i mod 64 of its beat. Unless that is a
multiple of 32 (one block in eight), a beat needs parts of three words of
the block. Reads are therefore aligned pairs (``ob_rd``, 64 amplitudes, 44
for a block's last pair), and the amplitudes past the beat wait in a residue
of up to 63. Each issue makes one beat. When a block's last pair
cannot fill the beat, pair 0 of the next block is read from the next
partition in the same cycle. The beats go through a six-beat skid buffer
into two output entries, and the issue logic keeps at most eight beats in
flight.

The residue amplitudes of a read leave with the next beat, so a read that
leaves a residue must be followed by another read in the next cycle. The
residue keeps its size from pair to pair and grows by 44 (mod 64) at each
block, so it is empty again only after 16 blocks (4800 amplitudes, 75
beats). Each pair is read once and in order, and no fill is allowed while
``CTRL.EN`` is set, so a read that leaves a residue commits the interleaver
to every read up to the next empty residue, and no shorter look-ahead is
enough. We read in runs. A read that leaves a residue is made only in a
run, and a run starts only when every partition holds at least four
finished blocks, which covers the current block and the 15 after it. Once
started, a run never waits for a block. For example, after a reset the
first block's pairs 0 to 3 leave at once, but its last pair and everything
after it wait until blocks 1 to 15 are finished.

While ``CTRL.EN`` is set there is no other way to start a run. When blocks
arrive further apart, or the input stops, the blocks that do not yet make
a run wait unread in the partitions' output buffers, and no amplitude that
has been read waits in the residue. The last pair of the run's first block
and up to 14 blocks after it (4,244 amplitudes) can be held this way. They
leave when the input brings the rest of the run, or in the stop that
clearing ``CTRL.EN`` starts, once the framer has brought the rest of any
block that it started. A block's own latency therefore has no bound while
the input is slower than a run.

A stop lasts from ``CTRL.EN`` falling until every block taken before it has
left, and the distributor starts no block in between, even if EN returns.
Once the distributor is idle and every block that it started has finished
(a count of blocks started less blocks finished is zero) for 16 cycles, the
interleaver drains. It sends the blocks held as one run, and a beat that
still holds the tail of the last block is sent in the next cycle with zero
fill. The first block after the stop starts at amplitude 0 of a new beat,
as after a core reset. The distributor starts at most one block a cycle, so
one start bit a cycle is enough for the count.

``out_ready`` drives one flop, the select of the output entry on the port,
which turns to the other entry when a beat is taken. The entry taken is
seen one cycle later from the select's change, so the entries, the skid
buffer and the credits all work from flops. A taken entry is free one cycle
after the take, and the eighth credit covers that cycle of the ready loop,
so the stream still moves one beat a cycle.

Matcher partition
-----------------

Every partition port is registered inside the partition. The partition
also registers ``rst_n`` once more, so it leaves reset one cycle after the
top.

Input queue and prefetch FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue is one 128x64 SRAM used as a circular buffer of block-aligned
words. A block of B bits takes ceil(B/64) words (two at 90 bits, nine at 570
and ten at 600). Writes from the distributor take the port first, and a read
is issued only in a cycle without a write. A prefetch FIFO of six words in
flops sits between the queue and the window, so the window keeps running
through a burst of writes.

The worst case is a ten-word write burst followed by the one-cycle read
latency. In those 11 cycles the window takes 11 x W bits and still needs its
8 bits of lookahead, so the FIFO must hold (10 + 1) x W + 8 bits when the
burst starts. At W = 28 that is 316 bits and at W = 32 360, and six words give 384. The same
sum is 382 bits at W = 34 and 404 at W = 36, so W = 36 would need a seventh
word. The window's four-word queue adds to this margin.

The codebook index of each block goes into a tag FIFO of 16 entries, which
also drives ``st_cb_tags``. ``q_ready`` keeps four words in reserve, because
it leaves through the partition's output flop and the top's input flop, and
a write comes back through two more flops. It also falls when 16 blocks are
tracked. The first word of a block waits in the prefetch FIFO until the
codebook registers hold that block's codebook.

Sliding window and detector array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window advances a fixed W bits a cycle (W = 28 as built, from 24 to 36
allowed, even) and carries 8 bits of lookahead, so it is W + 8 bits wide. A 9-bit
codeword that starts at the last offset of a window ends in the lookahead.
The reference paper detects codewords with a parallel factor of W - U + 1
(section 3), so with prefixes of up to U = 9 bits it would advance only 24
bits a cycle at W = 32. The lookahead lets our window advance the full W
bits.

Each block starts a new window at its first bit, because blocks are word
aligned in the queue, so a block takes ceil(B/W) windows. Bits at or past B
are cleared and marked as missing, and a missing bit matches neither a one
nor a zero, so a prefix that runs past the block never matches.

One detector sits at each of the W offsets. It compares the bits there with
the first NENT entries and keeps the lowest matching index. A second stage
turns the index into the entry's length, count and k*n - l, and an offset
without a match gets a count of 0.

The active codebook is held in flops, 48 bits an entry, with a valid bit
that reset clears. A load is requested when the block at the head of the
queue has another codebook, or none is held, and the engine has no block of
the old one left. The valid bit is cleared when ``cb_req`` rises and set by
the last of the 17 beats, so the queue feeds nothing from a half-loaded
codebook.

Chain selection and framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Which offsets start a codeword depends on where the previous window's last
codeword ended. That entry offset s is 0 to 8. The plan composes, for each s,
the exit offset together with the framing figures. We split this into two
recurrences in different stages, because the chain of codewords does not
depend on the framing:

1. The chain loop. A tree computes, for every segment and every s, only the
   exit offset, two tree levels a stage. At its root the loop is a 9-to-1
   choice of a 4-bit exit by the previous window's exit. A trace stage then
   walks the chosen chain back down the tree and marks its codeword starts.
2. The framing loop. On the chosen chain only, a second tree sums
   k*n - l (T) and keeps the highest running sum before a codeword (M),
   composing halves as (T1 + T2, max(M1, T1 + M2)) from a leaf of
   (k*n - l, 0) at each codeword, one level a stage, with prefix sums of the
   codeword counts built alongside. A half without codewords leaves M as it
   is. At the root the loop keeps R = D0 - C_max - S and the number of bits
   left before B - L_max, and takes the whole window when every chain offset
   matched and lies within that bit limit and M <= R. Otherwise it marks the
   switch window, and the same stage flags every codeword whose running sum
   before it is above R, that lies past the bit limit or that has no match.

This gives the same result as composing all nine framing figures, at about a
fifth of the cells (the chain tree went from 21,200 to about 4,100 cells at
W = 32). It changes the plan's structure but not its rule, and it has not had
a review of its own yet.

The framing rule itself (numbered steps, D0 = 300k - B) is in the Interface
document, section "Mapping of one block". A block switches to uniform mapping
before a codeword when the room D0 - S is below C_max, the largest k*n - l of
the codebook, or when fewer than L_max bits are left, the longest prefix.
Both limits depend only on what has been mapped so far, never on the bits
that follow, so a receiver that has decoded the codewords before the switch
can tell where it is. A rule that judged each codeword by its own k*n - l
cannot be undone, because two payloads can then give the same block (design
review AR-3). The codebook registers find C_max and L_max as the 17 beats of
a load arrive, so the engine needs no search of its own.

Entries with k*n < l exist, so S can fall as well as rise and the window's
total alone is not enough. For example, with k = 1 and R = 4, a window of
"0" (6 amplitudes, +5) and two "100" (1 amplitude, -2) has T = 1, but the
sums before its three codewords are 0, 5 and 3, so M = 5. It cannot be taken
whole, and the block switches at its second codeword, as the rule requires.

The placement stages find the exact switch point of the switch window (the
first flagged codeword) and its bit parity.
Codewords ahead of it keep their place from the prefix sums, and offsets from
there on carry uniform amplitudes, one for every k bits, in later windows at
the same parity. Each item gets the number of the 16-amplitude slot where it
starts. The search and the slot adders take two stages.

Compaction network and packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window can yield far more than 32 amplitudes (about 100 at the 90-bit
codebook, and up to 267 with the limits codebook). The splitter therefore
sends it on in passes while the stages ahead of it wait. Pass q takes the
items that start in amplitudes 16q to 16q + 15 of the window, and the last
pass takes the rest, so no pass carries more than 32 amplitudes. A window of
n amplitudes takes one pass when n <= 32 and at most 16 codewords are in it.
The compaction holds 16 codeword slots, so a window with more than 16 chain
codewords is sent one slot a pass. This differs from the plan, which holds a
window for ceil(n/32) cycles, only for windows of many short codewords: a
window of 32 one-amplitude codewords takes two cycles. No project codebook
reaches it at 64-QAM, where windows have at most 15 codewords.

The compaction network moves each codeword of a pass into one of 16 slots,
looks up its amplitudes there from one-hot entry indices, and joins
neighbours in a binary tree, shifting the right item up by the left item's
count, with the uniform run appended behind. The packer appends each pass to
the part word carried from the block's earlier passes and writes a word of
32 amplitudes as soon as it is full, at most one a cycle. The tenth word
leaves with its first 12 amplitudes, and anything the block still sends after
it is dropped. A block that ends short of ten words is filled with zero
amplitudes.

Output buffer
~~~~~~~~~~~~~

The buffer is two 128x64 banks with bank = word address bit 0 and the same
one-cycle read latency as a single memory. Block slot s is words 10s to
10s + 9, so each block starts at an even address and the 256 words hold
25 slots. An ``ob_`` read is an aligned pair, one word from each bank, so no
bank mux follows the access. Words from the packer pass through a four-word
write FIFO. Reads take both banks, and a write waits for a cycle without a
read, so interleaver reads do not stall the engine directly.

Pipeline
~~~~~~~~

The engine takes about 19 cycles from a word fed in to an output word:

=================  =====================================================
stages             work
=================  =====================================================
window             four-word queue, window extraction, block-end mask
detectors          one stage, lowest matching entry kept one-hot
chain exits        exit tree for s = 0 to 8, two levels a stage, and the
                   chain loop at its root
trace              the chosen chain's codeword starts
framing            T and M tree on the chosen chain, one level a stage,
                   and the framing loop at its root
placement          switch point and parity, then slots (two stages)
splitter           passes of at most 32 amplitudes
compaction         16 codeword slots and the join tree, four stages
packer             words of 32 amplitudes
=================  =====================================================

All stages move together on one advance signal. Everything behind the
splitter stops when the packer cannot take a pass, and everything ahead of it
also stops while a window is still being sent in passes. The release is a
compare of two registers (the pass number against the window's last pass),
and wide stage registers take the advance through clock gates, so the signal
drives valid bits and gates only. Stages that use the codebook's width or
room keep a local copy one cycle behind the codebook registers, which change
only while the engine is empty.

Flow control
------------

Flow control is valid/ready from end to end. A full output buffer stalls the
engine, a full queue stops the distributor, and ``in_ready`` falls. On the
output side ``out_valid`` falls whenever the next beat is not complete, for
example while the interleaver waits for a block that a partition has not
finished.

A rate change makes each partition reload when the first block of the new
codebook reaches the head of its queue. The partition first drains the old
blocks from its engine, then takes the 17 load beats, so it loses about the
pipeline depth plus 20 cycles once for each change.

Rates and latencies
-------------------

Sustained rate
~~~~~~~~~~~~~~

The block must sustain at least 50 amplitudes a cycle at every codebook,
with the framer always valid and ``out_ready`` high. The FEC bus carries at
most 64. With four partitions each must then finish a block every
4 x 300 / 50 = 24 cycles. The framer supplies 128 bits a cycle, and at 50
amplitudes a cycle the block reads 95 bits a cycle at 570 bits a block and
100 at 600.

A partition spends ceil(B/W) windows on a block, plus f cycles of fill and
stalls (block start, codebook switch, queue and buffer collisions), which we
allow at 3. The 600-bit uniform codebook is the worst case and sets the
smallest W. With f = 3:

====  ==============  =============  ==============  =============
W     570 b windows   amps a cycle   600 b windows   amps a cycle
====  ==============  =============  ==============  =============
24    24              44.4           25              42.9
26    22              48.0           24              44.4
28    21              50.0           22              48.0
30    19              54.5           20              52.2
32    18              57.1           19              54.5
34    17              60.0           18              57.1
36    16              63.2           17              60.0
====  ==============  =============  ==============  =============

With that allowance W = 30 would be the smallest width. As built, the
engine loses no cycle between the blocks of a sustained stream, so a 600-bit
block takes exactly ceil(600/W) cycles (22 at W = 28, 19 at W = 32) and the
measured rates are higher than the table's. W is chosen among the widths that
meet the rate in the sustained workload, as the one nearest the partition's
cell estimate. Every width is above the estimate, so the choice is the
smallest width that meets the rate with margin: W = 28, with 57,142 and
54,545 amplitudes per 1,000 cycles at the 570-bit and 600-bit codebooks. At
W = 26 the 600-bit codebook gives exactly 50,000, and one lost cycle a block
would miss the goal. The figures are in the run records (window width).

For a general codebook the rate follows from two limits of the engine. It
takes at most W = 28 bits a cycle, and the compaction joins at most 16
codewords a pass, so a window with n codewords takes ceil(n / 16) passes. A
block of B bits then takes about the sum of the passes of its ceil(B / 28)
windows, and the rate is 4 x 300 amplitudes over that many cycles. A
codebook whose shortest prefix has two bits or more fits at most 14
codewords in a window, so every window is one pass. With one-bit prefixes a
window can hold up to 28 codewords and take two passes. The 64-QAM codebook
with the prefixes "0", "10" and "11" at B = 450 then gives about 38,100
amplitudes per 1,000 cycles by a model of this rule, which is below the goal
(design review AR-1). No codebook of the project has a one-bit prefix.

At the 16-QAM codebooks the windows are few but rich, and the splitter sets
the pace. Worked through with the test codebooks on random data, a block at
90 to 270 bits takes about 15 to 16 passes on average and 18 at most at
W = 32, fewer than the windows of the 600-bit codebook. The 64-QAM
windows stay under 32 amplitudes and take one pass each.

The top testbench measures the rate. Its workload run prints
``FIGURE amps_per_kcycle N`` at the 570-bit codebook, and a second run
prints ``FIGURE amps_per_kcycle_uniform N`` at the 600-bit codebook. N is
the number of amplitudes of whole blocks delivered between two block ends at
least 100 blocks apart, per 1,000 cycles, with ``out_ready`` high and the
framer always valid. The codebooks run starts each of the 16 codebooks from
a stopped core, measures it the same way over 112 blocks from block 32, and
prints ``FIGURE amps_per_kcycle_lowest N`` with the lowest. All three must
be at least 50,000.

Port loads
~~~~~~~~~~

========================  ====================================================
resource                  load at 50 amplitudes a cycle
========================  ====================================================
framer bus                95 of 128 bits a cycle (570 b), 100 (600 b)
FEC bus                   50 of 64 amplitudes a beat
queue port, a partition   9 or 10 writes and as many reads in 24 cycles,
                          75% busy at 570 b and 83% at 600 b
output buffer             10 word writes and 5 pair reads in 24 cycles
``cb_`` bus               17 beats for each partition on a codebook change
========================  ====================================================

Output latency
~~~~~~~~~~~~~~

From an output buffer read to the amplitude on ``out_data`` the limit is 6
cycles. The path is as follows, counting clock edges from the interleaver's
request flop.

====  ===============================================================
edge  step
====  ===============================================================
0     the interleaver's request flop drives ``ob_rd``
1     the partition's port register takes ``ob_rd``
2     SRAM read edge, both banks
3     the partition's output flop drives ``ob_data``
4     the interleaver's pair register takes ``ob_data``
5     ``out_data`` holds the first amplitude of the pair
====  ===============================================================

An amplitude of the pair that does not fit the current beat waits in the
residue and leaves one beat later, because reads that leave a residue are
issued back to back in a run, and the tail of a drain leaves in the cycle
after its read (see Output interleaver). So the latency from the SRAM read edge is
3 cycles for the first amplitude of a pair and 4 for one held in the
residue, and counted from the request flop it is 5 and 6. The residue case
uses the whole limit. A register added anywhere between the request flop and
``out_data`` would break it, so long wires on this path are fixed by
placement and buffering. The figures assume ``out_ready`` high from two
cycles before the read to six cycles after it, since a beat held in the skid
buffer delays everything behind it.

Block latency
~~~~~~~~~~~~~

A block's first amplitude leaves only after the whole block is mapped,
because the interleaver reads a block only once its partition has written
the block's last word. After a core reset the first block's pairs 0 to 3
then leave at once, since the residue is empty and they need no run. The
partition must first load the block's codebook, because the reset clears the
valid bit of its codebook registers. The table counts the cycles from the
edge that takes the first input beat after a core reset to the edge at which
the FEC encoder takes the first ``out_data`` beat, with the framer valid in
every cycle, ``out_ready`` high and no register access to the codebook store
during the load.

==============  ====================================================  ========  ========
stage           work                                                  570 bits  600 bits
==============  ====================================================  ========  ========
distributor     the beat is held with the lane's job, and the lane    1         1
                writes the first word past its empty staging FIFO
                into its output register
partition port  the partition's input register                        1         1
input queue     the word passes the empty ring into the prefetch      1         1
                FIFO, and the block's tag enters the tag FIFO
codebook load   ``cb_req``, the loader's request register, its load   22        22
                state, the header beat, 17 beats through the
                partition's input register, the valid bit
feed            the first word enters the window's queue              1         1
window          ceil(B/28) windows, one a cycle                       21        22
engine          the last window through the detectors (1), chain      18        18
                exits (3), trace (1), framing (5), placement (2),
                splitter (1), compaction (4) and packer (1), which
                writes the tenth word
output buffer   the write FIFO, then the SRAM write, which also sets  2         2
                ``ob_done``
interleaver     the finished-block flag, the block count and the      3         3
                request flop on ``ob_rd``
output path     request flop to ``out_data`` (Output latency)         5         5
FEC             the encoder takes the beat                            1         1
total                                                                 76        77
==============  ====================================================  ========  ========

A uniform window at the 600-bit codebook brings 14 amplitudes, so the last
window brings only the block's last six and the packer writes the tenth word
with them. At the 570-bit codebook the count depends on the block, because
the packer writes one word a cycle. It holds when the last window brings no
more than the tenth word's 12 amplitudes, as in a block that reaches its
room after 30 codewords "010" (+1 each) and is uniform from bit 90. A last
window that also completes the ninth word adds a cycle, and a block that
maps to fewer than 300 amplitudes adds a cycle for each word that the packer
completes with zeros after the last window.

A stop leaves the codebook registers loaded, so the first block after a stop
skips the codebook load and leaves after 54 cycles at 570 bits and 55 at 600
bits.

The table holds for the first block only. Every later block also waits for
its run (see Output interleaver), and at full input rate for the blocks
queued ahead of it in its partition. Counting blocks from the core reset,
or from a stop that followed a multiple of four blocks, block 16j + m
(m = 1 to 16) leaves behind the last pair of block 16j, in the run that
starts once blocks 16j to 16j + 15 are finished. The last of them to finish
is block 16j + 15, in partition 3. The run's first beat holds the last pair
of block 16j and the first amplitudes of block 16j + 1. The FEC encoder
takes it 30 cycles after the last window of block 16j + 15, which is the 29
cycles of the table's last five rows and one more for the interleaver's run
permission, a flop on the block counts of all four partitions. The run then
sends a beat every cycle. The first amplitude of block 16j + m is amplitude
300m of the 16 blocks from block 16j on, so it leaves floor(300m/64) - 4
cycles after the run's first beat. Block 16j + 16 follows without a gap,
because its partition finished it earlier.

With the framer valid in every cycle, blocks reach every partition at least
as fast as it maps them, so each partition maps its blocks back to back from
its first one, T cycles a block. Block 16j + 15 is the (4j + 4)th block of
partition 3, so its last window is at F + 4(j + 1)T - 1, where F is the
cycle of partition 3's first window. All cycles count from the first input
beat after the reset or the stop. After a stop, F lies 5 cycles after the
first beat of block 3 (the table's first three rows, the feed and the first
window). After a core reset every partition first loads its codebook.
Partition 0's first window is at cycle 27, as in the table, and the loader
serves the other partitions one after the other, 19 cycles apart (18 cycles
in its load state and one idle cycle in which it takes the next request).
Partition 3 therefore starts at 27 + 3 x 19 = 84.

=================================================  ========  ========
term                                               570 bits  600 bits
=================================================  ========  ========
T, cycles a block in a partition                   21        22
F after a core reset, from the first input beat    84        84
F after a stop, from block 3's first input beat    5         5
run's first beat after its last block's last       30        30
window
=================================================  ========  ========

Block 16j + m thus leaves at F + 4(j + 1)T + 25 + floor(300m/64), and its
latency is that cycle less the one at which its first input beat was taken.
For example, at 570 bits after a core reset block 15's last window is at
84 + 4 x 21 - 1 = 167 and the run's first beat is taken at 197. Block 1's
first beat was taken at cycle 4, so its latency is 193 cycles, against 76
for block 0.

When a block's first beat is taken depends on the flow control. At 570 bits
the distributor takes a beat in almost every cycle, 16 blocks in 72 cycles,
while the partitions map 16 blocks in 84. The blocks queue up and the
latency grows by about 12 cycles a run, until each queue holds about 12
blocks (its 16 tags less the reserve of 4) and stops the input. From then
on the input follows the partitions and the latency settles, a few cycles
apart for the two starts, because the partitions keep the offsets at which
they started. At 600 bits the distributor itself takes 16 blocks in 88
cycles (75 beats), which is exactly the partitions' pace. The latency then
repeats every 16 blocks from the start, longest for block 16j + 1 and
shortest for block 16j + 16, and the backlog that the start leaves never
drains. After a core reset partition 3 starts 63 cycles later than after a
stop (84 against 16 + 5), and every later block keeps those cycles.

The block latency check at commit 15cc9ec gives these latencies in cycles,
and every one of its 2,048 blocks equals the derivation. At 570 bits the
latency stops growing after about 256 blocks from a core reset and 384 from
a stop.

==========  ==========  =======  ==============  =================
codebook    start       block 0  blocks 1 to 16  blocks 448 to 511
==========  ==========  =======  ==============  =================
570 bits    core reset  76       193 to 196      361 to 370
570 bits    stop        54       127 to 130      357 to 367
600 bits    core reset  77       184 to 196      184 to 196
600 bits    stop        55       121 to 133      121 to 133
==========  ==========  =======  ==============  =================

``make check-block-latency`` runs 512 blocks at full rate at each codebook,
once from a core reset and once from a stop, with the blocks above at 570
bits and ``out_ready`` high. It fails when any block's latency differs from
the derivation, or when the last 64 blocks do not repeat the range of the 64
before them. The top testbench checks the first block's counts in its runs
``test=workload`` (570 bits) and ``test=uniform`` (600 bits).

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously at the
pins, synchronized in their domains by ``pcdm_reset_sync`` and used
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
synchronizer has no reset, so both assertion and release reach
the top's logic two edges after the pin, and the partitions one edge later.
A reset must be held low for at least 8 cycles of its clock, with the clock
running. ``in_ready`` and ``out_valid`` are low from the third ``clk`` edge
after ``rst_n`` falls, and a beat that moved before that is dropped with the
rest of the core's contents. No port takes a transfer while the logic behind
it is in reset.

==========  ==================================================================
reset       effect
==========  ==================================================================
core alone  All blocks in the core are dropped: staging FIFOs, queues,
            engines, output buffers and the interleaver. Block counters,
            ``STATUS.LATE`` and the codebook valid bits are cleared. A
            pending arming is dropped with ``STATUS.CANCELLED``, and
            ``RATE`` is kept. ``in_ready`` and ``out_valid`` are low, the APB
            registers keep their values, and core accesses complete at once
            with ``apb_pslverr``. After release the configuration is copied
            in again and ``in_ready`` rises only when ``CORE.READY`` is set.
            The first block taken is block 0, and it starts a new output
            beat.
APB alone   The APB registers return to their reset values, and ``apb_pready``
            is low. The core keeps running. After release the APB side first
            sends ``CTRL.EN = 0``, so the core finishes the blocks it has
            taken and stops. It keeps its copies of ``RATE`` and the headers
            until they are written again, and a pending arming, which
            applies at its block once ``CTRL.EN`` is set again.
both        The two effects above together. The codebook store keeps its
            contents through either reset.
==========  ==================================================================

Note that after an APB reset alone the ``HDR`` registers read as uniform
16-QAM while the core still holds the old headers. Software should write the
headers again, or reset the core as well, before it sets ``CTRL.EN``.

Clocks, crossings and test
--------------------------

``clk`` runs at 1.0 GHz in ``func`` and 100 MHz in ``shift``. ``pclk`` runs
at 100 MHz in both modes and is asynchronous to ``clk``. The only crossings
are the APB request and acknowledge, the core status levels and the held
payload behind them, all through ``pcdm_sync``. Paths from held data to its
capture flops are bounded to one ``clk`` period in both directions, which
the two synchronizer flops on the request or acknowledge cover, and carry no
hold check.

Every flop is a scan flop. The clock gates (``pcdm_clock_gate``, an ICG with
its test enable on ``test_mode``) gate the codebook registers, the prefetch
FIFO, the engine stages, the staging FIFOs, the write FIFO and the APB
registers. ``test_mode`` forces all gates open.

Each partition has eight chains in the ``clk`` domain. Top chain i (0 to 7)
starts at the scan head register ``scan_head[i]``, which samples
``scan_in[i]`` in every mode and drives chain i of ``u_matcher0``; it runs
through ``u_matcher0`` to ``u_matcher3`` in turn and ends on a share of the
top's ``clk`` flops, which the flow links in after global placement. The
flow places each head register beside its port and removes the buffers
that the placer's repair had put between the port and the register, since
the scan ports sit at the middle of the north edge and get half a cycle in
``func`` as in ``shift``, while the partitions lie along the south edge
(R34 missed that half cycle by 51.8 ps on the direct path into
``u_matcher0``). The register is in the RTL so that the partitions' scan
inputs agree with it; a head flop chosen by the flow alone (R36) made them
differ in ``func``. Chain 8 holds the ``pclk``
flops alone, so no chain crosses between the clocks. In ``shift`` both clocks
run at 100 MHz and the SRAM enables are held off by ``scan_en`` in
``pcdm_sram_128x64``, so chain data cannot write a memory. No chain ends on
the first stage of a synchronizer. The SRAMs are not on the chains.

Memories
--------

The memory release withdraws the 256x64 macro that the original plan
used for each output buffer and for the codebook store. Each of those
memories is rebuilt as two fakeram7_128x64 banks at the same read latency in
cycles, and no 256x64 instance remains.

==============  =========  =====  ======================================
memory          level      SRAMs  organization
==============  =========  =====  ======================================
input queue     partition  1      128 words, circular, one port
output buffer   partition  2      256 words, bank = word address bit 0
codebook store  top        2      256 words, bank = entry address bit 0
==============  =========  =====  ======================================

That gives three SRAMs a partition and two at the top, 14 in all, each
behind ``pcdm_sram_128x64``. The macro's pins are all on its west edge in
M4, with obstructions on M1 to M4. Its Liberty view is typical only and is
used at all corners with a 10% derate, so any timing figure on an SRAM
path is an estimate.

Size
----

The statement of work estimates about 24,000 cells a partition and 12,000 at
the top, about 108,000 for the block. Synthesis gives 2.7 times that, and the
size below replaces the estimate as the planned size. The counts are from the
flow's synthesis with the hierarchy kept, at W = 28, for the RTL of commit
976911d (the partition's RTL has not changed since run R21), beside the
first synthesis at W = 32 (R1). The partition's units add up to more than
its total, because cleanup after flattening removes 4,848 tie cells on
constant bits of the chain's output port and 159 unread flops.

===========================  ============  ============
partition unit               R1, W = 32    W = 28
===========================  ============  ============
input queue                  2,345         2,197
window                       2,772         2,851
detector array               24,351        13,997
splitter                     1,037         2,007
chain transfer functions     27,426        10,083
framing loop                 1,902         10,713
resolve                      --            1,335
placement of items           9,989         4,269
compaction (merge)           35,774        17,001
packer                       1,433         1,421
output buffer                1,204         1,204
codebook registers           1,676         1,771
glue                         --            272
whole partition              110,182       63,934
===========================  ============  ============

===========================  ============
top unit                     W = 28
===========================  ============
distributor control          1,141
distributor lanes            12,625
interleaver                  10,089
core registers               4,421
APB registers                2,990
codebook store               1,840
reset synchronizers          8
glue                         5
whole top                    33,119
===========================  ============

The block is then 4 x 63,934 + 33,119 = 288,855 cells. The engine is the
larger part of the excess. The detector array compares 28 window offsets
with 16 entries of up to 9 bits and picks the first match, about 500 cells an
offset, and needs 2,325 buffers to spread the window and codebook bits. The
compaction joins up to 16 codewords of 24 bits a pass, and its slot lookup,
shifter and joins take 17,001 cells. The framing loop registers every level
of its tree, so 2,903 of its 10,713 cells are flops. The kit's scan flop has
only an inverted output, so nearly every flop brings an inverter (9,215
inverters for 9,966 flops), and the delay-driven mapping adds 5,591 buffers.
Without buffers and inverters the partition is 49,128 cells, still twice the
estimate. The outlines below are derived from the synthesized area, not from
the estimate.

Floorplan
---------

The floorplan and power grid are written as scripts that find the SRAMs,
partitions and ports by query and derive the outlines from the netlist.
Settings below are those of the scripts. Measured figures name their run,
most of them the closing run R34.

Outlines
~~~~~~~~

The plan sized the partition from the estimate of 24,000 cells at 0.14 um2
a cell, which gave about 79 x 118 um. Synthesis gives 2.7 times as many
cells (Size), so the floorplan script takes the area of the netlist instead,
once the synthesis buffers are removed and every flop is swapped for its
scan twin, with the three SRAMs (16.72 x 21.6 um, 361 um2 each) counted as
used area.

===========================================  ======================
partition outline                            R34
===========================================  ======================
cells and SRAMs at the floorplan             9,504 um2
grown by 10% for repair buffers and taps     10,454 um2
core at 48% utilization                      21,780 um2
core at 1:1.5, width and height rounded      120.96 x 180.36 um
up to 0.54 um
die with 1.08 um on each side                123.12 x 182.52 um
===========================================  ======================

The 0.54 um step is two rows and ten sites, and the margin is four rows.
Placement, the tree and repair brought the cells and SRAMs to 10,669 um2,
12% more than at the floorplan where 10% was allowed, and the routed
partition stands at 49.3% (R34), inside the floorplan check's 48% plus or
minus 3 points. The die is 22,472 um2 at 1:1.48, against the specification's
limit of 23,000 um2.

The top is built around the partition's abstract. Its core is four
partitions and three channels of 10 um in width (4 x 123.12 + 3 x 10 =
522.48 um) and the partition's height and a 40 um strip in height
(222.52 um), each rounded up to 0.54 um. With the same 1.08 um margin the
die is 524.88 x 225.18 um (R34), 2.33:1 and 118,192 um2 against the limit of
121,000 um2. The channels are 9.98 um as placed, because ``place_macro``
moves each partition by 24 nm so that its M5 pins lie on the top's M5
tracks. The plan's 12 um at each end of the row is gone, since the row sets
the width.

The strip is 40.5 um tall as built and is sized by the aspect and the buses
more than by its logic. Its rows outside the SRAMs and the keep-out hold
about 19,900 um2, of which the top's cells take 4,592 um2 (R28). At its
middle it carries about 520 east-west wires (``q_`` of two partitions,
``ob_`` of two, ``cb_`` and ``st_``) over 843 tracks on M4 and 632 on M6.
R28 routed 128,614 um on M4, 66,037 um on M6 and 235 um on M7.

Partition
~~~~~~~~~

Each SRAM stands at the top of the core with its origin on the M4 pitch, so
every SRAM pin lies on an M4 track.

==================  ===================  ===========  ==========
SRAM                lower left (um)      orientation  pins face
==================  ===================  ===========  ==========
input queue         1.080, 159.840       MY           east
output buffer even  105.300, 159.840     R0           west
output buffer odd   105.300, 137.088     R0           west
==================  ===================  ===========  ==========

The odd bank stands 1.152 um (24 M4 tracks) below the even one. Abutted, the
even bank's lowest read-data pin had no M4 exit past the odd bank's edge and
left one spacing marker in R17 and R20. The gap lies inside the 2 um halo
that the taps keep around each SRAM, so it costs no row. Taps stand every
25 um and at both ends of every row. The engine fills the core below and
between the SRAMs.

Every signal pin is on the north edge, on M5, in three groups that keep
their bit order: ``q_`` within 4% to 38% of the width, ``cb_``, ``rst_n``
and the test pins within 40% to 60%, and ``ob_`` and ``st_`` within 62% to
96%. The clock pin is placed first, at the middle of the edge. The placer
puts each group at the end of its stretch nearest its logic, two M5 tracks
(96 nm) apart, so the 318 pins take 6.7, 8.9 and 14.5 um of the edge (R34),
and the clock pin falls inside the ``cb_data`` run. The integration notes
list their positions.

Signals route on M2 to M6 and the clock on M4 to M6. R34 used M3 most
(187,289 um), then M2 (91,798 um), M4 (66,865 um), M5 (55,226 um) and M6
(3,889 um).

Top
~~~

``u_matcher0`` to ``u_matcher3`` stand unrotated from west to east along the
south edge of the core at x = 1.104, 134.208, 267.312 and 400.416 um
(R34). The buses reach them from the strip above, so no wire crosses the row
or runs in a channel. Rows exist only in the strip, so no tap or rail is
left in a channel.

The two codebook store banks sit back to back at the top of the strip,
centred on the middle of its west third (x = 88.2 um). The even bank is
unrotated at (71.442, 202.464) um with its pins facing west to the loader
and the APB block, and the odd bank is mirrored at (88.162, 202.464) um
with its pins facing east (R34).

The keep-out for the chip's thermal monitor is the 25 x 25 um north-east
corner of the die, with a placement blockage and routing obstructions on M1
to M5, and the rows in it are cut short at its west edge. It crowds the
interleaver, the top's busiest unit, against the east edge. In R34 no signal
wire crosses it, and the supply straps on M6 to M9 do.

The framer pins are on the west edge within the strip's height, and the FEC
pins on the east edge between the strip's foot and the keep-out, both on
M4. The APB pins, with ``pclk`` and ``presetn``, are on the north edge
within 5% to 30% of the width, and ``clk`` at the middle of the north edge
with ``rst_n`` and the test pins within 45% to 55%, all on M5. Signals route
on M2 to M7 and the clock on M4 to M7.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

======  ===================  =============  ======  =========  =========
layer   width (um)           spacing (um)   pitch   partition  top
======  ===================  =============  ======  =========  =========
M1, M2  0.018, on the rows   --             0.54    yes        strip
M5      0.12                 0.072          5.4     yes        yes
M6      0.288                0.096          5.4     pins       yes
M7      0.544                0.192          10.8    --         yes
M8      1.6                  0.8            10.8    --         yes
M9      1.6                  0.8            10.8    --         pins
======  ===================  =============  ======  =========  =========

The pitch is that of one VDD and VSS pair. The SRAMs' supply pins are M4
bars, reached from the M5 straps that cross them within a 2 um halo. The
top's M7 straps reach the partitions' M6 pins over each partition. The cut
pitch of the M6 to M7 vias is set to 0.34 by 0.08 um and that of the M8 to
M9 vias to 0.114 um, because pdngen's own pitch broke the deck's cut
spacing.

The M5 and M6 pitch of 5.4 um is 20 rows, so no cell sits more than 2.7 um
of M1 and M2 rail from a via stack to the straps. A pair takes 0.312 um of
each 5.4 um on M5, about 7 of 112 tracks, and 0.672 um on M6, 11 of 84
tracks. M6 is the partition's supply pin layer and carries little signal
there (3,889 um in R34). At the top, M8 and M9 stand at the M7 pitch of
10.8 um, half that of the first top grid, because the thin M9 (0.4 ohm a
square) has to spread each bump's current. With one strap of each net every
21.6 um the top dropped 2.42% on VSS (R18) against its 2% share, and at
10.8 um 1.64% (R28 and R34).

The static drop limit is 3% of the supply on each rail, with 1.5 mW taken
for each 128x64 macro. The drops of the two levels add, so the limit is
split as 1% inside a partition and 2% at the top. The top is fed at bump
sites on M9, VDD and VSS alternating. Each rail's sites lie on a 50 um grid
starting 12.5 um from the south-west corner, VSS offset by 25 um in both
directions. Each site is given to sign-off as points 4 um apart on the M9
straps of its net under a 16 um pad, which ``make bumps`` writes from the
top's grid: 400 points on 55 VDD sites and 300 on 40 VSS sites.

The drop is 0.78% (5.48 mV) in the partition and 1.64% (11.5 mV, on VSS) at
the top (R34), 2.42% in all. Both are estimates, because they rest on the
1.5 mW for each SRAM, and the top's rests on the partitions' abstracts fed
at their M6 pins. The partition's worst point is one cell, the clock leaf
buffer ``clkbuf_leaf_31_clk_regs`` that drives both output buffer SRAMs'
clocks. It sits on a 4.5 um stretch of rail between the last M5 strap with
rail vias and the banks' halo, fed from its west end only (R21; in R34
the clock slew step sized it up to a BUFx16f). A strap
pair just inside each bank's halo would feed that stretch from both ends.
It has not been added, since the drop is inside the partition's 1%.

Clock
~~~~~

Inside the partition the tree is built from the north-edge clock pin with
BUFx12 at the root and BUFx12 and BUFx8 below, in the flops' threshold
flavour. Its wires are estimated on M5 and routed on M4 to M6. The tree
builder would put the SRAMs on a macro tree of their own, clocked far from
the registers that they talk to, so the SRAM clock pins leave the clock net
during the build and then join the leaf of the nearest buffer that drives
registers (R21: both output buffer banks on one leaf, 17.3 and 13.9 um from
its buffer, and the queue 8.6 um from another). Most registers sit behind
one of 49 clock gates.

The planned insertion target of 200 ps at SS was not reached, because the
tree builder balances each gated branch against the free tree only by delay
buffers at the free tree's root (R16). With a sharp edge at the pin the
partition's mean register latency is 274.3 ps at SS (R34), and its views
carry that figure. With sign-off's BUFx4 at the pin it is 313.9 ps, with
62 ps of skew (R34).

At the top each partition's clock pin is fed from the clock port through a
BUFx12 of its own, 2 um above the pin, and is not part of the top's tree.
Fed from the port, the long wires left 147 to 194 ps of slew at the
partition pins at TT (R22), while the partition's views assume a sharp edge.
The top's own tree, with its flops and the two SRAMs, is then delayed by a
chain of BUFx12 at its root, 27 ps each as the flow estimates them, until
the mean arrival at the top's registers equals the mean arrival at the
partition pins plus the partition's 274.3 ps, so that a path between the
levels sees the same latency at both ends on average. If the top's registers
were late, the chain would go ahead of the partition buffers instead. The
tree of R24, which R25 to R28 keep, took four buffers in one round.

===================================  ============  ============
clock balance of R24 at placement    round 1 (ps)  round 2 (ps)
===================================  ============  ============
top registers                        320.6         433.2
partition pins                       143.1         159.0
partition registers, pins + 274.3    417.4         433.3
===================================  ============  ============

Routed and extracted, with sign-off's BUFx4 at the pin, the top's registers
arrive at 419.5 ps on average at SS with 104 ps of skew (R28). Timing
budgets below ask for each bus's port registers within 30 ps of their mean.
Sign-off's bar at ASAP7 is 50 ps, and the built trees reach 41.5 ps (R21)
and 44.0 ps (R28), inside that bar but above the 30 ps. The flat timing
script reads both levels together to confirm the balance. On R28 with R21
in every slot it gives +3.1 ps of setup at SS and -2.7 ps of hold at FF on
two paths into ``u_matcher0`` (open).

Repair and ECO margins
~~~~~~~~~~~~~~~~~~~~~~

Each stage repairs to a margin above zero where a later stage was seen to
read worse. The ECO runs on the routed and extracted database, moves only
new and resized cells, and routes incrementally.

==========================  ==========  ==========  ==================================
setting                     partition   top         reason
==========================  ==========  ==========  ==================================
setup margin, tree and      30 ps       20 ps       R17's partition read 34.7 ps worse
global route                                        after extraction than at global
                                                    route. R23's top ended its routed
                                                    stage at -12.0 ps where global
                                                    route had left +0.4 ps.
hold margin, tree and       10 ps       10 ps       A partition's hold read 9.9 ps
global route                                        worse in flat timing than alone
                                                    (R17, flat in R18). At 20 ps the
                                                    tree took 4,091 buffers and 51%
                                                    utilization (R20).
ECO setup margin            5 ps        25 ps       Flat timing of R25 read
                                                    ``out_ready`` 21.4 ps worse than
                                                    the top alone, since its mean
                                                    clock arrival takes in the
                                                    partitions' registers. The
                                                    partition keeps the stock 5 ps.
ECO hold margin             10 ps       10 ps       At 15 ps the partition's ECO asked
                                                    for 4,632 buffers (R20). Hold from
                                                    the top into a partition read
                                                    8.6 ps worse flat (R25).
setup repair passes         5           5           Unbounded repair on a tree far
                                                    from closed only grows the cells
                                                    (R16).
repair utilization limit    58%         92%         The top's counts the partitions.
clock slew target at TT     55 ps       55 ps       Sign-off's limit is 60 ps. The
                                                    ECO moves the drivers of pins over
                                                    the target up two sizes.
port register target        --          45 ps       Sign-off's bar is 50 ps, and the
                                                    ECO reads the late registers about
                                                    9 ps further off than sign-off.
                                                    At 35 ps it moved 40 of 338
                                                    registers, most to gain 1 ps.
slew limit in the flow      300 ps      300 ps      Inside Liberty's 320 ps at SS,
                                                    on the SRAMs' and partitions' pins
                                                    too.
partition input slew        150 ps      --          The slow view's setup values are
                                                    single numbers at this slew. R23's
                                                    ``scan_in[0]`` passed at the top
                                                    with 141 ps at the pin and missed
                                                    by 34.5 ps in flat timing.
==========================  ==========  ==========  ==================================

The ECO also takes a hold buffer off a path that misses setup when the hold
slack behind it stays at the margin without it (R24's ``out_ready`` cone),
moves a register that repair left far from its leaf to a leaf under the
same gate less than half as far, moves port registers outside the target
to another leaf of the same root within 50 um, and gives a buffer to every
output port that a register drives. New and resized cells keep one site
clear on each side, because abutted they left routed flops' scan pins with
no access point. Hold repair may use the kit's HB2 to HB4 delay cells,
which the platform's don't-use list bars. With buffers alone R31's
partition ECO left 119 routing markers beside chains of BUFx2 cells, and
with the delay cells 7.

Where the route leaves markers, the database is written and up to three
rounds of repair follow, each in a new session and each ending with the
route again. The first takes the wires off the marked nets, the second
moves the cells within a micron of a marker apart with two sites of
padding, and the third swaps the HB3 and HB4 cells within a micron of a
marker for the next smaller delay cell. Rounds in the same session as the
route changed nothing: R32's partition kept its 7 markers at the same
places through all three, while the third round on the written database
left none. A port register's leaf may also lie up to 100 um away when none
lies within 50 um. R28 was built without these steps, and R21 with the ECO
as it stood before the top's runs R23 to R28 added theirs.

Then a timing round reads the ECO's own extraction, in a session of its
own. Where setup in ``func`` at SS misses there, cells on the failing paths
change threshold or size only, so that no net is split and the wires stay
where they were routed; hold is repaired to the ECO's margin again, and the
touched nets are routed, with marker rounds after the route as above. Where
setup is met the round changes nothing. R36's top ECO read its setup
repair at +25.7 ps on estimated parasitics for a net that its slew repair
had split, and at -37.8 ps once routed and extracted; on that database the
round (R37) made 11 threshold changes and took setup to +26.1 ps, and
repaired hold back to +10.0 ps with 83 buffers, routed clean.

Timing budgets
--------------

Port budgets count from the mean clock arrival at each bus's registers, so
insertion delay does not eat them. The registers of one bus must arrive
within 30 ps of their mean. Uncertainty is 30 ps for setup and 8 ps for
hold, and all paths carry 5% derate, early and late.

=========  ======  ===============================  ========  ===========
bus        edge    ports                            outside   inside
=========  ======  ===============================  ========  ===========
framer     west    ``in_data``, ``in_valid``,       400 ps    570 ps
                   ``in_ready``
FEC        east    ``out_data``, ``out_valid``,     450 ps    520 ps
                   ``out_ready``
APB        north   ``apb_*``                        4 ns      5.97 ns
scan       north   ``scan_in``, ``scan_out``        5 ns      4.97 ns
=========  ======  ===============================  ========  ===========

"Inside" is the period less the outside delay and the setup uncertainty,
with the scan ports at the 100 MHz shift clock (chain 8 against ``pclk``).
The minimum outside delay is 0 on all ports. ``rst_n`` and ``presetn`` go
only to their synchronizers, bounded to one ``clk`` period with no hold
check. ``scan_en`` and ``test_mode`` are held by case analysis in each mode.

Every partition port is registered inside the partition, inputs at the first
edge and outputs from a flop. A path between the levels is one top flop, the
wire along the strip and one partition flop, and the top registers its end
of the ``q_``, ``cb_`` and ``ob_`` paths as well. The partition is
constrained with half the period outside on each port, which leaves
470 ps inside for the pin buffer and the wire to the port register. The top
side then has the other half for its flop's clock-to-output and up to about
350 um of buffered wire along the strip.

Figures from runs
-----------------

These come from the runs named in the run table of the project and from the
project's own checks at the commits named.

- W = 28. Over all 16 codebooks the lowest sustained rate is 54,545
  amplitudes per 1,000 cycles, at the 600-bit uniform codebook, where a
  block takes exactly 22 cycles in its partition. The 570-bit codebook gives
  56,852 to 57,142 depending on the data, 510 and 540 bits give 62,921 and
  59,893, and every codebook of 480 bits or fewer runs at the FEC bus's
  64,000, so the engine's own cycles a block at the 16-QAM codebooks are not
  visible at the ports (bench ``test=codebooks``, commit 3cf62ce; the
  sign-off benches of R34, R39 and R41 print the same lowest figure).
- Block latency, first input beat to first amplitude at full rate: 76
  cycles at the 570-bit codebook and 77 at the 600-bit codebook for the first
  block after a core reset, 54 and 55 after a stop, and 361 to 370 and 184
  to 196 for later blocks in the steady state after a core reset. Every
  block of 512 equals the derivation in Block latency (block latency check,
  commit 15cc9ec, and again in R34, R39 and R41).
- Output buffer read to ``out_data``: 5 to 6 cycles over 13,935 reads in 37
  runs of sparse, bursty, start-stop and full-rate input at the 90-bit,
  570-bit and 600-bit codebooks (latency check, commits 2736e42 and
  15cc9ec, R34, R39 and R41).
- Cells: 63,934 a partition and 33,135 at the top in the flow's synthesis
  (R39 and R41; the sign-off's own synthesis counts 63,931 and 33,129), against the
  estimates of 24,000 and 12,000. Size gives the split by unit.
- Partition outline 123.12 x 182.52 um (1:1.48), 49.3% routed (R41). Top
  outline 524.88 x 225.18 um with 9.98 um channels, 81.8% (R41).
- Clock tree: the partition's insertion delay is 313 ps at SS with 60 ps of
  skew and 40.8 ps of port skew, and the top's 419 ps with 79 ps of skew
  and 40.5 ps of port skew (sign-off, R41; R39: 314 ps, 62 ps, 41.3 ps and
  411 ps, 69 ps, 28.9 ps).
- Power in the workload run: 29.1 mW a partition and 133.8 mW for the
  whole block (R41). Static drop: 0.79% in the partition and 1.65% at the
  top (R41), 2.43% summed.
- Scan: eight chains a partition and nine at the top, 44,450 flops in all,
  the top's eight scan head registers among them (R41).
- Timing in R41, the release run, SIGNOFF PASS at both levels: the
  partition meets setup at SS by +6.5 ps and hold at FF by +6.8 ps, the
  top by +9.8 ps and +8.0 ps; flat timing of both levels reads +6.5 ps of
  setup and +6.8 ps of hold. The closing run R39 of the same design and
  flow read +8.4 and +7.1 ps in the partition and +24.3 and +5.4 ps at the
  top; the two runs parted at one placement step that does not repeat
  exactly.
