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


def family(cell):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_(SL|L|R)$", "", cell)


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

    def polarity(self, net):
        # the port bit behind a net, and the parity of the inverters on the way
        net, inversions = self.find(net), 0
        while net not in self.port_bits:
            source = self.driver.get(net)
            if not source or not BUFFERS.match(self.cells[source[0]]):
                return None, 0
            inversions += "INV" in self.cells[source[0]]
            net = self.pins[source[0]]["A"]
        return self.port_bits[net], inversions % 2

    def level(self, net):
        # the constant on a net from a tie cell or a literal, else None
        net = self.find(net)
        if net.startswith("const"):
            return int(net[-1])
        source = self.driver.get(net)
        if source and self.cells[source[0]].startswith("TIEHI"):
            return 1
        if source and self.cells[source[0]].startswith("TIELO"):
            return 0
        return None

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


def scan_mux(netlist, flop):
    # A non-scan flop shifts through an AO22 at D: A1 on scan_en, B1 on its inverse, A2 from the previous element.
    net = netlist.pins[flop].get("D")
    source = netlist.driver.get(net) if net else None
    if not source or not netlist.cells[source[0]].startswith("AO22"):
        return None, f"reaches {flop}, whose D is not driven by an AO22 scan multiplexer"
    mux = source[0]
    pins = netlist.pins[mux]
    for pin, wanted in (("A1", 0), ("B1", 1)):
        if not pins.get(pin) or netlist.polarity(pins[pin]) != ("scan_en", wanted):
            return None, f"reaches scan multiplexer {mux} of {flop}, whose {pin} is not on {'an inverter of ' if wanted else ''}scan_en"
    if not pins.get("A2"):
        return None, f"reaches scan multiplexer {mux} of {flop}, whose A2 is open"
    return pins["A2"], None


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
            stages.append((inst, cell, "flop", inversions))
            inversions += 1
            net = pins["SI"]
        elif cell.startswith("DFF"):
            stages.append((inst, cell, "flop", inversions))
            inversions += pin == "QN"
            for reset in ("SETN", "RESETN"):
                if reset in pins and netlist.level(pins[reset]) != 1:
                    return None, f"reaches {inst}, whose {reset} is not tied high"
            net, problem = scan_mux(netlist, inst)
            if problem:
                return None, problem
        elif re.match(r"D[HL]Lx", cell):
            stages.append((inst, cell, "latch", inversions))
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
    # inversions from scan_in up to and including each element
    stages = [(inst, cell, kind, inversions - after) for inst, cell, kind, after in stages[::-1]]
    return stages, inversions


def latency(stages):
    # Capture times in cycles of the shift clock: rising-edge flops at whole cycles, falling-edge ones half a cycle later.
    time = 0.0
    for _, cell, kind, _ in stages:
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
    parser.add_argument("--async-pins", help="testbench module that watches the set and reset pins of chained flops")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)

    errors = []
    chains = []
    clocks = {}
    print("chain  flops  latches  clock changes  length  inverts")
    for index in range(CHAINS):
        stages, result = trace(netlist, index)
        if stages is None:
            errors.append(f"chain {index}: scan_out[{index}] {result}")
            chains.append(None)
            continue
        previous, latched, changes = None, False, 0
        for inst, _, kind, _ in stages:
            clock = netlist.clock_root(netlist.pins[inst]["CLK"])
            clocks[inst] = clock
            if kind == "latch":
                latched = True
                continue
            if previous and clock != previous:
                changes += 1
                if not latched:
                    errors.append(f"chain {index}: {inst} changes clock from {previous} to {clock} with no lockup latch")
            previous, latched = clock, False
        kinds = [kind for _, _, kind, _ in stages]
        length = latency(stages)
        chains.append((stages, length, result))
        print(f"{index:5}  {kinds.count('flop'):5}  {kinds.count('latch'):7}  {changes:13}  {length:6}  {'yes' if result % 2 else 'no':>7}")

    chained = [stage for chain in chains if chain for stage in chain[0]]
    names = {stage[0] for stage in chained}

    # spare flops
    # A spare flop that an ECO has clocked or whose output it uses is a register of the design, so it must be on a chain.
    spares = sorted(inst for inst, cell in netlist.cells.items() if re.match(r"(SDF|DFF)", cell) and inst.startswith("spare_"))
    loose = sorted(inst for inst, cell in netlist.cells.items() if re.match(r"(SDF|DFF)", cell) and inst not in names and inst not in spares)
    in_chains = [inst for inst in spares if inst in names]
    for inst in spares:
        pins = netlist.pins[inst]
        if inst in names or errors:
            continue
        clocked = pins.get("CLK") and netlist.level(pins["CLK"]) is None
        driving = any(pins.get(pin) for pin in ("Q", "QN"))
        if clocked or driving:
            errors.append(f"spare flop {inst} is in use ({'clock pin on ' + pins['CLK'] if clocked else 'output connected'}) but on no chain")
    if spares:
        print(f"spare flops: {len(in_chains)} in the chains{' (' + ', '.join(in_chains) + ')' if in_chains else ''}, {len(spares) - len(in_chains)} left out")
    if loose and not errors:
        errors.append(f"{len(loose)} flops are on no chain, among them {', '.join(loose[:3])}")

    if args.expect:
        expected = defaultdict(list)
        totals = {}
        with open(args.expect) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["cell"] != "port":
                    expected[int(row["chain"])].append((row["instance"], row["cell"], row["clock"], int(row["inversions"])))
                elif row["instance"].startswith("scan_out"):
                    totals[int(row["chain"])] = int(row["inversions"])
        for index, chain in enumerate(chains):
            if not chain:
                continue
            if [stage[0] for stage in chain[0]] != [row[0] for row in expected[index]]:
                errors.append(f"chain {index}: the netlist's order differs from {args.expect}")
                continue
            for (inst, cell, _, inverted), row in zip(chain[0], expected[index]):
                found = (inst, cell, clocks[inst], inverted)
                # timing repair may resize a chained cell or swap its threshold voltage, which leaves the chain as it was
                if (inst, family(cell), clocks[inst], inverted) != (row[0], family(row[1]), row[2], row[3]):
                    errors.append(f"chain {index}: {inst} is {cell} on {clocks[inst]} after {inverted} inversions, {args.expect} has {row[1]} on {row[2]} after {row[3]}")
                    break
            if totals.get(index) != chain[2]:
                errors.append(f"chain {index}: {chain[2]} inversions to scan_out[{index}], {args.expect} has {totals.get(index)}")

    with open(args.out, "w") as table:
        for index, chain in enumerate(chains):
            if chain:
                table.write(f"{index} {chain[1]} {chain[2] % 2}\n")

    # set and reset pins
    # Every asynchronous pin of a chained non-scan flop must sit at 1 throughout the shift, which the testbench watches with this module.
    watched = [(inst, pin) for inst, cell, _, _ in chained if cell.startswith("DFF")
               for pin in ("SETN", "RESETN") if pin in netlist.pins[inst]]
    if args.async_pins:
        with open(args.async_pins, "w") as module:
            module.write(f"// written by trace_chains.py from {args.netlist}\n")
            module.write("module scan_shift_async (input logic clk, output int pins, output int errors);\n")
            module.write(f"  assign pins = {len(watched)};\n  initial errors = 0;\n")
            for inst, pin in watched:
                path = "scan_shift_tb.dut." + (f"\\{inst} " if re.search(r"\W", inst) else inst) + f".{pin}"
                module.write(f"  always @(negedge clk) if ({path} !== 1'b1) begin\n")
                module.write(f'    if (errors == 0) $display("{inst}/{pin} is %b during shift, 1 expected", {path});\n')
                module.write("    errors++;\n  end\n")
            module.write("endmodule\n")

    for error in errors:
        print(f"TRACE FAIL: {error}")
    if errors:
        sys.exit(1)
    flops = sum(stage[2] == "flop" for stage in chained)
    print(f"TRACE PASS: {CHAINS} chains from scan_in to scan_out, {flops} flops and {len(chained) - flops} lockup latches")


if __name__ == "__main__":
    main()
