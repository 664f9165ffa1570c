"""Short excerpts of the flat timing and clock-level sessions for runs/excerpts/.

flat: one session's result with its worst setup and hold paths.
clock: the insertion delays and offsets of every level from the clock-level sessions.
Each excerpt names the result files, the run and the netlists and parasitics it read.
"""
import argparse
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("kind", choices=["flat", "clock"])
arguments.add_argument("--result", action="append", required=True, help="session result; several for clock")
arguments.add_argument("--target", required=True, help="the make target whose sessions wrote the results")
arguments.add_argument("--out", required=True)
options = arguments.parse_args()


def read_result(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"no session result {path}")
    heading, figures, faults, verdict = [], {}, [], None
    for line in path.read_text().splitlines():
        if line.startswith("FIGURE "):
            name, value = line.split()[1:3]
            figures[name] = float(value)
        elif line.startswith("FAULT "):
            faults.append(line[6:])
        elif line in ("PASS", "FAIL"):
            verdict = line
        else:
            heading.append(line)
    if verdict is None:
        sys.exit(f"{path} has no verdict")
    return heading, figures, faults, verdict


def worst_path(report):
    # the report holds the worst path of each path group: the one of least slack
    if not report.is_file():
        sys.exit(f"no report {report}")
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
        elif current is not None:
            current.append(line)
            found = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if found:
                paths.append((float(found.group(1)), current))
                current = None
    if not paths:
        sys.exit(f"{report} holds no whole path")
    return min(paths, key=lambda path: path[0])[1]


def stamp(path):
    return datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def preamble(title, results):
    return [title,
            f"Written by checks/timing/excerpt.py from {', '.join(results)}, which `make {options.target}` wrote;",
            f"the full reports stand beside each result under {Path(results[0]).parent}/."]


out = []
if options.kind == "flat":
    result = Path(options.result[0])
    heading, figures, faults, verdict = read_result(result)
    session = result.stem.removeprefix("flat_timing_")
    mode, corner = session.split("_")
    stage = {"final": "every level's final netlist", "place": "every level's placed netlist"}[result.parent.name]
    out += preamble(f"Flat timing of d2d_top with {stage}, mode {mode}, corner {corner}", [str(result)])
    if result.parent.name == "place":
        out.append("Placed levels have no clock trees: clocks are ideal and wires estimated, so these figures,"
                   " hold above all, do not stand for the routed design.")
    out += [""] + heading
    sources = result.with_suffix(".sources")
    if sources.is_file():
        out.append(f"inputs, as {sources} names them:")
        for line in sources.read_text().splitlines():
            if line.startswith(("netlist ", "parasitics ")):
                path = Path(line.split()[-1])
                when = stamp(path) if path.is_file() else "no longer there"
                out.append(f"  {line} ({when})")
    out += ["", f"verdict: {verdict}"] + [f"fault: {fault}" for fault in faults]
    names = [("setup slack", f"setup_slack_ps_{session}"), ("hold slack", f"hold_slack_ps_{session}"),
             ("setup TNS", f"setup_tns_ps_{session}"), ("hold TNS", f"hold_tns_ps_{session}")]
    out += [f"{label}: {figures[name]:.1f} ps" for label, name in names if name in figures]
    buses = [(match.group(1), match.group(2), value) for name, value in figures.items()
             if (match := re.fullmatch(rf"bus_(\w+?)_(setup|hold)_slack_ps_{session}", name))]
    if buses:
        out += ["", "worst slack through each bus (ps):"]
        table = {}
        for bus, kind, value in buses:
            table.setdefault(bus, {})[kind] = value
        for bus, values in table.items():
            out.append(f"  {bus:<10} setup {values.get('setup', float('nan')):7.1f}  hold {values.get('hold', float('nan')):7.1f}")
    reports = result.parent / "flat_timing"
    for kind in ("setup", "hold"):
        report = reports / f"worst_{kind}_{session}.rpt"
        if report.is_file():
            out += ["", f"worst {kind} path ({report}):", ""] + worst_path(report)
        elif verdict == "PASS":
            sys.exit(f"no report {report} of a passing session")
else:
    sessions = [read_result(path) for path in options.result]
    out += preamble("Clock insertion delay of each level's registers and the offsets between the levels",
                    options.result)
    # every session reads the same sources; the heading of the first one names them,
    # after its line of mode and corner
    out += ["", "mode func at each corner below; " + sessions[0][0][0].split("; ")[-1]] + sessions[0][0][1:]
    corners = []
    table = {}
    for path, (heading, figures, faults, verdict) in zip(options.result, sessions):
        corner = Path(path).stem.split("_")[-1]
        corners.append(corner)
        out.append(f"{corner}: {verdict}" + "".join(f"; fault: {fault}" for fault in faults))
        for name, value in figures.items():
            table.setdefault(re.sub(rf"_{corner}$|_func_{corner}$", "", name), {})[corner] = value
    width = max(len(name) for name in table) + 2 if table else 8

    def shown(value):
        return f"{value:10.0f}" if value == int(value) and abs(value) >= 100 else f"{value:10.1f}"

    out += ["", "figure".ljust(width) + "".join(f"{corner:>10}" for corner in corners)]
    for name, values in table.items():
        out.append(name.ljust(width) + "".join(shown(values[corner]) if corner in values else f"{'-':>10}"
                                               for corner in corners))
    out += ["", "Insertion delay is the mean of a register's early and late clock arrival, less the clock edge;",
            "an offset is a partition's mean less the mean of the top's own registers on that clock. Worst",
            "setup and hold skew are the timer's, between registers that share a path, clock gates and",
            "SRAM clock pins among them."]

Path(options.out).parent.mkdir(parents=True, exist_ok=True)
Path(options.out).write_text("\n".join(out) + "\n")
print(f"wrote {options.out}")
