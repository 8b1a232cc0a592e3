# Alchiba-DM

Alchiba-DM is the transmit prefix-free code distribution matcher of a
100 GBaud coherent optical DSP. It maps the payload bit stream into blocks of
300 two-bit amplitude indices, each shaped by one of 16 programmable
codebooks, and sustains more than 50 amplitudes a cycle at every codebook
of the project. It is built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a
top level, `pcdm_top`, over four copies of one hardened matcher partition,
`pcdm_matcher`, with 14 SRAMs of 128x64 and none of the withdrawn 256x64
macro.

<img src="runs/pcdm_top_final.png" alt="Routed top level" width="700">

The routed top of run R41, the release run: the four partitions in a row
along the south edge, the strip of top logic along the north edge with the
codebook store's two SRAMs in its west third, and the 25 x 25 um keep-out in
the north-east corner. The M8 and M9 power mesh is left out of the picture.

**Status: release 1.2, commit 767b935, is signed off at both levels by
its release run R53 (`runs/r53_release_run.rst`): one `make signoff` from
a clean clone, every step passed, then `signoff run --release` with
SIGNOFF PASS on `pcdm_matcher` (29 checks) and on `pcdm_top_eco_1_2`
(31 checks). Release 1.2 is release 1.0 with one ECO on the routed top
that carries the in-use fix of release 1.1 and the answer fix; its design
and flow are those of commit 59d8aa2, and commit 147e961 counts the ECO's
renamed nets in the ECO configuration's bound on rerouted nets. R53
rebuilt 1.0 with R39's layout (setup +24.58 ps, hold +5.38 ps at the ECO
top; partition +8.4 ps and +7.1 ps). Release 1.0, commit 9f6084e, is
signed off at both levels by R41 (figures below).**

Release 1.0 carries two functional faults, and release 1.1 the second:

- In-use (design review IU-1): a header or store write to a codebook is
  taken, instead of refused with PSLVERR, when its in-use check falls in
  one of two cycles while the codebook's only block is on its way into a
  partition, which then maps that block with the new header. 1.0's
  sign-off runs leave the bench run that shows it, `test=single_block`,
  out. Releases 1.1 and 1.2 fix it.
- Answer in a core reset: a core reset that meets a core access while its
  answer crosses into `pclk` can give that access an answer that breaks
  the register rules (interface, Resets and register accesses). The core
  cleared its answer in its reset, the APB side could take the cleared
  answer one `pclk` edge before it saw IN_RESET, and it then put IN_RESET
  ahead of the answer that it had taken. Refused writes then complete
  without PSLVERR (an out-of-range header is left in HDR and copied into
  the core), legal CTRL and header writes complete with PSLVERR and take
  effect, and RATE and STATUS reads return 0 without PSLVERR. The sign-off
  runs of 1.0 and 1.1 have no bench run that shows it. Release 1.2 fixes
  it.

Release 1.2 (records `runs/r51_answer_eco.rst` and
`runs/r53_release_run.rst`):

- The fixes are patches of the top-level RTL, applied in order:
  `eco/inuse_rtl.patch` (the core registers keep the codebooks of the
  blocks started in the last three cycles, and each distributor lane sets
  a block's sent flag in the cycle that its first word leaves) and
  `eco/answer_rtl.patch` (the core's answer registers have no reset and
  keep the answer until the next request executes, and the APB side gives
  a taken answer ahead of IN_RESET). The bench's patches add
  `test=single_block` (`eco/inuse_tb.patch`) and `test=reset_in_access`
  (`eco/answer_tb.patch`), which sweeps `rst_n` falling 0 to 63 `clk`
  cycles after a core access's setup edge over nine kinds of access. Both
  runs pass on the patched RTL and fail on 1.0's. 1.0's RTL, bench, flow
  scripts and sign-off configurations are unchanged, the top SDC only in
  its crossing comment, and `make` still builds 1.0's databases.
- `eco/inuse.tcl`, with `eco/answer.tcl` as its further edits, makes both
  fixes on the routed 1.0 top by name, on either of the two layouts that
  the 1.0 rebuild gives, and keeps every pin, the outline and every placed
  cell. The in-use part adds 12 flops, each on its nearest clock leaf and
  shifting into the nearest free scan flop on that leaf. The answer part
  moves the core reset's input of the last gate of each of the 65 answer
  registers to another input of the same gate or to a tie cell (4), and
  changes the inputs of 11 read data gates and of PSLVERR's gate, with one
  NAND2 added. The timing stage changes only thresholds.
- `pcdm_top_eco_1_2` (`signoff/pcdm_top_eco_1_2.toml`, the top's locked
  limits, a `[frozen]` table on the routed 1.0 top, goals on the frozen
  figures, and slack no worse than the start's): on R52's build with
  147e961's configuration, **SIGNOFF PASS** (30 checks, `--record`),
  setup +10.60 ps and hold +7.96 ps against the start's +9.85 and +7.96 ps,
  76 cells added, 26 resized, 599 nets rerouted. With `--release` on the same build, **SIGNOFF PASS** (31 checks, the record check included). On R51
  (R39's layout) 59d8aa2's configuration passed 29 checks in a run without
  `--record`, whose build had no sign-off of the partition (levels and
  record failed for that reason alone). `test=single_block` and
  `test=reset_in_access` are among the twelve bench runs and pass on the
  patched RTL and, in gate simulation, on the ECO's netlist.
- The partition of R52: **SIGNOFF PASS** (28 checks), and with
  `--release` **SIGNOFF PASS** (29 checks), R41's figures (setup +6.5 ps,
  hold +6.8 ps).
- Own checks on R52's ECO top: all pass (scan shift through 9 chains
  and 44,462 flops, four-state on the patched RTL and the ECO's netlist,
  read-to-output 5 to 6 cycles, block latency 76 and 77 cycles, queue
  reserve, cell mix, routed floorplan, flat timing `func` SS setup +6.5 ps
  and FF hold +6.8 ps, `shift` +599.7 ps and +8.0 ps, `test=single_block`
  0 of 46 header and 0 of 46 store writes taken, `test=reset_in_access`),
  and the hand-off build (`HANDOFF PASS`, SDC check 0.00 ps at both
  levels).

Release 1.1, commit 2240fd8 (records `runs/r42_inuse_eco.rst` and
`runs/r47_release_run.rst`), is release 1.0 with the in-use fix alone. Its
configuration `pcdm_top_eco_inuse` passed sign-off on R45, R46 and R48.
Its release run R50 passed the partition's sign-off, every own check and
the hand-off build, but the ECO top's own sign-off did not end. It carries
the answer fault, and release 1.2 replaces it.

Release 1.0 (record `runs/r41_release_run.rst`): the release run R41 is
one `make signoff` from a clean clone of 9f6084e with an empty build
folder, at eight threads a run. It rebuilt both levels from synthesis to
GDS with their ECO stages, the partition's views and the top on them, ran
`signoff run --record` on both levels, every own check and the hand-off
build, and ended `signoff: every step passed` after 4 h 26 min. `signoff
run --release` then ran on its build at each level.

- `pcdm_matcher`: **SIGNOFF PASS** (27 checks); with `--release`,
  **SIGNOFF PASS** (28 checks, the record check against R41's figures
  included).
- `pcdm_top`: **SIGNOFF PASS** (28 checks); with `--release`,
  **SIGNOFF PASS** (29 checks).
- Own checks: **all pass**, flat timing included (`func` SS setup +6.5 ps,
  `func` FF hold +6.8 ps), and the hand-off build (`HANDOFF PASS`, its
  stand-alone SDC within 0.00 ps of sign-off's slack at both levels).

The design and flow of 9f6084e are those of commit 16e02d0, which the
closing run R39 signed off (`runs/r39_closing_run.rst`); the commits
between change only records and documents. R41 does not repeat R39's
figures: the tree stage's detailed placement mirrored one cell more in
R41 from the same database, and the partition's layout, and with its views
the top's, came out different from there on (the record traces it). Both
runs pass; the README's figures are R41's, the release's. R42 rebuilt
R41's layouts at both levels.

Figures below come from R41 unless a row names another run.

## Targets and results

Figures marked (estimate) rest on the SRAM's typical-only timing view or on
the 1.5 mW taken for each SRAM. Runs are listed in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 in every mode | partition +6.5 ps in `func`, +4612.7 ps in `shift`; top +9.8 ps in `func`, +302.4 ps in `shift` (estimate where a path touches an SRAM) | R41 sign-off |
| setup at TT and FF | slack >= 0 | partition +242.3 ps and +311.4 ps; top +173.4 ps and +252.0 ps | R41 sign-off |
| hold | slack >= 0 at every corner | partition +6.8 ps at FF, +14.5 ps at TT, +25.5 ps at SS; top +8.0 ps at FF, +16.6 ps at TT, +27.9 ps at SS, in `func` and `shift` | R41 sign-off |
| flat timing, both levels | slack >= 0 | `func` SS setup +6.5 ps (top->partition +43.8 ps, partition->top +39.9 ps); `func` FF hold +6.8 ps (top->partition +18.8 ps, partition->top +21.2 ps); `shift` setup +599.7 ps, hold +8.0 ps at FF | `make flat-timing`, R41 |
| clock arrival at port registers | within 30 ps of each bus's mean (plan), 50 ps in sign-off | partition 40.8 ps and top 40.5 ps, **not** within the plan's 30 ps | R41 sign-off |
| clock slew at TT | at most 60 ps | partition 48.6 ps; top **59.7 ps**, 0.3 ps inside the limit | R41 sign-off |
| clock tree | -- | partition 313 ps at SS, 60 ps skew; top 419 ps, 79 ps skew | R41 sign-off |
| sustained rate, lowest of the 16 codebooks | >= 50,000 amplitudes per 1,000 cycles | 54,545, at the 600-bit uniform codebook | R41 sign-off bench, `amps_per_kcycle_lowest` |
| sustained rate, 570-bit and 600-bit uniform codebooks | >= 50,000 | 57,142 and 54,545 | R41 sign-off bench |
| output buffer read to output | at most 6 cycles | 5 to 6 over 13,935 reads in 37 runs of sparse, bursty, start-stop and full-rate input at the 90-bit, 300-bit, 570-bit and 600-bit codebooks | `make check-latency`, R41 |
| block latency, first input beat to first output amplitude | as derived in the specification | 76 cycles at 570 bits and 77 at 600 bits after a core reset; every block of 4 x 512 equals the derivation | `make check-block-latency`, R41 |
| cells | about 108,000 (estimate of the statement of work) | 63,931 a partition and 33,129 at the top synthesized (sign-off's counts), 288,853 in all, 2.7 times the estimate; 70,699 placed a partition and 36,202 at the top; 318,998 in the routed block | R41 |
| SRAMs | 14, no 256x64 | 14 fakeram7_128x64 (3 a partition, 2 at the top), no 256x64 | `make check-cells`, R41 |
| window width | 24 to 36 bits, by the rate rule | 28 | `runs/window_width.rst` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `make check-cells`, R41 |
| partition outline | at most 23,000 um2, 48% utilization | 123.12 x 182.52 um (22,472 um2), 49.3% | R41 sign-off |
| top outline, channels | at most 121,000 um2, channels at most 12 um | 524.88 x 225.18 um (118,192 um2), 81.8% with the partition abstracts, channels 9.98 um | R41 sign-off, `make check-routed` |
| keep-out | 25 x 25 um, no cells, no M1 to M5 | empty of cells and of M1 to M5 wires | `make check-routed`, R41 |
| static IR drop (estimate) | at most 3% per rail (1% a partition, 2% the top) | partition 0.79% (5.52 mV); top 1.65% on VSS (11.5 mV) and 1.36% on VDD; 2.43% in all | R41 sign-off |
| power in the workload run (estimate) | -- | a partition 29.1 mW; whole block 133.8 mW | R41 sign-off |
| DRC, routing | no class beyond a stock block's | 0 beyond the stock classes at both levels (partition 50 of 247 windows, top 244 of 1,219); no router marker | R41 sign-off |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.5% and 99.0% | R41 sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 100% in control; top 100% and 90% in control (survivors 92 and 101) | R41 sign-off |
| hand-off SDC | within 1 ps of sign-off's slack | 0.00 ps at both levels, `func` and `shift`, slow and fast | `make handoff`, R41 |

Release 1.2's top (`pcdm_top_eco_1_2` sign-off on the ECO's database) on
both 1.0 layouts: R52 on R41's layout, the release run's build, signed off
with the configuration of 147e961; and R51 on R39's layout, a sign-off run
of 59d8aa2's configuration that wrote no record. The release run R53, with
147e961's configuration, rebuilt R39's layout and read R51's figures in
every column below (goals: 77, 0, 0, 4 cells and 517 nets; start +24.29
and +5.38 ps), and wrote the sign-off record. Start figures come from
the start goals, which the build reads from sign-off's slack check of the
1.0 configuration on the start database, or name the run that read them.

| figure | start, R41's layout (R52) | ECO, R52 | start, R39's layout (R51) | ECO, R51 | goal |
|---|---|---|---|---|---|
| setup at SS, `func` | +9.85 ps | +10.60 ps | +24.29 ps | +24.58 ps | no worse: met |
| hold at FF | +7.96 ps | +7.96 ps | +5.38 ps | +5.38 ps | no worse: met |
| setup at TT and FF, `func` | +173.4 and +252.0 ps (R41) | +174.0 ps and +253.6 ps | +189.7 and +253.0 ps (R39) | +189.6 ps and +253.2 ps | slack >= 0 |
| setup in `shift` at SS | +302.4 ps (R41) | +302.7 ps | +317.8 ps (R39) | +317.8 ps | slack >= 0 |
| cells added, removed, moved, resized | -- | 76, 0, 0, 26 | -- | 77, 0, 0, 4 | at most 115, 0, 0, 121 |
| nets rerouted | -- | 599 | -- | 517 | at most 788 (594 in 59d8aa2) |
| static IR drop (estimate), power (estimate) | 1.65%, 133.8 mW (R41) | 1.65%, 133.8 mW | 1.65%, 133.8 mW (R39) | 1.60%, 17.5 mW (partitions left out) | at most 2% |
| clock slew at TT, port skew | 59.7 ps, 40.5 ps (R41) | 59.6 ps, 39.7 ps | 40.8 ps, 28.9 ps (R39) | 40.8 ps, 28.5 ps | 60 ps, 50 ps |
| DRC | 0 beyond the stock classes | 0 beyond the stock classes (147,539 stock markers) | 0 beyond the stock classes | 0 beyond the stock classes (147,833 stock markers) | -- |
| mutants | 100%, 90% in control | 100%, 90% in control | 100%, 90% in control | 100%, 90% in control | 26 of 30, 14 of 20 |

<img src="runs/pcdm_top_eco_1_2.png" alt="ECO top with the ECO's cells marked" width="700">

R52's top with the 197 cells that the ECO added or rewired marked
(`make pictures-eco`), all in the west half of the top's strip.

## What is closed and what is open

Closed:

- Specification, interface (with the outcome and bench run of every place
  where requests meet), review table (DR-1 to DR-12, AR-1 to AR-10) and
  integration notes (`doc/`). The specification carries the planned size by
  unit as synthesized, the rate rule for a general codebook, the block
  latency's derivation beside its measured figures, and the floorplan and
  clocking as built.
- Python reference model with an inverse mapping that decodes every project
  codebook, the codebook generator and test vectors (`model/`, `tests/cases/`).
- The whole RTL at full size. The testbench passes all its sign-off runs on
  the RTL and the routed netlists and reaches the coverage and mutant bars
  at both levels.
- Release 1.0 at commit 9f6084e: one `make signoff` from a clean clone
  (R41) with the partition SIGNOFF PASS (27 checks) and the top SIGNOFF
  PASS (28 checks), every own check passing, and `signoff run --release`
  on its build passing at the partition (28 checks) and the top (29 checks). The
  closing run R39 at commit 16e02d0, the same design and flow, passed as
  well.
- The top's misses of R36: the scan head register in the RTL closes equiv
  and rtl, and the top's ECO meets setup on the extracted database
  (+24.3 ps in R39, +9.8 ps in R41; the timing round had nothing to
  repair in either).
- Flat timing at both levels: every mode and corner passes in R39 and R41.
- The interleaver's output latency under sparse, bursty and start-stop
  input (5 to 6 cycles over 37 runs), and its `out_ready` fanout.
- The hand-off build (`make handoff`): every view of both levels, the
  stand-alone SDC per mode and corner within 0.00 ps of sign-off's slack,
  and the file list with sizes and checksums in the run record.
- The in-use fault of release 1.0, fixed by the ECO on the routed top in
  releases 1.1 and 1.2, on both 1.0 layouts (R44 to R46 and R52 on R41's,
  R48, R50 and R51 on R39's): the ECO configurations run
  `test=single_block`, which sweeps the write's check over cycles -2 to 20
  of the block's beat for one-word and two-word blocks, header and store
  writes, and passes.
- The answer fault of releases 1.0 and 1.1, fixed by release 1.2's ECO on
  both 1.0 layouts (R51, R52): `test=reset_in_access` passes on the patched
  RTL and on the ECO's netlist in gate simulation, and fails on 1.0's RTL;
  the ECO's netlist is proved equal to the patched synthesis.
- Release 1.2 at commit 767b935, release run R53 from a clean clone:
  `make signoff` ended with every step passed (the partition SIGNOFF PASS
  with 28 checks, the ECO top with 30, every own check, HANDOFF PASS), and
  `signoff run --release` passed on the partition (29 checks) and on the
  ECO top (31 checks).
- Release 1.1 at commit 2240fd8, release run R50 from a clean clone: the
  partition SIGNOFF PASS (28 checks, and 29 with `--release`), every own
  check and the hand-off build on the ECO's top.
- The project's own checks, each seen to fail on a damaged input: scan
  shift through every chain of both routed netlists, the four-state run on
  the RTL and both netlists, the read-to-output and block latency, the
  input queue's reserve against the q_ready loop, the cell mix, the
  floorplan and routed-floorplan check, flat timing, and the hand-off SDC
  check.

Open (`signoff/pending` and below):

- Thin margins in the release run R41: the partition's setup +6.5 ps and
  hold +6.8 ps, the top's setup +9.8 ps and hold +8.0 ps, and the top's
  worst clock slew at TT, 59.7 ps at a distributor register against the
  limit of 60 ps (R39: 40.8 ps). Its leaf buffer also clocks a codebook
  SRAM; the ECO's clock-slew step upsized it (BUFx12 to BUFx16f, for
  62.0 ps estimated at the SRAM), but the registers at the far end of its
  wire, estimated at 57.3 ps before the step, read 59.7 ps once extracted.
  The ECO aims at 25 ps
  of setup and 10 ps of hold and stops short of both on the extracted
  database. Global routing to the final database moves the top's setup by
  about 35 ps either way (R34, R36, R39, R41: -39.4 ps), more than its
  20 ps repair margin before routing; the ECO absorbs it.
- The hand-off's own static drop, on the timer's vectorless activity
  (236 to 237 mW for the block against the workload's 134 mW), reads the top at
  2.14% on VSS, above the top's 2% share (R39 and R41); sign-off's, on the workload's
  activity, reads 1.65%.
- The flow does not repeat exactly at a fixed thread count: from the same
  database, the detailed placement after the tree stage's hold repair
  mirrored 18,028 cells in R41 and 18,027 in R39, and the partition's
  layout parted from there (R41 gave R32 and R33's figures, R39 R21's and
  R34's). The mirroring step is still in the flow; both sets of figures
  pass sign-off.
- Release 1.0 keeps the in-use fault (design review IU-1), and releases
  1.0 and 1.1 the answer fault: their sign-off runs leave
  `test=single_block` and `test=reset_in_access` out, and both runs fail on
  1.0's RTL.
- The answer fix's bench run observes the core's headers through HDR and
  the copy after each reset, and through 32 blocks of codebook 5 at the
  end; the core's own copy of a header is not read in each case, since the
  sign-off benches may not reach inside the design. A write whose request
  reaches the core 15 to 17 cycles after the setup edge executes there and
  still ends with PSLVERR; the copy after the reset restores CTRL and the
  headers, and RATE and STATUS writes may keep their effect, as the
  interface allows. `test=reset_in_access` runs after `test=core_reset` in
  one run, since the sign-off benches allow twelve runs, and takes 672 us
  of simulated time, most of it the copy after each of its 512 resets.
- The in-use fix's margins: the lane's sent term now overlaps the
  partition's `st_cb_tags` by three cycles where 1.0's overlapped by four,
  so a register added later on either path would open a gap (design
  review). The bench sweeps the write's check from a stopped, idle
  distributor; a block held behind a full staging FIFO is checked by
  `staged_codebooks` in `test=short_blocks` but not swept cycle by cycle.
  The bench's prediction of the check cycle (six `clk` edges after the
  access phase's first `pclk` edge) comes from the RTL's request path, and
  each round fails if the measured edge differs.
- The ECO's top is all-layer: 1.0's layout has no spare cells (integration
  notes, Release 1.2).
- Sustained rate at a general codebook: a legal codebook with one-bit
  prefixes is estimated at 38,100 amplitudes per 1,000 cycles, because the
  compaction holds 16 codewords a pass (design review AR-1). No codebook of
  the project is affected.
- Mutants that survive: in the partition the output buffer's next write
  word and the queue's bypass limit, which change only cycle timing; at the
  top the interleaver's quiet count (a drain 8 cycles early) and the lane's
  `sent` reset value, argued equivalent at the ports but not proven. Both
  survive in R44 on the patched RTL too; the `sent` logic is the ECO's, and
  the argument is that all-ones flags hold every codebook in use for the
  four cycles after a core reset, while the core refuses every access
  until the APB side has echoed the reset, at least two `pclk` cycles.
- The clock arrival at the port registers spreads 40.8 ps from each bus's
  mean in the partition and 40.5 ps at the top (R41; R39: 41.3 and
  28.9 ps), inside sign-off's 50 ps but above the plan's 30 ps.
- The partition's views read up to 32 ps pessimistic at an input with a
  sharp edge (the slow view is written at 150 ps of input slew; the codebook
  bus into `u_matcher3` read 53 ps worse through the view than flat in
  R36).
- The top's hand-off Liberty takes its APB and reset check values as the
  timer wrote them, at nominal delay; only the core clock's inputs are
  derated again.
- `in_valid` selects between two planned control states of 68 flops and
  enables the beat register's clock gate; a registered input stage would
  take it off the critical set.
- Held blocks have no latency bound of their own while the input is slower
  than a run of 16 blocks. They leave with the rest of the run, or in the
  stop that clearing `CTRL.EN` starts, once the framer has brought the rest
  of any block that it started.
- The partition is 2.7 times the specification's cell estimate and the top
  2.8 times; the block is 288,853 cells synthesized against 108,000.
- The input queue's reserve of four words is used up exactly by the
  q_ready loop; any further register on it needs a larger reserve.
- The partition's static drop of 0.79% (R41; 0.78% in R39) comes from one clock leaf buffer,
  the driver of both output-buffer SRAM clocks, on a rail stub fed from one
  end beside the banks; a strap pair inside each bank's halo would feed it
  from both sides. Not changed, since the drop is inside the partition's 1%.
- Flat timing in `shift` leaves out the registers behind clock gates whose
  test enable is held at 1, which OpenSTA does not clock.
- Sign-off's drc runs on a draw of windows (the top's 244 of 1,219); the
  rest of the die was not checked by the deck in R41.


## Using the repository

Tools: the `signoff` command, which is the project's sign-off (only its
SIGNOFF PASS signs a level off); Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
with pytest, and the ASAP7 platform of the installed flow at
`$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied here.

The test command is

    make ci

which runs the model tests, the testbench with coverage and mutants, the
four-state, latency, block latency and queue reserve checks, the partition
through placement with its scan shift and cell checks, the early sign-off
checks of both levels and the floorplan check, each own check also on its
damaged input, and ends with a line `CI: N passed, N failed`. CI calls it
through `.ci/run`, which installs what is missing first.

The flow, one stage a script with a checkpoint each, under `build/LEVEL/`
(the top reads the partition's views, so the partition comes first):

    make eco views LEVEL=pcdm_matcher     # synthesis to GDS and the ECO, then LEF and one Liberty a corner
    make eco LEVEL=pcdm_top               # synthesis to GDS and the ECO on the partition's views
    make bumps                            # the top's bump feed points for IR drop
    make own-checks OWN_STAGE=final LEVEL=pcdm_top
    make check-latency check-block-latency check-reserve
    make flat-timing                      # both levels' routed netlists and SPEF together in OpenSTA
    make handoff                          # the hand-off views below, into build/handoff/LEVEL
    make pictures                         # the layout pictures in runs/
    make eco-release                      # release 1.2: both levels as above, then the ECO into build/eco_1_2
    make eco-bench-single-block           # the patched bench's single_block run on the patched RTL (must pass)
    make eco-bench-single-block-released  # the same run on 1.0's RTL (must fail)
    make eco-bench-reset-in-access        # the patched bench's reset_in_access run on the patched RTL (must pass)
    make eco-bench-reset-in-access-released  # the same run on 1.0's RTL (must fail)

Own checks, flat timing and the hand-off build read the ECO's top with
`TOP_BUILD=build/eco_1_2` (and the patched RTL where they simulate it).
Release 1.0's top configuration stays runnable on a 1.0 build:
`signoff run signoff/pcdm_top.toml`. Release 1.1's in-use ECO alone
(`make eco-inuse`, `signoff/pcdm_top_eco_inuse.toml` on
`build/eco_inuse`) runs at its release commit, 2240fd8; at later commits
its configuration is kept as released, and its ECO script and patches
serve release 1.2's ECO.

`make signoff` builds release 1.2: all of it from a clean checkout, the
ECO, then `signoff run` on the partition and on `pcdm_top_eco_1_2`, and
the own checks on the ECO's top (`scripts/signoff_all.sh`), with the
partition's sign-off beside the top's flow and the own checks and the
hand-off build beside the top's sign-off. In R41 it took 4 h 26 min at
eight threads: the partition 2 h 13 min from synthesis to its views, the
top 1 h 8 min from synthesis to its ECO's GDS, and the top's sign-off
63 min, most of it its drc check; the partition's sign-off (31 min) and the
own checks with the hand-off build (65 min) ran beside. The top's sign-off
takes 8.4 GB: run nothing large beside it (R36's was stopped by the
out-of-memory killer).

The hand-off views, built by `make handoff` from each level's routed ECO
database (sizes and checksums are in the run record, not here):

| view | `pcdm_matcher` | `pcdm_top` |
|---|---|---|
| GDS | `pcdm_matcher.gds` | `pcdm_top.gds`, the partitions' GDS merged |
| LEF abstract with pins, obstructions and supply pins | `pcdm_matcher.lef` | `pcdm_top.lef` |
| Liberty, each corner written in a session of its own | `pcdm_matcher_{slow,typical,fast}.lib` | `pcdm_top_{slow,typical,fast}.lib` |
| Verilog netlist, and a copy with supply pins | `pcdm_matcher.v`, `pcdm_matcher_pg.v` | `pcdm_top.v`, `pcdm_top_pg.v`, partitions as instances |
| SPEF: slow with maximum RC, fast with minimum RC, typical | `pcdm_matcher_{slow,fast,typical}.spef` | `pcdm_top_{slow,fast,typical}.spef` |
| stand-alone SDC by mode and corner, every port delay a number | `pcdm_matcher_{func,shift}_{slow,typical,fast}.sdc` | `pcdm_top_{func,shift}_{slow,typical,fast}.sdc` |
| database | `pcdm_matcher.odb` | `pcdm_top.odb` |
| timing: worst paths, WNS and TNS by mode and corner, clock latency and skew at the ports | `timing/` | `timing/`, and flat timing in `timing/flat/` |
| static IR report and drop map per rail | `ir/` | `ir/` |

The SDC check reads each stand-alone SDC into a fresh OpenSTA session on the
hand-off netlist and SPEF, and fails if its worst setup or hold slack
differs from the constrained database's by more than 1 ps.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM model |
| `tb/` | top-level testbench and its reference model |
| `model/` | Python reference model and generators |
| `tests/` | model tests, generated cases, author-side unit benches |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by level, SDC |
| `scripts/` | CI driver, own checks, flat timing, bump points, hand-off, layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
