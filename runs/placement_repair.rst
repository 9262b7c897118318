Design repair after placement
=============================

After global placement the flow builds the reset and scan enable trees and then runs
the design repair, which mends slew, capacitance and fanout misses on the placement
estimates and keeps a tenth of each slew bar in hand (0.765 ns of the data bar of
0.85 ns, ``SLEW_MARGIN`` in ``flow/config.mk``). The library's fanout limit is 8 and
its capacitance limits range from 0.3 pF up with the drive. In run 25 the repair put
1,251 buffers into 1,235 nets, where 335 nets missed a bar less its margin.

Runs
----

- Run 25 is the layout of release 1.1. Its placement stage was run again on its own
  global placement (same database, 8 threads) and gave the same log and report
  figures. The per-net figures below come from that rerun, read before and after the
  repair at the slow corner with the flow's corner estimates.
- Run 26 is commit ``fe4d473`` from run 25's synthesized netlist through
  ``make global-route`` with ``FLOW_THREADS=8``. Its global placement equals run 25's
  (the same database checksum in the flow's log), so everything from the placement
  repair on is the fix's doing. Two earlier runs, made before the last edits to the
  hook's comments, gave the same database checksums at every stage.

Misses before the repair
------------------------

Read from the timer's own checks after the trees and before the repair, clock nets
apart (they are ideal until the tree is built):

================================================== ==========
nets                                               run 25
================================================== ==========
over the data bar of 0.85 ns                       244
between the bar less the margin and the bar        91
over a capacitance limit                           0
over the fanout limit                              0
all that miss a bar less its margin                335
================================================== ==========

That is the repair's own count of slew violations in its log.

Cause
-----

We traced every buffer that the repair put in back to the net it was inserted on and
read that net's figures before the repair:

=================================================== ====== =======
net before the repair                               nets   buffers
=================================================== ====== =======
over the slew bar                                   207    208
between the bar less the margin and the bar         69     70
meets every limit, 7 or 8 loads                     895    911
meets every limit, 6 loads or fewer                 62     62
all                                                 1,233  1,251
=================================================== ====== =======

The log counts 1,235 nets because it also counts the output nets of buffers that it
chained. 957 buffered nets missed nothing. The 895 nets of 7 or 8 loads are within one
load of the fanout limit, carry 40 fF or more and had a slew of 0.05 to 0.76 ns. Of the
nets of 7 or 8 loads that meet every limit, none under 40 fF got a buffer, 720 of 1,581
between 40 and 60 fF did, and all but one of 176 above 60 fF did. No net of 6 loads got
a fanout buffer, up to 268 fF. The other 62 nets had a slew of 0.64 to 0.765 ns on long
wires, under the bar less the margin, and the repair buffered them for the wire that
routing may still add, on top of the margin that is kept for it.

A few of them, slow corner, before the repair:

=============================== ================== ===== ======== =========== ================
net                             driver             loads cap (fF) slew (ns)   buffers put in
=============================== ================== ===== ======== =========== ================
``u_engine.ctx_step[0][0]``     ``sdfrbpq_1``      8/8   61/300   0.398/0.85  1 ``buf_1``
``u_engine.ctx_step[0][1]``     ``sdfrbpq_2``      7/8   57/600   0.210/0.85  1 ``buf_2``
``u_engine.g_lane[0].b_re[0]``  ``sdfrbpq_2``      7/8   43/600   0.180/0.85  1 ``buf_1``
``_003286_``                    ``inv_1``          8/8   49/300   0.314/0.85  1 ``buf_1``
``net45052``                    ``inv_8``          8/8   214/2400 0.418/0.85  ``buf_8``, ``buf_2``
``net48459``                    ``inv_8``          4/8   318/2400 0.635/0.85  1 ``buf_2``
``u_bank0.din[7]``              ``sdfrbpq_2``      2/8   210/600  0.712/0.85  1 ``buf_2``
``net19216`` (a miss)           ``inv_4``          1/8   397/1200 1.513/0.85  1 ``buf_4``
=============================== ================== ===== ======== =========== ================

Each figure is given against its limit at that pin. This is the fault that release 1.1
found on the global routes, where nets of 7 or 8 loads were buffered by the repair's own
reading of the wires (``review_1_0.rst``, finding 4).

Trials on run 25's global placement, one setting at a time:

=================================================== ==========================
trial                                               buffers (nets)
=================================================== ==========================
as the flow runs it                                 1,251 (1,235)
slew margin 0                                       1,382 (1,343)
capacitance margin 0 / 50 %                         1,251 / 1,264 (1,248)
a design fanout limit of 16 (``set_max_fanout``)   1,251 (1,235)
optimiser's fanout setting 0 / 8, 9 or 100          1,251 / 1,255 (1,238)
longest unbuffered wire 5,000 um                    1,255 (1,239)
estimates that ignore the extraction rules          1,220 (1,204)
library fanout limit 9, trial copy of the Liberty   912 (899), 8-load nets only
library fanout limit 16, trial copy of the Liberty  326 (325)
nets that meet their limits held (the fix)          278 (276)
=================================================== ==========================

Only the library's fanout limit moves the 7 and 8 load nets. At a limit of 9 the repair
buffered the same 563 nets of 8 loads and none of 7, so the trigger follows the limit,
within one load of it. The library's limit of 8 stays: the Liberty is the kit's, and
every net must still meet it.

Fix
---

``flow/pre_resize.tcl`` is now the hook before the repair. It builds the trees as
before, then sorts the signal nets by the timer's own slew, capacitance and fanout
checks. Every net that meets each of its limits less the flow's margins is held
(don't-touch) while the repair runs and released after it, so the repair buffers and
sizes only at the nets that miss. Tie nets stay free, because the repair merges
neighbouring ties through them (6,587 removed in both runs). If a released net misses
after the repair, for example because its loads were sized up, a further round repairs
it, up to three rounds. The list of checks must hold as many violations as the timer
counts, or the step stops (seen to fail with the list cut to 100 pins: ``FLW-0943
report_check_types -max_slew listed 100 violations, the timer counts 962``).

Results at placement
--------------------

=================================================== ================= =================
figure                                              run 25            run 26
=================================================== ================= =================
nets over a bar less its margin before the repair   335               335
buffers put in (nets)                               1,251 (1,235)     278 (276)
buffers on nets that met every limit                973               0
cells sized                                         488               111
left after the repair (all on the trees, held)      2 nets, 13 pins   2 nets, 13 pins
worst data slew after the repair                    0.99 ns           0.99 ns
standard cells after the repair                     107,670           106,697
setup after the repair, worst / TNS (ns)            -0.43 / -59.60    -0.03 / -0.03
setup after detailed placement, worst / TNS (ns)    +0.09 / 0         +0.47 / 0
the same with the flow's corner estimates (ns)      -0.098 / -5.246   +0.275 / 0
worst data slew after detailed placement            1.306 ns          1.307 ns
the same with the flow's corner estimates           1.460 ns          1.461 ns
pins over 0.85 ns then, with the corner estimates   28                28
=================================================== ================= =================

Setup figures are the flow's stage reports (``3_resizer.rpt``,
``3_detailed_place.rpt``), whose worst path is at the slow corner. The line with the
corner estimates were timed by hand on ``3_place.odb`` at the slow corner after
``flow/corner_rc.tcl``, which the later stages source. The worst slew after the repair is at
the scan enable tree (``scan_en_tree_l1_113/A``). After detailed placement the worst is
``rebuffer14417/A`` in both runs: legalisation moves setup buffers of the global
placement, and the later stages mend these pins. The fix saves 973 cells and gains
0.38 ns of placed slack in the flow's report.

From the placement stage's log::

    run 25  repair_design -verbose -slew_margin 10 -match_cell_footprint
            [INFO RSZ-0039] Resized 488 instances.
            [INFO RSZ-0038] Inserted 1251 buffers in 1235 nets.
    run 26  [INFO FLW-0944] Design repair, round 1: 335 nets (335 by slew, 0 by capacitance, 0 by fanout)
              over the limits less the margins, 104231 nets held.
            repair_design -verbose -slew_margin 10 -match_cell_footprint
            [INFO RSZ-0039] Resized 111 instances.
            [INFO RSZ-0038] Inserted 278 buffers in 276 nets.
            [INFO FLW-0945] Design repair, round 1: 2 nets (2 by slew, 0 by capacitance, 0 by fanout)
              left, 0 of them held in the round.

Clock tree and global route
---------------------------

=================================================== ================= =================
figure                                              run 25            run 26
=================================================== ================= =================
clock tree: setup endpoints missing before repair   561               37
clock tree: worst / TNS after it (ns)               -0.96 / -41.41    -0.56 / -7.67
clock tree: hold buffers                            584               512
clock tree: standard cells                          110,701           109,925
global route: before its setup repair (ns)          -0.324 / -94.2    -0.432 / -75.4
global route: endpoints missing before it           865               652
global route: rebuilt logic cells after it          6,306             15,826
global route: hold buffers                          136               368
global route: slew misses left to the ECO           7 pins            8 pins
global route: worst / TNS (ns)                      +0.26 / 0         +0.28 / 0
global route: standard cells                        111,412           115,647
=================================================== ================= =================

The clock tree stage starts from far fewer setup misses and ends with 776 fewer cells.
On the global routes the worst path before the setup repair is 0.11 ns later in run 26,
though fewer endpoints miss and TNS is smaller, and the repair kept a rebuild of 5,464
cones of logic that it had tried and taken back in run 25. That adds about 9,500
rebuilt cells, and run 26 leaves global route with 4,235 cells more than run 25, at
about the same slack. This is the setup repair's choice on one path, not the placement
repair's, and it was not looked into further.

Not run
-------

- Detailed routing, the ECO, sign-off and the project's checks on the routed layout
  were not run on run 26, so its routed timing, hold, slew at sign-off and final cell
  count are not known.
- Of CI, only ``make ci-place check-flow-checks`` was run, in the clone. On commit
  ``fe4d473`` it passes in 523 s: synthesis ran again and gave the same netlist, so the
  flow's stages were kept. An earlier run of the same checks that also redid global
  placement passed as well (840 s), with the same database checksum as run 25. The
  change comes after global placement, so these checks could not have told it apart.
- The larger cell count of run 26 after global route was not traced beyond the log of
  its setup repair.

Release 2.0, runs 28 to 33
--------------------------

From run 28 on, timing-driven global placement keeps none of its own repair buffers, which
in run 27 came to 13,567 cells, many of them chains of small inverters with 1 ns slews
(``layout_2_0.rst``). The design repair after placement then meets the misses that the
placer used to buffer. In run 33 it finds 5,834 nets over the limits less the margins
(5,620 by slew, 497 by capacitance, 773 by fanout) and holds the 68,997 that meet them::

    [INFO FLW-0944] Design repair, round 1: 5834 nets (5620 by slew, 497 by capacitance, 773 by fanout) over the limits less the margins, 68997 nets held.
    [INFO RSZ-0038] Inserted 7283 buffers in 4591 nets.
    [INFO FLW-0945] Design repair, round 1: 2 nets (2 by slew, 0 by capacitance, 0 by fanout) left, 1 of them held in the round.

That is 7,283 buffers in 4,591 nets for 5,834 nets that miss, and no net that misses no
limit is buffered. Placement and its repair together add 14,600 cells in run 33 (75,841 to
90,441, after ties and the scan trees), against 19,770 in run 25.
