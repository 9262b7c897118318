Rebank of the state memory
==========================

The gate state of ``capon_bf`` is 1,024 bits for each of 256 gates, read and written as
four words of 256 bits. A word is four 64-bit banks. The architecture held each bank in
one 1024x64 macro until the memory release withdrew that shape. We now hold each bank in
two 512x64 macros, rank 0 and rank 1, so the state takes eight 512x64 in two ranks of
four. The steering table stays in one 64x64. The word width, the four banks and every
cycle count are unchanged.

Address map
-----------

Gate bit 0 now selects the rank, and the rest of the gate joins the word in the macro
address. State bit ``s`` of gate ``g`` is held at:

=============  ===================================================
Field          Value
=============  ===================================================
word           ``s / 256``
bank           ``(s mod 256) / 64`` (``u_bank0`` to ``u_bank3``)
rank           ``g[0]`` (``u_rank0``, ``u_rank1``)
macro address  ``{g[7:1], word[1:0]}``, 9 bits
bit            ``s mod 64``
=============  ===================================================

Consecutive gates alternate ranks, so the read of the next gate and the write of the
current one normally fall on different macros. Where a read and a write meet on one rank
in a cycle, the write goes and the engine holds the read back. The write register
of a bank drives DIN of both ranks, and only the addressed rank is enabled.

Read cycle
----------

The rank mux adds no stage. A read takes three cycles from the engine's request to the
read register:

* At the first edge the bank registers the rank enables, the 9-bit address and the rank
  bit.
* At the second edge the addressed macro starts its access, and the rank bit moves into
  the mux select, which is therefore steady long before DOUT.
* At the third edge DOUT of both ranks has passed the 2:1 mux and is registered in the
  read register beside the pins.

There is no multicycle exception. The path from DOUT to the read register at the slow
corner, against the budget of the plan (section *Memories and the rebank*):

===============================================  ==========  ============  ============
Item (ns)                                        Budget      Run 21        Run 25
===============================================  ==========  ============  ============
period                                           8.510       8.510         8.510
setup uncertainty                                -0.256      -0.256        -0.256
clock to DOUT, 5% late derate                    -6.930      -6.786        -6.766
rank mux                                         -0.350      -0.335        -0.548
read register setup                              -0.340      -0.371        -0.385
read register clock against macro clock                      +0.001        +0.146
left for wires and skew, or slack                0.634       0.763         0.700
===============================================  ==========  ============  ============

Each column is the worst read path in our own timing session on that layout with the
flow's extraction, which equals sign-off's: ``u_bank0.u_rank0`` bit 11 in run 21 (release
1.0; sign-off read 0.766 ns on the same path) and ``u_bank2.u_rank0`` bit 1 in run 25
(release 1.1). In the routed netlist the mux is two gates rather than one ``mux2``
(``a22oi`` and ``inv`` in run 21, ``nor2b`` and ``a21o`` in run 25). In run 25 the mux
and its wires take 0.198 ns more than their budget, and the register's setup 0.045 ns
more, while the macro is 0.164 ns faster than its budget and the read register's clock
comes 0.146 ns later than the macro's, with the derates and the credit for their common
path. The read path keeps 0.700 ns.

Floorplan
---------

Each bank's two macros face each other across a channel of 109.62 um (29 rows), pins
inward, so DOUT bit i of both ranks lies at the same x. The rank mux, the read register
and the bank's command registers are placed in that channel (774 to 787 cells a bank at
the floorplan of run 21). The placement region that holds them there is removed before
the clock tree, so that the tree and repair buffers can enter the channel. Each macro
clock pin has a buffer of its own at the pin edge. In run 25 it arrives 0.072 to
0.166 ns before the earliest read register of its macro at the slow corner
(``make clock-report``; 0.043 to 0.144 ns in run 21).

=========  =======================  =======================  ==========================
Bank       Rank 0 (x, y, orient)    Rank 1 (x, y, orient)    Channel (y)
=========  =======================  =======================  ==========================
0 (west)   10.08, 1,682.10, N       10.08, 1,381.14, FS      1,572.48 to 1,682.10
1 (east)   1,845.92, 1,682.10, N    1,845.92, 1,381.14, FS   1,572.48 to 1,682.10
2 (west)   10.08, 12.78, FS         10.08, 313.74, N         204.12 to 313.74
3 (east)   1,845.92, 12.78, FS      1,845.92, 313.74, N      204.12 to 313.74
=========  =======================  =======================  ==========================

Positions are the macros' lower-left corners in um, from the routed DEFs of runs 21 and
25, which place them alike.
The macros are flush with the core's west and east edges. The spine between the columns
is 1,051.36 um wide and carries the four bank buses to the engine on Metal5, because
Metal1 to Metal4 are blocked over the macros. The 64x64 sits at the east edge of the
middle band, just above bank 3, with its pins facing the band. The plan, section
*Floorplan*, gives the derivation.

Kit
---

The technology set-up script (``make kit``) builds the run-time copy of the kit. It
leaves out every view of the eight memory shapes other than the 512x64 and the 64x64
(LEF, GDS, CDL, Verilog and the three Liberty corners), and drops every line of the
platform's text files that names one of them. The two kept shapes take their Liberty from
the PDK's release, because the platform's copy gives ``A_DOUT`` a capacitance limit a
thousand times too small. The script then fails the build if any file of the copy still
names the 1024x64. We ran the kit check on the synthesized netlist and on the routed
netlist, DEF and GDS of run 21, and each holds exactly 8 x 512x64 and 1 x 64x64; the
release 1.1 sign-off runs it again on run 25.

Area and outline
----------------

The 512x64 is as wide as the 1024x64 (784.48 um) and 191.34 um high against 336.46 um,
from the platform's LEF files. Two of them take 13.7% more area than one 1024x64.

===================================  ===============
Macros                               Area (um2)
===================================  ===============
four 1024x64 (withdrawn)             1,055,785
eight 512x64                         1,200,819
64x64                                50,489
nine macros as placed                1,251,308
===================================  ===============

The extra 145,035 um2 of macro is about 0.26 mm2 of core at 56% utilization. The outline
was fixed at RTL freeze from the scan-swapped netlist (1,481,657 um2 of cells) and the
nine macros at 56%: a die of 2,640.48 x 1,886.22 um (4.98 mm2, 1.4:1) around a core of
2,620.32 x 1,863.54 um, 55.97% at the start.

In run 25 (release 1.1) the floorplan holds 1,501,093 um2 of cells, so the block starts
at 56.37% (``make utilization``; 56.30% in run 21). Routed, it has 111,899 cells, 6 of
them antenna diodes. The others take 1,694,412 um2, and with the macros they fill 60.33%
of the core (59.71% in run 21).

Cycle counts
------------

The cycle counts and the latency are as specified, because the rank mux sits inside the
read cycle and adds no stage to the engine's schedule. The bench run ``test=workload`` of the
sign-off run of release 1.1 (layout of run 25, as in release 1.0) measured 32 cycles a gate update (bound 32) and
38,355 cycles for a 16-pulse dwell of 48 gates (bound 40,000). ``make latency`` measured
an update latency of 54 cycles with the engine idle, to the last state macro write (bound
56).
