#!/usr/bin/env python3
"""Finds the nets of the E3 shifter that the rounding ECO taps.

Gate and net names inside exp2_unit change with every synthesis, so we find
the nets by what they compute. The scaled and exp_shift registers get random
values, every net in the cone of the E3 registers is evaluated, and a net
qualifies when it equals the wanted function for every vector. Each line of
the output names a tap and its net.
"""

import argparse
import random
import sys

from check_revision_b import Netlist, bit, plain, read_functions


def wanted(state, width):
    """Tap functions over the vectors, with V = {scaled, 9'b0}."""
    scaled = [state[f"exponent/scaled[{i}]"] for i in range(23)]

    def stage(mask, offset):
        word = 0
        for v in range(width):
            index = (v % 32 & mask) + offset
            if 9 <= index < 32 and bit(scaled[index - 9], v):
                word |= 1 << v
        return word

    ones = (1 << width) - 1
    taps = {
        "stage1_8": stage(0b00011, 8),
        "stage1_12": stage(0b00011, 12),
        "stage2_16": stage(0b00111, 16),
        "stage2_24": stage(0b00111, 24),
    }
    for k in range(2, 5):
        taps[f"shift{k}"] = state[f"cmd_arg_q[{22 + k}]"]
        taps[f"shift{k}_n"] = ones ^ state[f"cmd_arg_q[{22 + k}]"]
    return taps


def cone(netlist, roots):
    nets = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = netlist.drivers.get(net)
        if driver and driver[0] == "cell":
            for pin, pin_net in netlist.instances[driver[1]][1].items():
                if pin_net and pin != driver[2]:
                    stack.append(plain(pin_net))
        elif driver and driver[0] == "assign":
            stack.append(driver[1])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--libs", required=True, help="the kit's NLDM folder")
    parser.add_argument("--width", type=int, default=2048)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_functions(args.libs))
    roots = [netlist.pin_net(f"exponent/fraction[{k}]", "D") for k in range(8)]
    roots += [netlist.pin_net(f"exponent/integer_part[{k}]", "D") for k in range(4)]
    nets = cone(netlist, roots)

    # Two draws, so that a net must match on both
    matches = None
    for seed in (1, 2):
        random.seed(seed)
        ones = (1 << args.width) - 1
        state = {name: random.getrandbits(args.width) for name in netlist.registers}
        for k in range(5):
            state[f"cmd_arg_q[{22 + k}]"] = sum(bit(v, k) << v for v in range(args.width))
        value = netlist.evaluate(state, ones, lambda name: random.getrandbits(args.width))
        taps = wanted(state, args.width)
        found = {name: {net for net in nets if value(net) == word} for name, word in taps.items()}
        matches = found if matches is None else {name: matches[name] & found[name] for name in found}

    # Among equal nets, the one with the most loads in exp2_unit already runs
    # through the shifter, so its new branches stay short
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if plain(name).startswith("exponent/"):
            for pin, net in pins.items():
                loads[plain(net)] = loads.get(plain(net), 0) + 1
    missing = [name for name, candidates in matches.items() if not candidates]
    if missing:
        sys.exit(f"trace_taps: no net found for {', '.join(missing)}")
    for name, candidates in matches.items():
        net = max(sorted(candidates), key=lambda candidate: loads.get(candidate, 0))
        print(f"{name} {net}")


if __name__ == "__main__":
    main()
