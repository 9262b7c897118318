ECO on the routed design
========================

Netlist of 92,919 cells. ``flow/eco.tcl`` extracts the routed design, times it
at the slow and fast corners, repairs slew, capacitance and fanout, hold, and
setup on the worst ends only, moves new buffers at macro pins to the pin side,
routes the changed nets again and refills.

Constraints read without the tree
---------------------------------

The first ECO read ``constraints/flow.sdc`` as the flow passed it, without
``::clock_tree_built``. The port delays then counted from a zero clock latency
instead of the mean arrival, the inputs showed hold misses of up to 1.57 ns,
and the ECO padded them with delay cells::

    m_axis_tready (in)                    5.99
    hold85207 ... hold85211 (dlygate4sd3) 9.04
    u_output.read_pointer[2]/D           11.31   required 9.69   slack -1.63

Sign-off then measured -1.76 ns on that path. The ECO now sets
``::clock_tree_built 1`` before it reads the constraints, as the step after the
clock tree does.

Results
-------

=========================== ============== ============== =================
figure (flow constraints)   routed         first ECO      ECO, tree-built
                                                          constraints
=========================== ============== ============== =================
setup WNS                   -1.06 ns       -1.63 ns       -0.80 ns
setup TNS                   -2,240 ns      -4,444 ns      -1,200 ns
hold WNS                    +0.03 ns       +0.13 ns       +0.13 ns
slew, capacitance, fanout   0, 0, 0        0, 0, 0        0, 0, 0
nets routed again                          1,781          2,285
router violations after                    0              0
=========================== ============== ============== =================

The first column is the routed design before the ECO, timed with the tree-built
constraints. An earlier routed design, before buffers were kept by the macro
pins, had 54 slew and 11 capacitance misses at macro inputs; the ECO cleared
them.

The setup misses that are left are in the update engine (lane products and the
operand store), about 1 ns at the slow corner, and need the netlist's own timing
to close.
