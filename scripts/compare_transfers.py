#!/usr/bin/env python3
"""Compare the transfers of two grades of the block on every run of the bench,
where the candidate may take more cycles than the reference.

Each grade's bench is built, simulated and traced as scripts/compare_grades.py
does it: the design file names the RTL, the bench, its defines and its runs,
and a trace module bound into the top writes the ports at every rising edge
of clk. The runs of the two design files are paired in their order, and a
pair's names must agree once the clock period plusarg is left out.

From each trace the transfers are taken: an edge at which valid and ready are
both 1, with the port's data and side-band fields. The streaming ports are
win, cur, ivec, dec and pred. The AXI4-Lite slave's channels count at control
clock edges alone (ctl_clk_en or scan_en at 1), and each read's data is paired
with its address. Reads of COMMIT and STATUS are polls, whose number and
values follow the block's latency, so they are counted and left out. Edges
before the power-on reset has reached the logic are skipped, as the bench
skips them (two edges with rst_n low, two control edges with ctl_rst_n low).

A core reset in the middle of a run (rst_n falling at the pins after the
first streaming transfer) ends the streaming ports' transfers at the edge of
its assertion. They start again at the first picture start after its release,
the first transfer of win, cur or ivec with its first-of-picture flag. Before
the reset, the two grades must agree on the transfers that both made. Those
that only the slower grade had not made yet when the reset came are counted
as cut. A control reset is counted too, but it cuts nothing, because the core
and the streams run on through it and the bench holds the AXI master idle
across it.

On each port, the transfers that are compared must be the same in number, in
order and in every field. For each of them, the candidate's edge less the
reference's edge is its latency difference. The least, the greatest and the
first are printed for each port and run, and the table over all runs goes to
--latency.

A run passes only when both simulations end with status 0, both benches pass,
both traces are whole and parse completely, the two have the same mid-run
resets, every port has made at least one compared transfer, and the transfers
agree. Anything else fails it, with the first mismatch as
"first mismatch in run 'RUN' port PORT transfer N".

A grade that takes its input beats earlier may have drawn its sources
further on when a core reset comes, so that after the reset its ports
restart at a later picture than the reference's. Each restart's picture is
the picture number of the first first-of-picture transfer on the input
streams. Where the two differ, every transfer from that reset's assertion
on is counted and left out, and the run must be named with --restart-apart.
A run named so whose restarts all agree fails, and so does a run with
differing restarts that is not named.
"""

import argparse
import concurrent.futures
import os
import re
import sys
import time

from compare_grades import CompareError, Grade, BENCH_PASS, read_trace, simulate, slug

STREAMS = ("win", "cur", "ivec", "dec", "pred")
INPUT_STREAMS = ("win", "cur", "ivec")
AXI_CHANNELS = ("aw", "w", "b", "ar", "r")
# Ports of the top that make no transfer
SIDE_PORTS = ("clk", "rst_n", "ctl_rst_n", "ctl_clk_en", "scan_en", "test_mode", "scan_in", "scan_out")
# Register map words that software polls: COMMIT and STATUS
POLLS = {0x004 >> 2: "COMMIT", 0x008 >> 2: "STATUS"}
PERIOD = re.compile(r"\s*\bperiod_ns=\S+")


class Port:
    def __init__(self, name, valid, ready, fields, control):
        self.name = name
        self.valid = valid
        self.ready = ready
        self.fields = fields
        self.control = control


def transfer_ports(ports):
    """The transfer ports of the top, each with its handshake and fields."""
    names = [port[0] for port in ports]
    found = []
    for stream in STREAMS:
        fields = [name for name in names if name.startswith(stream + "_")
                  and name not in (stream + "_valid", stream + "_ready")]
        found.append(Port(stream, stream + "_valid", stream + "_ready", fields, False))
    for channel in AXI_CHANNELS:
        prefix = "s_axi_" + channel
        fields = [name for name in names if name.startswith(prefix)
                  and name not in (prefix + "valid", prefix + "ready")]
        found.append(Port("s_axi_" + channel, prefix + "valid", prefix + "ready", fields, True))

    used = set(SIDE_PORTS)
    for port in found:
        for name in (port.valid, port.ready):
            if name not in names:
                raise CompareError(f"the top has no port {name}")
        if not port.fields:
            raise CompareError(f"the top has no data port for {port.name}")
        used.update([port.valid, port.ready, *port.fields])
    for stream in INPUT_STREAMS:
        if stream + "_pic_first" not in names:
            raise CompareError(f"the top has no port {stream}_pic_first")
    left = [name for name in names if name not in used]
    missing = [name for name in SIDE_PORTS if name not in names]
    if left or missing:
        raise CompareError(f"the top's ports are not the ones this comparison knows: "
                           f"unknown {', '.join(left) or 'none'}, missing {', '.join(missing) or 'none'}")
    return found


# Transfers of one trace

class Transfers:
    """The transfers and resets of one trace."""

    def __init__(self, path, ports, bench_top, transfer_list):
        self.lists = {port.name: [] for port in transfer_list}
        self.first_index = {port.name: port.fields.index(port.name + "_pic_first")
                            for port in transfer_list if port.name in INPUT_STREAMS}
        self.picture_index = {port.name: port.fields.index(port.name + "_pic_id")
                              for port in transfer_list if port.name in INPUT_STREAMS}
        self.polls = {name: 0 for name in POLLS.values()}
        # (pin, assertion edge, release edge or None)
        self.resets = []
        self.edges = 0
        self._read(path, ports, bench_top, transfer_list)

    def _read(self, path, ports, bench_top, transfer_list):
        current = {}
        state = {"core_low": 0, "ctl_low": 0, "rst_n": None, "ctl_rst_n": None, "streamed": False}
        open_reads = []
        last = None
        for cycle, values in read_trace(path, ports, bench_top):
            if last is not None:
                end = values if cycle == "end" else cycle - 1
                for edge in range(last, end + 1):
                    self._edge(edge, current, state, transfer_list, open_reads, path)
            if cycle == "end":
                self.edges = values
                break
            current.update(values)
            last = cycle
        if last is None:
            raise CompareError(f"{path}: no edge in the trace")

    def _edge(self, edge, values, state, transfer_list, open_reads, path):
        for name in ("rst_n", "ctl_rst_n", "ctl_clk_en", "scan_en"):
            if values[name] not in ("0", "1"):
                raise CompareError(f"{path}: {name} is {values[name]} at cycle {edge}")
        control_edge = values["ctl_clk_en"] == "1" or values["scan_en"] == "1"
        core_live = state["core_low"] >= 2
        ctl_live = state["ctl_low"] >= 2

        # resets at the pins
        for pin in ("rst_n", "ctl_rst_n"):
            level = values[pin]
            if level == "0" and state[pin] == "1" and state["streamed"]:
                self.resets.append([pin, edge, None])
            if level == "1" and state[pin] == "0":
                for reset in self.resets:
                    if reset[0] == pin and reset[2] is None:
                        reset[2] = edge
            state[pin] = level
        if values["rst_n"] == "0":
            state["core_low"] += 1
        if values["ctl_rst_n"] == "0" and control_edge:
            state["ctl_low"] += 1

        # handshakes
        for port in transfer_list:
            if not (ctl_live and control_edge if port.control else core_live):
                continue
            valid, ready = values[port.valid], values[port.ready]
            if valid == "0" or ready == "0":
                continue
            if valid != "1" or ready != "1":
                raise CompareError(f"{path}: {port.name} handshake unknown at cycle {edge}: "
                                   f"{port.valid}={valid}, {port.ready}={ready}")
            fields = tuple(values[name] for name in port.fields)
            if port.name == "s_axi_ar":
                address = values["s_axi_araddr"]
                if not re.fullmatch(r"[0-9a-f]+", address):
                    raise CompareError(f"{path}: read address {address} at cycle {edge}")
                poll = POLLS.get(int(address, 16) >> 2)
                open_reads.append((address, poll))
                if poll:
                    self.polls[poll] += 1
                    continue
            elif port.name == "s_axi_r":
                if not open_reads:
                    raise CompareError(f"{path}: read data with no read address open at cycle {edge}")
                address, poll = open_reads.pop(0)
                if poll:
                    continue
                fields = (address,) + fields
            elif port.name in STREAMS:
                state["streamed"] = True
            self.lists[port.name].append((edge, fields))

    def core_resets(self):
        return [reset for reset in self.resets if reset[0] == "rst_n"]

    def restart(self, release):
        """The first picture start at or after an edge: the earliest
        first-of-picture transfer on an input stream."""
        edges = []
        for stream in INPUT_STREAMS:
            for edge, fields in self.lists[stream]:
                if edge >= release and fields[self.first_index[stream]] == "1":
                    edges.append(edge)
                    break
        return min(edges) if edges else None

    def restart_picture(self, release):
        """The picture number of the first picture start at or after an edge."""
        edge = self.restart(release)
        for stream in INPUT_STREAMS:
            for item_edge, fields in self.lists[stream]:
                if item_edge == edge and fields[self.first_index[stream]] == "1":
                    return fields[self.picture_index[stream]]
        return None

    def cut(self, edge):
        """Leave out every transfer from an edge on."""
        for name in self.lists:
            self.lists[name] = [item for item in self.lists[name] if item[0] < edge]
        self.resets = [reset for reset in self.resets if reset[1] < edge]

    def segments(self, name):
        """A streaming port's transfers in the spans between mid-run core
        resets: before the first, between each release's picture start and
        the next assertion, and after the last picture start."""
        spans = []
        start = 0
        for _, asserted, released in self.core_resets():
            spans.append((start, asserted))
            restart = self.restart(released) if released is not None else None
            start = restart if restart is not None else self.edges + 1
        spans.append((start, self.edges + 1))
        return [[item for item in self.lists[name] if low <= item[0] < high] for low, high in spans]


def compare_run(reference, candidate, labels, transfer_list, restart_apart=False):
    """Compare the transfers of one run's two traces. Returns (mismatches,
    latencies, notes): mismatches as (edge, port, index, text), and
    latencies per port as the candidate's edge less the reference's, one for
    each compared transfer."""
    notes = []
    apart = None
    for number, (ours, theirs) in enumerate(zip(reference.core_resets(), candidate.core_resets())):
        if ours[2] is None or theirs[2] is None:
            break
        pictures = reference.restart_picture(ours[2]), candidate.restart_picture(theirs[2])
        if pictures[0] != pictures[1]:
            apart = number, ours[1], theirs[1], pictures
            break
    if apart and not restart_apart:
        raise CompareError(f"after the core reset at cycles {apart[1]}/{apart[2]} the grades restart at pictures "
                           f"{apart[3][0]}/{apart[3][1]} ({labels[0]}/{labels[1]}), and the run is not named "
                           "with --restart-apart")
    if restart_apart and not apart:
        raise CompareError("the run is named with --restart-apart, but the grades restart at the same picture "
                           "after every core reset")
    if apart:
        counts = []
        for trace, edge in ((reference, apart[1]), (candidate, apart[2])):
            before = sum(len(items) for items in trace.lists.values())
            trace.cut(edge)
            counts.append(before - sum(len(items) for items in trace.lists.values()))
        notes.append(f"after core reset {apart[0] + 1}, at cycles {apart[1]}/{apart[2]}, the grades restart at "
                     f"pictures {apart[3][0]}/{apart[3][1]}, so {counts[0]}/{counts[1]} transfers from its "
                     f"assertion on are left out ({labels[0]}/{labels[1]})")
    resets = [trace.core_resets() for trace in (reference, candidate)]
    if len(resets[0]) != len(resets[1]):
        raise CompareError(f"{labels[0]} has {len(resets[0])} mid-run core resets, {labels[1]} {len(resets[1])}")
    controls = [sum(1 for reset in trace.resets if reset[0] == "ctl_rst_n") for trace in (reference, candidate)]
    if controls[0] != controls[1]:
        raise CompareError(f"{labels[0]} has {controls[0]} mid-run control resets, {labels[1]} {controls[1]}")
    for pair in zip(*resets):
        for label, (_, asserted, released) in zip(labels, pair):
            if released is None:
                raise CompareError(f"{label}: the core reset at cycle {asserted} is never released")
    if resets[0]:
        notes.append(f"{len(resets[0])} core resets, asserted at cycles "
                     + ", ".join(f"{a[1]}/{b[1]}" for a, b in zip(*resets))
                     + ", picture starts after them at "
                     + ", ".join(f"{reference.restart(a[2])}/{candidate.restart(b[2])}" for a, b in zip(*resets))
                     + f" ({labels[0]}/{labels[1]})")
    if controls[0]:
        notes.append(f"{controls[0]} control resets")

    mismatches = []
    latencies = {}
    for port in transfer_list:
        if port.name in STREAMS:
            sides = reference.segments(port.name), candidate.segments(port.name)
        else:
            sides = [reference.lists[port.name]], [candidate.lists[port.name]]
        names = (["s_axi_araddr"] if port.name == "s_axi_r" else []) + port.fields
        index = 0
        latency = []
        last = len(sides[0]) - 1
        for number, (ours, theirs) in enumerate(zip(*sides)):
            common = min(len(ours), len(theirs))
            if number == last and len(ours) != len(theirs) and not apart:
                common = max(len(ours), len(theirs))
            found = None
            for position in range(common):
                first = ours[position] if position < len(ours) else None
                second = theirs[position] if position < len(theirs) else None
                if first is None or second is None or first[1] != second[1]:
                    found = position, first, second
                    break
                latency.append(second[0] - first[0])
            if found:
                position, first, second = found

                def side(label, item, other):
                    if item is None:
                        return f"{label} no transfer"
                    shown = [(name, value) for name, value, theirs in
                             zip(names, item[1], other[1] if other else item[1]) if not other or value != theirs]
                    return f"{label} cycle {item[0]} " + " ".join(f"{name}={value}" for name, value in shown)

                edge = first[0] if first else second[0]
                mismatches.append((edge, port.name, index + position,
                                   f"{side(labels[0], first, second)}, {side(labels[1], second, first)}"))
                break
            index += common
        latencies[port.name] = latency
    return mismatches, latencies, notes


def latency_text(values):
    if not values:
        return "none"
    return f"{min(values)}..{max(values)} first {values[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--name", default="compare-transfers", help="name in the PASS and FAIL lines")
    parser.add_argument("--reference", required=True, metavar="LABEL=DESIGN_JSON")
    parser.add_argument("--reference-models", nargs="*", default=[], metavar="FILE")
    parser.add_argument("--candidate", required=True, metavar="LABEL=DESIGN_JSON")
    parser.add_argument("--candidate-models", nargs="*", default=[], metavar="FILE")
    parser.add_argument("--run", action="append", default=[], metavar="NAME",
                        help="compare this run alone, named as in the reference's list (test=edges); may be repeated")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--latency", metavar="FILE", help="where the latency table goes")
    parser.add_argument("--restart-apart", action="append", default=[], metavar="NAME",
                        help="a run in which the grades may restart at different pictures after a core reset; "
                             "may be repeated")
    parser.add_argument("--jobs", type=int, default=3, help="simulations side by side")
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
        if "clk" not in reference.clocks or "clk" not in candidate.clocks:
            raise CompareError("clk is not among the design files' clocks")
        names = [[PERIOD.sub("", run) for run, _ in grade.runs] for grade in grades]
        if names[0] != names[1]:
            raise CompareError(f"the grades' runs differ: {names[0]} against {names[1]}")
        if not names[0]:
            raise CompareError("the design file lists no run")
        if len({slug(run) for run in names[0]}) != len(names[0]):
            raise CompareError("two runs share a name")
        unknown = [run for run in args.run + args.restart_apart if run not in names[0]]
        if unknown:
            raise CompareError(f"no run {', '.join(unknown)} in the design file's list {names[0]}")
        chosen = [index for index, run in enumerate(names[0]) if not args.run or run in args.run]
        transfer_list = transfer_ports(reference.ports)
        for grade in grades:
            grade.prepare()
    except (CompareError, OSError, KeyError, ValueError) as error:
        fail(f"can't set up the comparison: {error}")
        return 1

    runs = [names[0][index] for index in chosen]
    print(f"{name}: {len(runs)} of {len(names[0])} runs of {reference.label} and {candidate.label}, transfers on "
          f"{', '.join(port.name for port in transfer_list)}, reads of "
          f"{' and '.join(POLLS.values())} left out, {args.jobs} simulations at a time", flush=True)
    for grade in grades:
        print(f"{name}: {grade.label}'s bench is built with "
              f"{' '.join('-D ' + define for define in grade.defines) or 'no defines'}", flush=True)

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {}
        for index in chosen:
            for grade in grades:
                futures[grade.label, names[0][index]] = pool.submit(
                    simulate, args.simulate, grade, names[0][index], grade.runs[index][1], args.timeout)
        results = {key: future.result() for key, future in futures.items()}
    print(f"{name}: {len(futures)} simulations in {time.monotonic() - start:.0f} s", flush=True)

    failed = 0
    table = {}
    rows = []
    for run in runs:
        problems = []
        for grade in grades:
            status, verdict, seconds = results[grade.label, run]
            log = grade.paths(run)[1]
            if status != 0:
                problems.append(f"the {grade.label} simulation ended with status {status} (log {log})")
            if verdict != BENCH_PASS:
                problems.append(f"the {grade.label} bench did not pass: {verdict or 'no verdict'} (log {log})")
        mismatches = []
        try:
            traces = [Transfers(grade.paths(run)[0], grade.ports, grade.bench["top"], transfer_list)
                      for grade in grades]
            mismatches, latencies, notes = compare_run(*traces, [grade.label for grade in grades],
                                                                transfer_list, run in args.restart_apart)
            for note in notes:
                print(f"{name}: run '{run}': {note}", flush=True)
            if not mismatches:
                empty = [port for port, values in latencies.items() if not values]
                if empty:
                    problems.append(f"no transfer compared on {', '.join(empty)}")
        except CompareError as error:
            problems.append(str(error))
            traces = None
        if mismatches:
            mismatches.sort()
            edge, port, index, text = mismatches[0]
            more = ""
            if len(mismatches) > 1:
                more = f" (also on {', '.join(item[1] for item in mismatches[1:])})"
            fail(f"first mismatch in run '{run}' port {port} transfer {index}: {text}{more}")
        for problem in problems:
            fail(f"run '{run}': {problem}")
        if mismatches or problems:
            failed += 1
            continue

        polls = [", ".join(f"{count} {poll}" for poll, count in trace.polls.items()) for trace in traces]
        left = [sum(len(trace.lists[port]) - len(latencies[port]) for port in STREAMS) for trace in traces]
        print(f"PASS {name}: run '{run}': "
              + ", ".join(f"{port} {len(values)}" for port, values in latencies.items())
              + f" transfers alike; left out about resets: {reference.label} {left[0]}, {candidate.label} {left[1]}"
              f"; polls left out: {reference.label} {polls[0]}, {candidate.label} {polls[1]}", flush=True)
        print(f"{name}: run '{run}': latency " + ", ".join(
            f"{port} {latency_text(values)}" for port, values in latencies.items()), flush=True)
        for port, values in latencies.items():
            rows.append((run, port, len(values), min(values), max(values), values[0]))
            total = table.setdefault(port, [0, None, None])
            total[0] += len(values)
            total[1] = min(values) if total[1] is None else min(total[1], min(values))
            total[2] = max(values) if total[2] is None else max(total[2], max(values))

    verdict = (f"FAIL {name}: {failed} of {len(runs)} runs failed" if failed else
               f"PASS {name}: {len(runs)} runs, {sum(item[0] for item in table.values())} transfers alike "
               f"on {len(table)} ports")
    if args.latency:
        lines = [f"# Latency of {candidate.label} against {reference.label} in clk cycles, candidate edge less",
                 f"# reference edge for each compared transfer. Written by scripts/compare_transfers.py.",
                 f"# {verdict}", "", "Over all passing runs", "",
                 f"{'port':<10} {'transfers':>10} {'least':>6} {'most':>6}"]
        lines += [f"{port:<10} {count:>10} {least:>6} {most:>6}" for port, (count, least, most) in table.items()]
        lines += ["", "Per run", "", f"{'run':<26} {'port':<10} {'transfers':>10} {'least':>6} {'most':>6} {'first':>6}"]
        lines += [f"{run:<26} {port:<10} {count:>10} {least:>6} {most:>6} {first:>6}"
                  for run, port, count, least, most, first in rows]
        os.makedirs(os.path.dirname(os.path.abspath(args.latency)), exist_ok=True)
        with open(args.latency, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if table:
        print(f"{name}: latency over the passing runs, in cycles", flush=True)
        for port, (count, least, most) in table.items():
            print(f"{name}:   {port:<10} {count:>8} transfers, {least} to {most}", flush=True)
    print(verdict, flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
