R4 to R11: control depth at the top
===================================

The top, placed on the partition views of R3, missed by more than a cycle::

    Timing: setup WNS -1129.3 ps, TNS -105603.8 ps (slow); hold WNS -5.3 ps (fast)

=========  ======  =======================================  ===========================================
slack      gates   from                                     to
=========  ======  =======================================  ===========================================
-1129 ps   47      u_distributor.pending                    u_core_regs.next_bits, next_codebook, arm_*
-416 ps    17      out_ready (450 ps input delay)           u_core_regs.blocks_out
-135 ps    21      u_distributor.job_high                   g_lane*.fifo_data
=========  ======  =======================================  ===========================================

Diagnosis. The distributor decided the next block's length, codebook and
arming in the same cycle that it cut the block, through the core registers'
comparison of the block count with the armed number, and the output counters
were fed combinationally from the FEC handshake. Paths through the partition
views had at least 340 ps to spare.

Fix (commit 3c30323), in steps R5 to R11. The distributor keeps the next
block boundary as a bit position and computes its next state from flops, so
in_valid only selects between two prepared outcomes at the end of the cycle;
each lane aligns with one 128-bit rotator in place of a 256-bit shifter. The
core registers update the block counters a cycle after a block starts and
compute the arming distance and the refusal checks over registered request
states. The interleaver prepares both outcomes of out_ready. R10 shows the
cost of a 32-bit subtract that synthesis built as a ripple chain; it was
moved off the one-cycle path.

=====  ===========  ===========  =======================================================
run    WNS (ps)     TNS (ns)     worst path
=====  ===========  ===========  =======================================================
R4     -1129.3      -105.6       pending to next_bits (47 gates)
R5     -292.3       -16.1        in_valid to block_count_plus_one
R6     -156.0       -1.34        next_bits to in_ready
R7     -85.7        -1.29        lane to in_ready, job_valid to the status response
R8     -43.2        -0.36        arming flags to next_bits
R9     -38.9        -1.98        in-use check to the response enable
R10    -119.7       -0.35        32-bit arming subtract as a ripple chain
R11    -22.9        -0.03        in_valid to in_ready
=====  ===========  ===========  =======================================================

The top went from 34,575 to 33,174 cells. Hold at the fast corner stays near
-5 ps on store SRAM data and scan inputs, which is left to the clock tree.
