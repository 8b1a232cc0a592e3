R24 to R28: closing the top
===========================

Five runs of the top of commit da35483 (RTL unchanged) on the views of R21,
the signed-off partition, on eight threads. R24 is the whole flow of
commit 881d41d; R25 to R28 take R24's routed database (``6_final``)
and run the ECO again, each with the change named below. Each change comes
from a miss of the run before it.

What R24 changed
----------------

- Synthesis of the top maps memories with ``memory -nowiden -nordff``, so
  that read registers stay out of the memories. The rtl check of R22 had
  found 17 interleaver registers (``token_data``, ``skid_write`` and
  others) without their RTL names and 1,035 of 4,581 registers differing
  through them. The partition's synthesis is unchanged (with ``-nordff`` it
  gave 63,934 cells in place of 63,931, so it keeps its signed-off netlist).
  Synthesis of the top gave 32,277 cells.
- The partition's views carry an input slew budget of 150 ps. The setup
  and hold constraints that ``write_timing_model`` writes are single
  values, taken at the slew given to the pin; written at no slew, the slow
  view said that R23's ``scan_in[0]`` passed at the top by 29.4 ps with
  141 ps at the pin, and flat timing found it 34.5 ps short. On R23, 500 of
  the 624 partition input pins had more than 100 ps at the slow corner, up
  to 334 ps. The slow view is now written at 150 ps (its ``scan_in[0]``
  setup went from -108.4 to -69.9 ps), the typical and fast views at no
  slew, which is the worse case for hold, and every view gives its 152
  data inputs ``max_transition : 150``, which the top's repair and
  sign-off keep.
- The top's repair aims 20 ps above zero (``SETUP_MARGIN``). R23 had
  ended global route at +0.4 ps and the ECO at -2.4 ps.

The top's rtl check, run alone on R24's synthesis, passes: 6 of 7 items,
the seventh being the pending row that it then asked to remove.

=====  =================  ==========  ==========  ========  =====  ===
run    stage              WNS (ps)    TNS (ns)    hold      overf  DRC
=====  =================  ==========  ==========  ========  =====  ===
R24    placement          -178.3      -33.14      -17.2     --     --
R24    clock tree         +20.4       0           +6.5      --     --
R24    global route       -34.2       -1.78       +10.0     0      --
R24    final              -40.5       -1.66       -6.1      0      0
R24    ECO                -8.4        -0.016      +5.3      0      0
R25    ECO                +7.1        0           +5.3      0      0
R26    ECO                +22.1       0           +9.2      0      0
R27    ECO                +26.9       0           +6.4      0      0
R28    ECO                +24.7       0           +6.3      0      0
=====  =================  ==========  ==========  ========  =====  ===

At placement the worst paths ran from the distributor's ``queue_ready[2]``
register, which the placer had put near the third partition's pin, 220 um
from the logic it feeds (a scan flop driving 19 fF at 248 ps of slew); the
repair after the tree took them to +20.4 ps. After global route the worst
path was ``out_ready`` into the interleaver's output register, 103
endpoints, and it ran through two hold buffers on the stem of the
``out_ready`` cone (``hold12179`` and ``hold12185``, 61 ps at the slow
corner), which hold repair at the tree had put there while setup still had
20 ps to spare.

R25: hold buffers off a failing path
------------------------------------

The ECO now takes a hold buffer off a path that misses setup when the hold
slack through it stays at the ECO's hold margin without the buffer's fast
delay, one buffer at a time, the worst setup first. It runs on the
extracted parasitics ahead of incremental global routing: a first try
inside it stopped on ``GRT-0703`` when the repairs updated the parasitics
of nets that had just changed. On R24's database it removed one::

    ECO: hold buffer hold12179 removed (setup -59.3 ps, hold 26.8 ps)

and the ECO ended at +7.1 ps where it had ended at -8.4 ps. The whole
sign-off run of R25 (stopped in its deck and mutant checks, once the
result below was known) passed every check it finished but clocks,
slack among them::

    fail port_skew/func/SS/clk: 0.067366 ns (at most 0.05), u_interleaver.skid_read[1]$_SDFFE_PN0P_/CLK at 0.4869, mean 0.4195; 14 of 345 port registers over

The interleaver's skid and output control registers, which synthesis now
keeps as registers of their own, sat on four clock leaves about 75 ps
later than the port registers' mean. Flat timing of R25 with R21 in every
slot missed setup by 14.3 ps on ``out_ready`` into the interleaver, which
the top read at +7.1 ps, because the mean clock arrival that the port
budgets count from takes in the partitions' registers there (468.5 ps
against about 447 ps at the top); and it missed hold by 3.3 ps from the
distributor into the west partition's ``q_data`` inputs, which the top
read at +5.3 ps or more.

R26: ECO margins
----------------

The top's ECO aims 25 ps above zero for setup and 10 ps for hold. The ECO
ended at +22.1 and +9.2 ps, and flat timing of R26 passed in func at the
slow corner (setup +4.5 ps, hold +25.6 ps). R26 keeps R25's clock tree, so
its port skew is R25's.

R27: port registers near their mean
-----------------------------------

The ECO finds the registers of the core buses' ports (338 on R24's
database, by the timer's paths from and to ``in_data``, ``in_valid``,
``in_ready``, ``out_ready``, ``out_data`` and ``out_valid``), and moves
each whose clock arrives more than 45 ps from their mean at the slow
corner to a leaf below the same root that brings it inside, within 50 um
and four added registers a leaf. A first setting of 35 ps moved 40
registers, most of them to gain a picosecond; at 45 ps it moves the 13
late ones.

R27's first ECO took the nearest such leaf. That moved the 13 registers'
clocks by about 70 ps (to between -0.3 and +5.9 ps of the mean), the hold
repair after it added 48 more cells than R26's, and the route ended with
92 markers on M2 (35 shorts, 31 end-of-line keep-outs and others), the same
92 over its last 40 iterations and again after the wires of all 86 nets
involved were taken off and routed once more. The ECO now routes again
over markers, three times at most, and fails rather than write a database
with markers left.

The ECO of R27 takes the leaf that moves the clock least::

    Port skew: 338 port registers, mean clock arrival 445.0 ps
    Port skew: u_interleaver.skid_read[1]$_SDFFE_PN0P_ (+75.3 ps) moves from clknet_leaf_100_clk_regs to clknet_leaf_118_clk_regs, 49.6 um away (+37.0 ps estimated)
    Port skew: 13 registers moved
    ECO: 236 new or resized cells

It routed without a marker and ended at +26.9 ps setup and +6.4 ps hold.
Read again on R27's extraction, the moved registers sit at +52 ps of the
ECO's mean rather than the estimated +29 to +37 ps, since the estimate keeps
the register's old wire and the new leaves stand 38 to 50 um away.

R28: the scan chains' last flops
--------------------------------

R27's sign-off, stopped before its deck and mutant checks once R28 was
routed, passed every check it reached but clocks, on one register::

    fail port_skew/func/SS/clk: 0.060596 ns (at most 0.05), u_interleaver.first_pair[37]$_DFFE_PP_/CLK at 0.4801, mean 0.4195; 1 of 345 port registers over

That flop ends scan chain 5 and drives ``scan_out[5]``, which sign-off
counts as a port in func too. The ECO's list of ports now holds the eight
core chains' ``scan_in`` and ``scan_out``, with which it finds the same 345
port registers as sign-off, and it moves that flop with the 13 others::

    Port skew: 345 port registers, mean clock arrival 445.1 ps
    Port skew: u_interleaver.first_pair[37]$_DFFE_PP_ (+67.3 ps) moves from clknet_leaf_126_clk_regs to clknet_leaf_68_clk_regs, 17.8 um away (+27.5 ps estimated)
    Port skew: 14 registers moved

The router ended without a marker in its first call (1,901, 99, 71, 1
and 0 markers after its five iterations), and the ECO ended at +24.7 ps
setup and +6.3 ps hold.

Sign-off of R28
---------------

The whole ``signoff run signoff/pcdm_top.toml --record`` on R28 ended::

    SIGNOFF PASS pcdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first run of it was killed by the machine's memory (OOM) after 20
checks had passed, with a CI rehearsal, flat timing and the own checks
running beside it; the run above was started again with only CI's last
steps and then the own checks beside it.

=======================  ===========================================
figure                   R28 sign-off
=======================  ===========================================
setup, func, SS/TT/FF    +24.6 / +156.9 / +232.5 ps
hold, func, SS/TT/FF     +25.6 / +16.9 / +6.3 ps
shift                    setup +367.7 ps at SS, hold +6.3 ps at FF
clock latency, skew      420 ps at SS, 104 ps
port register skew       44.0 ps (bar 50)
clock slew at TT         51.7 ps at worst (limit 60)
cells                    32,271 synthesized, 35,419 placed
die, core                524.88 x 225.18 um, 522.72 x 223.02 um
utilization              81.7% with the four partition abstracts
wire                     391,535 um, no router marker
power                    133.6 mW for the whole block
static IR drop           1.64% (11.5 mV), share 2%; 2.42% with the
                         partition's 0.78%
deck                     no marker beyond the 19 stock classes on 244
                         of 1,219 windows (148,148 stock markers)
coverage, mutants        lines 99.5%, branches 99.0%; 29 of 30 and 18
                         of 20 in control
=======================  ===========================================

Flat timing of R28
------------------

``make flat-timing`` on R28's netlist and parasitics with R21's in all four
partitions:

===========  ============  ===========  ==================================
mode, corner setup (ps)    hold (ps)    crossings (ps)
===========  ============  ===========  ==================================
func, SS     +3.1          +25.6        into partitions +14.2, out +12.7
func, FF     +208.8        -2.7         into partitions -2.7, out +9.0
shift, SS    +589.7        +25.6        --
shift, FF    +803.0        -2.7         into partitions -2.7
===========  ============  ===========  ==================================

Setup passes: R25's 14.3 ps miss on ``out_ready`` is gone with the ECO's
25 ps margin, and R23's misses from ``scan_in`` into the west partition
are gone too (their slack on R28 was not read on its own).
Hold misses by 2.7 ps on two paths from the distributor's lane 0 output
register into the west partition's ``q_data_in`` flops
(``u_distributor.g_lane[0].u_lane.out_data[29]`` to
``u_matcher0/q_data_in[29]``), which sign-off reads at +10.3 ps at the top
through the partition's fast view. The 13 ps between them have not been
traced; the fast view is written with no slew on the partition's clock
pin, which is a likely part. The script still counts two drivers that
reach no load.

The project's own checks on R28 pass: scan shift through the nine chains
(44,302 flops with the partitions', 5,778 cycles), the four-state run of
the netlist (no unknown sample over 10 reads), the cell mix (no SLVT cell
among 35,419 at the top and 318,351 in the whole block, no 256x64) and
the routed floorplan (0 misses).

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` (``scripts/signoff_all.sh``) ran once as one command, on
a clean clone of commit 881d41d (the flow of R24, before the ECO changes
of R25 to R28) with an empty build folder, started at 16:31 and on the
same machine as the runs above. Its partition is not R21: the ECO script
of 881d41d has the steps added for the top since 9137caf (constraints read
again on the extracted tree, far clock sinks moved, bare output ports
buffered), and the partition's routed stages came out equal to R21's
(setup +4.9 ps, hold -5.8 ps at ``6_final``) while its ECO gave another
database with the same figures (setup +8.4 ps, hold +7.1 ps) and a cell
area 3.2 um2 larger. Its views, and so its top, differ from R24's.

=====================  ==============================================
step                   result
=====================  ==============================================
partition flow         passed (synthesis to GDS, ECO and views)
partition sign-off     SIGNOFF PASS, 26 passed (lock not applicable
                       outside the project's checkout)
top flow               passed; ECO setup -16.5 ps, hold +6.9 ps
top sign-off           SIGNOFF FAIL: 25 passed; failed rtl (the pending
                       row of 881d41d had nothing left to hold) and
                       electrical (``u_matcher1/cb_data[53]`` at
                       151.9 ps against the views' 150 ps); open slack
                       (-18.0 ps, 8 endpoints, ``out_ready`` into the
                       interleaver); drc, lvs, ir, clocks and the rest
                       passed
scan, four-state,      passed
latency, cells,
routed floorplans
flat timing            func SS setup -22.1 ps (``out_ready``); func FF
                       hold +6.9 ps; shift passes
whole command          failed (exit 2) on signoff_top and flat_timing,
                       3 h 45 min from 16:31 to 20:16
=====================  ==============================================

This run is of the flow before R25's ECO changes, so its top fails where
R24 did; the later commits were not run as one command.
