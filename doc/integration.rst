Integration notes
=================

Alchiba-DM is handed to chip integration as one hard block, ``pcdm_top``,
with its four matcher partitions placed and routed inside it. The chip
carries eight copies. The ports, formats and registers are defined in the
Interface document, and the design and its budgets in the specification.
This page gives what the chip has to provide around the block and what the
block assumes of it.

The figures come from R41, the release run of release 1.0 (SIGNOFF PASS
at the partition and the top, and under the release bars), whose layouts
are the ones handed off, unless a figure names another run: the closing
runs R34, R36 and R39 built the same design and flow. Every figure
below names the run it comes from. Figures that rest on the SRAM's typical-only timing view or on
the partition's abstract are marked as estimates.

Release 1.2
-----------

Release 1.2 is release 1.0 with one functional ECO on the routed top that
carries two fixes. Release 1.1 carried the first alone.

- The in-use check of a codebook whose only block is on its way into a
  partition (Interface, Requests that meet). Release 1.0 can take a header
  or store write in one or two ``clk`` cycles after the block starts, and
  the partition then maps the block with the new header. With 1.0,
  software must not rewrite a codebook that the last block taken may have
  used.
- A core access met by a core reset (Interface, Resets and register
  accesses). Releases 1.0 and 1.1 clear the core's answer in the core
  reset, while the APB side can still take it. A refused write can then
  complete without PSLVERR, and an out-of-range header can be left in HDR
  and, after the copy, in the core. A legal CTRL or header write can
  complete with PSLVERR and still take effect, and a RATE or STATUS read
  can return 0 without PSLVERR. With 1.0 and 1.1, software must not reset
  the core while a core access is waiting.

The partitions are 1.0's, with the same databases, views and GDS. At the
top the ECO adds cells and rewires nets, and keeps the outline, every pin
and every placed cell of 1.0. For the in-use fix it adds 12 registers in
the core registers (``u_core_regs.launched_codebook*``), each on the clock
leaf nearest to it and in a scan chain ahead of the nearest free scan flop
on that leaf, so the chains of 1.0 grow by 12 flops in all. Each added
register is a scan flop of the kit and carries its own inverter. For the
answer fix the core reset's input of the last gate of each of the 65
answer registers (``u_core_regs.response_data``, ``response_error``) takes
another input of the same gate, or a tie cell where the gate has none (4),
and the APB answer's read data and PSLVERR gates change inputs, with one
NAND2 added. The ECO's timing stage changes only thresholds of cells that
the ECO made or rewired, or of 1.0 cells on the paths that it reached. On
R39's layout (R48, R50, R51) the router's repair beside the ECO lays a 1.0
wire of the codebook bus into ``u_matcher3`` again, and four 1.0 buffers
and inverters on that path take the low threshold. On R41's layout (R46)
four 1.0 gates after ``u_core_regs.started`` took it, and for hold one 1.0
scan flop, ``u_codebook_store.request_reg[2]``, took the regular threshold
in place of the low one. The top's netlist, SPEF, GDS, Liberty, SDC and LEF
views are written again from the ECO's database; the LEF's pins and
obstructions are 1.0's, since no pin moved.

The tables below give 1.0's figures from R41, on R41's layout. Release
1.2's figures are in the README and its run record. On R41's layout the
ECO's top reads setup +10.6 ps at SS and hold +8.0 ps at FF, clock slew
59.6 ps at TT, static drop 1.65% on VSS and power 133.8 mW (R52), and on
R39's layout setup +24.6 ps and hold +5.4 ps (R51).

The ECO is an all-layer change. The 1.0 layout has no spare cells, so the
new cells take the fill's sites and base layers change. A metal-only fix
would need spare cells placed with the 1.0 top, with inputs tied and the
flops on the clock tree: for the in-use fix, 12 spare scan flops and about
60 gates (inverters, XNOR2, AND5, OR4 and the cone's AND3 and OA211 cells)
near the core registers and the two distributor lanes. The answer fix's
rewiring is metal-only, and its four tie cells and one NAND2 would need
spares near the core registers and the APB block.

Outline and pins
----------------

================  =================  =================  ===========  ====
level             die (um)           core (um)          area (um2)   run
================  =================  =================  ===========  ====
``pcdm_top``      524.88 x 225.18    522.72 x 223.02    118,192      R34
``pcdm_matcher``  123.12 x 182.52    120.96 x 180.36    22,472       R34
================  =================  =================  ===========  ====

Both dies have their origin at the south-west corner. The top holds the
four partitions unrotated in a row along its south edge, ``u_matcher0`` to
``u_matcher3`` from west to east at x = 1.104, 134.208, 267.312 and
400.416 um and y = 1.08 um, with channels of 9.98 um between them (R34).
Its own logic fills a strip 40.5 um tall along the north edge.

Every signal pin is a rectangle 24 nm wide and 84 nm deep at the die edge.
The pins of one group stand 96 nm apart (two tracks) in the order listed,
buses from bit 0 upwards, which is west to east on the north edge and south
to north on the west and east edges. The floorplan scripts give each group a
stretch of its edge, and the placer puts the group at the end of that
stretch nearest its logic, so positions can move a little from one netlist
to the next.

Top pins (R34):

=====================================  =====  =====  ========================
group, in order                        edge   layer  position (um)
=====================================  =====  =====  ========================
``in_data[0]`` to ``in_data[127]``,    west   M4     y = 192.540 to 204.924
``in_ready``, ``in_valid``
``out_data[0]`` to ``out_data[127]``,  east   M4     y = 184.668 to 197.052
``out_ready``, ``out_valid``
``apb_paddr``, ``apb_penable``,        north  M5     x = 149.532 to 157.404
``apb_prdata``, ``apb_pready``,
``apb_psel``, ``apb_pslverr``,
``apb_pwdata``, ``apb_pwrite``,
``pclk``, ``presetn``
``rst_n``, ``scan_en``, ``scan_in``,   north  M5     x = 260.412 to 262.332
``scan_out``, ``test_mode``
``clk``                                north  M5     x = 262.428
``VDD``, ``VSS``                       top    M9     straps over the whole die
=====================================  =====  =====  ========================

The framer pins stay within the strip's height on the west edge and the FEC
pins below the keep-out on the east edge. The APB group stays within 5% to
30% of the width and the control group within 45% to 55%.

Partition pins (R34), all on the north edge at y = 182.52 um, which faces
the top's strip:

=====================================  =====  ========================
group, in order                        layer  position (um)
=====================================  =====  ========================
``q_cb``, ``q_data``, ``q_ready``,     M5     x = 39.996 to 46.716
``q_sob``, ``q_valid``
``cb_addr``, ``cb_data``, ``cb_req``,  M5     x = 55.836 to 64.764
``cb_req_cb``, ``cb_valid``,
``rst_n``, ``scan_en``, ``scan_in``,
``scan_out``, ``test_mode``
``clk``                                M5     x = 61.548, inside the
                                              ``cb_data`` run
``ob_data``, ``ob_done``, ``ob_rd``,   M5     x = 84.444 to 98.940
``st_busy``, ``st_cb_held``,
``st_cb_tags``, ``st_cb_valid``
``VDD``, ``VSS``                       M6     34 straps each across the
                                              width, 5.4 um apart
=====================================  =====  ========================

Clocks
------

=============  ==========================  ==================================
pin            where                       what the chip provides
=============  ==========================  ==================================
``clk``        top, north edge, M5, the    1.0 GHz in ``func``, 100 MHz in
               middle of the edge          ``shift``
``pclk``       top, north edge, M5, in     100 MHz in both modes,
               the APB group               asynchronous to ``clk``
=============  ==========================  ==================================

Both clocks must run while their resets are low. The port budgets count
from the mean clock arrival over the level's registers, so the chip's tree
must treat ``clk`` and ``pclk`` as sinks with the insertion delays below,
and balance its own flops on the framer, FEC and APB buses to the pin's
arrival plus that delay. With a BUFx4_ASAP7_75t_R driving the pin, as in
sign-off, the means are:

===========================================  ========  ========  ========  ====
registers                                    SS (ps)   TT (ps)   FF (ps)   run
===========================================  ========  ========  ========  ====
top registers on ``clk``                     419.0     313.1     253.5     R41
top registers on ``pclk``                    199.6     144.5     114.4     R41
partition registers on its ``clk``           312.6     228.7     182.4     R41
===========================================  ========  ========  ========  ====

Inside each partition the tree is built from its own clock pin. With a
sharp edge at that pin, as the partition's views are written, its mean
register latency at SS is 273.6 ps (R41; 274.3 ps in R34 and R39). The
views carry that figure, and the top's tree is balanced to it. Each partition's clock pin is driven from
the top's ``clk`` port through a BUFx12 of its own, 2 um above the pin, and
is not part of the top's tree. The top's own tree is delayed at its root by
a chain of BUFx12 until the mean arrival at the top's registers equals the
mean arrival at the partition pins plus the partition's 274.3 ps. The tree
of R24, which R25 to R28 keep, took four such buffers. At placement its top
registers read 433.2 ps against 159.0 + 274.3 = 433.3 ps at the partitions'
registers (estimated parasitics).

==================================  ==========  ===========  ========
figure                              top         partition    runs
==================================  ==========  ===========  ========
clock skew at SS                    79 ps       60 ps        R41
port registers, farthest from mean  40.5 ps     40.8 ps      R41
worst clock slew at TT (limit 60)   59.7 ps     48.6 ps      R41
``clk`` pin capacitance             --          about 19 fF  R21
==================================  ==========  ===========  ========

The specification's timing budgets ask for each bus's port registers within
30 ps of their mean. Sign-off's bar is 50 ps, and both levels pass that bar
but not the 30 ps.

Port timing
-----------

=========  ======  ===================================  ===============
bus        edge    ports                                outside share
=========  ======  ===================================  ===============
framer     west    ``in_data``, ``in_valid``,           400 ps
                   ``in_ready``
FEC        east    ``out_data``, ``out_valid``,         450 ps
                   ``out_ready``
APB        north   ``apb_*``                            4 ns
scan       north   ``scan_in``, ``scan_out``            5 ns (shift)
=========  ======  ===================================  ===============

The chip's logic must meet the outside share. The scan ports are timed in
``shift`` at 100 MHz, chains 0 to 7 against ``clk`` and chain 8 against
``pclk``. The minimum outside delay is 0 on every port. ``rst_n`` and
``presetn`` go only to synchronizers and have no timing relation to either
clock. ``scan_en`` and ``test_mode`` must be held low in ``func``.

The budgets are met with every input driven by a BUFx4_ASAP7_75t_R and every
output loaded with 4 fF, at both levels. A weaker driver or a heavier load on
the chip's side must be timed again with the block's netlist and
parasitics.

Views
-----

``make handoff`` builds each level's views into ``build/handoff/LEVEL/``
from the routed database after the level's ECO and the netlist, SPEF and
GDS beside it; ``make signoff`` builds them after the own checks. None of
them is kept in the repository. The run record of the closing run lists the
files with their sizes and checksums.

=============  ==============================================================
view           files and contents
=============  ==============================================================
GDS            ``LEVEL.gds``. The top's merges the partition's GDS and the
               standard cells. The kit's GDS of the SRAM is an empty cell,
               so the chip merges the real macro.
LEF            ``LEVEL.lef``, the abstract with pins, obstructions and the
               supply pins. The top's opens the keep-out on M1 to M5.
Liberty        ``LEVEL_slow.lib``, ``_typical.lib`` and ``_fast.lib``, each
               written in an OpenROAD session with that corner alone. The
               top's rest on the partition's hand-off views. The setup and
               hold values of inputs captured by ``clk`` are taken again
               with the derates in force; those of the top's APB inputs
               (``pclk``) and resets (a maximum delay to their
               synchronizers, no register check) are the timer's own, at
               nominal delay.
netlist        ``LEVEL.v``, the final netlist (the top's with the partitions
               as instances of ``pcdm_matcher``), and ``LEVEL_pg.v`` with
               the supply pins
SPEF           ``LEVEL_slow.spef``, ``_typical.spef`` and ``_fast.spef``. The
               kit has one set of extraction rules, so the three are one
               extraction, as in sign-off: the slow and fast files carry no
               maximum or minimum RC of their own.
SDC            ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and
               ``shift`` and the three corners, written by the timer from
               the constrained final database, with every port delay a
               plain number against its clock and the register clock pin
               nearest the mean clock arrival at that corner, the register
               that the sign-off's own session of the corner takes. A file
               for each corner, because that register differs between
               corners. They need no helper of the sign-off installation.
database       ``LEVEL.odb``
timing         ``timing/``: worst paths, WNS and TNS for each mode and
               corner, read with the stand-alone SDC on the hand-off netlist
               and SPEF in a fresh session, and the clock latency and skew
               at the port registers; at the top also the flat timing of
               both levels (``timing/flat/``)
IR             ``ir/``: the static drop report and drop map of each rail at
               the typical corner
=============  ==============================================================

The hand-off build checks its own SDC: the stand-alone SDC of each mode
at the slow and fast corners, read into a fresh session on the hand-off
netlist and SPEF, must give the worst setup and hold slack of the
project's SDC within 1 ps (``timing/sdc_check.txt``). The check is seen to
fail on a copy of the SDC with one input delay moved by 450 ps
(``make handoff-fault``).

==========  ===================  ==============================================
corner      cells                used for
==========  ===================  ==============================================
slow        SS, 0.63 V, 100 C    setup, the partition's slow view, the top's
                                 clock balance
typical     TT, 0.70 V, 25 C     clock slew, power and static IR drop
fast        FF, 0.77 V, 0 C      hold
==========  ===================  ==============================================

Every corner carries 5% derates on cells and nets, early and late. The
fakeram7_128x64 has a typical view only (0.70 V, 25 C), read at every corner
with 10% derates. Every timing figure on a path through an SRAM is therefore
an estimate, in the partition's Liberty views as well.

The partition's views assume the following at its pins.

- No driving cell on any input, so the top's own clock buffer is not counted
  twice, and a sharp edge at the clock pin in every view.
- The slow view takes each data input at 150 ps of slew, because its setup
  values are single numbers taken at the slew given to the pin. The typical
  and fast views take a sharp edge, which is the worse case for hold.
- Every data input carries a ``max_transition`` of 150 ps, which the top's
  repair and sign-off keep.
- Outputs are tables over 1.44 to 92.16 fF of load.
- The setup and hold values carry the SDC's derates, and the typical and
  fast views give each output its earliest clock-to-output.

Power
-----

The supply nets are VDD and VSS. The top's supply pins are its M9 straps,
1.6 um wide with one strap of each net every 10.8 um, over the whole die.

=====  ==========================  ===============================  ===========
layer  partition                   top                              use
=====  ==========================  ===============================  ===========
M1     rails, 18 nm, 0.54 um       rails in the strip only          cell rows
M2     rails, 18 nm, 0.54 um       rails in the strip only          cell rows
M5     0.12 um, 5.4 um pitch       0.12 um, 5.4 um pitch            SRAM bars
M6     0.288 um, 5.4 um pitch      0.288 um, 5.4 um pitch           partition
                                                                    pins
M7     --                          0.544 um, 10.8 um pitch          to the
                                                                    partitions
M8     --                          1.6 um, 10.8 um pitch            mesh
M9     --                          1.6 um, 10.8 um pitch            top's pins
=====  ==========================  ===============================  ===========

The SRAMs' supply pins are M4 bars, reached from the M5 straps that cross
them. The top's M7 straps reach the partitions' M6 pins.

The static drop limit is 3% of the supply on each rail, shared because the
drops of the two levels add.

============  =======  ========================  ====
level         share    static drop               run
============  =======  ========================  ====
partition     1%       0.79% (5.52 mV)           R41
top           2%       1.65% (11.5 mV, VSS)      R41
block         3%       2.43%                     R41
============  =======  ========================  ====

These figures hold under the following assumptions, and they are estimates
for the reasons given.

- The drop is taken at the typical corner (0.70 V) at the power of the
  bench's workload run: 29.1 mW a partition and 133.8 mW for the whole
  block (R41). The hand-off's own drop maps (``ir/``) take the timer's
  vectorless activity instead, 236 mW for the block, and read the top at
  2.14% on VSS and 1.81% on VDD, the partition at 0.78% and 0.92% (R41).
- Each 128x64 SRAM is taken at 1.5 mW, a figure from the statement of work,
  not from a model of the macro.
- The top's drop reaches the partitions' M6 pins, with each partition's
  power taken from its own run, and the partition's own drop is added on
  top of it.
- The block is fed at bump sites on M9 with VDD and VSS alternating. Each
  rail's sites lie on a 50 um grid starting 12.5 um from the south-west
  corner, VSS offset from VDD by 25 um in both directions. Each site is a
  16 um pad whose current enters the M9 straps of its net under the pad at
  points 4 um apart: 55 VDD sites with 400 points and 40 VSS sites with 300
  points (``make bumps``). R18, with half the M8 and M9 straps and fewer
  feed points, dropped 2.42% on VSS, so the chip's bumps must be at least
  as dense as this.

Any drop in the chip's own supply network comes on top of the block's 3%.

Keep-out
--------

The north-east corner of the block, x = 499.88 to 524.88 um and y = 200.18
to 225.18 um (R34), is a 25 x 25 um keep-out for the chip's thermal monitor.
It has a placement blockage and routing obstructions on M1 to M5, and the
cell rows stop at its west edge. In R34 no signal wire of the block crosses
it. The block's supply straps on M6 to M9 do, and the block may route
signals on M6 and M7 over it. The monitor's own wiring on M1 to M5 must
leave through the north or east edge of the corner, since the block
surrounds it on the other two sides. The FEC pins end 3.1 um below it.

Scan
----

The block is full scan, with every flop on a chain and every clock gate
forced open by ``test_mode``.

==============  ============================================================
port            use
==============  ============================================================
``scan_en``     shift enable. It also holds the SRAMs disabled.
``test_mode``   forces the clock gates open, high through all scan test
``scan_in``     nine chain inputs
``scan_out``    nine chain outputs
==============  ============================================================

Both clocks shift at 100 MHz. Chains 0 to 7 are in the ``clk`` domain and
chain 8 holds the ``pclk`` flops alone, so no chain crosses between the
clocks. Core chain i runs from ``scan_in[i]`` to its head register,
``scan_head[i]``, placed beside the port, then through chain i of
``u_matcher0`` to ``u_matcher3`` in turn, and then through a share of the
top's ``clk`` flops to ``scan_out[i]``. The head register samples its port
in every mode, so the port's path stays inside the strip: in R34 the ports
fed ``u_matcher0``, the partition farthest west, directly, and that path
missed its half cycle in ``func``. The head registers are in the RTL, so
that the partitions' scan inputs agree with it.

======  ======  ================================================  ======  ====
chain   clock   elements                                          flops   run
======  ======  ================================================  ======  ====
0 to 3  clk     head, 4 x 1,246 partition flops, 509 top flops    5,494   R36
4       clk     head, 4 x 1,246 partition flops, 512 top flops    5,497   R36
5       clk     head, 4 x 1,246 partition flops, 509 top flops    5,494   R36
6       clk     head, 4 x 1,246 partition flops, 509 top flops    5,494   R36
7       clk     head, 4 x 1,244 partition flops, 504 top flops    5,481   R36
8       pclk    500 top flops                                     500     R36
======  ======  ================================================  ======  ====

That is 44,442 flops, of which 9,966 in each partition and 4,578 at the top
(R36, where the head was a top flop chosen by the flow). With the head
registers of the RTL each core chain holds one flop more, 44,450 in all;
no closing run has yet been made on them. The chains are stitched by location after placement, so
their order follows the layout and is read from the final netlist. A
synchronizer's second stage always follows its first, and no chain ends on
a first stage. The kit's scan flop has an inverted output only, so the
pattern tools must also take each element's polarity from the netlist. The
scan shift check passed through all nine chains of R36 in 5,797 cycles. The
SRAMs are not on the chains and have no built-in self test. The codebook
store can be tested through APB (``CB_CMD`` write and read), and the queues
and output buffers only through traffic.

Resets
------

Both resets are active low, asserted asynchronously at the pins and released
through the block's own synchronizers, so the chip needs none. Release
reaches the top's logic two edges of its clock after the pin and the
partitions one edge later.

At power-up:

1. Start ``clk`` and ``pclk``. The block's flops have no asynchronous reset,
   so a reset takes effect only with its clock running.
2. Assert ``presetn`` and ``rst_n``.
3. Hold each low for at least eight cycles of its own clock, and keep
   ``rst_n`` low until ``presetn`` has been low for at least three ``pclk``
   cycles. The APB side's handshake flops take their reset values only at
   the third ``pclk`` edge, and a core released earlier would sample them
   before they hold a value.
4. Release them in either order.
5. Poll ``CORE`` until ``READY`` is set before starting traffic.

Either reset can later be asserted alone, with the same eight-cycle minimum.

==========  ==================================================================
reset       effect
==========  ==================================================================
core alone  Every block in the core is dropped, and ``in_ready`` and
            ``out_valid`` are low from the third ``clk`` edge after ``rst_n``
            falls. Block counters and the partitions' codebooks are cleared,
            a pending arming is cancelled and ``RATE`` is kept. The APB
            registers keep their values, and accesses that need the core
            complete at once with ``apb_pslverr``. After release the
            configuration is copied in again, and ``in_ready`` rises only
            once ``CORE.READY`` is set. The first block starts a new output
            beat.
APB alone   The APB registers return to their reset values and ``apb_pready``
            is low. The core keeps running. After release the APB side first
            sends ``CTRL.EN = 0``, so the core finishes the blocks it has
            taken and stops. It keeps its copies of ``RATE`` and the headers
            until they are written again, and a pending arming, which
            applies at its block once ``CTRL.EN`` is set again.
both        The two effects together. The codebook store keeps its contents
            through either reset.
==========  ==================================================================

Codebook programming
--------------------

The registers and their error responses are defined in the Interface
document. A typical bring-up from reset runs as follows.

1. Release ``presetn`` and ``rst_n``, and poll ``CORE`` until ``READY`` is
   set.
2. With ``CTRL.EN`` at 0, write ``RATE`` to a codebook other than the ones
   to be loaded. After the power-on resets ``RATE`` is 0, so codebook 0
   counts as in use and cannot be written until ``RATE`` points elsewhere.
3. For each codebook c, write each entry e by ``CB_ADDR`` = {c, e},
   ``CB_DATA0``, ``CB_DATA1`` and ``CB_CMD`` = 1 (WRITE). Then write
   ``HDR[c]``.
4. Write ``RATE`` to the codebook for the first block and set ``CTRL.EN``.

A rate change in traffic is made by writing ``ARM_BLOCK`` and then ``ARM``
with the new codebook. ``STATUS.ARMED`` stays set until the change applies,
and ``STATUS.LATE`` shows that the block named had already started, in
which case nothing changed. ``RATE`` cannot be written while ``CTRL.EN`` is
set.

A codebook stays in use until every partition has loaded another one.
Before rewriting a codebook that was active, run traffic on the new one
until each partition has started a block of it (four blocks at least), or
reset the core. A refused write returns ``apb_pslverr`` and changes nothing,
so it can be retried later. After an APB reset alone the ``HDR`` registers
read as their defaults while the core still holds the old headers, so write
them again before setting ``CTRL.EN``.

Clearing ``CTRL.EN`` stops the input at the next block boundary. The blocks
already taken still reach ``out_data``. Once the distributor is idle and
every block it started has finished for 16 cycles, the blocks held are sent
and the beat that holds the tail of the last one is completed with zero
amplitudes, which the FEC encoder must expect. The block takes no input
until that stop has ended, even if ``CTRL.EN`` is set again, and the next
block then starts at amplitude 0 of a new beat.

While ``CTRL.EN`` is set, blocks leave in runs of 16, so up to 4,244
amplitudes can wait inside the block while the framer is slower than a run
or stopped. They leave when the input brings the rest of the run, or in the
stop that clearing ``CTRL.EN`` starts, once the framer has brought the rest
of any block that it started.

Open limitations
----------------

- Margins after extraction are thin in R41: setup +6.5 ps in the
  partition and +9.8 ps at the top, hold +6.8 ps and +8.0 ps at FF,
  against the ECO's targets of 25 ps and 10 ps; flat timing reads +6.5 ps
  and +6.8 ps. The top's worst clock slew at TT is 59.7 ps against the
  limit of 60 ps, at distributor registers at the far end of a leaf that
  also clocks a codebook SRAM. The flow does not repeat exactly at a fixed
  thread count (the record of R41 traces it to one placement step), so
  another build of the same commit can land a few picoseconds either way.
- The partition's views read up to 53 ps pessimistic against flat timing at
  an input driven with a sharp edge, because the slow view is written at
  150 ps of input slew (R34: -51.8 ps through the view, -19.8 ps flat, on
  ``scan_in[0]``; R36: -37.8 ps through the view, +15.6 ps flat, on
  ``cb_data[46]`` of ``u_matcher3``). The setup at the partition's outputs through the views
  has not been compared with flat timing path by path in a recorded run.
- A legal codebook whose shortest prefix has one bit can fall below 50
  amplitudes a cycle. The 64-QAM codebook with the prefixes "0", "10" and
  "11" at B = 450 gives about 38,100 amplitudes per 1,000 cycles by a model
  of the specification (design review AR-1). No codebook of the project is
  affected, and the lowest of the 16 measured is 54,545 (bench
  ``test=codebooks``, and the sign-off benches of R34, R39 and R41). Software must not load
  such a codebook where the full rate is needed.
- Release 1.0 only: a header or store write to a codebook can be taken
  while the only block of that codebook is on its way from the distributor
  into a partition's queue (Release 1.2, above). Releases 1.1 and 1.2
  refuse it.
- Releases 1.0 and 1.1: a core access that a core reset meets while its
  answer crosses into ``pclk`` can complete with an answer that breaks the
  register rules (Release 1.2, above). Release 1.2 completes it with
  PSLVERR and no change, or with its own answer.
- Held blocks have no latency bound of their own while the input is slower
  than a run of 16 blocks.
- Flat timing in ``shift`` leaves out the registers behind clock gates
  whose test enable is held at 1, which OpenSTA does not clock.
- The clock arrival at the port registers spreads 40.8 ps from each bus's
  mean in the partition and 40.5 ps at the top (R41), inside sign-off's
  50 ps but above the plan's 30 ps.
- The top's hand-off Liberty keeps the timer's own check values at the APB
  inputs and the resets, at nominal delay; only the inputs captured by
  ``clk`` are derated again.
