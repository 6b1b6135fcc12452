#!/usr/bin/env python3

import argparse
import fnmatch
import math
import os
import re
import sys

DIE_UM = (169.344, 105.840)
ASPECT_RANGE = (1.59, 1.61)
PLACED_UTILIZATION_RANGE = (52.0, 75.0)
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
SLOT_TOLERANCE_UM = 1.0
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.05
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
EDGE_TOLERANCE_UM = 0.1
CHANNEL_COVER = 0.9

# name pattern, master, orientation, core edges the macro must touch
MACROS = [
    ("g_branch?0?.*", "fakeregfile_128x64", "MY", {"north", "west"}),
    ("g_branch?1?.*", "fakeregfile_128x64", "R180", {"south", "west"}),
    ("*snap_b0_a*", "fakeram_256x64", "MY", {"north"}),
    ("*snap_b0_b*", "fakeram_256x64", "R0", {"north", "east"}),
    ("*snap_b1_a*", "fakeram_256x64", "R180", {"south"}),
    ("*snap_b1_b*", "fakeram_256x64", "MX", {"south", "east"}),
    ("*ram_coef0*", "fakeram7_64x28", "MY", {"centre_above"}),
    ("*ram_coef1*", "fakeram7_64x28", "R180", {"centre_below"}),
]
SNAPSHOT_PAIRS = [("*snap_b0_a*", "*snap_b0_b*"), ("*snap_b1_a*", "*snap_b1_b*")]

# pin pattern, edge
PIN_EDGES = [
    ("in_*", "west"),
    ("out_*", "east"),
    ("apb_*", "north"),
    ("scan_*", "north"),
    ("dsp_clk", "south"),
    ("dsp_rst_n", "south"),
]
SOUTH_MIDDLE_FRACTION = 0.05

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "connections": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": ORIENT_NAMES.get(orient, orient)}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shapes = []
        if place:
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in layers:
                shapes.append((layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
        design["pins"][unescape(name.group(1))] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                design["blockages"].append({"soft": "+ SOFT" in entry, "box": tuple(int(value) for value in rect.groups())})

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            net = unescape(name.group(1))
            design["nets"][net] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
            head = entry.split(" + ", 1)[0].split("\n+", 1)[0]
            design["connections"][net] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[name.end():])]
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def find_one(components, pattern, master):
    found = [name for name, component in components.items() if component["master"] == master and fnmatch.fnmatchcase(name, pattern)]
    return found[0] if len(found) == 1 else None


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def read_chains(path):
    chains = {}
    with open(path) as table:
        next(table)
        for line in table:
            chain, position, instance, cell, clock, inversions = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append({"instance": instance, "cell": cell, "clock": clock, "inversions": int(inversions)})
    return chains


def trace_chains(design, recorded):
    """Follows each chain in the layout from scan_in through buffers, lockups and flops to scan_out."""
    components = design["components"]
    net_of = {}
    for net, pins in design["connections"].items():
        for pin in pins:
            net_of[pin] = net

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def reach(net):
        # chain elements reached from a net through buffers and inverters, with the inverters counted
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["connections"].get(current, []):
                cell = master(inst)
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((("PIN", pin), inverted))
                elif pin in OUTPUT_PINS:
                    continue
                elif cell.startswith(PASS_THROUGH) and (inst, "Y") in net_of:
                    pending.append((net_of[(inst, "Y")], inverted + cell.startswith(("INV", "CKINV"))))
                elif (cell.startswith("SDF") and pin == "SI") or (cell.startswith("DLL") and pin == "D") or (inst.startswith("scan_out_gate") and pin == "A"):
                    found.append(((inst, pin), inverted))
                elif inst.startswith("spare_") and cell.startswith("AO22") and pin == "A2":
                    found.append(((inst, pin), inverted))
        return found

    def source_port(net, through):
        # the port behind a net, through buffers and the named inverters
        inverted = 0
        for _ in range(64):
            pins = design["connections"].get(net, [])
            ports = [pin for owner, pin in pins if owner == "PIN"]
            if ports:
                return ports[0], inverted
            drivers = [owner for owner, pin in pins if owner != "PIN" and pin in OUTPUT_PINS]
            if len(drivers) != 1 or not master(drivers[0]).startswith(through):
                return None, inverted
            inverted += master(drivers[0]).startswith(("INV", "CKINV"))
            net = net_of.get((drivers[0], "A"))
        return None, inverted

    def multiplexed_flop(mux):
        # a spare flop behind a spare AO22 used as its scan multiplexer: A1 on scan_en, B1 on its inverse, Y on the flop's D
        if source_port(net_of.get((mux, "A1")), ("BUF", "HB")) != ("scan_en", 0):
            return None, f"scan multiplexer {mux} has A1 off scan_en"
        if source_port(net_of.get((mux, "B1")), ("BUF", "HB", "INV")) != ("scan_en", 1):
            return None, f"scan multiplexer {mux} has B1 off the inverse of scan_en"
        flops = [owner for owner, pin in design["connections"].get(net_of.get((mux, "Y")), []) if pin == "D" and master(owner).startswith("DFF")]
        if len(flops) != 1:
            return None, f"scan multiplexer {mux} drives no single flop"
        return flops[0], None

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            pins = design["connections"].get(net, [])
            ports = [pin for owner, pin in pins if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in pins if owner != "PIN" and pin in OUTPUT_PINS]
            if not drivers:
                return None
            owner = drivers[0][0]
            net = net_of.get((owner, "CLK" if master(owner).startswith("ICG") else "A"))
        return None

    problems = []
    lengths = {}
    for index in range(CHAIN_COUNT):
        expected = [entry for entry in recorded.get(index, []) if entry["cell"] != "port"]
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] is not connected")
            continue
        net, inversions, flops, previous, order = start, 0, 0, None, []
        while True:
            found = reach(net)
            elements = [item for item in found if item[0][0] != "PIN"]
            ports = [item for item in found if item[0][0] == "PIN"]
            if len(elements) != 1 or ports:
                if ports and ports[0][0][1] == f"scan_out[{index}]" and not elements:
                    inversions += ports[0][1]
                    break
                problems.append(f"chain {index} forks or stops after {order[-1] if order else 'scan_in'}")
                break
            (inst, pin), inverted = elements[0]
            inversions += inverted
            cell = master(inst)
            if cell.startswith("AO22"):
                inst, problem = multiplexed_flop(inst)
                if problem:
                    problems.append(f"chain {index}: {problem}")
                    break
                cell = master(inst)
            if cell.startswith(("SDF", "DFF")):
                clock = clock_of(inst)
                if previous and previous[1] != clock and not previous[2]:
                    problems.append(f"chain {index} passes from {previous[1]} to {clock} at {inst} without a lockup latch")
                order.append(inst)
                flops += 1
                inversions += 1
                previous = (inst, clock, False)
                net = net_of.get((inst, "QN"))
            elif cell.startswith("DLL"):
                if previous is None or clock_of(inst) != previous[1]:
                    problems.append(f"lockup latch {inst} is not clocked by its launching flop's clock")
                order.append(inst)
                previous = (previous[0], previous[1], True) if previous else None
                net = net_of.get((inst, "Q"))
            else:
                net = net_of.get((inst, "Y"))
            if net is None:
                problems.append(f"chain {index} stops at {inst}")
                break
        lengths[index] = flops
        if order and re.search(r"\.stage1[\[$]", order[-1]):
            problems.append(f"chain {index} ends on the synchroniser stage {order[-1]}")
        if order != [entry["instance"] for entry in expected]:
            problems.append(f"chain {index} differs from the recorded order")
        elif expected and expected[-1]["inversions"] != inversions:
            problems.append(f"chain {index} inverts {inversions} times, {expected[-1]['inversions']} recorded")
    if lengths and min(lengths.values()) > 0:
        shortest, longest = min(lengths.values()), max(lengths.values())
        if (longest - shortest) / shortest > CHAIN_BALANCE:
            problems.append(f"chains of {shortest} to {longest} flops are not within {100 * CHAIN_BALANCE:.0f}%")
    elif lengths:
        problems.append("a chain holds no flop")
    return lengths, problems


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems, note=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: " + "; ".join(problems[:10]) + (f"; and {len(problems) - 10} more" if len(problems) > 10 else ""))
        else:
            self.passed += 1
            print(f"PASS {name}" + (f" ({note})" if note else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn")
    parser.add_argument("--slots")
    parser.add_argument("--chains", help="chain order written by the stitching step")
    parser.add_argument("--only", help="comma-separated items")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.config)
    dbu = design["dbu"]
    components = design["components"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    row_height = min((b[1] - a[1]) for a, b in zip(sorted(design["rows"], key=lambda r: r[1]), sorted(design["rows"], key=lambda r: r[1])[1:]) if b[1] > a[1])
    core = (core[0], core[1], core[2], core[3] + row_height)
    centre_y = (core[1] + core[3]) / 2
    tolerance = EDGE_TOLERANCE_UM * dbu
    only = set(args.only.split(",")) if args.only else None
    report = Report()

    def wanted(item):
        return only is None or item in only

    if wanted("aspect"):
        aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
        problems = [] if ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1] else [f"die is {aspect:.4f}:1"]
        die_um = ((die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu)
        if any(abs(a - b) > 0.0005 for a, b in zip(die_um, DIE_UM)):
            problems.append(f"die is {die_um[0]:.3f} x {die_um[1]:.3f} um, release 1.0's is {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f}")
        wanted_area = f"0 0 {DIE_UM[0]:.3f} {DIE_UM[1]:.3f}"
        if " ".join(settings.get("DIE_AREA", "").split()) != wanted_area:
            problems.append(f"DIE_AREA is '{settings.get('DIE_AREA')}', not '{wanted_area}'")
        report.item("aspect", problems)

    if wanted("utilization"):
        problems = []
        unknown = sorted({component["master"] for component in components.values() if component["master"] not in sizes})
        if unknown:
            problems.append("no LEF size for " + ", ".join(unknown[:5]))
        cells = [component for component in components.values() if component["master"] in sizes and not component["master"].startswith(("FILLER", "DECAP"))]
        if not any(not component["master"].startswith("fake") for component in cells):
            problems.append("no standard cells placed")
        area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in cells)
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
        utilization = 100 * area / core_area
        if not PLACED_UTILIZATION_RANGE[0] <= utilization <= PLACED_UTILIZATION_RANGE[1]:
            problems.append(f"placed utilization {utilization:.1f}%")
        report.item("utilization", problems, f"{utilization:.1f}% of the core, {len(cells)} cells and macros")

    if wanted("macros"):
        problems = []
        for pattern, master, orientation, edges in MACROS:
            name = find_one(components, pattern, master)
            if name is None:
                problems.append(f"{pattern} ({master}) does not match exactly one macro")
                continue
            component = components[name]
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}")
            if component["orient"] != orientation:
                problems.append(f"{name} is {component['orient']}, not {orientation}")
            x0, y0, x1, y1 = box_of(component, sizes, dbu)
            touching = {
                "west": abs(x0 - core[0]) <= tolerance,
                "east": abs(x1 - core[2]) <= tolerance,
                "south": abs(y0 - core[1]) <= tolerance,
                "north": abs(y1 - core[3]) <= tolerance,
                "centre_above": abs(y0 - centre_y) <= tolerance,
                "centre_below": abs(y1 - centre_y) <= tolerance,
            }
            for edge in sorted(edges):
                if not touching[edge]:
                    problems.append(f"{name} is off the {edge.replace('_', ' ')} edge")
        report.item("macros", problems)

    if wanted("keepouts"):
        problems = []
        for inner, outer in SNAPSHOT_PAIRS:
            first = find_one(components, inner, "fakeram_256x64")
            second = find_one(components, outer, "fakeram_256x64")
            if not first or not second:
                problems.append(f"no snapshot pair {inner}, {outer}")
                continue
            a = box_of(components[first], sizes, dbu)
            b = box_of(components[second], sizes, dbu)
            channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            channel_area = max(0, channel[2] - channel[0]) * max(0, channel[3] - channel[1])
            covered = 0
            for blockage in design["blockages"]:
                if not blockage["soft"]:
                    continue
                bx0, by0, bx1, by1 = blockage["box"]
                covered += max(0, min(bx1, channel[2]) - max(bx0, channel[0])) * max(0, min(by1, channel[3]) - max(by0, channel[1]))
            if channel_area == 0 or covered < CHANNEL_COVER * channel_area:
                problems.append(f"channel between {first} and {second} is {100 * covered / max(channel_area, 1):.0f}% under soft blockage")
        report.item("keepouts", problems)

    if wanted("pins"):
        problems = []
        signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in sorted(signal_pins.items()):
            if not pin["shapes"]:
                problems.append(f"{name} is not placed")
                continue
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            distances = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
            edge = min(distances, key=distances.get)
            expected = next((side for pattern, side in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
            if expected is None:
                problems.append(f"{name} has no edge in the plan")
            elif edge != expected:
                problems.append(f"{name} is on the {edge} edge, not {expected}")
            elif name in ("dsp_clk", "dsp_rst_n") and abs((x0 + x1) / 2 - (die_x0 + die_x1) / 2) > SOUTH_MIDDLE_FRACTION * (die_x1 - die_x0):
                problems.append(f"{name} is not in the middle of the south edge")
        report.item("pins", problems)

    if wanted("layers"):
        problems = []
        if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
            problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
        top = int(TOP_SIGNAL_LAYER[1:])
        for name, pin in design["pins"].items():
            for layer, *box in pin["shapes"]:
                if pin["use"] in ("POWER", "GROUND"):
                    if layer != SUPPLY_PIN_LAYER:
                        problems.append(f"supply pin {name} on {layer}")
                elif int(layer[1:]) > top:
                    problems.append(f"pin {name} on {layer}")
        supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
        if not supplies and args.pdn:
            if f"-pins {SUPPLY_PIN_LAYER}" not in open(args.pdn).read():
                problems.append(f"the grid gives no supply pins on {SUPPLY_PIN_LAYER}")
        elif not supplies:
            problems.append("no supply pins")
        for name, layers in design["nets"].items():
            high = sorted(layer for layer in layers if int(layer[1:]) > top)
            if high:
                problems.append(f"net {name} routed on {', '.join(high)}")
        report.item("layers", problems)

    if wanted("scan"):
        problems = []
        plain = [name for name, component in components.items() if re.match(r"DFF[HL]QN", component["master"])]
        scan = [name for name, component in components.items() if component["master"].startswith("SDF")]
        if plain:
            problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
        if not scan:
            problems.append("no scan flops")
        report.item("scan", problems)

    if wanted("chains") and args.chains:
        lengths, problems = trace_chains(design, read_chains(args.chains))
        if len(lengths) != CHAIN_COUNT:
            problems.append(f"{len(lengths)} chains traced, {CHAIN_COUNT} expected")
        note = f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops" if lengths else ""
        report.item("chains", problems, note)

    if wanted("slots") and args.slots:
        problems = []
        with open(args.slots) as slots:
            next(slots)
            for line in slots:
                name, x, y, orient = line.rstrip("\n").split("\t")
                component = components.get(unescape(name))
                if component is None:
                    problems.append(f"{name} is gone")
                    continue
                moved = math.hypot(component["x"] / dbu - float(x), component["y"] / dbu - float(y))
                if moved > SLOT_TOLERANCE_UM:
                    problems.append(f"{name} is {moved:.2f} um from its slot")
        report.item("slots", problems)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
