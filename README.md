# Alchiba-DM

Alchiba-DM is the transmit prefix-free code distribution matcher of a
100 GBaud coherent optical DSP. It maps the payload bit stream into blocks of
300 two-bit amplitude indices, each shaped by one of 16 programmable
codebooks, and sustains more than 50 amplitudes a cycle at the project's
codebooks. It is built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a top level, `pcdm_top`,
over four copies of one hardened matcher partition, `pcdm_matcher`, with 14
SRAMs of 128x64 and none of the withdrawn 256x64 macro.

<img src="runs/pcdm_top_final.png" alt="Routed top level" width="640">

The routed top (run R18): the strip of top logic along the north edge with
the codebook store's two SRAMs in its west third and the 25 x 25 um keep-out
in the north-east corner, the four partitions below it under the M8 and M9
power mesh.

<img src="runs/pcdm_matcher_final.png" alt="Routed matcher partition" width="240">

The routed partition (run R17), wires only: queue SRAM in the north-west
corner, the two output buffer banks in the north-east corner, all signal
pins on the north edge.

The design is **not signed off**. Both levels have been through the whole
flow to GDS and through a whole `signoff run` once (runs R17 and R18), and
the top through an ECO on its routed database that closes its own timing
(R19). The partition's verdict is SIGNOFF FAIL, because its mutant score
is below the bar, and the top's is open on the items listed below. RTL freeze has not
been declared.

## Targets and results

The partition's figures come from its layout of commit d04e7f6 (RTL of
aa682d2) and the `signoff run signoff/pcdm_matcher.toml --record` on it; the
top's from its layout on 136d5dc (RTL of b83b472) and the same command on
it (R18), and for its timing and layout checks from a run of those checks
on the database of its ECO stage (R19), which sign-off now reads. Runs are
listed in `runs/runs.rst`, with the record of this pass in
`runs/r18_first_full_pass.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | partition -35.6 ps (154 endpoints, TNS -1.02 ns); top -6.2 ps (R18), met after the ECO (R19) | R17, R18, R19 sign-off |
| hold at FF | slack >= 0 | partition +2.2 ps; top -0.7 ps (R18), +4.9 ps after the ECO (R19) | R17, R18, R19 sign-off |
| flat timing, both levels | slack >= 0 | func SS setup -35.8 ps, func FF hold -7.7 ps (TNS -0.18 ns, inside the partitions), shift passes; crossings +70.9 ps into and -18.6 ps out of the partitions at SS | `make flat-timing` on R17 and R19 |
| clock arrival at port registers | within 30 ps of each bus's mean (5% at ASAP7) | partition 46 ps of port skew, 72 ps of skew in all; top passes | R17, R18 sign-off |
| sustained rate, 570-bit codebook | >= 50,000 amplitudes per 1,000 cycles | 57,142 | bench `test=workload` |
| sustained rate, 600-bit uniform | >= 50,000 amplitudes per 1,000 cycles | 54,545 | bench `test=uniform` |
| cells, partition | about 24,000 (locked bar 72,000 synthesized) | 64,044 synthesized (58,282 without buffers), 70,652 placed | R17 |
| cells, top | about 12,000 (locked bar 36,000 synthesized) | 32,864 synthesized | R18 |
| cells, whole block | about 108,000 | 289,040 synthesized (4 x 64,044 + 32,864) | R17, R18 |
| SRAMs | 14, no 256x64 | 14 fakeram7_128x64 (3 a partition, 2 at the top), no 256x64 | `make check-cells` |
| window width | 24 to 36 bits, by the rate rule | 28 | `runs/window_width.rst` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `make check-cells`, R17, R18 |
| partition utilization, aspect | 48%, about 1:1.5 | 49.2%, die 123.12 x 182.52 um (1:1.48) | R17 |
| top outline, channels | about 2.3:1, channels at most 12 um | die 531.36 x 227.88 um (2.33:1), channels 9.98 um | R18, `make check-routed` |
| keep-out | 25 x 25 um, no cells, no M1 to M5 | empty of cells and of M1 to M5 wires | `make check-routed` |
| routing layers | partition M1 to M6, top M1 to M7 | partition to M6 (M6 1,885 um), top to M7 | R17, R18 |
| static IR drop | at most 3% per rail (1% a partition, 2% the top) | partition 0.48% (3.4 mV); top 2.42% on VSS and 2.25% on VDD, 2.9% in all | R17, R19 |
| power | -- | whole block 133.8 mW in the workload run; a partition 29.2 mW (SRAMs 13.0 mW) | R17, R19 |
| output buffer read to output | at most 6 cycles | 5 to 6 over 2,483 reads | `make check-latency` |
| DRC, routing | no class beyond a stock block's | partition 1 M4 spacing marker at an SRAM pin, deck clean beyond stock classes; top 0 router markers, deck not yet reported | R17, R18, R19 |
| coverage | 90% of lines and branches | top 99.5% and 99.0%, partition 100% and 100% | R17, R18 sign-off |
| mutants | 85% of 30, 70% of 20 in control | top passes (CI and R18); partition 80% and 90% | R17, R18 |

The outlines follow from these counts. At the planned 48% the partition
needs a core of about 22,200 um2 for its 9,575 um2 of cells, which already
hold the tree and repair, and 1,083 um2 of SRAM, against 21,816 um2 now
(die 22,472 um2). The top's die, 121,085 um2, is set by the row of four
partitions with their channels and the 40 um strip.

## What is closed and what is open

Closed:

- Specification, interface, review table (DR-1 to DR-12, AR-1 to AR-5) and
  integration notes (`doc/`).
- Python reference model with an inverse mapping that decodes every project
  codebook, the codebook generator and test vectors (`model/`, `tests/cases/`).
- The whole RTL at full size; the testbench passes all 12 runs on it and
  reaches the coverage bars at both levels.
- The flow for both levels from synthesis to GDS, with scan chains, clock
  trees, routing, fill, extraction and the partition's views for the top
  (`flow/`), and a whole sign-off run of each level.
- The project's own checks, each seen to fail on a damaged input: scan shift
  through every chain of both routed netlists, the four-state run on the RTL
  and both netlists, the read-to-output latency, the cell mix, the
  floorplan and routed-floorplan check, and flat timing.

Open (`signoff/pending`):

- Setup at the slow corner misses by 35.6 ps in the partition. The top
  alone meets setup and hold after its ECO, but flat timing shows 18.6 ps
  of setup miss on paths out of the partitions and 7.7 ps of hold miss
  inside the partitions at FF, which the views and the partition alone do
  not show.
- The partition's clock tree is 310 ps deep: most registers sit behind
  clock gates, which the tree builder balances only by delay buffers at the
  root, so paths between gated groups have no common clock path
  (`runs/r16_first_clock_tree.rst`).
- The top's `q_ready` path from the east partition to the distributor
  (-232 ps after the tree, -94.8 ps at global route) passes only after
  extraction and the ECO; it needs an input flop at the top, which the
  queue's four-word reserve already allows for.
- The top was placed on partition views from the partition's global route;
  its embedded LEF differs from the routed partition's in the obstructions
  (macros), and it must be rebuilt on the final views.
- The top's scan chain stitch leaves the scan outputs without port buffers
  and eight dangling buffers (electrical, structure, flat timing), and 47
  top pins still exceed the 320 ps slew limit at SS after the ECO (68
  before it).
- The rtl check pairs 24 registers of three two-dimensional arrays with the
  wrong RTL bits, because synthesis names them as flat rows; equiv passes.
- One routing marker in the partition (M4 spacing at the output buffer's
  SRAM pins); one clock pin each at 71.2 ps (partition) and 61.3 ps (top)
  against 60 ps at TT; the test_mode net at one clock gate's SE pin at
  321.7 ps against 320.
- The partition's mutants: 24 of 30 (80%) and 18 of 20, with survivors in
  the window's need-next compare, the output buffer's write word, a
  detector bit at offset 3, the placement stage's busy term, the queue's
  bypass compare and the framing loop's out_sum bit 19; and two survivors of
  the top's draw (the interleaver's quiet count and the lane's recent-write
  reset value), which no port-level test reaches.
- Sustained rate at every codebook: a legal codebook with a one-bit prefix
  and short outputs is estimated at 38,100 amplitudes per 1,000 cycles,
  because the compaction holds 16 codewords a pass (design review AR-1).
- The partition is 2.7 times the specification's cell estimate and the top
  2.7 times, so the whole block is about 289,000 cells against 108,000.
- The interleaver's release of held blocks after 63 cycles without a
  finished block is a heuristic: reads can exceed 6 cycles if blocks arrive
  further apart while the input still runs.
- Coverage, mutants and the bench are at their bars on the top, but RTL
  freeze waits for the RTL changes that the open timing items need.

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, Python 3 with pytest, and the ASAP7 platform of
the installed flow at `$FLOW_HOME/platforms/asap7`. Nothing of the kit is
copied here.

The test command is

    make ci

which runs the model tests, the testbench with coverage and mutants, the
four-state and latency checks, the partition through placement with its
scan shift and cell checks, the early sign-off checks of both levels and
the floorplan check, each own check also on its damaged input, and ends
with a line `CI: N passed, N failed`. CI calls it
through `.ci/run`, which installs what is missing first.

The flow, one stage a script with a checkpoint each, under `build/LEVEL/`
(the top reads the partition's views, so the partition comes first):

    make gds views LEVEL=pcdm_matcher     # synth to GDS, then LEF and Liberty per corner
    make gds LEVEL=pcdm_top
    make bumps                            # the top's bump feed points for IR drop
    make own-checks OWN_STAGE=final LEVEL=pcdm_top
    make flat-timing

`make signoff` runs all of it from a clean checkout and then `signoff run`
on both levels and the own checks (`scripts/signoff_all.sh`). It has not
been run as one command yet; the figures above come from the same steps
run one by one.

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
