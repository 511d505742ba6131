#!/usr/bin/env python3
"""Report what a metal-only ECO changed between two routed DEFs.

Cells are compared by name, master, place and orientation; nets by their
pins and their wiring. A layer counts as changed when a net's wiring on it
differs, either a segment or a via that touches it. The report fails when a
cell was added, removed, resized or moved, or when wiring changed on a layer
that --kept names.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL eco-report: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    entries = {}
    for entry in re.finditer(r"^    - (\S+)(.*?;)\n", match.group(2), re.M | re.S):
        entries[entry.group(1)] = entry.group(2)
    if len(entries) != int(match.group(1)):
        fail(f"{path}: {len(entries)} entries of {name} read, the section says {match.group(1)}")
    return entries


def cells(text, path):
    result = {}
    for name, body in section(text, "COMPONENTS", path).items():
        match = re.match(r"\s+(\S+)(?:.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", body, re.S)
        if not match:
            fail(f"{path}: cannot parse component {name}")
        result[name] = (match.group(1), match.group(3), match.group(4), match.group(5))
    return result


def via_layers(text):
    """Map each via of the VIAS section and of the technology to its layers."""
    layers = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS$", text, re.M | re.S)
    if match:
        for entry in re.finditer(r"^    - (\S+)(.*?;)\n", match.group(1), re.M | re.S):
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry.group(2))
            if found:
                layers[entry.group(1)] = {found.group(1), found.group(2), found.group(3)}
            else:
                layers[entry.group(1)] = set(re.findall(r"\+ RECT (\S+)", entry.group(2)))
    return layers


def wiring(body, vias):
    """The net's wiring as sets of statements a layer."""
    routing = body.split("+ ROUTED", 1)
    by_layer = {}
    if len(routing) == 1:
        return by_layer
    for statement in re.split(r"\bNEW\b", routing[1]):
        statement = re.sub(r"\+ USE \S+|\+ \w+ \S+ ;?|;", "", statement).strip()
        if not statement:
            continue
        layer = statement.split()[0]
        key = " ".join(statement.split())
        by_layer.setdefault(layer, set()).add(key)
        for name in re.findall(r"\)\s+(\S+)\s*$", statement) + re.findall(r"\)\s+(\S+)\s+\(", statement):
            if name in vias:
                for via_layer in vias[name]:
                    by_layer.setdefault(via_layer, set()).add(key)
            elif re.match(r"VIA(\d)(\d)", name):
                low, high = re.match(r"VIA(\d)(\d)", name).groups()
                for via_layer in (f"M{low}", f"V{low}", f"M{high}"):
                    by_layer.setdefault(via_layer, set()).add(key)
    return by_layer


def pins(body):
    head = body.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--kept", nargs="*", default=[], help="layers whose wiring must not change")
    parser.add_argument("--out")
    args = parser.parse_args()

    texts = {}
    for label, path in (("base", args.base), ("eco", args.eco)):
        try:
            with open(path) as handle:
                texts[label] = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    base_cells = cells(texts["base"], args.base)
    eco_cells = cells(texts["eco"], args.eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][1:] != eco_cells[name][1:])

    vias = via_layers(texts["base"]) | via_layers(texts["eco"])
    base_nets = section(texts["base"], "NETS", args.base)
    eco_nets = section(texts["eco"], "NETS", args.eco)
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    touched = []
    layers = set()
    for name in sorted(set(base_nets) | set(eco_nets)):
        old = base_nets.get(name, "")
        new = eco_nets.get(name, "")
        if old == new:
            continue
        old_wiring = wiring(old, vias)
        new_wiring = wiring(new, vias)
        changed = {layer for layer in set(old_wiring) | set(new_wiring)
                   if old_wiring.get(layer, set()) != new_wiring.get(layer, set())}
        touched.append((name, pins(old) != pins(new), sorted(changed)))
        layers |= changed

    # Spares in use: a spare_g cell with a pin on a net outside its group's inputs
    used = []
    for name, body in eco_nets.items():
        group = re.match(r"(spare_g\d+)_inputs$", name)
        for inst, pin in pins(body):
            if inst.startswith("spare_g") and not (group and inst.startswith(group.group(1) + "_")):
                used.append(f"{inst} {pin} on {name} ({eco_cells.get(inst, ('?',))[0]})")

    order = {f"{kind}{index}": 2 * index + (kind == "V") for kind in "MV" for index in range(10)}
    lines = [
        f"eco-report: {args.eco} against {args.base}",
        f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"nets changed {len(touched)} ({len(new_nets)} new, {len(gone_nets)} removed)",
    ]
    for name, connected, changed in touched:
        lines.append(f"  net {name}: {'pins and ' if connected else ''}wiring on {' '.join(changed) or 'no layer'}")
    lines.append(f"layers changed: {' '.join(sorted(layers, key=lambda layer: order.get(layer, 99)))}")
    lines.append(f"spare pins in use: {len(used)}")
    lines += [f"  {line}" for line in sorted(used)]
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    print(report, end="")

    problems = []
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            problems.append(f"{len(names)} cells {label}, such as {names[0]}")
    kept = sorted(layers & set(args.kept))
    if kept:
        problems.append(f"wiring changed on kept layers {' '.join(kept)}")
    for problem in problems:
        print(f"FAIL eco-report: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS eco-report: no cell changed, {len(touched)} nets changed, on {' '.join(sorted(layers, key=lambda layer: order.get(layer, 99)))}")


if __name__ == "__main__":
    main()
