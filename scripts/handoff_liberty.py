#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

TABLE = re.compile(r"^(\s*)(\w+)\((\w+)\) \{$")
VALUES = re.compile(r'^(\s*)(index_1|values)\("([^"]*)"\);$')
CHECKS = {"setup_rising": ("setup", "rising"), "setup_falling": ("setup", "falling"),
          "hold_rising": ("hold", "rising"), "hold_falling": ("hold", "falling")}
TREES = {"min_clock_tree_path": "min_clock_tree", "max_clock_tree_path": "max_clock_tree"}


class ViewError(Exception):
    pass


def read_figures(path):
    figures = {}
    points = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["port"], row["clock"], row["clock_edge"], row["check"], row["edge"])
            if row["point"] in ("", "-"):
                if key in figures:
                    raise ViewError(f"{path}: two figures for {key}")
                figures[key] = float(row["figure_ps"])
            else:
                points.setdefault(key, {})[row["point"]] = (float(row["load_ff"]), float(row["figure_ps"]))
    if not figures:
        raise ViewError(f"{path}: no figures")
    return figures, points


def stricter(value, upward):
    """Rounded to the printed 10 fs in the direction that cannot make the view kinder."""
    scaled = value * 1e5
    return (math.ceil(scaled - 1e-6) if upward else math.floor(scaled + 1e-6)) / 1e5


def number(value):
    return f"{value:.5f}"


def output_table(port, key, points, own, template):
    """Clock-to-output over the table's loads and the SDC's, each point from sign-off at that load."""
    rows = points.get(key)
    if not rows or "budget" not in rows:
        raise ViewError(f"no sign-off figure for {key[3]} {key[4]} of {port} against {key[1]}")
    budget_load, budget_figure = rows["budget"]
    loads = [(own + budget_load, budget_figure)]
    for index, point in enumerate(template):
        if str(index) in rows:
            loads.append((point, rows[str(index)][1]))
        elif point - own >= 0:
            raise ViewError(f"no sign-off figure for {port} at {point} fF")
    loads.sort()
    # Below the pin's own capacitance no outside load exists, so the first two points set the line there.
    (x0, y0), (x1, y1) = loads[0], loads[1]
    for point in template:
        if point - own < 0:
            loads.append((point, y0 + (y1 - y0) * (point - x0) / (x1 - x0)))
    loads.sort()
    merged = []
    for load, figure in loads:
        if merged and abs(merged[-1][0] - load) < 1e-4:
            continue
        merged.append((load, figure))
    return merged


def rewrite(lines, figures, points, corner, mode):
    clocks = {key[0]: key[1] for key in figures if key[3] == "max_clock_tree"}
    used = set()
    out = []
    pin = direction = None
    capacitance = {}
    template = None
    group = None
    dropped = []
    counts = {"constraint": 0, "clock_to_output": 0, "clock_tree": 0}

    for number_in_file, line in enumerate(lines, 1):
        stripped = line.strip()
        if template is None and stripped.startswith("lu_table_template("):
            template = []
        elif template == [] and (match := VALUES.match(line)) and match.group(2) == "index_1":
            template = [float(value) for value in match.group(3).replace(" ", "").split(",")]
        if match := re.match(r'\s*pin\("([^"]+)"\) \{$', line):
            pin = match.group(1)
        elif re.match(r"\s*bus\(", line):
            pin = None
        elif match := re.match(r"\s*direction : (\w+);", line):
            direction = match.group(1)
        elif (match := re.match(r"\s*capacitance : ([-\d.]+);", line)) and pin:
            capacitance[pin] = float(match.group(1))

        if group is None and stripped == "timing() {":
            group = {"lines": [line], "indent": line[: len(line) - len(line.lstrip())]}
            continue
        if group is None:
            out.append(line)
            continue
        group["lines"].append(line)
        if not (stripped == "}" and line.startswith(group["indent"] + "}")):
            continue

        body = group["lines"]
        group = None
        text = "\n".join(body)
        kind = re.search(r"timing_type : (\w+);", text)
        related = re.search(r'related_pin : "([^"]+)";', text)
        kind = kind.group(1) if kind else ""
        if kind in CHECKS:
            check, clock_edge = CHECKS[kind]
            clock = clocks.get(related.group(1)) if related else None
            keys = {edge: (pin, clock, clock_edge, check, edge) for edge in ("rise", "fall")}
            present = [edge for edge, key in keys.items() if key in figures]
            if not present:
                # sign-off bounds these pins by set_max_delay alone, which Liberty cannot hold
                dropped.append(f"{kind} of {pin} against {related.group(1) if related else '?'}")
                continue
            edited = []
            table = None
            for entry in body:
                if match := TABLE.match(entry):
                    table = match.group(2)
                elif (match := VALUES.match(entry)) and match.group(2) == "values" and table in ("rise_constraint", "fall_constraint"):
                    key = keys[table.split("_")[0]]
                    if key not in figures:
                        raise ViewError(f"no sign-off figure for {table} of {kind} {pin} against {key[1]}")
                    # a larger setup or hold constraint is the stricter
                    entry = f'{match.group(1)}values("{number(stricter(figures[key], True))}");'
                    used.add(key)
                    counts["constraint"] += 1
                edited.append(entry)
            out.extend(edited)
        elif kind in ("rising_edge", "falling_edge"):
            clock = clocks.get(related.group(1)) if related else None
            check = "clock_to_output" if corner == "ss" else "min_clock_to_output"
            clock_edge = "rising" if kind == "rising_edge" else "falling"
            if template is None or not template:
                raise ViewError("the view has no load template")
            edited = []
            table = None
            for entry in body:
                if match := TABLE.match(entry):
                    table = match.group(2)
                    edited.append(entry)
                    continue
                match = VALUES.match(entry)
                if match and table in ("cell_rise", "cell_fall"):
                    key = (pin, clock, clock_edge, check, table.split("_")[1])
                    if match.group(2) == "index_1":
                        table_points = output_table(pin, key, points, capacitance[pin], template)
                        entry = f'{match.group(1)}index_1("{", ".join(number(load) for load, _ in table_points)}");'
                    else:
                        # the latest arrival is stricter at SS, the earliest at FF
                        upward = corner == "ss"
                        entry = f'{match.group(1)}values("{",".join(number(stricter(figure, upward)) for _, figure in table_points)}");'
                        used.add(key)
                        counts["clock_to_output"] += 1
                edited.append(entry)
            out.extend(edited)
        elif kind in TREES:
            check = TREES[kind]
            edited = []
            table = None
            for entry in body:
                if match := TABLE.match(entry):
                    table = match.group(2)
                elif (match := VALUES.match(entry)) and match.group(2) == "values" and table in ("cell_rise", "cell_fall"):
                    key = (pin, clocks.get(pin), "-", check, table.split("_")[1])
                    if key not in figures:
                        raise ViewError(f"no sign-off figure for {check} {key[4]} of {pin}")
                    entry = f'{match.group(1)}values("{number(stricter(figures[key], check.startswith("max")))}");'
                    used.add(key)
                    counts["clock_tree"] += 1
                edited.append(entry)
            out.extend(edited)
        else:
            raise ViewError(f"line {number_in_file}: timing type {kind or 'none'} of {pin} is not handled")

    view_checks = {"setup", "hold", "min_clock_tree", "max_clock_tree",
                   "clock_to_output" if corner == "ss" else "min_clock_to_output"}
    missing = sorted(key for key in set(figures) | set(points) if key[3] in view_checks and key not in used)
    if missing:
        raise ViewError(f"sign-off times {len(missing)} arcs that the view lacks, first {missing[0]}")
    return out, counts, dropped


def main():
    parser = argparse.ArgumentParser(description="Set a timing model's arcs to sign-off's figures.")
    parser.add_argument("model", help="Liberty from write_timing_model")
    parser.add_argument("figures", help="port timing from scripts/port_timing.tcl, same corner and mode")
    parser.add_argument("corner", choices=("ss", "ff"))
    parser.add_argument("mode")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        figures, points = read_figures(args.figures)
        lines = open(args.model).read().splitlines()
        out, counts, dropped = rewrite(lines, figures, points, args.corner, args.mode)
    except (OSError, ViewError, KeyError, ValueError) as error:
        print(f"FAIL view {args.mode} {args.corner}: {error}")
        return 1
    text = "\n".join(out) + "\n"
    text = text.replace('comment                        : "";',
                        f'comment                        : "{args.mode} mode at {args.corner.upper()}, arcs from sign-off timing with its derates";', 1)
    with open(args.out, "w") as handle:
        handle.write(text)
    for arc in dropped:
        print(f"no arc: {arc}, bounded by set_max_delay only")
    print(f"view {args.mode} {args.corner}: {counts['constraint']} constraint tables, {counts['clock_to_output']} clock-to-output tables, "
          f"{counts['clock_tree']} clock tree tables from sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
