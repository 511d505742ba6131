#!/usr/bin/env python3
"""Find the nets of a routed netlist from which two gates decode one word.

Every net whose logic cone reaches only the read address port is evaluated
with the cells' Liberty functions over all values of the word address
(araddr[11:2]). The script prints a pair of nets whose AND is exactly the
decode of the wanted word, or three nets where no pair does, preferring
nets whose wires stay on the lowest layers, so that an ECO which adds a
load to them reroutes as little as it can. It fails when neither exists.
"""

import argparse
import gzip
import itertools
import re
import sys

WORDS = 1024
ALL = (1 << WORDS) - 1


def fail(message):
    print(f"FAIL eco-decode: {message}")
    sys.exit(1)


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        fail("no cell function read from the Liberty files")
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'pins["\1"]', expression)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the nets' layers")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--port", default="s_axi_araddr")
    parser.add_argument("--word", type=lambda text: int(text, 0), required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    with open(args.netlist) as handle:
        netlist = handle.read()
    drivers = {}
    for cell in re.finditer(r"^\s+(\w+)\s+(\S+)\s+\((.*?)\);", netlist, re.M | re.S):
        master, name, body = cell.groups()
        if master not in functions:
            continue
        pins = {pin: source.strip().lstrip("\\") for pin, source in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        for pin in functions[master]:
            if pin in pins:
                drivers[pins[pin]] = (master, pins, pin)
    if not drivers:
        fail(f"no driven net read from {args.netlist}")

    values = {}
    for bit in range(2, 12):
        table = 0
        for word in range(WORDS):
            if (word >> (bit - 2)) & 1:
                table |= 1 << word
        values[f"{args.port}[{bit}]"] = table

    def evaluate(net):
        if net in values:
            return values[net]
        values[net] = None
        if net not in drivers:
            return None
        master, pins, output = drivers[net]
        inputs = {}
        for pin, source in pins.items():
            if pin == output:
                continue
            if source in ("1'b1", "1'h1"):
                inputs[pin] = ALL
                continue
            if source in ("1'b0", "1'h0"):
                inputs[pin] = 0
                continue
            table = evaluate(source)
            if table is None:
                return None
            inputs[pin] = table
        try:
            table = eval(python_expression(functions[master][output]), {"pins": inputs}) & ALL
        except (KeyError, SyntaxError):
            return None
        values[net] = table
        return table

    sys.setrecursionlimit(200000)
    for net in list(drivers):
        evaluate(net)
    decoded = {net: table for net, table in values.items()
               if table is not None and not net.startswith(args.port) and net in drivers}
    if not decoded:
        fail(f"no net depends on {args.port} alone")

    # Highest routing layer of each candidate net in the routed DEF
    with open(args.def_path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not match:
        fail(f"{args.def_path} has no NETS section")
    top = {}
    for entry in re.finditer(r"^    - (\S+)(.*?;)\n", match.group(1), re.M | re.S):
        name = entry.group(1).replace("\\", "")
        if name in decoded:
            layers = [int(layer) for layer in re.findall(r" M(\d) ", entry.group(2))]
            top[name] = max(layers) if layers else 0

    target = 1 << args.word
    covering = sorted(net for net in decoded if net in top and decoded[net] & target)
    for size in (2, 3):
        sets = []
        for nets in itertools.combinations_with_replacement(covering, size):
            table = ALL
            for net in nets:
                table &= decoded[net]
            if table == target:
                layers = [top[net] for net in nets]
                sets.append((max(layers), sum(layers), nets))
        if sets:
            break
    if not sets:
        fail(f"no pair or three of the nets decode word {args.word:#05x}")
    sets.sort()
    layer, _, nets = sets[0]
    print(f"eco-decode: {len(decoded)} nets depend on {args.port} alone; {len(sets)} sets of {size} decode word "
          f"{args.word:#05x}; taken: {' and '.join(nets)}, wired up to M{layer}")
    print(f"decode {' '.join(nets)}")


if __name__ == "__main__":
    main()
