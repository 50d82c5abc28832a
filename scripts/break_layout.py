#!/usr/bin/env python3
"""Writes a copy of a layout's DEF and GDS with one cell moved by a site, or of another master."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="instance name in the DEF")
    parser.add_argument("--move", type=int, default=0, help="database units to the east")
    parser.add_argument("--master", help="the master that the cell takes")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-gds", required=True)
    arguments = parser.parse_args()

    # DEF
    text = open(arguments.def_file).read()
    pattern = re.compile(rf"^(\s+- {re.escape(arguments.cell)} )(\S+)( \+ \w+ \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"{arguments.cell} is not a placed component of {arguments.def_file}")
    master = match.group(2)
    x, y = int(match.group(4)), int(match.group(5))
    new_master = arguments.master or master
    replacement = f"{match.group(1)}{new_master}{match.group(3)}{x + arguments.move} {y}{match.group(6)}"
    open(arguments.out_def, "w").write(text[:match.start()] + replacement + text[match.end():])

    # GDS
    # The DEF's place is the lower left corner of the cell's row, where the stream's instance box starts on
    # the left. Implants reach a little beyond the row, so the box's middle is matched to the row's within
    # a third of the row height.
    layout = db.Layout()
    layout.read(arguments.gds)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    row_height = 0.27
    left = round(x / scale / layout.dbu)
    middle = (y / scale + row_height / 2) / layout.dbu
    top = layout.top_cell()
    found = [instance for instance in top.each_inst()
             if instance.cell.name == master and instance.bbox().left == left
             and abs(instance.bbox().center().y - middle) < row_height / 3 / layout.dbu]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} instances of {master} at {x} {y} in {arguments.gds}")
    instance = found[0]
    if arguments.master:
        target = layout.cell(arguments.master)
        if target is None:
            raise SystemExit(f"{arguments.master} is not a cell of {arguments.gds}")
        instance.cell_index = target.cell_index()
    if arguments.move:
        instance.transform(db.Trans(round(arguments.move / scale / layout.dbu), 0))
    layout.write(arguments.out_gds)
    print(f"{arguments.cell}: {master} at {x} {y} written as {new_master} at {x + arguments.move} {y}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
