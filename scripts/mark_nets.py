#!/usr/bin/env python3
"""Writes ImageMagick draw commands for the routed wires of the nets named, on a picture of the die."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    wanted = set(arguments.nets)
    lines = 0
    found = set()
    for item in nets.split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        found.add(words[1].replace("\\", ""))
        # Each path is a list of points, in which * repeats a coordinate of the point before.
        for path in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                pixels = [(x - die[0]) / scale / arguments.resolution for x in (x1, x2)] + \
                         [(die[3] - y) / scale / arguments.resolution for y in (y1, y2)]
                print(f"line {pixels[0]:.1f},{pixels[2]:.1f} {pixels[1]:.1f},{pixels[3]:.1f}")
                lines += 1
    missing = wanted - found
    if missing:
        print(f"nets not in the DEF: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    print(f"{len(found)} nets, {lines} wire segments", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
