import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: verdict.py LOG RESULT")
log = Path(sys.argv[1])
result = Path(sys.argv[2])
lines = log.read_text().splitlines() if log.exists() else [f"no log {log}"]

kept = [line for line in lines if re.match(r"(UNKNOWN|FIGURE|simulator exit)", line) or "FOURSTATE" in line]
passed = "FOURSTATE PASS" in lines and "simulator exit 0" in lines
if not any("FOURSTATE" in line for line in kept):
    kept += ["the bench gave no verdict; the log ends:"] + lines[-20:]
kept.append("PASS" if passed else "FAIL")
result.write_text("\n".join(kept) + "\n")
print("\n".join(kept))
sys.exit(0 if passed else 1)
