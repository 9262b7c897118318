Global and detailed routing
===========================

Netlist of 92,919 cells, Metal2 to Metal5 for signals.

Die margin beside the macros
----------------------------

The first global route overflowed by 2,129 tracks, and the worst gcells lay in
the 10 um of die outside the macros, which are flush with the core's west and
east edges::

    Vertical 0.0 1425.6 7.2 1432.8 congestion 8
      net:u_bank0.rank_address[0][2] net:clknet_leaf_642_clk_core ...

Nets from the bank channels went round the macros' outer ends instead of
through the spine. ``flow/pre_route.tcl`` closes that strip beside every macro
on Metal2 to Metal5. Overflow moved to the channel mouths (3,113 tracks, tightest
gcell 127 %), and the detailed router still finished with no violation in
2.5 minutes.

Buffers beyond the macros
-------------------------

The slews at the macro inputs came out at up to 3.57 ns against the macros'
0.6 ns. A hold buffer on ``u_bank2`` write data stood at (170, 512) um, above
rank 1, and its net ran 2,507 um through the spine to a pin at (171, 204) um.
Repairs place a buffer by the middle of the macro, and the legalizer put it on
the far side. ``flow/channel_cells.tcl`` moves every buffer on a chain into or
out of a macro pin to the macro's pin edge before each legalization (after the
clock tree, after the global route and in the ECO).

Results
-------

============================ ========= ============= ===============
figure                       margin    margin closed channel cells,
                             open                    regions removed
============================ ========= ============= ===============
overflow after repair        2,129     3,113         407
gcell edges over capacity    789       2,719         393
die above 100 %              2.4 %     3.8 %         0.7 %
detailed route violations    not run   0             0
detailed route time          not run   2.5 min       0.9 min
============================ ========= ============= ===============

The overflow that is left lies at the top of the spine between the upper banks
and at the bank 3 channel mouth; the router clears it. Antenna repair left no
violation after either route.
