R34: the closing run
====================

R34 is ``make signoff`` from a clean clone of commit b620772 with an empty
build folder, at eight threads a run, continued by ``make signoff`` at
commit daec890 in the same clone and build folder once three faults of the
make rules had stopped the first command. The second command rebuilt only
what the fix touched: the partition's ECO stage and everything after it.
It is therefore not the one-command run that the specification asks for
closure; that run is still to be made (below).

The machine was otherwise quiet, except that the CI pre-checks of commits
b620772 and daec890 ran beside the partition's flow (08:36 to 09:17 and
11:15 to 11:46, at lower priority).

The first command
-----------------

The partition's flow ran from synthesis to the ECO in 2 h 20 min. The ECO's
first route ended with no marker, and the ECO wrote its netlist, DEF and
SPEF (setup +8.4 ps, hold +7.1 ps, 10,763 um2, 49%). The make rule then
failed on its last line, a ``grep`` over the round logs, since no round had
run and ``grep`` returns 2 for a missing file even when it has matched; make
deleted the ECO's database. Beside it the top's flow started, found the
partition's views missing and started the partition's make for them, which
inherited the top's exported block variables and so made the views their
own prerequisite: an endless chain of makes, which was stopped by hand.
Commit daec890 fixes the three faults:

- the rule prints the timing lines of the logs that exist;
- the partition's make, started from the top's, runs without the twelve
  variables that only the top's settings export (the block views, the
  top's ECO setup margin, utilization ceiling, channel, strip and keep-out);
- ``make signoff`` does not start the top's flow when the partition's
  failed, and counts it as failed.

The partition up to its ECO
---------------------------

The partition's stages gave the figures of R21 line for line, up to and
including the ECO's slack; they differ from those of R29, R31 and R32 from
global routing on (final +4.9 ps and -5.8 ps here, -2.4 ps and -0.9 ps
there), with the same settings and thread count. What separates the two
sets has not been traced; R32 ran before the machine was replaced.

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -23.5 ps   -9.7 ps    10,018 um2, 46%
tree    +25.7 ps   +7.6 ps    10,675 um2, 49%
groute  +27.7 ps   +9.7 ps    10,707 um2, 49%
final   +4.9 ps    -5.8 ps    10,707 um2, 49%
ECO     +8.4 ps    +7.1 ps    10,763 um2, 49%
======  =========  =========  ===============

The ECO made 548 new or resized cells (R32: 450, on the other final
database), and its first route ended with no marker, so no round ran. The
second command's ECO, on the same final database, gave the same figures and
the same count.

The top
-------

The top synthesized to 33,119 cells. Its flow, on the partition's views of
this run:

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -139.2 ps  -23.4 ps   95,126 um2, 82%
tree    -74.6 ps   +7.7 ps    95,346 um2, 82%
groute  -79.5 ps   +10.0 ps   95,374 um2, 82%
final   -45.4 ps   +0.2 ps    95,374 um2, 82%
ECO     -51.0 ps   +9.2 ps    95,392 um2, 82%
======  =========  =========  ===============

Global routing had no overflow at either level. The ECO made 197 new or
resized cells, 155 of them hold buffers, and its first route ended with no
marker. From the tree on, the worst setup path is the same at every stage:
``scan_in[0]`` to ``u_matcher0/scan_in[0]``, in ``func`` at SS. The flow's
report after the ECO lists only this group::

    register                         ends  worst ps    total ps  worst path starts at
    u_matcher0/scan_in[*]               2     -51.0       -68.1  scan_in[0]

The path, as the flow reads it after global routing, launches at the port
half a cycle after the mean clock arrival at the top's port registers
(478.5 ps), takes 172 ps through four buffers across about 200 um of the
strip from the scan ports at the middle of the north edge to the west
partition's scan pins, and is captured at the partition's clock pin
(191.7 ps) less the slow view's setup value of 68.7 ps at that pin, which
holds the partition's own path from its pin to the chain's first flop at
the view's input slew of 150 ps. Repair at global routing and the ECO's
setup repair left it in place (RSZ-0062): a buffered wire has little left
to give. The chains enter ``u_matcher0`` first because the RTL chains the
partitions from west to east and the stitch keeps that order.

Sign-off
--------

The partition's ``signoff run --record``, beside the top's flow, 45 min::

    SIGNOFF PASS pcdm_matcher: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_amps_per_kcycle=57142 bench_amps_per_kcycle_uniform=54545 bench_amps_per_kcycle_lowest=54545 synth_cells=63931 die_area_um2=22472 core_area_um2=21816 cell_area_um2=9602.8 wire_length_um=4.0507e+05 power_mw=29.084 period_ns=1 setup_slack_ns=0.008386 hold_slack_ns=0.007082 timed_endpoints=40677 exceptions=2 excepted_endpoints=0

``signoff run signoff/pcdm_matcher.toml --release -j 6`` on the same build,
with its own output folder::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in both, because the clone has no copy of
the locked limits beside it; the limit files in the clone are those of the
lock, unchanged since they were last copied.

The top's ``signoff run --record``, beside the own checks::

    FAIL  slack        35 of 36 items passed, 244 s
            fail setup/func/SS: -0.051803 ns (at least 0), scan_in[0] to u_matcher0/scan_in[0]; 2 of 9820 endpoints miss, by 0.0698 ns in all
            note: timed by the project's Liberty views as given, not flat: pcdm_matcher

When this record was written, every other check of the top had passed
(size, design, structure, crossings, equiv, electrical, parasitics, bench,
placement, corners, rtl, coverage, grid, exceptions, constrained, clocks,
sdc, macros, gatesim, routing, power, ir, mutants, lvs) and drc was still
running, so the top's verdict line and its report are not quoted here. The
top's static drop is 1.64% on VSS (11.5 mV) and 1.36% on VDD, and its hold
slack at FF +9.2 ps in ``func`` and ``shift`` (``ir/VSS.log``,
``timing/func/FF/hold.rpt`` of the sign-off folder). The mutant check
passed with two survivors in the control draw: 92, the interleaver's quiet
count, and 101, the lane's ``sent`` reset value.

Own checks
----------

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
cells                      pass    4 netlists, 0 misses
routed floorplan           pass    both levels, 0 misses
flat timing                fail    ``func`` SS setup -19.8 ps (one path)
hand-off                   --      not finished (below)
=========================  ======  ==============================================

Flat timing, both routed netlists with their SPEF, every partition slot
filled::

    FLAT func slow: setup -19.8 ps (TNS -19.8), hold 26.4 ps (TNS 0.0); setup crossings: top->partition -19.8, partition->top 22.4, partition->partition 90.3; latency spread 131.2 ps; 0 floating drivers
    FLAT func fast: setup 205.8 ps (TNS 0.0), hold 7.1 ps (TNS 0.0); hold crossings: top->partition 45.2, partition->top 27.2, partition->partition 192.2; latency spread 104.6 ps; 0 floating drivers
    FLAT shift slow: setup 638.4 ps (TNS 0.0), hold 26.9 ps (TNS 0.0); setup crossings: top->partition 4485.4, partition->top 9022.4; latency spread 131.2 ps; 0 floating drivers
    FLAT shift fast: setup 825.8 ps (TNS 0.0), hold 9.2 ps (TNS 0.0); hold crossings: top->partition 45.2, partition->top 30.8; latency spread 101.0 ps; 0 floating drivers

The flat setup miss is the sign-off miss on ``scan_in[0]``, 32 ps smaller,
because the partition's slow view takes each input at 150 ps of slew while
the top drives this pin with 30 ps. No floating driver is left.

Before and after
----------------

=============================  ===============  ===============  ==========================
figure                         R21 / R28        R24 (top)        R34
=============================  ===============  ===============  ==========================
partition setup, func SS       +8.4 ps          --               +8.4 ps
partition hold, FF             +6.2 ps          --               +7.1 ps
top setup, func SS             +24.6 ps (R28)   -8.4 ps (flow)   -51.8 ps (scan_in[0])
top hold, FF                   +6.3 ps (R28)    +5.3 ps (flow)   +9.2 ps
flat func setup, SS            +3.1 ps          --               -19.8 ps
flat func hold, FF             -2.7 ps          --               +7.1 ps
partition static drop          0.78%            --               0.78%
top static drop                1.64%            --               1.64%
output latency, sparse input   7,978 cycles *   --               5 to 6 cycles
lowest codebook rate           54,545           --               54,545
=============================  ===============  ===============  ==========================

\* the latency check on the RTL of commit e8f7745, which R21 and R28 carry
at the partition and nearly so at the top.

R21 and R28 ran on an earlier top RTL (interleaver before commits 9b64b48
and e1abe88); R34 is the first sign-off run of the current RTL at the top.
The ECO margins were not changed for this run: at the partition the ECO
ended +8.4 ps of setup and +7.1 ps of hold from a final database at +4.9 ps
and -5.8 ps, the same as in R21, so the margin of 5 ps covered the stage's
drift; at the top the drift from global routing to the final database was
+34 ps of setup and -10 ps of hold.

What did not run
----------------

- The single-command run: R34 is two commands, at b620772 and daec890.
- ``signoff run --release`` on the top, since the top does not pass.
- The hand-off build had not finished when this record was written. By
  then it had written the partition's Liberty at the three corners, its LEF,
  netlist and SPEF, and the three Liberty files and the LEF were byte for
  byte those that the top was built on (``cmp``). The SDC check, the top's
  views and the file list with sizes and checksums are still to come.

- ``runs/signoff.csv`` holds the partition's figures of R34; its top rows
  are still those of R28, since the top's run had not written its record.
