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

These states depend on the bench's timing and no make target checks them.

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

Not run
-------

* Sign-off's bench, coverage and mutant checks in a configuration of the patched copy.
* Synthesis and the equivalence check of the patched RTL, and any spare mapping or metal
  change.
* The four-state runs and the case conditions on the patched copy.
