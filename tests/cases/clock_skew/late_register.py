#!/usr/bin/env python3
"""Copy a DEF with one register's clock pin moved to the end of a chain of buffers on its clock net."""

import argparse
import re
import sys


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name.replace("\\", ""))


def delay_register(text, register, pin, buffers, master):
    spelling = escaped(register)
    place = re.search(r"^\s*-\s+" + re.escape(spelling) + r"\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not place:
        raise ValueError(f"no component {register}")
    x, y = int(place.group(1)), int(place.group(2))

    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    connection = re.compile(r"\(\s*" + re.escape(spelling) + r"\s+" + re.escape(pin) + r"\s*\)")
    entries = nets.group(2).split(";")
    for index, entry in enumerate(entries):
        if connection.search(entry):
            clock_net = re.match(r"\s*-\s+(\S+)", entry).group(1)
            entries[index] = connection.sub(f"( late_clock_0 A )", entry, count=1)
            break
    else:
        raise ValueError(f"{register}/{pin} is on no net")

    added = []
    for stage in range(buffers):
        following = f"( late_clock_{stage + 1} A )" if stage + 1 < buffers else f"( {spelling} {pin} )"
        added.append(f"\n    - late_clock_net_{stage} ( late_clock_{stage} Y ) {following} + USE CLOCK ")
    section = ";".join(entries[:-1] + added + entries[-1:])
    count = int(nets.group(1)) + buffers
    text = text[:nets.start()] + f"NETS {count} ;{section}END NETS" + text[nets.end():]

    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    cells = "".join(f"\n    - late_clock_{stage} {master} + PLACED ( {x} {y} ) N ;" for stage in range(buffers))
    count = int(components.group(1)) + buffers
    text = text[:components.start()] + f"COMPONENTS {count} ;{cells}" + text[components.end():]
    return text, clock_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--register", required=True, help="instance name of the register")
    parser.add_argument("--pin", default="CLK")
    parser.add_argument("--buffers", type=int, default=12)
    parser.add_argument("--master", default="BUFx2_ASAP7_75t_R")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    try:
        text, clock_net = delay_register(text, arguments.register, arguments.pin, arguments.buffers, arguments.master)
    except ValueError as error:
        print(f"late_register: {error}")
        return 1
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"late_register: {arguments.register}/{arguments.pin} moved from {clock_net} behind {arguments.buffers} buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
