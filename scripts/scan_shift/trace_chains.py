#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

CHAINS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[()\[\]{}.,;:=#]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_GATES = {"AND2": 0, "OR2": 0, "NAND2": 1, "NOR2": 1}
BUFFERS = re.compile(r"(BUF|HB|INV|CKINV)")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.ports = set()
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.parse(tokens(path), top)
        self.port_bits = {}
        for port in self.ports:
            for bit in self.bits([port], 0)[0]:
                self.port_bits[self.find(bit)] = bit
        self.driver = {}
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net is not None:
                    self.driver[self.find(net)] = (inst, pin)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def bits(self, items, i):
        # one expression into single-bit net names
        if items[i] == "{":
            out, i = [], i + 1
            while items[i] != "}":
                part, i = self.bits(items, i)
                out += part
                if items[i] == ",":
                    i += 1
            return out, i + 1
        if "'" in items[i]:
            size = items[i].split("'")[0]
            return [f"const{items[i]}"] * int(size or 1), i + 1
        name, i = plain(items[i]), i + 1
        if i < len(items) and items[i] == "[":
            if items[i + 2] == ":":
                msb, lsb, i = int(items[i + 1]), int(items[i + 3]), i + 5
            else:
                msb = lsb = int(items[i + 1])
                i += 3
            step = -1 if msb >= lsb else 1
            return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], i
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], i
        return [name], i

    def parse(self, items, top):
        start = next(i for i in range(len(items) - 1) if items[i] == "module" and plain(items[i + 1]) == top)
        i = items.index(";", start) + 1
        while items[i] != "endmodule":
            word = items[i]
            end = items.index(";", i)
            if word in ("input", "output", "inout", "wire", "reg"):
                i += 1
                if items[i] == "[":
                    width, i = (int(items[i + 1]), int(items[i + 3])), i + 5
                else:
                    width = None
                for name in items[i:end:2]:
                    if width:
                        self.widths[plain(name)] = width
                    if word in ("input", "output", "inout"):
                        self.ports.add(plain(name))
            elif word == "assign":
                left, j = self.bits(items, i + 1)
                right, _ = self.bits(items, j + 1)
                for a, b in zip(left, right):
                    self.alias[self.find(a)] = self.find(b)
            else:
                inst = plain(items[i + 1])
                self.cells[inst] = word
                pins, j = {}, i + 3
                while items[j] == ".":
                    pin = items[j + 1]
                    if items[j + 3] == ")":
                        pins[pin], j = None, j + 4
                    else:
                        net, j = self.bits(items, j + 3)
                        pins[pin], j = net[0], j + 1
                    if items[j] == ",":
                        j += 1
                self.pins[inst] = pins
            i = end + 1
        self.pins = {k: {p: (self.find(n) if n else None) for p, n in v.items()} for k, v in self.pins.items()}

    def port_of(self, net):
        # the port bit behind a net, through buffers and inverters
        net = self.find(net)
        while net not in self.port_bits:
            source = self.driver.get(net)
            if not source or not BUFFERS.match(self.cells[source[0]]):
                return None
            net = self.pins[source[0]]["A"]
        return self.port_bits[net]

    def clock_root(self, net):
        while True:
            port = self.port_of(net)
            if port:
                return port
            # back through the tree's buffers to the gate above them
            net = self.find(net)
            source = self.driver.get(net)
            while source and BUFFERS.match(self.cells[source[0]]):
                net = self.find(self.pins[source[0]]["A"])
                source = self.driver.get(net)
            if not source or not self.cells[source[0]].startswith("ICG"):
                return "?"
            net = self.pins[source[0]]["CLK"]


def trace(netlist, index):
    # back from scan_out to scan_in, as each net has one driver
    stages = []
    inversions = 0
    net = netlist.find(f"scan_out[{index}]")
    seen = set()
    while True:
        port = netlist.port_bits.get(net)
        if port == f"scan_in[{index}]":
            break
        if port and port != f"scan_out[{index}]":
            return None, f"reaches {port} instead of scan_in[{index}]"
        source = netlist.driver.get(net)
        if not source:
            return None, f"net {net} has no driver"
        inst, pin = source
        if inst in seen:
            return None, f"loops at {inst}"
        seen.add(inst)
        cell = netlist.cells[inst]
        pins = netlist.pins[inst]
        if cell.startswith("SDF"):
            stages.append((inst, cell, "flop"))
            inversions += 1
            net = pins["SI"]
        elif re.match(r"D[HL]Lx", cell):
            stages.append((inst, cell, "latch"))
            net = pins["D"]
        elif BUFFERS.match(cell):
            inversions += "INV" in cell
            net = pins["A"]
        elif cell.split("x")[0] in PASS_GATES:
            # a gate that scan_mode or scan_en opens passes the other input
            other = [n for p, n in pins.items() if p in ("A", "B") and netlist.port_of(n) not in ("scan_mode", "scan_en")]
            if len(other) != 1:
                return None, f"stops at {cell} {inst}, which no test input opens"
            inversions += PASS_GATES[cell.split("x")[0]]
            net = other[0]
        else:
            return None, f"stops at {cell} {inst}"
        if net is None:
            return None, f"{inst} has an open input"
    return stages[::-1], inversions


def latency(stages):
    # Capture times in cycles of the shift clock: rising-edge flops at whole cycles, falling-edge ones half a cycle later.
    time = 0.0
    for _, cell, kind in stages:
        if kind == "flop":
            phase = 0.5 if cell.startswith("SDFL") else 0.0
            time = (time - phase) // 1 + 1 + phase
    return int(time // 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ibadan_cfr")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--expect", help="chain description written by the stitching step")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)

    errors = []
    chains = []
    print("chain  flops  latches  clock changes  length  inverts")
    for index in range(CHAINS):
        stages, result = trace(netlist, index)
        if stages is None:
            errors.append(f"chain {index}: scan_out[{index}] {result}")
            chains.append(None)
            continue
        previous, latched, changes = None, False, 0
        for inst, _, kind in stages:
            if kind == "latch":
                latched = True
                continue
            clock = netlist.clock_root(netlist.pins[inst]["CLK"])
            if previous and clock != previous:
                changes += 1
                if not latched:
                    errors.append(f"chain {index}: {inst} changes clock from {previous} to {clock} with no lockup latch")
            previous, latched = clock, False
        kinds = [kind for _, _, kind in stages]
        length = latency(stages)
        chains.append((stages, length, result % 2))
        print(f"{index:5}  {kinds.count('flop'):5}  {kinds.count('latch'):7}  {changes:13}  {length:6}  {'yes' if result % 2 else 'no':>7}")

    chained = [stage for chain in chains if chain for stage in chain[0]]
    names = {inst for inst, _, _ in chained}
    # Spare flops stand outside the chains, with their clock tied off until an ECO uses them.
    spares = sorted(inst for inst, cell in netlist.cells.items() if re.match(r"(SDF|DFF)", cell) and inst.startswith("spare_"))
    loose = sorted(inst for inst, cell in netlist.cells.items() if re.match(r"(SDF|DFF)", cell) and inst not in names and inst not in spares)
    if spares:
        print(f"{len(spares)} spare flops left out of the chains")
    if loose and not errors:
        errors.append(f"{len(loose)} flops are on no chain, among them {', '.join(loose[:3])}")

    if args.expect:
        expected = defaultdict(list)
        with open(args.expect) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["cell"] != "port":
                    expected[int(row["chain"])].append(row["instance"])
        for index, chain in enumerate(chains):
            if chain and [inst for inst, _, _ in chain[0]] != expected[index]:
                errors.append(f"chain {index}: the netlist's order differs from {args.expect}")

    with open(args.out, "w") as table:
        for index, chain in enumerate(chains):
            if chain:
                table.write(f"{index} {chain[1]} {chain[2]}\n")

    for error in errors:
        print(f"TRACE FAIL: {error}")
    if errors:
        sys.exit(1)
    flops = sum(kind == "flop" for _, _, kind in chained)
    print(f"TRACE PASS: {CHAINS} chains from scan_in to scan_out, {flops} flops and {len(chained) - flops} lockup latches")


if __name__ == "__main__":
    main()
