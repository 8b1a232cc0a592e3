Runs
====

Every run of the two levels so far, in order. Slack is at the slow corner
(SS, 0.63 V, 100 C) in ``func`` with 5% OCV and 30 ps setup uncertainty, and
hold at the fast corner with 8 ps. Up to R15 both are on estimated parasitics
before the clock tree; the stage column says where a later run's figures
come from (placement, clock tree, global route, or the final database with
extracted parasitics). Runs R1 to R11 were made on RTL revisions between
commits, while the engine and the top's control were being reworked, so the
last column names the commit they followed. Area is the placed cell and
macro area, with the flow's utilization of the core (the top's counts the
four partition abstracts).

=====  ============  ==  ========  ==========  ========  ========  =====  ===  =================  ===============
run    level         W   cells     WNS (ps)    TNS (ns)  hold      overf  DRC  area (um2), util   RTL
                         (synth)                         (ps)
=====  ============  ==  ========  ==========  ========  ========  =====  ===  =================  ===============
R1     pcdm_matcher  32  110,182   -346.8      -90.0     -11.0     --     --   15,233, 52%        after 70d2602
R2     pcdm_matcher  32  ~75,000   -817.4      -419.3    -8.7      --     --   11,288, 53%        after 70d2602
R3     pcdm_matcher  32  78,370    -334.1      -140.7    -9.6      --     --   11,674, 47%        after f5633e1
R4     pcdm_top      32  34,575    -1129.3     -105.6    -5.3      --     --   106,956, 82%       after f5633e1
R5     pcdm_top      32  --        -292.3      -16.1     --        --     --   --                 after 1d53a8f
R6     pcdm_top      32  --        -156.0      -1.34     --        --     --   --                 after 1d53a8f
R7     pcdm_top      32  --        -85.7       -1.29     -9.0      --     --   106,956, 82%       after 1d53a8f
R8     pcdm_top      32  --        -43.2       -0.36     -4.8      --     --   106,965, 82%       after 1d53a8f
R9     pcdm_top      32  --        -38.9       -1.98     --        --     --   --                 after 1d53a8f
R10    pcdm_top      32  --        -119.7      -0.35     --        --     --   --                 after 1d53a8f
R11    pcdm_top      32  33,174    -22.9       -0.03     -4.7      --     --   --                 3c30323
R12    pcdm_matcher  28  65,137    -354.6      -56.5     -9.8      --     --   10,272, 46%        3c30323
R13    pcdm_matcher  28  65,728    -47.8       -3.12     -9.8      --     --   10,307, 46%        434b70d
R14    pcdm_top      28  33,174    -142.5      -8.73     +0.5      --     --   97,503, 82%        434b70d
R15    pcdm_top      28  32,870    -33.4       -0.27     -4.7      --     --   97,477, 82%        7ffdeb7
R16    pcdm_matcher  28  65,728    -17.3       -0.99     +6.4      --     --   11,075, 49%        434b70d, tree
R17    pcdm_matcher  28  64,047    -57.4       -6.74     -8.7      --     --   10,002, 46%        aa682d2, place
R17    pcdm_matcher  28  64,047    -3.0        -0.012    +6.6      --     --   10,709, 49%        aa682d2, tree
R17    pcdm_matcher  28  64,047    -0.9        -0.001    +9.8      0      --   --                 aa682d2, groute
R17    pcdm_matcher  28  64,047    -35.6       -1.02     +2.2      0      1    10,735, 49%        aa682d2, final
R18    pcdm_top      28  32,864    -113.0      -26.12    -14.1     --     --   94,953, 81%        b83b472, place
R18    pcdm_top      28  32,864    -232.0      -89.58    +8.0      --     --   95,212, 82%        b83b472, tree
R18    pcdm_top      28  32,864    -94.8       -30.58    +9.9      0      --   95,237, 82%        b83b472, groute
R18    pcdm_top      28  32,864    -6.2        -0.022    -0.7      0      0    95,237, 82%        b83b472, final
R19    pcdm_top      28  32,864    +9.8        0         +4.9      0      0    95,238, 82%        b83b472, ECO
R20    pcdm_matcher  28  63,934    -28.9       -2.53     -9.1      --     --   10,013, 46%        aa682d2, place
R20    pcdm_matcher  28  63,934    +15.9       0         +7.4      --     --   10,647, 49%        aa682d2, tree
R20    pcdm_matcher  28  63,934    +29.1       0         +9.6      0      --   10,680, 49%        aa682d2, groute
R20    pcdm_matcher  28  63,934    -5.5        -0.006    -3.3      0      1    10,680, 49%        aa682d2, final
R21    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   --                 aa682d2, place
R21    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   --                 aa682d2, tree
R21    pcdm_matcher  28  63,934    +27.7       0         +9.7      0      --   10,707, 49%        aa682d2, groute
R21    pcdm_matcher  28  63,934    +4.9        0         -5.8      0      0    10,707, 49%        aa682d2, final
R21    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,746, 49%        aa682d2, ECO
R22    pcdm_top      28  32,277    -70.6       -4.94     -17.6     --     --   --                 da35483, place
R22    pcdm_top      28  32,277    -1.4        -0.003    -10.6     --     --   --                 da35483, tree
R22    pcdm_top      28  32,277    +0.7        0         +9.6      0      --   --                 da35483, groute
R22    pcdm_top      28  32,277    -18.4       -0.020    -5.5      0      0    --                 da35483, final
R22    pcdm_top      28  32,277    +0.2        0         +5.1      0      0    95,245, 82%        da35483, ECO
R23    pcdm_top      28  32,277    -1.4        -0.003    -10.6     --     --   --                 da35483, tree
R23    pcdm_top      28  32,277    +0.4        0         +9.4      0      --   --                 da35483, groute
R23    pcdm_top      28  32,277    -12.0       -0.044    -0.2      0      0    --                 da35483, final
R23    pcdm_top      28  32,277    -2.4        -0.002    +2.0      0      0    95,258, 82%        da35483, ECO
R24    pcdm_top      28  32,277    -178.3      -33.14    -17.2     --     --   95,005, 81%        da35483, place
R24    pcdm_top      28  32,277    +20.4       0         +6.5      --     --   95,210, 82%        da35483, tree
R24    pcdm_top      28  32,277    -34.2       -1.78     +10.0     0      --   95,242, 82%        da35483, groute
R24    pcdm_top      28  32,277    -40.5       -1.66     -6.1      0      0    95,242, 82%        da35483, final
R24    pcdm_top      28  32,277    -8.4        -0.016    +5.3      0      0    95,246, 82%        da35483, ECO
R25    pcdm_top      28  32,277    +7.1        0         +5.3      0      0    95,245, 82%        da35483, ECO
R26    pcdm_top      28  32,277    +22.1       0         +9.2      0      0    95,253, 82%        da35483, ECO
R27    pcdm_top      28  32,277    +26.9       0         +6.4      0      0    95,255, 82%        da35483, ECO
R28    pcdm_top      28  32,277    +24.7       0         +6.3      0      0    95,255, 82%        da35483, ECO
R29    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   10,018, 46%        e8f7745, place
R29    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   10,675, 49%        e8f7745, tree
R29    pcdm_matcher  28  63,934    +28.5       0         +10.0     0      --   10,711, 49%        e8f7745, groute
R29    pcdm_matcher  28  63,934    -2.4        -0.003    -0.9      0      0    10,711, 49%        e8f7745, final
R30    pcdm_top      28  33,175    -81.5       -0.61     -14.7     --     --   95,116, 82%        2736e42, place
R30    pcdm_top      28  33,175    -18.2       -0.018    -10.5     --     --   95,326, 82%        2736e42, tree
R30    pcdm_top      28  33,175    +15.2       0         +10.0     0      --   95,370, 82%        2736e42, groute
R30    pcdm_top      28  33,175    -9.9        -0.010    -11.3     0      0    95,370, 82%        2736e42, final
R31    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   10,018, 46%        976911d, place
R31    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   10,675, 49%        976911d, tree
R31    pcdm_matcher  28  63,934    +28.5       0         +10.0     0      --   10,711, 49%        976911d, groute
R31    pcdm_matcher  28  63,934    -2.4        -0.003    -0.9      0      0    10,711, 49%        976911d, final
R32    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   10,018, 46%        44c4709, place
R32    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   10,675, 49%        44c4709, tree
R32    pcdm_matcher  28  63,934    +28.5       0         +10.0     0      --   10,711, 49%        44c4709, groute
R32    pcdm_matcher  28  63,934    -2.4        -0.003    -0.9      0      0    10,711, 49%        44c4709, final
R33    pcdm_matcher  28  63,934    +6.5        0         +6.8      0      0    10,757, 49%        d2da2b5, ECO
R34    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   10,018, 46%        b620772, place
R34    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   10,675, 49%        b620772, tree
R34    pcdm_matcher  28  63,934    +27.7       0         +9.7      0      --   10,707, 49%        b620772, groute
R34    pcdm_matcher  28  63,934    +4.9        0         -5.8      0      0    10,707, 49%        b620772, final
R34    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,763, 49%        daec890, ECO
R34    pcdm_top      28  33,119    -139.2      -38.72    -23.4     --     --   95,126, 82%        daec890, place
R34    pcdm_top      28  33,119    -74.6       -0.21     +7.7      --     --   95,346, 82%        daec890, tree
R34    pcdm_top      28  33,119    -79.5       -0.16     +10.0     0      --   95,374, 82%        daec890, groute
R34    pcdm_top      28  33,119    -45.4       -0.083    +0.2      0      0    95,374, 82%        daec890, final
R34    pcdm_top      28  33,119    -51.0       -0.068    +9.2      0      0    95,392, 82%        daec890, ECO
R35    pcdm_top      28  33,119    -139.2      -38.35    -23.4     --     --   95,127, 82%        7a77c8b, place
R35    pcdm_top      28  33,119    +21.6       0         +7.7      --     --   95,346, 82%        7a77c8b, tree
R35    pcdm_top      28  33,119    +20.7       0         +10.0     0      --   95,367, 82%        7a77c8b, groute
R36    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   10,018, 46%        7a77c8b, place
R36    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   10,675, 49%        7a77c8b, tree
R36    pcdm_matcher  28  63,934    +27.7       0         +9.7      0      --   10,707, 49%        7a77c8b, groute
R36    pcdm_matcher  28  63,934    +4.9        0         -5.8      0      0    10,707, 49%        7a77c8b, final
R36    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,763, 49%        7a77c8b, ECO
R36    pcdm_top      28  33,119    -139.2      -38.35    -23.4     --     --   95,127, 82%        7a77c8b, place
R36    pcdm_top      28  33,119    +21.6       0         +7.7      --     --   95,346, 82%        7a77c8b, tree
R36    pcdm_top      28  33,119    +20.7       0         +10.0     0      --   95,367, 82%        7a77c8b, groute
R36    pcdm_top      28  33,119    -11.2       -0.044    -12.6     0      0    95,367, 82%        7a77c8b, final
R36    pcdm_top      28  33,119    -37.8       -0.038    +9.6      0      0    95,387, 82%        7a77c8b, ECO
R37    pcdm_top      28  33,119    +26.1       0         +10.0     0      0    95,396, 82%        401e10c, timing round
R38    pcdm_top      28  33,135    -52.5       -2.40     -22.4     --     --   95,123, 82%        401e10c, place
R38    pcdm_top      28  33,135    +19.9       0         -8.0      --     --   95,328, 82%        401e10c, tree
R38    pcdm_top      28  33,135    +20.2       0         +9.2      0      --   95,383, 82%        401e10c, groute
R38    pcdm_top      28  33,135    -17.1       -0.041    -3.9      0      0    95,383, 82%        401e10c, final
R39    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   10,018, 46%        16e02d0, place
R39    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   10,675, 49%        16e02d0, tree
R39    pcdm_matcher  28  63,934    +27.7       0         +9.7      0      --   10,707, 49%        16e02d0, groute
R39    pcdm_matcher  28  63,934    +4.9        0         -5.8      0      0    10,707, 49%        16e02d0, final
R39    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,763, 49%        16e02d0, ECO
R39    pcdm_top      28  33,135    -52.5       -2.40     -22.4     --     --   95,123, 82%        16e02d0, place
R39    pcdm_top      28  33,135    +19.9       0         -8.0      --     --   95,328, 82%        16e02d0, tree
R39    pcdm_top      28  33,135    +20.2       0         +9.2      0      --   95,383, 82%        16e02d0, groute
R39    pcdm_top      28  33,135    -17.1       -0.041    -3.9      0      0    95,383, 82%        16e02d0, final
R39    pcdm_top      28  33,135    +24.3       0         +5.4      0      0    95,396, 82%        16e02d0, ECO
R40    pcdm_top      28  33,135    +24.3       0         +5.4      0      0    95,396, 82%        401e10c, ECO
R41    pcdm_matcher  28  63,934    -23.5       -0.99     -9.7      --     --   10,018, 46%        9f6084e, place
R41    pcdm_matcher  28  63,934    +25.7       0         +7.6      --     --   10,675, 49%        9f6084e, tree
R41    pcdm_matcher  28  63,934    +28.5       0         +10.0     0      --   10,711, 49%        9f6084e, groute
R41    pcdm_matcher  28  63,934    -2.4        -0.003    -0.9      0      0    10,711, 49%        9f6084e, final
R41    pcdm_matcher  28  63,934    +6.5        0         +6.8      0      0    10,757, 49%        9f6084e, ECO
R41    pcdm_top      28  33,135    -90.4       -3.56     -24.7     --     --   95,117, 82%        9f6084e, place
R41    pcdm_top      28  33,135    +24.0       0         +8.8      --     --   95,321, 82%        9f6084e, tree
R41    pcdm_top      28  33,135    +20.4       0         +10.0     0      --   95,349, 82%        9f6084e, groute
R41    pcdm_top      28  33,135    -19.0       -0.033    -10.0     0      0    95,349, 82%        9f6084e, final
R41    pcdm_top      28  33,135    +9.8        0         +8.0      0      0    95,373, 82%        9f6084e, ECO
R42    pcdm_matcher  28  63,934    +6.5        0         +6.8      0      0    10,757, 49%        e0e79ff, ECO
R42    pcdm_top      28  33,135    +9.8        0         +8.0      0      0    95,373, 82%        e0e79ff, ECO
R43    pcdm_top      28  33,245    -40.5       -0.53     +8.0      0      0    95,384, 82%        1.1 ECO, routed
R44    pcdm_top      28  33,245    -11.9       -0.07     +7.9      0      0    95,384, 82%        1.1 ECO, routed
R44    pcdm_top      28  33,245    +10.8       0         +7.9      0      0    95,384, 82%        1.1 ECO, timing
R45    pcdm_top      28  33,245    +10.8       0         +8.0      0      0    95,384, 82%        1.1 ECO, hold step
R46    pcdm_top      28  33,245    +10.8       0         +8.0      0      0    95,384, 82%        1.1 ECO, goals from start
R47    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,763, 49%        7453d78, ECO
R47    pcdm_top      28  33,135    +24.3       0         +5.4      0      0    95,396, 82%        7453d78, ECO
R47    pcdm_top      28  33,245    +23.4       0         +3.5      0      0    95,407, 82%        1.1 ECO, routed
R48    pcdm_top      28  33,245    +23.2       0         +5.4      0      0    95,407, 82%        1.1 ECO, routed
R48    pcdm_top      28  33,245    +24.6       0         +5.4      0      0    95,407, 82%        1.1 ECO, timing
R50    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,763, 49%        2240fd8, ECO
R50    pcdm_top      28  33,135    +24.3       0         +5.4      0      0    95,396, 82%        2240fd8, ECO
R50    pcdm_top      28  33,245    +23.2       0         +5.4      0      0    95,407, 82%        1.1 ECO, routed
R50    pcdm_top      28  33,245    +24.6       0         +5.4      0      0    95,407, 82%        1.1 ECO, timing
R51    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,763, 49%        62b3cd3, ECO
R51    pcdm_top      28  33,135    +24.3       0         +5.4      0      0    95,396, 82%        62b3cd3, ECO
R51    pcdm_top      28  32,969    +23.2       0         +5.4      0      0    95,407, 82%        1.2 ECO, routed
R51    pcdm_top      28  32,969    +24.6       0         +5.4      0      0    95,407, 82%        1.2 ECO, timing
R52    pcdm_matcher  28  63,934    +6.5        0         +6.8      0      0    10,757, 49%        59d8aa2, ECO
R52    pcdm_top      28  33,135    +9.8        0         +8.0      0      0    95,373, 82%        59d8aa2, ECO
R52    pcdm_top      28  32,969    -15.2       -0.133    +8.0      0      0    95,384, 82%        1.2 ECO, routed
R52    pcdm_top      28  32,969    +10.6       0         +8.0      0      0    95,384, 82%        1.2 ECO, timing
R53    pcdm_matcher  28  63,934    +8.4        0         +7.1      0      0    10,763, 49%        767b935, ECO
R53    pcdm_top      28  33,135    +24.3       0         +5.4      0      0    95,396, 82%        767b935, ECO
R53    pcdm_top      28  32,969    +23.2       0         +5.4      0      0    95,407, 82%        1.2 ECO, routed
R53    pcdm_top      28  32,969    +24.6       0         +5.4      0      0    95,407, 82%        1.2 ECO, timing
=====  ============  ==  ========  ==========  ========  ========  =====  ===  =================  ===============

Records of the runs that decided something: R1 (first synthesis and the
engine's size), R2 (the engine's stall path), R4 to R11 (control depth at the
top), R12 and R13 (the engine's placed long paths), R14 and R15 (the top on the
W = 28 partition), R16 and R17 (the partition's first clock trees), R17 and
R18 (the first full pass to GDS and sign-off), R20 and R21 (closing the
partition), R22 and R23 (the top on the signed-off partition), R24 to R28
(the top's synthesis names, the partition's input slew budget, and the
ECO's hold buffers, margins and port registers), R29 to R31 (the
interleaver change, the views' derates, the ECO's routing and the first
closure attempt), R32 and R33 (the closing run and the ECO's marker rounds), R34 (the
closing run of both levels), R35 to R38 (the scan head, the closing run
as one command, and the ECO's timing round), R39 and R40 (the closing run
that signs both levels off, and the hand-off build's fixes), R41 (the
release run of release 1.0), R42 to R46 (1.0 rebuilt, and the in-use ECO
of release 1.1), R47 to R50 (the release runs of release 1.1, the ECO on
R39's layout), R51 and R52 (the answer fix and the release run of release
1.2), R53 (the release run of release 1.2 that signs it off), and the window width. The
sign-off runs write their figures to ``signoff.csv``.
