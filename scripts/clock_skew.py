#!/usr/bin/env python3
"""Clock insertion delay and skew of a layout at one corner, held to the specification's limits."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CLOCKS = ("clk_core", "clk_div2", "clk_div4")
INSERTION = {"clk_core": 350.0, "clk_div2": 420.0, "clk_div4": 420.0}
CROSSINGS = [(launch, capture) for divided in ("clk_div2", "clk_div4")
             for launch, capture in (("clk_core", divided), (divided, "clk_core"))]


def run(command, folder, environment, timeout):
    """Output and exit status of a command, or a time-out message after its whole process group is killed."""
    process = subprocess.Popen(command, cwd=folder, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        return output, process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        return output, f"a time-out after {timeout} s"


def limit_pairs(values):
    limits = dict(INSERTION)
    for value in values:
        clock, _, figure = value.partition("=")
        if clock not in limits or not figure:
            raise argparse.ArgumentTypeError(f"--insertion takes CLOCK=PS with CLOCK one of {', '.join(CLOCKS)}")
        limits[clock] = float(figure)
    return limits


def parse(output):
    clocks = {}
    crossings = {}
    generators = []
    for line in output.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "clock_skew":
            continue
        if words[1] == "clock":
            fields = dict(zip(words[3::2], words[4::2]))
            clocks[words[2]] = fields
        elif words[1] == "crossing":
            fields = dict(zip(words[4::2], words[5::2]))
            crossings[(words[2], words[3])] = fields
        elif words[1] == "generator":
            generators.append(words[2:])
    done = any(line.strip() == "clock_skew done" for line in output.splitlines())
    return clocks, crossings, generators, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="layout with clock trees, or a placed one for a trial")
    parser.add_argument("--spef", default="", help="parasitics; without it wires are estimated from placement")
    parser.add_argument("--corner", choices=("ss", "ff"), required=True)
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--libs", required=True, help="cell libraries of the corner, space separated")
    parser.add_argument("--macro-libs", required=True, help="macro libraries, space separated")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--work", required=True, help="folder for the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK=PS", help="insertion limit of one clock")
    parser.add_argument("--skew", type=float, default=80.0, help="skew limit within a clock, in ps")
    parser.add_argument("--crossing", type=float, default=80.0, help="skew limit between clk_core and a divided clock, in ps")
    arguments = parser.parse_args()
    insertion = limit_pairs(arguments.insertion)
    name = f"clock_skew {arguments.corner.upper()}"

    libs = arguments.libs.split()
    stray = [path for path in libs if f"_{arguments.corner.upper()}_" not in os.path.basename(path)]
    if not libs or stray:
        print(f"{name}: FAIL, {stray[0] if stray else 'no library'} is not a {arguments.corner.upper()} library")
        return 2
    libs += arguments.macro_libs.split()
    missing = [path for path in libs + [arguments.def_file, arguments.sdc] + ([arguments.spef] if arguments.spef else [])
               if not os.path.isfile(path)]
    if missing:
        print(f"{name}: FAIL, missing input {missing[0]}")
        return 2

    os.makedirs(arguments.work, exist_ok=True)
    log_path = os.path.join(arguments.work, f"clock_skew_{arguments.corner}.log")
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, FLOW_SETTINGS=os.path.abspath(arguments.settings),
                       FLOW_THREADS=str(arguments.threads), OMP_NUM_THREADS=str(arguments.threads),
                       SKEW_DEF=os.path.abspath(arguments.def_file), SKEW_SDC=os.path.abspath(arguments.sdc),
                       SKEW_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "", SKEW_LIBS=" ".join(libs))
    command = shlex.split(arguments.tool) + ["-exit", os.path.join(HERE, "clock_skew.tcl")]
    try:
        output, status = run(command, arguments.work, environment, arguments.timeout)
    except OSError as error:
        print(f"{name}: FAIL, cannot run {command[0]}: {error}")
        return 2
    with open(log_path, "w") as handle:
        handle.write(output)

    clocks, crossings, generators, done = parse(output)
    if status != 0 or not done:
        errors = [line for line in output.splitlines() if "Error" in line or "ERROR" in line]
        print(f"{name}: FAIL, the timing run ended with {status if isinstance(status, str) else f'exit status {status}'} before its last figure"
              f"{': ' + errors[-1].strip() if errors else ''} (log {log_path})")
        return 2

    misses = []
    figures = []
    for clock in CLOCKS:
        fields = clocks.get(clock)
        if not fields or int(fields.get("sinks", 0)) == 0 or "max" not in fields:
            print(f"{name}: FAIL, no register arrivals for {clock} (log {log_path})")
            return 2
        latest = float(fields["max"])
        spread = float(fields["skew"])
        print(f"  {clock}: {fields['sinks']} registers, insertion {fields['min']} to {latest:.1f} ps "
              f"(limit {insertion[clock]:g}), skew {spread:.1f} ps (limit {arguments.skew:g}), latest {fields['latest']}")
        figures.append(f"{clock} {latest:.0f}/{spread:.0f}")
        if latest > insertion[clock]:
            misses.append(f"{clock} insertion {latest:.1f} ps")
        if spread > arguments.skew:
            misses.append(f"{clock} skew {spread:.1f} ps")
    for generator in generators:
        print(f"  divider {generator[2]} on {generator[0]} for {generator[1]}: {float(generator[3]):.1f} ps, not a sink")
    for launch, capture in CROSSINGS:
        fields = crossings.get((launch, capture))
        if not fields or int(fields.get("pairs", 0)) == 0:
            print(f"{name}: FAIL, no register pairs from {launch} to {capture} (log {log_path})")
            return 2
        low = float(fields["min"])
        high = float(fields["max"])
        worst = max(abs(low), abs(high))
        pair = fields["at_max"] if abs(high) >= abs(low) else fields["at_min"]
        print(f"  {launch} to {capture}: {fields['pairs']} pairs at {fields['captures']} capturing registers, "
              f"skew {low:+.1f} to {high:+.1f} ps (limit {arguments.crossing:g}), worst {pair.replace(',', ' to ')}")
        figures.append(f"{launch}>{capture} {worst:.0f}")
        if worst > arguments.crossing:
            misses.append(f"{launch} to {capture} skew {worst:.1f} ps")

    parasitics = "SPEF" if arguments.spef else "placement wires"
    if misses:
        print(f"{name}: FAIL, {len(misses)} misses ({'; '.join(misses)}), {parasitics}, log {log_path}")
        return 1
    print(f"{name}: pass, insertion/skew {', '.join(figures)} ps, {parasitics}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
