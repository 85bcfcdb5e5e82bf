"""Bit-exact model of the pcmp data path, from ADC pairs to unwrapped phase words."""

import numpy as np

from tables import CORDIC_ANGLES, DECIMATOR_COEFFICIENTS, SINE_QUARTER

MASK32 = 0xFFFFFFFF
CORDIC_WIDTH = 21
SATURATE_LOW = -(1 << 17)
SATURATE_HIGH = (1 << 17) - 1


def full_sine_table():
    quarter = np.array(SINE_QUARTER, dtype=np.int64)
    return np.concatenate([quarter, quarter[::-1], -quarter, -quarter[::-1]])


SINE = full_sine_table()


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def nco_phases(start, step, count):
    """Accumulator value p for each of count pairs, and the value after them."""
    index = np.arange(count, dtype=np.uint64)
    phases = (np.uint64(start) + index * np.uint64(step)) & np.uint64(MASK32)
    return phases.astype(np.int64), (start + count * step) & MASK32


def nco_outputs(phases):
    address = phases >> 22
    return SINE[(address + 256) & 1023], SINE[address]


def mix(samples, cosine, sine):
    in_phase = (samples * cosine) >> 11
    quadrature = (-(samples * sine)) >> 11
    return in_phase, quadrature


def cordic(in_phase, quadrature):
    """Vectoring CORDIC on arrays; returns 16-bit unsigned phases."""
    x = np.asarray(in_phase, dtype=np.int64).copy()
    y = np.asarray(quadrature, dtype=np.int64).copy()
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 32768, 0).astype(np.int64)
    limit = 1 << (CORDIC_WIDTH - 1)
    for i, angle in enumerate(CORDIC_ANGLES):
        rotate_up = y < 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = (np.where(rotate_up, x - y_shift, x + y_shift),
                np.where(rotate_up, y + x_shift, y - x_shift))
        z = np.where(rotate_up, z - angle, z + angle) & 0xFFFF
        # The RTL keeps x and y in 21 bits, so any value outside would wrap there.
        if x.size and (x.max() >= limit or x.min() < -limit or y.max() >= limit or y.min() < -limit):
            raise OverflowError("CORDIC value outside 21 bits")
    return z


class Decimator:
    """One polyphase low-pass stream, decimation by 16, in direct form."""

    def __init__(self, taps):
        self.coefficients = np.array(DECIMATOR_COEFFICIENTS[taps], dtype=np.int64)
        self.length = len(self.coefficients)
        self.clear()

    def clear(self):
        # x[i] = 0 before the restart, so the history starts as zeros
        self.buffer = np.zeros(self.length - 16, dtype=np.int64)

    def push(self, samples):
        data = np.concatenate([self.buffer, np.asarray(samples, dtype=np.int64)])
        history = self.length - 16
        blocks = (len(data) - history) // 16
        accumulator = np.zeros(blocks, dtype=np.int64)
        ends = history + 16 * np.arange(blocks) + 15
        for k, weight in enumerate(self.coefficients):
            if weight:
                accumulator += weight * data[ends - k]
        used = history + 16 * blocks
        self.buffer = data[used - history:]
        return np.clip(accumulator >> 15, SATURATE_LOW, SATURATE_HIGH)


class DataPath:
    """Pairs in, unwrapped 32-bit phase words out, restartable."""

    def __init__(self, taps=2):
        self.taps = taps
        self.decimators = [Decimator(taps) for _ in range(4)]
        self.restart()

    def restart(self):
        self.phase = 0
        self.pairs = 0
        for decimator in self.decimators:
            decimator.clear()
        self.previous_difference = None
        self.unwrapped = 0

    def push(self, samples_a, samples_b, step):
        """Take pairs (14-bit signed samples) with one NCO step; return the new phase words."""
        samples_a = np.asarray(samples_a, dtype=np.int64)
        samples_b = np.asarray(samples_b, dtype=np.int64)
        assert samples_a.shape == samples_b.shape
        assert samples_a.size == 0 or (samples_a.min() >= -8192 and samples_a.max() < 8192)
        assert samples_b.size == 0 or (samples_b.min() >= -8192 and samples_b.max() < 8192)
        phases, self.phase = nco_phases(self.phase, step & MASK32, samples_a.size)
        self.pairs += samples_a.size
        cosine, sine = nco_outputs(phases)
        a_i, a_q = mix(samples_a, cosine, sine)
        b_i, b_q = mix(samples_b, cosine, sine)
        outputs = [decimator.push(stream) for decimator, stream in
                   zip(self.decimators, (a_i, a_q, b_i, b_q))]
        phase_a = cordic(outputs[0], outputs[1])
        phase_b = cordic(outputs[2], outputs[3])
        return self.unwrap((phase_a - phase_b) & 0xFFFF)

    def unwrap(self, differences):
        words = []
        for difference in differences.tolist():
            if self.previous_difference is None:
                self.unwrapped = signed(difference, 16) & MASK32
            else:
                change = signed(difference - self.previous_difference, 16)
                self.unwrapped = (self.unwrapped + change) & MASK32
            self.previous_difference = difference
            words.append(self.unwrapped)
        return words
