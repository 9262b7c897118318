Integration notes
=================

``capon_bf`` is a hard block of 2,540.16 x 1,814.40 um. The receiver top places four
copies of it, and each copy owns a quarter of the 1,024 range gates. A copy takes the
down-converter's stream on its west edge and sends Capon powers to the moment estimator
from its east edge. ``clk_core``, the resets and the scan ports are on the south edge,
and the supplies are straps on TopMetal1. The copies share no signal. What the ports
carry is specified in the *Interface specification*, section *Ports*. These notes say
what the top must provide and what it may assume.

These notes and the committed hand-off views are those of release 2.4. It keeps the
outline, ports, pin edges, clocks and modes of releases 2.0 to 2.3, so the pin order file
is unchanged. Its layout is run 93, which replaced its earlier layouts (runs 74 and 86),
so a top timed against an earlier layout must take the new Liberty models and abstract.

The figures below were measured on the routed layout of run 93, which the committed flow
builds, or come from its sign-off, as each says. Where a figure of release 2.1 (run 43)
is kept beside one of release 2.4, it says so.

Pins
----

All signal pins sit on the die edge and are 0.2 x 0.72 um. The north edge has no pins.
Positions are pin centres in the block's own coordinates, from the pin order file that
the hand-off writes from the routed DEF of run 93. The pins have not moved since
release 2.0.

===========================  =====  =========  ============================================
Pins                         Edge   Layer      Position (um)
===========================  =====  =========  ============================================
``s_axis_*``, ``clk_in``     west   Metal3     y = 666.12 to 1,148.28, ``clk_in`` at 903.42
``m_axis_*``                 east   Metal3     y = 724.50 to 1,162.98
``clk_core``                 south  Metal4     x = 1,270.08
resets, scan, test controls  south  Metal4     x = 984.96 to 1,555.20
``VDD``, ``VSS``             top    TopMetal1  34 straps each (see *Supplies and layout*)
===========================  =====  =========  ============================================

On the west edge ``clk_in`` sits between ``s_axis_tdata[32]`` and ``s_axis_tdata[33]``, so
that its tree starts in the middle of the FIFO's write side. The data pins run upward
in bit order, followed by ``s_axis_tlast``, ``s_axis_tready`` and ``s_axis_tvalid``. The
east edge has the same order without a clock. On the south edge, from west to east,
come chain 11 (``scan_in[11]``, ``scan_out[11]``), ``rst_in_n``, chains 0 to 4, then
``rst_core_n``, ``clk_core``, ``scan_en`` and ``scan_mode``, then chains 5 to 10. Each
chain's ``scan_in`` and ``scan_out`` are neighbours. The pin order file of the hand-off
lists every pin.

Clocks
------

Both clocks are used on the rising edge only. They are asynchronous to each other, and
the input FIFO is the only crossing between them.

==============  ============  ======================  =====================================
Clock           ``func``      ``shift``, ``capture``  Setup / hold uncertainty (``func``)
==============  ============  ======================  =====================================
``clk_core``    8.51 ns       40 ns                   0.256 ns / 0.05 ns
``clk_in``      12.5 ns       40 ns                   0.375 ns / 0.05 ns
==============  ============  ======================  =====================================

Each clock pin drives one root buffer. The ``clk_core`` tree runs from the south centre up
the spine between the macro columns, and ``clk_in`` has a small tree of its own at the
west edge. The insertion delay from the pin to the registers is:

==========================================  ======================  ======================
Figure                                      ``clk_core``            ``clk_in``
==========================================  ======================  ======================
registers on the tree, spares included      8,746                   563
insertion, slow, min / mean / max (ns)      1.835 / 1.965 / 2.119   0.985 / 1.103 / 1.118
insertion, fast, min / mean / max (ns)      0.799 / 0.854 / 0.918   0.433 / 0.475 / 0.483
levels from the pin, min / max              9 / 11                  6 / 6
mean arrival at sign-off, slow (ns)         2.021                   1.087
mean arrival at sign-off, typical (ns)      1.294                   0.690
mean arrival at sign-off, fast (ns)         0.877                   0.460
==========================================  ======================  ======================

The insertion figures and levels come from ``make clock-report`` on the layout of run 93
(late arrivals, the router's extraction, register clock pins only). The nine macro clocks
arrive 0.091 to 0.153 ns ahead of their earliest read register at the slow corner and
0.038 to 0.067 ns at the fast corner. The mean arrivals come from the clocks check of the
sign-off of run 93, and the port budgets count from them. The registers at the ports lie
within 0.107 ns of the mean. Run 86, release 2.4's second layout, had 1.986 / 1.278 /
0.876 ns on ``clk_core`` and 1.339 / 0.857 / 0.586 ns on ``clk_in``; the ``clk_in`` tree
of run 93 has 6 levels against 8 to 11 and arrives about 0.25 ns earlier at the slow
corner, so a top built for run 86's views must take run 93's.

Release 2.1 (run 43) had 1.766 / 1.914 / 2.076 ns on ``clk_core`` at the slow corner with
9 to 11 levels, and mean arrivals at sign-off of 1.950, 1.237 and 0.827 ns on ``clk_core``
and 1.216, 0.775 and 0.524 ns on ``clk_in`` (slow, typical, fast).

The port budgets below count from the mean arrival at the block's registers, not from
the clock pin. The top must therefore treat each copy's clock pins as sinks that already
carry this delay:

* A top register that faces a copy's stream ports should be clocked later than that
  copy's clock pin by the mean arrival above, at every corner.
* A top register clocked together with the pin loses that delay from its budget. At the
  slow corner it has about 1.98 ns instead of 4.0 ns for the path from ``m_axis_*``.
  Its launch into the block's inputs comes early by the same amount (on ``s_axis_*``
  1.09 ns at the slow corner and 0.46 ns at the fast corner) against a hold budget of
  0.0 ns, and it must cover that with delay.
* The delay scales with the corner (2.02 ns slow, 0.88 ns fast on ``clk_core``), so a
  fixed offset in the top's tree fits one corner only. The top's timing must use the
  hand-off Liberty of each corner.
* The four copies get the same treatment. Their trees are identical, so their insertion
  delays match.

Resets
------

``rst_core_n`` and ``rst_in_n`` are active low and asserted asynchronously. Each goes to a
two-flop synchroniser of its own domain and is released there. The top may release
either reset at any time relative to the clocks. The constraints bound the path from
each pin to its synchroniser by one ``clk_core`` period (8.51 ns) and check no hold on it.

Each reset must be held low for at least 100 ns with both clocks running (*Interface
specification*, section *Resets*). That section also says exactly what each reset alone
does. In short:

==============  ==================================  =======================================
Reset           Clears                              The other side
==============  ==================================  =======================================
``rst_core_n``  every ``clk_core`` register,        ``s_axis_tready`` falls within 4
                configuration and pulse count too.  ``clk_in`` cycles and the FIFO contents
                An output packet in progress ends   are dropped.
                without ``tlast``.
``rst_in_n``    the ``clk_in`` control registers.   The core takes the link down within 6
                ``s_axis_tready`` is low from the   ``clk_core`` cycles and completes an
                assertion.                          open pulse with zeros. Scans and the
                                                    output stream go on.
==============  ==================================  =======================================

Neither reset clears the state memories or the steering table. After either reset,
``s_axis_tready`` rises within 40 ``clk_in`` cycles of the later release, and the block
drops input beats up to the next ``tlast``. A down-converter that restarts with its own
reset should therefore send a one-beat packet of unknown type first. The two resets need
no order between them, and the four copies may share their reset nets.

In scan mode the reset pins bypass the synchronisers and reach every register of their
domain directly. The tester must hold both high while it shifts.

Restart of a dwell
------------------

The block counts the pulses of each dwell itself. Release 2.3 lets the top bring that
count back into step with the receiver's schedule without a reset: a configuration write
of an odd value to ``dwell_restart`` (address 0x08) makes the next pulse packet pulse 0
of a new dwell. The dwell in progress ends without a scan or an output packet, and the
configuration written so far is kept and loaded at the new pulse 0. The *Interface
specification*, sections *Configuration packet*, *Dwells and pulses* and *Ordering*,
gives the exact rules.

* Release 2.3 was a change in metal and vias on release 2.2's layout, and release 2.4 is
  a new layout of the same function. The pins, the pin order, the outline and the ports
  of both are those of release 2.2.
* Release 2.2 has no restart and ignores a write to 0x08. A top that may receive blocks of
  either release must not depend on the command.
* A restart written behind the last pulse of a dwell changes nothing, so the top may send
  one at every sector start without checking where the dwell stands.
* A core reset also starts a new dwell but returns every configuration register to its
  reset value.

Scan
----

The block has full scan with 12 chains. Each chain holds the flops of one clock domain,
and no chain is inverted. The lengths were traced by the project's chain script on the
routed netlist of run 93, and the shift simulation through every chain passed on that
netlist (``make scan-shift-final``).

=====================  ============  ===========
Chains                 Clock         Flops each
=====================  ============  ===========
0 to 9                 ``clk_core``  795
10                     ``clk_core``  796
11                     ``clk_in``    563
=====================  ============  ===========

Together they hold all 8,991 flops of the design and the 318 spare flops. The longest
chain needs 796 shift cycles, which is 31.8 us at 25 MHz. Chain 11 shifts on ``clk_in``, so the tester must drive both clocks.

===========  ===========  =============  ==============================================
Mode         ``scan_en``  ``scan_mode``  Effect
===========  ===========  =============  ==============================================
``func``     0            0              reset synchronisers in the reset path,
                                         ``scan_in`` ignored
``shift``    1            1              every flop takes its scan input, every clock
                                         gate is open, resets bypass the synchronisers
``capture``  0            1              every flop takes its functional input, the
                                         clock gates follow their functional enables,
                                         resets bypass the synchronisers
===========  ===========  =============  ==============================================

Both pins are held constant in each mode by case analysis, so the change of ``scan_en``
between shift and capture is not timed in the block: the tester must leave at least one
40 ns period between a change of ``scan_en`` and the next clock edge. In functional operation the top must tie both low. The ``scan_out`` pins
then toggle with functional flops, and the top may leave them open.

What stuck-at capture requires of the tester, as ``constraints/capture.sdc`` times it
(hand-off: ``capon_bf_capture.sdc``):

* Both clocks at 40 ns or slower, and every port, the resets included, driven or
  strobed with 40% of the period outside the block (16.0 ns maximum, 0.0 ns minimum),
  counted from the clock edge at the pin.
* ``rst_core_n`` is timed against ``clk_core`` and ``rst_in_n`` against ``clk_in``. In
  capture each reaches every register of its domain through the synchroniser bypass,
  with recovery and removal checked, so the tester may assert or release a reset in a
  capture cycle.
* One clock per capture cycle: the tester pulses ``clk_core`` or ``clk_in``, never
  both in the same cycle. The input FIFO is the only path between the domains, and it
  keeps its functional bound of 8.51 ns and no hold check in capture, as the two clocks
  are unrelated. With one clock pulsed, a crossing path is launched at the last shift
  edge and captured while its launching register holds. A pattern set that pulses both
  clocks in one cycle would have to mask every ``clk_core`` register fed from the FIFO
  entries or the ``clk_in`` synchronisers, and the ``clk_in`` synchronisers of the core's
  Gray pointer and hold flag; the block does not support that.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock arrival at
the block's registers (see *Clocks*). For an input, the maximum is the latest the data
may arrive after the edge and the minimum the earliest it may change. For an output, the
maximum is what the outside path may take up to its capturing register, setup
included, and the minimum is its hold requirement. In ``shift`` every port but the resets
has 40% of the 40 ns period outside (16.0 ns maximum, 0.0 ns minimum). Every port is timed with an
``sg13g2_buf_4`` driving it and a load of 20 fF, so the top must drive each input at
least that strongly and load each output with no more.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 12 8 35

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - ``func`` max / min outside (ns)
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_in``
     - west
     - 5.0 / 0.0
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - ``clk_in``
     - west
     - 5.0 / 0.0
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_in``
     - west
     - 5.0 / 0.0
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_core``
     - east
     - 4.0 / 0.0
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - east
     - 4.0 / 0.0
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - east
     - 4.0 / 0.0
   * - ``scan_in[10:0]``
     - in
     - 11
     - ``clk_core``
     - south
     - 3.404 / 0.0
   * - ``scan_out[10:0]``
     - out
     - 11
     - ``clk_core``
     - south
     - 3.404 / 0.0
   * - ``scan_in[11]``
     - in
     - 1
     - ``clk_in``
     - south
     - 5.0 / 0.0
   * - ``scan_out[11]``
     - out
     - 1
     - ``clk_in``
     - south
     - 5.0 / 0.0
   * - ``rst_core_n``, ``rst_in_n``
     - in
     - 1
     - none
     - south
     - 8.51 from the pin to its synchroniser, no hold check (both modes)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - none
     - south
     - held at 0 (``func``) or 1 (``shift``), not timed

The stream budgets are the specification's: 5.0 ns on the input stream and 4.0 ns on the
output stream, since the estimator sits across the receiver. The scan ports get 40% of
their clock's period in every mode.

Sign-off's slack check on the layout of run 93 timed every port path at the three
corners in all three modes, and every one meets its budget. The block's least setup slack
in ``func`` is +0.034 ns at the slow corner and its least hold slack +0.075 ns at the fast
corner. The slack of each port was read for release 2.0 (run 33) and not again since,
since the port budgets and pins are unchanged. The hand-off's model check on run 93 found
the Liberty models within 2% of the block at every corner.

Supplies and layout
-------------------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 34 a net, 2.2 um wide and running
north to south from about y = 11.1 to 1,803.3 um. ``VDD`` straps lie at x = 23.68 + 75.6 k um
(k = 0 to 33), and each ``VSS`` strap lies 5.2 um east of its ``VDD`` strap. The macros'
array and periphery supplies are tied to ``VDD`` inside the block. The block draws
nothing on TopMetal2, which belongs to the chip's grid. The top joins the straps from
TopMetal2 straps running east to west.

The static IR drop of the specification is at most 3% per rail, from the chip's supply
to every cell. Drops in the top and in the block add, so the two levels share that 3%.
The block's locked limits hold it alone to the full 3.0%. The sign-off of run 93
fed each rail at 816 points, where TopMetal2 straps of the top cross the block's straps
(``signoff/power_sources.toml``, from ``make power-sources``). Those straps are taken
2.2 um wide at a pitch of 75.6 um from y = 13.6 um, with the two nets 37.8 um apart. The
drop measured 0.062% (0.744 mV) on ``VDD`` and 0.056% (0.668 mV) on ``VSS`` at
59.84 mW, the power of the sustained workload in the sign-off of run 93. The top may use the
rest, about 2.9% from its supply to the block's straps. A top grid on another pitch moves
the feed points, so it must be given to us.

The power of the sustained workload is 59.84 mW at the typical corner (1.20 V, 25 C),
from the power check of the sign-off of run 93 (run 86: 61.84 mW, run 74: 63.35 mW). It is
counted over the whole bench run ``test=workload`` without the case that the bench appends
to it, as releases 2.2 and earlier counted it (release 2.2: 60.9 mW, release 2.1 56.0 mW,
release 2.0 62.2 mW). Of this the clock network takes 9.90 mW, the nine macros 1.89 mW and
leakage 0.02 mW. The coarse clock gates make the power follow the traffic: the steering
scan's clock runs only while it has work, and a held ``m_axis_tready`` keeps it running. The activity comes from a simulation without cell delays, so glitch power is
left out. Four copies draw about 239 mW, or about 50 mA a copy at 1.2 V.

The outline is a hard boundary for the top:

* The block routes signals on Metal2 to Metal5 and its grid on Metal1, Metal5 and
  TopMetal1. The top must treat the whole outline as blocked on Metal1 to TopMetal1.
* TopMetal2 is free over the whole outline.
* The block's cells stay in its core, 10.08 um inside the west and east edges and
  11.34 um inside the south and north edges. Along the west and east edges, beside each
  macro, the block also closes its own margin on Metal2 to Metal5.
* The top's router must reach every pin from outside the outline on the pin's own layer,
  so the approach to the pin groups of the table above must stay open.

Every port meets a buffer inside the block, with no logic between the pin and the
buffer (sign-off's electrical check of run 93). The router also placed antenna diodes on
7 input nets, ``scan_in[0]``, ``[1]``, ``[2]``, ``[3]``, ``[8]``, ``[9]`` and ``[10]``,
counted in the routed DEF of run 93. No stream input has one. The abstract gives each pin's antenna
gate and diffusion areas. The top must check its own nets to the pins against them and
place diodes at its drivers wherever a net fails.

Spare cells
-----------

Release 2.2 holds 159 groups of spare cells for a later change in metal and vias alone
(``doc/spares.rst``). They draw no dynamic power but their flops' clock pins, and the top
needs to do nothing for them. Every group is fixed and dont-touch, its gate inputs are on
its own tie cells and its gate outputs are open, so the netlist shows 1,590 unconnected
gate outputs by design. The spare flops hold 0 after reset, their outputs reach only the
next flop's scan input, and they lengthen the chains as the Scan section gives. A change
that uses them keeps the block's placement, its base layers, its pins and its outline.
Release 2.3 used 16 gates of groups 46, 34 and 16 for the restart
(``runs/restart_2_3.rst``). Release 2.4 has the restart in its logic, and all 159 groups
are unused again.

Hand-off views
--------------

``make handoff`` builds the views under ``build/handoff``. The abstract, the Liberty
models and the pin order are also kept in ``handoff/``. The GDS, the netlist and the SPEF
are never committed and are rebuilt by the same target. Release 2.4's pin order equals
release 2.2's, but its abstract (antenna figures, obstructions) and its Liberty models
come from the new layout, so a top must take them again.

==============  ===============================================  ============================
View            Corners or modes                                 Content
==============  ===============================================  ============================
GDS             one                                              routed block merged with the
                                                                 kit's macro layouts, with
                                                                 pin labels
abstract LEF    one                                              outline, pins, obstructions,
                                                                 antenna figures on the pins
Liberty         slow (1.08 V, 125 C), typical (1.20 V, 25 C),    timing model of the routed
                fast (1.32 V, -40 C)                             block
netlist         one                                              Verilog after the ECO, with
                                                                 the chains stitched
SPEF            slow, typical, fast                              extracted parasitics
SDC             ``func``, ``shift``, ``capture``                 the block's constraints
pin order       one                                              every pin with its edge,
                                                                 layer and position
==============  ===============================================  ============================

The SRAM models of the kit are characterised at -55 C for the fast corner while the cells
are at -40 C. The fast views pair them as sign-off does.

The views and the model check quoted in these notes are those of the hand-off built from
the layout of run 93 and committed at a7b335d. The sign-off of run 93 at a7b335d rebuilt
them, found them equal to the committed ones and repeated the model check with the same
result.
