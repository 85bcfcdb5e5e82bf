"""Cycle model of the engine's scheduling: sample queue, two banks, history arbiter, bin pipelines.

Each core cycle the arbiter offers the history ports to the two banks in a priority that alternates
every cycle. A bank issues one lag step per cycle when its ports are free, and the step's bin update
enters a four-stage read-add-write pipeline with forwarding from the three older updates. Host reads
of shadow bins take cycles in which their bank issues nothing, or stall it after 16 cycles.
"""

import argparse
import json
import math

from engine import FILL_LIMIT, MASK64, OCTAVES, bin_index, octaves_of, signed32

QUEUE_DEPTH = 16
HOST_READ_PATIENCE = 16
FORWARD_DEPTH = 3


class Sample:
    __slots__ = ("sequence", "u", "n", "count", "half", "octaves")

    def __init__(self, sequence, u, n, count, half):
        self.sequence = sequence
        self.u = u
        self.n = n
        self.count = count
        self.half = half
        every = list(octaves_of(n))
        self.octaves = (every[0::2], every[1::2])


class Bank:
    def __init__(self, parity, forward_depth):
        self.parity = parity
        self.forward_depth = forward_depth
        self.position = 0          # sequence of the next sample to take
        self.sample = None
        self.octave_slot = 0
        self.lag = 8
        self.in_flight = []        # (issue cycle, half, index, sum)
        self.last_issue = {}
        self.memory = {}
        self.valid = set()
        self.last_old_write = -1
        self.passed = True
        self.updates = 0
        self.busy_cycles = 0
        self.gap = 0

    def current_step(self):
        if self.sample is None:
            return None
        octave = self.sample.octaves[self.parity][self.octave_slot]
        return octave, self.lag


class Schedule:
    """One simulation; call cycle() once per core cycle, offer() when a word reaches the engine."""

    def __init__(self, options=None):
        options = options or {}
        self.queue_depth = options.get("queue_depth", QUEUE_DEPTH)
        self.patience = options.get("patience", HOST_READ_PATIENCE)
        self.sample_gap = options.get("sample_gap", 0)
        self.octave_gap = options.get("octave_gap", 0)
        forward_depth = options.get("forward_depth", FORWARD_DEPTH)
        self.banks = [Bank(0, forward_depth), Bank(1, forward_depth)]
        self.cycle_number = 0
        self.queue = []
        self.next_sequence = 0
        self.n = options.get("n", 0)
        self.count = 0
        self.active = 0
        self.fill = [0] * OCTAVES
        self.history = [[0] * 32 for _ in range(OCTAVES)]
        self.drops = 0
        self.peak = 0
        self.peak_cycle = 0
        self.peak_n = None
        self.host_request = None   # [bank, arrival cycle]
        self.host_reads = 0
        self.host_stalls = 0
        self.host_latency = 0
        self.arbiter_stalls = [0, 0]
        self.swap = None
        self.swap_latency = 0
        self.shadow = 1
        self.saturated = [False, False]
        self.host_done = None
        self.closest_same_bin = 1 << 30

    # Inputs

    def offer(self, u):
        """A word reaches the engine in this cycle; returns False if the queue drops it."""
        if len(self.queue) >= self.queue_depth:
            self.drops += 1
            return False
        sample = Sample(self.next_sequence, u, self.n, self.count, self.active)
        self.next_sequence += 1
        self.queue.append(sample)
        self.n = (self.n + 1) & ((1 << 36) - 1)
        self.count += 1
        if len(self.queue) > self.peak:
            self.peak = len(self.queue)
            self.peak_cycle = self.cycle_number
            self.peak_n = sample.n
        return True

    def request_host_read(self, bank):
        assert self.host_request is None
        self.host_request = [bank, self.cycle_number]

    def idle(self):
        return not self.queue and all(bank.sample is None and not bank.in_flight for bank in self.banks)

    def change_half(self, wanted):
        """The host writes HALF.ACTIVE; a change places a boundary at the queue tail."""
        assert self.swap is None, "a further change waits while a swap is pending"
        if wanted == self.active:
            return
        old = self.active
        self.active = wanted
        self.swap = {"old": old, "boundary": self.next_sequence, "start": self.cycle_number,
                     "n": self.n, "count": self.count}
        for bank in self.banks:
            bank.passed = False
        self.update_swap()

    # One core cycle

    def cycle(self):
        t = self.cycle_number
        forced = None
        if self.host_request is not None and t - self.host_request[1] >= self.patience:
            forced = self.host_request[0]

        issued = [False, False]
        ports = {}
        order = (0, 1) if t % 2 == 0 else (1, 0)
        for index in order:
            bank = self.banks[index]
            if not self.load(bank):
                continue
            bank.busy_cycles += 1
            if bank.gap:
                bank.gap -= 1
                continue
            if index == forced:
                continue
            octave, lag = bank.current_step()
            needed = self.ports_needed(bank.sample.n >> octave, lag)
            taken = self.allocate(ports, needed)
            if taken is None:
                self.arbiter_stalls[index] += 1
                continue
            ports.update(taken)
            self.step(bank, octave, lag, t)
            issued[index] = True

        if self.host_request is not None:
            bank_index, arrival = self.host_request
            if not issued[bank_index]:
                self.host_reads += 1
                self.host_stalls += int(forced == bank_index)
                self.host_latency = max(self.host_latency, t - arrival + 1)
                self.host_request = None
                self.host_done = t

        for bank in self.banks:
            self.retire(bank, t)
        self.free_queue()
        self.update_swap()
        self.cycle_number += 1

    # Bank sequencing

    def load(self, bank):
        """Take the next sample; passing a sample without octaves of this bank costs the cycle."""
        if bank.sample is not None:
            return True
        sample = self.sample_at(bank.position)
        if sample is None:
            return False
        if self.swap is not None and not bank.passed and sample.sequence >= self.swap["boundary"]:
            return False
        if not sample.octaves[bank.parity]:
            bank.position += 1
            return False
        bank.sample = sample
        bank.octave_slot = 0
        bank.lag = 8
        bank.gap = self.sample_gap
        return True

    def sample_at(self, sequence):
        for sample in self.queue:
            if sample.sequence == sequence:
                return sample
        return None

    @staticmethod
    def ports_needed(j, lag):
        reads = [(j - lag) & 3, (j - 2 * lag) & 3]
        write = j & 3 if lag == 9 else None
        return reads, write

    @staticmethod
    def allocate(ports, needed):
        reads, write = needed
        taken = {}
        if write is not None:
            if (write, 0) in ports:
                return None
            taken[(write, 0)] = True
        for macro in reads:
            if (macro, 1) not in ports and (macro, 1) not in taken:
                taken[(macro, 1)] = True
            elif (macro, 0) not in ports and (macro, 0) not in taken:
                taken[(macro, 0)] = True
            else:
                return None
        return taken

    def step(self, bank, octave, lag, t):
        sample = bank.sample
        j = sample.n >> octave
        slots = self.history[octave]
        fill = self.fill[octave]
        square = None
        if fill >= 2 * lag:
            difference = signed32(sample.u - 2 * slots[(j - lag) & 31] + slots[(j - 2 * lag) & 31])
            square = difference * difference
        if lag == 9:
            slots[j & 31] = sample.u
        self.issue(bank, sample.half, bin_index(octave, lag), square, t)

        bank.lag += 1
        if bank.lag > 15:
            self.fill[octave] = min(fill + 1, FILL_LIMIT)
            bank.lag = 8
            bank.octave_slot += 1
            bank.gap = self.octave_gap
            if bank.octave_slot == len(sample.octaves[bank.parity]):
                bank.sample = None
                bank.position += 1

    # Bin pipeline

    def issue(self, bank, half, index, square, t):
        if square is None:
            return
        key = (half, index)
        previous = bank.last_issue.get(key)
        if previous is not None:
            self.closest_same_bin = min(self.closest_same_bin, t - previous)
        bank.last_issue[key] = t
        base = None
        for issued, other_half, other_index, total in reversed(bank.in_flight):
            if (other_half, other_index) == key and t - issued <= bank.forward_depth:
                base = total
                break
        if base is None:
            if key not in bank.valid:
                base = 0
            elif any(entry[0] + 3 == t and (entry[1], entry[2]) == key for entry in bank.in_flight):
                raise AssertionError(f"read of bin {key} while its write is performed, cycle {t}")
            else:
                base = bank.memory.get(key, 0)
        total = base + square
        if total > MASK64:
            total = MASK64
            self.saturated[bank.parity] = True
        bank.valid.add(key)
        bank.in_flight.append((t, half, index, total))
        bank.updates += 1
        if self.swap is not None and half == self.swap["old"]:
            bank.last_old_write = t + 3

    @staticmethod
    def retire(bank, t):
        # The write of an update issued at t - 3 is performed in cycle t.
        while bank.in_flight and bank.in_flight[0][0] + 3 <= t:
            issued, half, index, total = bank.in_flight.pop(0)
            bank.memory[(half, index)] = total

    def free_queue(self):
        oldest = min(bank.position for bank in self.banks)
        while self.queue and self.queue[0].sequence < oldest:
            self.queue.pop(0)

    def update_swap(self):
        if self.swap is None:
            return
        boundary = self.swap["boundary"]
        for bank in self.banks:
            if not bank.passed and bank.position >= boundary and bank.sample is None:
                bank.passed = True
                new = 1 - self.swap["old"]
                bank.valid = {key for key in bank.valid if key[0] != new}
        if all(bank.passed for bank in self.banks):
            if all(bank.last_old_write <= self.cycle_number for bank in self.banks):
                self.swap_latency = max(self.swap_latency, self.cycle_number - self.swap["start"])
                self.shadow = self.swap["old"]
                self.swap = None

    def shadow_bins(self):
        result = [0] * 256
        for bank in self.banks:
            for (half, index), total in bank.memory.items():
                if half == self.shadow and (half, index) in bank.valid:
                    result[index] = total
        return result


def arrival_cycles(count, period, offset=0.0):
    """Cycle of each word: one per period on average, as the ADC clock gives it."""
    return [int(math.floor(offset + i * period)) for i in range(count)]


def burst_run(start_n, samples, period=16.5, offset=0.0, host=None, options=None, swap_at=None,
              words=None):
    """Run samples words from start_n at the given rate; host = (bank pattern, gap) or None."""
    options = dict(options or {})
    options["n"] = start_n
    schedule = Schedule(options)
    arrivals = arrival_cycles(samples, period, offset)
    next_word = 0
    pattern, gap = host if host else (None, 0)
    next_request = 0
    read_number = 0
    end = arrivals[-1] + 2000
    for t in range(end):
        while next_word < samples and arrivals[next_word] == t:
            schedule.offer(words[next_word] if words else next_word * next_word * 40503 & 0xFFFFFFFF)
            if swap_at is not None and schedule.n == swap_at:
                schedule.change_half(1 - schedule.active)
            next_word += 1
        if pattern and schedule.host_request is None and t >= next_request:
            if pattern == "even":
                bank = 0
            elif pattern == "odd":
                bank = 1
            else:
                bank = read_number % 2
            schedule.request_host_read(bank)
            read_number += 1
        schedule.cycle()
        if pattern and schedule.host_request is None and schedule.host_done == t:
            next_request = t + 1 + gap
        if next_word == samples and schedule.idle() and schedule.swap is None:
            break
    return schedule


def measure(period=16.5, before=64, after=4096, gaps=(0, 16), options=None):
    """Peak queue depth around the longest burst, n[31:0] = 0, over arrival phases and host reads."""
    results = []
    for start in (1 << 32, 1 << 31, 1 << 36):
        start_n = (start - before) % (1 << 36)
        for offset in (0.0, 0.5) if period != int(period) else (0.0,):
            cases = [None] + [(pattern, gap) for pattern in ("even", "odd", "alternate") for gap in gaps]
            for host in cases:
                schedule = burst_run(start_n, before + after, period, offset, host, options)
                results.append({
                    "burst": hex(start),
                    "period": period,
                    "offset": offset,
                    "host": "none" if host is None else f"{host[0]} gap {host[1]}",
                    "peak": schedule.peak,
                    "peak_n": hex(schedule.peak_n),
                    "drops": schedule.drops,
                    "host_reads": schedule.host_reads,
                    "host_stalls": schedule.host_stalls,
                    "host_latency": schedule.host_latency,
                    "arbiter_stalls": list(schedule.arbiter_stalls),
                    "busy_cycles": [bank.busy_cycles for bank in schedule.banks],
                    "bin_updates": [bank.updates for bank in schedule.banks],
                    "cycles": schedule.cycle_number,
                })
    return results


def main():
    parser = argparse.ArgumentParser(description="Peak sample queue depth around the longest burst.")
    parser.add_argument("--period", type=float, action="append",
                        help="core cycles per sample (default 16.5 and 16)")
    parser.add_argument("--before", type=int, default=64)
    parser.add_argument("--after", type=int, default=4096)
    parser.add_argument("--sample-gap", type=int, default=0,
                        help="idle cycles of a bank before the first step of a sample")
    parser.add_argument("--octave-gap", type=int, default=0,
                        help="idle cycles of a bank between two octave updates")
    parser.add_argument("--json", help="write every case to this file")
    arguments = parser.parse_args()
    options = {"sample_gap": arguments.sample_gap, "octave_gap": arguments.octave_gap}
    periods = arguments.period or [16.5, 16.0]
    everything = []
    for period in periods:
        results = measure(period, arguments.before, arguments.after, options=options)
        everything += results
        worst = max(results, key=lambda item: item["peak"])
        quiet = max((item for item in results if item["host"] == "none"), key=lambda item: item["peak"])
        print(f"period {period}: peak {worst['peak']} of {QUEUE_DEPTH} "
              f"(burst {worst['burst']}, offset {worst['offset']}, host reads {worst['host']}, "
              f"at n = {worst['peak_n']}), without host reads {quiet['peak']}, "
              f"drops {sum(item['drops'] for item in results)}, "
              f"longest host read {max(item['host_latency'] for item in results)} cycles")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(everything, handle, indent=1)
    if any(item["drops"] for item in everything):
        raise SystemExit("the sample queue overflows")


if __name__ == "__main__":
    main()
