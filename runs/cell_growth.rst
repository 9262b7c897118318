Cell growth from synthesis to the ECO
=====================================

Netlist C has 86,178 standard cells. The layout of run 13 has 111,102 after the ECO, which
is the figure that sign-off reports as placed cells, read from the final DEF. Placement
itself ends at 96,957, and the clock tree stage adds most of the rest. This record puts
each of the 24,924 cells down to the step that added it, and tells which of them a limit
needs.

How it was measured
-------------------

``make cell-growth`` writes each stage database of the flow as a DEF into ``build/growth``
and runs ``scripts/cell_growth.py`` on them with the logs. The script sorts every cell by
its master and name: the netlist's own names, ties, port buffers (``input*``,
``output*``), the trees of ``flow/control_trees.tcl`` (``*_tree_l*``, ``*_tree_root``),
the clock tree (``clkbuf_*`` and the macro leaves ``*_clock*``), hold buffers
(``hold*``), setup buffers (``rebuffer*``, ``split*``), slew, capacitance and fanout
buffers (``fanout*``, ``load_slew*``, ``max_cap*``, ``wire*``), logic rebuilt by the setup
repair (``remap*``) and diodes. It fails on any cell outside these and on a stage file
or log that it cannot read (``make check-cell-growth``). The recipe was run by hand with
the flow's database tool at three threads, because the flow's own keys had changed under
other edits and ``make`` would have rebuilt the layout first.

Change in each stage
--------------------

Net change of the count, so a step that removes and adds cells of one kind shows only the
difference. Fill is listed apart. There are no tap cells on this kit.

======================== ========= ====== ====== ====== ====== ======== ====== ========
cause                    floorplan global place  clock  global route,   ECO    total
                                   place  repair tree   route  fill
======================== ========= ====== ====== ====== ====== ======== ====== ========
tie cells                +9,659    -12    -6,629                               +3,018
synthesized buffers      -2,383                  -1,727 -701                   -4,811
other synthesized cells                          -2,891 -3,102                 -5,993
port buffers                       +138   -1                                   +137
reset, scan enable trees                  +2,076                               +2,076
clock tree                                       +5,444                        +5,444
hold buffers                                     +885   +202            +1,530 +2,617
setup buffers            +2,776           -805   +5,918 +888            +1,141 +9,918
slew, cap, fanout                         +5,960 -2,010 +1,014                 +4,964
rebuilt logic                                    +3,144 +4,365                 +7,509
antenna diodes                                          +23    +22             +45
**all but fill**         +10,052   +126   +601   +8,763 +2,689 +22      +2,671 +24,924
fill (physical only)                                           +183,916 +762   +184,678
======================== ========= ====== ====== ====== ====== ======== ====== ========

The floorplan also swaps 10,792 flops for their scan twins, and the repairs resize 1,940,
2,138, 15,025, 9,681 and 3,359 cells in the stages that follow, which leaves the count
as it is.

Evidence from the logs
----------------------

::

    floorplan      [INFO RSZ-0042] Inserted 1309 tie sg13g2_tielo instances.
                   [INFO RSZ-0042] Inserted 8352 tie sg13g2_tiehi instances.
                   repair_timing -setup_margin 0.5 -hold_margin 0.1 ... -sequence unbuffer,sizeup,swap,vt_swap
                   [INFO RSZ-0094] Found 3012 endpoints with setup violations.
                   [INFO RSZ-0059] Removed 2383 buffers.
                   [INFO RSZ-0040] Inserted 2776 buffers.
    global place   [INFO RSZ-0027] Inserted 71 sg13g2_buf_1 input buffers.
                   [INFO RSZ-0028] Inserted 67 sg13g2_buf_1 output buffers.
    place repair   [INFO FLW-0941] Tree scan_en on scan_en: 11179 pins, 5 levels and a root buffer, 1603 buffers, 100 earlier repeaters removed.
                   [INFO FLW-0941] Tree u_rst_core_reset on _001956_: 3012 pins, 5 levels and a root buffer, 473 buffers, 706 earlier repeaters removed.
                   [INFO RSZ-0034] Found 664 slew violations.
                   [INFO RSZ-0035] Found 136 fanout violations.
                   [INFO RSZ-0036] Found 325 capacitance violations.
                   [INFO RSZ-0038] Inserted 5960 buffers in 4985 nets.
    clock tree     [INFO CTS-0018]     Created 5173 clock buffers.
                   [INFO CTS-0018]     Created 262 clock buffers.
                   [INFO RSZ-0094] Found 17441 endpoints with setup violations.
                   [INFO RSZ-0059] Removed 5016 buffers.
                   [INFO RSZ-0040] Inserted 7945 buffers.
                   [INFO RSZ-0032] Inserted 885 hold buffers.
    global route   [INFO RSZ-0036] Found 10 capacitance violations.
                   [INFO RSZ-0038] Inserted 542 buffers in 538 nets.
                   [INFO RSZ-0094] Found 7320 endpoints with setup violations.
                   [INFO RSZ-0059] Removed 2243 buffers.
                   [INFO RSZ-0040] Inserted 4449 buffers.
                   [INFO RSZ-0032] Inserted 202 hold buffers.
                   [INFO GRT-0015] Inserted 23 diodes.
    route          [INFO GRT-0015] Inserted 21 diodes.
                   [INFO GRT-0015] Inserted 1 diodes.
    ECO            [INFO FLW-0971] Routed design: setup -0.516 ns, hold -0.012 ns, 0 slew, 0 capacitance and 0 fanout misses
                   [INFO RSZ-0094] Found 6555 endpoints with setup violations.
                   [INFO RSZ-0040] Inserted 1141 buffers.
                   [INFO RSZ-0046] Found 115 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 1530 hold buffers.
                   [INFO FLW-0971] After the repair: setup -0.302 ns, hold 0.127 ns, 0 slew, 0 capacitance and 0 fanout misses

The placement log also reports 6,629 ties removed because a neighbouring tie serves their
loads, and 25 added where one tie held too many pins. The repairs after the tree report
1,789 and 3,049 rebuilt cones of logic, which is where the rebuilt cells come from.

Trials on the stage databases
-----------------------------

To tell the cells that a limit needs from the others, the committed scripts of three steps
were run again by hand in ``build/growth`` on the databases that they started from, once
as built and once with one setting changed. Each run as built gave the flow's own cell count exactly.

============================== ======================== ============================
step and setting               as built                 changed
============================== ======================== ============================
ECO, hold margin 0.1 to 0      1,530 hold buffers,      17 hold buffers,
                               hold +0.127 ns           hold +0.060 ns
ECO, setup margin 0.5 to 0     1,141 buffers,           1,726 buffers,
                               setup -0.302 ns          setup -0.348 ns
tree stage, setup margin 0.5   105,729 cells,           105,892 cells,
to 0                           setup -1.08 ns           setup -1.15 ns
placement slew, capacitance    5,960 buffers            5,839 buffers
and fanout repair, crosstalk
cures off
global route repair,           542 buffers              1,401 buffers
crosstalk cures off
============================== ======================== ============================

Timing in this table is the flow's own (placement estimates, or its extraction in the ECO),
not sign-off's.

Which cells a limit needs
-------------------------

Needed:

- The reset and scan enable trees (2,076, in place of 806 repeaters). A tree of fanout 8
  over the 11,179 scan enable pins and 3,012 reset pins needs at least 2,031 buffers.
- The clock tree (5,444). The fanout limit alone would allow about 1,550. The rest comes
  from the sink clusters of at most 60 um, which hold the skew within the tree builder's
  0.15 ns bound.
- The setup repair: setup buffers, rebuilt logic and the synthesized cells that these
  replace, together +6,623. The clock is missed by about 1 ns when the tree is built,
  and the 0.5 ns margin does not add to this: without it, the tree stage ended with 163
  more cells and the ECO with 585 more buffers, each at a worse slack.
- The slew, capacitance and fanout repair at placement, less its crosstalk cures. The
  library's limits (by default 2.51 ns, 0.3 pF and a fanout of 8) give 1,125 violations,
  many on nets of high fanout, and 5,839 buffers clear them.
- The hold buffers of the tree and global route stages (1,087), at least in part, and the
  45 antenna diodes.

Not needed by any limit:

- 1,513 of the ECO's 1,530 hold buffers, which only the 0.1 ns hold margin asks for. Without
  the margin the flow reads +0.060 ns of hold. Sign-off's fast corner was not run on that
  trial, so the margin stays until it is.
- 121 buffers of the placement repair against crosstalk, which no limit asks for.
- About 1,800 of the 3,020 ties. Every pin gets its own tie at the floorplan, so that the
  ties count in the outline, and the placement repair merges only neighbours. The ties
  serve 9,649 pins, 7,761 of them the reset pins of flops that have no reset in the RTL
  (every flop of the library has one). At fanout 8 they need 1,207 ties, but 1,989 ties
  serve a single pin.
- The 137 port buffers, which the flow puts on every port. The port environment in the
  constraints needs none.

Open:

- The global route repair buffers 538 nets although it reports only 10 capacitance
  violations. Turning its crosstalk cures off gave more buffers, not fewer, so their
  cause is not known.
- Names are given by the repairs and can be reused after a cell is removed, so the table
  counts the cells at each stage, not each cell's history.
