Capon beamformer block: plan
============================

``capon_bf`` is one of four identical Capon elevation beamformers in the weather radar
receiver. Each copy owns 256 of the 1,024 range gates. For every gate it keeps a scaled
inverse of the 8 x 8 spatial covariance of eight elevation subarray channels, updates it
once per pulse with a rank-one recursion, and at the end of a dwell evaluates 16 steering
vectors against it. It is hardened as one level on IHP SG13G2 with ``clk_core`` at
117.5 MHz.

The port behaviour is specified in the *Interface specification*, and the number formats
and rounding in *Update and scan arithmetic*. This note covers the implementation: units,
memories, timing budgets, clocking, floorplan, power grid, clock tree and scan.

Units
-----

==================  ==========================================================
Unit                Function
==================  ==========================================================
``input_fifo``      8 x 65-bit asynchronous FIFO from ``clk_in`` to ``clk_core``,
                    Gray pointers, and the reset handshake between the domains
``packet_parser``   header decode, beats to the engine with their pulse context,
                    zero-fill, drop rules, configuration and steering writes
``config_regs``     pending and active configuration, pulse count, d_n per pulse
``state_bank`` x4   two 512x64 macros (rank 0 and 1), address and write
                    registers, rank mux and read register
``exponent_store``  256 x 5-bit block exponents in flops, rows behind clock gates
``update_engine``   sample assembly, lane plan and state word reads, operand
                    and post words, k and alpha, exponent and rounding,
                    same-gate read interlock
``cmac_lane`` x4    complex 16 x 16 multiply-accumulate with three real
                    multipliers, two stages, two accumulator banks
``reciprocal``      pipelined reciprocal shared by update and scan
``steering_store``  the 64x64 macro with its address and read registers
``steering_scan``   scan schedule on the lanes, power formatting
``output_stream``   output buffer and AXI4-Stream master
wrappers            ``sram_512x64``, ``sram_64x64``, ``clock_gate``,
                    ``sync_cell``, ``reset_sync``
==================  ==========================================================

Memories and the rebank
-----------------------

The memory release withdrew the 1024x64 macro that held the gate state four banks wide.
We keep the 256-bit word and split each bank into two ranks of 512x64:

* A gate holds 1,024 bits, four words of 256 bits. A word is four 64-bit banks, one
  macro each.
* Rank is gate bit 0. The macro address is ``{gate[7:1], word[1:0]}``, nine bits.
  Consecutive gates alternate ranks, so the read of the next gate and the write of the
  current one fall on different macros.
* The write register of a bank drives DIN of both ranks, and only the addressed rank is
  enabled.
* The rank select is registered with the read command. Read data passes the 2:1 rank
  mux and is registered in the cycle of the read. There is no multicycle path.

The technology set-up script builds the run-time copy of the kit without the 1024x64,
so that any reference to it fails synthesis or the flow. The kit check also holds every
netlist and the routed layout to the two listed shapes.

Read-path budget
~~~~~~~~~~~~~~~~

At the slow corner (1.08 V, 125 C) the macro's clock-to-DOUT is 6.42 to 6.66 ns over its
Liberty table, so the read path is the tightest path of the block.

=======================================  ======
Item                                     ns
=======================================  ======
period                                   8.510
setup uncertainty, 3%                    -0.256
clock to DOUT, 6.60 with 5% late derate  -6.930
rank mux (``mux2``), derated             -0.350
read register setup (scan flop, D pin)   -0.340
left for wires and clock skew            0.634
=======================================  ======

The setup figure is the scan flop's D pin at a sharp clock and data slew, which is close
to the plain flop's. The read register must be placed in the channel beside the DOUT pins, and the macro clock must not arrive later than the read register's
clock. The read register is the only logic between DOUT and the engine in that cycle.

Clocks and resets
-----------------

``clk_core`` clocks everything except the FIFO's write side and its input register, which
run on ``clk_in``. The two clocks are asynchronous. The FIFO is the only crossing: Gray
pointers and two one-bit flags pass through two-flop synchronisers, and FIFO words are
read under the synchronised write pointer. The constraints bound every crossing path with
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and remove hold there.

Each reset has its own synchroniser and reaches only its own domain. The domains learn of
each other's reset through a handshake:

* ``core_hold`` (``clk_core`` to ``clk_in``) is set by the core reset and whenever the
  core sees the input side go down. While it is set the core pops nothing and holds its
  read pointer at 0.
* The input side leaves ``DOWN`` only when it sees ``core_hold``. It then clears its write
  pointer at a ``clk_in`` edge, waits four cycles and raises ``in_alive``.
* The core releases ``core_hold`` after ``in_alive`` has been high for four cycles, and the
  input side starts accepting beats once it sees the release.

The write pointer has no asynchronous reset. It moves only in ``CLEAR``, while the core
ignores it, and it has settled at 0 before ``in_alive`` reaches the core. The read pointer
jumps only when the core enters hold, and the input side may then see a garbled pointer
for up to three cycles. The FIFO is discarded at that point, so the only effect is that
beats accepted in those cycles are lost, which the interface specification allows.

The minimum reset length of 100 ns covers the two-flop release in each domain and lets
the input side see ``core_hold`` and leave ``UP`` before a core reset ends.

In scan mode both reset pins bypass the synchronisers, so that the tester controls every
asynchronous reset.

Update schedule and cycle counts
--------------------------------

One update is 64 complex operations for k = M x, 8 for alpha, 8 for k' and 36 for the new
entries, 116 in all, so four lanes need 29 of the 32 cycles that the interval allows. The
chain of one gate (k, alpha, reciprocal, k', the new entries, rounding and four writes)
is longer than 32 cycles, so two gates are in flight, each in a context that holds its
sample, its pulse values and one accumulator bank in every lane. The engine runs the
older gate's chain and gives the newer gate's M x the free lane cycles.

Since release 2.0 the engine keeps no copy of a gate's state. M x, the new entries and
the scan read the state from the banks as they use it, one 256-bit word at a time, and
the entries of a word are placed in the order in which the lanes use them.

State words
~~~~~~~~~~~

Each word holds eight 32-bit slots. Word 0 slots 0 to 3 hold the diagonal in pairs, and
every other slot holds one off-diagonal entry O_ij (i < j) as ``{im, re}``:

====  ===========  ===========  ===========  ===========  =====  =====  =====  =====
Word  Slot 0       Slot 1       Slot 2       Slot 3       4      5      6      7
====  ===========  ===========  ===========  ===========  =====  =====  =====  =====
0     D_4, D_0     D_5, D_1     D_6, D_2     D_7, D_3     O_03   O_12   O_47   O_56
1     O_04         O_15         O_26         O_37         O_01   O_05   O_23   O_27
2     O_02         O_06         O_13         O_17         O_14   O_36   O_07   O_16
3     O_45         O_24         O_46         O_34         O_25   O_35   O_57   O_67
====  ===========  ===========  ===========  ===========  =====  =====  =====  =====

A diagonal slot holds D_p in its low half and D_(p+4) in its high half. An off-diagonal
slot gives two products of M x, M_ij = O_ij in row i and M_ji = conj(O_ij) in row j, and a
diagonal slot gives D_p and D_(p+4). Lane l accumulates rows l and l + 4, so the order is
chosen such that every word gives each of the four lanes exactly four products. A word
therefore feeds the lanes for four cycles, and M x of a gate is four reads. Within a word
each lane takes its products in order of column. The same four ops serve y = M s in the
scan. Word 0 holds the diagonal because the new diagonal sets the exponent step before
any off-diagonal entry is rounded.

The update rounds the off-diagonal entries in seven lane ops of four, word by word:
word 0 slots 4 to 7 first, then slots 0 to 3 and 4 to 7 of words 1, 2 and 3, lane l on
slot l of each half.

Held words
~~~~~~~~~~

The read register at the bank channel holds a word only in the cycle in which it lands.
The engine holds two words:

* The operand word feeds the lanes. A word's first op may take it straight from the read
  register in the cycle it lands; the word is loaded here for its other three ops. The
  next word lands only after the last op of this one.
* The post word is the word being rounded. The diagonal word is loaded in the cycle before
  the post starts. Words 1 to 3 land in the cycle of their first rounding op, which takes
  the old entries from the read register and loads the word with slots 0 to 3 rounded;
  the second op rounds slots 4 to 7 in place. The bank write of the word is taken from
  here in the next cycle, while the following word lands.

The architecture's budget was one held word besides the read register. We hold two,
256 flops more, because the post needs its word from the cycle before the post starts
until the diagonal word's write, while the next gate's M x runs on the operand word in the
same cycles.

Lane plan
~~~~~~~~~

Every lane op is planned when it is decided, up to 48 cycles ahead: a word's four ops
in the first four free cycles of the eight from the cycle it lands, a chain's 13 ops at
fixed steps from its start (alpha at steps 2 and 3, k' at 14 and 15, the diagonal
products at 17 and 18, the off-diagonal products at 21 to 27), and a scan vector's two
quadratic ops with its last word, in the first two free cycles of the eight from five
cycles after the vector's last column op. The rounding of the new entries is not a lane
op: the post rounds each lane result in the cycle it leaves the lane, three cycles after
its op. A chain is planned when
the last word of its M x is decided, from the cycle its k will be complete or the chain
before it ends, whichever is later; a chain whose 13 ops would reach past the plan is
not planned and claims its cycles when it starts. Without this the next gate's words
took the chain's cycles and the interval was 33. A word is read only when its four ops
fit the plan and every op of the word before it falls no later than its landing cycle,
the last one possibly in that cycle. The bench asserts that no two ops share a lane
cycle and that every chain op was planned.

The scan takes a copy of its gate's d_(L-1), exponent and last-gate flag when it accepts
the gate, so the context can go to the next gate once the scan has issued its last
column op. The scan takes the width of y three cycles after a vector's last column op,
and rows 0 to 3 then, rows 4 to 7 a cycle later: the next vector starts with the first
two ops of word 0, which reach rows 0 to 3 only (checked at elaboration). The reciprocal
takes the chain's request first; a scan request waits a cycle.

Reads and writes
~~~~~~~~~~~~~~~~

The banks take one read a cycle, whatever the rank, and a write in the same cycle only
to the other rank. An update reads its four words for M x and four for the new entries,
so eight reads in each 32-cycle interval. The reads of the new entries are at fixed
steps of the chain: word 0 at chain step 15 (it lands at step 19, before the post
starts at step 20), and words 1 to 3 four cycles ahead of their first rounding op. The
writes follow at post steps 4, 6, 8 and 10. These fixed reads and the writes take the
port first; a read for M x or the scan waits for a cycle in which the port is free and no
write of its own rank is decided.

The ordering rules are those of the interface specification (section Ordering):

* A read for M x of gate G waits until the previous update of G has decided the write of
  the same word. Within one update the new-entry read of word w comes before that
  update's write of word w, because both are at fixed chain steps.
* An update of G does not start its chain while G, in the other context, waits for its
  scan or is being scanned. A first-pulse update reads nothing, so the read rule alone
  would let its writes land under the scan.
* A context whose gate waits for or is in its scan is not given to a new gate until the
  scan has issued the gate's last column op, because the scan accumulates y in that
  context's lane banks.

Bank schedule
~~~~~~~~~~~~~

The schedules below are the engine's decisions from the engine's unit bench
(``MODES=workload`` and ``single``, ``pair``, seed 1, with ``+schedule``). A read reaches
the macros two cycles after the decision and its word lands four cycles after it; a write
reaches the macros two cycles after its decision.

Middle pulse of 48 gates (pulse 8), one 32-cycle interval from the first beat of gate G at
cycle 0 (G = 21). Gate G is in its M x, G - 1 in its chain and post, and G - 2 finishes its
writes:

=====  ==========================================
Cycle  Decision
=====  ==========================================
0      first beat of G; write G - 2 word 2
1      read G word 0 for M x (second beat taken)
2      write G - 2 word 3
6      chain of G - 1 starts; read G word 1 for M x
10     read G word 2 for M x
15     read G word 3 for M x
21     read G - 1 word 0 for the new entries
27     read G - 1 word 1 for the new entries
29     read G - 1 word 2 for the new entries
30     write G - 1 word 0
31     read G - 1 word 3 for the new entries
=====  ==========================================

The writes of G - 1's words 1 to 3 fall in the first cycles of the next interval. The
offsets move by a cycle or two from one interval to the next, as the lane plan places
each word's ops, but every interval holds eight reads and four writes.

Last pulse of a dwell. A gate's scan reads its four words once a vector, at cycles 0, 6,
10 and 14 of each 18-cycle vector; the gap after word 0 holds the previous vector's two
quadratic ops. The next gate's update runs in the same cycles: its M x reads and its
new-entry reads and writes take the port between the scan's reads, and the gate after it
waits for the scan's context.

Gate count 1 (pulse 8, first beat at cycle 0). Each read for M x follows the previous
update's write of the same word; the chain starts at cycle 45 and the next first beat
comes at cycle 49:

=====  ==========================================
Cycle  Decision
=====  ==========================================
11     read word 0 for the new entries
17     read word 1 for the new entries
19     read word 2 for the new entries
20     write word 0
21     read word 3 for the new entries
22     write word 1
23     read word 0 for M x of the next update
24     write word 2
26     write word 3
27     read word 1 for M x
30     read word 2 for M x
34     read word 3 for M x
45     chain starts
=====  ==========================================

Gate count 2 keeps the 32-cycle interval: the M x reads of a gate come after the writes
of its previous update, which are 32 cycles older than with one gate.

Cycle counts
~~~~~~~~~~~~

Cycle counts at four lanes, from the top-level bench (``signoff run --only bench``) and
``make latency``:

==========================================  ===========  ===========  ======
Figure                                      Release 1.1  Release 2.0  Bound
==========================================  ===========  ===========  ======
update interval                             32           32           32
update latency, engine idle                 54           54           56
update latency, streaming                   65 to 69     63 to 69     none
same-gate loop, one gate                    48           42           56
same-gate loop, two gates                   33           32           56
update interval, two gates, idle start      32           32           32
16-pulse dwell of 48 gates, idle start      38,355       38,544       40,000
second dwell, back to back                  40,170       39,792       none
==========================================  ===========  ===========  ======

Word 0 of M x is read once the second beat is in: its first two ops take channels 0 to 4
alone, and its last two are planned once the third beat is in, from the cycle the word
lands at the earliest. This keeps the idle latency at release 1.1's 54 cycles. The dwell
splits into 15 pulses of 48 x 32
cycles (23,040), the last pulse's updates and scans (48 x about 320 cycles, since a
gate's 16 vectors take 288 lane cycles at 18 a vector plus the next gate's update), and
about 100 cycles of fill and drain. A dwell that follows another back to back also waits
for the previous dwell's last scans. The requirements bound only the idle-start dwell.

Area
----

The plan estimated 32,000 cells and 0.75 mm2 of standard cells. The first synthesis of the
RTL gave 102,188 cells, of which the update engine and the scan were 90,460. The plan's
structures explain most of it: two 1,024-bit operand stores (2,048 flops), two
accumulator banks of 72 bits a slot in four lanes, twelve real 16 x 16 multipliers, and
the wide selects that feed every lane from any entry of either store. IHP has no
flip-flop with an enable, so every register with a load enable costs a multiplexer per bit
unless it sits behind a clock gate.

Two area passes kept every result bit and every cycle count:

===============================================  ========  ========
Change                                           Cells     Flops
===============================================  ========  ========
first synthesis, whole block                     102,188   12,384
three-multiplier lanes, rounding in the lanes,
in-place write-back                              92,919    10,771
clock gates on the engine's registers, serial
shifts and sums                                  85,071    10,790
register arrays without memories                 86,178    10,790
===============================================  ========  ========

LANES cannot close the gap. Three lanes save about 7% and miss the 32-cycle goal, and
five or six lanes add cells without reaching 128/LANES, because a lane owns whole rows of
k. LANES stays at 4.

Floorplan
---------

The outline is computed from the netlist after the scan swap, with clock gates and ties,
before placement repair. Release 2.0's netlist (commit ``b2e1a86``) gives, from the
floorplan stage's report:

* cell area at the scan twins' size, 1,277,655 um2, and macro area, 1,251,308 um2,
* core = (cells + macros) / 0.56 = 4.52 mm2,
* die at 1.4:1 with the core inset by 10.08 um (21 sites) and 11.34 um (3 rows), with
  whole sites and rows,
* die 2,540.16 x 1,814.40 um (4.61 mm2), core 2,520.00 x 1,791.72 um, 56.01 %.

This outline is frozen with the RTL of release 2.0. Release 1.1's die was 2,640.48 x
1,886.22 um (4.98 mm2) around 1,501,053 um2 of cells.

The macros are placed by query as the architecture draws them. Banks 0 and 2 stand at the
west edge of the core and banks 1 and 3 at the east edge, flush with it. In each bank
rank 0 and rank 1 face each other across a channel of 109.6 um (29 rows), pins inward, so
DOUT bit i of both ranks lies at the same x and the rank mux and read register sit between
them. The 64x64 sits in the middle band at the east edge, pins facing the band. The spine
between the columns is 951 um wide and the middle band 804 um high (1,051 and 876 um in
release 1.1). Orientation is N or FS only.

The channel was widened from the planned 80 um to 110 um at global route, where 80 um
overflowed by 1,728 tracks and 110 um by 117. Each bank's own cells are placed in a
region over its channel, because the read path leaves about 0.6 ns for wires and skew and
the read register drifted 1.65 ns away from its pins without it. The regions are removed
after the design repair and before legalization, because the legalizer keeps every other
cell out of a region and moved repair buffers and a read mux gate past the macro (run 28). A strip of
die beside the macros is blocked for routing, so that the bank nets leave the channels
through the spine instead of round the macros' outer ends.

In release 2.0 the engine's middle region holds the post word, the new diagonal and the
operand word, where the bank read data meet and the write data leave, with the lanes
two on each side. On the first global route of the new outline (run 27) 76 gcell edges
exceed their adjusted capacity by one track each, all with free tracks, and the routed
block has no router DRC marker. Placed timing before the clock tree was -3.18 ns at the
slow corner in run 27. About 5.9 ns of that path was a chain of inv_1 cells on the read
data wire across the spine, which timing-driven placement had inserted at an early overflow
and then pulled apart, and 4.9 ns was the rounding of a landed word. Placement now keeps
none of those buffers, and a setup repair runs on the placed design before legalization. In
run 33 the placed design meets the clock by 0.66 ns (WNS), the tree by 0.47 ns and the global
routes by 0.09 ns, with 54 gcell edges over their adjusted capacity by at most 2 tracks.

Pins follow the edges of the requirements: the input stream and ``clk_in`` on the west
edge within the middle band, the output stream on the east edge within the middle band,
and ``clk_core``, resets and scan on the south edge within the spine.

Power grid
----------

Metal1 rails run along the rows. Metal5 straps, 1.2 um wide at a pitch of 102 um, lie
between rails over the logic. TopMetal1 straps, 2.2 um at a pitch of 75.6 um, run across
them and form the block's supply pins, which the receiver top joins from TopMetal2. Over
the macros a denser Metal5 grid (2 um at a pitch of 56 um over the state macros, 38 um over
the steering macro) crosses their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
Nothing is drawn on TopMetal2. The static IR drop is judged by sign-off at the typical
corner on the workload's power, with feed points on the TopMetal1 straps. The 3% of the
requirements is shared between the block and the receiver top.

Clock trees
-----------

``clk_core`` enters at the south centre and its tree is built with leaves of at most 8
sinks and at most 600 um between tree cells. ``clk_in`` has its own tree at the west for
the FIFO's write side and its input register. ``scan_en`` and the two synchronised resets
get buffer trees of their own.

A bank channel opens only to the spine, because the die margin beside the macros is closed
to routing. Before the tree is built, each channel gets one buffer at its mouth that
drives every ``clk_core`` pin of the channel, the clock pins of its two macros included,
so that the builder balances the root through it and no tree net runs round through a
mouth. In release 2.0 these buffers came after the tree, on 22 nets, and added up to
0.05 ns of skew. The coarse clock gates of release 2.1 stand in the tree like the fine
ones, and the builder balances the rest of the tree against the branches behind them. A gated
tree's root buffer that stands more than 40 um from its gate is placed beside it.

Each macro clock pin then gets a buffer of its own at the pin edge. It is hung on a clock
net above the macro's read registers, preferring taps within 200 um of the pin counted
through the mouth, so that it arrives about 0.13 ns before the earliest of them. That is the
middle of the band of 0 to 0.25 ns that the clock report allows. Where no tap lands within
0.06 ns of the aim, a second buffer adds one stage. The leaf that the builder gave the pin
is then removed. The ECO sizes these buffers again on the extracted wires. After the tree
the constraints are read again with the propagated clocks, and setup and hold are
repaired.

Scan
----

Every flop is swapped for its scan twin after the floorplan and the chains are stitched
by location after global placement. Each chain holds flops of one clock domain: chains 0
to 10 hold the ``clk_core`` flops (about 930 each) and chain 11 the 545 ``clk_in`` flops. No
chain ends on a synchroniser's first stage. Clock gates take ``scan_en`` on their test
enable, so that every flop shifts, and ``scan_mode`` takes the reset synchronisers out of
the reset path. A shift simulation on the stitched netlist pushes a pattern through every
chain.

Release 2.1: clock tree and power
---------------------------------

Release 2.1 keeps release 2.0's function, cycle counts, outline, macros, ports, clocks and
modes, and recovers power on the same die. Release 2.0's routed block (run 33) is the
starting point:

=============================================  ===============================================
Figure                                         Release 2.0
=============================================  ===============================================
power, sustained workload, typical corner      62.2 mW (clock network 10.9, macros 2.08)
``clk_core`` tree, slow corner                 insertion 1.578 / 1.745 / 2.075 ns, 9 to 13
                                               levels, skew 0.497 ns (0.230 ns fast)
tree cells / hold buffers                      2,320 / 990
channel mouth buffers                          22, added after the tree was balanced
design repair after placement                  7,283 buffers in 4,591 of 5,834 nets over a
                                               limit (5,620 by slew)
cells synthesized / final                      75,841 / 95,008
=============================================  ===============================================

Power is measured first, by unit and by class, from the workload's activity on the
routed block (``make power-report``, ``runs/power.rst``), together with each clock gate's
enable duty and what lies behind it. Every RTL change of the release takes its reason
from that table or from the design review.

* The ``clk_core`` tree is built from the floorplan. Before the tree builder runs, each
  bank channel gets a buffer at its mouth that drives the channel's clock pins, so that
  the builder balances the root through it. The root runs from the south pin up the
  spine, and the middle band and the west input side are branched by the builder. The
  mouth buffers that release 2.0 added after balancing are gone.
* Coarse clock gates stop the tree ahead of large groups that are idle for most cycles.
  A coarse enable is true in every cycle in which any register or fine gate beneath it
  needs the clock, including synchronous clears and the cycle after the unit's last
  action. It comes from the unit's own state, never from a pulse or dwell count, it is a
  register or a short cone of registers, and it is open during reset. Each gate carries
  that cover property as an assertion, proved formally on the RTL. The configuration
  registers keep their fine gates, because d_n steps at every pulse and a configuration
  packet can arrive at any time.
* The nets that the design repair mends after placement are traced to their cause and
  fixed there: the design's slew and fanout bars in synthesis, a high-fanout register
  duplicated next to its loads and kept from merging, a driver placed by its loads. The
  outputs of the synchronisers are never duplicated, since copies of a second stage can
  release their loads in different cycles. They get placed buffer trees.
* ``scan_en`` is timed in capture mode instead of being held by case analysis, with an
  input delay against both clocks.

Targets of the release:

* power at most 60.0 mW and clock network at most 9.5 mW, from sign-off's power check on
  the same workload at the typical corner,
* ``clk_core`` skew over the clock pins of registers at most 0.30 ns at the slow corner
  and 0.15 ns at the fast corner, at most 11 levels, mean insertion no longer than
  1.745 ns, every clock pin within the 0.2 ns clock slew bar, and each macro clock 0.0 to
  0.25 ns ahead of its earliest read register at both corners (reported apart, never
  bought by pulling the macro clocks to the registers),
* final cells at most 89,500 and final standard-cell area at most 1.432 mm2, with the
  cells added after synthesis reported by class, and starting utilization on the same
  outline at most 56.5 %,
* every target that release 2.0 met, met again and signed off in ``func``, ``shift`` and
  ``capture``.

Sign-off's size check reads the synthesized netlist against 1.5 times the locked count
of 64,000 cells. Release 2.0's own area targets (64,000 synthesized cells and 0.95 mm2)
were missed after three attempts and stay listed as missed. This release does not try
them again.

Release 2.2: spare cells
------------------------

Release 2.2 keeps release 2.1's function, result bits, cycle counts, outline, macros and
their places, ports and pin edges, clocks and modes, and designs spare cells into the
same outline, so that a later change can be made in metal and vias alone. The spares are
described in ``doc/spares.rst``; in short:

* A group holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a MUX2 and
  two scan flops with asynchronous reset, with four tie-low and one tie-high cell (17
  cells). Gate inputs hang on the group's own ties and gate outputs are open.
* Groups are placed and fixed at the floorplan, before global placement, on a 45-degree
  lattice with 138 um between rows, clear of the pin rows and of the bank channels'
  read-register rows. A coverage pass samples the free area every 10 um and adds a group
  wherever a sample lies more than 140 um from every group, so that every register ends
  within 150 um of a group centre.
* The parser and configuration registers, the FIFO read side and the output stream are
  held in regions where release 2.1 placed them, and their groups stand on a 100 um grid
  with drive-2 cells. The exponent store and the whole FIFO are held too, since left free
  placement moved them far from their clock pins (runs 45 and 47).
* Spare flops are loads of the trees from the start. They start on ``clk_core``, and after
  global placement each group takes the clock and reset of most registers to which it is
  the nearest group. Their scan enables are loads of the scan-enable tree and they are
  stitched into their domain's chains. Gates and ties are dont-touch from the floorplan,
  the flops from the clock tree on, since the tree builder must connect their clock pins.

The scan's fine gates take the free-running clock instead of the coarse-gated clock, so
their 256 y-hat registers sit one gate level deep. Their enables stay, and the proved
property that each fine enable implies the coarse enable keeps the move exact (review row
SC-1).

The review of release 2.1 also asked for a tree with no long net left for the ECO's slew
repair, and for a flow check that catches a clock leaf that the ECO moves after the tree
is set. The macro clock pins of each bank now join their channel's branch, the leaves that
the tree builder gave them are removed once the pins hang on their taps, and the builder
holds its own slew limit (``runs/clock_slew.rst``). ``make clock-leaf-check`` holds every
register clock pin of the final layout within 50 ps of the routed design once its tree is
balanced, before the ECO's repairs (``flow/clock_balance.tcl``).

Targets of the release:

* every target that release 2.1 met, met again and signed off in ``func``, ``shift`` and
  ``capture`` at every corner: power at most 60.0 mW, clock network at most 9.5 mW,
  ``clk_core`` levels at most 11, macro clocks 0.0 to 0.25 ns ahead of their read
  registers at both corners, TNS 0, IR drop, DRC, LVS, antenna, and no pin over a slew
  bar in ``make slew-report``,
* final cells other than spares at most 98,400 (release 2.1's 96,905 and its spread of
  1,500 cells between runs), with the spares reported apart,
* starting utilization of the design without its spares at most 56.5 %, with them
  reported apart,
* skew of 0.30 / 0.15 ns and mean insertion of 1.745 ns, missed in release 2.1, tried with
  the fine gates moved.

Release 2.3: restart of a dwell
-------------------------------

Release 2.3 adds ``dwell_restart`` (``doc/interface.rst``) as a change in metal and vias on
release 2.2's routed layout, with release 2.2's spare cells. The restart clears the pulse
count at the write, so the next pulse header is taken as pulse 0 and everything that
follows the count (first, last and next-to-last pulse, the steering hold, d_n) follows
it without a new flip-flop.

* The frozen design stays at release 2.2. Its RTL, model, vectors, flow and
  ``signoff/capon_bf.toml`` are unchanged, so ``make`` rebuilds release 2.2's routed
  database in the same checkout. The restart's RTL, model and case changes are patches in
  ``eco/``, applied to a copy by ``make eco-source``, and every check of the patched design
  runs on that copy.
* The decode is ``write_valid & (write_address == 8'h08) & write_value[0]``. It reuses the
  configuration decode's nets, and bits 31:1 of the value are not decoded, so that it fits
  a few spare gates.
* ``make eco-layout`` makes the change on the rebuilt final database with 16 gates of
  three drive-2 groups (``runs/restart_2_3.rst``) and routes only the nets it touches. No
  cell is added, moved or resized, and antenna faults may be mended by layer only.
* ``signoff/capon_bf_eco.toml`` includes the same locked limits and holds the result to
  release 2.2's final DEF by sign-off's frozen check (placement, base layers, pins, pin
  order, outline and clock tree). Its design and bench are the patched copy's.

Targets of the release: SIGNOFF PASS for both configurations from one ``make signoff`` on a
clean clone, every release 2.2 figure held on the changed layout, the new nets under the
data slew bar, every clock leaf within 50 ps of release 2.2's layout, and the changed
netlist proved equal to the patched RTL.

Release 2.4: restart in the sources, two repairs and a new layout
-----------------------------------------------------------------

Release 2.4 builds release 2.3's function from its own sources and lays the block out
again with the committed flow. The outline, the macros and their places, the pins and
their order, the clocks, the modes and the spare-cell lattice are those of release 2.2.

* The restart (``dwell_restart``, address 0x08) is in ``rtl/config_regs.sv``, the model
  and the bench cases, as release 2.3 patched them. Only bit 0 of the value is read.
* The bias round-up of the update engine is one bit wider, so that its carry is kept at
  a shift of 24 bits (design review, RE-1).
* The registers that drive the SRAM macros' pins have no asynchronous clear. Address and
  write data are not reset, and the enables clear at the first clock edge of a core
  reset, so a write registered before the reset completes whole (RE-2).
* The new layout uses none of the spare cells, which stay as release 2.2 placed them for
  a later change in metal.

Release 2.3's metal change (``eco/``) is not part of the build. Its patches, scripts,
checks and configuration run at commit ``7e47958``.

Targets of the release: SIGNOFF PASS from one ``make signoff`` on a clean clone, every own
check passing, and release 2.2's own targets given beside release 2.2's figures.
