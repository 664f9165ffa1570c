import re
import sys
from pathlib import Path

UNITS_FS = {"fs": 1, "ps": 1000, "ns": 1000000}

if len(sys.argv) != 3:
    sys.exit("usage: windows.py WORKLOAD_LOG WORKLOAD_SAIF")
log = Path(sys.argv[1]).read_text() if Path(sys.argv[1]).exists() else ""
header = Path(sys.argv[2]).read_text()[:2000] if Path(sys.argv[2]).exists() else ""

figures = dict(re.findall(r"FIGURE (\w+) ([\d.]+)", log))
names = ["idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns"]
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"the workload run printed no {', '.join(missing)}")
timescale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", header)
if not timescale:
    sys.exit(f"no TIMESCALE in {sys.argv[2]}")
tick_fs = int(timescale.group(1)) * UNITS_FS[timescale.group(2)]

# simulator ticks of the two windows (idle start, idle end, load start, load end), then
# the two windows' lengths in ns
ticks = [round(float(figures[name]) * 1000000 / tick_fs) for name in names]
if not (ticks[0] < ticks[1] and ticks[2] < ticks[3]):
    sys.exit(f"the windows are empty: {figures}")
lengths = [float(figures["idle_end_ns"]) - float(figures["idle_start_ns"]),
           float(figures["load_end_ns"]) - float(figures["load_start_ns"])]
print(" ".join(str(tick) for tick in ticks), " ".join(f"{length:.3f}" for length in lengths))
