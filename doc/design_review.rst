Design review
=============

The architecture plan was reviewed once before design work, from the
requirements and the plan alone. Each fault was worked through a concrete
case, and only faults that could be shown that way are listed. The
specification carries every fix.

In the table, "case" is the failing case in short, "severity" is serious for
a fault that breaks the function or a target and minor otherwise, "fix" is
the change made or the reason for none, and "covered by" names the bench
run (``test=`` plusarg of the top testbench) or the check that shows the fix.
A later change to the architecture is reviewed in the same way and added
here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - DR-1
     - The framing loop compared the window's total of (k*n - l) with D. With
       k = 1 and D = 4, a window of "0" (6 amplitudes, +5) then "100"
       (1 amplitude, -2) has a total of 3 and was taken whole, although the
       rule switches at its first codeword.
     - serious
     - Each segment carries its total T and its highest running sum M,
       composed as (T1 + T2, max(M1, T1 + M2)), and the loop compares M
       with D.
     - ``test=negative`` (entries with k*n < l, every block checked against
       the model)
   * - DR-2
     - One two-word read cannot fill most output beats. Block 1 starts at
       amplitude 44 of beat 4, so beat 5 needs its amplitudes 20 to 83, in
       three words. This happens in 7 blocks of 8.
     - serious
     - Blocks start at even word addresses and reads are aligned pairs with
       no bank mux after the access. The interleaver keeps a residue of up
       to 63 amplitudes. Latency is 3 cycles from the SRAM read edge, 4 for
       a residue amplitude.
     - ``test=workload`` (all eight block phases), ``test=stalls``, the
       read-to-output latency check
   * - DR-3
     - A window that yields more than 64 amplitudes lost the rest. At the
       90-bit codebook a window yields about 100, and within the entry
       limits up to 384.
     - serious
     - A window of more than 32 amplitudes is sent on in several passes
       while the stages ahead of it wait, and a part word is carried into
       the next window's output.
     - ``test=codebooks`` (90-bit codebook), ``test=limits`` (1-bit prefixes
       of 12 amplitudes)
   * - DR-4
     - The rate budget left out the 600-bit codebook and the stalls. At
       W = 25 a 600-bit block takes 25 cycles, 48 amplitudes a cycle. A
       ten-word write burst stops queue reads long enough to empty the
       prefetch, and pair reads stall the packer about three cycles a
       block.
     - serious
     - W is chosen among the widths that meet 50 amplitudes a cycle at
       every codebook with stalls. The prefetch FIFO holds six words, and a
       four-word write FIFO sits ahead of the output buffer.
     - ``test=workload`` (570 bits) and ``test=uniform`` (600 bits), each at
       least 50,000 amplitudes per 1,000 cycles
   * - DR-5
     - At B = 90 one input beat can touch three blocks. Beat 2 holds the end
       of block 2, all of block 3 and the start of block 4, for three
       partitions, and the distributor has two lanes.
     - serious
     - Such a beat is taken over two cycles, with ``in_ready`` low in the
       second.
     - ``test=short_blocks`` (90-bit codebook over every start phase)
   * - DR-6
     - A rate change reached the core at a cycle set by the ``pclk`` phase,
       so it landed after block n in one run and n + 1 in another.
     - serious
     - A rate change is armed with the block number at which it applies.
       The distributor switches exactly there and flags a late arming.
     - ``test=rates`` (changes at stated blocks, and a late arming)
   * - DR-7
     - A core reset alone hung or repeated APB accesses. A store write raised
       during the reset was never acknowledged, a reset could clear an
       acknowledge before ``pclk`` saw it, and the core's copies of the rate
       and headers went stale.
     - serious
     - A synchronized core-in-reset level in ``pclk`` makes core accesses
       complete with ``apb_pslverr``. The core takes a request only after
       seeing it low once, and the rate and headers are copied in again
       before ``in_ready`` rises.
     - ``test=core_reset`` (mid-traffic with an access pending, and an
       access in the first cycle after the reset)
   * - DR-8
     - Partitions reloaded only when the codebook index changed. Rewriting
       header 14 from 570 to 510 bits while it was selected made the
       distributor cut 8-word blocks while partitions read 9, and a store
       write during a load gave partitions different tables.
     - serious
     - Each partition keeps a codebook valid bit that reset clears. Writes to
       a codebook that is selected, armed, held or tagged on a queued block
       are refused with ``apb_pslverr``.
     - ``test=apb_errors`` (rewrites of an in-use header and entry, output
       unchanged), ``test=core_reset`` (first block after the reset)
   * - DR-9
     - Four-word lane FIFOs could not carry the 600-bit codebook. After four
       waiting words a beat fits every other cycle, and the input ran at 92
       bits a cycle (46 amplitudes).
     - serious
     - Six words a lane, with ``in_ready`` counting the write of the cycle
       itself.
     - ``test=uniform``
   * - DR-10
     - The partition estimate is low for the planned datapath. Detectors,
       selects, totals, chains, compaction and scan flops come to about
       25,400 cells before control, so about 30,000 a partition and 132,000
       in all.
     - serious
     - W is chosen by the rule in the specification. If the partition is
       still off the estimate, the planned size is corrected with the
       figures, and the outlines are derived from the first synthesis.
     - first synthesis run record in runs/ (cell count by unit)
   * - DR-11
     - The FEC output budget was said to fail once the top's flops are
       balanced to the partitions' insertion delay (about 588 ps against
       520).
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion cancels. The clock plan keeps each bus's registers within
       30 ps of their mean and states insertion targets.
     - sign-off timing (port budgets and clocks) at every corner, and the
       flat timing script
   * - DR-12
     - Entry fields can encode a length of 0 or above 9 and a count of 0 or
       above 12, and a zero-length prefix never leaves its offset.
     - minor
     - Such entry writes are refused with ``apb_pslverr``.
     - ``test=apb_errors`` (bad entries)
   * - AR-1
     - Later change: compaction with 16 codeword slots. A legal 64-QAM
       codebook with a one-bit prefix and short outputs (B = 450, entries
       "0", "10", "11" giving amplitudes 0, 1, 2) puts about 19 codewords in
       a 28-bit window, which then takes two passes instead of one. A block
       takes about 31.5 cycles, some 38,100 amplitudes per 1,000 cycles by a
       model of the specification, against 50,000 required. No project
       codebook is affected.
     - serious
     - Open. The fix is one codeword slot for each window offset, so that
       every window of at most 32 amplitudes is one pass. The miss stands in
       the pending list until then.
     - a sustained run with that codebook (not written yet)
   * - AR-2
     - Later change: the rate at every codebook is measured only at 570 and
       600 bits, and the 16-QAM pass counts were worked out at W = 32. A
       regression such as AR-1 in the splitter would go unseen.
     - minor
     - Open. Sustained runs at the 90-bit codebook and the limits codebook
       are to be added. A model of the specification gives 14.3 to 16.6
       cycles a block at the 16-QAM codebooks and 18.1 at the limits
       codebook at W = 28, within 24.
     - sustained runs at codebook 1 and the limits codebook (not written
       yet)
   * - AR-3
     - Later change: the mapping could not be undone. The switch was judged
       on the codeword at p itself. With B = 270, k = 1 and the entries "0"
       (0, 0), "10" (0, 1) and "11" (1), thirty "0" and 119 "10" leave S = 30
       = D0 at bit 268. A last "10" costs 0 and is taken, a last "01" costs
       +1 on its "0" and switches, and both end the block with amplitudes
       0, 1. A switch on "no match" has the same fault.
     - serious
     - The switch before a codeword depends only on what was mapped before
       it: uniform mapping starts once D0 - S < C_max (the largest k*n - l)
       or B - p < L_max (the longest prefix). Codebooks must have complete
       prefix sets and prefix-free outputs, and any other codebook is
       declared not invertible. The codebook registers keep C_max and L_max
       as a load arrives, and the framing loop keeps D0 - C_max - S as its
       state.
     - the model's inverse mapping on every project codebook, ``test=limits``
       (blocks that switch on the room and on the bits left where the old
       rule would have taken a codeword), every block against the reference
   * - AR-4
     - A core reset of the shortest legal length (8 ns) can fall between two
       ``pclk`` edges, so the APB side never sees CORE.IN_RESET. An access
       it has sent stays waiting, and the core, which takes a request only
       after seeing it low, never answers. In the RTL the request
       synchronizer's reset value passed for "seen low", so instead an
       access that the APB side had refused was executed after the reset
       (an arming refused with PSLVERR was pending afterwards).
     - serious
     - The core holds IN_RESET until the ``pclk`` side echoes it back, and
       counts a request as seen low only after that. The copy after a reset
       is driven by its own level, which only the last copy step clears.
     - ``test=core_reset`` (an 8-cycle reset at every clk position within
       ``pclk`` and every step of a store write or arming, and ``presetn``
       held low across the end of a core reset)
   * - AR-5
     - The codebook after a core reset was not defined once an armed change
       had taken effect. The APB side copied its own RATE, which followed an
       armed change only when software had read RATE, so codebook 3 armed
       to 7 at block 1000 and reset at block 1500 restarted with 3 while
       the far end used 7. A pending arming was dropped without a trace.
     - serious
     - RATE lives in the core, follows the armed change and is kept through
       a core reset. The reset drops a pending arming and sets
       STATUS.CANCELLED, and blocks count from 0 again.
     - ``test=rates`` (resets after and before an armed block, with no RATE
       read in between)
   * - AR-6
     - The plan's header held only B and k, so a slot changed from a shaped
       codebook to uniform would still load its old entries, and a slot
       never written would load whatever the SRAM held at power-up.
     - serious in the plan, handled in the design
     - The header carries NENT (0 to 16, reset 0), and the partition ignores
       entries at or above it whatever the store holds.
     - ``test=offsets`` (a header write alone cuts a stored 16-entry codebook
       to NENT = 0 and to 5), and the gate simulations, which start the
       SRAMs at random
   * - AR-7
     - Blocks 100 cycles apart from reset: the interleaver released block
       0 after 63 cycles without a finished block, and the residue of its
       last pair waited about 100 cycles for block 1's first pair. The
       latency check measured up to 7,978 cycles against the limit of 6
       with pauses inside a block at the 600-bit codebook.
     - serious
     - No timed release. A read that leaves a residue is made only in a
       run of 16 finished blocks, and held blocks wait unread until the
       run is complete or a stop drains them (Output interleaver).
     - ``make check-latency`` (sparse, bursty and start-stop input at the
       90-bit, 570-bit and 600-bit codebooks, 37 runs)
   * - AR-8
     - The drain was decided when CTRL.EN had been low for 16 cycles, and
       new blocks joined it while EN was back at 1. EN low at cycle 300
       and high at 330, with block 15 finishing at 380, gave no fill; with
       block 15 finishing at 381 it gave 44 zero amplitudes. A testbench
       could not predict the beats.
     - serious
     - A stop lasts from the fall of EN until the blocks taken before it
       have left, and the distributor takes no block in between.
     - ``test=stalls`` (eight stops with EN set again 0 to 8 ``pclk``
       cycles after the fall, the zero fill placed from BLOCKS_IN)
   * - AR-9
     - The count of blocks started less blocks finished was 6 bits, and 64
       open blocks (16 queued in each partition) read as zero, which
       would allow a drain with blocks still to come.
     - minor
     - The count has 8 bits. The distributor starts at most one block a
       cycle, so one start bit a cycle is enough.
     - review of the RTL
   * - AR-10
     - ``out_ready`` selected the next state of the 128 ``out_data`` flops
       and the skid control, about 140 loads from one pin, and the top
       missed setup there by 18.0 ps in a one-command build.
     - minor
     - ``out_ready`` drives only the select of two output entries. The
       entry taken is seen one cycle later, and an eighth credit covers
       that cycle, so the stream still moves a beat a cycle. Worst-case
       storage is the two entries and six skid slots, equal to the
       credits.
     - ``test=stalls`` (random ``out_ready``), the bench's rate runs
   * - IU-1
     - Release 1.0: codebook c's only block ends in the beat where it
       starts, and the next block is armed for another codebook, so c
       leaves RATE.SEL just after its block starts. The lane's set reaches
       the check through two registers, so for one cycle the block is in no
       set that the check reads. A one-word block has a second such cycle,
       between its job and its sent flag. A header or store write whose
       check falls there is taken (cycle 2 of the block's beat in the
       bench, and cycle 4 for a one-word block), and the partition maps the
       block with the new header.
     - serious
     - Fixed in release 1.1 by an ECO on the top. The core registers keep
       the codebook of each block started in the last three cycles, and the
       lane sets a block's sent flag in the cycle that its first word is
       driven out rather than a cycle later.
     - ``test=single_block`` (checks swept over cycles -2 to 20 of the
       block's beat, header and store writes, one-word and two-word blocks;
       on 1.0 it takes 3 of 46 header and 3 of 46 store writes)
   * - IU-2
     - The interface still gave 1.0's outcome for a write while the only
       block of c is on its way to a partition, and named a bench run
       outside the sign-off runs.
     - minor
     - The row gives release 1.1's outcome and says what 1.0 does.
     - the interface's requests that meet
   * - IU-3
     - The specification said a lane keeps a block's codebook for four
       cycles after its first word was written, which no longer matches the
       lane, and left the launched codebooks out of the in-use set.
     - minor
     - The in-use check in the specification describes both terms, with
       the cycles of the one-word case.
     - the specification's register crossing

The later changes were reviewed from the requirements, the plan and the
specification, without the RTL: the framing loop split into an exit loop
and a framing loop on the chosen chain, the 16-slot compaction, and
W = 28. The review compared the split framing with the numbered mapping rule
on 400 random blocks of every project codebook and 3,000 more, at W = 28
and W = 32, and found no mismatch. It found no fault in the choice of W = 28
for the 64-QAM codebooks.

The interleaver's changes (AR-7 to AR-10) were reviewed from the
specification, the interface and the changed RTL only, by working ten cases
cycle by cycle in a bench of the interleaver alone: full rate, blocks 100
cycles apart, a stop after 5 blocks, EN set again during a stop, ``out_ready``
low in a run and toggling, a core reset in a run, and a framer that stops
inside a block. The read-to-output limit held in every case with
``out_ready`` high around the read. The review also corrected the held
amount in the specification to 4,244 amplitudes and asked that the latency
section state how long ``out_ready`` must be high.

The in-use ECO of release 1.1 (IU-1 to IU-3) was reviewed from the
requirements, the specification, the interface and the RTL patch only,
without the rest of the RTL and without a simulation. The review worked
through a header write, a store write, one-word, two-word and beat-spanning
blocks, a block of c followed by one of another codebook (also in
consecutive cycles), a retry after PSLVERR, core and APB resets between the
write and the block, CTRL.EN low and toggled, and a word held in a staging
FIFO while the partition is not ready. It found the patch closes every
window for these cases, provided that the started flag and
``next_codebook`` are registered at the same edge and that ``drain`` covers
a word that bypasses the FIFO. Both hold in the RTL (``started`` takes
``block_start``, which starts the block on ``next_codebook``, and ``drain``
is the bypass or the FIFO read). The review also noted that the sent term's
overlap with ``st_cb_tags`` is now one cycle shorter than in 1.0, so a
register added later on either path would open a gap.
