Choice of the window width
==========================

W is set within 24 to 36 as the value nearest the partition's cell estimate
among those that meet 50 amplitudes a cycle at every codebook. Every width is
above the estimate (the engine alone is 44,903 cells at W = 28 and 49,777 at
W = 32 in the area mapping), so the choice is the smallest width that meets
the rate with the stalls included.

The top-level testbench was run at four widths on the same RTL (commit
32995cb with the parameter changed), with the sustained runs of the
specification:

====  =====================  ========================
W     570-bit codebook       600-bit uniform codebook
====  =====================  ========================
26    53,631                 50,000
28    57,094                 54,545
30    60,000                 57,094
32    63,098                 56,518
====  =====================  ========================

Figures are amplitudes of whole blocks per 1,000 cycles. In the engine's own
bench a 600-bit block takes 22.00 cycles at W = 28 and 24 at W = 26, with no
stall at all. At W = 26 the uniform codebook lands exactly on the goal, so a
single lost cycle a block (a queue collision, a reload) would miss it. We
therefore take W = 28. At W = 32 the top, not the engine, sets the uniform
rate.
