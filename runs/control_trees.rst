Reset and scan enable trees
===========================

Trial netlist of 102,188 cells (12,384 flops), placement and clock tree.

Cause
-----

The reset of the core domain (3,007 reset pins behind the reset synchroniser's
bypass mux) and ``scan_en`` (about 11,000 scan enables and every clock gate's
test enable) were left to the repairs. The timing repair at the floorplan, with
no placement yet, rebuffered the reset into chains, and the placer then spread
them over the die::

    scan_mode (in)                          5.05
    ... 30 load_slew, fanout and rebuffer cells
    u_bank2.din[18]$_DFF_PP0_/RESET_B      13.51   required 8.04   slack -5.47
    u_bank3.read_data[37]$_DFF_PP0_/SCE     9.94   required 7.94   slack -2.00

Fix
---

``flow/control_trees.tcl`` runs before the placement repair. It traces every
``RESET_B`` and ``SCE`` pin up to its first cell that is not a repeater, removes
the repeaters below each root of 64 pins or more, and builds a tree by place:
groups of at most 8 pins within a 500 um half perimeter (doubling at each level),
``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` above them, ``sg13g2_buf_16``
higher up and at the root beside the driver.

A first version left the trees open to the repairs. The timing repair after the
clock tree then rebuilt them (inverter pairs, a ``buf_1`` driving 1.18 ns slews)
because the paths from ``scan_mode`` miss by constraint (see below), and the
reset path came out at 12.13 ns. The trees are now marked dont_touch once built.

======================== ========= ========== ==========
path                     stock     first tree dont_touch
======================== ========= ========== ==========
reset root to RESET_B    8.5 ns    7.0 ns     2.4 ns
scan_en port to SCE      4.9 ns    4.8 ns     2.6 ns
levels (reset, scan_en)  30, 12    5, 5       5, 5
======================== ========= ========== ==========

Figures are at the slow corner on placement parasitics; the first two columns
include the repairs' own buffers.

The first trees were named after the reset's anonymous root net, so their
cells began with a digit (``001956_tree_l0_0``), and sign-off's netlist reader
stopped on them. A tree now takes the unit of the register that feeds its root
(``u_rst_core_reset_tree_l0_0``) or the root net's own name (``scan_en``).

Open
----

``constraints/flow.sdc`` gives ``scan_en`` and ``scan_mode`` a delay of 5.0 ns
against ``clk_in`` as well, and their paths into ``clk_core`` registers then fall
under the 8.51 ns crossing bound. With 2.4 to 2.6 ns of tree they still miss by
0.3 to 1.0 ns in the flow, though the sign-off modes hold both ports by case
analysis. The constraints are to time them against the shift clock.
