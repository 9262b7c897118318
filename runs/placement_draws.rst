Placement draws of netlist I
============================

Release 2.4's netlist I placed with 8.64 m of global placement wire, against 7.96 m for
release 2.2's netlist G on the same flow, and its layout (run 74) missed release 2.2's
skew, cell and power figures. We looked for the cause in the global placement stage
alone: each trial kept the floorplan and ran both global placements (the first with the
engine regions, the second incremental one after they are released), and the figure is
the placer's plain half-perimeter wire at the end of the second. Seeds were given to both
placements unless marked.

Draws
-----

===========================================  =================================
Netlist                                      Wire (m), seeds 1 to 5
===========================================  =================================
G as synthesized                             7.96, 8.02, 8.23, 7.86, 8.47
I as synthesized                             8.64, 8.68, 8.51, 8.68, 8.80
G, anonymous cell names permuted             8.66, 9.02 (seeds 1, 2)
I, the same permutation                      8.31, 8.79 (seeds 1, 2)
G and I, cells in reverse order in the file  unchanged
===========================================  =================================

Permuting the names of the synthesized cells, which changes nothing in the circuit,
moved G's wire by 0.70 and 1.00 m, more than any RTL change did. Reversing the cells' order in the file
changed nothing, so the placer orders the cells by name, and every synthesis is a new
draw that the seed alone does not cover.
Release 2.2's netlist drew well and netlist I drew badly. The worse placement is not
caused by any of the three RTL changes. Netlists with one or two of them lie between the
two draws:

=====================================================  ============================
Netlist                                                Wire (m)
=====================================================  ============================
restart and bias, macro registers as in release 2.2    7.96, 8.16, 7.93
macro registers alone                                  7.97, 8.29, 8.32
macro registers and restart                            8.17, 8.17
macro registers and bias                               8.43, 8.16
=====================================================  ============================

The following were ruled out on netlist I (seeds 1 and 2), since the gap stayed:

* the 18 enables that now clear from the core reset taken out of placement timing
  (8.58, 8.56 m),
* every reset recovery path taken out of placement timing (8.47, 8.70 m; G 7.85, 8.03 m),
* the address and data registers put back on the core reset net (8.32, 8.85 m),
* the FIFO-to-configuration paths taken out of placement timing (8.53, 8.73 m),
* the routability aim off in both placements (8.37, 8.68 m; G 7.93, 7.97 m),
* the engine regions kept through the second placement (9.59 and 10.12 m; G 9.99, 10.12 m).

Synthesis is not slower either. With ideal wires at a 6.0 ns period, both netlists
have a worst slack of -1.463 ns and a total of -410 (G) and -423 ns (I).

Timing weights
--------------

Without the timing aim in both placements netlist I is the shorter (8.30 m against
8.71 m), and without it in the second placement alone both are near 7 m but leave
-3.2 to -5.0 ns for the setup repair, which then adds 7,300 to 7,800 buffers. The timing
aim is therefore kept. At the placer's default cap on the timing weights the weighted
nets carry about twice the plain wire. A cap of 2 in the second placement shortened both
netlists and cut the setup repair after placement (buffers added less buffers removed):

=======================  ==========  ==========  ===============  ===============
Netlist, seed            Wire, cap   Wire, cap   Setup buffers,   Setup buffers,
                         5 (m)       2 (m)       cap 5            cap 2
=======================  ==========  ==========  ===============  ===============
G, 1                     7.96        7.73        +5,215           +4,937
G, 2                     8.02        7.86        not run          +5,579
I, 1                     8.64        8.32        +7,390           +6,267
I, 2                     8.68        8.56        not run          +6,389
=======================  ==========  ==========  ===============  ===============

Keeping the shortest of several seeds buys little on netlist I: with the cap, seeds 1 to
4 of the second placement from one start gave 8.32, 8.34, 8.42 and 8.47 m, and seeds 3
to 6 of both placements 8.27, 8.51, 8.58 and 8.40 m.

Run 75
------

Run 75 is the committed flow with the cap, through the ECO:

=====================================  ==============  ==============  ============
Figure                                 Run 74          Run 75          Release 2.2
=====================================  ==============  ==============  ============
global placement wire                  8.64 m          8.32 m          7.96 m
global route demand, overflow          1,335,137,      1,271,366,      1,194,785,
                                       4,649           3,957           1,745
setup / hold, flow's extraction        +0.101 /        +0.095 /        +0.303 /
                                       +0.079 ns       +0.081 ns       +0.081 ns
worst data / clock slew                0.833 /         0.833 /         0.835 /
                                       0.194 ns        0.194 ns        0.191 ns
final cells other than spares          101,298         99,888          97,480
power, whole workload run              63.35 mW        61.38 mW        60.92 mW
``clk_core`` skew, slow corner         0.426 ns        0.436 ns        0.258 ns
``clk_core`` levels                    9 to 11         9 to 13         9 to 11
clock leaves moved in the ECO          within 50 ps    5 leaves at     within 50 ps
                                                       -0.115 ns
=====================================  ==============  ==============  ============

Run 75 fails ``make clock-leaf-check`` (the ECO resized the driver of leaves 133 to 137
of the main tree) and release 2.2's limit of 11 levels, and it still misses the skew,
cell and power figures, so it was not taken. The flow stays at run 74's, and the cap is
not committed. Power is sign-off's power check with the workload run alone
(``signoff run --only power``); run 75's other figures are ``make timing-report``,
``make slew-report``, ``make clock-report``, ``make cell-growth`` and
``make clock-leaf-check``.

The skew of run 74 is the spread of the whole tree rather than a few pins. The earliest
register clock pins are bank 3's read registers behind their channel branch (1.708 ns),
the latest are k-hat registers behind one engine clock gate (2.134 ns), and the 1 % and
99 % points lie at 1.738 and 2.087 ns, already 0.35 ns apart. Release 2.2's layout spread
from 1.852 to 2.110 ns (1.873 and 2.082 ns at 1 % and 99 %). In run 75 the extremes moved
to other branches (engine post registers at 1.683 ns, bank 1's read registers at
2.119 ns).

Skew
----

The tree builder already misses its own skew bound of 0.15 ns on its placed estimates
(``CTS-0901`` in the tree stage's log): 142 ps for release 2.2, 195 ps in run 74 and
205 ps in run 75. Three runs from run 75 tried to close the gap on the tree:

========  =============================================  ==========================
Run       Change from run 75                             Result
========  =============================================  ==========================
76        the tree evened out on its placed estimates    skew 0.468 ns, 13 levels;
          after it is built, before the setup repair     the round changed 13 cells
                                                         and left 298 ps estimated
77        no tree nets split on the global routes        skew 0.392 ns, 9 to 11
                                                         levels, 98,976 final cells;
                                                         the ECO split instead and
                                                         moved 13 leaves by
                                                         -0.144 to -0.147 ns
78        the tree builder bound to 0.10 ns of skew      builder's estimate 126 ps,
                                                         but routed skew 0.506 ns,
                                                         mean insertion 1.995 ns,
                                                         12 levels
========  =============================================  ==========================

None was taken. The routed tree's spread does not follow the builder's estimate.

Not done
--------

No layout meets release 2.2's skew, cell and power figures yet. ``make clock-report``
and ``make cell-growth`` now fail on run 74, as asked, and ``signoff/pending`` lists the
three figures. The next steps are a tree whose gated branches the builder balances to
its bound before routing, and a tree complete before routing without the splits that
add a stage ahead of some leaves. Neither was tried beyond runs 76 to 78.
