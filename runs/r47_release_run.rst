R47 to R50: the release runs of release 1.1
===========================================

Release 1.1 is release 1.0 with the in-use ECO on the routed top (record
``runs/r42_inuse_eco.rst``). Its release run is one ``make signoff`` from a
clean clone of the release commit with an empty build folder, eight
threads a run, and then ``signoff run --release`` on ``pcdm_matcher`` and
on ``pcdm_top_eco_inuse``, each with its own output folder. R47 was the
first, from commit 7453d78; it rebuilt R39's layout, on which the ECO
missed both slack goals, and was stopped after the ECO stage. R48 is the
ECO with two fixes on R47's build. R49, the release run of cac08fd, which
carries them, ended without a result when its machine was shut down
during the top's ECO. R50 is the release run of commit 2240fd8, cac08fd
with the CI entry point changed and nothing else. This record gives the
causes, the fixes, the tool's lines and what did not run.

R47: the first release run, from 7453d78
----------------------------------------

The clone was taken at 06:50 and ``make signoff`` started at once (log
lines of ``scripts/signoff_all.sh``)::

    == flow_matcher started 06:50:29
    == flow_matcher passed 08:01:25
    == signoff_matcher passed 08:18:49
    == flow_top passed 08:36:38
    == flow_eco passed 08:49:42

Both levels came out with R39's layout, not R41's, stage by stage to the
tenth of a picosecond (R39's record): the partition's tree stage mirrored
18,027 cells, its ECO read setup +8.4 ps and hold +7.1 ps, and the top's
ECO +24.3 ps and +5.4 ps. The partition's views are R39's: the LEF
(``1a36b060...``) and the slow (``9fa19fbe...``), typical
(``36b82d42...``) and fast (``205a444d...``) Liberty have the checksums of
R39's hand-off, and its GDS has R39's size, 121,728,708 bytes, with
another checksum (the stream's date stamp is the likely difference, not
checked byte by byte). The partition's sign-off and, after it, its
release run, at four cores beside the top's flow, 25 min::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.008386 hold_slack_ns=0.007082 ...
    SIGNOFF PASS pcdm_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The start goals, from sign-off's slack check of ``signoff/pcdm_top.toml``
on the start database (``build/eco_inuse/start_goals.toml``): setup at
least 0.024288 ns and hold at least 0.005378 ns. The ECO added 72 cells
and routed 151 nets again, to 0 markers without a marker round, and read
setup +23.4 ps and hold +3.5 ps; its timing stage changed nothing::

    ECO timing: setup margin 25.3 ps (start's setup +24.3 ps)
    ECO timing: setup +23.4 ps in func at the slow corner, hold +3.5 ps at the fast corner
    ECO timing: 0 gates of 1.0 on paths that the ECO reached to the low threshold
    ECO timing: hold floor 6.38 ps (start's hold +5.38 ps)
    ECO timing: 0 launching flops to the regular threshold for hold

Both figures are below the goals, so the ECO configuration's sign-off
would fail; it and the own checks were stopped, four minutes in. The two
paths, read in OpenSTA on the ECO's database and on the start's:

- Setup, ``u_codebook_store.cb_data[42]`` into ``u_matcher3/cb_data[42]``:
  +34.9 ps on the start, +23.4 ps on the ECO. No ECO cell is on it, and
  its first gate, ``_34227_`` (INVx4), drives the same two pins; its net
  grew from 13.2 to 15.8 fF, and the next buffer's delay from 87.6 to
  98.5 ps. The detailed router's repair around the ECO's new wires had
  taken this 1.0 wire up and laid it again longer. The timing stage's
  reached pass took only paths through an ECO cell or from a register that
  drives one, so it left this path alone.
- Hold, the scan link ``u_core_regs.launched_codebook_earlier[0]`` QN into
  ``u_core_regs.arm_codebook[2]`` SI, 1.5 um apart: +3.5 ps at FF. The ECO
  hung the new flop on its nearest leaf, ``clknet_leaf_16_clk_regs``, and
  stitched it ahead of the nearest scan flop on the root, which
  ``clknet_leaf_13_clk_regs`` clocks 52.6 ps later (24.3 ps of it taken
  back as common path). The new flop already has the regular threshold, so
  the hold step had nothing to swap.

On R41's layout (R44 to R46) the same rules met both goals; the ECO had
not run on R39's layout before R47.

R48: the fixes, on R47's build
------------------------------

Commit cac08fd changes the ECO and its timing stage, and nothing of 1.0:

- ``eco/inuse.tcl``: each new flop goes into a chain ahead of the nearest
  free scan flop on its own clock leaf, and only where that leaf has none
  free, ahead of the nearest on the root. On R47's build all 12 found one
  on their leaf, 1.1 to 14.6 um away.
- ``eco/inuse_timing.tcl``: the reached pass also takes a path whose setup
  is below the start's worst, since every path of the start had at least
  that and only the ECO can have changed it, and keeps its endpoint until
  it clears the margin; the hold step likewise takes an endpoint below the
  start's worst hold.

``make eco-inuse-build`` in R47's clone with the two files of cac08fd,
from the start database: 72 cells added, 151 nets routed again, 0
markers, and then::

    ECO timing: setup margin 25.3 ps (start's setup +24.3 ps)
    ECO timing: setup +23.2 ps in func at the slow corner, hold +5.4 ps at the fast corner
    ECO timing reached pass 1: 1 paths below the margin, 4 gates to the low threshold (_34227_ place9470 place9471 place9472), setup +24.6 ps
    ECO timing: 0 launching flops to the regular threshold for hold
    Timing: setup WNS 24.6 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)

The worst setup, +24.58 ps, and the worst hold, +5.38 ps, are now paths
of the start, unchanged (``u_interleaver.token_data[4]`` into
``entry_data[0][68]``; ``entry_data[0][22]`` into ``entry_data[0][20]``
SI); ``cb_data[42]`` into ``u_matcher3`` reads above +26.5 ps.

``signoff run signoff/pcdm_top_eco_inuse.toml`` on that build (four
cores, its own output folder, not ``--record``), 73 min::

    SIGNOFF PASS pcdm_top_eco_inuse: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... synth_cells=33239 ... cell_area_um2=4743.7 wire_length_um=3.9317e+05 power_mw=133.83 period_ns=1 setup_slack_ns=0.024581 hold_slack_ns=0.005378 timed_endpoints=20064 ...

Its goals: setup 0.024581 ns (at least 0.024288), hold 0.005378 ns (at
least 0.005378), 72 cells added (at most 110), 0 removed, 0 moved, 4
resized (at most 44), 249 nets rerouted (at most 440); pins, pin order,
outline and placement 0 changes. Worst clock slew at TT 40.79 ps, port
skew 28.5 ps at SS, static drop 1.65% on VSS, power 133.8 mW, DRC 0
violations beyond 147,811 stock markers, mutants 100% and 90% in control.

R49: the release run of cac08fd, without a result
-------------------------------------------------

A clean clone of cac08fd, ``make signoff`` started at 09:22:16. The
partition rebuilt R39's layout once more (the views' checksums above, GDS
121,728,708 bytes), and its sign-off passed at 10:50:12 with R47's lines
(``SIGNOFF PASS pcdm_matcher: 28 passed``, setup 0.008386 ns, hold
0.007082 ns). Its ``signoff run --release`` had started, and the top's
flow had rebuilt R39's top, when the machine was shut down before the
top's ECO stage ended; every run stopped with it, and the build folder,
which lay outside the clone, was lost. Nothing of R49 beyond these lines
of its log is kept, and it gives no verdict on release 1.1.

R50: the release run of 2240fd8
-------------------------------

How R50 was run
~~~~~~~~~~~~~~~

Commit 2240fd8 is cac08fd with the CI entry point changed (pytest from
Debian where pip may not change the system's Python) and nothing that the
build reads. A clean clone of it was taken at 11:51 on a machine that had
just been set up anew, with an empty build folder, and ``make signoff``
started at once. A CI run of the same commit, from another clean clone
with an empty home folder and only the system's paths, ran beside it for
its first 25 minutes at a lower priority (29 passed, 0 failed). The
partition's ``signoff run --release`` (four cores) started when the
partition's sign-off had passed, beside the top's flow; the ECO
configuration's ``signoff run --release`` (four cores) started when the
ECO had passed, beside the ECO configuration's sign-off and the own
checks. Log lines of ``scripts/signoff_all.sh``::

    == flow_matcher started 11:51:42
    == flow_matcher passed 14:11:15
    == signoff_matcher passed 14:50:58
    == flow_top passed 15:29:39
    == flow_eco passed 15:59:28
    == scan_matcher passed 16:05:26
    == signoff_eco FAILED 16:11:16, last lines of build/signoff_all/signoff_eco.log:
    == scan_top passed 16:14:52
    == four_state_matcher passed 16:15:08
    == four_state_top passed 16:15:54
    == four_state_netlist_matcher passed 16:16:30
    == four_state_netlist_top passed 16:19:31
    == latency passed 16:22:07
    == block_latency passed 16:24:21
    == reserve passed 16:24:45
    == cells passed 16:24:50
    == routed_matcher passed 16:25:49
    == routed_top passed 16:27:08
    == flat_timing passed 16:48:00
    == single_block passed 16:53:55
    == handoff passed 17:15:37
    signoff: 1 steps failed: signoff_eco

The partition's flow took 2 h 19 min, against 1 h 11 min in R47 (its
detailed routing alone 2,517 s), on a machine that had just been set up
anew; it gave the same figures.

The partition
~~~~~~~~~~~~~

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -23.5 ps   -9.7 ps    10,018 um2, 46%
tree    +25.7 ps   +7.6 ps    10,675 um2, 49%
groute  +27.7 ps   +9.7 ps    10,707 um2, 49%
final   +4.9 ps    -5.8 ps    10,707 um2, 49%
ECO     +8.4 ps    +7.1 ps    10,763 um2, 49%
======  =========  =========  ===============

This is R39's layout for the third time in a row (R47, R49, R50): the
tree stage's detailed placement mirrored 18,027 cells (``DPL-0020``), and
the views have R39's hand-off checksums (SHA-256: LEF ``1a36b060...``,
slow ``9fa19fbe...``, typical ``36b82d42...``, fast ``205a444d...``); the
ECO's GDS has 121,728,708 bytes. The mean register latency in the
latency file is 274.3 ps. Sign-off, ``--record``, six cores::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_amps_per_kcycle=57142 bench_amps_per_kcycle_uniform=54545 bench_amps_per_kcycle_lowest=54545 synth_cells=63931 die_area_um2=22472 core_area_um2=21816 cell_area_um2=9602.8 wire_length_um=4.0507e+05 power_mw=29.084 period_ns=1 setup_slack_ns=0.008386 hold_slack_ns=0.007082 timed_endpoints=40677 exceptions=2 excepted_endpoints=0

and then ``signoff run --release`` on the same build, four cores, beside
the top's flow::

    SIGNOFF PASS pcdm_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the figures with the rows that the
``--record`` run had just written to ``runs/signoff.csv`` in the clone.

The top and the 1.0 start
~~~~~~~~~~~~~~~~~~~~~~~~~

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -52.5 ps   -22.4 ps   95,123 um2, 82%
tree    +19.9 ps   -8.0 ps    95,328 um2, 82%
groute  +20.2 ps   +9.2 ps    95,383 um2, 82%
final   -17.1 ps   -3.9 ps    95,383 um2, 82%
ECO     +24.3 ps   +5.4 ps    95,396 um2, 82%
======  =========  =========  ===============

R39's top again. Its ECO (1.0's) moved one port register for port skew
and eight registers to nearer leaves for clock slew, upsized three leaf
buffers (BUFx12 to BUFx16f), buffered ``scan_out[8]`` and made 160 new or
resized cells; its timing round read +24.3 ps and repaired nothing. This
database is the start of the in-use ECO; its goals, from sign-off's slack
check of ``signoff/pcdm_top.toml`` on it, are setup at least 0.024288 ns
and hold at least 0.005378 ns, R47's.

The in-use ECO
~~~~~~~~~~~~~~

``make eco-inuse-build``, 30 min, gave R48's lines::

    ECO start: build/pcdm_top/7_eco.odb, 518981 instances, 37521 nets, DEF sha256 f6167460b0abfb5d67b44849bc5235c8897e4f87e4f474b69417fe473fbef7e9
    ECO: 59 cells for the launched codebooks
    ECO: 13 cells for the lanes' sent flags
    ECO: 72 new cells, 151 nets routed again
    Timing: setup WNS 23.2 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)
    ECO timing: setup margin 25.3 ps (start's setup +24.3 ps)
    ECO timing reached pass 1: 1 paths below the margin, 4 gates to the low threshold (_34227_ place9470 place9471 place9472), setup +24.6 ps
    ECO timing: hold floor 6.38 ps (start's hold +5.38 ps)
    ECO timing: 0 launching flops to the regular threshold for hold
    Timing: setup WNS 24.6 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)

Each of the 12 new flops shifts into a scan flop on its own clock leaf,
1.1 to 14.6 um away (``ECO: ... on its leaf``, 12 lines).

Sign-off of the ECO's top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff``'s step ``signoff_eco`` (``signoff run
signoff/pcdm_top_eco_inuse.toml --record``) did not end: the kernel's
out-of-memory killer stopped it at 16:11, twelve minutes in, with 10.2 GB
resident (``Out of memory: Killed process ... (python3)``). The
``--release`` run of the same configuration had been started beside it
at 16:00 (about 9 GB), and the own checks' scan shift of the top, whose
Verilator build of the whole netlist is the own checks' largest, ran at
the same time; 47 GB were not enough for the three. The killed run's
checks up to then had passed (equiv, placement, design, grid, macros,
parasitics, electrical, slack, corners, frozen, rtl, bench and coverage
among them). ``make signoff`` therefore ended ``signoff: 1 steps failed:
signoff_eco``; every other step passed. A second ``--record`` run, started
by hand at 16:18 beside the ``--release`` run, was stopped four minutes
in when the machine reached 41.8 GB, so as not to lose the ``--release``
run as well.

``signoff run signoff/pcdm_top_eco_inuse.toml --release --out
build/release_eco -j 4`` on R50's build had passed every check that had
ended when the session's work was handed in at 17:50 (its log lines)::

    PASS lock, size, structure, design, frozen, crossings, grid,
    parasitics, electrical, slack, corners, placement, rtl, equiv, lvs,
    clocks, exceptions, constrained, sdc, macros, coverage, power,
    routing, bench, ir, gatesim
    N/A  rebuilt, antenna

Its drc check was still running, at 114 of 244 windows at 17:42 (one
window every 35 s or so at four cores, started at 16:35); it, the mutant
runs, the record check and the verdict line had not been printed. The run
was stopped with the session, so R50 has no SIGNOFF line for the ECO
configuration, and its report was not written. The slack figures of R50's
ECO top that are on record come from the hand-off's SDC check (below), the
project's own timing of the routed database, which in R41 read sign-off's
slack to the hundredth of a picosecond: setup +24.58 ps and hold
+5.38 ps, the figures of R48's SIGNOFF PASS on the same layout, whose ECO
printed the same lines. They are not sign-off's figures for R50.

What is left for release 1.1's release run: ``signoff run
signoff/pcdm_top_eco_inuse.toml --record`` and then ``--release`` on
R50's build, or on a new one, with nothing large beside them (about two
hours at four cores on this machine).


Own checks
~~~~~~~~~~

On the ECO's top and the patched RTL (``TOP_BUILD=build/eco_inuse``), beside
the ECO configuration's sign-off:

=========================  ======  ==============================================
check                      result  figure
=========================  ======  ==============================================
scan shift, partition      pass    8 chains, 9,966 flops, 1,546 cycles
scan shift, top            pass    9 chains, 44,462 flops, 5,808 cycles
four-state, RTL            pass    both levels, 0 unknown samples
four-state, netlists       pass    both routed netlists, 0 unknown samples
read to output latency     pass    37 runs, 13,935 reads, 5 to 6 cycles
block latency              pass    4 x 512 blocks equal to the derivation;
                                   76 cycles at 570 bits, 77 at 600 bits
queue reserve              pass    600 words in order, 134 sent while held
cells                      pass    4 netlists, 0 misses, 0 of 319,595 SLVT
routed floorplan           pass    both levels, 0 misses
flat timing                pass    every mode and corner (below)
single_block, patched RTL  pass    0 of 46 header and 0 of 46 store writes taken
hand-off                   pass    both levels, SDC check 0.00 ps (below)
=========================  ======  ==============================================

Flat timing, both routed netlists with their SPEF, every partition slot
filled::

    FLAT func slow: setup 8.4 ps (TNS 0.0), hold 20.9 ps (TNS 0.0); setup crossings: top->partition 54.5, partition->top 13.7, partition->partition 102.5; latency spread 142.4 ps; 0 floating drivers
    FLAT func fast: setup 257.4 ps (TNS 0.0), hold 5.4 ps (TNS 0.0); hold crossings: top->partition 21.4, partition->top 23.1, partition->partition 181.5; latency spread 110.7 ps; 0 floating drivers
    FLAT shift slow: setup 602.1 ps (TNS 0.0), hold 24.7 ps (TNS 0.0); setup crossings: top->partition 9054.5, partition->top 9013.7; latency spread 142.4 ps; 0 floating drivers
    FLAT shift fast: setup 811.4 ps (TNS 0.0), hold 5.4 ps (TNS 0.0); hold crossings: top->partition 21.4, partition->top 23.1; latency spread 110.7 ps; 0 floating drivers

The worst flat setup, +8.4 ps, is the partition's own; the worst flat
hold, +5.4 ps, is the top's own scan link of the start
(``entry_data[0][22]`` into ``entry_data[0][20]``). The thinnest crossing
is partition to top at +13.7 ps of setup.

The hand-off build
~~~~~~~~~~~~~~~~~~

``make handoff`` ran last in the own checks, 1,302 s (partition 761 s, top
539 s), on the ECO's top, and ended ``HANDOFF PASS``. The SDC check::

    level         mode   corner  setup hand-off setup project   diff hold hand-off hold project   diff
    pcdm_matcher  func   slow              8.39          8.39  +0.00         26.38        26.38  +0.00
    pcdm_matcher  func   fast            310.49        310.49  +0.00          7.08         7.08  +0.00
    pcdm_matcher  shift  slow           4609.77       4609.77  +0.00         26.38        26.38  +0.00
    pcdm_matcher  shift  fast           4810.50       4810.50  +0.00          7.08         7.08  +0.00
    HANDOFF SDC pcdm_matcher: PASS (largest difference 0.00 ps, limit 1.0 ps)
    pcdm_top      func   slow             24.58         24.58  +0.00         20.29        20.29  +0.00
    pcdm_top      func   fast            252.39        252.39  +0.00          5.38         5.38  +0.00
    pcdm_top      shift  slow            317.76        317.76  +0.00         20.29        20.29  +0.00
    pcdm_top      shift  fast            666.91        666.91  +0.00          5.38         5.38  +0.00
    HANDOFF SDC pcdm_top: PASS (largest difference 0.00 ps, limit 1.0 ps)

The hand-off's own static drop, on the timer's vectorless activity (45.8 mW
a partition, 237.2 mW the block), reads the partition at 0.88% on VDD and
0.77% on VSS and the top at 1.81% on VDD and 2.14% on VSS, as in R39 and
R41; sign-off's analysis, on the workload's activity, reads 1.65% on VSS in R48 and R39 at
the top.

The hand-off files, sizes in bytes and SHA-256 (``build/handoff/manifest.txt``)::

    file                                                                            bytes  sha256
    build/handoff/pcdm_matcher/inputs.txt                                             326  65363ce5ccaf4ad130a1324a4942bc21efe5c4eb067d9e39e055bd5b8b8cccef
    build/handoff/pcdm_matcher/ir/VDD.rpt                                             387  8a048444c4ccb2920f0893444782151bf93afae7e5b271bcdd4c70c3ce0e98f7
    build/handoff/pcdm_matcher/ir/VDD_map.csv                                        2994  651ce4dba445a7b5c32d10635e1e4e8578fa21ae56cd5b8da13ea16dd09c731b
    build/handoff/pcdm_matcher/ir/VDD_voltage.csv                                21766674  57bf27eb5cd8be24c2a352abd4ab90d6b55ebcc63993f3b7206dd65f053fa109
    build/handoff/pcdm_matcher/ir/VSS.rpt                                             387  a9b4aac8972b0827a00b853dcf26097d97b85be1eb4e307c05c604c6f78a0ccb
    build/handoff/pcdm_matcher/ir/VSS_map.csv                                        2994  640b078856181fb7fe6bae3af56844d7067bda2387fa0e1ee431e62e2c1d3936
    build/handoff/pcdm_matcher/ir/VSS_voltage.csv                                21766733  e9b653ad7177e562cb2b9ccf2a380b8f0ccbadbf281018016e2ba7677e4f5971
    build/handoff/pcdm_matcher/ir/power.rpt                                           840  7b4dd405f04963ccd26e428c7e72bbe4bce789b33afcc60cb06aed857cf1f364
    build/handoff/pcdm_matcher/ir/power.txt                                            11  06226093db48ce570f5f4b254da7f7b3706fdca272390ef15637904e1304889d
    build/handoff/pcdm_matcher/pcdm_matcher.gds                                 121728708  e274ce6cc0505c9493c96d6025936c13c100864d32201a77900b1839171c2d0f
    build/handoff/pcdm_matcher/pcdm_matcher.lef                                     52631  1a36b06090de33981c1e13141124d2ede3433963fb36c2a360da8066c326cbe0
    build/handoff/pcdm_matcher/pcdm_matcher.odb                                 197989836  755b655aceb733feefbe3147a7447f3f8f7166634333c77b9255f9f0990e5aad
    build/handoff/pcdm_matcher/pcdm_matcher.v                                    24729454  12ac8e39c4ba6580f76c95d11c923eae2049b6e438bf86f228c21d3dc5eb00a1
    build/handoff/pcdm_matcher/pcdm_matcher_fast.lib                               262011  205a444dbbb795ecee39eb192e3e20e413a0cba06e3151c7516aabe6ae235742
    build/handoff/pcdm_matcher/pcdm_matcher_fast.spef                           132924970  f5e8a279e25384c97dde179f28243cfd09ea6392f4489fedec343e020b12ad6c
    build/handoff/pcdm_matcher/pcdm_matcher_func_fast.sdc                          135746  081e9fa8dba52572128c91b33d1b87c12e4461dd0d3c5912d81bfc020bd6d239
    build/handoff/pcdm_matcher/pcdm_matcher_func_slow.sdc                          133853  9c9c37fb8b7c43d20c81ffe63939c4f687cea05452ca9745f69f8433eddd8473
    build/handoff/pcdm_matcher/pcdm_matcher_func_typical.sdc                       139538  40854b2a59ce92bc402bb9a14befda71cbfb3902099bb1162bd25276eeec5e0f
    build/handoff/pcdm_matcher/pcdm_matcher_latency.txt                                 6  39342733d3c3e273e62abb1cc5795833957406ad0c5fbb3368e7ded74b945686
    build/handoff/pcdm_matcher/pcdm_matcher_pg.v                                 36118198  ec6cf2719a79403baf6ce532e41a896724970aeed60da7db972cb246e912c793
    build/handoff/pcdm_matcher/pcdm_matcher_shift_fast.sdc                         139510  357c3448343b8c01c6e2fa6bc387f70cfc294adbd6feb80dfb96e45692c3edb6
    build/handoff/pcdm_matcher/pcdm_matcher_shift_slow.sdc                         137617  734f9555bb8860f6d16164651fa57e1605a93c2df08490e85ac2898420c3478b
    build/handoff/pcdm_matcher/pcdm_matcher_shift_typical.sdc                      143302  cb92bead615ade7cf27fdb110d6fa27803357d3fe4a8a8b7ebcd83c08b4b5fc9
    build/handoff/pcdm_matcher/pcdm_matcher_slow.lib                               262342  9fa19fbe50f26eac8df700c43ea3893bf29fd3cc5e20ba05f900985b5ac22698
    build/handoff/pcdm_matcher/pcdm_matcher_slow.spef                           132924970  f5e8a279e25384c97dde179f28243cfd09ea6392f4489fedec343e020b12ad6c
    build/handoff/pcdm_matcher/pcdm_matcher_typical.lib                            262376  36b82d4247f60bb751e7a90a07fd4436fa6327b24f17b0c55344b1e5b4baf939
    build/handoff/pcdm_matcher/pcdm_matcher_typical.spef                        132924970  f5e8a279e25384c97dde179f28243cfd09ea6392f4489fedec343e020b12ad6c
    build/handoff/pcdm_matcher/reports/gds.txt                                        117  e657c33567a794ec94b9eb22b366ac0686597853624ae152510d48b00190d87e
    build/handoff/pcdm_matcher/summary.txt                                           4536  860f6022d437063f8ca085e3064fbe249b828888bf49bdb79677c39f140b7b47
    build/handoff/pcdm_matcher/times.txt                                             1211  b307259e2ac362d7c933b7322507868b6c022786e95ae74acfad3a7854b368b9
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
    build/handoff/pcdm_top/inputs.txt                                                 869  436c07f6a78829b99999813459017ff7175fa9460e40de00cbbd739fccc2a5ac
    build/handoff/pcdm_top/ir/VDD.rpt                                                 480  da7aa13e8fdc9d25f2cd1bef8e8ec8e1f9106cdd26e3f490f021e570f2c8bc61
    build/handoff/pcdm_top/ir/VDD_map.csv                                            3603  6e710e971e62d0ca0e35cdfe1c4f15da02378d3d00f3eba671e6073c15732a3a
    build/handoff/pcdm_top/ir/VDD_sources.csv                                        9708  957bfa0d0da2dc3b20ff905bcb767ffd8959769f71f54fc7450bb613dba3c5d6
    build/handoff/pcdm_top/ir/VDD_voltage.csv                                    25412256  90749759978184364c8f13734ada38d239398d0ca11ad86c341371ab91def184
    build/handoff/pcdm_top/ir/VSS.rpt                                                 480  5453a8802270a91f94e3a9a5fabc09e0c3a7b180d34c99b816d616f36211f400
    build/handoff/pcdm_top/ir/VSS_map.csv                                            3570  8ecc63cb5e1c654bdac9f67d16a8fc85350816fdaf6e724418d6dc91201a3dcb
    build/handoff/pcdm_top/ir/VSS_sources.csv                                        6390  a40297d191ab1d9ec77531cd5a3cd0625fbf0d349b3f390924821f8ca52ace5b
    build/handoff/pcdm_top/ir/VSS_voltage.csv                                    25412256  bdb2b211070a40a1f97e3dd8c7658b97e528684150e512d8dba1a2e16b268cf8
    build/handoff/pcdm_top/ir/power.rpt                                               840  431a4353d73f7438a91d8b2e9f40c12fbca9bbb5608ee0b60b597e7ce61f444c
    build/handoff/pcdm_top/ir/power.txt                                                11  1d3e13013e36ed8e4bef26b4dd121353992fe4a27a068232abff6cc6c5c844ff
    build/handoff/pcdm_top/pcdm_top.gds                                         210212554  8470293fcadefafadec5232bbc20e7d02e54f34ddb17f8177018eb5e082bb37f
    build/handoff/pcdm_top/pcdm_top.lef                                             62214  4b682c8de745264bac61db91ee95eb1da6e77491cf80217b8bcdd626cedb8234
    build/handoff/pcdm_top/pcdm_top.odb                                         185781012  fd4f90967b8048070fe6878aa482fd7e0a426c925aa7a5f212cceefd2be38c02
    build/handoff/pcdm_top/pcdm_top.v                                            23267396  4fd57077eae2fd8816297420c544b7d63ef3376a2c548f71a49c73ac3cfbf9bc
    build/handoff/pcdm_top/pcdm_top_fast.lib                                       717330  0d971df2d13221906691c7bacf80796e9ffb7f2c39737fb5473521dda1b35a0e
    build/handoff/pcdm_top/pcdm_top_fast.spef                                    76920234  daffae35b32c654469540ba2740759b9e36cfb812bf7bab82d7e41c672d3ccde
    build/handoff/pcdm_top/pcdm_top_func_fast.sdc                                  155069  2e1a14ecd5c8519d3e05df855366d8296c08435e4fdccced5bb6ac92813b76c3
    build/handoff/pcdm_top/pcdm_top_func_slow.sdc                                  158001  bace9a547fd2382d75f1008eb550b574f48cbc1a118afc8dbae62b611db1c615
    build/handoff/pcdm_top/pcdm_top_func_typical.sdc                               155798  0c56ec340764457a466271294bf0afebd80c224944d8d8e49b0c0d8344417b04
    build/handoff/pcdm_top/pcdm_top_latency.txt                                         6  ba4bdce869e71fde0a6bcd494ae0addea28868909d6db23a0b44ac3968d0d9c8
    build/handoff/pcdm_top/pcdm_top_pg.v                                         35936108  e3dbd728e45c3820f934b53f1e71fc7f0afebbd2c1eabdb65d6f8376ff058903
    build/handoff/pcdm_top/pcdm_top_shift_fast.sdc                                 155669  e6d93be1fb5853ae5f03042b31f0609ee105bc43226456714f9039522df9bf9a
    build/handoff/pcdm_top/pcdm_top_shift_slow.sdc                                 158601  ef1eefe1ac25685401943e90b4b8d3ef8cc661912ff78959174089b8a072c5b1
    build/handoff/pcdm_top/pcdm_top_shift_typical.sdc                              156398  d708969d3d288b8cd00988e53cf0a4053e50a52dbf80a63360ba7db81d3929db
    build/handoff/pcdm_top/pcdm_top_slow.lib                                       720540  f4dee93c4c92e6060ffd0fe051030612881bd8fce9cfafc0233c52234d6d33eb
    build/handoff/pcdm_top/pcdm_top_slow.spef                                    76920234  daffae35b32c654469540ba2740759b9e36cfb812bf7bab82d7e41c672d3ccde
    build/handoff/pcdm_top/pcdm_top_typical.lib                                    718901  eedffcaa909efbaa65015a7ef566b6f8e0135df45faed874945bdf7b4e2cf2c2
    build/handoff/pcdm_top/pcdm_top_typical.spef                                 76920234  daffae35b32c654469540ba2740759b9e36cfb812bf7bab82d7e41c672d3ccde
    build/handoff/pcdm_top/reports/gds.txt                                            208  f83ad51c54fc512e456a25c381c096d5d6b8c33a4b098ddd586575ab26b45826
    build/handoff/pcdm_top/summary.txt                                               6596  a885ec18a32d56e514d0ddb856510f974045ebfbdd4e70fc63c27f9c616b99ca
    build/handoff/pcdm_top/times.txt                                                 1139  0a46a4c9161fe63568e21e2890ec8aae717ec8007e353779e056b1a127ad8778
    build/handoff/pcdm_top/timing/flat/flat.txt                                       732  7dd89349342a5ffe47f06c9b9bb2b15083f360c4bc4f4f20261943f39eaa855f
    build/handoff/pcdm_top/timing/flat/func_fast.log                                 1712  a6f64717fa7f7673ab085ca7dbeac0e776700fa314712a6ee6806a13c586bf3c
    build/handoff/pcdm_top/timing/flat/func_slow.log                                 1714  239dc0c0f4d521e04098a84d44da7d8285277603044b556d426bfdce73e4ea26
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
    build/handoff/pcdm_top/timing/flat/shift_fast.log                                1631  211da5f3f5d7708a55e98f6fdbb7f8772ef7c181161ad2ab4599f44b8e0aca90
    build/handoff/pcdm_top/timing/flat/shift_slow.log                                1645  a42779a4f259f93fa5be1e9c06c8f44f2e4d8f6d28b5f4f5a4bfe2e1ddfba0ea
    build/handoff/pcdm_top/timing/func_fast_clock_latency.rpt                        1037  03e9575dea0e22c7d43b3338956c4c349762aa0c124a700bbeac9bf136b01ffe
    build/handoff/pcdm_top/timing/func_fast_clock_skew.rpt                            806  00ee1f962c302394796dc60b36dd8861be506913f98160b584ad661f38934b5b
    build/handoff/pcdm_top/timing/func_fast_hold.rpt                                94864  c1876e25611bfbff76ad78d239182636d2804563a4cbf59b346fac0572a5229f
    build/handoff/pcdm_top/timing/func_fast_port_registers.txt                      47945  dc3b3e23033e14884817958d430f05dd3f1709703fc3c0dd9f29d50a4d8e97f7
    build/handoff/pcdm_top/timing/func_fast_setup.rpt                              139568  a67b2ef7fb25f5a6b777482c8dfbacba7b116dc721e2d5679c20970f5ce9f2d6
    build/handoff/pcdm_top/timing/func_fast_summary.txt                               413  18a6fc5d767731aaf9b8b3282287a0250af172ae06a03bf3720c88d8c15e20a8
    build/handoff/pcdm_top/timing/func_slow_clock_latency.rpt                        1006  6f87654d5924c797b05a047a64555e4f9ceb327406d0931356589d107814bf69
    build/handoff/pcdm_top/timing/func_slow_clock_skew.rpt                            808  4353e534cc021abfebef8b467ba9748520ddc682f60367f4f1b7544325a70b99
    build/handoff/pcdm_top/timing/func_slow_hold.rpt                                93545  5f040773f4b07d2ce34ebb83b18bca17b9717bdd0369b68472423ded153a5254
    build/handoff/pcdm_top/timing/func_slow_port_registers.txt                      47945  2684875e864031c9578b9b1614d2c055aa306267e3575cfccc9b72ee3605032d
    build/handoff/pcdm_top/timing/func_slow_setup.rpt                              126547  d34204ac6662b5f1aad923082e8e93dbba7f7bde0b23fd60fab3e10b945e0375
    build/handoff/pcdm_top/timing/func_slow_summary.txt                               415  c4e7981b6b1dfc8234369b4d56bf403fb8b18697cfe62bde83c050f8b181853e
    build/handoff/pcdm_top/timing/func_typical_clock_latency.rpt                     1037  453c13e7e700ee86469de8e4ae0f3a7c771a91e8480423507f579dfe5556a88f
    build/handoff/pcdm_top/timing/func_typical_clock_skew.rpt                         808  1c8b9800769d11d44cdffeddcd699e28958a3ec97524289a5367091cc442e90e
    build/handoff/pcdm_top/timing/func_typical_hold.rpt                             93843  2ba98cf84dc3dd52ad9f5d757e0c6dbb9e832d28341c3bcf239d16a624a11126
    build/handoff/pcdm_top/timing/func_typical_port_registers.txt                   47945  0435a98537a1aa35755c8160f33daf3100a89d1ab62acf181e5a3cbc95d59b85
    build/handoff/pcdm_top/timing/func_typical_setup.rpt                           140358  8d98ad8c7133113ed7f1d7149473916fefaab1c8f1607e0733d7f36dda1f055c
    build/handoff/pcdm_top/timing/func_typical_summary.txt                            427  420faead4894de25968eec23800fe63b592a65e6a77f1c91dc81cb455a8ed62a
    build/handoff/pcdm_top/timing/sdc_check.txt                                       565  028c7638fec0b34a89826a5d6df7ccf7db059c52a2e859c460e45b8c4b62bfa9
    build/handoff/pcdm_top/timing/shift_fast_clock_latency.rpt                       1037  03e9575dea0e22c7d43b3338956c4c349762aa0c124a700bbeac9bf136b01ffe
    build/handoff/pcdm_top/timing/shift_fast_clock_skew.rpt                           806  00ee1f962c302394796dc60b36dd8861be506913f98160b584ad661f38934b5b
    build/handoff/pcdm_top/timing/shift_fast_hold.rpt                               94864  c1876e25611bfbff76ad78d239182636d2804563a4cbf59b346fac0572a5229f
    build/handoff/pcdm_top/timing/shift_fast_port_registers.txt                     47945  dc3b3e23033e14884817958d430f05dd3f1709703fc3c0dd9f29d50a4d8e97f7
    build/handoff/pcdm_top/timing/shift_fast_setup.rpt                             139287  03546e2f637b722be5d50f2b5c2e5d290f34c21089ae19658a1ac0bf97701cd1
    build/handoff/pcdm_top/timing/shift_fast_summary.txt                              417  a6c6142f20ce78133feaa1820406b46382c11e4884cd1b6f75d820dc025cb657
    build/handoff/pcdm_top/timing/shift_slow_clock_latency.rpt                       1006  6f87654d5924c797b05a047a64555e4f9ceb327406d0931356589d107814bf69
    build/handoff/pcdm_top/timing/shift_slow_clock_skew.rpt                           808  4353e534cc021abfebef8b467ba9748520ddc682f60367f4f1b7544325a70b99
    build/handoff/pcdm_top/timing/shift_slow_hold.rpt                               93545  5f040773f4b07d2ce34ebb83b18bca17b9717bdd0369b68472423ded153a5254
    build/handoff/pcdm_top/timing/shift_slow_port_registers.txt                     47945  2684875e864031c9578b9b1614d2c055aa306267e3575cfccc9b72ee3605032d
    build/handoff/pcdm_top/timing/shift_slow_setup.rpt                             140146  eb3f0407c1cac4144697bfbccd69a1d17a56e9b07efeab7368f462f4e7e4d644
    build/handoff/pcdm_top/timing/shift_slow_summary.txt                              420  c6902830dba22c05244c939d491d9079cb99291db1a8f4ec1c7876d1de631c8f
    build/handoff/pcdm_top/timing/shift_typical_clock_latency.rpt                    1037  453c13e7e700ee86469de8e4ae0f3a7c771a91e8480423507f579dfe5556a88f
    build/handoff/pcdm_top/timing/shift_typical_clock_skew.rpt                        808  1c8b9800769d11d44cdffeddcd699e28958a3ec97524289a5367091cc442e90e
    build/handoff/pcdm_top/timing/shift_typical_hold.rpt                            93843  2ba98cf84dc3dd52ad9f5d757e0c6dbb9e832d28341c3bcf239d16a624a11126
    build/handoff/pcdm_top/timing/shift_typical_port_registers.txt                  47945  0435a98537a1aa35755c8160f33daf3100a89d1ab62acf181e5a3cbc95d59b85
    build/handoff/pcdm_top/timing/shift_typical_setup.rpt                          140159  25311cd2660adc623adb5052807b49970c2d2276bc3beccc83fb7a8d729aa1de
    build/handoff/pcdm_top/timing/shift_typical_summary.txt                           431  557008befe0b9b3bb6871c3d0c957283cd9f511bb952fbc8c8fce45ace5eedd9
    157 files, 1568205204 bytes

What did not run
----------------

- R47's ECO sign-off and own checks: stopped, since the ECO missed both
  goals (above).
- R49 after the partition's sign-off: lost with the machine.
- R50: the ECO configuration's ``--record`` run (killed for memory, and a
  second one stopped), and the end of its ``--release`` run (drc, mutants,
  record and the verdict), stopped at the hand-in. So release 1.1 has no
  SIGNOFF line of its own release run yet; its ECO configuration's last
  SIGNOFF PASS is R48's, on R47's build of the same layout.
- Bit-for-bit comparison of R50's databases with R47's: R47's build was on
  the machine that was replaced; only the logs' figures and the partition
  views' checksums were compared.
