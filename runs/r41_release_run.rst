R41: the release run of release 1.0
===================================

Release 1.0 is commit 9f6084e. Its design and flow are those of commit
16e02d0, which the closing run R39 signed off; the commits between them
change only run records, the README and the documents. R41 is the release
run that the hand-off asks for: ``make signoff``, one command, from a
clean clone of 9f6084e with an empty build folder, at eight threads a run,
and then ``signoff run --release`` on its build at both levels, each with
its own output folder. This record gives the tool's lines, the figures
that differ from R39 and why, the list of hand-off files with their sizes
and checksums, and what did not run.

How R41 was run
---------------

The clone was taken at 03:27 and ``make signoff`` started at once; it
ended at 07:53 after 4 h 26 min with ``signoff: every step passed``. Nothing else ran beside it except the partition's
``signoff run --release`` (four cores), which started when the
partition's sign-off had passed and ran beside the top's flow and the
top's sign-off. The top's ``signoff run --release`` ran after the top's sign-off, beside
the hand-off build's last minutes.

The partition
~~~~~~~~~~~~~

The partition's flow took 2 h 13 min from synthesis to its views:

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -23.5 ps   -9.7 ps    10,018 um2, 46%
tree    +25.7 ps   +7.6 ps    10,675 um2, 49%
groute  +28.5 ps   +10.0 ps   10,711 um2, 49%
final   -2.4 ps    -0.9 ps    10,711 um2, 49%
ECO     +6.5 ps    +6.8 ps    10,757 um2, 49%
======  =========  =========  ===============

These are not R39's figures from the tree stage on; they are those of R32
and R33, the other of the two sets of partition figures that earlier runs
gave with the same settings and threads (README, open items). R41 shows
where the two sets part. Synthesis, floorplan, placement and the tree
database before the tree stage's repairs (``4_1_tree.odb``) are byte for
byte R39's (``md5sum``), and the tree stage's log is R39's line for line
but one: the detailed placement after hold repair mirrored 18,028 cells
where R39's mirrored 18,027 (``DPL-0020``). From the same input database,
at the same eight threads, the mirroring step is therefore not repeatable,
and one cell's orientation is enough to move global routing (via counts
differ from there on) and the rest of the flow. The cause inside the step
was not traced further, and the flow was not changed: a change would need
another closing run.

The ECO made 450 new or resized cells; one net was rerouted because a
scan-enable pin had no access point, detailed routing left 7 markers, and
the marker round took 13 nets' wires off and routed them again to 0
markers. Routed and extracted, the ECO read +6.5 ps of setup and +6.8 ps
of hold, as R33 did on R32's final database; the timing round read
+6.5 ps and changed nothing ("ECO timing: setup +6.5 ps in func at the
slow corner, nothing to repair").

The partition's ``signoff run --record``, beside the top's flow, 31 min::

    SIGNOFF PASS pcdm_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_amps_per_kcycle=57142 bench_amps_per_kcycle_uniform=54545 bench_amps_per_kcycle_lowest=54545 synth_cells=63931 die_area_um2=22472 core_area_um2=21816 cell_area_um2=9596.5 wire_length_um=4.0484e+05 power_mw=29.077 period_ns=1 setup_slack_ns=0.006522 hold_slack_ns=0.006836 timed_endpoints=40677 exceptions=2 excepted_endpoints=0

From its report: setup in ``func`` +6.5 ps at SS, +242.3 ps at TT,
+311.4 ps at FF, in ``shift`` +4612.7 ps at SS; hold +6.8 ps at FF,
+14.5 ps at TT, +25.5 ps at SS in both modes; static drop 0.79%
(5.52 mV); power 29.08 mW (SRAMs 12.98 mW, clock 4.53 mW); DRC 0
violations beyond the 17,439 markers of the stock classes, 0 router
markers; clock latency 313 ps, skew 60 ps, slew 48.6 ps at TT, port skew
40.8 ps; mutants 93% (28 of 30), control 100%; lines and branches 100%;
70,699 placed cells, 9,966 registers. The lock check is not applicable in
the clone, which has no copy of the locked limits beside it; the clone's
limit files are those of the lock, unchanged since they were last copied.

The top
~~~~~~~

The top synthesized to 33,135 cells, and its flow took 1 h 8 min from
synthesis to the ECO's GDS, on the partition views of this run (mean
register latency 273.6 ps at SS, against 274.3 ps in R39):

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -90.4 ps   -24.7 ps   95,117 um2, 82%
tree    +24.0 ps   +8.8 ps    95,321 um2, 82%
groute  +20.4 ps   +10.0 ps   95,349 um2, 82%
final   -19.0 ps   -10.0 ps   95,349 um2, 82%
ECO     +9.8 ps    +8.0 ps    95,373 um2, 82%
======  =========  =========  ===============

The stitch logged, for each core chain, "head flop, 4 partitions, then
505 to 512 flops", with no buffer removed. Global routing had no overflow
and detailed routing left no marker. From global routing to the final
database setup lost 39.4 ps (R39: 37.3 ps). The ECO moved two port
registers to nearer leaves for port skew, upsized the two clock leaf
buffers over 55 ps of estimated slew at TT (BUFx12 to BUFx16f), buffered
``scan_out[8]``, and made 259 new or resized cells, 225 of them hold
buffers; its route went from 1,252 markers to 0 in four passes. Routed and
extracted it read +9.8 ps of setup and +8.0 ps of hold, and the timing
round, which repairs only a miss, read +9.8 ps and changed nothing. The
top's ``signoff run --record``, 63 min, most of it drc::

    SIGNOFF PASS pcdm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: bench_amps_per_kcycle=57142 bench_amps_per_kcycle_uniform=54545 bench_amps_per_kcycle_lowest=54545 synth_cells=33129 die_area_um2=1.1819e+05 core_area_um2=1.1658e+05 cell_area_um2=4710.1 wire_length_um=3.9182e+05 power_mw=133.81 period_ns=1 setup_slack_ns=0.009848 hold_slack_ns=0.007959 timed_endpoints=20016 exceptions=8 excepted_endpoints=1772 max_delays_ns=1

From its report: setup in ``func`` +9.8 ps at SS (lane output
``u_distributor.g_lane[0].u_lane.out_data[41]`` into ``u_matcher2``
through the slow view; flat timing reads this crossing at +43.8 ps),
+173.4 ps at TT, +252.0 ps at FF, in ``shift`` +302.4 ps at SS; hold
+8.0 ps at FF (codebook store write data into its SRAM, an estimate on
the SRAM's typical-only view), +16.6 ps at TT, +27.9 ps at SS in both
modes; static drop 1.65% on VSS (11.5 mV) and 1.36% on VDD; power
133.8 mW; DRC 0 violations beyond the 147,242 markers of the stock
classes on 244 of the 1,219 windows, 0 router markers; clock latency
419 ps, skew 79 ps, port skew 40.5 ps; mutants 100% (30 of 30, 2 proved
equivalent), control 90% (18 of 20; survivors 92 and 101, as in R39);
lines 99.5%, branches 99.0%; 36,202 placed cells.

The worst clock slew at TT is 59.7 ps, at
``u_distributor.job_rotate[0][5]`` on ``clknet_leaf_35_clk_regs``, 0.3 ps
inside the limit of 60 ps (R39: 40.8 ps). That leaf also clocks the
codebook store's second SRAM. The ECO's clock-slew step listed the
distributor registers at 56.9 to 57.3 ps and the SRAM pin at 62.0 ps
(estimated) and upsized the leaf's buffer; the far registers read 59.7 ps
once extracted, the SRAM pin 64.7 ps (macro clock pins are not under the
register limit). The step does not split a leaf or move a register unless
another leaf is less than half as far; a split of this leaf is the fix
that a later build should carry.

Own checks
~~~~~~~~~~

=========================  ======  ==============================================
check                      result  figure
=========================  ======  ==============================================
scan shift, partition      pass    8 chains, 9,966 flops, 1,546 cycles
scan shift, top            pass    9 chains, 44,450 flops, 5,797 cycles
four-state, RTL            pass    both levels, 0 unknown samples
four-state, netlists       pass    both routed netlists, 0 unknown samples
read to output latency     pass    37 runs, 13,935 reads, 5 to 6 cycles
block latency              pass    4 x 512 blocks equal to the derivation;
                                   76 cycles at 570 bits, 77 at 600 bits
queue reserve              pass    600 words in order, 134 sent while held
cells                      pass    4 netlists, 0 misses, 0 of 318,998 SLVT
routed floorplan           pass    both levels, 0 misses
flat timing                pass    every mode and corner (below)
hand-off                   pass    both levels, SDC check 0.00 ps (below)
=========================  ======  ==============================================

Flat timing, both routed netlists with their SPEF, every partition slot
filled::

    FLAT func slow: setup 6.5 ps (TNS 0.0), hold 25.5 ps (TNS 0.0); setup crossings: top->partition 43.8, partition->top 39.9, partition->partition 83.3; latency spread 137.2 ps; 0 floating drivers
    FLAT func fast: setup 235.2 ps (TNS 0.0), hold 6.8 ps (TNS 0.0); hold crossings: top->partition 18.8, partition->top 21.2, partition->partition 189.8; latency spread 108.0 ps; 0 floating drivers
    FLAT shift slow: setup 599.7 ps (TNS 0.0), hold 30.9 ps (TNS 0.0); setup crossings: top->partition 9043.8, partition->top 9039.9; latency spread 137.2 ps; 0 floating drivers
    FLAT shift fast: setup 809.3 ps (TNS 0.0), hold 8.0 ps (TNS 0.0); hold crossings: top->partition 18.8, partition->top 29.4; latency spread 108.0 ps; 0 floating drivers

The worst flat setup and hold, +6.5 ps and +6.8 ps, are the partition's
own paths; every crossing has more.

The hand-off build
~~~~~~~~~~~~~~~~~~

``make handoff`` ran last in the own checks, 1,427 s (partition 876 s, top
543 s), and ended ``HANDOFF PASS``. The SDC check, the stand-alone SDC of
each mode and corner in a fresh session on the hand-off netlist and SPEF
against the project's SDC::

    level         mode   corner  setup hand-off setup project   diff hold hand-off hold project   diff
    pcdm_matcher  func   slow              6.52          6.52  +0.00         25.45        25.45  +0.00
    pcdm_matcher  func   fast            311.44        311.44  +0.00          6.84         6.84  +0.00
    pcdm_matcher  shift  slow           4612.73       4612.73  +0.00         25.45        25.45  +0.00
    pcdm_matcher  shift  fast           4811.44       4811.44  +0.00          6.84         6.84  +0.00
    HANDOFF SDC pcdm_matcher: PASS (largest difference 0.00 ps, limit 1.0 ps)
    pcdm_top      func   slow              9.85          9.85  +0.00         27.91        27.91  +0.00
    pcdm_top      func   fast            251.99        251.99  +0.00          7.96         7.96  +0.00
    pcdm_top      shift  slow            302.41        302.41  +0.00         27.91        27.91  +0.00
    pcdm_top      shift  fast            659.63        659.63  +0.00          7.96         7.96  +0.00
    HANDOFF SDC pcdm_top: PASS (largest difference 0.00 ps, limit 1.0 ps)

The hand-off's static drop is its own analysis, not sign-off's: the
typical corner in ``func`` with the timer's default (vectorless)
activity, 45.8 mW on a partition and 236 mW on the whole block against
the workload run's 29.1 and 133.8 mW. It reads the partition at 0.92% on
VDD and 0.78% on VSS, and the top at 1.81% on VDD and 2.14% on VSS, the
last above the top's 2% share; sign-off's analysis, on the workload's
activity, reads 1.65% there.

The hand-off files, sizes in bytes and SHA-256 (``build/handoff/manifest.txt``)::

    file                                                                            bytes  sha256
    build/handoff/pcdm_matcher/inputs.txt                                             326  dbf94e2d22ced4408e165b1be01ea46070be244b862b422db1b53dfa442640d2
    build/handoff/pcdm_matcher/ir/VDD.rpt                                             387  95c86454a94c4db2a2b1b769c7c2e622fb55275989fd032bcb5388b76fbe3c09
    build/handoff/pcdm_matcher/ir/VDD_map.csv                                        2994  39676df13f7a962fc79db2c907b961be317f5a8d3045d49572ce8a004f49eaab
    build/handoff/pcdm_matcher/ir/VDD_voltage.csv                                21773908  803196c3ea962efa9056d8093535d1d264bb8c8ef7f67308fe4f92f89716dca8
    build/handoff/pcdm_matcher/ir/VSS.rpt                                             387  ca185f1104a0b7ef5be49e2d85bba94ab4f0268c6a0ecaa25f5d1c14083ffac1
    build/handoff/pcdm_matcher/ir/VSS_map.csv                                        2994  46a961f3d157e5454f347f1bb17286d8aa8201fdf7b5649a6560d75392a3d8b9
    build/handoff/pcdm_matcher/ir/VSS_voltage.csv                                21773967  705f85e415a726acc977af4e6cb0fe5dd2c12626c0a2bc54758699fbb07989c2
    build/handoff/pcdm_matcher/ir/power.rpt                                           840  ed3cf57ff279a3064e221afc1f283ac106f0cd4ee99de9153c5ab1f6ec25ca2a
    build/handoff/pcdm_matcher/ir/power.txt                                            11  af31720c1e2e73e18df4f02e93775cbf38bde0a1d45811f432fe7f4fee1af442
    build/handoff/pcdm_matcher/pcdm_matcher.gds                                 121666808  13f1b6e38dfa5bece56ca94da2381a7a469158bd02941e831261eb40d08e58e2
    build/handoff/pcdm_matcher/pcdm_matcher.lef                                     52631  1a36b06090de33981c1e13141124d2ede3433963fb36c2a360da8066c326cbe0
    build/handoff/pcdm_matcher/pcdm_matcher.odb                                 197979527  9f4bb429495213293a7b184c297743388b5fb68631bdc12c3e0b0943c51f9ef1
    build/handoff/pcdm_matcher/pcdm_matcher.v                                    24732997  69a21bc8e7675b27e75708aa7524b67a9a82f965f1fffbe977b330c86b8d1e67
    build/handoff/pcdm_matcher/pcdm_matcher_fast.lib                               261978  ae0f28782b3a3c54db480fd4955412e813485550bd0b277ff724d83e4015706f
    build/handoff/pcdm_matcher/pcdm_matcher_fast.spef                           132845584  253a05f70e10956f82bf55558cbd66753e8009278807bdea668994a4a74bd39c
    build/handoff/pcdm_matcher/pcdm_matcher_func_fast.sdc                          137639  78650270829e046ab0ea0c1a21fe2dc67106c7272901373aac46b6e67d03ff94
    build/handoff/pcdm_matcher/pcdm_matcher_func_slow.sdc                          137639  b7e92c7972a8126c86af31b87fd229676f1100517c3edc0673c42edbe9298337
    build/handoff/pcdm_matcher/pcdm_matcher_func_typical.sdc                       138276  4a0855708f47077b6abd19f73e7aa11b4d2bcea59ce0b4921cb8920173e906dc
    build/handoff/pcdm_matcher/pcdm_matcher_latency.txt                                 6  5fbf291aa4877906fc233eeaf2711ce88f13bb8ff97aec32934a2940d6c6f5ed
    build/handoff/pcdm_matcher/pcdm_matcher_pg.v                                 36124915  7c29a39612aa46968d4c940255800314294982353db809d5554759964d36f14b
    build/handoff/pcdm_matcher/pcdm_matcher_shift_fast.sdc                         141403  da8724a0e76573bb2557c8f841f5fee04553e9ebe8f22b98e3132aee3391ac5f
    build/handoff/pcdm_matcher/pcdm_matcher_shift_slow.sdc                         141403  5ef6bbcfe8d787c0d27a0d8c4e6c4661c3b19d45b9614f3b80e1f98a9646c03d
    build/handoff/pcdm_matcher/pcdm_matcher_shift_typical.sdc                      142040  b10c0037b6e7c46fb38a1ac29b6c522bd972bf6c50a4a1634b40d1d2c2c492c0
    build/handoff/pcdm_matcher/pcdm_matcher_slow.lib                               262365  ee33f884387e9fbc4baf34de46b18ee108d2d7fb77b8d85e6a83dd331db3bf1b
    build/handoff/pcdm_matcher/pcdm_matcher_slow.spef                           132845584  253a05f70e10956f82bf55558cbd66753e8009278807bdea668994a4a74bd39c
    build/handoff/pcdm_matcher/pcdm_matcher_typical.lib                            262354  20823f26781b881f600aa87d1388b7461c2f1d801969d7d91ebdce32a9e28af7
    build/handoff/pcdm_matcher/pcdm_matcher_typical.spef                        132845584  253a05f70e10956f82bf55558cbd66753e8009278807bdea668994a4a74bd39c
    build/handoff/pcdm_matcher/reports/gds.txt                                        117  92184107c68b7c1fb0dc3121d20251511627d08b4c9bd33570574dc743bb550c
    build/handoff/pcdm_matcher/summary.txt                                           4545  00d11cd7e775296fe55284c7701a5d47c0ebff405ffac3e33cfe026b88847f1d
    build/handoff/pcdm_matcher/times.txt                                             1220  0704a726608a09afa2c2473734d9e0cee8dc0c6aeca13d7e9852b92542b05670
    build/handoff/pcdm_matcher/timing/func_fast_clock_latency.rpt                     523  7a5083c5e2a194509292517df57bbe8e1f8864aeadeb4f5f1cec5cc0ad508b00
    build/handoff/pcdm_matcher/timing/func_fast_clock_skew.rpt                        399  6b1a6eea2bf16f51f3d43032bd02fca1dbf28833823a25c250c4b772ca3a1b54
    build/handoff/pcdm_matcher/timing/func_fast_hold.rpt                            48657  444b71e0f437d700bfc9182219ec1486e7485ebdee49b9067ed92f44ad96378c
    build/handoff/pcdm_matcher/timing/func_fast_port_registers.txt                  30737  8e4a99e67b0d34f0c387354f5fc80cefde5b90887d53a3456bbfb8b5f3df253a
    build/handoff/pcdm_matcher/timing/func_fast_setup.rpt                           51557  f3d90b1f15bfb2ac01464d1a41ce311d681a2d4e8d04942db1c9d25e9bca2c87
    build/handoff/pcdm_matcher/timing/func_fast_summary.txt                           222  062a0a501d5698597b4388b7cdda2fbe0987249e5cda2f6ca55898e28dc533a8
    build/handoff/pcdm_matcher/timing/func_slow_clock_latency.rpt                     525  566a764170a06397756eaf2eed36d3a70d3fde79450c832cdabc7e55f4f7f4fa
    build/handoff/pcdm_matcher/timing/func_slow_clock_skew.rpt                        419  803d26d8b2a35b8c32dd41b064e6ad74f5448ff6717fc90cf30bd0e9b01bdf47
    build/handoff/pcdm_matcher/timing/func_slow_hold.rpt                            43857  3ab82114dc359eab2a0542f2d50b34ff226f06d52f8ef16722a0e88d688c1834
    build/handoff/pcdm_matcher/timing/func_slow_port_registers.txt                  30737  7a21350ba106ede14c75fee2c6fb9212e73db0375f68f3044f2d61d575fee128
    build/handoff/pcdm_matcher/timing/func_slow_setup.rpt                           63286  a2a17348c1227b42d1bbb97f42c99d62f3d28e9de916e0c5ba312118061bfc0b
    build/handoff/pcdm_matcher/timing/func_slow_summary.txt                           221  275169277f02f24c08d8e1c5bdffd354c0b2d1621ec83c8c2a4b019ce6b747f9
    build/handoff/pcdm_matcher/timing/func_typical_clock_latency.rpt                  523  e0dcd75d1a9275746d966a79270ee686d093463650f227db3ae3fede7c47536a
    build/handoff/pcdm_matcher/timing/func_typical_clock_skew.rpt                     419  e8c597d9a10bbe8ef5a1dd6149404f1631138f2e66358c0d1eacae8d65290100
    build/handoff/pcdm_matcher/timing/func_typical_hold.rpt                         45558  8b2c9570aae1936678f3d4a40a997e16225ec7cab908d88b5e103c0a8a6572d7
    build/handoff/pcdm_matcher/timing/func_typical_port_registers.txt               30737  fd2b1fd3865558f8d80611a92c271406744fd881a017fb8b0c77ca688e7539b9
    build/handoff/pcdm_matcher/timing/func_typical_setup.rpt                        52190  d27f8525d52812e0d07c1c9fe890f5adace7734308ba9a78dcc3569a4cb72c1a
    build/handoff/pcdm_matcher/timing/func_typical_summary.txt                        229  3edf170bad5ce7c68ba644e5419e03761a6190e7bf08f1bb91c30b88208c8c4a
    build/handoff/pcdm_matcher/timing/sdc_check.txt                                   569  a139e6153e3d3ddf1abcfbe10bd779ae495a64604601f731ec8d5168015051e2
    build/handoff/pcdm_matcher/timing/shift_fast_clock_latency.rpt                    523  7a5083c5e2a194509292517df57bbe8e1f8864aeadeb4f5f1cec5cc0ad508b00
    build/handoff/pcdm_matcher/timing/shift_fast_clock_skew.rpt                       399  6b1a6eea2bf16f51f3d43032bd02fca1dbf28833823a25c250c4b772ca3a1b54
    build/handoff/pcdm_matcher/timing/shift_fast_hold.rpt                           48657  444b71e0f437d700bfc9182219ec1486e7485ebdee49b9067ed92f44ad96378c
    build/handoff/pcdm_matcher/timing/shift_fast_port_registers.txt                 30737  8e4a99e67b0d34f0c387354f5fc80cefde5b90887d53a3456bbfb8b5f3df253a
    build/handoff/pcdm_matcher/timing/shift_fast_setup.rpt                          51822  20a0a12cdd50c2c8f7f45d8bc89ad4623da799e4c3df4c94e5d87de155ccdc6a
    build/handoff/pcdm_matcher/timing/shift_fast_summary.txt                          225  b63c46181fc7920b8c959578b3e7f75967ec3f02c383caa8aaa2472971beaa90
    build/handoff/pcdm_matcher/timing/shift_slow_clock_latency.rpt                    525  566a764170a06397756eaf2eed36d3a70d3fde79450c832cdabc7e55f4f7f4fa
    build/handoff/pcdm_matcher/timing/shift_slow_clock_skew.rpt                       419  803d26d8b2a35b8c32dd41b064e6ad74f5448ff6717fc90cf30bd0e9b01bdf47
    build/handoff/pcdm_matcher/timing/shift_slow_hold.rpt                           43857  3ab82114dc359eab2a0542f2d50b34ff226f06d52f8ef16722a0e88d688c1834
    build/handoff/pcdm_matcher/timing/shift_slow_port_registers.txt                 30737  7a21350ba106ede14c75fee2c6fb9212e73db0375f68f3044f2d61d575fee128
    build/handoff/pcdm_matcher/timing/shift_slow_setup.rpt                          52450  778e9e634c33be1d25c34a4f762fdfa9ecaf5698beb924cfbb698763bddb7db5
    build/handoff/pcdm_matcher/timing/shift_slow_summary.txt                          226  434244aaae49e7647cbbb8e436b55e7feb81e8c648b5b549aa2a36cecec4662a
    build/handoff/pcdm_matcher/timing/shift_typical_clock_latency.rpt                 523  e0dcd75d1a9275746d966a79270ee686d093463650f227db3ae3fede7c47536a
    build/handoff/pcdm_matcher/timing/shift_typical_clock_skew.rpt                    419  e8c597d9a10bbe8ef5a1dd6149404f1631138f2e66358c0d1eacae8d65290100
    build/handoff/pcdm_matcher/timing/shift_typical_hold.rpt                        45558  8b2c9570aae1936678f3d4a40a997e16225ec7cab908d88b5e103c0a8a6572d7
    build/handoff/pcdm_matcher/timing/shift_typical_port_registers.txt              30737  fd2b1fd3865558f8d80611a92c271406744fd881a017fb8b0c77ca688e7539b9
    build/handoff/pcdm_matcher/timing/shift_typical_setup.rpt                       52460  fa7399fe90994520b45227586c6deb67ebbcceb6bf590ed025da00afd7bae938
    build/handoff/pcdm_matcher/timing/shift_typical_summary.txt                       232  a8d2ef6c030b1f32c5872d08489ec90f65d4df1e75b226f08cc92edf815bd858
    build/handoff/pcdm_top/inputs.txt                                                 865  9874bedc57e4e3a925f413d3dd467f3e769a2d171c79c5261ef6731bab08525d
    build/handoff/pcdm_top/ir/VDD.rpt                                                 480  ed17a0e4bc42a10a672193e04866d8878f0863099dd9e50424e85addde838b81
    build/handoff/pcdm_top/ir/VDD_map.csv                                            3603  5096798d62d672a2db5a24a0451564ae601b5abec19fcb7cfad65da953ff2cc8
    build/handoff/pcdm_top/ir/VDD_sources.csv                                        9708  957bfa0d0da2dc3b20ff905bcb767ffd8959769f71f54fc7450bb613dba3c5d6
    build/handoff/pcdm_top/ir/VDD_voltage.csv                                    25447766  b14f0fbe740608765c7ee35c60cfe8f86e9786d6303acc5be1fda11afea3a48e
    build/handoff/pcdm_top/ir/VSS.rpt                                                 480  87bdaf60295e35483ddf428eb7c928c375b6ba0b829c5c1aa907fbea6b69d825
    build/handoff/pcdm_top/ir/VSS_map.csv                                            3567  98288c1550afd93668d03dbbd2cfde57e1034ef4326101da834d7a4b32daedc9
    build/handoff/pcdm_top/ir/VSS_sources.csv                                        6390  a40297d191ab1d9ec77531cd5a3cd0625fbf0d349b3f390924821f8ca52ace5b
    build/handoff/pcdm_top/ir/VSS_voltage.csv                                    25447766  2376f035d758b8a976e3b353ff5bb70617329d897fda6ef070f61eb72fd6578a
    build/handoff/pcdm_top/ir/power.rpt                                               840  c163683d6e006dfc0f7a6675d1feb9223152b5b976e324dc860086786047a282
    build/handoff/pcdm_top/ir/power.txt                                                11  44adee7fdde77b74abbab074ec0918b4c37fc01b48a82801da6db46e3188c26e
    build/handoff/pcdm_top/pcdm_top.gds                                         209870266  cd1f7a915c5147bb570219b91dae0796552c10b463b508ac1b12991f6eddcdb3
    build/handoff/pcdm_top/pcdm_top.lef                                             62214  4b682c8de745264bac61db91ee95eb1da6e77491cf80217b8bcdd626cedb8234
    build/handoff/pcdm_top/pcdm_top.odb                                         185531293  bad15c303a090843ec7d6742c4955475de5a998524f1033ff76c6f5a2c4ddc20
    build/handoff/pcdm_top/pcdm_top.v                                            23270430  746e5eda2139ab22e4b633053a0a2cfbe335e90850c16965d38e47bab9f317ff
    build/handoff/pcdm_top/pcdm_top_fast.lib                                       717324  ffee1c282cfecba6ffa6467281c6da6831756d35a7e4f318a969a334fea389dd
    build/handoff/pcdm_top/pcdm_top_fast.spef                                    76521090  99112c2fc3f1fedddb71d78ca8f28504fd9e5f5403c9c9e5a4b6889e2905d49d
    build/handoff/pcdm_top/pcdm_top_func_fast.sdc                                  159337  d39e8818da0f8b282c9f20ecdfa2b965197c963b5d10e9c68f007416add4024d
    build/handoff/pcdm_top/pcdm_top_func_slow.sdc                                  157834  dea1678317d11572209d30b78df6c5d40380487fb1d9ae5666bf9a627a2cfbdf
    build/handoff/pcdm_top/pcdm_top_func_typical.sdc                               158010  7e89f5fc679af3160319251ad8da5708ee514236966506e43c6c3e5d1ab10b4a
    build/handoff/pcdm_top/pcdm_top_latency.txt                                         6  60bfb97a217c779cfd7e8621a6343926cfaf4308fe3471044fc45a9d672bd73c
    build/handoff/pcdm_top/pcdm_top_pg.v                                         35953776  7c3d7a3a0097dc36b121864af1bf1638f1974ed81056525c6a0f6d255c3776de
    build/handoff/pcdm_top/pcdm_top_shift_fast.sdc                                 159937  68c24bbdf14b8164a2ccf2440ff7a212f9048c4146f33f57c919a82ebeb5c8a1
    build/handoff/pcdm_top/pcdm_top_shift_slow.sdc                                 158434  1590df847cc01a76b863e27f84f42c8874c336983c5189ddb09fbd48ae75a345
    build/handoff/pcdm_top/pcdm_top_shift_typical.sdc                              158610  e4603f588453ec3fd2848b50759c09ec0cf18b31fdb0b8ee924edc758db79f34
    build/handoff/pcdm_top/pcdm_top_slow.lib                                       721058  e87304c81b06d5cc93c1e045726f193912ff7c781f702675396577ee1e8a620b
    build/handoff/pcdm_top/pcdm_top_slow.spef                                    76521090  99112c2fc3f1fedddb71d78ca8f28504fd9e5f5403c9c9e5a4b6889e2905d49d
    build/handoff/pcdm_top/pcdm_top_typical.lib                                    718886  b88d100160da10e0a33fadd35f4a3bc9883a233b58aa5cbe05c5e05e39d058ed
    build/handoff/pcdm_top/pcdm_top_typical.spef                                 76521090  99112c2fc3f1fedddb71d78ca8f28504fd9e5f5403c9c9e5a4b6889e2905d49d
    build/handoff/pcdm_top/reports/gds.txt                                            208  cc0ee608c546cbc0a8f67a8fcc0fab0b0c0ad2e0a6ea3f0ae42e7f6ad463dc95
    build/handoff/pcdm_top/summary.txt                                               6596  71919bf4c365b6c4516a4929eeec7eb08e7111651353b4297a4e2caa0a5bb89d
    build/handoff/pcdm_top/times.txt                                                 1139  970988fdf17458eb63d24239764217a1e15a8d9bf17704c95a3f2c2ee03993dc
    build/handoff/pcdm_top/timing/flat/flat.txt                                       731  58ca80ae9b0b0df613b2ba84e578fd35b048da140db409c062e0972dad352541
    build/handoff/pcdm_top/timing/flat/func_fast.log                                 1712  e94786e6028699a06ded88348cf5214ab52db628f6a1c16c0d7cead6692bdf30
    build/handoff/pcdm_top/timing/flat/func_slow.log                                 1712  d6f55c926baf0c0f1c977ae220029babbcfba5d9f932a2c3a37d65cd8cdcbdd1
    build/handoff/pcdm_top/timing/flat/reports/func_fast_crossing_paths.rpt         39244  bdd515841ab777774e8fca92926936057d695548f001e8ad708b1547446f432f
    build/handoff/pcdm_top/timing/flat/reports/func_fast_crossings.txt             117042  cd4d30d91e21d3f8af438a095256262d224cd9bcfac3619802e4dc493855fd27
    build/handoff/pcdm_top/timing/flat/reports/func_fast_hold.rpt                   66214  6190e5b9b6e14a52e81fd2867c3b0fddf8302d524bcae4ccd227b6db0a917948
    build/handoff/pcdm_top/timing/flat/reports/func_fast_setup.rpt                  96434  fc1dc86e42603d8d0dc6800e1c688af38dd6e9dd1ff8a90c6f119006f2fc040b
    build/handoff/pcdm_top/timing/flat/reports/func_slow_crossing_paths.rpt         43306  01c8c8647107208975bb6335e623e34ac8014690aff024b55c49dc09610471d3
    build/handoff/pcdm_top/timing/flat/reports/func_slow_crossings.txt             117067  3b925f49a1319c5421a9eb67d7a90eacd6583946ce061b897966b36bdc480b4c
    build/handoff/pcdm_top/timing/flat/reports/func_slow_hold.rpt                   64542  d7de2741fe99c352da61fbd5c5610ca6e79f88184af49dce617279ea5603dd4b
    build/handoff/pcdm_top/timing/flat/reports/func_slow_setup.rpt                 101701  247b594d3b928caf419e5fabd3ffcd4b7aebb347de5200420eecb9beb618760b
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_crossing_paths.rpt        38564  d29299ba9723071de0ecfe457bf0c59f0a54a975fe079ceabede8c6694190288
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_crossings.txt             75450  3aab1b724593c8a7c0e9e273362cb4470592c96cfd7e5ef2ed928ba6c4f7d75b
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_hold.rpt                  66412  832ab6100808be765b721cdc1fac1cc4355704eaed0060ee97ea3ec594c4ed4c
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_setup.rpt                 90062  e0a71135731ed9e7b545c7feb0636b7910ea5a4fcade82924fe001a069fe200a
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_crossing_paths.rpt        43517  3eafdb2b48570f564bb4a280cad097e7f52c87ede4ece922f50a49653bcb2269
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_crossings.txt             75475  96a65164361a3e6cd3154b4c45d2ec13d8c295cfc144144cf97a67c1503ba4ab
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_hold.rpt                  64275  14740fa1b18520a2456fbaa2554d425ec2b1242a32bd6a90bca19469b232e076
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_setup.rpt                 90400  5421115d8847e6491252f18d863f294247fa6852a6940090627236b635e310c7
    build/handoff/pcdm_top/timing/flat/shift_fast.log                                1631  05b7d39a9142c8af82e73d037e865a2287bef2748d85517ccbfb16b9aacee10e
    build/handoff/pcdm_top/timing/flat/shift_slow.log                                1645  ee8090acac081ceb64240ac2d10e56101c708ec06997cd507cf5c62d5365d45e
    build/handoff/pcdm_top/timing/func_fast_clock_latency.rpt                        1037  71a862d99f48c34e959425688bae3d393df2731c035e66a45459060a91a4e0c1
    build/handoff/pcdm_top/timing/func_fast_clock_skew.rpt                            813  696294709a16dc3b7f72e6591f720dcdbfb406587edf739ca49e831504855fe0
    build/handoff/pcdm_top/timing/func_fast_hold.rpt                                95571  8c19d2944b000c7ed4d61b03f97a39f026650637d90f6c7cf881389f17a93b00
    build/handoff/pcdm_top/timing/func_fast_port_registers.txt                      47947  a0ecd94016bd7c49bee6a21647cb45c484b296a7b54e1888791b4e26a4717f8b
    build/handoff/pcdm_top/timing/func_fast_setup.rpt                              144848  8344a4ecd2de771474e5cbaccbaf463acf1042ba6438a62853d44b2f03195067
    build/handoff/pcdm_top/timing/func_fast_summary.txt                               414  09b61e3e4a57f927aa5687986fa9e213d88da2fe092c922d4b5c5d877f658218
    build/handoff/pcdm_top/timing/func_slow_clock_latency.rpt                        1026  97f630df64e5658f99d669c7664e6a177d6a3fd7ca7655528e72c420accf6356
    build/handoff/pcdm_top/timing/func_slow_clock_skew.rpt                            813  b80fa83d75f38869c9b81f2da678d8218c5f688f3ad80b18a2ab9a69fbcc8987
    build/handoff/pcdm_top/timing/func_slow_hold.rpt                                94693  9dd475f4d305a8fb2a87f5d2351854a28c2811478910fe7c671aa6e831026feb
    build/handoff/pcdm_top/timing/func_slow_port_registers.txt                      47947  03fd548541da1c27f242106c55ae3d4cec801a163b6508361f5702401cc9fbf3
    build/handoff/pcdm_top/timing/func_slow_setup.rpt                              135926  4ab73acaa91fd27e202889db3bcbad52ebef730ee7ad2d02b22bbb8687a3a8f5
    build/handoff/pcdm_top/timing/func_slow_summary.txt                               414  50516ccb26b319363e7c05ae67a5449319e8c8b6325e11184c0450b59179cef5
    build/handoff/pcdm_top/timing/func_typical_clock_latency.rpt                     1037  f360d1fd146b67dd2adc03638d1ebcb621c3e126c301427207c88e294941f2cb
    build/handoff/pcdm_top/timing/func_typical_clock_skew.rpt                         813  17703cfa20a7c5213d8373ed49cabd84e02a02395c7ab7879b2839dedb78045e
    build/handoff/pcdm_top/timing/func_typical_hold.rpt                             94844  516375966e96b0c913b8fa9c1e8638a0c52e4e66f485987f075cacb5edd2ed1c
    build/handoff/pcdm_top/timing/func_typical_port_registers.txt                   47947  3787ee831ab5aa0b78c00d650a49be36cea024b5c347a46ee7ed9f9baa325bfa
    build/handoff/pcdm_top/timing/func_typical_setup.rpt                           144437  09d6c4574b46c994bbfeabd51bcb4a96c1a453f924c8ec9873c52ee4e3f76373
    build/handoff/pcdm_top/timing/func_typical_summary.txt                            427  622808c966371985e23fff135f8ab7082ad608bc21c95be36c1b769a8e6ff5cb
    build/handoff/pcdm_top/timing/sdc_check.txt                                       565  715597afe5c50ea3a61e348c12bb6ccc696a693e0b6bf47ecd534530bce86395
    build/handoff/pcdm_top/timing/shift_fast_clock_latency.rpt                       1037  309148f44ac877c2dc50c8118c67a601285c50de572ef843cd50a00558e7f6c6
    build/handoff/pcdm_top/timing/shift_fast_clock_skew.rpt                           813  696294709a16dc3b7f72e6591f720dcdbfb406587edf739ca49e831504855fe0
    build/handoff/pcdm_top/timing/shift_fast_hold.rpt                               95571  8c19d2944b000c7ed4d61b03f97a39f026650637d90f6c7cf881389f17a93b00
    build/handoff/pcdm_top/timing/shift_fast_port_registers.txt                     47947  a0ecd94016bd7c49bee6a21647cb45c484b296a7b54e1888791b4e26a4717f8b
    build/handoff/pcdm_top/timing/shift_fast_setup.rpt                             141788  cd8cceb119263c31af8661df9f8a572b3b748c7560beb0778beb61e5a32dac08
    build/handoff/pcdm_top/timing/shift_fast_summary.txt                              418  a09403fb1087cecc499a11ab7152381b5a23c7ddc9218b7a971d9b87dee40bd6
    build/handoff/pcdm_top/timing/shift_slow_clock_latency.rpt                       1026  97f630df64e5658f99d669c7664e6a177d6a3fd7ca7655528e72c420accf6356
    build/handoff/pcdm_top/timing/shift_slow_clock_skew.rpt                           813  b80fa83d75f38869c9b81f2da678d8218c5f688f3ad80b18a2ab9a69fbcc8987
    build/handoff/pcdm_top/timing/shift_slow_hold.rpt                               94693  9dd475f4d305a8fb2a87f5d2351854a28c2811478910fe7c671aa6e831026feb
    build/handoff/pcdm_top/timing/shift_slow_port_registers.txt                     47947  03fd548541da1c27f242106c55ae3d4cec801a163b6508361f5702401cc9fbf3
    build/handoff/pcdm_top/timing/shift_slow_setup.rpt                             141417  37f7686db9b37173dd46d7e8a1e9ed6d0cafaa42325492fc6ce43a4d134bf077
    build/handoff/pcdm_top/timing/shift_slow_summary.txt                              420  3ec73d8c40a41c7aa271344f8339120b382fe47cc95ae3d67ae9615c98094a06
    build/handoff/pcdm_top/timing/shift_typical_clock_latency.rpt                    1037  f360d1fd146b67dd2adc03638d1ebcb621c3e126c301427207c88e294941f2cb
    build/handoff/pcdm_top/timing/shift_typical_clock_skew.rpt                        813  17703cfa20a7c5213d8373ed49cabd84e02a02395c7ab7879b2839dedb78045e
    build/handoff/pcdm_top/timing/shift_typical_hold.rpt                            94844  516375966e96b0c913b8fa9c1e8638a0c52e4e66f485987f075cacb5edd2ed1c
    build/handoff/pcdm_top/timing/shift_typical_port_registers.txt                  47947  3787ee831ab5aa0b78c00d650a49be36cea024b5c347a46ee7ed9f9baa325bfa
    build/handoff/pcdm_top/timing/shift_typical_setup.rpt                          141368  e9b2f9ef6cbebd612f14ca20e53816fa3ed94a538e8d54f62fbfb9f62576efc3
    build/handoff/pcdm_top/timing/shift_typical_summary.txt                           431  52f15b4ef19526ad53a696040e4ce231c75908af013313616ffb4527d2f41a57
    157 files, 1566281389 bytes

The release bars
----------------

After ``make signoff``, ``signoff run --release`` ran on R41's build at
both levels, each with its own output folder: the partition at four
cores beside the top's flow and sign-off, the top at the default cores
beside the hand-off build's last minutes and nothing else. Their record
check compares with ``runs/signoff.csv`` as R41 wrote it::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcdm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

No miss of the release bars is open, and ``signoff/pending`` holds only
the project's own rows (``rate_every_codebook``, ``in_use_single_block``).

The README against R41
----------------------

Every figure of the README's targets table was compared with R41's
reports. These differ from R39's, and the README now gives R41's:
partition setup (+6.5 ps at SS, +242.3 and +311.4 ps at TT and FF,
+4612.7 ps in ``shift``) and hold (+6.8, +14.5, +25.5 ps); top setup
(+9.8, +173.4, +252.0 ps; +302.4 ps in ``shift``) and hold (+8.0, +16.6,
+27.9 ps); flat timing (+6.5 ps setup, +6.8 ps hold, ``shift`` +599.7 and
+8.0 ps, and the crossings); port skew (40.8 and 40.5 ps, the top's now
above the plan's 30 ps too); clock slew (48.6 and 59.7 ps); clock trees
(313 ps with 60 ps of skew, 419 ps with 79 ps); placed cells (70,699 and
36,202; 318,998 routed); partition drop 0.79% (5.52 mV). Unchanged: the
rates, both latencies, synthesized cells, SRAMs, SLVT share, outlines,
utilization, keep-out, top drop, power, DRC, coverage, mutants and the
hand-off SDC check.

Before and after
----------------

=============================  ===============  ===============
figure                         R39              R41
=============================  ===============  ===============
partition verdict              PASS             PASS, release PASS
top verdict                    PASS             PASS, release PASS
partition setup, func SS       +8.4 ps          +6.5 ps
partition hold, FF             +7.1 ps          +6.8 ps
top setup, func SS             +24.3 ps         +9.8 ps
top hold, FF                   +5.4 ps          +8.0 ps
flat func setup, SS            +8.4 ps          +6.5 ps
flat func hold, FF             +5.4 ps          +6.8 ps
top port skew                  28.9 ps          40.5 ps
top clock slew, TT             40.8 ps          59.7 ps
partition static drop          0.78%            0.79%
top static drop                1.65%            1.65%
whole-block power              133.8 mW         133.8 mW
lowest codebook rate           54,545           54,545
=============================  ===============  ===============

What did not run
----------------

- Sign-off's drc on the other 975 windows of the top's die and 197 of the
  partition's (``--seed`` draws others).
- No trial of a fix for the mirroring step, the top's clock slew leaf or
  the thin margins: each changes the flow ahead of the views, and would
  need another closing run and release run.
