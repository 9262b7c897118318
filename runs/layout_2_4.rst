Release 2.4 layout
==================

Release 2.4 is laid out anew from netlist I: release 2.3's restart taken into the
sources, the bias round-up one bit wider (design review RE-1), and the SRAM macros'
address, data and enable registers without an asynchronous clear (RE-2). Synthesis gives
75,535 cells, against 75,579 for release 2.2's netlist G. The floorplan, the macros, the
pins, the spare lattice and every flow setting are release 2.2's, apart from the changes
below.

Placement
---------

The first layout of netlist I (run 65) met timing after the ECO, but its routed design
was far worse than release 2.2's rebuilt on the same machine:

=====================================  ================  ================
Figure                                 Release 2.2 (G)   Netlist I (65)
=====================================  ================  ================
global placement HPWL                  7.96 m            8.64 m
buffers of the repair after placement  11,004            15,367
global route demand, overflow          1,194,785, 1,745  1,335,137, 4,649
die area over 100 % of routing         3.8 %             6.8 %
routed setup before the ECO            +0.290 ns         -0.342 ns
slew misses before the ECO             32                76
=====================================  ================  ================

The overflow lies in the band between the two upper banks and their channel mouths, as
in release 2.2, but 2.5 times as high. We placed variants of the netlist to find the
cause, each through the repair after placement at the same thread count:

========================================================  ===========
Netlist                                                   HPWL (m)
========================================================  ===========
release 2.2 (G)                                           7.96
restart and bias, macro registers as in release 2.2       7.96
release 2.2 with the macro registers alone                7.97
macro registers and restart, bias as in release 2.2       8.17
macro registers and bias, no restart                      8.43
I (run 65)                                                8.64
I, synthesized after release 2.2's operator record        8.69
I, the enables cleared from a register in each bank       8.63
========================================================  ===========

No single change accounts for it, and none of these netlists could be taken anyway,
since the release needs all three changes. Netlist I was kept and the flow was made to
close it.

Runs
----

========  ==================================================  ==========================
Run       Change                                              Result
========  ==================================================  ==========================
65        netlist I, the committed flow                       setup +0.104 ns; sign-off
                                                              electrical fails, 7 data
                                                              pins over 0.85 ns (worst
                                                              2.157 ns)
66        the ECO in two passes, the second on the            one pin over: a spare
          extracted wires of the first                        flop's reset, 1.117 ns
67        slew repeaters where the rest of the path passes    data clean; one clock pin
          no macro                                            at 0.203 ns
68        tree builder aimed at 80 % of the clock bar         routed setup -0.697 ns,
                                                              248 slew misses; a clock
                                                              pin at 0.244 ns; not taken
69        three ECO passes; tree nets within 5 ps of the      slews pass; 46 leaves moved
          clock bar routed again                              up to 0.156 ns
70        tree nets over the clock bar alone routed again     a clock pin at 0.217 ns
71        no tree net routed again; a split tree net keeps    slews pass; 23 leaves moved
          all its far loads together                          up to 0.156 ns
72        tree nets held to 85 % of the clock bar on global   ``clk_core`` leaves within
          routes                                              50 ps; two ``clk_in``
                                                              leaves moved 0.105 ns and a
                                                              ``clk_in`` pin at 0.209 ns
73        nets still missing behind the largest driver split  clock gates' nets split:
          on the global routes too                            clock pins up to 0.477 ns;
                                                              not taken
74        the same for buffers of the largest size alone      the release layout: third
                                                              ECO pass has nothing to
                                                              repair, slews pass, every
                                                              leaf within 50 ps
========  ==================================================  ==========================

Runs 65 and 66. A single ECO pass judges the nets that it routes again by their
estimates. On this layout the router took several of them round long detours through the
congested band: a ``load_slew`` buffer of drive 2 on a 460 um run of the bank 0 address
read 2.157 ns once routed. A second pass on the extracted wires of the first mended them
all but one. That one was a spare flop's reset pin below bank 0's lower macro, fed from a
repeater that the split had put halfway across the bank channel above the macro, so that
its wire went 1.5 mm round.

Runs 67 to 71. With the split point taken on a path that passes no macro, the data pins
were clean, but each ECO pass also moved the tree. The timer holds a propagated tree's
pins to the data bar, so the ECO sees the clock bar only on some tree nets, and the
router of a later pass took up a 736 um level-2 net of a gated clock beside new
repeaters, whose far pins went from under 0.198 ns to 0.203 ns. Routing the tree nets
that miss again (runs 69 and 70) either moved many leaves or made that net worse. A
split of a tree net whose loads all lie far now moves them all (run 71). The ECO's
stronger drivers on five tree nets that had come out of routing over the clock bar still
moved 23 leaves by up to 0.156 ns, over the 50 ps that ``make clock-leaf-check`` allows.

Run 72. The repair on the global routes now holds the tree to 85 % of the clock bar, as
the tree builder aims by its placed estimates, so that the drivers are sized before the
routed design from which the leaf check counts. Every ``clk_core`` leaf then stayed
within 50 ps. The ECO still split a leaf net of ``clk_in`` whose buffer was already of
the largest size.

Runs 73 and 74. The split of run 71, applied on the global routes as well, also took the
exponent store's row clock gates, whose nets miss 85 % of the bar by design, and their
rows then read up to 0.477 ns behind the new buffers. Splitting only nets driven by a
buffer of the largest size (run 74) completed the tree before routing: nine nets were
split there, 46 misses went to the ECO, and its third pass found nothing to repair.

=====================================  ==========  ==========  ==========
Figure (slow corner unless marked)     Run 65      Run 71      Run 74
=====================================  ==========  ==========  ==========
setup, ``func``                        +0.104 ns   +0.117 ns   +0.101 ns
hold, fast corner                      +0.084 ns   +0.084 ns   +0.079 ns
worst data slew                        2.157 ns    0.832 ns    0.833 ns
worst clock slew                       not read    0.198 ns    0.194 ns
clock leaves over 50 ps                not read    23          0
final cells other than spares          101,392     not read    101,298
``clk_core`` skew, slow / fast         0.331 /     not read    0.426 /
                                       0.148 ns                0.179 ns
=====================================  ==========  ==========  ==========

Timing and slew are the flow's extraction (``make timing-report``, ``make slew-report``),
which sign-off's reads the same. The price of the tree repairs is skew: the splits on the
global routes put a buffer ahead of some leaves, and ``clk_core`` skew rose from 0.331 ns
(run 65) to 0.426 ns at the slow corner, over release 2.2's own target of 0.30 ns.
Release 2.2's targets for power, clock power, mean insertion and final cells stay missed
too (README, Targets and results).
