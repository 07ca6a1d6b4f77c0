#!/usr/bin/env python3
"""Packer latency, from a transmit bank read to the slot output register, measured in simulation."""

import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TOP = "packer_latency_tb"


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


def rtl_files(folder):
    package = os.path.join(folder, "mtl_pkg.sv")
    others = sorted(path for path in glob.glob(os.path.join(folder, "*.sv")) if path != package)
    return [package] + others


def parse(output):
    phases = []
    total = None
    for line in output.splitlines():
        match = re.match(r"LATENCY (phase (\S+)|total) (.*)", line.strip())
        if not match:
            continue
        words = match.group(3).split()
        fields = {key: int(value) for key, value in zip(words[0::2], words[1::2])}
        if match.group(2):
            phases.append((match.group(2), fields))
        else:
            total = fields
    done = any(line.strip() == "LATENCY DONE" for line in output.splitlines())
    return phases, total, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command with {top}, {files} and {args}")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL to measure")
    parser.add_argument("--files", nargs="+", required=True, help="models, packages and the bench, after the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=7, help="core cycles")
    parser.add_argument("--timeout", type=float, default=600, help="seconds")
    arguments = parser.parse_args()

    files = [os.path.abspath(path) for path in rtl_files(arguments.rtl) + arguments.files]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"packer_latency: FAIL, missing source {missing[0]}")
        return 2
    os.makedirs(arguments.work, exist_ok=True)
    log_path = os.path.join(arguments.work, "packer_latency.log")
    command = shlex.split(arguments.sim.format(top=TOP, files=" ".join(shlex.quote(path) for path in files), args=""))
    try:
        output, status = run(command, arguments.work, None, arguments.timeout)
    except OSError as error:
        print(f"packer_latency: FAIL, cannot run {command[0]}: {error}")
        return 2
    with open(log_path, "w") as handle:
        handle.write(output)

    phases, total, done = parse(output)
    if status != 0 or not done or total is None or total.get("errors", 1) != 0 or total.get("packets", 0) == 0:
        errors = [line.strip() for line in output.splitlines() if "ERROR" in line or "error" in line]
        print(f"packer_latency: FAIL, the bench ended with {status if isinstance(status, str) else f'exit status {status}'} and no clean result"
              f"{': ' + errors[0] if errors else ''} (log {log_path})")
        return 2

    worst = max(total["packet_max"], total["segment_max"])
    loaded = sum(fields["packets"] for name, fields in phases if name == "load")
    figures = ", ".join(f"{name} {fields['packet_max']}" for name, fields in phases)
    verdict = "pass" if worst <= arguments.limit else "FAIL"
    print(f"packer_latency: {verdict}, {total['packet_max']} cycles from the bank read of a packet's first segment "
          f"to its slot register over {total['packets']} packets ({loaded} under load), "
          f"{total['segment_max']} over all {total['segments']} segments, limit {arguments.limit} ({figures})")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
