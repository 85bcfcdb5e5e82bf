"""Slot grid and restart gaps of release 1.1: the specification's cases and the model's release option."""

import random

import numpy as np

from datapath import DataPath
from pcmp import Pcmp
from slots import MASK32, SLOT, SlotGrid, gap_slots


def run_words(grid, count):
    return [grid.word() for _ in range(count)]


def worked_example(grid_class=SlotGrid, second_stop=False):
    """The specification's two cases; returns the gap in slots, GAP_WORD and the gaps closed.

    The block has run since the core reset with M = 3: the first run starts at slot 3, and word
    996 lies in slot 999. A host restart stops the data path while the words of slots 1,000 to
    1,002 are inside it and slot 1,003 is filling.
    """
    grid = grid_class()
    grid.drop(3 * SLOT)
    assert grid.pairs(1003 * SLOT + 5 - 3 * SLOT) == 0
    slots = run_words(grid, 997)
    assert (slots[0], slots[-1]) == (3, 999)
    _, _, missed_before = grid.registers()
    assert missed_before == 3
    grid.stop()

    # the flush and the alignment drop samples up to the end of slot 1,009
    grid.drop(1009 * SLOT + 8 - grid.number)
    assert grid.pairs(1010 * SLOT + 40 - grid.number) == 8
    if second_stop:
        grid.stop()
        grid.drop(1019 * SLOT + 2 - grid.number)
        grid.pairs(1020 * SLOT + 40 - grid.number)
    first = grid.word()
    restart_gap, gap_word, missed = grid.registers()
    assert first == (1020 if second_stop else 1010)
    return gap_slots(missed, missed_before), gap_word, restart_gap & 7


def test_worked_example_gap_of_10_slots():
    assert worked_example() == (10, 997, 2)


def test_worked_example_back_to_back_gap_of_20_slots():
    assert worked_example(second_stop=True) == (20, 997, 2)


def caught(grid_class, second_stop, expected):
    try:
        return worked_example(grid_class, second_stop) != expected
    except AssertionError:
        return True


def test_wrong_grids_are_caught():
    class ClosedAtStart(SlotGrid):
        def pairs(self, count):
            skipped = super().pairs(count)
            if self.open and self.aligned:
                self.gap_word = self.words
                self.gap_missed = self.first_slot - self.words
                self.gaps += 1
                self.open = False
            return skipped

    class Unaligned(SlotGrid):
        """Takes the first pair at once, as release 1.0 does."""

        def pairs(self, count):
            if not self.aligned:
                self.aligned = True
                self.first_slot = self.number // SLOT
                self.run_words = 0
            self.number += count
            return 0

    assert not caught(ClosedAtStart, False, (10, 997, 2))
    assert caught(ClosedAtStart, True, (20, 997, 2))
    assert caught(Unaligned, False, (10, 997, 2))
    assert not caught(SlotGrid, True, (20, 997, 2))


def test_back_to_back_restarts_make_one_gap():
    grid = SlotGrid()
    grid.pairs(16 * 20)
    run_words(grid, 20)
    assert grid.registers() == (1, 0, 0)

    # a restart, a start that takes pairs but gives no word, and a second restart
    grid.stop()
    assert grid.registers() == (1 | 1 << 4, 0, 0)
    grid.drop(3)
    assert grid.pairs(20) == 13
    grid.stop()
    grid.stop()
    grid.drop(40)
    grid.pairs(16 * 4)
    run_words(grid, 3)
    restart_gap, gap_word, missed = grid.registers()
    assert (restart_gap, gap_word) == (2, 20)
    assert missed == 24 - 20

    # a joined trigger is no stop of its own; the next restart after a word is a new gap
    grid.stop()
    grid.drop(16)
    grid.pairs(32)
    run_words(grid, 2)
    assert grid.registers()[0] == 3


def test_a_word_in_the_cycle_of_a_stop_belongs_to_the_run_that_it_ends():
    grid = SlotGrid()
    grid.pairs(16 * 5)
    assert run_words(grid, 5) == [0, 1, 2, 3, 4]
    grid.stop()
    grid.drop(16 * 2)
    grid.pairs(16)
    assert grid.word() == 7
    assert grid.registers() == (2, 5, 2)


def test_a_stop_in_the_cycle_of_the_closing_word_keeps_the_closed_values():
    grid = SlotGrid()
    grid.drop(16 * 4 + 9)
    grid.pairs(16 * 3)
    grid.word()
    grid.stop()
    assert grid.registers() == (1 | 1 << 4, 0, 5)
    grid.drop(16 * 2)
    grid.pairs(16)
    grid.word()
    assert grid.registers() == (2, 1, 9)


def test_inexact_gaps():
    grid = SlotGrid(adc_a_in_reset=True)
    grid.pairs(32)
    run_words(grid, 2)
    assert grid.registers() == (1 | 1 << 3, 0, 0)

    # a host restart whose gap an ADC A reset joins, then an ADC B reset, which is exact
    grid.stop()
    grid.stop(adc_a_reset=True)
    grid.pairs(32)
    grid.word()
    assert grid.registers()[0] == 2 | 1 << 3
    grid.stop()
    grid.drop(16)
    grid.pairs(16)
    grid.word()
    assert grid.registers() == (3, 3, 2)


def test_counts_wrap():
    grid = SlotGrid()
    for gap in range(9):
        grid.pairs(16)
        grid.word()
        grid.stop()
        grid.drop(16 * gap)
    assert grid.registers()[0] == 1 | 1 << 4

    # a gap of more than 2^32 slots, and word numbers past 2^32
    grid.drop(16 * (1 << 32) + 16 * 5)
    grid.words = MASK32 - 1
    grid.pairs(48)
    run_words(grid, 3)
    restart_gap, gap_word, missed = grid.registers()
    assert (restart_gap, gap_word, grid.words) == (2, MASK32 - 1, 1)
    assert missed == (grid.first_slot - (MASK32 - 1)) & MASK32


def tone(count, cycles, seed):
    rng = random.Random(seed)
    return [max(-8192, min(8191, round(6000 * np.cos(2 * np.pi * cycles * i / 1000) + rng.gauss(0, 2))))
            for i in range(count)]


def test_a_start_takes_its_first_pair_at_a_slot():
    samples_a = tone(3000, 131, 1)
    samples_b = tone(3000, 128, 2)
    step = 0x20F5C28F
    words = {}
    for release in ("1.0", "1.1"):
        model = Pcmp(2, release)
        model.set_nco_step(step)
        model.stream(samples_a[:16 * 30 + 7], samples_b[:16 * 30 + 7])
        model.restart()
        model.stream(samples_a[500:1800], samples_b[500:1800])
        words[release] = model.words

    # release 1.0 starts at the first pair after the restart, release 1.1 nine pairs later
    reference = DataPath(2)
    first = reference.push(samples_a[:16 * 30], samples_b[:16 * 30], step)
    assert words["1.0"][:30] == words["1.1"][:30] == first
    for release, skipped in (("1.0", 0), ("1.1", 9)):
        run = DataPath(2)
        pairs = 1300 - skipped
        expected = run.push(samples_a[500 + skipped:1800 - pairs % 16], samples_b[500 + skipped:1800 - pairs % 16],
                            step)
        assert words[release][30:] == expected
    assert words["1.0"][30:] != words["1.1"][30:]
