Runs 28 to 33: closing the layout of release 2.0
=================================================

Run 27 took netlist E to GDS on the new outline with routed timing met, but missed three
aims: placed timing before the tree (-3.18 ns against -0.43 ns), one macro clock 0.298 ns
ahead of its read registers (at most 0.25 ns), and two clock pins over the 0.2 ns slew bar.
Runs 28 to 33 rebuilt the flow from the same netlist at 8 threads. Each takes about five
minutes from synthesis to the routed, extracted block, so every change went through
routing and extraction before it was judged.

Placement
---------

The placed worst path of run 27 ran from ``u_bank1.read_data[47]`` into the post word
through six ``rebuffer`` inverters (``inv_1`` and ``inv_2``) with slews of 0.78 to 1.03 ns,
5.9 ns of its 11.0 ns. Timing-driven global placement had inserted them in its repair passes
at overflows of 0.3 and 0.18, 13,567 cells in all (+13.7 % of area), and the placement that
followed pulled them apart. The design repair held those nets because their estimates met
the limits before legalization.

Run 28 keeps none of these buffers (``-keep_resize_below_overflow 0``) and runs a setup
repair after the design repair. Placed timing was then still -2.75 ns. The worst path now
ran from the macro ``u_bank3.u_rank0`` through a read mux gate that stood 340 um from its
read register, past the rank 1 macro::

    u_bank3.u_rank0.u_macro/A_DOUT[36]   6.756
    _075261_/Y (sg13g2_nand2_1)   0.207 pF   1.393
    _080199_/Y (sg13g2_o21ai_1)   0.193 pF   2.307

Before legalization the gate stood in the channel beside the register (y = 281 um). It is
not a member of the bank's region, and the legalizer keeps every other cell out of a
region, so it moved it to the first free row above the macro (y = 624 um). The repair's
new buffers in the channels went the same way. The regions are now removed after the
design repair and before legalization.

=====================================  ===========  ===============
Figure                                 Run 27       Run 33
=====================================  ===========  ===============
buffers kept from global placement     13,567       0
placed WNS around the setup repair     none         -1.15, +0.57 ns
placed WNS after legalization          -3.12 ns     +0.66 ns
clock tree WNS                         -4.09 ns     +0.47 ns
global route WNS                       0.00 ns      +0.09 ns
cells after placement                  90,088       90,441
cells after the tree                   92,351       92,730
cells after global route               97,772       94,705
global route overflow, edges (tracks)  76 (1)       54 (at most 2)
=====================================  ===========  ===============

The design repair now sees the misses that global placement used to buffer. In run 33 it
finds 5,834 nets over the limits less the margins (5,620 by slew, 497 by capacitance, 773
by fanout), holds the 68,997 others, and inserts 7,283 buffers in 4,591 nets. One net is
left over its limit less the margin, and none over the limit itself.

Clock tree
----------

With the regions gone, run 28 aimed each macro clock 0.13 ns ahead of its earliest read
register. The routed block then had four macro clocks 0.03 to 0.07 ns late, and the hold
of the rank enables into ``u_bank1.u_rank1`` missed by 0.035 ns at the fast corner. The
macro clock buffers of bank 1 hung on a tap net whose driver stood in the middle band: their
input net carried 0.30 pF and a 0.416 ns slew, and it had been split by a slew repeater at
global route.

Run 29 tried, one change at a time:

* taps within 200 um of the macro pin, with ``buf_8`` among the leaf cells: no slow macro
  clock wire, but bank 3 rank 0 came out 0.220 ns late behind a repeater that the slew
  repair had put on a tree net;
* tree nets above the leaves at double width and spacing: the same misses at global route;
* a buffer distance of 300 um in the tree builder: macro clocks within their band, but
  14 to 16 levels and a mean ``clk_core`` insertion of 2.37 ns;
* 600 um: 9 to 12 levels and 1.75 ns, with three clock pins still over the bar;
* 600 um with the tree aiming at 0.15 ns: 22 slew misses on the routed block, worse.

The nets that still missed were short in span and long in wire. Two from run 29::

    clknet_8_30__f_clk_core   driver (216, 1272), loads within 330 um   routed 1,771 um, 0.27 pF
    clknet_8_97__f_clk_core   driver (2292, 603), loads within 320 um   routed 1,881 um, 0.30 pF

In each, one load stood in a bank channel and the driver outside it. A channel opens only
to the spine, since the die margin beside the macros is closed, so the route went round
through the mouth. Run 30 put a buffer at the mouth for loads inside a channel whose driver
is outside (4 nets). The nets driven from inside a channel to loads outside it still missed
(``clknet_7_27_0``, 1,663 um), and run 31 treats both sides (22 nets in run 33). Run 32
changed the fallback of the macro clock taps, and run 33 weighs taps beyond 200 um by
0.1 ns against nearer ones.

=====================================  ======================  ===========  ===========
``make clock-report`` and              Run 25 (release 1.1)    Run 27       Run 33
``make slew-report``, slow corner
=====================================  ======================  ===========  ===========
``clk_core`` insertion min/mean/max    1.702 / 1.975 / 2.146   1.329 /      1.578 /
                                                               1.641 /      1.745 /
                                                               1.887        2.075
``clk_core`` levels, skew              9 to 11, 0.444 ns       7 to 10,     9 to 13,
                                                               0.558 ns     0.497 ns
``clk_in`` mean insertion, skew        1.086, 0.176 ns         1.120,       1.074,
                                                               0.140 ns     0.075 ns
macro clocks ahead of read registers   within 0 to 0.25 ns     one at       0.052 to
                                                               0.298 ns     0.162 ns
worst clock slew (bar 0.2)             0.197 ns                0.337 ns     0.187 ns
worst data slew (bar 0.85)             0.844 ns                0.826 ns     0.831 ns
=====================================  ======================  ===========  ===========

The mean insertion is 0.23 ns shorter than release 1.1's, and the skew 0.05 ns wider. The
worst setup path of run 33 (``u_engine.chain_time[1]`` to ``u_engine.g_lane[3].b_re[9]``)
is launched at 1.806 ns and captured at 1.595 ns, so it loses 0.211 ns to the clock
difference, against 0.32 ns in release 1.1.

Routed timing, ``make timing-report``, run 33::

    TIMING func slow setup 0.216 ns, TNS 0.0 ns at 0 ends; hold 0.247 ns at 0 ends
    TIMING func fast setup 3.568 ns, TNS 0.0 ns at 0 ends; hold 0.073 ns at 0 ends
    TIMING shift slow setup 2.646 ns, TNS 0.0 ns at 0 ends; hold 0.247 ns at 0 ends
    TIMING capture fast setup 6.254 ns, TNS 0.0 ns at 0 ends; hold 0.073 ns at 0 ends

Run 33 also passes ``make check-floorplan utilization scan-shift-final equiv-final
check-layout-checks cell-growth``. The cell growth report knew neither the mouth buffers nor
the macro clock delay stages at first and failed on 88 cells, so its clock class now names
them. Sign-off of run 33 is recorded in ``release.rst``.

Not done: the clock tree was not rebuilt with the mouths known to the builder, so the
mouth buffers come after its balancing and add to the skew. Tree nets driven from inside a
channel to loads within 500 um through the mouth keep their detour.
