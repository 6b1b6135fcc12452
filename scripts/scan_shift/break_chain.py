#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chains.tsv of the stitching")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t")
                if int(row["chain"]) == args.chain and int(row["position"]) == args.position]
    if len(rows) != 1 or not rows[0]["cell"].startswith("SDF"):
        sys.exit(f"break_chain: no scan flop at chain {args.chain} position {args.position}")
    name = rows[0]["instance"]

    text = open(args.netlist).read()
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    head = re.search(r"\b(SDF\w+)\s+" + escaped + r"\s*\(", text)
    if not head:
        sys.exit(f"break_chain: {name} is not in {args.netlist}")
    end = text.index(");", head.end())
    body = text[head.end():end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
    if count != 1:
        sys.exit(f"break_chain: {name} has {count} SI connections")
    with open(args.out, "w") as stream:
        stream.write(text[:head.end()] + broken + text[end:])
    print(f"break_chain: SI of {name} (chain {args.chain}, position {args.position}) tied to 0 in {args.out}")


if __name__ == "__main__":
    main()
