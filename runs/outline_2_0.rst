Run 27: the outline of release 2.0
==================================

Netlist E is release 2.0's RTL at commit ``b2e1a86``: 75,314 cells and 1,086,451 um2 of
standard cells at synthesis (``runs/area.rst``). The floorplan stage on the old outline
reported 1,277,655 um2 of cells at their scan twins' size, so 56 % asks for a core of
4.52 mm2. With whole sites and rows, the die is 2,540.16 x 1,814.40 um (ratio 1.4000)
around a core of 2,520.00 x 1,791.72 um, which starts at 56.01 %. The macro columns stay
flush with the core's west and east edges, with 110 um bank channels, so the spine
narrows from 1,051 to 951 um and the middle band from 876 to 804 um.

The engine's placement regions of release 1.1 were built round the operand store, and
with only the new diagonal left under that name the lane regions left the middle band
(``FLW-0906``). The middle region now holds the post word, the new diagonal and the
operand word, where the read data of the four bank pairs meet::

    engine_post   17295 cells in   906.86   604.51  1633.30  1209.89
    engine_lane0   6391 cells in   188.94   932.20   856.86  1209.89
    engine_lane2   6497 cells in  1683.30   932.20  2359.92  1209.89

The run went through ``make global-route`` at 8 threads in 3 min 32 s (commit of this
record), and ``make ci-place check-flow-checks`` passes on it
(``CHECK utilization: 57.9 %`` at global placement).

==========================  ===========  ==========
Figure                      Run 25       Run 27
==========================  ===========  ==========
cells after placement       107,670      90,088
cells after clock tree      110,701      92,351
cells after global route    111,412      97,772
placed WNS / TNS (ns)       +0.07 / 0    -3.18 / -184.7
clock tree WNS (ns)         -0.82        -4.09
global route WNS / TNS      +0.26 / 0    0.00 / 0
global route overflow       low          76 edges, 1 track each, free tracks
==========================  ===========  ==========

Run 25's placed and clock-tree figures are run 24's stage reports, the same flow on the
same netlist.

The placed worst path runs from ``u_bank1.read_data[62]`` through the first rounding op
of a landed word into ``u_engine.g_post_slot[7]``. Of its 11.06 ns, 5.9 ns is the wire
from the bank channel across the spine, driven through a chain of ``inv_1`` cells that
timing-driven global placement put there (``rebuffer9690`` to ``rebuffer33687``), and
4.9 ns is the rounding. The repair of the clock-tree and global-route stages rebuffers it
and meets the clock, but the release's aim of placed timing within 5 % of the period
before the clock tree (-0.43 ns) is missed. Two causes remain open: the weak chain on the
read data wires, and the rounding in the landing cycle, which the streamed post added to
a path that in release 1.1 ended at the operand store.

The same databases were then taken through detailed routing, the ECO and the GDS
(``make layout`` at commit ``3aac937``, 8 min 57 s; every stage up to global route kept,
since the netlist came out the same). The router reports no DRC marker and no antenna
violation. The flow's timing of the routed block (``make timing-report``), which agreed
with sign-off's to 0.002 ns in release 1.1::

    TIMING func slow setup 0.106 ns, TNS 0.0 ns at 0 ends; hold 0.217 ns at 0 ends
    TIMING func fast setup 3.574 ns, TNS 0.0 ns at 0 ends; hold 0.070 ns at 0 ends
    TIMING shift slow setup 3.068 ns, TNS 0.0 ns at 0 ends; hold 0.217 ns at 0 ends
    TIMING capture fast setup 6.399 ns, TNS 0.0 ns at 0 ends; hold 0.070 ns at 0 ends

==========================  ======================  ======================
Figure (slow corner)        Run 25 (release 1.1)    Run 27
==========================  ======================  ======================
func setup WNS, hold WNS    +0.123, +0.062 ns       +0.106, +0.070 ns
worst data slew (bar 0.85)  0.844 ns                0.826 ns
worst clock slew (bar 0.2)  0.197 ns                0.337 ns, 2 pins over
clk_core insertion          1.702 / 1.975 / 2.146   1.329 / 1.641 / 1.887
clk_core levels, skew       9 to 11, 0.444 ns       7 to 10, 0.558 ns
clk_in insertion, skew      1.086 mean, 0.176 ns    1.120 mean, 0.140 ns
==========================  ======================  ======================

The tree's mean insertion is 0.33 ns shorter on the smaller die, but its skew is
0.11 ns wider. Two checks of the project's own miss on this layout and are the next
work: ``make clock-report`` fails because the macro clock of ``u_bank3.u_rank1`` arrives
0.298 ns before its earliest read register (at most 0.25 ns), and ``make slew-report``
finds two clock pins over the 0.2 ns bar, both on repeaters that the slew repair added
(``slew_repeater48478/A`` at 0.337 ns). Sign-off, the hand-off views and the picture of
this layout were not run.
