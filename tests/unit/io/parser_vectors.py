#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import arith  # noqa: E402
import stream  # noqa: E402

MASK64 = (1 << 64) - 1

# STREAM ITEMS
# {kind[3:0], last[3:0], data[63:0]}
ITEM_BEAT = 0
ITEM_LINK_DOWN = 1
ITEM_CORE_RESET = 2
ITEM_HANDOVER = 3


class Context:
    """Passes d_n through and keeps no state: the testbench checks the parser, not the update."""

    d_first = staticmethod(arith.d_first)
    d_next = staticmethod(arith.d_next)

    def identity_state(self):
        return None

    def update(self, state, sample, scalar):
        return None, {}

    def scan(self, state, vectors, scalar):
        return [0] * 16


class TableLog(list):
    def __init__(self, size, log):
        super().__init__([None] * size)
        self.log = log

    def __setitem__(self, address, value):
        self.log.append((address, value))
        super().__setitem__(address, value)


class ParserModel(stream.Stream):
    """The stream model with the engine-side beats and the steering writes recorded."""

    def __init__(self):
        self.engine_beats = []
        self.writes = []
        self.tables = []
        super().__init__(arithmetic=Context())
        self.table = TableLog(stream.TABLE_WORDS, self.writes)

    def _start_pulse(self):
        super()._start_pulse()
        if self.pulse == self.active["dwell_length"] - 1:
            self.tables.append([word if word is not None else 0 for word in self.table])

    def _record(self, words):
        gates = self.active["gate_count"]
        first = self.pulse == 0
        last = self.pulse == self.active["dwell_length"] - 1
        for index, word in enumerate(words):
            gate, beat = divmod(index, stream.BEATS_PER_GATE)
            self.engine_beats.append((gate, beat, gate == gates - 1, first, last, self.scalar, word))

    def _finish_pulse(self):
        gates = self.active["gate_count"]
        self._record(self.samples + [0] * (stream.BEATS_PER_GATE * gates - len(self.samples)))
        super()._finish_pulse()

    def core_reset(self):
        # The beats of an interrupted pulse reached the engine before the reset.
        if getattr(self, "mode", None) == "pulse":
            self._record(self.samples)
        super().core_reset()


# PACKETS
def header(kind, low=0):
    return kind << 60 | low


def pulse_packet(rng, gates):
    words = [rng.getrandbits(64) for _ in range(stream.BEATS_PER_GATE * gates)]
    shape = rng.random()
    if shape < 0.15:
        words = words[:rng.randrange(len(words))]
    elif shape < 0.25:
        words += [rng.getrandbits(64) for _ in range(rng.randint(1, 5))]
    return [(header(stream.TYPE_PULSE, rng.getrandbits(60)), not words)] + \
        [(word, index == len(words) - 1) for index, word in enumerate(words)]


def configuration_packet(rng, settings):
    writes = []
    for _ in range(rng.randint(0, 4)):
        roll = rng.random()
        if roll < 0.7:
            address = rng.randint(1, 4)
            name, low, high = stream.REGISTERS[address]
            value = settings[name](rng)
        elif roll < 0.85:
            address = rng.randint(1, 4)
            value = rng.choice([0, 1, 15, 16, 64, 65, 257, 16383, 32769, 1 << 31, MASK64 >> 32])
        else:
            address = rng.choice([0, 5, 0x81, 0xFF])
            value = rng.getrandbits(32)
        writes.append(address << 56 | rng.getrandbits(24) << 32 | value)
    return [(header(stream.TYPE_CONFIGURATION, rng.getrandbits(60)), not writes)] + \
        [(word, index == len(writes) - 1) for index, word in enumerate(writes)]


def steering_packet(rng, first, count):
    words = [rng.getrandbits(64) for _ in range(count)]
    return [(header(stream.TYPE_STEERING, rng.getrandbits(54) << 6 | first), not words)] + \
        [(word, index == len(words) - 1) for index, word in enumerate(words)]


def unknown_packet(rng):
    kind = rng.choice([0, 4, 7, 15])
    words = [rng.getrandbits(64) for _ in range(rng.randint(0, 4))]
    return [(header(kind, rng.getrandbits(60)), not words)] + \
        [(word, index == len(words) - 1) for index, word in enumerate(words)]


def generate(seed, packets):
    rng = random.Random(seed)
    settings = {
        "gate_count": lambda r: 256 if r.random() < 0.02 else r.randint(1, 6),
        "dwell_length": lambda r: r.randint(16, 18) if r.random() < 0.9 else 64,
        "lambda": lambda r: r.choice([16384, 32768, r.randint(16384, 32768)]),
        "delta": lambda r: r.choice([1, 65536, (1 << 32) - 1, r.getrandbits(r.randint(1, 32)) or 1]),
    }
    items = []

    def add(packet):
        items.extend((ITEM_BEAT, last, data) for data, last in packet)

    # a one-beat packet to leave the drop after reset, small dwells, and a full table before any scan
    add([(header(0), True)])
    add([(header(stream.TYPE_CONFIGURATION), False), (0x01 << 56 | 3, False), (0x02 << 56 | 16, True)])
    add(steering_packet(rng, 0, 64))
    gates = 3
    for _ in range(packets):
        roll = rng.random()
        if roll < 0.6:
            packet = pulse_packet(rng, gates)
        elif roll < 0.75:
            packet = configuration_packet(rng, settings)
        elif roll < 0.88:
            packet = steering_packet(rng, rng.randrange(64), rng.choice([0, 1, 2, 5, 64, 70]))
        else:
            packet = unknown_packet(rng)
        # gates of the next dwell follow the last gate count written, close enough for sizing
        for data, _ in packet[1:]:
            if packet[0][0] >> 60 == stream.TYPE_CONFIGURATION and data >> 56 == 1 and 1 <= data & 0xFFFFFFFF <= 256:
                gates = data & 0xFFFFFFFF
        event = rng.random()
        if event < 0.04:
            cut = rng.randrange(len(packet) + 1)
            add(packet[:cut])
            items.append((ITEM_LINK_DOWN, 0, 0))
            add(packet[cut:])
        elif event < 0.06:
            cut = rng.randrange(len(packet) + 1)
            add(packet[:cut])
            items.append((ITEM_CORE_RESET, 0, 0))
            add(packet[cut:])
            add([(header(0), True)])
            add([(header(stream.TYPE_CONFIGURATION), False), (0x01 << 56 | 4, True)])
            gates = 4
        else:
            add(packet)

    # Two dwells of 16 pulses with no table write between them. The scan of the first is held
    # until the header of the second dwell's last pulse, and a table write follows that header.
    items.append((ITEM_CORE_RESET, 0, 0))
    add([(header(0), True)])
    add([(header(stream.TYPE_CONFIGURATION), False), (0x01 << 56 | 2, False), (0x02 << 56 | 16, True)])
    for pulse in range(32):
        if pulse == 15:
            items.append((ITEM_HANDOVER, 0, 0))
        add(pulse_packet(rng, 2))
    add(steering_packet(rng, rng.randrange(64), 4))
    add(pulse_packet(rng, 2))

    model = ParserModel()
    for kind, last, data in items:
        if kind == ITEM_BEAT:
            model.beat(data, last)
        elif kind == ITEM_LINK_DOWN:
            model.link_down()
        elif kind == ITEM_CORE_RESET:
            model.core_reset()
    return items, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", type=int, default=1000)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    items, model = generate(args.seed, args.packets)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stream.hex", "w") as file:
        for kind, last, data in items:
            file.write(f"{kind:x}{int(last):x}{data:016x}\n")
    with open(args.out / "engine.hex", "w") as file:
        for gate, beat, gate_last, first, last, scalar, data in model.engine_beats:
            flags = gate_last << 2 | first << 1 | last
            file.write(f"{gate:02x}{beat:x}{flags:x}{scalar:06x}{data:016x}\n")
    with open(args.out / "writes.hex", "w") as file:
        for address, data in model.writes:
            file.write(f"{address:02x}{data:016x}\n")
    with open(args.out / "tables.hex", "w") as file:
        for table in model.tables:
            for word in table:
                file.write(f"{word:016x}\n")
    print(f"{len(items)} items, {len(model.engine_beats)} engine beats, {len(model.writes)} table writes, "
          f"{len(model.tables)} scans")


if __name__ == "__main__":
    main()
