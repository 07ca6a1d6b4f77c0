#!/usr/bin/env python3
"""Copies of the hand-off pin order with one pin moved along its edge, and of the LEF abstract with one pin on another layer."""

import argparse
import csv
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin order file of the final layout")
    parser.add_argument("--lef", required=True, help="LEF abstract of the final layout")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--moved", default="ll_rx_valid", help="pin moved in the pin order")
    parser.add_argument("--distance", type=float, default=0.8, help="um along its edge")
    parser.add_argument("--relayered", default="rst_div_n", help="pin put on another layer in the LEF abstract")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.pins, newline="") as handle:
        rows = list(csv.DictReader(handle))
        fields = list(rows[0]) if rows else []
    moved = [row for row in rows if row["pin"] == arguments.moved]
    if len(moved) != 1:
        print(f"make_cases: {arguments.moved} is listed {len(moved)} times in {arguments.pins}")
        return 1
    along = "y_um" if moved[0]["edge"] in ("west", "east") else "x_um"
    moved[0][along] = f"{float(moved[0][along]) + arguments.distance:.3f}"
    with open(os.path.join(arguments.out, "moved_pin.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    text = open(arguments.lef).read()
    pattern = re.compile(rf"(  PIN {re.escape(arguments.relayered)}\n.*?LAYER )(\S+)( ;)", re.S)
    match = pattern.search(text)
    if not match:
        print(f"make_cases: no pin {arguments.relayered} with a layer in {arguments.lef}")
        return 1
    other = "M5" if match.group(2) != "M5" else "M7"
    with open(os.path.join(arguments.out, "other_layer.lef"), "w") as handle:
        handle.write(text[:match.start(2)] + other + text[match.end(2):])
    print(f"make_cases: {arguments.moved} {arguments.distance:g} um along the {moved[0]['edge']} edge, "
          f"{arguments.relayered} from {match.group(2)} to {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
