Runs
====

Back-end runs of ``capon_bf`` from placement to GDS. Timing is the flow's own
(``constraints/flow.sdc``, slow corner for setup, fast for hold) unless marked
as sign-off. Overflow is the global router's, in tracks, after its last repair.
DRC counts the detailed router's violations. Area is standard cells without
fill, and utilization is cells plus macros over the core; from run 44 on both leave
the spare cells out.

The netlists are trial syntheses of the engine as it was being cut down: A has
102,188 cells, B 92,919 and C 86,178 (12 scan chains). D is the frozen RTL
synthesized at high effort and aimed at 93 % of the period: 87,900 cells in
runs 20 and 21 (sign-off's synth_cells), where run 15's record gives 87,353. E is
release 2.0's frozen RTL with the state streamed from the banks, 75,314 cells (75,841 as
released). F is release 2.1's RTL with the coarse clock gates, 75,513 cells. G is release 2.2's RTL
with the scan's fine gates on the free-running clock, 75,579 cells. H is G with release
2.3's restart added in metal on the routed layout of run 62. I is release 2.4's RTL, with
the restart, the wider bias round-up and the macro registers without asynchronous clear,
75,535 cells. From
run 14 on, timing is read from the flow's OpenRCX extraction of the routed DEF,
which equals sign-off's (``parasitics.rst``).

=== ======= ============ ========== ========== ======== ======== ===== ================ ====================
Run Netlist Stage        WNS (ns)   TNS (ns)   Hold     Overflow DRC   Area, util       Record
=== ======= ============ ========== ========== ======== ======== ===== ================ ====================
1   A       placement    -5.96      -5,728                                  55.9 %      `<control_trees.rst>`_
2   A       clock tree   -3.19      -1,420     repaired                                 `<clock_tree.rst>`_
3   A       clock tree   -3.77      -3,132     repaired                                 `<control_trees.rst>`_
4   B       clock tree   -1.27                 repaired                                 `<clock_tree.rst>`_
5   B       global route -1.58                          2,129                           `<routing.rst>`_
6   B       route, GDS   -1.49      -1,959     +0.01    3,113    0                      `<routing.rst>`_
7   B       ECO, GDS     -0.81                 +0.04    1,116    0                      `<routing.rst>`_
8   B       ECO, GDS     -0.79                 +0.01             0                      `<clock_tree.rst>`_
9   B       ECO, GDS     -0.80      -1,200     +0.13    407      0     1.74 mm2, 60.0 % `<eco.rst>`_
10  C       ECO, GDS     -0.24      -61        +0.14    33       0     1.62 mm2, 58.9 % `<signoff_partial.rst>`_
11  C       ECO, GDS     -0.24      -69        +0.13    103      0     1.65 mm2, 59.5 % `<signoff_full.rst>`_
12  C       ECO, GDS     -1.11      -1,454     +0.11             0     1.65 mm2, 59.5 % `<signoff_full.rst>`_
13  C       ECO, GDS     -0.24      -69        +0.11    103      0     1.65 mm2, 59.5 % `<signoff_full.rst>`_
14  C       ECO, GDS     -0.428                +0.108            0                      `<parasitics.rst>`_
15  D       ECO, GDS     +0.061     0          +0.123            0                      `<parasitics.rst>`_
16  D       ECO, GDS     +0.115     0          +0.127   428      0                      `<parasitics.rst>`_
17  D       global route                                ~46,000                         `<engine_placement.rst>`_
18  D       global route                                ~46,000                         `<engine_placement.rst>`_
19  D       ECO, GDS     +0.112     0                   86       0                      `<engine_placement.rst>`_
20  D       ECO, GDS     +0.101     0          +0.070   247      0     1.66 mm2, 59.7 % `<engine_placement.rst>`_
21  D       ECO, GDS     +0.105     0          +0.071   95       0     1.66 mm2, 59.7 % `<engine_placement.rst>`_
22  D       ECO, GDS     +0.161     0          +0.070   53       0                      `<review_1_0.rst>`_
23  D       ECO, GDS     +0.222     0          +0.071   53       0                      `<review_1_0.rst>`_
24  D       ECO, GDS                                    53       0                      `<review_1_0.rst>`_
25  D       ECO, GDS     +0.123     0          +0.062   41       0                      `<review_1_0.rst>`_
26  D       global route +0.28      0          repaired 39                              `<placement_repair.rst>`_
27  E       ECO, GDS     +0.106     0          +0.070   76       0                      `<outline_2_0.rst>`_
28  E       ECO, GDS     +0.128     0          -0.035            0                      `<layout_2_0.rst>`_
29  E       ECO, GDS     +0.248     0          +0.041            0                      `<layout_2_0.rst>`_
30  E       ECO, GDS     +0.375     0          +0.073            0                      `<layout_2_0.rst>`_
31  E       ECO, GDS     +0.207     0          +0.072            0                      `<layout_2_0.rst>`_
32  E       clock tree                                                                  `<layout_2_0.rst>`_
33  E       ECO, GDS     +0.216     0          +0.073   54       0     1.43 mm2, 59.4 % `<layout_2_0.rst>`_
34  E       ECO, GDS     +0.158     0          +0.070                                   `<layout_2_1.rst>`_
35  E       global route                                                                `<layout_2_1.rst>`_
36  E       ECO, GDS     +0.160                +0.077                                   `<layout_2_1.rst>`_
37  E       ECO, GDS     +0.143                +0.080                                   `<layout_2_1.rst>`_
38  F       ECO, GDS     +0.163                +0.089                                   `<layout_2_1.rst>`_
39  F       ECO, GDS     +0.106                +0.078                                   `<layout_2_1.rst>`_
40  F       ECO, GDS     +0.126                +0.079                                   `<layout_2_1.rst>`_
41  F       ECO, GDS     +0.099     0          +0.082            0                      `<layout_2_1.rst>`_
42  F       ECO, GDS     +0.102                -0.024                                   `<layout_2_1.rst>`_
43  F       ECO, GDS     +0.092     0          +0.066            0     1.44 mm2, 59.6 % `<layout_2_1.rst>`_
44  F       ECO, GDS     +0.155     0          +0.079                                   `<layout_2_2.rst>`_
45  G       ECO, GDS                0                                                   `<layout_2_2.rst>`_
46  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
47  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
48  G       ECO, GDS     +0.124     0          +0.087                                   `<layout_2_2.rst>`_
49  G       ECO, GDS     +0.100     0          +0.069                                   `<layout_2_2.rst>`_
50  G       clock tree                                                                  `<layout_2_2.rst>`_
51  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
52  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
53  G       clock tree                                                                  `<layout_2_2.rst>`_
54  G       clock tree                                                                  `<layout_2_2.rst>`_
55  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
56  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
57  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
58  G       ECO, GDS     +0.117     0          +0.064                                   `<layout_2_2.rst>`_
59  G       ECO, GDS     +0.117     0          +0.065                                   `<layout_2_2.rst>`_
60  G       ECO, GDS     +0.155     0          +0.075                                   `<layout_2_2.rst>`_
61  G       ECO, GDS     +0.304     0          +0.081                                   `<layout_2_2.rst>`_
62  G       ECO, GDS     +0.303     0          +0.081                  1.46 mm2, 60.1 % `<layout_2_2.rst>`_
63  G       ECO, GDS                                                                    `<layout_2_2.rst>`_
64  H       metal ECO    +0.303     0          +0.081            0     1.46 mm2, 60.1 % `<restart_2_3.rst>`_
65  I       ECO, GDS     +0.104     0          +0.084   4,649    0                      `<layout_2_4.rst>`_
66  I       ECO, GDS                                                                    `<layout_2_4.rst>`_
67  I       ECO, GDS                                                                    `<layout_2_4.rst>`_
68  I       ECO, GDS                                                                    `<layout_2_4.rst>`_
69  I       ECO, GDS                                                                    `<layout_2_4.rst>`_
70  I       ECO, GDS                                                                    `<layout_2_4.rst>`_
71  I       ECO, GDS     +0.117     0          +0.084                                   `<layout_2_4.rst>`_
72  I       ECO, GDS                                                                    `<layout_2_4.rst>`_
73  I       ECO, GDS                                                                    `<layout_2_4.rst>`_
74  I       ECO, GDS     +0.101     0          +0.079   4,649    0     1.50 mm2, 60.9 % `<layout_2_4.rst>`_
75  I       ECO, GDS     +0.095     0          +0.081   3,957                           `<placement_draws.rst>`_
76  I       ECO, GDS                                                                    `<placement_draws.rst>`_
77  I       ECO, GDS                                                                    `<placement_draws.rst>`_
78  I       ECO, GDS                                                                    `<placement_draws.rst>`_
79  I       ECO, GDS     +0.116     0          +0.073                                   `<placement_draws.rst>`_
80  I       ECO, GDS     +0.125     0          +0.078                                   `<placement_draws.rst>`_
81  I       ECO, GDS     +0.152     0          +0.081                                   `<placement_draws.rst>`_
82  I       ECO, GDS     +0.112     0          +0.067                                   `<placement_draws.rst>`_
83  I       ECO, GDS     +0.102     0          +0.075                                   `<placement_draws.rst>`_
84  I       ECO, GDS                                                                    `<placement_draws.rst>`_
85  I       ECO, GDS     +0.169     0          +0.087                                   `<placement_draws.rst>`_
86  I       ECO, GDS     +0.106     0          +0.082            0     1.46 mm2, 60.0 % `<placement_draws.rst>`_
87  I       ECO, GDS                                                                    `<tree_choice.rst>`_
88  I       ECO, GDS     +0.111     0          +0.088                                   `<tree_choice.rst>`_
89  I       ECO, GDS     +0.065     0          +0.088                                   `<tree_choice.rst>`_
90  I       ECO, GDS     +0.120     0          +0.081                                   `<tree_choice.rst>`_
91  I       ECO, GDS     +0.017     0          +0.076                                   `<tree_choice.rst>`_
92  I       ECO, GDS     +0.033     0          +0.075                                   `<tree_choice.rst>`_
93  I       ECO, GDS     +0.034     0          +0.075            0     1.43 mm2, 59.5 % `<tree_choice.rst>`_
=== ======= ============ ========== ========== ======== ======== ===== ================ ====================

What changed from run to run:

1. Stock repairs on the reset and ``scan_en`` nets.
2. Reset and scan enable trees; stock clock tree, which spent 1.06 ns of skew.
3. Skew bounded; the repair after the tree rebuilt the open reset tree.
4. Trees kept from the repairs; macro clock leaves.
5. First global route: overflow in the die margin beside the macros.
6. Margin closed; first detailed route, final report and GDS.
7. Buffers at macro pins kept by the pins; clock gates off the ``clk_in`` port.
   The ECO of runs 7 and 8 read the constraints as before the tree and padded
   the input ports; its figures are its own (``runs/eco.rst``).
8. Macro clock buffers held in their channels by region (offsets -0.10 to +0.10 ns).
9. Regions removed before the tree (skew 159 ps); ECO reads the constraints as
   after the tree. Sign-off slack, electrical and clocks: see the record.
10. Current RTL with 12 scan chains.
11. Setup repairs after the tree aim 0.5 ns beyond zero; extraction with the
    technology LEF's cut resistances. Sign-off: -0.43 ns setup at the slow
    corner, DRC, LVS, IR drop, clocks and electrical rules pass.
12. The committed flow settings alone, from a clean build: the tree builder's
    skew bound had been given on the command line only, and without it the
    routed block read -1.11 ns in the flow and -1.47 ns at sign-off.
13. The skew bound joins the settings (``tools/tools.mk``); the layout equals
    run 11 and sign-off reads -0.429 ns again.
14. The flow reads sign-off's parasitics at each corner, and its setup figure
    is the ``func`` mode's; margin 0.1 ns. The miss stays: it is logic depth.
15. Synthesis at high effort, aimed at 93 % of the period (netlist D).
16. Timing-driven global placement.
17. Engine regions (store in the middle band, lanes beside it) kept through
    global placement: overflow, stopped at global route.
18. As 17 with other region densities: overflow, stopped.
19. The regions only seed global placement and are then released.
20. Committed settings with a hold margin of 0.05 ns, from a clean build. Three
    own checks fail: five scan outputs without buffers, one macro clock
    0.022 ns late, and the utilization read after timing-driven buffering.
21. A buffer at each stitched scan output, macro clock leaves of buf_2 and up,
    starting utilization read at the floorplan (56.30 %). Every own check passes.

22. Release 1.1 constraints: capture mode, slew bars of 0.85 ns (data) and 0.2 ns
    (clocks) in every mode, reset removal timed in the flow; a clock tree of
    ``buf_4`` to ``buf_16`` with 100 um clusters; no design repair on global routes
    without a miss. It still ran for 22 misses and buffered 2,044 nets.
23. Misses on global routes get stronger drivers; the rest go to the ECO. Two
    nets stayed over their bar: the reset tree's top net and one clock net.
24. The ECO splits nets whose driver is already the largest; it split the reset
    tree's top net at a poor place, and that net stayed over. Timing not read.
25. The reset and scan enable trees cap the span of their upper levels at 1,500 um.
    No pin over either bar. Overflow from run 22 on is the router's final figure
    (GRT-9038); run 21 reads 70 on that figure.
26. The design repair after placement holds every net that meets its limits less
    the margins: 278 buffers for 335 misses, where run 25 put in 1,251. Taken
    through global route only.
27. Release 2.0's outline, netlist E (``outline_2_0.rst``).
28. Global placement keeps none of its repair buffers; setup repair on the placed
    design. With the bank regions kept through legalization, placed -2.75 ns; with
    them removed before it, +0.66 ns. Macro clocks aimed 0.13 ns ahead: four late.
29. Macro clock taps within 200 um; tree nets at double width; tree buffer distances
    of 300 and 600 um, and 600 um with a tighter slew aim. Figures are the 600 um run.
30. A buffer at the channel mouth for clock loads inside a channel.
31. Mouth buffers on both sides of the mouth: no pin over either slew bar.
32. Macro clock taps with a new fallback. Stopped after the tree.
33. Taps beyond 200 um weighed 0.1 ns against nearer ones; committed settings.
34. A buffer at each bank channel's mouth before the tree is built; no mouth buffers
    after it. Sign-off timing from partial sign-off runs.
35. Setup repair after placement without buffers. Taken through global route only.
36. Ties of pins within 40 um joined at global placement.
37. Run 36 with the flow's setup margin at 0.05 ns. Cells only.
38. Netlist F with the coarse clock gates. Power and slack checks from a partial sign-off run.
39. Clock gates copied among their loads before the tree.
40. Run 39 with the ECO's leaf buffers sized towards the median arrival; taken back.
41. Run 39 with a placed tree on the ``clk_in`` reset. Timing from a partial sign-off run.
42. The copies taken out. Hold from partial sign-off (-0.024 ns, fast corner).
43. The ECO's slew split by direction; the release layout of release 2.1. Timing from its
    sign-off on a clean clone.
44. 157 spare groups on netlist F.
45. Netlist G, release 2.2's RTL with the scan's fine gates on the free-running clock. The
    FIFO split between the west edge and the spine.
46. The FIFO, parser, configuration registers and output stream held in regions.
47. Spare clocks by the group's nearest registers. The exponent store moved to the top.
48. The exponent store held by the clock pin. 100,133 final cells.
49. The FIFO's read side held in a region of its own; 159 groups.
50. Macro clock taps of nearby registers. Read at the tree only.
51. Macro clock trials less than 0.06 ns ahead taken last. Steering macro 0.200 ns late.
52. The ECO moves a late macro clock up its branch; it found no branch in the band.
53. Far taps weighed 1.0 ns. Read at the tree only.
54. Taps across a channel mouth counted far. Read at the tree only.
55. Late and early trials weighed 0.5 ns; the ECO moved the steering macro's tap.
56. The clock slew fix: macro pins in their channel's branch, dead leaves removed,
    builder slew limit.
57. Buffer distance 900 um.
58. Buffer distance 750 um.
59. The ECO's slew split halfway to the far loads.
60. Channel mouth buffers on the reset and scan enable trees when they are built.
61. The same once the tree cells are legal.
62. The ECO's slew split along a path clear of the macros; the release layout of release
    2.2. Timing from the flow's extraction.
63. Spare flops kept out of the tree builder and hung on the nearest leaf after it. Power
    from a partial sign-off run; not taken.
64. Release 2.3's restart made in metal on run 62 with 16 spare gates. Timing from the
    flow's extraction, which sign-off's slack check then read the same.
65. Netlist I with the committed flow. Seven data pins over the slew bar at sign-off.
66. The ECO in two passes. One spare flop's reset pin over the bar.
67. ECO repeaters on a path clear of the macros. One clock pin at 0.203 ns.
68. Tree builder aimed at 80 % of the clock bar. Not taken.
69. Three ECO passes, tree nets near the clock bar routed again. 46 leaves moved.
70. Tree nets over the clock bar routed again. A clock pin at 0.217 ns.
71. A split tree net keeps its far loads together. 23 leaves moved.
72. The tree held to 85 % of the clock bar on the global routes.
73. Splits on the global routes, clock gates included. Not taken.
74. Splits on the global routes behind buffers alone; the release layout of release 2.4.
    Timing from the flow's extraction.
75. Timing weights of the second global placement capped at 2. 99,888 final cells, but
    five clock leaves moved 0.115 ns in the ECO and 13 tree levels. Not taken.
76. Run 75 with the tree evened out after it is built. Skew 0.468 ns. Not taken.
77. Run 75 without the tree splits on the global routes. Skew 0.392 ns, 98,976 final
    cells, 13 leaves moved in the ECO. Not taken.
78. Run 75 with the tree builder bound to 0.10 ns of skew. Routed skew 0.506 ns. Not taken.
79. Netlist I as synthesized, timing weights capped at 2, no tree splits on the global
    routes, the tree balanced on extracted wires. Skew 0.229 ns, 98,806 final cells.
80. Placement draws, draw 5 taken. Skew 0.276 ns, 98,621 final cells, 62.41 mW, 13 levels.
81. Run 80 with spare group 82 on ``clk_core`` before the tree, a trial. 8 to 10 levels.
82. Run 80 with setup alone repaired on the global routes. 98,280 final cells.
83. Draws judged by their cells after the tree. A late tree (2.068 ns mean). Not taken.
84. Run 81 with setup alone on the global routes. 97,803 final cells.
85. Run 84 with smaller cells where setup allows. 60.95 mW.
86. The committed flow from a clean clone. Skew 0.255 ns, 98,305 final cells, 61.84 mW,
    10 to 14 levels.
87. Run 86's placement with the tree at a buffer distance of 900 um. Skew 0.310 ns after
    the last balance pass split three pins' nets. 61.20 mW. Not taken.
88. The tree built at three distances and the one of least clock network power kept
    (900 um), the balance held within the slew aim, a fourth pass. Skew 0.275 ns, 9 to
    11 levels, 61.14 mW, 98,585 final cells. Not taken.
89. Run 88 with a setup margin of 0.05 ns from the global routes on. 98,821 final cells.
    Not taken.
90. Run 88 with hold repaired in the ECO alone. 98,040 final cells, 60.49 mW.
91. Run 88 with cells made smaller in the ECO on extracted wires. 60.26 mW, setup
    +0.017 ns.
92. Runs 90 and 91 together. 97,983 final cells, 59.84 mW, skew 0.285 ns.
93. The committed flow from a clean clone, the same layout as run 92. Timing from sign-off.
    Skew 0.285 ns, 9 to 11 levels, 97,983 final cells, 59.84 mW.

Release 1.0 rebuilt run 21 from a clean clone of commit 93a1cdf (``make signoff``,
``make handoff``, ``signoff run --release``): the same routed DEF, SIGNOFF PASS in both
sign-off runs, every own check passing (``release.rst``).
