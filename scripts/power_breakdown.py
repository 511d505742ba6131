#!/usr/bin/env python3
"""Power of a signed-off layout by unit and by kind.

Reads one sign-off power run (its per-instance power, its activity and its
figures), the routed DEF for connectivity, the cells' LEF for pin directions
and the flip-flops' typical Liberty for their clock energy. Synthesis names
only registers, clock gates and macros by the RTL hierarchy, so a cell without
a hierarchical name takes the unit of the cells that it drives, and failing
that of the cells that drive it.

Every figure is in mW. Per-instance power joins a flip-flop's clock and data
arcs, so the register clock share is estimated apart: each flip-flop's clocked
cycles, from the activity of its clock pin, times the Liberty energy of a
clock cycle with the data held.
"""

import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys


class BreakdownError(Exception):
    """A figure that can't be made, which fails the run."""


# Units of the specification, by instance name

UNITS = [
    (r"u_(win|cur|ivec|pred|dec)_port/", "port registers"),
    (r"u_window_store/", "window store"),
    (r"u_search_engine/u_select/", "row select"),
    (r"u_search_engine/(g_across|g_down|u_history)", "half-sample filter"),
    (r"u_search_engine/(g_horizontal|g_vertical)", "quarter stages"),
    (r"u_search_engine/u_engine/", "candidate engine"),
    (r"u_search_engine/", "pass control and step tags"),
    (r"u_cur_buffer/", "current macroblock buffer"),
    (r"u_(warp_unit|tile_store)/", "warp unit and tile store"),
    (r"u_decision/", "decision"),
    (r"u_sequencer/", "sequencer"),
    (r"u_(control_regs|shadow_regs)/", "control registers"),
    (r"u_(core_reset|ctl_reset|ctl_clock_gate)/", "resets and control clock"),
]
UNIT_ORDER = [name for _, name in UNITS] + ["clock tree", "unassigned"]

KINDS = ["clock", "registers", "combinational", "sram"]
KIND_TITLES = {
    "clock": "clock tree and gates",
    "registers": "registers",
    "combinational": "combinational",
    "sram": "SRAM Liberty",
}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAP|TIE)")


def unit_of_name(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


# Inputs

def read_instances(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"cannot read {path}")
    instances = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise BreakdownError(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
        for row in reader:
            try:
                instances[row["instance"]] = {
                    "cell": row["cell"],
                    "internal": float(row["internal_w"]) * 1e3,
                    "switching": float(row["switching_w"]) * 1e3,
                    "leakage": float(row["leakage_w"]) * 1e3,
                    "total": float(row["total_w"]) * 1e3,
                }
            except (TypeError, ValueError) as error:
                raise BreakdownError(f"{path}: cannot parse {row}: {error}")
    if not instances:
        raise BreakdownError(f"{path} lists no instance")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate in transitions a second of each instance pin, by 'instance/pin'."""
    if not os.path.isfile(path):
        raise BreakdownError(f"cannot read {path}")
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise BreakdownError(f"{path}:{number}: cannot parse '{line[:80]}'")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise BreakdownError(f"{path} gives no activity")
    return rates


def read_directions(paths):
    """Output pins of each cell, from the LEF."""
    outputs = collections.defaultdict(set)
    for path in paths:
        if not os.path.isfile(path):
            raise BreakdownError(f"cannot read {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not outputs:
        raise BreakdownError("the LEF files name no output pin")
    return outputs


def read_def(path):
    """Cell of each component, and the (instance, pin) pairs and ports of each net."""
    if not os.path.isfile(path):
        raise BreakdownError(f"cannot read {path}")
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = "nets" if stripped.startswith("NETS ") else None
                continue
            if stripped.startswith("END "):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("- "):
                continue
            if section == "components":
                words = text.split()
                components[words[1].replace("\\", "")] = words[2]
            else:
                head = text.split("+", 1)[0]
                words = head.split()
                name = words[1].replace("\\", "")
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in pairs]
    if not components or not nets:
        raise BreakdownError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def read_clock_energy(paths, cells, slew_ps):
    """Energy in fJ of one clock cycle with the data held, each pg pin's arcs added."""
    energy = {}
    for path in paths:
        if not os.path.isfile(path):
            raise BreakdownError(f"cannot read {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in cells:
            at = text.find(f"cell ({cell})")
            if at < 0 or cell in energy:
                continue
            pin_at = text.find("pin (CLK)", at)
            end = text.find("\n  cell (", at + 1)
            if pin_at < 0 or (end > 0 and pin_at > end):
                raise BreakdownError(f"{path}: {cell} has no CLK pin")
            block = block_at(text, text.index("{", pin_at))
            groups = re.findall(r"internal_power \(\) \{(.*?)\n      \}", block, re.S)
            by_supply = collections.defaultdict(list)
            for group in groups:
                supply = re.search(r"related_pg_pin : (\S+);", group)
                if not supply:
                    raise BreakdownError(f"{path}: {cell} CLK arc without a supply pin")
                cycle = 0.0
                for edge in ("rise_power", "fall_power"):
                    table = re.search(edge + r" \((\S+)\) \{(.*?)\}", group, re.S)
                    if not table:
                        raise BreakdownError(f"{path}: {cell} CLK arc without {edge}")
                    cycle += table_value(table.group(2), slew_ps)
                by_supply[supply.group(1)].append(cycle)
            if not by_supply:
                raise BreakdownError(f"{path}: {cell} has no CLK internal power")
            energy[cell] = sum(sum(values) / len(values) for values in by_supply.values())
    missing = [cell for cell in cells if cell not in energy]
    if missing:
        raise BreakdownError(f"no Liberty clock energy for {missing}")
    return energy


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise BreakdownError("unbalanced braces in Liberty")


def table_value(body, slew_ps):
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", re.search(r"values \((.*?)\);", body, re.S).group(1))]
    index = re.search(r'index_1 \("(.*?)"\)', body)
    if not index:
        return values[0]
    points = [float(point) for point in index.group(1).split(",")]
    if len(points) != len(values):
        raise BreakdownError("a one-dimensional clock power table of unexpected shape")
    nearest = min(range(len(points)), key=lambda position: abs(points[position] - slew_ps))
    return values[nearest]


# Kinds and units

def clock_cells(components, nets, outputs, clock_ports):
    """Cells that drive a clock net, found by tracing from the clock ports."""
    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = components.get(instance)
            if cell is None:
                raise BreakdownError(f"net {net} names unknown instance {instance}")
            if pin in outputs.get(cell, ()):
                driver[instance] = driver.get(instance, []) + [net]
            else:
                loads[net].append((instance, pin))
    port_nets = [net for net, pins in nets.items() if any(instance == "PIN" and pin in clock_ports for instance, pin in pins)]
    if not port_nets:
        raise BreakdownError(f"no net reaches the clock ports {clock_ports}")
    found = set()
    frontier = list(port_nets)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, ()):
            cell = components[instance]
            if instance in found or not CLOCK_CELL.match(cell):
                continue
            if CLOCK_GATE.match(cell) and pin != "CLK":
                continue
            found.add(instance)
            frontier.extend(driver.get(instance, []))
    return found, driver, loads


def assign_units(instances, components, nets, driver, loads):
    unit = {name: unit_of_name(name) for name in instances}
    fanout = {name: [load for net in driver.get(name, []) for load, _ in loads.get(net, ())] for name in instances}
    fanin = collections.defaultdict(list)
    for name, sinks in fanout.items():
        for sink in sinks:
            fanin[sink].append(name)
    for neighbours in (fanout, fanin):
        changed = True
        while changed:
            changed = False
            for name in instances:
                if unit[name]:
                    continue
                votes = collections.Counter(unit[other] for other in neighbours.get(name, ()) if unit.get(other))
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
    return unit


# Tables

def breakdown(args):
    instances = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        raise BreakdownError(f"cannot read {report_path}")
    figures = json.load(open(report_path)).get("figures") or {}
    for needed in ("power_mw", "workload_ns", "macro_power_mw"):
        if needed not in figures:
            raise BreakdownError(f"{report_path} has no figure {needed}")
    rates = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    outputs = read_directions(args.lef)
    components, nets = read_def(args.def_file)

    counted = {name: row for name, row in instances.items() if not SKIPPED.match(row["cell"])}
    missing = [name for name in counted if name not in components]
    if missing:
        raise BreakdownError(f"{len(missing)} instances are not in the DEF, such as {missing[:3]}")

    fixed = {}
    for pair in args.macro_mw:
        cell, power = pair.split("=")
        fixed[cell] = float(power)
    macros = [name for name, row in counted.items() if row["cell"].startswith("fakeram")]
    fixed_mw = sum(fixed[counted[name]["cell"]] for name in macros)
    measured = sum(row["total"] for row in counted.values())
    if abs(measured + fixed_mw - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        raise BreakdownError(f"instances {measured:.3f} mW and fixed SRAM {fixed_mw:.3f} mW "
                             f"do not add up to power_mw {figures['power_mw']:.3f}")

    clock, driver, loads = clock_cells(components, nets, outputs, args.clock_port)
    unit = assign_units(counted, components, nets, driver, loads)

    table = collections.defaultdict(lambda: collections.Counter())
    for name, row in counted.items():
        cell = row["cell"]
        if cell.startswith("fakeram"):
            kind = "sram"
        elif name in clock:
            kind = "clock"
        elif REGISTER.match(cell):
            kind = "registers"
        else:
            kind = "combinational"
        row_unit = unit[name] or "unassigned"
        if kind == "clock" and not CLOCK_GATE.match(cell):
            row_unit = "clock tree"
        table[row_unit][kind] += row["internal"] + row["switching"]
        table[row_unit]["leakage"] += row["leakage"]

    # register clock share
    registers = [name for name, row in counted.items() if REGISTER.match(row["cell"]) and name not in clock]
    energy = read_clock_energy(args.liberty, sorted({counted[name]["cell"] for name in registers}), args.slew_ps)
    seconds = figures["workload_ns"] * 1e-9
    cycles = figures["workload_ns"] / args.period_ns
    clocked = collections.Counter()
    for name in registers:
        key = name.replace("/", ".") + ".CLK"
        if key not in rates:
            raise BreakdownError(f"no activity for {key}")
        rate = rates[key]
        table[unit[name] or "unassigned"]["register_clock"] += rate / 2 * energy[counted[name]["cell"]] * 1e-12
        clocked[unit[name] or "unassigned"] += rate / 2 * seconds

    # SRAM clocked cycles
    sram_cycles = {}
    for name in macros:
        key = name.replace("/", ".") + ".clk"
        if key not in rates:
            raise BreakdownError(f"no activity for {key}")
        sram_cycles[name] = rates[key] / 2 * seconds

    return {
        "figures": figures,
        "fixed_mw": fixed_mw,
        "table": table,
        "registers": len(registers),
        "clocked": clocked,
        "register_count": collections.Counter(unit[name] or "unassigned" for name in registers),
        "cycles": cycles,
        "sram_cycles": sram_cycles,
        "energy": energy,
    }


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def render(result, macroblocks):
    table = result["table"]
    figures = result["figures"]
    header = ["Unit"] + [KIND_TITLES[kind] for kind in KINDS] + ["leakage", "total", "register clock (est.)"]
    rows = []
    totals = collections.Counter()
    for name in UNIT_ORDER:
        if name not in table:
            continue
        entry = table[name]
        total = sum(entry[kind] for kind in KINDS) + entry["leakage"]
        for key in KINDS + ["leakage", "register_clock"]:
            totals[key] += entry[key]
        totals["total"] += total
        rows.append([name] + [f"{entry[kind]:.2f}" for kind in KINDS] + [f"{entry['leakage']:.2f}", f"{total:.2f}", f"{entry['register_clock']:.2f}"])
    rows.append(["fixed SRAM power", "", "", "", f"{result['fixed_mw']:.2f}", "", f"{result['fixed_mw']:.2f}", ""])
    rows.append(["total"] + [f"{totals[kind] + (result['fixed_mw'] if kind == 'sram' else 0):.2f}" for kind in KINDS]
                + [f"{totals['leakage']:.2f}", f"{totals['total'] + result['fixed_mw']:.2f}", f"{totals['register_clock']:.2f}"])
    out = [rst_table(header, rows), ""]

    window = {name: cycles for name, cycles in result["sram_cycles"].items() if name.startswith("u_window_store/")}
    all_cycles = sum(result["sram_cycles"].values())
    out.append(f"power_mw {figures['power_mw']:.2f}")
    out.append(f"workload_cycles {result['cycles']:.0f}")
    out.append(f"energy_per_mb_nj {figures['workload_energy_nj'] / macroblocks:.2f}")
    out.append(f"window_macro_clocks_per_mb {sum(window.values()) / macroblocks:.0f}")
    out.append(f"macros_clocked_per_cycle {all_cycles / result['cycles']:.2f}")
    out.append(f"window_macros_clocked_per_cycle {sum(window.values()) / result['cycles']:.2f}")
    out.append(f"registers {result['registers']}")
    out.append(f"register_clocked_share {sum(result['clocked'].values()) / (result['registers'] * result['cycles']):.3f}")
    for cell, energy in sorted(result["energy"].items()):
        out.append(f"clock_energy_fj {cell} {energy:.3f}")
    for name in UNIT_ORDER:
        if result["register_count"][name]:
            share = result["clocked"][name] / (result["register_count"][name] * result["cycles"])
            out.append(f"register_clocked_share {name.replace(' ', '_')} {result['register_count'][name]} {share:.3f}")
    for name, cycles in sorted(result["sram_cycles"].items()):
        out.append(f"macro_clocks {name} {cycles:.0f}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="folder of a sign-off run with the power check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the run judged")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the flip-flops")
    parser.add_argument("--macro-mw", nargs="+", default=[], help="fixed power of each SRAM cell, CELL=MW")
    parser.add_argument("--clock-port", nargs="+", default=["clk"])
    parser.add_argument("--period-ns", type=float, default=0.9)
    parser.add_argument("--slew-ps", type=float, default=20.0, help="clock slew for the Liberty clock energy")
    parser.add_argument("--macroblocks", type=int, default=32, help="macroblocks of the workload run")
    parser.add_argument("--out", help="file for the tables; default standard output")
    args = parser.parse_args()
    try:
        text = render(breakdown(args), args.macroblocks)
    except BreakdownError as error:
        print(f"FAIL power-breakdown: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
