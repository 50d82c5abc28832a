#!/usr/bin/env python3
"""Holds a level's layout to the specification's cap on the share of SLVT cells."""

import argparse
import collections
import re
import sys

# SLVT cap of the specification's Vt mix, in percent of standard cells
SLVT_LIMIT_PCT = 35.0

# Fill, decap and tap cells carry no logic and are left out, as are macros, which have no Vt suffix.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def count_masters(path):
    masters = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return masters
        elif inside and line.lstrip().startswith("- "):
            masters[line.split()[2]] += 1
    raise SystemExit(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="final DEF of each level")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT cap in percent of standard cells")
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.defs:
        flavours = collections.Counter()
        for master, count in count_masters(path).items():
            match = STANDARD_CELL.search(master)
            if match and not master.startswith(PHYSICAL_ONLY):
                flavours[match.group(1)] += count
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells if cells else 100.0
        passed = cells > 0 and share <= arguments.limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {path}: SLVT {flavours['SL']} of {cells} standard cells, "
              f"{share:.1f}% against at most {arguments.limit:g}% (LVT {flavours['L']}, RVT {flavours['R']})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
