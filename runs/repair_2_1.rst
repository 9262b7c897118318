Design repair after placement, traced to its causes
===================================================

Release 2.0 (run 33) leaves the design repair after global placement 5,834 nets over a
limit less its margin, and the repair puts 7,283 buffers into 4,591 of them. The
architecture plan (section Release 2.1: clock tree and power, Direction) asks for these
nets to be traced to their cause and fixed there, and for the final block to stay within
89,500 cells. This record sorts the nets by cause, gives each fix that was tried and
its effect at placement, and says what was left.

How the nets were sorted
------------------------

We ran the placement stage of run 33 again on its own global placement, in a copy of its
flow folder, with a hook around the repair. The hook sources ``flow/pre_resize.tcl`` as
the flow does, so the reset and scan enable trees are built and the same nets are held.
Before the repair it writes each net over a limit less its margin with its driver, loads,
pin places, worst slew and capacitance, and after the repair it traces every new buffer
back to the net it was put on. The hook was a scratch script and is not kept in the
repository. The rerun gave the flow's own figures exactly::

    [INFO FLW-0944] Design repair, round 1: 5834 nets (5620 by slew, 497 by capacitance, 773 by fanout) over the limits less the margins, 68997 nets held.
    [INFO RSZ-0038] Inserted 7283 buffers in 4591 nets.

Each net was put under the first cause that fits, in the order of the table. A pin's
place is one of the middle band, the four bank channels, the spine north or south of the
band, or the strip beside a macro. A net crosses when its pins lie in two of these.

Causes
------

=================================================================== ====== ========
cause                                                               nets   buffers
=================================================================== ====== ========
synchroniser output (the ``clk_in`` reset, 15 pins)                 1      3
input port (``scan_in[11]``)                                        1      1
fanout over 8 at a register output                                  203    430
fanout over 8 at a gate output                                      569    2,292
crosses the band edge, a bank channel or the spine                  1,511  1,908
long wire inside the band or the spine (300 um or more)             2,317  2,385
short net (under 300 um)                                            1,232  263
all                                                                 5,834  7,282
=================================================================== ====== ========

One buffer of the 7,283 traced back to a net that the repair itself had made.

- **Fanout.** 418 of the 569 gate nets and 147 of the 203 register nets had 8 loads or
  fewer in the synthesized netlist. Synthesis had built their buffer trees, and the
  timing-driven global placement removed them with the other 2,036 synthesized buffers
  before it placed the block (``remove_buffers``). The repair builds these trees again.
  Most of the gate drivers are ``inv_1`` cells that synthesis put after a register, for
  example ``u_scan.recip_d[0]``, whose inverter drove 7 pins and a ``buf_2`` in the
  netlist and 14 pins after global placement.
- **Fanout that synthesis left.** 56 register nets were over 8 loads in the netlist
  already, most of them 9 to 16 (``u_parser.sample_data``, ``u_steering.read_data``, the
  lane operands ``a_re`` and ``a_im``, ``u_scan.recip_d``). A few registers reach hundreds
  of pins through an inverter or a gate: ``u_engine.exp_write_value`` (256 pins a bit),
  ``u_engine.shift_k`` (about 400 over four bits) and ``u_engine.step[2]`` (143).
  Synthesis leaves a net to the data pins of 16 registers or more to the layout.
- **Crossing nets.** These are the bank read registers into the band (256 nets, 425
  buffers), the post word and the fixed-point diagonal (462 nets, 512 buffers), the bank
  write data and the k-hat registers. 1,046 of them are driven by ``sdfrbpq_1``, half of
  these on wires of 718 to 1,242 um (half perimeter). The floorplan sets their length, so
  their buffers mend a placement and stay the repair's.
- **Long wires inside one place.** The band is 2,520 um wide and the four lanes stand two
  on each side of the post word. 1,746 of these nets have their loads spread over 300 um
  or more. In 571 the loads lie close together and the driver stands away from them, most
  often a single-size gate (``nand4_1``, ``a22oi_1``, ``xnor2_1``), placed next to its own
  inputs.
- **Short nets.** 1,121 of them are driven by a cell whose own input net also misses, so
  they carry its slew into a small load, and 973 got no buffer. 1,052 are driven by a cell
  that the library has in one size only (``a22oi_1``, ``a221oi_1``, ``o21ai_1``,
  ``nand4_1``, ``xnor2_1`` and others), so the repair cannot size it. 1,168 nets of all
  causes got no buffer, because a buffer or a larger cell before them mended their slew.
- **Margin.** 823 nets miss only the slew bar less the margin (0.765 to 0.85 ns). They
  took 528 buffers. They are counted under the causes above.

Fixes tried
-----------

Each trial ran ``make place FLOW_THREADS=4``, from synthesis where the netlist changed.
Placed cells are the components of ``build/flow/capon_bf.place.def`` (macros included),
and the placed WNS is the slow corner's, from ``3_detailed_place.rpt``. Four trials also
went on through ``make layout``.

- **Fanout bar in synthesis.** ``set_max_fanout 8`` on the design, which synthesis reads
  from the design alone, gave a netlist equal byte for byte to release 2.0's. Synthesis
  already builds its trees to 8 loads, and the ones it leaves are the register nets
  above. The setting was not kept.
- **Slew bar less the margin in synthesis.** A data bar of 0.765 ns in place of the
  constraints' 0.85 ns also gave an unchanged netlist (tried with the floorplan below).
- **Floorplan in synthesis.** Synthesis read release 2.0's floorplan DEF (die, pins,
  macros and regions), so that its wire estimate follows the real outline. It sized for
  the long wires, and its own worst slack (ideal clocks) went from -1.12 to -0.82 ns. The
  repair found 537 fewer nets and put in 179 fewer buffers, for 658 more synthesized
  cells. The DEF comes from an earlier layout, so this was not kept (see Not tried).
- **Copies of two registers.** ``shift_k`` drives the k-hat shifters of all four lanes,
  and ``step`` the rounders of all four lanes, two lanes on each side of the band. Each
  got one copy a lane in ``rtl/update_engine.sv`` (``shift_k_lane`` and ``step_lane``,
  36 flops behind the clock gates of their sources), so that no shift or step bit runs
  across the band. Synthesis keeps equal registers by its register settings, and a count
  of the copies after every synthesis (``scripts/register_copies.py``) refused a netlist
  with two copies joined and release 2.0's netlist, which has none. The locked testbench
  passed (12 of 12 runs) and ``make equiv`` proved the netlists equal to the RTL. The
  copies left the repair about where it was, and they were taken out again (see below).
- **Placed tree for the ``clk_in`` reset.** ``flow/control_trees.tcl`` built trees only
  for roots of 64 pins or more, so the 15 reset pins behind ``u_rst_in`` went to the
  repair. Every reset and scan enable root over the fanout limit now gets a placed tree,
  and no synchroniser output is copied (the design review, CP-5). This is kept.
- **Placement density.** ``PLACE_DENSITY`` of 0.70 in place of 0.60, which also shrinks
  the engine regions, since they take three quarters of it. It was not kept (see below).

Results
-------

At placement:

================================= ======== ======== ========== ======== ======== ======== ========
figure                            run 33   fanout   floorplan  copies,  copies,  tree,    tree,
                                           bar      in synth.  tree,    tree,    0.70     0.60
                                                               0.60     0.70              (kept)
================================= ======== ======== ========== ======== ======== ======== ========
synthesized cells                 75,841   75,841   76,499     74,427   74,427   75,841   75,841
nets over a limit less margin     5,834    5,834    5,297      5,350    4,876    5,745    5,833
  by slew                         5,620    5,620    5,055      5,028    4,528    5,536    5,619
  by capacitance                  497      497      530        447      448      473      497
  by fanout                       773      773      781        863      863      772      772
repair buffers                    7,283    7,283    7,104      7,199    6,813    7,208    7,281
nets given buffers                4,591    4,591    4,295      4,653    4,293    4,558    4,590
WNS before the setup repair (ns)  -1.150   -1.150   -1.100     -1.656   -1.993   -1.581   -1.150
WNS after the setup repair (ns)   +0.568   +0.568   +0.604     +0.570   +0.671   +0.632   -0.179
cells after placement             90,441   90,441   90,187     88,340   88,122   90,617   89,418
placed WNS, slow corner (ns)      +0.66    +0.66    +0.77      +0.62    +0.72    +0.80    +0.21
================================= ======== ======== ========== ======== ======== ======== ========

After routing and the ECO (``make layout``, then ``make timing-report``, ``make
cell-growth``, ``make utilization``, ``make clock-report``, ``make check-floorplan`` and
``make ci-place``), against run 33:

===================================== ========== ========== ========== ========== ==========
figure                                run 33     copies,    copies,    tree,      tree,
                                                 tree, 0.60 tree, 0.70 0.70       0.60 (kept)
===================================== ========== ========== ========== ========== ==========
final cells (89,500)                  95,008     93,432     93,470     95,611     96,550
final cell area, mm2 (1.432)          1.432      1.424      1.420      1.442      1.450
starting utilization (56.5 %)         56.04 %    55.82 %    55.82 %    56.04 %    56.04 %
utilization at global placement       55.7 %     55.4 %     55.4 %     55.7 %     55.7 %
routed setup, func, slow (ns)         +0.216     +0.127     +0.568     +0.124     +0.106
routed hold, func, fast (ns)          +0.073     +0.045     +0.074     +0.073     +0.071
global route overflow, tracks (edges) 82 (82)    not read   21 (21)    42 (41)    119 (119)
detailed route violations             0          0          0          0          0
macro clocks at or before registers   yes        no (2)     yes        yes        yes
``clk_core`` skew, slow (ns)          0.497      0.803      0.649      0.541      0.589
floorplan check of the placed block   pass       not run    pass       fails (1)  pass
===================================== ========== ========== ========== ========== ==========

Overflow is the global router's last report in ``5_1_grt.log``. The run 33 column is read
from its own databases and logs, copied from the release build.

The design repair's own change is small in every trial. The placed tree for the
``clk_in`` reset took 4 buffers where the repair had put 3, and the repair then found one
net fewer, as expected::

    [INFO FLW-0941] Tree u_rst_in_reset on _009881_: 15 pins, 2 levels and a root buffer, 4 buffers, 0 earlier repeaters removed.
    [INFO FLW-0944] Design repair, round 1: 5833 nets (5619 by slew, 497 by capacitance, 772 by fanout) over the limits less the margins, 68998 nets held.
    [INFO RSZ-0038] Inserted 7281 buffers in 4590 nets.

The setup repair that follows, however, took another course on this near-equal input. In
run 33 it inserted 10,250 buffers and removed 5,425, and ended at +0.568 ns. Here it
inserted 1,752, rebuilt 3,750 cones of logic and ended at -0.179 ns, and the block
finished with 1,542 more cells than run 33 and 0.11 ns less routed setup slack. A change
of a few cells before the setup repair thus moves the final count by more than a thousand
cells either way. No single run can tell a fix of a few hundred cells from that spread,
and the final figures in the tables are draws of it as much as results of the fixes.

Within that spread the trials still show two things:

- **Placement density.** Taken in pairs on the same netlist, 0.70 beat 0.60 almost
  everywhere. On release 2.0's netlist the repair found 88 fewer nets, the placed WNS rose
  from +0.21 to +0.80 ns, and the block ended with 939 fewer cells, 0.008 mm2 less cell
  area, 0.018 ns more routed slack and less overflow. On the netlist with copies the
  repair found 474 fewer nets and the block ended with 0.44 ns more routed slack and the
  macro clocks back in their band, for 38 more cells. Against run 33, though, the block on
  release 2.0's netlist ended with 603 more cells and 1.442 mm2, over the 1.432 mm2 of the
  release. Its placed layout also failed ``make check-floorplan`` (1): the repair had put
  a delay cell (``sg13g2_dlygate4sd1_1``, named ``load_slew``) on the scan path of chain 0
  after ``u_bank2.din[3]``, and the check follows a chain through buffers and inverters
  only, so it found 70 flops on chain 0 and 698 flops on no chain. The delay cell stands
  in the wire of the chain and does not cut it, but that was not traced further. The
  repair takes such delay cells for slew in every run (one in run 33, two in the kept
  state), and holding them off with ``set_dont_use`` around the repair did not keep them
  out. The density stays at 0.60 until the check or the repair is mended.
- **Copies.** With the copies the netlist has 36 more flops and 1,415 fewer logic cells
  (1.0 % less cell area). Synthesis draws its cells anew on any change of the text, so
  this is mostly a new draw and not the copies' doing. The repair found 484 fewer nets but
  90 more fanout misses, and placed timing before the setup repair was 0.5 ns worse. At
  0.60 the routed block then had two macro clocks of bank 1 arriving 0.036 and 0.029 ns
  after their earliest read registers, which ``make clock-report`` refuses, and the
  smaller netlist put global placement at 55.4 % of the core, under the 55.5 % that the
  floorplan check of ``make ci-place`` allows. The copies were therefore taken out again.

Synthesized trees held through global placement
-----------------------------------------------

One more trial ran in a scratch copy of the flow folder, on release 2.0's netlist with
the reset tree, at a density of 0.60. A script at the flow's hook before global placement
(``PRE_GLOBAL_PLACE_TCL``) set the 2,036 synthesized buffers don't-touch, so that global
placement kept them, and the hook after it released them before the project's second
global placement and scan stitch. Nothing of it is committed, because it needs a flow
script of its own::

    [INFO RSZ-0026] Removed 0 buffers.
    [INFO FLW-0944] Design repair, round 1: 4604 nets (4565 by slew, 272 by capacitance, 110 by fanout) over the limits less the margins, 72249 nets held.
    [INFO RSZ-0038] Inserted 4908 buffers in 4203 nets.

=========================================== ================ ================
figure                                      buffers removed  buffers held
                                            (kept state)
=========================================== ================ ================
nets over a limit less the margin           5,833            4,604
  by fanout                                 772              110
repair buffers (nets)                       7,281 (4,590)    4,908 (4,203)
cells after the design repair               86,085           85,702
WNS after the setup repair (ns)             -0.179           +0.494
cells after placement                       89,418           90,915
placed WNS, slow corner (ns)                +0.21            +0.54
=========================================== ================ ================

Holding the trees removes most fanout misses and 2,373 repair buffers. Since the 2,036
held buffers stay, the design repair leaves 383 cells fewer. The setup repair then again
took its own course, so the placed count says little either way. This is the largest cut
of the design repair that any trial found.

Not tried
---------

- **A floorplan for synthesis from the outline.** The floorplan trial used a DEF of an
  earlier layout. A DEF of the die, pins, macros and regions alone could be written by the
  floorplan script from the frozen outline and read by synthesis, so that the build keeps
  no file of an earlier run. It was not written.
- **Drivers moved to their loads.** 571 long nets have their loads together and the
  driver away. Moving a gate to its loads moves the long wire to its inputs, and no trial
  showed where that pays.
- **Further copies.** Registers that other work is changing, or whose file is not part of
  this change, were left alone: each bank's ``mux_rank`` in ``rtl/state_bank.sv`` (67 to
  71 rank mux selects, 12 to 14 buffers each, on the read path), ``u_scan.recip_d`` in
  ``rtl/steering_scan.sv`` and ``u_steering.read_data`` in ``rtl/steering_store.sv``.
  Copies of free-running registers such as the lane operands cost about 5 uW of clock
  power each and were not made.
- **Slew margin.** A smaller ``SLEW_MARGIN`` would drop the 823 nets that miss only the
  margin, but routing adds wire to every net, and the routed block of release 2.0 reached
  0.831 ns against the bar of 0.85 ns. It was left at 10 %.
- **Repeated runs.** Each setting was run once. The flow's only seed (``OR_SEED``) acts on
  detailed routing alone, so the spread of the final figures could be measured only by
  repeating each setting beside small changes of no function. That was not done, and the
  density is judged on two pairs only.
- Sign-off, power and the mutants were not run on any trial.
