R16 and R17: the partition's first clock tree
=============================================

R16 took the placed partition of R13 (commit 434b70d) through the new clock
tree stage to see what the tree costs before the RTL of AR-3 was ready. The
tree is built from the north-edge clock pin with BUFx12 and BUFx8, the clock
wires estimated on M5, and the SRAM clock pins moved onto the nearest
register leaf below their own net after the build. Before timing repair, with
the port budgets counted from the built tree, the partition failed at 8,490
of its 10,357 registers::

    Iter | Resized | Inserted | WNS      | EnTNS      | Viol
       0 |       0 |        0 | -120.537 | -404054.5  | 8490
   final |     991 |       22 |  -17.519 |   -1256.2  |  226

Diagnosis. Most registers sit behind one of 49 clock gates. The tree builder
balances each gated branch against the free tree only by delay buffers at the
root of the free tree (four BUFx12, 110 ps), so launch and capture paths part
at the clock port and no common path is credited against the 5% derates. The
gated groups' mean latencies spread from 277 to 354 ps against 334 ps for the
403 free registers. A script that put buffers in front of each early clock
gate (36 buffers, every group within 8 ps of the free mean) made the total
negative slack worse, -28.9 ns to -30.6 ns, because most paths run between
gated groups rather than to free registers, and it was dropped.

Repair then recovered nearly all of it by threshold swaps: 819 of the 991
resized cells moved from RVT to LVT. Setup repair is bounded to five passes
and 58% utilization, because unbounded repair on a tree this far off only
grows the cells.

R17 is the same stage on the RTL of commit aa682d2 (AR-3), from synthesis
with eight threads. Hold repair runs with 10 ps of margin, because a
partition's hold reads a few picoseconds worse in flat timing than alone.

=====  =================  ==========  ==========  ========  ===========
run    stage              WNS (ps)    TNS (ns)    hold      area, util
=====  =================  ==========  ==========  ========  ===========
R16    clock tree         -17.3       -0.99       +6.4      11,075, 49%
R17    placement          -57.4       -6.74       -8.7      --
R17    clock tree         -3.0        -0.012      +6.6      10,709, 49%
R17    global route,      -48.1       -11.36      +2.2      --
       before repair
R17    global route       -0.9        -0.0014     +9.8      --
=====  =================  ==========  ==========  ========  ===========

The global route of R17 has no overflow. Its busiest layers are M3 (43%) and
M2 (38%), with M4 at 11%, M5 at 16% and M6 almost unused (0.35%), and
check_antennas finds no violation. The clock tree's insertion delay of about
330 ps is the main cost. A shared trunk, or fewer levels, is the first thing
to try on the next pass.
