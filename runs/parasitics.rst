Parasitics and the setup miss
=============================

Runs 14 to 16 took the slow-corner setup miss of run 13 (-0.429 ns at sign-off)
to a pass. The first step made the flow read the same parasitics as sign-off, so
that its repairs aim at the real miss; the second gave the routed block faster
logic.

Flow against sign-off
---------------------

Sign-off extracts the routed DEF once with OpenRCX and the flow's rules, with the
technology LEF's cut resistances, and reads the SPEF at the slow corner with a
capacitance unit of 1.12 pF (0.88 pF at the fast corner). The flow had estimated
wires with the platform's nominal layer values at both corners, and the ECO had
extracted with the router's own engine and read that SPEF unscaled. We timed the
layout of run 13 in one session per corner, with ``constraints/func.sdc``, under
each extraction:

================================================ ========= ========== =========
Parasitics of the run 13 layout, slow corner     WNS (ns)  TNS (ns)   Ends
================================================ ========= ========== =========
sign-off (runs/signoff_full.rst)                 -0.429    -312.5     1,895
sign-off's SPEF, timed in the router             -0.431    -314.1     1,897
OpenRCX from the DEF, ``flow/extract.tcl``       -0.431    -314.1     1,897
router's extraction, scaled as sign-off          -0.517    -481.6     2,062
router's extraction, older engine versions       -0.486    -398.6     1,998
================================================ ========= ========== =========

The timer agrees with sign-off to 0.002 ns once it reads the same SPEF, so the
whole difference lies in extraction. The router's extraction took 4 s against
59 s for OpenRCX, but reads the worst path 0.09 ns late and the total negative
slack half again as large. The flow now extracts the routed DEF with OpenRCX
(``flow/extract.tcl``, scaled by ``flow/corner_scale.tcl``), and the ECO and
``make timing-report`` read those files. Before routing, ``flow/corner_rc.tcl``
gives the estimates the same scale at each corner and the LEF's cut resistances.

With the flow and sign-off in agreement, the setup margin of the repairs fell
from 0.5 ns to 0.1 ns, and the flow's SDC left the setup of ``scan_en`` and
``scan_mode`` out, since both are held at 0 in ``func`` and are timed at the shift
clock in ``shift``.

The miss was logic depth
------------------------

Run 14 is the netlist of run 13 through the corrected flow. It ended at
-0.428 ns, as before. The worst paths of the run 13 layout with sign-off's SPEF,
by start and end unit (``flow/timing_report.tcl``)::

    CLASS u_engine.g_lane[2] -> u_engine.g_store[1]    120 ends, worst -0.431 ns
    CLASS u_engine.g_lane[3] -> u_engine.g_store[1]    227 ends, worst -0.386 ns
    CLASS u_engine -> u_engine.g_store[0]              346 ends, worst -0.381 ns
    CLASS u_engine.g_lane[2] -> u_engine.g_lane[2]      11 ends, worst -0.348 ns
    CLASS u_engine -> u_engine                          15 ends, worst -0.347 ns

The worst path runs from a lane result through the post's scaling, the rounding
adder, the shift and the saturation into the operand store: about 60 cells and 8 ns of
data path, mostly in cells of fanout 1 to 3. The lanes' own multipliers and
the exponent step missed by 0.35 ns as well. Placement could not recover this.

Synthesis had judged the netlist to meet the clock with 0.04 ns to spare by its
estimate of the layout. It now builds at high effort and aims at 93 % of the
period (``tools/synth.tcl``). The estimate then shows 0.72 ns to spare, for 1.4 %
more cells (87,353 against 86,178) and 1.2 % more cell area.

Results
-------

=== ======================================== =========== ========= ============
Run Change                                   Setup, slow Hold,     Sign-off
                                             (ns)        fast (ns)
=== ======================================== =========== ========= ============
13  as landed                                -0.429      +0.114    slack fails
14  parasitics as sign-off, margin 0.1 ns    -0.428      +0.108    not run
15  14, synthesis aimed at 93 %              +0.061      +0.123    slack passes
16  15, timing-driven global placement       +0.115      +0.127    slack passes
=== ======================================== =========== ========= ============

Setup and hold are the flow's ``make timing-report``. Sign-off's slack check
(``--only slack,electrical,clocks``) read +0.061 ns on run 15, equal to the flow.
Its electrical check failed on both layouts, each on one port that the setup
repair had left without a buffer (``s_axis_tvalid`` in run 15, ``scan_out[5]`` in
run 16). The router now keeps a buffer at every port (``tools/layout_settings.tcl``).
