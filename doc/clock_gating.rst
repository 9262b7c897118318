Coarse clock gating
===================

Release 2.0 has fine clock gates on register groups with a load enable. The power table of its routed block (``runs/power.rst``) shows where the clock still runs for
nothing: the steering scan's 958 free-running flops change state 0.005 times a cycle and
take 6.5 mW with their tree, the exponent store's 256 row gates are shut in almost every
cycle but take the clock themselves (0.45 mW, with 0.88 mW of tree ahead of them), and
the four state banks run 608 flops at 0.08 transitions a cycle. For release 2.1 we put a
coarse gate ahead of each of these groups. Every coarse gate is an instance of
``clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``), placed in the unit that
owns the group.

Gates
-----

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Gate
     - Behind it
     - Enable
     - Duty, workload
   * - ``u_scan.u_coarse_gate``
     - every register of the steering scan (975 bits in the RTL, 959 flops after
       synthesis); from release 2.2 its two fine gates (256 flops) take the
       free-running clock beside it
     - ``scan_clock_enable``: reset, a gate offered or in its scan, steering reads in
       flight, a loaded element bank, and each step from a column op to a power offered
       to the output buffer
     - 0.376
   * - ``u_exponent.u_coarse_gate``
     - the 256 row gates (1,280 flops)
     - ``rows_clock_enable``: reset or ``write_valid``
     - 0.019
   * - ``u_bankN.u_coarse_gate`` (four)
     - the command, address and write registers of the bank (86 of its 152 flops)
     - ``command_clock_enable``: reset, a read or write command, or a macro enable still
       set
     - 0.484

The duty is the share of ``clk_core`` cycles out of reset in which the enable is true,
counted by ``make gate-duty``, which runs the locked bench in the simulator with a
counter of each enable around it (``tests/power/gate_duty.sv``, seed 2, 41,000 cycles of
``test=workload``). In ``test=back_to_back`` the scan gate is open 0.389 of the cycles,
and in ``test=backpressure,seed=4`` 0.562, since a held output keeps powers in the FIFO.

Steering scan
~~~~~~~~~~~~~

The scan's work outlives the dwell's last pulse. In back-to-back dwells of 48 gates four
or five gates still wait for or are in their scan when pulse 0 of the next dwell begins,
one scan at gate count 1 lasts 288 cycles, and a held ``m_axis_tready`` stalls a scan
across any pulse boundary. The enable is therefore taken from the scan's own state and
from the engine's scan events, and never from a pulse or dwell count:

* ``final_valid`` (a gate waits for its scan) and ``gate_active`` (a gate is in its
  scan). ``gate_active`` clears on the last column op of vector 15, so the gate is open
  in the cycle in which the scan frees its gate.
* ``fetch_active``, ``steer_read_valid`` and the three landing stages of the steering
  reads, and ``bank_loaded`` of either element bank.
* ``scan_column_done`` and its five-stage delay line, ``scan_quadratic_issue``,
  ``scan_terms_valid``, ``form_valid``, ``recip_wait``, ``scan_recip_done`` and
  ``product_valid``.
* ``power_valid`` (two powers wait for the output buffer) and ``scan_done``.
* ``!rst_n``.

Every term is a register of the scan or of the engine, or a gate or two on registers.
The longest is ``scan_column_done``, a cone of about five levels on the engine's op
registers (op slot, words left in the hold buffer, word tag), which already feeds the
scan's registers in the same cycle. The engine reserves a vector's quadratic ops only
for a loaded element bank, so the loaded banks cover ``scan_quadratic_reserve``, which
comes out of the engine's long word arbitration. The engine states this rule as the
assertion ``reserve_loaded``.

Two RTL changes were needed beneath the gate, neither of which changes a result bit or a
cycle:

* The landing stages of the steering reads (``land_word``, ``land_bank``) now load with
  their valid. They used to shift every cycle, so they would have changed behind a shut
  gate.
* Every register of the unit takes ``scan_clk``. The two checks of the quadratic ops stay
  on ``clk``.

Exponent store
~~~~~~~~~~~~~~

The row gates decode ``write_valid`` and ``write_gate``. The coarse enable is the
undecoded request, ``write_valid``, which is a register of the engine. The engine writes
one exponent for each gate update, so the rows need the clock in about one cycle of 32 at
most. The read register (5 flops) stays on the free clock.

State banks
~~~~~~~~~~~

Each bank holds 152 flops outside its macros:

* the macro enables and write flags (4), the two macro addresses (18) and the write data
  register ``din`` (64), which need the clock only for a command and in the cycle after
  it, when the macro enables clear,
* the rank select pipeline (2) and the read register (64), which sit on the read path.

The gate covers the first group. Its enable is ``read_valid`` or ``write_valid``, both
registers of the engine, or a macro enable still set. The addresses now load only with a
command and ``din`` only with a write, since the macros ignore them otherwise. The read
path keeps the free clock. Its register must stay beside the macro pins, clocked no
earlier than the macros, and a gate ahead of it would add the delay of a clock gate to
the one path that the plan gives 0.65 ns for wires and skew.

Groups left alone
~~~~~~~~~~~~~~~~~

* The engine (1,405 free flops) is busy: its chain, post and schedule registers move in
  most cycles of a pulse. We found no group there that is idle for long and whose enable
  would be short.
* The configuration registers keep their fine gates and get no coarse gate, because d_n
  steps at every pulse and a configuration packet can arrive at any time (design review,
  CP-2).
* The steering store (72 free flops, 0.30 mW), the input FIFO (37) and the top level are
  too small to pay for a gate and its enable.

Reset
-----

Each enable has the unit's synchronised reset ``!rst_n`` ORed in, so the gate is open
for as long as the reset of its domain is asserted. A reset in mid-traffic therefore
clears what lies beneath exactly as it did without the gate, including registers that
are cleared by clocking (design review, CP-7). All three units are in the ``clk_core``
domain, and a reset of ``clk_in`` alone does not reach them.

Cover property and proofs
-------------------------

Each coarse gate carries its cover property in the RTL, as assertions on ``clk`` that
the simulator checks in every bench run:

* ``coarse_covers``: every load enable beneath the gate implies the coarse enable,
* ``fine_within_coarse``: every fine-gate enable beneath it implies the coarse enable.
  In release 2.2 the scan's two fine gates take the free-running clock instead of the
  coarse-gated one, so that their 256 y-hat registers sit one gate level deep. Their
  enables are unchanged, and this property makes the move exact: a fine gate opens
  only in a cycle in which the coarse gate is open too. An enable widened to the coarse
  one instead would reload the y-hat registers in every scan cycle.
* ``reserve_loaded`` in the engine: a reservation of quadratic ops comes only with a
  loaded element bank.

The proofs add a stronger check, ``coarse_holds`` (``tests/formal/hold_check.sv``, bound
to the scan and the banks): with the coarse gate held open, every register beneath it
keeps its value in a cycle after the enable was low. This also catches a register that
changes without a load enable, such as the old landing stages. It is bound from
``tests/formal`` rather than written in the RTL, because before the first reset the
simulator's random start leaves the gate's latch and the sampled past values undefined,
and the check then fails on state that no reset has set.

``make formal-gates`` runs one SymbiYosys proof per gate, in prove mode with ABC's PDR.
Every clock gate is modelled as always open, so each register takes every edge and a
register beneath a coarse gate changes exactly as it would without it. The registers
behind fine gates are in no hold check, so holding their gates open takes nothing from
the proofs. Only ``!rst_n`` is assumed low in the first cycle, and the reset is free
after that.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - Proof
     - Design and assumptions
     - Checks
     - Time
   * - ``scan_gate`` task ``scan``
     - the steering scan, every input free, a reservation only with a loaded bank
     - ``coarse_holds``, ``coarse_covers``, ``fine_within_coarse``
     - 12 s
   * - ``scan_gate`` task ``engine``
     - the update engine with every register cut, so the rule holds in every state
     - ``reserve_loaded``
     - 2 to 3 s
   * - ``exponent_gate``
     - the exponent store with every register cut
     - ``fine_within_coarse``
     - 0.6 to 0.9 s
   * - ``bank_gate``
     - one state bank, every input free, the macros cut out
     - ``coarse_holds``, ``coarse_covers``
     - 0.5 s

The times are wall-clock times of one run with nothing else on the machine. All four
properties are inductive in one step, which is why they prove in seconds. Our first
enable for the scan counted on the engine to send column ops only while the scan had a
gate, which is true but needs the engine's word pipeline to show. On the engine and the
scan together, PDR had not finished after 20 minutes. Taking the engine's events into
the enable made the property inductive on the scan alone.

The target fails on a proof that fails, errors, runs out of its time (600 s, set by
``FORMAL_SECONDS``) or ends undecided. ``make formal-gates-fault`` copies the RTL, drops
one term from an enable, and requires a counterexample:

=================  =====================  =========================================
Proof              Term dropped           Result
=================  =====================  =========================================
``scan_gate``      ``final_valid``        counterexample, ``coarse_covers``
``scan_gate``      ``scan_recip_done``    counterexample, ``coarse_holds``
``exponent_gate``  ``write_valid``        counterexample, ``fine_within_coarse``
``bank_gate``      ``rank_enable``        counterexample, ``coarse_covers``
=================  =====================  =========================================

The second scan fault drops the term from the load list of ``coarse_covers`` as well,
so only the hold check can see it. The whole fault target takes about 8 s.

Results
-------

The function and the cycle counts are unchanged:

====================================================  ======================================
Run                                                   Result
====================================================  ======================================
``make bench``                                        12 of 12 pass, update 32, dwell 38,544
``make bench-four-state``                             12 of 12 pass
``make unit-io``, ``make unit-engine``                pass
sign-off on lock, design, bench and coverage          4 of 4 pass (SIGNOFF PARTIAL)
``make formal-gates``, ``make formal-gates-fault``    pass
``make four-state``, ``make latency``                 pass, latency 54 cycles
====================================================  ======================================

Synthesis (``make synth``, ``build/synth/summary.rpt``) against the netlist of release
2.0's RTL:

==================================  ===========  ===========
Figure                              Release 2.0  Coarse gates
==================================  ===========  ===========
cells                               75,841       75,513
flops                               8,990        8,991
clock gates                         335          341
worst setup slack, ideal clocks     -1.120 ns    -1.028 ns
total negative slack, ideal clocks  -295.1 ns    -356.5 ns
==================================  ===========  ===========

The six new clock gates are the coarse gates. The extra flop is
``u_scan.column_done[4]``, which nothing used before and synthesis removed, and which
now feeds the scan's enable. The logic came out 522 cells smaller, which we have not
traced. The 20 worst paths at synthesis end in the lanes, the reciprocal and the
configuration registers, and none of them at a clock gate. The equivalence checker finds
the synthesized netlist equal to the RTL in 17 s, with the same job as the first step of
``make equiv``, which we ran alone because the second step needs a placement. Timing at synthesis uses
ideal clocks and wires by fanout alone, so the change in total negative slack says
little until the block is placed.

The power that these gates save has not been measured. That needs a new layout and
sign-off's power check. From the duties above and the table of release 2.0, we expect
about 4 mW from the scan, 1.3 mW from the exponent store and 1.3 mW from the banks, less
what the new gates and the tree to them take.

Open points
-----------

* The bench cases of CP-1 and CP-7 (back-to-back dwells with ``m_axis_tready`` held
  low across the boundary, configuration packets in mid-dwell, minimum resets with every
  coarse gate shut) are being written apart and have not run on this RTL.
* The scan gate's enable has a cone of about five levels from the engine's op registers.
  Its setup check in the layout has not been run.
* With other random starts than the bench's, two lane-plan assertions of the engine
  (a word op before its word lands, a word op beside a quadratic op) still fire at the
  first clock edge, before any reset. We saw this with seeds 1 and 3 of
  ``make gate-duty``, whose build differs from the bench's only by the counters. The
  duty counts above use seed 2, where neither fires.
* Synthesis timing of the new enables was not looked at beyond the 20 worst paths, and
  no placement or layout was run. The mutants check was not run either, and the
  enables add mutant sites that a test may not reach.
