#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist."""

import argparse
import random
import re
import sys
from pathlib import Path

CHAINS = 16
PERIOD_NS = 10
TRAILER = 1024
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "ctl_rst_n"}


class Unreadable(Exception):
    pass


def read_ports(netlist):
    """Ports of the top module as (direction, width, name)."""
    ports = []
    with open(netlist) as source:
        for line in source:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports.append((direction, width, name))
            elif line.strip().startswith("wire"):
                break
    if not ports:
        raise Unreadable(f"{netlist}: no port declarations")
    return ports


def read_masters(netlist):
    masters = {}
    with open(netlist) as source:
        for line in source:
            found = re.match(r" (\w+) (\\?\S+)\s+\(", line)
            if found:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    return masters


def read_kit_modules(kit_dir):
    """Port order and directions of every module in the kit's models."""
    modules = {}
    for name in KIT_MODELS:
        text = (Path(kit_dir) / name).read_text()
        for found in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            module, port_list, body = found.groups()
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\s+([^;]+);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in port_list.split(",") if port.strip()]
            modules[module] = [(port, directions[port]) for port in ports]
    if not modules:
        raise Unreadable(f"no modules in {kit_dir}")
    return modules


def own_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def write_flavours(path, masters, kit, own):
    """LVT and SLVT cells as wrappers of the kit's RVT models."""
    lines = ["// LVT and SLVT cells on the kit's RVT models", ""]
    for master in sorted(masters):
        if master in own or master in kit:
            continue
        found = re.fullmatch(r"(\w+_ASAP7_75t)_(L|SL)", master)
        if not found or f"{found.group(1)}_R" not in kit:
            raise Unreadable(f"no model for {master}")
        ports = kit[f"{found.group(1)}_R"]
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"    {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"    {found.group(1)}_R base ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_bench(path, ports, flush, pattern_cycles):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_sim_tb;",
        f"    localparam CYCLES = {flush + pattern_cycles};",
        "",
        "    reg clk = 1'b0;",
    ]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == "clk":
            pass
        elif direction == "output":
            lines.append(f"    wire {vector}{name};")
        elif name in HELD_HIGH:
            lines.append(f"    reg {vector}{name} = 1'b1;")
        else:
            lines.append(f"    reg {vector}{name} = {width}'d0;")
        connections.append(f"        .{name}({name})")
    lines += [
        f"    reg [{CHAINS - 1}:0] stimulus [0:CYCLES - 1];",
        "    integer cycle;",
        "    integer record;",
        "",
        "    steerage_me dut (",
        ",\n".join(connections),
        "    );",
        "",
        f"    always #{PERIOD_NS // 2} clk = ~clk;",
        "",
        "    // Sample scan_out after each rising edge, then drive the next bit",
        "    initial begin",
        '        $readmemb("stimulus.txt", stimulus);',
        '        record = $fopen("shift.txt", "w");',
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            @(negedge clk);",
        '            $fdisplay(record, "%b", scan_out);',
        "            scan_in = stimulus[cycle];",
        "        end",
        "        $fclose(record);",
        '        $display("scan shift: %0d cycles recorded", CYCLES);',
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    masters = read_masters(arguments.netlist)
    flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
    if flops < CHAINS:
        raise Unreadable(f"{arguments.netlist}: {flops} scan flip-flops")
    kit = read_kit_modules(arguments.kit)
    own = own_modules(arguments.model)
    write_flavours(work / "flavours.v", masters, kit, own)

    # Lags up to twice the even share are searched, so the flush covers them
    longest = 2 * (flops // CHAINS + 1)
    flush = longest + 16
    pattern_cycles = longest + TRAILER
    write_bench(work / "scan_sim_tb.v", read_ports(arguments.netlist), flush, pattern_cycles)

    generator = random.Random(arguments.seed)
    with open(work / "stimulus.txt", "w") as stimulus:
        for _ in range(flush):
            stimulus.write("0" * CHAINS + "\n")
        for _ in range(pattern_cycles):
            stimulus.write(format(generator.getrandbits(CHAINS), f"0{CHAINS}b") + "\n")
    with open(work / "files.f", "w") as files:
        for name in KIT_MODELS:
            files.write(f"{Path(arguments.kit) / name}\n")
        for path in arguments.model:
            files.write(f"{Path(path).resolve()}\n")
        files.write(f"{(work / 'flavours.v').resolve()}\n")
        files.write(f"{Path(arguments.netlist).resolve()}\n")
        files.write(f"{(work / 'scan_sim_tb.v').resolve()}\n")
    (work / "settings.txt").write_text(f"{flush} {longest}\n")
    print(f"scan sim: {flops} scan flip-flops, {flush} cycles of zeros, {pattern_cycles} of pattern")
    return 0


def column(words, chain):
    """Bit of one chain from %b words, whose first character is bit 15."""
    return [word[CHAINS - 1 - chain] for word in words]


def judge(arguments):
    work = Path(arguments.work)
    flush, longest = (int(value) for value in (work / "settings.txt").read_text().split())
    stimulus = (work / "stimulus.txt").read_text().split()
    record_path = work / "shift.txt"
    if not record_path.exists():
        raise Unreadable("the simulation left no shift record")
    record = record_path.read_text().split()
    if len(record) != len(stimulus) or any(not re.fullmatch(r"[01xzXZ]{16}", word) for word in record):
        raise Unreadable(f"shift record of {len(record)} lines, {len(stimulus)} expected")

    faults = 0
    lengths = []
    for chain in range(CHAINS):
        given = column(stimulus, chain)
        seen = column(record, chain)

        # The zeros have reached scan_out by the end of the flush
        settled = set(seen[longest:flush])
        if len(settled) != 1 or settled <= {"x", "z", "X", "Z"}:
            print(f"FAULT: chain {chain} shows {sorted(settled)} after {longest} zeros")
            faults += 1
            lengths.append(None)
            continue
        inverted = settled.pop() == "1"

        # Compare as strings, with the pattern inverted where the chain inverts
        given = "".join(given)
        if inverted:
            given = given.translate(str.maketrans("01", "10"))
        seen = "".join(seen)
        matches = [lag for lag in range(1, longest + 1)
                   if seen[flush:] == given[flush - lag:len(given) - lag]]
        if len(matches) != 1:
            wrong = sum(1 for bit in seen[flush:] if bit in "xzXZ")
            print(f"FAULT: chain {chain} matches no single delay up to {longest} "
                  f"({len(matches)} found, {wrong} unknown bits at scan_out)")
            faults += 1
            lengths.append(None)
            continue
        length = matches[0]
        lengths.append(length)
        compared = len(given) - flush
        print(f"chain {chain:2}: {length} flip-flops, {'inverting' if inverted else 'not inverting'}, "
              f"{compared} pattern bits matched")

    found = [length for length in lengths if length is not None]
    if len(found) == CHAINS and max(found) - min(found) > 1:
        print(f"FAULT: chain lengths {min(found)} to {max(found)} differ by more than one")
        faults += 1
    span = f"{min(found)} to {max(found)}" if found else "none"
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} scan-sim: {len(found)} of {CHAINS} chains shift, lengths {span}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the bench, cell wrappers and stimulus")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    bench.add_argument("--model", nargs="+", required=True, help="own models of clock gates and SRAMs")
    bench.add_argument("--work", required=True)
    bench.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("judge", help="check the shift record")
    verdict.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "bench" else judge(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan-sim: can't check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
