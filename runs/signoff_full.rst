Whole sign-off of run 11
========================

``signoff run signoff/capon_bf.toml`` on netlist C (86,178 cells, 12 scan
chains), routed by the flow of run 11. It took 56 minutes, 55 of them in DRC
with the kit's extra rules.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed; rtl, crossings, slack and record failed.

============= ====== =====================================================
check         result figures and lines
============= ====== =====================================================
placement     pass   utilisation 59.5 %
routing       pass   7.92 m of wire, 914,332 vias, no router violation
antenna       pass
grid, ir      pass   0.07 % (0.87 mV) on each rail, fed over all 35
                     TopMetal1 straps at 66.8 mW
drc           pass   0 markers, extra rules included
lvs           pass   macros as black boxes
electrical    pass   19 of 19
clocks        pass   16 of 16
power         pass   66.8 mW from the workload
slack         fail   setup func slow -0.429 ns, 1,895 of 22,626 ends,
                     -312.5 ns in all; hold +0.114 ns
rtl           fail   36 of 10,825 registers differ from the RTL
                     (``u_engine.u_recip.tag[1]``, ``u_engine.chain_time``, ...)
crossings     fail   9,070 crossings with no ``[[crossing]]`` entry (FIFO
                     pointers, the two resets)
record        error  ``runs/signoff.csv`` has no row for ``capon_bf``
============= ====== =====================================================

The slack miss is the engine's, as in ``signoff_partial.rst``. The rtl and
crossings entries and the record row belong to the sign-off configuration,
not to the layout.

Not checked here: the IR drop with the feed points from ``make power-sources``
(875 a rail, where the top's TopMetal2 straps would cross), which are not yet
in the configuration.

Runs 12 and 13
--------------

A clean build from the committed settings (run 12) gave a different tree: the skew bound
of the tree builder had been passed on the command line and was not in the settings.
Sign-off on it read::

    fail setup/func/slow_1p08V_125C: -1.4702 ns (at least 0),
         u_scan.fifo_count[0]$_DFF_PP0_/Q to u_engine.g_lane[2].a_im[15]$_DFF_P_/D;
         2568 of 22626 endpoints miss, by 2142 ns in all

The bound now sits in ``tools/tools.mk``. Run 13 rebuilt the layout from the committed files
and came out identical to run 11: the same die, the same worst path and the same figures
to the picosecond::

    fail setup/func/slow_1p08V_125C: -0.42946 ns (at least 0),
         u_engine.g_lane[2].u_lane.result_re[6]$_DFF_P_/Q to u_engine.g_store[1].g_diag.value[32]$_DFF_P_/D;
         1895 of 22626 endpoints miss, by 312.5 ns in all

The configuration then gained the crossing entries (the FIFO's Gray pointers and link flags
as synchronisers, its words as qualified data, the two resets) and the registers that
synthesis restructured, which the equivalence proof covers. On run 13 both checks pass::

    PASS  crossings    7 of 7 items passed
    PASS  rtl          7 of 7 items passed, 685 s

=========== ============ ============
check       run 11       run 13
=========== ============ ============
crossings   fail (9,070) pass
rtl         fail (36)    pass
slack       -0.429 ns    -0.429 ns
record      no row       recorded
=========== ============ ============

DRC, LVS, antenna, grid, IR, power and gate simulation were not run again on run 13,
because its layout is the one of run 11, whose whole run passed them.
