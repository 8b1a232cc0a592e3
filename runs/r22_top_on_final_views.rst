R22 and R23: the top on the signed-off partition
================================================

Both runs place the top of commit da35483 (the distributor's q_ready
flops) on the views of R21, the signed-off partition, with the new chain
stitch, the one-track clock pin and M8 and M9 at a 10.8 um pitch. R22 is
the flow as committed at 9137caf. R23 takes R22's placement and builds the
clock tree again with each partition's clock buffer beside the partition's
clock pin, then routes with the ECO of this record. Both ran on eight
threads. Synthesis gave 32,277 cells (32,864 in R18).

The stitch
----------

A placed rehearsal on earlier partition views first showed the top's
chains starting at scan_in again: buffer_ports drives each scan output with
an HB3xp67, and the timing-driven placer puts another buffer ahead of it,
so the stitch found neither. With both accepted, every core chain now runs
through the four partitions as the RTL joins them and ends on the top's
flops::

    Scan chain 0 (clk): 4 partitions, then 492 flops
    Scan chain 8 (pclk) 500 flops

R22
---

=====  =================  ==========  ==========  ========  =====  ===
run    stage              WNS (ps)    TNS (ns)    hold      overf  DRC
=====  =================  ==========  ==========  ========  =====  ===
R18    global route       -94.8       -30.58      +9.9      0      --
R22    placement          -70.6       -4.94       -17.6     --     --
R22    clock tree         -1.4        -0.003      -10.6     --     --
R22    global route       +0.7        0           +9.6      0      --
R22    final              -18.4       -0.020      -5.5      0      0
R22    ECO                +0.2        0           +5.1      0      0
=====  =================  ==========  ==========  ========  =====  ===

The q_ready flops took the worst path of R18 away: global route now reads
+0.7 ps where R18 read -94.8 ps.

The typical-corner session before the ECO found all four partition clock
pins between 147 and 194 ps of slew. Each partition's clock buffer stood
at the clock port, so the wire to the west and east partitions was up to
250 um long, and the buffers that repair put on it were already BUFx24.
Sign-off's clock slew bar is for register and SRAM pins, so it passed
them, but the partition's views assume a sharp clock at its pin.

The whole sign-off run of R22 was stopped by the machine's memory
(OOM, 13 GB in the sign-off process) after 23 checks. Of those, 19 passed
and four failed:

- slack: setup func SS -12.4 ps, 27 endpoints from ``out_ready`` into the
  interleaver. The ECO read the constraints before the parasitics, so its
  port budgets counted from a mean clock arrival 12.6 ps earlier than
  sign-off's (480.3 against 492.9 ps).
- clocks: 77.0 ps at TT on one register clock pin
  (``u_distributor.g_lane[0].u_lane.accumulator[53]``), which the
  repairs after the tree had left 60 um from its leaf buffer.
- electrical: ``scan_out[8]``, the end of the pclk chain, has no port
  buffer, because the RTL ties it low and no buffer was put on it.
- rtl: 1,035 of 4,581 registers differ, all through 17 interleaver
  registers (``token_data``, ``skid_write`` and others) that the early
  memory mapping left without names. equiv passes.

R23
---

R23's clock tree puts each partition's buffer 2 um above the partition's
clock pin, and the ECO gained three steps, each from a miss of R22: it reads
the constraints again on the extracted and upsized tree, moves a register
whose clock pin is over the slew target to the nearest leaf below the same
gate when that leaf is less than half as far, and gives a buffer to every
output port that a register drives straight.

::

    Clock slew: u_distributor.g_lane\[0\].u_lane.accumulator\[53\]$_SDFFE_PN0P_ (68.6 ps) moves from clknet_leaf_38_clk_regs, 60.3 um away, to clknet_leaf_37_clk_regs, 7.6 um away
    ECO: port scan_out[8] gets buffer scan_out_8__buffer

The typical-corner session then found one clock driver over 55 ps, where
R22 had five, and the partition pins are no longer among the pins over it.

=====  =================  ==========  ==========  ========  =====  ===
run    stage              WNS (ps)    TNS (ns)    hold      overf  DRC
=====  =================  ==========  ==========  ========  =====  ===
R23    global route       +0.4        0           +9.4      0      --
R23    final              -12.0       -0.044      -0.2      0      0
R23    ECO                -2.4        -0.002      +2.0      0      0
=====  =================  ==========  ==========  ========  =====  ===

Sign-off of R23
---------------

R23 went through every sign-off check but those of the RTL and the bench
(run on the same RTL in CI and in R22) and the deck, in one run, and the
deck in a run of its own. The first ended::

    SIGNOFF FAIL pcdm_top (not signed off): 21 passed; failed: slack; not run: bench, coverage, mutants, gatesim, rtl, frozen, antenna, drc, rebuilt, goals, faults, record

    fail setup/func/SS: -0.002055 ns (at least 0), out_ready to u_interleaver.out_data[32]$_DFFE_PP_/D; 1 of 9542 endpoints miss

=======================  ===========================================
figure                   R23 sign-off
=======================  ===========================================
setup, func, SS/TT/FF    -2.1 / +144.0 / +209.6 ps
hold, func, SS/TT/FF     +17.1 / +9.8 / +2.0 ps
shift                    setup +310.8 ps at SS, hold +2.0 ps at FF
clock latency, skew      424 ps at SS, 87 ps
port register skew       47.7 ps
clock slew at TT         56.1 ps at worst (limit 60)
cells                    32,342 synthesized, 35,220 placed
die, core                524.88 x 225.18 um, 522.72 x 223.02 um
utilization              81.7% with the four partition abstracts
wire                     393,824 um, no router marker
power                    133.7 mW for the whole block
static IR drop           1.64% (11.5 mV), share 2%; 2.42% with the
                         partition's 0.78%
levels                   passes on R21's GDS and RTL
=======================  ===========================================

The static drop fell from R18's 2.42% to 1.64% with the denser M8 and M9
mesh and the 400 VDD and 300 VSS feed points under the pads.

Flat timing
-----------

``make flat-timing`` on R23's netlist and parasitics with R21's in all four
partitions:

===========  ============  ===========  ==============================
mode, corner setup (ps)    hold (ps)    crossings (ps)
===========  ============  ===========  ==============================
func, SS     -34.5         +17.1        into partitions -34.5, out +27.3
func, FF     +196.1        +2.0         into partitions +26.0, out +6.5
shift, SS    +607.8        +17.1        --
===========  ============  ===========  ==============================

Hold now passes inside the partitions (R18: -7.7 ps). The two setup
misses at SS run from ``scan_in[0]`` and ``scan_in[2]`` to the first scan
flops of the west partition, which the func mode times against the scan
ports' half-cycle budget; in shift they pass by 4.46 ns. The script still
counts two drivers that reach no load, which have not been traced.

gatesim, in a run of its own on R23, passes all 24 items. The project's own
checks on R23 pass: scan shift through the nine chains (44,303 flops with
the partitions'), the four-state run of the netlist, the cell mix and the
routed floorplan (channels 9.98 um).

The deck, in its own run on R23's GDS, passes on 244 of the die's 1,219
windows, with 147,786 markers in 19 classes that stock blocks break too
and none beyond them; R18's two M5.W.3 markers at the clock pin are gone
with the one-track pin.
