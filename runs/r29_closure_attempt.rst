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
