#!/usr/bin/env python3
"""Print the patched copy's design file with paths from the project's root."""

import json
import os
import sys


def main():
    source = sys.argv[1]
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    def rooted(path):
        return os.path.join(source, path)

    design["files"] = [rooted(path) for path in design["files"]]
    design["inc"] = [rooted(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [rooted(path) for path in bench["files"]]
    bench["inc"] = [rooted(path) for path in bench["inc"]]
    bench["data"] = [rooted(path) for path in bench["data"]]

    # The bench reads its cases from the folder that +cases names
    cases = rooted("tests/cases") + "/"
    bench["plusargs"] = [f"{args} +cases={cases}" for args in bench["plusargs"]]

    design["model"] = rooted(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
