Design repair after placement, traced to its causes
===================================================

Release 2.0 (run 33) leaves the design repair after global placement 5,834 nets over a
limit less its margin, and the repair puts 7,283 buffers into 4,591 of them. The
architecture plan (section Release 2.1: clock tree and power, Direction) asks for these nets to be traced to
their cause and fixed there, and for the final block to stay within 89,500 cells. This
record sorts the nets by cause, gives each fix that was tried and its effect at
placement, and says what was left.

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
  ``u_engine.shift_k`` (about 400 over four bits) and ``u_engine.step[2]`` (143). Synthesis
  leaves a net to the data pins of 16 registers or more to the layout.
- **Crossing nets.** These are the bank read registers into the band (256 nets, 425
  buffers), the post word and the fixed-point diagonal (462 nets, 512 buffers), the bank
  write data and the k-hat registers. 1,046 of them are driven by ``sdfrbpq_1``, half of
  these on wires of 718 to 1,242 um (half perimeter). The floorplan sets their length, so their
  buffers mend a placement and stay the repair's.
- **Long wires inside one place.** The band is 2,520 um wide and the four lanes stand two
  on each side of the post word. 1,746 of these nets have their loads spread over 300 um
  or more. In 571 the loads lie close together and the driver stands away from them, most
  often a single-size gate (``nand4_1``, ``a22oi_1``, ``xnor2_1``), placed next to its own
  inputs.
- **Short nets.** Most carry the slew of a missed net before them into a small load, and
  1,052 of them are driven by a cell that the library has in one size only
  (``a22oi_1``, ``a221oi_1``, ``o21ai_1``, ``nand4_1``, ``xnor2_1`` and others), so the
  repair cannot size it. 1,168 nets of all causes got no buffer, because a buffer or a
  larger cell before them mended their slew.
- **Margin.** 823 nets miss only the slew bar less the margin (0.765 to 0.85 ns). They
  took 528 buffers. They are counted under the causes above.

Fixes
-----

Each trial ran ``make place FLOW_THREADS=4`` from synthesis. Placed cells are the
components of ``build/flow/capon_bf.place.def`` (macros included), and the placed WNS is
the slow corner's, from ``3_detailed_place.rpt``.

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
  now has one copy a lane in ``rtl/update_engine.sv`` (``shift_k_lane`` and
  ``step_lane``, 36 flops), loaded by the same clock gate as its source, so that no
  shift or step bit runs across the band. Synthesis keeps equal registers (its register
  settings, in ``tools/``), and ``scripts/register_copies.py`` counts the copies in the
  netlist after every synthesis. It fails if a copy has lost a flip-flop: ``make
  check-register-copies`` joins one copy into another in a copy of the netlist and sees it
  refused, and release 2.0's netlist, which has no copies, is refused as well. The copies
  sit behind the clock gates of their sources, so they take the clock only in the cycles
  in which those load. This is the count that the design review asks for in CP-5.
- **Placed tree for the ``clk_in`` reset.** ``flow/control_trees.tcl`` built trees only for
  roots of 64 pins or more, so the 15 reset pins behind ``u_rst_in`` went to the repair.
  Every reset and scan enable root over the fanout limit now gets a placed tree, and no
  synchroniser output is copied (the design review, CP-5).

Results at placement
--------------------

====================================== ============ ============ ============ ============
figure                                 run 33       fanout bar   floorplan    copies and
                                                                              reset tree
====================================== ============ ============ ============ ============
synthesized cells                      75,841       75,841       76,499       74,427
nets over a limit less the margin      5,834        5,834        5,297        5,350
  by slew                              5,620        5,620        5,055        5,028
  by capacitance                       497          497          530          447
  by fanout                            773          773          781          863
repair buffers (nets)                  7,283        7,283        7,104        7,199
                                       (4,591)      (4,591)      (4,295)      (4,653)
placed WNS before the setup repair     -1.150 ns    -1.150 ns    -1.100 ns    -1.656 ns
cells after placement                  90,441       90,441       90,187       88,340
placed WNS, slow corner                +0.66 ns     +0.66 ns     +0.77 ns     +0.62 ns
====================================== ============ ============ ============ ============

The fanout bar gave release 2.0's netlist byte for byte, and the placement stage then gave
run 33's figures again, which also shows that the stage repeats at 4 threads. The
floorplan trial is not kept. The last column is the committed state, with the copies in
the RTL and the tree for the ``clk_in`` reset::

    [INFO FLW-0941] Tree u_rst_in_reset on _009445_: 15 pins, 2 levels and a root buffer, 4 buffers, 0 earlier repeaters removed.
    [INFO FLW-0944] Design repair, round 1: 5350 nets (5028 by slew, 447 by capacitance, 863 by fanout) over the limits less the margins, 68049 nets held.
    [INFO RSZ-0038] Inserted 7199 buffers in 4653 nets.

With the copies the netlist has 36 more flops and 1,415 fewer logic cells, 1.0 % less
cell area (1.078 mm2). Synthesis draws its cells anew on any change of the text, by about
2 % either way, so most of that change, and the 2,101 fewer cells after placement, are a
new draw and not the copies' doing. Growth from synthesis to placement went from 14,600
to 13,913 cells. The repair count fell by 484 nets and 84 buffers, but the fanout misses
rose by 90, and placed timing before the setup repair is 0.5 ns worse, though the setup
repair mends it to within 0.04 ns of run 33. The copies leave the
cell count of the repair about where it was. They keep the shift and step bits off the
wires across the band, which the setup repair and the routed block would have to show.

The locked testbench passes on the RTL with the copies (``make bench``, 12 of 12 runs),
and ``make equiv`` proves the synthesized netlist equal to the RTL and the netlist after
global placement equal to the synthesized one (21 s).

Not tried
---------

- **Keeping the synthesized trees.** Most fanout misses are trees that synthesis built and
  global placement removed. The synthesized buffers could be held (don't-touch) by a
  script at the flow's hook before global placement (``PRE_GLOBAL_PLACE_TCL``), which runs
  before they are removed, and released before the repair. Whether the placer then puts
  them where the repair adds no more was not tried.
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
- The routed block, the clock tree, power and sign-off were not run on any trial, and the
  final cell count and area of the committed state are therefore not known.
