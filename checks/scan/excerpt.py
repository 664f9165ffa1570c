"""A short excerpt of the scan shift results of several levels, for runs/excerpts/.

Each level's part names its result file, the netlists that the trace read with their
times, the chains and the verdict.
"""
import argparse
import hashlib
import sys
from datetime import datetime, timezone
from pathlib import Path

arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("--result", action="append", required=True, help="result of check-scan-LEVEL")
arguments.add_argument("--run", required=True, help="when and on which commit the checks ran")
arguments.add_argument("--out", required=True)
options = arguments.parse_args()


def stamp(path):
    return datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


out = ["Scan shift through every chain of the final netlists",
       f"Written by checks/scan/excerpt.py from {', '.join(options.result)}, which the make targets",
       f"check-scan-LEVEL wrote; excerpt made {options.run}.",
       "Each chain is shifted with 256 random bits after its length; a chain passes when every bit",
       "leaves scan_out after the traced number of cycles, inverted where the chain inverts."]
missing = []
for name in options.result:
    result = Path(name)
    if not result.is_file():
        missing.append(name)
        out += ["", f"{result.stem.removeprefix('scan_')}: no result {result}; the check has not run"]
        continue
    lines = result.read_text().splitlines()
    if not lines or not lines[-1].startswith("SCAN "):
        sys.exit(f"{result} has no verdict")
    out += ["", f"{result.stem.removeprefix('scan_')} (result of {stamp(result)}):"]
    for line in lines:
        if line.startswith("netlist ") and " sha256 " in line:
            netlist, recorded = line.removeprefix("netlist ").split(" sha256 ")
            netlist = Path(netlist)
            if not netlist.is_file():
                out.append(f"  netlist {netlist}: no longer there")
            elif hashlib.sha256(netlist.read_bytes()).hexdigest() != recorded:
                out.append(f"  netlist {netlist}: changed since the run (now of {stamp(netlist)})")
            else:
                out.append(f"  netlist {netlist} (sha256 {recorded[:16]}), unchanged since the run")
            continue
        else:
            out.append("  " + line)

Path(options.out).parent.mkdir(parents=True, exist_ok=True)
Path(options.out).write_text("\n".join(out) + "\n")
print(f"wrote {options.out}")
if missing:
    sys.exit(f"no scan result {', '.join(missing)}")
