"""Slot grid of release 1.1: channel A's sample numbers, starts at a slot, and the restart gaps."""

SLOT = 16
MASK32 = (1 << 32) - 1
GAPS_MODULO = 8


class SlotGrid:
    """State after a core reset, which opens the first gap.

    The data path itself is not modelled here. The caller reports channel A's samples as FIFO A
    hands them to the core (pairs while the data path runs, drops otherwise), each stop of a data
    path restart, and each word as it leaves the data path. adc_a_in_reset tells whether ADC A's
    domain is still in reset when the core reset ends, which makes the first gap inexact.
    """

    def __init__(self, adc_a_in_reset=False):
        self.number = 0
        self.aligned = False
        self.first_slot = 0
        self.run_words = 0
        self.words = 0
        self.open = True
        self.inexact = adc_a_in_reset
        self.gaps = 0
        self.gap_word = 0
        self.gap_missed = 0
        self.gap_inexact = False

    def drop(self, samples):
        """Samples numbered but not taken: popped while stopped, stale at a flush, or lost to a full FIFO."""
        self.number += samples

    def pairs(self, count):
        """Pairs popped while the data path runs; returns how many of them the alignment drops."""
        skipped = 0
        if not self.aligned:
            skipped = min(count, -self.number % SLOT)
            if skipped < count:
                self.aligned = True
                self.first_slot = (self.number + skipped) // SLOT
                self.run_words = 0
        self.number += count
        return skipped

    def word(self):
        """The next word of the present run leaves the data path; returns its slot."""
        assert self.aligned, "a word before the run took its first pair"
        slot = self.first_slot + self.run_words
        if self.open:
            self.gap_word = self.words
            self.gap_missed = (slot - self.words) & MASK32
            self.gap_inexact = self.inexact
            self.gaps += 1
            self.open = False
        self.run_words += 1
        self.words = (self.words + 1) & MASK32
        return slot

    def stop(self, adc_a_reset=False):
        """Step 1 of a data path restart. Words still inside the data path are never reported."""
        if not self.open:
            self.open = True
            self.inexact = False
        if adc_a_reset:
            self.inexact = True
        self.aligned = False

    def registers(self):
        """RESTART_GAP, GAP_WORD and GAP_MISSED."""
        restart_gap = self.gaps % GAPS_MODULO | int(self.gap_inexact) << 3 | int(self.open) << 4
        return restart_gap, self.gap_word, self.gap_missed


def gap_slots(missed, missed_before):
    """Slots that a gap spans, from GAP_MISSED of that gap and of the gap before."""
    return (missed - missed_before) & MASK32
