#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout DEF."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def count_masters(path):
    masters = {}
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                if len(words) < 3:
                    raise Unreadable(f"component line without a master: {line.strip()}")
                masters[words[2]] = masters.get(words[2], 0) + 1
            elif words[0] != "+" and words[0] != ";":
                raise Unreadable(f"unexpected line in COMPONENTS: {line.strip()}")
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise Unreadable(f"{sum(masters.values())} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        masters = count_masters(arguments.layout)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL slvt-share: can't count: {error}")
        return 2

    cells = 0
    slvt = 0
    for master, count in masters.items():
        flavour = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
        if master.startswith("fakeram"):
            continue
        if not flavour:
            print(f"FAIL slvt-share: master {master} is neither a kit cell nor an SRAM")
            return 2
        if master.startswith(PHYSICAL):
            continue
        cells += count
        if flavour.group(1) == "SL":
            slvt += count
    if cells == 0:
        print("FAIL slvt-share: no standard cells")
        return 2

    share = 100 * slvt / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} slvt-share: {share:.2f}% ({slvt:,} of {cells:,} standard cells), "
          f"limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
