#!/usr/bin/env python3
"""Port slacks of the hand-off views in a wrapper against sign-off's, per mode and corner."""

import argparse
import math
import sys

HEADER = ["port", "direction", "check", "slack_ps"]

# The slow views hold the latest clock-to-output and the fast views the earliest, so an output's hold at SS and its setup at FF are not figures of the view.
NOT_IN_VIEW = {"ss": ("output", "hold"), "ff": ("output", "setup")}


def read_slacks(path, problems):
    """{(port, check): (direction, slack or None)} from one slack table."""
    slacks = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return slacks
    if not lines or lines[0].split("\t") != HEADER:
        problems.append(f"{path}: no header line {' '.join(HEADER)}")
        return slacks
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            port, direction, check, text = fields
            if direction not in ("input", "output", "power", "ground") or check not in ("setup", "hold"):
                raise ValueError
            slack = None if text == "-" else float(text)
            if slack is not None and not math.isfinite(slack):
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{number}: cannot read '{line}'")
            continue
        if (port, check) in slacks:
            problems.append(f"{path}:{number}: {port} {check} is given twice")
            continue
        slacks[(port, check)] = (direction, slack)
    if not slacks:
        problems.append(f"{path}: no port slacks")
    return slacks


def compare(mode, corner, signoff_path, wrapper_path, tolerance):
    """Print the view's FAIL lines and its PASS or FAIL line; return True when it passes."""
    label = f"{mode} {corner}"
    failures = []
    signoff = read_slacks(signoff_path, failures)
    wrapper = read_slacks(wrapper_path, failures)
    compared = 0
    skipped = 0
    worst = None
    # with a table unreadable, a list of every port as missing would only hide the cause
    keys = set(signoff) | set(wrapper) if signoff and wrapper else set()
    for key in sorted(keys):
        port, check = key
        if key not in wrapper:
            failures.append(f"{port} {check} is missing in the wrapper")
            continue
        if key not in signoff:
            failures.append(f"{port} {check} is missing in sign-off")
            continue
        (direction, signed), (wrapped_direction, wrapped) = signoff[key], wrapper[key]
        if signed is None and wrapped is None:
            continue
        if direction != wrapped_direction:
            failures.append(f"{port} is an {direction} in sign-off and an {wrapped_direction} in the wrapper")
            continue
        if (direction, check) == NOT_IN_VIEW.get(corner):
            skipped += 1
            continue
        if signed is None or wrapped is None:
            side, figure = ("sign-off", signed) if wrapped is None else ("the wrapper", wrapped)
            failures.append(f"{port} {check} is timed only in {side} ({figure:.3f} ps)")
            continue
        compared += 1
        difference = wrapped - signed
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, port, check)
        if abs(difference) > tolerance:
            failures.append(f"{port} {check} slack is {wrapped:.3f} ps in the wrapper and {signed:.3f} ps in sign-off ({difference:+.3f} ps)")
    if not compared:
        failures.append("no slack compared")
    failures = list(dict.fromkeys(failures))
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    summary = f"{compared} slacks compared"
    if worst:
        summary += f", largest difference {worst[0]:+.3f} ps ({worst[1]} {worst[2]})"
    if skipped:
        summary += f", {skipped} output {NOT_IN_VIEW[corner][1]} slacks not in the view"
    if failures:
        print(f"FAIL {label}: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}, {summary}")
        return False
    print(f"PASS {label}: {summary}, all within {tolerance:g} ps")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "SIGNOFF", "WRAPPER"),
                        help="a mode, its corner (ss or ff), sign-off's slack table and the wrapper's")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    arguments = parser.parse_args()
    passed = True
    for mode, corner, signoff_path, wrapper_path in arguments.timing:
        if corner not in NOT_IN_VIEW:
            print(f"FAIL {mode} {corner}: the corner must be ss or ff")
            passed = False
            continue
        passed = compare(mode, corner, signoff_path, wrapper_path, arguments.tolerance) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
