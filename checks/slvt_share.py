import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import NetlistError, read_modules

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

arguments = argparse.ArgumentParser()
arguments.add_argument("--top", required=True)
arguments.add_argument("--stage", required=True, help="which netlists these are, for the result")
arguments.add_argument("--netlist", action="append", required=True)
arguments.add_argument("--result", required=True)
options = arguments.parse_args()

lines = [f"stage {options.stage}: {', '.join(options.netlist)}"]
faults = []


# standard cells by flavour, every copy of a partition counted; taps, fillers and decaps
# are not logic and are left out
def count(module, modules, totals, unknown):
    for master, _ in module.instances.values():
        if master in modules:
            count(modules[master], modules, totals, unknown)
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            if not PHYSICAL.match(master):
                totals[flavour.group(1)] = totals.get(flavour.group(1), 0) + 1
        else:
            unknown[master] = unknown.get(master, 0) + 1


totals = {}
unknown = {}
try:
    modules = read_modules(options.netlist)
    if options.top not in modules:
        raise NetlistError(f"no module {options.top}")
    count(modules[options.top], modules, totals, unknown)
except (NetlistError, OSError) as error:
    faults.append(f"the netlists cannot be read: {error}")

cells = sum(totals.values())
blocks = sorted(set(unknown) - {"fakeram_256x128", "fakeregfile_64x64"})
if blocks:
    faults.append(f"instances of {', '.join(blocks)} have no netlist, so their cells are not counted")
if cells == 0 and not faults:
    faults.append("no standard cell found")
for flavour in ("R", "L", "SL", "SRAM"):
    lines.append(f"FIGURE cells_{flavour} {totals.get(flavour, 0)}")
lines.append(f"FIGURE cells {cells}")
if cells:
    share = 100.0 * totals.get("SL", 0) / cells
    lines.append(f"FIGURE slvt_pct {share:.2f}")
    if share > LIMIT_PCT:
        faults.append(f"SLVT is {share:.2f}% of the cells, the limit is {LIMIT_PCT:.0f}%")
lines += [f"FAULT {fault}" for fault in faults]
lines.append("FAIL" if faults else "PASS")
Path(options.result).parent.mkdir(parents=True, exist_ok=True)
Path(options.result).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
