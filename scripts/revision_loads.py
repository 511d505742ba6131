#!/usr/bin/env python3
"""List the pins that the synthesized netlist puts on each revision bit's net.

Repair in placement gives loads of a tie net tie cells of their own, so in
the routed base a revision bit may reach some of its loads through a copy of
its tie that a metal-only change of the bit does not reach. The ECO puts
those loads back on the bit's net from this list. It fails when a revision
bit has no net or no load.
"""

import argparse
import re
import sys

TIE = re.compile(r"^\s*me_tie_(?:high|low)\s+\\u_control_regs/u_revision/g_bit\[(\d+)\]\.u_rev_(?:hi|lo)\s*\(\s*"
                 r"\.(?:high|low)\(([^()\s]+)\)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the synthesized netlist")
    parser.add_argument("--bits", type=int, nargs="+", required=True, help="revision bits to list")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    nets = {}
    for bit, net in TIE.findall(text):
        if int(bit) in arguments.bits:
            nets[net] = int(bit)
    missing = [bit for bit in arguments.bits if bit not in nets.values()]
    if missing:
        print(f"FAIL revision-loads: no tie net for bits {missing}")
        return 1

    loads = {bit: [] for bit in arguments.bits}
    for master, name, body in INSTANCE.findall(text):
        if master.startswith("me_tie_"):
            continue
        for pin, net in PIN.findall(body):
            if net in nets:
                loads[nets[net]].append((name.lstrip("\\"), pin))
    for bit in arguments.bits:
        if not loads[bit]:
            print(f"FAIL revision-loads: bit {bit} has no load")
            return 1
        for name, pin in loads[bit]:
            print(f"bit {bit} {name} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
