Worst paths of release 2.2
==========================

These are the worst setup path at the slow corner and the worst hold path at the fast
corner in each mode of the release layout (run 62), from ``make worst-paths``, which
extracts the final DEF as sign-off does and times each mode at each corner in a session
of its own. The slacks equal those of ``make timing-report`` on the same layout.

Setup, ``func``, slow corner
----------------------------

::

    startpoint               u_engine.chain_time[1]$_DFFE_PP0P_/Q
    endpoint                 u_engine.g_lane[1].a_re[13]$_DFF_P_/D
    launch clock arrival        2.078 ns at u_engine.chain_time[1]$_DFFE_PP0P_/CLK (clk_core)
    capture clock arrival      10.421 ns at u_engine.g_lane[1].a_re[13]$_DFF_P_/CLK (clk_core edge at 8.510 ns)
    data arrival                9.509 ns
    required                    9.812 ns (CRPR 0.052, library setup 0.405, uncertainty 0.256)
    slack                      +0.303 ns
    data path                24 cells 7.218 ns, wires 0.212 ns
       0.605  cell _089767_ (sg13g2_and2_2) A -> X
       0.502  cell rebuffer276826 (sg13g2_inv_1) A -> Y
       0.474  cell rebuffer276298 (sg13g2_inv_2) A -> Y
       0.449  cell rebuffer276297 (sg13g2_inv_2) A -> Y
       0.435  cell load_slew268798 (sg13g2_buf_2) A -> X

The engine's chain-time count selects the operand of every lane, so its fanout is
carried by the repair's inverter pairs and slew buffers, which make up about 1.9 ns of
the path, and the capture clock arrives 0.167 ns before the launch clock. A copy of the
count in each lane, kept from merging, or a later leaf for the lane's operand registers
would move it.

Hold, ``func``, ``shift`` and ``capture``, fast corner
------------------------------------------------------

The same path is the worst in all three modes::

    startpoint               u_bank2.rank_enable[1]$_DFF_PP0_/Q
    endpoint                 u_bank2.u_rank1.u_macro/A_MEN
    launch clock arrival        0.823 ns at u_bank2.rank_enable[1]$_DFF_PP0_/CLK (clk_core)
    capture clock arrival       0.839 ns at u_bank2.u_rank1.u_macro/A_CLK (clk_core edge at 0.000 ns)
    data arrival                1.083 ns
    required                    1.002 ns (CRPR -0.058, library hold 0.171, uncertainty 0.050)
    slack                      +0.081 ns
    data path                3 cells 0.258 ns, wires 0.002 ns
       0.164  cell u_bank2.rank_enable[1]$_DFF_PP0_ (sg13g2_sdfrbpq_1) CLK -> Q
       0.054  cell hold307674 (sg13g2_buf_1) A -> X
       0.041  cell hold307679 (sg13g2_buf_1) A -> X

The macro's enable needs 0.171 ns of hold after its clock, which arrives 0.016 ns after
the launch register's. Two hold buffers carry it. A macro clock aimed further ahead of the
bank's registers, or a third buffer, would move it.

Setup, ``shift`` and ``capture``, slow corner
---------------------------------------------

The same path is the worst in both test modes::

    startpoint               u_fifo.g_entry[5].entry[30]$_DFF_P_/Q
    endpoint                 u_config.pending_delta_mantissa[2]$_DFF_PP0_/D
    launch clock arrival        0.000 ns at u_fifo.g_entry[5].entry[30]$_DFF_P_/CLK (clk_in)
    path delay bound            8.510 ns to u_config.pending_delta_mantissa[2]$_DFF_PP0_/D
    data arrival                5.615 ns
    required                    8.157 ns (library setup 0.353)
    slack                      +2.542 ns
    data path                26 cells 5.538 ns, wires 0.077 ns
       0.475  cell _077705_ (sg13g2_and4_2) C -> X
       0.374  cell _109322_ (sg13g2_and4_1) D -> X
       0.368  cell u_fifo.g_entry[5].entry[30]$_DFF_P_ (sg13g2_sdfrbpq_1) CLK -> Q
       0.324  cell _099727_ (sg13g2_nor2b_2) B_N -> Y
       0.309  cell _077404_ (sg13g2_nor4_1) B -> Y

In the test modes the two clocks are timed together, and the FIFO's read path into the
configuration registers is held to one core period by its maximum delay. The path runs
through the FIFO's read multiplexer and the packet decode; it does not limit the block,
and a shorter decode would move it.
