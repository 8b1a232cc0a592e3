R47 to R49: the release runs of release 1.1
===========================================

Release 1.1 is release 1.0 with the in-use ECO on the routed top (record
``runs/r42_inuse_eco.rst``). Its release run is one ``make signoff`` from a
clean clone of the release commit with an empty build folder, eight
threads a run, and then ``signoff run --release`` on ``pcdm_matcher`` and
on ``pcdm_top_eco_inuse``, each with its own output folder. R47 was the
first, from commit 7453d78; it rebuilt R39's layout, on which the ECO
missed both slack goals, and was stopped after the ECO stage. R48 is the
ECO with two fixes on R47's build, and R49 the release run of the commit
that carries them. This record gives the causes, the fixes, the tool's
lines and what did not run.

R47: the first release run, from 7453d78
----------------------------------------

The clone was taken at 06:50 and ``make signoff`` started at once (log
lines of ``scripts/signoff_all.sh``)::

    == flow_matcher started 06:50:29
    == flow_matcher passed 08:01:25
    == signoff_matcher passed 08:18:49
    == flow_top passed 08:36:38
    == flow_eco passed 08:49:42

Both levels came out with R39's layout, not R41's, stage by stage to the
tenth of a picosecond (R39's record): the partition's tree stage mirrored
18,027 cells, its ECO read setup +8.4 ps and hold +7.1 ps, and the top's
ECO +24.3 ps and +5.4 ps. The partition's views are R39's: the LEF
(``1a36b060...``) and the slow (``9fa19fbe...``), typical
(``36b82d42...``) and fast (``205a444d...``) Liberty have the checksums of
R39's hand-off, and its GDS has R39's size, 121,728,708 bytes, with
another checksum (the stream's date stamp is the likely difference, not
checked byte by byte). The partition's sign-off and, after it, its
release run, at four cores beside the top's flow, 25 min::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.008386 hold_slack_ns=0.007082 ...
    SIGNOFF PASS pcdm_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The start goals, from sign-off's slack check of ``signoff/pcdm_top.toml``
on the start database (``build/eco_inuse/start_goals.toml``): setup at
least 0.024288 ns and hold at least 0.005378 ns. The ECO added 72 cells
and routed 151 nets again, to 0 markers without a marker round, and read
setup +23.4 ps and hold +3.5 ps; its timing stage changed nothing::

    ECO timing: setup margin 25.3 ps (start's setup +24.3 ps)
    ECO timing: setup +23.4 ps in func at the slow corner, hold +3.5 ps at the fast corner
    ECO timing: 0 gates of 1.0 on paths that the ECO reached to the low threshold
    ECO timing: hold floor 6.38 ps (start's hold +5.38 ps)
    ECO timing: 0 launching flops to the regular threshold for hold

Both figures are below the goals, so the ECO configuration's sign-off
would fail; it and the own checks were stopped, four minutes in. The two
paths, read in OpenSTA on the ECO's database and on the start's:

- Setup, ``u_codebook_store.cb_data[42]`` into ``u_matcher3/cb_data[42]``:
  +34.9 ps on the start, +23.4 ps on the ECO. No ECO cell is on it, and
  its first gate, ``_34227_`` (INVx4), drives the same two pins; its net
  grew from 13.2 to 15.8 fF, and the next buffer's delay from 87.6 to
  98.5 ps. The detailed router's repair around the ECO's new wires had
  taken this 1.0 wire up and laid it again longer. The timing stage's
  reached pass took only paths through an ECO cell or from a register that
  drives one, so it left this path alone.
- Hold, the scan link ``u_core_regs.launched_codebook_earlier[0]`` QN into
  ``u_core_regs.arm_codebook[2]`` SI, 1.5 um apart: +3.5 ps at FF. The ECO
  hung the new flop on its nearest leaf, ``clknet_leaf_16_clk_regs``, and
  stitched it ahead of the nearest scan flop on the root, which
  ``clknet_leaf_13_clk_regs`` clocks 52.6 ps later (24.3 ps of it taken
  back as common path). The new flop already has the regular threshold, so
  the hold step had nothing to swap.

On R41's layout (R44 to R46) the same rules met both goals; the ECO had
not run on R39's layout before R47.

R48: the fixes, on R47's build
------------------------------

Commit cac08fd changes the ECO and its timing stage, and nothing of 1.0:

- ``eco/inuse.tcl``: each new flop goes into a chain ahead of the nearest
  free scan flop on its own clock leaf, and only where that leaf has none
  free, ahead of the nearest on the root. On R47's build all 12 found one
  on their leaf, 1.1 to 14.6 um away.
- ``eco/inuse_timing.tcl``: the reached pass also takes a path whose setup
  is below the start's worst, since every path of the start had at least
  that and only the ECO can have changed it, and keeps its endpoint until
  it clears the margin; the hold step likewise takes an endpoint below the
  start's worst hold.

``make eco-inuse-build`` in R47's clone with the two files of cac08fd,
from the start database: 72 cells added, 151 nets routed again, 0
markers, and then::

    ECO timing: setup margin 25.3 ps (start's setup +24.3 ps)
    ECO timing: setup +23.2 ps in func at the slow corner, hold +5.4 ps at the fast corner
    ECO timing reached pass 1: 1 paths below the margin, 4 gates to the low threshold (_34227_ place9470 place9471 place9472), setup +24.6 ps
    ECO timing: 0 launching flops to the regular threshold for hold
    Timing: setup WNS 24.6 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)

The worst setup, +24.58 ps, and the worst hold, +5.38 ps, are now paths
of the start, unchanged (``u_interleaver.token_data[4]`` into
``entry_data[0][68]``; ``entry_data[0][22]`` into ``entry_data[0][20]``
SI); ``cb_data[42]`` into ``u_matcher3`` reads above +26.5 ps.

``signoff run signoff/pcdm_top_eco_inuse.toml`` on that build (four
cores, its own output folder, not ``--record``), 73 min::

    SIGNOFF PASS pcdm_top_eco_inuse: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... synth_cells=33239 ... cell_area_um2=4743.7 wire_length_um=3.9317e+05 power_mw=133.83 period_ns=1 setup_slack_ns=0.024581 hold_slack_ns=0.005378 timed_endpoints=20064 ...

Its goals: setup 0.024581 ns (at least 0.024288), hold 0.005378 ns (at
least 0.005378), 72 cells added (at most 110), 0 removed, 0 moved, 4
resized (at most 44), 249 nets rerouted (at most 440); pins, pin order,
outline and placement 0 changes. Worst clock slew at TT 40.79 ps, port
skew 28.5 ps at SS, static drop 1.65% on VSS, power 133.8 mW, DRC 0
violations beyond 147,811 stock markers, mutants 100% and 90% in control.
