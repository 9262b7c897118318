Releases
========

Release 2.3
-----------

Release 2.3 is built from commit a273b33 on a clean clone, with ``build/`` empty at the
start, by

::

    make signoff SIGNOFF_ARGS="--record -j 14"

which built the kit, synthesis, release 2.2's flow to GDS with its ECO, the hand-off views
and the feed points, and signed off ``signoff/capon_bf.toml`` with every own check of
release 2.2. It then wrote the patched copy's design file and its synthesis, which
follows release 2.2's operator record, made the metal change (run 64), its hand-off views
and feed points, signed off ``signoff/capon_bf_eco.toml`` and ran release 2.3's own
checks: 110 minutes in all, DRC 2,618 s for the base and 2,638 s for the change. The
rebuilt final DEF of release 2.2 equals run 62's (sha256 ``f5389349ed89d3c8...``), and the
changed DEF equals run 64's (``21485ee6f946627a...``).

Both configurations gave SIGNOFF PASS, release 2.2 with 30 checks and the change with 31,
and ``make signoff`` ended with exit 0, every own check passing: the 17 of release 2.2 and
23 of release 2.3. Release 2.3's are the patched copy's release 2.2 case check and its
fault, model, vectors, gate proofs, four-state run and case conditions, the synthesis
comparison, the direct equivalence proof of the changed layout with its fault, scan shift
and spare report with their faults, the clock, leaf, timing, worst-path, slew and new-net
reports of the changed layout with the new-net fault, and the restart states with their
fault. The record changed one figure, ``synth_cells`` of the ECO configuration, from 76,028
to 76,001 (commit ef9c7d7). ``make eco-equiv-steps`` and ``eco-equiv-steps-fault``, added
after a273b33, then passed on the same build at ef9c7d7 in 38 s.

``make signoff``, the ECO configuration::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        16 of 16 items passed, 20 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 110 s
    PASS  crossings    9 of 9 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   28 of 28 items passed, 234 s
    PASS  macros       11 of 11 items passed, 234 s
    PASS  corners      15 of 15 items passed, 238 s
    PASS  slack        60 of 60 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 321 s
    PASS  clocks       24 of 24 items passed, 393 s
    PASS  exceptions   3 of 3 items passed, 393 s
    PASS  constrained  26 of 26 items passed, 393 s
    PASS  sdc          30 of 30 items passed, 394 s
    PASS  frozen       10 of 10 items passed, 404 s
    PASS  power        4 of 4 items passed, 488 s
    PASS  routing      6 of 6 items passed, 722 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  lvs          11 of 11 items passed, 903 s
    PASS  rtl          7 of 7 items passed, 905 s
    PASS  drc          3 of 3 items passed, 2638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS capon_bf_eco: 31 passed; not applicable: levels, faults, record

The release run ``signoff run signoff/capon_bf_eco.toml --release -j 14`` on the same
clone at commit ef9c7d7, with the record committed and ``signoff/pending`` empty, took 16
minutes (DRC 919 s) and gave SIGNOFF PASS with 32 checks, the record check with all 23
figures equal to ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 220 s
    PASS  frozen       10 of 10 items passed, 409 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS capon_bf_eco: 32 passed; not applicable: levels, faults

Release 2.2 against release 2.3
-------------------------------

=========================================  ====================  ====================
Figure                                     Release 2.2           Release 2.3
=========================================  ====================  ====================
Sign-off verdict                           PASS                  PASS
Setup slow ``func`` / ``shift``, TNS       +0.303 / +2.542 ns    +0.303 / +2.542 ns
Hold fast, every mode                      +0.081 ns             +0.081 ns
Power / clock network                      60.9 / 9.93 mW        60.9 / 9.93 mW
IR drop, worse rail                        0.075 %               0.075 %
Cells added, removed, resized, moved       none                  0, 0, 0, 0
Nets routed again                          none                  45
Spare gates used                           none                  16 in 3 groups
Synthesized cells                          75,579                76,001 (patched copy)
Bench cycles: interval, dwell             32, 38,544            32, 38,544
=========================================  ====================  ====================

Release 2.3, first run
----------------------

The first clean-clone run, at commit 7dfc5bc, left the ECO configuration SIGNOFF OPEN.
Its patched synthesis did not follow release 2.2's operator record, and had 76,028 cells.
That run started from a clean clone of 7dfc5bc, with ``build/`` empty, by

::

    make signoff SIGNOFF_ARGS="--record -j 14"

which built the kit, synthesis, release 2.2's flow to GDS with its ECO, the hand-off views
and the feed points, and signed off ``signoff/capon_bf.toml`` with every own check of
release 2.2. It then wrote the patched copy's design file and synthesis, made the metal
change (run 64), its hand-off views and feed points, signed off
``signoff/capon_bf_eco.toml`` and ran release 2.3's own checks: 107 minutes in all, DRC
2,538 s for the base and 2,612 s for the change. The rebuilt final DEF of release 2.2
equals run 62's (sha256 ``f5389349ed89d3c8...``), and the changed DEF equals run 64's in
the working tree (``21485ee6f946627a...``).

Release 2.2 again gave SIGNOFF PASS with 30 checks passed, and every own check of it
passed. The ECO configuration gave SIGNOFF OPEN, with sign-off's ``equiv`` open under its
``tool:`` row in ``signoff/pending`` (``runs/eco_signoff_2_3.rst``). Every release 2.3
check of the project passed (21 targets): the patched copy's release 2.2 case check and its
fault, model, vectors, gate proofs, four-state run and case conditions, the synthesis comparison, the direct equivalence proof of the
changed layout with its fault, scan shift and spare report with their faults, and the
clock, leaf, timing, worst-path, slew and new-net reports of the changed layout.

``make signoff``, the ECO configuration::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  antenna      1 of 1 items passed, 95 s
    PASS  crossings    9 of 9 items passed, 175 s
    PASS  macros       11 of 11 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   28 of 28 items passed, 236 s
    PASS  corners      15 of 15 items passed, 240 s
    PASS  slack        60 of 60 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 335 s
    PASS  clocks       24 of 24 items passed, 347 s
    PASS  constrained  26 of 26 items passed, 347 s
    PASS  exceptions   3 of 3 items passed, 347 s
    PASS  frozen       10 of 10 items passed, 349 s
    PASS  sdc          30 of 30 items passed, 349 s
    PASS  power        4 of 4 items passed, 471 s
    PASS  routing      6 of 6 items passed, 657 s
    PASS  ir           2 of 2 items passed, 682 s
    OPEN  equiv        5 of 6 items passed, 795 s
            error registers: 39 of 8991 registers' next states are undecided: u_config.d_exponent[0], ... [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 848 s
            note: not a full proof: 543 of 29726 compare points rest on 20000 random cycles (u_config.d_exponent[0], u_config.d_exponent[1], u_config.d_exponent[2] and 540 more)
    PASS  lvs          11 of 11 items passed, 850 s
    PASS  drc          3 of 3 items passed, 2612 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN capon_bf_eco (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

Release 2.2 against the first run of release 2.3:

=========================================  ====================  ====================
Figure                                     Release 2.2           Release 2.3
=========================================  ====================  ====================
Sign-off verdict                           PASS                  OPEN (``equiv``)
Setup slow ``func`` / ``shift``, TNS       +0.303 / +2.542 ns    +0.303 / +2.542 ns
Hold fast, every mode                      +0.081 ns             +0.081 ns
Power / clock network                      60.9 / 9.93 mW        60.9 / 9.93 mW
IR drop, worse rail                        0.075 %               0.075 %
Cells added, removed, resized, moved       none                  0, 0, 0, 0
Nets routed again                          none                  45
Spare gates used                           none                  16 in 3 groups
Synthesized cells                          75,579                76,028 (patched copy)
Bench cycles: interval, dwell             32, 38,544            32, 38,544
=========================================  ====================  ====================

The release run ``signoff run signoff/capon_bf_eco.toml --release -j 14`` on the same
clone at commit 095601d, with the record committed, took 20 minutes (DRC 911 s). It
passed 31 checks, the record check among them with all 23 figures equal to
``runs/signoff.csv``, and failed on ``equiv`` alone, since a release run allows no open
row::

    ERROR equiv        5 of 6 items passed, 820 s
            error registers: 39 of 8991 registers' next states are undecided: u_config.d_exponent[0], ... [open: tool: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL capon_bf_eco (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

Release 2.3 was therefore not released from that run.

Release 2.2
-----------

Release 2.2 is built from commit 2c5c0fc on a clean clone, with ``build/`` empty at the
start, by

::

    make signoff SIGNOFF_ARGS="--record -j 14"

which built the kit, synthesis, the flow to GDS with its ECO, the hand-off views and the
power feed points, ran the whole sign-off with the figures written to
``runs/signoff.csv``, and then every own check on the same layout: 59 minutes in all, DRC
2,891 s of it. The routed DEF before the ECO (sha256 ``8f66075355d76a8b...``) equals the
one of run 62 in the working tree, and the rebuilt hand-off views equal the committed
ones (sign-off's rebuilt check). Every check passed, and the sign-off needed no entry
for the spare cells: its structure, equivalence, ``rtl`` and crossing checks passed with
the configuration of release 2.1.

``make signoff``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        16 of 16 items passed, 16 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  antenna      1 of 1 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  crossings    9 of 9 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  electrical   28 of 28 items passed, 226 s
    PASS  slack        60 of 60 items passed, 235 s
    PASS  corners      15 of 15 items passed, 241 s
    PASS  macros       11 of 11 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 390 s
    PASS  constrained  26 of 26 items passed, 437 s
    PASS  clocks       24 of 24 items passed, 439 s
    PASS  exceptions   3 of 3 items passed, 440 s
    PASS  sdc          30 of 30 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  power        4 of 4 items passed, 502 s
    PASS  routing      6 of 6 items passed, 704 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  rtl          7 of 7 items passed, 913 s
    PASS  lvs          11 of 11 items passed, 914 s
    PASS  drc          3 of 3 items passed, 2891 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS capon_bf: 30 passed; not applicable: frozen, levels, faults, record
    PASS scan-shift: build/verify/capon_bf.final.v, 12 chains, 956 shift cycles at 40.0 ns (1 s)
    PASS equiv-final: the routed netlist equals the RTL
    PASS four-state: no stream control output unknown from each reset assertion on (0 s)
    PASS latency: at most 53 cycles with the engine idle, bound 56 (0 s)
    CHECK utilization: 58.2 % of the core, cells plus macros without the spares (59.1 % with them), against a start of 56.0 % and at most 64.0 %
    CHECK utilization: 56.00 % without the spares (56.92 % with them)
    CHECK utilization: 60.08 % without the spares (61.00 % with them)
    CHECK clocks: 2 clocks, 9 macros at or before their read registers
    CHECK leaves: 9309 register clock pins within 0.050 ns of the reference at the slow corner
    TIMING func slow setup 0.303 ns, TNS 0.0 ns at 0 ends; hold 0.226 ns at 0 ends
    TIMING func fast setup 3.464 ns, TNS 0.0 ns at 0 ends; hold 0.081 ns at 0 ends
    CHECK spares: 159 groups complete and fixed, gate inputs on their own ties, outputs open, flops on their domain's clock, reset, scan enable and chain
    PASS spare_report: 0 misses
    check-layout-checks: every check refused its broken input

The release run was made on the same clean clone, brought to commit 18da9af (the
commits after 2c5c0fc hold the recorded figures and the integration notes only).
``make layout handoff power-sources`` kept every flow stage and gave the same routed DEF,
and the hand-off model check passed again at all three corners. Then

::

    signoff run signoff/capon_bf.toml --release -j 14 --out build/signoff_release

gave SIGNOFF PASS (31 passed) with ``signoff/pending`` empty and the recorded figures
equal to ``runs/signoff.csv`` (the record check), 16 minutes with the layout step. DRC
took 919 s here, against 2,891 s in the ``make signoff`` run above.

``signoff run --release``::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 29 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  crossings    9 of 9 items passed, 198 s
    PASS  macros       11 of 11 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 269 s
    PASS  electrical   28 of 28 items passed, 279 s
    PASS  slack        60 of 60 items passed, 284 s
    PASS  corners      15 of 15 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  constrained  26 of 26 items passed, 439 s
    PASS  clocks       24 of 24 items passed, 439 s
    PASS  exceptions   3 of 3 items passed, 442 s
    PASS  sdc          30 of 30 items passed, 444 s
    PASS  power        4 of 4 items passed, 531 s
    PASS  routing      6 of 6 items passed, 744 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  lvs          11 of 11 items passed, 926 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults

Release 2.1 against release 2.2
-------------------------------

=============================================== ========================= =========================
Figure (sign-off unless marked)                 Release 2.1 (run 43)      Release 2.2 (run 62)
=============================================== ========================= =========================
power, typical corner                           56.0 mW                   60.9 mW
clock network power                             8.60 mW                   9.93 mW
setup, slow, ``func`` / ``shift`` / ``capture`` +0.092 / +2.576 / +2.576  +0.303 / +2.543 / +2.543
hold, fast, ``func`` / ``shift`` / ``capture``  +0.071 / +0.071 / +0.066  +0.081 / +0.081 / +0.081
IR drop, worse rail                             0.084 %                   0.075 %
mean clock arrival, ``clk_core``, slow          1.950 ns                  2.028 ns
clock pin slew, typical                         100.2 ps                  107.8 ps
``clk_core`` skew, slow / fast (clock report)   0.310 / 0.120 ns          0.258 / 0.115 ns
``clk_core`` levels (clock report)              9 to 11                   9 to 11
synthesized cells                               75,513                    75,579
final cells other than spares (cell growth)     96,905                    97,480
spare cells                                     none                      2,703 in 159 groups
routed utilization without / with spares        59.58 %                   60.08 / 61.00 %
DRC, LVS, antenna                               pass                      pass
=============================================== ========================= =========================

Release 2.1
-----------

Release 2.1 is built from commit 5eccae9 on a clean clone, with ``build/`` empty at the
start, by

::

    make signoff SIGNOFF_ARGS="--record -j 14"

which built the kit, synthesis, the flow to GDS with its ECO, the hand-off views and the
power feed points, ran the whole sign-off with the figures written to
``runs/signoff.csv``, and then every own check on the same layout: 66 minutes in all, DRC
3,251 s of it. The routed DEF (sha256 ``e82716d89925f668...``) is the one of run 43 in
the working tree, and the rebuilt hand-off views equal the committed ones (sign-off's
rebuilt check).

That run gave SIGNOFF FAIL on one check, ``rtl``: synthesis of the new RTL restructured
registers of the reciprocal, the engine's context and chain state and the scan's
reciprocal hand-off, which the register-by-register comparison could not pair (198 RTL and
166 netlist registers), so 1,982 registers' next states were left unmatched or differing.
Every other check passed. Commit 8a107f5 lists those registers as restructured in the
sign-off configuration, as release 2.0 did for its own; the routed netlist's equivalence
to the RTL is proved by ``make equiv-final``, which passed in the same run. ``signoff run
--only rtl`` then passed on the same layout.

``make signoff``::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  electrical   28 of 28 items passed, 297 s
    PASS  slack        60 of 60 items passed, 328 s
    PASS  clocks       24 of 24 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 571 s
    PASS  power        4 of 4 items passed, 702 s
    FAIL  rtl          5 of 6 items passed, 903 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  lvs          11 of 11 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 3251 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL capon_bf (not signed off): 29 passed; failed: rtl; not applicable: frozen, levels, faults, record
    PASS scan-shift: build/verify/capon_bf.final.v, 12 chains, 929 shift cycles at 40.0 ns (2 s)
    PASS equiv-final: the routed netlist equals the RTL
    PASS four-state: no stream control output unknown from each reset assertion on (1 s)
    PASS latency: at most 53 cycles with the engine idle, bound 56 (0 s)
    CHECK utilization: 56.05 %
    CHECK utilization: 59.58 %
    CHECK clocks: 2 clocks, 9 macros at or before their read registers
    TIMING func slow setup 0.091 ns, TNS 0.0 ns at 0 ends; hold 0.159 ns at 0 ends
    TIMING func fast setup 3.608 ns, TNS 0.0 ns at 0 ends; hold 0.071 ns at 0 ends
    check-layout-checks: every check refused its broken input

The release run was made on the same clean clone, brought to commit b2f83fe (the
commits after 5eccae9 change the sign-off configuration's list of restructured registers,
documents and records only). ``make layout handoff power-sources`` kept every flow stage
and gave the same routed DEF. Then

::

    signoff run signoff/capon_bf.toml --release -j 14 --out build/signoff_release

gave SIGNOFF PASS (31 passed) in about 20 minutes, with ``signoff/pending`` empty and the
recorded figures equal to ``runs/signoff.csv`` (the record check). DRC took 1,172 s here,
against 3,251 s in the ``make signoff`` run above; the hand-off model check passed again
at all three corners.

``signoff run --release``::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  electrical   28 of 28 items passed, 334 s
    PASS  slack        60 of 60 items passed, 372 s
    PASS  clocks       24 of 24 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  power        4 of 4 items passed, 707 s
    PASS  ir           2 of 2 items passed, 986 s
    PASS  rtl          7 of 7 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  lvs          11 of 11 items passed, 1175 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults

The other 17 checks of the run passed as well (design, size, placement, structure, grid,
antenna, coverage, crossings, parasitics, macros, corners, gatesim, exceptions,
constrained, sdc, routing, goals). The goals check reads the die at 4.6089e+06 um2
against the locked goal of 4,608,867 um2.

Release 2.0 against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures unless marked. TNS is 0 in every mode at every corner in both releases.

=============================================== ========================= =========================
Figure                                          Release 2.0 (run 33)      Release 2.1 (run 43)
=============================================== ========================= =========================
power, typical corner (mW)                      62.2                      56.0
clock network power (mW)                        10.9                      8.60
flops / logic / macros (mW)                     23.9 / 25.3 / 2.08        20.4 / 25.1 / 1.89
func setup, slow / typical / fast (ns)          +0.217 / +3.196 / +3.568  +0.092 / +3.230 / +3.608
shift and capture setup, slow (ns)              +2.645                    +2.576
hold, fast, func / shift / capture (ns)         +0.073 / +0.073 / +0.073  +0.071 / +0.071 / +0.066
clk_core skew, slow / fast (make clock-report)  0.497 / 0.230             0.310 / 0.120
clk_core levels                                 9 to 13                   9 to 11
clk_core mean insertion, slow (ns)              1.745                     1.914
clk_core mean arrival, slow (ns)                1.777                     1.950
clock pin slew, typical (ps)                    98.2                      100.2
IR drop VDD / VSS                               0.072 % / 0.066 %         0.084 % / 0.075 %
synthesized / final cells                       75,841 / 95,008           75,513 / 96,905
final standard-cell area (mm2)                  1.432                     1.439
starting / routed utilization                   56.04 % / 59.43 %         56.05 % / 59.58 %
hold buffers / clock tree cells                 990 / 2,320               1,480 / 2,456
ties                                            2,865                     1,709
=============================================== ========================= =========================

Release 2.0
-----------

Release 2.0 is built from commit 949942f on a clean clone, with ``build/`` empty at the
start, by

::

    make signoff SIGNOFF_ARGS="--record -j 14"

which built the kit, synthesis, the flow to GDS with its ECO, the hand-off views and the
power feed points, ran the whole sign-off with the figures written to
``runs/signoff.csv``, and then every own check on the same layout: 58 minutes in all,
DRC 2,839 s of it. The routed DEF (sha256 ``487d1991cc0bb37e...``) is the one of run 33
in the working tree, and the rebuilt hand-off views equal the committed ones (sign-off's
rebuilt check).

``make signoff``::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  electrical   28 of 28 items passed, 243 s
    PASS  slack        60 of 60 items passed, 247 s
    PASS  clocks       24 of 24 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  ir           2 of 2 items passed, 776 s
    PASS  lvs          11 of 11 items passed, 892 s
    PASS  rtl          7 of 7 items passed, 962 s
    PASS  drc          3 of 3 items passed, 2839 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS capon_bf: 30 passed; not applicable: frozen, levels, faults, record
    PASS scan-shift: build/verify/capon_bf.final.v, 12 chains, 929 shift cycles at 40.0 ns (1 s)
    PASS equiv-final: the routed netlist equals the RTL
    PASS four-state: no stream control output unknown from each reset assertion on (0 s)
    PASS latency: at most 53 cycles with the engine idle, bound 56 (1 s)
    CHECK utilization: 56.04 %
    CHECK utilization: 59.43 %
    CHECK clocks: 2 clocks, 9 macros at or before their read registers
    TIMING func slow setup 0.216 ns, TNS 0.0 ns at 0 ends; hold 0.247 ns at 0 ends
    TIMING func fast setup 3.568 ns, TNS 0.0 ns at 0 ends; hold 0.073 ns at 0 ends
    check-layout-checks: every check refused its broken input

The release run was made on the same clean clone, brought to commit ``d54e1f7`` (the
commits after ``949942f`` change only documents and records). ``make layout handoff
power-sources`` kept every flow stage, since no input's content had changed, rebuilt the
hand-off views with their model check passing at all three corners, and gave the same routed
DEF (sha256 ``487d1991cc0bb37e...``). Then

::

    signoff run signoff/capon_bf.toml --release -j 14 --out build/signoff_release

gave SIGNOFF PASS in 16.5 minutes, with ``signoff/pending`` empty and the recorded figures
equal to ``runs/signoff.csv`` (the record check). DRC ended at 864 s here, against
2,839 s in the ``make signoff`` run above at the same core count. The cause of the
difference was not looked into.

``signoff run --release``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  electrical   28 of 28 items passed, 220 s
    PASS  slack        60 of 60 items passed, 225 s
    PASS  clocks       24 of 24 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 475 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  drc          3 of 3 items passed, 864 s
    PASS  lvs          11 of 11 items passed, 882 s
    PASS  rtl          7 of 7 items passed, 932 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults

The other 17 checks of the run passed as well (placement, structure, grid, antenna,
coverage, crossings, macros, parasitics, corners, gatesim, constrained, exceptions, sdc,
power, routing, size, design). The goals check reads the die at 4.6089e+06 um2 against the
locked goal of release 1.1's outline (4.9805e+06 um2).

Figures of release 2.0 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures unless marked. WNS is the least slack of the mode at the corner; TNS is 0
in every mode at every corner in both releases.

=============================================== ========================= =========================
Figure                                          Release 1.1 (run 25)      Release 2.0 (run 33)
=============================================== ========================= =========================
setup WNS, ``func``, slow / typical / fast (ns) +0.124 / +2.874 / +3.372  +0.217 / +3.196 / +3.568
hold WNS, ``func``, slow / typical / fast (ns)  +0.252 / +0.140 / +0.077  +0.246 / +0.146 / +0.073
setup WNS, ``shift``, slow / typ. / fast (ns)   +2.827 / +5.000 / +6.220  +2.645 / +4.951 / +6.254
hold WNS, ``shift``, slow / typ. / fast (ns)    +0.252 / +0.140 / +0.077  +0.246 / +0.146 / +0.073
setup WNS, ``capture``, slow / typ. / fast (ns) +2.827 / +5.000 / +6.220  +2.645 / +4.951 / +6.254
hold WNS, ``capture``, slow / typ. / fast (ns)  +0.252 / +0.140 / +0.077  +0.246 / +0.146 / +0.073
reset removal, ``capture``, fast corner (ns)    +0.122                    +0.099
TNS, every mode and corner                      0                         0
placed WNS before the tree, slow (flow)         +0.07                     +0.66
worst data slew, slow, bar 0.85 ns (ns)         0.844 (none over)         0.831 (none over)
worst clock slew, slow, bar 0.2 ns (ns)         0.197 (none over)         0.187 (none over)
clock pin slew, typical, sign-off bar 150 ps    94.4 ps                   98.2 ps
``clk_core`` insertion, slow, min / mean / max  1.702 / 1.975 / 2.146 ns  1.578 / 1.745 / 2.075 ns
``clk_core`` levels, min / max                  9 / 11                    9 / 13
``clk_core`` skew, slow / fast                  0.444 / 0.185 ns          0.497 / 0.230 ns
``clk_in`` insertion, slow, min / mean / max    0.934 / 1.086 / 1.110 ns  1.028 / 1.074 / 1.103 ns
``clk_in`` levels, min / max                    5 / 6                     5 / 6
``clk_in`` skew, slow / fast                    0.176 / 0.055 ns          0.075 / 0.042 ns
mean clock arrival at sign-off, slow, core / in 2.020 / 1.059 ns          1.777 / 1.056 ns
cells, synthesized / placed / final             87,900 / 107,670 /        75,841 / 90,441 /
                                                111,899                   95,008
clock tree cells / hold buffers                 3,678 / 1,201             2,320 / 990
standard cells at synthesis / final (mm2)       1.274 / 1.694             1.089 / 1.432
die / core (mm2)                                4.981 / 4.883             4.609 / 4.515
IR drop, VDD / VSS (feed points a rail)         0.061 % / 0.070 % (875)   0.072 % / 0.066 % (816)
                                                0.734 / 0.843 mV          0.869 / 0.787 mV
power, sustained workload, typical corner       65.0 mW                   62.2 mW
update interval / dwell / latency (cycles)      32 / 38,355 / 53          32 / 38,544 / 53
back-to-back dwell / same-gate loop, 1 and 2    40,170 / 48, 33           39,792 / 42, 32
starting / routed utilization                   56.37 % / 60.33 %         56.04 % / 59.43 %
=============================================== ========================= =========================

Slews against the bars come from ``make slew-report``; insertion, levels and skew from
``make clock-report``; cells from ``make cell-growth`` (placed after the repair that follows
placement, final after the ECO) and sign-off's size and synth_cells. The die is 2,540.16 x
1,814.40 um around a core of 2,520.00 x 1,791.72 um (release 1.1: 2,640.48 x 1,886.22 um).
The placed WNS is the flow's, of run 24 for release 1.1 (``outline_2_0.rst``) and of run 33
for release 2.0 (``layout_2_0.rst``).

Release 1.1
-----------

Release 1.1 is built from commit 523df47 on a clean clone, with ``build/`` empty at
the start, where ``make layout handoff power-sources`` built the kit, synthesis, the
flow to GDS with its ECO and the hand-off views, and then

::

    make signoff SIGNOFF_ARGS=--record

ran the whole sign-off, with the figures written to ``runs/signoff.csv``, and every own
check on the same layout: 131 minutes, 7,425 s of them until DRC had passed. The build
before it took 22 minutes on 8 threads. The routed DEF (sha256
``a668c4492929a9be...``) is byte for byte the one of run 25 in the working tree, and
the rebuilt hand-off views equal the committed ones (sign-off's rebuilt check).

``make signoff``::

    PASS  crossings    9 of 9 items passed, 588 s
    PASS  electrical   28 of 28 items passed, 903 s
    PASS  slack        60 of 60 items passed, 914 s
    PASS  clocks       24 of 24 items passed, 1302 s
    PASS  sdc          30 of 30 items passed, 1310 s
    PASS  ir           2 of 2 items passed, 2179 s
    PASS  lvs          11 of 11 items passed, 2697 s
    PASS  drc          3 of 3 items passed, 7425 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS capon_bf: 30 passed; not applicable: frozen, levels, faults, record
    check_kit: PASS, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist only, in the kit and in 3 designs
    PASS scan-shift: build/verify/capon_bf.final.v, 12 chains, 1092 shift cycles at 40.0 ns (6 s)
    PASS equiv-final: the routed netlist equals the RTL
    PASS four-state: no stream control output unknown from each reset assertion on (0 s)
    PASS latency: at most 53 cycles with the engine idle, bound 56 (1 s)
    CHECK utilization: 58.3 % of the core, cells plus macros, against a start of 56.0 % and at most 64.0 %
    CHECK floorplan: 0 misses
    CHECK utilization: 56.37 %
    CHECK utilization: 60.33 %
    CHECK clocks: 2 clocks, 9 macros at or before their read registers
    CHECK clocks: 2 clocks, 9 macros
    TIMING func slow setup 0.123 ns, TNS 0.0 ns at 0 ends; hold 0.220 ns at 0 ends
    TIMING func fast setup 3.372 ns, TNS 0.0 ns at 0 ends; hold 0.062 ns at 0 ends
    TIMING shift slow setup 2.827 ns, TNS 0.0 ns at 0 ends; hold 0.220 ns at 0 ends
    TIMING shift fast setup 6.220 ns, TNS 0.0 ns at 0 ends; hold 0.062 ns at 0 ends
    TIMING capture slow setup 2.828 ns, TNS 0.0 ns at 0 ends; hold 0.220 ns at 0 ends
    TIMING capture fast setup 6.220 ns, TNS 0.0 ns at 0 ends; hold 0.062 ns at 0 ends
    check-layout-checks: every check refused its broken input

CI passed on the built commit (17 of 17 steps, 31 minutes while the sign-off ran beside
it). ``make handoff`` was not run apart: ``make signoff`` builds the views, and
sign-off's rebuilt check found them equal to the committed ones.

The release run was made on the same clean clone, brought to commit 1734910 (the
commits after 523df47 change only documents and records). ``make layout handoff
power-sources`` kept every flow stage, since no input's content had changed, rebuilt the
hand-off views (their model check passing) and gave the same routed DEF (sha256
``a668c4492929a9be...``). Then

::

    signoff run signoff/capon_bf.toml --release -j 14 --out build/signoff_release

gave SIGNOFF PASS in 44 minutes (2,650 s), with ``signoff/pending`` empty and the
recorded figures equal to ``runs/signoff.csv`` (the record check). On 14 cores DRC took
2,218 s, against 7,425 s in the ``make signoff`` run above at the default count.

``signoff run --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        16 of 16 items passed, 45 s
    PASS  crossings    9 of 9 items passed, 374 s
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  electrical   28 of 28 items passed, 678 s
    PASS  slack        60 of 60 items passed, 690 s
    PASS  corners      15 of 15 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 931 s
    PASS  clocks       24 of 24 items passed, 1068 s
    PASS  sdc          30 of 30 items passed, 1082 s
    PASS  routing      6 of 6 items passed, 1241 s
    PASS  ir           2 of 2 items passed, 1858 s
    PASS  drc          3 of 3 items passed, 2218 s
    PASS  lvs          11 of 11 items passed, 2389 s
    PASS  rtl          7 of 7 items passed, 2650 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults

Figures of release 1.1 beside release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures unless marked. WNS is the least slack of the mode at the corner;
TNS is 0 in every mode at every corner in both releases. Release 1.0's ``capture``
column is its layout timed with the capture constraints of release 1.1 (``signoff run
--only timing`` on run 21, ``runs/review_1_0.rst``).

=============================================== ========================= =========================
Figure                                          Release 1.0 (run 21)      Release 1.1 (run 25)
=============================================== ========================= =========================
setup WNS, ``func``, slow / typical / fast (ns) +0.104 / +2.925 / +3.398  +0.124 / +2.874 / +3.372
hold WNS, ``func``, slow / typical / fast (ns)  +0.241 / +0.141 / +0.071  +0.252 / +0.140 / +0.077
setup WNS, ``shift``, slow / typ. / fast (ns)   +2.840 / +5.054 / +6.282  +2.827 / +5.000 / +6.220
hold WNS, ``shift``, slow / typ. / fast (ns)    +0.241 / +0.141 / +0.071  +0.252 / +0.140 / +0.077
setup WNS, ``capture``, slow / typ. / fast (ns) +2.840 / +5.054 / +6.282  +2.827 / +5.000 / +6.220
hold WNS, ``capture``, slow / typ. / fast (ns)  +0.225 / +0.115 / +0.055  +0.252 / +0.140 / +0.077
reset removal, ``capture``, fast corner (ns)    +0.055                    +0.122
TNS, every mode and corner                      0                         0
worst data slew, slow, bar 0.85 ns (ns)         1.884 (6,560 pins over)   0.844 (none over)
worst clock slew, slow, bar 0.2 ns (ns)         0.280 (97 pins over)      0.197 (none over)
clock pin slew, typical, sign-off bar 150 ps    55.9 ps                   94.4 ps
``clk_core`` insertion, slow, min / mean / max  1.591 / 1.800 / 1.994 ns  1.702 / 1.975 / 2.146 ns
``clk_core`` levels, min / max                  12 / 16                   9 / 11
``clk_core`` skew, slow / fast                  0.403 / 0.228 ns          0.444 / 0.185 ns
``clk_in`` insertion, slow, min / mean / max    0.875 / 0.898 / 0.932 ns  0.934 / 1.086 / 1.110 ns
``clk_in`` levels, min / max                    8 / 9                     5 / 6
``clk_in`` skew, slow / fast                    0.057 / 0.023 ns          0.176 / 0.055 ns
mean clock arrival at sign-off, slow, core / in 1.848 / 0.904 ns          2.020 / 1.059 ns
cells, synthesized / placed / final             87,900 / 101,085 /        87,900 / 107,670 /
                                                110,879                   111,899
clock tree cells / hold buffers                 5,537 / 1,700             3,678 / 1,201
IR drop, VDD / VSS, 875 feed points a rail      0.065 % / 0.058 %         0.061 % / 0.070 %
                                                (0.784 / 0.693 mV)        (0.734 / 0.843 mV)
power, sustained workload, typical corner       66.4 mW                   65.0 mW
update interval / dwell / latency (cycles)      32 / 38,355 / 53          32 / 38,355 / 53
starting / routed utilization                   56.30 % / 59.71 %         56.37 % / 60.33 %
=============================================== ========================= =========================

Setup, hold, TNS, clock pin slew, mean arrivals, IR drop and power are sign-off's
(``runs/signoff.csv`` and the run's report). Slews against the bars come from ``make
slew-report``, insertion, levels and skew from ``make clock-report`` (late arrivals at
every sink, gated and free branches alike), and cells from ``make cell-growth``: placed
is the count after the repair that follows placement, and final the count after the
ECO, which sign-off's ``placed_cells`` gives (111,899; 110,879 in release 1.0). The
capture figures of release 1.0 time its layout with the constraints of release 1.1; its
``capture`` setup equals ``shift``'s because both are bound by the FIFO crossing's
8.51 ns.

Release 1.0
-----------

Release 1.0 is built from commit 93a1cdf on a clean clone, with ``build/`` empty at
the start:

::

    make signoff
    make handoff
    signoff run signoff/capon_bf.toml --release --out build/signoff_release

``make signoff`` built the kit, synthesis, the flow to GDS with its ECO and the hand-off
views in about 16 minutes on 8 threads, ran the whole sign-off (about an hour, most of it
DRC) and then every own check on the same layout, 77 minutes in all. The release run
took 48 minutes. The routed DEF is byte for byte the
one of run 21 (``runs/signoff_run21.rst``). ``make handoff`` found every view up to date
and its model check passing.

``make signoff``::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults
    PASS scan-shift: build/verify/capon_bf.final.v, 12 chains, 1092 shift cycles at 40.0 ns (2 s)
    PASS equiv-final: the routed netlist equals the RTL
    PASS four-state: no stream control output unknown from each reset assertion on (1 s)
    PASS latency: at most 53 cycles with the engine idle, bound 56 (0 s)
    CHECK utilization: 56.30 %
    check_kit: PASS, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist only, in the kit and in 3 designs
    TIMING func slow setup 0.105 ns, TNS 0.0 ns at 0 ends; hold 0.241 ns at 0 ends
    TIMING func fast setup 3.398 ns, TNS 0.0 ns at 0 ends; hold 0.071 ns at 0 ends
    TIMING shift slow setup 2.840 ns, TNS 0.0 ns at 0 ends; hold 0.241 ns at 0 ends
    TIMING shift fast setup 6.282 ns, TNS 0.0 ns at 0 ends; hold 0.071 ns at 0 ends

The check of the layout checks (``make check-layout-checks``) prints the refusals of its
broken inputs as ``FAIL`` lines, as it must, and passes.

``signoff run --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  electrical   19 of 19 items passed, 198 s
    PASS  slack        39 of 39 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 382 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  lvs          11 of 11 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1021 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS capon_bf: 31 passed; not applicable: frozen, levels, faults

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

=============================================== ===============
Figure                                          Release 1.0
=============================================== ===============
setup, ``func``, slow / typical / fast (ns)     +0.104 / +2.925 / +3.398
hold, ``func``, slow / typical / fast (ns)      +0.241 / +0.141 / +0.071
setup, ``shift``, slow / typical / fast (ns)    +2.840 / +5.054 / +6.282
hold, ``shift``, slow / typical / fast (ns)     +0.241 / +0.141 / +0.071
TNS, every corner and mode                      0
IR drop, VDD / VSS, 875 feed points a rail      0.065 % / 0.058 %
power, sustained workload, typical corner       66.4 mW
update interval (bench ``test=workload``)       32 cycles
16-pulse dwell of 48 gates                      38,355 cycles
update latency, engine idle                     53 cycles
cells, synthesized / placed                     87,900 / 110,879
starting / routed utilization                   56.30 % / 59.71 %
=============================================== ===============
