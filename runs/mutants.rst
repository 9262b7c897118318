Mutant survivors
================

Sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in the
control logic, and runs the twelve testbench runs on each. It passes at 26 of 30
and 14 of 20 caught. The draw follows the text of each expression, and
``--seed`` draws another set. The survivors of the default draw got new
checks in the testbench and one new stimulus case, and a second draw was run
to see how far those checks hold. Its open survivors then got a corrected
restart check and a second stimulus case.

Results
-------

=========================== ============== ============== ==========
Draw                        caught of 30   caught of 20   check
=========================== ============== ============== ==========
default, before             27 (2 equiv.)  19 (1 equiv.)  pass
default, after              29 (2 equiv.)  19 (1 equiv.)  pass
``--seed 2``, before        23 (1 equiv.)  18             fail
``--seed 2``, after         24 (1 equiv.)  18             fail
``--seed 2``, second answer 27 (1 equiv.)  18             pass
default, second answer      29 (2 equiv.)  19 (1 equiv.)  pass
=========================== ============== ============== ==========

"equiv." counts the mutants that sign-off proved to change no output. One
control mutant of the default draw (``'chain_time >= 6'd2'`` in the update
engine) is set aside by sign-off's rule for RAM pins and redrawn. The "before"
rows of the second draw were run with the testbench as it stood after the
default draw's answers but before the scan-mode reset below.

Default draw
------------

The before run reported::

    note: survivor 2 (all): rtl/packet_parser.sv:190: '!(pulse_start && next_pulse_last)' stuck at 1, in the logic of u_parser.scans_open
    note: survivor 12 (all): rtl/sram_64x64.sv:15: 'enable & ~write' stuck at 1, in the logic of u_steering.u_ram.read_data
    note: survivor 13 (all): rtl/reset_sync.sv:23: u_rst_core.scan_mode inverted as the condition of 'scan_mode ? rst_n : stage2', in the logic of u_fifo.g_sync_read[0].u_sync.rst_n
    note: survivor 106 (control): rtl/steering_scan.sv:442: 'issue_quadratic && (quadratic_step == 2'd0)' inverted as the condition of 'if (issue_quadratic && (quadratic_step == 2'd0)) begin', in the logic of u_scan.form_shift

**2, open-scan count.** The parser counts the dwells whose table hold is open.
When the header of a dwell's last pulse is taken in the same cycle as the end of
the previous dwell's scan, the count must stay. The mutant decrements it, so the
next dwell's scan runs without the hold and a table written behind its last
pulse lands during the scan. No run made the two events meet. The new case
``scan_handover`` sends pairs of two-gate dwells. The output of the first is
held from its last eleven beats, so that its scan has finished every vector but
cannot end, while the second dwell is sent, and a table is written behind the
second dwell's last pulse. The hold grows by one ``clk_core`` cycle from 1,308
to 1,323 cycles over 16 pairs. In the unchanged RTL the header and the scan end
fall in the same cycle at the 8th and 9th pair. The testbench appends this case
to the malformed run (``+test=malformed +append=scan_handover``), since the
bench has its twelve runs. On mutant 2 that run fails::

    BENCH FAIL test=malformed seed=1 at 287965.636 ns: output beat 304 (expected word 305) is 44295400445b3e80 last 0, expected 442e8500445dad00 last 0

**13, reset synchroniser bypass.** Sign-off names ``u_rst_core``, but the
mutated netlist changes the input-side synchroniser. With ``scan_mode`` low,
``rst_in_n`` then reaches the ``clk_in`` flip-flops directly, and the link
restarts two ``clk_in`` cycles early. No port shows this except the time
``s_axis_tready`` takes to return. The testbench now checks a lower bound on
that time after every release of ``rst_in_n``. The interface specification's
Resets section gives only the upper bound of 40 cycles, so the lower bound is
derived from the link restart behind it: two edges for the release, two for
the hold flag, five for the FIFO clear and two for its return, plus six
``clk_core`` cycles, 15 ``clk_in`` cycles at 8.51 ns. A change to the restart
must move the bound with it. Over 36 runs of the reset
cases with seeds 1 to 24 the unchanged RTL gave 15 or 16 cycles, and the
mutant gives 13 or 14. Every run now fails on it at power-on::

    BENCH FAIL test=workload seed=1 at 309.951 ns: s_axis_tready is back 14 clk_in cycles after rst_in_n is released, sooner than the link can restart (15)

**12, read enable of the steering macro.** With the read enable tied high, a
write to the table also drives the written word onto the macro's data output.
That output is taken by the scan only three cycles after one of its own reads.
Table writes are held from the header of a dwell's last pulse until the scan
of that dwell has ended, and every scan read lies inside that window, so no
written word is ever taken. A probe on the unchanged RTL over all twelve runs
found no cycle in which a table write met a read in flight. This is one of the
cases that sign-off's rule on unused RAM reads sets aside, which its analysis
did not finish here. It counts as equivalent.

**106, context of the quadratic form.** The mutant reloads the form's context
(vector, gate, exponent, d and shift of y) in every cycle but the one in which
the first quadratic op issues. The context can only change before the form
completes when the next vector's column ops run ahead to their last op, which
happens only while the first quadratic op waits for a power FIFO credit. The
FIFO is popped two words at a time, so the waiting vector is always an even
one, and the next vector belongs to the same gate. Only the vector number then
differs, and it is read only for the ``tlast`` flag of odd words. The shift of
y changes one cycle after the form's context is taken. A probe over the twelve
runs saw 6,354 credit waits, all on even vectors (backpressure run). It counts
as equivalent.

Second draw
-----------

The ``--seed 2`` draw failed with 23 of 30, and still failed with 24 after the
scan-mode reset, two short of the bar. After the answers below it passes with
27 of 30 and 18 of 20. Its survivors:

* 15, ``u_rst_in.rst_n`` stuck at 0 in the scan bypass. It shows only with
  ``scan_mode`` high, which no run applied. Every run now ends by holding
  ``scan_mode`` high and pulsing ``rst_in_n`` at its minimum length. The pin
  must then reach the flip-flops directly, as the interface specification's
  Resets section says, so the link must restart, and no sooner than two cycles
  under the functional bound. The mutant leaves ``s_axis_tready`` low and
  fails every run.
* 21, the ``tlast`` flag of power FIFO entry 1 never set. Vector 15 of a gate
  is always the fourth word of a group of four, so it never lands in entry 1.
  Equivalent.
* 2 and 17, lost resets of a lane's issue flag and of the steering landing
  flags. Both registers load zero while the core reset is held with the clock
  running, which the minimum reset length requires. Equivalent under that rule.
* 8, 22, 25, 99 and 100 were open after that pass and are answered below.

The run before the second answer reported::

    note: survivor 8 (all): rtl/input_fifo.sv:162: u_fifo.alive_count[0] inverted (Yosys's $aldff, pin Q, bit 0 of 2)
    note: survivor 22 (all): rtl/update_engine.sv:890: u_engine.read_wanted[6] inverted in 'read_wanted[c]', in the logic of u_engine.read_word (Yosys's $mux, pin B, bit 2 of 3)
    note: survivor 25 (all): rtl/update_engine.sv:861: 'post_busy && (sample_gate == post_gate)' inverted, in the logic of u_engine.incoming_allowed
    note: survivor 99 (control): rtl/update_engine.sv:648: u_engine.chain_context is never reset
    note: survivor 100 (control): rtl/update_engine.sv:1859: u_engine.post_round_op stuck at 1 in 'post_round_op && (post_context == 1'(c))', in the logic of u_engine.g_store[0].g_entry[8].round

We first ran every survivor against a copy of the testbench that prints each
transfer on both streams with its ``clk_core`` cycle. With 99 and 100 on, all
twelve runs match the unchanged RTL beat for beat and cycle for cycle. With
22 and 25 on, every power is right but arrives later (up to 16 cycles for 25
and up to 792 for 22). With 8 on, only the restart after ``rst_in_n`` moves.

**8, link-alive count.** The core leaves hold after two cycles of the
synchronised alive flag instead of four, so ``s_axis_tready`` rises two
``clk_core`` cycles (17 ns) early. The restart check compared the edge at which
the testbench saw ``s_axis_tready`` high with 15, but the bench reads the value
that the previous edge set, so it let a rise at edge 14 through. The check now
compares the edge of the rise itself with the interface specification's bound,
which is now stated as that edge: nine ``clk_in`` edges, six ``clk_core``
cycles whose last edge comes more than five ``clk_core`` periods after the
ninth, then two ``clk_in`` edges, so edge 15 at the nominal clocks. The
unchanged RTL rises at edge 15 or 16 in every run (13 in the scan-mode reset,
whose bound is 13). The mutant loses 17 ns, more than one ``clk_in`` period,
so it always rises at edge 14 (12 in scan mode) and fails every run at
power-on::

    BENCH FAIL test=workload seed=1 at 322.451 ns: s_axis_tready rises at clk_in edge 14 after rst_in_n is released, before the link can restart (edge 15)

**25, early read against the write-back.** The engine reads word 0 and the
block exponent of a gate in the cycle its first beat is taken, unless the same
gate is still in the chain, held by the other context or being written back.
The mutant inverts the last term, so the early read happens only while the same
gate is written back. Elsewhere word 0 is read one cycle later through the
ordinary path, which costs a cycle that no bound shows. The early read is
wrong in one case. Word 0 is written before the chain ends, but the exponent is
written with word 3, so a first beat that is taken after the chain has ended
and before that write reads the old exponent. That needs the same gate to come
back about 53 cycles after its previous first beat with no other read waiting
for the port, which a full-rate stream never gives. In the existing runs a
probe found that cycle four times, all in two-gate dwells, where the other
gate's own reads took the port, so no early read was made.

The new case ``same_gate`` sends one-gate dwells whose pulses come in pairs.
The second pulse of a pair follows after 28 to 33 ``clk_in`` cycles, so that
its first beat is taken in each cycle of the previous update's write-back, and
every pair is followed by 120 idle cycles. The samples (400 LSB of noise per
part, delta 20, lambda 1) move the exponent on most pulses. The expected
powers come from the model, as for every case. A probe on the unchanged RTL
counted 14 first beats of this run taken while the same gate was being written
back, four of them in the one-gate dwells before the exponent write of an
update that moved the exponent. The testbench appends the case to the
small-gate run (``+test=small_gates +append=same_gate``). On mutant 25 that run fails with
seeds 1 to 8::

    BENCH FAIL test=small_gates seed=1 at 237986.406 ns: output beat 128 (expected word 129) is 45bd8d0046128c00 last 0, expected 46334c00468af480 last 0

**22, word select of the younger context.** The mutant inverts the bit that
says word 2 of a context is wanted, as the word select sees it when that
context holds the younger gate. The younger gate then reads word 3 before
word 2, reads word 0 again while word 2 is missing, and gets word 2 only when
its gate becomes the older one. A repeated read returns the same words, because
no write of that gate can come between, so the powers do not change. Only time
does. With two gates the younger gate's update waits on every pulse, and the
interval from an idle start goes from 31.94 to 33.06 cycles. The arithmetic
section already gave 32 cycles for two gates at four lanes, so the interface
specification now bounds this figure at 32, measured between the first beats
of gate 0 on pulses 4 and 12 of a two-gate dwell that starts with the block
idle. The first part of ``same_gate`` is that dwell, tagged for the figure
(``update_cycles_two_gates``). The small-gate run's own two-gate figure
(``loop_cycles_two_gates``, 33) is taken while the one-gate dwell's scan still
holds a context, so it keeps its loose bound of 56. Over seeds 1 to 16 the
unchanged RTL gives 31.94 to 32.06, and the mutant gives 33 with seeds 1 to 8::

    BENCH FAIL test=small_gates seed=1 at 275472.451 ns: update interval with two gates is 33 clk_core cycles, over its bound of 32

**99, chain context without reset.** The register is loaded at every chain
start, and every read of it is qualified by ``chain_active``: the alpha
operands, the context release, the lock release, the row bank and the capture
into the post unit, which ``post_start`` qualifies. ``chain_active`` is reset
and rises only with a chain start, so after any reset the register is loaded
before it is read. A probe over the twelve runs saw 299,071 cycles with
``chain_active`` high and none before a chain start since the last reset.
Equivalent.

**100, round load of off-diagonal entry 8.** The term selects ``post_time``
equal to 6 (``post_off_index`` 2). The post counter only passes 6 while it
counts from 1 to 10 after a post start, and it rests at 11 or, after a reset,
at 0. ``post_round_op`` is registered from counts 3 to 9 of an active post, so it
is high at counts 4 to 10, and the stuck term changes nothing. A probe over the twelve runs saw 11,070 cycles with the count at 6 and
``post_round_op`` high in all of them. Equivalent.

Commands
--------

First pass::

    signoff run signoff/capon_bf.toml --only bench,mutants --out build/mut_before
    signoff run signoff/capon_bf.toml --only bench --out build/mut_bench
    signoff run signoff/capon_bf.toml --only bench,coverage,mutants --out build/mut_after
    signoff run signoff/capon_bf.toml --only bench,mutants --seed 2 --out build/mut_seed2
    make vectors-check model-test unit-io unit-engine four-state
    make bench-four-state BENCH_DIR=build/mut_four BENCH_RUNS="test=malformed,append=scan_handover ..."

Each survivor's own repeat command (``mutants/runs/NUMBER.log.cmd``) was run
against a bench built from the new testbench and sign-off's mutated netlist.
In the four-state simulator all twelve passed before the scan-mode reset was
added, and the appended malformed run, ``reset_input`` and ``strong_source``
passed after it. The other nine were not rerun there.

Second answer::

    signoff run signoff/capon_bf.toml -j 4 --only bench,mutants --seed 2 --out build/mut2_before
    signoff run signoff/capon_bf.toml -j 4 --only bench,mutants --seed 2 --out build/mut2_after
    signoff run signoff/capon_bf.toml -j 4 --only bench,coverage,mutants --out build/mut_default_after
    make bench BENCH_DIR=build/mut2_bench
    make vectors-check model-test
    make bench-four-state BENCH_DIR=build/mut2_four BENCH_RUNS="test=small_gates,append=same_gate test=reset_input,seed=2"

The twelve runs were also repeated with every survivor of the second draw on,
against a bench built as sign-off builds it from the new testbench and the
mutated netlist, and the appended small-gate run with mutants 22 and 25 on and
seeds 1 to 8. The unchanged RTL passed the appended small-gate run with seeds 1
to 16 and the three reset runs with seeds 1 to 12. The default draw after the
change gives the same figures as before it, and line and branch coverage are
98.7 % and 97.8 %. The twelve runs take 19.5 s together (19.2 s before the new
case). The bench check, which includes the build, took 33 s in the
``--seed 2`` run and 52 s in the default run, against 38.7 s before.
``make bench`` runs the malformed and small-gate runs with their appended
cases, as sign-off does.

Not run in this pass: ``unit-io``, ``unit-engine``, the CI ``four-state``
check, and the four-state bench for the other ten runs. The probes named above
were built outside the project from a copy of the testbench that reads the
engine's internal signals, which the project's testbench may not do.

Release 2.0
-----------

The default draw on release 2.0's RTL (commit ``3aac937``, CI on a clean clone) passes,
2 of 2 items, with three survivors noted::

    note: survivor 2 (all): rtl/packet_parser.sv:190: '!(pulse_start && next_pulse_last)' stuck at 1, in the logic of u_parser.scans_open
    note: survivor 11 (all): rtl/sram_64x64.sv:15: 'enable & ~write' stuck at 1, in the logic of u_steering.u_ram.read_data
    note: survivor 104 (control): rtl/steering_scan.sv:460: u_scan.form_valid stuck at 1 as the condition of 'if (form_valid) begin', in the logic of u_scan.recip_shift

**2, open-scan count, again a survivor.** ``scan_handover`` was timed so that the first
dwell's scan had finished every vector behind eleven held output beats, the depth of
release 1.1's output buffer and the scan's queue. Release 2.0's output stream holds two
beats, so a held output stops the scan before its last vectors and the end of the scan
no longer meets the next dwell's last header. The parser's unit bench has a case in
which the scan ends in the cycle of that header, and it fails on this mutant at every
seed (``make unit-io``).

The new case ``held_scan_end`` is timed for the new depth. It sends twelve pairs of
two-gate dwells and pauses the output once all but the first dwell's last four beats are
checked. Those beats wait in the output stage and the power FIFO, so the scan has issued
every column op and freed both gates, and the second dwell runs at full rate during the
pause. The first scan then ends a fixed number of cycles after the pause, which grows by
one ``clk_core`` cycle a pair from 1,044 to 1,055 cycles, while the second dwell's last
header keeps its cycle. A table is written behind that header and must wait for the second
dwell's scan. The testbench appends the case to the configuration run
(``+test=configuration +append=held_scan_end``), which had no appended case, and
``scan_handover`` stays in the malformed run as it was.

We found both events with a ``$display`` in a copy of the parser, which is not kept. In
the unchanged RTL the header comes 6 cycles after the scan end at the first pair and 5
cycles before it at the last, and the two fall in the same cycle at the 7th pair with
seeds 1 to 16. Mutant 2 was applied by hand to a copy of ``rtl/packet_parser.sv``, with
the decrement's condition ``scan_done && !(pulse_start && next_pulse_last)`` cut to
``scan_done``. All twelve runs passed on it before the new case. With the case the table
lands during the second dwell's scan, and the configuration run fails with seeds 1 to 8,
while the other eleven still pass::

    BENCH FAIL test=configuration seed=1 at 313972.196 ns: output beat 312 (expected word 313) is 4414840044180780 last 0, expected 4441f98044695700 last 0

The run times below come from two passes of each run list on one build, and from
sign-off's bench check on commit ``a1b29d9`` (before) and ``a5cb1fa`` (with the case):

================================== ================ ================
Measure                            Before           With the case
================================== ================ ================
configuration run, ``make bench``  0.5 to 0.6 s     1.8 to 2.7 s
twelve runs, ``make bench``        22.5 to 25.9 s   24.0 to 27.4 s
sign-off bench check, ``-j 4``     16.5 s           19.1 s
configuration run, simulated time  135 us           480 us
================================== ================ ================

Commands::

    make vectors-check model-test
    make bench
    make bench BENCH_DIR=build/mut2/bench BENCH_RTL="(design.json's files, the parser replaced by the mutated copy)"
    signoff run signoff/capon_bf.toml --only lock,design,bench --out build/so_bench -j 4

The draw above is the one of commit ``3aac937``. The sign-off of run 33 (``make signoff``
on a clean clone of commit ``949942f``) draws again with the new case and catches
mutant 2 in the configuration run. It passes with 29 of 30 caught in the whole draw (one
more proved equivalent) and 18 of 20 in the control draw (mutant 97 set aside by rule),
and three survivors::

    2,all,caught,"test=configuration,append=held_scan_end","rtl/packet_parser.sv:190: '!(pulse_start && next_pulse_last)' stuck at 1, in the logic of u_parser.scans_open"
    note: survivor 11 (all): rtl/sram_64x64.sv:15: 'enable & ~write' stuck at 1, in the logic of u_steering.u_ram.read_data
    note: survivor 104 (control): rtl/steering_scan.sv:460: u_scan.form_valid stuck at 1 as the condition of 'if (form_valid) begin', in the logic of u_scan.recip_shift
    note: survivor 110 (control): rtl/update_engine.sv:1988: u_engine.peak_first is never reset

``unit-io`` and ``unit-engine`` were not rerun, since no RTL
changed. In the four-state simulator (``make bench-four-state``) the appended run checks
every beat and prints BENCH PASS, but exits 1 on the engine's three lane-plan assertions
at 21.3 and 29.8 ns, before the power-on reset. The plain configuration, malformed and
workload runs fail the same way at commit ``a1b29d9``, so this is not from the new case,
and it is left open.

**11, read enable of the steering macro.** The same mutant as survivor 12 of release
1.1's draw, with the same argument: a table write never meets a scan read in flight.
Counted as equivalent, not proved.

**104, context of the reciprocal.** The mutant reloads the scan's reciprocal context
(vector, shift of y, exponent, d) from the form in every cycle, not only when the form
is complete. The form's context changes only when the next vector's first quadratic op
issues, and the lane plan puts the quadratic ops of two vectors at least 18 cycles
apart, while the reciprocal returns within 7 cycles of its request (one cycle more when
the chain takes it first). The context is therefore read before it changes. Counted as
equivalent under the lane plan, not proved.

**110, reset of the first-peak flag.** ``peak_first`` copies ``post_start`` at every
``clk_core`` edge, and its only reader is the peak register, whose clock is gated by
``peak_load``. That enable needs ``post_active``, which is reset and cannot rise before the
second edge after reset, while the first edge already gives ``peak_first`` its value. The
reset value is therefore never read. Counted as equivalent, not proved.

Release 2.1: proofs of the three survivors
------------------------------------------

Each survivor is stated as a patch of the RTL in ``tests/mutants/NUMBER``, with a job
that names the unit at whose ports it is compared. ``make mutant-proofs`` copies
``rtl/`` twice, applies the patch to one copy, and compares the two copies with every
register free. ``tests/mutants/prove.py`` runs two steps on the unit:

* A bounded search from a start of zeros, with every input free (``rst_n`` too) and
  ``scan_en`` held at 0, as sign-off's own proofs do. The outputs are compared in
  every cycle. A difference ends the job as NOT EQUAL.
* An induction over every signal of one name in both copies, except the mutated
  register: once the pairs have been equal for two cycles, they stay equal. The
  bounded search covers those first cycles. Only a finished induction with every pair
  proved gives EQUAL.

Clock gates are turned into clock enables of the registers behind them before the
comparison, which is exact while ``scan_en`` is 0. The steering macro is modelled by
the kit's behavioural core. The equivalence checker was tried first and did not
decide the update engine against its own netlist (``tools/README.rst``).

Results so far:

====== ================== ============================== ===================================
Mutant Unit               Verdict                        Run
====== ================== ============================== ===================================
11     ``steering_store`` NOT EQUAL in cycle 3           4 s
104    ``steering_scan``  NOT EQUAL in cycle 8           85 s
110    ``update_engine``  UNDECIDED                      1,345 s, induction stopped at 1,200 s
====== ================== ============================== ===================================

None of the three is settled, so ``make mutant-proofs`` fails. No new test case was
written, and no RTL was changed.

``make mutant-proofs-fault`` applies ``tests/mutants/104/stuck_at_0.patch``, in which
``recip_shift`` is never loaded, and passes only if the job comes out NOT EQUAL. It
does, in cycle 2 and 3 s. A copy of ``steering_scan`` that differs only in a comment
showed no difference over the 11 cycles that the bounded search reached in its 600 s
(a run by hand, not kept as a job).

**11, read enable of the steering macro.** At the ports of ``steering_store`` the
mutant is not equal. A write to the table also drives the written word onto the
macro's output, and the read register shows it two cycles later. That is expected,
since ``steering_store`` leaves the order of reads and writes to its users. The scan
takes the read register only three cycles after one of its own reads, and the parser
holds table writes while a scan is open. An argument at the block's ports therefore
needs the parser's count of open scans, the scan's reads and the engine's hand-over of
final gates together, which is the whole ``clk_core`` domain. That proof was not run.
The argument above and in the release 2.0 section stands, and the mutant stays an
argued survivor.

**104, shift of y for the reciprocal.** At the ports of ``steering_scan`` the mutant is
not equal. With the engine's signals free, the next vector's first quadratic op can
issue while the reciprocal of the current vector is still out, and the power then
takes the next vector's shift. In the block the engine plans those ops and the
reciprocal's return, so the smallest unit with a meaningful output is the engine and
the scan together, which only ``capon_bf`` holds. That proof was not run. By our reading of
the lane plan, a vector's quadratic ops can come as few as about seven cycles after the
previous vector's, if the previous vector's ops were placed late in their window, while
the reciprocal returns about ten cycles after the ops. We have not found that such a
placement is reachable, or that the two shifts then differ, so a test that kills the
mutant may exist. This is the first item to answer.

**110, reset of the first-peak flag.** The engine is the smallest unit, since both the
flag and its only reader, the peak register, are inside it. The bounded search found
no difference in the first 4 cycles, which cover the 2 that the induction takes as
equal, in under a second. Of the
21,297 pairs of signals, equal structure and short proofs settled all but 3,439, and
the induction over those had not finished when the job stopped it at 1,200 s. A copy
with ``peak_first`` held at 0, which is not equal, was not told apart either: the
bounded search reached only 9 cycles of the engine in its 600 s, short of the
first post step of an update. A second run with an induction of one cycle
finished in 1,139 s and proved every pair but 52: the bits of ``diag_peak`` (32),
``diag_offset`` (15) and ``step`` (5), which are the peak register that reads the flag.
One cycle cannot see that a flag left by a reset is never read, since that needs the
cycle of the reset too, and two cycles did not finish. The argument of the release 2.0
section stands:
the flag is read only while ``post_active`` is high, which needs a clock edge after
the reset, and that edge loads the flag from ``post_start``. The next attempt should
put cut points at the outputs of the engine's lanes, proved equal on their own, since
the lanes' products are the bulk of the model.

Commands::

    make mutant-proofs
    make mutant-proofs-fault
    python3 tests/mutants/prove.py tests/mutants/104 --work build/mutants/104
    python3 tests/mutants/prove.py JOB --work build/mutants/110_seq1    (110 with "induction_steps": 1)

Release 2.2: survivors 11, 104 and 110 settled
-----------------------------------------------

Mutants 11 and 104 are now killed by unit bench cases, and 110 is proved equal to the
RTL at the ports of the update engine. No RTL was changed.

====== ================== ===================================== =================================== ======
Mutant Unit               Result                                Check                               Time
====== ================== ===================================== =================================== ======
11     ``steering_store`` killed, seed 1 fails at 2,319 ns      ``make unit-io``                    29 s
104    ``steering_scan``  killed by the tight run               ``make unit-scan``                  8 s
110    ``update_engine``  EQUAL, one step from equal registers  ``make mutant-proofs``              41 s
====== ================== ===================================== =================================== ======

The times are for the whole target from an empty build folder, with the build of the
bench (``unit-io`` runs all five I/O benches). The kill evidence is
``make mutant-tests-fault`` (27 s): for each of 11 and 104 it runs the bench
on the RTL, where it must pass, and on a copy patched with ``tests/mutants/NUMBER/mutant.patch``,
where it must fail with the message named in ``tests/mutants/NUMBER/kill``.
``make mutant-proofs-fault`` (45 s) shows both proof methods refusing a copy that differs.

**11, read enable of the steering macro.** The steering store's bench checked the read
data only in the cycle that each read comes due. It now checks every cycle: between
reads the register must hold the last word read, whatever is written meanwhile. The
random sequence writes a burst after every burst of reads, and the bench ends with a
directed case that reads one word and then writes it and its neighbour with the
complement. The mutant drives each written word through the macro's output, so the
first write after a read burst fails::

    2318.97 ns: ERROR read data changed to cf5e8ff677ea77a0 with no read, expected 566df998835b1b9d held

**104, shift of y for the reciprocal.** The scan has a unit bench of its own now
(``tests/unit/scan``). The bench stands in the engine's place: it offers final states,
reserves and issues the column and quadratic ops, returns the lanes' quadratic terms
three cycles after each op and the reciprocal four cycles after it is taken, and models
the steering store. Every power is checked against ``arith.scan_detail`` of the model,
with final states from 16 updates of each gate. Rows of y, terms and reciprocals are
noise outside their own cycles.

Its schedule keeps to these rules:

* a vector's column ops start once its elements are loaded, and its last column op comes
  7 to 11 cycles after the reservation of its quadratic ops and 19 or more after the
  first word;
* the two quadratic ops lie in the eight cycles from five after the last column op;
* the next vector's last column op comes after this vector's second quadratic op, which is
  the scan's own assertion (``rtl/steering_scan.sv``, checked in the bench);
* the engine's chain takes the reciprocal for one cycle at most once in 13 cycles.

We call the margin the number of cycles from a vector's reciprocal return to the next
vector's first quadratic op. The mutant reloads ``recip_shift`` from the form in every
cycle, and the form takes the next vector's shift at that op, so the mutant gives a wrong
exponent when the margin is -2 or less and the two shifts of y differ. The RTL takes the
reciprocal's context when the form completes and keeps it until the next form completes,
which these rules put after the return, so it passes at every margin they allow.

The ``tight`` run alternates two kinds of vector. An even vector places its quadratic
ops at the end of their window, and the odd vector after it ends its column ops in the
next cycle and issues its own at once. The margin is -2 or less at all 48 such pairs and
-3 at the least, and 24 of the pairs change the shift of y. The bench fails the run if the margin does not reach -2.
The random runs reach -1, 1 and 0. On the mutant the tight run fails at the first power
beat, while the three random runs pass::

    cycle 62: ERROR power beat 0: 472b030046c8a980 last 0, expected 472b03004748a980 last 0

**110, reset of the first-peak flag.** The induction of release 2.1 left ``peak_first``
out of its pairs, so nothing tied the two flags together, and the 52 bits of the peak
register that reads the flag stayed unproved. The invariant is now stated over register
states: every register holds the same value in both copies, ``peak_first`` included,
where the reset copy's value is the one behind the mux that ``async2sync`` puts at its
output. Only that mux differs, and its output differs only while ``rst_n`` is low.

* ``tests/mutants/registers.py`` cuts every register of each side into a state input and
  a next-state output, and names a register behind a reset mux after the mux, so that
  the two sides have the same 311 registers.
* Both sides then read the same states and inputs, and one step compares their outputs
  and next states. Yosys merges the logic that they share, and ABC's ``iprove`` decides
  the 4,928 AND nodes left in 0.08 s: UNSATISFIABLE.
* A start of zeros satisfies the invariant, so the copies are equal at the engine's ports
  in every cycle.

The step holds because the flag's only reader, the peak register, loads only with
``peak_load``, which needs ``post_active``, and ``post_start`` is low while ``rst_n`` is low,
so the flag's next state is the same on both sides. As in the other proofs, the reset
is modelled as ``async2sync`` does and ``scan_en`` is held at 0. A copy whose
``peak_first`` is never set (``tests/mutants/110/stuck_at_0.patch``) is refused::

    PASS 110/mutant.patch: EQUAL at the ports of update_engine: one step from 311 equal registers keeps them equal, from a start of zeros (40 s)
    PASS 110/stuck_at_0.patch: NOT PROVED, a step from equal registers can part them (38 s)

As a cross-check we ran Yosys's ``equiv_struct`` and ``equiv_simple`` on the same cut
sides by hand. With the flag's output unpaired it proved all 17,969 pairs in 263 s, and
with it paired that output was the one pair left unproved. This run is not kept as a
job.

Block level
~~~~~~~~~~~

The unit cases kill 11 and 104 at their units' ports. At the block's ports both stay
unseen, and sign-off's mutant check runs the block's bench alone, so a draw that picks
them will still list them as survivors. A unit bench cannot be an ``[[extra_bench]]``,
which must have the same top.

* 11: the argument of the earlier sections stands. Table writes and scan reads never meet
  in the block.
* 104: the engine decides a vector's first state word only when the ops of the word
  before it are four cycles ahead or less. The next vector's sixteen column ops, and the
  two quadratic ops of the vector before it, all come after that, so the margin stays
  well above -2. The engine's bench now prints it (``FIGURE recip_margin``), 8 cycles in
  all twelve runs of ``make unit-engine``. A probe bound into the scan of the locked
  bench, built outside the project and not kept, gave 8 over the 13,893 vector pairs of
  the twelve runs.

Sign-off's draw on the present RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran sign-off's mutant check once on this branch (``--only mutants -j 3``, 409 s). It
passes, 2 of 2 items, with 27 of 30 caught and one proved equivalent in the whole draw,
and 18 of 20 caught, one equivalent and one set aside by rule in the control draw. The
draw renumbers two of the three survivors (103 is our 104, 106 is our 110) and adds two
new ones in the whole draw::

    note: survivor 7 (all): rtl/state_bank.sv:107: u_bank3.read_rank is never reset
    note: survivor 9 (all): rtl/exponent_store.sv:48: 'write_gate == 8'(g)' inverted in 'write_valid && (write_gate == 8'(g))', in the logic of u_exponent.row_enable
    note: survivor 11 (all): rtl/sram_64x64.sv:15: 'enable & ~write' stuck at 1, in the logic of u_steering.u_ram.read_data
    note: survivor 103 (control): rtl/steering_scan.sv:471: u_scan.form_valid stuck at 1 as the condition of 'if (form_valid) begin', in the logic of u_scan.recip_shift
    note: survivor 106 (control): rtl/update_engine.sv:1998: u_engine.peak_first is never reset

11, 103 and 106 are still listed, as expected, since the check runs only the block's
bench and proves nothing at a unit's ports. Survivors 7 and 9 are answered below.

Survivors 7 and 9
~~~~~~~~~~~~~~~~~

Both mutants change what their unit shows at its ports, so each is now killed by a
unit bench case. Only 9 can also reach the block's ports. No RTL was changed.

====== ================== ===================================== =================================== ======
Mutant Unit               Result                                Check                               Time
====== ================== ===================================== =================================== ======
7      ``state_bank``     killed, seed 1 fails at 539,122 ns    ``make unit-io``                    10 s
9      ``exponent_store`` killed, seed 1 fails at 5,485 ns      ``make unit-io``                    27 s
====== ================== ===================================== =================================== ======

The times are those of ``make mutant-tests-fault`` for each mutant, the bench built and
run on the RTL and on the patched copy. ``make unit-io`` now runs six benches in 46 s
from an empty build folder, and ``make mutant-tests-fault`` takes 59 s for 7, 9, 11
and 104. We checked both patches against sign-off's mutated netlist. In mutant 9 the
inverted compare is the one of the registered write gate with 127, so the patch inverts
the compare for ``g == 127`` alone.

**7, reset of the rank select.** ``read_rank`` copies ``read_gate[0]`` in every cycle,
and ``mux_rank`` takes it one cycle later. Without its reset the register goes on
loading while ``rst_n`` is low and the clock runs. If the read gate is odd then,
``mux_rank`` selects rank 1 at the first edge after the release, and the read register
shows rank 1's held output at the second edge instead of rank 0's. No read is due in
that cycle. Sign-off counts an output in every cycle, though, and the RTL resets both
selects to rank 0, so the state bank bench now checks it. It ends with a directed case:

* gate 0 and gate 1 (one word in each rank) are written with a word and its complement,
  and both are read, so that the two macros hold different outputs;
* ``read_gate`` is left odd with no read, and ``rst_n`` is low for three cycles with the
  clock running;
* after the release the read data must come from rank 0 for two cycles and from rank 1
  in the third.

Seeds 1 to 3 pass on the RTL. On the mutant seed 1 fails in the second cycle, and the
run stops there::

    539121.77 ns: ERROR read data 07d55307faef0e43 in cycle 2 after reset, expected f82aacf80510f1bc from rank 0

At the block's ports the mutant is not seen, by the following argument, which is not a
proof. The engine's ``state_read_gate`` has no reset and loads only with a read, so
after a core reset in mid-run it can hold an odd gate, and the differing cycle does
occur in the block. The engine takes ``state_read_data`` only in cycles timed from one
of its own reads: the hold register and the first op of a word with ``land_valid``, and
the post unit's loads of a chain's words. ``state_read_valid`` is reset, so the first
read after the release reaches the bank's command registers at the second edge and
lands in the read register at the fourth, two edges after the one that differs. The
locked bench cannot see the mutant for the same reason, and no bench case could, so a
draw that picks 7 will list it as a survivor.

**9, row enable of gate 127.** Every write to another gate also lands in row 127, and
a write to gate 127 does not, so row 127 holds the last exponent written to any other
gate. The exponent store now has a unit bench (``tests/unit/io/exponent_store_tb.sv``,
run by ``make unit-io``). It checks the read register in every cycle against a model of
the 256 rows, in which a read of the row being written returns the old value. It
reads every row after reset, writes each gate once in order and reads them back, then
runs eight rounds of the engine's order (gate g read while gate g - 1 is written) and of
random reads and writes, with a reset after the fourth round. Every gate must be read at
least 20 times. The ordered values are ``7g + g/32 + 3`` modulo 32, which differ between
neighbours and between gates g and g + 128. A first version wrote ``7g + 3``, which gives
gates 127 and 255 the same value, and the read-back passed on the mutant. Seeds 1 to 3
pass on the RTL, and on the mutant the read-back fails::

    5484.69 ns: ERROR read of gate 127 gave 3, expected 31

At the block's ports the mutant changes the powers of gate 127 whenever that gate is in
use and the last exponent written before its read differs from its own. Only
``full_gates`` has more than 127 gates, and there the exponents of all gates move
together. A probe in a copy of the exponent store, built outside the project, saw 15
reads of gate 127 in that run, with row 127 the same on both sides at every one.

We generated a case outside the project from the model: a dwell of 128 gates at
lambda 24576 (0.75) and delta 4000, with one echo per gate as in ``full_gates``, in
which gate 127 receives zero samples. Gate 127's exponent then stays at 0 while the
others rise to 4, and all 15 reads differ. The RTL passes the case (1,024 beats, 3.2 s)
and the mutant fails it at gate 127's first beat::

    BENCH FAIL test=gate127 seed=1 at 873113.236 ns: output beat 1016 (expected word 1016) is 42a0590042a05900 last 0, expected 40a0590040a05900 last 0

The case was not added. The bench and the twelve runs' own cases are locked, and every
run has its slot. It could be appended to ``full_gates`` (``+append=``), as other cases
are, with the run list in ``design.json`` and ``BENCH_RUNS``, the scenario in
``model/gen_vectors.py`` and its files in ``tests/cases``, none of which the lock
compares. That would add about 3 s to the bench runs. Until then a draw that picks 9
lists it as a survivor.

Not run for this answer: a whole sign-off or the mutants check on this branch, and
``unit-engine`` and ``unit-scan``, since no file that they read changed.

Other findings
~~~~~~~~~~~~~~

* The patch of 104 no longer applied once the scan's registers moved to the coarse-gated
  clock. On the release 2.1 tree (``ef2cab3``) one of its two hunks fails, so
  ``make mutant-proofs`` gave "the patch does not apply" for 104 there. It is remade on
  the present RTL with the same change.
* The unit job of 104 (``tests/mutants/104``) on the present RTL reaches 6 cycles of the
  bounded search in 600 s with no difference, against cycle 8 in 85 s before the coarse
  gate. Job 11 is still NOT EQUAL in cycle 3. Neither is in ``MUTANT_PROOFS`` now.

Commands::

    make unit-io unit-engine unit-scan
    make mutant-tests-fault mutant-proofs mutant-proofs-fault
    signoff run signoff/capon_bf.toml --only mutants --out build/signoff_mut -j 3
    make mutant-proofs MUTANT_PROOFS="11 104" MUTANT_DIR=build/mutants_unit
    make unit-io mutant-tests-fault
    make bench BENCH_DIR=(a folder outside the project) BENCH_RTL="(design.json's files, the exponent store with a probe or patched)" BENCH_RUNS=test=full_gates
    (that bench) +test=gate127 +period_ns=8.51, run from a folder that holds the generated case under tests/cases
    make bench BENCH_DIR=(a folder outside the project) BENCH_FILES="tb/capon_bf_tb.sv (the margin probe)"
