Restart states of the release 2.3 cases
=======================================

The bench compares every output beat of the restart cases with the model, but the outputs
alone do not show where in the dwell each restart landed. ``make eco-restart-states``
measures that on the patched RTL of ``make eco-source``. It builds the copy's bench once,
with ``eco/restart_monitor.sv`` bound into ``capon_bf`` (neither the copy's RTL nor its
bench is edited), and runs the three bench runs of the copy's design file that append a
restart case:

* ``+test=reset_input +seed=2 +append=restart_resets``
* ``+test=reset_both +seed=3 +append=restart_small``
* ``+test=full_gates +append=restart_large``

The monitor prints one line for each write to address 0x08, with the value,
``u_config.restart``, ``pulses_left`` before and after, its own count of the headers taken
in the dwell, ``last_gate``, ``u_parser.scans_open`` and the output handshake. It also
prints a line for each pulse header (with ``pulse_first`` and d after it, and d_0 worked out
from the pending delta and lambda), each configuration packet, the first write of each
steering packet and each reset. For a pulse 0 that follows a restart, it prints the
engine's open words for each gate as the engine takes that gate's first beat. A gate's
open words are the state words of its updates taken by the engine but not yet written,
four an update, leaving out those of a dwell's last pulse. ``scripts/restart_states.py``
reads the logs in cycle order. It fails on a missing log, a run that does not end in BENCH
PASS, a line it can't parse, totals that disagree with the monitor's END line, or an aimed
state that no restart reaches.

Aimed states
------------

A restart is a write with ``u_config.restart`` high. It changes the dwell when
``dwell_start`` is low at the write.

==========  ============================================================================
State       Definition
==========  ============================================================================
a           changes the dwell, one header taken since pulse 0
b           changes the dwell, two or more taken, ``next_pulse_last`` low
c           ``next_pulse_last`` high, then a steering write before the next header
d           ``dwell_start`` high, the count cleared by the last pulse's header
e           changes the dwell while ``scans_open`` > 0, ``m_axis_tvalid`` high and
            ``m_axis_tready`` low
f           ``dwell_start`` high, the count cleared by a restart with no header since
g           value 0 or 2 in a dwell with ``restart`` low and ``pulses_left`` kept; value 3,
            0x80000001 or 0xFFFFFFFF with ``restart`` high and ``pulses_left`` cleared
h           the restart's configuration packet also writes another address
i           before the next header only a core reset, only an input reset, or both;
            and ``rst_in_n`` falling while the restart's configuration packet is open
            (at the input port, or in the parser)
j           changes the dwell at ``last_gate`` 0, 1 and 47
k           in a pulse 0 after a restart, at gate count 1 or 2, a gate taken by the engine
            while it still has open words
==========  ============================================================================

Every restart must be followed by a header taken as pulse 0, with ``pulse_first`` high
and d equal to d_0. Every ignored value must leave ``pulses_left`` as it was, and the next
header must carry on the count.

Results
-------

The first run found state i with the packet open unreached (Finding, below), and the
restart cases were changed. The table is the run on the changed cases:

============  =======  ===========================================================
State         Reached  Runs
============  =======  ===========================================================
a             2        restart_small 1, restart_large 1
b             20       restart_resets 4, restart_small 15, restart_large 1
c             1        restart_small 1
d             4        restart_small 3, restart_large 1
e             3        restart_small 2, restart_large 1
f             2        restart_small 2 (one in one packet, one over two packets)
g, 0          1        restart_small 1
g, 2          1        restart_small 1
g, 3          1        restart_small 1
g, 80000001   1        restart_small 1
g, FFFFFFFF   2        restart_small 1, restart_large 1
h             3        restart_resets 1, restart_small 1, restart_large 1
i, core       1        restart_resets 1
i, input      2        restart_resets 2
i, both       1        restart_resets 1
i, packet     1        restart_resets 1
j, 1 gate     9        restart_resets 1, restart_small 8
j, 2 gates    12       restart_resets 3, restart_small 9
j, 48 gates   2        restart_large 2
k, 1 gate     8        restart_small, open words 3, 8, 4, 4, 3, 3, 2, 1
k, 2 gates    11       restart_small, open words 3, 3, 1, 3, 4, 3, 1, 1, 2, 1, 2
============  =======  ===========================================================

The one-gate pulses 0 behind the gaps of the ``restart_small`` loop are taken with 8, 4, 4,
3, 3, 2 and 1 open words, and the two-gate ones with 1 and 2, as the case's comment says.
All 23 restarts that change the dwell are followed by a pulse 0 with ``pulse_first`` high
and d equal to d_0, for example::

    PULSE0 restart_small: restart at cycle 30285 after 15 of 16 pulses; header at cycle 30378 is pulse 0, pulse_first 1, d fbb162 = d_0 fbb162
    PULSE0 restart_large: restart at cycle 248753 after 1 of 16 pulses; header at cycle 249815 is pulse 0, pulse_first 1, d fc9b38 = d_0 fc9b38

All three runs end in BENCH PASS, and every word that the engine took had been written by
the end of each run. The target ends in ``RESTART STATES PASS``. The whole bench of the
copy (``make eco-bench``) passes in 26.3 s of its 40 s.

``make eco-restart-states-fault`` passes. The logs without the 48-gate run add exactly
the failure ``state j-48 not reached``. A monitor line cut short is named by file and line
as unparsed. A pulse 0 header edited to pulse 1 fails the restart before it. With that
check switched off in the script, the fault target failed on that input.

Time
----

==========================================  ========
Step                                        Wall (s)
==========================================  ========
bench build (4 jobs)                        11 to 13
``restart_resets`` run                      1.0 to 1.2
``restart_small`` run                       1.7
``restart_large`` run                       7.4 to 7.6
``make eco-restart-states``, new folder     21 to 22
``make eco-restart-states``, bench built    10.0
``make eco-restart-states-fault``           10 to 11
==========================================  ========

The three runs go side by side, so the runs take as long as ``restart_large``.

Finding: no input reset inside the restart's packet
---------------------------------------------------

In the first run ``restart_resets`` ended its case with a configuration packet of a
restart and a lambda write, and its description said that an input reset falls inside
that packet. The packet carried tlast on the lambda write, so the 20 lambda writes that
followed had no header, and both the parser and the model dropped them as a packet of
unknown type. The input reset came 548 cycles after the restart's packet closed:

.. code-block:: text

    RSTATE PACKET cycle=30644 packet=15 writes=2 restarts=1 addresses=08,03 end=tlast
    RSTATE RESET cycle=31192 kind=input waiting=1 packet_open=0 packet_restarts=0 input_open=1 input_type=0 input_restarts=0

The restart's packet now leaves tlast off its lambda write, so the repeated writes belong
to it and the reset lands inside it. The restart still waits through the reset, and the
next header is pulse 0:

.. code-block:: text

    RSTATE RESET cycle=31192 kind=input waiting=1 packet_open=1 packet_restarts=1 input_open=1 input_type=2 input_restarts=1
    PULSE0 restart_resets: restart at cycle 30642 after 9 of 16 pulses; header at cycle 31237 is pulse 0, pulse_first 1, d fbe668 = d_0 fbe668

The generator's packet step sets tlast on the last word that it is given. Release 2.2's
``reset_input`` case, which this run starts with, builds its interrupted configuration
packet and its interrupted pulses the same way. The monitor's reset lines of that part
show it. Of its ten input resets, none came with a configuration packet open in the
parser. Eight came while a run of words without a header was open at the input port
(``input_open=1 input_type=0``), after a packet that the generator had closed, and two
came between packets. The case is locked and stays as it is.

Weaknesses of the cases
-----------------------

* In the first run the only write of 0xFFFFFFFF came right after another restart
  (``dwell_start`` high, cleared by a restart), so no output depended on it. A copy whose
  decode refused 0xFFFFFFFF ended all three runs in BENCH PASS, and this check failed it
  with ``value ffffffff gave restart 0``. That copy was built by hand and is not a make
  target. The mid-dwell restart of ``restart_large`` now writes 0xFFFFFFFF, so its
  powers depend on that value. The copy was not run again on the changed cases.
* State c is reached once, at two gates. State a is never reached at one gate.
* States i with a core reset and with both resets are reached once each, each at a
  different gate count.
* States k depend on the bench's timing. The counts above hold for the patched RTL in
  this simulator, and a change in the engine's latency moves them. The check now shows
  such a move.

Not run
-------

* The monitor reads ``u_config``, ``u_parser`` and the engine's write port by
  hierarchical name, so it does not run on the changed layout's netlist. Nothing here
  checks the states at gate level.
* Both targets run in CI and among the release 2.3 steps of ``make signoff``.
