#!/usr/bin/env python3
"""Run make steps side by side, each on its own share of the cores, and count them passed, failed or open."""

import argparse
import functools
import os
import re
import signal
import subprocess
import sys
import time


def pending_reason(path, step):
    if not os.path.exists(path):
        return None
    for line in open(path):
        if re.match(re.escape(step) + r"\s", line):
            return line.strip()
    return None


def cpu_list(cpus):
    return ",".join(str(cpu) for cpu in sorted(cpus))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("steps", nargs="+", help="make targets, the first ones started first")
    parser.add_argument("--jobs", type=int, required=True, help="cores shared out among the steps")
    parser.add_argument("--wide", default="", help="steps that take --cores cores, where the rest take one")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--after", nargs=2, action="append", default=[], metavar=("STEP", "WAITING"),
                        help="the steps in WAITING start once STEP has passed")
    parser.add_argument("--built", action="append", default=[],
                        help="file that a waiting step takes as it stands (make --assume-old)")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--make", default="make")
    parser.add_argument("--tail", type=int, default=40, help="lines of a failed step's log to print")
    arguments = parser.parse_args()

    wide = set(arguments.wide.split())
    needs = {}
    for first, waiting in arguments.after:
        if first in arguments.steps:
            for step in waiting.split():
                needs[step] = first
    cpus = sorted(os.sched_getaffinity(0))
    free = list(range(arguments.jobs))
    os.makedirs(arguments.logs, exist_ok=True)
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))

    waiting = list(arguments.steps)
    running = {}
    verdicts = {}
    counts = {"passed": 0, "failed": 0, "open": 0}
    start = time.time()

    def finish(step, passed, seconds, note, log):
        if passed:
            verdict = "passed"
        elif pending_reason(arguments.pending, step):
            verdict = "open"
            note = f"{note}, {pending_reason(arguments.pending, step)}"
        else:
            verdict = "failed"
        verdicts[step] = passed
        counts[verdict] += 1
        print(f"ci step {step}: {'FAILED' if verdict == 'failed' else verdict} in {seconds} s{note}", flush=True)
        if not passed and log and os.path.exists(log):
            lines = open(log, errors="replace").read().splitlines()[-arguments.tail:]
            print(f"    last {len(lines)} lines of {log}:")
            for line in lines:
                print("    " + line)
            sys.stdout.flush()

    try:
        while waiting or running:
            for step in list(waiting):
                first = needs.get(step)
                if first in waiting or first in running:
                    continue
                if first and not verdicts[first]:
                    waiting.remove(step)
                    finish(step, False, 0, f", not run because {first} did not pass", None)
                    continue
                size = min(arguments.cores if step in wide else 1, arguments.jobs)
                if len(free) < size:
                    continue
                waiting.remove(step)
                slots, free[:] = free[:size], free[size:]
                share = {cpus[slot % len(cpus)] for slot in slots}
                command = [arguments.make, "--no-print-directory", step]
                if first:
                    command += [f"--assume-old={path}" for path in arguments.built]
                log = os.path.join(arguments.logs, step + ".log")
                print(f"ci step {step}: started on cores {cpu_list(share)}", flush=True)
                try:
                    with open(log, "w") as output:
                        process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=output,
                                                   stderr=subprocess.STDOUT, start_new_session=True,
                                                   preexec_fn=functools.partial(os.sched_setaffinity, 0, share))
                except OSError as error:
                    free.extend(slots)
                    finish(step, False, 0, f", could not start: {error}", None)
                    continue
                running[step] = (process, slots, time.time(), log)

            time.sleep(1)
            for step in [step for step, (process, *_) in running.items() if process.poll() is not None]:
                process, slots, started, log = running.pop(step)
                free.extend(slots)
                free.sort()
                finish(step, process.returncode == 0, round(time.time() - started), "", log)
    finally:
        # steps run in sessions of their own, so an interrupt reaches them only from here
        for process, *_ in running.values():
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass

    print(f"ci: all steps in {round(time.time() - start)} s on {arguments.jobs} cores")
    print(f"ci: {counts['passed']} passed, {counts['failed']} failed, {counts['open']} open")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
