#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

VERDICTS = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
            4: "job, library or golden refused", 5: "could not run"}

CONT_C, CONT_G, KIND_GRANT = 1, 3, 2
STORE = "u_unpacker.u_store"
FRONT = "u_unpacker.u_front"

# store registers that the mutant changes, each related to its namesake only where it is read
APART = ["ctx_grant_count", "ctx_grant_word", "check_remainder", "check_group", "check_counts",
         "rgrant_group", "rgrant_counts"]
QUEUE = ["grant_q_word0", "grant_q_word1"]


def fail(message, code=5):
    print(f"survivor: {message}")
    sys.exit(code)


def reference_cells(path):
    text = open(path).read()
    lowest = {name: int(low) for low, name in re.findall(r"wire \[\d+:(\d+)\] \\?(\S+) ;", text)}
    cells = {}
    for match in re.finditer(r"\\\$\w+\s+#\((.*?)\)\s+(\S+)\s*\((.*?)\);", text, re.S):
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(1))
        output = re.search(r"\.Q\(\\?(\S+)\s*\)", match.group(3))
        if width and output:
            cells[output.group(1)] = (match.group(2), int(width.group(1)), lowest.get(output.group(1), 0))
    return cells


def netlist_cells(path):
    cells = {}
    pattern = r"(?<![\w.\\\]\[])\\?([\w.\[\]]+?)(?:\[(\d+)\])?(\$_[A-Z0-9_]+_)\s"
    for name, bit, kind in re.findall(pattern, open(path).read()):
        cells.setdefault(name, {})[int(bit) if bit else None] = kind
    return cells


def relation(golden_path, candidate_path):
    golden = reference_cells(golden_path)
    candidate = netlist_cells(candidate_path)
    lines = []

    def word(name, design, path, high=None, low=0):
        if design == "A":
            if path not in golden:
                fail(f"no register {path} in the reference {golden_path}")
            cell, width, _ = golden[path]
            lines.append(f"word {name} = A:@q:{cell}[{width - 1 if high is None else high}:{low}]")
            return
        bits = candidate.get(path)
        if not bits or len(set(bits.values())) != 1:
            fail(f"no register {path} of one kind in the netlist {candidate_path}")
        kind = next(iter(bits.values()))
        if list(bits) == [None]:
            lines.append(f"word {name} = B:@q:{path}{kind}")
        else:
            lines.append(f"word {name} = B:@q:{path}[{{{max(bits) if high is None else high}:{low}}}]{kind}")

    def inv(condition):
        lines.append(f"inv {condition}")

    # words of the golden that the lines below read
    state = {"pass_valid": f"{FRONT}.pass_valid", "pass_cont": f"{FRONT}.pass_cont",
             "pass_g_ok": f"{FRONT}.pass_g_ok", "pass_g_pos": f"{FRONT}.pass_g_pos",
             "pass_data": f"{FRONT}.pass_data", "rem": f"{FRONT}.rem", "s1_valid": f"{FRONT}.s1_valid",
             "s1_parse": f"{FRONT}.s1_parse", "s1_data": f"{FRONT}.s1_data", "d1_valid": f"{FRONT}.d1_valid",
             "d1_data": f"{FRONT}.d1_data", "d1_end": f"{FRONT}.d1_end", "d1_rem": f"{FRONT}.d1_rem",
             "q_valid": f"{STORE}.q_valid", "q_cont": f"{STORE}.q_cont", "q_g_ok": f"{STORE}.q_g_ok",
             "q_g_length8": f"{STORE}.q_g_length8", "q_kind_next": f"{STORE}.q_kind_next",
             "kind": f"{STORE}.ctx_kind", "length8": f"{STORE}.ctx_grant_length8",
             "gq_valid": f"{STORE}.grant_q_valid", "gq_length8": f"{STORE}.grant_q_length8",
             "check_valid": f"{STORE}.check_valid", "check_length8": f"{STORE}.check_length8",
             "rgrant_valid": f"{STORE}.rgrant_valid"}
    for name, path in state.items():
        word(name, "A", path)
    for register in APART:
        word(f"a_{register}", "A", f"{STORE}.{register}")
        word(f"b_{register}", "B", f"{STORE}.{register}")
    for register in QUEUE:
        for low in (0, 32):
            word(f"a_{register}_{low}", "A", f"{STORE}.{register}", low + 31, low)
            word(f"b_{register}_{low}", "B", f"{STORE}.{register}", low + 31, low)

    # The netlist's flip-flops drive QN alone and a word of the netlist reads that pin, so every
    # word of the netlist stands inverted in the maps.
    apart = {f"{STORE}.{register}" for register in APART + QUEUE}
    count = 0
    for path, (cell, width, low) in sorted(golden.items()):
        bits = candidate.get(path)
        if path in apart or not bits:
            continue
        high = low + width - 1
        if list(bits) == [None] and width == 1:
            pairs = [(f"{cell}[0:0]", f"{path}{bits[None]}")]
        elif None in bits:
            continue
        elif sorted(bits) == list(range(low, high + 1)) and len(set(bits.values())) == 1:
            pairs = [(f"{cell}[{width - 1}:0]", f"{path}[{{{high}:{low}}}]{bits[low]}")]
        else:
            pairs = [(f"{cell}[{bit - low}:{bit - low}]", f"{path}[{bit}]{kind}")
                     for bit, kind in sorted(bits.items()) if low <= bit <= high]
        for left, right in pairs:
            lines.append(f"word m{count}_a = A:@q:{left}")
            lines.append(f"word m{count}_b = B:@q:{right}")
            lines.append(f"map m{count}_a = ~m{count}_b")
            count += 1

    def header_length(data, position):
        return (f"({position} == 2'd0 ? {data}[16:8] : {position} == 2'd1 ? {data}[48:40] : "
                f"{position} == 2'd2 ? {data}[80:72] : {data}[112:104])")

    # decode stage: a header of an 8-byte packet that runs past the slot leaves at most two dwords
    for j in range(4):
        inv(f"~d1_valid | ~(d1_end[{3 * j + 2}:{3 * j}] > 3'd4) | ~(d1_data[{32 * j + 16}:{32 * j + 8}] == 9'd8) | "
            f"(d1_rem[{7 * j + 6}:{7 * j}] <= 7'd2)")

    # parse stage, one entry for each dword
    for s in range(4):
        base = 32 * s
        cont = f"s1_parse[{base + 3}:{base + 2}]"
        position = f"s1_parse[{base + 20}:{base + 19}]"
        inv(f"~s1_valid | ~({cont} == 2'd{CONT_C})")
        inv(f"~s1_valid | ~({cont} == 2'd{CONT_G}) | ~({header_length('s1_data', position)} == 9'd8) | "
            f"(s1_parse[{base + 10}:{base + 4}] <= 7'd2)")

    # kind that the write stage leaves for the open packet
    inv(f"~q_valid | ~(q_cont == 2'd{CONT_C}) | (q_kind_next == kind)")
    inv(f"~q_valid | ~(q_cont == 2'd{CONT_G}) | (q_kind_next == (q_g_ok ? 2'd{KIND_GRANT} : 2'd0))")
    inv(f"~q_valid | (q_cont == 2'd{CONT_C}) | (q_cont == 2'd{CONT_G}) | ~(q_kind_next == 2'd{KIND_GRANT})")

    # an 8-byte grant opened in the pass register, the write stage or the open packet ends in the next pass
    pass_grant = (f"(pass_valid & (pass_cont == 2'd{CONT_G}) & pass_g_ok & "
                  f"({header_length('pass_data', 'pass_g_pos')} == 9'd8))")
    stage_grant = f"(q_valid & (q_cont == 2'd{CONT_G}) & q_g_ok & q_g_length8)"
    open_grant = f"((kind == 2'd{KIND_GRANT}) & length8)"
    inv(f"~{pass_grant} | (rem <= 7'd4)")
    inv(f"~{stage_grant} | pass_valid | (rem <= 7'd4)")
    inv(f"~{stage_grant} | ~pass_valid | ~(pass_cont == 2'd{CONT_C})")
    inv(f"~{open_grant} | q_valid | pass_valid | (rem <= 7'd4)")
    inv(f"~{open_grant} | q_valid | ~pass_valid | ~(pass_cont == 2'd{CONT_C})")
    inv(f"~{open_grant} | ~q_valid | ~(q_cont == 2'd{CONT_C})")

    # A register apart equals its namesake while an 8-byte grant that reads it is open, queued, checked
    # or reported, and keeps its own value otherwise, which the map writes as the register itself.
    def partial(name, condition):
        lines.append(f"map a_{name} = {condition} ? ~b_{name} : a_{name}")

    partial("ctx_grant_count", open_grant)
    partial("ctx_grant_word", open_grant)
    for register in ("check_remainder", "check_group", "check_counts"):
        partial(register, "(check_valid & check_length8)")
    for register in ("rgrant_group", "rgrant_counts"):
        partial(register, "rgrant_valid")
    for entry in range(2):
        for register in QUEUE:
            partial(f"{register}_{32 * entry}", f"(gq_valid[{entry}] & gq_length8[{entry}])")
    return "\n".join(lines) + "\n"


def run_checker(checker, work, name, top, golden, netlist, libs, hints, threads, wall):
    folder = os.path.join(work, name)
    os.makedirs(folder)
    report = os.path.join(folder, "report.json")
    job = os.path.join(folder, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n")
        out.write(f"  - ['{golden}', '{golden}.boxes']\n")
        out.write(f"  - ['{netlist}', '{golden}.boxes']\n")
        out.write(f"verilog_design1_top: '{top}'\n")
        out.write(f"verilog_design2_top: '{top}'\n")
        out.write("liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]\n")
        out.write("mode: reset\n")
        out.write("reset: {reset: 1}\n")
        out.write("reset_cycles: 1\n")
        out.write("unset_registers: fixed\n")
        out.write("golden_x: free\n")
        out.write("coarse_cells: true\n")
        out.write("clock: ['clk']\n")
        if hints:
            out.write(f"hints: ['{hints}']\n")
        out.write(f"threads: {threads}\n")
        out.write(f"budget_wall_s: {wall}\n")
        out.write(f"report_json: '{report}'\n")
        out.write(f"log_file: '{os.path.join(folder, 'equiv.log')}'\n")

    # a checker far past its budget is stopped with its child processes and counts as no answer
    with open(os.path.join(folder, "run.log"), "w") as log:
        try:
            process = subprocess.Popen([checker, "--config", job], cwd=folder, stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"the checker did not start: {error}")
        try:
            result = process.wait(timeout=wall + 300)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            fail(f"{name}: no answer {wall + 300} s after the start; see {folder}", 2)

    try:
        summary = json.load(open(report))
    except (OSError, ValueError):
        fail(f"{name}: no report from the checker (exit {result}); see {folder}/run.log")
    comparison = summary.get("comparison", {})
    print(f"survivor: {name}: {VERDICTS.get(result, 'unknown exit')} (exit {result}, {summary.get('verdict', 'none')}) "
          f"in {summary.get('resources', {}).get('wall_s', 0):.0f} s")
    if summary.get("why"):
        print(f"survivor: {name}: {summary['why']}")
    if hints:
        print(f"survivor: {name}: hints: {summary.get('hints', '')[-160:]}")
    for difference in comparison.get("differences", [])[:4]:
        print(f"survivor: {name}: differs at {difference.get('golden')} in frame {difference.get('frames')}")
    proved = result == 0 and summary.get("verdict") == "EQUIVALENT"
    refuted = (result == 1 and summary.get("verdict") == "NOT-EQUIVALENT"
               and comparison.get("differences_found", 0) > 0)
    return proved, refuted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="grant_pair")
    parser.add_argument("--wrapper")
    parser.add_argument("--replace", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--expect", choices=("equal", "different"), default="equal")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # the checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]
    original = [os.path.realpath(path) for path in args.rtl + ([args.wrapper] if args.wrapper else [])]
    replaced = os.path.realpath(args.replace)
    if replaced not in original:
        fail(f"{args.replace} is not among the sources")
    mutated = [os.path.realpath(args.mutant) if path == replaced else path for path in original]

    # netlist of the unchanged sources
    environment = dict(os.environ, BLOCK_RESULTS=inputs, BLOCK_TOP=args.top, BLOCK_RTL=" ".join(original),
                       BLOCK_LIBS=" ".join(libs), BLOCK_THREADS=str(args.threads))
    script = os.path.join(os.path.dirname(os.path.realpath(__file__)), "synth_block.tcl")
    with open(os.path.join(work, "synth.log"), "w") as log:
        if subprocess.call([args.synth, script], env=environment, stdout=log, stderr=subprocess.STDOUT) != 0:
            fail(f"synthesis of {args.top} failed, see {work}/synth.log")
    netlist = os.path.join(inputs, "net.v")

    # references of the unchanged and the mutated sources
    for name, sources in (("rtl", original), ("mutant", mutated)):
        command = [args.synth, "ref", "--top", args.top, "-o", os.path.join(inputs, f"{name}.v"),
                   "--findings", os.path.join(inputs, f"{name}.findings"), "--threads", str(args.threads)]
        for lib in libs:
            command += ["--lib", lib]
        with open(os.path.join(work, f"{name}_ref.log"), "w") as log:
            if subprocess.call(command + sources, stdout=log, stderr=subprocess.STDOUT) != 0:
                fail(f"the reference of the {name} sources could not be written, see {work}/{name}_ref.log")

    # the netlist must equal the unchanged sources, so that a proof against it covers the sources
    proved, _ = run_checker(args.checker, work, "netlist", args.top, os.path.join(inputs, "rtl.v"), netlist, libs,
                            os.path.join(inputs, "stages"), args.threads, args.wall)
    if not proved:
        print("survivor: FAILED, the netlist was not proved equal to the unchanged sources")
        return 1

    # The relation only guides the search for a proof, so a mutant that differs is checked without it.
    hints = None
    if args.expect == "equal":
        hints = os.path.join(inputs, "relation.lec")
        open(hints, "w").write(relation(os.path.join(inputs, "mutant.v"), netlist))
    proved, refuted = run_checker(args.checker, work, "mutant", args.top, os.path.join(inputs, "mutant.v"), netlist, libs,
                                  hints, args.threads, args.wall)
    if args.expect == "different":
        if refuted:
            print("survivor: the mutant differs, as expected")
            return 0
        print("survivor: FAILED, the mutant was expected to be refuted")
        return 1
    if proved:
        print("survivor: the mutant is equivalent to the sources")
        return 0
    print("survivor: FAILED, the mutant was not proved equivalent")
    return 1


if __name__ == "__main__":
    # an exception would exit 1, which reads as a verdict of the checker
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
