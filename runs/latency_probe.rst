Update latency probe
====================

The requirements bound the update latency at four lanes to 56 ``clk_core`` cycles, from
a gate's last sample beat leaving the input FIFO to the final write of that gate's
state, and the interface specification (section Cycle counts) counts to the final state
write. ``make latency`` runs the block in the simulator with the engine idle at every
gate of one pulse and holds the worst gate to that bound.

Cause
-----

The probe ended its count at the engine's write request for word 3
(``state_write_valid`` with ``state_write_word`` 3). Each bank registers that request in
its command registers (``rank_enable``, ``rank_write``), and the macro writes at the
``clk_core`` edge after that, so the probe read one cycle short. It reported 53 where the
figure as specified is 54. With three more register stages ahead of the macro pins, it
still read 53 and passed, while the macros wrote at 57. The arithmetic notes defined the
figure to the last write request as well, from the engine's unit bench.

Fix
---

The probe now reads ``enable``, ``write`` and ``address`` at the pins of the eight
``sram_512x64`` wrappers (``u_bank0`` to ``u_bank3``, ``u_rank0`` and ``u_rank1``) on the
same edges and with the same convention as the FIFO pop: an event is taken in the cycle
in which it is asserted, sampled at the edge that ends it. A macro write is matched to
its gate by rank and address (gate ``{address[8:2], rank}``, word ``address[1:0]``), and
the latency ends at the last of the 16 writes of the update (four words in four banks).
Reading the wrapper pins keeps the probe independent of the command registers, which
sit behind the bank's coarse clock gate and are being changed to a synchronous clear.

The run fails on a gate of any measured pulse without all 16 writes, a write of a word
twice in one update, a write whose rank and address match no gate that has arrived, an
unknown address on a write, and a time-out. The arithmetic notes now take the latency
from ``make latency`` and define it as the interface specification does.

Results
-------

``make latency`` on the present RTL::

    pulse 0, first of the dwell, streaming: min 54, mean 66.6, max 70 cycles over 48 gates
    pulse 1, streaming: min 64, mean 67.0, max 70 cycles over 48 gates
    pulse 3, streaming: min 64, mean 66.9, max 70 cycles over 48 gates
    pulse 2, engine idle at each gate: min 53, mean 53.9, max 54 cycles over 48 gates
    PASS latency: at most 54 cycles with the engine idle, bound 56 (1 s)

The release columns were measured in a scratch clone, with each release's commit checked
out and the new bench copied in:

=========================  ================  ===================  ===================
RTL                        Idle, to request  Idle, to last write  Pulse 1, last write
=========================  ================  ===================  ===================
present (``acd12ea``)      53                54                   64 to 70
release 2.0 (``949942f``)  53                54                   64 to 70
release 1.1 (``523df47``)  53                54                   66 to 70
=========================  ================  ===================  ===================

The first figure column is the old probe, the others the new one. Pulse 1 streams, so
its gates wait for the engine. The arithmetic notes had given 53 and 52 from the engine's
unit bench, which counts from the engine's take of the third beat to the request.

Checks of the probe
-------------------

The faulty copies were made outside the repository and are not kept.

===================================================  ==============================
Input                                                Result
===================================================  ==============================
bound 40 (``make latency-fault``)                    fails, 54 above 40, as it must
bound 53 (``make latency LATENCY_BOUND=53``)         fails, 54 above 53
bound 54                                             passes
word 3 of gate 5 never written (write pin held low)  fails, 47 of 48 gates
word 3 of gate 5 written to address 267              fails, no gate matched
three more register stages ahead of the macro pins   fails at 57, old probe passes
time-out cut to 20 us                                fails, time-out
command registers cleared synchronously              passes, 54
===================================================  ==============================

Lines from the bound of 53 and the dropped write::

    ERROR: tests/latency/latency_tb.sv:275: LATENCY FAIL: 54 cycles with the engine idle, above the bound of 53
    ERROR: latency_tb.sv:227: LATENCY FAIL: pulse 2: 47 of 48 gates have all 16 macro writes
    ERROR: latency_tb.sv:266: LATENCY FAIL: gate 5 ends with 12 of 16 macro writes

Open
----

The probe runs on the RTL only, and it relies on the wrappers passing their pins to the
macro unchanged, as ``sram_512x64`` does. The README's target table, the plan's cycle
counts, the rebank note, the clock gating note and the review rows AR-4 and CR-4 still
give 53, and the unit bench still prints its own figure in mode ``latency``.
