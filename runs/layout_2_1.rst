Runs 34 to 41: the layout of release 2.1
========================================

Release 2.1 rebuilds the ``clk_core`` tree from the floorplan, adds coarse clock gates and
takes the cells that the repairs add down at their cause, on release 2.0's outline. Runs 34
to 37 use release 2.0's netlist (E, 75,841 cells) to judge the flow changes alone. Runs 38
to 41 use netlist F, release 2.1's RTL with the coarse gates (75,513 cells). Every run went
from its first changed stage through routing, the ECO and extraction at 4 to 8 threads.
Tree figures are from ``make clock-report`` on the extracted block (skew over register
clock pins, slow corner unless marked).

Clock tree from the floorplan
-----------------------------

In release 2.0 the tree builder saw the bank channels only as places, so a tree net whose
driver and loads stood on two sides of a channel mouth was routed round through it, and 22
mouth buffers were added after the tree had been balanced. Run 34 puts one buffer at each
channel's mouth before the tree is built (``flow/clock_branches.tcl``). It drives the 151
or 152 clock pins of the channel, so that the builder balances the root through a known
delay. The mouth buffers after the tree are gone.

==========================================  ==============  ==============
Figure (netlist E)                          Run 33          Run 34
==========================================  ==============  ==============
skew, slow / fast (ns)                      0.497 / 0.230   0.268 / 0.114
levels                                      9 to 13         9 to 10
insertion min / mean / max, slow (ns)       1.578 / 1.745   1.620 / 1.738
                                            / 2.075         / 1.887
macro clocks ahead of their registers (ns)  0.052 to 0.162  0.026 to 0.170
sign-off setup slow / hold fast (ns)        +0.217 / +0.073 +0.158 / +0.070
hold buffers                                990             1,528
power, sign-off (mW)                        62.22           62.14
==========================================  ==============  ==============

Run 34's sign-off figures come from ``signoff run --only slack,clocks,electrical,power``
on its layout, which passed. Its extra hold buffers sit mostly on scan shift paths
(``SCD``, 212 against 128 in the engine) between flops that now hang on different
branches.

Coarse clock gates and the tree
-------------------------------

Run 38 is netlist F with run 34's tree. The coarse gate of the steering scan stands ahead
of 958 flops and two fine gates, so its subtree is five or six levels deep, and the builder
delayed every other branch to match it. Run 39 copies each clock gate whose pins would need
more than one level of leaf buffers among its loads before the tree is built
(``flow/gate_clones.tcl``, 204 copies of 59 gates), and feeds the enable and test enable
of the copies through small buffer trees, since the scan enable tree is held with full
leaves. The builder's own gate cloning option changed nothing. Run 40 sized the leaf
buffers of the ECO towards the median arrival, which made the tree worse (skew 0.463 ns),
and was taken back. Run 41 is the release layout: run 39's flow with the placed tree on
the ``clk_in`` reset.

==========================================  ==============  ==============  ==============
Figure (netlist F)                          Run 38          Run 39          Run 41
==========================================  ==============  ==============  ==============
skew, slow / fast (ns)                      0.368 / 0.156   0.368 / 0.168   0.323 / 0.129
levels                                      11 to 13        9 to 12         11 to 14
insertion mean, slow (ns)                   2.288           2.112           2.149
final cells                                 96,993          97,621          95,627
hold buffers                                1,799           1,482           1,497
==========================================  ==============  ==============  ==============

The registers behind two gates (the 256 flops under the scan's fine gates, which stand
under its coarse gate) came out 0.15 to 0.2 ns later than the median in run 39, and the
exponent store's, under the same two levels of gating, earliest. The tree's skew and depth
targets are missed in every run with the coarse gates. The power targets, which are the
reason for the gates, are met (``release.rst``).

Cells
-----

The cells added after synthesis are counted by class with ``make cell-growth``. Release
2.0 kept one tie cell on each of 1,860 macro test and delay pins, because the design
repair joins only the ties of neighbouring cells. Run 36 joins pins within 40 um on one
tie, up to 8, at global placement, and holds the joined nets through the repairs (the
repair otherwise split them again, 1,150 ties at 20 um). Ties fall from 2,865 to 1,700.

Two trials at the setup repair did not pay. Run 35 let the setup repair after placement
size and rebuild logic but insert no buffers: placed slack was +0.454 ns with 2,884
fewer cells, but the repair on global routes then put in 4,405 buffers more, and global
route ended at 95,323 cells against 94,955. Run 37 halved the flow's setup margin to
0.05 ns: 119 fewer setup buffers. The trials of the design repair itself, at synthesis
and in the RTL, are in ``repair_2_1.rst``. Between runs with the same settings, a change of
a few cells ahead of the setup repair moved the final count by up to 1,500 cells.

==========================================  ========  ========  ========  ========
Cells by class, final                       Run 33    Run 36    Run 39    Run 41
==========================================  ========  ========  ========  ========
synthesized, left after the repairs         70,168    67,889    65,654    68,767
ties                                        2,865     1,700     1,709     1,709
setup repair buffers                        10,340    11,270    11,823    10,030
logic rebuilt by the setup repair           2,166     4,466     7,230     3,918
slew, capacitance and fanout buffers        4,259     3,754     4,891     4,935
reset, scan enable and gate enable trees    1,764     1,764     1,764     1,768
clock tree, gates and copies                2,320     2,368     2,931     2,866
hold buffers                                990       1,062     1,482     1,497
port buffers                                137       137       137       137
**all**                                     95,009    94,410    97,621    95,627
==========================================  ========  ========  ========  ========

The enable trees of the gate copies are counted with the synthesized cells in this table
(run 39 and 41) and with the control trees in ``make cell-growth``.

Not done
--------

- The scan's fine gates were not moved off its coarse gate, which would take one gate level
  off 256 flops.
- No run was repeated to measure the spread of the final cell count.
