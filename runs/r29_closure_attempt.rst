R29 to R31: the interleaver change and the first closure attempt
=================================================================

These runs carry the fixes found by reading the signed-off layouts R21 and
R28: the interleaver's output latency on sparse input and its ``out_ready``
fanout, the partition views' hold values, the ECO's routing, and the bench's
checks of rates and cycle behaviour. All run on eight threads.

- R29 is the partition at commit e8f7745, the flow of R28 that had not
  been run on the partition. It is a trial of the flow only, since the
  partition's RTL has not changed since R21.
- R30 is the top with the new interleaver (commit 2736e42) on R21's views.
- R31 is ``make signoff`` from a clean clone of commit 976911d with an empty
  build folder, continued in steps with the ECO of commit fa1d40f once its
  partition ECO had stopped.

What changed
------------

- The interleaver holds blocks unread until a run of 16 is ready and has no
  timed release, and a stop drains exactly the blocks taken before CTRL.EN
  fell (design review AR-7 and AR-8). ``out_ready`` drives only the select
  of two output entries, with an eighth credit (AR-10). The latency check
  failed on commit e8f7745 with reads up to 7,978 cycles (pauses inside a
  block at the 600-bit codebook) and passes on the new RTL with 5 to 6
  cycles over 37 runs.
- The partition's views fold the SDC derates into their setup and hold
  values and give the fast and typical views each output's earliest
  arrival. ``write_timing_model`` had dropped the derates, and the fast
  view held R28's ``u_matcher0/q_data[29]`` at +10.3 ps where flat timing
  reads -2.7 ps. Of the 13 ps, 14.7 ps were the derates, +4.1 ps the
  missing clock-pin slew, -3.4 ps the data-pin slew and -2.7 ps the view's
  lumped clock load. Re-timed against the new fast view the same path reads
  -4.5 ps, so the view now errs on the safe side by up to 12.5 ps at the
  inputs.
- The two drivers that reached no load in flat timing are the input ports
  ``apb_paddr[1:0]``, which the interface ignores (byte address, word
  registers). Flat timing lists them as unused inputs.
- The ECO's routing retries (below).
- The bench measures all 16 codebooks (lowest 54,545 at the 600-bit
  codebook), checks the exact 600-bit block time and the block latency, and
  stops with CTRL.EN set again during the stop.

R29: the partition at commit e8f7745
------------------------------------

Placement, tree, global route and final routing gave the same figures as
R21, whose flow they share up to the ECO. Its ECO was stopped by the
machine's memory limit (an OpenROAD process of 13 GB) while four other
jobs ran, so it gives no ECO figure.

R30: the top with the new interleaver
-------------------------------------

On R21's views the top synthesized to 33,175 cells (32,277 in R28). After
the tree the worst path was ``in_valid`` into the enable of the
distributor's beat gate (-18.2 ps, one endpoint); repair at global route
left +15.2 ps, and the final database read -9.9 ps of setup and -11.3 ps of
hold before the ECO. ``out_ready`` no longer appears among the worst paths.

The ECO's route stopped. Its second route settled at 97 markers from the
fifth iteration on (56 shorts, 21 end-of-line keep-outs, 8 cut spacings, 6
end-of-line spacings, 6 metal spacings, on M2 to M4). The ECO then took the
wires off the 123 marked nets and routed again: 97 markers. A later version
took every signal wire off and routed again from the guides: the same 97,
at the same places, because the router rebuilds the same wires on the same
guides. Read on the stopped database, most markers lie beside the ECO's new
hold buffers packed among older ones (for example ``hold12687`` beside
``hold10743`` and ``hold10766`` at (145.3, 213.2) um), at the distributor's
beat register near the west edge, and at ``u_matcher1``'s clock buffer.

The ECO now moves the cells within a micron of a marker apart, with two
sites of padding, other than macros, taps and clock buffers, routes their
nets globally again and routes once more. On R30's stopped database this
moved 1,110 cells and the route ended with 0 markers after five
iterations.

R31: make signoff
-----------------
``make signoff`` ran from a clean clone of commit 976911d with an empty
build folder. The partition's flow gave the same figures as R29 up to the
final database (setup -2.4 ps, hold -0.9 ps before the ECO), since its RTL
and stages up to the ECO are the same. Its ECO then met the same stop as
R30: the router first stopped twice on a pin with no access point (the SE
pins of ``u_engine.u_pack.carry_data[31]`` and
``u_buffer.g_fifo[2].data[15]``), whose nets were routed again, and then
settled at 119 markers, which the marked nets' reroute left at 119. The
run was stopped there, in its full reroute, once R30 had shown that the
full reroute rebuilds the same markers. The top, both sign-off runs and the
own checks did not run.

The partition's ECO was then run again in the same build folder with the
ECO of commit fa1d40f (the RTL and every other stage are the same as at
976911d). It went the same way up to the 119 markers, moved the 1,304
cells within a micron of them apart (1,510 um of displacement in all, 9.3 um
at most) and routed again. The route settled at 119 markers once more, from
its fifth iteration, at the same coordinates as before the move wherever
they were compared, and the
ECO stopped and wrote its database::

    ECO: 119 routing violations left; 107 nets lose their wires
    ECO: 119 routing violations left; 1304 cells beside them move apart
    Error: eco.tcl, 577 detailed route left 119 violations (database in 7_eco_failed.odb)

Almost every marker is a short on M2 between an older net and the net of
one of the ECO's new hold buffers (``hold17xxx``, of about 340 that the
ECO's hold repair inserted), near the queue at the north edge, in the
chain and loop registers, and beside the output buffer banks. On R30's
database the same step had cleared every marker, so it is not enough in
general. The stopped database shows what lies at them. At (25.9, 177.1) um,
for example, ``hold17555`` drives ``hold16969`` 0.49 um further along the
same row, a chain of BUFx2 hold buffers, and both sit in the one routing
cell row through which the older net ``net11547`` runs 9 um of M2 from the
input buffer ``input69``; the two nets' M2 guides overlap in that row. So
the markers come where the ECO's hold repair puts chains of small buffers
under older long M2 wires, and moving the cells by a few sites leaves them
in the same routing cells. Fewer, slower hold cells (the kit's delay cells,
which the platform's list of cells not to use leaves out) or a hold margin
reached before the final route would put fewer buffers there; neither has
been tried. The top, both sign-off runs and
the own checks of R31 were not run.

Partition static drop
---------------------

R21's partition drop of 0.78% (5.47 mV) against R17's 0.48% was read from
sign-off's voltage and current files beside a 5 um map of cell density
and current. The worst point is one cell, ``clkbuf_leaf_31_clk_regs``, a
BUFx16f at (101.5, 167.1) um that drives both output-buffer SRAM clocks
and five flops and draws about 52 uA, the most of any standard cell. It
sits on a 4.5 um stretch of M1 and M2 rail between the last M5 strap with
rail vias (x = 98.8 um) and the banks' halo (x = 103.3 um), fed from its
west end only: 1.6 mV at the strap and 5.5 mV at the buffer. In R20 each
bank had its own BUFx12 leaf; R21's tree put both on one, and its ECO
upsized it for clock slew. The packed middle of the placement is not the
cause: it averages 0.49 mV and peaks at 1.97 mV, and drop and density
correlate by 0.59 over the bins. The next-worst points, the SRAM supply
pins at 3.1 to 3.4 mV, match R17's worst. The placement is not changed,
since the drop is inside the partition's 1%. A strap pair just inside each
bank's halo would feed the stub from both ends.

Before and after
----------------

=====================  =============  =============  =============  =============
figure                 R21 / R28      R24 (top)      R29 / R30      R31
=====================  =============  =============  =============  =============
partition setup,       +8.4 (ECO,     --             -2.4 (final)   -2.4 (final),
SS (ps)                sign-off)                                    ECO stopped
partition hold,        +6.2 (FF,      --             -0.9 (final)   -0.9 (final)
FF (ps)                sign-off)
top setup, SS (ps)     +24.6          -40.5 (final)  -9.9 (final)   not run
top hold, FF (ps)      +6.3           -6.1 (final)   -11.3 (final)  not run
top cells (synth)      32,271         32,277         33,175         33,119
read to output         5 to 6 over    --             5 to 6 over    5 to 6 over
(cycles)               2,483 reads                   13,935 reads   13,935 reads
lowest codebook rate   not measured   --             54,545         54,545
=====================  =============  =============  =============  =============

R21 and R28 are the signed-off layouts of the earlier RTL. R29 and R31 share
the partition's RTL with R21; R30 and R31 carry the new interleaver.

Not run or not checked
----------------------

- Sign-off of the current RTL at either level, flat timing on it, and the
  own checks on its routed netlists.
- The timing effect of the new partition views on the top, beyond the
  re-timing of R28 against them.
- Why the partition ECO's markers keep their place after the cells beside
  them have moved.
