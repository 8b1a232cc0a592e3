R14 and R15: the top on the W = 28 partition
============================================

With the views of R13 the partition shrank to 124.74 x 185.22 um and the top
to 531.36 x 227.88 um (2.33:1). The top, which had met -22.9 ps on the
larger partition (R11), now missed by 142.5 ps::

    register                       ends  worst ps    total ps  worst path starts at
    u_distributor.beat[*]           120    -142.5     -8472.3  in_valid
    u_core_regs.next_bits[*]         10     -49.0      -253.2  in_valid

Diagnosis. The framer's beat register had a clock gate and, inside it, an
enable on each of its 128 flops, so in_valid, which arrives 400 ps into the
cycle, drove a buffer tree to 128 enable multiplexers. The shorter outline
moved the framer pins and made the tree slower.

Fix (commit 7ffdeb7). The clock gate alone holds the beat, so in_valid
drives one gate enable. The bench passed with unchanged figures.

=====  ==========  ========  ========
run    WNS (ps)    TNS (ns)  hold (ps)
=====  ==========  ========  ========
R14    -142.5      -8.73     +0.5
R15    -33.4       -0.27     -4.7
=====  ==========  ========  ========

R15 meets the placement goal of -50 ps. What is left starts at in_valid
(-33.4 ps into the distributor's job valid bits, -26.1 ps into the next
block's length). The floorplan check passes: channels of 10.00 um, the
keep-out empty with its placement and M1 to M5 blockages, pins on their
edges, 4,429 of the top's scan flops on nine chains. Not run: clock tree,
routing and everything after.
