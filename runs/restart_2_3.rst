Restart of a dwell on the patched copy
======================================

Release 2.3's restart is kept as three patches in ``eco/``, applied by ``make eco-source``
to a copy of the frozen RTL, model, bench and cases. The RTL change sits in
``config_regs`` alone. A write with address 0x08 and value bit 0 set clears
``pulses_left``, and the enable of ``u_pulse_gate`` becomes ``pulse_start | restart`` so
that the clear is clocked. No flip-flop is added. The same clock also loads
``pulse_first`` and ``partial``, but nothing reads either of them before the next pulse
header loads them again.

Logic added
-----------

The decode reads the existing write strobe, the address byte and value bit 0.

==================================  ===============================================
Net                                 Function
==================================  ===============================================
``restart``                         ``write_valid & (write_address == 8'h08) & write_value[0]``
``u_pulse_gate`` enable             ``pulse_start | restart``
``pulses_left[5:0]`` D inputs       the release 2.2 D input AND NOT ``restart``
==================================  ===============================================

In release 2.2's synthesized netlist the six D inputs come from AOI/OAI cells, and the
address byte leaves the FIFO's read multiplexer as separate bits. A NOR4 of bits 7:4 is
already there and can be reused. The inverted ``pulse_start`` is also there, as the OR4
that drives the gate's enable through an inverter. The clear costs two spare gates a bit
(an inverter and a NOR2), or one MUX2 with a tie where a group's MUX2 is free. With the
address bits 3:0, the strobe and value bit 0 to be combined, the change comes to about 15
to 19 spare gates, somewhat over the dozen that was estimated. No spare mapping was made
in this run.

Cases
-----

The bench is at its limit of 12 runs, so three new cases are appended to runs that had no
appended case. Each one starts from both resets.

====================  =======================  ===============================================
Case                  Appended to              Content
====================  =======================  ===============================================
``restart_small``     ``reset_both``, seed 3   gate counts 1 and 2: a restart after pulse 0,
                                               in mid-dwell, before the last pulse (then a
                                               steering write), after the last pulse's
                                               header, twice in a packet and in two packets,
                                               among other writes, values 0, 2, 3,
                                               0xFFFFFFFE, 0x80000001 and 0xFFFFFFFF,
                                               writes to 0x00, 0x05 to 0x07 and to every
                                               address one bit away from 0x08, a pulse 0
                                               with earlier updates of its gate unwritten,
                                               and restarts during a scan held by
                                               ``m_axis_tready``
``restart_resets``    ``reset_input``, seed 2  a restart followed by each reset, and an input
                                               reset inside the restart's packet
``restart_large``     ``full_gates``           48 gates: a restart after pulse 1, after the
                                               last pulse's header and during the held end
                                               of the scan, with the gate count changed in
                                               the restart's packet
====================  =======================  ===============================================

A temporary monitor (not committed) showed the following in the bench runs on the patched
RTL:

* The restarts in the held-scan parts came with a scan still open and ``m_axis_tready`` low,
  at gate counts 1, 2 and 48.
* The restart before the last pulse came with one pulse left, and its steering write was
  not held.
* The one-gate pulses 0 were taken with 8, 4, 4, 3, 3, 2 and 1 words of earlier updates of
  the same gate still to be written. The two-gate ones had 1 or 2 words left.

These states depend on the bench's timing. ``make eco-restart-states`` now counts them on
every run (run record "Restart states of the release 2.3 cases"). Its first run showed
that the input reset of ``restart_resets`` fell after the restart's packet had closed,
and that the only 0xFFFFFFFF write followed another restart. The cases were changed
after run 64 so that the reset lands inside the packet and the mid-dwell restart of
``restart_large`` writes 0xFFFFFFFF. The RTL patch and the layout are unchanged.

Results
-------

=================================  ==========================================
Target                             Result
=================================  ==========================================
``make eco-source``                applies, no fuzz or offset
``make eco-source-fault``          refuses a copy with one changed line
``make eco-model-test``            76 passed, 15 of them new restart tests
``make eco-vectors-check``         all 21 runs equal the model, the 18 of
                                   release 2.2 unchanged
``make eco-bench``                 12 of 12 runs pass
``make eco-formal-gates``          4 of 4 proofs pass
``make eco-cases-check``           no write to 0x08 in the 18 release 2.2 cases
``make eco-cases-check-fault``     refuses the hidden write, and only that one
=================================  ==========================================

The release 2.2 RTL fails all three new cases at the first power that differs. A copy that
leaves the clock gate's enable at ``pulse_start`` fails all three, and one that decodes
only address bits 6:0, or ignores value bit 0, fails ``restart_small``. An earlier version
of ``restart_small`` let both decode faults pass, because a later restart hid the false
one. The writes that must not restart are now followed by the rest of their dwell.

Bench time
----------

Clock cycles are exact. The seconds are wall time on a loaded machine and varied by up to
a second a run between repeats.

==========================================  ===============  ===============
Run                                         release 2.2      patched copy
==========================================  ===============  ===============
``reset_input``, seed 2 (cycles)            26,260           34,924
``reset_both``, seed 3 (cycles)             28,909           55,754
``full_gates`` (cycles)                     207,538          253,501
all 12 runs, ``make bench`` (s)             27.8 and 29.0    28.7 and 33.1
==========================================  ===============  ===============

The new cases add about 81,000 clk_core cycles. That is 2 to 4 s here, most of it for the
48-gate dwell of ``restart_large``. If sign-off times the bench near the 34 s it read
before, the patched bench will come close to its 40 s limit.

Metal change (run 64)
---------------------

``make eco-layout`` (``eco/restart_layout.tcl``) opens release 2.2's final database (run
62), connects 16 spare gates of three drive-2 groups, moves the pulse gate's enable and
the six ``pulses_left`` D pins to the new nets, and routes the touched nets alone in an
incremental global and detailed route. No cell is added, removed, resized or moved, and
no diode is inserted. The netlist found in the database is release 2.2's synthesis, so
the nets that the change reads are named in the script and checked to exist before any
edit. We found them by simulating the routed netlist from random register states and
comparing each net with the decode terms. Only one net held a useful product,
``_011193_`` (``~(write_valid & ~address[0])``); the address bits come as single nets of
the FIFO's read multiplexer.

The decode sits in group 46, about 60 um from the configuration decode that drives it, and
the clear of the count in groups 34 and 16, next to the ``pulses_left`` registers:

======================  ==============  ==========  ===========================================
Spare gate              Cell            Place (um)  Output
======================  ==============  ==========  ===========================================
``spare_g046_nand2_0``  NAND2, drive 2  1130, 510   ``~(address[3] & value[0])``
``spare_g046_nor2_0``   NOR2, drive 2   1136, 510   ``restart_write``, with ``_011193_``
``spare_g046_nand2_1``  NAND2, drive 2  1133, 510   ``restart_upper_n``, with address bits 7:4
``spare_g046_inv_0``    INV, drive 2    1127, 510   ``~address[1]``
``spare_g046_oai21_0``  OAI21, drive 1  1146, 510   ``restart_lower_n = address[2] | address[1]``
``spare_g034_nor2_0``   NOR2, drive 2   1136, 416   ``restart``, to seven pins
``spare_g034_oai21_0``  OAI21, drive 1  1146, 416   pulse gate enable, ``pulse_start | restart``
``spare_g034_mux2_0``   MUX2, drive 2   1152, 416   ``pulses_left[0]`` D, tie on A1
``spare_g034_inv_0``    INV, drive 2    1127, 416   old ``pulses_left[1]`` D inverted
``spare_g034_aoi21_0``  AOI21, drive 2  1142, 416   ``pulses_left[1]`` D, tie high on A2
``spare_g034_nor2_1``   NOR2, drive 2   1139, 416   ``pulses_left[5]`` D, from the old inverter's input
``spare_g016_mux2_0``   MUX2, drive 2   1152, 321   ``pulses_left[2]`` D, tie on A1
``spare_g016_inv_0``    INV, drive 2    1127, 321   old ``pulses_left[3]`` D inverted
``spare_g016_nor2_0``   NOR2, drive 2   1136, 321   ``pulses_left[3]`` D
``spare_g016_inv_1``    INV, drive 2    1128, 321   old ``pulses_left[4]`` D inverted
``spare_g016_nor2_1``   NOR2, drive 2   1139, 321   ``pulses_left[4]`` D
======================  ==============  ==========  ===========================================

The change takes 16 gates in three groups, against the dozen in one or two groups of the
plan. The decode needs five because only one partial product exists, and each bit of the
count needs an AND with ``~restart`` that a group offers once as a MUX2 and otherwise as an
inverter and a NOR2. The inverters that drove the pulse gate's enable (``_089285_``) and
``pulses_left[5]`` (``_086526_``) keep their place and master with no load.

The result differs from release 2.2's final DEF in the ``NETS`` section alone. The
components, special nets, pins and every other part are equal, and 45 nets differ: the 16
new ones, the 9 base nets that the spares now read, the 4 old D and enable nets, and the
16 tie nets of the three groups. The router touched no other net.

=====================================  =========================  ===========================
Figure                                 Release 2.2 (run 62)       Release 2.3 (run 64)
=====================================  =========================  ===========================
Setup, slow, ``func`` (sign-off)       +0.303 ns                  +0.303 ns
Setup, slow, ``shift``, ``capture``    +2.542 ns                  +2.542 ns
Hold, fast, every mode (sign-off)      +0.081 ns                  +0.081 ns
Worst setup through a new net, slow    none                       +3.883 ns
Worst hold through a new net, fast     none                       +0.312 ns
Worst slew on a new net, slow          none                       0.510 ns (``restart_lower_n``)
Worst data and clock slew, any mode    0.835 and 0.191 ns         0.835 and 0.191 ns
Clock leaf moves against run 62        none                       -0.0001 to +0.0053 ns
Power (partial sign-off, base bench)   60.9 mW                    60.919 mW
Router violations                      0                          0
=====================================  =========================  ===========================

The stage runs in about two minutes at 8 threads. ``make eco-net-report`` gives the slew
and slack of each new net at both corners; its fault refuses ``restart_lower_n`` at a
0.4 ns bar. The timing, slew, clock, leaf and worst-path reports of release 2.2 run on the
changed layout through ``make eco-timing-report``, ``eco-slew-report``,
``eco-clock-report``, ``eco-clock-leaf-check`` and ``eco-worst-paths``. A partial sign-off
of the changed layout with release 2.2's configuration passed placement, routing,
antenna, LVS, slack, electrical, clocks, power and IR.

Sign-off's frozen check with placement, base layers, pins, pin order, outline and clock tree
kept, and the layers TopVia1 to TopMetal2 held, passes with no change in any of them (cells
added, removed, resized and moved all 0, nets rerouted 45). A trial with the used spares
listed as exceptions failed, because an exception must match a change and the spares keep
their master and place. The ECO configuration therefore has no exception.

In the clean-clone ``make signoff`` of commit 7dfc5bc (``runs/release.rst``) the ECO
configuration passed 30 checks, DRC, LVS, antenna and frozen among them, and left
``equiv`` open: its 39 multiplier registers stay undecided against the resynthesized
patched RTL (``runs/eco_signoff_2_3.rst``).

Not run
-------

* No target checks that the restart cases reach their states on the changed layout's
  netlist. Sign-off's gate-level runs pass all twelve runs on it.
