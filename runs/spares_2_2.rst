Spare cells of release 2.2
==========================

The release layout (run 62) carries 159 spare groups of 17 cells each, 2,703 cells and
41,259 um2, which is 2.70 % of its 100,183 final cells. ``make spare-report`` on its DEF
gives::

    CHECK spares: 159 groups complete and fixed, gate inputs on their own ties, outputs open, flops on their domain's clock, reset, scan enable and chain
    CHECK spares: 8991 of 8991 registers within 150 um of a group; the farthest, u_exponent.g_row[216].row[1]$_DFF_PP0_, is 139.1 um from group 007
    CHECK spares: packet parser: 88 registers, the farthest from a drive-2 group is u_parser.sample_data[57]$_DFF_PP0_, 87.5 um from group 048 (at most 100 um)
    CHECK spares: configuration registers: 122 registers, the farthest from a drive-2 group is u_config.pulses_left[4]$_DFF_PP0_, 91.1 um from group 034 (at most 100 um)
    CHECK spares: FIFO read side: 18 registers, the farthest from a drive-2 group is u_fifo.g_sync_write[2].u_sync.stage1$_DFF_PP0_, 68.1 um from group 070 (at most 100 um)
    CHECK spares: output control: 4 registers, the farthest from a drive-2 group is u_output.m_axis_tlast$_DFF_PP0_, 93.4 um from group 105 (at most 100 um)
    totals: 159 groups (30 of drive 2), 2703 spare cells, 41259 um2, 2.70 % of 100183 final cells (97480 without the spares)

The floorplan placed 95 groups on the 45-degree lattice, 30 drive-2 groups in the
regions of the parser and configuration registers (18), the FIFO read side (4) and the
output stream (8), and the coverage pass added 34 groups along the macros' edges and the
core's margins (``reports/.../spare_cells.txt`` of the flow lists each with its origin).
The lattice alone would need about 100 groups; the macros break it up.

Clocks of the spare flops
-------------------------

After global placement each group takes the clock of most registers to which it is the
nearest group. Eleven groups (22 flops) are on ``clk_in``, all on the west edge among the
FIFO's entries:

=====  =====  ===============  ================================
Group  Drive  Centre (um)      Registers it is the nearest to
=====  =====  ===============  ================================
042    1      214.2, 515.1     44
043    1      490.2, 515.1     9
057    1      76.5, 632.3      4
058    2      310.9, 696.5     46
059    1      352.5, 632.3     84
060    2      391.0, 696.5     37
069    1      214.2, 772.1     68
070    2      310.9, 775.9     52
071    2      391.0, 775.9     58
082    1      76.5, 908.2      2
083    1      352.5, 908.2     187
=====  =====  ===============  ================================

The four drive-2 groups of the FIFO read side stand among the FIFO's entries, so their
flops are on ``clk_in``, while the 18 read-side registers are on ``clk_core``. A change on
the read side that needs a ``clk_core`` flop takes one from the parser's groups, about
750 um away, or the nearest ``clk_core`` group, 043's neighbours 044 and 045. The gates of
the read-side groups serve either domain.

How the flow and the checks take the spares
-------------------------------------------

* Floorplan: ``flow/spare_cells.tcl`` places and fixes the groups, ties the gate inputs
  and holds gates, ties and tie nets dont-touch.
* Scan: the spare flops are scan flops from the start. ``flow/scan_stitch.tcl`` gives each
  group its clock and reset after global placement and stitches the flops into their
  domain's chains (chains of 795 or 796 flops on ``clk_core`` and 563 on ``clk_in``);
  ``make scan-shift-final`` shifts through every chain with them in it.
* Trees: the flops are sinks of the clock tree, loads of the reset and scan-enable trees
  built before the repair, and dont-touch from the clock tree on.
* ECO and fill: the groups are fixed and held, so the repairs and the fill leave them in
  place; ``make spare-report`` checks every group's cells, places and connections on the
  final DEF.
* Equivalence: the project's layout step (``make equiv``, ``make equiv-final``) lets the
  spare flops stand only as registers that nothing reads with ``scan_en`` at 0; sign-off's
  structure and equivalence checks needed no entry for them.
* Reports: ``make cell-growth`` and ``make utilization`` count the spares apart, and the
  power report gives them a class of their own.
* Hand-off views: the netlist holds the spares; the LEF and timing views are those of the
  block with them.
