#!/usr/bin/env python3
"""Holds a placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] != "{":
            settings[match.group(1)] = text[start:].split()[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        settings[match.group(1)] = text[start + 1:end].strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"the DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / scale if placed else None,
            "y": float(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for item in sections(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / scale if placed else None,
            "y": float(placed.group(3)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for item in sections(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for item in (match.group(1).split(";") if match else []):
        density = re.search(r"\+ PARTIAL (\S+)", item)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if "PLACEMENT" in item and rect:
            blockages.append({
                "density": float(density.group(1)) if density else 0.0,
                "box": [float(value) / scale for value in rect.groups()],
            })

    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD|NEW) (M\d+)", text.split("SPECIALNETS", 1)[-1]))
    special_layers |= set(re.findall(r"NEW (M\d+)", text.split("SPECIALNETS", 1)[-1]))
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "special_layers": special_layers}


def layer_number(name):
    return int(name.lstrip("M"))


# Boxes that only touch, within a nanometre of rounding, do not overlap.
def overlaps(first, second, tolerance=0.001):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


# A failure whose key stands in the pending list is printed as OPEN and does not fail the run.
class Report:
    def __init__(self, block, pending):
        self.block = block
        self.pending = pending
        self.failures = 0
        self.open = 0

    def check(self, name, passed, detail):
        key = f"{self.block}.floorplan.{name.replace(' ', '_')}"
        if passed:
            verdict = "PASS"
        elif key in self.pending:
            verdict = "OPEN"
            self.open += 1
        else:
            verdict = "FAIL"
            self.failures += 1
        print(f"{verdict} {name}: {detail}")


# Keys of the pending list: the first word of each row that is not a comment.
def read_pending(path):
    if not path:
        return set()
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def check_partition(design, settings, sizes, report):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = design["components"]
    macros = {name: item for name, item in components.items() if sizes.get(item["master"]) and item["master"] in settings["macro_columns"]}

    def box(item):
        width, height = sizes[item["master"]]
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [item["x"], item["y"], item["x"] + width, item["y"] + height]

    # OUTLINE AND UTILIZATION
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    target_ratio = float(settings["aspect_ratio"])
    report.check("outline", height > width and abs(ratio - target_ratio) <= 0.1 * target_ratio,
                 f"{width:.2f} x {height:.2f} um, height over width {ratio:.2f} against {target_ratio}")

    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in components.values() if item["master"] in sizes)
    missing = sorted({item["master"] for item in components.values() if item["master"] not in sizes})
    report.check("views", not missing, f"masters without a LEF size: {', '.join(missing) or 'none'}")
    utilization = used / core_area
    target = float(settings["utilization"])
    report.check("utilization", abs(utilization - target) <= 0.03,
                 f"{100 * utilization:.1f}% of the core (cells, taps and macros) against {100 * target:.0f}% +- 3 points")

    # MACROS
    orientation = {"MY": "FN", "MX": "FS", "R0": "N", "R180": "S"}.get(settings["macro_orientation"], settings["macro_orientation"])
    wrong = [name for name, item in macros.items() if item["orient"] != orientation]
    report.check("macro orientation", macros and not wrong,
                 f"{len(macros)} macros, {len(wrong)} not {orientation}" + (f": {', '.join(wrong)}" if wrong else ""))
    fixed = [name for name, item in macros.items() if item["status"] not in ("FIXED", "FIRM", "COVER")]
    report.check("macros fixed", not fixed, f"{len(fixed)} macros movable")

    expected_columns = [re.findall(r"(\S+) (\d+)", column) for column in re.findall(r"\{([^}]*)\}", settings["macro_columns"])]
    edges = sorted({round(box(item)[2], 2) for item in macros.values()})
    found_columns = [sorted(item["master"] for item in macros.values() if round(box(item)[2], 2) == edge) for edge in edges]
    wanted_columns = [sorted(master for master, count in column for _ in range(int(count))) for column in expected_columns]
    report.check("macro columns", found_columns == wanted_columns,
                 f"pin edges at x = {', '.join(f'{edge:.2f}' for edge in edges)} um, west to east")

    # KEEP-OUTS
    channel = float(settings["macro_channel"])
    halo = float(settings["macro_halo"])
    density = float(settings["channel_density"])
    cells = [(name, box(item)) for name, item in components.items()
             if name not in macros and item["x"] is not None and item["master"] in sizes]
    outer_edge = min(box(item)[2] for item in macros.values())
    intruders = []
    for name, macro in macros.items():
        edge = box(macro)
        keep_out = [edge[0] - halo, edge[1] - halo, edge[2] + halo, edge[3] + halo]
        intruders += [f"{cell} on {name}" for cell, cell_box in cells if overlaps(keep_out, cell_box)]
    intruders += [f"{cell} west of the outer pin edge" for cell, cell_box in cells if cell_box[0] < outer_edge]
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells on a macro, in its {halo} um halo or west of the outer pin edge"
                 + (f", first {intruders[0]}" if intruders else ""))

    for edge in edges:
        strip = [edge + halo, core[1], edge + channel, core[3]]
        rows_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        used_area = 0.0
        for cell, cell_box in cells:
            if overlaps(strip, cell_box) and not components[cell]["master"].startswith("TAPCELL"):
                used_area += (min(strip[2], cell_box[2]) - max(strip[0], cell_box[0])) * (cell_box[3] - cell_box[1])
        blocked = any(edge <= item["box"][0] and item["box"][2] <= edge + channel and item["density"] == density
                      for item in design["blockages"])
        share = 100 * used_area / rows_area
        report.check(f"channel at x = {edge:.2f}", blocked and share <= density + 10,
                     f"{share:.0f}% of the channel holds cells, blockage at {density:.0f}% {'present' if blocked else 'missing'}")

    # PINS
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_side = [name for name, pin in signal_pins.items() if pin["x"] is None or abs(pin["x"] - die[2]) > 0.5]
    report.check("pin side", signal_pins and not off_side,
                 f"{len(signal_pins)} signal pins, {len(off_side)} off the east edge" + (f", first {off_side[0]}" if off_side else ""))
    pin_layers = settings["pin_layers"].split()
    wrong_layer = [name for name, pin in signal_pins.items() if pin["layer"] not in pin_layers]
    report.check("pin layers", not wrong_layer, f"{len(wrong_layer)} pins not on {' or '.join(pin_layers)}")
    clock = signal_pins.get("clk")
    middle = (die[1] + die[3]) / 2
    report.check("clock pin", clock is not None and clock["y"] is not None and abs(clock["y"] - middle) <= 1.0,
                 f"clk at y = {clock['y'] if clock else None} um, middle {middle:.2f} um")

ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def check_top(design, settings, sizes, report):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    components = design["components"]
    master = settings["partition_master"]

    def box(item):
        width, height = sizes[item["master"]]
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [item["x"], item["y"], item["x"] + width, item["y"] + height]

    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))
    missing = sorted({item["master"] for item in components.values() if item["master"] not in sizes})
    report.check("views", not missing, f"masters without a LEF size: {', '.join(missing) or 'none'}")

    # PARTITIONS
    partitions = {}
    for name, item in components.items():
        number = re.search(r"(\d+)$", name)
        if item["master"] == master and fnmatch.fnmatch(name, settings["partition_pattern"]) and number:
            partitions[int(number.group(1))] = item
    pairs = len(partitions) // 2
    report.check("partitions", pairs > 0 and sorted(partitions) == list(range(2 * pairs)),
                 f"{len(partitions)} instances of {master}, numbered {sorted(partitions)}")
    if pairs == 0 or sorted(partitions) != list(range(2 * pairs)) or missing:
        return

    fixed = [f"u{index}" for index, item in partitions.items() if item["status"] not in ("FIXED", "FIRM", "COVER")]
    report.check("partitions fixed", not fixed, f"{len(fixed)} partitions movable")
    west = ORIENTATIONS.get(settings["west_orientation"], settings["west_orientation"])
    east = ORIENTATIONS.get(settings["east_orientation"], settings["east_orientation"])
    wrong = [f"{index} is {item['orient']}" for index, item in sorted(partitions.items())
             if item["orient"] != (east if index % 2 else west)]
    report.check("partition orientation", not wrong,
                 f"even partitions {west} on the west, odd {east} on the east" + (f"; {', '.join(wrong)}" if wrong else ""))

    boxes = {index: box(item) for index, item in partitions.items()}
    spine_west = max(boxes[index][2] for index in boxes if index % 2 == 0)
    spine_east = min(boxes[index][0] for index in boxes if index % 2 == 1)
    faults = []
    for pair in range(pairs):
        low, high = boxes[2 * pair], boxes[2 * pair + 1]
        if abs(low[1] - high[1]) > 0.001:
            faults.append(f"pair {pair} not level")
        if abs(low[2] - spine_west) > 0.001 or abs(high[0] - spine_east) > 0.001:
            faults.append(f"pair {pair} off the spine")
        if abs(low[0] - core[0]) > 0.001 or abs(high[2] - core[2]) > 0.001:
            faults.append(f"pair {pair} off the core's edges")
    report.check("pairs", not faults, f"{pairs} mirrored pairs along the spine" + (f"; {', '.join(faults)}" if faults else ""))

    spine = spine_east - spine_west
    target = float(settings["spine_width"])
    report.check("spine", abs(spine - target) <= float(settings["width_step"]),
                 f"{spine:.2f} um between the pin edges, {target} um planned")

    limit = float(settings["channel_limit"])
    order = [boxes[2 * pair] for pair in range(pairs)]
    channels = [boxes[2 * pair + 2 + side][1] - boxes[2 * pair + side][3] for pair in range(pairs - 1) for side in (0, 1)]
    report.check("channels", all(0 < channel <= limit for channel in channels),
                 f"{', '.join(f'{channel:.2f}' for channel in channels)} um between pairs from the foot, west and east, at most {limit}")

    foot = order[0][1] - core[1]
    north = core[3] - order[-1][3]
    report.check("foot and north end",
                 abs(foot - float(settings["foot_height"])) <= 2 and abs(north - float(settings["north_height"])) <= 2,
                 f"foot {foot:.2f} um, north end {north:.2f} um, against {settings['foot_height']} and {settings['north_height']}")

    halo = float(settings["partition_halo"])
    cells = [(name, box(item)) for name, item in components.items()
             if item["master"] != master and item["x"] is not None and item["master"] in sizes]
    intruders = []
    for index, edge in boxes.items():
        keep_out = [edge[0] - halo, edge[1] - halo, edge[2] + halo, edge[3] + halo]
        intruders += [f"{cell} on u{index}" for cell, cell_box in cells if overlaps(keep_out, cell_box)]
    for pair in range(pairs - 1):
        channel = [core[0], order[pair][3], core[2], order[pair + 1][1]]
        intruders += [f"{cell} in channel {pair}" for cell, cell_box in cells
                      if overlaps(channel, cell_box) and not overlaps([spine_west + halo, channel[1], spine_east - halo, channel[3]], cell_box)]
    report.check("partition keep-outs", not intruders,
                 f"{len(intruders)} cells on a partition, in its {halo} um halo or in a channel beside the spine"
                 + (f", first {intruders[0]}" if intruders else ""))

    mesh = {"M7", "M8", "M9"} - design["special_layers"]
    report.check("supply mesh", not mesh, "M7 straps and an M8 and M9 mesh" + (f", missing {', '.join(sorted(mesh))}" if mesh else ""))

    # PINS
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    sides = {"south": (settings["south_pins"].split(), die[1]), "north": (settings["north_pins"].split(), die[3])}
    faults = []
    for name, pin in signal_pins.items():
        side = [key for key, (patterns, _) in sides.items() if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
        if len(side) != 1:
            faults.append(f"{name} belongs to no edge")
            continue
        edge = sides[side[0]][1]
        if pin["x"] is None or abs(pin["y"] - edge) > 0.5 or not spine_west - 0.001 <= pin["x"] <= spine_east + 0.001:
            faults.append(f"{name} off the {side[0]} edge of the spine")
    report.check("pin sides", signal_pins and not faults,
                 f"{len(signal_pins)} signal pins on the spine's south and north ends" + (f", {len(faults)} off, first {faults[0]}" if faults else ""))
    pin_layers = settings["pin_layers"].split()
    wrong_layer = [name for name, pin in signal_pins.items() if pin["layer"] not in pin_layers]
    report.check("pin layers", not wrong_layer, f"{len(wrong_layer)} pins not on {' or '.join(pin_layers)}")
    clock = signal_pins.get("clk")
    middle = (spine_west + spine_east) / 2
    report.check("clock pin", clock is not None and clock["x"] is not None and abs(clock["x"] - middle) <= 1.0
                 and abs(clock["y"] - die[1]) <= 0.5 and clock["layer"] == settings["clock_pin_layer"],
                 f"clk at x = {clock['x'] if clock else None} um on {clock['layer'] if clock else None}, spine middle {middle:.2f} um")


def check_routing_layers(design, settings, limits, report):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    highest = max(layer_number(settings[key].split("-")[1]) for key in ("signal_layers", "clock_layers"))
    report.check("routing layers", highest <= layer_number(top_layer),
                 f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, limit {top_layer}")
    pins_above = [name for name, pin in design["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) > layer_number(top_layer)]
    report.check("signal pin layers", not pins_above, f"{len(pins_above)} signal pins above {top_layer}")
    grid_top = max((layer_number(layer) for layer in design["special_layers"]), default=0)
    report.check("grid layers", grid_top == layer_number(top_supply),
                 f"power grid up to M{grid_top}, limit {top_supply}")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check("supply pins", supply_layers == {top_supply}, f"supply pins on {', '.join(sorted(filter(None, supply_layers))) or 'nothing'}")

def check_scan(design, settings, report):
    components = design["components"]
    loads = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    # Spare flops stand outside the chains, with data, scan input and scan enable on their cluster's tie net.
    spares = {name for name, item in components.items() if item["master"].startswith("SDFH") and name.startswith("spare_c")}
    flops = {name for name, item in components.items() if item["master"].startswith("SDFH")} - spares
    partitions = {name for name, item in components.items() if item["master"] == settings.get("partition_master")}
    excluded = settings["scan_excluded"].split()

    # Repairs may put buffers or inverters between two flops of a chain: the walk passes through them.
    def next_stops(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append((instance, pin, inversions))
                elif pin == "SI" and instance in flops:
                    found.append((instance, pin, inversions))
                elif pin.startswith("scan_in") and instance in partitions:
                    found.append((instance, pin, inversions))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master):
                    output = net_of.get((instance, "Y"))
                    if output:
                        pending.append((output, inversions + ("INV" in master)))
        return found

    # The level's own chains come first among the scan ports.
    chains = int(settings["scan_chains"])
    ports = 0
    while ("PIN", f"scan_in[{ports}]") in net_of:
        ports += 1
    chained = set()
    lengths = []
    faults = []
    for index in range(min(chains, ports)):
        net = net_of[("PIN", f"scan_in[{index}]")]
        length = 0
        inversions = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {index} branches or stops after {length} flops")
                break
            instance, pin, through = stops[0]
            inversions += through + (instance != "PIN")
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {pin}")
                break
            if instance in partitions:
                faults.append(f"chain {index} enters the partition {instance}")
                break
            if instance in chained or any(fnmatch.fnmatch(instance, pattern) for pattern in excluded):
                faults.append(f"chain {index} reaches {instance} again or an excluded flop")
                break
            chained.add(instance)
            length += 1
            net = net_of.get((instance, "QN"))
        print(f"     chain {index}: {length} flops, {'inverting' if inversions % 2 else 'true'} from scan_in to scan_out")
        lengths.append(length)
    report.check("scan chains", len(lengths) == chains and not faults,
                 f"{len(lengths)} chains of {lengths} flops against {chains}" + (f"; {faults[0]}" if faults else ""))
    report.check("scan coverage", chained == flops and lengths and max(lengths) - min(lengths) <= 1,
                 f"{len(chained)} of {len(flops)} scan flops in chains")
    untied = sorted(name for name in spares
                    if any(net_of.get((name, pin)) != re.sub(r"_sdfh\w+$", "_low", name) for pin in ("D", "SI", "SE")))
    report.check("spare flops", not untied, f"{len(spares)} spare flops outside the chains, {len(untied)} with data or scan "
                 f"pins off their tie net" + (f", first {untied[0]}" if untied else ""))

    # The ports after the own chains pass the partitions' chains through, two to each partition in the
    # order of its number: scan_in[N] reaches the partition's scan_in and its scan_out returns to scan_out[N].
    faults = []
    passed = 0
    for index in range(chains, ports):
        stops = next_stops(net_of[("PIN", f"scan_in[{index}]")])
        if len(stops) != 1 or stops[0][0] not in partitions:
            faults.append(f"scan_in[{index}] reaches no single partition")
            continue
        instance, pin, _ = stops[0]
        chain = int(re.search(r"\[(\d+)\]", pin).group(1))
        number = int(re.search(r"(\d+)$", instance).group(1))
        if index != chains + 2 * number + chain:
            faults.append(f"scan_in[{index}] reaches {instance}/{pin}")
            continue
        returns = next_stops(net_of.get((instance, f"scan_out[{chain}]")))
        if [(stop[0], stop[1]) for stop in returns] != [("PIN", f"scan_out[{index}]")]:
            faults.append(f"{instance}/scan_out[{chain}] does not return to scan_out[{index}]")
            continue
        passed += 1
    report.check("partition chains", not faults and passed == 2 * len(partitions),
                 f"{passed} of {2 * len(partitions)} partition chains passed through" + (f"; {faults[0]}" if faults else ""))

    enable_loads = len(loads.get(net_of.get(("PIN", "scan_en")), [])) - 1
    report.check("scan enable", 0 < enable_loads <= 32, f"scan_en drives {enable_loads} loads directly, at most 32 behind its buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    report = Report(arguments.block, read_pending(arguments.pending))

    # A level with hardened partitions names their master in its settings.
    if "partition_master" in settings:
        check_top(design, settings, sizes, report)
    else:
        check_partition(design, settings, sizes, report)
    check_routing_layers(design, settings, limits, report)
    check_scan(design, settings, report)

    print(f"{arguments.block}: {report.failures} failed, {report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
