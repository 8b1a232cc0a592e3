Integration notes
=================

Alchiba-DM is handed to chip integration as one hard block, ``pcdm_top``,
with its four matcher partitions already placed and routed inside it. The
chip carries eight copies. The ports, formats and registers are defined in
the Interface document, and the design and its budgets in the specification.
This page lists what the chip has to provide around the block.

Hand-off views
--------------

The Makefile builds these views from a clean checkout, the LEF and the
Liberty files with ``make views LEVEL=pcdm_top``. None of them is kept in the
repository.

===============  ==========================================================
view             contents
===============  ==========================================================
GDS              the routed top with the partitions and SRAMs merged in
LEF              outline, pins and obstructions, with the keep-out left
                 open on M1 to M5
Liberty          one file per corner (SS, TT and FF), each written in a
                 session with that corner alone
netlist          the final Verilog netlist of the top and the partition
SPEF             parasitics of the top and the partition, one per corner
SDC              the ``func`` and ``shift`` constraints of the top
===============  ==========================================================

The fakeram7_128x64 has a typical timing view only, which is used at all
corners with a 10% derate. Timing figures on SRAM paths, in the Liberty views
too, are therefore estimates. The Liberty views are written without a
driving cell on the clock port, so the chip's own clock buffer is not
counted twice.

Clocks and resets
-----------------

=============  ===================================================================
pin            what the chip provides
=============  ===================================================================
``clk``        1.0 GHz in ``func``, 100 MHz in ``shift``, on the north edge
``pclk``       100 MHz, asynchronous to ``clk``, in both modes
``rst_n``      core reset, active low. Assertion may be asynchronous, and
               ``clk`` must run while it is low (see the specification,
               section Resets).
``presetn``    APB reset, active low, with ``pclk`` running, as for ``rst_n``
=============  ===================================================================

The two resets are independent. Either can be asserted alone, and the
specification gives what each does to the other domain. The block contains
its own reset synchronizers, so the chip needs none.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, so
the block's clock insertion delay is not part of them. The chip's logic must
meet the outside share.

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

The scan ports are timed in ``shift`` at 100 MHz, chains 0 to 7 against
``clk`` and chain 8 against ``pclk``. The minimum outside delay is 0 on
every port. ``rst_n`` and ``presetn`` go only to synchronizers and have no
timing relation to either clock. ``scan_en`` and ``test_mode`` must be
static in ``func``.

Power
-----

The supply nets are VDD and VSS, with pins on the M9 straps of the top's
mesh. The block's static drop is at most 3% on each rail, 1% inside each
partition and 2% at the top, taking 1.5 mW for each of the 14 SRAMs. That
figure holds when the block is fed at bump sites on M9 with VDD and VSS
alternating and each rail's bumps 50 um apart, each site a 16 um pad over the
straps. Any drop in the chip's supply network comes on top of the
block's 3%.

Keep-out
--------

The north-east corner of the block has a 25 x 25 um keep-out for the chip's
thermal monitor. It holds no cells of the block and no routing on M1 to M5.
The block may route M6 and M7 over it, and the M8 and M9 mesh crosses it.
The monitor's wiring must leave through the north or east edge of that
corner, since the block surrounds it on the other two sides.

Scan
----

The block is full scan, with every flop on a chain and every clock gate
forced open by ``test_mode``.

==============  =========================================================
port            use
==============  =========================================================
``scan_en``     shift enable. It also holds the SRAMs disabled.
``test_mode``   forces the clock gates open, high through all scan test
``scan_in``     nine chain inputs
``scan_out``    nine chain outputs
==============  =========================================================

Chains 0 to 7 are in the ``clk`` domain. Chain i runs through chain i of
``u_matcher0`` to ``u_matcher3`` in turn, with some of the top's flops
linked in. Chain 8 holds the ``pclk`` flops alone, so no chain crosses
between the clocks. Both clocks shift at 100 MHz. The ASAP7 scan flop has an
inverted output only, so the pattern tools must take the order and polarity
of each chain from the final netlist. The SRAMs are not on the chains and
have no built-in self test. The codebook store can be tested through APB
(``CB_CMD`` write and read), and the queues and output buffers only through
traffic.

Codebook programming
--------------------

The registers and their error responses are defined in the Interface
document. A typical bring-up from reset runs as follows.

1. Release ``presetn`` and ``rst_n``, and poll ``CORE`` until ``READY`` is
   set.
2. With ``CTRL.EN`` at 0, write ``RATE`` to a codebook other than the ones
   to be loaded. After an APB reset ``RATE`` is 0, so codebook 0 counts as
   in use and cannot be written until ``RATE`` points elsewhere.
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
already taken still reach ``out_data``, and the beat that holds the tail of
the last one is sent with zero fill once the core has been empty for 15
cycles. The FEC encoder must expect that fill. When ``CTRL.EN`` is set again
the next block starts at amplitude 0 of a new beat.

Not yet signed off
------------------

The block is not signed off. Both levels are synthesized and placed, and the
partition's LEF and Liberty views are written from the placed database with
estimated parasitics, for the top's placement. The clock trees, routing, GDS,
final netlists, SPEF and the top's own views do not exist yet, so the table
above describes what the Makefile will build, not what it builds today. The
open items stand in the project's pending list, and the README's table of
targets gives the measured results and the run behind each.
