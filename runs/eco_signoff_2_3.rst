Release 2.3 sign-off configuration and the patched copy
=======================================================

Release 2.3 is signed off by its own configuration, ``signoff/capon_bf_eco.toml``, next
to ``signoff/capon_bf.toml``, which keeps signing off release 2.2's base. The new file
includes the same locked limits and power sources. Its design is the patched copy of
``make eco-source``, its synthesized netlist is the copy's, and its layout is the restart
ECO's routed DEF and GDS (``build/flow/capon_bf.restart.def`` and ``.gds``), which do
not exist yet. This record covers everything that could be run before that layout.

Configuration
-------------

* ``make eco-design`` writes ``build/eco/design.json`` from the copy's own design file,
  with every source, the bench and the model taken from ``build/eco/src``. The spec and
  the flow entries stay in the project's root.
* Sign-off runs the bench from the project's root, and the bench reads
  ``tests/cases/NAME``. The three restart cases exist only in the copy, so their
  ``+append`` names become a path up from ``tests/cases`` (for example
  ``+append=../../build/eco/src/tests/cases/restart_small``). Sign-off names the runs
  by the last part of the path, so the run names are the copy's own. A case that
  release 2.2 also has keeps its name, since the bench picks some figures by it.
  ``scripts/eco_design.py`` refuses a copy whose release 2.2 case differs from the frozen
  one, and ``make eco-design-fault`` sees it refuse a changed ``workload`` case.
* Modes, macros, ``[[inserted]]``, crossings and ``[[retimed]]`` are those of
  ``capon_bf.toml``. Every register of the copy's netlist has the same instance name,
  fate and polarity as in release 2.2's (``registers.tsv`` of both syntheses are equal),
  so the names still match. The three modes' constraints pass sign-off's early checks on
  the copy's netlist (below).
* ``[frozen]`` starts from release 2.2's routed DEF as make rebuilds it and keeps
  placement, base layers, pins, pin order, outline and the clock tree, and the layers
  TopVia1 to TopMetal2, which carry the grid alone. It lists no exception, since the used
  spares keep their master and place and an exception must match a change
  (``runs/restart_2_3.rst``).
* Two goals hold the change to metal: ``cells_added`` and ``cells_moved`` at most 0.
* The hand-off views of the ECO layout are ``[[rebuilt]]`` entries from
  ``build/handoff_restart/`` (``make eco-handoff``) to ``handoff/restart/``, and the feed
  points rebuilt from the changed DEF (``make eco-power-sources``) must equal
  ``signoff/power_sources.toml``.

``signoff validate signoff/capon_bf_eco.toml`` passes.

Synthesis of the copy
---------------------

``make eco-synth`` runs ``make synth`` with the copy's design file into
``build/eco/synth``, with the same script, settings, SDC and kit. We first rebuilt release
2.2's netlist in the same way on 4 threads. It is byte for byte the netlist of
``make synth`` on 8 threads (75,579 cells), so synthesis is repeatable here.

==============  ===========  ========  ======
Kind            Release 2.2  Copy      Change
==============  ===========  ========  ======
flops           8,991        8,991     0
logic           63,913       64,267    +354
clock gates     341          341       0
buffers         2,332        2,427     +95
ties            2            2         0
cells           75,579       76,028    +449
==============  ===========  ========  ======

The estimate of worst setup slack moved from -1.065 to -1.082 ns (ideal clocks). The
restart itself is about a dozen gates. The rest of the growth comes from synthesis
choosing other structures in units that the patch does not touch, since it optimizes the
whole block for timing. The logic is the same, as the equivalence checker shows.
``make eco-synth-compare`` compares the two netlists register by register, with registers
paired by name. All 30,625 points were compared and none stayed open. Exactly 8 differ, all
in ``config_regs``::

    u_config.u_pulse_gate.u_cell:data
    u_config.u_pulse_gate.u_cell:input
    u_config.pulses_left[0]$_DFF_PP0_:data
    ... pulses_left[1] to [5]

These are the pulse gate's enable and the six D inputs of the pulse count, which is the
change that the patch makes. ``make eco-synth-compare-fault`` refuses the copy's netlist
with the gate before ``m_axis_tvalid`` inverted (one point outside ``u_config``) and
release 2.2's netlist against itself (no point differs). Each comparison takes about 2 s.

The ECO layout will not share this netlist's structure, because the change is built from
spare cells on release 2.2's layout. Sign-off's ``equiv`` compares the two by function.

Constraints on the copy's netlist
---------------------------------

``signoff run signoff/capon_bf_eco.toml --early build/eco/synth/capon_bf.v -j 4`` (62 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  26 of 26 items passed, 61 s
            note: timed by set_max_delay alone, with no port budget: scan_en
    PASS  sdc          30 of 30 items passed, 61 s
    PASS  exceptions   3 of 3 items passed, 61 s

Function checks in sign-off
---------------------------

``signoff run signoff/capon_bf_eco.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff_eco_rtl`` took 5 minutes 14 seconds. None of these checks asked for
the layout files::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 313 s
    SIGNOFF PARTIAL capon_bf_eco (not signed off): 5 passed; ...

=====================================  ==========================================
Figure                                 Patched copy
=====================================  ==========================================
bench runs                             12 of 12 pass, the three restart cases in
                                       ``reset_input``, ``reset_both`` (seed 3)
                                       and ``full_gates``
bench time (``rtl_simulation_s``)      15.2 s of 40 s
lines / branches covered               98.77 % (1,447 of 1,465) / 98.02 % (594
                                       of 606)
mutants, whole draw                    27 of 30 caught, 1 proved equivalent
mutants, control draw                  18 of 20 caught, 1 proved equivalent, 1
                                       set aside by rule
throughput figures                     update 32 cycles, dwell 38,544 cycles, as
                                       in release 2.2
=====================================  ==========================================

The bench time follows the machine's load. Run back to back under the same load with
``--only bench``, release 2.2 read 18.3 s and the copy 17.0 s. No line or branch of
``config_regs`` is left uncovered.

The draw has the same survivors as release 2.2's draw on the frozen RTL
(``runs/mutants.rst``): 7, 9 and 11 in the whole draw, and 103 and 106 in the control
draw, which are the project's 104 and 110. None lies in ``config_regs``, and none of their
units is touched by the patch, so they keep their answers: 7, 9, 11 and 104 are killed by
unit bench cases (``make mutant-tests-fault``) and 110 is proved equal at the update
engine's ports (``make mutant-proofs``). The one mutant drawn in ``config_regs`` (4,
``pending_delta_mantissa[9]`` stuck at 0) is caught. Against the bars of 26 of 30 and 14
of 20, the draw leaves one mutant to spare in the whole draw and four in the control draw.

Gate-level runs of the copy's netlist
-------------------------------------

``signoff run signoff/capon_bf_eco.toml --only gatesim -j 4 --out build/signoff_eco_gatesim``
(147 s) ran the twelve bench runs on the copy's synthesized netlist. All twelve pass from
the three random starts and from all ones, the restart cases included. The check then
fails as it must, because the final netlist is missing::

    ERROR gatesim      12 of 13 items passed, 146 s
            error final/build: files.def: there is no file build/flow/capon_bf.restart.def

Own checks on the copy
----------------------

====================================  ===================================================
Target                                Result
====================================  ===================================================
``make eco-four-state``               pass, no stream control output unknown from each
                                      reset on, 22,685 samples
``make eco-four-state-fault``         the copy without the reset of ``m_axis_tvalid``
                                      fails, unknown in 211 samples
``make eco-case-conditions``          3 of 3 runs pass (9 of 9 held headers, 12 of 12
                                      idle resets, pending writes)
``make eco-case-conditions-fault``    3 of 3 runs without their state refused
``make eco-formal-gates``             4 of 4 proofs pass
``make eco-formal-gates-fault``       4 of 4 dropped terms give a counterexample
``make eco-design-fault``             changed ``workload`` case refused
``make eco-synth-compare``            8 points differ, all in ``u_config``
``make eco-synth-compare-fault``      both bad netlists refused
====================================  ===================================================

The case conditions check the states of the release 2.1 cases. The states that the
restart cases aim at were checked by no target at this run. ``make eco-restart-states``
counts them now (run record "Restart states of the release 2.3 cases").

Later runs
----------

The checks that need the changed layout ran once it existed (``runs/restart_2_3.rst``,
``runs/restart_checks_2_3.rst``). In a partial run on the changed layout every check
but ``equiv`` passed, the frozen check with no change. ``equiv`` left 39 next states
undecided (``u_config.partial``, ``d_mantissa`` and ``d_exponent``), the cone of the
pulse scalar's multiplier, which the copy's synthesis builds differently from release
2.2's netlist that the layout keeps. The command's own solver, run again on its miter at
its own conflict limits, left 29 of the 39 outputs open after 29 minutes, so a longer
time-out would not decide them. The row stands in ``signoff/pending`` with a ``tool:``
reason, and ``make eco-equiv`` (the layout's netlist proved equal to the patched RTL in
one step) and ``make eco-synth-compare`` stand in.

Equivalence with release 2.2's operator record
----------------------------------------------

The undecided registers came from the synthesis, not from the proof. We synthesized
variants of the patched ``config_regs`` at 4 threads and compared the register inputs'
cones with release 2.2's netlist, gate by gate:

==========================================================  ============  ===============
Variant                                                     Cells         Multiplier cone
==========================================================  ============  ===============
release 2.2's RTL                                           75,579        equal, same bytes
release 2.2's RTL and a new wire that nothing reads         75,579        equal
release 2.2's RTL with the gate-count limit at 255          76,112        rebuilt
the pulse gate's enable alone                               75,606        rebuilt
the patch, decode moved below the multiplier                76,028        rebuilt
the patch, seeds 1, 2 and 3                                 75,756 to     rebuilt
                                                            76,716
the patch, following release 2.2's operator record          76,001        gates differ,
                                                                          same operators
==========================================================  ============  ===============

Any logic change in the module rebuilt the multiplier, even one outside its cone. The
synthesis can record how it built each operator and follow an earlier run's record
(``tools/README.rst``). Every synthesis now writes that record, which left release 2.2's
netlist byte for byte as it was, and ``make eco-synth`` follows release 2.2's record.
All 244 operators were built as recorded. The gates of the multiplier's cone still differ
(720 against 719), but its adders and partial products are built alike, and sign-off's
``equiv`` passed on them:

.. code-block:: text

    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 46 s
            note: nothing fails under the pending row capon_bf_eco:equiv:registers in signoff 1.6d: remove the row if its fault is mended

The row was a fault of our synthesis setting, not of the command, and is removed, so
``signoff/pending`` is empty again. The clean-clone ``make signoff`` at a273b33 and the
release run at ef9c7d7 then gave SIGNOFF PASS for the ECO configuration
(``runs/release.rst``). ``make eco-synth-compare`` still finds the copy's
netlist equal to release 2.2's outside ``u_config`` (8 points differ, all there, 422
cells more, 366 of them buffers).
