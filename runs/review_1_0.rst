Findings of the release 1.0 review
==================================

Release 1.1 keeps the RTL, the function, the outline, the macros and the pins of
release 1.0, and changes the constraints and the physical flow. Each finding below
is shown on the layout of release 1.0 (run 21, rebuilt byte for byte from commit
``16cd669``, routed DEF sha256 ``8eecdbf5c03f8c49...``) and on the layout of release
1.1 (run 25, routed DEF sha256 ``098d3d51bef1a937...`` before fill). Runs 22 to 24 are
the steps between them (``README.rst`` in this folder). Timing is sign-off's where so
marked and otherwise the flow's own report of the routed block (``make
timing-report``), which extracts the routed DEF as sign-off does.

1. Scan capture
---------------

The capture mode (``constraints/capture.sdc``) holds ``scan_mode`` at 1 and
``scan_en`` at 0, runs both clocks at 40 ns, and times each reset pin as an input of
its own domain with 40 % of the period outside the block. Recovery and removal are
then checked at every register that the synchroniser bypass reaches, 3,012 reset
pins of ``clk_core`` registers and the ``clk_in`` registers behind ``rst_in_n``. The
FIFO crossing keeps its functional bound of 8.51 ns and no hold check, with the
tester pulsing one clock per capture cycle (``doc/integration.rst``, Scan).

The flow's constraints now time removal from the reset pins, with no time outside
the block at the least, so that the hold repair covers the bypass at the fast
corner; before, they had a false path for hold from both pins.

Before, the layout of run 21 timed with the new constraints (``signoff run --only
timing`` and ``--only crossings,sdc``): the sdc, constrained, exceptions, clocks and
crossings checks pass in all three modes, and so does slack:

=============================== =================== ===================
``capture``, sign-off           run 21              run 25
=============================== =================== ===================
setup, slow corner              +2.840 ns           +2.827 ns
hold and removal, fast corner   +0.055 ns           +0.077 ns
hold and removal, typ. / slow   +0.115 / +0.225 ns  +0.140 / +0.252 ns
reset removal, fast corner      +0.055 ns           +0.122 ns
reset recovery, slow corner     +19.35 ns           +18.82 ns
=============================== =================== ===================

On run 21 the least hold slack in ``capture`` at the fast corner was the removal of
``rst_in_n`` at its synchroniser's first stage, 0.016 ns under the functional hold. On
run 25, after the flow's hold repair with removal timed, the reset pins' least removal
slack is 0.122 ns (``rst_in_n`` at the second stage), and the least hold slack of the
mode is the functional one. Capture setup is bound by the FIFO crossing's 8.51 ns, as in
``shift``. The only check that failed on run 21 was electrical, on the new slew bars
(finding 2).

2. Data slew
------------

Every mode now sets ``set_max_transition 0.85`` on the design and ``0.2 -clock_path``
on the clocks, with the reasons in ``constraints/func.sdc``: 0.85 ns is a tenth of
the ``clk_core`` period, and at the slow corner the scan flop's setup time grows by
about a third of the data slew; 0.2 ns keeps the clock slews at the typical corner,
which sign-off holds to 0.15 ns at the clock pins, near 0.13 ns. The flow repairs to
them from placement on: timing-driven global placement and the repair after it read
the bars from the flow's constraints, and that repair keeps a tenth of each bar in
hand (``SLEW_MARGIN``). After global routing and in the ECO, nets that miss get a
stronger driver of the same function (``flow/slew_repair.tcl``), and the ECO splits
a net whose driver is already the largest. The reset and scan enable trees cap the
span of their upper levels at 1,500 um, since in run 23 the reset tree's level-4
buffer drove four level-3 buffers in the four quarters of the die (0.70 pF of wire,
0.98 ns at their inputs).

``make slew-report`` (``flow/slew_report.tcl``), slow corner, ``func``, extracted:

========================= ================ ========== ========== ========== =========
layout                    data pins (nets) worst data clock pins worst     source
                          over 0.85 ns     slew (ns)  over 0.2   clock (ns)
========================= ================ ========== ========== ========== =========
run 21 (release 1.0)      6,560 (2,139)    1.884      97 (17)    0.280     own report
run 22                    2 (1)            1.116      not read   0.151     own report
run 23                    1 (1)            0.982      2 (1)      0.213     own report
run 25 (release 1.1)      0 (0)            0.844      0 (0)      0.197     own report
========================= ================ ========== ========== ========== =========

Run 22's report still counted the clock tree's inner nets as data; from run 23 on a
pin on a net of the clock network is held to the clock bar, as the timer does.
Sign-off's electrical check on run 25 passes in all three modes at all three corners
(28 of 28 items).

The worst setup path of release 1.0 (``u_engine.word_valid[0][2]`` to
``u_engine.g_lane[3].b_im[5]``), slow corner, ``func``:

=============================== ============ ============
figure                          run 21       run 25
=============================== ============ ============
slew at the D pin               1.504 ns     0.291 ns
load of the last ``nand3_1``    110 fF       25 fF
library setup time              0.649 ns     0.411 ns
slack                           +0.104 ns    +1.480 ns
=============================== ============ ============

The worst path of run 25 runs from ``u_engine.chain_time[2]`` to
``u_engine.g_lane[3].a_re[0]``: its launch clock arrives at 2.145 ns and its capture
clock at 1.823 ns, and their common part credits 0.056 ns. Its largest slew is
0.768 ns.

3. Clock tree depth
-------------------

The tree of release 1.0, read level by level by ``make clock-report`` (slow corner):
``clk_core`` reached its sinks through 12 to 16 cells (mean 13.4). Levels 1 to 3 were
a chain of single cells from the port (``inv_16``, ``inv_8``, ``inv_16``); from there
the trunk branched about in two at each level (4, 6, 10, 20, 65 cells), with
inverters, ``buf_1`` and ``buf_2`` cells from level 5 down to the leaves (for
example 10 ``buf_1`` at level 8 and 29 at level 9). The clock gates stood at levels 8
to 12. 3,658 leaf cells drove 10,256 sinks, 2.8 a leaf, since the registers behind
each gate are clustered apart and clusters of 60 um seldom fill. Where it turns back
on itself, as wire that a cell adds on the way from its driver to the centre of the
sinks below it: at most 318 um a cell at level 4 and 192 to 353 um at levels 6 to
14, in all 74,000 um over 5,625 cells, about 13 um a cell, so the detours were not
the cause of the depth.

From that reading the tree is built of ``buf_4``, ``buf_8`` and ``buf_16`` alone,
with ``buf_4`` at the leaves, ``buf_16`` at the root and no inverters, and its sink
clusters may span 100 um (``flow/config.mk``, ``tools/tools.mk``). The tree builder
takes its slew aim from the clock bar of finding 2.

``make clock-report`` on the routed, extracted layouts:

============================ ===================== =====================
figure                       run 21 (release 1.0)  run 25 (release 1.1)
============================ ===================== =====================
``clk_core`` levels          12 to 16, mean 13.4   9 to 11, mean 10.9
``clk_core`` insertion, slow 1.591 / 1.800 / 1.994 1.702 / 1.975 / 2.146
(min / mean / max, ns)
``clk_core`` skew, slow      0.403 ns              0.444 ns
``clk_core`` insertion, fast 0.702 / 0.786 / 0.930 0.739 / 0.857 / 0.924
``clk_core`` skew, fast      0.228 ns              0.185 ns
``clk_in`` levels            8 to 9                5 to 6
``clk_in`` insertion, slow   0.875 / 0.898 / 0.932 0.934 / 1.086 / 1.110
``clk_in`` skew, slow        0.057 ns              0.176 ns
cells above the leaves       ``buf_1``, ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``
                             ``inv_1`` to ``inv_16`` and the clock gates alone
clock tree cells             5,537                 3,678
leaf cells                   3,658                 2,750
hold buffers, whole flow     1,700                 1,201
============================ ===================== =====================

The tree is three to five levels shallower, has no weak cell above the leaves and
1,859 fewer cells, and the flow needs 499 fewer hold buffers. Its insertion delay is
not smaller: a buffer is two inverting stages where the old tree used single
inverters, and the tree now aims at a looser slew, so each level takes longer; the
mean ``clk_core`` insertion at the slow corner rose by 0.175 ns. The skew figure of
this report spans every sink, gated and free branches alike; the tree builder's
bound of 0.15 ns applies within the tree. Setup at the slow corner in ``func`` went
from +0.104 ns to +0.124 ns at sign-off, and hold at the fast corner from +0.071 ns to
+0.077 ns.

4. Repair with no violation
---------------------------

On the global routes of release 1.0 the design repair (the flow's
``repair_design_helper``) reported no slew, capacitance or fanout miss and still
buffered 1,792 nets with 1,802 buffers, named ``fanout*``. Trials on run 21's
clock-tree database, global-routed again with the flow's layer settings:

==================================================== ======================
trial                                                buffers put in
==================================================== ======================
as the flow runs it (slow corner loaded)             1,093
fanout limit set to 8 in the optimiser's settings    1,055
a design fanout limit of 16                          1,090
slew and capacitance margins 0                       1,090
each part of the router's sign-off settings off      1,090
estimates that ignore the extraction rules           1,531
==================================================== ======================

Before the repair the estimates showed 0 slew, 0 capacitance and 0 fanout misses.
The nets it buffers carry 7 or 8 loads and meet every bar with room to spare (for
example ``u_bank3.mux_rank``: 8 loads, 0.262 ns of slew against 2.5 ns); 5,714 nets
have exactly 8 loads. The count follows the wire estimates, not a bar or a margin:
the repair buffers by its own reading of the wires. With the slew bars it buffered
2,044 nets for 22 misses in run 22.

The flow no longer runs that repair on global routes
(``flow/pre_route.tcl``): nets that miss get stronger drivers, and the few misses
that are left, mostly clock nets that the estimates read slower than extraction,
go to the ECO on the extracted wires. The ECO's own design repair, on routed nets,
resized one cell in run 22.

Cells added by the global-route stage (``make cell-growth``):

============================================ ============ ============
global-route stage                           run 21       run 25
============================================ ============ ============
slew, capacitance and fanout buffers         +1,403       -100
setup buffers                                +1,887       +1,130
hold buffers                                 +704         +136
all cells                                    +3,850       +711
============================================ ============ ============

5. Cells
--------

``make cell-growth``, standard cells without fill:

=============================== ============ ============
stage                           run 21       run 25
=============================== ============ ============
synthesis                       87,900       87,900
floorplan                       97,796       98,252
global placement                107,372      113,596
placement (after its repair)    101,085      107,670
clock tree                      106,642      110,701
global route                    110,492      111,412
final, after the ECO            110,879      111,899
=============================== ============ ============

Timing-driven global placement now repairs to the slew bars, and added 20,209 setup
and slew buffers where it added 14,082; the later stages add 4,229 cells where they
added 9,794. The final count is 1,020 higher.

Sign-off
--------

The whole sign-off of run 25 from a clean clone (``release.rst``) gives SIGNOFF PASS in
``func``, ``shift`` and ``capture`` at every corner. Setup at the slow corner in ``func``
is +0.124 ns (release 1.0: +0.104 ns), hold at the fast corner +0.077 ns (+0.071 ns), and
the clock pin slew at the typical corner 94.4 ps against sign-off's 150 ps (55.9 ps).
