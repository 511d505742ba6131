#!/usr/bin/env python3
"""One part of check_floorplan.py on its own, the outline or the scan chains."""

import argparse
import contextlib
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


def outline(arguments, check):
    sizes, _ = floorplan.read_lef_sizes(arguments.lef)
    layout = floorplan.read_def(arguments.layout)
    floorplan.check_floorplan(check, layout, sizes, arguments.frozen_outline)
    x0, y0, x1, y1 = (value / layout["dbu"] for value in layout["die"])
    return f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {(x1 - x0) / (y1 - y0):.3f}"


def scan(arguments, check):
    _, lef_pins = floorplan.read_lef_sizes(arguments.lef)
    floorplan.check_scan(check, floorplan.read_def(arguments.layout), lef_pins)
    return ""


PARTS = {"outline": outline, "scan-chains": scan}
FIGURES = {"outline": r"^floorplan: (.*)$", "scan-chains": r"^scan: (.*)$"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("part", choices=sorted(PARTS))
    parser.add_argument("--def", dest="layout", required=True,
                        help="floorplan DEF for the outline, any later DEF for the chains")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen-outline", nargs=2, type=int, metavar=("SITES", "ROWS"),
                        help="core of another level's frozen outline, in place of the utilization target")
    arguments = parser.parse_args()

    # The check prints its figure and faults, which are kept for the verdict
    check = floorplan.Check()
    printed = io.StringIO()
    try:
        with contextlib.redirect_stdout(printed):
            extra = PARTS[arguments.part](arguments, check)
    except (floorplan.Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(printed.getvalue(), end="")
        print(f"FAIL {arguments.part}: can't check: {error!r}")
        return 2
    print(printed.getvalue(), end="")

    figure = re.search(FIGURES[arguments.part], printed.getvalue(), re.M)
    if not figure:
        print(f"FAIL {arguments.part}: the check printed no figure")
        return 2
    figures = ", ".join(part for part in (figure.group(1), extra) if part)
    verdict = "FAIL" if check.faults else "PASS"
    print(f"{verdict} {arguments.part}: {figures}, {check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
