Interface specification
=======================

``capon_bf`` computes Capon elevation powers for up to 256 range gates. It receives
pulses of eight-channel complex samples on an AXI4-Stream input, keeps for every gate the
scaled inverse of an exponentially weighted 8 x 8 covariance, updates it once per pulse,
and at the end of each dwell evaluates 16 steering vectors against it. The powers leave
on an AXI4-Stream output, one packet per dwell.

The number formats and the exact arithmetic of the update and of the scan are given in
the section *Update and scan arithmetic* of this specification. This document covers what
is seen at the ports: packets, registers, ordering, resets and cycle counts.

Ports
-----

=================  ===  =====  =========  ==========================================
Port               Dir  Width  Clock      Function
=================  ===  =====  =========  ==========================================
``clk_in``         in   1                 input stream clock, 80 MHz
``s_axis_tdata``   in   64     clk_in     input beat
``s_axis_tvalid``  in   1      clk_in     input beat valid
``s_axis_tlast``   in   1      clk_in     last beat of a packet
``s_axis_tready``  out  1      clk_in     input beat accepted when high with tvalid
``clk_core``       in   1                 core clock, 117.5 MHz
``m_axis_tdata``   out  64     clk_core   output beat (two powers)
``m_axis_tvalid``  out  1      clk_core   output beat valid
``m_axis_tlast``   out  1      clk_core   last beat of a dwell's packet
``m_axis_tready``  in   1      clk_core   output beat accepted when high with tvalid
``rst_core_n``     in   1      async      core reset, active low
``rst_in_n``       in   1      async      input-side reset, active low
``scan_en``        in   1                 scan shift enable, 0 in functional mode
``scan_mode``      in   1                 scan test mode, 0 in functional mode
``scan_in``        in   12                scan chain inputs
``scan_out``       out  12                scan chain outputs, ignored in functional mode
=================  ===  =====  =========  ==========================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge where ``tvalid`` and
``tready`` are both high, and a source that raises ``tvalid`` holds the beat until it
transfers. ``tkeep``, ``tstrb``, ``tid`` and ``tuser`` are not used. ``scan_en`` and
``scan_mode`` must be held low in functional operation, and ``scan_in`` is then ignored.

The parameter ``LANES`` sets the number of complex multiply-accumulate lanes. It was
fixed at 4 at trial synthesis, and since release 2.0 the order of the state words
(see *State layout*) is laid out for four lanes, so elaboration stops at any other
value. Cycle counts below are for four lanes.

Input packets
-------------

Every packet begins with a header beat. Bits 63:60 of the header select its type.

====  =============  =====================================================
Type  Packet         Header fields
====  =============  =====================================================
1     pulse          bits 59:0 are ignored
2     configuration  bits 59:0 are ignored
3     steering       bits 5:0 give the first table word; 59:6 are ignored
else  unknown        the whole packet is dropped up to ``tlast``
====  =============  =====================================================

Pulse packet
~~~~~~~~~~~~

A pulse packet carries one pulse of the current dwell: the header, then three beats for
each gate from gate 0 to gate ``gate_count`` - 1, with ``tlast`` on the last beat. The
three beats of a gate hold its sample as a 192-bit word ``{beat 2, beat 1, beat 0}``.
Channel j (0 to 7) occupies bits 24j+23 to 24j of that word, with I in the low 12 bits and
Q in the high 12 bits, both in two's complement.

* A pulse packet with fewer beats than ``3 * gate_count`` is completed with zero beats.
  The gate that was in progress keeps the beats it received. A zero sample leaves the gate
  state unchanged, so every gate of every pulse is updated exactly once.
* Beats after the last gate are dropped up to and including ``tlast``.
* The pulse counts as one pulse of the dwell however many of its beats were received.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Each beat after the header writes one register. Bits 63:56 hold the address and bits
31:0 the value; bits 55:32 are ignored. A beat with an unknown address or a value out of
range is ignored.

=======  ================  ======  ==============  ================  =========================
Address  Register          Bits    Legal values    Reset value       Meaning
=======  ================  ======  ==============  ================  =========================
0x01     ``gate_count``    8:0     1 to 256        256               gates per pulse
0x02     ``dwell_length``  6:0     16 to 64        16                pulses per dwell
0x03     ``lambda``        15:0    16384 to 32768  32768             forgetting factor, 1.0 = 32768
0x04     ``delta``         31:0    1 to 2^32 - 1   65536             loading level, in sample LSB squared
=======  ================  ======  ==============  ================  =========================

A write goes to a pending copy of the register. The pending copies are loaded into the
active registers when the header of the first pulse of a dwell is accepted, so a dwell
always runs with one set of values, and writes never stall the parser. A read-back path
does not exist.

Release 2.3 adds one command at address 0x08. It holds no value and has no reset value,
and like the registers it is not read back.

=======  =================  ====  =====================================================
Address  Command            Bits  Effect
=======  =================  ====  =====================================================
0x08     ``dwell_restart``  0     1: the next pulse packet is pulse 0 of a new dwell
=======  =================  ====  =====================================================

Bits 31:1 of the value are ignored, so any odd value restarts, and a write with bit 0
clear does nothing. Addresses 0x05 to 0x07 remain unknown. Release 2.2 does not have the
command and ignores a write to 0x08 like any unknown address. *Dwells and pulses*
describes what a restart does.

Steering packet
~~~~~~~~~~~~~~~

The steering table holds 16 vectors of 8 complex elements in 64 words of 64 bits. Word
``4v + m`` holds element ``2m`` of vector ``v`` in bits 31:0 and element ``2m + 1`` in bits
63:32. An element is ``{im[15:0], re[15:0]}`` in two's complement with 1.0 = 16384.

Each beat after the header is written to one word, starting at the word that the header
names and counting up, wrapping from 63 to 0. A steering write waits while the table is
held for a dwell's scan (see *Ordering*), and the input stream stalls behind it. The table
is not cleared by a reset. It must be written before the last pulse of the first dwell;
until then the powers are undefined.

Dwells and pulses
-----------------

The block counts the pulses of a dwell itself. After a core reset the next pulse packet
is pulse 0 of a dwell. Pulse n of a dwell of length L = ``dwell_length`` uses the scalar
d_n = delta x lambda^(n+1), formed as the arithmetic section defines.

* Pulse 0 starts every gate from the diagonally loaded identity and reads no state.
* Pulses 1 to L-1 read each gate's state, update it with the gate's sample and write it
  back.
* After its update on pulse L-1, each gate is scanned against the 16 steering vectors,
  and its 16 powers are queued for output.
* The pulse after pulse L-1 is pulse 0 of the next dwell.

Restart of a dwell
~~~~~~~~~~~~~~~~~~

From release 2.3 the source can end a dwell early with a ``dwell_restart`` write, for
example after a pulse packet was lost upstream or at the start of a new scan sector. A
core reset would do the same but also returns the configuration to its reset values.

* The dwell in progress ends with the last pulse packet accepted before the write. None of
  its gates is scanned, and it gives no output packet.
* The next pulse packet is pulse 0 of a new dwell. Its header loads the pending registers,
  as at every pulse 0, so the new dwell runs with every write made before that header in
  stream order, including writes in the restart's own packet before and after it.
* Everything that follows the pulse count follows the restart: which pulse is first, next
  to last and last, the hold of the steering table from the last pulse's header, and the
  scalar, which starts again at d_0 = delta x lambda.
* A restart written when the next pulse is pulse 0 anyway changes nothing. This is the case
  after the header of a dwell's last pulse, after a core reset and after another restart.
  A restart therefore never cancels the scan or the output packet of a dwell whose last
  pulse has begun, and that scan and its output carry on under the new dwell.
* A core reset clears a restart that waits for its pulse 0. An input reset alone keeps it,
  and a restart written before the input reset in a configuration packet that the reset
  cuts short stands.

Output packet
-------------

Each dwell that reaches its last pulse gives one output packet of exactly
``gate_count * 8`` beats, in gate order, with ``tlast`` on the last beat. A dwell ended
by a restart (release 2.3) gives none. Beat i (0 to 7) of a gate holds the power for vector 2i
in bits 31:0 and for vector 2i+1 in bits 63:32. A power is an IEEE-754 binary32 number as
the arithmetic section defines: always positive and normal, with the low 7 fraction bits
zero. The output carries powers only, with no status beat.

When ``m_axis_tready`` is held low, the output buffer fills, the scans stall and then the
updates, and the input stream stalls once the input FIFO is full. No beat is lost or
reordered.

The input FIFO holds 8 beats. A gate is scanned as soon as its update on pulse L-1 is
written, so the output packet of a dwell can start before the last beats of its last
pulse have been received.

State layout
------------

No port shows the gate state, but the unit benches and the reference model check it
bit for bit. A gate's 1,024 bits are four 256-bit words, word w at memory address
``{gate[7:1], w}`` of rank ``gate[0]``, bank b holding bits 64b+63 to 64b. A word holds
eight 32-bit slots, slot p at bits 32p+31 to 32p. Word 0 slots 0 to 3 hold
``{D_(p+4), D_p}``; every other slot holds one off-diagonal entry ``{im, re}``:

====  =====  =====  =====  =====  =====  =====  =====  =====
Word  0      1      2      3      4      5      6      7
====  =====  =====  =====  =====  =====  =====  =====  =====
0     D4 D0  D5 D1  D6 D2  D7 D3  O_03   O_12   O_47   O_56
1     O_04   O_15   O_26   O_37   O_01   O_05   O_23   O_27
2     O_02   O_06   O_13   O_17   O_14   O_36   O_07   O_16
3     O_45   O_24   O_46   O_34   O_25   O_35   O_57   O_67
====  =====  =====  =====  =====  =====  =====  =====  =====

The block exponent of each gate is held apart from these bits.

Ordering
--------

Where two requests meet on one resource the outcome is fixed as follows.

* **Configuration against pulses in flight.** A configuration write is applied at the
  header of the next dwell's pulse 0. Gates already accepted keep the values of their own
  dwell, including the gate count and d_(L-1) that their scan and output use. This holds
  when the next dwell's pulse 0 arrives while the previous dwell is still being scanned.
* **Steering write against a scan.** From the acceptance of the header of a dwell's pulse
  L-1 until the scan of that dwell's last gate has finished, steering writes wait. Every
  power of a dwell therefore uses the table as it stood when that header was accepted.
  Writes that arrive before that header are applied before it, in stream order.
* **Same-gate read against a pending write.** The update of gate g on pulse n+1 reads the
  state and the block exponent that pulse n wrote, whenever its first beat arrives. With
  ``gate_count`` of 1 or 2 the read waits for that write, and with one gate the update
  interval becomes the same-gate loop (see *Cycle counts*).
* **Read and write of one word in one update.** An update reads word w of its gate for
  the new entries before it writes word w, so it never waits for its own writes.
* **Update against a pending scan.** A gate's state written on pulse L-1 is read by its
  scan after the last write of that update. An update of the same gate on the next
  dwell's pulse 0 reads nothing, but it writes no state until the scan has read the
  gate's last word, so every power uses the state of its own dwell. With ``gate_count``
  of 1 or 2 and dwells back to back this can delay the next dwell's first updates by up
  to one scan.
* **Restart against pulses in flight (release 2.3).** A restart acts at its place in the
  stream. Every gate of a pulse accepted before it keeps that pulse's context, and the
  pulse after it is pulse 0. A restart before the header of a dwell's last pulse starts no
  hold of the steering table, so a steering write behind it goes through at once. With
  ``gate_count`` of 1 or 2 a pulse 0 after a restart can arrive while updates of the same
  gate from the ended dwell still have words to write. Pulse 0 reads nothing, and its
  writes follow those writes in order.
* **Output order.** Powers leave in gate order, dwell after dwell.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own clock domain.
Neither reset clears a register of the other domain asynchronously. Each domain learns of
the other's reset through a synchronised flag and acts on it at its own clock edge.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 100 ns with both clocks running (eight
``clk_in`` cycles and more than eleven ``clk_core`` cycles). That covers the two-flop reset release in
its own domain and the handshake by which the other domain takes the input FIFO down.
These figures hold with both clocks at their rated frequencies.

Core reset alone (``rst_core_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every ``clk_core`` register that holds control is reset: pulse count, active and
  pending configuration (to the reset values above), exponents, the engine's contexts,
  lane plan and word tags, the scan and the output buffer. The engine's held state
  words and samples are not reset; no update reads them before it writes them.
* ``m_axis_tvalid`` is low from the assertion until the next dwell's output. An output
  packet in progress is abandoned without its ``tlast``.
* ``s_axis_tready`` falls within 4 ``clk_in`` cycles of the assertion. Beats accepted in
  that window are discarded with the FIFO contents.
* The state memories and the steering table are not cleared. A steering write that was
  waiting for a scan is dropped. A table word whose write was already registered when
  the reset is asserted is written with its own address and data, and no other word
  changes. The next pulse packet is pulse 0 of a new dwell.

Input reset alone (``rst_in_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every ``clk_in`` control register is reset and ``s_axis_tready`` is low from the
  assertion. The FIFO storage and its write pointer have no reset. They keep their
  values, and the FIFO contents are discarded when the link comes up again.
* Within 6 ``clk_core`` cycles the core side takes the link down. Until then the core
  goes on taking beats from the FIFO, and they take effect. The rest are discarded. A
  pulse packet in progress is completed with zero beats, as a short packet, and counts as
  a pulse. A configuration or steering packet in progress ends there, and the writes it
  made stand. A steering write that was waiting for a scan is dropped with the rest of
  the packet.
* Scans and the output stream go on. The configuration and the pulse count are kept.

After either reset
~~~~~~~~~~~~~~~~~~

* ``s_axis_tready`` rises within 40 ``clk_in`` cycles after the later of the two
  releases, once the FIFO link is up again. After a release of ``rst_in_n`` it can rise no
  sooner than the 15th rising edge of ``clk_in``, because the release passes the input
  reset synchroniser and the link handshake through the core domain first: nine ``clk_in``
  edges for the release, the hold flag and the FIFO clear, six ``clk_core`` cycles in which
  the core waits for the link, and two ``clk_in`` edges for the hold flag's return.
  These figures hold with both clocks at their rated frequencies.
* The parser then drops every beat up to and including the next ``tlast``, so it restarts
  on a packet boundary. A source that restarts with its own reset should send a one-beat
  packet of unknown type (type 0 with ``tlast``) first.

In scan mode (``scan_mode`` high) both reset pins reach their flip-flops directly, without
the synchronisers, so the link restarts two ``clk_in`` edges sooner.

Modes
-----

The block is timed in three modes, each set by the two test controls.

===========  ===========  =============  ================================================
Mode         ``scan_en``  ``scan_mode``  Use
===========  ===========  =============  ================================================
``func``     0            0              functional operation at 117.5 and 80 MHz
``shift``    1            1              scan shift from the tester at 25 MHz: every flop
                                         takes its scan input and every clock gate is open
``capture``  0            1              stuck-at capture of full scan from the tester at
                                         25 MHz: every flop takes its functional input,
                                         the clock gates follow their functional enables
                                         and the reset pins bypass the synchronisers
===========  ===========  =============  ================================================

In ``shift`` and ``capture`` both clocks run at 40 ns and every port has 40% of the period
outside the block. In ``capture`` the tester drives each reset pin as a timed input of its
own domain (``rst_core_n`` with ``clk_core``, ``rst_in_n`` with ``clk_in``): its recovery
and removal are checked at every register that it reaches. The tester pulses one of the
two clocks in each capture cycle, never both, so that no path of the input FIFO between
the domains is launched and captured in the same cycle.

Cycle counts
------------

All counts are ``clk_core`` cycles at four lanes, with the input offered at full rate and
``m_axis_tready`` held high.

=====================  =====================================================  ======
Figure                 Definition                                             Bound
=====================  =====================================================  ======
update interval        cycles between the first accepted beats of gates 8     32
                       and 40 of a middle pulse, divided by 32 and rounded
                       to whole cycles
update latency         from the cycle the third beat of a gate leaves the     56
                       input FIFO to the final state write of that gate,
                       the engine being idle when the gate arrives
dwell                  from the first accepted beat of a 16-pulse dwell of    40,000
                       48 gates that starts with the block idle, to the
                       accepted ``tlast`` of its output packet
same-gate loop         update interval with ``gate_count`` 1 or 2, where      56
                       each read waits for the same gate's write
two-gate interval      cycles between the first accepted beats of gate 0 on   32
                       pulses 4 and 12 of a 16-pulse dwell with
                       ``gate_count`` 2 that starts with the block idle,
                       divided by 16 and rounded to whole cycles
=====================  =====================================================  ======

One gate update takes 128/``LANES`` cycles, 32 at four lanes. A dwell that follows another back
to back also waits for the previous dwell's last scans, which is measured and recorded
but is not bound.
