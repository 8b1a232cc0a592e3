R12 and R13: the engine's long paths after placement
====================================================

With W = 28 and the restructured engine the partition synthesized to 65,137
cells and placed at 43.5% of its core, but missed by 354.6 ps::

    register                         ends  worst ps    total ps  worst path starts at
    u_engine.u_place.out_slot[*]      140    -354.6    -42889.4  u_engine.u_loop.out_chain[27]
    u_engine.u_place.out_final[*]       5    -327.0     -1619.0  u_engine.u_loop.out_chain[27]
    u_engine.u_merge.run_count[*]       4    -167.2      -607.9  u_engine.u_split.out_shaped[9]
    u_engine.u_loop.g_level[*].peak[*] 70     -75.4     -2409.7  u_codebook.cb_k2

Diagnosis. The placement stage searched for the first failing codeword with
a priority chain over all offsets, selected its base through the same chain,
and then added each offset's slot in the same cycle. The compaction's first
stage counted the uniform items with an adder tree behind the codeword moves.
The codebook's width bit, a single flop in the codebook registers, fanned out
to every leaf of the framing tree.

Fix (commit 434b70d). The placement stage became two stages, with a one-hot
first-failure search from a prefix OR. The uniform count moved one stage down
the compaction. The framing stage keeps local copies of the width and of the
block's starting room, one cycle behind the codebook registers, which change
only while the engine is empty. The engine's own bench passed at W = 28 with
unchanged cycles a block, and all twelve top-level runs passed.

=====  ========  ==========  ========
run    cells     WNS (ps)    TNS (ns)
=====  ========  ==========  ========
R12    65,137    -354.6      -56.5
R13    65,728    -47.8       -3.12
=====  ========  ==========  ========

R13 meets the placement goal of -50 ps but not zero. Its worst paths are the
framing stage's flags of broken codewords (-47.8 ps), the compaction's
uniform run (-38.9 ps), the detectors' entry lookup from the codebook
registers (-33.0 ps) and the stall into the window's queue (-28.2 ps). The
placed cells gather at about 60% density in the middle of the core, which is
the placer's target density, and leave bands along the east and west edges
empty. Hold at the fast corner (-9.8 ps) is left to repair after the clock
tree. Not run: clock tree, routing and everything after.
