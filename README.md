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
made. The closing run R34 (record `runs/r34_closing_run.rst`) built both
levels from a clean clone with an empty build folder: `make signoff` at
commit b620772, which stopped on three faults of the make rules after the
partition's ECO had routed clean, then `make signoff` at commit daec890,
which fixes them, in the same build folder from the partition's ECO on. It
is therefore not yet the single command that closure asks for.

- `pcdm_matcher`: **SIGNOFF PASS** (27 checks), and SIGNOFF PASS under
  `signoff run --release` as well.
- `pcdm_top`: **fails one check**, slack: setup in `func` at SS misses by
  51.8 ps on two paths from `scan_in[0]` into the west partition's first
  scan flops, read through the partition's slow view. Every other check
  that had reported when this README was written passed (all but drc);
  the miss is listed in `signoff/pending`. `signoff run --release` was not
  run on the top.
- Own checks: all passed except flat timing, which reads the same scan
  input path at -19.8 ps in `func` at SS and passes in every other mode and
  corner. The hand-off build had not finished (its partition views were
  written, and are byte for byte those that the top was built on).

Figures below come from R34 unless a row names another run; the README was
written at the commit that follows daec890 with these records, which changes
only documents and `signoff/pending`.

## Targets and results

Figures marked (estimate) rest on the SRAM's typical-only timing view or on
the 1.5 mW taken for each SRAM. The top's sign-off figures that only its
final report gives (power, clock skew and slew, mutant and coverage
percentages) had not been written when this README was; they stand as "--"
and are still to be read from R34's report. Runs are listed in
`runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 in every mode | partition +8.4 ps in `func`, +4609.8 ps in `shift`; top **-51.8 ps** in `func`, on two `scan_in[0]` paths into `u_matcher0` | R34 sign-off |
| setup at TT and FF | slack >= 0 | partition +240.1 ps and +310.5 ps; top met (its check's only miss is at SS) | R34 sign-off |
| hold at FF | slack >= 0 | partition +7.1 ps; top +9.2 ps, in `func` and `shift` | R34 sign-off |
| flat timing, both levels | slack >= 0 | `func` SS setup **-19.8 ps** on the same `scan_in[0]` path (partition->top +22.4 ps); `func` FF hold +7.1 ps (top->partition +45.2 ps, partition->top +27.2 ps); `shift` setup +638.4 ps, hold +9.2 ps | `make flat-timing`, R34 |
| clock arrival at port registers | within 30 ps of each bus's mean (plan), 50 ps in sign-off | partition 41.3 ps, **not** within the plan's 30 ps; top within 50 ps (check passed) | R34 sign-off |
| clock slew at TT | at most 60 ps | partition 48.7 ps; top within 60 ps (check passed) | R34 sign-off |
| sustained rate, lowest of the 16 codebooks | >= 50,000 amplitudes per 1,000 cycles | 54,545, at the 600-bit uniform codebook | R34 sign-off bench, `amps_per_kcycle_lowest` |
| sustained rate, 570-bit and 600-bit uniform codebooks | >= 50,000 | 57,142 and 54,545 | R34 sign-off bench |
| output buffer read to output | at most 6 cycles | 5 to 6 over 13,935 reads in 37 runs of sparse, bursty, start-stop and full-rate input at the 90-bit, 300-bit, 570-bit and 600-bit codebooks | `make check-latency`, R34 |
| block latency, first input beat to first output amplitude | as derived in the specification | 76 cycles at 570 bits and 77 at 600 bits after a core reset; every block of 4 x 512 equals the derivation | `make check-block-latency`, R34 |
| cells | about 108,000 (estimate of the statement of work) | 63,931 a partition and 33,119 at the top synthesized, 288,843 in all, 2.7 times the estimate; 70,746 placed a partition | R34 |
| SRAMs | 14, no 256x64 | 14 fakeram7_128x64 (3 a partition, 2 at the top), no 256x64 | `make check-cells`, R34 |
| window width | 24 to 36 bits, by the rate rule | 28 | `runs/window_width.rst` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `make check-cells`, R34 |
| partition outline | at most 23,000 um2, 48% utilization | 123.12 x 182.52 um (22,472 um2), 49.3% | R34 sign-off |
| top outline, channels | at most 121,000 um2, channels at most 12 um | 524.88 x 225.18 um (118,192 um2), channels 9.98 um | R34, `make check-routed` |
| keep-out | 25 x 25 um, no cells, no M1 to M5 | empty of cells and of M1 to M5 wires | `make check-routed`, R34 |
| static IR drop (estimate) | at most 3% per rail (1% a partition, 2% the top) | partition 0.78% (5.48 mV); top 1.64% on VSS (11.5 mV) and 1.36% on VDD; 2.42% in all | R34 sign-off |
| power in the workload run (estimate) | -- | a partition 29.1 mW; whole block -- (R28: 133.6 mW) | R34 sign-off |
| DRC, routing | no class beyond a stock block's | partition 0 beyond the stock classes; top: routing passed, drc had not reported; no router marker at either level | R34 sign-off |
| coverage | 90% of lines and branches | partition 100% and 100%; top passed | R34 sign-off |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30, 20 of 20; top passed, with survivors 92 and 101 in the control draw | R34 sign-off |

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
- The partition, signed off in R34 by a whole `signoff run` and by
  `signoff run --release`, both SIGNOFF PASS.
- The interleaver's output latency under sparse, bursty and start-stop
  input (5 to 6 cycles over 37 runs), and its `out_ready` fanout.
- Flat hold: the -2.7 ps of R28 and R21 into `u_matcher0/q_data_in` is
  +7.1 ps at FF in R34, with +45.2 ps on that crossing; the partition's views
  carry the derates that hid it.
- The ECO: hold repair with the HB2 to HB4 delay cells, and each round of
  repair at the route's markers in a session of its own. In R34 the first
  route was clean at both levels.
- The project's own checks, each seen to fail on a damaged input: scan
  shift through every chain of both routed netlists, the four-state run on
  the RTL and both netlists, the read-to-output and block latency, the
  input queue's reserve against the q_ready loop, the cell mix, the
  floorplan and routed-floorplan check, flat timing, and the hand-off SDC
  check. All that ran in R34 passed except flat timing (below); the
  hand-off build had not finished.

Open (`signoff/pending` and below):

- **The top is not signed off.** Setup in `func` at SS misses by 51.8 ps
  on two paths from `scan_in[0]` into the west partition's first scan flops
  through the partition's slow view, and by 19.8 ps in flat timing. The
  scan ports sit at the middle of the north edge, get half a cycle in
  `func`, and every chain enters `u_matcher0`, the partition farthest west,
  first: the top's wire takes 172 ps. Entering each chain at the partition
  nearest the ports, or starting it at a top flop beside the port, removes
  the miss; it needs a new top run. This was the first attempt on the path.
- `make signoff` has not yet passed as one command: R34 took two, with the
  make rules' faults fixed between them (commit daec890). The closing run
  and the release run of release 1.0 are still to be made, as one command
  from a clean clone, and `signoff run --release` on the top with it.
- The hand-off build (`make handoff`) had not finished in R34 when this
  README was written, so its SDC check and the file list are still to come.
- The partition's stage figures in R34 equal R21's and not R29 to R32's,
  from global routing on, with the same settings and threads; the cause
  has not been traced. The ECO absorbed the difference in both sets.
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
hand-off build beside the top's sign-off. In R34 the partition took 2 h 20 min to its ECO
(with a CI pre-check beside it), the top 1 h 40 min from its floorplan to its
ECO, and the top's sign-off about an hour.

The hand-off views, built by `make handoff` from each level's routed ECO
database (sizes and checksums are in the run record, not here):

| view | `pcdm_matcher` | `pcdm_top` |
|---|---|---|
| GDS | `pcdm_matcher.gds` | `pcdm_top.gds`, the partitions' GDS merged |
| LEF abstract with pins, obstructions and supply pins | `pcdm_matcher.lef` | `pcdm_top.lef` |
| Liberty, each corner written in a session of its own | `pcdm_matcher_{slow,typical,fast}.lib` | `pcdm_top_{slow,typical,fast}.lib` |
| Verilog netlist, and a copy with supply pins | `pcdm_matcher.v`, `pcdm_matcher_pg.v` | `pcdm_top.v`, `pcdm_top_pg.v`, partitions as instances |
| SPEF: slow with maximum RC, fast with minimum RC, typical | `pcdm_matcher_{slow,fast,typical}.spef` | `pcdm_top_{slow,fast,typical}.spef` |
| stand-alone SDC by mode, every port delay a number | `pcdm_matcher_{func,shift}.sdc` | `pcdm_top_{func,shift}.sdc` |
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
