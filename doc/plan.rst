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
``update_engine``   sample assembly, operand store for two gates, schedule,
                    k and alpha, exponent and pack, same-gate read interlock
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
is longer than 32 cycles, so two gates are in flight. The engine runs the older gate's
chain first and gives the newer gate's M x the free lane cycles. Channels 0 to 4 are
whole after the second beat, so most of M x runs before the third beat arrives, which is
what keeps the latency inside its bound.

Each lane owns whole rows of k. Two accumulator banks per lane hold the partial k of the
two gates in flight. On a dwell's last pulse the scan accumulates y = M s in the bank of
the context that it holds, because no update can use that bank until the scan releases
the operand store.

Cycle counts at four lanes, from the engine's unit bench and the top-level bench:

==========================================  ==========  ======
Figure                                      Measured    Bound
==========================================  ==========  ======
update interval                             32          32
update latency, engine idle                 53          56
update latency, streaming                   65 to 69    none
same-gate loop, one gate                    48          56
same-gate loop, two gates                   33          56
update interval, two gates, idle start      32          32
16-pulse dwell of 48 gates, idle start      38,355      40,000
second dwell, back to back                  40,170      none
==========================================  ==========  ======

The dwell splits into 15 pulses of 48 x 32 cycles (23,040), the last pulse's updates and
scans (48 x about 318 cycles, since a gate's 16 vectors take 288 lane cycles at 18 a
vector plus the update), and about 100 cycles of fill and drain. A dwell that follows
another back to back also waits for the previous dwell's last scans, which is why it
takes 40,170 cycles. The requirements bound only the idle-start dwell.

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
before placement repair:

* cell area at the scan twins' size, 1,481,657 um2, and macro area, 1,251,308 um2,
* core = (cells + macros) / 0.56 = 4.88 mm2,
* die at 1.4:1 with the core inset by 10.08 um (21 sites) and 11.34 um (3 rows),
* die 2,640.48 x 1,886.22 um (4.98 mm2), core 2,620.32 x 1,863.54 um, 55.97 %.

This outline is frozen with the RTL.

The macros are placed by query as the architecture draws them. Banks 0 and 2 stand at the
west edge of the core and banks 1 and 3 at the east edge, flush with it. In each bank
rank 0 and rank 1 face each other across a channel of 109.6 um (29 rows), pins inward, so
DOUT bit i of both ranks lies at the same x and the rank mux and read register sit between
them. The 64x64 sits in the middle band at the east edge, pins facing the band. The spine
between the columns is 1,051 um wide. Orientation is N or FS only.

The channel was widened from the planned 80 um to 110 um at global route, where 80 um
overflowed by 1,728 tracks and 110 um by 117. Each bank's own cells are placed in a
region over its channel, because the read path leaves about 0.6 ns for wires and skew and
the read register drifted 1.65 ns away from its pins without it. The regions are removed
before the clock tree so that clock and repair buffers can enter the channels. A strip of
die beside the macros is blocked for routing, so that the bank nets leave the channels
through the spine instead of round the macros' outer ends.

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
sinks. Each macro clock pin gets a buffer of its own at the pin edge, hung on the clock
net above the macro's read registers so that it arrives 0.1 to 0.2 ns before the earliest
of them. ``clk_in`` has its own tree at the west for the FIFO's write side and its input
register. ``scan_en`` and the two synchronised resets get buffer trees of their own. After
the tree the constraints are read again with the propagated clocks, and setup and hold are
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
