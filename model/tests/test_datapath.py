"""Data path model against independent forms of the same arithmetic."""

import math
import pathlib
import random
import subprocess
import sys
import tempfile

import numpy as np

import datapath
from datapath import DataPath, Decimator, cordic, mix, nco_outputs, nco_phases, signed
from tables import DECIMATOR_COEFFICIENTS

MODEL = pathlib.Path(__file__).resolve().parent.parent


def rounded(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def test_generated_tables_are_current():
    result = subprocess.run([sys.executable, str(MODEL / "gen_tables.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_stale_table_is_reported():
    with tempfile.TemporaryDirectory() as name:
        stale_table_check(pathlib.Path(name))


def stale_table_check(folder):
    package = folder / "pcmp_tables_pkg.sv"
    tables = folder / "tables.py"
    subprocess.run([sys.executable, str(MODEL / "gen_tables.py"), "--package", str(package),
                    "--python", str(tables)], check=True)
    tables.write_text(tables.read_text().replace("8192, 4836", "8192, 4837"))
    result = subprocess.run([sys.executable, str(MODEL / "gen_tables.py"), "--check", "--package",
                             str(package), "--python", str(tables)], capture_output=True, text=True)
    assert result.returncode != 0 and "tables.py" in result.stderr


def test_sine_and_cosine_over_the_full_turn():
    phases = np.arange(1024, dtype=np.int64) << 22
    cosine, sine = nco_outputs(phases)
    for a in range(1024):
        assert sine[a] == rounded(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)), a
        assert cosine[a] == rounded(32767 * math.cos(2 * math.pi * (a + 0.5) / 1024)), a


def test_nco_phase_wraps_modulo_2_32():
    phases, after = nco_phases(0xFFFFFFF0, 0x10, 3)
    assert phases.tolist() == [0xFFFFFFF0, 0, 0x10]
    assert after == 0x20


def test_mixer_rounds_down_and_fits_18_bits():
    samples = np.array([-8192, 8191, -1, 1, 0, -8192], dtype=np.int64)
    cosine = np.array([-32767, 32767, 1, -1, 5, 32767], dtype=np.int64)
    sine = np.array([32767, -32767, 1, 1, 0, -32767], dtype=np.int64)
    in_phase, quadrature = mix(samples, cosine, sine)
    assert in_phase.tolist() == [131068, 131052, -1, -1, 0, -131068]
    assert quadrature.tolist() == [131068, 131052, 0, -1, 0, -131068]
    assert all(-(1 << 17) <= value < (1 << 17) for value in in_phase.tolist() + quadrature.tolist())


def polyphase(coefficients, samples):
    """Decimator in the polyphase form, with T accumulators per stream."""
    taps = len(coefficients) // 16
    accumulators = [0] * taps
    outputs = []
    for position, x in enumerate(samples):
        phase = position % 16
        for t in range(taps):
            accumulators[t] += coefficients[16 * t + 15 - phase] * x
        if phase == 15:
            total = accumulators[0]
            accumulators = accumulators[1:] + [0]
            outputs.append(max(-(1 << 17), min((1 << 17) - 1, total >> 15)))
    return outputs


def test_decimator_direct_form_equals_polyphase_form():
    rng = random.Random(3)
    for taps in (1, 2, 3):
        samples = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(16 * 40 + 7)]
        samples[100:180] = [(1 << 17) - 1] * 80
        decimator = Decimator(taps)
        direct = []
        for start in range(0, len(samples), 37):
            direct += decimator.push(samples[start:start + 37]).tolist()
        assert direct == polyphase(DECIMATOR_COEFFICIENTS[taps], samples)


def test_polyphase_check_catches_reversed_coefficients():
    rng = random.Random(4)
    samples = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(16 * 10)]
    coefficients = DECIMATOR_COEFFICIENTS[3]
    decimator = Decimator(3)
    decimator.coefficients = np.array(coefficients[1:] + coefficients[:1], dtype=np.int64)
    assert decimator.push(samples).tolist() != polyphase(coefficients, samples)


def test_cordic_close_to_atan2_and_within_21_bits():
    rng = random.Random(5)
    limit = 1 << 17
    points = [(limit - 1, 0), (-limit, 0), (0, limit - 1), (0, -limit), (-limit, -limit),
              (limit - 1, limit - 1), (-limit, limit - 1), (1, 0), (-1, 0), (0, 0)]
    points += [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(20000)]
    in_phase = np.array([p[0] for p in points], dtype=np.int64)
    quadrature = np.array([p[1] for p in points], dtype=np.int64)
    phases = cordic(in_phase, quadrature)
    # The angle table's rounding allows a few LSB, and small vectors lose the last iterations.
    worst = 0
    for (x, y), phase in zip(points, phases.tolist()):
        if math.hypot(x, y) < 1 << 14:
            continue
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (phase - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst < 4.5, worst


def test_cordic_rejects_values_beyond_21_bits():
    original = datapath.CORDIC_WIDTH
    datapath.CORDIC_WIDTH = 19
    try:
        cordic(np.array([(1 << 17) - 1]), np.array([(1 << 17) - 1]))
    except OverflowError:
        pass
    else:
        raise AssertionError("a 19-bit CORDIC did not overflow")
    finally:
        datapath.CORDIC_WIDTH = original


def test_unwrap_follows_turns_both_ways():
    path = DataPath(2)
    steps = [30000] * 10 + [-30000] * 25 + [12345, -32767, 32767]
    phase = 1000
    differences = []
    for step in steps:
        differences.append(phase & 0xFFFF)
        phase += step
    words = path.unwrap(np.array(differences))
    expected = 1000
    for word, step in zip(words, steps):
        assert word == expected & 0xFFFFFFFF
        expected += step


def test_pairs_in_chunks_equal_pairs_at_once():
    rng = np.random.default_rng(6)
    samples_a = rng.integers(-8192, 8192, 16 * 50 + 5)
    samples_b = rng.integers(-8192, 8192, 16 * 50 + 5)
    step = 0x1A2B3C4D
    for taps in (1, 2, 3):
        whole = DataPath(taps).push(samples_a, samples_b, step)
        pieces = DataPath(taps)
        parts = []
        for start in range(0, len(samples_a), 23):
            parts += pieces.push(samples_a[start:start + 23], samples_b[start:start + 23], step)
        assert whole == parts
        assert len(whole) == len(samples_a) // 16


def test_phase_of_a_tone_pair():
    # Two tones 25 kHz apart: the difference turns 1.28 times in 4096 pairs
    count = 4096
    index = np.arange(count)
    step = round(10.3e6 / 80e6 * 2 ** 32)
    samples_a = np.round(7000 * np.cos(2 * np.pi * (10.3e6 + 20e3) / 80e6 * index)).astype(int)
    samples_b = np.round(7000 * np.cos(2 * np.pi * (10.3e6 - 5e3) / 80e6 * index + 1)).astype(int)
    words = DataPath(2).push(samples_a, samples_b, step)
    turns = [signed(word - words[0], 32) / 65536 for word in words]
    slope = (turns[-1] - turns[64]) / (len(words) - 65)
    assert abs(slope * 5e6 - 25e3) < 50, slope * 5e6
