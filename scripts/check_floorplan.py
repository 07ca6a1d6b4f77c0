#!/usr/bin/env python3
"""Hold a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            layout["components"][name] = {
                "master": match.group(2), "status": match.group(3),
                "x": int(match.group(4)), "y": int(match.group(5)), "orient": match.group(6)}
        elif entry.strip().startswith("-"):
            name = entry.split()[1].replace("\\", "")
            layout["components"][name] = {"master": entry.split()[2], "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layout["pins"][name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                layout["blockages"].append(tuple(int(value) for value in box))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["nets"][name.group(1).replace("\\", "")] = pins
    return layout


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--entry", help="DEF of the netlist that enters global placement (default: the placed DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--tolerance", type=float, default=0.01, help="utilization tolerance, as a fraction")
    parser.add_argument("--clock-root", action="store_true",
                        help="also hold the clock root muxes and dividers to the top of the clock gap (after the tree)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    sizes, outputs = read_lef(lefs)
    layout = read_def(arguments.placed)
    entry = read_def(arguments.entry) if arguments.entry else layout
    dbu = layout["dbu"]
    check = Checker()

    def micron(value):
        return value / dbu

    die_left, die_bottom, die_right, die_top = layout["die"]
    margin = round(float(settings["die_margin"]) * dbu)
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)
    core_area = micron(core[2] - core[0]) * micron(core[3] - core[1])
    bank_master = settings["bank_master"]
    queue_master = settings["queue_master"]
    halo = round(float(settings["macro_halo"]) * dbu)
    # a bank may sit up to one pin-track pitch inside the core edge, so that its pins lie on tracks
    flush = round(float(settings["pin_track_pitch"]) * dbu)

    # outline and utilization
    width = micron(core[2] - core[0])
    height = micron(core[3] - core[1])
    aspect = float(settings["aspect_ratio"])
    check.expect(abs(height / width - aspect) < 0.01,
                 f"outline: core is {width:.2f} x {height:.2f} um, height over width {height / width:.3f}, target {aspect}")
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    check.expect(abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
                 f"outline: core is {width:.3f} x {height:.3f} um, frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um")
    used = 0.0
    for name, component in entry["components"].items():
        size = sizes.get(component["master"])
        if size is None:
            check.misses.append(f"utilization: no LEF size for {component['master']} ({name})")
            continue
        used += size[0] * size[1]
    # The core was sized at the target and then frozen, so a later netlist of the same RTL may fill
    # less of it but never more.
    utilization = used / core_area
    target = float(settings["utilization"])
    check.expect(utilization <= target + arguments.tolerance,
                 f"utilization: {100 * utilization:.2f}% of the core, above the sizing target {100 * target:.0f}% "
                 f"by more than {100 * arguments.tolerance:.0f} point")

    # macros
    macros = {name: component for name, component in layout["components"].items()
              if component["master"] in (bank_master, queue_master)}
    for name, component in macros.items():
        check.expect(component["status"] in ("FIXED", "FIRM", "PLACED"), f"macro {name}: not placed")
    placed = {name: component for name, component in macros.items() if "x" in component}

    def box(component):
        size_x, size_y = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        return (component["x"], component["y"], component["x"] + round(size_x * dbu), component["y"] + round(size_y * dbu))

    def banks(pattern):
        found = sorted((box(component)[0], name) for name, component in placed.items()
                       if component["master"] == bank_master and pattern in name)
        return [name for _, name in found]

    for direction, edge in (("tx", "north"), ("rx", "south")):
        names = banks(f"{direction}_bank")
        check.expect(len(names) == 4, f"macros: {len(names)} {direction} banks placed, expected 4")
        if len(names) != 4:
            continue
        orients = [placed[name]["orient"] for name in names]
        check.expect(orients == ["FN", "N", "FN", "N"],
                     f"macros: {direction} banks west to east are {orients}, expected FN N FN N (pins of each pair facing)")
        for name in names:
            left, bottom, right, top = box(placed[name])
            if edge == "north":
                check.expect(0 <= core[3] - top < flush, f"macro {name}: top edge {micron(top):.3f} um is not flush with the core's north edge {micron(core[3]):.3f} um")
            else:
                check.expect(0 <= bottom - core[1] < flush, f"macro {name}: bottom edge {micron(bottom):.3f} um is not flush with the core's south edge {micron(core[1]):.3f} um")
        boxes = [box(placed[name]) for name in names]
        west = micron(boxes[0][0] - core[0])
        check.expect(abs(west - float(settings["west_band"])) < 0.06,
                     f"macros: {direction} banks start {west:.2f} um from the west core edge, west band is {settings['west_band']} um")
        for first, second, gap, label in ((0, 1, "pair_channel", "channel"), (2, 3, "pair_channel", "channel"), (1, 2, "clock_gap", "gap between pairs")):
            space = micron(boxes[second][0] - boxes[first][2])
            check.expect(abs(space - float(settings[gap])) < 0.06,
                         f"macros: {direction} {label} between {names[first]} and {names[second]} is {space:.2f} um, expected {settings[gap]} um")

    north_row = min((box(placed[name])[1] for name in banks("tx_bank")), default=core[3])
    south_row = max((box(placed[name])[3] for name in banks("rx_bank")), default=core[1])
    for name, component in placed.items():
        if component["master"] != queue_master:
            continue
        left, bottom, right, top = box(component)
        check.expect(bottom >= south_row + halo and top <= north_row - halo,
                     f"macro {name}: queue lies outside the middle band between the bank rows")

    # macros on the manufacturing grid, inside the core, apart from each other
    grid = max(1, round(0.001 * dbu))
    for name, component in placed.items():
        left, bottom, right, top = box(component)
        check.expect(component["x"] % grid == 0 and component["y"] % grid == 0,
                     f"macro {name}: origin off the 0.001 um manufacturing grid")
        check.expect(left >= core[0] and bottom >= core[1] and right <= core[2] and top <= core[3],
                     f"macro {name}: outside the core")
    names = sorted(placed)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box(placed[first]), box(placed[second])
            check.expect(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                         f"macros: {first} overlaps {second}")

    # halos: a placement blockage around every macro, and no cell inside it
    for name, component in placed.items():
        left, bottom, right, top = box(component)
        wanted = (left - halo, bottom - halo, right + halo, top + halo)
        covered = any(block[0] <= wanted[0] and block[1] <= wanted[1] and block[2] >= wanted[2] and block[3] >= wanted[3]
                      for block in layout["blockages"])
        check.expect(covered, f"macro {name}: no placement blockage of {settings['macro_halo']} um around it")
    intruders = 0
    for name, component in layout["components"].items():
        if component["master"] in (bank_master, queue_master) or "x" not in component:
            continue
        size = sizes.get(component["master"])
        if size is None:
            continue
        cell = (component["x"], component["y"], component["x"] + round(size[0] * dbu), component["y"] + round(size[1] * dbu))
        for macro in placed.values():
            left, bottom, right, top = box(macro)
            if cell[0] < right + halo and cell[2] > left - halo and cell[1] < top + halo and cell[3] > bottom - halo:
                intruders += 1
                if intruders <= 5:
                    check.misses.append(f"halo: cell {name} lies within {settings['macro_halo']} um of a macro")
                break

    # pins: sides, halves, bit order and layers
    middle = (core[1] + core[3]) / 2
    reach = dbu
    rx_banks = [box(placed[name]) for name in banks("rx_bank")]
    gap = (rx_banks[1][2], rx_banks[2][0]) if len(rx_banks) == 4 else (core[0], core[2])

    # clock root muxes, their select inverters and the dividers at the top of the clock gap
    if arguments.clock_root:
        root_cells = [name for name in layout["components"]
                      if re.match(r"u_clkgen\.(u_mux_(core|div2|div4)\.(u_out|u_select_inv)|u_div[24]_flop\.u_dff)$", name)]
        check.expect(len(root_cells) == 8, f"clock root: {len(root_cells)} root muxes, select inverters and dividers found, expected 8")
        reach_up = 10 * dbu
        for name in sorted(root_cells):
            component = layout["components"][name]
            if "x" not in component:
                check.misses.append(f"clock root: {name} not placed")
                continue
            check.expect(gap[0] - halo <= component["x"] <= gap[1] + halo
                         and south_row <= component["y"] <= south_row + reach_up,
                         f"clock root: {name} at ({micron(component['x']):.2f}, {micron(component['y']):.2f}) um, "
                         f"not within 10 um above the gap from {micron(gap[0]):.2f} to {micron(gap[1]):.2f} um")
    low_layer, high_layer = layer_range(settings["signal_layers"])
    fabric_layers = settings["fabric_layers"].split()
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            check.misses.append(f"pin {name}: not placed")
            continue
        level = int(pin["layer"][1:]) if pin["layer"] and pin["layer"].startswith("M") else 0
        check.expect(low_layer <= level <= high_layer, f"pin {name}: on {pin['layer']}, outside {settings['signal_layers']}")
        if name.startswith("fab_") and name != "fab_rst_n":
            check.expect(pin["x"] - die_left <= reach, f"pin {name}: not on the west edge")
            check.expect(pin["layer"] in fabric_layers, f"pin {name}: on {pin['layer']}, fabric pins go on {' and '.join(fabric_layers)}")
            if name.startswith("fab_tx_"):
                check.expect(pin["y"] > middle, f"pin {name}: transmit fabric pin in the south half")
            elif name.startswith("fab_rx_"):
                check.expect(pin["y"] < middle, f"pin {name}: receive fabric pin in the north half")
        elif name.startswith("ll_"):
            check.expect(die_right - pin["x"] <= reach, f"pin {name}: not on the east edge")
        else:
            check.expect(pin["y"] - die_bottom <= reach, f"pin {name}: not on the south edge")
            if name in ("clk_core", "scan_clk", "rst_div_n", "rst_core_n", "fab_rst_n"):
                check.expect(gap[0] < pin["x"] < gap[1], f"pin {name}: not in the gap between the south bank pairs")
    buses = {}
    for name, pin in layout["pins"].items():
        match = re.match(r"(fab_\w+)\[(\d+)\]$", name)
        if match and pin["y"] is not None:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), pin["y"]))
    for bus, bits in buses.items():
        ordered = [y for _, y in sorted(bits)]
        check.expect(ordered == sorted(ordered), f"pins {bus}: bits are not in order along the west edge")

    # scan chains
    chains = int(settings["scan_chains"])
    flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDFH")}
    check.expect(bool(flops), "scan: no SDFH flops in the layout")
    net_of = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            net_of[pin] = net
    loads = {}
    drivers = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            master = layout["components"].get(inst, {}).get("master")
            if inst == "PIN" or master is None:
                continue
            if pin in outputs.get(master, set()):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    # the final tree reaches some flops through nine cells from its root multiplexer
    def tree_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(16):
            driver = drivers.get(net)
            if driver is None:
                return None
            match = re.search(r"u_mux_(core|div2|div4)\.u_out$", driver[0])
            if match:
                return match.group(1)
            if layout["components"][driver[0]]["master"].startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            else:
                net = net_of.get((driver[0], "A"))
        return None

    # sinks of a net, through the buffers and inverters that repair puts on it
    def sinks(net):
        found = []
        nets = [net]
        while nets:
            current = nets.pop()
            for pin in layout["nets"].get(current, []):
                if pin[0] == "PIN":
                    found.append(pin)
                    continue
                master = layout["components"].get(pin[0], {}).get("master", "")
                if pin in loads.get(current, []) and re.match(r"(BUF|INV|HB|CKINVDC)", master):
                    nets.append(net_of.get((pin[0], "Y")))
                elif pin in loads.get(current, []):
                    found.append(pin)
        return found

    seen = set()
    ends = 0
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            check.misses.append(f"scan: scan_in[{chain}] drives nothing")
            continue
        length = 0
        trees = set()
        while True:
            reached = sinks(net)
            following = [inst for inst, pin in reached if pin == "SI" and inst in flops]
            if len(following) != 1:
                break
            inst = following[0]
            if inst in seen:
                check.misses.append(f"scan: chain {chain} visits {inst} twice")
                break
            seen.add(inst)
            trees.add(tree_of(inst))
            length += 1
            net = net_of.get((inst, "QN"))
        reached = ("PIN", f"scan_out[{chain}]") in sinks(net)
        check.expect(reached and length > 0, f"scan: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        check.expect(len(trees) == 1 and None not in trees, f"scan: chain {chain} spans clock trees {sorted(str(tree) for tree in trees)}")
        ends += reached
    check.expect(len(seen) == len(flops), f"scan: {len(flops) - len(seen)} of {len(flops)} scan flops are on no chain")

    # routing layers of the flow
    check.expect(settings["signal_layers"] == "M2-M7", f"routing: signal layers {settings['signal_layers']}, expected M2-M7")
    check.expect(layer_range(settings["clock_layers"])[1] <= 7, f"routing: clock layers {settings['clock_layers']} go above M7")

    print(f"core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}%, {len(placed)} macros, "
          f"{len(layout['pins'])} pins, {len(flops)} scan flops in {ends} of {chains} chains")
    if check.misses:
        for miss in check.misses:
            print(f"FAIL {miss}")
        print(f"check_floorplan: {len(check.misses)} misses")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
