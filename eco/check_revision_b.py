#!/usr/bin/env python3
"""Checks a revision B netlist of the token slice against the arithmetic.

We cut both netlists at every register and port, give each register a random
value, and evaluate every register input and output port with the kit's
cell functions, many vectors at once in the bits of Python integers. The
registers of the changes checked must follow revision B, and every other
register and port must see the same function as before. Both netlists must
hold the same instances of the same cells.
"""

import argparse
import glob
import gzip
import random
import re
import sys


def read_functions(lib_dir):
    """Output pin functions of every combinational cell, by cell name."""
    functions = {}
    names = glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib.gz")
    for name in names:
        cell = pin = None
        direction = None
        with gzip.open(name, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and direction == "output":
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """Liberty expression to a Python lambda over a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\S", text)
    output = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_]", token) or token in "(!"
        if operand and previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in ")'"):
            output.append("&")
        if token in "*&":
            output.append("&")
        elif token in "+|":
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("~")
        elif token == "'":
            output.append("^ONES")
        elif token in "()":
            output.append(token)
        else:
            output.append(f"p[{token!r}]")
        previous = token
    return eval("lambda p, ONES: (" + " ".join(output) + ") & ONES")


def read_netlist(path):
    """Instances (type, pins) and assigns of a flat structural netlist."""
    with open(path) as file:
        text = file.read()
    body = text[text.index(";") + 1:]
    instances = {}
    assigns = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        instances[name.strip()] = (cell, pins)
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports[kind] += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[kind].append(name)
    return instances, assigns, ports


def plain(name):
    return name.replace("\\", "").strip()


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(instance))


class Netlist:
    def __init__(self, path, functions):
        self.instances, assigns, self.ports = read_netlist(path)
        self.functions = functions
        self.drivers = {}
        self.registers = {}
        self.compiled = {}
        for name, (cell, pins) in self.instances.items():
            if cell.startswith(("SDFH", "DFF")):
                self.registers[register_name(name)] = name
                if pins.get("QN"):
                    self.drivers[plain(pins["QN"])] = ("register", name)
            elif cell.startswith("TIELO"):
                self.drivers[plain(pins["L"])] = ("zero", name)
            elif cell.startswith("TIEHI"):
                self.drivers[plain(pins["H"])] = ("one", name)
            elif cell.startswith(("ICG", "fakeram")):
                # Macro buses come as concatenations, one net an element
                for pin, nets in pins.items():
                    for index, net in enumerate(nets.strip("{}").split(",")):
                        if net.strip():
                            self.drivers.setdefault(plain(net), ("free", f"{name}/{pin}/{index}"))
            elif cell in functions:
                for pin in functions[cell]:
                    if pin in pins and pins[pin]:
                        self.drivers[plain(pins[pin])] = ("cell", name, pin)
        for target, source in assigns:
            self.drivers[plain(target)] = ("assign", plain(source))
        for port in self.ports["input"]:
            self.drivers.setdefault(port, ("free", port))

    def pin_net(self, register, pin):
        name = self.registers[register]
        return plain(self.instances[name][1][pin])

    def evaluate(self, state, ones, free):
        """Values of every net, with state giving each register's stored value."""
        values = {}

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.drivers.get(current)
                if driver is None:
                    raise KeyError(f"net {current} has no driver")
                kind = driver[0]
                if kind == "register":
                    values[current] = ~state[register_name(driver[1])] & ones
                elif kind == "zero":
                    values[current] = 0
                elif kind == "one":
                    values[current] = ones
                elif kind == "free":
                    values[current] = free(driver[1])
                elif kind == "assign":
                    if driver[1] not in values:
                        stack.append(driver[1])
                        continue
                    values[current] = values[driver[1]]
                else:
                    cell, pins = self.instances[driver[1]]
                    inputs = {pin: plain(pin_net) for pin, pin_net in pins.items() if pin_net and pin != driver[2]}
                    missing = [input_net for input_net in inputs.values() if input_net not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    key = (cell, driver[2])
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(self.functions[cell][driver[2]])
                    values[current] = self.compiled[key]({pin: values[net] for pin, net in inputs.items()}, ones)
                stack.pop()
            return values[net]

        return value


def bit(word, index):
    return (word >> index) & 1


def cell_changes(before, after):
    """Instances added, removed or of another cell, and spares connected differently."""
    changed = set(before.instances) ^ set(after.instances)
    changed |= {name for name in set(before.instances) & set(after.instances)
                if before.instances[name][0] != after.instances[name][0]}
    rewired = {name for name in set(before.instances) & set(after.instances)
               if before.instances[name][1] != after.instances[name][1]}
    return changed, {name for name in rewired if plain(name).startswith("spare_")}, \
        {name for name in rewired if not plain(name).startswith("spare_")}


def compare(before, after, changes, rounds, width, seed):
    """Mismatch counts by check, and the changed registers that differ from before."""
    random.seed(seed)
    ones = (1 << width) - 1

    # The rounding flop is the spare whose D the ECO drives
    changed = set()
    round_flop = None
    if "rounding" in changes:
        round_flop = [name for name in after.registers
                      if name.startswith("spare_") and after.pin_net(name, "D") == "eco_b_round_bit"]
        if len(round_flop) != 1:
            return {"no single rounding flop": 1}, set(), set(), 0
        round_flop = round_flop[0]
        changed |= {f"exponent/mantissa[{i}]" for i in range(10)} | {round_flop}
    if "spared" in changes:
        changed |= {"importance/swept_live_even", "importance/swept_live_odd"}
    if set(before.registers) != set(after.registers):
        return {"registers differ": 1}, set(), changed, 0
    registers = sorted(before.registers)

    failures = {}
    differing = set()
    spared_hits = 0
    for _ in range(rounds):
        # Vector v has exp_shift v mod 32 and the fraction and stored round
        # bit v mod 512, so every select and every mantissa input is covered.
        state = {name: random.getrandbits(width) for name in registers}
        for k in range(5):
            state[f"cmd_arg_q[{22 + k}]"] = sum(bit(v, k) << v for v in range(width))
        for k in range(8):
            state[f"exponent/fraction[{k}]"] = sum(bit(v, k) << v for v in range(width))
        if round_flop:
            state[round_flop] = sum(bit(v, 8) << v for v in range(width))
        # Slice 0 in the even vectors, so that the spared slots come up
        for k in range(3):
            state[f"slice[{k}]"] &= int("10" * (width // 2), 2)
        free_values = {}

        def free(name):
            if name not in free_values:
                free_values[name] = random.getrandbits(width)
            return free_values[name]

        value_before = before.evaluate(state, ones, free)
        value_after = after.evaluate(state, ones, free)

        def check(label, got, want):
            wrong = (got ^ want) & ones
            if wrong:
                failures[label] = failures.get(label, 0) + bin(wrong).count("1")

        # Rounding bit r = {scaled, 9'b0}[exp_shift]
        if round_flop:
            round_bit = 0
            for v in range(width):
                shift = v % 32
                if shift >= 9 and bit(state[f"exponent/scaled[{shift - 9}]"], v):
                    round_bit |= 1 << v
            check("rounding flop D", value_after(after.pin_net(round_flop, "D")), round_bit)

        # Mantissa: {01, ~f} + !r, with r in the rounding flop
        if round_flop:
            for i in range(10):
                want = 0
                for v in range(width):
                    fraction = sum(bit(state[f"exponent/fraction[{k}]"], v) << k for k in range(8))
                    rounding = bit(state[round_flop], v)
                    mantissa = ((1 << 8) + (~fraction & 255) + (1 - rounding)) & 1023
                    want |= bit(mantissa, i) << v
                check(f"mantissa[{i}] D", value_after(after.pin_net(f"exponent/mantissa[{i}]", "D")), want)

        # Live bits: live[{sweep_entry, b}] unless slice 0 and sweep_entry < 2
        if "spared" in changes:
            entry = [value_after(after.pin_net(f"importance/swept_entry[{k}]", "D")) for k in range(6)]
            spared = ones
            for k in range(3):
                spared &= ~state[f"slice[{k}]"]
            for k in range(1, 6):
                spared &= ~entry[k]
            spared &= ones
            spared_hits += bin(spared).count("1")
            for side, parity in (("even", 0), ("odd", 1)):
                selected = 0
                for v in range(width):
                    index = sum(bit(entry[k], v) << k for k in range(6)) * 2 + parity
                    selected |= bit(state[f"importance/live[{index}]"], v) << v
                check(f"live_{side} before", value_before(before.pin_net(f"importance/swept_live_{side}", "D")),
                      selected)
                check(f"live_{side} D", value_after(after.pin_net(f"importance/swept_live_{side}", "D")),
                      selected & ~spared)

        # Every other register and output port as before
        for name in registers:
            got = value_after(after.pin_net(name, "D"))
            if name in changed:
                if got != value_before(before.pin_net(name, "D")):
                    differing.add(name)
            else:
                check("unchanged registers", got, value_before(before.pin_net(name, "D")))
        for port in before.ports["output"]:
            check("output ports", value_after(port), value_before(port))
    return failures, differing, changed, spared_hits


def passes(failures, differing, changed):
    return not failures and differing == changed


# Broken copies for --test, each a pin of one gate moved to another net
BREAKS = {
    "shifter taps swapped": ("rounding", "eco_b_level4_16", {"A2": "B2", "B2": "A2"}),
    "round polarity": ("rounding", "eco_b_mantissa3", {"A1": "B1"}),
    "slice term lost": ("spared", "eco_b_live_odd", {"B2": "A2"}),
}


def broken(netlist, output, moves):
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(netlist.__dict__)
    copy.instances = dict(netlist.instances)
    name = netlist.drivers[output][1]
    cell, pins = netlist.instances[name]
    pins = dict(pins)
    original = dict(pins)
    for pin, source in moves.items():
        pins[pin] = original[source]
    copy.instances[name] = (cell, pins)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="netlist of the routed slice")
    parser.add_argument("--after", required=True, help="netlist after the ECO")
    parser.add_argument("--changes", nargs="+", choices=("rounding", "spared"), default=["rounding", "spared"],
                        help="changes between the two netlists")
    parser.add_argument("--libs", required=True, help="the kit's NLDM folder")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--width", type=int, default=4096, help="vectors a round")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--test", action="store_true", help="also check that broken copies fail")
    args = parser.parse_args()

    functions = read_functions(args.libs)
    before = Netlist(args.before, functions)
    after = Netlist(args.after, functions)

    cells, spares, others = cell_changes(before, after)
    print(f"changes {' '.join(args.changes)}: {len(cells)} instances added, removed or of another cell, "
          f"{len(spares)} spare cells and {len(others)} other instances connected differently")
    failures, differing, changed, hits = compare(before, after, args.changes, args.rounds, args.width, args.seed)
    print(f"{args.rounds * args.width} vectors, {len(before.registers)} registers, {hits} with a spared slot")
    print(f"changed registers whose D differs from before: {len(differing)} of {len(changed)}")
    for label, count in sorted(failures.items()):
        print(f"mismatch {label}: {count} vector bits")
    ok = passes(failures, differing, changed) and not cells

    if args.test:
        for label, (change, output, moves) in BREAKS.items():
            if change not in args.changes:
                continue
            result = compare(before, broken(after, output, moves), args.changes, 1, args.width, args.seed)
            caught = not passes(*result[:3])
            print(f"broken copy, {label}: {'caught' if caught else 'NOT caught'} ({', '.join(sorted(result[0])) or 'no mismatch'})")
            ok = ok and caught

    print("check_revision_b: PASS" if ok else "check_revision_b: FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
