#!/usr/bin/env python3
"""Early and late capacitance of a timing view's input pins, fitted to sign-off's budget driver delays."""

import argparse
import csv
import gzip
import math
import os
import re
import sys

DRIVE_HEADER = ["port", "direction", "load_pin", "driver_cell", "driver_library", "from_pin", "to_pin", "slew_rise_ps", "slew_fall_ps",
                "late_rise_ps", "early_rise_ps", "late_fall_ps", "early_fall_ps"]
TOKEN = re.compile(r'/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[{}():;,]|\n|[^\s{}():;,"]+|[ \t\r]+', re.S)
CAPACITANCE_LINE = re.compile(r"^(\s*)capacitance\s*:\s*[-+0-9.eE]+\s*;\s*$")
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3}
TIME_UNITS = {"ps": 1.0, "ns": 1e3, "us": 1e6}
SIDES = ("late", "early")
EDGES = ("rise", "fall")


class RangeError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []
        self.groups = []

    def values(self, name):
        return [value for key, value, _ in self.attributes if key == name]

    def value(self, name, default=None):
        found = self.values(name)
        if len(found) > 1:
            raise RangeError(f"{self.kind}({', '.join(self.arguments)}) at line {self.line} has {name} {len(found)} times")
        return found[0] if found else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise RangeError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        word = match.group()
        position = match.end()
        if word.startswith("/*") or word.startswith("\\") or word.isspace() and word != "\n":
            line += word.count("\n")
            continue
        yield word, line
        line += word.count("\n")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    """The top group of a Liberty file, each attribute with its line."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise RangeError(f"cannot read {path}: {error.strerror or error}")
    stream = list(tokens(text, path))
    position = 0

    def peek(skip_lines=False):
        index = position
        while skip_lines and index < len(stream) and stream[index][0] == "\n":
            index += 1
        return stream[index] if index < len(stream) else (None, stream[-1][1] if stream else 0)

    def skip_lines():
        nonlocal position
        while position < len(stream) and stream[position][0] == "\n":
            position += 1

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise RangeError(f"{path}: ends inside a group")
        word, line = stream[position]
        position += 1
        if expected is not None and word != expected:
            raise RangeError(f"{path}:{line}: '{expected}' expected, '{word}' found")
        return word, line

    def body(group):
        nonlocal position
        while True:
            skip_lines()
            word, line = peek()
            if word is None:
                raise RangeError(f"{path}: group {group.kind} at line {group.line} is not closed")
            if word == "}":
                take()
                return
            if word == ";":
                take()
                continue
            name, line = take()
            if name in "{}():;,":
                raise RangeError(f"{path}:{line}: unexpected '{name}'")
            mark, _ = take()
            if mark == ":":
                words = []
                while peek()[0] not in (";", "\n", "}", None):
                    words.append(unquote(take()[0]))
                if peek()[0] == ";":
                    take()
                if not words:
                    raise RangeError(f"{path}:{line}: {name} has no value")
                group.attributes.append((name, " ".join(words), line))
            elif mark == "(":
                arguments = []
                while True:
                    word, _ = take()
                    if word == ")":
                        break
                    if word not in (",", "\n"):
                        arguments.append(unquote(word))
                if peek(skip_lines=True)[0] == "{":
                    skip_lines()
                    take("{")
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek()[0] == ";":
                        take()
                    group.attributes.append((name, arguments, line))
            else:
                raise RangeError(f"{path}:{line}: '{name}' is followed by '{mark}'")

    skip_lines()
    kind, line = take()
    take("(")
    arguments = []
    while (word := take()[0]) != ")":
        if word not in (",", "\n"):
            arguments.append(unquote(word))
    skip_lines()
    take("{")
    top = Group(kind, arguments, line)
    body(top)
    if kind != "library" or any(word != "\n" for word, _ in stream[position:]):
        raise RangeError(f"{path}: not one library group")
    return top, text


def numbers(text, where):
    try:
        values = [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise RangeError(f"{where}: cannot read '{text}'")
    if not values or not all(math.isfinite(value) for value in values):
        raise RangeError(f"{where}: cannot read '{text}'")
    return values


def unit_scales(library, path):
    """Factors from the library's time and capacitance units to ps and fF."""
    time = re.fullmatch(r'\s*([0-9.]+)\s*(ps|ns|us)\s*', library.value("time_unit", ""))
    loads = library.values("capacitive_load_unit")
    if not time or len(loads) != 1 or len(loads[0]) != 2 or loads[0][1].lower() not in CAPACITANCE_UNITS:
        raise RangeError(f"{path}: no time_unit or capacitive_load_unit that can be read")
    return float(time.group(1)) * TIME_UNITS[time.group(2)], float(loads[0][0]) * CAPACITANCE_UNITS[loads[0][1].lower()]


class DriverTable:
    """Delay of one arc of the driving cell over input slew and load, as the timer looks it up."""

    def __init__(self, group, templates, time_scale, load_scale, where):
        template = templates.get(group.arguments[0] if group.arguments else "")
        if template is None:
            raise RangeError(f"{where}: no template {group.arguments}")
        variables = [template.value("variable_1"), template.value("variable_2")]
        if sorted(variables) != ["input_net_transition", "total_output_net_capacitance"] or template.value("variable_3"):
            raise RangeError(f"{where}: template {template.arguments[0]} is not over input slew and output load")
        axes = []
        for number in (1, 2):
            found = group.values(f"index_{number}") or template.values(f"index_{number}")
            if len(found) != 1 or len(found[0]) != 1:
                raise RangeError(f"{where}: no index_{number}")
            axes.append(numbers(found[0][0], where))
        rows = group.values("values")
        if len(rows) != 1:
            raise RangeError(f"{where}: no values")
        table = [numbers(row, where) for row in rows[0]]
        if len(table) != len(axes[0]) or any(len(row) != len(axes[1]) for row in table):
            raise RangeError(f"{where}: the values do not fit the indices")
        if any(later <= earlier for axis in axes for earlier, later in zip(axis, axis[1:])) or min(map(len, axes)) < 2:
            raise RangeError(f"{where}: an index does not rise")
        if variables[0] != "input_net_transition":
            axes.reverse()
            table = [list(column) for column in zip(*table)]
        self.slews = [value * time_scale for value in axes[0]]
        self.loads = [value * load_scale for value in axes[1]]
        self.table = [[value * time_scale for value in row] for row in table]
        self.where = where

    @staticmethod
    def segment(axis, value):
        if value <= axis[0]:
            return 0
        if value >= axis[-1]:
            return len(axis) - 2
        return max(index for index in range(len(axis) - 1) if axis[index] <= value)

    def delay(self, slew, load):
        """Bilinear in the table, and along its end segments outside it."""
        row = self.segment(self.slews, slew)
        column = self.segment(self.loads, load)
        across = (slew - self.slews[row]) / (self.slews[row + 1] - self.slews[row])
        along = (load - self.loads[column]) / (self.loads[column + 1] - self.loads[column])
        low = self.table[row][column] * (1 - along) + self.table[row][column + 1] * along
        high = self.table[row + 1][column] * (1 - along) + self.table[row + 1][column + 1] * along
        return low * (1 - across) + high * across

    def load_for(self, slew, delay):
        """The load at which the delay above the delay at no load is the given one."""
        # The timer takes the delay at no load from the table's first segment as well, so a fit from zero to the table's largest load is within it.
        bounds = [0.0] + [load for load in self.loads[1:]]
        extra = [self.delay(slew, load) - self.delay(slew, 0.0) for load in bounds]
        if any(later <= earlier for earlier, later in zip(extra, extra[1:])):
            raise RangeError(f"{self.where}: the delay does not rise with the load at {slew:g} ps")
        if delay < 0 or delay > extra[-1]:
            raise RangeError(f"{self.where}: {delay:.4f} ps is outside the table ({extra[-1]:.4f} ps at {bounds[-1]:g} fF)")
        for low, high, low_extra, high_extra in zip(bounds, bounds[1:], extra, extra[1:]):
            if delay <= high_extra:
                return low + (high - low) * (delay - low_extra) / (high_extra - low_extra)
        raise RangeError(f"{self.where}: no load for {delay:.4f} ps")


class Driver:
    """Rise and fall delay tables of the driving cell's arc, from its own library."""

    def __init__(self, path, cell_name, from_pin, to_pin):
        library, _ = parse_liberty(path)
        time_scale, load_scale = unit_scales(library, path)
        if any(key.startswith("k_") for key, _, _ in library.attributes):
            raise RangeError(f"{path}: scale factors (k_) are not supported")
        templates = {group.arguments[0]: group for group in library.children("lu_table_template") if group.arguments}
        cells = [group for group in library.children("cell") if group.arguments == [cell_name]]
        if len(cells) != 1:
            raise RangeError(f"{path}: {len(cells)} cells {cell_name}")
        pins = [group for group in cells[0].children("pin") if group.arguments == [to_pin]]
        if len(pins) != 1:
            raise RangeError(f"{path}: {cell_name} has {len(pins)} pins {to_pin}")
        arcs = [group for group in pins[0].children("timing") if from_pin in ("-", group.value("related_pin"))]
        if len(arcs) != 1:
            raise RangeError(f"{path}: {cell_name}/{to_pin} has {len(arcs)} arcs{'' if from_pin == '-' else ' from ' + from_pin}")
        sense = arcs[0].value("timing_sense")
        if sense not in ("positive_unate", "negative_unate"):
            raise RangeError(f"{path}: the arc of {cell_name} to {to_pin} is {sense}")
        self.inverting = sense == "negative_unate"
        self.tables = {}
        for edge in EDGES:
            found = arcs[0].children(f"cell_{edge}")
            if len(found) != 1:
                raise RangeError(f"{path}: {cell_name}/{to_pin} has {len(found)} cell_{edge} tables")
            self.tables[edge] = DriverTable(found[0], templates, time_scale, load_scale, f"{path}: {cell_name} cell_{edge}")

    def input_slew(self, edge, slews):
        return slews[{"rise": "fall", "fall": "rise"}[edge] if self.inverting else edge]


def read_drives(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        raise RangeError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != DRIVE_HEADER:
        raise RangeError(f"{path}: no header line {' '.join(DRIVE_HEADER)}")
    drives = {}
    for number, fields in enumerate(rows[1:], start=2):
        if len(fields) != len(DRIVE_HEADER):
            raise RangeError(f"{path}:{number}: cannot read '{chr(9).join(fields)}'")
        row = dict(zip(DRIVE_HEADER, fields))
        if row["direction"] in ("power", "ground"):
            if set(fields[2:]) != {"-"}:
                raise RangeError(f"{path}:{number}: the supply port {row['port']} has a driver")
        elif row["direction"] != "input":
            raise RangeError(f"{path}:{number}: cannot read '{chr(9).join(fields)}'")
        else:
            try:
                for key in DRIVE_HEADER[7:]:
                    row[key] = None if row[key] == "-" and key not in ("slew_rise_ps", "slew_fall_ps") else float(row[key])
                    if row[key] is not None and not math.isfinite(row[key]):
                        raise ValueError
            except ValueError:
                raise RangeError(f"{path}:{number}: cannot read '{chr(9).join(fields)}'")
            measured = [row[key] is not None for key in DRIVE_HEADER[9:]]
            if any(measured) if row["load_pin"] == "-" else not all(measured):
                raise RangeError(f"{path}:{number}: {row['port']} needs four delays with a load pin and none without")
        if row["port"] in drives:
            raise RangeError(f"{path}:{number}: {row['port']} is given twice")
        drives[row["port"]] = row
    if not drives:
        raise RangeError(f"{path}: no ports")
    return drives


def input_pins(view, path):
    cells = view.children("cell")
    if len(cells) != 1:
        raise RangeError(f"{path}: {len(cells)} cells, one expected")
    found = {}
    pending = [cells[0]]
    while pending:
        group = pending.pop()
        for child in group.groups:
            if child.kind == "bus":
                pending.append(child)
            elif child.kind == "pin" and child.value("direction") == "input":
                if len(child.arguments) != 1 or child.arguments[0] in found:
                    raise RangeError(f"{path}:{child.line}: pin {child.arguments} is unnamed or given twice")
                found[child.arguments[0]] = child
    if not found:
        raise RangeError(f"{path}: no input pins")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view, rewritten in place")
    parser.add_argument("drives", help="driver delays from scripts/pin_drive.tcl")
    parser.add_argument("--table", help="delays and fitted capacitances (default: beside the view, NAME_pin_ranges.tsv)")
    arguments = parser.parse_args()
    table_path = arguments.table or re.sub(r"\.lib$", "", arguments.view) + "_pin_ranges.tsv"

    view, text = parse_liberty(arguments.view)
    _, load_scale = unit_scales(view, arguments.view)
    pins = input_pins(view, arguments.view)
    drives = read_drives(arguments.drives)
    if set(pins) != set(drives):
        missing = sorted(set(pins) - set(drives))
        extra = sorted(set(drives) - set(pins))
        raise RangeError(f"no driver delay for {' '.join(missing) or '-'}; not in the view: {' '.join(extra) or '-'}")

    drivers = {}
    lines = text.split("\n")
    records = []
    for name in sorted(pins):
        pin = pins[name]
        row = drives[name]
        for attribute in ("rise_capacitance", "fall_capacitance", "rise_capacitance_range", "fall_capacitance_range"):
            if pin.values(attribute):
                raise RangeError(f"{arguments.view}:{pin.line}: {name} already has {attribute}")
        places = [line for key, _, line in pin.attributes if key == "capacitance"]
        if len(places) != 1 or not CAPACITANCE_LINE.match(lines[places[0] - 1]):
            raise RangeError(f"{arguments.view}:{pin.line}: {name} has no capacitance line of its own")
        own = float(pin.value("capacitance")) * load_scale

        # supply pins are left as they stand
        if row["direction"] != "input":
            if pin.children("timing"):
                raise RangeError(f"{arguments.view}:{pin.line}: the supply pin {name} has arcs")
            for edge in EDGES:
                for side in SIDES:
                    records.append([name, "-", edge, side, "-", f"{own:.4f}", f"{own:.4f}"])
            continue

        # A port that drives nothing has no arc that the driver could delay, so its pin keeps its capacitance.
        if row["load_pin"] == "-":
            if pin.children("timing"):
                raise RangeError(f"{arguments.view}:{pin.line}: {name} has arcs but drives nothing in the block")
            fitted = {(edge, side): own for edge in EDGES for side in SIDES}
            for edge in EDGES:
                for side in SIDES:
                    records.append([name, "-", edge, side, "-", f"{own:.4f}", f"{own:.4f}"])
        else:
            key = (row["driver_library"], row["driver_cell"], row["from_pin"], row["to_pin"])
            if key not in drivers:
                drivers[key] = Driver(*key)
            driver = drivers[key]
            slews = {"rise": row["slew_rise_ps"], "fall": row["slew_fall_ps"]}
            fitted = {}
            for edge in EDGES:
                for side in SIDES:
                    delay = row[f"{side}_{edge}_ps"]
                    try:
                        fitted[(edge, side)] = driver.tables[edge].load_for(driver.input_slew(edge, slews), delay)
                    except RangeError as error:
                        raise RangeError(f"{name} {side} {edge}: {error}")
                    records.append([name, row["load_pin"], edge, side, f"{delay:.4f}", f"{fitted[(edge, side)]:.4f}", f"{own:.4f}"])
                if fitted[(edge, "early")] > fitted[(edge, "late")] + 1e-9:
                    raise RangeError(f"{name} {edge}: the early load {fitted[(edge, 'early')]:.4f} fF is above the late {fitted[(edge, 'late')]:.4f} fF")

        # the late load stands as the pin's capacitance for tools that read no range
        indent = CAPACITANCE_LINE.match(lines[places[0] - 1]).group(1)
        late = {edge: fitted[(edge, "late")] / load_scale for edge in EDGES}
        early = {edge: fitted[(edge, "early")] / load_scale for edge in EDGES}
        block = [f"{indent}capacitance : {max(late.values()):.4f};"]
        for edge in EDGES:
            block.append(f"{indent}{edge}_capacitance : {late[edge]:.4f};")
            block.append(f"{indent}{edge}_capacitance_range ({early[edge]:.4f}, {late[edge]:.4f});")
        lines[places[0] - 1] = "\n".join(block)

    temporary = arguments.view + ".ranges"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, arguments.view)
    with open(table_path, "w") as stream:
        stream.write("\t".join(["port", "load_pin", "edge", "side", "driver_delay_ps", "capacitance_ff", "view_capacitance_ff"]) + "\n")
        for record in records:
            stream.write("\t".join(record) + "\n")
    ranged = len({record[0] for record in records if record[1] != "-"})
    print(f"{arguments.view}: early and late capacitance fitted on {ranged} of {len(pins)} input pins, {table_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RangeError as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)
