"""Test scenarios for the top-level testbench: stimulus tables, step lists and the model's answers."""

import math
import random

from engine import LAGS, MASK64, Engine, octaves_of
from pcmp import Pcmp

ADC_RATE = 80e6
N_MASK = (1 << 36) - 1

# Step opcodes, shared with the testbench (tests/cases/README.rst)
END = 0x00
TABLE_A = 0x01
TABLE_B = 0x02
STREAM = 0x03
PAUSE = 0x04
DRAIN = 0x05
NCO_STEP = 0x06
LOAD_N = 0x07
RUN = 0x08
RESTART = 0x09
HALF = 0x0A
CHECK = 0x0B
START = 0x0C
KEEP_JOINED = 0x0D

STEP_NAMES = {
    END: "END", TABLE_A: "TABLE_A", TABLE_B: "TABLE_B", STREAM: "STREAM", PAUSE: "PAUSE",
    DRAIN: "DRAIN", NCO_STEP: "NCO_STEP", LOAD_N: "LOAD_N", RUN: "RUN", RESTART: "RESTART",
    HALF: "HALF", CHECK: "CHECK", START: "START", KEEP_JOINED: "KEEP_JOINED",
}

RESTART_HOST = 0
RESTART_ADC_A = 1
RESTART_ADC_B = 2
# STATUS bit 6 cleared, then CONTROL.RESTART written, its response taken away by presetn, and
# written again at once: a second restart with no sample since the first, which replaces it
RESTART_RETRY = 3
# the same while ADC B is held in reset, so that both writes join the reset's restart
RESTART_RETRY_JOINED = 4

RUN_BIT = 1
KEEP_FILL_BIT = 4


def nco_step_for(frequency):
    return round(frequency / ADC_RATE * 2 ** 32) & 0xFFFFFFFF


def clip14(value):
    return max(-8192, min(8191, value))


def periodic_tone(cycles, period, amplitude, phase=0.0):
    """A tone of exactly cycles / period of the ADC rate, so the table repeats without a seam."""
    return [clip14(round(amplitude * math.cos(2 * math.pi * cycles * i / period + phase)))
            for i in range(period)]


class NoisyTone:
    """Tone with random-walk phase noise, slow phase modulation and white amplitude noise."""

    def __init__(self, frequency, amplitude, seed, walk=2e-3, noise=1.5, modulation=0.0,
                 modulation_period=None):
        self.frequency = frequency
        self.amplitude = amplitude
        self.rng = random.Random(seed)
        self.walk = walk
        self.noise = noise
        self.modulation = modulation
        self.modulation_period = modulation_period

    def gauss(self):
        # Box-Muller on random(), whose sequence Python keeps stable for a seed
        first = 1.0 - self.rng.random()
        second = self.rng.random()
        return math.sqrt(-2.0 * math.log(first)) * math.cos(2 * math.pi * second)

    def samples(self, count):
        result = []
        wander = 0.0
        for i in range(count):
            wander += self.walk * self.gauss()
            phase = 2 * math.pi * self.frequency / ADC_RATE * i + wander
            if self.modulation:
                phase += 2 * math.pi * self.modulation * math.sin(2 * math.pi * i / self.modulation_period)
            value = self.amplitude * math.cos(phase) + self.noise * self.gauss()
            result.append(clip14(round(value)))
        return result


class Scenario:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.steps = []
        self.table_a = []
        self.table_b = []
        self.phase_limit = None
        self.words = 0
        self.checks = 0

    def add_table(self, channel, samples):
        table = self.table_a if channel == "a" else self.table_b
        start = len(table)
        table.extend(samples)
        return start, len(samples)

    def step(self, opcode, arg0=0, arg1=0):
        self.steps.append((opcode, arg0, arg1))

    def use_tables(self, table_a, table_b):
        self.step(TABLE_A, *table_a)
        self.step(TABLE_B, *table_b)

    def stream(self, pairs, first=0):
        self.step(STREAM, pairs, first)

    def check(self, octaves=32):
        """A check; with octaves the testbench reads the bins of octaves below it only."""
        self.step(CHECK, self.checks, octaves % 32)
        self.checks += 1

    def start_at(self, n, words, first=0, keep_fill=False):
        """Stop, load n, start (keeping the fill counts or not), send words, and stop again."""
        assert 0 < words < 256
        self.step(START, (n & N_MASK) | int(keep_fill) << 36 | words << 40, first)


def stream_samples(scenario, tables, pairs, first):
    samples = []
    for table, opcode_table in ((scenario.table_a, TABLE_A), (scenario.table_b, TABLE_B)):
        start, length = tables[opcode_table]
        samples.append([table[start + (first + i) % length] for i in range(pairs)])
    return samples


def run(scenario, taps, release="1.0"):
    """Execute the steps on the model; returns the east-port words and a record per check."""
    model = Pcmp(taps, release)
    tables = {TABLE_A: (0, 0), TABLE_B: (0, 0)}
    checks = []
    flips = 0
    for opcode, arg0, arg1 in scenario.steps:
        if opcode in (TABLE_A, TABLE_B):
            tables[opcode] = (arg0, arg1)
        elif opcode == STREAM:
            model.stream(*stream_samples(scenario, tables, arg0, arg1))
        elif opcode == START:
            model.set_run(0)
            model.load_n(arg0 & N_MASK)
            model.set_run(1, keep_fill=bool(arg0 >> 36 & 1))
            model.stream(*stream_samples(scenario, tables, 16 * (arg0 >> 40 & 0xFF), arg1))
            model.set_run(0)
        elif opcode == KEEP_JOINED:
            # a start with KEEP_FILL while the engine still works, joined by a host restart: one
            # ordinary restart, and the engine runs on
            model.stream(*stream_samples(scenario, tables, arg0, arg1))
            model.set_run(0)
            model.engine.running = True
            model.restart()
        elif opcode in (PAUSE, DRAIN):
            assert arg0 == len(model.words), (scenario.name, arg0, len(model.words))
        elif opcode == NCO_STEP:
            model.set_nco_step(arg0)
        elif opcode == LOAD_N:
            model.load_n(arg0)
        elif opcode == RUN:
            model.set_run(arg0 & RUN_BIT, keep_fill=bool(arg0 & KEEP_FILL_BIT))
        elif opcode == RESTART:
            if arg0 in (RESTART_RETRY, RESTART_RETRY_JOINED):
                model.engine.restart_done = False
            model.restart(adc_a_reset=arg0 == RESTART_ADC_A)
            if arg0 == RESTART_RETRY:
                model.restart()
        elif opcode == HALF:
            flips += int(model.set_half(arg0))
        elif opcode == CHECK:
            # the host reads the record of every interval, so no flip may pass unchecked
            assert flips <= 1, f"{scenario.name}: {flips} flips before check {arg0}"
            record = model.check_record()
            if arg1:
                assert not any(record["terms"][8 * arg1:]), f"{scenario.name}: check {arg0} skips bins with terms"
            derived = model.host_terms(flips == 1)
            flips = 0
            if derived is not None:
                assert record["terms"] == derived, f"{scenario.name}: host term count differs at check {arg0}"
            record["exact"] = derived is not None
            checks.append(record)
        elif opcode == END:
            break
    return model.words, checks


class Builder:
    """Builds the default scenarios; the options come from gen_vectors.py."""

    def __init__(self, options):
        self.options = options
        self.nco_frequency = options.nco_frequency
        self.step_value = nco_step_for(self.nco_frequency)
        self.sent = 0

    def start(self, scenario, load=None):
        scenario.step(NCO_STEP, self.step_value)
        if load is not None:
            scenario.step(LOAD_N, load & N_MASK)
        scenario.step(RUN, 1)

    def drain(self, scenario, words, pause=False):
        scenario.step(PAUSE if pause else DRAIN, words)

    def workload(self):
        pairs = self.options.workload_pairs
        scenario = Scenario("workload", f"sustained noisy tones, {pairs} pairs, {pairs // 16} words")
        run_turns = self.options.workload_turns
        difference = run_turns * ADC_RATE / pairs
        device = NoisyTone(self.nco_frequency + 0.6 * difference, 6000, seed=1,
                           modulation=0.0)
        reference = NoisyTone(self.nco_frequency - 0.4 * difference, 5500, seed=2,
                              modulation=1.5, modulation_period=pairs)
        table_a = scenario.add_table("a", device.samples(pairs))
        table_b = scenario.add_table("b", reference.samples(pairs))
        self.start(scenario)
        scenario.use_tables(table_a, table_b)
        scenario.stream(pairs)
        words = pairs // 16
        self.drain(scenario, words)
        scenario.step(HALF, 1)
        scenario.check()
        scenario.step(HALF, 0)
        scenario.check()
        return scenario

    def tone_tables(self, scenario, offset_a, offset_b, period=1000):
        """Periodic tones offset_a and offset_b cycles per period from the NCO."""
        centre = round(self.nco_frequency / ADC_RATE * period)
        table_a = scenario.add_table("a", periodic_tone(centre + offset_a, period, 6100))
        table_b = scenario.add_table("b", periodic_tone(centre + offset_b, period + 3, 5900, 0.7))
        return table_a, table_b

    def burst(self, exponent):
        before = self.options.burst_before
        after = self.options.burst_after
        boundary = (1 << exponent) & N_MASK
        name = f"burst_2p{exponent}"
        scenario = Scenario(name, f"n loaded {before} below 2^{exponent}, swap at once after the burst")
        tables = self.tone_tables(scenario, 3, -2)
        self.start(scenario, boundary - before)
        scenario.use_tables(*tables)
        scenario.stream(16 * (before + 1))
        self.drain(scenario, before + 1, pause=True)
        scenario.step(HALF, 1)
        scenario.check()
        scenario.stream(16 * after, 16 * (before + 1))
        self.drain(scenario, before + 1 + after)
        scenario.step(HALF, 0)
        scenario.check()
        return scenario

    def restart(self):
        pairs = self.options.restart_pairs
        scenario = Scenario("restart", "host restart, ADC A reset and an engine stop and start in mid-run")
        tables = self.tone_tables(scenario, 5, 1)
        self.start(scenario)
        scenario.use_tables(*tables)
        words = 0
        scenario.stream(pairs)
        words += pairs // 16
        self.drain(scenario, words)
        scenario.step(RESTART, RESTART_HOST)
        scenario.stream(pairs, 333)
        words += pairs // 16
        self.drain(scenario, words)
        scenario.step(RESTART, RESTART_ADC_A)
        scenario.stream(pairs, 517)
        words += pairs // 16
        self.drain(scenario, words)
        scenario.step(HALF, 1)
        scenario.check()
        scenario.step(RUN, 0)
        scenario.stream(1024, 71)
        words += 1024 // 16
        self.drain(scenario, words)
        scenario.step(RUN, 1)
        scenario.stream(pairs, 905)
        words += pairs // 16
        self.drain(scenario, words)
        scenario.step(HALF, 0)
        scenario.check()
        return scenario

    def saturation(self):
        half_period = self.options.saturation_half_period
        segments = self.options.saturation_segments
        scenario = Scenario("saturation", f"phase difference in a triangle of {half_period} words a side,"
                                          f" {segments} sides, until bins saturate")
        period = 3200
        centre = self.nco_frequency / ADC_RATE * period
        spread = round(self.options.saturation_rate * 5e6 / ADC_RATE * period / 2)
        fast = scenario.add_table("a", periodic_tone(round(centre) + spread, period, 6000))
        slow = scenario.add_table("a", periodic_tone(round(centre) - spread, period, 6000))
        fast_b = scenario.add_table("b", periodic_tone(round(centre) + spread, period, 5800, 0.3))
        slow_b = scenario.add_table("b", periodic_tone(round(centre) - spread, period, 5800, 0.3))
        self.start(scenario)
        for side in range(segments):
            if side % 2 == 0:
                scenario.use_tables(fast, slow_b)
            else:
                scenario.use_tables(slow, fast_b)
            scenario.stream(16 * half_period)
        words = segments * half_period
        self.drain(scenario, words)
        scenario.step(HALF, 1)
        scenario.check()
        scenario.phase_limit = self.options.phase_limit
        return scenario

    def runs_between_restarts(self, scenario, words, restarts):
        """Streams words[0], then each restart of the list followed by the next stream."""
        sent = self.sent
        for position, count in enumerate(words):
            if position > 0:
                scenario.step(RESTART, restarts[position - 1])
            scenario.stream(16 * count, 16 * sent)
            sent += count
            self.drain(scenario, sent)
        self.sent = sent

    def two_resets(self):
        scenario = Scenario("two_resets", "two ADC resets in one interval, three in the next, and"
                                          " the interval after them")
        tables = self.tone_tables(scenario, 4, -3)
        self.start(scenario)
        scenario.use_tables(*tables)
        self.sent = 0
        self.runs_between_restarts(scenario, [96], [])
        scenario.step(HALF, 1)
        scenario.check(octaves=8)
        self.runs_between_restarts(scenario, [60, 80, 50], [RESTART_ADC_A, RESTART_ADC_B])
        scenario.step(HALF, 0)
        scenario.check(octaves=8)
        self.runs_between_restarts(scenario, [30, 24, 20, 12], [RESTART_HOST, RESTART_ADC_A, RESTART_ADC_B])
        scenario.step(HALF, 1)
        scenario.check(octaves=8)
        self.runs_between_restarts(scenario, [90], [])
        scenario.step(HALF, 0)
        scenario.check(octaves=8)
        return scenario

    def restart_retry(self):
        scenario = Scenario("restart_retry", "restart requests written twice, as after a lost response,"
                                             " alone and while an ADC reset is in progress")
        tables = self.tone_tables(scenario, -2, 3)
        self.start(scenario)
        scenario.use_tables(*tables)
        self.sent = 0
        self.runs_between_restarts(scenario, [64], [])
        scenario.step(HALF, 1)
        scenario.check(octaves=8)
        self.runs_between_restarts(scenario, [50, 70], [RESTART_RETRY])
        scenario.step(HALF, 0)
        scenario.check(octaves=8)
        self.runs_between_restarts(scenario, [40, 50, 36], [RESTART_RETRY_JOINED, RESTART_HOST])
        scenario.step(HALF, 1)
        scenario.check(octaves=8)

        # a restart that completes while the engine is stopped, then a load and the start, which
        # replaces it in the record
        scenario.step(RUN, 0)
        scenario.step(RESTART, RESTART_ADC_A)
        scenario.step(LOAD_N, 5 << 20)
        scenario.step(RUN, RUN_BIT)
        self.runs_between_restarts(scenario, [48], [])
        scenario.step(HALF, 0)
        scenario.check(octaves=8)

        # a start with KEEP_FILL during the burst at 2^32, joined by a host restart before it ends,
        # clears the fill counts and leaves FILL_KEPT at 0
        before = 40
        scenario.step(RUN, 0)
        scenario.step(LOAD_N, (1 << 32) - before)
        scenario.step(RUN, RUN_BIT)
        scenario.step(KEEP_JOINED, 16 * (before + 1), 16 * self.sent)
        self.sent += before + 1
        self.runs_between_restarts(scenario, [40], [])
        scenario.step(HALF, 1)
        scenario.check(octaves=8)
        return scenario

    def keep_fill(self):
        scenario = Scenario("keep_fill", "starts that keep the fill counts, so that all 256 bins take"
                                         " terms, with both halves set and cleared")
        kept = [(h % 32 + 1) << 31 for h in range(32)]
        writes = slot_writes(kept + kept[:4])

        # Phase noise keeps the second differences of these scattered samples away from zero
        pairs = 16 * (sum(samples for _, samples in writes) + len(kept) + 4)
        device = NoisyTone(self.nco_frequency + 3e3, 6000, seed=3, walk=2e-2)
        reference = NoisyTone(self.nco_frequency - 2e3, 5700, seed=4, walk=2e-2)
        scenario.step(NCO_STEP, self.step_value)
        scenario.use_tables(scenario.add_table("a", device.samples(pairs)),
                            scenario.add_table("b", reference.samples(pairs)))
        sent = 0

        # write every history slot that a difference reads after a kept start
        for load, samples in writes:
            scenario.start_at(load - samples + 1, samples, 16 * sent)
            sent += samples

        # fill the counts, then terms in all bins of half 0
        for load in kept:
            scenario.start_at(load, 1, 16 * sent, keep_fill=True)
            sent += 1
        scenario.step(HALF, 1)
        scenario.check()

        # terms in half 1, then each half cleared and given one term
        for load in kept[:2]:
            scenario.start_at(load, 1, 16 * sent, keep_fill=True)
            sent += 1
        scenario.step(HALF, 0)
        scenario.check()
        for half, load in ((1, kept[2]), (0, kept[3])):
            scenario.start_at(load, 1, 16 * sent, keep_fill=True)
            sent += 1
            scenario.step(HALF, half)
            scenario.check()
        self.drain(scenario, sent)
        return scenario

    def slot_grid(self):
        scenario = Scenario("slot_grid", "runs that end inside a slot, then restarts of every kind,"
                                         " one restart after another before any word, and their gaps")
        tables = self.tone_tables(scenario, 3, -4)
        self.start(scenario)
        scenario.use_tables(*tables)
        sent = 0
        words = 0

        # Most runs leave a part of a slot behind, so the next start drops pairs until channel A
        # is at a slot again. Runs of 7 and 12 pairs lie wholly in that drop, and one of 10
        # pairs starts but gives no word, so the restart after each joins its gap.
        runs = [(16 * 40 + 5, None), (16 * 30, RESTART_HOST), (16 * 20 + 9, RESTART_ADC_B),
                (16 * 25 + 15, RESTART_ADC_A), (16 * 18 + 9, RESTART_RETRY), (7, RESTART_HOST),
                (16 * 22 + 6, RESTART_HOST), (12, RESTART_RETRY_JOINED), (10, RESTART_HOST),
                (16 * 12, RESTART_ADC_A), (16 * 10, RESTART_HOST)]
        number = 0
        for pairs, restart in runs:
            if restart is not None:
                scenario.step(RESTART, restart)
            skipped = min(pairs, -number % 16)
            number += pairs
            words += (pairs - skipped) // 16
            scenario.stream(pairs, sent)
            sent += pairs
            self.drain(scenario, words)
            if pairs - skipped >= 16:
                scenario.check(octaves=4)
        scenario.step(HALF, 1)
        scenario.check(octaves=8)
        return scenario

    def build(self, release="1.0"):
        scenarios = [self.workload()]
        scenarios += [self.burst(exponent) for exponent in (28, 32, 36)]
        scenarios.append(self.restart())
        scenarios.append(self.saturation())
        scenarios += [self.two_resets(), self.restart_retry(), self.keep_fill()]
        if release != "1.0":
            scenarios.append(self.slot_grid())
        for scenario in scenarios:
            scenario.step(END)
            scenario.words = max(arg0 for opcode, arg0, _ in scenario.steps if opcode in (PAUSE, DRAIN))
        return scenarios


class SlotReads(Engine):
    """Engine that notes every history slot read before a sample of this sequence wrote it."""

    def __init__(self):
        super().__init__()
        self.check_history = False
        self.written = set()
        self.needed = set()

    def octave_update(self, octave, n, u, half):
        j = n >> octave
        for lag in LAGS:
            if self.fill[octave] >= 2 * lag:
                for distance in (lag, 2 * lag):
                    slot = (octave, (j - distance) & 31)
                    if slot not in self.written:
                        self.needed.add(slot)
        self.written.add((octave, j & 31))
        super().octave_update(octave, n, u, half)


def slot_writes(kept_loads):
    """Ordinary starts that write every slot that one sample after each kept load reads.

    Returns (last n, samples) per start, chosen greedily by slots written per unit of time, where
    a start costs about as much as eight samples.
    """
    engine = SlotReads()
    engine.start()
    for load in kept_loads:
        engine.stop()
        engine.load_n(load)
        engine.start(keep_fill=True)
        engine.take(0)
    needed = engine.needed
    candidates = []
    for zeros in range(32):
        for value in range(1, 32, 2):
            last = (value << zeros) & N_MASK
            for samples in (1, 2, 4, 8, 16, 32):
                written = set()
                for n in range(last - samples + 1, last + 1):
                    n &= N_MASK
                    written |= {(octave, (n >> octave) & 31) for octave in octaves_of(n)}
                candidates.append((last, samples, frozenset(written)))
    starts = []
    while needed:
        best = max(candidates, key=lambda item: (len(item[2] & needed) / (8 + item[1]), -item[0]))
        starts.append(best[:2])
        needed = needed - best[2]
    return sorted(starts)


def saturated_bins(bins):
    return [index for index, value in enumerate(bins) if value == MASK64]
