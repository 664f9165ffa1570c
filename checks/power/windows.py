import re
import sys
from pathlib import Path

UNITS_FS = {"fs": 1, "ps": 1000, "ns": 1000000}
NAMES = ["idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns"]


def figures_of(path):
    if not path.exists():
        sys.exit(f"no run log {path}")
    return dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", path.read_text(), re.M))


# a netlist run of one window must have printed the same window as the workload run
if len(sys.argv) == 5 and sys.argv[1] == "--same":
    workload, run = figures_of(Path(sys.argv[2])), figures_of(Path(sys.argv[3]))
    failure = re.search(r"^BENCH FAIL.*$", Path(sys.argv[3]).read_text(), re.M)
    if failure:
        sys.exit(f"the run in {sys.argv[3]} failed: {failure.group(0)}")
    names = [f"{sys.argv[4]}_start_ns", f"{sys.argv[4]}_end_ns"]
    if any(name not in run for name in names):
        sys.exit(f"the run in {sys.argv[3]} printed no {sys.argv[4]} window")
    if any(name not in workload or abs(float(run[name]) - float(workload[name])) > 0.001 for name in names):
        sys.exit(f"the run in {sys.argv[3]} has its {sys.argv[4]} window at {run[names[0]]} to {run[names[1]]} ns, "
                 f"the workload run at {workload.get(names[0])} to {workload.get(names[1])} ns")
    sys.exit(0)

if len(sys.argv) != 3:
    sys.exit("usage: windows.py WORKLOAD_LOG WORKLOAD_SAIF, or windows.py --same WORKLOAD_LOG RUN_LOG idle|load")
log_path, saif_path = map(Path, sys.argv[1:])
if not log_path.exists():
    sys.exit(f"no workload log {log_path}")
if not saif_path.exists():
    sys.exit(f"no workload activity {saif_path}")
log = log_path.read_text()
with saif_path.open() as saif:
    header = saif.read(2000)

# the windows count only from a run that passed
lines = [line for line in log.splitlines() if line.strip()]
if "BENCH FAIL" in log or not lines or lines[-1].strip() != "BENCH PASS":
    sys.exit(f"the workload run in {log_path} did not pass")
figures = figures_of(log_path)
missing = [name for name in NAMES if name not in figures]
if missing:
    sys.exit(f"the workload run printed no {', '.join(missing)}")
timescale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", header)
if not timescale:
    sys.exit(f"no TIMESCALE in {saif_path}")
tick_fs = int(timescale.group(1)) * UNITS_FS[timescale.group(2)]

# simulator ticks of the two windows (idle start, idle end, load start, load end), then
# the two windows' lengths in ns
ticks = [round(float(figures[name]) * 1000000 / tick_fs) for name in NAMES]
if not (ticks[0] < ticks[1] and ticks[2] < ticks[3]):
    sys.exit(f"the windows are empty: {figures}")
lengths = [float(figures["idle_end_ns"]) - float(figures["idle_start_ns"]),
           float(figures["load_end_ns"]) - float(figures["load_start_ns"])]
print(" ".join(str(tick) for tick in ticks), " ".join(f"{length:.3f}" for length in lengths))
