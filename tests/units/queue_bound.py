#!/usr/bin/env python3
"""Figures of the sample queue's depth bound: history-port denials and the cycle model around every long burst."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from schedule import QUEUE_DEPTH, Schedule  # noqa: E402

N_MASK = (1 << 36) - 1


# History ports of one lag step, as the arbiter and the scheduler form them
def ports(slot, lag):
    m = 8 + lag
    return (slot - m) % 4, (slot - 2 * m) % 4, lag == 1, slot % 4


def follower_granted(lead, follow):
    lead_near, lead_far, lead_write, lead_write_macro = lead
    lead_far_port = lead_far != lead_near
    port1 = {lead_near} | ({lead_far} if lead_far_port else set())
    port0 = (set() if lead_far_port else {lead_far}) | ({lead_write_macro} if lead_write else set())
    near, far, write, write_macro = follow
    near_port = near not in port1
    near_free = near not in port1 or near not in port0
    if far == near:
        far_free = near_port and far not in port0
    else:
        far_free = far not in port1 or far not in port0
    write_free = not write or write_macro not in port0
    return near_free and far_free and write_free


def denials(pauses):
    """Most cycles in which bank B is refused its ports during one octave update of bank A.

    Every refusal falls in a cycle in which A leads and issues, so each one belongs to exactly one
    octave update of A. B starts anywhere, takes any slot at each of its own octave starts and may wait
    there as long as it likes; pauses counts the cycles inside an octave update in which either bank
    offers nothing (a host read's stall).
    """
    best = 0
    start = {(0, lag, slot, b_leads, 0, pauses) for lag in range(8) for slot in range(4) for b_leads in (0, 1)}
    seen = set(start)
    frontier = list(start)
    while frontier:
        following = []
        for a_lag, b_lag, b_slot, b_leads, count, left in frontier:
            for a_offers in (0, 1):
                for b_offers in (0, 1):
                    used = (1 - a_offers) + (0 if b_offers or b_lag == 0 else 1)
                    if used > left:
                        continue
                    a_ports = ports(0, a_lag)
                    b_ports = ports(b_slot, b_lag)
                    if b_leads:
                        b_issues = b_offers
                        a_issues = a_offers and (not b_offers or follower_granted(b_ports, a_ports))
                    else:
                        a_issues = a_offers
                        b_issues = b_offers and (not a_offers or follower_granted(a_ports, b_ports))
                    refused = count + int(b_offers and not b_issues)
                    if a_lag + a_issues == 8:
                        best = max(best, refused)
                        continue
                    if not b_issues:
                        b_next = [(b_lag, b_slot)]
                    elif b_lag == 7:
                        b_next = [(0, slot) for slot in range(4)]
                    else:
                        b_next = [(b_lag + 1, b_slot)]
                    for lag, slot in b_next:
                        state = (a_lag + a_issues, lag, slot, 1 - b_leads, refused, left - used)
                        if state not in seen:
                            seen.add(state)
                            following.append(state)
        frontier = following
    return best


# Work bound of a bank over the M samples from the start of its busy period
def octave_updates(samples, parity, top):
    return sum(math.ceil(samples / 2 ** k) for k in range(parity, top + 1, 2))


def work_bound(samples, parity, per_octave, hold_cost, top):
    """Cycles that a bank may need for the samples, with every stall at its bound."""
    steps = 8 * octave_updates(samples, parity, top)
    skips = math.ceil(samples / 2) if parity else 0
    # the other bank may be up to 16 samples behind and 16 ahead
    other = octave_updates(samples + 32, 1 - parity, top)
    cycles = steps + skips
    for _ in range(100):
        # one host-read stall per 17 cycles at most; each costs its cycle and may add one refusal
        refused = per_octave * min(other, cycles / 8 + 2)
        cycles = (steps + skips + refused + hold_cost * 1) / (1 - hold_cost / 17)
    return cycles


def first_safe(parity, per_octave, hold_cost, top=31):
    """The last M at which the work bound still allows the bank to fall 16 samples behind, with
    octaves up to top."""
    last = 0
    for samples in range(1, 20001):
        if work_bound(samples, parity, per_octave, hold_cost, top) >= 16 * (samples + 15) - 2:
            last = samples
    return last


# The cycle model around a long burst
def burst(burst_n, before, after, period, phase, host):
    """One run from an idle engine; a period of 0 spaces the samples 16 or 17 cycles at random."""
    schedule = Schedule({"n": (burst_n - before) & N_MASK})
    total = before + after
    if period:
        arrivals = [phase + int(math.floor(i * period)) for i in range(total)]
    else:
        spacing = random.Random(burst_n ^ before ^ phase)
        arrivals = [phase]
        while len(arrivals) < total:
            arrivals.append(arrivals[-1] + spacing.choice((16, 16, 16, 17)))
    word = 0
    reads = 0
    for cycle in range(arrivals[-1] + 3000):
        schedule.cycle_number = cycle
        while word < total and arrivals[word] == cycle:
            schedule.offer(word * 40503 & 0xFFFFFFFF)
            word += 1
        if host and schedule.host_request is None:
            schedule.request_host_read({"even": 0, "odd": 1}.get(host, reads % 2))
            reads += 1
        schedule.cycle()
        if word == total and schedule.idle():
            break
    return schedule


def sweep(tails):
    # tz 32 and 31 with every n[35:32], and tz 21 to 30 with either value of the bit above
    bursts = [(high << 32) | low for high in range(16) for low in (0, 1 << 31)]
    bursts += [multiple << k for k in range(21, 31) for multiple in (1, 3)]
    worst = (0, None)
    runs = 0
    for burst_n in bursts:
        for before in (0, 1, 2, 3, 64):
            for period, phase in ((16.0, 0), (16.0, 1), (16.5, 0), (16.5, 1), (0, 0), (0, 1)):
                for host in (None, "even", "odd", "alternate"):
                    schedule = burst(burst_n, before, tails, period, phase, host)
                    runs += 1
                    if schedule.drops:
                        raise SystemExit(f"the cycle model dropped a sample at n = {burst_n:#x}")
                    if schedule.peak > worst[0]:
                        worst = (schedule.peak, (hex(burst_n), before, period, phase, host, hex(schedule.peak_n)))
    return runs, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--after", type=int, default=96, help="samples after each burst")
    arguments = parser.parse_args()

    for pauses in range(3):
        print(f"refused cycles of a bank in one octave update of the other, {pauses} stall cycles: "
              f"{denials(pauses)}")
    for parity, name in ((0, "even"), (1, "odd")):
        print(f"{name} bank: the work bound rules out a full queue for every busy period of more than "
              f"{first_safe(parity, 4, 2)} samples, and for every one of any length without a sample of tz 21 "
              f"or more ({first_safe(parity, 4, 2, 20)} samples left)")
    runs, (peak, case) = sweep(arguments.after)
    print(f"cycle model, {runs} runs around long bursts: peak {peak} of {QUEUE_DEPTH} "
          f"(burst, samples before, period, phase, host reads, n at the peak: {case})")


if __name__ == "__main__":
    main()
