import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_trace import trace_design
from verilog_netlist import NetlistError, read_modules

arguments = argparse.ArgumentParser()
arguments.add_argument("--top", required=True)
arguments.add_argument("--owners", nargs="*", default=[],
                       help="instance owning each group of chains in order; '-' for the module's own flops")
arguments.add_argument("--model", action="append", default=[], help="cell or macro models")
arguments.add_argument("--work", required=True, help="folder for the table and the simulator's build")
arguments.add_argument("--result", required=True)
arguments.add_argument("--netlist", action="append", required=True)
arguments.add_argument("--jobs", type=int, default=4, help="the simulator build's parallel jobs")
options = arguments.parse_args()

work = Path(options.work)
work.mkdir(parents=True, exist_ok=True)
result = Path(options.result)
result.parent.mkdir(parents=True, exist_ok=True)
faults = []
report = []


def finish(verdict):
    lines = report + [f"FAULT {fault}" for fault in faults] + [verdict]
    result.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.startswith("SCAN PASS") else 1)


try:
    modules = read_modules(options.netlist)
except (NetlistError, OSError) as error:
    faults.append(str(error))
    finish("SCAN FAIL: the netlist cannot be read")
if options.top not in modules:
    finish(f"SCAN FAIL: no module {options.top} in the netlists")
top = modules[options.top]
if "scan_in" not in top.ports or "scan_out" not in top.ports:
    finish(f"SCAN FAIL: {options.top} has no scan_in or scan_out port")

report, faults, table_values, chained_count = trace_design(top, modules, options.owners)
report.append(f"scan trace of {', '.join(options.netlist)}")
for netlist in options.netlist:
    report.append(f"netlist {netlist} sha256 {hashlib.sha256(Path(netlist).read_bytes()).hexdigest()}")
if faults:
    finish("SCAN FAIL: the chains do not match the netlist")

# shift simulation
table = work / "chains.hex"
table.write_text("".join(f"{value:08x}\n" for value in table_values))
bench = Path(__file__).resolve().parent / "scan_tb.sv"
build = ["verilator", "--binary", "--timing", "-j", str(options.jobs), "-O1", "-CFLAGS", "-O1",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(work / "obj"),
         "--top-module", "scan_tb", f"-DSCAN_DUT={options.top}", f"-GCHAINS={len(table_values)}",
         *options.model, *options.netlist, str(bench)]
with open(work / "build.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        finish(f"SCAN FAIL: the simulator's build failed, see {work / 'build.log'}")
run = subprocess.run([str(work / "obj" / "Vscan_tb"), f"+table={table}", "+verilator+rand+reset+2"],
                     capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
report += [line for line in run.stdout.splitlines() if line.startswith("chain ")]
verdicts = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
if run.returncode != 0 or not verdicts or not verdicts[-1].startswith("SCAN PASS"):
    finish(verdicts[-1] if verdicts else f"SCAN FAIL: the simulation ended with code {run.returncode}")
finish(f"SCAN PASS: {len(table_values)} chains, {chained_count} flops, every chain shifts")
