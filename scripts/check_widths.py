#!/usr/bin/env python3
import argparse
import re
import sys

# The deck bars a wire on M4 to M7 whose width is an even multiple of the layer's minimum (M4.W.3 to M7.W.3), and any wider than its maximum (W.2), checked at line ends.
RULE_LAYERS = {"M4", "M5", "M6", "M7"}
MAX_WIDTH_UM = {"M4": 0.48, "M5": 0.48, "M6": 0.64, "M7": 0.64}


def read_min_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH":
            widths.setdefault(layer, float(words[1]))
    return widths


def layers_of(text):
    if ":" in text:
        first, last = text.split(":")
        return [f"M{index}" for index in range(int(first[1:]), int(last[1:]) + 1)]
    return [text]


def drawn_widths(path, min_widths):
    """Every width that a flow script gives a layer, in um, with the line that gives it."""
    found = []
    for number, line in enumerate(open(path), 1):
        stripe = re.search(r"add_pdn_stripe .*-layer (\S+) .*-width ([0-9.]+)", line)
        if stripe:
            found.append((stripe.group(1), float(stripe.group(2)), f"{path}:{number}"))
        rule = re.search(r"create_ndr .*-width \{(\S+) \*(\d+)\}", line)
        if rule:
            for layer in layers_of(rule.group(1)):
                found.append((layer, int(rule.group(2)) * min_widths[layer], f"{path}:{number}"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("scripts", nargs="+")
    args = parser.parse_args()

    min_widths = read_min_widths(args.tech_lef)
    failures = 0
    checked = 0
    for path in args.scripts:
        for layer, width, where in drawn_widths(path, min_widths):
            if layer not in RULE_LAYERS:
                continue
            checked += 1
            multiple = width / min_widths[layer]
            if abs(multiple - round(multiple)) < 1e-6 and round(multiple) % 2 == 0:
                print(f"FAIL {where}: {layer} width {width:.3f} um is {round(multiple)} times the minimum")
                failures += 1
            elif width > MAX_WIDTH_UM[layer] + 1e-9:
                print(f"FAIL {where}: {layer} width {width:.3f} um is over the maximum of {MAX_WIDTH_UM[layer]}")
                failures += 1
            else:
                print(f"PASS {where}: {layer} width {width:.3f} um, {multiple:.2f} times the minimum")
    if checked == 0:
        print("FAIL no width on M4 to M7 found in " + " ".join(args.scripts))
        return 1
    print(f"widths: {checked} checked, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
