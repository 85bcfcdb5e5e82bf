"""Host-level model of pcmp: the data path feeding the engine, driven by scenario steps."""

from datapath import MASK32, DataPath
from engine import Engine, expected_terms

HASH_START = 0x811C9DC5
HASH_PRIME = 0x01000193


def word_hash(value, word):
    return ((value ^ word) * HASH_PRIME) & MASK32


class Pcmp:
    """State after a core reset. Steps happen with the data path drained (no word in flight)."""

    def __init__(self, taps=2):
        self.datapath = DataPath(taps)
        self.engine = Engine()
        self.nco_step = 0
        self.words = []
        self.hash = HASH_START
        # Restart points (n, count) in order, for the host-side term count
        self.restarts = []
        self.half_start = [(0, 0), (0, 0)]

    def stream(self, samples_a, samples_b):
        words = self.datapath.push(samples_a, samples_b, self.nco_step)
        for word in words:
            self.words.append(word)
            self.hash = word_hash(self.hash, word)
            if self.engine.running:
                self.engine.take(word)
        return words

    def set_nco_step(self, value):
        self.nco_step = value & MASK32

    def load_n(self, value):
        self.engine.load_n(value)

    def set_run(self, value):
        if value and not self.engine.running:
            self.engine.start()
            self.restarts.append((self.engine.n, self.engine.count))
        elif not value:
            self.engine.stop()

    def restart(self):
        self.datapath.restart()
        self.engine.restart()
        self.restarts.append((self.engine.n, self.engine.count))

    def set_half(self, value):
        if self.engine.set_half(value & 1):
            self.half_start[self.engine.active] = (self.engine.n, self.engine.count)

    def shadow_terms_from_indices(self):
        """The term count that the host derives from SWAP and RESTART indices."""
        engine = self.engine
        start = self.half_start[engine.shadow]
        end = (engine.swap_n, engine.swap_count)
        before = [point for point in self.restarts if point[1] <= end[1]]
        return expected_terms(start, end, before)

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
            "status": int(engine.saturated[0]) << 4 | int(engine.saturated[1]) << 5,
            "bins": engine.shadow_bins(),
            "terms": engine.shadow_terms(),
        }
