#!/usr/bin/env python3
"""Share of registers behind a clock gate whose enable is not constant, from a gate-level netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)

REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
# cells that pass a clock on unchanged or inverted, as the tree builder and repair insert them
CLOCK_PASS = re.compile(r"^(BUF|INV|HB\d|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")


def cannot_run(reason):
    print(f"clock_gating: FAIL, cannot read {reason}")
    sys.exit(2)


def net_name(text):
    return re.sub(r"\s+", "", text.strip())


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    body = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if body is None:
        cannot_run(f"{path}: no module")
    body = body.group(1)
    instances = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        instances.append((master, name, connections))
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--least", type=float, default=None,
                        help="fail when the gated share, in percent, is below this")
    parser.add_argument("--report", default=None)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    if not instances:
        cannot_run(f"{args.netlist}: no cell instances")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            net = resolve(net)
            if pin in ("Y", "GCLK", "QN", "Q", "H", "L"):
                drivers[net] = (master, name, pin)
            else:
                loads[net].append((master, name, pin))

    def constant(net):
        net = resolve(net)
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+|1'b[01x]", net):
            return True
        driver = drivers.get(net)
        return driver is not None and TIE.match(driver[0]) is not None

    # registers and the gate, if any, ahead of each clock pin
    registers = [(master, name, pins) for master, name, pins in instances if REGISTER.match(master)]
    gates = [(master, name, pins) for master, name, pins in instances if GATE.match(master)]
    if not registers:
        cannot_run(f"{args.netlist}: no registers")

    def gate_of(net):
        for _ in range(64):
            driver = drivers.get(resolve(net))
            if driver is None:
                return None
            master, name, pin = driver
            if GATE.match(master):
                return name
            if not CLOCK_PASS.match(master):
                return None
            source = instance_pins[name].get("A")
            if source is None:
                return None
            net = source
        return None

    instance_pins = {name: pins for master, name, pins in instances}
    gate_enable = {name: pins.get("ENA", "") for master, name, pins in gates}
    gated = 0
    constant_gated = 0
    bits_by_gate = collections.Counter()
    for master, name, pins in registers:
        clock = pins.get("CLK")
        if clock is None:
            cannot_run(f"{args.netlist}: register {name} ({master}) has no CLK pin")
        gate = gate_of(clock)
        if gate is None:
            continue
        if constant(gate_enable[gate]):
            constant_gated += 1
            continue
        gated += 1
        bits_by_gate[gate] += 1

    share = 100.0 * gated / len(registers)
    sizes = sorted(bits_by_gate.values())
    lines = [
        f"registers {len(registers)}",
        f"clock gates {len(gates)}",
        f"gates with registers behind them {len(bits_by_gate)}",
        f"registers behind a gate with a live enable {gated}",
        f"registers behind a gate with a constant enable {constant_gated}",
        f"gated share {share:.1f}%",
    ]
    if sizes:
        lines.append(f"registers per gate: least {sizes[0]}, median {sizes[len(sizes) // 2]}, most {sizes[-1]}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    summary = f"{gated} of {len(registers)} registers behind {len(bits_by_gate)} gates with a live enable"
    if args.least is not None and share < args.least:
        print(f"clock_gating: FAIL, {share:.1f}% gated ({summary}), below {args.least:.1f}%")
        return 1
    print(f"clock_gating: pass, {share:.1f}% gated ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
