R17 to R19: the first full pass to GDS and sign-off
===================================================

R17 is the partition on the RTL of commit aa682d2 and R18 the top on the
RTL of b83b472, both through the clock tree, global and detailed route,
fill, extraction and GDS, and each through a whole ``signoff run`` (the
partition's on the scripts of commit d04e7f6, the top's on 136d5dc). The
top was placed and given its clock tree on partition views written from the
partition's global route, so that it could start before the partition was
routed. Its routing, extraction and sign-off use the views of the routed
partition, which moved its mean register latency from 293.5 to 273.3 ps.

Partition
---------

Detailed routing took 45 minutes on eight threads and ended with one
marker that 64 iterations did not remove::

    violation type: Metal Spacing
        srcs: inst:u_buffer.u_odd.u_ram net:u_buffer.u_even.rdata[0]
        bbox = (105.3000, 159.8400) - (105.3240, 159.8880) on Layer M4

The first sign-off run of the routed partition failed routing with 18,508
M2 minimum-area markers and some 8,000 corner-spacing markers, and drc and
lvs with them. Sign-off's note named the cause::

    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it

The finish stage extracted before it wrote the database. Commit d04e7f6
writes first, and the second run leaves the one M4 marker above.

=======================  ===========================================
figure                   R17, second sign-off run
=======================  ===========================================
verdict                  SIGNOFF FAIL (mutants below the bar)
setup, func, SS          -35.6 ps, 154 of 20,175 endpoints, -1.02 ns
setup, func, TT and FF   +248.6 ps and +295.8 ps
hold, func, SS/TT/FF     +11.6 / +7.1 / +2.2 ps
clock latency, skew      310 ps at SS, 72 ps
port register skew       46 ps
clock slew at TT         71.2 ps on one of 9,966 pins (limit 60)
cells                    64,044 synthesized, 70,652 placed
die, core                123.12 x 182.52 um, 120.96 x 180.36 um
cell area, utilization   9,575 um2 of cells and 1,083 um2 of SRAM, 49.2%
wire                     397,946 um, 776,372 vias, 1 router marker
power                    29.2 mW (SRAMs 13.0, clock 4.6, leakage 0.4)
static IR drop           0.48% (3.4 mV), share 1%
coverage                 100% of lines and branches
mutants                  24 of 30 (80%, bar 85%), 18 of 20 in control
=======================  ===========================================

The setup misses run from the codebook entry registers, through a clock gate
and a 330 ps tree, into the compaction's first level; placement had
-57.4 ps, the tree and repair left -3.0 ps, and extraction -35.6 ps, so the
estimates ahead of routing were about 35 ps optimistic for this block.
The rtl check pairs 24 registers of three two-dimensional arrays
(``u_engine.u_merge.slot_count``, ``slot_entry`` and ``u_queue.tag_cb``)
with the wrong bits of the RTL, because synthesis names them as flat rows
(``slot_count[0][4]`` for the RTL's ``slot_count[1][0]``), and leaves 41
more undecided; equiv proves the final netlist against the synthesized one.

Top
---

Detailed routing took 38 minutes on six threads and ended clean. The clock
tree fed each partition from a buffer at the port and delayed the top's own
tree by five BUFx12 to the partitions' 480 ps; the partitions' pins then
arrived at 186 ps.

=======================  ===========================================
figure                   R18
=======================  ===========================================
setup, func, SS          -6.2 ps, 10 of 9,538 endpoints, -21.5 ps
hold, func, FF           -0.7 ps, 2 endpoints
top cells                32,864 synthesized
die, core                531.36 x 227.88 um, 529.20 x 225.72 um
power                    133.8 mW, of it 125.3 mW in the four
                         partitions and the two SRAMs
static IR drop           2.42% on VSS, 2.25% on VDD (share 2%), at
                         the codebook store's second SRAM
passed                   bench, coverage, mutants, gatesim, lvs,
                         crossings (after the entries were written),
                         routing, placement, grid, power
=======================  ===========================================

The top's first whole run also showed two configuration gaps, both mended
and checked by a run of the affected checks: the crossings between clk and
pclk had no entries yet, and the workload run kept pclk at the bench's
3.3 ns while func signs it off at 10 ns, so its power was refused.

Flat timing
-----------

``make flat-timing`` read the top's netlist with the partition's in all
four slots and each level's extracted parasitics:

===========  ============  ===========  ======================================
mode, corner setup (ps)    hold (ps)    crossings (ps)
===========  ============  ===========  ======================================
func, SS     -35.8         +11.6        into partitions +71.1, out -8.8
func, FF     +99.4         -7.7         into partitions +37.9, out +1.2
shift, SS    +637.7        +27.1        --
shift, FF    +823.7        +6.1         into partitions +37.9, out +22.7
===========  ============  ===========  ======================================

The setup miss is the partitions' own. The hold miss at FF (TNS -0.18 ns)
lies inside the partitions, in the framing loop, which the partition alone
meets by 2.2 ps: its clock arrives through the top's tree with another slew,
so the partition needs more hold margin than the 10 ps of its flow. The
registers on the crossings spread by 110 ps at SS. The 18 floating drivers
are the buffers that the top's chain stitch leaves behind.

At global route the top read -94.8 ps and 30.6 ns of negative slack, nearly
all of it from ``u_matcher3/q_ready``, which crosses the die to the
distributor at the west end and then passes 15 gates of credit logic.
Extraction brought it to -6.2 ps. The worst paths left run from ``in_valid``
into the core registers' bit count, and hold misses by 0.7 ps into the
interleaver's pair register.

Not yet clean at the top: 68 pins over the 320 ps slew limit at SS, and the
scan outputs, which the chain stitch joins straight to the last partition's
pins and so leaves without a port buffer. The stitch also leaves the eight
buffers that served the tied-off outputs, undriven (structure) and floating
(flat timing).

ECO on the routed top (R19)
---------------------------

``make eco LEVEL=pcdm_top`` reads the routed top with its extracted
parasitics, removes the fill, locks every placed cell, and runs
repair_design, setup repair in func with 5 ps of margin and hold repair with
5 ps. Only new and resized cells are then legalized, the wires of every net
on them are destroyed, and global and detailed routing run incrementally
before fill and extraction::

    [INFO RSZ-0034] Found 62 slew violations.
    [INFO RSZ-0094] Found 10 endpoints with setup violations.
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    ECO: 33 new or resized cells
    Timing: setup WNS 9.8 ps, TNS 0.0 ps (slow); hold WNS 4.9 ps, TNS 0.0 ps (fast)

The stage took 21 minutes on six threads, and detailed routing ended with no
marker. Sign-off now reads the ECO's database and GDS. A run of the layout
and timing checks on them (not the bench, coverage, mutants, gate
simulation or the deck) passes slack at every mode and corner, placement,
grid, parasitics, corners and crossings, and leaves 47 pins over the slew
limit at SS (worst 371.9 ps, against 68 and 443.8 ps before).

Flat timing on the ECO's netlist and parasitics gives the same figures
inside the partitions (-35.8 ps of setup at SS, -7.7 ps of hold at FF), but
the paths out of the partitions into the top now miss setup by 18.6 ps
(-8.8 ps before), although the top's views pass them: the ECO repaired
against the views' arcs, which differ from the flat paths by that much.
The scan shift, four-state, cell and routed floorplan checks pass on the
ECO's database and netlist.

The whole run of R18 ended with its deck on 244 of the top's 1,219
windows: two M5.W.3 markers (an M5 width at an even multiple of the
minimum) at 262.43, 225.18 um, where the top's clock port is drawn two
tracks wide, as the partition's was before its pin became one track wide.
Its verdict was SIGNOFF FAIL, with every failure in a check that passed
under a pending row written before the run.
