Clock slew at the ECO's repeater
================================

On run 43 ``make slew-report`` read 0.246 ns at ``slew_repeater300775/A``, over the
0.2 ns clock bar. That buffer is a buf_16 that the ECO's slew repair put on the
``clk_core`` tree net ``clknet_6_34__f_clk_core``. Sign-off's electrical check passed on
the same layout. We traced both readings on run 43's databases, found why the tree
builder's net was 1,712 um long, and fixed it where the tree is built. The trials ran
at commit ``ece5b4d`` (fine gates of the scan on the free-running clock) through the ECO at
4 threads, the first from synthesis and the others from the clock tree.

Two readings of one pin
-----------------------

The readings differ in the class that each gives the pin, not in corner or parasitics.
On sign-off's own extraction of run 43 the pin reads 0.246 ns at the slow corner, 0.204 ns
at the typical one and 0.174 ns at the fast one. The project's report reads the same
three figures from the flow's extraction.

Sign-off's electrical check is OpenROAD's max-slew check, run with the clocks
propagated. OpenROAD holds a pin of a propagated clock tree to the data bar of its
clock, so ``set_max_transition 0.2 -clock_path`` binds no pin of this block, and every
tree pin is held to the design bar of 0.85 ns. We showed this in sign-off's own session
inputs (its database, SPEF, Liberty and ``constraints/func.sdc``):

- with the ``-clock_path`` bar lowered to 0.03 ns the check still found no pin over;
- with ``set_max_transition 0.2 -data_path`` on ``clk_core`` the repeater input was one
  of the pins over.

Sign-off's clocks check holds only register clock pins, at the typical corner, to
150 ps (100.2 ps worst on run 43). The repeater input is a buffer pin, so no check of
sign-off holds it to 0.2 ns. The router's timer, in which the ECO runs, does apply the
``-clock_path`` bar to a propagated tree. The project's report holds every pin on a
clock net of the database to it.

===================== =================== ========================= ======== ===============
Reader                Corners             Class of the pin          Bar      Reading
===================== =================== ========================= ======== ===============
sign-off electrical   slow, typical, fast data pin of ``clk_core``  0.85 ns  pass
sign-off clocks       typical             not read                  150 ps   pass
ECO (router's timer)  slow, fast          clock path                0.2 ns   over, left so
``make slew-report``  slow                pin on a clock net        0.2 ns   0.246 ns, over
===================== =================== ========================= ======== ===============

``make slew-report`` now reads every mode at the slow, typical and fast corners, and
fails where a pin is over its bar. ``make signoff`` runs it with the other own checks,
and ``make check-layout-checks`` shows it failing on a register clock pin given a slew of
0.5 ns (``tests/cases/slow_clock_pin.tcl``).

The long net
------------

``clknet_6_34__f_clk_core`` is the tree builder's net. Its driver stands at
(2386, 586) um, just above the steering RAM, and drives six leaf buffers. Four stand
beside it. The other two, ``clkbuf_leaf_227_clk_core`` and ``clkbuf_leaf_232_clk_core``,
stand in the bank 3 channel at (2131, 250) and (2131, 265) um and drive nothing. They were
the builder's leaves for the clock pins of the two bank 3 macros. ``flow/macro_clocks.tcl``
then moved each macro pin to a tap above its read registers and left the leaves in
place. Their Manhattan distance from the driver is 594 um, under ``CTS_BUF_DISTANCE`` of 600 um,
but the channel opens only to the spine at x = 1745.6 um, so the router took the net
round through the mouth. All nine macro leaves of run 43 were left without loads, two
in each bank channel and one at the steering RAM.

On the routed extraction the two dead leaves read 0.230 ns at the slow corner. The ECO
could not size up the buf_16 driver, so it moved them behind a new buf_16. Its input is a
larger load than two buf_4 inputs and read 0.246 ns. The design repair that follows
leaves clock nets alone.

At ``ece5b4d`` the flow without a fix left the same nine dead leaves. The ECO split five
clock nets, four of them nets of dead leaves and one a trunk net whose far load stood by
the mouth of the bank 3 channel.

Fix
---

- The clock pins of the two macros of a bank channel join the channel's own branch
  (``flow/clock_branches.tcl``). The builder builds their leaves inside the channel,
  under the buffer at the mouth, and the main tree no longer enters a channel.
- Once a macro pin is on its tap, its old leaf is removed, with any buffer above it
  left without loads (``flow/macro_clocks.tcl``). That removes 12 or 13 buffers in a run.
- The builder places the root of a gated tree among the gate's loads. A gate of drive 1
  into a buf_16 root 95 um away read 0.22 ns at the slow corner, and 0.15 ns at 40 um, so
  a root farther off than 40 um is placed beside its gate (``flow/post_cts.tcl``). That
  moves 5 to 8 roots.
- The builder aims at 85 % of the clock bar, 0.17 ns (``tools/``). Its routed tree had
  come out at up to 0.211 ns on a 0.2 ns aim, and the ECO sized up one tree buffer.

We also tried keeping the macro pins off the tree builder and putting them back on the
clock port's net for ``macro_clocks.tcl``. The routed tree then had 10 to 13 levels and a
mean insertion of 2.192 ns. At buffer distances of 700 and 500 um the builder's own count
was still 10 to 12 and 11 to 16 levels.

Results
-------

``make clock-report`` and ``make slew-report`` on each routed block. Skew is over register
clock pins. Timing is ``make timing-report``, in ``func``.

============================================ ============== ============== ==============
Figure                                       Run 43         ``ece5b4d``    ``ece5b4d``,
                                                            no fix         fixed
============================================ ============== ============== ==============
clock nets split by the ECO                  1              5              0
clock cells sized by the ECO                 not checked    not checked    0
worst clock pin, slow / typ. / fast (ns)     0.246 / 0.204  0.255 / 0.213  0.178 / 0.120
                                             / 0.174        / 0.183        / 0.085
clock pins over 0.2 ns, slow                 1              8              0
worst data pin, slow, any mode (ns)          0.839          0.895          0.834
``clk_core`` skew, slow / fast (ns)          0.310 / 0.120  0.388 / 0.209  0.323 / 0.123
``clk_core`` mean insertion, slow (ns)       1.914          1.979          1.937
levels                                       9 to 11        9 to 11        9 to 11
macro clocks ahead, slow (ns)                0.004 to 0.165 0.039 to 0.189 0.028 to 0.156
macro clocks ahead, fast (ns)                0.004 to 0.073 0.016 to 0.081 0.012 to 0.067
setup slow / hold fast (ns)                  +0.091 /       +0.153 /       +0.131 /
                                             +0.071         +0.071         +0.070
============================================ ============== ============== ==============

Run 43's figures come from the same reports on its layout. Sign-off's electrical check
on the fixed layout passes 28 of 28 items, with the worst data pin at 0.835 ns at the slow
corner.

The steps of the fix, each on the one before:

=================================== ======== ========= ============= ============
Trial                               Levels   Mean (ns) Skew (ns)     Worst clock
                                                       slow / fast   pin (ns)
=================================== ======== ========= ============= ============
dead leaves removed only            9 to 11  1.978     0.390 / 0.181 0.235
macro pins in the channel branches  9 to 10  1.938     0.307 / 0.128 0.222
roots beside their gates            9 to 10  1.941     0.310 / 0.117 0.195
slew aim 0.17 ns (the fix)          9 to 11  1.937     0.323 / 0.123 0.178
=================================== ======== ========= ============= ============

With dead leaves removed alone, two tree buffers that the builder had put in the bank 3
channel on the way to the macro leaves stayed there. The nets into and out of them, of
1,186 and 1,267 um, read 0.205 and 0.209 ns at the slow corner. The third step left the
ECO to size up one tree buffer (``clkbuf_7_36__f_clk_core``, buf_4 to buf_8), whose seven
leaves read 0.211 ns on the routed extraction.

What is open
------------

- The fixed tree's skew and mean insertion are 13 ps and 23 ps over run 43's, and its
  fast skew 3 ps over. The same RTL without the fix gave 0.388 ns and 1.979 ns. The skew
  target of 0.30 ns and the insertion target of 1.745 ns stay missed.
- The ECO still splits data nets, and a repeater it puts in can stay over the data
  bar: 0.895 ns in ``capture`` on the run without the fix. The fixed run has none over.
- Clock network power was not measured on the fixed tree.
- Of sign-off, only the electrical check was run on the fixed layout. Slack, clocks and
  the rest were not run, and the timing above is the flow's own report.
