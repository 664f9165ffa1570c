import argparse
import re
import sys
from pathlib import Path

arguments = argparse.ArgumentParser()
arguments.add_argument("--level", required=True)
arguments.add_argument("--layout", required=True, help="the level's layout folder")
arguments.add_argument("--pending", required=True)
arguments.add_argument("--result", required=True)
options = arguments.parse_args()

layout = Path(options.layout)
lines = [f"level {options.level}: {layout}"]
faults = []


def last_count(text, label):
    found = re.findall(rf"^{label}: (\d+)\s*$", text, re.M)
    if not found:
        faults.append(f"the final stage's log has no line '{label}: N'")
        return None
    return int(found[-1])


# routing markers and wiring faults that the final stage reports
log = layout / "logs" / "final.log"
try:
    text = log.read_text()
except OSError as error:
    faults.append(f"no final stage log: {error}")
    text = ""
if text:
    markers = last_count(text, "routing markers left")
    wiring = last_count(text, "wiring faults")
    for name, count in (("routing_markers", markers), ("wiring_faults", wiring)):
        if count is not None:
            lines.append(f"FIGURE {name} {count}")
            if count:
                faults.append(f"{count} {name.replace('_', ' ')} on the routed layout")

# worst setup and hold slack of the final stage's timing report, every corner
report = layout / "reports" / "final.timing.rpt"
worst = {}
try:
    path_type = None
    for line in report.read_text().splitlines():
        kind = re.match(r"^Path Type: (max|min)\s*$", line)
        if kind:
            path_type = kind.group(1)
            continue
        slack = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$", line)
        if slack:
            if path_type is None:
                faults.append(f"a slack line with no path type before it in {report}")
                continue
            value = float(slack.group(1))
            worst[path_type] = min(worst.get(path_type, value), value)
            path_type = None
except OSError as error:
    faults.append(f"no final timing report: {error}")
for path_type, name in (("max", "setup"), ("min", "hold")):
    if path_type not in worst:
        faults.append(f"no {name} path in {report}")

# negative slack passes only where the pending list names it: the level's sign-off slack
# item, or this check's own key for the flow's figure
listed = set()
try:
    for line in Path(options.pending).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
except OSError as error:
    faults.append(f"no pending list: {error}")
keys = {f"{options.level}:slack", f"route_slack_{options.level}"}
for path_type, name in (("max", "setup"), ("min", "hold")):
    if path_type in worst:
        lines.append(f"FIGURE {name}_slack_ps {worst[path_type]:.1f}")
        if worst[path_type] < 0:
            if keys & listed:
                lines.append(f"NOTE {name} slack {worst[path_type]:.1f} ps is listed as pending ({', '.join(sorted(keys & listed))})")
            else:
                faults.append(f"{name} slack {worst[path_type]:.1f} ps, and the pending list names neither {' nor '.join(sorted(keys))}")

lines += [f"FAULT {fault}" for fault in faults]
lines.append("FAIL" if faults else "PASS")
Path(options.result).parent.mkdir(parents=True, exist_ok=True)
Path(options.result).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
