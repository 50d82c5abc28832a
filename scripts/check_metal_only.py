#!/usr/bin/env python3
"""Compares a change's layout with its base: the same cells in the same places, and the base layers unchanged."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from check_floorplan import sections


def read_components(path):
    text = open(path).read()
    components = {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", item)
        components[words[1]] = (words[2],) + (placed.groups() if placed else ("UNPLACED", None, None, None))
    pins = {}
    for item in sections(text, "PINS"):
        pins[item.split()[1]] = re.sub(r"\s+", " ", re.sub(r"\+ NET \S+", "", item))
    return components, pins


# Routing layers are the metals and the vias from V1 up, by the names of the kit's layer properties. Every
# other layer of the stream, V0 and the front-end layers among them, is a base layer.
def routing_layers(properties):
    layers = set()
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)\s*/\s*\d+\s+(\S+)", name)
        if match and re.fullmatch(r"M\d+|V[1-9]\d*", match.group(2)):
            layers.add(int(match.group(1)))
    if not layers:
        raise SystemExit(f"{properties}: no metal or via layer found")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--skip-cell", action="append", default=[], help="a cell whose inside is not compared")
    arguments = parser.parse_args()
    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    # CELLS
    base, base_pins = read_components(arguments.base_def)
    changed, changed_pins = read_components(arguments.def_file)
    removed = sorted(set(base) - set(changed))
    added = sorted(set(changed) - set(base))
    masters = sorted(name for name in set(base) & set(changed) if base[name][0] != changed[name][0])
    moved = sorted(name for name in set(base) & set(changed) if base[name][1:] != changed[name][1:])
    check("cells", not removed and not added, f"{len(base)} in the base, {len(added)} added, {len(removed)} removed"
          + "".join(f", {kind} {names[0]}" for kind, names in (("first added", added), ("first removed", removed)) if names))
    check("masters", not masters, f"{len(masters)} cells of another master"
          + (f", first {masters[0]}: {base[masters[0]][0]} -> {changed[masters[0]][0]}" if masters else ""))
    check("places", not moved, f"{len(moved)} cells moved, turned or of another status"
          + (f", first {moved[0]}: {base[moved[0]][1:]} -> {changed[moved[0]][1:]}" if moved else ""))
    pins_changed = sorted(name for name in set(base_pins) | set(changed_pins) if base_pins.get(name) != changed_pins.get(name))
    check("pins", not pins_changed, f"{len(base_pins)} pins, {len(pins_changed)} changed"
          + (f", first {pins_changed[0]}" if pins_changed else ""))

    # BASE LAYERS
    # Every shape of every base layer, flattened through the cell hierarchy, in one stream and not in the other.
    routing = routing_layers(arguments.layer_properties)
    streams = []
    for path in (arguments.base_gds, arguments.gds):
        layout = db.Layout()
        layout.read(path)
        streams.append(layout)
    base_layout, changed_layout = streams
    layers = sorted({(info.layer, info.datatype) for layout in streams for info in layout.layer_infos()
                     if info.layer not in routing})
    differing = []
    shapes = 0
    for layer, datatype in layers:
        regions = []
        for layout in streams:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                continue
            shapes_in = layout.top_cell().begin_shapes_rec(index)
            for name in arguments.skip_cell:
                cell = layout.cell(name)
                if cell is None:
                    raise SystemExit(f"{name} is not a cell of the stream")
                shapes_in.unselect_cells(name)
            region = db.Region(shapes_in)
            regions.append(region)
        shapes += regions[0].count()
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            box = difference.bbox()
            differing.append(f"{layer}/{datatype} ({difference.count()} shapes, first near "
                             f"{box.left * base_layout.dbu:.2f} {box.bottom * base_layout.dbu:.2f} um)")
    check("base layers", not differing and bool(layers),
          f"{len(layers)} layers below the first metal, {shapes} shapes in the base, "
          f"{len(differing)} layers differ" + (f": {'; '.join(differing[:5])}" if differing else "")
          + (f"; inside {', '.join(arguments.skip_cell)} not compared" if arguments.skip_cell else ""))
    print(f"compared: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
    print(f"{arguments.block}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
