#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left

# tolerances
# Each arc must equal sign-off's figure for its port, mode and corner within half a picosecond, and never be kinder.
TIMING_PS = 0.5
# The views print 10 fs, rounded away from the kinder side.
PRINT_PS = 0.0005
# Both LEF and database are on a 1 nm grid.
PIN_UM = 0.001
# Both SDC sessions time the same cells and parasitics, so only write_sdc's rounding to 0.1 fs may separate them.
SLACK_PS = 0.01

SECTIONS = ("timing", "pins", "release", "sdc")


class Unreadable(Exception):
    pass


def port_group(port):
    name = re.sub(r"\[\d+\]$", "", port)
    match = re.match(r"(in_b\d|out_b\d)_", name)
    if match:
        return match.group(1) + "_*"
    if name.startswith("apb_p"):
        return "apb_p*"
    return name


def read_tsv(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if len(lines) < 2:
        raise Unreadable(f"{path}: no rows")
    header = lines[0]
    return [dict(zip(header, line)) for line in lines[1:]]


# Liberty

TYPES = {"setup_rising": ("setup", "rising"), "setup_falling": ("setup", "falling"),
         "hold_rising": ("hold", "rising"), "hold_falling": ("hold", "falling"),
         "rising_edge": ("output", "rising"), "falling_edge": ("output", "falling"),
         "min_clock_tree_path": ("min_clock_tree", "-"), "max_clock_tree_path": ("max_clock_tree", "-")}
# The direction in which a larger figure is the stricter: setup and hold constraints and the latest clock-to-output grow, the earliest shrinks. Insertion is held both ways.
STRICTER = {"setup": 1, "hold": 1, "clock_to_output": 1, "min_clock_to_output": -1, "max_clock_tree": 0, "min_clock_tree": 0}


def read_liberty(path):
    """Every arc's tables by port, related clock pin, check, clock edge and data edge, and each pin's capacitance."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        raise Unreadable(f"{path}: time unit is not 1ps")
    if not re.search(r"capacitive_load_unit\s*\(1,\s*fF\)", text):
        raise Unreadable(f"{path}: capacitance unit is not 1fF")

    arcs = {}
    capacitance = {}
    groups = []
    port = None
    timing = None
    for line in text.splitlines():
        line = line.strip()
        if line.endswith("{"):
            name = re.match(r"(\w+)", line).group(1)
            groups.append(name)
            if match := re.match(r'pin\("([^"]+)"\)', line):
                port = match.group(1)
                capacitance[port] = 0.0
            elif name == "bus":
                port = None
            elif name == "timing":
                timing = {"tables": {}}
            elif timing is not None:
                timing["tables"][name] = {}
        elif line == "}":
            if groups.pop() == "timing":
                add_arc(arcs, port, timing, path)
                timing = None
        elif timing is not None and groups[-1] in timing["tables"]:
            if match := re.match(r'(index_1|values)\("([^"]*)"\)', line):
                timing["tables"][groups[-1]][match.group(1)] = [float(value) for value in match.group(2).split(",")]
        elif timing is not None and (match := re.match(r'(\w+)\s*:\s*"?([^";]+)"?;', line)):
            timing[match.group(1)] = match.group(2)
        elif port and groups and groups[-1] == "pin" and (match := re.match(r"capacitance\s*:\s*([-\d.eE]+)", line)):
            capacitance[port] = float(match.group(1))
    if not arcs:
        raise Unreadable(f"{path}: no port arcs")
    return arcs, capacitance


def add_arc(arcs, port, timing, path):
    kind = timing.get("timing_type", "")
    if kind not in TYPES:
        raise Unreadable(f"{path}: timing type {kind or 'none'} of {port}")
    check, clock_edge = TYPES[kind]
    related = timing.get("related_pin", port)
    for name, table in timing["tables"].items():
        if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            edge = "rise" if "rise" in name else "fall"
            arcs[(port, related, check, clock_edge, edge)] = table


def at_load(table, load):
    """The table at a load, interpolated along it as a timer does."""
    index, values = table.get("index_1"), table["values"]
    if not index or len(index) == 1:
        return values[0]
    at = min(max(bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def compare_timing(corner, mode, liberty_path, signoff_path, rows, failures):
    arcs, capacitance = read_liberty(liberty_path)
    where = f"timing {mode} {corner}"
    # A slow view's clock-to-output arcs stand for the latest arrival, a fast view's for the earliest.
    output_check = "clock_to_output" if corner == "ss" else "min_clock_to_output"
    clocks = {}
    measured = {}
    for row in read_tsv(signoff_path):
        if row["check"] in ("min_clock_tree", "max_clock_tree"):
            clocks[row["clock"]] = row["port"]
        if row["check"] in ("clock_to_output", "min_clock_to_output") and row["check"] != output_check:
            continue
        measured.setdefault((row["port"], row["clock"], row["check"], row["clock_edge"], row["edge"]), []).append(row)
    expected = set()
    worst = {}
    for (port, clock, check, clock_edge, edge), found in sorted(measured.items()):
        related = clocks.get(clock)
        key = (port, port if check.endswith("clock_tree") else related, "output" if check == output_check else check, clock_edge, edge)
        expected.add(key)
        if key not in arcs:
            failures.append(f"{where}: {check} {edge} of {port} against {clock} is missing in the view")
            continue
        for row in found:
            signoff = float(row["figure_ps"])
            load = capacitance.get(port, 0.0) + float(row["load_ff"]) if row["load_ff"] not in ("", "-") else 0.0
            view = at_load(arcs[key], load)
            difference = view - signoff
            kinder = STRICTER[check] * difference < -PRINT_PS
            at = f" at {float(row['load_ff']):.2f} fF" if row["load_ff"] not in ("", "-") else ""
            if abs(difference) > TIMING_PS or kinder:
                failures.append(f"{where}: {check} {edge} of {port} against {clock}{at} is {view:.2f} ps in the view and {signoff:.2f} ps at sign-off"
                                + (", kinder" if kinder else ""))
            group = (check, port_group(port), clock)
            if group not in worst or abs(difference) > abs(worst[group][3]):
                worst[group] = (port, view, signoff, difference, len(found))
    for key in sorted(set(arcs) - expected):
        port, related, check, clock_edge, edge = key
        failures.append(f"{where}: the view has {check} {edge} of {port} against {related}, which sign-off does not time")
    for (check, group, clock), (port, view, signoff, difference, points) in sorted(worst.items()):
        rows.append((f"{check} ({clock})", f"{mode} {group}", port, corner.upper(), f"{view:.2f}", f"{signoff:.2f}",
                     f"{difference:+.2f}", f"{TIMING_PS}", abs(difference) <= TIMING_PS))


# LEF and database pins

def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin is not None:
            pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and in_obstruction:
            in_obstruction = False
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no pins")
    return size, pins, obstructions


def read_pins(path):
    die = None
    ports = {}
    straps = {}
    for row in read_tsv(path):
        box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if row["kind"] == "die":
            die = box
        elif row["kind"] == "port":
            ports.setdefault(row["name"], []).append((row["layer"], box))
        elif row["kind"] == "strap":
            straps.setdefault(row["name"], []).append((row["layer"], box))
    if die is None or not ports:
        raise Unreadable(f"{path}: no die area or no ports")
    origin = die[:2]
    shift = lambda shapes: [(layer, (x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1])) for layer, (x0, y0, x1, y1) in shapes]
    size = (die[2] - die[0], die[3] - die[1])
    return size, {name: shift(shapes) for name, shapes in ports.items()}, {name: shift(shapes) for name, shapes in straps.items()}


def side(box, size):
    x0, y0, x1, y1 = box
    sides = [name for name, touches in (("west", x0 <= PIN_UM), ("east", x1 >= size[0] - PIN_UM),
                                        ("south", y0 <= PIN_UM), ("north", y1 >= size[1] - PIN_UM)) if touches]
    return "/".join(sides) or "inside"


def rounded(shapes):
    return sorted((layer, tuple(round(value / PIN_UM) for value in box)) for layer, box in shapes)


def compare_pins(lef_path, pins_path, rows, failures):
    lef_size, lef_pins, obstructions = read_lef(lef_path)
    die_size, ports, straps = read_pins(pins_path)
    if max(abs(a - b) for a, b in zip(lef_size, die_size)) > PIN_UM:
        failures.append(f"pins: the LEF's size {lef_size} differs from the die {die_size}")

    worst = {}
    for name in sorted(set(ports) | set(lef_pins)):
        if name not in ports or name not in lef_pins:
            failures.append(f"pins: {name} is missing in the {'database' if name not in ports else 'LEF'}")
            continue
        if name in straps:
            expected = rounded(ports[name] + straps[name])
            found = rounded(lef_pins[name])
            layers = sorted({layer for layer, _ in lef_pins[name]})
            good = expected == found and {"M8", "M9"} <= set(layers)
            if not good:
                failures.append(f"pins: supply {name} has {len(found)} shapes on {' '.join(layers)} in the LEF, {len(expected)} in the database")
            rows.append(("supply pin", name, name, "-", f"{len(found)} on {' '.join(layers)}", f"{len(expected)}", "-", "exact", good))
            continue
        (lef_layer, lef_box), (db_layer, db_box) = lef_pins[name][0], ports[name][0]
        lef_side, db_side = side(lef_box, lef_size), side(db_box, die_size)
        if len(lef_pins[name]) != len(ports[name]) or lef_layer != db_layer or lef_side != db_side:
            failures.append(f"pins: {name} is on the {lef_side} edge on {lef_layer} in the LEF and on the {db_side} edge on {db_layer} in the database")
            rows.append(("pin", port_group(name), name, "-", f"{lef_side} {lef_layer}", f"{db_side} {db_layer}", "-", "same", False))
            continue
        distance = max(abs((a0 + a1) - (b0 + b1)) / 2 for a0, a1, b0, b1 in
                       ((lef_box[0], lef_box[2], db_box[0], db_box[2]), (lef_box[1], lef_box[3], db_box[1], db_box[3])))
        if distance > PIN_UM:
            failures.append(f"pins: {name} is {distance:.3f} um from its database position")
        group = port_group(name)
        if group not in worst or distance > worst[group][0]:
            worst[group] = (distance, name, f"{lef_side} {lef_layer}", f"{db_side} {db_layer}")
    for group, (distance, name, lef_place, db_place) in sorted(worst.items()):
        rows.append(("pin position", group, name, "-", lef_place, db_place, f"{distance:.3f} um", f"{PIN_UM} um", distance <= PIN_UM))

    routed = {f"M{number}" for number in range(1, 10)}
    good = routed <= obstructions
    if not good:
        failures.append(f"pins: the LEF obstructs only {' '.join(sorted(obstructions)) or 'nothing'}")
    rows.append(("obstruction", "M1 to M9", "-", "-", f"{len(obstructions & routed)} layers", "9 layers", "-", "all", good))


# LEF pins against release 1.0

def pin_change(shapes, release_shapes, size, release_size):
    """The first way a pin differs from its release 1.0 shapes, if any, and the largest shift of a shape's centre."""
    if len(shapes) != len(release_shapes):
        return f"has {len(shapes)} shapes in the LEF and {len(release_shapes)} in release 1.0", 0.0
    where = lambda box, size: "inside the outline" if side(box, size) == "inside" else f"on the {side(box, size)} edge"
    change, shift = None, 0.0
    for (layer, box), (release_layer, release_box) in zip(sorted(shapes), sorted(release_shapes)):
        width, height = round((box[2] - box[0]) / PIN_UM), round((box[3] - box[1]) / PIN_UM)
        release_width, release_height = round((release_box[2] - release_box[0]) / PIN_UM), round((release_box[3] - release_box[1]) / PIN_UM)
        distance = max(abs((a0 + a1) - (b0 + b1)) / 2 for a0, a1, b0, b1 in
                       ((box[0], box[2], release_box[0], release_box[2]), (box[1], box[3], release_box[1], release_box[3])))
        shift = max(shift, distance)
        if change:
            continue
        if layer != release_layer:
            change = f"is on {layer} in the LEF and on {release_layer} in release 1.0"
        elif side(box, size) != side(release_box, release_size):
            change = f"is {where(box, size)} in the LEF and {where(release_box, release_size)} in release 1.0"
        elif (width, height) != (release_width, release_height):
            change = f"is {width * PIN_UM:.3f} x {height * PIN_UM:.3f} um in the LEF and {release_width * PIN_UM:.3f} x {release_height * PIN_UM:.3f} um in release 1.0"
        elif distance > PIN_UM / 2:
            change = f"moved {distance:.3f} um from its release 1.0 position"
    return change, shift


def compare_release(lef_path, release_path, rows, failures):
    size, pins, _ = read_lef(lef_path)
    release_size, release_pins, _ = read_lef(release_path)
    if max(abs(a - b) for a, b in zip(size, release_size)) > PIN_UM / 2:
        failures.append(f"release: the LEF's size {size} differs from release 1.0's {release_size}")

    groups = {}
    for name in sorted(set(pins) | set(release_pins)):
        group = groups.setdefault(port_group(name), {"pins": [0, 0], "release": [0, 0], "worst": None, "good": True})
        for key, found in (("pins", pins), ("release", release_pins)):
            if name in found:
                group[key][0] += 1
                group[key][1] += len(found[name])
        if name not in pins:
            change, shift = "is missing in the LEF", 0.0
        elif name not in release_pins:
            change, shift = "is new, release 1.0 has no such pin", 0.0
        else:
            change, shift = pin_change(pins[name], release_pins[name], size, release_size)
        if change:
            failures.append(f"release: {name} {change}")
            group["good"] = False
        # a changed pin is named before the largest shift
        if group["worst"] is None or (bool(change), shift) > group["worst"][:2]:
            group["worst"] = (bool(change), shift, name)
    count = lambda pins, shapes: f"{pins} pin{'s' * (pins != 1)}" + (f", {shapes} shapes" if shapes != pins else "")
    for name, group in sorted(groups.items()):
        _, shift, port = group["worst"]
        rows.append(("pin against 1.0", name, port, "-", count(*group["pins"]), count(*group["release"]),
                     f"{shift:.3f} um", "exact", group["good"]))


# delivered SDC

def compare_sdc(mode, sdc_path, source_path, delivered_path, rows, failures):
    try:
        text = open(sdc_path).read()
    except OSError as error:
        raise Unreadable(f"{sdc_path}: {error.strerror}")
    helpers = re.findall(r"^\s*source\b.*$|\b(?:at_mean_arrival|mean_clock_arrival)\b", text, re.MULTILINE)
    if helpers:
        failures.append(f"sdc {mode}: {sdc_path} still calls {helpers[0].strip()}")
    rows.append(("stands alone", mode, sdc_path.rsplit("/", 1)[-1], "-", f"{len(helpers)} calls", "0 calls", "-", "none", not helpers))

    source = {(row["port"], row["corner"]): row for row in read_tsv(source_path)}
    delivered = {(row["port"], row["corner"]): row for row in read_tsv(delivered_path)}
    worst = {}
    for key in sorted(set(source) | set(delivered)):
        port, corner = key
        for check in ("setup_ps", "hold_ps"):
            if key not in source or key not in delivered:
                failures.append(f"sdc {mode}: {port} at {corner} is missing in the {'source' if key not in source else 'delivered'} session")
                break
            theirs, ours = source[key][check], delivered[key][check]
            if "-" in (theirs, ours):
                if theirs != ours:
                    failures.append(f"sdc {mode}: {check[:-3]} of {port} at {corner} is {ours} with the delivered SDC and {theirs} with the source")
                continue
            difference = float(ours) - float(theirs)
            if abs(difference) > SLACK_PS:
                failures.append(f"sdc {mode}: {check[:-3]} slack of {port} at {corner} is {float(ours):.3f} ps delivered and {float(theirs):.3f} ps from the source")
            group = (check[:-3], corner)
            if group not in worst or abs(difference) > abs(worst[group][3]):
                worst[group] = (port, float(ours), float(theirs), difference)
    if not worst:
        raise Unreadable(f"{source_path}: no port slacks")
    ports = len({port for port, _ in source})
    for (check, corner), (port, ours, theirs, difference) in sorted(worst.items()):
        rows.append((f"{check} slack", f"{mode}, {ports} ports", port, corner.upper(), f"{ours:.3f}", f"{theirs:.3f}",
                     f"{difference:+.3f}", f"{SLACK_PS}", abs(difference) <= SLACK_PS))


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with sign-off.")
    parser.add_argument("--timing", nargs=4, action="append", default=[], metavar=("CORNER", "MODE", "LIBERTY", "SIGNOFF_TSV"),
                        help="a view of one corner (ss or ff) and mode, and sign-off's port timing in that mode and corner from scripts/port_timing.tcl")
    parser.add_argument("--lef")
    parser.add_argument("--pins", help="database ports from scripts/handoff_pins.tcl")
    parser.add_argument("--release-lef", help="the LEF of release 1.0")
    parser.add_argument("--sdc", nargs=4, action="append", default=[], metavar=("MODE", "SDC", "SOURCE_TSV", "DELIVERED_TSV"))
    parser.add_argument("--only", default=",".join(SECTIONS), help="sections to run: " + ", ".join(SECTIONS))
    args = parser.parse_args()

    sections = args.only.split(",")
    for corner, *_ in args.timing:
        if corner not in ("ss", "ff"):
            parser.error(f"the corner is {corner}, neither ss nor ff")
    rows, failures = [], []
    jobs = []
    if "timing" in sections:
        jobs += [("timing", compare_timing, entry) for entry in args.timing] or [("timing", None, None)]
    if "pins" in sections:
        jobs += [("pins", compare_pins, (args.lef, args.pins))] if args.lef and args.pins else [("pins", None, None)]
    if "release" in sections:
        jobs += [("release", compare_release, (args.lef, args.release_lef))] if args.lef and args.release_lef else [("release", None, None)]
    if "sdc" in sections:
        jobs += [("sdc", compare_sdc, entry) for entry in args.sdc] or [("sdc", None, None)]
    for section, compare, entry in jobs:
        if compare is None:
            failures.append(f"{section}: no inputs given, so the section cannot run")
            continue
        try:
            compare(*entry, rows, failures)
        except (Unreadable, KeyError, ValueError, IndexError) as error:
            failures.append(f"{section}: cannot read {error}")

    header = ("check", "ports", "worst port", "corner", "view", "sign-off", "difference", "limit", "result")
    table = [header] + [row[:-1] + ("ok" if row[-1] else "FAIL",) for row in rows]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    for failure in failures:
        print("FAIL", failure)
    print(f"{len(rows)} rows, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
