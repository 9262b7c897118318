Testbench cases of release 2.1
==============================

Release 2.1 puts coarse clock gates ahead of large idle groups, and the design review,
section Release 2.1: clock tree and power, asks for bench runs that would catch a gate
which closes too early (CP-1), a configuration group gated to the dwell starts (CP-2) and a
gate that stays shut through a reset (CP-7). We added three cases for these rows. Their
vectors come from the model (``model/gen_vectors.py``, held by ``make vectors-check``), and
the locked testbench runs them unchanged.

The bench takes twelve runs and one appended case a run, and the twelve runs were already
in use, so each case is appended to a run that had none. Every case starts from both
resets, so it does not depend on the run before it. The workload run keeps no appended
case, because the power check reads its activity.

The locked bench can drive all three. ``m_axis_tready`` is held low by its output pause
word, which starts when the source program reaches it. Combined with the wait for a
number of checked output beats, this places the hold at a chosen point of the stream.

What the locked bench cannot do is see inside the block, so it cannot tell whether a hold
really straddles a dwell boundary or a reset really meets an idle block. A case whose
timing drifts keeps passing without reaching its state. ``make case-conditions`` therefore
runs the three cases in the four-state simulator with a monitor
(``tests/conditions/case_conditions.sv``) bound into the unchanged bench, and fails where a
case misses its state. The detailed figures below were read once from a probe, a scratch
copy of the bench with ``$display`` lines, which is not kept.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 34 12 10 8

   * - Case
     - Row
     - Run (design.json, ``make bench``)
     - clk_core cycles
     - Time alone
     - Result
   * - ``held_boundary``
     - CP-1
     - ``+test=back_to_back +append=held_boundary``
     - 96,682
     - 3.3 to 3.8 s
     - pass
   * - ``pending_configuration``
     - CP-2
     - ``+test=backpressure +seed=4 +append=pending_configuration``
     - 14,390
     - 0.5 s
     - pass
   * - ``idle_resets``
     - CP-7
     - ``+test=reset_core +seed=1 +append=idle_resets``
     - 29,170
     - 1.0 s
     - pass

Every beat of every case is compared with the model's word, ``tlast`` included, so a packet
of other than ``gate_count`` x 8 beats fails at its first wrong beat, and a lost power ends
in the watchdog. The three cases also pass alone at bench seeds 1 to 8, and their appended
runs pass in the four-state simulator (``make bench-four-state`` with those three runs).

held_boundary (CP-1)
~~~~~~~~~~~~~~~~~~~~

Ten dwells of 16 pulses are sent back to back: two of 48 gates, four of 2 gates and four
of 1 gate, with the next gate count written during pulse 5 of the last dwell before it.
Every boundary is crossed with ``m_axis_tready`` held low, so the last scans of a dwell
stall behind the two-beat output stage while the next dwell's pulse 0 begins.

At 48 gates the last pulse's updates wait for their scans, so a hold that starts at the
dwell's last beat stalls the scans before the next header is taken and is over when it
comes. The hold starts instead when all but the dwell's last 20 output beats are checked,
with six beats of the next pulse 0 already offered. With 16 beats left it starts after the
header, and with 24 the header waits for the end of the hold, so the window is about three
beats wide on today's RTL. At 1 and 2 gates the hold starts at the dwell's last beat, and
the next dwell follows after 0, 160 or 300 idle ``clk_in`` cycles.

What the probe saw at each header of a pulse 0 in the appended run (holds of 2,000 cycles
at 48 gates and 700 at 1 and 2 gates):

============ ====== ================ ========================================== ============
Boundary     Idle   Hold ahead of    At the header                              Pulse 0 held
                    the header                                                  by the scan
============ ====== ================ ========================================== ============
48 to 48     0      126 cycles       scan stalled, gates 46 and 47 wait         1,996 cycles
48 to 2      0      126 cycles       scan stalled, gates 46 and 47 wait         1,872 cycles
2 to 2       0      60 cycles        scan not started, gates 0 and 1 wait       638 cycles
2 to 2       160    237 cycles       scan on gate 0, gate 1 waits               460 cycles
2 to 2       300    443 cycles       scan on gate 0 stalled, gate 1 waits       254 cycles
2 to 1       0      60 cycles        scan not started                           638 cycles
1 to 1       0      93 cycles        scan not started                           564 cycles
1 to 1       160    237 cycles       scan on gate 0                             719 cycles
1 to 1       300    443 cycles       scan on gate 0 stalled                     257 cycles
============ ====== ================ ========================================== ============

The last column counts the cycles with ``m_axis_tready`` low in which the next dwell's
pulse 0 waited for a scan. At 2 and 48 gates these are cycles in which a sample was refused
while both contexts were held for the scan, and at one gate cycles in which the update of
gate 0 was held by the scan of the same gate. With 1 and 2 gates the input FIFO runs two
pulses ahead, so the header comes 60 to 93 cycles into a hold even with no idle gap.

pending_configuration (CP-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four dwells are sent, the first two of 4 gates over 16 pulses and 5 gates over 20 pulses.
The generator checks that giving any one pulse of these two dwells the scalar of a
neighbouring pulse changes a power of the dwell, so the bench's comparison covers d_n at
every pulse. That check was seen to fail on a dwell in which one pulse has only zero
samples (``no power of the dwell shows the scalar of pulse 7``). The writes land as follows
(pulses left as the configuration unit counts them):

======================================= ================================= ==============
Write                                   Taken                             Used by
======================================= ================================= ==============
gate count 5, dwell 20, lambda 30500,   after pulse 5, 10 pulses left     second dwell
delta 9000
lambda 27500                            after pulse 9, 6 pulses left      second dwell
delta 26000                             behind the last pulse, during     second dwell
                                        the scan, one cycle ahead of the
                                        next header
gate count 3, dwell 16                  after pulse 5 of the second       third dwell
                                        dwell, 14 pulses left
lambda 31000, delta 5000                idle between dwells               third dwell
gate count 1, delta 3500                after pulse 5 of the third dwell  fourth dwell
======================================= ================================= ==============

The four packets have 32, 40, 24 and 8 beats.

idle_resets (CP-7)
~~~~~~~~~~~~~~~~~~

Ten resets at the bench's minimum length (12 ``clk_core`` cycles, 8 ``clk_in`` cycles and
100 ns, released at a phase set by the seed) follow traffic once the block has had nothing
to do. Each is followed by a dwell whose powers are checked: a new dwell after a reset of
the core, or the rest of the running dwell after an input reset alone. The probe read how
long the scan, the engine's chains, the exponent store writes and the bank accesses had
been idle at each assertion (seed 1):

======================= ====================== ===== ====== ======== =====
Reset                   Block state            Scan  Engine Exponent Banks
======================= ====================== ===== ====== ======== =====
core                    after a dwell          297   888    884      321
core                    between pulses 5 and 6 767   142    138      138
core                    inside pulse 6         636   171    167      167
input                   after a dwell          297   892    888      321
input                   between pulses 5 and 6 767   142    138      138
input                   inside the last pulse  147   467    463      171
both together           after a dwell          297   888    884      321
both together           between pulses 5 and 6 767   142    138      138
both, input 3 first     inside pulse 6         636   171    167      167
both, core 3 first      after a dwell          296   891    887      320
======================= ====================== ===== ====== ======== =====

Figures are idle ``clk_core`` cycles. A pulse is stopped one beat into its last gate, with
no ``tlast``. An input reset there completes it with zero beats, and inside the last pulse
that also starts the scans of the dwell, which the bench then checks. Gates are scanned
as their last-pulse update ends, so the stopped last pulse waits 200 ``clk_in`` cycles more
for each scan that it leaves running.

Bad inputs
----------

Each case was run against a copy of its vectors with one word changed, from a scratch
folder:

=================================================== ===========================================
Bad input                                           First fail line
=================================================== ===========================================
``held_boundary``, expected word 700, bit 20        output beat 1467 (expected word 1468) is
flipped                                             464c06804586d180 last 0, expected
                                                    464c06804596d180 last 0
``held_boundary``, second 48-gate packet one beat   output beat 1534 (expected word 1535) is
short                                               4579770044b82a00 last 0, expected
                                                    4579770044b82a00 last 1
``pending_configuration``, expected word 60         output beat 363 (expected word 364) is
                                                    439c4c0043bbde80 last 0, expected
                                                    439c4c0043abde80 last 0
``idle_resets``, expected word 150                  output beat 384 (expected word 440) is
                                                    4432fb8044220c00 last 0, expected
                                                    4432fb8044320c00 last 0
=================================================== ===========================================

We also planted each review row's failing case in a scratch copy of ``rtl/`` and ran
today's twelve runs, the three runs without their appended cases, and each new case alone.
None of these faults is in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 36 6 24 34

   * - Fault
     - Row
     - New cases that fail
     - Locked runs that fail
   * - scan clock gated to the parser's last pulse of a dwell
     - CP-1
     - all three
     - back_to_back, configuration, malformed, small_gates, backpressure, strong_source,
       reset_both seed 6
   * - pending registers written only between dwells
     - CP-2
     - ``pending_configuration``, ``held_boundary``
     - configuration, reset_input
   * - d_n written only on a dwell's first pulse
     - CP-2
     - all three
     - all twelve
   * - parser clock gated on its own activity, so that an input reset with the parser idle
       inside a packet misses the link-down clear
     - CP-7
     - ``idle_resets`` (seeds 1 and 2)
     - reset_input

The first fault is the review's own failing case, and the back-to-back runs of the locked
list already catch it. What the new case adds is the output held across the boundary of
back-to-back dwells, which no locked run gives at 48 gates or at one gate.

Case conditions
---------------

``make case-conditions`` passes on today's RTL, and ``make case-conditions-fault`` sees each
of its checks refuse a run without the state:

======================== =============================================== ====================================
Check                    Today's case                                    Refused run
======================== =============================================== ====================================
held boundaries          9 of 9 pulse 0 headers taken with               ``back_to_back``: header 2 taken with
                         ``m_axis_tready`` low and a scan outstanding,   ``m_axis_tready`` 1
                         each dwell then waiting for that scan
idle resets              12 of 12 resets with the scan, engine,          ``reset_core`` seed 1: reset with the
                         exponent store and banks idle for 100 cycles    engine idle 1 cycle
pending configuration    9 writes in a dwell, 1 behind a last pulse      ``workload``: a kind of write is
                         during its scan, 6 with the block idle          missing
======================== =============================================== ====================================

The hazard that it guards against was seen once. With ``held_boundary`` generated to hold
the 48-gate boundaries when 16 output beats are left instead of 20, the bench still prints
BENCH PASS, and the check refuses the run::

    CONDITIONS MISS at clk_core cycle 38368: pulse 0 header 2 taken with m_axis_tready 1 and scan outstanding 1
    CONDITIONS MISS at clk_core cycle 78723: pulse 0 header 3 taken with m_axis_tready 1 and scan outstanding 1
    CONDITIONS held: 7 of 9 pulse 0 headers taken under a hold

The monitor names internal signals of today's RTL (the scan's gate flag, the engine's
scan holds and chain flag, the configuration unit's pulse count). A later RTL that renames
them must carry the monitor along, and the check fails until it does.

Bench time
----------

=========================================================== ============== ==============
Measure                                                     Before         After
=========================================================== ============== ==============
simulated ``clk_core`` cycles, twelve runs                  678,886        812,971
``make bench``, CPU time of the runs added up               21.0 to 22.7 s 25.2 to 29.1 s
``make bench``, wall time of the runs added up (load 3 to   21.7 to 23.6 s 26.5 to 30.4 s
7 from other work on the machine)
sign-off bench check, ``--only lock,design,bench -j 3``     21 s           21 to 23 s
=========================================================== ============== ==============

The design's limit is 40 s for the runs together. The new cases add about a fifth to the
simulated cycles, most of it the two 48-gate dwells of ``held_boundary``, and the appended
back-to-back run now takes about as long as the full-gates run. A first version of the
cases with 835,672 cycles gave 35.4 s and 39.3 s of wall time under a load of about 12, so
they were shortened to the figures above, and the margin is still thin on a busy machine.

Commands::

    make vectors-check model-test
    make bench
    make bench BENCH_RUNS="(the twelve runs of commit 91758eb)"
    make bench-four-state BENCH_RUNS="test=back_to_back,append=held_boundary \
        test=reset_core,seed=1,append=idle_resets test=backpressure,seed=4,append=pending_configuration"
    signoff run signoff/capon_bf.toml --only lock,design,bench -j 3 --out build/signoff_bench
    make case-conditions case-conditions-fault

On the RTL with coarse clock gates
----------------------------------

The clone with the coarse clock gates had no commits of its own RTL when the cases were
finished. We copied its working files of ``rtl/`` at that time (coarse gates ahead of the
exponent store, the state banks and the steering scan, 184 lines added in five files) into
a scratch clone of these cases. ``make bench`` passed all twelve runs there in 29.8 s, and
``make case-conditions`` passed with 9 of 9 held headers, 12 of 12 idle resets and every
kind of configuration write. That RTL was still being edited, so the result is an early
reading, not a check of what will be merged.

Open
----

- The holds of ``held_boundary`` are timed on today's RTL. A change that moves the 48-gate
  boundary by more than about three output beats leaves the case passing without a held
  boundary, which ``make case-conditions`` shows. It is not in ``make ci``.
- The cases must be run again, with ``make case-conditions``, on the coarse-gated RTL as
  it is merged.
- Coverage and the mutant draw were not rerun with the new cases.
- With the simulator's random start seeds 3 and 8 (``+verilator+seed+3``), every run,
  the workload included, stops on the assertion at ``rtl/steering_scan.sv`` line 413 at
  4 ns, before the first reset. ``make bench`` and sign-off use seed 1, where it does not
  fire. The new cases do not change this.
