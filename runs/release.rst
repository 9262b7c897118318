Release 1.0
===========

Release 1.0 is built from commit 93a1cdf on a clean clone, with ``build/`` empty at
the start:

::

    make signoff
    make handoff
    signoff run signoff/capon_bf.toml --release --out build/signoff_release

``make signoff`` built the kit, synthesis, the flow to GDS with its ECO and the hand-off
views in about 16 minutes on 8 threads, ran the whole sign-off (about an hour, most of it
DRC) and then every own check on the same layout, 77 minutes in all. The release run
took 48 minutes. The routed DEF is byte for byte the
one of run 21 (``runs/signoff_run21.rst``). ``make handoff`` found every view up to date
and its model check passing.

``make signoff``::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults
    PASS scan-shift: build/verify/capon_bf.final.v, 12 chains, 1092 shift cycles at 40.0 ns (2 s)
    PASS equiv-final: the routed netlist equals the RTL
    PASS four-state: no stream control output unknown from each reset assertion on (1 s)
    PASS latency: at most 53 cycles with the engine idle, bound 56 (0 s)
    CHECK utilization: 56.30 %
    check_kit: PASS, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist only, in the kit and in 3 designs
    TIMING func slow setup 0.105 ns, TNS 0.0 ns at 0 ends; hold 0.241 ns at 0 ends
    TIMING func fast setup 3.398 ns, TNS 0.0 ns at 0 ends; hold 0.071 ns at 0 ends
    TIMING shift slow setup 2.840 ns, TNS 0.0 ns at 0 ends; hold 0.241 ns at 0 ends
    TIMING shift fast setup 6.282 ns, TNS 0.0 ns at 0 ends; hold 0.071 ns at 0 ends

The check of the layout checks (``make check-layout-checks``) prints the refusals of its
broken inputs as ``FAIL`` lines, as it must, and passes.

``signoff run --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  electrical   19 of 19 items passed, 198 s
    PASS  slack        39 of 39 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 382 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  lvs          11 of 11 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1021 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults

Figures of the release
----------------------

=============================================== ===============
Figure                                          Release 1.0
=============================================== ===============
setup, ``func``, slow / typical / fast (ns)     +0.104 / +2.925 / +3.398
hold, ``func``, slow / typical / fast (ns)      +0.241 / +0.141 / +0.071
setup, ``shift``, slow / typical / fast (ns)    +2.840 / +5.054 / +6.282
hold, ``shift``, slow / typical / fast (ns)     +0.241 / +0.141 / +0.071
TNS, every corner and mode                      0
IR drop, VDD / VSS, 875 feed points a rail      0.065 % / 0.058 %
power, sustained workload, typical corner       66.4 mW
update interval (bench ``test=workload``)       32 cycles
16-pulse dwell of 48 gates                      38,355 cycles
update latency, engine idle                     53 cycles
cells, synthesized / placed                     87,900 / 110,879
starting / routed utilization                   56.30 % / 59.71 %
=============================================== ===============
