#!/usr/bin/env python3
"""Write one scenario of the engine-level testbench of mtau, with the reference model's answers.

The testbench (mtau_engine_tb.sv) carries out the steps in order. Each CHECK compares the shadow
bins, the indices and the flags with the answer that the functional model in model/engine.py gives
for the same steps, and the cycle model in model/schedule.py gives the peak queue depth of the
scenario's longest run of words. The restart records of the halves are kept here by the
specification's rule (Restart records), beside the model.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from engine import BINS, FILL_LIMIT, MASK64, OCTAVES, Engine, HistoryError  # noqa: E402
from schedule import Schedule, arrival_cycles  # noqa: E402

# Step opcodes, shared with mtau_engine_tb.sv
LOAD_N = 0x01
RUN = 0x02
WORDS = 0x03
HALF = 0x04
DRAIN = 0x05
CHECK = 0x06
RESTART = 0x07
ALIVE = 0x08
PRELOAD = 0x09
READS = 0x0A
FLOOD = 0x0B
START = 0x0C
HELD_FILL = 0x0D
END = 0x00

N_MASK = (1 << 36) - 1


class RecordingEngine(Engine):
    """The functional engine, noting the last bin of each bank that the latest sample added to.

    After a start that kept the fill counts a difference may read a slot of an earlier run, but
    never one that no sample wrote since the core reset."""

    joined = False

    def take(self, u, half=None):
        self.last_bins = [None, None]
        super().take(u, half)

    def read(self, slots, j, distance, period):
        if not self.joined:
            return super().read(slots, j, distance, period)
        entry = slots[(j - distance) & 31]
        if entry is None:
            raise HistoryError(f"slot of j - {distance} at j = {j} was never written since the reset")
        return entry[0]

    def add(self, half, index, square):
        self.last_bins[(index >> 3) & 1] = index
        super().add(half, index, square)


class Records:
    """Restart records of both halves, and the flag of a sample taken since the last restart."""

    def __init__(self):
        self.number = [0, 0]
        self.first = [(0, 0), (0, 0)]
        self.last = [(0, 0), (0, 0)]
        self.sampled = False
        self.completed = 0

    def restart(self, half, point):
        self.completed += 1
        replaces = not self.sampled and self.number[half] > 0
        if not replaces:
            self.number[half] = min(self.number[half] + 1, 15)
        if self.number[half] == 1:
            self.first[half] = point
        self.last[half] = point
        self.sampled = False

    def activate(self, half):
        self.number[half] = 0


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.engine = RecordingEngine()
        self.engine.last_bins = [None, None]
        self.steps = []
        self.words = []
        self.expected = []
        self.alive = 3
        self.datapath_restarts = 0
        self.runs = []
        self.continuing = False
        self.hot = 0
        self.records = Records()
        self.fill_kept = False

    def step(self, opcode, arg0=0, arg1=0):
        # A run of words goes on across a change of half or of host reads; other steps end it
        if opcode not in (WORDS, HALF, READS):
            self.continuing = False
        self.steps.append((opcode, arg0, arg1))

    def load_n(self, value):
        self.engine.load_n(value)
        self.step(LOAD_N, value)

    def restart_done(self, keep_fill=False):
        """Step 3 of any restart, in the model and in the records."""
        engine = self.engine
        fill = list(engine.fill)
        engine.restart()
        if keep_fill:
            engine.fill = fill
            self.fill_kept = True
        engine.joined = keep_fill
        self.records.restart(engine.active, (engine.n, engine.count))

    def run(self, value):
        if value and not self.engine.running:
            self.engine.running = True
            self.restart_done()
        elif not value:
            self.engine.stop()
        self.step(RUN, value)

    def start(self, keep_fill):
        """A start with KEEP_FILL given in its first cycle. During a data path restart it joins it."""
        assert not self.engine.running
        self.engine.running = True
        if self.alive == 3:
            self.restart_done(keep_fill)
        self.step(START, int(keep_fill), int(self.alive != 3))

    def take(self, count, period, large=False):
        """count words, one every period core cycles on average (period given in half cycles)."""
        first = len(self.words)
        for _ in range(count):
            if large:
                word = self.rng.getrandbits(32)
            else:
                # A slow random walk with steps of up to a few thousand, like an unwrapped phase
                last = self.words[-1] if self.words else 0
                word = (last + self.rng.randint(-3000, 3000)) & 0xFFFFFFFF
            self.words.append(word)
        if not self.continuing:
            self.runs.append((self.engine.n, []))
            self.continuing = True
        self.runs[-1][1].append((first, count, period))
        if self.engine.running:
            for word in self.words[first:]:
                self.engine.take(word)
            self.records.sampled = self.records.sampled or count > 0
        self.step(WORDS, count, period)

    def half(self, value, with_word=False, alive_after=False, alive_with=False):
        """A change of half; with_word, the next word comes in the same cycle, after the boundary.

        alive_with and alive_after end a restart that waits for the ADC domains in the cycle of
        the boundary (it counts in the old half) or in the next one (in the new half)."""
        engine = self.engine
        self.hot = 0
        if alive_with:
            assert self.alive != 3
            self.restart_done()
        if engine.running and engine.active != value and engine.last_bins[0] is not None:
            # The last bins that the last sample before the boundary adds to
            self.hot = 1 << 25 | engine.last_bins[0] << 8
            if engine.last_bins[1] is not None:
                self.hot |= 1 << 24 | engine.last_bins[1] << 16
        if engine.set_half(value):
            self.records.activate(value)
        # The engine model takes a restart as one event; the design sets the flag of a half that
        # becomes active while a restart drains
        if self.alive != 3:
            engine.restart_flag[value] = True
        if with_word:
            self.words.append(self.rng.getrandbits(32))
            if engine.running:
                engine.take(self.words[-1])
                self.records.sampled = True
        if alive_after:
            assert self.alive != 3
            self.restart_done()
        if alive_with or alive_after:
            self.alive = 3
        self.step(HALF, value, int(with_word) | int(alive_after) << 1 | int(alive_with) << 2)

    def restart(self):
        self.restart_done()
        self.datapath_restarts += 1
        self.step(RESTART)

    def set_alive(self, value):
        if self.alive == 3 and value != 3:
            self.datapath_restarts += 1
            # The flag of the active half is set as the restart begins
            self.engine.restart_flag[self.engine.active] = True
        if self.alive != 3 and value == 3:
            self.restart_done()
        self.alive = value
        self.step(ALIVE, value)

    def preload(self):
        """Fill counts at their limit and the history at zero, so every octave adds at once."""
        self.engine.fill = [FILL_LIMIT] * OCTAVES
        self.engine.check_history = False
        self.engine.history = [[None] * 32 for _ in range(OCTAVES)]
        self.step(PRELOAD)

    def flood(self, count, period):
        """Words faster than the engine takes them: the testbench checks the drops against n."""
        self.words += [self.rng.getrandbits(32) for _ in range(count)]
        self.step(FLOOD, count, period)

    def held_fill(self, bank, period, after=3):
        """Words while one bank (0 even, 1 odd) is held back, from an idle engine.

        The held bank stops at the first word that has an octave of its own, and the queue takes
        16 words from there. The next word finds the held side full and is dropped, which restarts
        the engine, and the after words that follow during the restart are not taken."""
        engine = self.engine
        leading = bank & engine.n & 1
        queued = leading + 16
        first = len(self.words)
        for _ in range(queued + 1 + after):
            self.words.append((self.words[-1] + self.rng.randint(-3000, 3000)) & 0xFFFFFFFF)
        for word in self.words[first:first + queued]:
            engine.take(word)
        self.records.sampled = True
        self.restart_done()
        self.step(HELD_FILL, bank | queued << 8, period | (queued + 1 + after) << 16)

    def held_position(self, bank):
        """Low four bits of the held bank's read pointer in a held fill started now."""
        return (self.engine.count + (bank & self.engine.n & 1)) % 16

    def reads(self, value):
        self.step(READS, value)

    def drain(self):
        self.step(DRAIN)

    def check(self, flowing=False):
        """Shadow bins and indices; with flowing, only the bins, read while the next words go in."""
        engine = self.engine
        record = [engine.n, engine.count, engine.swap_n, engine.swap_count, engine.restart_n,
                  engine.restart_count, engine.shadow, int(engine.restart_flag[engine.shadow]),
                  int(engine.saturated[0]) | int(engine.saturated[1]) << 1, self.datapath_restarts]
        records = self.records
        shadow = engine.shadow
        record_tail = [records.number[shadow], records.first[shadow][0], records.first[shadow][1],
                       records.last[shadow][0], records.last[shadow][1], int(self.fill_kept),
                       records.completed]
        self.expected.append(record + engine.shadow_bins() + record_tail)
        # The bins last written before the boundary are read first, as soon as the swap completes
        arg1 = self.hot | int(flowing)
        self.hot = 0
        if flowing:
            self.steps.append((CHECK, len(self.expected) - 1, arg1))
        else:
            self.step(CHECK, len(self.expected) - 1, arg1)

    def model_peak(self):
        """Peak queue depth over the runs of words in the cycle model, each from an idle engine."""
        peak = 0
        for start_n, pieces in self.runs:
            schedule = Schedule({"n": start_n})
            arrivals = []
            start = 0
            for first, count, period in pieces:
                cycles = arrival_cycles(count, period / 2, period / 2)
                arrivals += [(start + cycle, self.words[first + i]) for i, cycle in enumerate(cycles)]
                start += cycles[-1] + 2
            next_word = 0
            for t in range(arrivals[-1][0] + 3000):
                while next_word < len(arrivals) and arrivals[next_word][0] == t:
                    schedule.offer(arrivals[next_word][1])
                    next_word += 1
                schedule.cycle()
            peak = max(peak, schedule.peak)
        return peak


def burst(seed, base, period, last, at_once, preload=False):
    """A long run up to a burst and a swap just after the sample n = base + last.

    The shadow is read as soon as the swap completes, with at_once before the words go on, and
    else while they go on through the burst."""
    scenario = Scenario(seed)
    before = 60 if preload else 560
    scenario.load_n((base - before) & N_MASK)
    scenario.run(1)
    if preload:
        scenario.preload()
    scenario.reads(1)
    scenario.take(before + last + 1, period, large=preload)
    scenario.half(1, with_word=not at_once)
    scenario.check(flowing=not at_once)
    scenario.take(900, period, large=preload)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    return scenario


def saturation(seed):
    """Every octave adds from the first update, with large words, so that bins saturate."""
    scenario = Scenario(seed)
    scenario.load_n((1 << 32) - 20)
    scenario.run(1)
    scenario.preload()
    scenario.take(300, 34, large=True)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    scenario.take(60, 33, large=True)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    return scenario


def restarts(seed):
    """Host restart and ADC resets just after bursts, engine stop and start, indices checked."""
    scenario = Scenario(seed)
    scenario.load_n((1 << 31) - 30)
    scenario.run(1)
    scenario.take(31, 33)
    scenario.restart()
    scenario.take(100, 33)
    # Two swaps without a restart clear the flag of half 0
    scenario.half(1)
    scenario.half(0)
    scenario.drain()
    scenario.set_alive(1)
    scenario.half(1)
    scenario.check(flowing=True)
    scenario.half(0)
    scenario.check(flowing=True)
    scenario.half(1)
    scenario.set_alive(3)
    scenario.take(80, 33)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    scenario.take(30, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    scenario.take(40, 33)
    scenario.run(0)
    scenario.take(10, 33)
    scenario.run(1)
    scenario.take(70, 32)
    scenario.set_alive(2)
    scenario.set_alive(0)
    scenario.set_alive(3)
    scenario.take(40, 33)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    scenario.take(64, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    return scenario


def swap_after_gap(seed):
    """The last update before the boundary is followed by steps that add nothing (fill count 20),
    so it is alone in the pipeline when the bank passes; its bin is read first."""
    scenario = Scenario(seed)
    scenario.load_n(1001)
    scenario.run(1)
    scenario.take(21, 33)
    scenario.half(1)
    scenario.check()
    scenario.take(60, 33)
    scenario.half(0)
    scenario.check()
    return scenario


def overflow(seed):
    """A full queue through the burst at 2^32; no bin is compared afterwards."""
    scenario = Scenario(seed)
    scenario.load_n((1 << 32) - 8)
    scenario.run(1)
    scenario.flood(200, 4)
    scenario.drain()
    return scenario


def queue_full(seed):
    """The queue full on the odd bank's side alone, then on the even bank's, each with the held
    bank's read pointer at all 16 positions. A run of about 100 words before each fill moves the
    pointers and gives octaves 0 to 2 terms, and the bins of each group are checked.

    The odd bank passes over an odd n, so it is held at a word whose count has the parity of n
    minus the count. A load of n one further on gives the odd positions."""
    scenario = Scenario(seed)
    scenario.load_n(1000)
    scenario.run(1)
    plan = [(1, range(0, 16, 2)), (1, range(1, 16, 2)), (0, range(16))]
    for group, (bank, positions) in enumerate(plan):
        engine = scenario.engine
        if bank == 1 and (engine.n - engine.count) % 2 != positions[0] % 2:
            scenario.run(0)
            scenario.load_n(engine.n + 1)
            scenario.run(1)
        for position in positions:
            for length in range(96, 128):
                lead = bank & (engine.n + length) & 1
                if (engine.count + length + lead) % 16 == position:
                    break
            else:
                raise AssertionError(f"no run length puts bank {bank} at position {position}")
            scenario.take(length, 33)
            assert scenario.held_position(bank) == position
            scenario.held_fill(bank, 33)
        if group > 0:
            scenario.half(1 - engine.active)
            scenario.drain()
            scenario.check()
    return scenario


def empty_interval(seed):
    """Two swaps with no sample between them: the shadow must read zero, not data two swaps back."""
    scenario = Scenario(seed)
    scenario.load_n(100)
    scenario.run(1)
    scenario.take(200, 33)
    scenario.half(1)
    scenario.take(200, 33)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    scenario.take(100, 33)
    scenario.run(0)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    scenario.half(0)
    scenario.drain()
    scenario.check()
    return scenario


def records(seed):
    """Restart records of both halves: restarts that count, ones with no sample since the last that
    replace it (after a stop, an ADC reset and a start, and after a load of n), a first restart
    after a swap with no sample between, a half with no restart, and a number stopping at 15."""
    scenario = Scenario(seed)
    scenario.load_n(500)
    scenario.run(1)
    scenario.take(50, 33)
    scenario.restart()
    scenario.restart()
    scenario.take(30, 33)
    scenario.run(0)
    scenario.set_alive(2)
    scenario.set_alive(3)
    scenario.load_n(7000)
    scenario.run(1)
    scenario.take(20, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    # Half 1: one restart, then one with no sample that replaces it, first and last alike
    scenario.take(10, 33)
    scenario.run(0)
    scenario.load_n(90000)
    scenario.run(1)
    scenario.run(0)
    scenario.load_n(123456)
    scenario.run(1)
    scenario.take(10, 33)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    # Half 0 with no restart keeps its old indices; a restart then closes half 1 with no sample
    # after it, and the next half's first restart counts although no sample came between
    scenario.take(10, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    scenario.take(5, 33)
    scenario.restart()
    scenario.half(0)
    scenario.restart()
    scenario.take(10, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    # A restart that waits for an ADC domain ends just after a boundary, while the swap is pending,
    # and counts in the new half; one that ends in the cycle of the boundary counts in the old half
    scenario.take(10, 33)
    scenario.set_alive(1)
    scenario.half(0, alive_after=True)
    scenario.take(10, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    scenario.set_alive(2)
    scenario.half(0, alive_with=True)
    scenario.drain()
    scenario.check()
    scenario.take(10, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    # Sixteen restarts with samples between
    for _ in range(16):
        scenario.take(2, 33)
        scenario.restart()
    scenario.take(3, 33)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    return scenario


def keep_fill(seed):
    """Starts that keep the fill counts: after a stop at the same n, after a load of n that reads
    only slots written since the reset, and one joined by an ADC reset, which clears them."""
    scenario = Scenario(seed)
    scenario.load_n(3000)
    scenario.run(1)
    scenario.take(260, 33)
    scenario.run(0)
    scenario.start(keep_fill=True)
    scenario.take(40, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    # n moves on by 1024, so octaves 0 to 5 keep their slot order and the others read older slots
    scenario.run(0)
    scenario.load_n(scenario.engine.n + 1024)
    scenario.start(keep_fill=True)
    scenario.take(40, 33)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    # A start during an ADC reset joins the data path restart, which clears the fill counts
    scenario.run(0)
    scenario.set_alive(1)
    scenario.start(keep_fill=True)
    scenario.set_alive(3)
    scenario.take(60, 33)
    scenario.half(1)
    scenario.drain()
    scenario.check()
    # An ordinary start after all that
    scenario.run(0)
    scenario.start(keep_fill=False)
    scenario.take(40, 33)
    scenario.half(0)
    scenario.drain()
    scenario.check()
    return scenario


SCENARIOS = {
    "burst_2p32": lambda: burst(32, 1 << 32, 33, 0, True),
    "burst_2p32_fast": lambda: burst(33, 1 << 32, 32, 0, False),
    "burst_2p31": lambda: burst(31, 1 << 31, 33, 2, False),
    "burst_2p36": lambda: burst(36, 1 << 36, 32, 1, True),
    "burst_preload": lambda: burst(28, 1 << 32, 33, 0, False, preload=True),
    "saturation": lambda: saturation(7),
    "restarts": lambda: restarts(5),
    "empty_interval": lambda: empty_interval(3),
    "swap_after_gap": lambda: swap_after_gap(9),
    "overflow": lambda: overflow(4),
    "queue_full": lambda: queue_full(13),
    "records": lambda: records(11),
    "keep_fill": lambda: keep_fill(12),
}


def write(scenario, folder):
    folder.mkdir(parents=True, exist_ok=True)
    scenario.step(END)
    header = "// written by tests/units/mtau_engine_case.py\n"
    with open(folder / "steps.hex", "w") as handle:
        handle.write(header)
        for opcode, arg0, arg1 in scenario.steps:
            handle.write(f"{opcode:02x}{arg1:016x}{arg0:016x}\n")
    with open(folder / "words.hex", "w") as handle:
        handle.write(header)
        for word in scenario.words or [0]:
            handle.write(f"{word:08x}\n")
    with open(folder / "expected.hex", "w") as handle:
        handle.write(header)
        for record in scenario.expected:
            for value in record:
                handle.write(f"{value & MASK64:016x}\n")
    (folder / "model_peak.txt").write_text(f"{scenario.model_peak()}\n")
    assert all(len(record) == 10 + BINS + 7 for record in scenario.expected)
    assert len(scenario.expected) <= 12


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    write(SCENARIOS[arguments.scenario](), arguments.folder)


if __name__ == "__main__":
    main()
