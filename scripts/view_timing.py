#!/usr/bin/env python3
"""Port timing of the block's LEF and Liberty view in a wrapper, against the flat timing of the routed block at one corner."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TOP = "view_top"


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


def lef_pins(path, macro):
    """{pin: direction} of one macro's signal pins."""
    pins = {}
    inside = False
    name = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
        elif inside and name and words[:1] == ["DIRECTION"]:
            pins[name] = words[1].lower()
        elif inside and name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins.pop(name, None)
            name = None
    if not pins:
        raise ValueError(f"no signal pins of {macro}")
    return pins


def write_wrapper(pins, macro, path):
    """A top with the block's ports that holds the block as one cell."""
    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    lines = [f"module {TOP} ("]
    lines.append(",\n".join(f"    {base}" for base in sorted(buses)))
    lines.append(");")
    for base, (direction, indexes) in sorted(buses.items()):
        width = "" if indexes == [None] else f" [{max(indexes)}:{min(indexes)}]"
        lines.append(f"    {direction}{width} {base};")
    lines.append(f"    {macro} u_block (")
    lines.append(",\n".join(f"        .{base}({base})" for base in sorted(buses)))
    lines.append("    );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def parse(output):
    references = {}
    groups = {}
    reported = None
    for line in output.splitlines():
        words = line.split()
        if words[:2] == ["view_timing", "reference"] and len(words) >= 5:
            references[words[2]] = (float(words[3]), float(words[4]))
        elif words[:2] == ["view_timing", "group"] and len(words) >= 5:
            if words[4] == "none":
                groups[(words[2], words[3])] = None
            else:
                fields = dict(zip(words[4::2], words[5::2]))
                groups[(words[2], words[3])] = fields
        elif words[:2] == ["view_timing", "path"] and len(words) == 4:
            reported = groups.get((words[2], words[3]))
        elif reported is not None and "clock reconvergence pessimism" in line and "pessimism" not in reported:
            reported["pessimism"] = words[0]
    done = any(line.strip() == "view_timing done" for line in output.splitlines())
    return references, groups, done


def pessimism(fields):
    """Clock pessimism that a flat input path takes back between its reference register and its capturing register."""
    # at an output the flat path lists a figure too, but it only restores the reference's late arrival
    if fields.get("direction") != "input":
        return "-"
    return f"{abs(float(fields.get('pessimism', 0))):.1f}"


def session(name, command, environment, work, timeout):
    """Output of one timing session, kept as its log, or a reason why it gave no result."""
    log_path = os.path.join(work, f"{name}.log")
    try:
        output, status = run(command, work, environment, timeout)
    except OSError as error:
        return None, f"cannot run {command[0]}: {error}"
    with open(log_path, "w") as handle:
        handle.write(output)
    return output, status


def failure(output, status, log_path):
    errors = [line for line in output.splitlines() if "Error" in line or "ERROR" in line]
    ended = status if isinstance(status, str) else f"exit status {status}"
    return f"the run ended with {ended} before its last group{': ' + errors[-1].strip() if errors else ''} (log {log_path})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, help="corner of the flat timing: ss, tt or ff")
    parser.add_argument("--view-lib", required=True, help="the block's Liberty view")
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--spef", required=True, help="parasitics of the final layout at the corner")
    parser.add_argument("--libs", required=True, help="cell libraries of the corner, space separated")
    parser.add_argument("--macro-libs", required=True, help="macro libraries, space separated")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--wrapper-sdc", default=os.path.join(ROOT, "constraints", "func_wrapper.sdc"))
    parser.add_argument("--sta", required=True, help="command that runs an OpenSTA Tcl script")
    parser.add_argument("--openroad", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True, help="folder for the wrapper, the logs and the report")
    parser.add_argument("--flat-log", help="take the flat timing from this log of an earlier run at the same corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--margin", type=float, default=10.0, help="smallest allowed difference, in ps")
    parser.add_argument("--share", type=float, default=5.0, help="allowed difference in percent of the arc")
    arguments = parser.parse_args()
    corner = arguments.corner.upper()
    view = os.path.basename(arguments.view_lib)
    name = f"view_timing {view} against flat {corner}"

    libs = arguments.libs.split()
    stray = [path for path in libs if f"_{corner}_" not in os.path.basename(path)]
    if not libs or stray:
        print(f"{name}: FAIL, {stray[0] if stray else 'no library'} is not a {corner} library")
        return 2
    inputs = libs + arguments.macro_libs.split() + [arguments.view_lib, arguments.lef, arguments.tech_lef, arguments.netlist,
                                                    arguments.sdc, arguments.wrapper_sdc]
    inputs += [arguments.flat_log] if arguments.flat_log else [arguments.spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"{name}: FAIL, missing input {missing[0]}")
        return 2

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        pins = lef_pins(arguments.lef, "moonstone_tl")
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL, cannot read {arguments.lef}: {error}")
        return 2
    wrapper = os.path.join(work, f"{TOP}.v")
    write_wrapper(pins, "moonstone_tl", wrapper)

    script = os.path.join(HERE, "view_timing.tcl")
    common = dict(os.environ, VIEW_THREADS=str(arguments.threads), OMP_NUM_THREADS=str(arguments.threads), VIEW_WORK=work,
                  VIEW_LIBS=" ".join(os.path.abspath(path) for path in libs + arguments.macro_libs.split()))

    # flat timing, or its log from an earlier run
    flat_log = os.path.join(work, f"flat_{arguments.corner.lower()}.log")
    if arguments.flat_log:
        flat_log = arguments.flat_log
        output, status = open(flat_log).read(), 0
    else:
        environment = dict(common, VIEW_SIDE="flat", VIEW_NETLIST=os.path.abspath(arguments.netlist),
                           VIEW_SPEF=os.path.abspath(arguments.spef), VIEW_SDC=os.path.abspath(arguments.sdc))
        command = shlex.split(arguments.sta) + ["-threads", str(arguments.threads), "-no_splash", "-exit", script]
        output, status = session(os.path.basename(flat_log)[:-4], command, environment, work, arguments.timeout)
        if output is None:
            print(f"{name}: FAIL, {status}")
            return 2
    references, flat, done = parse(output)
    if status != 0 or not done:
        print(f"{name}: FAIL, flat: {failure(output, status, flat_log)}")
        return 2
    unread = [line for line in output.splitlines() if re.search(r"Warning.*(not found|no net)", line, re.I)]
    if unread:
        print(f"{name}: FAIL, flat: the parasitics do not fit the netlist: {unread[0].strip()} (log {flat_log})")
        return 2
    for clock in ("clk_core", "clk_div2", "clk_div4"):
        if clock not in references:
            print(f"{name}: FAIL, flat: no reference register for {clock} (log {flat_log})")
            return 2

    # the view in its wrapper
    view_log = os.path.join(work, f"view_{arguments.corner.lower()}.log")
    environment = dict(common, VIEW_SIDE="view", VIEW_NETLIST=wrapper, VIEW_TOP=TOP,
                       VIEW_LEFS=" ".join(os.path.abspath(path) for path in (arguments.tech_lef, arguments.lef)),
                       VIEW_LIB=os.path.abspath(arguments.view_lib), VIEW_SDC=os.path.abspath(arguments.wrapper_sdc),
                       VIEW_REFERENCES=" ".join(f"{clock} {late} {early}" for clock, (late, early) in sorted(references.items())))
    command = shlex.split(arguments.openroad) + ["-no_splash", "-exit", script]
    output, status = session(os.path.basename(view_log)[:-4], command, environment, work, arguments.timeout)
    if output is None:
        print(f"{name}: FAIL, {status}")
        return 2
    _, wrapped, done = parse(output)
    if status != 0 or not done:
        print(f"{name}: FAIL, view: {failure(output, status, view_log)}")
        return 2

    if not flat:
        print(f"{name}: FAIL, flat: no port group timed (log {flat_log})")
        return 2
    rows = []
    misses = []
    for group, check in flat:
        ours, theirs = wrapped.get((group, check)), flat[(group, check)]
        if not ours or not theirs:
            side = "view" if not ours else "flat timing"
            print(f"{name}: FAIL, the {side} has no timed {check} path for {group} (logs {flat_log}, {view_log})")
            return 2
        view_slack = float(ours["slack"])
        flat_slack = float(theirs["slack"])
        arc = float(theirs["arc"])
        allowed = max(arguments.margin, arguments.share / 100 * abs(arc))
        difference = view_slack - flat_slack
        agrees = abs(difference) <= allowed
        rows.append((group, check, view_slack, flat_slack, difference, arc, allowed, agrees, theirs))
        if not agrees:
            misses.append(f"{group} {check} {difference:+.1f} ps")

    table = [f"view {view} against flat timing at {corner}, allowed difference {arguments.margin:g} ps or "
             f"{arguments.share:g}% of the flat arc",
             "slacks, difference (view less flat), flat arc, allowed difference and, at inputs, the clock pessimism "
             "that the flat path takes back, in ps",
             f"{'group':<10} {'check':<6} {'corner':<6} {'view':>9} {'flat':>9} {'diff':>8} {'arc':>8} {'allowed':>8} "
             f"{'crpr':>6}  agreement  flat path"]
    for group, check, view_slack, flat_slack, difference, arc, allowed, agrees, theirs in rows:
        table.append(f"{group:<10} {check:<6} {corner:<6} {view_slack:9.1f} {flat_slack:9.1f} {difference:+8.1f} {arc:8.1f} "
                     f"{allowed:8.1f} {pessimism(theirs):>6}  {'agrees' if agrees else 'MISSES':<9}  "
                     f"{theirs['from']} to {theirs['to']} ({theirs['launch']} to {theirs['capture']})")
    report = os.path.join(work, f"view_timing_{arguments.corner.lower()}.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))

    if misses:
        print(f"{name}: FAIL, {len(misses)} of {len(rows)} group checks miss ({'; '.join(misses)}), report {report}")
        return 1
    print(f"{name}: pass, {len(rows)} group checks agree, report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
