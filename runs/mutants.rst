Mutant survivors
================

Sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in the
control logic, and runs the twelve testbench runs on each. It passes at 26 of 30
and 14 of 20 caught. The draw follows the text of each expression, and
``--seed`` draws another set. The survivors of the default draw got new
checks in the testbench and one new stimulus case, and a second draw was run
to see how far those checks hold.

Results
-------

=========================== ============== ============== ==========
Draw                        caught of 30   caught of 20   check
=========================== ============== ============== ==========
default, before             27 (2 equiv.)  19 (1 equiv.)  pass
default, after              29 (2 equiv.)  19 (1 equiv.)  pass
``--seed 2``, before        23 (1 equiv.)  18             fail
``--seed 2``, after         24 (1 equiv.)  18             fail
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

The ``--seed 2`` draw failed with 23 of 30, and still fails with 24 after the
scan-mode reset, two short of the bar. Its survivors:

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
* 8, bit 0 of the core's link-alive count inverted. The core leaves hold after
  two cycles of the alive flag instead of four, so ``s_axis_tready`` returns
  two ``clk_core`` cycles early. That is 1.4 ``clk_in`` cycles, and the run
  still meets the bound of 15. Open.
* 22, 25, 99 and 100, in the update engine's read scheduling, its chain
  context reset and the rounding load of one operand store entry. Not
  analysed in this pass. Open.

Commands
--------

::

    signoff run signoff/capon_bf.toml --only bench,mutants --out build/mut_before
    signoff run signoff/capon_bf.toml --only bench --out build/mut_bench
    signoff run signoff/capon_bf.toml --only bench,coverage,mutants --out build/mut_after
    signoff run signoff/capon_bf.toml --only bench,mutants --seed 2 --out build/mut_seed2
    make vectors-check model-test unit-io unit-engine four-state
    make bench-four-state BENCH_DIR=build/mut_four BENCH_RUNS="test=malformed,append=scan_handover ..."

Each survivor's own repeat command (``mutants/runs/NUMBER.log.cmd``) was run
against a bench built from the new testbench and sign-off's mutated netlist.
All twelve runs take 11.2 s together in sign-off's bench check. In the
four-state simulator all twelve passed before the scan-mode reset was added,
and the appended malformed run, ``reset_input`` and ``strong_source`` passed
after it. The other nine were not rerun there. ``make bench`` runs the malformed run with
the appended case, as sign-off does.
