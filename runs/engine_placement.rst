Engine placement and the closing runs
=====================================

With the flow reading sign-off's parasitics and the netlist aimed at 93 % of the
period (runs 14 to 16, ``parasitics.rst``), the routed block met setup at the slow
corner. Its worst paths still ran from the update engine's lane results across the
spine into the operand store, and nothing placed the engine on purpose. Runs 17 to
21 gave the engine a designed arrangement and closed the project's own checks on
the result.

Where the engine sat
--------------------

Up to run 16 the placer alone decided where the engine went, and it split the
engine across the spine: the worst paths of run 13 ran on lane result and row
index nets of fanout 4 to 8 that crossed it into the operand store
(``signoff_full.rst``). The store is written by every lane and read by the bank
pairs in all four corners, so it belongs in the middle band between the macro
columns. Each lane feeds the store and takes its operands from it, so the lanes
belong beside it.

``flow/engine_regions.tcl`` finds the store (``g_store``, ``g_diag_fixed``) and
each lane by register name, adds the combinational logic that feeds only that
unit's registers, and puts each set in a region: the store in the middle band, 1.2
times as wide as high, lanes 0 and 1 west of it and lanes 2 and 3 east, at 0.75 of
the placement density, with 50 um between regions for the shared logic.

Regions kept or released
------------------------

Runs 17 and 18 kept the regions through global placement. The engine came out as
drawn, but each region filled to its density with the store's wide buses crossing
its edges, and global routing ended with about 46,000 tracks of overflow. The
runs were stopped there.

Run 19 used the regions only to seed the arrangement. ``flow/global_place_release.tcl``
(the hook after global placement) removes them, runs global placement again
incrementally from those places, and only then stitches the scan chains. The lanes
stayed west and east of a central store, and the global router's overflow after
repair fell from 428 tracks (run 16) to 86. The ECO left +0.112 ns of setup at the
slow corner.

The committed settings and the own checks
-----------------------------------------

Run 20 is the committed flow from a clean build, with the hold margin at 0.05 ns
(``flow/config.mk``; 0.1 ns had added about 1,500 hold buffers that the agreement
with sign-off does not need). Timing passed (+0.101 ns setup at the slow corner,
+0.070 ns hold at the fast corner), but three own checks failed::

    FAIL chain 1 breaks after \u_bank2.read_data[56]$_DFF_PP0_: it reaches 0 scan inputs or scan outputs (932 flops traced)
    FAIL u_bank2.u_rank1.u_macro: its clock arrives 0.022 ns after its earliest read register
    FAIL utilization: 57.53 % is not within 1.0 of 56.0 %

* **Scan outputs.** The stitch now runs after the second global placement, which
  follows the port buffering. The scan outputs are tied low in the RTL, so the
  port buffering skipped them, and five chains ended on a flop driving its port
  directly (sign-off's port-buffer rule would have failed as well). The stitch now
  puts a buffer at each such pin.
* **Macro clock.** The macro clock leaf of ``u_bank2.u_rank1`` was a buf_1, which
  gained 0.105 ns in routing against -0.022 to +0.061 ns for the buf_4 leaves.
  ``flow/macro_clocks.tcl`` now uses buf_4 and buf_2 only, with 0.10 ns kept in
  hand instead of 0.08 ns.
* **Utilization.** The timing-driven global placement already adds about 9,800
  buffers, so the figure at global placement is no longer the starting
  utilization. The check now reads the floorplan, which holds the scan-swapped
  netlist with its clock gates, ties and taps: 56.30 %.

The scan shift log of run 20 also showed that the shift bench drove only ten
chains, as it had since the block went to twelve. It now drives twelve and
refuses a netlist with more.

Results
-------

=== ================================ =========== ========== ======== ===========
Run Change                           Setup, slow Hold, fast Overflow Own checks
                                     (ns)        (ns)       (tracks)
=== ================================ =========== ========== ======== ===========
16  timing-driven global placement   +0.115      +0.127     428      not run
17  engine regions kept              stopped                ~46,000  not run
18  as 17, other densities           stopped                ~46,000  not run
19  regions released after seeding   +0.112                 86       not run
20  committed settings, hold 0.05    +0.101      +0.070     247      3 fail
21  scan output buffers, macro       +0.105      +0.071     95       pass
    clock leaves, utilization point
=== ================================ =========== ========== ======== ===========

Setup and hold are ``make timing-report`` on the routed, extracted block (``func``
mode). Overflow is the global router's after its last repair. Run 21 routed with 0
violations and has 110,879 cells (``make cell-growth``); its whole flow from
global placement took about five minutes on 8 threads.
