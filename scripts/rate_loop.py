#!/usr/bin/env python3
"""Four-vector rate loop, as the decision unit bench measures it, against its limit."""

import argparse
import re
import sys

LIMIT_CYCLES = 5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="output of the decision unit bench")
    parser.add_argument("--status", type=int, required=True, help="exit status of the bench")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as log:
            text = log.read()
    except OSError as error:
        print(f"FAIL rate-loop: can't read the bench output: {error}")
        return 2

    found = re.findall(r"^rate loop (\d+) to (\d+) cycles over (\d+) blocks", text, re.M)
    if len(found) != 1:
        print(f"FAIL rate-loop: {len(found)} loop measurements in the bench output, one expected "
              f"(bench exit {arguments.status})")
        return 1
    shortest, longest, blocks = (int(value) for value in found[0])

    faults = []
    if blocks == 0:
        faults.append("no block went through the loop")
    if longest > arguments.limit:
        faults.append(f"over the limit of {arguments.limit}")
    if arguments.status != 0 or not re.search(r"^PASS decision", text, re.M):
        faults.append(f"the bench failed (exit {arguments.status})")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} rate-loop: {shortest} to {longest} cycles over {blocks} blocks, "
          f"limit {arguments.limit}" + "".join(f", {fault}" for fault in faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
