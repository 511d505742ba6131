#!/usr/bin/env python3
"""Compare every port of two grades of the block, cycle by cycle, on every run
of the bench.

Each grade's design file names its RTL, its bench and the bench's runs. The
ports come from the RTL top's header, or from the declarations in its body
where the header lists names alone, as in a netlist. For each grade, a trace
module is written and bound into the top: at every rising edge of each clock
that the design file lists, it writes the ports that changed since the edge
before, all of them at the first edge, and at the end the number of edges.
Every run of both grades is simulated, and the two traces of each run are
compared edge by edge. Each grade's bench is built with the defines that its
design file lists ("bench" -> "defines", each NAME=VALUE; none where absent),
which go to the simulator as -D NAME=VALUE.

A run passes only when both simulations end with status 0, both benches pass,
both traces are whole, name every port of the top with its width, and agree on
every port at every edge. Anything else fails it: a missing or unreadable
trace, one cut short or of another length, or a line that can't be parsed.

A netlist may hold a known value where the RTL holds an unknown one, such as
a register bit that synthesis ties to its only value. At the ports that
--unknown-reference names, a hex digit that the reference holds wholly
unknown matches any digit of the candidate, and each span where that made
the two alike is printed.

A grade that reads other values from some registers is compared with read
exceptions, each --read-exception ADDRESS=REFERENCE:CANDIDATE, at the read
data port that --read-data names (s_axi_rdata). That port is a register that
loads at an edge where the control clock runs (--read-clock-enable,
ctl_clk_en, is 1) and the read address handshake takes place (--read-address,
valid and ready both 1), from the word that the address selects; the address's
two low bits are ignored, as accesses are to whole words. The trace holds each
port's value at the edge, so the loaded value shows from the edge after the
load up to and including the next load edge: that span is the load's window.
In the window of a read of ADDRESS, wherever the reference's read data is
exactly REFERENCE, the candidate's must be exactly CANDIDATE, and the same
value in both is a mismatch too. Everywhere else, and at every other port and
edge, the comparison stays exact. The load edges are found from the
reference's trace; the ports that they are found from are compared exactly as
well. An edge at which an unknown value among those ports leaves a load
possible, or its address unknown, and one where the test enable that opens the
clock gates (--read-test-enable, scan_en) is not 0, may load anything, and
closes every window. Nothing else loads the port: before the first load it
holds its unknown value in both grades, and it keeps its value through a
control reset, so a window goes on through one. For each run, the number of
edges at which each exception made the two alike is printed.

The simulator's command comes from the caller, with {files} for the file list
and {top} for the bench's top module; the grade's defines and then the runs'
plusargs follow it. Plusargs for the candidate alone, such as one that selects
a mutant, go after those.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

# Plusarg that names the trace file, read by the trace module
TRACE_PLUSARG = "port_trace"
# The bench's closing line of a passing run
BENCH_PASS = "BENCH PASS"
TRACE_FORMAT = "port trace 1"
DIRECTIONS = ("input", "output", "inout")
VALUE = re.compile(r"[0-9a-fxzA-FXZ]+")
# A bench define of a design file
DEFINE = re.compile(r"[A-Za-z_]\w*=[^\s=]+")
# A read exception on the command line
READ_EXCEPTION = re.compile(r"(0x[0-9a-fA-F]+)=(0x[0-9a-fA-F]+):(0x[0-9a-fA-F]+)")


class CompareError(Exception):
    """A check that could not be made, which fails the run."""


# Ports of the RTL top

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def group(text, at):
    """The text inside the parentheses that open at text[at], and the index after them."""
    if text[at] != "(":
        raise CompareError(f"expected '(' at '{text[at:at + 20]}'")
    depth = 0
    for index in range(at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[at + 1:index], index + 1
    raise CompareError("unbalanced parentheses")


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def evaluate(expression, parameters, where):
    """A whole-number range bound: numbers, parameters and + - * / ( )."""
    names = re.findall(r"[A-Za-z_]\w*", expression)
    unknown = [name for name in names if name not in parameters]
    if unknown or not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        raise CompareError(f"{where}: can't evaluate the range bound '{expression}'")
    try:
        return int(eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(parameters)))
    except Exception:
        raise CompareError(f"{where}: can't evaluate the range bound '{expression}'") from None


def top_ports(design):
    """The top's ports as (name, direction, width), in the header's order, and its file."""
    top = design["top"]
    found = []
    for path in design["files"]:
        with open(path) as handle:
            text = strip_comments(handle.read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if match:
            found.append((path, text, match.end()))
    if len(found) != 1:
        raise CompareError(f"module {top} is defined in {len(found)} files of the design, not one")
    path, text, at = found[0]
    where = f"{path}: module {top}"

    def skip_space(at):
        while at < len(text) and text[at].isspace():
            at += 1
        return at

    parameters = {}
    at = skip_space(at)
    if text[at] == "#":
        body, at = group(text, skip_space(at + 1))
        for entry in split_top_level(body):
            match = re.fullmatch(r"(?:parameter\s+)?(?:integer\s+|int\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+)",
                                 entry, flags=re.S)
            if not match:
                raise CompareError(f"{where}: can't parse the parameter '{entry}'")
            parameters[match.group(1)] = evaluate(match.group(2), parameters, where)
        at = skip_space(at)
    body, after = group(text, at)
    if "`" in body:
        raise CompareError(f"{where}: the port list holds a compiler directive, which this check can't follow")

    entries = split_top_level(body)
    if entries and all(re.fullmatch(r"[A-Za-z_]\w*", entry) for entry in entries):
        return body_ports(text, after, entries, parameters, where), path

    ports = []
    direction = None
    width = None
    for entry in entries:
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:wire|reg|logic|var)\s+)?(?:signed\s+)?"
                             r"(?:\[([^:\]]+):([^\]]+)\]\s*)?([A-Za-z_]\w*)", entry, flags=re.S)
        if not match:
            raise CompareError(f"{where}: can't parse the port declaration '{' '.join(entry.split())}'")
        if match.group(1):
            direction = match.group(1)
            if match.group(2) is not None:
                width = abs(evaluate(match.group(2), parameters, where) - evaluate(match.group(3), parameters, where)) + 1
            else:
                width = 1
        elif direction is None:
            raise CompareError(f"{where}: the ports are not declared in the module's header")
        ports.append((match.group(4), direction, width))
    if not ports:
        raise CompareError(f"{where}: no ports found")
    names = [port[0] for port in ports]
    if len(set(names)) != len(names):
        raise CompareError(f"{where}: a port name appears twice")
    return ports, path


def body_ports(text, at, names, parameters, where):
    """Directions and widths of a header that lists names alone, as a netlist
    writer gives them, from the declarations in the module's body."""
    end = re.compile(r"\bendmodule\b").search(text, at)
    if not end:
        raise CompareError(f"{where}: no endmodule")
    declared = {}
    for match in re.finditer(r"\b(input|output|inout)\b([^;]*);", text[at:end.start()]):
        entry = " ".join(match.group(2).split())
        parts = re.fullmatch(r"(?:(?:wire|reg|logic|var)\s+)?(?:signed\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?"
                             r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)", entry)
        if not parts:
            raise CompareError(f"{where}: can't parse the port declaration '{match.group(1)} {entry}'")
        width = 1
        if parts.group(1) is not None:
            width = abs(evaluate(parts.group(1), parameters, where) - evaluate(parts.group(2), parameters, where)) + 1
        for name in re.split(r"\s*,\s*", parts.group(3)):
            if name in declared:
                raise CompareError(f"{where}: port {name} is declared twice")
            declared[name] = (match.group(1), width)
    if len(set(names)) != len(names):
        raise CompareError(f"{where}: a port name appears twice")
    undeclared = [name for name in names if name not in declared]
    unlisted = [name for name in declared if name not in names]
    if undeclared or unlisted:
        raise CompareError(f"{where}: the header's ports and the body's declarations differ: "
                           f"undeclared {', '.join(undeclared) or 'none'}, unlisted {', '.join(unlisted) or 'none'}")
    return [(name, *declared[name]) for name in names]


# Trace module

def trace_module(top, ports, clocks, source):
    """SystemVerilog text of the trace module of the top's ports and its bind statement."""
    module = f"{top}_port_trace"
    names = {port[0] for port in ports}
    own = [name for name in names if name.startswith("trace_") or name.startswith("last_")]
    if own:
        raise CompareError(f"port names {', '.join(sorted(own))} clash with the trace module's own names")
    lines = [
        f"// Trace of the ports of {top}, written by scripts/compare_grades.py from",
        f"// {source}. At every rising edge of {', '.join(clocks)} it writes the ports",
        "// that changed since the edge before, all of them at the first edge.",
        f"module {module} (",
        ",\n".join(f"    input wire [{width - 1}:0] {name}" for name, _, width in ports),
        ");",
        "    integer trace_file = 0;",
        "    integer trace_cycle = 0;",
        "    bit trace_first = 1'b1;",
        "    string trace_path;",
    ]
    lines += [f"    logic [{width - 1}:0] last_{name};" for name, _, width in ports]
    lines += [
        "",
        "    initial begin",
        f'        if (!$value$plusargs("{TRACE_PLUSARG}=%s", trace_path)) $fatal(1, "no +{TRACE_PLUSARG}=FILE");',
        '        trace_file = $fopen(trace_path, "w");',
        '        if (trace_file == 0) $fatal(1, "can\'t write the port trace %s", trace_path);',
        f'        $fdisplay(trace_file, "{TRACE_FORMAT}");',
        '        $fdisplay(trace_file, "scope %m");',
    ]
    lines += [f'        $fdisplay(trace_file, "port {name} {direction} %0d", $bits({top}.{name}));'
              for name, direction, _ in ports]
    lines += [
        '        $fdisplay(trace_file, "begin");',
        "    end",
        "",
        f"    always @({' or '.join(f'posedge {clock}' for clock in clocks)}) begin",
        "        trace_cycle = trace_cycle + 1;",
        "        if (trace_first",
    ]
    lines += [f"            || {name} !== last_{name}" for name, _, _ in ports]
    lines += [
        "        ) begin",
        '            $fwrite(trace_file, "%0d", trace_cycle);',
    ]
    lines += [f'            if (trace_first || {name} !== last_{name}) $fwrite(trace_file, " {name}=%h", {name});'
              for name, _, _ in ports]
    lines += ['            $fwrite(trace_file, "\\n");', "        end"]
    lines += [f"        last_{name} = {name};" for name, _, _ in ports]
    lines += [
        "        trace_first = 1'b0;",
        "    end",
        "",
        "    final begin",
        '        $fdisplay(trace_file, "end %0d", trace_cycle);',
        "        $fclose(trace_file);",
        "    end",
        "endmodule",
        "",
        f"bind {top} {module} u_port_trace (",
        ",\n".join(f"    .{name} ({name})" for name, _, _ in ports),
        ");",
        "",
    ]
    return "\n".join(lines)


# Traces

def read_trace(path, ports, bench_top):
    """Yield (cycle, {port: value}) for each line of a trace, after checking its
    header against the ports; the last item is ('end', cycles)."""
    if not os.path.isfile(path):
        raise CompareError(f"no trace {path}")
    widths = {name: width for name, _, width in ports}
    digits = {name: (width + 3) // 4 for name, width in widths.items()}
    with open(path) as handle:
        number = 0

        def where():
            return f"{path}:{number}"

        def next_line():
            nonlocal number
            line = handle.readline()
            number += 1
            return line

        if next_line().rstrip("\n") != TRACE_FORMAT:
            raise CompareError(f"{where()}: not a port trace of this format")
        scope = next_line().split()
        if len(scope) != 2 or scope[0] != "scope" or not scope[1].startswith(bench_top + "."):
            raise CompareError(f"{where()}: the trace's scope is not inside the bench {bench_top}")
        listed = []
        while True:
            line = next_line()
            if not line:
                raise CompareError(f"{where()}: trace cut short in its header")
            words = line.split()
            if words == ["begin"]:
                break
            if len(words) != 4 or words[0] != "port" or not words[3].isdigit():
                raise CompareError(f"{where()}: can't parse the header line '{line.strip()}'")
            listed.append((words[1], words[2], int(words[3])))
        missing = [port[0] for port in ports if port[0] not in {item[0] for item in listed}]
        if missing:
            raise CompareError(f"{path}: ports of the RTL top missing from the trace: {', '.join(missing)}")
        if listed != list(ports):
            raise CompareError(f"{path}: the trace's ports, directions or widths are not the RTL top's: "
                               f"{listed} against {list(ports)}")

        last_cycle = 0
        while True:
            line = next_line()
            if not line:
                raise CompareError(f"{where()}: trace cut short, no end line after cycle {last_cycle}")
            words = line.split()
            if len(words) == 2 and words[0] == "end" and words[1].isdigit():
                cycles = int(words[1])
                if cycles < last_cycle or cycles == 0:
                    raise CompareError(f"{where()}: end after {cycles} cycles, but cycle {last_cycle} was written")
                if next_line():
                    raise CompareError(f"{where()}: lines after the end line")
                yield "end", cycles
                return
            if not words or not words[0].isdigit():
                raise CompareError(f"{where()}: can't parse the line '{line.strip()[:80]}'")
            cycle = int(words[0])
            if cycle <= last_cycle:
                raise CompareError(f"{where()}: cycle {cycle} follows cycle {last_cycle}")
            values = {}
            for word in words[1:]:
                name, _, value = word.partition("=")
                if name not in digits or len(value) != digits[name] or not VALUE.fullmatch(value) or name in values:
                    raise CompareError(f"{where()}: can't parse '{word[:80]}' at cycle {cycle}")
                values[name] = value
            if last_cycle == 0:
                absent = [port[0] for port in ports if port[0] not in values]
                if cycle != 1 or absent:
                    raise CompareError(f"{where()}: the first cycle's line does not give every port: "
                                       f"cycle {cycle}, missing {', '.join(absent) or 'none'}")
            last_cycle = cycle
            yield cycle, values


class ReadExceptions:
    """The read exceptions at the read data port, and the ports that show its
    loads (see the module's docstring)."""

    def __init__(self, specs, data, address, clock_enable, test_enable, ports):
        widths = {name: width for name, _, width in ports}
        directions = {name: direction for name, direction, _ in ports}
        request = address.split(",")
        if len(request) != 3:
            raise CompareError(f"--read-address '{address}' is not VALID,READY,ADDRESS")
        self.valid, self.ready, self.address = request
        self.data = data
        self.clock_enable = clock_enable
        self.test_enable = test_enable
        for name, direction, width in ((data, "output", None), (self.valid, "input", 1), (self.ready, "output", 1),
                                       (self.address, "input", None), (clock_enable, "input", 1),
                                       (test_enable, "input", 1)):
            if name not in widths:
                raise CompareError(f"the read exceptions need the port {name}, which the top does not have")
            if directions[name] != direction or width not in (None, widths[name]):
                raise CompareError(f"the read exceptions take {name} for {'a 1-bit' if width else 'an'} {direction}, "
                                   f"but it is a {widths[name]}-bit {directions[name]}")
        digits = (widths[data] + 3) // 4
        self.exceptions = []
        for spec in specs:
            match = READ_EXCEPTION.fullmatch(spec)
            if not match:
                raise CompareError(f"--read-exception '{spec}' is not ADDRESS=REFERENCE:CANDIDATE, each in hex with 0x")
            byte, reference, candidate = (int(text, 16) for text in match.groups())
            if byte % 4 or byte >> widths[self.address]:
                raise CompareError(f"--read-exception '{spec}': {match.group(1)} is no word address on {self.address}")
            if reference >> widths[data] or candidate >> widths[data]:
                raise CompareError(f"--read-exception '{spec}': the values do not fit the {widths[data]} bits "
                                   f"of {data}")
            if reference == candidate:
                raise CompareError(f"--read-exception '{spec}': the two values are the same")
            if any(byte >> 2 == other["word"] for other in self.exceptions):
                raise CompareError(f"--read-exception '{spec}': a second exception for the word at {match.group(1)}")
            self.exceptions.append({"text": spec, "address": match.group(1), "word": byte >> 2,
                                    "reference": f"{reference:0{digits}x}", "candidate": f"{candidate:0{digits}x}"})
        if not self.exceptions:
            raise CompareError("no --read-exception given")

    def load(self, values):
        """Whether the read data loads at an edge, from the ports' values at it,
        and if so the exception whose window opens (None for none)."""
        if values[self.test_enable] != "0":
            return True, None
        levels = [values[name] for name in (self.clock_enable, self.valid, self.ready)]
        if "0" in levels:
            return False, None
        if levels != ["1", "1", "1"] or not re.fullmatch(r"[0-9a-f]+", values[self.address]):
            return True, None
        word = int(values[self.address], 16) >> 2
        return True, next((index for index, exception in enumerate(self.exceptions) if exception["word"] == word),
                          None)

    def judge(self, window, reference, candidate):
        """Whether the read data of the two grades pass at an edge in a window,
        and the exception that made them alike, if one did."""
        if window is not None and reference == self.exceptions[window]["reference"]:
            alike = candidate == self.exceptions[window]["candidate"]
            return alike, window if alike else None
        return reference == candidate, None


def settles(reference, candidate):
    """Whether a candidate value differs from the reference only in hex digits
    that the reference holds wholly unknown."""
    return len(reference) == len(candidate) and all(
        ours == theirs or ours == "x" for ours, theirs in zip(reference, candidate))


def compare_traces(paths, names, ports, bench_top, unknown=(), reads=None):
    """Compare two traces. Returns (cycles, None, settled, covered) when they
    agree, or (cycle, the differing ports with both values and a note,
    settled, covered) at the first cycle where they don't. At the ports named
    in unknown, a digit that the reference holds unknown matches any digit,
    and settled lists the spans (port, first cycle, last cycle) where that
    made them alike. With reads, the read data port is judged by the read
    exceptions at every edge, and covered gives for each exception the
    number of edges at which it made the two alike.
    Raises CompareError when a trace can't be read or the lengths differ."""
    order = [port[0] for port in ports]
    settled = []
    opened = {}
    traces = [read_trace(path, ports, bench_top) for path in paths]
    current = [dict(), dict()]
    heads = [next(trace) for trace in traces]
    ends = [None, None]
    # The exception whose window the read data is in, the span (exception,
    # first cycle) in which one has made the two alike since, the edges that
    # each has covered, and the edge after a load that moved the window,
    # which is judged even where no port changes at it
    window = None
    span = None
    covered = [0] * len(reads.exceptions) if reads else []
    forced = None
    while True:
        for side in (0, 1):
            if heads[side][0] == "end":
                ends[side] = heads[side][1]
        cycles = [head[0] for head in heads if head[0] != "end"]
        if forced is not None:
            cycles.append(forced)
            forced = None
        if not cycles:
            break
        cycle = min(cycles)
        if any(end is not None and cycle > end for end in ends):
            break
        changed = set()
        for side in (0, 1):
            if heads[side][0] == cycle:
                current[side].update(heads[side][1])
                changed.update(heads[side][1])
                heads[side] = next(traces[side])
        differ = []
        for name in order:
            if reads and name == reads.data:
                values = current[0][name], current[1][name]
                alike, cover = reads.judge(window, *values)
                if span and span[0] != cover:
                    covered[span[0]] += cycle - span[1]
                    span = None
                if cover is not None and not span:
                    span = cover, cycle
                if not alike:
                    note = ""
                    if window is not None and values[0] == reads.exceptions[window]["reference"]:
                        note = (f" (a read of {reads.exceptions[window]['address']}, where {names[1]} must read "
                                f"{reads.exceptions[window]['candidate']})")
                    differ.append((name, *values, note))
                continue
            if name not in changed:
                continue
            values = current[0].get(name), current[1].get(name)
            if values[0] != values[1] and name in unknown and settles(*values):
                opened.setdefault(name, cycle)
                continue
            if name in opened:
                settled.append((name, opened.pop(name), cycle - 1))
            if values[0] != values[1]:
                differ.append((name, *values, ""))
        if differ:
            return cycle, differ, settled, covered
        if reads:
            loads, opens = reads.load(current[0])
            if loads and opens != window:
                window = opens
                forced = cycle + 1
    # Read both to their end lines, so that a trace cut short is still found
    for side in (0, 1):
        while heads[side][0] != "end":
            heads[side] = next(traces[side])
        ends[side] = heads[side][1]
    if ends[0] != ends[1]:
        raise CompareError(f"the traces differ in length: {names[0]} {ends[0]} cycles, {names[1]} {ends[1]} cycles")
    settled += [(name, first, ends[0]) for name, first in opened.items()]
    if span:
        covered[span[0]] += ends[0] + 1 - span[1]
    return ends[0], None, settled, covered


# Runs

def run_name(plusargs, data):
    """The run's plusargs less those that name the grade's own data folders."""
    roots = [os.path.normpath(path) for path in data]
    kept = []
    for word in shlex.split(plusargs):
        value = word.partition("=")[2]
        if value and any(os.path.normpath(value) == root or os.path.normpath(value).startswith(root + os.sep)
                         for root in roots):
            continue
        kept.append(word.lstrip("+"))
    return " ".join(kept)


def slug(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name.replace("test=", "")).strip("_") or "run"


class Grade:
    def __init__(self, label, design_path, models, work):
        self.label = label
        with open(design_path) as handle:
            self.design = json.load(handle)
        self.bench = self.design["bench"]
        self.ports, self.source = top_ports(self.design)
        self.clocks = [clock["port"] for clock in self.design.get("clocks", [])]
        if not self.clocks:
            raise CompareError(f"{design_path}: no clock listed")
        unknown = [clock for clock in self.clocks if clock not in {port[0] for port in self.ports}]
        if unknown:
            raise CompareError(f"{design_path}: the clocks {', '.join(unknown)} are no ports of {self.design['top']}")
        self.work = os.path.join(work, label)
        self.runs = [(run_name(args, self.bench.get("data", [])), args) for args in self.bench["plusargs"]]
        self.defines = self.bench.get("defines", [])
        if not isinstance(self.defines, list) or not all(
                isinstance(define, str) and DEFINE.fullmatch(define) for define in self.defines):
            raise CompareError(f"{design_path}: the bench's defines {self.defines!r} are not a list of NAME=VALUE")
        for path in models + self.design["files"] + self.bench["files"]:
            if not os.path.isfile(path):
                raise CompareError(f"{label}: no file {path}")
        self.models = models

    def prepare(self):
        os.makedirs(self.work, exist_ok=True)
        for entry in os.listdir(self.work):
            if entry.endswith((".trace", ".log")):
                os.remove(os.path.join(self.work, entry))
        trace_sv = os.path.join(self.work, "port_trace.sv")
        with open(trace_sv, "w") as handle:
            handle.write(trace_module(self.design["top"], self.ports, self.clocks, self.source))
        self.files = os.path.join(self.work, "files.f")
        with open(self.files, "w") as handle:
            for path in self.models + self.design["files"] + self.bench["files"] + [trace_sv]:
                handle.write(os.path.abspath(path) + "\n")

    def paths(self, name):
        base = os.path.join(self.work, slug(name))
        return base + ".trace", base + ".log"


def simulate(command, grade, name, plusargs, timeout):
    """Run one run of one grade. Returns (status, bench verdict line or None, seconds)."""
    trace, log = grade.paths(name)
    words = [word.replace("{files}", grade.files).replace("{top}", grade.bench["top"])
             for word in shlex.split(command)]
    for define in grade.defines:
        words += ["-D", define]
    words += shlex.split(plusargs) + [f"+{TRACE_PLUSARG}={os.path.abspath(trace)}"]
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in words) + "\n")
        handle.flush()
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"a timeout of {timeout} s"
        except OSError as error:
            status = f"no start ({error})"
    seconds = time.monotonic() - start
    verdict = None
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("BENCH "):
                verdict = line.strip()
    return status, verdict, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--name", default="compare", help="name in the PASS and FAIL lines")
    parser.add_argument("--reference", required=True, metavar="LABEL=DESIGN_JSON")
    parser.add_argument("--reference-models", nargs="*", default=[], metavar="FILE",
                        help="simulation models that the reference's RTL instantiates")
    parser.add_argument("--candidate", required=True, metavar="LABEL=DESIGN_JSON")
    parser.add_argument("--candidate-models", nargs="*", default=[], metavar="FILE")
    parser.add_argument("--candidate-plusargs", default="", metavar="'+NAME=VALUE ..'",
                        help="plusargs for every run of the candidate alone")
    parser.add_argument("--unknown-reference", nargs="*", default=[], metavar="PORT",
                        help="ports at which a hex digit that the reference holds unknown matches any digit")
    parser.add_argument("--read-exception", action="append", default=[], metavar="ADDRESS=REFERENCE:CANDIDATE",
                        help="in the window of a read of the word at ADDRESS, the read data must be CANDIDATE in the "
                             "candidate wherever it is REFERENCE in the reference; hex with 0x; may be repeated")
    parser.add_argument("--read-data", default="s_axi_rdata", metavar="PORT",
                        help="the read data port, a register loaded by each read, that the read exceptions apply to")
    parser.add_argument("--read-address", default="s_axi_arvalid,s_axi_arready,s_axi_araddr",
                        metavar="VALID,READY,ADDRESS", help="the read address handshake and address ports")
    parser.add_argument("--read-clock-enable", default="ctl_clk_en", metavar="PORT",
                        help="the port that lets the read data's clock run at an edge")
    parser.add_argument("--read-test-enable", default="scan_en", metavar="PORT",
                        help="the port that opens the clock gates in test, which closes every window")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=2, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation may take")
    args = parser.parse_args()
    name = args.name

    def fail(text):
        print(f"FAIL {name}: {text}", flush=True)

    try:
        grades = []
        for spec, models in ((args.reference, args.reference_models), (args.candidate, args.candidate_models)):
            label, equals, design = spec.partition("=")
            if not equals or not label or not design:
                raise CompareError(f"'{spec}' is not LABEL=DESIGN_JSON")
            grades.append(Grade(label, design, models, args.work))
        reference, candidate = grades
        if reference.label == candidate.label:
            raise CompareError("the two grades have the same label")
        if reference.ports != candidate.ports:
            raise CompareError(f"the tops' ports differ: {reference.label} {reference.ports}, "
                               f"{candidate.label} {candidate.ports}")
        if reference.bench["top"] != candidate.bench["top"]:
            raise CompareError("the grades' benches have different tops")
        if [run for run, _ in reference.runs] != [run for run, _ in candidate.runs]:
            raise CompareError(f"the grades' runs differ: {[run for run, _ in reference.runs]} against "
                               f"{[run for run, _ in candidate.runs]}")
        if not reference.runs:
            raise CompareError("the design file lists no run")
        if len({slug(run) for run, _ in reference.runs}) != len(reference.runs):
            raise CompareError("two runs share a name")
        unlisted = [port for port in args.unknown_reference if port not in {item[0] for item in reference.ports}]
        if unlisted:
            raise CompareError(f"--unknown-reference names no port of the top: {', '.join(unlisted)}")
        reads = None
        if args.read_exception:
            reads = ReadExceptions(args.read_exception, args.read_data, args.read_address, args.read_clock_enable,
                                   args.read_test_enable, reference.ports)
            if reads.data in args.unknown_reference:
                raise CompareError(f"{reads.data} has read exceptions and can't also be in --unknown-reference")
        for grade in grades:
            grade.prepare()
    except (CompareError, OSError, KeyError, ValueError) as error:
        fail(f"can't set up the comparison: {error}")
        return 1

    ports = reference.ports
    outputs = sum(1 for port in ports if port[1] == "output")
    print(f"{name}: {len(reference.runs)} runs of {reference.label} and {candidate.label}, "
          f"{len(ports)} ports of {reference.design['top']} ({outputs} outputs) from {reference.source}, "
          f"sampled at each rising edge of {', '.join(reference.clocks)}, {args.jobs} simulations at a time",
          flush=True)
    if args.candidate_plusargs:
        print(f"{name}: {candidate.label} runs with {args.candidate_plusargs}", flush=True)
    if args.unknown_reference:
        print(f"{name}: at {', '.join(args.unknown_reference)}, a digit unknown in {reference.label} "
              f"matches any digit of {candidate.label}", flush=True)
    for grade in grades:
        print(f"{name}: {grade.label}'s bench is built with "
              f"{' '.join('-D ' + define for define in grade.defines) or 'no defines'}", flush=True)
    if reads:
        for exception in reads.exceptions:
            print(f"{name}: {reads.data} after a read of {exception['address']}, loaded at an edge with "
                  f"{reads.clock_enable}, {reads.valid} and {reads.ready} at 1 and {reads.test_enable} at 0, up to "
                  f"the next load: 0x{exception['candidate']} in {candidate.label} wherever {reference.label} "
                  f"reads 0x{exception['reference']}", flush=True)

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {}
        for index, (run, _) in enumerate(reference.runs):
            for grade in grades:
                plusargs = grade.runs[index][1]
                if grade is candidate:
                    plusargs += " " + args.candidate_plusargs
                futures[grade.label, run] = pool.submit(simulate, args.simulate, grade, run, plusargs, args.timeout)
        results = {key: future.result() for key, future in futures.items()}
    print(f"{name}: {len(futures)} simulations in {time.monotonic() - start:.0f} s", flush=True)

    failed = 0
    total_cycles = 0
    total_covered = [0] * len(reads.exceptions) if reads else []
    for run, _ in reference.runs:
        problems = []
        for grade in grades:
            status, verdict, seconds = results[grade.label, run]
            log = grade.paths(run)[1]
            if status != 0:
                problems.append(f"the {grade.label} simulation ended with status {status} (log {log})")
            if verdict != BENCH_PASS:
                problems.append(f"the {grade.label} bench did not pass: {verdict or 'no verdict'} (log {log})")
        mismatch = None
        covered = []
        try:
            cycles, differ, settled, covered = compare_traces([grade.paths(run)[0] for grade in grades],
                                                              [grade.label for grade in grades], ports,
                                                              reference.bench["top"], args.unknown_reference, reads)
            if differ:
                mismatch = cycles, differ
            for port, first, last in settled:
                print(f"{name}: run '{run}': {port} unknown in {reference.label} and known in "
                      f"{candidate.label} from cycle {first} to {last}", flush=True)
        except CompareError as error:
            problems.append(str(error))
        if mismatch:
            cycle, differ = mismatch
            directions = {port[0]: port[1] for port in ports}
            differ.sort(key=lambda item: directions[item[0]] != "output")
            port, first, second, note = differ[0]
            more = ""
            if len(differ) > 1:
                more = (f" ({len(differ) - 1} more ports differ in that cycle: "
                        f"{', '.join(item[0] for item in differ[1:])})")
            fail(f"first mismatch in run '{run}' at cycle {cycle}, {directions[port]} port {port}: "
                 f"{reference.label} {first}, {candidate.label} {second}{note}{more}")
        for problem in problems:
            fail(f"run '{run}': {problem}")
        if mismatch or problems:
            failed += 1
        else:
            total_cycles += cycles
            excepted = ""
            if reads:
                total_covered = [total + count for total, count in zip(total_covered, covered)]
                excepted = f", {reads.data} by the read exceptions on " + ", ".join(
                    f"{count} edges after reads of {exception['address']}"
                    for exception, count in zip(reads.exceptions, covered))
            print(f"PASS {name}: run '{run}': {cycles} cycles, {len(ports)} ports ({outputs} outputs) alike "
                  f"in {reference.label} and {candidate.label}{excepted}", flush=True)

    if failed:
        fail(f"{failed} of {len(reference.runs)} runs failed")
        return 1
    excepted = ""
    if reads:
        excepted = f", but {reads.data} after reads of " + " and ".join(
            f"{exception['address']} (0x{exception['reference']} in {reference.label}, 0x{exception['candidate']} "
            f"in {candidate.label}) on {count} edges" for exception, count in zip(reads.exceptions, total_covered))
    print(f"PASS {name}: all {len(reference.runs)} runs, {total_cycles} cycles, {len(ports)} ports each, "
          f"alike in {reference.label} and {candidate.label}{excepted}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
