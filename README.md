# Alchiba-DM

Alchiba-DM is the transmit prefix-free code distribution matcher of a
100 GBaud coherent optical DSP. It maps the payload bit stream into blocks of
300 two-bit amplitude indices, each shaped by one of 16 programmable
codebooks, and sustains more than 50 amplitudes a cycle at every codebook
of the project. It is built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a
top level, `pcdm_top`, over four copies of one hardened matcher partition,
`pcdm_matcher`, with 14 SRAMs of 128x64 and none of the withdrawn 256x64
macro.

<img src="runs/pcdm_top_final.png" alt="Routed top level" width="1000">

The routed top of run R28: the four partitions in a row, the strip of top
logic along the north edge with the codebook store's two SRAMs in its west
third, and the 25 x 25 um keep-out in the north-east corner. The M8 and M9
power mesh is left out of the picture.

**Status.** The current design is not signed off. The top's RTL changed
after its last sign-off (interleaver, commits 9b64b48 and e1abe88): blocks
are held unread until a run of 16 is ready, a stop drains exactly the
blocks taken before CTRL.EN fell, and `out_ready` drives one flop. The
layouts last signed off, each by a whole `signoff run` ending in SIGNOFF
PASS, are the partition R21 (its RTL is still the current one, but built by
an earlier flow) and the top R28 (RTL of commit da35483). The one-command
`make signoff` of commit 976911d (run R31) stopped in the partition's ECO,
whose route left 119 markers beside the ECO's new hold buffers. The ECO of
commit fa1d40f moves the cells beside such markers apart, which cleared the
97 markers of the top's trial R30 but left the partition's 119 in place, so
the closure run is still to be made.

## Targets and results

Figures of the current RTL come from the runs R29 to R31 and the own checks
at the commits named (record `runs/r29_closure_attempt.rst`). Layout and
sign-off figures not yet measured on the current RTL are those of R21 and
R28 (records `runs/r20_partition_closure.rst` and
`runs/r24_top_closure.rst`), and are marked so. Runs are listed in
`runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition +8.4 ps; top +24.6 ps (earlier RTL) | R21, R28 sign-off |
| hold at FF | slack >= 0 | partition +6.2 ps; top +6.3 ps (earlier RTL) | R21, R28 sign-off |
| flat timing, both levels | slack >= 0 | func SS setup +3.1 ps; FF hold -2.7 ps on two paths into the west partition (earlier RTL); the views now read that path at -4.5 ps, on the safe side | `make flat-timing` on R21 and R28 |
| clock arrival at port registers | within 30 ps of each bus's mean (5% at ASAP7) | partition 41.5 ps, top 44.0 ps, within the check's 50 ps (earlier RTL) | R21, R28 sign-off |
| clock slew at TT | at most 60 ps | partition 48.7 ps, top 51.7 ps (earlier RTL) | R21, R28 sign-off |
| sustained rate, lowest of the 16 codebooks | >= 50,000 amplitudes per 1,000 cycles | 54,545, at the 600-bit uniform codebook | bench `test=codebooks`, commit 3cf62ce |
| sustained rate, 570-bit codebook | >= 50,000 | 57,142 | bench `test=workload` |
| sustained rate, 600-bit uniform | >= 50,000 | 54,545 | bench `test=uniform` |
| output buffer read to output | at most 6 cycles | 5 to 6 over 13,935 reads in 37 runs of sparse, bursty, start-stop and full-rate input at three codebooks | `make check-latency`, commit 2736e42 |
| block latency, first input beat to first output beat | as derived in the specification: 76 (570 bits), 77 (600 bits) | 76 and 77 | `make check-latency`, commit 4925533 |
| cells, partition | about 24,000 | 63,934 synthesized | R29, R31 |
| cells, top | about 12,000 | 33,119 synthesized | commit 976911d |
| cells, whole block | about 108,000 | 288,855 synthesized (4 x 63,934 + 33,119), 2.7 times the estimate | R31 |
| SRAMs | 14, no 256x64 | 14 fakeram7_128x64 (3 a partition, 2 at the top), no 256x64 | `make check-cells` |
| window width | 24 to 36 bits, by the rate rule | 28 | `runs/window_width.rst` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `make check-cells` |
| partition outline, utilization | at most 23,000 um2 at 48% | die 123.12 x 182.52 um (22,472 um2), 49% | R21, R29 |
| top outline, channels | at most 121,000 um2, channels at most 12 um | die 524.88 x 225.18 um (118,192 um2), channels 9.98 um | R28, R30 |
| keep-out | 25 x 25 um, no cells, no M1 to M5 | empty of cells and of M1 to M5 wires (earlier RTL) | `make check-routed`, R28 |
| static IR drop | at most 3% per rail (1% a partition, 2% the top) | partition 0.78%, top 1.64%, 2.42% in all (earlier RTL) | R21, R28 sign-off |
| power | -- | whole block 133.6 mW in the workload run; a partition 29.1 mW (earlier RTL) | R21, R28 sign-off |
| DRC, routing | no class beyond a stock block's | partition and top clean beyond the stock classes, no router marker (earlier RTL) | R21, R28 sign-off |
| coverage | 90% of lines and branches | top 99.5% and 99.0% on the current RTL | `signoff run --only design,bench,coverage,mutants` at commit e1abe88 |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 18 of 20 on the current RTL (bench of e1abe88); partition 27 and 20 (bench of 7248c04); the top's one survivor, a framing-loop peak bit, is caught by the bench of 7248c04 | same run; bench runs of 7248c04 |

## What is closed and what is open

Closed:

- Specification, interface, review table (DR-1 to DR-12, AR-1 to AR-10)
  and integration notes (`doc/`). The specification carries the planned
  size by unit as synthesized, the rate rule for a general codebook and
  the block latency's derivation.
- Python reference model with an inverse mapping that decodes every project
  codebook, the codebook generator and test vectors (`model/`, `tests/cases/`).
- The whole RTL at full size. The testbench passes all 12 runs on it and
  reaches the coverage and mutant bars at both levels.
- The interleaver's output latency under sparse, bursty and start-stop
  input, and its `out_ready` fanout (AR-7 to AR-10, reviewed as the plan
  was).
- The partition views' hold values, which now carry the derates that the
  view writer had dropped.
- The flow for both levels from synthesis to GDS, with scan chains, clock
  trees, routing, fill, extraction, an ECO stage on the routed database, and
  the partition's views for the top (`flow/`).
- The project's own checks, each seen to fail on a damaged input: scan shift
  through every chain of both routed netlists, the four-state run on the RTL
  and both netlists, the read-to-output and block latency, the input
  queue's reserve against the q_ready loop, the cell mix, the floorplan and
  routed-floorplan check, and flat timing.

Open (`signoff/pending` and below):

- The current design is not signed off at either level, and `make signoff`
  has not yet passed as one command. Its run at commit 976911d stopped in the
  partition's ECO: its routes leave 119 markers beside the ECO's new hold
  buffers, at the same places after the cells beside them have been moved
  apart (R31). They lie where the ECO's hold repair put chains of small
  buffers under older long M2 wires; fewer, slower hold cells have not been
  tried.
- Flat timing has not been run on the current RTL. On R28 and R21 it missed
  hold by 2.7 ps on two paths into the west partition; the views now read
  those paths 1.8 ps worse than flat timing, so the top's repair sees them.
- The partition views' setup values for partition outputs are 11 to 14 ps
  optimistic against flat timing (the view ignores the partition's own
  output wire against the top's load), and the input checks up to 12.5 ps
  pessimistic, because the views assume no data slew.
- `in_valid` keeps the shape that `out_ready` had on a smaller scale: it
  selects between two planned control states of 68 flops and enables the
  beat register's clock gate. Its worst setup slack at SS was +38.2 ps in
  R28; in R30 it read -18.2 ps after the tree at the clock gate's enable,
  which repair closed. A registered input stage would take it off.
- Mutants that survive: in the partition the window's need-next compare and
  the output buffer's next write word, which change only cycle timing (the
  first is now caught by the exact block latency check of commit 4925533,
  not yet in a sign-off run), and the queue's bypass limit, argued
  equivalent at the ports; at the top the interleaver's quiet count (a
  drain 8 cycles early) and the lane's `sent` reset value, argued
  equivalent at the ports.
- Sustained rate at a general codebook: a legal codebook with one-bit
  prefixes is estimated at 38,100 amplitudes per 1,000 cycles, because the
  compaction holds 16 codewords a pass (design review AR-1). No codebook of
  the project is affected.
- Held blocks have no latency bound of their own while the input is slower
  than a run of 16 blocks; they leave with the rest of the run or at a stop.
- The partition is 2.7 times the specification's cell estimate and the top
  2.8 times; the block is 288,855 cells against 108,000.
- The input queue's reserve of four words is used up exactly by the q_ready
  loop; any further register on it needs a larger reserve.
- The partition's static drop of 0.78% (R21) against 0.48% (R17) comes from
  one clock leaf buffer, the driver of both output-buffer SRAM clocks, on a
  rail stub fed from one end beside the banks; the placement density does
  not explain it. A strap pair inside each bank's halo would feed the stub
  from both sides. Not changed, since the drop is inside the partition's 1%.
- Flat timing in shift mode leaves out the registers behind clock gates
  whose test enable is held at 1, which OpenSTA does not clock.

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, Python 3 with pytest, and the ASAP7 platform of
the installed flow at `$FLOW_HOME/platforms/asap7`. Nothing of the kit is
copied here.

The test command is

    make ci

which runs the model tests, the testbench with coverage and mutants, the
four-state, latency and queue reserve checks, the partition through
placement with its
scan shift and cell checks, the early sign-off checks of both levels and
the floorplan check, each own check also on its damaged input, and ends
with a line `CI: N passed, N failed`. CI calls it
through `.ci/run`, which installs what is missing first.

The flow, one stage a script with a checkpoint each, under `build/LEVEL/`
(the top reads the partition's views, so the partition comes first):

    make eco views LEVEL=pcdm_matcher     # synth to GDS and the ECO, then LEF and Liberty per corner
    make eco LEVEL=pcdm_top
    make bumps                            # the top's bump feed points for IR drop
    make own-checks OWN_STAGE=final LEVEL=pcdm_top
    make flat-timing
    make pictures                         # the layout pictures in runs/

`make signoff` runs all of it from a clean checkout and then `signoff run`
on both levels and the own checks (`scripts/signoff_all.sh`), with the
partition's sign-off beside the top's flow and the own checks beside the
top's sign-off. It ran on commit 881d41d in 3 h 45 min (record in
`runs/r24_top_closure.rst`) and on commit 976911d, where it stopped in the
partition's ECO (R31).

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM model |
| `tb/` | top-level testbench and its reference model |
| `model/` | Python reference model and generators |
| `tests/` | model tests, generated cases, author-side unit benches |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by level, SDC |
| `scripts/` | CI driver, own checks, flat timing, bump points, layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
