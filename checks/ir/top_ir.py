"""Static IR drop of the top's grid with each partition's current spread along its pins.

Writes the inputs of checks/ir/top_ir.tcl, runs it in the place-and-route tool and judges
the worst drop of each supply net against the top's share of the limits. Each partition
copy counts with the power of its own sign-off run, taken from that run's report, which
must be of the partition's current GDS. The bump feed points are those of the top's
sign-off configuration. Anything missing or unread fails the check.
"""
import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--config", required=True, help="sign-off configuration whose [power] sources feed the grid")
parser.add_argument("--limits", required=True, help="limits file whose ir_drop_pct is the top's share")
parser.add_argument("--partition", action="append", default=[], required=True,
                    help="MASTER=REPORT.JSON,GDS: a partition's sign-off report and the GDS that it must be of")
parser.add_argument("--liberty", required=True, help="cell Liberty of the analysed corner, for the supply voltage")
parser.add_argument("--saif", required=True, help="activity of the top's own cells")
parser.add_argument("--scope", required=True, help="instance of the top in the activity file")
parser.add_argument("--work", required=True, help="folder for the inputs and outputs of the analysis")
parser.add_argument("--tool", required=True, help="place-and-route command")
parser.add_argument("--result", required=True, help="result file, ending PASS or FAIL")
args = parser.parse_args()

LEAST_ANNOTATED_PCT = 95.0
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
lines = []
faults = []


def finish():
    verdict = "FAIL" if faults else "PASS"
    text = "\n".join(lines + [f"FAULT {fault}" for fault in faults] + [verdict]) + "\n"
    Path(args.result).write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if faults else 0)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# supply voltage of the corner
opener = gzip.open if args.liberty.endswith(".gz") else open
try:
    with opener(args.liberty, "rt") as stream:
        header = stream.read(20000)
except OSError as error:
    faults.append(f"cannot read {args.liberty}: {error}")
    finish()
voltage = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", header)
if not voltage:
    faults.append(f"no voltage_map for VDD in {args.liberty}")
    finish()
supply = float(voltage.group(1))

# the top's share
try:
    limit = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    faults.append(f"no limits.ir_drop_pct in {args.limits}: {error}")
    finish()

# bump feed points
try:
    sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    faults.append(f"no power.sources in {args.config}: {error}")
    finish()
for net, volts in (("VDD", supply), ("VSS", 0.0)):
    points = sources.get(net, [])
    if not points:
        faults.append(f"no feed points for {net} in {args.config}")
        continue
    # each point is a square of 1 um on the strap, as small as the grid's nodes allow
    with open(work / f"{net}.src", "w") as stream:
        for layer, x, y in points:
            stream.write(f"{x}, {y}, 1, {volts}\n")
    lines.append(f"{net}: {len(points)} feed points at {volts} V")

# partition powers from their own sign-off runs
partition_lines = []
for entry in args.partition:
    match = re.fullmatch(r"(\w+)=([^,]+),(.+)", entry)
    if not match:
        faults.append(f"cannot read --partition {entry}")
        continue
    master, report_path, gds = match.groups()
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        faults.append(f"no sign-off report of {master}: {error}")
        continue
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        faults.append(f"{report_path} has no power_mw figure")
        continue
    recorded = report.get("inputs", {}).get(gds)
    if not Path(gds).exists():
        faults.append(f"no {gds}")
        continue
    if recorded != digest(gds):
        faults.append(f"{report_path} is not of the current {gds}")
        continue
    partition_lines.append(f"dict set partition_power {master} {power / 1000.0:.9f}")
    lines.append(f"{master}: {power:.2f} mW a copy, from {report_path} ({report.get('verdict')})")
if faults:
    finish()
(work / "partitions.tcl").write_text(
    "# written by checks/ir/top_ir.py: each copy's power in W, from its own sign-off run\n"
    + "\n".join(partition_lines) + "\n"
    + "foreach master [dict keys $partition_power] {\n"
    + "  set copies [get_cells -filter \"ref_name == $master\"]\n"
    + "  if {[llength $copies] == 0} { error \"no copy of $master\" }\n"
    + "  foreach copy $copies {\n"
    + "    set_pdnsim_inst_power -inst [get_full_name $copy] -power [dict get $partition_power $master]\n"
    + "    puts \"partition [get_full_name $copy] $master [dict get $partition_power $master] W\"\n"
    + "  }\n"
    + "}\n")

# the analysis
for old in work.glob("*_voltage.csv"):
    old.unlink()
for old in work.glob("*_faults.txt"):
    old.unlink()
env = dict(os.environ, IR_WORK=str(work), IR_SAIF=args.saif, IR_SCOPE=args.scope)
log_path = work / "top_ir.log"
with open(log_path, "w") as log:
    status = subprocess.run([args.tool, "-exit", "checks/ir/top_ir.tcl"], stdout=log,
                            stderr=subprocess.STDOUT, env=env).returncode
log_text = log_path.read_text()
if status != 0:
    faults.append(f"{args.tool} exited {status}; see {log_path}")
    finish()

copies = re.findall(r"^partition (\S+) (\S+) (\S+) W$", log_text, re.M)
lines.append(f"partition copies priced: {len(copies)} ({', '.join(name for name, _, _ in copies)})")
# the activity file must cover the top's pins as it does for the idle power check: the
# annotation report counts the pins by the source of their activity
counts = {}
block = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+\s+\d+\n)+)", log_text, re.M)
if block:
    counts = {kind: int(count) for kind, count in re.findall(r"^(\w+)\s+(\d+)$", block.group(1), re.M)}
if "saif" in counts:
    share = 100.0 * counts["saif"] / max(1, sum(counts.values()))
    lines.append(f"activity annotated on {share:.1f}% of the top's pins (at least {LEAST_ANNOTATED_PCT})")
    if share < LEAST_ANNOTATED_PCT:
        faults.append(f"{args.saif} annotates {share:.1f}% of the top's pins")
else:
    faults.append(f"no activity annotation in {log_path}")
total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", log_text, re.M)
if total:
    lines.append(f"top's own cells: {float(total.group(1)) * 1000:.2f} mW at the typical corner")
else:
    faults.append(f"no power report in {log_path}")

reports = {}
for block in re.findall(r"#{10} IR report #+\n(.*?)\n#{10}", log_text, re.S):
    fields = dict(re.findall(r"^(.+?)\s*:\s*(.+)$", block, re.M))
    if "Net" in fields:
        reports[fields["Net"].strip()] = fields
for net in ("VDD", "VSS"):
    faults_file = work / f"{net}_faults.txt"
    if faults_file.exists() and faults_file.read_text().strip():
        faults.append(f"{net} grid not connected: see {faults_file}")
    fields = reports.get(net)
    if not fields or "Worstcase IR drop" not in fields:
        faults.append(f"no IR report for {net} in {log_path}")
        continue
    worst_v = float(fields["Worstcase IR drop"].split()[0])
    percent = 100.0 * worst_v / supply
    # where the worst cell pin lies, and the reading at each partition's pin node
    voltage_file = work / f"{net}_voltage.csv"
    worst_pin, partitions = None, []
    try:
        with open(voltage_file) as stream:
            for row in csv.DictReader(stream):
                drop = (supply - float(row["Voltage"])) if net == "VDD" else float(row["Voltage"])
                place = f"({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
                if worst_pin is None or drop > worst_pin[0]:
                    worst_pin = (drop, row["Instance"], place)
                if row["Instance"] in [name for name, _, _ in copies]:
                    partitions.append(f"{row['Instance']} {1000 * drop:.2f} mV")
    except (OSError, KeyError, ValueError) as error:
        faults.append(f"cannot read {voltage_file}: {error}")
        continue
    if worst_pin is None:
        faults.append(f"{voltage_file} lists no pin")
        continue
    verdict = "pass" if percent <= limit else "FAIL"
    lines.append(f"{verdict} drop/{net}: {percent:.3f} % (at most {limit}), {1000 * worst_v:.2f} mV; "
                 f"worst cell pin {worst_pin[1]} {1000 * worst_pin[0]:.2f} mV at {worst_pin[2]}")
    lines.append(f"  at each partition's middle pin node: {', '.join(partitions) or 'none listed'}")
    if percent > limit:
        faults.append(f"{net} drops {percent:.3f} % against {limit}")
finish()
