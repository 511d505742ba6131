#!/usr/bin/env python3
"""Run the flow's DRC deck on lone instances of stock cells."""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lone_cell(library, cell, mirrored, path):
    source = db.Layout()
    source.read(library)
    if not source.has_cell(cell):
        raise ValueError(f"{library}: no cell {cell}")
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("top")
    target = layout.create_cell(cell)
    target.copy_tree(source.cell(cell))

    # One row up from the origin, so no shape touches the die edge
    origin = db.DVector(1.0, 2.0 if mirrored else 1.73)
    top.insert(db.DCellInstArray(target.cell_index(), db.DCplxTrans(1, 0, mirrored, origin)))
    layout.write(path)


def has_cell(path, cell):
    layout = db.Layout()
    layout.read(path)
    return layout.has_cell(cell)


def rule_counts(report):
    """Markers by rule. The deck writes one rule under a blank name, whose rule
    is the first word of its description."""
    root = ElementTree.parse(report).getroot()
    names = {}
    for category in root.find("categories"):
        name = (category.find("name").text or "").strip()
        description = category.find("description").text or ""
        names[category.find("name").text or ""] = name or description.split()[0]
    counts = {}
    for item in root.find("items"):
        category = item.find("category").text.strip("'")
        rule = names.get(category)
        if rule is None:
            raise ValueError(f"{report}: marker of unknown category {category!r}")
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--gds", required=True, nargs="+", help="the kit's cell libraries")
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    status = 0
    for cell in args.cells:
        library = next((path for path in args.gds if has_cell(path, cell)), None)
        if library is None:
            print(f"FAIL stock-cell-drc: {cell} is in no library given")
            status = 1
            continue
        for mirrored, orientation in ((False, "N"), (True, "FS")):
            gds = os.path.join(args.out, f"{cell}_{orientation}.gds")
            report = gds + ".lyrdb"
            lone_cell(library, cell, mirrored, gds)
            with open(gds + ".log", "w") as handle:
                run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}",
                                      "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT)
            if run.returncode != 0 or not os.path.exists(report):
                print(f"FAIL stock-cell-drc: the deck did not finish on {gds}")
                status = 1
                continue
            counts = rule_counts(report)
            listed = " ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
            print(f"stock-cell-drc: {cell} {orientation}: {listed}")
    return status


if __name__ == "__main__":
    sys.exit(main())
