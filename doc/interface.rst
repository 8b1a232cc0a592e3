Interface
=========

This page gives everything that can be seen at the ports of ``pcdm_top`` and
of the matcher partition ``pcdm_matcher``: signals, stream formats, the
codebook format, the register map and what happens when requests meet. A
testbench written from this page and the specification must be able to
predict every output beat.

Bit and amplitude order
-----------------------

The payload is a bit stream. Bit 0 of ``in_data`` is the earliest bit of a
beat and bit 127 the latest. Block i takes the next B bits of the stream,
where B is the block length of the codebook that applies to block i. Blocks
follow each other with no gap, so a block can start at any bit of a beat.

The amplitude stream is a sequence of two-bit indices. Amplitude j of an
output beat is ``out_data[2j+1:2j]``, so amplitude 0 is the earliest. Block i
contributes exactly 300 amplitudes, and blocks follow each other with no gap,
starting with block 0 at amplitude 0 of the first beat after a core reset.
Since 300 is not a multiple of 64, block starts move through the beat in
steps of 44 amplitudes.

In a codeword output and in uniform mapping, an amplitude made of two bits
has the earlier bit as its high bit: bits b0 then b1 give the index
``2*b0 + b1``. With k = 1 the index is the bit itself (0 or 1).

Codebooks
---------

The store holds 16 codebooks, index c = 0 to 15. Each has a header, held in
register ``HDR[c]``, and up to 16 entries, held in the codebook store at
address ``{c, e}`` (c in bits 7:4, entry e in bits 3:0).

Header (``HDR[c]``):

=========  ======  ==========================================================
bits       field   meaning
=========  ======  ==========================================================
9:0        BITS    block length B in bits, 1 to 300 (K2 = 0) or 600 (K2 = 1)
10         K2      uniform width k: 0 for one bit an amplitude, 1 for two
20:16      NENT    number of entries, 0 to 16; entries NENT to 15 are ignored,
                   whatever the store holds there
=========  ======  ==========================================================

A codebook with NENT = 0 is the uniform mapping. Other bits read as zero.

Entry (one 64-bit word of the store):

===================  ======  ==========================================================
bits                 field   meaning
===================  ======  ==========================================================
3:0                  LEN     prefix length l, 1 to 9 bits
12:4                 PREFIX  prefix bit b (b = 0 is the earliest) in bit 4 + b; bits at
                             b >= LEN are ignored
19:16                CNT     number of output amplitudes n, 1 to 12
47:24                AMPS    output amplitude a (a = 0 first) in bits 25 + 2a : 24 + 2a;
                             amplitudes at a >= CNT are ignored
15:13, 23:20, 63:48  --      ignored, read back as written
===================  ======  ==========================================================

Mapping of one block
--------------------

The mapping of a block depends only on its B bits and the codebook that
applies to it. With k the uniform width, D0 = 300k - B, C_max the largest
k*n - l and L_max the longest prefix l over entries 0 to NENT-1, the block is
mapped as follows.

1. Start at bit p = 0 with running sum S = 0 and n_out = 0.
2. If NENT = 0, or D0 - S < C_max, or B - p < L_max, go to step 5. This
   depends only on p and S and never on the bits from p on.
3. Find the lowest-index entry among 0 to NENT-1 whose prefix equals bits p to
   p + l - 1. Bits at p >= B do not exist for this search, so an entry whose
   prefix runs past bit B-1 does not match. If no entry matches, go to step 5.
4. Emit the entry's n amplitudes, add k*n - l to S, l to p and n to n_out,
   and repeat from step 2.
5. Switch to uniform mapping at bit p: emit 300 - n_out amplitudes, each from
   the next k bits starting at p, reading bits at p >= B as zero.

Every block therefore ends with exactly 300 amplitudes and every one of its
B bits is used once. Step 4 never emits past 300 amplitudes, because S stays
at or below D0 - C_max before a codeword and so at or below D0 after it,
which keeps k*(300 - n_out) >= B - p. A uniform codebook (NENT = 0) goes
straight to step 5 at p = 0.

For example, take B = 270 and k = 1 (D0 = 30) with the entries "0" giving
0, 0 (k*n - l = 1), "10" giving 0, 1 (0) and "11" giving 1 (-1), so C_max = 1
and L_max = 2. A block that starts with thirty "0" has S = 30 at p = 30, and
D0 - S = 0 < C_max, so bits 30 to 269 are mapped uniformly, one amplitude a
bit. The switch comes before the 31st codeword whatever its bits are, so a
receiver that has decoded the first 30 codewords knows that the rest is
uniform.

A receiver can invert the mapping only when the codebook is complete and its
outputs are prefix-free. Complete means that the prefixes are prefix-free and
their Kraft sum (the sum of 2^-l over the entries) is exactly 1, so that at
step 3 some entry always matches when B - p >= L_max. Prefix-free outputs let
the receiver tell from the amplitudes which entry was taken. The hardware
maps a codebook that breaks either condition by the same five steps, and a
block then ends in uniform mapping at the first bit where no entry matches,
but two payloads can give the same block. Such a codebook is not invertible,
and software must not load one.

pcdm_top ports
--------------

All ports except the APB group and ``presetn`` belong to ``clk``. The test
group is used only in scan test.

===================  ===  =====  =============================================
port                 dir  width  meaning
===================  ===  =====  =============================================
clk                  in   1      core clock, 1.0 GHz
rst_n                in   1      core reset, active low, asynchronous at the pin
in_data              in   128    payload bits from the framer
in_valid             in   1      ``in_data`` holds a beat
in_ready             out  1      the block takes the beat in this cycle
out_data             out  128    64 amplitudes for the FEC encoder
out_valid            out  1      ``out_data`` holds a beat
out_ready            in   1      the FEC encoder takes the beat in this cycle
pclk                 in   1      APB clock, 100 MHz, asynchronous to ``clk``
presetn              in   1      APB reset, active low, asynchronous at the pin
apb_psel             in   1      APB select
apb_penable          in   1      APB enable
apb_pwrite           in   1      APB write
apb_paddr            in   12     APB byte address; bits 1:0 are ignored
apb_pwdata           in   32     APB write data
apb_prdata           out  32     APB read data
apb_pready           out  1      APB ready
apb_pslverr          out  1      APB error
scan_en              in   1      scan shift enable
test_mode            in   1      test mode, forces clock gates open
scan_in              in   9      chain inputs; chain 8 is the ``pclk`` chain
scan_out             out  9      chain outputs
===================  ===  =====  =============================================

Both streams follow the usual valid/ready rule: a beat moves in a cycle where
valid and ready are both high, and a source never withdraws a beat or changes
it while valid is high and ready is low. ``out_valid`` never waits for
``out_ready``. ``in_ready`` may depend on the state of the queues but not on
``in_valid`` in the same cycle.

With CTRL.EN at 1, blocks leave in runs of 16 counted from the last empty
residue (reset or stop), and a run leaves only when all of its blocks are
finished. Until then the first block of the run sends its first 256
amplitudes and the rest is held, so up to 4,244 amplitudes can wait inside
the block while the input is slow or stopped. They leave when the input
brings the rest of the run, or in the stop that clearing CTRL.EN starts, once
the framer has brought the rest of any block that it started.

A stop lasts from CTRL.EN falling until every block taken before the fall
has been sent. Once the distributor is idle and every block that it started
has finished for 16 cycles, every block held is sent and the last partial
beat is completed with zero amplitudes. The block takes no new input during
a stop, even if EN returns to 1 before it ends, so ``in_ready`` stays low
until then, and the first block after the stop starts at amplitude 0 of a
new beat. The output therefore depends only on the input and on the blocks
taken before each fall of EN.

APB follows AMBA APB with wait states. Local registers answer with no wait
state; registers that live in the core domain answer after the handshake with
the core (about 4 ``pclk`` cycles).

Register map
------------

=======  ===========  ====  =====  ===============================================
offset   name         type  core   meaning
=======  ===========  ====  =====  ===============================================
0x000    CTRL         RW    write  bit 0 EN: the core takes input; reset 0
0x004    RATE         RW    both   bits 3:0 SEL: codebook for new blocks; reset 0
0x008    ARM_BLOCK    RW    no     block number at which the armed change applies
0x00C    ARM          RW    write  bits 3:0 CB: arms a change to codebook CB
0x010    STATUS       RW    both   see below
0x014    CORE         RO    no     bit 0 IN_RESET, bit 1 READY
0x018    BLOCKS_IN    RO    read   blocks started by the distributor
0x01C    BLOCKS_OUT   RO    read   blocks completed on ``out_data``
0x040    HDR[0..15]   RW    write  codebook headers, at 0x040 + 4c
0x080    CB_ADDR      RW    no     bits 7:0 store address {c, e}
0x084    CB_DATA0     RW    no     store word bits 31:0
0x088    CB_DATA1     RW    no     store word bits 63:32
0x08C    CB_CMD       WO    write  bit 0 WRITE, bit 1 READ
=======  ===========  ====  =====  ===============================================

The column "core" says which accesses need the core domain. Such an access
completes with PSLVERR at once while ``CORE.IN_RESET`` is set, and waits while
``CORE.READY`` is clear. Every other offset reads as zero and completes with
PSLVERR. Reads of CB_CMD return zero without PSLVERR. Writes to RO registers
are ignored and complete without PSLVERR. Bits outside the named fields are
ignored on write and read as zero.

STATUS holds the bits below. Writes to other bits are ignored.

=====  =========  ============================================================
bit    name       meaning
=====  =========  ============================================================
0      ARMED      an arming is pending
1      LATE       an arming came after its block had started; sticky, cleared
                  by writing 1
2      IDLE       no started block anywhere in the core; bits held for the
                  next block do not count
3      CANCELLED  a core reset dropped a pending arming; sticky, cleared by
                  writing 1
=====  =========  ============================================================

CORE is read in the ``pclk`` domain. IN_RESET is the core reset, synchronized
into ``pclk``. The core holds it set after its reset until the ``pclk`` side
has seen it, so a reset of any legal length is seen here, and IN_RESET can
stay set for a few ``pclk`` cycles after the core reset ends. READY is set
once the core has taken the configuration copy that follows a reset, and it
is clear while IN_RESET is set. After an APB reset CORE reads 0 in an access
that completes at or before the fourth ``pclk`` edge after ``presetn`` rises,
because the core's levels cross through a synchronizer that the APB reset
clears.

Register behaviour
------------------

- CTRL.EN = 0 stops the distributor at the next block boundary and drops
  ``in_ready``; blocks already taken finish and reach ``out_data`` in the
  stop. If the framer stops inside a block, the stop waits until the
  framer brings the rest of it.
- RATE.SEL selects the codebook of every block that the distributor starts
  from then on. A write while CTRL.EN = 1 completes with PSLVERR and changes
  nothing; use ARM instead. A read returns the codebook that the distributor
  applies to its next block. The core keeps this value through its own
  reset, so after an armed change has taken effect a core reset restarts
  with the armed codebook.
- A write to ARM sends {ARM_BLOCK, CB} to the core. If block ARM_BLOCK has not
  been started when it arrives, the arming is pending (STATUS.ARMED) until the
  distributor starts that block, which then and every later block use codebook
  CB, and RATE reads CB. If that block has already started, the arming is
  dropped and STATUS.LATE is set. Block numbers count from 0 at the end of a
  core reset and wrap at 2^32; "already started" means that ARM_BLOCK minus
  the number of the next block is negative as a 32-bit signed number. A
  second arming replaces a pending one only if it is in time itself.
- A write to HDR[c] completes with PSLVERR and changes nothing when c is in
  use, BITS is 0, BITS is above 300 (K2 = 0) or 600 (K2 = 1), or NENT is above
  16. Codebook c is in use when it is RATE.SEL or the selection that a
  pending arming will replace, is the codebook of a pending arming, is held
  in any partition's codebook registers, or is the codebook of a block in a
  staging FIFO or input queue. A partition keeps the last codebook it loaded
  until a block with another codebook reaches it, so after a rate change the
  old codebook stays in use until every partition has moved on.
- CB_CMD.WRITE writes {CB_DATA1, CB_DATA0} to the store at CB_ADDR. It
  completes with PSLVERR and changes nothing when the codebook is in use, LEN
  is outside 1 to 9 or CNT is outside 1 to 12. CB_CMD.READ loads CB_DATA1 and
  CB_DATA0 from the store. Both bits set is an error. With neither bit set
  the write does nothing and completes without PSLVERR. The store keeps its
  contents through both resets; it has no reset value.
- The codebook loader has priority over APB on the store. An APB store access
  that meets a load waits, so its completion is later but its outcome is the
  same.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously at the pins and
synchronized in their own domains, with two ``clk`` or ``pclk`` edges of
latency. Either can be asserted alone. A reset must be held low for at least
eight cycles of its clock, with the clock running.

At power-up both resets must be asserted, and ``rst_n`` must stay low until
``presetn`` has been low for at least three ``pclk`` cycles with ``pclk``
running. The APB side's handshake flops take their reset values only at the
third ``pclk`` edge, and a core released earlier samples them before they
hold a value.

A core reset drops every block in the core: staging FIFOs, input queues,
pipelines, output buffers and the interleaver. Block counters, STATUS.LATE
and every partition's codebook valid bit are cleared. A pending arming is
dropped and sets STATUS.CANCELLED, and block numbers count from 0 again, so
an arming never applies across a core reset. RATE keeps the codebook of the
next block. ``in_ready`` and ``out_valid`` are low during the reset. The APB
registers keep their values. When the reset ends, the APB side copies CTRL
and the 16 headers into the core, and sets CORE.READY when the copy is done;
``in_ready`` stays low until then. The first block taken after the reset is
block 0, and its first amplitude is amplitude 0 of the next ``out_data``
beat.

For example, codebook 3 runs and codebook 7 is armed for block 1000. A core
reset at block 500 restarts with codebook 3, with STATUS.CANCELLED set, and
the next block is block 0. A core reset at block 1500 restarts with codebook
7 from block 0. Software that must change the rate after a reset arms it
again with a block number of the new count.

An APB reset returns every APB register to its reset value: CTRL,
ARM_BLOCK, ARM, CB_ADDR and the CB_DATA words to zero, and each HDR[c] to
BITS = 300, K2 = 0, NENT = 0 (uniform 16-QAM). ``apb_pready`` is low during
the reset. When it ends, the APB side sends CTRL.EN = 0 to the core before it
serves any core access, so the core finishes the blocks it has taken and stops.
The core keeps its copies of RATE and the headers, which later writes
replace, and a pending arming, which stays in STATUS.ARMED and applies at its
block once CTRL.EN is set again. The first copy after a later core reset
brings the APB reset values into the core: the headers, and RATE = 0 unless
a RATE read or write, or an ARM write, has completed without PSLVERR since
the APB reset. Under the same condition it also clears STATUS.CANCELLED.

pcdm_matcher ports
------------------

Every partition port is registered inside the partition, inputs at the first
edge and outputs from a flip-flop, so each crossing between the top and a
partition has a whole cycle less the wire.

=============  ===  =====  ===================================================
port           dir  width  meaning
=============  ===  =====  ===================================================
clk            in   1      core clock
rst_n          in   1      core reset from the top's synchronizer, active low
q_valid        in   1      a word for the input queue
q_data         in   64     the word; bit 0 is the earliest bit
q_sob          in   1      the word is the first of a block
q_cb           in   4      the block's codebook, valid with ``q_sob``
q_ready        out  1      the queue can take words
cb_req         out  1      the partition asks for codebook ``cb_req_cb``
cb_req_cb      out  4      the codebook asked for
cb_valid       in   1      a codebook beat for this partition
cb_addr        in   5      0 for the header, 1 to 16 for entries 0 to 15
cb_data        in   64     header (``HDR`` format) or entry
ob_rd          in   1      read the next aligned pair of the oldest block
ob_data        out  128    {odd word, even word} of the pair read
ob_done        out  1      one-cycle pulse: a block is complete in the buffer
st_cb_valid    out  1      the codebook registers hold a loaded codebook
st_cb_held     out  4      the codebook in the registers
st_cb_tags     out  16     bit c: a block of codebook c is in the queue
st_busy        out  1      a block is in the queue, pipeline or buffer
scan_en        in   1      scan shift enable
test_mode      in   1      test mode
scan_in        in   8      chain inputs
scan_out       out  8      chain outputs
=============  ===  =====  ===================================================

Queue. A block arrives as ceil(B/64) words, the first with ``q_sob`` and its
codebook. Bits past B in the last word are zero. The top registers
``q_ready`` once and may write in any cycle in which its registered copy is
high, so a write can still reach the partition's pins two cycles after
``q_ready`` falls there. The partition's four-word reserve covers exactly
these writes, so no further register may be added on the loop without a
larger reserve. ``q_ready`` also falls when the partition cannot track
another block.

Codebook load. ``cb_req`` rises when the block at the head of the queue has a
codebook other than the one held, or none is held. The top answers with 17
beats on consecutive cycles, header first (``cb_addr`` = 0) and then entries 0
to 15. ``cb_req`` falls within two cycles of the first beat and stays low
until the last beat has arrived. The codebook becomes valid after the last
beat. A partition never loads while a block that uses its codebook is still in
its pipeline.

Output buffer. The partition writes each block as ten 64-bit words of 32
amplitudes, amplitude j of the block in word j/32, bits 2(j mod 32)+1 and
2(j mod 32). The tenth word holds amplitudes 288 to 299 in bits 23:0; its
other bits are zero. ``ob_done`` pulses once for each block completed. The top
reads a block as five pairs by pulsing ``ob_rd`` five times, with any gaps;
``ob_data`` holds the pair exactly three cycles after ``ob_rd`` was high at the
pins. After the fifth read of a block the next ``ob_rd`` starts the next block.
The top never reads a block before its ``ob_done``. The ``st_`` outputs and
``ob_done`` are only for the top and carry no timing promise beyond one cycle.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register,
memory, bus or port, or say that the order is free. The last column names
the run of the top testbench (``test=`` plusarg) that checks the outcome.
A core access is one that the register map marks as needing the core.

Codebook store and the in-use check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - run
   * - CB_CMD.WRITE or a HDR write to codebook c while the loader reads c
       for a partition
     - Refused with PSLVERR. The loader reads c only for a block of c at the
       head of a partition's queue, so c is in use for the whole load. The
       store and HDR[c] keep their values, and the partition loads the old
       version.
     - ``test=apb_errors``
   * - The same write after RATE and the arming have moved off c, while a
       partition still holds c or has a block of c queued
     - Refused with PSLVERR until every partition has loaded another
       codebook, and taken after that.
     - ``test=apb_errors``
   * - The same write while the only block of c is on its way from the
       distributor into a partition's queue
     - Refused with PSLVERR (release 1.1). Release 1.0 takes the write if
       its check falls in the second ``clk`` cycle after the beat that holds
       the block is taken, or for a one-word block also in the fourth, once
       c has left RATE. This needs a block that ends in the beat where it
       starts, followed by a block of another codebook, for example c
       selected by RATE with CTRL.EN at 0 and the next block armed for
       another codebook. The partition then maps the block with the new
       header.
     - ``test=single_block``, a sign-off run of release 1.1 only (it fails
       on 1.0)
   * - A write whose check meets the last partition leaving codebook c
     - The order is free. The check is made a cycle before the write, so a
       write can be refused although c is free in the next cycle. A refused
       write changes nothing and can be sent again.
     - ``test=apb_errors``
   * - A store write or read of a codebook not in use while the loader runs
     - The loader goes first. The access waits while a load runs or a
       partition asks for one, and then completes as it would alone.
     - ``test=apb_errors``, ``test=codebooks``
   * - A partition asks for a load while a store access runs
     - The load starts when the access ends, at most 3 cycles later.
     - ``test=apb_errors``
   * - Several partitions ask for a load in the same cycle
     - Served one at a time, lowest partition first, each with its 17 beats
       on consecutive cycles of the shared ``cb_`` bus.
     - ``test=rates``

Rate changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - run
   * - ARM written while a change is pending, in time for its own block
     - Replaces the pending arming, which never applies.
     - ``test=rates``
   * - ARM written while a change is pending, too late for its own block
     - Dropped with STATUS.LATE set. The pending arming stays and applies at
       its block. ARM and ARM_BLOCK read back the late arming.
     - ``test=rates``
   * - ARM that reaches the core in the cycle when block ARM_BLOCK starts
     - Late, as if it had come after the start. If a pending arming takes
       effect at that block in the same cycle, it applies, and STATUS.ARMED
       clears.
     - ``test=rates`` (the block's first beat is let in 0 to 23 cycles after
       the arming is sent, which was late in 16 rounds and in time in 8)
   * - ARM for a later block that reaches the core as the pending arming's
       block starts
     - The order is free. Either the pending arming applies at its block and
       the new one is pending after it, or the new one replaces it.
     - none (the armings of ``test=rates`` that meet a block start are all
       for that block)
   * - RATE read while an arming is pending for the next block
     - Returns the armed codebook, while STATUS.ARMED is still set. With the
       arming for a later block it returns the codebook of the next block.
     - ``test=rates``
   * - RATE write, with CTRL.EN at 0, while an arming is pending for the next
       block
     - Completes without PSLVERR but has no effect. The next block and the
       ones after it use the armed codebook, and RATE reads it.
     - ``test=rates``
   * - RATE write, with CTRL.EN at 0, while an arming is pending for a later
       block
     - The blocks before the armed one use the written codebook.
     - ``test=rates``
   * - ARM with CTRL.EN at 0
     - Block numbers do not move during a stop, so the arming is pending
       until its block starts after EN returns.
     - ``test=rates``
   * - BLOCKS_IN read while blocks start
     - The count of one ``clk`` cycle during the access, which is exact while
       the input is held.
     - ``test=rates``
   * - A rate change that reaches a partition while it is loading or still
       has blocks of the old codebook
     - Every block is mapped with the codebook that applied to it at the
       distributor. The partition finishes its blocks of the old codebook,
       then loads the next one, so no change is lost or merged, even with a
       change every two blocks.
     - ``test=rates``, ``test=codebooks``
   * - CTRL.EN falls in the cycle when a block starts
     - The order is free. The stop holds the blocks that the distributor
       started before EN = 0 reached it, and BLOCKS_IN read during the stop
       gives their number.
     - ``test=stalls``
   * - CTRL.EN is set again during a stop
     - The stop ends first, and ``in_ready`` stays low until its last beat
       has been read.
     - ``test=stalls``

Resets and register accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - run
   * - Core access during a core reset
     - PSLVERR with no wait state, and nothing changes (CTRL, RATE, HDR,
       store or STATUS). Local registers are served at once, and CORE reads
       IN_RESET = 1 and READY = 0.
     - ``test=core_reset``
   * - Core access waiting when a core reset starts
     - PSLVERR, unless the APB side had already taken the core's answer, in
       which case the access completes with that answer. After PSLVERR, a
       CB_CMD.WRITE, RATE or STATUS write that had reached the core can have
       taken effect, and an arming that had reached it is cancelled. CTRL,
       HDR and every refused register keep their values.
     - ``test=core_reset``, ``test=reset_in_access`` (the reset falling 0
       to 63 ``clk`` cycles after the setup edge)
   * - Core access whose setup phase is at the first ``pclk`` edge after
       ``rst_n`` rises
     - PSLVERR with no wait state. The core clears its level five ``clk``
       edges after the pin, and IN_RESET clears at the second ``pclk`` edge
       after that.
     - ``test=core_reset``
   * - Core access after IN_RESET has cleared and before CORE.READY is set
     - Waits until the copy of CTRL and the headers is done, then completes
       as usual.
     - ``test=core_reset``
   * - HDR read while the copy runs
     - Served at once. The next step of the copy waits for a cycle without a
       header read.
     - ``test=core_reset``
   * - Core reset while the copy runs
     - The copy is made again in full after that reset. CORE.READY and
       ``in_ready`` rise only after it.
     - ``test=core_reset`` (a second reset 0 to 750 ns into the copy)
   * - Core reset that ends while ``presetn`` is low
     - The copy waits for the end of the APB reset and brings the APB reset
       values, with RATE = 0.
     - ``test=core_reset``
   * - Core reset while an arming is pending
     - The arming is dropped and STATUS.CANCELLED is set.
     - ``test=rates``
   * - Access during an APB reset
     - Not taken. ``apb_pready`` is low.
     - ``test=apb_reset``
   * - Access in the first ``pclk`` cycle after ``presetn`` rises
     - ``apb_pready`` stays low until the second ``pclk`` edge after the
       rise, and a local access then completes. A core access waits until
       CTRL.EN = 0 has reached the core, so a CTRL write that sets EN in
       those cycles leaves EN at 1, and the core takes input again once the
       stop is over.
     - ``test=apb_reset``
   * - APB reset during a waiting core access
     - The access is dropped with the master. A write that had reached the
       core may or may not have taken effect there (the store, RATE, an
       arming, a STATUS flag or a header's core copy), and the next accesses
       are served as usual.
     - ``test=apb_reset``

Streams
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - outcome
     - run
   * - ``in_valid`` with ``in_ready`` low
     - Nothing is taken, and ``in_valid`` and ``in_data`` are not looked at
       in that cycle. The beat moves in the first cycle with both high.
     - ``test=short_blocks``, ``test=stalls`` (random ``in_valid`` and
       ``in_data`` in every cycle with ``in_ready`` low)
   * - A beat that touches three blocks (B = 90)
     - Taken in one cycle and finished in the next with ``in_ready`` low.
     - ``test=short_blocks``
   * - ``out_ready`` low through a block boundary
     - The beat with the block's last amplitude stays on ``out_data`` with
       ``out_valid`` high, and BLOCKS_OUT counts the block only once that
       beat is taken.
     - ``test=stalls`` (34 block ends in a row, at all 16 places in a beat)
   * - Queue write and queue read in one cycle, in a partition
     - The write goes first and the read waits a cycle, which the prefetch
       FIFO covers. Nothing changes at the ports.
     - ``test=uniform`` (exact block time)
   * - Output buffer write and read in one cycle, in a partition
     - The read goes first and the write waits in the four-word FIFO.
       Nothing changes at the ports.
     - ``test=workload``, ``test=stalls``
