Sign-off of slack, electrical rules and clocks
==============================================

``signoff run signoff/capon_bf.toml --only slack,electrical,clocks`` on the routed
DEF after the ECO, about 6 minutes a run.

Results
-------

=== ======= ========== ======== ======================================= ========
Run Netlist electrical clocks   slack                                   hold
=== ======= ========== ======== ======================================= ========
9   B       19 of 19   16 of 16 func -1.04 ns, 2,542 ends; shift fails  +0.07 ns
10  C       19 of 19   16 of 16 func -0.69 ns, 1,936 ends, -396 ns      +0.10 ns
11  C       19 of 19   16 of 16 func -0.43 ns, 1,895 ends, -313 ns      +0.11 ns
=== ======= ========== ======== ======================================= ========

Hold, recovery and removal pass at every corner and mode in all three. The
reset tree leaves 5.29 ns of recovery slack at the slow corner in ``func``.

Shift mode in run 9
-------------------

The constraints had moved to twelve scan chains while the layout of netlist B
still had ten, so sign-off read chain 9 as a ``clk_core`` chain and put its
ports under the crossing bound::

    fail setup/shift/slow_1p08V_125C: -10.854 ns (at least 0),
         scan_in[9] to u_fifo.g_entry[2].entry[16]$_DFF_P_/SCD

Netlist C has twelve chains, and shift passes.

Flow against sign-off
---------------------

The worst setup path of run 10 read -0.20 ns in the flow and -0.69 ns at
sign-off. Stage by stage the difference is load: sign-off's slow corner takes
the extraction rules' capacitance times 1.12, and its extraction gave the same
nets up to 15 % more than the flow's (``rebuffer10476``: 0.21 pF against
0.243 pF). The weak drivers on them (``inv_2``, ``buf_1``) lose most.
Extracting with the technology LEF's cut resistances instead of the platform's
tenfold lower ones moved that path by only 0.02 ns. Run 11 therefore repairs
setup 0.5 ns beyond zero after the tree, at global route and in the ECO; the
gap fell to 0.19 ns and the sign-off figure rose by 0.26 ns.

Worst path at sign-off, run 11::

    u_engine.g_lane[2].u_lane.result_re[6]$_DFF_P_/Q
      to u_engine.g_store[1].g_diag.value[32]$_DFF_P_/D     -0.429 ns

The remaining misses are inside the update engine, from the lane results and
the store's row index into the operand store, on nets of fanout 4 to 8 that
cross the spine. They need the engine's own timing.

Not run here: the IR drop with the feed points of ``make power-sources``, which
are not yet in ``signoff/capon_bf.toml``.
