Clock tree and macro clocks
===========================

Netlist of 92,919 cells (10,771 flops), clock tree built with 8 sinks a leaf.

Macro clocks late
-----------------

The builder put the nine macro clock pins on its own leaves. Against the earliest
read register of each channel they arrived up to 0.38 ns late (trial netlist,
``clk_core`` latency 1.73 to 2.54 ns), which the read path's 0.65 ns for wires and
skew cannot carry.

``flow/macro_clocks.tcl`` runs after the tree, before the timing repair. Each
macro clock pin gets a buffer of its own at the pin edge, hung on the clock net
above the macro's read registers (found from ``A_DOUT`` through the rank mux)
that puts it 0.08 to 0.2 ns ahead of the earliest of them, with the buffer size
as the fine step. A tap must have room for one more load under the fanout limit
of 8; the first version hung a macro on a full leaf and gave a fanout of 9.

Regions and the far side of the macros
--------------------------------------

On the routed design the macro clocks were still up to 0.45 ns late. The buffer
of each macro clock, placed at the pin, had been legalized on the far side of
the macro (``u_bank0`` buffer at y = 1387 um, its pin at 1701 um), with 1,160 to
1,260 um of wire round the macro. The same held for the tree's own leaves of
the channel registers (``clknet_leaf_905``: 1,271 um from y = 627 down to the
bank 3 channel at y = 265) and for repair buffers at the macro pins.

The cause is the channel regions of the floorplan: the legalizer keeps every
cell that is not a member out of a region, so no new buffer can go into a
channel. ``flow/pre_cts.tcl`` removes the regions before the clock tree; the
bank cells stay where placement put them.

========================= ============ ============= ===============
figure (slow corner)      stock        macro leaves  regions removed
========================= ============ ============= ===============
clk_core latency, tree    1.90-2.67 ns 1.90-2.67 ns  1.87-2.03 ns
clk_core skew, tree       776 ps       776 ps        159 ps
largest clock slew        480 ps       480 ps        86 ps
macro clock offset, route not measured -0.10..+0.45  -0.17..-0.12
read registers' spread    not measured up to 0.44 ns up to 0.15 ns
========================= ============ ============= ===============

The tree figures are the builder's own (CTS-0901); the routed figures come from
``make clock-report`` on extracted parasitics.

Routed result (``make clock-report``)::

    clock      corner   sinks  min (ns)      mean       max
    clk_core   slow     10235     1.567     2.010     2.224
    clk_in     slow       545     0.684     0.917     0.939
    u_bank3.u_rank0.u_macro      slow       1.731     1.904     1.989    -0.173
    u_steering.u_ram.u_macro     slow       1.790     1.927     1.970    -0.137

Other changes
-------------

- The builder left the eight FIFO clock gates on the ``clk_in`` port beside its
  root buffer, a fanout of 9. ``flow/post_cts.tcl`` moves such gates behind a
  buffer of their own.
- Without a bound the builder spent skew on the failing data paths (1.06 ns on
  the trial netlist). Its ``-max_skew`` option bounds that; it is passed through
  ``CTS_ARGS``, which belongs with the tool settings.
