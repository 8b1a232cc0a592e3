R35 to R38: the head flop, the second closing run and its two fixes
======================================================================

R34 left the top failing one check: setup in ``func`` at SS on the paths
from ``scan_in[0]`` into the west partition's first scan flops. This record
holds the trial of the first fix (R35), the closing run on it (R36), which
is one ``make signoff`` from a clean clone and the first that ran as one
command, and the trials of the two fixes that R36 showed to be needed
(R37, R38). Threads were eight a run unless a line says otherwise.

R35: a head flop beside each scan input (trial)
-----------------------------------------------

Commit 7a77c8b changed the scan stitch at the top: each core chain started
at a head flop, the top's ``clk`` flop nearest its scan input port, which
then drove the first partition's chain in place of the port, and the
buffers that the placer's repair had put on the port's net toward the west
partition were removed. R35 ran the top's stages from global placement to
global routing on R34's partition views, in a copy of R34's build folder,
at six threads. At placement (ideal clocks) the eight scan inputs had
+331 to +363 ps of setup, and the head-to-partition paths +335 ps and more;
with the buffers left in place, the scan inputs had +60 to +162 ps. The
top then read +21.6 ps of setup and +7.7 ps of hold after the tree, and
+20.7 ps and +10.0 ps after global routing (R34: -74.6 ps and -79.5 ps).

R36: the closing run
--------------------

R36 is ``make signoff`` from a clean clone of commit 7a77c8b with an empty
build folder, started at 15:23 and run as one command. The machine was
otherwise quiet, except for R35 beside the partition's synthesis and global
placement (at six threads), a CI pre-check of commit 249f536 beside the
partition's tree and global routing (at the lowest priority), and, after
the top's ECO, the trials R37 and R38 and ``signoff run --release`` on the
partition, beside the top's sign-off.

The partition
~~~~~~~~~~~~~

The partition's flow, 2 h 30 min from synthesis to its views, gave R34's
figures line for line:

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -23.5 ps   -9.7 ps    10,018 um2, 46%
tree    +25.7 ps   +7.6 ps    10,675 um2, 49%
groute  +27.7 ps   +9.7 ps    10,707 um2, 49%
final   +4.9 ps    -5.8 ps    10,707 um2, 49%
ECO     +8.4 ps    +7.1 ps    10,763 um2, 49%
======  =========  =========  ===============

Its ECO netlist and its three Liberty views, LEF and latency file are byte
for byte those of R34 (``cmp``). Its ``signoff run --record``, beside the
top's flow, 42 min::

    SIGNOFF PASS pcdm_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_amps_per_kcycle=57142 bench_amps_per_kcycle_uniform=54545 bench_amps_per_kcycle_lowest=54545 synth_cells=63931 die_area_um2=22472 core_area_um2=21816 cell_area_um2=9602.8 wire_length_um=4.0507e+05 power_mw=29.084 period_ns=1 setup_slack_ns=0.008386 hold_slack_ns=0.007082 timed_endpoints=40677 exceptions=2 excepted_endpoints=0

``signoff run signoff/pcdm_matcher.toml --release -j 4`` on the same build,
with its own output folder, beside the top's flow and sign-off::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in either, because the clone has no copy
of the locked limits beside it; the limit files in the clone are those of
the lock, unchanged since they were last copied.

The top
~~~~~~~

The top synthesized to 33,119 cells, and its flow took 1 h 24 min from
synthesis to the ECO's GDS:

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -139.2 ps  -23.4 ps   95,127 um2, 82%
tree    +21.6 ps   +7.7 ps    95,346 um2, 82%
groute  +20.7 ps   +10.0 ps   95,367 um2, 82%
final   -11.2 ps   -12.6 ps   95,367 um2, 82%
ECO     -37.8 ps   +9.6 ps    95,387 um2, 82%
======  =========  =========  ===============

Global routing had no overflow and detailed routing left no marker. The
stitch logged, for each core chain, "head flop, 4 partitions, then 504 to
512 flops", with two or three buffers removed from each scan input. The
scan inputs are no longer among the worst paths at any stage. The tree and
global routing matched R35 to the picosecond.

From global routing to the final database setup lost 31.9 ps (R34 gained
34.1 ps there), to three lane-to-partition paths into ``u_matcher2`` and
``u_matcher3`` and one codebook bus path into ``u_matcher3``. The ECO
repaired them on its own reading and then made the codebook bus path worse:
its slew repair put a BUFx2 (``load_slew12711``) beside the BUFx3 that
feeds both ``u_matcher1/cb_data[46]`` and the 84 um wire east to the rest
of the bus, to take that wire off the partition's pin. The ECO's setup
repair read +25.7 ps afterwards, on estimated parasitics for the split
net; once routed and extracted, the BUFx2 drove 20.5 fF with a 105 ps
slew, and the path from ``u_codebook_store.cb_data[46]`` to
``u_matcher3/cb_data[46]`` ended at -37.8 ps. The ECO also inserted 175 hold
buffers and made 237 new or resized cells in all; its route left no
marker.

The top's ``signoff run --record`` ran beside the own checks. It printed
these failing checks::

    FAIL  slack        35 of 36 items passed, 278 s
            fail setup/func/SS: -0.03776 ns (at least 0), u_codebook_store.cb_data[46]$_SDFFE_PP0P_/QN to u_matcher3/cb_data[46]; 1 of 9820 endpoints miss, by 0.03776 ns in all
    FAIL  equiv        5 of 6 items passed, 571 s
            fail macros: 8 of 768 macro inputs differ from the synthesised netlist: u_matcher0/scan_in[0], u_matcher0/scan_in[1], u_matcher0/scan_in[2], u_matcher0/scan_in[3], u_matcher0/scan_in[4] and 3 more
            note: compared only with scan_en = 0, test_mode = 0
    FAIL  rtl          4 of 6 items passed, 779 s
            error registers: 1 of 4735 registers' next states are undecided, with differences elsewhere: u_distributor.g_lane[0].u_lane.out_data[59]
            fail macros: 8 of 768 macro inputs differ from the RTL: u_matcher0/scan_in[0], u_matcher0/scan_in[1], u_matcher0/scan_in[2], u_matcher0/scan_in[3], u_matcher0/scan_in[4] and 3 more
            note: compared only with scan_en = 0, test_mode = 0

and passed 22 checks: size, design, structure, crossings, parasitics,
electrical, bench, corners, placement, grid, coverage, exceptions,
constrained, clocks, sdc, macros, gatesim, routing, power, ir, lvs,
mutants. Its drc check was still running when the kernel's out-of-memory
killer stopped the sign-off process (8.4 GB) at 20:24, while the trials
R37 and R38, a CI pre-check of commit 401e10c and the hand-off build ran
beside it; the sign-off therefore printed no
verdict line and wrote no report or record, and its drc windows were
stopped by hand. From the sign-off folder: static drop 1.64% on VSS
(11.5 mV) and 1.36% on VDD (``ir/``), as in R34; the mutant check passed
with the two survivors of R34 in the control draw, 92 (the interleaver's
quiet count) and 101 (the lane's ``sent`` reset value).

The slack miss is the codebook bus path above. The equiv and rtl misses
come from the head flop: in ``func`` the RTL feeds ``u_matcher0/scan_in``
from the scan ports and the netlist from ``u_core_regs.delivered`` and
seven other functional flops, and sign-off compares the partitions'
inputs. The one undecided register next state, in a lane's output data,
is reported "with differences elsewhere", that is, behind the partition
inputs that differ.

Own checks
~~~~~~~~~~

=========================  ======  ==============================================
check                      result  figure
=========================  ======  ==============================================
scan shift, partition      pass    8 chains, 9,966 flops, 1,546 cycles
scan shift, top            pass    9 chains, 44,442 flops, 5,797 cycles
four-state, RTL            pass    both levels, 0 unknown samples
four-state, netlists       pass    both routed netlists, 0 unknown samples
read to output latency     pass    37 runs, 13,935 reads, 5 to 6 cycles
block latency              pass    4 x 512 blocks equal to the derivation;
                                   76 cycles at 570 bits, 77 at 600 bits
queue reserve              pass
cells                      pass    4 netlists, 0 misses, 0 of 319,393 SLVT
routed floorplan           pass    both levels, 0 misses
flat timing                pass    every mode and corner (below)
hand-off                   --      stopped by hand (below)
=========================  ======  ==============================================

Flat timing, both routed netlists with their SPEF, every partition slot
filled::

    FLAT func slow: setup 8.4 ps (TNS 0.0), hold 22.8 ps (TNS 0.0); setup crossings: top->partition 15.6, partition->top 27.6, partition->partition 97.7; latency spread 143.8 ps; 0 floating drivers
    FLAT func fast: setup 233.8 ps (TNS 0.0), hold 7.1 ps (TNS 0.0); hold crossings: top->partition 11.8, partition->top 26.3, partition->partition 190.9; latency spread 111.9 ps; 0 floating drivers
    FLAT shift slow: setup 634.6 ps (TNS 0.0), hold 29.5 ps (TNS 0.0); setup crossings: top->partition 9015.6, partition->top 9027.6; latency spread 143.8 ps; 0 floating drivers
    FLAT shift fast: setup 824.5 ps (TNS 0.0), hold 10.0 ps (TNS 0.0); hold crossings: top->partition 11.8, partition->top 26.3; latency spread 111.9 ps; 0 floating drivers

Flat timing reads the codebook bus path into ``u_matcher3`` at +15.6 ps,
53 ps better than the top through the partition's slow view, which takes
each input at 150 ps of slew where the top drives this pin with 18.5 ps.

The hand-off build started at 20:07, after flat timing, under heavy load
(the trials below and a CI pre-check beside it). It had written the
partition's views at the three corners, its netlist and SPEF copies, its
timing report in ``func`` at the slow corner (0 problems) and its two
stand-alone SDC files when it was stopped by hand at 20:31, with the rest of
``make signoff``, to give the machine to the trials; the top's views, the
SDC check and the file list were not made. ``make signoff`` therefore did
not reach its own end, and wrote no closing line.

What R36 showed
~~~~~~~~~~~~~~~

- The head flop closes the scan input paths in timing, but it breaks the
  equivalence of the top with its RTL: in ``func`` the RTL feeds
  ``u_matcher0/scan_in`` from the scan ports, while the netlist feeds it
  from a functional flop's output. Sign-off compares the partitions'
  inputs, and its equiv and rtl checks fail on those eight pins. The scan
  path into the partition is therefore made part of the RTL (below).
- The ECO's own reading of a net that its slew repair had split was 63 ps
  better than the same net routed and extracted. The ECO gets a timing
  round on its extracted database (below).

The fixes after R36
-------------------

Commit 401e10c:

- ``pcdm_top`` holds a scan head register, ``scan_head``, one bit a core
  chain, which samples ``scan_in[7:0]`` and drives the first partition's
  chain. The stitch moves each head register beside its scan input port,
  removes the placer's buffers between the port's own buffer and the
  register, and joins the register's scan input to the port as well, so
  that in ``func`` and in ``shift`` the register takes the port. The
  partitions' inputs then agree with the RTL in ``func``.
- The ECO gets a timing round (``flow/scripts/eco_timing.tcl``) in a
  session of its own: where setup in ``func`` at SS misses on the ECO's own
  extraction, cells on the failing paths change threshold or size only (no
  buffer is added or removed, no net split), hold is repaired again to the
  ECO's margin, and the touched nets are routed again, with marker rounds
  after the route if needed. Where setup is met it does nothing.

R37: the timing round on R36's top (trial)
------------------------------------------

The timing round on a copy of R36's routed ECO database, at eight threads:

- The round read -37.8 ps of setup in ``func`` at SS on the ECO's own
  extraction, five failing endpoints. Repair by threshold and size alone
  made 11 threshold changes (RVT to LVT) and no size change, and read
  +26.1 ps on the extracted wires.
- Hold repair to the ECO's margin of 10 ps, with the test controls free,
  then added 83 hold buffers (HB and BUF cells), on shift paths that the
  ECO's route had left between 0.9 and 10 ps at the slow corner; the first
  try of the round, with hold repaired only below zero, added none and left
  ``func`` hold at +0.9 ps at FF, where the ECO had ended at +9.6 ps.
- A second try failed to legalize the 83 buffers (DPL-0036), since the
  round locked the fill before removing it; the fill now goes first.
- The 83 buffers were legalized and their nets and the 11 changed cells'
  nets routed again in 16 minutes, with no marker. After fill and
  extraction the round reported setup +26.1 ps and hold +10.0 ps (flow's
  report in ``func``), cell area 95,396 um2 (82%), in 27 minutes in all
  under load.

No sign-off run was made on this database.

R38: the top on the scan head register (trial)
----------------------------------------------

The top's flow from synthesis to the ECO with the timing round, at the
fix commit's sources, on R36's partition views, in a copy of R34's build
folder:

The top synthesized to 33,135 cells (R36: 33,119; the eight head
registers and their inverters). The stitch found each head register, moved
it beside its port and removed no buffer, since the placer had left none
before it. At placement, on ideal clocks, the eight scan inputs had
+408.9 to +409.9 ps of setup and the head-to-partition paths +282.4 ps and
more.

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -52.5 ps   -22.4 ps   95,123 um2, 82%
tree    +19.9 ps   -8.0 ps    95,328 um2, 82%
groute  +20.2 ps   +9.2 ps    95,383 um2, 82%
final   -17.1 ps   -3.9 ps    95,383 um2, 82%
======  =========  =========  ===============

The placement differs from R36's (its worst setup -52.5 ps against
-139.2 ps). Hold repair after the tree left 8.0 ps (RSZ-0064, 71 buffers),
and the repair at global routing closed it. Global routing had no
overflow, and detailed routing left no marker. From global routing to the
final database setup lost 37.3 ps, as in R36 (31.9 ps), on the same kind
of paths: lane outputs into ``u_matcher2`` and ``u_matcher3`` (-17.1 ps and
-10.5 ps) and the codebook bus into ``u_matcher3`` (-8.8 ps). The ECO with
its timing round was running when this record was written; its result and
a sign-off run on this top are still to come. The drift of about 35 ps
either way on these crossings is larger than the top's repair margin of
20 ps before routing; the partition's slow view, which takes every input
at 150 ps of slew, reads them 30 to 50 ps worse than flat timing does.

Before and after
----------------

=============================  ===============  ===============  ==========================
figure                         R21 / R28        R34              R36
=============================  ===============  ===============  ==========================
partition setup, func SS       +8.4 ps          +8.4 ps          +8.4 ps
partition hold, FF             +6.2 ps          +7.1 ps          +7.1 ps
top setup, func SS             +24.6 ps (R28)   -51.8 ps         -37.8 ps (cb_data)
top hold, FF                   +6.3 ps (R28)    +9.2 ps          met (flow +9.6)
flat func setup, SS            +3.1 ps          -19.8 ps         +8.4 ps
flat func hold, FF             -2.7 ps          +7.1 ps          +7.1 ps
partition static drop          0.78%            0.78%            0.78%
top static drop                1.64%            1.64%            1.64%
output latency, sparse input   7,978 cycles *   5 to 6 cycles    5 to 6 cycles
lowest codebook rate           54,545           54,545           54,545
=============================  ===============  ===============  ==========================

\* the latency check on the RTL of commit e8f7745, which R21 and R28 carry
at the partition and nearly so at the top.

Margins: at the partition the ECO left +8.4 ps of setup and +7.1 ps of
hold, as in R21 and R34, from the same final database. At the top the
drift from global routing to the final database was +34.1 ps of setup in
R34 and -31.9 ps in R36, and -9.8 ps and -22.6 ps of hold, so the top's
routed stages move by about 35 ps either way. The top's repair aims 20 ps
above zero before routing and the ECO 25 ps; the timing round puts the
ECO's target back on the extracted database.

What did not run
----------------

- The closing run on the fix commit. R36 is at commit 7a77c8b, before the
  fixes; the next closing run is one ``make signoff`` from a clean clone of
  the fix commit or a later one.
- ``signoff run --release`` on the top, which does not pass.
