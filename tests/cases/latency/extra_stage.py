#!/usr/bin/env python3
"""Copy the RTL with register stages added between the packer's slot outputs and the ll_tx ports."""

import argparse
import glob
import os
import re
import shutil
import sys

OUTPUTS = (("ll_tx_data", 128), ("ll_tx_fill", 4), ("ll_tx_head", 4), ("ll_tx_valid", 1))


def add_stages(text, stages):
    instance = re.search(r"^(\s*)mtl_packer u_packer \(", text, re.M)
    if not instance:
        raise ValueError("no mtl_packer u_packer instance")
    indent = instance.group(1)
    body_end = text.index(");", instance.end())
    body = text[instance.end():body_end]
    for name, _ in OUTPUTS:
        body, count = re.subn(r"\.%s(\s*)\(\s*%s\s*\)" % (name, name), r".%s\1(packer_%s)" % (name, name), body)
        if count != 1:
            raise ValueError(f"port {name} of u_packer is not connected to {name}")

    declarations = []
    pipeline = [f"{indent}always_ff @(posedge clk) begin"]
    for name, width in OUTPUTS:
        declarations.append(f"{indent}logic [{width - 1}:0] packer_{name};")
        declarations.append(f"{indent}logic [{width - 1}:0] delayed_{name} [{stages}];")
        pipeline.append(f"{indent}  delayed_{name}[0] <= packer_{name};")
        for stage in range(1, stages):
            pipeline.append(f"{indent}  delayed_{name}[{stage}] <= delayed_{name}[{stage - 1}];")
    pipeline.append(f"{indent}end")
    pipeline += [f"{indent}assign {name} = delayed_{name}[{stages - 1}];" for name, _ in OUTPUTS]
    return (text[:instance.start()] + "\n".join(declarations) + "\n" + text[instance.start():instance.end()] + body
            + ");\n" + "\n".join(pipeline) + text[body_end + 2:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("target", help="folder for the copy")
    parser.add_argument("--stages", type=int, default=3)
    arguments = parser.parse_args()

    os.makedirs(arguments.target, exist_ok=True)
    for path in glob.glob(os.path.join(arguments.target, "*.sv")):
        os.remove(path)
    for path in glob.glob(os.path.join(arguments.rtl, "*.sv")):
        shutil.copy(path, arguments.target)
    top = os.path.join(arguments.target, "moonstone_tl.sv")
    try:
        text = add_stages(open(top).read(), arguments.stages)
    except ValueError as error:
        print(f"extra_stage: {error}")
        return 1
    with open(top, "w") as handle:
        handle.write(text)
    print(f"extra_stage: {arguments.stages} stages after the packer in {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
