Clock tree choice, balance and power recovery
=============================================

Run 86 met release 2.2's skew and final-cell figures but drew 61.84 mW over the whole
workload run, against release 2.2's 60.92 mW, and its ``clk_core`` tree had 10 to 14
levels and 11.17 mW of clock network. Runs 87 to 92 start from run 86's placement (draw
5 of netlist I, the same in every run) and change the clock tree stage and what follows
it. Run 93 is the committed flow.

The tree builder's two forms
----------------------------

The tree stage was run alone on run 86's placement, each time with the committed
arguments but one. The figures are the builder's own for ``clk_core`` (levels, wire)
and the clock group's power on placed estimates at the slow corner, with the timer's
default activities (both clocks' trees, clock gates included):

================================  ========  =========  ==============  ====================
Change                            Levels    Wire (um)  Clock network   Form
                                                       (mW)
================================  ========  =========  ==============  ====================
none (buffer distance 750 um)     9 to 13   340,536    12.2            deeper
spare group 82's flops on         8 to 9    324,998    10.8            usual
``clk_core``
buffer distance 450 um            12 to 14  330,266    12.1            usual
buffer distance 600 um            10 to 12  322,718    11.4            usual
buffer distance 675 um            9 to 11   324,513    11.4            usual
buffer distance 825 um            8 to 10   322,744    11.5            usual
buffer distance 900 um            9 to 10   327,112    11.0            usual
buffer distance 1050 um           9 to 13   333,984    12.1            deeper
buffer distance 1200 um           9 to 13   333,802    12.1            deeper
cluster span 90 um                9 to 10   323,064    11.3            usual
cluster span 110 um               9 to 11   327,657    11.2            usual
cluster size 10                   9 to 12   330,348    11.7            usual
================================  ========  =========  ==============  ====================

In its deeper form the builder also built the ``clk_in`` tree with 8 to 11 levels
against 6 (``tools/README.rst`` names its message). Which inputs tip it was not
found: three of the twelve settings tried took it, with no order in the distances.
Raising the builder's skew bound to 0.22 or 0.30 ns made its skew larger (251 and 299 ps
at 900 um against 214 ps), so the bound stays at 0.15 ns.

The flow now builds the tree at 600, 750 and 900 um (``CTS_BUF_DISTANCES``), each in a
flow variant of its own from the same placement, and keeps the one whose clock network
draws least on placed estimates after the tree stage (``flow/post_cts.tcl``,
``scripts/tree_choice.py``). On run 86's placement it keeps 900 um (11.003 mW against
11.399 and 12.200 mW). The three trees take about two minutes in all.

The balance
-----------

Run 87 took the 900 um tree by hand through the committed flow. Its first balance pass
split two tree nets that routing had put over the clock bar; the second put in delay
cells against the later branch; and the third found three pins over the bar, two of them
at the inputs of the second pass's delay cells and one beside them, which it split as the
last pass. The tree ended at 0.310 ns of skew at the slow corner. On the second pass's
input the net of one such delay cell read 0.148 to 0.166 ns, and after the pass, with a
``sg13g2_buf_8`` in place of the load ahead of which it went and the net routed anew,
0.177 to 0.201 ns. A trial on the same database showed the timer following such a change
on the standing extraction: a ``sg13g2_buf_1`` there read 0.161 ns and a
``sg13g2_buf_16`` 0.175 ns at its input.

``flow/clock_balance.tcl`` now keeps a size-up ahead of the latest register, or a delay
cell, only where the worst load of the net ahead stays within the slew aim (0.17 ns) or
no worse than before, and the flow runs a fourth pass, which balances what the third
splits. A new net's routing can still take it over the bar.

Hold and power
--------------

The tree stage repaired hold on the builder's unbalanced tree (523 buffers in run 88),
though the balance then moves the clock pins. It now repairs setup alone, and hold is
repaired in the ECO once the tree is balanced. The ECO also makes cells on paths with
slack to spare smaller, on extracted wires, then repairs setup to the margin again
(``flow/eco.tcl``); the global routes' estimates read late, and their recovery leaves
slack that only extraction shows.

Runs 87 to 92
-------------

All runs start from run 86's placement. Power is sign-off's power check over the whole
workload run (``signoff run --only power``); skew, levels and mean insertion come from
``make clock-report`` (router's extraction), cells from ``make cell-growth``, and setup
and hold from the ECO's last report on extracted wires. Runs 87 to 90 ran at 8 threads;
the ECO of runs 91 and 92 at 6.

====  ==========================================  =========  ===========  ========  ======
Run   Change from run 86                          Skew       Final cells  Power     Setup /
                                                  slow (ns)               (mW)      hold
                                                                                    (ns)
====  ==========================================  =========  ===========  ========  ======
87    tree at 900 um by hand                      0.310      not read     61.20     not
                                                                                    read
88    the tree choice (900 um), the balance       0.275      98,585       61.14     +0.111
      within the slew aim, a fourth pass                                            /
                                                                                    +0.088
89    run 88 with a setup margin of 0.05 ns from  not read   98,821                 +0.065
      the global routes on                                                          /
                                                                                    +0.088
90    run 88 with hold repaired in the ECO alone  0.284      98,040       60.49     +0.120
                                                                                    /
                                                                                    +0.081
91    run 88 with the ECO's power recovery        0.275      98,251       60.26     +0.017
                                                                                    /
                                                                                    +0.076
92    runs 90 and 91 together                     0.285      97,983       59.84     +0.033
                                                                                    /
                                                                                    +0.075
====  ==========================================  =========  ===========  ========  ======

Runs 88 and the full flow from synthesis with the new ``flow/config.mk`` gave the same
final DEF (sha256 ``001e44a1ffc587a6...``): the draws took draw 5 again and the tree
choice 900 um. In run 88 the second balance pass put in 76 delay cells, after the
first pass's two splits made a branch 0.1 ns later; the fourth pass found nothing to do.
Its tree has 9 to 11 levels and a mean insertion of 1.965 ns. The tree stage's and the
global routes' setup repairs changed more cells than for run 86's tree (the global routes
added 2,933 cells against 1,207), and run 88 missed the final-cell figure.

A smaller setup margin (run 89) did not make the global routes' repair smaller (+2,959
cells). Repairing hold in the ECO alone (run 90) put 1,494 hold buffers there against
1,326 in all in run 88, and the global routes then added 2,121 cells. The ECO's power
recovery (run 91) sized 9,409 cells, 7,801 of them down, left 0.017 ns of setup on
extracted wires and needed 408 hold buffers in the ECO where run 88 needed 742.

Power by kind of cell, from the instance table of sign-off's power check (mW). Clock
tree: the tree's buffers, delay cells and split buffers; buffers and inverters: all
others; logic: every other standard cell, fill and taps included; flops include their
clock pins. Release 2.2's column is its own layout (commit ``2c5c0fc``) through the same
check. The classes are sorted by cell and instance names, not by ``make power-report``'s
walk of the clock network, so the clock tree here differs from that report's figure:

==================  ===========  ======  ======  ======  ======  ======
Cells               Release 2.2  Run 86  Run 88  Run 90  Run 91  Run 92
==================  ===========  ======  ======  ======  ======  ======
flops               22.08        22.32   22.28   22.25   22.20   22.18
logic               14.87        14.81   14.97   14.68   14.50   14.34
buffers, inverters  12.14        11.63   12.10   11.75   11.78   11.51
clock tree          9.65         10.89   9.63    9.63    9.63    9.63
clock gates         0.22         0.22    0.22    0.22    0.22    0.22
macros              1.89         1.89    1.89    1.89    1.89    1.89
hold buffers        0.07         0.08    0.06    0.07    0.05    0.06
total               60.92        61.84   61.14   60.49   60.26   59.84
==================  ===========  ======  ======  ======  ======  ======

The flops of the four engine lanes draw 0.17 mW more in switching than in release 2.2,
on 2,124 flops of the same names; release 2.4's RTL changed the engine's arithmetic, and
whether the activity or the wire of their outputs makes the difference was not read.

Run 93
------

Run 93 is the committed flow (commit 6d82a2c) built by ``make signoff`` on a clean clone.
Its synthesis gave netlist I byte for byte, the draws took draw 5, the tree choice took
900 um, and its final DEF equals run 92's (sha256 ``b11669dbad819c2b...``), the ECO of
run 92 having run at 6 threads and run 93's at 8. Its balance passes: the first split
one tree net over the clock bar; the second sized up two buffers and put in 145 delay
cells; the third found two pins over the bar (one at a new delay cell's input) and split
one net; the fourth sized up one buffer, put in 6 delay cells and left one branch outside
the window. The ECO's power recovery sized 7,016 cells, 5,994 of them down, its setup
repair then sized 125, and its hold repair put in 1,402 buffers.

=====================================  ==============  ==============  ============
Figure                                 Run 86          Run 93          Release 2.2
=====================================  ==============  ==============  ============
tree at buffer distance                750 um          900 um          750 um
global route cells added               +1,207          +2,121
hold buffers                           1,659           1,437           1,424
final cells other than spares          98,305          97,983          97,480
power, whole workload run              61.84 mW        59.84 mW        60.92 mW
clock network, sign-off                11.17 mW        9.90 mW         9.93 mW
``clk_core`` skew, slow / fast         0.255 /         0.285 /         0.258 /
                                       0.095 ns        0.119 ns        0.115 ns
``clk_core`` mean insertion, slow      1.961 ns        1.965 ns        1.984 ns
``clk_core`` levels                    10 to 14        9 to 11         9 to 11
``clk_in`` levels, spread slow         8 to 11,        6,              not read
                                       0.183 ns        0.133 ns
setup / hold, sign-off                 +0.106 /        +0.034 /        +0.303 /
                                       +0.082 ns       +0.075 ns       +0.081 ns
worst data / clock slew                0.839 /         0.808 /         0.835 /
                                       0.197 ns        0.191 ns        0.191 ns
clock leaves moved in the ECO          -6.5 to         -6.9 to         -7.9 to
                                       +11.4 ps        +9.2 ps         +7.1 ps
=====================================  ==============  ==============  ============

Power and the clock network (the clock group of its power table) are sign-off's power
check; the rest comes from ``make clock-report``, ``make cell-growth``, ``make
slew-report`` and ``make clock-leaf-check`` on the build of the same sign-off.

The sign-off of run 93 (``make signoff SIGNOFF_ARGS="--record -j 14"`` at a7b335d, with
the hand-off views rebuilt from this layout committed) gave SIGNOFF PASS with 30 checks
passed, and every own check passed; the release run on the same build at d55114f passed
too (``release.rst``). An excerpt of the sign-off's report::

    PASS  slack        60 of 60 items passed, 295 s
    PASS  clocks       24 of 24 items passed, 498 s
    PASS  power        4 of 4 items passed, 723 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  lvs          11 of 11 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 3611 s
    figures: ... power_mw=59.836 period_ns=8.51 setup_slack_ns=0.034491 hold_slack_ns=0.075356 ...
    SIGNOFF PASS capon_bf: 30 passed; not applicable: frozen, levels, faults, record
