# Alchiba-DM

Alchiba-DM is the transmit prefix-free code distribution matcher of a
100 GBaud coherent optical DSP. It maps the payload bit stream into blocks of
300 two-bit amplitude indices, each shaped by one of 16 programmable
codebooks, and sustains more than 50 amplitudes a cycle at the project's
codebooks. It is built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a top level, `pcdm_top`,
over four copies of one hardened matcher partition, `pcdm_matcher`, with 14
SRAMs of 128x64 and none of the withdrawn 256x64 macro.

<img src="runs/pcdm_matcher_place.png" alt="Placed matcher partition" width="240">

The placed partition (run R13): queue SRAM in the north-west corner, the two
output buffer banks in the north-east corner, all signal pins on the north
edge.

The design is **not signed off**. Both levels are synthesized and placed at
the target clock; the clock tree, routing, GDS and the whole `signoff` run
are still open.

## Targets and results

Figures come from runs on commit 7ffdeb7 (R15, the top) and on 434b70d
(R13, the partition, whose RTL 7ffdeb7 does not change); runs are listed in
`runs/runs.rst` and the bench figures come from `signoff run
signoff/pcdm_top.toml --only design,bench` on 7ffdeb7.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 1.0 GHz, setup slack >= 0 | partition -47.8 ps (TNS -3.12 ns), top -33.4 ps (TNS -0.27 ns), after placement | R13, R15 |
| hold, fast corner | slack >= 0 | partition -9.8 ps, top -4.7 ps, after placement, before the clock tree | R13, R15 |
| sustained rate, 570-bit codebook | >= 50,000 amplitudes per 1,000 cycles | 57,094 | bench `test=workload` |
| sustained rate, 600-bit uniform | >= 50,000 amplitudes per 1,000 cycles | 54,545 | bench `test=uniform` |
| cells, partition | about 24,000 (locked bar 72,000 synthesized) | 65,728 synthesized, 60,094 without buffers | R13 |
| cells, top | about 12,000 (locked bar 36,000 synthesized) | 32,870 synthesized | R15 |
| cells, whole block | about 108,000 | 295,782 synthesized (4 x 65,728 + 32,870) | R13, R15 |
| SRAMs | 14, no 256x64 | 14 fakeram7_128x64 (3 a partition, 2 at the top), no 256x64 | R13, R15 |
| window width | 24 to 36 bits, by the rate rule | 28 | `runs/window_width.rst` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | R13, R15 |
| partition utilization, aspect | 48%, about 1:1.5 | 45.9% after placement, 124.74 x 185.22 um (1:1.48) | R13 |
| top outline, channels | about 2.3:1, channels at most 12 um | 531.36 x 227.88 um (2.33:1), channels 10.00 um | R15 |
| keep-out | 25 x 25 um, no cells, no M1 to M5 | placement and M1 to M5 blockages, empty | R15 |
| routing layers | partition M1 to M6, top M1 to M7 | set in the flow; not routed yet | -- |
| static IR drop | at most 3% per rail | not measured yet | -- |
| output buffer read to output | at most 6 cycles | 5 (first amplitude of a pair), 6 (residue), author-side top test | -- |
| mutants | 85% of 30, 70% of 20 in control | 90% and 90%; 5 survivors listed below | CI on 2c105c9 |

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes (`doc/`).
- Python reference model, codebook generator and test vectors (`model/`,
  `tests/cases/`).
- The whole RTL at full size, with the testbench passing all 12 runs on it
  (`signoff run signoff/pcdm_top.toml --only design,bench`).
- Constraints for both modes and both levels; the flow through detailed
  placement for both levels, with scan chains stitched; partition views for
  the top; the floorplan and scan check.

Open:

- Setup timing after placement is within 50 ps of the period at both
  levels but not yet met (-47.8 ps at the partition, -33.4 ps at the top).
- The partition is 2.7 times the specification's cell estimate and the top
  2.7 times, so the whole block is about 296,000 cells against 108,000. The
  outlines follow from these counts (`runs/r1_first_synthesis.rst`,
  `runs/window_width.rst`).
- Sustained rate at every codebook: a legal codebook with a one-bit prefix
  and short outputs is estimated at 38,100 amplitudes per 1,000 cycles,
  because the compaction holds 16 codewords a pass (design review AR-1).
- Clock trees, routing, GDS, IR drop and the whole `signoff` run at both
  levels (`signoff/pending`).
- Coverage at the bars, RTL freeze, and the project's own scan shift,
  four-state, flat timing, latency and SLVT scripts.
- Surviving mutants without a better test yet (mutants run of CI on
  2c105c9: 27 of 30 and 18 of 20 caught): the lane FIFO's codebook tag read
  (needs one word of a codebook alone in a staging FIFO), the placement
  stage's first-failure search at offset 26 (needs a switch at the last
  offsets of a window), a detector bit that wants a one at offset 26 of one
  partition (the draw does not name the entry and bit, and the offsets run
  does not reach that case), the interleaver's quiet count before the final
  padded beat (the interface leaves its timing open), and the reset value of
  the lane's recent-write hold (not visible at the ports).

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, Python 3 with pytest, and the ASAP7 platform of
the installed flow at `$FLOW_HOME/platforms/asap7`. Nothing of the kit is
copied here.

The test command is

    make ci

which runs the model tests, the testbench with mutants, the partition
through placement, the early sign-off checks of both levels and the
floorplan check, and ends with a line `CI: N passed, N failed`. CI calls it
through `.ci/run`, which installs what is missing first.

The flow, one stage a script with a checkpoint each, under `build/LEVEL/`:

    make synth floorplan global_place place LEVEL=pcdm_matcher
    make views LEVEL=pcdm_matcher         # LEF and Liberty per corner for the top
    make place LEVEL=pcdm_top
    make check-floorplan LEVEL=pcdm_top

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM model |
| `tb/` | top-level testbench and its reference model |
| `model/` | Python reference model and generators |
| `tests/` | model tests, generated cases, author-side unit benches |
| `flow/` | Yosys and OpenROAD scripts by stage, settings by level, SDC |
| `scripts/` | CI driver, floorplan check, layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
