#!/usr/bin/env python3
"""Traces the scan chains of a written netlist, or writes a broken copy of it."""

import argparse
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\];,.:=]")

PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERT_CELLS = re.compile(r"^INV")
# Two-input gates with one input held at its non-controlling value pass or
# invert the other, as a spare NOR2 with an input on its cluster's tie net
# does in the top's hold repeaters. The value is known from a tie cell or a
# constant, never assumed.
GATE_CELLS = re.compile(r"^(N?OR|N?AND)2x")
TIE_CELLS = {"TIELO": ("L", "1'b0"), "TIEHI": ("H", "1'b1")}
SCAN_CELLS = re.compile(r"^SDF")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def constant_bits(word):
    width, value = word.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(re.sub(r"[xXzZ]", "0", value[1:].replace("_", "")), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def parse(path):
    with open(path) as handle:
        words = TOKEN.findall(handle.read())
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def peek():
        return words[position]

    def declared_range():
        if peek() != "[":
            return None
        take()
        msb = int(take())
        take()
        lsb = int(take())
        take()
        return msb, lsb

    def expression(module):
        # Bits of an expression, MSB first
        word = take()
        if word == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if peek() == "[":
            take()
            index = int(take())
            take()
            return [f"{word}[{index}]"]
        if word in module.ranges and module.ranges[word] is not None:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{i}]" for i in range(msb, lsb + step, step)]
        return [word]

    module = None
    while position < len(words):
        word = take()
        if word == "module":
            module = Module(take())
            if peek() == "(":
                take()
                while take() != ")":
                    pass
            take()
        elif word == "endmodule":
            modules[module.name] = module
            module = None
        elif word in ("input", "output", "inout", "wire"):
            span = declared_range()
            while True:
                name = take()
                module.ranges[name] = span
                if word != "wire":
                    module.ports.append(name)
                    module.directions[name] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = expression(module)
            take()
            right = expression(module)
            take()
            module.assigns += list(zip(left, right))
        else:
            cell = word
            name = take()
            pins = {}
            take()
            while True:
                separator = take()
                if separator == ")":
                    break
                if separator == ",":
                    continue
                pin = take()
                take()
                bits = [] if peek() == ")" else expression(module)
                take()
                pins[pin] = bits
            take()
            module.instances.append((cell, name, pins))
    return modules


def port_bits(module, port):
    span = module.ranges.get(port)
    if span is None:
        return [port]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


class Design:
    """Flattened cells with nets merged across assigns and module ports."""

    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.flatten(modules, self.top, "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, modules, module, prefix):
        def net(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                inner = f"{prefix}{name}/"
                for pin, bits in pins.items():
                    for inner_bit, outer_bit in zip(port_bits(child, pin), bits):
                        self.join(inner + inner_bit, net(outer_bit))
                self.flatten(modules, child, inner)
            else:
                scalar = {pin: net(bits[0]) for pin, bits in pins.items() if len(bits) == 1}
                self.cells.append((cell, prefix + name, scalar))


def trace(design, chains):
    loads = defaultdict(list)
    scan_cells = {}
    constants = {"1'b0": "1'b0", "1'b1": "1'b1"}
    for cell, name, pins in design.cells:
        for prefix, (pin, value) in TIE_CELLS.items():
            if cell.startswith(prefix) and pin in pins:
                constants[design.find(pins[pin])] = value
    for cell, name, pins in design.cells:
        gate = GATE_CELLS.match(cell)
        if gate and {"A", "B", "Y"} <= set(pins):
            quiet = "1'b1" if gate.group(1).endswith("AND") else "1'b0"
            held = [pin for pin in ("A", "B") if constants.get(design.find(pins[pin])) == quiet]
            if len(held) == 1:
                free = "B" if held == ["A"] else "A"
                inverts = 1 if gate.group(1).startswith("N") else 0
                loads[design.find(pins[free])].append(("buffer", (design.find(pins["Y"]), inverts)))
            continue
        if SCAN_CELLS.match(cell):
            scan_cells[name] = pins
            if "SI" in pins:
                loads[design.find(pins["SI"])].append(("flop", name))
        elif (PASS_CELLS.match(cell) or INVERT_CELLS.match(cell)) and "A" in pins and "Y" in pins:
            inverts = 1 if INVERT_CELLS.match(cell) else 0
            loads[design.find(pins["A"])].append(("buffer", (design.find(pins["Y"]), inverts)))

    outputs = {}
    for port in design.top.ports:
        if design.top.directions[port] == "output":
            for bit in port_bits(design.top, port):
                outputs.setdefault(design.find(bit), []).append(bit)

    # Scan inputs and ports that a net reaches through buffers, inverters and
    # gates held open
    def reach(start):
        flops, ports = [], []
        frontier, seen = [(start, 0)], set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [(port, parity) for port in outputs.get(net, [])]
            for kind, item in loads.get(net, []):
                if kind == "flop":
                    flops.append((item, parity))
                else:
                    frontier.append((item[0], parity ^ item[1]))
        return flops, ports

    errors = []
    results = []
    placed = {}
    for chain in range(chains):
        net = design.find(f"scan_in[{chain}]")
        order = []
        parity = 0
        while True:
            flops, ports = reach(net)
            if len(flops) > 1:
                errors.append(f"chain {chain}: forks after {len(order)} flops to {flops[0][0]} and {flops[1][0]}")
                break
            if not flops:
                break
            flop, step = flops[0]
            if flop in placed:
                errors.append(f"chain {chain}: {flop} is also on chain {placed[flop]}")
                break
            placed[flop] = chain
            order.append(flop)
            parity ^= step ^ 1
            net = design.find(scan_cells[flop]["QN"]) if "QN" in scan_cells[flop] else None
            if net is None:
                errors.append(f"chain {chain}: {flop} drives nothing")
                break
        wanted = f"scan_out[{chain}]"
        ends = dict(ports) if not flops else {}
        if wanted not in ends:
            where = ", ".join(sorted(ends)) or "no port"
            errors.append(f"chain {chain}: ends after {len(order)} flops at {where}, not at {wanted}")
            results.append((chain, order, parity))
        else:
            results.append((chain, order, parity ^ ends[wanted]))

    # Spare flops drive nothing and belong on no chain
    idle = {name for name, pins in scan_cells.items() if "QN" not in pins}
    missing = sorted(set(scan_cells) - set(placed) - idle)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return results, errors, len(scan_cells) - len(idle)


def command_trace(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(parse(path))
    design = Design(modules, arguments.top)
    results, errors, total = trace(design, arguments.chains)

    with open(arguments.lengths, "w") as handle:
        for chain, order, parity in results:
            handle.write(f"{len(order)} {parity}\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for chain, order, parity in results:
                for flop in order:
                    handle.write(f"{chain} {flop}\n")
    for chain, order, parity in results:
        print(f"chain {chain}: {len(order)} flops, {'inverting' if parity else 'not inverting'}")
    print(f"scan flops driving logic: {total}, on chains: {sum(len(order) for _, order, _ in results)}")
    for error in errors:
        print(f"error: {error}")
    return 1 if errors else 0


# Broken copies

def instance_span(text, name):
    ending = " " if name.startswith("\\") else r"\s"
    match = re.search(r"\n\s*\w+\s+" + re.escape(name) + ending + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


# An escaped name ends at white space
def connection(net):
    return net + " " if net.startswith("\\") else net


def replace_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    body = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    old = match.group(1).strip()
    body = body[:match.start(1)] + connection(value) + body[match.end(1):]
    return text[:start] + body + text[end:], old


def command_break(arguments):
    chains = defaultdict(list)
    with open(arguments.order) as handle:
        for line in handle:
            chain, flop = line.split(maxsplit=1)
            chains[int(chain)].append(flop.strip())

    # Only flops that the broken netlist itself instantiates, away from the chain ends
    modules = parse(arguments.netlist)
    local = set()
    for module in modules.values():
        local |= {name for cell, name, pins in module.instances if SCAN_CELLS.match(cell)}
    rng = random.Random(arguments.seed)

    def middle(chain):
        flops = [flop for flop in chains[chain] if flop in local]
        if len(flops) < 8:
            sys.exit(f"chain {chain} has too few flops in {arguments.netlist}")
        return flops[rng.randrange(len(flops) // 4, 3 * len(flops) // 4)]

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.fault == "cut":
        flop = middle(0)
        text, old = replace_pin(text, flop, "SI", "1'b0")
        note = f"SI of {flop} tied low instead of {old}"
    elif arguments.fault == "swap":
        first, second = middle(0), middle(1)
        text, first_net = replace_pin(text, first, "SI", "@SWAP@")
        text, second_net = replace_pin(text, second, "SI", first_net)
        text = text.replace("@SWAP@", connection(second_net))
        note = f"SI of {first} and {second} swapped"
    else:
        flop = middle(0)
        text, old = replace_pin(text, flop, "SE", "1'b0")
        note = f"SE of {flop} tied low instead of {old}"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(note)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    tracer = commands.add_parser("trace")
    tracer.add_argument("--top", required=True)
    tracer.add_argument("--chains", type=int, required=True)
    tracer.add_argument("--lengths", required=True, help="one line a chain: flops and inversion")
    tracer.add_argument("--order", help="chain and flop, one a line")
    tracer.add_argument("netlist", nargs="+")

    breaker = commands.add_parser("break")
    breaker.add_argument("--fault", choices=["cut", "swap", "enable"], required=True)
    breaker.add_argument("--order", required=True)
    breaker.add_argument("--seed", type=int, default=1)
    breaker.add_argument("--output", required=True)
    breaker.add_argument("netlist")

    arguments = parser.parse_args()
    return command_trace(arguments) if arguments.command == "trace" else command_break(arguments)


if __name__ == "__main__":
    sys.exit(main())
