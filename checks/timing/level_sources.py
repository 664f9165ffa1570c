import argparse
import hashlib
import json
import sys
from datetime import datetime, timezone
from pathlib import Path

arguments = argparse.ArgumentParser(
    description="netlist and parasitics of each routed level for one corner of a flat timing session")
arguments.add_argument("--top", required=True, help="the design's top module")
arguments.add_argument("--corner", required=True, help="kit corner: SS, TT or FF")
arguments.add_argument("--level", action="append", required=True,
                       help="LEVEL=INSTANCES, the instances comma-separated, '-' for the top itself")
arguments.add_argument("--layouts", default="build", help="folder holding LEVEL/layout")
arguments.add_argument("--signoff", default="build/signoff", help="folder holding the sign-off output LEVEL/")
arguments.add_argument("--sources", required=True, help="file for the session: netlist and parasitics lines")
arguments.add_argument("--result", required=True, help="session result, written here when a level has no sources")
options = arguments.parse_args()


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            hash.update(block)
    return hash.hexdigest()


def signoff_pair(level, layout_def):
    # the sign-off output counts only when its run read the layout that is there now
    output = Path(options.signoff) / level
    report = output / "report.json"
    netlist = output / "layout" / "final.v"
    spef = output / "parasitics" / f"{options.corner}.spef"
    if not report.is_file():
        return None, f"no sign-off report {report}"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except (OSError, ValueError) as error:
        return None, f"sign-off report {report} cannot be read: {error}"
    recorded = inputs.get(str(layout_def))
    if recorded is None:
        return None, f"sign-off report {report} names no {layout_def}"
    if recorded != digest(layout_def):
        return None, f"sign-off report {report} is of another {layout_def}"
    for path in (netlist, spef):
        if not path.is_file():
            return None, f"sign-off output has no {path}"
    return (netlist, spef, "extracted by sign-off"), None


def logged_digest(log, path):
    # laypnr logs each file that a stage writes with its digest; the last entry counts
    if not log.is_file():
        return None
    found = None
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "wrote" and words[1].endswith(str(path)) and words[2].startswith("sha256="):
            found = words[2].removeprefix("sha256=")
    return found


def flow_pair(level, database):
    # the final stage writes final.spef after detailed routing, then final.odb, and
    # final.v from it; final.v must be the one that the last final session logged
    layout = database.parent
    netlist = layout / "final.v"
    spef = layout / "final.spef"
    start = layout / "droute.odb"
    log = layout / "logs" / "final.log"
    for path in (netlist, spef, start):
        if not path.is_file():
            return None, f"no {path}"
    if spef.stat().st_mtime < start.stat().st_mtime:
        return None, f"{spef} is older than {start}"
    if netlist.stat().st_mtime < database.stat().st_mtime:
        return None, f"{netlist} is older than {database}"
    logged = logged_digest(log, netlist)
    if logged is None:
        return None, f"{log} records no digest of {netlist}"
    if logged != digest(netlist):
        return None, f"{netlist} is not the one that {log} records"
    return (netlist, spef, "extracted by the flow's final stage"), None


def stamp(path):
    return datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


lines = []
notes = []
faults = []
for entry in options.level:
    level, _, instances = entry.partition("=")
    layout = Path(options.layouts) / level / "layout"
    database = layout / "final.odb"
    layout_def = layout / "final.def"
    if not database.is_file() or not layout_def.is_file():
        faults.append(f"{level} has no routed layout ({database}, {layout_def})")
        continue
    pair, signoff_reason = signoff_pair(level, layout_def)
    if pair is None:
        pair, flow_reason = flow_pair(level, database)
        if pair is None:
            faults.append(f"{level} has no parasitics: {signoff_reason}; {flow_reason}")
            continue
        notes.append(f"{level}: {pair[2]}, since {signoff_reason}")
    else:
        notes.append(f"{level}: {pair[2]}")
    netlist, spef, origin = pair
    notes.append(f"{level}: netlist {netlist} of {stamp(netlist)}, parasitics {spef} of {stamp(spef)}")
    lines.append(f"netlist {level} {netlist}")
    for instance in instances.split(","):
        lines.append(f"parasitics {instance} {spef}")

if faults:
    text = [f"FAULT {fault}" for fault in faults] + ["FAIL"]
    Path(options.result).parent.mkdir(parents=True, exist_ok=True)
    Path(options.result).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1)
Path(options.sources).parent.mkdir(parents=True, exist_ok=True)
Path(options.sources).write_text("\n".join([f"top {options.top}"] + [f"note {note}" for note in notes] + lines) + "\n")
print("\n".join(notes))
