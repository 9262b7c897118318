Checks of release 2.3's changed layout
======================================

Release 2.3 maps the restart onto 16 spare gates of groups 046, 034 and 016 on release
2.2's routed database (``make eco-layout``). We ran the project's own checks on its
products, the netlist ``6_final.v`` and the DEF of the flow variant ``restart`` and the
record ``restart_eco.txt``, as ``make eco-layout`` wrote them at 2cc6d76. The layout was
not built again for these runs. The targets are in ``eco/checks.mk``, and each depends on
``eco-layout``, so a clean clone builds the whole flow first. Every run used 4 threads.

Equivalence
-----------

The netlist of the changed layout is proved against the patched RTL of ``make
eco-source`` in one step, with the registers free (mode replace), ``scan_en`` and
``scan_mode`` held at 0 and the scan outputs taken off both sides. The spares that the
change took stay in the copy as logic, and only the unused ones are dropped. On this
netlist 20 spares stay: the 16 gates of the record, the tie-high of group 034 on the AOI's
``A2``, and the tie-low of each group on the ``A1`` of a MUX2 or the ``A2`` of an OAI.
The other 2,683 are dropped. On release 2.2's netlists the drop writes the same files as
before, and ``make equiv-final`` still passes.

We first tried release 2.2's two steps, with the patched RTL synthesized by the project's
own script (76,028 cells against release 2.2's 75,579). The patched RTL against that
netlist was proved in 18 s. The layout against it, register by register, left 37 points
undecided after 593 s, all in the cone of ``u_config``'s multiplier
(``u_config.d_mantissa[0]$_DFF_PP0_:data``, 2,925 gates over 79 inputs and registers).
The new synthesis built that multiplier differently. A direct proof with paired registers
stopped at once on registers without a partner. The one step in mode replace proved the
layout in under half a minute.

The fault twin moves one restart connection in each of two copies. In mode replace
neither copy gets a definite difference, because only a long run of configuration and
pulse packets shows a restart at the ports. Both end without an answer, and the checker
names the changed place:

* With the pulse gate's enable back on ``_023050_``, the diagnosis names
  ``u_config.u_pulse_gate.u_cell:input`` as the one point that differs. A budget of 600 s
  gave the same result at 491 s.
* With ``spare_g046_inv_0/A`` on ``net278027`` (address bit 3) in place of ``net277664``
  (bit 1), the diagnosis names ``spare_g046_inv_0`` as a suspect. Seven points differ, among
  them the D inputs of ``pulses_left``.

The pass is a one-way claim: every start of the layout acts as some start of the RTL. It
is the same claim as release 2.2's first step, and weaker than its register-by-register
second step.

Two steps after the operator record
-----------------------------------

Once the copy's synthesis followed release 2.2's operator record (76,001 cells,
``runs/eco_signoff_2_3.rst``), release 2.2's two steps went through, at 4 threads on the
layout of run 64 (``make eco-equiv-steps`` and its fault):

=================================================  ==============  ======
Step                                               Verdict         Time
=================================================  ==============  ======
patched synthesis against the patched RTL          EQUIVALENT      13 s
changed layout against the patched synthesis       EQUIVALENT      2 s
pulse gate's enable back on ``_023050_``           NOT-EQUIVALENT  2 s
decode on address bit 3                            NOT-EQUIVALENT  1 s
=================================================  ==============  ======

The second step pairs the registers, as release 2.2's does, so the layout is now proved
register by register. With the registers paired, both fault copies get a definite
difference, at ``u_config.u_pulse_gate.u_cell`` and at ``u_config.pulses_left``, and
``eco-equiv-steps-fault`` requires both. In the enable copy the OAI21 of the new enable
drives nothing, so the drop counts it as unused and keeps 19 spares.

Spare cells after the change
----------------------------

``make eco-spare-report`` gives the record of the change as the list of used spares. Each
used gate drives loads, has every input driven and at least one of them by logic, and is
no flop. Every other spare passes the checks of release 2.2, and the reach is unchanged.

=========================================  ===============================================
Figure                                     After the change
=========================================  ===============================================
groups                                     159 (30 of drive 2), all with an unused gate
spare cells                                2,703, of which 16 used and 2,687 unused
unused spare gates                         1,574 of 1,590
group 016                                  5 of 10 gates used, left: aoi21_0, nand2_0,
                                           nand2_1, oai21_0, xor2_0
group 034                                  6 of 10 gates used, left: inv_1, nand2_0,
                                           nand2_1, xor2_0
group 046                                  5 of 10 gates used, left: aoi21_0, inv_1,
                                           mux2_0, nor2_1, xor2_0
registers within 150 um of a group         8,991 of 8,991, farthest 139.1 um (group 007)
configuration registers, drive-2 group     farthest 91.1 um (group 034), at most 100 um
parser, FIFO read side, output control     87.5, 68.1 and 93.4 um, at most 100 um
=========================================  ===============================================

Four used gates keep one input on a tie of their own group: ``A1`` of both MUX2s, ``A2``
of ``spare_g034_aoi21_0`` and ``A2`` of ``spare_g046_oai21_0``. All spare flops are still
unused, on their chains and clocks. Group 034 has no NOR2, MUX2, AOI21 or OAI21 left, and
group 046 no NAND2 or OAI21.

Results
-------

Times are wall time of the make target, with the checker's or simulator's own time in
parentheses.

================================  =========  ============================================
Target                            Time       Result
================================  =========  ============================================
``make eco-equiv``                21 s       EQUIVALENT (exit 0) in 17 s
``make eco-equiv-fault``          224 s      both copies unproved (exit 2) in 106 and
                                             108 s, each with the changed gate named
``make eco-scan-shift``           6 s        12 chains, 9,309 scan flops, 956 shift
                                             cycles, 0 wrong bits (1 s)
``make eco-scan-shift-fault``     10 s       the cut chain 9 refused by the trace and the
                                             bench, a thirteenth chain refused
``make eco-spare-report``         8 s        PASS, 0 misses
``make eco-spare-report-fault``   19 s       the bad list (8 misses), the open input and
                                             the misnamed record refused
``make spare-report``             8 s        PASS on release 2.2's DEF, same report as
                                             run 62
``make spare-report-fault``       10 s       refuses the planted faults as before
``make equiv-final``              22 s       release 2.2's layout still proved
================================  =========  ============================================

Not run
-------

* ``make eco-layout`` from a clean clone, and so the dependency of these targets on it.
* Sign-off of the changed layout.
* A register-by-register proof of the changed layout. It needs a synthesized netlist
  whose multiplier matches release 2.2's, or a longer budget than 593 s.
