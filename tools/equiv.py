#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL with eqcheck, against a reference from gatesyn ref."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_scan_outputs(source, target):
    # the rtl ties scan_out low and the layout drives it from the chains, so the
    # port leaves both sides of the proof
    text = open(source).read()
    text, ports = re.subn(r",\s*scan_out\)", ")", text, count=1)
    text, decls = re.subn(r"output \[15:0\] scan_out;", "wire [15:0] scan_out;", text, count=1)
    if ports != 1 or decls != 1:
        sys.exit(f"equiv: scan_out not found as the last port of {source}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="600")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    libs = [os.path.realpath(lib) for lib in args.lib]
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--remove-port", "scan_out", "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    command += [os.path.realpath(path) for path in args.rtl]
    if subprocess.call(command, stdout=open(os.path.join(work, "ref.log"), "w"), stderr=subprocess.STDOUT) != 0:
        sys.exit("equiv: the reference could not be written, see ref.log")

    netlist = os.path.join(inputs, "net.v")
    strip_scan_outputs(args.netlist, netlist)
    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages)

    job = os.path.join(work, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n")
        out.write(f"  - ['{reference}', '{reference}.boxes']\n")
        out.write(f"  - ['{netlist}', '{reference}.boxes']\n")
        out.write(f"verilog_design1_top: '{args.top}'\n")
        out.write(f"verilog_design2_top: '{args.top}'\n")
        out.write("liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]\n")
        # the dividers and the core stretch their resets over several core edges
        out.write("mode: reset\n")
        out.write("reset: {rst_div_n: 0, rst_core_n: 0, fab_rst_n: 0, axil_aresetn: 0}\n")
        out.write("reset_cycles: 16\n")
        out.write("unset_registers: chosen_after_reset\n")
        out.write("golden_x: free\n")
        out.write("coarse_cells: true\n")
        out.write("clock: ['clk_core', 'scan_clk']\n")
        out.write("control_rule: off\n")
        out.write("constants: {scan_en: 0, scan_mode: 0}\n")
        out.write(f"hints: ['{stages}']\n")
        out.write(f"threads: {args.threads}\n")
        out.write(f"budget_wall_s: {args.wall}\n")
        out.write(f"report_json: '{os.path.join(work, 'report.json')}'\n")
        out.write(f"log_file: '{os.path.join(work, 'equiv.log')}'\n")

    result = subprocess.call(["eqcheck", "--config", job], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}.get(result, "unknown exit")
    print(f"equiv: {verdict} (exit {result}); report in {work}")
    return 0 if result == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
