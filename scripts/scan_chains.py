#!/usr/bin/env python3
"""pcmp scan plan: balanced chains by location, lockup latches at domain hops, and the scan_en buffer tree."""

import argparse
import csv
import json
import statistics
import sys

import layout_data as data


def serpentine(core, bands):
    """Rank of each point along a path that sweeps the core in horizontal bands, turning at each end."""
    height = (core[3] - core[1]) / bands

    def key(point):
        band = min(bands - 1, max(0, int((point[1] - core[1]) / height)))
        along = point[0] if band % 2 == 0 else -point[0]
        return band, along, point[1]

    return key


def balanced_lengths(total, chains):
    base, extra = divmod(total, chains)
    return [base + (1 if index < extra else 0) for index in range(chains)]


def plan_chains(flops, core, chains):
    key = serpentine(core, chains)
    by_domain = {}
    for flop in flops:
        by_domain.setdefault(flop["domain"], []).append(flop)
    for members in by_domain.values():
        members.sort(key=lambda flop: key((flop["x"], flop["y"])))

    # The largest domain runs along the whole path, and each other domain is spliced in whole next to its
    # nearest flop of it. Every hop then joins the largest domain (the core clock) to another one, a pair
    # that the functional constraints already bound, and no hop joins two domains that never meet.
    hub = max(by_domain, key=lambda domain: len(by_domain[domain]))
    sequence = list(by_domain[hub])
    taken = set()
    order = [hub]
    for domain in sorted(by_domain, key=lambda name: (len(by_domain[name]), name)):
        if domain == hub:
            continue
        first = by_domain[domain][0]
        distances = sorted(range(len(sequence)), key=lambda index: abs(sequence[index]["x"] - first["x"])
                           + abs(sequence[index]["y"] - first["y"]))
        anchor = next(index for index in distances
                      if sequence[index]["domain"] == hub and index not in taken and index + 1 not in taken)
        sequence[anchor + 1:anchor + 1] = by_domain[domain]
        # indices after the splice move on by the domain's length
        taken = {index if index <= anchor else index + len(by_domain[domain]) for index in taken}
        taken.update({anchor, anchor + len(by_domain[domain]) + 1})
        order.append(domain)

    result = []
    start = 0
    for length in balanced_lengths(len(sequence), chains):
        chain = sequence[start:start + length]
        start += length
        result.append(move_first_stages(chain))
    return result, order


def move_first_stages(chain):
    """No synchronizer's first stage may end a chain, where its output would reach a port, or come just before a
    hop, where the lockup latch, transparent in the functional mode, would be a second load on it. Each such
    flop swaps places with an earlier flop of its own domain's stretch, so that no hop moves."""
    for index, flop in enumerate(chain):
        following = chain[index + 1] if index + 1 < len(chain) else None
        if not flop["first_stage"] or (following and following["domain"] == flop["domain"]):
            continue
        other = index - 1
        while other >= 0 and chain[other]["domain"] == flop["domain"] and chain[other]["first_stage"]:
            other -= 1
        if other < 0 or chain[other]["domain"] != flop["domain"]:
            sys.exit(f"scan_chains: {flop['instance']} ends a stretch of first stages before a hop or a chain end")
        chain[index], chain[other] = chain[other], chain[index]
    return chain


def cluster(points, fanout):
    """Groups of at most fanout points, by halving the longer side at the median."""
    if len(points) <= fanout:
        return [points]
    xs = [point[1] for point in points]
    ys = [point[2] for point in points]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(points, key=lambda point: point[axis])
    middle = len(ordered) // 2
    return cluster(ordered[:middle], fanout) + cluster(ordered[middle:], fanout)


def plan_tree(sinks, fanout):
    """Buffers (name, x, y, level) and the driver of every sink and buffer, leaves first."""
    buffers, drivers = [], {}
    level = 0
    current = [(sink, x, y) for sink, x, y in sinks]
    while len(current) > fanout:
        level += 1
        upper = []
        for index, group in enumerate(cluster(current, fanout)):
            name = f"scan_en_tree_{level}_{index}"
            x = sum(point[1] for point in group) / len(group)
            y = sum(point[2] for point in group) / len(group)
            buffers.append((name, round(x, 3), round(y, 3), level))
            for point in group:
                drivers[point[0]] = name
            upper.append((name, x, y))
        current = upper
    for point in current:
        drivers[point[0]] = "scan_en"
    return buffers, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="scan cells of the first placement (TSV)")
    parser.add_argument("--plan", required=True, help="floorplan plan (JSON)")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain plan to write (TSV)")
    parser.add_argument("--tree", required=True, help="scan_en tree to write (TSV)")
    args = parser.parse_args()

    settings = data.read_settings(*args.settings)
    with open(args.plan) as handle:
        core = json.load(handle)["core"]
    flops, sinks = [], []
    with open(args.cells) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["x"], row["y"] = float(row["x"]), float(row["y"])
            row["first_stage"] = row["first_stage"] == "1"
            (flops if row["kind"] == "flop" else sinks).append(row)
    falling = [flop["instance"] for flop in flops if flop["pin"] != "CLK"]
    if falling:
        sys.exit(f"scan_chains: {len(falling)} flops on falling edges, such as {falling[0]}; a dlxtn lockup does not suit them")

    chains, order = plan_chains(flops, core, settings["SCAN_CHAINS"])
    hops = 0
    with open(args.chains, "w") as handle:
        handle.write("chain\tposition\tkind\tinstance\tdomain\n")
        for number, chain in enumerate(chains):
            position = 0
            for index, flop in enumerate(chain):
                handle.write(f"{number}\t{position}\tflop\t{flop['instance']}\t{flop['domain']}\n")
                position += 1
                following = chain[index + 1] if index + 1 < len(chain) else None
                if following and following["domain"] != flop["domain"]:
                    handle.write(f"{number}\t{position}\tlockup\tscan_lockup_{number}_{position}\t"
                                 f"{flop['domain']}>{following['domain']}\n")
                    position += 1
                    hops += 1

    loads = [((flop["instance"], "SCE"), flop["x"], flop["y"]) for flop in flops]
    loads += [((sink["instance"], sink["pin"]), sink["x"], sink["y"]) for sink in sinks]
    buffers, drivers = plan_tree(loads, settings["SCAN_ENABLE_FANOUT"])
    with open(args.tree, "w") as handle:
        handle.write("kind\tname\tpin\tx\ty\tdriver\n")
        for name, x, y, level in sorted(buffers, key=lambda buffer: -buffer[3]):
            handle.write(f"buffer\t{name}\tA\t{x}\t{y}\t{drivers[name]}\n")
        for (instance, pin), x, y in loads:
            handle.write(f"load\t{instance}\t{pin}\t{x}\t{y}\t{drivers[(instance, pin)]}\n")

    lengths = [len(chain) for chain in chains]
    print(f"scan_chains: {len(flops)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"{' and '.join(order[1:])} spliced into {order[0]}, {hops} lockup latches, {len(buffers)} scan_en buffers")


if __name__ == "__main__":
    main()
