"""Functional model of the multi-tau engine: octaves, history, fill counts, bins and halves."""

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
OCTAVES = 32
LAGS = range(8, 16)
BINS = 256
FILL_LIMIT = 30
RESTARTS_LIMIT = 15


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def trailing_zeros32(value):
    value &= MASK32
    if value == 0:
        return OCTAVES - 1
    return (value & -value).bit_length() - 1


def octaves_of(n):
    """Octaves that sample n updates: 0 to tz(n[31:0]), all 32 when n[31:0] is zero."""
    return range(trailing_zeros32(n) + 1)


def bin_index(octave, lag):
    return 8 * octave + lag - 8


def bin_address(octave, lag, half):
    """Bank (0 even, 1 odd) and macro address {half, k[4:1], m - 8}."""
    return octave & 1, (half << 7) | ((octave >> 1) << 3) | (lag - 8)


class HistoryError(AssertionError):
    pass


class RestartRecord:
    """Restarts that completed while a half was active: their number and the first and last."""

    def __init__(self):
        self.number = 0
        self.first = (0, 0)
        self.last = (0, 0)

    def add(self, point, sampled):
        """Step 3 at point (n, count); sampled tells whether a sample came since the last step 3.

        A restart with no sample since the last one bounds an empty run, so it replaces it.
        """
        if self.number == 0 or sampled:
            self.number = min(self.number + 1, RESTARTS_LIMIT)
        self.last = point
        if self.number == 1:
            self.first = point


class Engine:
    """Engine state after a core reset; every method is one event seen by the engine."""

    def __init__(self, counter_bits=36):
        self.counter_bits = counter_bits
        self.counter_mask = (1 << counter_bits) - 1
        self.n = 0
        self.count = 0
        self.run_id = 0
        self.fill = [0] * OCTAVES
        # Each slot holds (value, octave index j, run) so that reads can be checked.
        self.history = [[None] * 32 for _ in range(OCTAVES)]
        self.bins = [[0] * BINS for _ in range(2)]
        self.valid = [[False] * BINS for _ in range(2)]
        self.terms = [[0] * BINS for _ in range(2)]
        self.active = 0
        self.swap_n = 0
        self.swap_count = 0
        self.restart_n = 0
        self.restart_count = 0
        self.restart_flag = [False, False]
        self.records = [RestartRecord(), RestartRecord()]
        self.sampled = False
        self.restart_done = False
        self.fill_kept = False
        # True from a start that kept the fill counts until the next restart that clears them.
        # Until then a difference may read a slot of an earlier run.
        self.runs_joined = False
        self.saturated = [False, False]
        self.running = False
        self.check_history = True

    # Host and restart events

    def load_n(self, value):
        assert not self.running
        self.n = value & ((1 << 36) - 1)

    def start(self, keep_fill=False):
        assert not self.running
        self.running = True
        self.restart(keep_fill)

    def stop(self):
        self.running = False

    def restart(self, keep_fill=False):
        """Step 3 of a restart. keep_fill is a start with KEEP_FILL that no other trigger joined."""
        if keep_fill:
            self.fill_kept = True
            self.runs_joined = True
        else:
            self.fill = [0] * OCTAVES
            self.runs_joined = False
        self.run_id += 1
        self.restart_n = self.n
        self.restart_count = self.count
        self.restart_flag[self.active] = True
        self.records[self.active].add((self.n, self.count), self.sampled)
        self.sampled = False
        self.restart_done = True

    def set_half(self, wanted):
        """Change of the wanted active half at a point where no sample is in flight."""
        if wanted == self.active:
            return False
        self.valid[wanted] = [False] * BINS
        self.terms[wanted] = [0] * BINS
        self.restart_flag[wanted] = False
        self.records[wanted].number = 0
        self.active = wanted
        self.swap_n = self.n
        self.swap_count = self.count
        return True

    @property
    def shadow(self):
        return 1 - self.active

    @property
    def shadow_record(self):
        return self.records[self.shadow]

    def shadow_bins(self):
        half = self.shadow
        return [self.bins[half][b] if self.valid[half][b] else 0 for b in range(BINS)]

    def shadow_terms(self):
        half = self.shadow
        return [self.terms[half][b] if self.valid[half][b] else 0 for b in range(BINS)]

    # Samples

    def take(self, u, half=None):
        """Take sample u with the present n; half is the half that it was queued with."""
        if half is None:
            half = self.active
        n = self.n
        for octave in octaves_of(n):
            self.octave_update(octave, n, u, half)
        self.n = (self.n + 1) & ((1 << 36) - 1)
        self.count = (self.count + 1) & MASK64
        self.sampled = True

    def octave_update(self, octave, n, u, half):
        j = (n & self.counter_mask) >> octave
        period = 1 << (self.counter_bits - octave)
        fill = self.fill[octave]
        slots = self.history[octave]
        for lag in LAGS:
            if fill >= 2 * lag:
                near = self.read(slots, j, lag, period)
                far = self.read(slots, j, 2 * lag, period)
                difference = signed32(u - 2 * near + far)
                self.add(half, bin_index(octave, lag), difference * difference)
        slots[j & 31] = (u & MASK32, j, self.run_id)
        self.fill[octave] = min(fill + 1, FILL_LIMIT)

    def read(self, slots, j, distance, period):
        entry = slots[(j - distance) & 31]
        if self.check_history:
            # A slot that no sample wrote since the core reset holds the macro's own content
            if entry is None:
                raise HistoryError(f"slot of j - {distance} at j = {j} was never written")
            if not self.runs_joined and (entry[2] != self.run_id or entry[1] != (j - distance) % period):
                raise HistoryError(f"slot of j - {distance} at j = {j} holds {entry}")
        return 0 if entry is None else entry[0]

    def add(self, half, index, square):
        base = self.bins[half][index] if self.valid[half][index] else 0
        total = base + square
        if total > MASK64:
            total = MASK64
            bank = (index >> 3) & 1
            self.saturated[bank] = True
        self.bins[half][index] = total
        self.valid[half][index] = True
        self.terms[half][index] += 1


def multiples(octave, first, length):
    """M_k(a, L): the multiples of 2^k among the L integers from a on."""
    period = 1 << octave
    return -(-(first + length) // period) + (-first // period)


def run_terms(run, interval, skipped_per_lag=lambda lag: 2 * lag):
    """Terms that one run gives each bin of an interval.

    run is (n_r, c_r, d): the restart that began it and the count where it ended. interval is
    (S, E) in counts. n is taken as a plain integer, which the wrap of n does not change.
    """
    run_n, run_count, run_end = run
    start, end = interval
    run_end = min(run_end, end)
    first = max(run_count, start)
    terms = [0] * BINS
    if run_end <= first:
        return terms
    for octave in range(OCTAVES):
        updates = multiples(octave, run_n, run_end - run_count)
        before = multiples(octave, run_n, first - run_count)
        for lag in LAGS:
            terms[bin_index(octave, lag)] = max(0, updates - max(skipped_per_lag(lag), before))
    return terms


def expected_terms(interval, carried, record, skipped_per_lag=lambda lag: 2 * lag):
    """Host-side term count of every bin of a closed interval, or None where it is not exact.

    interval is (S, E), the SWAP_COUNT read at the flips that opened and closed it. carried is
    the restart (n, count) of the run carried in, None when there is none. record is the number
    of restarts and the first and last restart's (n, count), as the shadow half's registers
    show them after the closing flip.
    """
    number, first, last = record
    if number >= 3:
        return None
    start, end = interval
    points = [first, last][:number]
    runs = []
    if carried is not None:
        runs.append((carried[0], carried[1], points[0][1] if points else end))
    for position, (n, count) in enumerate(points):
        stop = points[position + 1][1] if position + 1 < len(points) else end
        runs.append((n, count, stop))
    terms = [0] * BINS
    for run in runs:
        for index, value in enumerate(run_terms(run, interval, skipped_per_lag)):
            terms[index] += value
    return terms


class HostCount:
    """What the host keeps between flips: where its interval began and the run carried in."""

    def __init__(self):
        self.start = 0
        self.carried = None

    def close(self, end, record):
        """Term counts of the interval that a flip closed at count end; None where not exact."""
        terms = expected_terms((self.start, end), self.carried, record)
        number, _, last = record
        self.start = end
        if number > 0:
            self.carried = last
        return terms
