#!/usr/bin/env python3
"""Holds a level's spare cells to the flow's settings: mix, tie-offs and reach, with the spares used."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef_sizes, read_settings

REGISTER_PREFIXES = ("SDFH", "DFFH", "DFFL", "ICG", "DHL", "DLL")


# Signal input pins of each master, from the LEFs.
def read_lef_inputs(paths):
    inputs = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                inputs[master] = set()
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "INPUT"] and master and pin:
                inputs[master].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    lef_inputs = read_lef_inputs(arguments.lef)
    design = read_def(arguments.def_file)
    components = design["components"]
    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    # CLUSTERS
    mix = settings["spare_mix"].split()
    wanted = Counter({kind.lower(): int(count) for kind, count in zip(mix[0::2], mix[1::2])})
    clusters = defaultdict(list)
    for name, item in components.items():
        match = re.fullmatch(r"(spare_c\d+)_(\w+?)(?:_(\d+))?", name)
        if match:
            clusters[match.group(1)].append((name, item, match.group(2)))
    check("clusters", bool(clusters), f"{len(clusters)} clusters, {sum(map(len, clusters.values()))} cells")
    incomplete = []
    for cluster, cells in sorted(clusters.items()):
        kinds = Counter(kind for _, _, kind in cells if kind != "tie")
        ties = sum(kind == "tie" for _, _, kind in cells)
        if kinds != wanted or ties != 1:
            incomplete.append(cluster)
    check("mix", not incomplete, f"each cluster holds {', '.join(f'{count} {kind}' for kind, count in wanted.items())} "
          f"and one tie cell; {len(incomplete)} differ" + (f", first {incomplete[0]}" if incomplete else ""))

    # TIE-OFFS AND USE
    # A spare is unused while every input but a flop's clock is on its cluster's tie net and no output is
    # connected. A used one may take any net, and no input of any spare may be left on none.
    pin_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
    used = Counter()
    left = Counter()
    used_names = []
    loose = []
    for cluster, cells in sorted(clusters.items()):
        low = f"{cluster}_low"
        for name, item, kind in cells:
            if kind == "tie":
                if pin_nets.get((name, settings["spare_tie_pin"])) != low:
                    loose.append(f"{name}/{settings['spare_tie_pin']}")
                continue
            connected = {pin: net for (instance, pin), net in pin_nets.items() if instance == name}
            loose.extend(f"{name}/{pin}" for pin in sorted(lef_inputs.get(item["master"], set()) - set(connected)))
            off_tie = {pin: net for pin, net in connected.items() if net != low and not (pin == "CLK" and kind.startswith("sdf"))}
            if off_tie:
                used[kind] += 1
                used_names.append(f"{name} ({', '.join(f'{pin} {net}' for pin, net in sorted(off_tie.items()))})")
            else:
                left[kind] += 1
    check("tie-offs", not loose, f"{len(loose)} spare inputs on no net or tie outputs off their net" + (f", first {loose[0]}" if loose else ""))
    print(f"spares used: {sum(used.values())} ({', '.join(f'{count} {kind}' for kind, count in sorted(used.items())) or 'none'})")
    print(f"spares left: {sum(left.values())} ({', '.join(f'{count} {kind}' for kind, count in sorted(left.items()))})")
    for name in used_names:
        print(f"  used {name}")

    # REACH
    # Manhattan distance from every register of the level to the middle of its nearest cluster.
    middles = {}
    for cluster, cells in clusters.items():
        xs = [item["x"] + sizes[item["master"]][0] / 2 for _, item, _ in cells]
        ys = [item["y"] + sizes[item["master"]][1] / 2 for _, item, _ in cells]
        middles[cluster] = (sum(xs) / len(xs), sum(ys) / len(ys))
    reach = float(settings["spare_reach"])
    worst = (0.0, None, None)
    registers = 0
    for name, item in components.items():
        if name.startswith("spare_c") or not item["master"].startswith(REGISTER_PREFIXES):
            continue
        registers += 1
        x = item["x"] + sizes[item["master"]][0] / 2
        y = item["y"] + sizes[item["master"]][1] / 2
        distance, cluster = min((abs(x - mx) + abs(y - my), cluster) for cluster, (mx, my) in middles.items()) \
            if middles else (float("inf"), None)
        if distance > worst[0]:
            worst = (distance, name, cluster)
    check("reach", registers > 0 and worst[0] <= reach,
          f"{registers} registers, the farthest {worst[1]} at {worst[0]:.1f} um from {worst[2]}, against {reach:.1f} um")

    # UTILIZATION
    # Cells, taps and macros over the core, without fill and decap, with and without the spares.
    die = design["die"]
    margin = float(settings["core_margin"])
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    total = spare = 0.0
    for name, item in components.items():
        master = item["master"]
        if master.startswith(("FILLER", "DECAP")) or master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        total += area
        if name.startswith("spare_c"):
            spare += area
    print(f"utilization: {100 * total / core_area:.2f}% with the spares, {100 * (total - spare) / core_area:.2f}% without "
          f"({spare:.1f} um2 of spares in a core of {core_area:.1f} um2)")

    print(f"{arguments.block}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
