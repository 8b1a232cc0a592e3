R2: the engine's stall reached every stage in one cycle
=======================================================

The first smaller engine (about 75,000 cells for the partition) placed much
worse than R1::

    Startpoint: u_engine.u_split.pass_number[3]$_SDFFE_PN0P_
    Endpoint: u_engine.u_window.queue[0][45]$_DFFE_PP_
                                -817.4   slack (VIOLATED)
    Timing: setup WNS -817.4 ps, TNS -419267.2 ps (slow)

Diagnosis. The splitter's pass counter decided in the same cycle whether
every stage ahead of it could move, and that decision fanned out as an enable
to thousands of flops, from the window's queue onward.

Fix. The release is now a compare of two registers, the pass number against
the window's last pass, and the wide stage registers take the enable through
clock gates, so the stall drives a few gates and valid bits only. After the
change the worst engine paths (R3) lay inside the placement and splitter
logic, and the stall path had 210 ps to spare in the engine's own unit-level
timing.

========  ===========  ===========
run       WNS (ps)     TNS (ns)
========  ===========  ===========
R2        -817.4       -419.3
R3        -334.1       -140.7
========  ===========  ===========
