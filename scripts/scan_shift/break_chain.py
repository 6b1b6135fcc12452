#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def instance(text, name, cells=r"\w+"):
    # the connection list of one instance, as (start, end) in the text
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    head = re.search(r"\b(" + cells + r")\s+" + escaped + r"\s*\(", text)
    if not head:
        sys.exit(f"break_chain: {name} is not a {cells} instance in the netlist")
    return head.end(), text.index(");", head.end())


def connection(body, pin):
    found = re.findall(r"\." + pin + r"\(([^)]*)\)", body)
    if len(found) != 1:
        sys.exit(f"break_chain: {len(found)} connections of {pin}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chains.tsv of the stitching")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10)
    parser.add_argument("--bypass", action="store_true",
                        help="feed the element after the chain's non-scan flop from the net ahead of its scan multiplexer")
    parser.add_argument("--reset", action="store_true", help="tie RESETN of the chain's non-scan flop low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t") if int(row["chain"]) == args.chain]
    text = open(args.netlist).read()

    if args.bypass or args.reset:
        flops = [index for index, row in enumerate(rows) if row["cell"].startswith("DFF")]
        if len(flops) != 1 or flops[0] + 1 >= len(rows) or rows[flops[0] + 1]["cell"] == "port":
            sys.exit(f"break_chain: chain {args.chain} has no single non-scan flop followed by another element")
        flop, following = rows[flops[0]]["instance"], rows[flops[0] + 1]["instance"]

    if args.reset:
        start, end = instance(text, flop, r"DFF\w+")
        body, count = re.subn(r"\.RESETN\([^)]*\)", ".RESETN(1'b0)", text[start:end])
        if count != 1:
            sys.exit(f"break_chain: {flop} has {count} RESETN connections")
        with open(args.out, "w") as stream:
            stream.write(text[:start] + body + text[end:])
        print(f"break_chain: RESETN of {flop} (chain {args.chain}) tied to 0 in {args.out}")
        return

    if args.bypass:
        start, end = instance(text, flop, r"DFF\w+")
        data = connection(text[start:end], "D")
        mux = re.search(r"\bAO22\w*\s+(\\\S+ |\S+)\s*\(([^;]*?\.Y\(" + re.escape(data) + r"\)[^;]*);", text)
        if not mux:
            sys.exit(f"break_chain: no AO22 drives D of {flop}")
        before = connection(mux.group(2), "A2")
        start, end = instance(text, following)
        body, count = re.subn(r"\.SI\([^)]*\)", lambda _: f".SI({before})", text[start:end])
        if count != 1:
            sys.exit(f"break_chain: {following} has {count} SI connections")
        with open(args.out, "w") as stream:
            stream.write(text[:start] + body + text[end:])
        print(f"break_chain: SI of {following} moved to {before.strip()} ahead of {mux.group(1).strip()}, "
              f"so chain {args.chain} bypasses {flop}, in {args.out}")
        return

    rows = [row for row in rows if int(row["position"]) == args.position]
    if len(rows) != 1 or not rows[0]["cell"].startswith("SDF"):
        sys.exit(f"break_chain: no scan flop at chain {args.chain} position {args.position}")
    name = rows[0]["instance"]
    start, end = instance(text, name, r"SDF\w+")
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {name} has {count} SI connections")
    with open(args.out, "w") as stream:
        stream.write(text[:start] + broken + text[end:])
    print(f"break_chain: SI of {name} (chain {args.chain}, position {args.position}) tied to 0 in {args.out}")


if __name__ == "__main__":
    main()
