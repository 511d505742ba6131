#!/usr/bin/env python3
"""Compare the pins, die area and rows of two routed DEF files."""

import argparse
import sys

# Statements ahead of the pins that take no part in the comparison
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS"}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}


class ParseError(Exception):
    pass


def tokens(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


def point(words, at, where):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise ParseError(f"{where}: cannot parse a point, expected ( x y )")
    try:
        return (int(words[at + 1]), int(words[at + 2])), at + 4
    except ValueError:
        raise ParseError(f"{where}: cannot parse a point, its coordinates are not whole numbers") from None


def parse_pin(words, where):
    """One pin statement, from its '-' to its ';', as comparable fields."""
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"{where}: cannot parse a pin that does not begin with '- NAME'")
    pin = {"name": words[1], "attributes": {}, "ports": []}
    port = None
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise ParseError(f"{where}: cannot parse '{words[at]}', expected '+'")
        keyword = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if at >= len(words):
                raise ParseError(f"{where}: cannot parse {keyword} without a value")
            pin["attributes"][keyword] = words[at]
            at += 1
        elif keyword == "SPECIAL":
            pin["attributes"]["SPECIAL"] = "yes"
        elif keyword.startswith("ANTENNA"):
            start = at
            while at < len(words) and words[at] != "+":
                at += 1
            pin["attributes"].setdefault(keyword, []).append(" ".join(words[start:at]))
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if keyword in PLACEMENTS:
                origin, at = point(words, at, where)
                if at >= len(words):
                    raise ParseError(f"{where}: cannot parse {keyword} without an orientation")
                port["placement"] = (keyword, origin, words[at])
                at += 1
                continue
            if at >= len(words):
                raise ParseError(f"{where}: cannot parse {keyword} without a layer or via")
            shape = [keyword, words[at]]
            at += 1
            while at < len(words) and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                shape += words[at:at + 2]
                at += 2
            while at < len(words) and words[at] == "(":
                corner, at = point(words, at, where)
                shape.append(corner)
            points = sum(1 for item in shape if isinstance(item, tuple))
            if (keyword, points) not in (("LAYER", 2), ("VIA", 1)) and not (keyword == "POLYGON" and points >= 3):
                raise ParseError(f"{where}: cannot parse {keyword} with {points} points")
            port["shapes"].append(tuple(shape))
        else:
            raise ParseError(f"{where}: cannot parse the pin keyword '{keyword}'")
    for port in pin["ports"]:
        port["shapes"].sort()
    return pin


def read_def(path):
    """Design name, units, die area, rows and pins, read up to the end of the pins."""
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}") from None
    layout = {"DESIGN": None, "UNITS": None, "DIEAREA": None, "rows": {}, "pins": {}}
    section = None
    statement = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = tokens(line)
            if section in SKIPPED_SECTIONS:
                if words[:2] == ["END", section]:
                    section = None
                continue
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        raise ParseError(f"{path} line {number}: cannot parse an unfinished pin before END PINS")
                    return layout
                if not statement:
                    start = number
                statement += words
                if statement[-1] == ";":
                    pin = parse_pin(statement[:-1], f"{path} line {start}")
                    if pin["name"] in layout["pins"]:
                        raise ParseError(f"{path} line {start}: cannot parse pin {pin['name']} a second time")
                    layout["pins"][pin["name"]] = pin
                    statement = []
                elif ";" in statement:
                    raise ParseError(f"{path} line {number}: cannot parse text after ';'")
                continue
            keyword = words[0]
            if keyword in SKIPPED_SECTIONS or keyword == "PINS":
                section = keyword
            elif keyword in SKIPPED_STATEMENTS:
                continue
            elif keyword == "DESIGN" and len(words) == 3 and words[2] == ";":
                layout["DESIGN"] = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and words[4:] == [";"]:
                layout["UNITS"] = words[3]
            elif keyword == "DIEAREA" and words[-1] == ";":
                corners = []
                at = 1
                while at < len(words) - 1:
                    corner, at = point(words, at, f"{path} line {number}")
                    corners.append(corner)
                if len(corners) < 2:
                    raise ParseError(f"{path} line {number}: cannot parse the die area")
                layout["DIEAREA"] = tuple(corners)
            elif keyword == "ROW" and len(words) >= 7 and words[-1] == ";":
                layout["rows"][words[1]] = " ".join(words[2:-1])
            else:
                raise ParseError(f"{path} line {number}: cannot parse '{line[:60]}'")
    raise ParseError(f"{path}: cannot parse a file without END PINS")


def describe(value):
    if value is None:
        return "none"
    if isinstance(value, tuple) and value and isinstance(value[0], tuple):
        return " ".join(f"( {x} {y} )" for x, y in value)
    return str(value)


def compare(reference, candidate):
    faults = []
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if reference[key] != candidate[key]:
            faults.append(f"{key.lower()} {describe(reference[key])} in the reference, "
                          f"{describe(candidate[key])} in the candidate")
    rows = (reference["rows"], candidate["rows"])
    for name in sorted(set(rows[0]) | set(rows[1])):
        if name not in rows[1]:
            faults.append(f"row {name} is missing from the candidate")
        elif name not in rows[0]:
            faults.append(f"row {name} is not in the reference")
        elif rows[0][name] != rows[1][name]:
            faults.append(f"row {name} is '{rows[0][name]}' in the reference, '{rows[1][name]}' in the candidate")
    pins = (reference["pins"], candidate["pins"])
    for name in sorted(set(pins[0]) | set(pins[1])):
        if name not in pins[1]:
            faults.append(f"pin {name} is missing from the candidate")
            continue
        if name not in pins[0]:
            faults.append(f"pin {name} is not in the reference")
            continue
        old, new = pins[0][name], pins[1][name]
        for key in sorted(set(old["attributes"]) | set(new["attributes"])):
            if old["attributes"].get(key) != new["attributes"].get(key):
                faults.append(f"pin {name} {key.lower()} {old['attributes'].get(key)} in the reference, "
                              f"{new['attributes'].get(key)} in the candidate")
        if len(old["ports"]) != len(new["ports"]):
            faults.append(f"pin {name} has {len(old['ports'])} ports in the reference, {len(new['ports'])} in the candidate")
            continue
        for index, (before, after) in enumerate(zip(old["ports"], new["ports"])):
            if before["shapes"] != after["shapes"]:
                faults.append(f"pin {name} port {index} shapes {before['shapes']} in the reference, "
                              f"{after['shapes']} in the candidate")
            if before["placement"] != after["placement"]:
                faults.append(f"pin {name} placement {describe_placement(before['placement'])} in the reference, "
                              f"{describe_placement(after['placement'])} in the candidate")
    return faults


def describe_placement(placement):
    if placement is None:
        return "none"
    status, (x, y), orientation = placement
    return f"{status} ( {x} {y} ) {orientation}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the signed-off block")
    parser.add_argument("candidate", help="DEF to compare with it")
    args = parser.parse_args()
    try:
        reference = read_def(args.reference)
        candidate = read_def(args.candidate)
    except ParseError as error:
        print(f"FAIL check-pins: {error}")
        return 1
    for layout, path in ((reference, args.reference), (candidate, args.candidate)):
        missing = [key for key in ("DESIGN", "UNITS", "DIEAREA") if layout[key] is None]
        missing += [key.upper() for key in ("rows", "pins") if not layout[key]]
        if missing:
            print(f"FAIL check-pins: {path} has no {', '.join(missing)}")
            return 1
    faults = compare(reference, candidate)
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        noun = "difference" if len(faults) == 1 else "differences"
        print(f"FAIL check-pins: {len(faults)} {noun} between {args.reference} and {args.candidate}")
        return 1
    print(f"PASS check-pins: {len(reference['pins'])} pins and the outline are identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
