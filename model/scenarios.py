"""Test scenarios for the top-level testbench: stimulus tables, step lists and the model's answers."""

import math
import random

from engine import MASK64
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

STEP_NAMES = {
    END: "END", TABLE_A: "TABLE_A", TABLE_B: "TABLE_B", STREAM: "STREAM", PAUSE: "PAUSE",
    DRAIN: "DRAIN", NCO_STEP: "NCO_STEP", LOAD_N: "LOAD_N", RUN: "RUN", RESTART: "RESTART",
    HALF: "HALF", CHECK: "CHECK",
}

RESTART_HOST = 0
RESTART_ADC_A = 1
RESTART_ADC_B = 2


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

    def check(self):
        self.step(CHECK, self.checks)
        self.checks += 1


def run(scenario, taps):
    """Execute the steps on the model; returns the east-port words and a record per check."""
    model = Pcmp(taps)
    tables = {TABLE_A: (0, 0), TABLE_B: (0, 0)}
    checks = []
    for opcode, arg0, arg1 in scenario.steps:
        if opcode in (TABLE_A, TABLE_B):
            tables[opcode] = (arg0, arg1)
        elif opcode == STREAM:
            samples = []
            for table, opcode_table in ((scenario.table_a, TABLE_A), (scenario.table_b, TABLE_B)):
                start, length = tables[opcode_table]
                samples.append([table[start + (arg1 + i) % length] for i in range(arg0)])
            model.stream(*samples)
        elif opcode in (PAUSE, DRAIN):
            assert arg0 == len(model.words), (scenario.name, arg0, len(model.words))
        elif opcode == NCO_STEP:
            model.set_nco_step(arg0)
        elif opcode == LOAD_N:
            model.load_n(arg0)
        elif opcode == RUN:
            model.set_run(arg0)
        elif opcode == RESTART:
            model.restart()
        elif opcode == HALF:
            model.set_half(arg0)
        elif opcode == CHECK:
            record = model.check_record()
            derived = model.shadow_terms_from_indices()
            assert record["terms"] == derived, f"{scenario.name}: term count from the indices differs"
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

    def build(self):
        scenarios = [self.workload()]
        scenarios += [self.burst(exponent) for exponent in (28, 32, 36)]
        scenarios.append(self.restart())
        scenarios.append(self.saturation())
        for scenario in scenarios:
            scenario.step(END)
            scenario.words = max(arg0 for opcode, arg0, _ in scenario.steps if opcode in (PAUSE, DRAIN))
        return scenarios


def saturated_bins(bins):
    return [index for index, value in enumerate(bins) if value == MASK64]
