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

**Status: release 1.0, commit 9f6084e, is signed off at both levels.
Release 1.1, release 1.0 with the in-use ECO on the routed top, is commit
2240fd8 (its design and flow are those of cac08fd). Its release run R50,
one `make signoff` from a clean clone, rebuilt 1.0 (R39's layout), made
the ECO, and passed the partition's sign-off (with `--release` too), every
own check and the hand-off build. The ECO top's own sign-off did not end
in R50: the `--record` run was killed for memory and the `--release` run
had passed 26 checks and was still in drc at the hand-in. The ECO
configuration's last SIGNOFF PASS is R48's, on the same layout with the
same ECO (record `runs/r47_release_run.rst`). Release 1.1 is therefore not
yet signed off by its release run.**

Release 1.0 carries one functional fault. A header or store write to a
codebook is taken, instead of refused with PSLVERR, when its in-use check
falls in one of two cycles while the codebook's only block is on its way
into a partition, which then maps that block with the new header
(design review IU-1). 1.0's sign-off runs leave the bench run that shows
it, `test=single_block`, out, so 1.0's top SIGNOFF PASS says nothing about
this fault. Release 1.1 fixes it.

Release 1.1 (records `runs/r42_inuse_eco.rst` and
`runs/r47_release_run.rst`):

- The fix is a patch of two top-level modules (`eco/inuse_rtl.patch`): the
  core registers keep the codebooks of the blocks started in the last three
  cycles, and each distributor lane sets a block's sent flag in the cycle
  that its first word leaves. The widened `test=single_block` is a patch of
  the bench (`eco/inuse_tb.patch`). 1.0's RTL, bench, constraints, flow
  scripts and sign-off configurations are unchanged, and `make` still
  builds 1.0's databases.
- `eco/inuse.tcl` makes the fix on the routed 1.0 top, by name, on either
  of the two layouts that the 1.0 rebuild gives: 72 cells added on R39's
  layout (R50), 71 on R41's (R46), none removed or moved, every 1.0 pin,
  outline and placed cell kept; the partitions are 1.0's databases, views
  and GDS. Each of the 12 new flops is hung on its nearest clock leaf and
  shifts into the nearest free scan flop on that leaf. Its timing stage
  (`eco/inuse_timing.tcl`) changes only thresholds, against slack goals
  read from the start database: on R39's layout four 1.0 buffers and
  inverters on the codebook bus into `u_matcher3`, whose wire the router
  laid again beside the ECO (RVT to LVT); on R41's layout four 1.0 gates
  after `u_core_regs.started`, whose QN the ECO's compare logic loads, and
  for hold one 1.0 scan flop (`u_codebook_store.request_reg[2]`, LVT to
  RVT).
- `pcdm_top_eco_inuse` (`signoff/pcdm_top_eco_inuse.toml`, the top's locked
  limits, a `[frozen]` table on the routed 1.0 top, goals on the frozen
  figures, and slack no worse than the start's, read by the build from
  sign-off's slack check of the 1.0 configuration on the start database):
  **SIGNOFF PASS** on R45, R46 (R41's layout) and R48 (R39's layout,
  31 checks); on R50, the release run, its `--release` run passed 26
  checks (drc, mutants and the record check had not ended at the
  hand-in). `test=single_block` is among its twelve bench runs and passes on
  the patched RTL and the ECO's netlist. The same run fails on the 1.0 RTL
  (3 of 46 header and 3 of 46 store writes taken).
- The partition of R50: **SIGNOFF PASS** (28 checks), and with
  `--release` **SIGNOFF PASS** (29 checks); its views are R39's hand-off
  views, checksum for checksum.
- Own checks on the ECO's top, R50: all pass (scan shift through 9 chains
  and 44,462 flops, four-state on the patched RTL and the ECO's netlist,
  read-to-output 5 to 6 cycles, block latency 76 and 77 cycles, queue
  reserve, cell mix, routed floorplan, flat timing `func` SS setup +8.4 ps
  and FF hold +5.4 ps, `shift` +602.1 ps and +5.4 ps, `test=single_block`
  0 of 46 header and 0 of 46 store writes taken), and the hand-off build
  (`HANDOFF PASS`, SDC check 0.00 ps, 157 files).
- The 1.0 configuration `signoff/pcdm_top.toml` on the rebuilt 1.0 top of
  R42 with 1.0's bench runs: SIGNOFF PASS (30 checks).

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

Release 1.1's top (`pcdm_top_eco_inuse` sign-off on the ECO's database)
on both 1.0 layouts: R48 on R39's layout, whose start is R47's 1.0 top,
the layout that R50, the release run, rebuilt with the same ECO lines; and
R46 on R41's layout, whose start is R42's rebuilt 1.0 top. Start figures
that its own sign-off did not read name the run of the same layout that
did.

| figure | start, R39's layout (R47) | ECO, R48 | start, R41's layout (R42) | ECO, R46 | goal |
|---|---|---|---|---|---|
| setup at SS, `func` | +24.29 ps | +24.58 ps (R50 hand-off timing: +24.58 ps) | +9.85 ps | +10.76 ps | no worse: met |
| hold at FF | +5.38 ps | +5.38 ps (R50 hand-off timing: +5.38 ps) | +7.96 ps | +7.96 ps | no worse: met |
| setup at TT and FF, `func` | +189.7 and +253.0 ps (R39) | +190 and +252 ps | +173.4 and +252.0 ps (R41) | +175.6 and +255.2 ps | slack >= 0 |
| setup in `shift` at SS | +317.8 ps (R39) | +317.8 ps | +302.4 ps (R41) | +302.4 ps | slack >= 0 |
| cells added, removed, moved, resized | -- | 72, 0, 0, 4 | -- | 71, 0, 0, 27 | at most 110, 0, 0, 44 |
| nets rerouted | -- | 249 | -- | 332 | at most 440 |
| static IR drop (estimate), power (estimate) | 1.65%, 133.8 mW (R39) | 1.65%, 133.8 mW | 1.65%, 133.8 mW | 1.65%, 133.8 mW | at most 2% |
| clock slew at TT, port skew | 40.8 ps, 28.9 ps (R39) | 40.8 ps, 28.5 ps | 59.7 ps, 40.5 ps (R41) | 59.65 ps, 39.3 ps | 60 ps, 50 ps |
| DRC | 0 beyond the stock classes | 0 beyond the stock classes (147,811 stock markers) | 0 beyond the stock classes | 0 beyond the stock classes (244 windows) | -- |
| mutants | 100%, 90% in control | 100%, 90% in control | 100%, 90% in control | 100%, 90% in control (survivors 92 and 101) | 26 of 30, 14 of 20 |

<img src="runs/pcdm_top_eco_inuse.png" alt="ECO top with the ECO's cells marked" width="700">

R50's top with the 116 cells that the ECO added or rewired marked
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
- The in-use fault of release 1.0, fixed in release 1.1 by the ECO on the
  routed top, on both 1.0 layouts (R44 to R46 on R41's, R48 and R50 on
  R39's): the ECO configuration runs `test=single_block`, which sweeps the
  write's check over cycles -2 to 20 of the block's beat for one-word and
  two-word blocks, header and store writes, and passes; the ECO's frozen
  figures and slack meet their goals (SIGNOFF PASS).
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
- Release 1.0 keeps the in-use fault (design review IU-1): 1.0's sign-off
  runs leave `test=single_block` out, and the run fails on 1.0's RTL.
- Release 1.1's release run R50 as one command: in `make signoff` the ECO
  top's `signoff run --record` was stopped by the out-of-memory killer
  at 16:11, since the `--release` run of the same configuration had been
  started beside it (about 10 GB each) while the top's scan shift check
  ran. The `--release` run had passed 26 checks and was in drc (114 of 244
  windows) at the hand-in, so R50 gives no SIGNOFF line for the ECO
  configuration. To do: `signoff run signoff/pcdm_top_eco_inuse.toml
  --record`, then `--release`, on R50's build or a new one, with nothing
  large beside them.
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
  notes, Release 1.1).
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
    make eco-inuse                        # release 1.1: both levels as above, then the in-use ECO into build/eco_inuse
    make eco-inuse-single-block           # the patched bench's single_block run on the patched RTL (must pass)
    make eco-inuse-single-block-released  # the same run on 1.0's RTL (must fail)

Own checks, flat timing and the hand-off build read the ECO's top with
`TOP_BUILD=build/eco_inuse` (and the patched RTL where they simulate it).
Release 1.0's top configuration stays runnable on a 1.0 build:
`signoff run signoff/pcdm_top.toml`.

`make signoff` builds release 1.1: all of it from a clean checkout, the
in-use ECO, then `signoff run` on the partition and on
`pcdm_top_eco_inuse`, and the own checks on the ECO's top
(`scripts/signoff_all.sh`), with the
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
