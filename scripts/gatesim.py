"""Netlist reading, cell models and simulator runs shared by the gate-level checks."""

import glob
import os
import re
import shlex
import signal
import subprocess
import time

VT_SUFFIXES = ("R", "L", "SL")

# clock-to-output delay given to every flop model, in ns of the kit's 1ns/10ps timescale.
# The clock trees carry no delay in a zero-delay run, so without it a flop on a deeper branch
# could sample its neighbour's new output in the same time step.
CLOCK_TO_OUTPUT = "0.01"


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def functional_model(text, suffix):
    """The kit's model text with its cells renamed to one Vt, timing blocks taken out and flop outputs delayed."""
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text)

    # the timing checks drove the delayed_ copies of the input pins, so plain assigns stand in for them
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    for index, module in enumerate(modules):
        inputs = set()
        for names in re.findall(r"^\s*input\s+([^;]+);", module, re.M):
            inputs.update(name.strip() for name in names.split(","))
        ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in sorted(inputs)
                       if re.search(rf"\bdelayed_{name}\b", module))
        module = re.sub(r"^endmodule", lambda match: ties + match.group(0), module, count=1, flags=re.M)
        if re.search(r"^\s*altos_dff\w*\s*\(", module, re.M):
            module = re.sub(r"^(\s*)buf\s*\((Q|QN)\s*,", rf"\1buf #{CLOCK_TO_OUTPUT} (\2,", module, flags=re.M)
        modules[index] = module
    return "".join(modules)


def write_cell_models(out_dir):
    kit = kit_model_dir()
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise RuntimeError(f"no cell models in {kit}")
    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for suffix in VT_SUFFIXES:
        path = os.path.join(out_dir, f"cells_{suffix}.v")
        with open(path, "w") as handle:
            for source in sources:
                handle.write(functional_model(open(source).read(), suffix))
                handle.write("\n")
        paths.append(path)
    return paths


def macro_models(root):
    return sorted(glob.glob(os.path.join(root, "macros", "*.v")))


def unmodelled_cells(netlist, model_paths, root):
    modules = set()
    for path in model_paths + macro_models(root):
        modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return sorted(netlist.cells() - modules)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """A flat structural netlist: ports, cell instances with their pin nets, and net aliases."""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.read(open(path).read())

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            self.top = words[1]
        elif head in ("input", "output", "inout"):
            msb = lsb = None
            rest = words[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.ports[name.lstrip("\\")] = (head, msb, lsb)
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            split = words.index("=")
            left = self.expression(words[1:split])
            right = self.expression(words[split + 1:])
            for pair in zip(left, right):
                self.aliases.append(pair)
        else:
            self.instance(words)

    def instance(self, words):
        cell = words[0]
        index = 1
        if words[index] == "#":
            depth = 0
            while True:
                index += 1
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = words[index].lstrip("\\")
        index += 1
        if words[index] == "[":
            name += "[" + words[index + 1] + "]"
            index += 3
        pins = {}
        body = words[index + 1:-1]
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.expression(body[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def expression(self, words):
        """Bits of a connection, most significant first: net names, bus bits or constants."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits.extend(self.expression(part))
                    part = []
                    continue
                if word in ("{", "["):
                    depth += 1
                elif word in ("}", "]"):
                    depth -= 1
                part.append(word)
            bits.extend(self.expression(part))
            return bits
        if re.match(r"\d+'", words[0]):
            width, value = words[0].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = digits.rjust(int(width), digits[0] if digits[0] in "xz" else "0")
                return [f"1'b{bit}" for bit in bits[-int(width):]]
            number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = words[0].lstrip("\\")
        if len(words) >= 4 and words[1] == "[":
            if words[3] == ":":
                msb, lsb = int(words[2]), int(words[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [f"{name}[{words[2]}]"]
        if name in self.ports and self.ports[name][1] is not None:
            _, msb, lsb = self.ports[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def cells(self):
        return {cell for cell, _ in self.instances.values()}


def run_simulator(template, top, files, arguments, log_path, timeout):
    """Run one simulation from the make rule's command template; returns (status, output, seconds)."""
    command = template.format(top=top, files=" ".join(shlex.quote(path) for path in files),
                              args=" ".join(shlex.quote(argument) for argument in arguments))
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(command + "\n")
        log.flush()
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        try:
            output, _ = process.communicate(timeout=timeout)
            status = "ok" if process.returncode == 0 else f"exit {process.returncode}"
        except subprocess.TimeoutExpired:
            # the shell's children are in its own group, so the whole run is ended
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            status = "timeout"
        log.write(output)
    return status, output, time.monotonic() - start
