Cell growth from synthesis to the ECO
=====================================

The synthesized netlist of run 21 has 87,900 standard cells. The layout of run 21 has
110,879 after the ECO, read from the final DEF. Global placement ends at 107,372, the
repair after it takes the count back to 101,085, and the clock tree and global route
stages add most of the rest. This record puts each of the 22,979 added cells down to the
step that added it, and tells which of them a limit needs.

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
or log that it cannot read (``make check-cell-growth``). On run 21 every flow stage was
kept as built, so the target only read the layout.

Change in each stage
--------------------

Net change of the count, so a step that removes and adds cells of one kind shows only the
difference. Fill is listed apart. There are no tap cells on this kit.

======================== ========= ======= ====== ====== ====== ======== ==== ========
cause                    floorplan global  place  clock  global route,   ECO  total
                                   place   repair tree   route  fill
======================== ========= ======= ====== ====== ====== ======== ==== ========
tie cells                +9,659    -12     -6,617                             +3,030
synthesized buffers      -936      -4,644         -731   -135                 -6,446
other synthesized cells                           -2,255                      -2,255
port buffers                       +150    -1                                 +149
reset, scan enable trees                   +2,088                             +2,088
clock tree                                        +5,537                      +5,537
hold buffers                                      +618   +704            +378 +1,700
setup buffers            +1,173    +14,082 -2,569 -9     +1,887               +14,564
slew, cap, fanout                          +812   -309   +1,403               +1,906
rebuilt logic                                     +2,706 -9                   +2,697
antenna diodes                                                  +9            +9
**all but fill**         +9,896    +9,576  -6,287 +5,557 +3,850 +9       +378 +22,979
fill (physical only)                                            +179,948 -145 +179,803
======================== ========= ======= ====== ====== ====== ======== ==== ========

The floorplan also swaps 10,792 flops for their scan twins. The repairs resize 809 cells
at the floorplan and 5,171, 299, 6,356, 7,206 and 52 in the global placement, place
repair, clock tree, global route and ECO stages, which leaves the count as it is.

Against run 13 (netlist C, 86,178 cells to 111,102) two settings changed the picture.
The hold margin went from 0.1 ns to 0.05 ns (``flow/config.mk``), so the hold buffers
total 1,700 instead of 2,617 and the ECO adds 378 instead of 1,530. Timing-driven global
placement now keeps its own repair, so most setup buffers arrive at global placement, and
the repair after placement needs 812 slew, capacitance and fanout buffers instead of
5,960.

Evidence from the logs
----------------------

::

    floorplan      [INFO RSZ-0042] Inserted 1309 tie sg13g2_tielo instances.
                   [INFO RSZ-0042] Inserted 8352 tie sg13g2_tiehi instances.
                   repair_timing -setup_margin 0.1 -hold_margin 0.05 ... -sequence unbuffer,sizeup,swap,vt_swap
                   [INFO RSZ-0094] Found 3012 endpoints with setup violations.
                   [INFO RSZ-0059] Removed 936 buffers.
                   [INFO RSZ-0040] Inserted 1173 buffers.
    global place   [INFO RSZ-0026] Removed 2677 buffers.
                   [INFO RSZ-0027] Inserted 71 sg13g2_buf_1 input buffers.
                   [INFO RSZ-0028] Inserted 67 sg13g2_buf_1 output buffers.
                   [INFO GPL-0107] Timing-driven: repair_design delta area: 71877.459 um^2 (+10.47%)
    place repair   [INFO FLW-0941] Tree scan_en on scan_en: 11179 pins, 5 levels and a root buffer, 1609 buffers, 2049 earlier repeaters removed.
                   [INFO FLW-0941] Tree u_rst_core_reset on _002380_: 3012 pins, 5 levels and a root buffer, 479 buffers, 521 earlier repeaters removed.
                   [INFO RSZ-0034] Found 27 slew violations.
                   [INFO RSZ-0036] Found 8 capacitance violations.
                   [INFO RSZ-0038] Inserted 812 buffers in 777 nets.
    clock tree     [INFO CTS-0018]     Created 5246 clock buffers.
                   [INFO CTS-0018]     Created 282 clock buffers.
                   [INFO RSZ-0094] Found 1039 endpoints with setup violations.
                   [INFO RSZ-0059] Removed 4325 buffers.
                   [INFO RSZ-0040] Inserted 4126 buffers.
                   [INFO RSZ-0032] Inserted 618 hold buffers.
    global route   [INFO RSZ-0038] Inserted 1802 buffers in 1792 nets.
                   [INFO RSZ-0094] Found 2184 endpoints with setup violations.
                   [INFO RSZ-0059] Removed 1804 buffers.
                   [INFO RSZ-0040] Inserted 3148 buffers.
                   [INFO RSZ-0032] Inserted 704 hold buffers.
    route          [INFO GRT-0015] Inserted 9 diodes.
    ECO            [INFO FLW-0971] Routed design: setup -0.438 ns, hold 0.031 ns, 0 slew, 0 capacitance and 0 fanout misses
                   [INFO RSZ-0046] Found 6 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 378 hold buffers.
                   [INFO FLW-0971] After the repair, new wires estimated: setup 0.103 ns, hold 0.067 ns, 0 slew, 0 capacitance and 0 fanout misses

The placement log also reports 6,617 ties removed because a neighbouring tie serves their
loads, and 43 added where one tie held too many pins. The repair after the tree reports
1,531 rebuilt cones of logic, which is where the rebuilt cells come from. The 12 port
buffers beyond the 138 above are the ones that the scan stitch puts at the scan outputs.

Trials on the stage databases of run 13
---------------------------------------

To tell the cells that a limit needs from the others, the committed scripts of three steps
were run again by hand on the stage databases of run 13, once as built and once with one
setting changed. Each run as built gave the flow's own cell count exactly. They were not
repeated on run 21.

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
not sign-off's. Since these trials the hold margin has gone to 0.05 ns, and the crosstalk
cures have been turned off in the router's settings.

Which cells a limit needs
-------------------------

Needed:

- The reset and scan enable trees (2,088, in place of 2,570 repeaters). A tree of fanout 8
  over the 11,179 scan enable pins and 3,012 reset pins needs at least 2,031 buffers.
- The clock tree (5,537). The fanout limit alone would allow about 1,550. The rest comes
  from the sink clusters of at most 60 um, which hold the skew within the tree builder's
  0.15 ns bound.
- The setup repair: setup buffers, rebuilt logic and the synthesized cells that these
  replace, together +8,560. Most of it now comes in at global placement. Run 15 met setup
  without timing-driven placement, by less (+0.061 ns against +0.115 ns in run 16), so
  part of these buffers buys margin rather than meeting the limit. How large a part was
  not measured.
- The 149 port buffers. Sign-off's electrical check wants every port to meet a buffer.
- The slew, capacitance and fanout repair at placement (812 buffers for 27 slew and 8
  capacitance violations), the hold buffers of the tree and global route stages (1,322),
  at least in part, and the 9 antenna diodes.

Not needed by any limit:

- The 378 hold buffers of the ECO, which only the 0.05 ns margin asks for. The routed
  design read +0.031 ns of hold in the flow before them. Sign-off was not run without
  them, so the margin stays until it is.
- About 1,800 of the 3,032 ties. Every pin gets its own tie at the floorplan, so that the
  ties count in the outline, and the placement repair merges only neighbours. The ties
  serve 9,649 pins, 7,761 of them the reset pins of flops that have no reset in the RTL
  (every flop of the library has one). At fanout 8 they need 1,207 ties, but 1,980 ties
  serve a single pin.

Open:

- The global route repair buffers 1,792 nets (1,802 buffers) without reporting any slew,
  capacitance or fanout violation, and the crosstalk cures are off. Release 1.1 found the
  cause (the repair buffers nets of 7 or 8 loads by its own reading of the wires) and no
  longer runs that repair on global routes; in run 25 the global-route stage adds 711
  cells instead of 3,850 (``review_1_0.rst``, finding 4). This record is of run 21.
- Names are given by the repairs and can be reused after a cell is removed, so the table
  counts the cells at each stage, not each cell's history.
