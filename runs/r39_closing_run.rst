R39 and R40: the closing run on the scan head register and the ECO's timing round
==================================================================================

R36 left the top failing slack (the codebook bus into ``u_matcher3`` after
the ECO's slew repair) and equiv and rtl (the flow's head flop before
``u_matcher0/scan_in``). Commit 401e10c put a scan head register in the RTL
and gave the ECO a timing round. This record holds R39, the closing run
on those fixes, R40, the trial R38 taken through its ECO and three
sign-off checks, and the two hand-off fixes found by the first whole
hand-off build, on R36's databases. Threads were eight a run unless a line
says otherwise.

How R39 was run
---------------

R39 is ``make signoff``, one command, started at 21:21 from a clean clone
of commit 94e6565 (401e10c and records, with the pending rows of R36's top
misses removed) with an empty build folder. At 23:07, while the
partition was in detailed routing, the clone was checked out at commit
16e02d0, because a trial (R40, below) had just shown that the timing
round's script stopped the ECO rule wherever the ECO had met setup: it
ended with ``return`` outside a procedure, which OpenROAD reports as an
error, and make then deleted ``7_eco.odb``. The partition's ECO, which
meets setup, would have stopped the run an hour later. Between the two
commits only the timing round's script, the views script, the hand-off
rules and scripts, the README and the integration notes differ, and none
of them had been read by the run at 23:07: the partition's stages to its
global route, the only ones done, read the same files at both commits.
R39 is therefore the run that a clean clone of 16e02d0 gives, and its
figures are that commit's. The partition's views written by the changed
views script are byte for byte those of R36 (``cmp``).

The machine ran, beside R39: the hand-off build on R36's databases (four
jobs) during the partition's synthesis to its tree, and R40 (six threads)
during the partition's detailed routing and ECO. Nothing else ran beside
the top's sign-off.

The partition
~~~~~~~~~~~~~

The partition's flow, 2 h 24 min from synthesis to its views, gave R36's
figures line for line, and its ECO netlist, three Liberty views, LEF and
latency file are byte for byte R36's (``cmp``):

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -23.5 ps   -9.7 ps    10,018 um2, 46%
tree    +25.7 ps   +7.6 ps    10,675 um2, 49%
groute  +27.7 ps   +9.7 ps    10,707 um2, 49%
final   +4.9 ps    -5.8 ps    10,707 um2, 49%
ECO     +8.4 ps    +7.1 ps    10,763 um2, 49%
======  =========  =========  ===============

The timing round read +8.4 ps and changed nothing ("ECO timing: setup
+8.4 ps in func at the slow corner, nothing to repair"). The partition's
``signoff run --record``, beside the top's flow, 32 min::

    SIGNOFF PASS pcdm_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_amps_per_kcycle=57142 bench_amps_per_kcycle_uniform=54545 bench_amps_per_kcycle_lowest=54545 synth_cells=63931 die_area_um2=22472 core_area_um2=21816 cell_area_um2=9602.8 wire_length_um=4.0507e+05 power_mw=29.084 period_ns=1 setup_slack_ns=0.008386 hold_slack_ns=0.007082 timed_endpoints=40677 exceptions=2 excepted_endpoints=0

From its report: setup in ``func`` +8.4 ps at SS, +240.1 ps at TT,
+310.5 ps at FF, in ``shift`` +4609.8 ps at SS; hold +7.1 ps at FF,
+15.4 ps at TT, +26.4 ps at SS in both modes; static drop 0.78% (5.48 mV);
power 29.08 mW (SRAMs 12.98 mW, clock 4.54 mW); DRC 0 violations beyond
the 17,416 markers of the stock classes, 0 router markers; clock latency
314 ps, skew 62 ps, slew 48.7 ps at TT, port skew 41.3 ps; mutants 93%
(28 of 30), control 100%; lines and branches 100%; 70,746 placed cells,
9,966 registers. The lock check is not applicable in the clone, which has
no copy of the locked limits beside it; the clone's limit files are those
of the lock, unchanged since they were last copied.

The top
~~~~~~~

The top synthesized to 33,135 cells, and its flow took 1 h 18 min from
synthesis to the ECO's GDS. It gave R38's figures to the final database,
and the ECO R40's:

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -52.5 ps   -22.4 ps   95,123 um2, 82%
tree    +19.9 ps   -8.0 ps    95,328 um2, 82%
groute  +20.2 ps   +9.2 ps    95,383 um2, 82%
final   -17.1 ps   -3.9 ps    95,383 um2, 82%
ECO     +24.3 ps   +5.4 ps    95,396 um2, 82%
======  =========  =========  ===============

The stitch logged, for each core chain, "head flop, 4 partitions, then
505 to 512 flops", with no buffer removed. Global routing had no overflow
and detailed routing left no marker. From global routing to the final
database setup lost 37.3 ps, on the lane outputs into ``u_matcher2`` and
``u_matcher3`` and the codebook bus into ``u_matcher3``, as in R36 and
R38. The ECO repaired them on estimated parasitics and read +24.3 ps once
routed and extracted; it made 160 new or resized cells, among them 113
hold buffers, and its route left no marker. The timing round read
+24.3 ps and changed nothing. Hold ended at +5.4 ps at FF, under the
ECO's margin of 10 ps, on paths that the ECO's hold repair had left
between its margin and zero.

R40: R38's top through the ECO, with three sign-off checks (trial)
------------------------------------------------------------------

R38's final database (the top at 401e10c's sources on R36's partition
views) was taken through the ECO stage in its copy of R34's build folder,
at six threads, beside R39's partition. The first try ended when the
timing round's script stopped at its ``return`` with setup met (above);
with the fix the ECO read +24.3 ps of setup and +5.4 ps of hold, after
113 hold buffers and 160 new or resized cells in all, and the timing
round changed nothing. ``signoff run signoff/pcdm_top.toml --only
slack,equiv,rtl`` with its own output folder then gave::

    PASS  equiv        6 of 6 items passed, 36 s
    PASS  rtl          6 of 6 items passed, 134 s
    PASS  slack        36 of 36 items passed, 217 s
    figures: period_ns=1 setup_slack_ns=0.024288 hold_slack_ns=0.005378
    SIGNOFF PARTIAL pcdm_top (not signed off): 3 passed; not run: ...

so the scan head register makes the top agree with its RTL and netlist,
and the top of the fix commit meets setup through the views. R39's top
came out with the same figures at eight threads.

The hand-off build on R36's databases
-------------------------------------

The hand-off build had never run to its end. It was run on R36's routed
databases (``make handoff``, four jobs) beside R39's partition, and
stopped twice:

- The SDC check failed at the partition: the stand-alone SDC of ``shift``
  read setup at SS 4.12 ps below the project's SDC (4605.65 against
  4609.77 ps, on a port path, whose budget counts from the reference
  register). The SDC was written in a session with the slow and fast
  corners loaded, where sign-off's helper picks the register nearest the
  mean arrival at both corners (``u_engine.u_loop.g_level[3].peak[13]``),
  while each sign-off session loads one corner and picks the register
  nearest that corner's mean (``u_engine.u_loop.start_room[0]`` at SS,
  ``u_engine.u_window.queue[0][47]`` at FF). Written with the slow corner
  alone, the SDC read SS exactly and FF 4.85 ps off. The hand-off now
  writes one SDC a mode and corner, each in a session of that corner;
  the check then read 0.00 ps at both corners and both modes, at both
  levels.
- The top's views stopped in ``views.tcl``: to take the check values again
  with the derates, the script set every data input's delay against
  ``clk``, and the sign-off helper refuses that on the APB inputs, whose
  delays count from a ``pclk`` register. Each input now counts from the
  clock that captures it, the values are keyed by their related pin and
  taken over every endpoint, and only the core clock's are taken again;
  the APB inputs' checks, and the resets', which reach only their
  synchronizers under a maximum delay, stay as the tool wrote them, at
  nominal delay. The partition's views come out byte for byte as before
  (``cmp``, on R36's partition).

The hand-off check on a damaged SDC (``make handoff-fault``, one maximum
input delay moved by 450 ps) failed as it must: setup at SS 278.15 ps and
at FF 425.84 ps off.

The top's ``signoff run --record``, beside the own checks and the
hand-off build, 60 min, of which drc 3,579 s::

    SIGNOFF PASS pcdm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: bench_amps_per_kcycle=57142 bench_amps_per_kcycle_uniform=54545 bench_amps_per_kcycle_lowest=54545 synth_cells=33129 die_area_um2=1.1819e+05 core_area_um2=1.1658e+05 cell_area_um2=4732.7 wire_length_um=3.9219e+05 power_mw=133.81 period_ns=1 setup_slack_ns=0.024288 hold_slack_ns=0.005378 timed_endpoints=20016 exceptions=8 excepted_endpoints=1772 max_delays_ns=1

From its report: setup in ``func`` +24.3 ps at SS, +189.7 ps at TT,
+253.0 ps at FF, in ``shift`` +317.8 ps at SS; hold +5.4 ps at FF (an
interleaver path, ``u_interleaver.entry_data[0][22]`` to
``entry_data[0][20]``), +12.4 ps at TT, +20.9 ps at SS in both modes;
static drop 1.65% on VSS (11.5 mV) and 1.36% on VDD (9.5 mV); power of the
whole block in the workload run 133.8 mW (its macros, the four
partitions and two SRAMs, 125.0 mW; the top's clock 3.1 mW); DRC 0 violations on the deck's 244 of
1,219 windows beyond the 147,592 markers of 18 stock classes, 0 router
markers; clock latency 411 ps, skew 69 ps, slew 40.8 ps at TT, port skew
28.9 ps; mutants 100%, control 90% (survivors 92, the interleaver's quiet
count, and 101, the lane's ``sent`` reset value); lines 99.5%, branches
99.0%; 36,539 placed cells, 4,586 registers, 262,717 logic cells in all
levels. The drc note: "black boxes with no layout, taken as their LEF
pins: fakeram7_128x64".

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
cells                      pass    4 netlists, 0 misses, 0 of 319,523 SLVT
routed floorplan           pass    both levels, 0 misses
flat timing                pass    every mode and corner (below)
hand-off                   pass    both levels, SDC check 0.00 ps (below)
=========================  ======  ==============================================

Flat timing, both routed netlists with their SPEF, every partition slot
filled::

    FLAT func slow: setup 8.4 ps (TNS 0.0), hold 20.9 ps (TNS 0.0); setup crossings: top->partition 54.5, partition->top 13.7, partition->partition 102.5; latency spread 142.4 ps; 0 floating drivers
    FLAT func fast: setup 257.4 ps (TNS 0.0), hold 5.4 ps (TNS 0.0); hold crossings: top->partition 21.4, partition->top 23.1, partition->partition 181.5; latency spread 110.7 ps; 0 floating drivers
    FLAT shift slow: setup 602.1 ps (TNS 0.0), hold 24.7 ps (TNS 0.0); setup crossings: top->partition 9054.5, partition->top 9013.7; latency spread 142.4 ps; 0 floating drivers
    FLAT shift fast: setup 811.4 ps (TNS 0.0), hold 5.4 ps (TNS 0.0); hold crossings: top->partition 21.4, partition->top 23.1; latency spread 110.7 ps; 0 floating drivers

The worst flat setup, +8.4 ps, is the partition's own; the crossings have
+13.7 ps (partition to top) and more. The worst flat hold, +5.4 ps, is the
top's interleaver path that sign-off reports.

The hand-off build
~~~~~~~~~~~~~~~~~~

``make handoff`` ran last in the own checks, 1,417 s (partition 924 s, top
487 s), and ended ``HANDOFF PASS``. The SDC check, the stand-alone SDC of
each mode and corner in a fresh session on the hand-off netlist and SPEF
against the project's SDC::

    level         mode   corner  setup hand-off setup project   diff hold hand-off hold project   diff
    pcdm_matcher  func   slow              8.39          8.39  +0.00         26.38        26.38  +0.00
    pcdm_matcher  func   fast            310.49        310.49  +0.00          7.08         7.08  +0.00
    pcdm_matcher  shift  slow           4609.77       4609.77  +0.00         26.38        26.38  +0.00
    pcdm_matcher  shift  fast           4810.50       4810.50  +0.00          7.08         7.08  +0.00
    HANDOFF SDC pcdm_matcher: PASS (largest difference 0.00 ps, limit 1.0 ps)
    pcdm_top      func   slow             24.29         24.29  +0.00         20.94        20.94  +0.00
    pcdm_top      func   fast            253.02        253.02  +0.00          5.38         5.38  +0.00
    pcdm_top      shift  slow            317.76        317.76  +0.00         20.94        20.94  +0.00
    pcdm_top      shift  fast            666.91        666.91  +0.00          5.38         5.38  +0.00
    HANDOFF SDC pcdm_top: PASS (largest difference 0.00 ps, limit 1.0 ps)

The slack figures equal sign-off's to the femtosecond that the reports
give (the partition's +8.386 ps and +7.082 ps, the top's +24.288 ps and
+5.378 ps).

The hand-off's static drop is its own analysis, not sign-off's: the
typical corner in ``func`` with the timer's default (vectorless)
activity, which puts 45.8 mW on a partition and 237.1 mW on the whole
block against the workload run's 29.1 and 133.8 mW. It reads the partition
at 0.88% on VDD and 0.77% on VSS, and the top at 1.81% on VDD and 2.14%
on VSS, the last above the top's 2% share of the drop; sign-off's
analysis, on the workload's activity, reads 1.65% there.

The hand-off files, sizes in bytes and SHA-256 (``build/handoff/manifest.txt``)::

    file                                                                            bytes  sha256
    build/handoff/pcdm_matcher/inputs.txt                                             326  52a3d1ef566db00adcc79a581d121ca9bb2c08a5491d9c1b2a8b83970ba91320
    build/handoff/pcdm_matcher/ir/VDD.rpt                                             387  8a048444c4ccb2920f0893444782151bf93afae7e5b271bcdd4c70c3ce0e98f7
    build/handoff/pcdm_matcher/ir/VDD_map.csv                                        2994  651ce4dba445a7b5c32d10635e1e4e8578fa21ae56cd5b8da13ea16dd09c731b
    build/handoff/pcdm_matcher/ir/VDD_voltage.csv                                21766674  57bf27eb5cd8be24c2a352abd4ab90d6b55ebcc63993f3b7206dd65f053fa109
    build/handoff/pcdm_matcher/ir/VSS.rpt                                             387  a9b4aac8972b0827a00b853dcf26097d97b85be1eb4e307c05c604c6f78a0ccb
    build/handoff/pcdm_matcher/ir/VSS_map.csv                                        2994  640b078856181fb7fe6bae3af56844d7067bda2387fa0e1ee431e62e2c1d3936
    build/handoff/pcdm_matcher/ir/VSS_voltage.csv                                21766733  e9b653ad7177e562cb2b9ccf2a380b8f0ccbadbf281018016e2ba7677e4f5971
    build/handoff/pcdm_matcher/ir/power.rpt                                           840  7b4dd405f04963ccd26e428c7e72bbe4bce789b33afcc60cb06aed857cf1f364
    build/handoff/pcdm_matcher/ir/power.txt                                            11  06226093db48ce570f5f4b254da7f7b3706fdca272390ef15637904e1304889d
    build/handoff/pcdm_matcher/pcdm_matcher.gds                                 121728708  666051b99c60d76854283606b8c151943557fbc56ac078b4460889d46879dd84
    build/handoff/pcdm_matcher/pcdm_matcher.lef                                     52631  1a36b06090de33981c1e13141124d2ede3433963fb36c2a360da8066c326cbe0
    build/handoff/pcdm_matcher/pcdm_matcher.odb                                 197989964  afba8700f817af86040e84cbc71a34815264bffe59386b8677d803170c64a5c6
    build/handoff/pcdm_matcher/pcdm_matcher.v                                    24729454  12ac8e39c4ba6580f76c95d11c923eae2049b6e438bf86f228c21d3dc5eb00a1
    build/handoff/pcdm_matcher/pcdm_matcher_fast.lib                               262011  205a444dbbb795ecee39eb192e3e20e413a0cba06e3151c7516aabe6ae235742
    build/handoff/pcdm_matcher/pcdm_matcher_fast.spef                           132924967  998b5d22e5f4215d2b29fae26b6a6b331e7653febb0e122fe9dcbdd326b4f5d8
    build/handoff/pcdm_matcher/pcdm_matcher_func_fast.sdc                          135746  081e9fa8dba52572128c91b33d1b87c12e4461dd0d3c5912d81bfc020bd6d239
    build/handoff/pcdm_matcher/pcdm_matcher_func_slow.sdc                          133853  9c9c37fb8b7c43d20c81ffe63939c4f687cea05452ca9745f69f8433eddd8473
    build/handoff/pcdm_matcher/pcdm_matcher_func_typical.sdc                       139538  40854b2a59ce92bc402bb9a14befda71cbfb3902099bb1162bd25276eeec5e0f
    build/handoff/pcdm_matcher/pcdm_matcher_latency.txt                                 6  39342733d3c3e273e62abb1cc5795833957406ad0c5fbb3368e7ded74b945686
    build/handoff/pcdm_matcher/pcdm_matcher_pg.v                                 36118198  ec6cf2719a79403baf6ce532e41a896724970aeed60da7db972cb246e912c793
    build/handoff/pcdm_matcher/pcdm_matcher_shift_fast.sdc                         139510  357c3448343b8c01c6e2fa6bc387f70cfc294adbd6feb80dfb96e45692c3edb6
    build/handoff/pcdm_matcher/pcdm_matcher_shift_slow.sdc                         137617  734f9555bb8860f6d16164651fa57e1605a93c2df08490e85ac2898420c3478b
    build/handoff/pcdm_matcher/pcdm_matcher_shift_typical.sdc                      143302  cb92bead615ade7cf27fdb110d6fa27803357d3fe4a8a8b7ebcd83c08b4b5fc9
    build/handoff/pcdm_matcher/pcdm_matcher_slow.lib                               262342  9fa19fbe50f26eac8df700c43ea3893bf29fd3cc5e20ba05f900985b5ac22698
    build/handoff/pcdm_matcher/pcdm_matcher_slow.spef                           132924967  998b5d22e5f4215d2b29fae26b6a6b331e7653febb0e122fe9dcbdd326b4f5d8
    build/handoff/pcdm_matcher/pcdm_matcher_typical.lib                            262376  36b82d4247f60bb751e7a90a07fd4436fa6327b24f17b0c55344b1e5b4baf939
    build/handoff/pcdm_matcher/pcdm_matcher_typical.spef                        132924967  998b5d22e5f4215d2b29fae26b6a6b331e7653febb0e122fe9dcbdd326b4f5d8
    build/handoff/pcdm_matcher/reports/gds.txt                                        117  e657c33567a794ec94b9eb22b366ac0686597853624ae152510d48b00190d87e
    build/handoff/pcdm_matcher/summary.txt                                           4545  1fc4bb89605ec18ff7e49d71596a8a855fa1996a6f1a7812d9387426436d6d6c
    build/handoff/pcdm_matcher/times.txt                                             1220  feaa54f5eec4436cb0f78e62ea82704ce06424fe1f94188ef18279540ca2f8b7
    build/handoff/pcdm_matcher/timing/func_fast_clock_latency.rpt                     523  51166f1162000714d104e418b9b827135f403e088a67594126cc24f6eefd1b71
    build/handoff/pcdm_matcher/timing/func_fast_clock_skew.rpt                        399  f44e77dbbcb3001c8381eedb62a29c6ffec86a755b27c79213be9be260b1a20b
    build/handoff/pcdm_matcher/timing/func_fast_hold.rpt                            49030  5f2616bba42dabd2fc81ad47ef2f0520536b616b4528814ac85aab4ff14a63f4
    build/handoff/pcdm_matcher/timing/func_fast_port_registers.txt                  30737  b31d53898340c5103eb57824302bdab00dafd74ea1cc71284dd196fd7dfca401
    build/handoff/pcdm_matcher/timing/func_fast_setup.rpt                           50700  781735cdc02d3a18cf529e773af165345c062b594640cde9a1f7cd0acc94ee8a
    build/handoff/pcdm_matcher/timing/func_fast_summary.txt                           222  45445656b8770c5f01b05b3ab3065b276d333ba35f712f69e2f841a6a0dbf1ee
    build/handoff/pcdm_matcher/timing/func_slow_clock_latency.rpt                     523  7887f6ff836d2a37eb47579311537a35cab65b7d13ea6a49618dfe7f8467eecd
    build/handoff/pcdm_matcher/timing/func_slow_clock_skew.rpt                        419  e79e6efc5c0c39f80228895a7f5c5a0c8dc145472f71a78a093e3d7612f52455
    build/handoff/pcdm_matcher/timing/func_slow_hold.rpt                            44614  ae01183375c53363b77cea741e0cb7b8e77fbd9aa4fee71d28d8b78be3d5efdf
    build/handoff/pcdm_matcher/timing/func_slow_port_registers.txt                  30737  d25a21360f112112032499863a4cd44d891fa37bfa28e3ab7e4a5b3f33f5a136
    build/handoff/pcdm_matcher/timing/func_slow_setup.rpt                           65312  04af1ae4db7a5d49429da25fad8e09bc98f0767c2062468ca55ccfc8c6ce2ecf
    build/handoff/pcdm_matcher/timing/func_slow_summary.txt                           221  728c22946be6e54fc801a4c94068d5eba71f949985e3923d460ff94c699140dd
    build/handoff/pcdm_matcher/timing/func_typical_clock_latency.rpt                  523  1c6483f069cab8764c0c01ef45e90f67b01540efebf579fe3ac17497ac56286b
    build/handoff/pcdm_matcher/timing/func_typical_clock_skew.rpt                     419  4cd63f1dd60e34bab81247d6d25acd42ccff5dd0fb992ff2b5b6d0a283bcd01b
    build/handoff/pcdm_matcher/timing/func_typical_hold.rpt                         45356  2e1d7adfaf5eaaecc444c56e2af683804716db48a58cfdd36fbb7d537bc46ffa
    build/handoff/pcdm_matcher/timing/func_typical_port_registers.txt               30737  c65d77dbc9c63a5c0b731575ecad95afd9f13f55575a31231fba04bf2f91b69a
    build/handoff/pcdm_matcher/timing/func_typical_setup.rpt                        50349  5b74b888a63ba975340b5f927a18b4bd9d9a93d3382c31b338dd1e83e7da380c
    build/handoff/pcdm_matcher/timing/func_typical_summary.txt                        229  7458b8423fe53b764ece7cc911c43272b48841cfb8f68b7f7f947c8b269a8226
    build/handoff/pcdm_matcher/timing/sdc_check.txt                                   569  01f8e678d6c8e45ae949d6b4a92890dc4f9b20eeff0be9428c4cd7cec3f39d1b
    build/handoff/pcdm_matcher/timing/shift_fast_clock_latency.rpt                    523  51166f1162000714d104e418b9b827135f403e088a67594126cc24f6eefd1b71
    build/handoff/pcdm_matcher/timing/shift_fast_clock_skew.rpt                       399  f44e77dbbcb3001c8381eedb62a29c6ffec86a755b27c79213be9be260b1a20b
    build/handoff/pcdm_matcher/timing/shift_fast_hold.rpt                           48706  b044133d1818f7347c5e2133dd5c8e4ff714feb9014875550227bdf4fff62817
    build/handoff/pcdm_matcher/timing/shift_fast_port_registers.txt                 30737  b31d53898340c5103eb57824302bdab00dafd74ea1cc71284dd196fd7dfca401
    build/handoff/pcdm_matcher/timing/shift_fast_setup.rpt                          50961  9a9929b8cb92dcb495702cf7d4d2f8c2138bd01225066f445329a033b96477a1
    build/handoff/pcdm_matcher/timing/shift_fast_summary.txt                          225  d810b381ee4c54bfe2969acf178ed31d0d71a7cf2ac561c671daf2123f17b1be
    build/handoff/pcdm_matcher/timing/shift_slow_clock_latency.rpt                    523  7887f6ff836d2a37eb47579311537a35cab65b7d13ea6a49618dfe7f8467eecd
    build/handoff/pcdm_matcher/timing/shift_slow_clock_skew.rpt                       419  e79e6efc5c0c39f80228895a7f5c5a0c8dc145472f71a78a093e3d7612f52455
    build/handoff/pcdm_matcher/timing/shift_slow_hold.rpt                           44614  ae01183375c53363b77cea741e0cb7b8e77fbd9aa4fee71d28d8b78be3d5efdf
    build/handoff/pcdm_matcher/timing/shift_slow_port_registers.txt                 30737  d25a21360f112112032499863a4cd44d891fa37bfa28e3ab7e4a5b3f33f5a136
    build/handoff/pcdm_matcher/timing/shift_slow_setup.rpt                          50529  a82155f1c1fda785970891d5c8634cb70c08e27191cdcdab145ea843f39dc537
    build/handoff/pcdm_matcher/timing/shift_slow_summary.txt                          226  d584c1e557357ba1568acbe1ce4c3679998f29ed97106f5c21bf422c9d3edfec
    build/handoff/pcdm_matcher/timing/shift_typical_clock_latency.rpt                 523  1c6483f069cab8764c0c01ef45e90f67b01540efebf579fe3ac17497ac56286b
    build/handoff/pcdm_matcher/timing/shift_typical_clock_skew.rpt                    419  4cd63f1dd60e34bab81247d6d25acd42ccff5dd0fb992ff2b5b6d0a283bcd01b
    build/handoff/pcdm_matcher/timing/shift_typical_hold.rpt                        45356  2e1d7adfaf5eaaecc444c56e2af683804716db48a58cfdd36fbb7d537bc46ffa
    build/handoff/pcdm_matcher/timing/shift_typical_port_registers.txt              30737  c65d77dbc9c63a5c0b731575ecad95afd9f13f55575a31231fba04bf2f91b69a
    build/handoff/pcdm_matcher/timing/shift_typical_setup.rpt                       50619  8e3d9d69db845645e225025208f9d15c06a04f92244de89521bbc63a827928d5
    build/handoff/pcdm_matcher/timing/shift_typical_summary.txt                       232  a725af2b4a98ed93ac73f1cf8ce17dd93d8a86c9d2e215a8fded93dd1119ae34
    build/handoff/pcdm_top/inputs.txt                                                 865  4b00b7f4c01885b5bda22f35ae48a02c24d7072414a8cbb4aadf437736a918ca
    build/handoff/pcdm_top/ir/VDD.rpt                                                 480  b805a5ab944d7fd8309f2e14af60d8f8b2322366c9b6ee2b397cafa22c9ecb8a
    build/handoff/pcdm_top/ir/VDD_map.csv                                            3603  e545f1fb45f04c7518a7c48e222c46a61ffb822fc86fccaf86eef09f78c028cc
    build/handoff/pcdm_top/ir/VDD_sources.csv                                        9708  957bfa0d0da2dc3b20ff905bcb767ffd8959769f71f54fc7450bb613dba3c5d6
    build/handoff/pcdm_top/ir/VDD_voltage.csv                                    25424699  33130ca5aeec51d65c25ce356729de6cd34404ec033aa2ca400a30c63a922994
    build/handoff/pcdm_top/ir/VSS.rpt                                                 480  5453a8802270a91f94e3a9a5fabc09e0c3a7b180d34c99b816d616f36211f400
    build/handoff/pcdm_top/ir/VSS_map.csv                                            3570  356d28748e19c6be4fd9287764a22515a392858060514fd07aa07a7c2bc2c086
    build/handoff/pcdm_top/ir/VSS_sources.csv                                        6390  a40297d191ab1d9ec77531cd5a3cd0625fbf0d349b3f390924821f8ca52ace5b
    build/handoff/pcdm_top/ir/VSS_voltage.csv                                    25424699  d39733cef20418cbc95eae33be333ab39ff100d2192cea37066afffa85ac2c5c
    build/handoff/pcdm_top/ir/power.rpt                                               840  b8510216252f3a2251f7f4968d8449fb00e54106f2a6b4f867c721dd3e3f8a32
    build/handoff/pcdm_top/ir/power.txt                                                11  d21455d41c2fa2d2648d79a4ae0de059b4ec0603b89a695888d87d6bd17350bd
    build/handoff/pcdm_top/pcdm_top.gds                                         210020998  52a08109270c16d6ee98ba9c3aaa29bf520e5a540f15decaf29e698077696e97
    build/handoff/pcdm_top/pcdm_top.lef                                             62214  4b682c8de745264bac61db91ee95eb1da6e77491cf80217b8bcdd626cedb8234
    build/handoff/pcdm_top/pcdm_top.odb                                         185636364  84f891ace518b64746f83324ff7c1112c46fce6796ab3c11c45b304d05161c7d
    build/handoff/pcdm_top/pcdm_top.v                                            23266254  d4968473af4fd13421302c799ffe19cd752704b6726c4f8bbbc906118a580a6a
    build/handoff/pcdm_top/pcdm_top_fast.lib                                       717329  5788a3d3e85a905b7748462fbfcaa6a2e3ae89f08bf95de95a9ac61270c11540
    build/handoff/pcdm_top/pcdm_top_fast.spef                                    76669432  e72a7697167773debf998992f78dc4403ce8bb8094c351bd4d316149e6eb514e
    build/handoff/pcdm_top/pcdm_top_func_fast.sdc                                  157834  59ae32e3542e9d8c06fde55c74654cd3512c647a5718dff7f9715d19791010ff
    build/handoff/pcdm_top/pcdm_top_func_slow.sdc                                  165190  d686b17d1eab8ce20a215fcb3ff69eb1a4db319ad8fe1dce6fa38d40c425eb52
    build/handoff/pcdm_top/pcdm_top_func_typical.sdc                               165199  75e87cc98d3f3ef466b6f280d9043fee6bdf669ffba22ed20ee817efdc2fa106
    build/handoff/pcdm_top/pcdm_top_latency.txt                                         6  90f902aef392f3a8f2187716fd9f8cb2de6e3d4d531eeccfc7237c2da3c387a7
    build/handoff/pcdm_top/pcdm_top_pg.v                                         35941110  d251885dc20c1d02c43be400153d388ed264cd728f1997e13a7cd7857793700f
    build/handoff/pcdm_top/pcdm_top_shift_fast.sdc                                 158434  3010e30cc248e7ceae83eab0ddbb6f4c1852adc5be9397abe2682303eecd423d
    build/handoff/pcdm_top/pcdm_top_shift_slow.sdc                                 165790  ff7be375dd76ec899040b59c4f81169877c86401b36c5f13543f99aa997cc656
    build/handoff/pcdm_top/pcdm_top_shift_typical.sdc                              165799  ce42439ef6112888e9e0f2c362b23764dd397fd68554d2f0e76d46eae7faa71b
    build/handoff/pcdm_top/pcdm_top_slow.lib                                       720542  b2e5d203814060e7a28a6d2691512e868afcc97a5c05c217e9cb69136a807e4f
    build/handoff/pcdm_top/pcdm_top_slow.spef                                    76669432  e72a7697167773debf998992f78dc4403ce8bb8094c351bd4d316149e6eb514e
    build/handoff/pcdm_top/pcdm_top_typical.lib                                    718901  cd46aa01fbd8e94965405d8e2f4d3af27e4588113fd348f5b69ad4a09fa31de5
    build/handoff/pcdm_top/pcdm_top_typical.spef                                 76669432  e72a7697167773debf998992f78dc4403ce8bb8094c351bd4d316149e6eb514e
    build/handoff/pcdm_top/reports/gds.txt                                            208  47f8ad84d71449ec056fcdfc8a1e5be5329c4872214e1056a7840c0b4e8e6539
    build/handoff/pcdm_top/summary.txt                                               6596  05a26e12c8ab060fd9def1840d1a84d44218b8dbe30187fe9ebc73a48cf878ef
    build/handoff/pcdm_top/times.txt                                                 1139  c514ad73bb72ddf0c190061284a6b4e1e7c53f3378952cac7f042a6e090fedc2
    build/handoff/pcdm_top/timing/flat/flat.txt                                       732  7dd89349342a5ffe47f06c9b9bb2b15083f360c4bc4f4f20261943f39eaa855f
    build/handoff/pcdm_top/timing/flat/func_fast.log                                 1712  1ab3a229d168ec7111d00131dc2c3f3d0a92b2967d996ad41d0f40710ca275e2
    build/handoff/pcdm_top/timing/flat/func_slow.log                                 1714  3dd997718ba92c9020b1ef2cb99c8de004596409c283ca7db3ed5bc555ccf154
    build/handoff/pcdm_top/timing/flat/reports/func_fast_crossing_paths.rpt         39201  6fec77b469ae8f27094f11a78019aa6b7f8488433238ced2ca4034b54e82302a
    build/handoff/pcdm_top/timing/flat/reports/func_fast_crossings.txt             117037  c849ee285f3a5819ea67a0cf1b254097482d05e113142feb5919707a4e5375d1
    build/handoff/pcdm_top/timing/flat/reports/func_fast_hold.rpt                   66746  2761f65f31a89b3cf96db1ef55d778ad875a61c220a5815c9048d825cdbdb235
    build/handoff/pcdm_top/timing/flat/reports/func_fast_setup.rpt                  94297  498f88225b42a3cb52823b4ba7e8091445c6a4774eeb59f01d546a114f6190c9
    build/handoff/pcdm_top/timing/flat/reports/func_slow_crossing_paths.rpt         42357  ec7d3fe3bb7c85b1e091ac054243d4d3d1ed2cc9e1edde92778d9daddc35ffad
    build/handoff/pcdm_top/timing/flat/reports/func_slow_crossings.txt             117063  1a481f9b6a85949f2d6da959ac41aba3c29f163b1b6d983b6ca9cd18a286fd8d
    build/handoff/pcdm_top/timing/flat/reports/func_slow_hold.rpt                   64014  84950b6269abb5f243f12dada0f3edca84e9c304521a808baf059929772c0e6e
    build/handoff/pcdm_top/timing/flat/reports/func_slow_setup.rpt                 102426  86a9c6910d3e979b1cc0345d4c1da704dcab7adb4f82fe7173c4f2041ccf86bd
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_crossing_paths.rpt        39247  10db1ea36c974dc32e3cffc649533adc5eeec0ad8de8b022b23bfd97b63b0e12
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_crossings.txt             75449  d344987a8a6a42a20b4235e63125eaa2b75fbd4d38832d56538161a95ebea31e
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_hold.rpt                  65168  a64afab7e74239031e6e8f199d1adb88b5cf65de656b69d1b55eaeba4912d686
    build/handoff/pcdm_top/timing/flat/reports/shift_fast_setup.rpt                 89831  d4f67131ab271d8caa16f6d1c77ee750935400763914af409ffaaf2fb2072a8d
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_crossing_paths.rpt        43058  bf9cfa5ac53b92049dbe42c45072fabb82ccee4e670f70793272999b2d22ccc8
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_crossings.txt             75475  1f0fa84cae27138bbcef9ee1a03da74c2e0130b52650d37fbd68947b08831af0
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_hold.rpt                  64247  9110176862fa2f5735e63cc3d2f8b2898ff60482de03f98b00f8fe594fbf0809
    build/handoff/pcdm_top/timing/flat/reports/shift_slow_setup.rpt                 89766  5d6c321ad8933ae82d6ae15b94ef2a37aac5db65a5d388bd2cd9ce3b8e290910
    build/handoff/pcdm_top/timing/flat/shift_fast.log                                1631  cac4b05aff6a1ee725b1f42fc7989ac9e2df473771bc8ccd0e646523a65542cc
    build/handoff/pcdm_top/timing/flat/shift_slow.log                                1645  779ce7ba08d9525e0f28cf210415399a21159bea888199e7133e31f64c15b47f
    build/handoff/pcdm_top/timing/func_fast_clock_latency.rpt                        1037  dde94a584a53a87b3fc12baf21b1087ae4648eee47d552560fd57a6e6e42167f
    build/handoff/pcdm_top/timing/func_fast_clock_skew.rpt                            806  00ee1f962c302394796dc60b36dd8861be506913f98160b584ad661f38934b5b
    build/handoff/pcdm_top/timing/func_fast_hold.rpt                                94979  63fcc39892fdbe35ead3128be2ac758616072ac2b6b26a981e9b4fe9b10d5f40
    build/handoff/pcdm_top/timing/func_fast_port_registers.txt                      47945  c450c5d8b193f1c9d97ab603193cd865c7d054a07064443cb1b08376b5e4b46e
    build/handoff/pcdm_top/timing/func_fast_setup.rpt                              140504  c25272c15410b4541bb0aabc55afec07bec7261654a38400aeb35cc563c2153c
    build/handoff/pcdm_top/timing/func_fast_summary.txt                               413  d50dd26b3305b71e91a450d9f451fb132cfb5cd23a6d1ea6e632077518276f48
    build/handoff/pcdm_top/timing/func_slow_clock_latency.rpt                        1006  6f87654d5924c797b05a047a64555e4f9ceb327406d0931356589d107814bf69
    build/handoff/pcdm_top/timing/func_slow_clock_skew.rpt                            808  259b9867ea4af6bc8da9c91ed4549da7e136b10bee7ee1174bd7cb9db54a854f
    build/handoff/pcdm_top/timing/func_slow_hold.rpt                                93553  eed59f146bb6d9c69e1329088ec9bd44fcab47498543c48f04e5d1cedf56d569
    build/handoff/pcdm_top/timing/func_slow_port_registers.txt                      47945  1ebfc4032d8e22165c30563bb100a482baeb419b7e8d7d77fe38008935d88a8a
    build/handoff/pcdm_top/timing/func_slow_setup.rpt                              126547  acab9346d878fec98d57368cbaa3462459d392d1c1443e143431945df10404d1
    build/handoff/pcdm_top/timing/func_slow_summary.txt                               415  8f6be821ae1d547d1f09bd37106724f7fe8fdee2f89951c6640a8f9b44240b91
    build/handoff/pcdm_top/timing/func_typical_clock_latency.rpt                     1037  ce6d6e36ad341a85687a217cfe20f1cb632ccde9565623d1c37ee857220eb32f
    build/handoff/pcdm_top/timing/func_typical_clock_skew.rpt                         808  1c8b9800769d11d44cdffeddcd699e28958a3ec97524289a5367091cc442e90e
    build/handoff/pcdm_top/timing/func_typical_hold.rpt                             93655  8b1e003dc56dd20731dba1a1e6f704537fd088c4c8a5ff004754b2fffb6abd11
    build/handoff/pcdm_top/timing/func_typical_port_registers.txt                   47945  538f7d60a10cb4b4e185a617b76b6c33c4c1551897f74a1d8a0bc03b4abbafc7
    build/handoff/pcdm_top/timing/func_typical_setup.rpt                           140506  0342cef36676c95671b4ad5844096d29977d46af2cb9d5d9137406ee3fceb2f6
    build/handoff/pcdm_top/timing/func_typical_summary.txt                            427  24a7669bc8ac2b5f9d54ee9814a76c355f8306ba131b671b515e18e7a2fa731d
    build/handoff/pcdm_top/timing/sdc_check.txt                                       565  69a519a3c4323684b0323744e0f739de00fcfdc3d8cdf8d419a0af452fd5b439
    build/handoff/pcdm_top/timing/shift_fast_clock_latency.rpt                       1037  dde94a584a53a87b3fc12baf21b1087ae4648eee47d552560fd57a6e6e42167f
    build/handoff/pcdm_top/timing/shift_fast_clock_skew.rpt                           806  00ee1f962c302394796dc60b36dd8861be506913f98160b584ad661f38934b5b
    build/handoff/pcdm_top/timing/shift_fast_hold.rpt                               94979  63fcc39892fdbe35ead3128be2ac758616072ac2b6b26a981e9b4fe9b10d5f40
    build/handoff/pcdm_top/timing/shift_fast_port_registers.txt                     47945  c450c5d8b193f1c9d97ab603193cd865c7d054a07064443cb1b08376b5e4b46e
    build/handoff/pcdm_top/timing/shift_fast_setup.rpt                             139357  dd2670a6401ac9140649a3164ecbeda77c11536f2fd8281e93ec87af4d9dce51
    build/handoff/pcdm_top/timing/shift_fast_summary.txt                              417  5d3050d2835aed86e7a93cfbffc20cf25a7dbb0a782c5e1069c73653876f286a
    build/handoff/pcdm_top/timing/shift_slow_clock_latency.rpt                       1006  6f87654d5924c797b05a047a64555e4f9ceb327406d0931356589d107814bf69
    build/handoff/pcdm_top/timing/shift_slow_clock_skew.rpt                           808  259b9867ea4af6bc8da9c91ed4549da7e136b10bee7ee1174bd7cb9db54a854f
    build/handoff/pcdm_top/timing/shift_slow_hold.rpt                               93553  eed59f146bb6d9c69e1329088ec9bd44fcab47498543c48f04e5d1cedf56d569
    build/handoff/pcdm_top/timing/shift_slow_port_registers.txt                     47945  1ebfc4032d8e22165c30563bb100a482baeb419b7e8d7d77fe38008935d88a8a
    build/handoff/pcdm_top/timing/shift_slow_setup.rpt                             140276  07ae04aa974e32d54a8ba3e7611f129d09320c9c14887dd7076907ad0ad4b6c8
    build/handoff/pcdm_top/timing/shift_slow_summary.txt                              420  bd933ed9a9563f392b631e36b9e1a873a04645b374953101753d16f5b538376b
    build/handoff/pcdm_top/timing/shift_typical_clock_latency.rpt                    1037  ce6d6e36ad341a85687a217cfe20f1cb632ccde9565623d1c37ee857220eb32f
    build/handoff/pcdm_top/timing/shift_typical_clock_skew.rpt                        808  1c8b9800769d11d44cdffeddcd699e28958a3ec97524289a5367091cc442e90e
    build/handoff/pcdm_top/timing/shift_typical_hold.rpt                            93655  8b1e003dc56dd20731dba1a1e6f704537fd088c4c8a5ff004754b2fffb6abd11
    build/handoff/pcdm_top/timing/shift_typical_port_registers.txt                  47945  538f7d60a10cb4b4e185a617b76b6c33c4c1551897f74a1d8a0bc03b4abbafc7
    build/handoff/pcdm_top/timing/shift_typical_setup.rpt                          140309  36c682da5563d1ee7ebeb71fa1f30cbba2ebf2e67b8366f73dd8bc2eccc81b8f
    build/handoff/pcdm_top/timing/shift_typical_summary.txt                           431  708f3a475c9bc98544a1f22eaf54057d9e61ad13b232ebabe3db385d5cc6b8f2
    157 files, 1567185488 bytes

Before and after
----------------

=============================  ===============  ===============  ===============
figure                         R21 / R28        R36              R39
=============================  ===============  ===============  ===============
partition verdict              PASS (R21)       PASS             PASS
top verdict                    PASS (R28)       not reached *    PASS
partition setup, func SS       +8.4 ps          +8.4 ps          +8.4 ps
partition hold, FF             +6.2 ps          +7.1 ps          +7.1 ps
top setup, func SS             +24.6 ps         -37.8 ps         +24.3 ps
top hold, FF                   +6.3 ps          met (flow +9.6)  +5.4 ps
flat func setup, SS            +3.1 ps          +8.4 ps          +8.4 ps
flat func hold, FF             -2.7 ps          +7.1 ps          +5.4 ps
top port skew                  44.0 ps (R28)    --               28.9 ps
partition static drop          0.78%            0.78%            0.78%
top static drop                1.64%            1.64%            1.65%
whole-block power              133.6 mW (R28)   --               133.8 mW
output latency, sparse input   7,978 cycles **  5 to 6 cycles    5 to 6 cycles
lowest codebook rate           54,545           54,545           54,545
top mutants, control           --               passed           100%, 90%
=============================  ===============  ===============  ===============

\* R36's top sign-off failed slack, equiv and rtl and was stopped in its
drc check. \** the latency check on the RTL of commit e8f7745, which R21
and R28 carry.

Margins: the partition's ECO leaves +8.4 ps of setup and +7.1 ps of hold,
the same in R21, R34, R36 and R39, since its final database is the same.
At the top, global routing to the final database moved setup by +34.1 ps
in R34 and by -31.9 ps and -37.3 ps in R36 and R39, and hold by -9.8,
-22.6 and -13.1 ps; the ECO, which repairs on the routed database, took
R39 from -17.1 ps to +24.3 ps, within 1 ps of its 25 ps setup margin, and
hold to +5.4 ps against its 10 ps margin. The top's hold margin after
extraction is the thinnest figure of the run: 5.4 ps at FF, in sign-off
and in flat timing alike. A run at another commit would meet the same
drift before the ECO; the ECO and its timing round, whose targets are set
on the extracted database, are what holds the margins.

The release bars on R39's build
-------------------------------

After R39, ``signoff run --release`` ran on its build at both levels, each
with its own output folder, side by side with nothing else (the top at the
default cores, the partition at four); their record check compares with
``runs/signoff.csv`` as R39 wrote it::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcdm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What did not run
----------------

- The release run: ``make signoff`` from a clean clone of the release
  commit, which this record's commits are not yet, and
  ``signoff run --release`` on its own build.
- Sign-off's drc on the other 975 windows of the top's die (``--seed``
  draws others); the partition's deck ran on 50 of its 247 windows.
