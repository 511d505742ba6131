#!/usr/bin/env python3
"""Hold a placed Steerage-ME layout and the flow's settings to the floorplan
and scan targets. Exits 1 on any fault, and 2 if an input can't be read."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 5 / 3
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
NORTH_KEEPOUT_UM = 30.0
NORTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
MACRO_ORIENTATIONS = {"N", "FN"}
CHAINS = 16
SYNCHRONIZERS = ("u_core_reset/", "u_ctl_reset/")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise Unreadable("no macro sizes in the LEF files")
    return sizes, pins


def statements(section):
    """Split a DEF section into its '- ... ;' statements."""
    text = " ".join(section)
    for part in text.split(" ;"):
        part = part.strip()
        if part.startswith("- "):
            yield part[2:].split()


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    sections = defaultdict(list)
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and current is None:
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                sections[current].append(line.strip())
    if "dbu" not in layout or "die" not in layout:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    dbu = layout["dbu"]

    for words in statements(sections["COMPONENTS"]):
        name, master = plain(words[0]), words[1]
        component = {"master": master}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                component["x"] = float(words[index + 2]) / dbu
                component["y"] = float(words[index + 3]) / dbu
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [float(value) / dbu for value in words[index + 1:index + 5]]
        layout["components"][name] = component

    for words in statements(sections["PINS"]):
        pin = {"name": plain(words[0])}
        for index, word in enumerate(words):
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["x"] = float(words[index + 2]) / dbu
                pin["y"] = float(words[index + 3]) / dbu
        if pin.get("use") not in ("POWER", "GROUND"):
            layout["pins"][pin["name"]] = pin

    for words in statements(sections["NETS"]):
        name = plain(words[0])
        terminals = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[1:]))
        layout["nets"][name] = [(plain(instance), pin) for instance, pin in terminals]
    return layout


class Check:
    def __init__(self):
        self.faults = 0

    def require(self, condition, text):
        if not condition:
            print(f"FAULT: {text}")
            self.faults += 1


def core_of(layout, sizes):
    boxes = []
    for row in layout["rows"]:
        site, x, y = row[2], float(row[3]), float(row[4])
        count, step = int(row[7]), float(row[11])
        width, height = sizes.get(site, (step / layout["dbu"], 0.27))
        boxes.append((x, y, x + count * step, y + height * layout["dbu"]))
    if not boxes:
        raise Unreadable("no rows")
    dbu = layout["dbu"]
    return tuple(value / dbu for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                           max(b[2] for b in boxes), max(b[3] for b in boxes)))


def check_floorplan(check, floorplan, sizes, frozen=None):
    """Utilization and outline at the floorplan, before taps and scan.

    A level that takes another's outline (frozen: sites and rows of that
    level's core) is held to those sites and rows instead of to 52%.
    """
    x0, y0, x1, y1 = core_of(floorplan, sizes)
    area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        area += width * height
    utilization = area / ((x1 - x0) * (y1 - y0))
    print(f"floorplan: core {x1 - x0:.2f} x {y1 - y0:.2f} um, utilization {100 * utilization:.2f}%")
    if frozen:
        sites, rows = frozen
        found_rows = len(floorplan["rows"])
        found_sites = max(int(row[7]) for row in floorplan["rows"])
        print(f"floorplan: {found_sites} sites by {found_rows} rows, the outline of another level")
        check.require((found_sites, found_rows) == (sites, rows),
                      f"core of {found_sites} sites by {found_rows} rows, {sites} by {rows} wanted")
    else:
        check.require(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"utilization {100 * utilization:.2f}% at the floorplan, {100 * UTILIZATION:.0f}% wanted")
    dx0, dy0, dx1, dy1 = floorplan["die"]
    width, height = (dx1 - dx0) / floorplan["dbu"], (dy1 - dy0) / floorplan["dbu"]
    check.require(width > height, "the north edge is not the long one")
    check.require(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"outline {width:.2f} x {height:.2f} um is not 5:3")


def check_macros(check, layout, sizes):
    die_top = layout["die"][3] / layout["dbu"]
    macros = {name: c for name, c in layout["components"].items() if c["master"].startswith("fakeram")}
    check.require(len(macros) == 14, f"{len(macros)} SRAMs, 14 expected")
    for name, component in macros.items():
        check.require(component.get("orient") in MACRO_ORIENTATIONS,
                      f"{name} is placed {component.get('orient')}, not R0 or MY")
        check.require(component.get("halo") == [HALO_UM] * 4,
                      f"{name} has halo {component.get('halo')}, {HALO_UM} um wanted on every side")
        top = component["y"] + sizes[component["master"]][1]
        check.require(die_top - top >= NORTH_KEEPOUT_UM,
                      f"{name} ends {die_top - top:.1f} um from the north edge")


def check_pins(check, layout, order_path):
    order = defaultdict(list)
    with open(order_path) as order_file:
        for line in order_file:
            if line.strip() and not line.startswith("#"):
                edge, name = line.split()
                order[edge].append(name)
    x0, y0, x1, y1 = (value / layout["dbu"] for value in layout["die"])
    pins = layout["pins"]
    listed = set(order["north"]) | set(order["west"])
    check.require(set(order) <= {"north", "west"}, f"pin order names edges {sorted(order)}")
    check.require(listed == set(pins), f"ports and pin order differ: {sorted(listed ^ set(pins))[:8]}")

    tolerance = 0.5
    for name, pin in pins.items():
        if "x" not in pin:
            check.require(False, f"{name} is not placed")
            continue
        on_north = abs(pin["y"] - y1) < tolerance
        on_west = abs(pin["x"] - x0) < tolerance
        check.require(not (abs(pin["y"] - y0) < tolerance or abs(pin["x"] - x1) < tolerance),
                      f"{name} lies on the south or east edge")
        if name in order["north"]:
            check.require(on_north, f"{name} is not on the north edge")
            check.require(pin.get("layer") in NORTH_LAYERS, f"{name} is on {pin.get('layer')}")
        elif name in order["west"]:
            check.require(on_west, f"{name} is not on the west edge")
            check.require(pin.get("layer") in WEST_LAYERS, f"{name} is on {pin.get('layer')}")

    north = [pins[name]["x"] for name in order["north"] if "x" in pins.get(name, {})]
    check.require(all(a < b for a, b in zip(north, north[1:])), "north pins are out of order")
    layers = [pins[name].get("layer") for name in order["north"] if name in pins]
    check.require(all(a != b for a, b in zip(layers, layers[1:])), "north pins do not alternate layers")
    west = [pins[name]["y"] for name in order["west"] if "y" in pins.get(name, {})]
    check.require(all(a > b for a, b in zip(west, west[1:])), "west pins are out of order")
    if "clk" in pins:
        middle = (y0 + y1) / 2
        check.require(abs(pins["clk"]["y"] - middle) < 1.0, f"clk at {pins['clk']['y']:.2f}, not mid-west")


def check_scan(check, layout, lef_pins):
    components = layout["components"]
    net_of = {}
    buffer_output = {}
    loads = defaultdict(list)
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            if pin == "Y":
                buffer_output[instance] = net
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((instance, pin))
            elif lef_pins.get(components.get(instance, {}).get("master"), {}).get(pin) == "INPUT":
                loads[net].append((instance, pin))
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}

    def next_hops(net):
        """SI pins and scan_out ports that a net reaches through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" or (instance in scan_flops and pin == "SI"):
                    found.append((instance, pin))
                elif re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master):
                    if instance in buffer_output:
                        nets.append(buffer_output[instance])
        return found

    lengths = []
    chained = set()
    pins_of_net = defaultdict(list)
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                pins_of_net[net].append(pin)
    port_net = {pin: net for net, names in pins_of_net.items() for pin in names}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = port_net.get(start)
        check.require(net is not None, f"{start} drives nothing")
        length, last = 0, None
        while net is not None:
            hops = next_hops(net)
            ports = [p for i, p in hops if i == "PIN" and p.startswith("scan_out")]
            flops = [i for i, p in hops if i != "PIN"]
            if ports:
                for port in ports:
                    check.require(port == f"scan_out[{chain}]",
                                  f"chain {chain} ends at {port}, not scan_out[{chain}]")
                break
            if len(flops) != 1:
                check.require(False, f"chain {chain} forks or breaks after {length} flip-flops at {net}: {flops}")
                break
            last = flops[0]
            check.require(last not in chained, f"{last} is in two chains")
            chained.add(last)
            length += 1
            net = net_of.get((last, "QN"))
        check.require(last is not None and not last.startswith(SYNCHRONIZERS),
                      f"chain {chain} ends on {last}")
        lengths.append(length)
    print(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops")
    check.require(len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")
    check.require(chained == scan_flops, f"{len(scan_flops - chained)} scan flip-flops are in no chain")
    synchronizers = [name for name in chained if name.startswith(SYNCHRONIZERS)]
    check.require(not synchronizers, f"synchronizer stages in chains: {synchronizers}")


def setting(path, name):
    with open(path) as script:
        for line in script:
            found = re.match(rf"\s*set {name} (\S+)", line)
            if found:
                return found.group(1)
    raise Unreadable(f"{path} sets no {name}")


def check_settings(check, flow):
    halo = float(setting(f"{flow}/setup.tcl", "halo"))
    check.require(halo == HALO_UM, f"the flow's halo is {halo} um")
    utilization = float(setting(f"{flow}/floorplan.tcl", "utilization"))
    check.require(utilization == UTILIZATION, f"the flow sizes the core at {utilization}")
    chains = int(setting(f"{flow}/scan_stitch.tcl", "chains"))
    check.require(chains == CHAINS, f"the flow stitches {chains} chains")
    low, high = setting(f"{flow}/setup.tcl", "signal_layers").split("-")
    check.require(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                  f"signals route on {low} to {high}, not within M1 to M7 up to M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--frozen-outline", nargs=2, type=int, metavar=("SITES", "ROWS"),
                        help="core of another level's frozen outline, in place of the utilization target")
    arguments = parser.parse_args()

    check = Check()
    try:
        sizes, lef_pins = read_lef_sizes(arguments.lef)
        check_floorplan(check, read_def(arguments.floorplan), sizes, arguments.frozen_outline)
        layout = read_def(arguments.placed)
        check_macros(check, layout, sizes)
        check_pins(check, layout, arguments.pin_order)
        check_scan(check, layout, lef_pins)
        check_settings(check, arguments.flow)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT: can't check: {error!r}")
        return 2
    print(f"floorplan check: {check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
