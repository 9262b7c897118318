diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 0ba3359..491c008 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -158,6 +158,8 @@ class Scenario:
         self.expected[-1] = (op, tag, last, word)
 
     def idle(self, cycles):
+        # The testbench counts an idle word down before it tests it, so 0 would idle for 2^32 cycles
+        assert cycles > 0
         self.op(OP_IDLE, cycles)
 
     def wait_output(self):
@@ -202,6 +204,9 @@ class Scenario:
     def setup(self, gates, dwell=16, forgetting=31457, delta=4000):
         self.configuration((1, gates), (2, dwell), (3, forgetting), (4, delta))
 
+    def restart(self, value=1):
+        self.configuration((stream.ADDRESS_RESTART, value))
+
     def steering(self, words, first=0):
         self.packet([header(stream.TYPE_STEERING, self.ignored(54) << 6 | first)] + list(words))
 
@@ -986,6 +991,193 @@ def idle_resets(scenario):
         scenario.wait_output()
 
 
+# Addresses one bit away from dwell_restart, and the unknown addresses below it
+RESTART_NEIGHBOURS = [0x00, 0x05, 0x06, 0x07, 0x09, 0x0A, 0x0C, 0x18, 0x28, 0x48, 0x88]
+
+# clk_in cycles with tvalid low between three pulses sent to an idle engine and the restart
+# behind them. The pulse 0 that follows is taken while earlier updates of the same gate still
+# have words to write: at one gate 8, 4, 4, 3, 3, 2 and 1 words in the bench run on the patched
+# RTL, and 1 or 2 words at two gates.
+RESTART_GAPS = {1: [0, 56, 84, 85, 86, 87, 88], 2: [0, 6]}
+
+# Output pause, in clk_core cycles, from the point where all but a dwell's last four beats are
+# checked. The scan has then freed every gate, and the next dwell's first pulses and the
+# restart behind them are taken while the last powers wait.
+RESTART_HELD_BEATS = 4
+RESTART_HELD_PAUSE = {1: 900, 2: 900, 48: 2600}
+
+
+def restart_held(scenario, scene, gates, pulses):
+    """A dwell whose output is held near its end while the next dwell starts and is restarted.
+
+    The restart behind the last pulse comes while the scan is stalled and changes nothing. The
+    one behind the next dwell's first pulses comes before the held powers leave, and the table
+    written behind it must wait for the end of that scan.
+    """
+    scenario.dwell(scene, 16)
+    scenario.restart()
+    scenario.wait_output_beats(-RESTART_HELD_BEATS)
+    scenario.mode(MODE_OUTPUT_PAUSE, RESTART_HELD_PAUSE[gates])
+    scenario.dwell(scene, pulses)
+
+
+def restart_small(scenario):
+    """Restarts at every position of one- and two-gate dwells, with each value and among other writes.
+
+    The run starts from both resets, so that the bench can append it to another run. Every
+    restart is followed by a whole dwell, whose powers show where the new dwell began.
+    """
+    rng = scenario.rng
+    scenario.noisy = True
+    scenario.reset(RESET_BOTH)
+    scenario.apply_reset(RESET_BOTH)
+    scenario.resume()
+    scenario.resync()
+    table = steering_table()
+    second_table = steering_table(-0.5, 0.5)
+    scenario.steering(table)
+    scenario.setup(2, forgetting=31000, delta=1500)
+    scene = Scene(rng, table, 2)
+
+    # After pulse 0, then writes in mid-dwell that must not restart it, since it must end on time
+    scenario.dwell(scene, 1)
+    scenario.restart()
+    scenario.dwell(scene, 7)
+    scenario.configuration((stream.ADDRESS_RESTART, 0), (stream.ADDRESS_RESTART, 2),
+                           (stream.ADDRESS_RESTART, 0xFFFFFFFE), *[(address, 0xFFFFFFFF) for address in RESTART_NEIGHBOURS])
+    scenario.dwell(scene, 9)
+
+    # In mid-dwell
+    scenario.dwell(scene, 10)
+    scenario.restart(3)
+
+    # Before the last pulse, then a table that must not wait, since no last pulse has begun
+    scenario.dwell(scene, 15)
+    scenario.restart(0x80000001)
+    scenario.steering(second_table)
+    scenario.dwell(scene, 16)
+
+    # After the last pulse's header, then a table that waits for the scan
+    scenario.restart()
+    scenario.steering(table)
+
+    # Twice in one packet, then in two packets, and among other writes of one packet, which
+    # all go to the dwell that the restart begins
+    scenario.dwell(scene, 4)
+    scenario.configuration((stream.ADDRESS_RESTART, 1), (stream.ADDRESS_RESTART, 1))
+    scenario.dwell(scene, 2)
+    scenario.restart()
+    scenario.restart(0xFFFFFFFF)
+    scenario.dwell(scene, 5)
+    scenario.configuration((1, 1), (3, 30500), (stream.ADDRESS_RESTART, 1), (4, 900), (2, 17))
+    scene = Scene(rng, table, 1)
+    scenario.dwell(scene, 17)
+    scenario.wait_output()
+
+    # A pulse 0 of the same gate while the previous, not last, update is still written
+    for gates in (1, 2):
+        scenario.setup(gates, forgetting=31500, delta=1200)
+        scene = Scene(rng, table, gates, noise=300.0)
+        for gap in RESTART_GAPS[gates]:
+            scenario.wait_output()
+            scenario.dwell(scene, 3)
+            if gap:
+                scenario.idle(gap)
+            scenario.restart()
+            scenario.dwell(scene, 16)
+        scenario.wait_output()
+
+    # Restarts while the previous dwell's scan waits for m_axis_tready
+    for gates, pulses in ((2, 2), (1, 3)):
+        scenario.setup(gates, forgetting=30800, delta=1700)
+        scene = Scene(rng, table, gates)
+        restart_held(scenario, scene, gates, pulses)
+        scenario.restart()
+        scenario.steering(second_table if gates == 2 else table)
+        scenario.dwell(scene, 16)
+        scenario.wait_output()
+
+
+def restart_resets(scenario):
+    """A restart followed by each reset, and a restart cut short by an input reset.
+
+    The run starts from both resets, so that the bench can append it to another run. A core
+    reset begins a dwell with the reset values whether or not a restart waits, and an input
+    reset alone keeps a waiting restart.
+    """
+    rng = scenario.rng
+    scenario.reset(RESET_BOTH)
+    scenario.apply_reset(RESET_BOTH)
+    scenario.resume()
+    scenario.resync()
+    table = steering_table()
+    scenario.steering(table)
+    settings = {RESET_CORE: (2, 31200, 1300), RESET_INPUT: (2, 30900, 1600), RESET_BOTH: (1, 31800, 1100)}
+
+    for number, kind in enumerate((RESET_CORE, RESET_INPUT, RESET_BOTH)):
+        gates, forgetting, delta = settings[kind]
+        scene = Scene(rng, table, gates)
+        scenario.setup(gates, forgetting=forgetting, delta=delta)
+        scenario.dwell(scene, 6)
+        scenario.restart()
+        scenario.idle(100)
+        scenario.reset(kind)
+        scenario.apply_reset(kind)
+        if kind & RESET_INPUT:
+            scenario.resume()
+        scenario.resync(number % 3)
+        if kind & RESET_CORE:
+            scenario.restart()
+            scenario.setup(gates, forgetting=forgetting, delta=delta)
+        scenario.dwell(scene, 16)
+        scenario.wait_output()
+
+    # An input reset inside the restart's packet, which stays open until after the reset. Every
+    # write after the drain repeats the same value, so the number of them that lands before the
+    # reset does not matter.
+    scenario.setup(2, forgetting=31000, delta=2000)
+    scene = Scene(rng, table, 2)
+    scenario.dwell(scene, 9)
+    scenario.reset(RESET_INPUT, trigger=True, offset=3)
+    for word in (header(stream.TYPE_CONFIGURATION), write(stream.ADDRESS_RESTART, 1), write(3, 30200)):
+        scenario.beat(word)
+    scenario.idle(400)
+    for index in range(20):
+        scenario.beat(write(3, 30200), tag=TAG_TRIGGER if index == 10 else 0, seen=index <= 10)
+    scenario.apply_reset(RESET_INPUT)
+    scenario.beat(write(3, 30200), True, seen=False)
+    scenario.resume()
+    scenario.resync(2)
+    scenario.dwell(scene, 16)
+    scenario.wait_output()
+
+
+def restart_large(scenario):
+    """Restarts in 48-gate dwells: in mid-dwell, behind the last pulse and during the held end of a scan.
+
+    The run starts from both resets, so that the bench can append it to another run. The dwell
+    that the last restart begins has two gates, written in the restart's packet.
+    """
+    rng = scenario.rng
+    scenario.reset(RESET_BOTH)
+    scenario.apply_reset(RESET_BOTH)
+    scenario.resume()
+    scenario.resync()
+    table = steering_table()
+    scenario.steering(table)
+    scenario.setup(48, forgetting=31300, delta=2600)
+    scene = Scene(rng, table, 48)
+    scenario.dwell(scene, 2)
+
+    # Every bit of the value is set, so a decode of more than bit 0 changes the powers
+    scenario.restart(0xFFFFFFFF)
+    restart_held(scenario, scene, 48, 1)
+    scenario.configuration((1, 2), (stream.ADDRESS_RESTART, 1))
+    scenario.steering(steering_table(-0.5, 0.5))
+    scenario.dwell(Scene(rng, table, 2), 16)
+    scenario.wait_output()
+
+
 RUNS = {
     "workload": workload,
     "back_to_back": back_to_back,
@@ -1005,6 +1197,9 @@ RUNS = {
     "held_boundary": held_boundary,
     "pending_configuration": pending_configuration,
     "idle_resets": idle_resets,
+    "restart_small": restart_small,
+    "restart_resets": restart_resets,
+    "restart_large": restart_large,
 }
 
 # A run's seed follows its place here. Runs are added at the end, so that no earlier run's
@@ -1012,7 +1207,7 @@ RUNS = {
 RUN_ORDER = ["back_to_back", "backpressure", "configuration", "full_gates", "malformed", "reset_both",
              "reset_core", "reset_input", "small_gates", "strong_source", "workload", "scan_handover",
              "same_gate", "small_back_to_back", "held_scan_end", "held_boundary", "pending_configuration",
-             "idle_resets"]
+             "idle_resets", "restart_small", "restart_resets", "restart_large"]
 
 
 def main():
diff --git a/model/stream.py b/model/stream.py
index e689885..f7f0c73 100644
--- a/model/stream.py
+++ b/model/stream.py
@@ -15,6 +15,9 @@ REGISTERS = {
     0x04: ("delta", 1, 2**32 - 1),
 }
 
+# A write with bit 0 set makes the next pulse packet pulse 0 of a new dwell
+ADDRESS_RESTART = 0x08
+
 TABLE_WORDS = 64
 VECTORS = 16
 CHANNELS = 8
@@ -156,6 +159,10 @@ class Stream:
     def _configuration_beat(self, data):
         address = (data >> 56) & 0xFF
         value = data & 0xFFFFFFFF
+        if address == ADDRESS_RESTART:
+            if value & 1:
+                self.pulse = 0
+            return
         if address not in REGISTERS:
             return
         name, low, high = REGISTERS[address]
diff --git a/model/test_stream.py b/model/test_stream.py
index a5cf43a..362c755 100644
--- a/model/test_stream.py
+++ b/model/test_stream.py
@@ -355,6 +355,106 @@ def test_link_down_when_idle_keeps_state():
     assert len(recorder.updates) == 6
 
 
+# DWELL RESTART
+def restart(value=1):
+    return configuration((stream.ADDRESS_RESTART, value))
+
+
+def test_restart_in_mid_dwell_begins_a_new_dwell():
+    rng = random.Random(16)
+    packets = [pulse(samples(rng, 2)) for _ in range(6)] + [restart()]
+    packets += [pulse(samples(rng, 2)) for _ in range(16)]
+    model, recorder = build_with(setup(2), packets)
+    assert [depth for depth, _, _ in recorder.updates[::2]] == list(range(6)) + list(range(16))
+    assert [scalar[2] for _, _, scalar in recorder.updates[::2]] == list(range(6)) + list(range(16))
+    assert len(model.output) == 16
+    assert all(scalar == (1000, 32768, 15) for _, scalar in recorder.scans)
+    assert [(dwell.pulses, len(dwell.powers)) for dwell in model.dwells] == [(6, 0), (16, 2)]
+
+
+@pytest.mark.parametrize("value, restarts", [
+    (0, False), (2, False), (0xFFFFFFFE, False), (1, True), (3, True), (0x80000001, True), (0xFFFFFFFF, True),
+])
+def test_restart_reads_bit_0_only(value, restarts):
+    rng = random.Random(17)
+    packets = [pulse(samples(rng, 1)) for _ in range(5)] + [restart(value), pulse(samples(rng, 1))]
+    model, recorder = build_with(setup(1), packets)
+    assert recorder.updates[-1][0] == (0 if restarts else 5)
+    assert model.pulse == (1 if restarts else 6)
+
+
+def test_restart_ignores_bits_55_to_32():
+    rng = random.Random(18)
+    packets = [pulse(samples(rng, 1)) for _ in range(3)]
+    packets.append([(header(stream.TYPE_CONFIGURATION, 0x5A5), False), (0x08FF_FFFF_0000_0001, True)])
+    model, recorder = build_with(setup(1), packets + [pulse(samples(rng, 1))])
+    assert recorder.updates[-1][0] == 0
+
+
+def test_other_addresses_do_not_restart():
+    rng = random.Random(19)
+    writes = [(address, MASK32) for address in (0x00, 0x05, 0x06, 0x07, 0x09, 0x0A, 0x0C, 0x18, 0x28, 0x48, 0x88)]
+    packets = [pulse(samples(rng, 1)) for _ in range(4)] + [configuration(*writes), pulse(samples(rng, 1))]
+    model, recorder = build_with(setup(1), packets)
+    assert model.pulse == 5
+    assert model.pending == {"gate_count": 1, "dwell_length": 16, "lambda": 32768, "delta": 1000}
+
+
+def test_restart_when_the_next_pulse_is_pulse_0_changes_nothing():
+    rng = random.Random(20)
+    data = [samples(rng, 2) for _ in range(17)]
+    plain, plain_recorder = build_with(setup(2), [pulse(gates) for gates in data])
+    packets = [restart()] + [pulse(gates) for gates in data[:16]] + [restart(), restart(), pulse(data[16])]
+    model, recorder = build_with(setup(2), packets)
+    assert model.output == plain.output
+    assert recorder.updates == plain_recorder.updates
+    assert model.pulse == 1
+
+
+def test_restart_keeps_the_scan_of_a_finished_dwell():
+    rng = random.Random(21)
+    packets = [pulse(samples(rng, 3)) for _ in range(16)] + [restart(), steering(0, table_words(0x300))]
+    packets += [pulse(samples(rng, 3)) for _ in range(2)]
+    model, recorder = build_with(setup(3), packets)
+    assert len(model.output) == 24
+    assert (model.output[0][0] >> 4) & 0xFFF == 0x100
+    assert model.pulse == 2
+
+
+def test_writes_around_a_restart_go_to_the_new_dwell():
+    rng = random.Random(22)
+    packets = [pulse(samples(rng, 2)) for _ in range(7)]
+    packets.append(configuration((1, 3), (3, 30000), (stream.ADDRESS_RESTART, 1), (4, 77), (2, 20)))
+    packets += [pulse(samples(rng, 3)) for _ in range(20)]
+    model, recorder = build_with(setup(2), packets)
+    assert model.dwells[-1].config == {"gate_count": 3, "dwell_length": 20, "lambda": 30000, "delta": 77}
+    assert recorder.updates[14][2] == (77, 30000, 0)
+    assert len(model.output) == 24
+
+
+def test_restart_before_the_last_pulse_takes_the_later_table():
+    rng = random.Random(23)
+    packets = [pulse(samples(rng, 1)) for _ in range(15)] + [restart(), steering(0, table_words(0x200))]
+    packets += [pulse(samples(rng, 1)) for _ in range(16)]
+    model, recorder = build_with(setup(1), packets)
+    assert len(model.output) == 8
+    assert (model.output[0][0] >> 4) & 0xFFF == 0x200
+
+
+def test_restart_survives_link_down_and_not_core_reset():
+    rng = random.Random(24)
+    model, recorder = build_with(setup(2, dwell=20), [pulse(samples(rng, 2)) for _ in range(4)] + [restart()])
+    model.link_down()
+    model.run([(0, True)] + pulse(samples(rng, 2)))
+    assert recorder.updates[-1][0] == 0
+    assert model.active["dwell_length"] == 20
+    model.run(restart())
+    model.core_reset()
+    model.run([(0, True)] + pulse(samples(rng, 2)))
+    assert model.active == stream.RESET_VALUES
+    assert model.pulse == 1
+
+
 # WITH THE ARITHMETIC
 def unit_table():
     """Sixteen unit-magnitude vectors with a linear phase across the channels."""
