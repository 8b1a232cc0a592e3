R1: first synthesis and placement of the partition
==================================================

The first complete partition, at W = 32, was synthesized with the flow's
delay-oriented mapping (LVT and RVT) and placed at 48% of its synthesized
area. This run answers DR-10: the design is far above the specification's
estimate of 24,000 cells a partition.

===========================  ========
unit                         cells
===========================  ========
compaction (merge)           35,774
chain transfer functions     27,426
detector array               24,351
placement of items           9,989
window                       2,772
input queue                  2,345
framing loop                 1,902
codebook registers           1,676
packer                       1,433
output buffer                1,204
splitter                     1,037
whole partition              110,182
===========================  ========

The placed design missed by 346.8 ps (TNS -90.0 ns) on a 141.48 x 210.60 um
outline::

    Timing: setup WNS -346.8 ps, TNS -90034.3 ps (slow); hold WNS -11.0 ps, TNS -181.5 ps (fast)
    Design area 15233 um^2 52% utilization.

Diagnosis. Three structures were costly. The chain tree composed, for each
of the nine entry offsets, the exit, the framing totals and the full codeword
mask at every node, from one-bit leaves upward. The detectors encoded their
match to a binary index and looked up length, count and k*n - l through
16-to-1 multiplexers at every offset. The compaction network joined all W
offsets at 24 bits each.

Fix. The chain tree now carries exits only and the framing totals are built
on the chosen chain after the choice; the detectors keep one-hot entries;
compaction takes 16 codeword slots and sends heavier windows in passes. The
engine went from about 105,000 to 49,777 cells at W = 32 in the area mapping
(R3 has the placed figure on an intermediate revision).
