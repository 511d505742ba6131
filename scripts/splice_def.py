#!/usr/bin/env python3
"""Put the wiring of some nets, routed in another session, into a DEF.

The patched DEF holds the ECO's connections with the changed nets unrouted;
the wiring DEF holds the same nets routed. Every named net must stand in
both with the same pins, and must carry no wiring in the patched DEF; every
other line of the patched DEF is kept as it is.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL splice-def: {message}")
    sys.exit(1)


def net_entries(text, path):
    """Map each net of the NETS section to its lines' span and text."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no NETS section")
    start = match.start(2)
    entries = {}
    for entry in re.finditer(r"^    - (\S+)(.*?;)\n", match.group(2), re.M | re.S):
        entries[entry.group(1)] = (start + entry.start(), start + entry.end(), entry.group(0))
    if len(entries) != int(match.group(1)):
        fail(f"{path}: {len(entries)} nets read, NETS says {match.group(1)}")
    return entries


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def routed(entry):
    return re.search(r"\+ (ROUTED|FIXED|COVER) ", entry) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--wiring", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")
    with open(args.patched) as handle:
        patched = handle.read()
    with open(args.wiring) as handle:
        wiring = handle.read()
    patched_nets = net_entries(patched, args.patched)
    wiring_nets = net_entries(wiring, args.wiring)

    replacements = []
    for name in names:
        if name not in patched_nets:
            fail(f"net {name} is not in {args.patched}")
        if name not in wiring_nets:
            fail(f"net {name} is not among the routed nets of {args.wiring}")
        start, end, old = patched_nets[name]
        new = wiring_nets[name][2]
        if pins(old) != pins(new):
            fail(f"net {name} has other pins in {args.wiring}")
        if routed(old):
            fail(f"net {name} is still routed in {args.patched}")
        if not routed(new) and len(pins(new)) > 1:
            fail(f"net {name} is not routed in {args.wiring}")
        replacements.append((start, end, new))

    # A net of the wiring DEF outside the list was routed there too
    extra = [name for name, entry in wiring_nets.items() if name not in set(names) and routed(entry[2])]
    if extra:
        fail(f"{len(extra)} other nets are routed in {args.wiring}, such as {extra[0]}")

    parts = []
    last = 0
    for start, end, new in sorted(replacements):
        parts.append(patched[last:start])
        parts.append(new)
        last = end
    parts.append(patched[last:])
    with open(args.out, "w") as handle:
        handle.write("".join(parts))
    print(f"splice-def: wiring of {len(names)} nets put into {args.out}")


if __name__ == "__main__":
    main()
