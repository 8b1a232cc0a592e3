R51 and R52: the answer fix and the release run of release 1.2
==============================================================

Releases 1.0 and 1.1 break the register rules when a core reset meets a
core access whose answer is on its way into ``pclk``. ``pcdm_core_regs``
cleared ``acknowledge``, ``response_error`` and ``response_data`` in its
reset. ``pcdm_apb_regs`` takes the answer in the first ``pclk`` cycle in
which the synchronized acknowledge is 1 and the synchronized IN_RESET is
0, and acknowledge and IN_RESET pass the same two-flop synchronizer. So the
APB side could take an answer that the core had already cleared, one
``pclk`` edge before it saw the reset, and its APB response then put
IN_RESET (PSLVERR) ahead of the answer that it had taken. Release 1.2 is
release 1.0 with one ECO on the routed top that carries the in-use fix of
release 1.1 and this fix together. R51 is the ECO on a rebuilt 1.0 top and
its sign-off, R52 the release run of commit 59d8aa2 from a clean clone.

The fix and its bench run
-------------------------

The core keeps its answer through its own reset: ``response_error`` and
``response_data`` have no reset and change only when a request executes,
under the same case items as 1.0's handshake, so that the patched
synthesis has 1.0's next-state logic with the reset term gone. The APB side
gives a taken answer (``access_done``) ahead of IN_RESET, since the
registers that the answer updated keep the update. The copy and the stop
after an APB reset read nothing of the answer, so they needed no change.

``test=reset_in_access`` sweeps ``rst_n`` falling 0 to 63 ``clk`` cycles
after the setup edge, held 8 + (offset + 11 x kind) mod 31 cycles, over
nine kinds of core access at ``pclk`` 10 ns, and then maps 32 blocks of
codebook 5, the codebook of the out-of-range headers. The sign-off benches
allow twelve runs, so it runs after ``test=core_reset`` in the same run
(``+then``). On the patched RTL (``make eco-bench-reset-in-access``)::

    reset in access, header out of range: offsets 0 to 63, 64 with PSLVERR, 0 without, 0 failed
    reset in access, header write: offsets 0 to 63, 18 with PSLVERR, 46 without, 0 failed
    reset in access, CTRL write: offsets 0 to 63, 18 with PSLVERR, 46 without, 0 failed
    reset in access, bad CB_CMD.WRITE: offsets 0 to 63, 64 with PSLVERR, 0 without, 0 failed
    reset in access, RATE write with EN: offsets 0 to 63, 64 with PSLVERR, 0 without, 0 failed
    reset in access, RATE read: offsets 0 to 63, 18 with PSLVERR, 46 without, 0 failed
    reset in access, STATUS read: offsets 0 to 63, 18 with PSLVERR, 46 without, 0 failed
    reset in access, header in use: offsets 16 to 47, 32 with PSLVERR, 0 without, 0 failed
    reset in access, CB_CMD both bits: offsets 16 to 47, 32 with PSLVERR, 0 without, 0 failed
    BENCH PASS

On 1.0's RTL (``make eco-bench-reset-in-access-released``) the run stops
at the bench's limit of 40 errors in the first kind::

    ERROR 26440.0 ns: header out of range at offset 18, held 26: HDR[5] reads 000b071a, expected 0000012c
    ERROR 27870.0 ns: header out of range at offset 19, held 27: HDR[5] reads 0000012d, expected 0000012c
    BENCH FAIL: 40 errors

On 1.1's RTL, with the error limit lifted in a copy of the bench that is
not committed, every kind failed: reset 18 to 27 cycles after the setup,
writes ended with PSLVERR and took effect (CTRL, HDR, and the selected
codebook's header, which is in use); reset 28 to 37 cycles after it,
refused writes completed without PSLVERR and RATE and STATUS reads
returned 0 (130 errors in all)::

    ERROR 39489.0 ns: header out of range at offset 28, held 36: refused access completed without PSLVERR
    ERROR 198320.0 ns: CTRL write at offset 18, held 17: CTRL reads 00000000, expected 00000001
    ERROR 460312.0 ns: RATE read at offset 28, held 29: RATE reads 00000000, expected 00000003
    ERROR 605750.0 ns: header in use at offset 28, held 20: refused access completed without PSLVERR

The run takes 672 us of simulated time, most of it the copy of 17 steps
after each reset: 140 s in the make target's unoptimized build, and 11 s
with ``core_reset`` in sign-off's bench build (all twelve runs 28 s).

The ECO
-------

``eco/answer.tcl`` runs inside ``eco/inuse.tcl`` after the in-use edits
(``ECO_EDITS``) and claims the 65 recoded answer registers of the
difference. On 1.0's synthesized netlist the core reset enters each answer
register's last gate as one term of its AND (33 AND2, 28 OA211 and 4
OA21). That input takes another AND term of the same gate, and the four
OA21 take a tie cell. The read data's OR gates that read ``access_done``
low lose IN_RESET (11 gates for 32 bits), and PSLVERR's OAI21 takes
NAND(IN_RESET, ``access_done`` low) on the input that read IN_RESET low.

Sign-off's equivalence check on the edited 1.0 synthesis against the
patched synthesis, a development run that is not recorded, first failed on
two things. The patched RTL wrote the answer in two if statements, and the
two syntheses then differed in states with two state bits set, which the
check compares; the case items of 1.0 fixed it. And two answer registers
were paired with other registers of the patched synthesis whose output
nets carry the same generated name as theirs in 1.0; the ECO now names the
output net of every recoded register itself.

R51: the ECO on a rebuilt 1.0 top
---------------------------------

A clean clone of 62b3cd3 rebuilt both levels at eight threads (02:51 to
04:51), with the top SDC's crossing comment of 59d8aa2 copied in before
the top's flow. Both levels came out with R39's layout: the partition's
stages read -23.5/-9.7, +25.7/+7.6, +27.7/+9.7 and its ECO +8.4/+7.1 ps,
the top's -52.5/-22.4, +19.9/-8.0, +20.2/+9.2, -17.1/-3.9 ps, and the start
DEF has R50's checksum (``f6167460...``). The ECO of 59d8aa2 then ran on
that build (04:51 to 05:09)::

    ECO: 59 cells for the launched codebooks
    ECO: lane 0 sent cone of 36 cells, 32 read the output registers: 3 cloned, 22 rewired, 7 inverters bypassed
    ECO: lane 1 sent cone of 36 cells, 31 read the output registers: 2 cloned, 22 rewired, 7 inverters bypassed
    ECO: 13 cells for the lanes' sent flags
    ECO: 65 answer registers free of the core reset, 4 tie cells
    ECO: 11 gates of the read data lose IN_RESET, PSLVERR's _34063_ takes IN_RESET without an answer
    ECO: 77 new cells, 224 nets routed again
    Timing: setup WNS 23.2 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)
    ECO timing reached pass 1: 1 paths below the margin, 4 gates to the low threshold (_34227_ place9470 place9471 place9472), setup +24.6 ps
    Timing: setup WNS 24.6 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)

The router left no marker, so no marker round ran. The in-use part gave
R48's and R50's lines, and the answer part touched no path that limits
setup or hold.

A sign-off run of 59d8aa2's configuration on R51's build, without
``--record`` and with no sign-off of the partition in that build, passed
29 checks and failed two that need what the build lacked: levels (no run
of the partition had judged its GDS) and record (no row of
``pcdm_top_eco_1_2`` yet). Its figures: setup +24.58 ps at SS and hold
+5.38 ps at FF against the start's +24.29 and +5.38 ps, setup +189.6 and
+253.2 ps at TT and FF, +317.8 ps in ``shift``, clock slew 40.8 ps at TT,
port skew 28.5 ps, 77 cells added, 4 resized, 517 nets rerouted, DRC 0
beyond 147,833 stock markers, gate simulation 24 of 24, coverage 99.5% of
lines and 99.0% of branches, mutants 100% and 90% in control (survivors 92
and 101, as in R41 and R44). The power and IR figures of that run leave
the partitions out, since no sign-off of the partition stood in the build
(17.5 mW against 133.8 mW with them). The four-state check of the ECO's
netlist passed (0 unknown samples, 10 reads).

R52: the release run of 59d8aa2
-------------------------------

A clean clone of 59d8aa2 ran ``make signoff`` from 04:08, beside the end
of R51, at eight threads a run::

    == flow_matcher started 04:08:47
    == flow_matcher passed 05:56:05
    == signoff_matcher passed 06:21:24
    == flow_top passed 06:43:27
    == flow_eco passed 07:14:20
    == signoff_eco FAILED 07:23:01

Both levels came out with R41's layout, not R39's as in R51: the
partition's tree stage mirrored 18,028 cells (R41's count), and from there
its stages read R41's figures (global route +28.5/+10.0 ps, final
-2.4/-0.9 ps, ECO +6.5/+6.8 ps), and the top's ECO +9.8/+8.0 ps. The two
runs had the same inputs at these stages; the flow does not repeat exactly
(README, Open), and R52 shared the machine with R51. The partition's sign-off and its release run::

    SIGNOFF PASS pcdm_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pcdm_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO on R41's layout::

    ECO: 65 answer registers free of the core reset, 4 tie cells
    ECO: 11 gates of the read data lose IN_RESET, PSLVERR's _34063_ takes IN_RESET without an answer
    ECO: 76 new cells, 225 nets routed again
    ECO: detailed route left 189 violations (database in 7_eco_route.odb)
    ECO round 1: 189 routing violations left; 136 nets lose their wires
    ECO timing: setup -15.2 ps in func at the slow corner, hold +8.0 ps at the fast corner
    ECO timing: 23 cells swapped; setup +10.6 ps in func at the slow corner, hold +8.0 ps at the fast corner

The ECO top's sign-off was stopped 9 minutes in, before its goals check,
because the DEFs of its frozen check already showed the bound on rerouted
nets missed: against the start, 335 common nets had other wires, 97 names
were only in the start and 173 only in the final database, about 605 in
all against the bound of 594 (sign-off's own count, from the run below:
599). The 97 names are the output nets of the
recoded registers, which the ECO renames, and each counts twice. The bound
had been derived from the nets that the edits touch and left the renames
out; on R51 they gave 194 of its 517. Commit 147e961 adds them (788). The
ECO configuration of 147e961 then ran on R52's build, with ``--record`` and
then ``--release``, each with its own output folder:

::

    SIGNOFF PASS pcdm_top_eco_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=133.83 period_ns=1 setup_slack_ns=0.010595 hold_slack_ns=0.007963 ...
    goals: cells_added 76 (at most 115), cells_resized 26 (at most 121), nets_rerouted 599 (at most 788)

Setup +10.60 ps and hold +7.96 ps meet the start's goals (+9.85 and
+7.96 ps, R41's 1.0 top), clock slew 59.6 ps at TT, port skew 39.7 ps,
DRC 0 beyond 147,539 stock markers on 244 windows, mutants 100% and 90%
in control (survivors 92 and 101). 599 rerouted nets would have failed
59d8aa2's bound of 594. The own checks of ``make signoff`` ran beside,
on the ECO's top and the patched RTL, and all passed: scan shift through
9 chains and 44,462 flops, four-state (0 unknown samples) on the RTL and
the netlist, read-to-output 5 to 6 cycles over 37 runs, block latency 76
and 77 cycles, queue reserve, cell mix (0 of 319,074 cells SLVT), routed
floorplan, flat timing (``func`` SS setup +6.5 ps, FF hold +6.8 ps,
``shift`` +599.7 ps and +8.0 ps), ``test=single_block`` (0 of 46 header
and 0 of 46 store writes taken), ``test=reset_in_access`` and the hand-off
build (``HANDOFF PASS``, SDC check 0.00 ps at both levels). ``make
signoff`` itself ended ``signoff: 1 steps failed: signoff_eco``.
The ``--release`` run of the ECO configuration on R52's build, 08:05 to
08:31::

    SIGNOFF PASS pcdm_top_eco_1_2: 31 passed; not applicable: antenna, rebuilt, faults

What did not run
----------------

- A release run of 147e961 from a clean clone. R52 is of 59d8aa2, and the
  ECO configuration's sign-off of 147e961 ran on R52's build.
- The core's own copy of each header is not read per case by the bench;
  it is observed through HDR, the copy, and 32 blocks of codebook 5.
- CI on a clean clone with an empty HOME ran on 59d8aa2 and on 147e961:
  31 passed, 0 failed (23 and 18 min).
