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

The routed top of run R34: the four partitions in a row along the south
edge, the strip of top logic along the north edge with the codebook store's
two SRAMs in its west third, and the 25 x 25 um keep-out in the north-east
corner. The M8 and M9 power mesh is left out of the picture.

**Status.** The design is **not signed off**, and release 1.0 has not been
made. The closing run R36 (record `runs/r36_closing_run.rst`) is one
`make signoff` from a clean clone of commit 7a77c8b with an empty build
folder, the first closing run made as one command. It rebuilt both levels
from synthesis to GDS with their ECO stages, the partition's views and the
top on them, and ran `signoff run` on both levels and every own check.

- `pcdm_matcher`: **SIGNOFF PASS** (27 checks), the same layout byte for
  byte as R34's, and SIGNOFF PASS under `signoff run --release` too.
- `pcdm_top`: **fails three checks**. slack: setup in `func` at SS misses
  by 37.8 ps on the codebook bus from `u_codebook_store` to
  `u_matcher3/cb_data[46]`, through the partition's slow view, after the
  ECO's slew repair put a BUFx2 at the head of the bus's 84 um wire (flat
  timing reads the path at +15.6 ps). equiv and rtl: the eight scan inputs
  of `u_matcher0` differ from the RTL in `func`, because the stitch fed
  them from a functional flop that it had chosen as each chain's head. The
  scan input paths that R34 missed by 51.8 ps pass. The top's sign-off
  process was stopped by the kernel's out-of-memory killer during its drc
  check, when trials of the fixes ran beside it, so it printed no verdict
  and no report; every other check had reported (22 passed, 3 failed).
- Own checks: **all pass**, flat timing included (`func` SS setup +8.4 ps,
  `func` FF hold +7.1 ps); the hand-off build was stopped by hand before the
  top's views, to give the machine to the trials of the fixes.

The fixes of both top misses landed after R36 (commit 401e10c): a scan
head register in the RTL, which the flow places beside each scan input,
and a timing round of the ECO on its extracted database, which changes
thresholds and sizes only. They have been tried on the top's flow (R37 and
R38 in the same record) but not yet in a closing run.

Figures below come from R36 (commit 7a77c8b) unless a row names another
run; the README was written at a later commit with these records, which
changes only documents, records and `signoff/pending`.

## Targets and results

Figures marked (estimate) rest on the SRAM's typical-only timing view or on
the 1.5 mW taken for each SRAM. The top's sign-off figures that only its
final report gives (power, clock skew and slew, mutant and coverage
percentages) were not written in R36, whose top sign-off was stopped in
its drc check; those rows give the check's verdict, or R28's figure where
named. Runs are listed in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 in every mode | partition +8.4 ps in `func`, +4609.8 ps in `shift`; top **-37.8 ps** in `func`, on `u_codebook_store.cb_data[46]` to `u_matcher3/cb_data[46]` through the slow view | R36 sign-off |
| setup at TT and FF | slack >= 0 | partition +240.1 ps and +310.5 ps; top met (its check's only miss is at SS) | R36 sign-off |
| hold | slack >= 0 at every corner | partition +7.1 ps at FF, +15.4 ps at TT, +26.4 ps at SS; top met at every corner in `func` and `shift` (flow after the ECO: +9.6 ps at FF) | R36 sign-off |
| flat timing, both levels | slack >= 0 | `func` SS setup +8.4 ps (top->partition +15.6 ps, partition->top +27.6 ps); `func` FF hold +7.1 ps (top->partition +11.8 ps, partition->top +26.3 ps); `shift` setup +634.6 ps, hold +10.0 ps at FF | `make flat-timing`, R36 |
| clock arrival at port registers | within 30 ps of each bus's mean (plan), 50 ps in sign-off | partition 41.3 ps, **not** within the plan's 30 ps; top within 50 ps (check passed) | R36 sign-off |
| clock slew at TT | at most 60 ps | partition 48.7 ps; top within 60 ps (check passed) | R36 sign-off |
| sustained rate, lowest of the 16 codebooks | >= 50,000 amplitudes per 1,000 cycles | 54,545, at the 600-bit uniform codebook | R36 sign-off bench, `amps_per_kcycle_lowest` |
| sustained rate, 570-bit and 600-bit uniform codebooks | >= 50,000 | 57,142 and 54,545 | R36 sign-off bench |
| output buffer read to output | at most 6 cycles | 5 to 6 over 13,935 reads in 37 runs of sparse, bursty, start-stop and full-rate input at the 90-bit, 300-bit, 570-bit and 600-bit codebooks | `make check-latency`, R36 |
| block latency, first input beat to first output amplitude | as derived in the specification | 76 cycles at 570 bits and 77 at 600 bits after a core reset; every block of 4 x 512 equals the derivation | `make check-block-latency`, R36 |
| cells | about 108,000 (estimate of the statement of work) | 63,931 a partition and 33,119 at the top synthesized (sign-off's count of the partition, the flow's of the top), 288,843 in all, 2.7 times the estimate; 70,746 placed a partition; 319,393 in the routed block (four partitions and the top) | R36 |
| SRAMs | 14, no 256x64 | 14 fakeram7_128x64 (3 a partition, 2 at the top), no 256x64 | `make check-cells`, R36 |
| window width | 24 to 36 bits, by the rate rule | 28 | `runs/window_width.rst` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `make check-cells`, R36 |
| partition outline | at most 23,000 um2, 48% utilization | 123.12 x 182.52 um (22,472 um2), 49.3% | R36 sign-off |
| top outline, channels | at most 121,000 um2, channels at most 12 um | 524.88 x 225.18 um (118,192 um2), channels 9.98 um | R36 flow, `make check-routed` |
| keep-out | 25 x 25 um, no cells, no M1 to M5 | empty of cells and of M1 to M5 wires | `make check-routed`, R36 |
| static IR drop (estimate) | at most 3% per rail (1% a partition, 2% the top) | partition 0.78% (5.48 mV); top 1.64% on VSS (11.5 mV) and 1.36% on VDD; 2.42% in all | R36 sign-off |
| power in the workload run (estimate) | -- | a partition 29.1 mW; whole block not written in R36 (R28: 133.6 mW) | R36 sign-off |
| DRC, routing | no class beyond a stock block's | partition 0 beyond the stock classes; top: routing passed, drc not finished (stopped); no router marker at either level | R36 sign-off |
| coverage | 90% of lines and branches | partition 100% and 100%; top passed | R36 sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition 93% and 100% in control; top passed, with survivors 92 and 101 in the control draw | R36 sign-off |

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
- The partition, signed off in R34 and again in R36 (the same layout byte
  for byte) by a whole `signoff run`, SIGNOFF PASS, and by
  `signoff run --release` in R34 and R36, SIGNOFF PASS (28 checks).
- `make signoff` as one command from a clean clone (R36, commit 7a77c8b).
- The interleaver's output latency under sparse, bursty and start-stop
  input (5 to 6 cycles over 37 runs), and its `out_ready` fanout.
- Flat timing at both levels: every mode and corner passes in R36 (`func`
  SS setup +8.4 ps, `func` FF hold +7.1 ps); the -2.7 ps of flat hold in
  R28 and R21 and the -19.8 ps of flat setup in R34 are closed.
- The scan inputs' paths, which R34 missed by 51.8 ps through the views:
  they pass in R36.
- The ECO: hold repair with the HB2 to HB4 delay cells, and each round of
  repair at the route's markers in a session of its own. In R34 and R36 the
  first route was clean at both levels.
- The project's own checks, each seen to fail on a damaged input: scan
  shift through every chain of both routed netlists, the four-state run on
  the RTL and both netlists, the read-to-output and block latency, the
  input queue's reserve against the q_ready loop, the cell mix, the
  floorplan and routed-floorplan check, flat timing, and the hand-off SDC
  check. All that ran in R36 passed; the hand-off build was stopped before
  its end.

Open (`signoff/pending` and below):

- **The top is not signed off.** In R36 it failed slack (setup in `func` at
  SS, -37.8 ps on the codebook bus into `u_matcher3`, after the ECO's slew
  repair) and equiv and rtl (the stitch's head flop fed `u_matcher0/scan_in`
  from a functional flop). Both fixes landed in commit 401e10c: the scan
  head register in the RTL, and the ECO's timing round, which on R36's
  routed top (R37) took setup to +26.1 ps and hold to +10.0 ps by 11
  threshold changes and 83 hold buffers, routed clean. The top's flow on
  them (R38) reached global routing at +20.2 ps of setup and +9.2 ps of
  hold, with the scan inputs at +409 ps at placement, and its final
  database at -17.1 ps and -3.9 ps, on lane and codebook bus paths into
  the east partitions; its ECO was still running when this README was
  written. The next closing run, one
  `make signoff` from a clean clone of that commit or a later one, decides
  them; for the scan inputs' path this is the third attempt, for the bus
  path the second.
- The top's crossings into the east partitions (lane outputs and the
  codebook bus) lose 32 to 37 ps of setup from global routing to the final
  database (R36, R38), more than the top's repair margin of 20 ps before
  routing, and read 30 to 53 ps worse through the partition's slow view
  than in flat timing. The ECO and its timing round absorb it after
  routing; a larger margin or a view written at a sharper input slew has
  not been tried.
- The top's drc and its final report in R36: its sign-off was stopped by
  the out-of-memory killer during drc, with trials and a CI pre-check
  beside it, so the top's power, clock skew and slew figures come from
  R28 or stand as the checks' verdicts. Later sign-off runs of the top
  must not share the machine's memory with other flows.
- Release 1.0: its run, `make signoff` from a clean clone of the release
  commit and `signoff run --release` on both levels, follows the closing
  run.
- The hand-off build (`make handoff`) has not yet run to its end: in R36 it
  was stopped by hand after the partition's views and stand-alone SDC, so
  the top's views, the SDC check and the file list are still to come.
- The partition's stage figures in R34 and R36 equal R21's and not R29 to
  R32's, from global routing on, with the same settings and threads; the
  cause has not been traced. The ECO absorbed the difference in both sets.
- A header or store write to a codebook can be taken while the only block
  of that codebook is on its way into a partition, which then maps it with
  the new header (RTL fault, bench run `test=single_block`, 1 of 24 writes).
- Sustained rate at a general codebook: a legal codebook with one-bit
  prefixes is estimated at 38,100 amplitudes per 1,000 cycles, because the
  compaction holds 16 codewords a pass (design review AR-1). No codebook of
  the project is affected.
- Mutants that survive: in the partition the output buffer's next write
  word and the queue's bypass limit, which change only cycle timing; at the
  top the interleaver's quiet count (a drain 8 cycles early) and the lane's
  `sent` reset value, argued equivalent at the ports but not proven.
- The clock arrival at the port registers spreads 41.3 ps in the partition (R34) and 44.0 ps at the top (R28) from each bus's
  mean, inside sign-off's 50 ps but above the plan's 30 ps.
- The partition's views read up to 32 ps pessimistic at an input with a
  sharp edge (the slow view is written at 150 ps of input slew); setup at
  the partition's outputs through the views has not been compared with flat
  timing path by path in a recorded run.
- `in_valid` selects between two planned control states of 68 flops and
  enables the beat register's clock gate; a registered input stage would
  take it off the critical set.
- Held blocks have no latency bound of their own while the input is slower
  than a run of 16 blocks; they leave with the rest of the run or at a stop.
- The partition is 2.7 times the specification's cell estimate and the top
  2.8 times; the block is 288,843 cells synthesized against 108,000.
- The input queue's reserve of four words is used up exactly by the
  q_ready loop; any further register on it needs a larger reserve.
- The partition's static drop of 0.78% comes from one clock leaf buffer,
  the driver of both output-buffer SRAM clocks, on a rail stub fed from one
  end beside the banks; a strap pair inside each bank's halo would feed it
  from both sides. Not changed, since the drop is inside the partition's 1%.
- Flat timing in `shift` leaves out the registers behind clock gates whose
  test enable is held at 1, which OpenSTA does not clock.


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

`make signoff` runs all of it from a clean checkout, then `signoff run` on
both levels and the own checks (`scripts/signoff_all.sh`), with the
partition's sign-off beside the top's flow and the own checks and the
hand-off build beside the top's sign-off. In R36 the partition took
2 h 30 min from synthesis to its views, the top 1 h 24 min from synthesis to
its ECO's GDS, and the top's sign-off over an hour before its drc check
(which takes about 50 minutes more at a top). The top's sign-off takes
8.4 GB: run nothing large beside it (R36's was stopped by the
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
