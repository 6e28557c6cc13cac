#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict

# Targets
UTILIZATION_PCT = {"base": 60.0, "revision": 66.0}
CHAIN_LIMIT = 2500
CHAIN_PLAN = 2000
TOP_LAYER = {"obj_tile": "M6", "spectral": "M6", "epie_engine": "M7"}
MACRO_HALO_UM = 2.0
PIN_CHANNEL_UM = 26.0
PARTITION_CHANNEL_UM = 12.0
REVISION_CUT_UM = 18.9
BASE_HEIGHT_UM = {"obj_tile": 204.0, "spectral": 204.0, "epie_engine": 236.0}
HUB_END_UM = {"obj_tile": 60.0, "spectral": 140.0}
SCAN_MASTERS = re.compile(r"^SDFH")
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")
PARTITION_PLACES = [
    ("obj_tile", 12.0, "FN"),
    ("obj_tile", 264.0, "FN"),
    ("spectral", 592.0, "N"),
    ("obj_tile", 1014.384, "N"),
    ("obj_tile", 1266.384, "N"),
]
HUB_X = (516.0, 580.0)
SPECTRAL_X = (592.0, 1002.384)


def read_lef(paths):
    """Macro sizes, classes and the box of the signal pins of block macros."""
    macros = {}
    layers = []
    for path in paths:
        name = None
        pin = None
        use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2 and words[1] not in layers:
                layers.append(words[1])
            elif words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": words[0], "pins": None}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif name and pin and words[0] == "USE":
                use = words[1]
            elif name and pin and words[0] == "RECT" and use == "SIGNAL":
                box = [float(value) for value in words[1:5]]
                old = macros[name]["pins"]
                if old:
                    box = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
                macros[name]["pins"] = box
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, layers


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF."""
    design = {"die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "wire_layers": set()}
    units = 1000.0
    section = None
    entry = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]) / units, float(words[4]) / units,
                                       int(words[7]), float(words[11]) / units))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        entry += " " + line.strip()
        if not entry.rstrip().endswith(";"):
            continue
        text, entry = entry.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, float(x) / units, float(y) / units, orient)
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            if layer and place:
                x = (float(place.group(1)) + (float(layer.group(2)) + float(layer.group(4))) / 2) / units
                y = (float(place.group(2)) + (float(layer.group(3)) + float(layer.group(5))) / 2) / units
                design["pins"].setdefault(name, (layer.group(1), x, y, use.group(1) if use else "SIGNAL"))
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
                design["wire_layers"].add(layer)
    return design


def macro_box(design, macros, name):
    master, x, y, orient = design["components"][name]
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(macros, master, orient):
    """Edge of the placed macro on which its signal pins lie."""
    width, height = macros[master]["size"]
    box = macros[master]["pins"]
    centre = ((box[0] + box[2]) / 2 - width / 2, (box[1] + box[3]) / 2 - height / 2)
    if abs(centre[0]) / width >= abs(centre[1]) / height:
        side = "west" if centre[0] < 0 else "east"
    else:
        side = "south" if centre[1] < 0 else "north"
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient in ("FN", "S"):
        side = flip_x.get(side, side)
    if orient in ("FS", "S"):
        side = flip_y.get(side, side)
    return side


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {text}")
        if not passed:
            self.failed += 1


def check_utilization(report, design, macros, outline, limit):
    xs = [row[1] for row in design["rows"]] + [row[1] + row[3] * row[4] for row in design["rows"]]
    ys = [row[2] for row in design["rows"]]
    row_height = macros[design["rows"][0][0]]["size"][1]
    core_area = (max(xs) - min(xs)) * (max(ys) + row_height - min(ys))
    used = 0.0
    for master, _, _, _ in design["components"].values():
        if macros.get(master, {}).get("class") in ("CORE", "BLOCK") and not master.startswith(("FILLER", "DECAP")):
            width, height = macros[master]["size"]
            used += width * height
    share = 100.0 * used / core_area
    target = f"against {limit:.1f}% for the {outline} outline" if limit else "reported only"
    report.check("utilization", not limit or share <= limit, f"{share:.2f}% of a {core_area:.0f} um2 core, {target}")


def check_keepouts(report, design, macros, blocks, level, outline):
    bad = []
    boxes = [(name, macro_box(design, macros, name)) for name in blocks]
    for name, (master, x, y, orient) in design["components"].items():
        if name in blocks or master not in macros:
            continue
        width, height = macros[master]["size"]
        for block, box in boxes:
            if (x < box[2] + MACRO_HALO_UM and x + width > box[0] - MACRO_HALO_UM
                    and y < box[3] + MACRO_HALO_UM and y + height > box[1] - MACRO_HALO_UM):
                bad.append(f"{name} at {block}")
                break
    report.check("keep-outs", not bad,
                 f"{len(bad)} cells within {MACRO_HALO_UM} um of a macro" + (f", such as {bad[0]}" if bad else ""))
    die = design["die"]
    height = BASE_HEIGHT_UM[level] - (REVISION_CUT_UM if outline == "revision" else 0.0)
    outside = [name for name, (master, x, y, _) in design["components"].items()
               if master in macros and y + macros[master]["size"][1] > height + 1e-3]
    report.check("outline", abs(die[3] - height) < 1e-3 and not outside,
                 f"die {die[2]:.3f} x {die[3]:.3f} um against a height of {height:.3f} um, {len(outside)} cells above it")


def check_macros(report, design, macros, blocks, level):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    srams = [name for name in blocks if design["components"][name][0].startswith("fakeram")]
    boxes = {name: macro_box(design, macros, name) for name in blocks}
    bad = []
    for name in srams:
        master, x, y, orient = design["components"][name]
        box = boxes[name]
        upper = (box[1] + box[3]) / 2 > middle
        if level != "epie_engine" and upper != (orient in ("FS", "S")):
            bad.append(f"{name} is {orient} in the {'upper' if upper else 'lower'} row")
            continue
        side = pin_side(macros, master, orient)
        edge = box[0] if side == "west" else box[2]
        gap = math.inf
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            if side == "west" and other_box[2] <= box[0] + 1e-3:
                gap = min(gap, edge - other_box[2])
            if side == "east" and other_box[0] >= box[2] - 1e-3:
                gap = min(gap, other_box[0] - edge)
        if gap < PIN_CHANNEL_UM - 1e-3:
            bad.append(f"{name} ({orient}) has pins {side} into {gap:.2f} um")
    report.check("macro orientation", not bad,
                 f"{len(srams)} SRAMs, pins of each into a channel of {PIN_CHANNEL_UM} um or more"
                 + (f"; {len(bad)} not, such as {bad[0]}" if bad else ""))

    if level != "epie_engine":
        return
    bad = []
    partitions = sorted((entry[1], name) for name, entry in design["components"].items()
                        if entry[0] in ("obj_tile", "spectral"))
    if len(partitions) != len(PARTITION_PLACES):
        bad.append(f"{len(partitions)} partitions placed")
    for (placed_x, name), (master, x, orient) in zip(partitions, PARTITION_PLACES):
        placed_master, _, _, placed_orient = design["components"][name]
        if placed_master != master or abs(placed_x - x) > 0.05 or placed_orient != orient:
            bad.append(f"{name} ({placed_master}) at {placed_x:.3f} {placed_orient}")
    report.check("partition places", not bad,
                 "five partitions at their planned x and orientation" if not bad else "; ".join(bad))
    spans = sorted(macro_box(design, macros, name) for _, name in partitions)
    gaps = [right[0] - left[2] for left, right in zip(spans, spans[1:])]
    wide = [gap for gap in gaps if gap > PARTITION_CHANNEL_UM + 1e-3 and gap < 60.0]
    report.check("channels", not wide,
                 f"channels of {', '.join(f'{gap:.3f}' for gap in gaps)} um between partitions, "
                 f"{PARTITION_CHANNEL_UM} at most (the hub excepted)")


def expected_side(level, pin, die):
    """Edge and x range for a signal pin of the level; no range on the west edge."""
    if level == "obj_tile":
        return "south", (die[0], die[0] + HUB_END_UM[level])
    if level == "spectral":
        if pin.startswith("amp_"):
            return "north", (die[0], die[2])
        return "south", (die[0], die[0] + HUB_END_UM[level])
    if pin.startswith("amp_"):
        return "north", SPECTRAL_X
    if pin.startswith("pos_"):
        return "north", HUB_X
    if pin.startswith(("objin_", "objout_")):
        return "south", HUB_X
    return "west", None


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, level):
    die = design["die"]
    bad = []
    count = 0
    for pin, (layer, x, y, use) in design["pins"].items():
        if use != "SIGNAL" and use != "CLOCK":
            continue
        count += 1
        side, span = expected_side(level, pin, die)
        edge = edge_of(die, x, y)
        if edge != side or (span and not span[0] - 1e-3 <= x <= span[1] + 1e-3):
            bad.append(f"{pin} on the {edge} edge at ({x:.3f}, {y:.3f})")
    report.check("pin sides", not bad,
                 f"{count} signal pins on their planned edges" + (f"; {len(bad)} not, such as {bad[0]}" if bad else ""))


def check_chains(report, design, limit):
    """Traces each chain from scan_in through SI pins and buffers to scan_out."""
    masters = {name: entry[0] for name, entry in design["components"].items()}
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
    loads = design["nets"]

    def next_stop(net, seen):
        """The scan flop whose SI the net reaches through buffers, or the scan_out pin."""
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                master = masters.get(instance, "")
                if pin == "SI" and SCAN_MASTERS.match(master):
                    return ("flop", instance)
                if BUFFER_MASTERS.match(master) and pin == "A":
                    out = net_of.get((instance, "Y"))
                    if out:
                        queue.append(out)
        return None

    lengths = {}
    bad = []
    for pin in sorted(design["pins"], key=lambda name: [int(part) if part.isdigit() else part
                                                        for part in re.split(r"(\d+)", name)]):
        if not pin.startswith("scan_in"):
            continue
        net = net_of.get(("PIN", pin))
        count = 0
        seen = set()
        stop = next_stop(net, seen) if net else None
        while stop and stop[0] == "flop":
            count += 1
            stop = next_stop(net_of.get((stop[1], "QN")), seen)
        if not stop or stop[0] != "port":
            if count == 0:
                continue
            bad.append(f"{pin} ends after {count} flops without a scan_out")
            continue
        lengths[pin] = count
    scan_flops = sum(1 for master in masters.values() if SCAN_MASTERS.match(master))
    chained = sum(lengths.values())
    longest = max(lengths.values(), default=0)
    if chained != scan_flops:
        bad.append(f"{scan_flops - chained} of {scan_flops} scan flops are in no chain")
    if longest > limit:
        bad.append(f"a chain of {longest} flops")
    note = f" (plan {CHAIN_PLAN})" if longest > CHAIN_PLAN else ""
    report.check("scan chains", not bad and bool(lengths),
                 f"{len(lengths)} chains, {chained} flops, the longest {longest} against {limit}{note}"
                 + (f"; {'; '.join(bad)}" if bad else ""))


def check_layers(report, design, layers, level, flow_layers):
    top = TOP_LAYER[level]
    allowed = layers[:layers.index(top) + 1] if top in layers else []
    used = {entry[0] for entry in design["pins"].values() if entry[3] in ("SIGNAL", "CLOCK")} | design["wire_layers"]
    above = sorted(layer for layer in used if layer not in allowed)
    setting = flow_layers.split("-")[-1] if flow_layers else None
    report.check("routing layers", not above and setting == top,
                 f"signal pins and wires on {', '.join(sorted(used))}; the flow routes up to {setting}, "
                 f"the target is {top}")


def check_revision_pins(report, design, base):
    moved = []
    for pin, (layer, x, y, use) in base["pins"].items():
        if use not in ("SIGNAL", "CLOCK"):
            continue
        if pin not in design["pins"]:
            moved.append(f"{pin} missing")
            continue
        new = design["pins"][pin]
        side = edge_of(base["die"], x, y)
        if side == "north":
            same = abs(new[1] - x) < 1e-3 and edge_of(design["die"], new[1], new[2]) == "north"
        else:
            same = new[0] == layer and abs(new[1] - x) < 1e-3 and abs(new[2] - y) < 1e-3
        if not same:
            moved.append(f"{pin} from ({x:.3f}, {y:.3f}) to ({new[1]:.3f}, {new[2]:.3f})")
    north = lambda pins, die: [name for name, entry in sorted(pins.items(), key=lambda item: item[1][1])
                               if entry[3] in ("SIGNAL", "CLOCK") and edge_of(die, entry[1], entry[2]) == "north"]
    same_order = north(base["pins"], base["die"]) == north(design["pins"], design["die"])
    report.check("revision pins", not moved and same_order,
                 "west and south pins as in the base, north pins at their x and in their order"
                 if not moved and same_order else f"{len(moved)} moved, such as {moved[:1]}; north order kept: {same_order}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--outline", required=True, choices=sorted(UTILIZATION_PCT))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base", help="DEF of the base outline, to compare the revision's pins with")
    parser.add_argument("--routing-layers", default="", help="the flow's signal layer range, as M2-M6")
    parser.add_argument("--max-utilization", type=float, help="utilization limit in percent, in place of the target")
    parser.add_argument("--max-chain", type=int, default=CHAIN_LIMIT, help="longest scan chain allowed")
    args = parser.parse_args()

    macros, layers = read_lef(args.lef)
    design = read_def(args.def_file)
    blocks = [name for name, entry in design["components"].items()
              if macros.get(entry[0], {}).get("class") == "BLOCK"]
    report = Report()
    limit = UTILIZATION_PCT[args.outline] if args.level != "epie_engine" else None
    if args.max_utilization is not None:
        limit = args.max_utilization
    check_utilization(report, design, macros, args.outline, limit)
    check_keepouts(report, design, macros, blocks, args.level, args.outline)
    check_macros(report, design, macros, blocks, args.level)
    check_pins(report, design, args.level)
    check_chains(report, design, args.max_chain)
    check_layers(report, design, layers, args.level, args.routing_layers)
    if args.base:
        check_revision_pins(report, design, read_def(args.base))
    print(f"{'FAIL' if report.failed else 'PASS'}  {args.level} {args.outline}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
