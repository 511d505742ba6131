#!/usr/bin/env python3
"""Spare cell inventory, rules and reach of a placed or routed Steerage-ME layout."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

MIX = {
    "tie": ("TIELOx1_ASAP7_75t_R", 1),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "inv": ("INVx2_ASAP7_75t_R", 2),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1),
    "buf": ("BUFx4_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
}
MIX_CELLS = sum(count for master, count in MIX.values())
SPARE = re.compile(r"spare_g(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
NOT_LOGIC = re.compile(r"(TAPCELL|FILLER|DECAP|fakeram)")
NOT_LOGIC_CLASSES = ("BLOCK", "PAD", "CORE SPACER", "CORE WELLTAP", "ENDCAP")
REVISION = re.compile(r"u_control_regs/u_revision/g_bit\[(\d+)\]\.u_rev_(hi|lo)/u_tie")
REVISION_BITS = 8
REACH_STEPS = (5.0, 10.0, 15.0)
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = name = pin = pin_name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    name = words[1]
                    macro = cells[name] = {"class": "", "size": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and words[1:] == [name]:
                    macro = pin = None
                elif key == "PIN":
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and key == "END" and words[1:] == [pin_name]:
                    pin = None
                elif pin is not None and key in ("DIRECTION", "USE"):
                    pin[key.lower()] = words[1]
                elif pin is None and key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    if not cells:
        raise Unreadable("no MACRO in the LEF files")
    return cells


def tokens(line):
    for word in line.split():
        if len(word) > 1 and word.endswith(";") and not word.endswith("\\;"):
            yield word[:-1]
            yield ";"
        else:
            yield word


def parse_component(words, dbu):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"component statement {' '.join(words[:4])} ...")
    component = {"master": words[2], "place": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise Unreadable(f"component {words[1]}: unexpected '{words[index]}'")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            shape = words[index + 2:index + 7]
            if len(shape) < 5 or shape[0] != "(" or shape[3] != ")":
                raise Unreadable(f"component {words[1]}: bad {key} location")
            try:
                x, y = int(shape[1]), int(shape[2])
            except ValueError:
                raise Unreadable(f"component {words[1]}: bad {key} location") from None
            component["place"] = (x / dbu, y / dbu, shape[4])
            index += 7
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    return plain(words[1]), component


def parse_net(words):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"net statement {' '.join(words[:4])} ...")
    pins = []
    index = 2
    while index < len(words):
        close = index + 3
        while close < len(words) and words[close] != ")":
            close += 1
        if words[index] != "(" or close >= len(words) or "(" in words[index + 1:close]:
            raise Unreadable(f"net {words[1]}: bad connection at '{' '.join(words[index:index + 4])}'")
        pins.append((plain(words[index + 1]), words[index + 2]))
        index = close + 1
    return plain(words[1]), pins


def read_def(path):
    dbu = None
    declared = {}
    layout = {"COMPONENTS": {}, "NETS": {}}
    section = None
    statement = []
    depth = 0
    skipping = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = float(words[3])
                elif words and words[0] in layout:
                    if words[0] in declared or len(words) < 2 or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: bad {words[0]} header")
                    if dbu is None:
                        raise Unreadable(f"{path}: {words[0]} before UNITS")
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            # Wiring of a routed net: skip to its end
            if skipping and ";" not in line:
                continue

            for word in tokens(line):
                if skipping:
                    if word == ";":
                        skipping = False
                    continue
                if not statement and word == "END":
                    statement = [word]
                    continue
                if statement == ["END"]:
                    if word != section:
                        raise Unreadable(f"{path}:{number}: END {word} inside {section}")
                    section = None
                    statement = []
                    break
                if word == ";":
                    store(layout, section, statement, dbu, path, number)
                    statement = []
                    depth = 0
                    continue
                if section == "NETS":
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                    elif word == "+" and depth == 0:
                        store(layout, section, statement, dbu, path, number)
                        statement = []
                        skipping = True
                        continue
                statement.append(word)
    if section is not None:
        raise Unreadable(f"{path}: no END {section}")
    for name in layout:
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if len(layout[name]) != declared[name]:
            raise Unreadable(f"{path}: {len(layout[name])} {name} read, {declared[name]} declared")
    return layout["COMPONENTS"], layout["NETS"]


def store(layout, section, statement, dbu, path, number):
    try:
        if section == "COMPONENTS":
            name, entry = parse_component(statement, dbu)
        else:
            name, entry = parse_net(statement)
    except Unreadable as error:
        raise Unreadable(f"{path}:{number}: {error}") from None
    if name in layout[section]:
        raise Unreadable(f"{path}:{number}: {section} {name} given twice")
    layout[section][name] = entry


class Layout:
    def __init__(self, components, nets, cells):
        self.components = components
        self.nets = nets
        self.cells = cells
        for name, component in components.items():
            if component["master"] not in cells:
                raise Unreadable(f"{name}: no LEF macro {component['master']}")
        self.pin_nets = defaultdict(dict)
        self.shorts = []
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance in ("PIN", "*"):
                    continue
                if pin in self.pin_nets[instance]:
                    self.shorts.append(f"{instance}/{pin} on {self.pin_nets[instance][pin]} and {net}")
                self.pin_nets[instance][pin] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        master = self.cells[self.components[instance]["master"]] if instance in self.components else None
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def loads(self, net, driver):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if (instance, pin) != driver and self.direction(instance, pin) != "OUTPUT"]

    def signal_pins(self, instance):
        master = self.cells[self.components[instance]["master"]]
        return {pin: entry for pin, entry in master["pins"].items() if entry["use"] not in ("POWER", "GROUND")}

    def box(self, instance):
        component = self.components[instance]
        if component["place"] is None:
            return None
        x, y, orient = component["place"]
        width, height = self.cells[component["master"]]["size"]
        if orient in ROTATED:
            width, height = height, width
        return (x, y, x + width, y + height)

    def area(self, instance):
        width, height = self.cells[self.components[instance]["master"]]["size"]
        return width * height


def sequential(layout, instance):
    master = layout.components[instance]["master"]
    if SEQUENTIAL.match(master):
        return True
    return any(entry["use"] == "CLOCK" or pin == "CLK" for pin, entry in layout.signal_pins(instance).items())


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def line(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(f"FAIL spare-report: {text}")


def inventory(report, layout):
    spares = {}
    for name in layout.components:
        if not name.startswith("spare_g"):
            continue
        match = SPARE.fullmatch(name)
        if not match:
            report.fail(f"{name} does not follow spare_gNN_<kind>_<k>")
            continue
        spares[name] = {"group": f"spare_g{match.group(1)}", "kind": match.group(2) or match.group(3)}

    groups = defaultdict(list)
    for name, spare in spares.items():
        groups[spare["group"]].append(name)
    masters = Counter(layout.components[name]["master"] for name in spares)
    kinds = Counter(spare["kind"] for spare in spares.values())
    sizes = Counter(len(members) for members in groups.values())
    area = sum(layout.area(name) for name in spares)
    revision = defaultdict(set)
    for name in layout.components:
        match = REVISION.fullmatch(name)
        if match:
            revision[match.group(1)].add(match.group(2))
    pairs = sum(1 for ties in revision.values() if ties == {"hi", "lo"})

    report.line("Inventory")
    report.line(f"  groups            {len(groups)}")
    report.line("  cells per group   " + (", ".join(f"{count} groups of {size}" for size, count in sorted(sizes.items())) or "none"))
    report.line(f"  spare cells       {len(spares)}")
    report.line(f"  spare area        {area:.3f} um2")
    report.line(f"  revision ties     {sum(len(ties) for ties in revision.values())} cells, {pairs} hi and lo pairs")
    report.line("")
    report.line("  kind    cells  per group")
    for kind in sorted(kinds, key=lambda kind: (kind not in MIX, list(MIX).index(kind) if kind in MIX else 0, kind)):
        wanted = MIX[kind][1] if kind in MIX else 0
        report.line(f"  {kind:<7} {kinds[kind]:>5}  {wanted}")
    report.line("")
    report.line("  master                 cells")
    for master, count in sorted(masters.items()):
        report.line(f"  {master:<22} {count:>5}")

    off_mix = []
    for group in sorted(groups):
        found = Counter(spares[name]["kind"] for name in groups[group])
        differences = [f"{found[kind]} {kind}" for kind in sorted(set(found) | set(MIX))
                       if found[kind] != MIX.get(kind, (None, 0))[1]]
        wrong = sorted(name for name in groups[group]
                       if spares[name]["kind"] in MIX and layout.components[name]["master"] != MIX[spares[name]["kind"]][0])
        if differences or wrong:
            off_mix.append(f"{group} ({len(groups[group])} cells): " + ", ".join(
                differences + [f"{name} is {layout.components[name]['master']}" for name in wrong]))
    report.line("")
    report.line(f"  groups off the mix of {MIX_CELLS}: " + ("none" if not off_mix else str(len(off_mix))))
    for text in off_mix:
        report.line(f"    {text}")
    return spares, groups


def check_rules(report, layout, spares, groups):
    used = []
    tied = 0
    unused_count = 0
    for name in sorted(spares):
        group = spares[name]["group"]
        tie_net = f"{group}_inputs"
        component = layout.components[name]
        if sequential(layout, name):
            report.fail(f"{name} is a sequential cell ({component['master']})")
        pins = layout.signal_pins(name)
        unknown = sorted(pin for pin, entry in pins.items() if entry["direction"] not in ("INPUT", "OUTPUT"))
        if unknown:
            report.fail(f"{name}: no input or output direction for pin {', '.join(unknown)} of {component['master']}")
        inputs = sorted(pin for pin, entry in pins.items() if entry["direction"] == "INPUT")
        outputs = sorted(pin for pin, entry in pins.items() if entry["direction"] == "OUTPUT")
        nets = layout.pin_nets.get(name, {})
        for pin in sorted(set(nets) - set(pins)):
            report.fail(f"{name}: net {nets[pin]} on pin {pin}, which {component['master']} does not have")

        floating = [pin for pin in inputs if pin not in nets]
        if floating:
            report.fail(f"{name}: input {', '.join(floating)} on no net")
        for pin in outputs:
            if pin in nets and nets[pin].startswith("spare_g") and nets[pin].endswith("_inputs") and spares[name]["kind"] != "tie":
                report.fail(f"{name}: output {pin} on the tie net {nets[pin]}")

        if spares[name]["kind"] == "tie":
            # The group's own inputs are the tie's normal loads
            own = {(member, pin) for member in groups[group] for pin in layout.signal_pins(member)}
            loaded = any(load not in own for pin in outputs if pin in nets
                         for load in layout.loads(nets[pin], (name, pin)))
        else:
            loaded = any(layout.loads(nets[pin], (name, pin)) for pin in outputs if pin in nets)
        moved = any(nets[pin] != tie_net for pin in inputs if pin in nets)
        if loaded or moved:
            used.append(name)
            continue

        unused_count += 1
        if all(nets.get(pin) == tie_net for pin in inputs):
            tied += 1
        for pin in outputs:
            if spares[name]["kind"] == "tie":
                continue
            others = [f"{instance}/{other}" for instance, other in layout.nets.get(nets.get(pin), []) if (instance, other) != (name, pin)]
            if others:
                report.fail(f"{name}: output {pin} of an unused spare is on {nets[pin]} with {', '.join(others[:3])}")

    for group in sorted(groups):
        tie_net = f"{group}_inputs"
        if tie_net not in layout.nets:
            continue
        drivers = [(instance, pin) for instance, pin in layout.nets[tie_net] if layout.direction(instance, pin) == "OUTPUT"]
        tie = f"{group}_tie"
        tie_master = layout.components.get(tie, {}).get("master", "")
        if not (len(drivers) == 1 and drivers[0][0] == tie and tie_master.startswith("TIELO")):
            report.fail(f"{tie_net} is driven by {', '.join('/'.join(driver) for driver in drivers) or 'nothing'}, not by its TIELO cell {tie} alone")

    for short in layout.shorts:
        report.fail(f"pin {short}")

    sequential_count = sum(1 for name in spares if sequential(layout, name))
    report.line("")
    report.line("Rules")
    report.line(f"  sequential spares          {sequential_count}")
    report.line(f"  unused spares              {unused_count}, {tied} with every input on their group's tie net")
    report.line(f"  used spares                {len(used)}")
    for name in used:
        nets = layout.pin_nets.get(name, {})
        pins = " ".join(f"{pin}={nets.get(pin, '-')}" for pin in sorted(layout.signal_pins(name)))
        report.line(f"    {name:<22} {layout.components[name]['master']:<22} {pins}")


def check_reach(report, layout, spares, groups, max_distance, min_groups, max_span):
    places = {}
    spans = {}
    for group, members in groups.items():
        boxes = [layout.box(name) for name in members]
        if any(box is None for box in boxes):
            report.fail(f"{group}: {', '.join(name for name, box in zip(members, boxes) if box is None)} not placed")
            continue
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        places[group] = centre(outline)
        spans[group] = math.hypot(outline[2] - outline[0], outline[3] - outline[1])

    cells = []
    for name, component in layout.components.items():
        master = layout.cells[component["master"]]
        if name.startswith("spare_g") or NOT_LOGIC.match(component["master"]) or master["class"] in NOT_LOGIC_CLASSES:
            continue
        box = layout.box(name)
        if box is None:
            report.fail(f"{name} is not placed, so its reach cannot be measured")
            continue
        cells.append((name, centre(box)))

    report.line("")
    report.line("Reach (distance between cell centres, a group's centre being that of its cells' bounding box)")
    if len(groups) < min_groups:
        report.fail(f"{len(groups)} spare groups, at least {min_groups} wanted")
    widest = max(spans, key=spans.get) if spans else None
    if widest:
        report.line(f"  widest group      {widest}, {spans[widest]:.2f} um bounding box diagonal (bound {max_span:.1f} um)")
    for group in sorted(spans):
        if spans[group] > max_span:
            report.fail(f"{group} spreads over {spans[group]:.2f} um, more than {max_span:.1f} um")
    if not places or not cells:
        report.fail(f"{len(places)} placed groups and {len(cells)} standard cells, so the reach cannot be measured")
        return

    points = sorted(places.items())
    distances = []
    worst = (-1.0, None, None, None)
    for name, (x, y) in cells:
        best, nearest = min(((x - gx) ** 2 + (y - gy) ** 2, group) for group, (gx, gy) in points)
        distance = math.sqrt(best)
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, name, nearest, (x, y))
    distance, name, nearest, (x, y) = worst
    where = f"{name} at ({x:.2f}, {y:.2f})"
    report.line(f"  standard cells    {len(cells)}")
    report.line(f"  worst             {distance:.2f} um, {where} to {nearest} (bound {max_distance:.1f} um)")
    report.line(f"  mean              {sum(distances) / len(distances):.2f} um")
    for step in REACH_STEPS:
        within = sum(1 for value in distances if value <= step)
        report.line(f"  within {step:>4.1f} um    {within} ({100 * within / len(distances):.2f}%)")
    beyond = sum(1 for value in distances if value > max_distance)
    report.line(f"  beyond {max_distance:>4.1f} um    {beyond}")
    if distance > max_distance:
        report.fail(f"{where} is {distance:.2f} um from the nearest group {nearest}, more than {max_distance:.1f} um "
                    f"({beyond} cells beyond)")

    # Where each group lies, for whoever takes the next change
    report.line("")
    report.line("Groups (centre in um)")
    for index in range(0, len(points), 4):
        report.line("  " + "   ".join(f"{group} ({gx:6.2f}, {gy:6.2f})" for group, (gx, gy) in points[index:index + 4]))


def check_revision(report, layout, max_gap, expected):
    bits = defaultdict(list)
    for name in layout.components:
        match = REVISION.fullmatch(name)
        if match:
            bits[int(match.group(1))].append(name)

    report.line("")
    report.line("Revision ties")
    report.line("  bit  value  driving tie                                    gap um")
    value = 0
    readable = True
    for bit in range(max(REVISION_BITS, max(bits, default=0) + 1)):
        ties = bits.get(bit, [])
        if bit >= REVISION_BITS:
            report.fail(f"revision bit {bit} found, {REVISION_BITS} bits wanted")
            readable = False
            continue
        masters = sorted(layout.components[name]["master"] for name in ties)
        kinds = sorted(master.split("_")[0] for master in masters)
        if kinds != ["TIEHIx1", "TIELOx1"]:
            report.fail(f"revision bit {bit} has {', '.join(masters) or 'no tie'}, one TIEHIx1 and one TIELOx1 wanted")
            readable = False
            continue
        driving = []
        for name in ties:
            nets = layout.pin_nets.get(name, {})
            outputs = [pin for pin, entry in layout.signal_pins(name).items() if entry["direction"] == "OUTPUT"]
            if any(layout.loads(nets[pin], (name, pin)) for pin in outputs if pin in nets):
                driving.append(name)
        boxes = [layout.box(name) for name in ties]
        if None in boxes:
            report.fail(f"revision bit {bit}: a tie is not placed")
            readable = False
            continue
        (x0, y0), (x1, y1) = centre(boxes[0]), centre(boxes[1])
        gap = math.hypot(x1 - x0, y1 - y0)
        if gap > max_gap:
            report.fail(f"revision bit {bit}: ties {gap:.2f} um apart, more than {max_gap:.1f} um")
        if len(driving) != 1:
            report.fail(f"revision bit {bit}: {len(driving)} of its ties drive a load, exactly one wanted")
            readable = False
            continue
        one = layout.components[driving[0]]["master"].startswith("TIEHI")
        value |= one << bit
        report.line(f"  {bit:>3}  {int(one):>5}  {driving[0]:<46} {gap:.2f}")
    if not readable:
        report.fail("the revision value cannot be read")
        return
    digits = (REVISION_BITS + 3) // 4
    report.line(f"  revision          0x{value:0{digits}X}")
    if expected is not None and value != expected:
        report.fail(f"revision 0x{value:0{digits}X}, 0x{expected:0{digits}X} wanted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--max-distance", type=float, default=15.0)
    parser.add_argument("--min-groups", type=int, default=60)
    parser.add_argument("--max-group-span", type=float, default=10.0)
    parser.add_argument("--max-tie-gap", type=float, default=2.0)
    parser.add_argument("--revision", type=lambda text: int(text, 0))
    args = parser.parse_args()

    report = Report()
    report.line(f"Spare cells of {args.def_path}")
    report.line("")
    try:
        cells = read_lef(args.lef)
        components, nets = read_def(args.def_path)
        layout = Layout(components, nets, cells)
        for name, component in components.items():
            if cells[component["master"]]["size"] is None:
                raise Unreadable(f"no LEF SIZE for {component['master']}")
        spares, groups = inventory(report, layout)
        check_rules(report, layout, spares, groups)
        check_reach(report, layout, spares, groups, args.max_distance, args.min_groups, args.max_group_span)
        check_revision(report, layout, args.max_tie_gap, args.revision)
    except (Unreadable, OSError) as error:
        report.fail(f"cannot read the layout: {error}")

    report.line("")
    report.lines.extend(report.failures)
    if not report.failures:
        report.line("PASS spare-report: inventory, rules, reach and revision ties within their bounds")
    text = "\n".join(report.lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
