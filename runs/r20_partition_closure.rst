R20 and R21: closing the partition
==================================

Both runs take the partition's unchanged RTL (commit aa682d2) from
synthesis, with memories mapped to word registers so that two-dimensional
arrays keep the RTL's names, the stage repair aiming 30 ps above zero in
setup, and a new ECO stage on the routed database. R20 kept the abutted
output buffer banks; R21 is the same flow with the lower bank 1.152 um
lower. Both ran on eight threads. Synthesis gave 63,934 cells (64,044 in
R17).

Setup margin
------------

R17 read setup 34.7 ps worse after extraction than at global route. With
a 30 ps setup margin in the tree's and global route's repair, the estimates
stayed about that far above the final figure, and the final database came
within a few picoseconds of closing before the ECO:

=====  =================  ==========  ==========  ========  ===========
run    stage              WNS (ps)    TNS (ns)    hold      area, util
=====  =================  ==========  ==========  ========  ===========
R17    final              -35.6       -1.02       +2.2      10,735, 49%
R20    placement          -28.9       -2.53       -9.1      10,013, 46%
R20    clock tree         +15.9       0           +7.4      10,647, 49%
R20    global route       +29.1       0           +9.6      10,680, 49%
R20    final              -5.5        -0.006      -3.3      10,680, 49%
R21    placement          -23.5       -0.99       -9.7      --
R21    clock tree         +25.7       0           +7.6      --
R21    global route       +27.7       0           +9.7      10,707, 49%
R21    final              +4.9        0           -5.8      10,707, 49%
R21    ECO                +8.4        0           +7.1      10,746, 49%
=====  =================  ==========  ==========  ========  ===========

A first try of R20 also raised the stage hold margin from 10 to 20 ps, for
the flat-timing gap that R18 showed inside the partition. The tree's hold
repair then stopped at its buffer limit::

    [INFO RSZ-0046] Found 12697 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4091 hold buffers.

with -31.9 ps left and 51% utilization, against the floorplan check's 48%
plus or minus 3. The run was stopped there and the stage margin went back
to 10 ps.

The bank marker
---------------

R20's detailed route (33 minutes) ended with the same single marker as
R17::

    violation type: Metal Spacing
        srcs: inst:u_buffer.u_odd.u_ram net:u_buffer.u_even.rdata[0]
        bbox = (105.3000, 159.8400) - (105.3240, 159.8880) on Layer M4

The marker sits on the line where the two banks abut: the upper bank's
lowest read-data pin has no M4 exit that clears the lower bank's edge. R21
places the lower bank 24 M4 tracks (1.152 um) lower, inside the tap
halo, so no row is lost. Its detailed route (31 minutes) and its ECO's
ended with no marker.

The ECO
-------

The ECO reads the extracted database, upsizes clock drivers whose pins
exceed 55 ps at the typical corner (listed by a session with only that
corner loaded), and repairs slew, setup and hold before incremental
routing. On R20 a 15 ps hold margin asked for 4,632 buffers; at 10 ps it
took 469. Both attempts stopped in detailed routing::

    [ERROR DRT-1231] Pin u_engine.u_chain.g_level\[2\].side\[175\]$_DFF_P_/SI does not have access point

Destroying the wires of the two nets and routing again gave the same
error, so the ECO now legalizes new and resized cells with a site of
padding on each side. On R21 the ECO upsized one clock buffer
(clkbuf_leaf_31_clk_regs, 55.9 ps at TT, to BUFx16f), inserted 138 hold
buffers for 508 endpoints and resized the rest of 535 cells, and routed in
14 minutes with no marker.

Sign-off of R21
---------------

``signoff run signoff/pcdm_matcher.toml --record`` on R21's ECO database,
with the testbench of commit 95e7eef, ended::

    SIGNOFF PASS pcdm_matcher: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=======================  ===========================================
figure                   R21 sign-off
=======================  ===========================================
setup, func, SS/TT/FF    +8.4 / +259.2 / +311.3 ps
hold, func, SS/TT/FF     +26.4 / +15.0 / +6.2 ps
shift                    setup +4.70 ns at SS, hold as func
clock latency, skew      314 ps at SS, 62 ps
port register skew       41.5 ps
clock slew at TT         48.7 ps at worst (limit 60)
cells                    63,931 synthesized, 70,733 placed
die, core                123.12 x 182.52 um, 120.96 x 180.36 um
cell area, utilization   9,586 um2 of cells and 1,083 um2 of SRAM, 49.3%
wire                     404,664 um, 785,874 vias, no router marker
DRC                      no violation; 17,413 markers in 14 stock
                         classes on 50 of 247 windows
power                    29.1 mW (SRAMs 13.0, clock 4.5, leakage 0.4)
static IR drop           0.78% (5.5 mV), share 1%
coverage                 100% of lines and branches
mutants                  27 of 30 (90%), 20 of 20 in control
=======================  ===========================================

The three surviving mutants (the window's need-next compare, the output
buffer's next write word and the queue's bypass limit) change only cycle
timing, which the testbench does not judge. The static drop is 0.78%
against 0.48% in R17, still inside the 1% share; the difference has not
been looked into.
