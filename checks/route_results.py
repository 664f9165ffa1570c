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

# negative slack passes only up to the figure that a pending row of this check gives:
# route_setup_slack_LEVEL and route_hold_slack_LEVEL, whose reasons begin with the listed
# figure in ps; the flow fails when it reads worse than that figure
listed = {}
try:
    for line in Path(options.pending).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            listed[key] = reason.strip()
except OSError as error:
    faults.append(f"no pending list: {error}")
for path_type, name in (("max", "setup"), ("min", "hold")):
    if path_type not in worst:
        continue
    value = worst[path_type]
    lines.append(f"FIGURE {name}_slack_ps {value:.1f}")
    key = f"route_{name}_slack_{options.level}"
    figure = None
    if key in listed:
        given = re.match(r"^(-[0-9]+(?:\.[0-9]+)?) ps\b", listed[key])
        if given:
            figure = float(given.group(1))
        else:
            faults.append(f"the pending row {key} does not begin with its negative figure in ps")
    if value >= 0:
        if key in listed:
            faults.append(f"{name} slack {value:.1f} ps is met, and the pending row {key} must go")
    elif figure is None:
        faults.append(f"{name} slack {value:.1f} ps, and the pending list gives no figure under {key}")
    elif round(value, 1) < figure:
        faults.append(f"{name} slack {value:.1f} ps is worse than the {figure:.1f} ps that the pending row {key} lists")
    else:
        lines.append(f"NOTE {name} slack {value:.1f} ps is within the {figure:.1f} ps that the pending row {key} lists")

lines += [f"FAULT {fault}" for fault in faults]
lines.append("FAIL" if faults else "PASS")
Path(options.result).parent.mkdir(parents=True, exist_ok=True)
Path(options.result).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
