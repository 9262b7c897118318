Runs 34 to 43: the layout of release 2.1
========================================

Release 2.1 rebuilds the ``clk_core`` tree from the floorplan, adds coarse clock gates and
takes the cells that the repairs add down at their cause, on release 2.0's outline. Runs 34
to 37 use release 2.0's netlist (E, 75,841 cells) to judge the flow changes alone. Runs 38
to 43 use netlist F, release 2.1's RTL with the coarse gates (75,513 cells). Every run went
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

Run 34's sign-off figures come from partial runs of the sign-off command on its layout
(slack, clocks, electrical, power, constrained and exceptions), which passed with the
committed constraints. Its extra hold buffers sit mostly on scan shift paths into the
engine's flops (212 on ``SCD`` pins against 128 in run 33), between flops that now hang
on different branches.

Coarse clock gates and the tree
-------------------------------

Run 38 is netlist F with run 34's tree. The coarse gate of the steering scan stands ahead
of 958 flops and two fine gates, so its subtree is five or six levels deep, and the builder
delayed every other branch to match it. Run 39 copied each clock gate whose pins would
need more than one level of leaf buffers among its loads before the tree was built (204
copies of 59 gates), and fed the enable and test enable of the copies through small
buffer trees, since the scan enable tree is held with full leaves. That took the mean
insertion down, but the tree above the copies then runs in every cycle: run 41, the same
flow with the placed tree on the ``clk_in`` reset, read 10.62 mW of clock network at
sign-off against 8.77 mW in run 38. The copies were taken out again. The builder's own gate
cloning option changed nothing, and a skew limit of 0.08 ns in place of 0.15 ns gave the
builder's estimate 179 ps of skew instead of 245 ps, but 11 to 14 levels and 0.27 ns more
latency, so it was not routed. Run 40 sized every ECO leaf buffer towards the median
arrival, which made the tree worse (skew 0.463 ns), and was taken back.

Run 42 is the flow without copies. One leaf of the engine came out 0.19 ns after every
other register, and hold from ``u_engine.defer_land[2]`` missed by 0.024 ns at the fast
corner at sign-off. The ECO's slew repair had split the tree net above it by distance
from the driver: the three farthest of six leaves went behind a repeater 340 um south,
and this leaf, the third farthest but on the north side, was routed back to it. The split
now moves only the loads nearer to the farthest load than to the driver (two of six
here). Run 43 is the release layout.

==========================================  ==============  ==============  ==============
Figure (netlist F)                          Run 38          Run 41          Run 43
==========================================  ==============  ==============  ==============
skew, slow / fast (ns)                      0.368 / 0.156   0.323 / 0.129   0.310 / 0.120
levels                                      11 to 13        11 to 14        9 to 11
insertion mean, slow (ns)                   2.288           2.149           1.914
macro clocks ahead, slow (ns)               0.101 to 0.133  0.009 to 0.198  0.004 to 0.165
clock network / all, sign-off (mW)          8.77 / 56.76    10.62 / 57.77   see release.rst
final cells                                 96,993          95,627          96,906
hold buffers                                1,799           1,497           1,480
==========================================  ==============  ==============  ==============

The registers behind two gates (the 256 flops under the scan's fine gates, which stand
under its coarse gate) are the latest group in every run, 0.1 to 0.15 ns after the
median in run 43, and the update engine's free registers hold the earliest. The skew and
mean insertion targets are missed with the coarse gates in every run. The power targets,
which are the reason for the gates, are met (``release.rst``).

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
Cells by class, final                       Run 33    Run 36    Run 38    Run 43
==========================================  ========  ========  ========  ========
synthesized, left after the repairs         70,168    67,889    67,097    64,281
ties                                        2,865     1,700     1,709     1,709
setup repair buffers                        10,340    11,270    10,316    10,633
logic rebuilt by the setup repair           2,166     4,466     6,084     8,606
slew, capacitance and fanout buffers        4,259     3,754     5,615     5,836
reset and scan enable trees                 1,764     1,764     1,764     1,768
clock tree and gates                        2,320     2,368     2,472     2,456
hold buffers                                990       1,062     1,799     1,480
port buffers                                137       137       137       137
**all**                                     95,009    94,410    96,993    96,906
==========================================  ========  ========  ========  ========

These classes are read from cell names on the final database. Sign-off reads 95,008
cells for run 33; the one cell apart was not traced.

Not done
--------

- The scan's fine gates were not moved off its coarse gate, which would take one gate level
  off 256 flops.
- No run was repeated to measure the spread of the final cell count.
- The ECO's own changes can still move a clock leaf after the tree is set. No check in the
  flow catches a single late leaf before sign-off.
