Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. Two further rounds of reading followed: a second review of the plan,
and our own reading while the specification and the RTL were written. Every fault below
has a failing case, and each is covered by a test or a run. Bench runs are named by their
plusargs (``test=workload`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - A status beat in the output stream would be read by the estimator as a 49th gate,
       since a dwell's packet is exactly 48 x 8 power beats.
     - The output carries powers only, exactly ``gate_count`` x 8 beats. Malformed input
       has fixed rules (zero-fill of short pulses, drop to ``tlast``) and no status port.
     - ``test=malformed`` checks the beat count and content of every output packet.
   * - DR-2
     - serious
     - Configuration in mid-dwell either deadlocks the in-order FIFO or makes later pulses
       read never-written words or never end the dwell. A short first pulse leaves gates
       uninitialised.
     - Scalar configuration goes to pending registers, loaded at the next dwell's pulse 0.
       Steering writes wait only for a scan. Short pulses are zero-filled, which leaves the
       state unchanged.
     - ``test=configuration``: writes at every pulse position, gate count and dwell length
       changes, a short first pulse, bit-exact against the model.
   * - DR-3
     - serious
     - ``rst_core_n`` alone with write pointer 13 and read pointer 8: the read side
       restarts at 0 and pops 13 entries from 8 slots, ``s_axis_tready`` stays high in
       reset, and the parser takes a sample beat as a header.
     - Superseded by R2-3: each reset reaches only its own domain, and a handshake takes
       the FIFO down and up. ``s_axis_tready`` falls within 4 ``clk_in`` cycles of a core
       reset. The parser drops to the next ``tlast`` after any reset.
     - ``test=reset_core``, ``test=reset_input``, ``test=reset_both``, and the FIFO unit
       bench (360 resets a seed at the minimum length, swept over a pointer transfer).
   * - DR-4
     - serious
     - Plain 16-bit rounding of the stored Q loses positive definiteness for a source
       about 45 dB over the loading level, and alpha and the power go negative.
     - Diagonal bias, alpha clamp, floor of s^H Q s and off-diagonal saturation, as the
       arithmetic section defines. The bias is now derived as a bound (see R2-1).
     - Model tests of strong sources (500 to 2000 LSB, lambda 1 and 0.9375, 16 and 64
       pulses) against a double-precision Capon reference, and ``test=strong_source``.
   * - DR-5
     - serious
     - Cell area taken at 17 um2 a cell made the core start at 62%, not 56%.
     - Estimate 0.75 mm2 and take utilization on the scan-swapped netlist.
     - Trial synthesis and first placement in runs/. The trial netlist came out far
       larger than either estimate, see OR-1.
   * - DR-6
     - serious
     - ``cells = 64000`` lets synthesis reach three times the requirement's 32,000.
     - Kept as a ceiling. LANES is set at trial synthesis and the placed count is
       reported against 32,000.
     - Trial synthesis record in runs/.
   * - DR-7
     - minor
     - Two gates' partial k are live at once, and on the last pulse a scan too. One
       accumulator set loses them.
     - Two accumulator banks per lane plus one for the scan.
     - ``test=workload`` compares every power bit-exact with the model.
   * - DR-8
     - minor
     - ``update_cycles`` averaged over a dwell gives 50, not 32, and a second
       back-to-back dwell takes about 39,800 cycles.
     - Figures defined at the ports, idle-start dwell, scan from the operand store,
       back-to-back dwell also measured.
     - ``test=workload`` prints both figures, ``test=back_to_back`` its own.
   * - DR-9
     - minor
     - 1.4:1 was applied to the core, not the die.
     - Die at 1.4:1, core derived from it.
     - The floorplan check in CI reads the die ratio.
   * - DR-10
     - minor
     - With gate count 1 or 2 each update waits for the same gate's previous write.
     - The interface specification bounds the loop at 56 cycles; the bench measures 48 for one gate and 33 for two.
     - ``test=small_gates`` with the appended ``same_gate`` case, bit-exact against the model, with the loop and the two-gate interval from an idle start (bound 32) checked.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - serious
     - A bias of 5 LSB of the new exponent fails when the exponent jumps. With unit
       diagonal, abs(x)^2 / d = 2^20 and pulses that each excite one channel, Q77 falls to
       0.03 LSB, rounds to -1, the exponent rises by about nine bits and the bias is worth
       0.01 old LSB. The next pulse on channel 7 clamps alpha and Q diverges.
     - The bias is derived from every error source (k_hat, g, k' and the final rounding)
       as a Gershgorin bound in LSBs of the old exponent, and is added before the new
       exponent is chosen. Every other error term rounds toward a larger Q.
     - Model test of the exponent jump: the exponent rises by 7, the stored matrix stays
       positive definite, the clamp never acts and further pulses on channel 7 shrink Q.
   * - R2-2
     - serious
     - A steering packet right after a dwell's last pulse changes the table before that
       dwell is scanned, and the next dwell's header can load a new gate count and d_n
       while the last scan still needs the old ones.
     - Steering writes wait from the header of the last pulse until the dwell's last gate
       has been scanned. Every gate carries its own gate-last flag and pulse scalar to the
       scan and the output.
     - ``test=configuration`` sends a steering packet right after a last pulse and a new
       dwell's configuration during the last scans. The parser unit bench checks the
       table snapshot at every scan.
   * - R2-3
     - serious
     - Through the AND of the two resets, ``rst_in_n`` alone clears ``clk_core`` port
       registers asynchronously while the estimator is taking beats, and ``rst_core_n``
       alone drops ``s_axis_tready`` asynchronously to ``clk_in``.
     - Each reset has its own synchroniser and reaches only its own domain. The other
       domain learns of it through a synchronised flag and acts at its own clock edge,
       stopping the handshake first. An input reset clears only the FIFO link, truncates
       the open pulse and lets the output packet finish.
     - ``test=reset_input`` (output stream and scans continue through an input reset),
       ``test=reset_core``, the FIFO unit bench with a synchroniser model that resolves
       late.

Own reading
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - OR-1
     - serious
     - The plan's structures (two 1,024-bit operand stores, three accumulator banks a
       lane, four complex lanes) synthesised to about 102,000 cells at the first trial,
       above the size check's bar of 96,000 logic cells and three times the 32,000 of the
       requirements. LANES cannot close the gap, because three lanes miss the 32-cycle
       goal and save only 7%.
     - The engine is restructured for area with its behaviour unchanged: rounding and
       scaling per lane result, a store that is read in schedule order, and the scan on
       the engine's own store and lanes.
     - Trial synthesis records in runs/, and the engine unit bench bit-exact at every
       step.
   * - OR-2
     - minor
     - A source that restarts with its own reset sends a header first, and the block
       drops that whole packet, because after any reset it drops to the next ``tlast``.
     - Kept, because it is the only safe rule when the block cannot tell a restart from a
       packet in flight. The interface specification asks for a one-beat sync packet.
     - ``test=reset_input`` and ``test=reset_both``.
   * - OR-3
     - minor
     - The steering table is a macro and is not cleared by a reset, so a dwell that ends
       before any steering packet gives undefined powers, and gate-level runs from random
       starts differ.
     - The interface specification requires the table to be written before the first
       dwell's last pulse. Every bench run writes it first.
     - Every bench run, and gate-level simulation from random starts.
   * - OR-4
     - minor
     - The read path leaves about 0.6 ns for wires and skew. The bank logic drifted away
       from the DOUT pins at the first placement and missed by 1.65 ns.
     - The bank registers are held in a region over their channel, and the macro clock
       pins are balanced to arrive at or before their read registers.
     - Placement and routed timing records in runs/.
   * - OR-5
     - serious
     - The steering hold was one flag, set at a dwell's last header and cleared by any
       ``scan_done``. With the output stalled just before dwell A's last gate is scanned,
       dwell B reaches its own last pulse, and A's late ``scan_done`` releases the hold
       while B is being scanned, so a steering write lands in B's scan.
     - The parser counts the dwells whose last header has been accepted and whose last
       scan has not finished, and holds steering writes while any is open.
     - ``test=backpressure`` stalls the output one to four beats before a dwell's last
       gate, with a steering write and a further dwell behind it. It failed at output beat
       210 before the fix.

Release 2.0: streamed state
---------------------------

The area recovery of release 2.0 removes the engine's two-gate operand store and streams
the state from the banks (plan, section Update schedule and cycle counts). The
architecture's review of that direction gave AR-1 to AR-4. The change as planned was then
reviewed again, from the requirements and the plan only, and its findings are the CR rows.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - AR-1
     - serious
     - 48 gates, last pulse: gate g is scanned for at least 288 lane cycles from about 60
       cycles after its update starts, and gate g + 2 would be given g's context at about
       64. Its M x then loads the lane bank in which g's scan accumulates y, and both g's
       powers and g + 2's k are wrong.
     - A context whose gate waits for or is in its scan is held until the scan has issued
       the gate's last column op.
     - ``test=workload`` and ``test=back_to_back`` compare every power with the model; the
       engine's unit bench (``make unit-engine``, mode ``workload``) offers the next gate
       at full rate on every last pulse.
   * - AR-2
     - serious
     - Gate count 1, 16-pulse dwells back to back: the scan of gate 0 reads the banks for
       about 300 cycles after pulse 15's last write. The next dwell's pulse 0 reads nothing,
       so the read rule does not hold it, and its writes land after about 30 cycles; vectors
       2 to 15 are evaluated on the new dwell's state.
     - The chain of an update does not start while the same gate, in the other context,
       waits for its scan or is being scanned.
     - ``test=small_back_to_back`` (new): gate counts 1, 2 and 3, each in two dwells back
       to back at full rate; ``test=small_gates`` (1 to 2 to 3 gates); the unit bench's
       ``single`` and ``pair`` modes, two dwells back to back each.
   * - AR-3
     - minor
     - Any gate on pulse 1 or later: an interlock keyed to the gate alone refuses the
       update's own reads of the words that it is about to rewrite, and the engine stops.
     - The read rule waits for the previous update's write of the same word only. The
       reads of the new entries are at fixed chain steps and are not held by it.
     - Every bench run, where a stop is a time-out; the unit bench at gate counts 1, 2 and
       48 (modes ``single``, ``pair``, ``workload``).
   * - AR-4
     - minor
     - The plan counted a read as two cycles; a just-in-time read of the new entries must
       carry the four cycles from the decision to the read register.
     - The plan counts four cycles, and the reads of the new entries are issued four cycles
       ahead of their first rounding op.
     - ``make latency`` (54 cycles, bound 56) and the unit bench's schedule
       (``+schedule``).
   * - CR-1
     - serious
     - A 48-cycle lane plan cannot hold a chain planned at its M x's last word if the
       rounding ops were lane ops: the last rounding op of a gate comes 50 cycles after
       that word on a middle pulse, and on a last pulse the scan's ops would be planned
       into the two unplanned cycles.
     - No fault in the design as built, because the rounding is not a lane op: a chain's
       lane ops end at step 27, and a chain that would reach past the plan is not planned
       and claims its cycles when it starts. The plan now says both.
     - Assertions in the engine: no two ops share a lane cycle, and every chain op was
       planned; every bench run and the unit bench (``make unit-engine``).
   * - CR-2
     - serious
     - The context is given to the next gate once the scan has issued its last column op,
       before the last power is formed. If the scan read d, e or the last-gate flag from
       the context, the last vectors of a dwell's last two gates would take the next
       dwell's d_0 (too high by lambda^-15) and a 3-gate dwell would put ``tlast`` on gate
       0.
     - The scan takes its own copy of d_(L-1), e and the last-gate flag when it accepts
       the gate (as in release 1.1); the plan now says so.
     - ``test=back_to_back`` (48 gates, lambda 32000/32768), ``test=small_back_to_back``
       (1, 2 and 3 gates back to back), every power and ``tlast`` against the model.
   * - CR-3
     - minor
     - The figures for the same-gate loop disagreed between the plan and the arithmetic
       section, and the two-gate figure was given per pulse.
     - One definition, the update interval with one or two gates: 49 and 32 in the
       engine's unit bench, 42 and 32 at the ports, against 56 and 32 (48 and 32 at the
       ports) in release 1.1. Both are inside the bound of 56.
     - Unit bench modes ``single`` and ``pair``; ``test=small_gates``.
   * - CR-4
     - minor
     - The idle latency was one cycle above release 1.1's, because M x started only once
       the third beat was in.
     - Word 0 is read once the second beat is in; its first two ops take channels 0 to 4
       alone and its last two are planned when the third beat arrives. 54 cycles to the
       last state write, as for release 1.1.
     - ``make latency``; unit bench mode ``latency`` (52 cycles at the engine).
   * - CR-5
     - minor
     - Two words are held where the budget allowed one besides the read register (256
       flops more).
     - None without latency: the post holds its word from the cycle before the post
       starts to the diagonal word's write, while the next gate's M x runs on the
       operand word. The budget is restated in the plan.
     - ``make area-report``.
   * - CR-6
     - minor
     - The interface specification still named the operand store among the registers a
       core reset clears.
     - Corrected: contexts, lane plan and word tags are reset; held words and samples are
       not, and are written before they are read.
     - ``test=reset_core``.
   * - CR-7
     - minor
     - The state word order is laid out for four lanes, so ``LANES`` other than 4 no
       longer elaborates, where the architecture's names give 3 to 6.
     - Kept: LANES was fixed at 4 at trial synthesis and three lanes miss the interval.
       The interface specification says elaboration stops at any other value.
     - ``make unit-engine`` checks that elaboration stops at three lanes.

Release 2.1: clock tree and power
---------------------------------

The plan for release 2.1 (plan, section Release 2.1: clock tree and power) was reviewed
from the requirements and the whole plan, across operation, limits, mode changes and
budgets. Its findings are the CP rows.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - CP-1
     - serious
     - A coarse gate on the steering scan that is open only up to a dwell's last pulse.
       In back-to-back dwells of 48 gates, four or five gates still wait for or are in
       their scan when the next dwell's pulse 0 begins. The gate shuts, their powers are
       never written, the packet is short of ``gate_count`` x 8 beats, and their pulse 0
       updates wait for a scan that never frees them. Gate count 1 (one scan of 288
       cycles) and ``m_axis_tready`` held low across the boundary fail the same way.
     - The enable comes from the scan's own state: a gate waits for or is in its scan,
       or a power is not yet in the output buffer. It stays open in the cycle in which
       the scan frees its gate. Each coarse gate asserts that every load and fine-gate
       enable beneath it implies its enable.
     - ``make formal-gates`` (one proof per coarse gate); case ``held_boundary``,
       appended to ``test=back_to_back``: ten dwells back to back at gate counts 48, 2
       and 1 with ``m_axis_tready`` held low across every boundary, powers and beat
       counts against the model; ``make case-conditions`` checks that every boundary
       was held.
   * - CP-2
     - serious
     - A coarse gate on the configuration registers that is open only at dwell starts.
       d_n steps at every pulse and the pending registers take a configuration packet in
       mid-dwell, so d_n freezes after pulse 0 (every Q entry from pulse 1 is wrong) and a
       gate count written during pulse 5 is lost, and the next packet has the wrong
       length.
     - The configuration registers keep their fine gates and get no coarse gate.
     - Case ``pending_configuration``, appended to ``test=backpressure +seed=4``:
       configuration written in pulses 5 and 9, behind a dwell's last pulse and while
       idle, with every power and packet length against the model.
   * - CP-3
     - serious
     - Meeting every target of release 2.0 again would include its 64,000-cell and
       0.95 mm2 targets, which it missed, while this release adds synthesized cells (gate
       enables, duplicated registers).
     - Every target that release 2.0 met is met again. Its missed area targets stay
       listed with their figures and are not tried again. Sign-off's size check is 1.5
       times the locked count, on the synthesized netlist. Starting utilization on the
       same outline at most 56.5 %.
     - ``make area-report`` and ``make utilization`` on the release netlist; sign-off's
       size check.
   * - CP-4
     - minor
     - A target on cell growth from synthesis is met by moving repair buffers into
       synthesis through a fanout bar, with the final count unchanged.
     - The target is on the final count (at most 89,500 cells), with the added cells
       reported by class and the area no larger than 1.432 mm2.
     - ``make cell-growth`` on the routed block.
   * - CP-5
     - minor
     - Synthesis merges duplicated registers with equal inputs, so the high-fanout net
       returns to the repair while equivalence still passes. A duplicated ``reset_sync``
       output gives copies of a second stage that sample one possibly metastable first
       stage and release their loads in different cycles.
     - Duplicates are kept from merging and counted in the netlist. Synchroniser outputs
       are never duplicated and are driven by a placed buffer tree.
     - No register is duplicated in release 2.1: the trial copies of ``shift_k`` and
       ``step`` left the repair where it was and were taken out, with the count that held
       them (``runs/repair_2_1.rst``). Every reset and scan enable root over the fanout
       limit, the ``clk_in`` reset synchroniser's output among them, gets a placed tree
       (``flow/control_trees.tcl``); sign-off's crossings check.
   * - CP-6
     - minor
     - Skew taken as the spread of insertion with the macro clock pins in it. A skew
       target is then met most easily by pulling the macro clocks to their registers,
       which gives away the read path's early-clock margin.
     - Skew is taken over register clock pins. Each macro's offset is reported apart at
       both corners and must lie 0.0 to 0.25 ns ahead of its earliest read register.
     - ``make clock-report`` at the slow and fast corners.
   * - CP-7
     - minor
     - A coarse enable register held at its reset value of 0 keeps the gate shut during
       reset, so a register beneath that clears by clocking keeps stale contents after a
       reset in mid-traffic.
     - Enable registers reset to open, or the synchronised reset is ORed into the
       enable.
     - Case ``idle_resets``, appended to ``test=reset_core +seed=1``: ten
       minimum-length resets of each domain, alone, together and in both orders, each
       with the block idle for at least 138 cycles, then traffic against the model;
       ``make case-conditions`` checks that the block was idle at each reset.

Release 2.2 and 2.3: spare cells, and restart of a dwell
--------------------------------------------------------

The plan for releases 2.2 and 2.3 (plan, sections Release 2.2: spare cells and Release
2.3: restart of a dwell, as a metal-only change) was reviewed from the requirements, the
whole plan and the released block, across operation, limits, mode changes and budgets.
Its findings are the SC rows. Release 2.3's runs (``runs/restart_2_3.rst``,
``runs/release.rst``) give SC-3 its ECO record and electrical check, SC-8 and SC-9 their
bench cases, bench and mutant checks on the patched copy, and SC-10 the antenna and frozen
checks of the changed layout, all passing. SC-4's test is met: one ``make signoff`` on a
clean clone gave SIGNOFF PASS for both ``capon_bf.toml`` and ``capon_bf_eco.toml``, after
an earlier run had left the ECO configuration's ``equiv`` open (``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - SC-1
     - serious
     - Moving the scan's fine gates off the coarse gate with the coarse enable ORed into
       each fine enable reloads the y-hat registers, whose only enable is their gate,
       in every cycle of the scan, and every power of every dwell is wrong.
     - Only the fine gates' clock input moves to the free-running clock. Their enables
       stay, and ``fine_within_coarse`` (each fine enable implies the coarse enable)
       stays as the assertion that makes the move exact.
     - Locked bench (workload and back-to-back powers against the model);
       ``make formal-gates`` proves ``fine_within_coarse`` on the moved RTL.
   * - SC-2
     - serious
     - A spare flop used later needs a clock, a reset and a scan enable. Hung on the
       nearest full leaf it makes fanout 9, which sign-off's electrical check fails,
       and metal alone cannot add a leaf buffer.
     - Spare flops are loads of their domain's clock, reset and scan-enable trees from
       the start and are stitched into that domain's chains, with D tied and Q driving
       only the chain.
     - ``make clock-report`` and sign-off's electrical check on release 2.2; scan shift
       through every chain with the spares in it (``make scan-shift-final``).
   * - SC-3
     - serious
     - A restart decoded as a 41-input compare of value and address is about 50 cells,
       six groups over 300 um, whose nets between far drive-1 spares break the 0.85 ns
       data slew bar.
     - The restart reads bit 0 of the value and reuses the address decode, about a
       dozen cells. The lattice is denser, with drive-2 groups, around the parser, the
       configuration registers, the FIFO read side and the output control.
     - ``make spare-report`` (every register of these units within 100 um of a
       drive-2 group); release 2.3's ECO record and electrical check; bench cases with
       values 0, 2 and 3.
   * - SC-4
     - serious
     - Changing the RTL in place and rebuilding the base from release 2.2's commit
       leaves the release 2.3 tree either with a base from the new RTL or failing
       sign-off's RTL check, and a shallow clone has no release 2.2 commit.
     - The frozen design stays at release 2.2; the restart is a patch in ``eco/``
       applied to a copy, with a configuration of its own.
     - Release 2.3: sign-off of ``capon_bf.toml`` and ``capon_bf_eco.toml`` from a clean
       clone.
   * - SC-5
     - serious
     - About 100 to 145 spare groups of about 254 um2 add 0.56 points to the starting
       utilization, over the 56.5 % that release 2.1 met.
     - The 56.5 % bar applies to the design without its spares; the figure with them
       is reported apart.
     - ``make utilization`` on release 2.2, with and without spares.
   * - SC-6
     - minor
     - About 100 groups cannot put every register within 150 um on a square grid, and a
       group with its ties is about 17 cells, so the spares are about 2 %, not 1.3 %.
     - The lattice and the count follow from the 150 um rule (``doc/spares.rst``).
     - ``make spare-report``.
   * - SC-7
     - minor
     - A final cell count within 1 % of 96,905 is narrower than the 1,500-cell spread
       that release 2.1 measured between runs with the same settings.
     - An upper bound of 98,400 cells other than spares.
     - ``make cell-growth``.
   * - SC-8
     - minor
     - A restart flag ORed into the dwell start but not into the next-to-last pulse
       raises the steering hold at the new pulse 0 and never lowers it. At gate counts
       1 and 2 a pulse 0 can follow an unfinished update of the same gate.
     - Everything that follows the pulse count follows the restart; the count is
       cleared at the write.
     - Release 2.3 bench cases.
   * - SC-9
     - minor
     - The bench is at its 12-run limit, and cases in an extra bench do not count at a
       release run.
     - Restart cases are appended to existing runs.
     - Release 2.3: sign-off bench and mutants in the ECO configuration.
   * - SC-10
     - minor
     - Antenna repair by diode insertion in the ECO adds a base cell and fails the
       frozen base-layer check.
     - ECO antenna repair by layer changes only.
     - Release 2.3: sign-off antenna and frozen checks on the ECO layout.

Release 2.4: faults found in release 2.3's RTL
----------------------------------------------

Release 2.4 takes the restart into the sources and lays the block out again. The faults
below were found in release 2.3's RTL and measurement, after its sign-off. They are
mended in the RTL or the check, and each has a test that fails without the mend
(``runs/layout_2_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - RE-1
     - serious
     - The bias round-up ``(product + 2^amount - 1) >> amount`` is evaluated in 25
       bits. At amount 24 (sh = -21) with 17 (S + 8 a_max) above 2^24 the carry is lost
       and B is 5 instead of 7, so every later power of that gate differs from the
       model.
     - The round-up is 26 bits wide. Every other rounding sum of the engine, the lanes,
       the reciprocal and the scan was checked against its reachable range, and none
       loses a carry.
     - Model test ``test_bias_at_a_shift_of_24_bits``; bench case ``bias_carry``,
       appended to ``test=workload``.
   * - RE-2
     - serious
     - A core reset asserted within about 1 ns after the edge at which the steering
       macro takes a registered write clears its enable, address and data registers
       inside the macro's sampling window. The write lands in a wrong word, with
       zeros, or not at all, and the table is not written again after a core reset.
       The state banks have the same registers.
     - No register that drives a macro pin is cleared asynchronously. Address and
       write data have no reset, and the enables clear at the next clock edge from the
       synchronised reset, so a registered write completes whole.
     - Unit cases in ``steering_store_tb`` and ``state_bank_tb`` (reset between the
       edge that registers a write and the macro's edge, at three points in the
       cycle).
   * - RE-3
     - minor
     - ``make latency`` stopped at the engine's write request, one cycle before the
       macro's write that the requirement names, so it read 53 and would pass a
       latency of 57.
     - The probe counts to the last state macro write of the gate: 54 cycles.
     - ``make latency``, ``make latency-fault``.
