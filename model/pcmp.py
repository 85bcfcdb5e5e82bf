"""Host-level model of pcmp: the data path feeding the engine, driven by scenario steps."""

from datapath import MASK32, DataPath
from engine import Engine, HostCount
from slots import SlotGrid

RELEASES = ("1.0", "1.1")

HASH_START = 0x811C9DC5
HASH_PRIME = 0x01000193


def word_hash(value, word):
    return ((value ^ word) * HASH_PRIME) & MASK32


class Pcmp:
    """State after a core reset. Steps happen with the data path drained (no word in flight).

    From release 1.1 every start of the data path takes its first pair at the start of a slot of
    channel A, and the gaps that restarts leave in the east stream are counted. The scenarios end
    the ADC resets after the core reset, so the first gap is inexact.
    """

    def __init__(self, taps=2, release="1.0"):
        assert release in RELEASES
        self.grid = SlotGrid(adc_a_in_reset=True) if release != "1.0" else None
        self.datapath = DataPath(taps)
        self.engine = Engine()
        self.nco_step = 0
        self.words = []
        self.hash = HASH_START
        self.host = HostCount()
        self.last_terms = [0] * 256

    def stream(self, samples_a, samples_b):
        if self.grid is not None:
            skipped = self.grid.pairs(len(samples_a))
            samples_a = samples_a[skipped:]
            samples_b = samples_b[skipped:]
        words = self.datapath.push(samples_a, samples_b, self.nco_step)
        for word in words:
            if self.grid is not None:
                self.grid.word()
            self.words.append(word)
            self.hash = word_hash(self.hash, word)
            if self.engine.running:
                self.engine.take(word)
        return words

    def set_nco_step(self, value):
        self.nco_step = value & MASK32

    def load_n(self, value):
        self.engine.load_n(value)

    def set_run(self, value, keep_fill=False):
        if value and not self.engine.running:
            self.engine.start(keep_fill)
        elif not value:
            self.engine.stop()

    def restart(self, adc_a_reset=False):
        """A data path restart; the pairs of a slot that was filling are lost with the stop."""
        if self.grid is not None:
            self.grid.stop(adc_a_reset)
        self.datapath.restart()
        self.engine.restart()

    def set_half(self, value):
        return self.engine.set_half(value & 1)

    def host_terms(self, flipped):
        """The term count that the host derives from the registers after a flip.

        flipped is False for a check with no flip since the last one, which reads the same closed
        interval again. None where the count is not exact.
        """
        engine = self.engine
        record = engine.shadow_record
        registers = (record.number, record.first, record.last)
        if flipped:
            self.last_terms = self.host.close(engine.swap_count, registers)
        if engine.fill_kept:
            return None
        return self.last_terms

    def check_record(self):
        engine = self.engine
        return {
            "words": len(self.words),
            "hash": self.hash,
            "n": engine.n,
            "count": engine.count,
            "swap_n": engine.swap_n,
            "swap_count": engine.swap_count,
            "restart_n": engine.restart_n,
            "restart_count": engine.restart_count,
            "shadow": engine.shadow,
            "shadow_restart_flag": int(engine.restart_flag[engine.shadow]),
            "fill_kept": int(engine.fill_kept),
            "restarts": engine.shadow_record.number,
            "first_restart": engine.shadow_record.first,
            "last_restart": engine.shadow_record.last,
            "status": int(engine.saturated[0]) << 4 | int(engine.saturated[1]) << 5
                      | int(engine.restart_done) << 6,
            "bins": engine.shadow_bins(),
            "terms": engine.shadow_terms(),
            "gap_open": int(self.grid.open) if self.grid is not None else 0,
            "gap_registers": self.grid.registers() if self.grid is not None else (0, 0, 0),
        }
