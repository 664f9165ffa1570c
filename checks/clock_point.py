"""The registers of one synchronizer and the registers that its output feeds must take
their clock from one net of the routed layout, so that its second stage samples the
first a whole period later and the path to the registers it feeds is timed from one
clock point.

Reads the NETS section of a DEF and finds the net on the clock pin of every instance
that a pattern names. It fails when a pattern matches no instance, when an instance
has no net on its clock pin, or when the instances' clock pins lie on more than one
net.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

arguments = argparse.ArgumentParser()
arguments.add_argument("--def", dest="def_file", required=True, help="routed layout")
arguments.add_argument("--clock-pin", default="CLK", help="the registers' clock pin")
arguments.add_argument("--instances", nargs="+", required=True,
                       help="instance name patterns (fnmatch), one or more")
arguments.add_argument("--result", required=True)
options = arguments.parse_args()

lines = [f"layout {options.def_file}"]
faults = []
# instance name -> the nets on its clock pin
clock_nets = {}

component = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
try:
    with open(options.def_file) as stream:
        in_nets = False
        statement = []
        for line in stream:
            if not in_nets:
                if re.match(r"^NETS\s+\d+\s*;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = re.match(r"\s*-\s+(\S+)", text)
            if not name:
                continue
            for instance, pin in component.findall(text.split("+", 1)[0]):
                if pin != options.clock_pin or instance == "PIN":
                    continue
                if any(fnmatch.fnmatchcase(instance, pattern) for pattern in options.instances):
                    clock_nets.setdefault(instance, []).append(name.group(1))
        if not in_nets:
            faults.append("the layout has no NETS section")
except OSError as error:
    faults.append(f"cannot read the layout: {error}")

for pattern in options.instances:
    if not any(fnmatch.fnmatchcase(instance, pattern) for instance in clock_nets):
        faults.append(f"no instance matching {pattern} has a net on its {options.clock_pin} pin")

nets = set()
for instance in sorted(clock_nets):
    found = clock_nets[instance]
    if len(found) != 1:
        faults.append(f"{instance}/{options.clock_pin} lies on {len(found)} nets")
    nets.update(found)
    lines.append(f"CLOCK {instance}/{options.clock_pin} {' '.join(found)}")
if len(nets) > 1:
    faults.append(f"the clock pins lie on {len(nets)} nets: {', '.join(sorted(nets))}")

lines.extend(f"FAULT {fault}" for fault in faults)
lines.append("FAIL" if faults else "PASS")
Path(options.result).parent.mkdir(parents=True, exist_ok=True)
Path(options.result).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
