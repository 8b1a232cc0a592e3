R53: the release run of release 1.2
===================================

One ``make signoff`` from a clean clone of commit 767b935 (the design and
flow of 59d8aa2, the ECO configuration's bound of 147e961, and records)
with an empty build folder, at eight threads a run, alone on the machine
until the partition's sign-off ended. ``signoff run --release`` then ran
on its build for each configuration, each with its own output folder.

::

    == flow_matcher started 09:25:30
    == flow_matcher passed 10:44:04
    == signoff_matcher passed 11:09:51
    == flow_top passed 11:36:11
    == flow_eco passed 11:53:56
    == signoff_eco passed 12:27:36
    == handoff passed 12:39:09
    signoff: every step passed

Layout
------

The partition's tree stage mirrored 18,027 cells, R39's count, so both
levels came out with R39's layout, as in R51 (R52 had R41's, 18,028). The
flow does not repeat exactly at a fixed thread count (README, Open).
Partition: global route +27.7/+9.7 ps, final +4.9/-5.8 ps, ECO
+8.4/+7.1 ps (setup at SS in ``func``, hold at FF). Top 1.0 ECO +24.3/+5.4 ps.

The 1.2 ECO on that top::

    ECO: 77 new cells, 224 nets routed again
    Timing: setup WNS 23.2 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)
    ECO timing: 0 cells swapped; setup +24.6 ps in func at the slow corner, hold +5.4 ps at the fast corner

Detailed routing left no marker, so no marker round ran.

Sign-off
--------

::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcdm_top_eco_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=133.83 period_ns=1 setup_slack_ns=0.024581 hold_slack_ns=0.005378 ...
    goals: setup_slack_ns 0.024581 (at least 0.024288), hold_slack_ns 0.005378 (at least 0.005378),
           cells_added 77 (at most 115), cells_removed 0, cells_moved 0,
           cells_resized 4 (at most 121), nets_rerouted 517 (at most 788)

With ``--release`` on the same build (11:31 to 12:05 and 13:53 to
14:18)::

    SIGNOFF PASS pcdm_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcdm_top_eco_1_2: 31 passed; not applicable: antenna, rebuilt, faults

Partition figures: setup +8.4 ps, hold +7.1 ps, 29.1 mW, 63,931 cells
synthesized. ECO top: setup +24.58 ps, hold +5.38 ps (the start's goals on
R39's layout, +24.29 and +5.38 ps), clock slew 40.8 ps at TT, port skew
28.5 ps at SS, static drop 1.65% on VSS and 1.36% on VDD, 133.8 mW for
the block, DRC 0 beyond 147,833 stock markers on 244 of 1,219 windows,
frozen pins, pin order, outline and placement unchanged, mutants 100% and
90% in control (survivors 92 and 101, as in R41, R44 and R52).

Own checks
----------

Run by ``make signoff`` on the ECO's top and the patched RTL; all passed:

- scan shift through 9 chains and 44,462 flops of the top's netlist;
- four-state: 0 unknown samples on the RTL and both netlists;
- read-to-output 5 to 6 cycles over 37 runs and 13,935 reads;
- block latency 77 cycles at 600 bits after a core reset, 0 of 512
  blocks off the derivation in each case;
- queue reserve, cell mix (0 of 319,600 cells SLVT), routed floorplan at
  both levels;
- flat timing: ``func`` SS setup +8.4 ps, FF hold +5.4 ps; ``shift`` SS
  setup +602.1 ps, FF hold +5.4 ps;
- ``test=single_block``: 0 of 46 header and 0 of 46 store writes taken;
  ``test=reset_in_access``: BENCH PASS;
- the hand-off build: ``HANDOFF PASS``.

What did not run
----------------

- No run here rebuilt R41's layout; R52 is the release-flow run on that
  layout, and its figures stand in its own record.
- CI is not part of this run; it ran on clean clones of 59d8aa2 and
  147e961 (31 passed, 0 failed).
