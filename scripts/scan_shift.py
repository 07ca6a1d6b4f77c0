#!/usr/bin/env python3
"""Trace every scan chain of a netlist and shift data through all of them in the simulator."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHAINS = 16
SEARCH_DEPTH = 16


class ChainError(Exception):
    pass


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", cell) is not None


def buffer_kind(cell):
    if re.match(r"(BUF|HB)\w*x", cell):
        return "buffer"
    if re.match(r"(INV|CKINVDC)x", cell):
        return "inverter"
    return None


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        self.sinks = {}
        self.driver = {}
        self.output_port = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                direction = directions.get(cell, {}).get(pin)
                for bit in bits:
                    if direction == "input":
                        self.sinks.setdefault(self.net(bit), []).append((name, pin))
                    elif direction == "output":
                        self.driver[self.net(bit)] = (name, pin)
        for left in self.alias:
            port = re.sub(r"\[\d+\]$", "", left)
            if netlist.ports.get(port, ("",))[0] == "output":
                self.output_port.setdefault(self.net(left), []).append(left)
        for port, (direction, msb, lsb) in netlist.ports.items():
            if direction != "output":
                continue
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                if bit not in self.alias:
                    self.output_port.setdefault(self.net(bit), []).append(bit)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 64:
            name = self.alias[name]
            seen += 1
        return name

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.net(bits[0])

    def stops(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        frontier = [(net, 0, [])]
        visited = {net}
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inversions, path in frontier:
                for port in self.output_port.get(current, []):
                    if port.startswith("scan_out["):
                        found.append(("port", port, inversions, path))
                for instance, pin in self.sinks.get(current, []):
                    cell = self.netlist.instances[instance][0]
                    if is_scan_flop(cell) and pin == "SI":
                        found.append(("flop", instance, inversions, path))
                        continue
                    kind = buffer_kind(cell)
                    if kind is None:
                        continue
                    output = self.pin_net(instance, "Y")
                    if output is None or output in visited:
                        continue
                    visited.add(output)
                    following.append((output, inversions + (kind == "inverter"), path + [instance]))
            frontier = following
            if not frontier:
                break
        return found


def trace_chain(connect, index):
    net = connect.net(f"scan_in[{index}]")
    flops = []
    inversions = 0
    stages = 0
    member = set()
    while True:
        stops = connect.stops(net)
        if not stops:
            where = f"after {flops[-1]}" if flops else "at scan_in"
            raise ChainError(f"chain {index} is broken {where} ({len(flops)} cells traced)")
        if len(stops) > 1:
            names = ", ".join(stop[1] for stop in stops[:4])
            raise ChainError(f"chain {index} forks after {len(flops)} cells, to {names}")
        kind, target, path_inversions, path = stops[0]
        inversions += path_inversions
        stages += len(path)
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise ChainError(f"chain {index} ends at {target} after {len(flops)} cells")
            return {"flops": flops, "inversions": inversions, "stages": stages}
        if target in member:
            raise ChainError(f"chain {index} loops back to {target} after {len(flops)} cells")
        member.add(target)
        flops.append(target)
        pins = connect.netlist.instances[target][1]
        output = "QN" if "QN" in pins else "Q"
        if output == "QN":
            inversions += 1
        net = connect.pin_net(target, output)
        if net is None:
            raise ChainError(f"chain {index} is broken at {target}, whose {output} is open")


def pin_directions(model_paths, root):
    directions = {}
    for path in model_paths + gatesim.macro_models(root):
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule\b", text, re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([^;()]*)", body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if re.match(r"^[A-Za-z_]\w*$", pin) and pin not in ("input", "output", "inout", "reg", "wire", "logic"):
                        pins.setdefault(pin, direction)
            directions[name] = pins
    return directions


def compare(chain, length, parity, stimulus, observed):
    """Misses of one chain: bit e of scan_out must be bit e-length+1 of scan_in, inverted if the parity is odd."""
    cycles = len(stimulus)
    misses = []
    first_known = None
    for edge in range(1, cycles + 1):
        value = observed[edge][chain]
        if value in "01" and first_known is None:
            first_known = edge
        if edge < length:
            continue
        expected = str(stimulus[edge - length][chain] ^ parity)
        if value != expected:
            misses.append((edge, value, expected))
    return first_known, misses


def best_delay(chain, stimulus, observed):
    """The delay and parity that explain most of a chain's known output, for a failing chain's report."""
    cycles = len(stimulus)
    best = (0, None, None)
    for delay in range(1, cycles):
        for parity in (0, 1):
            hits = sum(1 for edge in range(delay, cycles + 1)
                       if observed[edge][chain] == str(stimulus[edge - delay][chain] ^ parity))
            if hits > best[0]:
                best = (hits, delay, parity)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--sim", required=True, help="simulator command with {top}, {files} and {args}")
    parser.add_argument("--work", required=True, help="folder for models, stimulus and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=32, help="cycles beyond twice the longest chain")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    options = parser.parse_args()

    try:
        verdict, failed = run(options)
    except (ChainError, OSError, RuntimeError) as error:
        verdict, failed = f"scan shift: FAIL, {error}", True
    print(verdict)
    return 1 if failed else 0


def run(options):
    os.makedirs(options.work, exist_ok=True)
    netlist = gatesim.Netlist(options.netlist)
    model_paths = gatesim.write_cell_models(os.path.join(options.work, "models"))
    missing = gatesim.unmodelled_cells(netlist, model_paths, ROOT)
    if missing:
        raise RuntimeError(f"no model for {', '.join(missing[:5])}")
    connect = Connectivity(netlist, pin_directions(model_paths, ROOT))

    # chains from the netlist
    chains = []
    errors = []
    for index in range(CHAINS):
        try:
            chains.append(trace_chain(connect, index))
        except ChainError as error:
            errors.append(str(error))
            chains.append(None)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
    on_chains = set()
    for chain in chains:
        if chain:
            on_chains.update(chain["flops"])
    stray = sorted(scan_flops - on_chains)
    if stray and not errors:
        errors.append(f"{len(stray)} of {len(scan_flops)} scan flops lie on no chain, first {stray[0]}")
    for index, chain in enumerate(chains):
        if chain:
            length = len(chain["flops"])
            print(f"chain {index:2d}: {length:5d} cells, {chain['stages']} buffers and inverters, "
                  f"parity {'odd' if chain['inversions'] % 2 else 'even'}, first {chain['flops'][0]}, last {chain['flops'][-1]}")
    for error in errors:
        print(error)
    if errors:
        more = f" ({len(errors) - 1} more above)" if len(errors) > 1 else ""
        return f"scan shift: FAIL, {errors[0]}{more}", True
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"{sum(lengths)} scan flops in {CHAINS} chains of {min(lengths)} to {max(lengths)} cells")

    # random bits on every scan_in, enough to fill the longest chain and flush it again
    cycles = 2 * max(lengths) + options.extra
    generator = random.Random(options.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    stimulus_path = os.path.join(options.work, "scan_in.hex")
    with open(stimulus_path, "w") as handle:
        for bits in stimulus:
            handle.write(f"{sum(bit << chain for chain, bit in enumerate(bits)):04x}\n")

    files = [os.path.join(ROOT, "tests", "netlist", "scan_shift_tb.sv"), options.netlist] + model_paths \
        + gatesim.macro_models(ROOT)
    status, output, seconds = gatesim.run_simulator(
        options.sim, "scan_shift_tb", files, [f"+stimulus={stimulus_path}", f"+cycles={cycles}"],
        os.path.join(options.work, "scan_shift.log"), options.timeout)
    print(f"simulation: {status} after {seconds:.0f} s, log {os.path.join(options.work, 'scan_shift.log')}")
    if status != "ok":
        return f"scan shift: FAIL, the simulator ended with {status}", True

    observed = {}
    shifted = None
    for line in output.splitlines():
        match = re.match(r"scan_shift: out (\d+) ([01xzXZ]{16})$", line.strip())
        if match:
            observed[int(match.group(1))] = match.group(2).lower()[::-1]
        match = re.match(r"scan_shift: shifted (\d+)$", line.strip())
        if match:
            shifted = int(match.group(1))
    if shifted != cycles or sorted(observed) != list(range(1, cycles + 1)):
        return f"scan shift: FAIL, the simulation output is incomplete ({len(observed)} of {cycles} cycles)", True

    failing = 0
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        parity = chain["inversions"] % 2
        first_known, misses = compare(index, length, parity, stimulus, observed)
        if first_known != length:
            misses.append((first_known, "first known", "cycle " + str(length)))
        if misses:
            failing += 1
            edge, value, expected = misses[0]
            report = f"chain {index}: {len(misses)} misses, first at edge {edge} ({value}, expected {expected})"
            # the search is slow, so only the first few failing chains get it
            if failing <= 3:
                hits, delay, best_parity = best_delay(index, stimulus, observed)
                report += (f"; the output fits a delay of {delay} with {'odd' if best_parity else 'even'} parity"
                           f" in {hits} edges")
            print(report)
    if failing:
        return f"scan shift: FAIL, {failing} of {CHAINS} chains corrupt or misplace the shifted data (above)", True
    return (f"scan shift: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} cells shift {cycles} bits "
            f"with their traced length and parity"), False


if __name__ == "__main__":
    sys.exit(main())
