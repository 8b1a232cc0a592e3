R42 to R46: the in-use ECO of release 1.1
=========================================

Release 1.1 is release 1.0 with one functional fix, made as an ECO on the
routed top of 1.0: a header or store write to codebook c was taken while
c's only block was on its way from the distributor into a partition
(design review IU-1). R42 rebuilt 1.0 from a clean build folder, R43 was
the first ECO on its top, and R44 the ECO with a shorter cone on the lanes'
sent flags and a timing stage. This record gives the cause, the ECO, its
before-and-after figures and what was not run.

The fault on 1.0
----------------

The patched bench's ``test=single_block`` sweeps each write's in-use check
over cycles -2 to 20 of the beat that holds codebook 2's only block, for a
one-word block (B = 64) and a two-word block (B = 96), with header and with
store writes, and fails when a cycle of the range is not reached. On the
1.0 RTL (``make eco-inuse-single-block-released``) it fails::

    ERROR 4049.1 ns: round 4: header write to codebook 2 taken with its check in cycle 2 of the beat of its only block, a one-word block
    ERROR 5171.1 ns: round 6: header write to codebook 2 taken with its check in cycle 4 of the beat of its only block, a one-word block
    ERROR 16938.9 ns: round 27: store write to codebook 2 taken with its check in cycle 2 of the beat of its only block, a one-word block
    ERROR 18209.4 ns: round 29: store write to codebook 2 taken with its check in cycle 4 of the beat of its only block, a one-word block
    ERROR 31010.1 ns: round 50: header write to codebook 2 taken with its check in cycle 2 of the beat of its only block, a two-word block
    ERROR 43797.6 ns: round 73: store write to codebook 2 taken with its check in cycle 2 of the beat of its only block, a two-word block
    single-block codebook: 3 of 46 header writes taken
    single-block codebook: 3 of 46 store writes taken
    BENCH FAIL: 10 errors

The other four errors are the wrong amplitudes that the partition then
maps with the new header. The same run fails on 1.0's netlists too: sign-off's
gate simulation (``--only gatesim``, the ECO configuration's bench on
R42's 1.0 synthesis and routed top) failed ``test=single_block`` from all
four starts on both netlists with the same six writes taken, and passed
the other eleven runs::

    fail final/test=single_block: fails from seed1, seed2, seed3, ones: BENCH FAIL: 10 errors, after: ERROR 4049.1 ns: round 4: header write to codebook 2 taken with its check in cycle 2 of the beat of its only block, a one-word block On the patched RTL every series reports
``checks reached 23 of the 23 cycles -2 to 20 of the beat`` and the run
ends ``0 of 46 header writes taken``, ``0 of 46 store writes taken``,
``BENCH PASS``.

Cycle by cycle in the RTL, with the block starting in cycle 0 and the next
block, armed for codebook 8, in cycle 1. The core registers read the
distributor's set and the partitions' tags through one register
(``partition_codebooks_q``), and the distributor reads its lanes' sets
through the lanes' own register, so the lane's job, which holds c in
cycle 1, reaches the check in cycle 3. RATE.SEL holds c until the arming
takes effect at the end of cycle 1. In cycle 2, c is in none of the sets.
A one-word block that goes straight to the partition leaves the lane's job
after cycle 1, while its sent flag was set from the lane's output register
in cycle 3 and reached the check in cycle 5, so cycle 4 is open too. The
bench's cycles 2 and 4 of the beat are these.

The fix
-------

``eco/inuse_rtl.patch`` changes two top-level modules and no partition:

- ``pcdm_core_regs`` keeps the codebook of each block started in the last
  three cycles (``launched_codebook``, ``_before``, ``_earlier``, aged
  with the registered block starts ``started``, ``started_before`` and
  ``started_earlier``) and adds them to the in-use set. This covers the
  check in cycles 1 to 3, where the lane's set takes over.
- ``pcdm_distributor_lane`` sets a block's sent flag in the cycle that its
  first word is driven out (from the bypass or the FIFO head), not a cycle
  later from ``q_valid`` and ``q_sob``. The set then holds the block from
  its job or FIFO entry to the partition's ``st_cb_tags`` with no gap, for
  a word that waits in the FIFO too.

The review of the patch is in the design review (IU-1 to IU-3).

R42: release 1.0 rebuilt
------------------------

``make eco views LEVEL=pcdm_matcher`` and ``make eco LEVEL=pcdm_top`` from
an empty build folder at commit e0e79ff's flow, eight threads a run. The
partition took 1 h 25 min and the top 37 min. Both gave R41's layout, not
R39's: the partition's tree stage mirrored 18,028 cells, and the ECOs read
setup +6.5 ps and hold +6.8 ps at the partition and +9.8 ps and +8.0 ps at
the top. Both sign-off runs passed on R42's build::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run is ``signoff/pcdm_top.toml``, the 1.0 configuration with
1.0's twelve bench runs, on the rebuilt 1.0 top (setup +9.85 ps at SS,
hold +7.96 ps at FF, its record check within 2% of R41's figures). It
says nothing about the in-use fault, because 1.0's bench runs leave
``test=single_block`` out.

R43: the first ECO
------------------

``eco/inuse.tcl`` reads the routed 1.0 top and the register difference of
the two syntheses (12 registers added, ``launched_codebook*``; 32 recoded,
the lanes' ``sent[0]``), and finds every object by name. It builds the
launched registers and their compare logic at the header and entry
checks' D pins, and moves the sent flags' fan-in cone from the lane's
output registers to those registers' D nets. Cells of the cone that also
feed other logic are cloned, the others rewired. R43 added 91 cells.

Its route left 190 markers, which stayed through every iteration: new
cells' pins lay under old wires that the incremental route keeps. The 1.0
ECO's first marker round took the wires off the 129 marked nets and routed
them to 0 markers. Extracted, setup read -40.5 ps at 16 sent flags of
lane 1, from the partitions' ready flops through the lane's drain logic
to ``out_start``'s D net, then two inverters and three gates of the cloned
and rewired cone::

    eco_inuse_lane1_out_start_next/Y (INVx1_ASAP7_75t_R)   22.6 ps
    eco_inuse_lane1_46051_/Y (INVx3_ASAP7_75t_R)           14.7 ps
    _50252_/Y (OA211x2_ASAP7_75t_R)                        48.0 ps
    _50331_/Y (AND3x1_ASAP7_75t_R)                         58.1 ps
    _51234_/Y (AND3x1_ASAP7_75t_R)                         45.4 ps
    ...                                                    -40.5   slack (VIOLATED)

The two inverters cancel: the cone read ``out_start`` through an inverter
on its QN, and the ECO put an inverter on its D net for the QN.

R44: the ECO with a shorter cone and a timing stage
---------------------------------------------------

Two changes followed. A shared inverter on a lane output register's QN is
no longer cloned: its loads in the cone take the register's D net, and the
ECO's inverter for that QN is made only where a cell still needs it. And a
timing stage (``eco/inuse_timing.tcl``) gives the cells that the ECO made
or rewired on paths below 20 ps of setup the low threshold of the same
footprint, so that no wire moves; drivers of the nets into those cells
follow only when the ECO's own cells are done. R44 added 71 cells (59 in
the core registers, 12 in the lanes: 4 clones, 8 inverters; 44 cells
rewired, 14 inverters bypassed), 148 nets lost their wires, the route left
181 markers, and the first marker round routed 130 nets to 0. Setup read
-11.9 ps; the timing stage moved 23 cells to the low threshold (21, then
2) and read +10.8 ps of setup and +7.9 ps of hold.

The first sign-off of R44 failed ``parasitics``: 30 nets had no
parasitics, because the ECO had given the compare gates' output nets the
gates' own names, and the netlist that sign-off reads keeps one name space
for both. The scan-shift and four-state netlist checks failed to read the
netlist for the same reason. The timing stage now renames such nets with
the suffix ``_out``; it ran once more on R44's database, renamed the 30
nets and swapped nothing. From a clean build the stage runs once and does
both.

``signoff run signoff/pcdm_top_eco_inuse.toml --record`` on R44, 35 min::

    PASS  equiv        6 of 6 items passed, 94 s
    PASS  frozen       4 of 4 items passed, 188 s
    PASS  bench        16 of 16 items passed, 223 s
    PASS  gatesim      24 of 24 items passed, 353 s
    PASS  mutants      2 of 2 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1958 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail hold_slack_ns: 0.007904 (at least 0.00795)
    SIGNOFF FAIL pcdm_top_eco_inuse (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

=====================================  =================  ==================
figure                                 start (R42, 1.0)   ECO (R44)
=====================================  =================  ==================
setup, ``func`` SS / TT / FF           +9.85 / -- / --    +10.76 / +175.6 /
                                                          +255.2 ps
hold, FF / TT / SS                     +7.96 ps / -- / -- +7.90 / +14.8 /
                                                          +27.3 ps
setup, ``shift`` SS                    --                 +302.4 ps
cells added, removed, moved, resized   --                 71, 0, 0, 22
nets rerouted                          --                 332
synthesized cells (sign-off's count)   33,129             33,239
static IR drop, power (estimates)      1.65%, 133.8 mW    1.65%, 133.8 mW
clock slew at TT, port skew            --                 59.65 ps, 39.3 ps
DRC beyond the stock classes           0                  0 (244 windows)
mutants, control                       100%, 90%          100%, 90%
=====================================  =================  ==================

The start's figures are from ``signoff/pcdm_top.toml`` on R42's top, whose
other figures are R41's. The one miss is hold at FF, 0.055 ps under the
start's. Its worst path is now a scan input in the codebook store, beside
the ECO's new flops (``u_codebook_store.request_reg[2]`` QN to
``load_partition[1]`` SI); the start's worst was
``u_codebook_store.ram_wdata[44]`` into a store SRAM at +8.0 ps. How the
ECO's routing changed that path was not traced. The miss stands in the
pending list; a hold delay on that scan net in the timing stage is the
next step, and then the release run.

Surviving mutants on the patched RTL are 1.0's two, 92 (the interleaver's
quiet count) and 101 (the lane's ``sent`` reset value, in the logic that
the ECO changed). 101 is argued equivalent at the ports: all-ones flags
hold every codebook in use for four cycles after a core reset, while the
core refuses every access until the APB side has echoed that reset. This
was not proved, and no test kills it.

Own checks on R44 (``TOP_BUILD=build/eco_inuse``), all passing::

    scan_shift pcdm_top PASS: 9 chains, 44462 scan flops, 5808 cycles shifted
    four_state pcdm_top RTL PASS: 0 unknown samples, 10 reads
    four_state pcdm_top netlist PASS: 0 unknown samples, 10 reads
    latency PASS: 37 runs, 13935 reads, 836100 amplitudes, min 5, max 6 cycles (limit 6)
    block latency PASS: 4 segments of 512 blocks, 0 bench errors, first block after a core reset 76 at 570 bits, 77 at 600 bits
    whole block: 0 of 319069 cells SLVT (0.0%)
    check_floorplan pcdm_top: 0 misses
    FLAT func slow: setup 6.5 ps (TNS 0.0), hold 25.5 ps (TNS 0.0); setup crossings: top->partition 46.1, partition->top 40.4
    FLAT func fast: setup 237.9 ps (TNS 0.0), hold 6.8 ps (TNS 0.0); hold crossings: top->partition 17.8, partition->top 21.7
    FLAT shift slow: setup 599.7 ps; FLAT shift fast: hold 7.9 ps
    HANDOFF SDC pcdm_top: PASS (largest difference 0.00 ps, limit 1.0 ps)
    HANDOFF PASS (157 files, 1567361223 bytes)

The scan chains hold 12 flops more than 1.0's 44,450. The four-state,
latency and block latency checks ran on the patched RTL; the latency
checks reused builds of the same sources made earlier in the session.

The partition is 1.0's: R42's partition views have the checksums of R41's
hand-off (LEF ``1a36b060...``, slow Liberty ``ee33f884...``, typical
``20823f26...``, fast ``ae0f2878...``). Its GDS has R41's size,
121,666,808 bytes, with another checksum; the stream's date stamp is the
likely difference, which was not checked byte by byte.

Not run: the release run of 1.1 (one ``make signoff`` from a clean clone
and ``signoff run --release``); ``make signoff`` as one command with the
ECO, whose steps were run one by one here; the layout pictures were not
drawn again for the ECO's top, whose change is 71 cells.

R45: a hold step in the timing stage
------------------------------------

The path that R44 missed was traced on R44's sign-off timing (``func``,
FF). It is 1.0's scan link from ``u_codebook_store.request_reg[2]`` QN to
``load_partition[1]`` SI, launched on ``clknet_leaf_165_clk_regs`` and
captured on ``clknet_leaf_168_clk_regs``. The ECO hung five of its twelve
new flops on leaf 168 (``launched_codebook[0]`` and ``[1]``,
``launched_codebook_before[0]`` to ``[2]``), which raised that leaf's load
to 17 pins and 19.1 fF and delays its flops' clock; the link read
+10.89 ps with 1.0's configuration on R42 and +7.90 ps on R44. No data net
of the path was touched.

The timing stage now ends with a hold step. Every endpoint below a floor,
the start database's worst hold at the fast corner (+7.96 ps, R42) plus
1 ps, that the ECO reached (captured on a clock leaf that one of its flops
loads, or on a path through one of its cells) has its launching flop of
the low threshold given the regular threshold of the same footprint. The
swap stands only where that endpoint's hold rises and setup at the slow
corner in ``func`` through the flop keeps the 20 ps margin; no wire
changes. On R44's database the step found one endpoint::

    ECO timing: u_codebook_store.request_reg[2]$_SDFF_PN0_ to the regular threshold, hold at u_codebook_store.load_partition[1]$_SDFFE_PN0P_/SI +7.90 to +16.64 ps, setup through it +425.9 ps
    ECO timing: 1 launching flops to the regular threshold for hold
    Timing: setup WNS 10.8 ps, TNS 0.0 ps (slow); hold WNS 8.0 ps, TNS 0.0 ps (fast)

R45 is R44's database after that step: the stage ran on R44's timed
database, where the rename and the setup passes had nothing left to do,
so a clean build, which runs the stage once, does the same three things
in one session. The GDS was streamed again.

``signoff run signoff/pcdm_top_eco_inuse.toml`` on R45 (without
``--record``, four jobs, beside the first hours of the release run)::

    PASS  equiv        6 of 6 items passed, 667 s
    PASS  frozen       4 of 4 items passed, 128 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  bench        16 of 16 items passed, 1035 s
    PASS  gatesim      24 of 24 items passed, 1467 s
    PASS  mutants      2 of 2 items passed, 3271 s
    PASS  drc          3 of 3 items passed, 4372 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.010758 hold_slack_ns=0.007959 ...
    SIGNOFF PASS pcdm_top_eco_inuse: 31 passed; not applicable: antenna, rebuilt, faults

Its goals read cells added 71 (at most 110), removed 0, moved 0, resized
23 (at most 44), nets rerouted 332 (at most 440), setup 0.010758 ns (at
least 0.00984) and hold 0.007959 ns (at least 0.00795). The record check
compared with the figures that R44's ``--record`` run had written. Surviving
mutants are again 92 and 101.

The worst hold at FF is now the start's own path, ``ram_wdata[44]`` into a
store SRAM, at +7.959 ps, as in 1.0; the load_partition link reads
+16.64 ps. Setup at SS, TT and FF and hold at TT and SS are R44's figures.
The frozen figures are R44's but one cell more resized (23).

R46: slack goals from the start, and 1.0's paths that the ECO slowed
--------------------------------------------------------------------

The first release run of 1.1, from a clean clone of e596216, rebuilt the
partition as R39's layout, not R41's (sign-off: setup +8.4 ps, hold
+7.1 ps), and the top followed R39's stage by stage (place -52.5 ps, tree
+19.9 ps, global route +20.2 ps). Its start would have been R39's top,
setup +24.3 ps and hold +5.4 ps at FF, which the configuration's fixed
goals, R42's +9.85 ps and +7.96 ps, judge wrongly both ways: hold could
not meet +7.96 ps without repairing 1.0 paths that the ECO never touched,
and setup could fall by 14 ps and still pass. That run was stopped in the
top's ECO stage.

The goals on slack now come from the start actually built. ``make
eco-inuse-build`` runs ``signoff run signoff/pcdm_top.toml --only slack``
on the start database and ``eco/inuse_start_goals.py`` writes
``build/eco_inuse/start_goals.toml`` (setup and hold at least the start's
figures, with the start's checksum), which the ECO's configuration
includes. On R42's start::

    START GOALS: setup at least 0.009848 ns, hold at least 0.007959 ns (start bad15c303a09...)

The timing stage reads the same file: its setup margin is 20 ps or the
start's setup plus 1 ps, whichever is larger, and its hold floor the
start's hold plus 1 ps. A new pass works on 1.0's paths that the ECO
reached. R45's setup list showed them: nine ``u_core_regs.next_bits``
endpoints from ``u_core_regs.started``, at +11.3 to +23.7 ps where 1.0 had
none under +26.0 ps, because the ECO's compare logic loads ``started``'s
QN; and four ``sent[0]`` endpoints of lane 1 from
``u_distributor.queue_ready[3]`` at +22.5 to +24.3 ps, through the ECO's
lane cells. A path below the margin that passes through an ECO cell or
starts at a register that drives one has the 1.0 gates of the regular
threshold on it moved to the low one of the same footprint, four a pass,
those on the most such paths first; registers keep their threshold. On
R45's database (margin 20 ps)::

    ECO timing: setup margin 20.0 ps (start's setup +9.8 ps)
    ECO timing reached pass 1: 6 paths below the margin, 4 gates to the low threshold (_38089_ _38090_ _38098_ place7968), setup +10.8 ps
    ECO timing: hold floor 8.96 ps (start's hold +7.96 ps)
    ECO timing: 0 launching flops to the regular threshold for hold
    Timing: setup WNS 10.8 ps, TNS 0.0 ps (slow); hold WNS 8.0 ps, TNS 0.0 ps (fast)

The four gates (XNOR2x2, XOR2x2, XNOR2x2, BUFx6f) are the trunk after
``started``; the ``next_bits`` endpoints now read +27.4 ps and more. R46
is R45's database after this stage run, which here ran on a database that
had already had its hold step; a clean build runs the stage once, setup
passes first.

``signoff run signoff/pcdm_top_eco_inuse.toml`` on R46 (four jobs, beside
the release run's partition flow)::

    PASS  equiv        6 of 6 items passed, 86 s
    PASS  frozen       4 of 4 items passed, 185 s
    PASS  slack        36 of 36 items passed, 723 s
    PASS  bench        16 of 16 items passed, 1261 s
    PASS  gatesim      24 of 24 items passed, 1753 s
    PASS  mutants      2 of 2 items passed, 3662 s
    PASS  drc          3 of 3 items passed, 4666 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcdm_top_eco_inuse: 31 passed; not applicable: antenna, rebuilt, faults

Goals: setup 0.010758 ns (at least 0.009848, the start's), hold 0.007959 ns
(at least 0.007959, the start's: its worst path, ``ram_wdata[44]`` into a
store SRAM, is untouched), cells added 71, removed 0, moved 0, resized 27
(at most 44: R44's 22, ``request_reg[2]`` and the four gates), nets rerouted 332. Other figures are R45's: setup at TT and FF
+175.6 and +255.2 ps, hold at TT and SS +14.8 and +27.3 ps, clock slew at
TT 59.65 ps, port skew 39.3 ps at SS, IR drop 1.65%, power 133.8 mW,
mutants 100% and 90% in control (survivors 92 and 101).

