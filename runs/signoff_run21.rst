Whole sign-off of run 21
========================

The layout of run 21 (``runs/engine_placement.rst``) was signed off as a whole with
``signoff run signoff/capon_bf.toml --record`` after a run without DRC had passed every
other layout check. It took 66 minutes, 65 of them in DRC, and renewed
``runs/signoff.csv``. A clean clone built the same routed DEF byte for byte, and the
commit that gives the stitched scan output buffers their supplies at global placement
left it unchanged.

::

    PASS  slack        39 of 39 items passed, 280 s
    PASS  electrical   19 of 19 items passed, 275 s
    PASS  clocks       16 of 16 items passed, 488 s
    PASS  ir           2 of 2 items passed, 1035 s
            note: static, with ideal supplies: VDD at the 875 points of power.sources; VSS at the 875 points of power.sources
    PASS  lvs          11 of 11 items passed, 1211 s
    PASS  drc          3 of 3 items passed, 3932 s
            note: density was not checked
    SIGNOFF PASS capon_bf: 30 passed; not applicable: frozen, levels, faults, record

=================================== ============== ==============
Figure                              Run 13         Run 21
=================================== ============== ==============
setup, slow corner, ``func`` (ns)   -0.429         +0.104
TNS, slow corner, ``func`` (ns)     -312.5         0
setup, slow corner, ``shift`` (ns)  +2.81          +2.840
hold, fast corner (ns)              +0.114         +0.071
IR drop, worst rail                 0.07 %         0.065 % (VDD)
feed points a rail                  35 straps      875 points
power, workload (mW)                66.8           66.4
synthesized cells                   86,178         87,900
placed cells                        111,102        110,879
cell area (um2)                     1,653,210      1,664,592
wire length (m)                     7.92           8.51
=================================== ============== ==============

The flow's own timing of the same layout (``make timing-report``) reads +0.105 ns at the
slow corner, 0.001 ns from sign-off. Sign-off's notes that stay open: DRC does not check
density, LVS and DRC treat the SRAM macros as black boxes, and the ``rtl`` check rests
2,638 of 34,458 compare points on random cycles (the project's equivalence check,
``make equiv-final``, proves the routed netlist equal to the RTL through the synthesized
one).
