"""The functional mode's false path into the scan inputs of the clock root's early
flip-flops (constraints/d2d_top.sdc) holds only if each of them takes D whenever the
block's scan_en input is 0: each must be a scan flip-flop (Q follows SI when SE is 1,
D when SE is 0) whose SE pin is driven from the scan_en port through buffers and
inverters alone, with an even number of inverters.

Reads a gate-level netlist and traces the SE pin of every instance that a pattern
names back to its source. It fails when a pattern matches no instance, when an
instance is not a scan flip-flop, or when the trace meets any other cell, a tie, an
undriven net or a port other than scan_en, or reaches scan_en inverted.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from verilog_netlist import NetlistError, read_modules  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
# output pins of the kit's cells
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")

arguments = argparse.ArgumentParser()
arguments.add_argument("--netlist", required=True)
arguments.add_argument("--top", required=True)
arguments.add_argument("--port", default="scan_en")
arguments.add_argument("--instances", nargs="+", required=True,
                       help="instance name patterns (fnmatch), one or more")
arguments.add_argument("--result", required=True)
options = arguments.parse_args()

lines = [f"netlist {options.netlist}, top {options.top}, port {options.port}"]
faults = []


def finish():
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append("FAIL" if faults else "PASS")
    Path(options.result).parent.mkdir(parents=True, exist_ok=True)
    Path(options.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


try:
    modules = read_modules([options.netlist])
except (OSError, NetlistError) as error:
    faults.append(f"cannot read the netlist: {error}")
    finish()
if options.top not in modules:
    faults.append(f"no module {options.top} in the netlist")
    finish()
top = modules[options.top]
if options.port not in top.ports or top.ports[options.port] != "input":
    faults.append(f"{options.top} has no input {options.port}")
    finish()

drivers = {}
for name, (master, pins) in top.instances.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers.setdefault(top.net(net), []).append((name, master, pin))
ports = {}
for port, direction in top.ports.items():
    for bit in top.port_bits(port):
        ports[top.net(bit)] = (port, direction)


def trace(net):
    """the path from a net back to its source: (cells passed, inversions, fault)"""
    passed = []
    inversions = 0
    seen = set()
    while True:
        net = top.net(net)
        if net in seen:
            return passed, inversions, f"a loop at net {net}"
        seen.add(net)
        if net in ports:
            port, direction = ports[net]
            if port == options.port and direction == "input":
                return passed, inversions, None
            return passed, inversions, f"port {port} ({direction}), not {options.port}"
        if net.startswith("1'b"):
            return passed, inversions, f"the constant {net}"
        found = drivers.get(net, [])
        if len(found) != 1:
            return passed, inversions, f"net {net} has {len(found)} drivers"
        name, master, pin = found[0]
        if BUFFER.match(master):
            pass
        elif INVERTER.match(master):
            inversions += 1
        else:
            return passed, inversions, f"cell {name} ({master}, pin {pin})"
        passed.append(name)
        pins = top.instances[name][1]
        if "A" not in pins:
            return passed, inversions, f"cell {name} ({master}) has no input A"
        net = pins["A"]


for pattern in options.instances:
    matched = sorted(name for name in top.instances if fnmatch.fnmatchcase(name, pattern))
    if not matched:
        faults.append(f"no instance matches {pattern}")
        continue
    for name in matched:
        master, pins = top.instances[name]
        if not SCAN_FLOP.match(master):
            faults.append(f"{name} is a {master}, not a scan flip-flop")
            continue
        if "SE" not in pins:
            faults.append(f"{name} has no net on SE")
            continue
        passed, inversions, fault = trace(pins["SE"])
        route = " <- ".join(passed) if passed else "no cell"
        if fault:
            faults.append(f"{name}: SE comes from {fault} (through {route})")
        elif inversions % 2:
            faults.append(f"{name}: SE is {options.port} inverted ({inversions} inverters, "
                          f"through {route})")
        else:
            lines.append(f"SE {name} ({master}) <- {len(passed)} buffers and inverters "
                         f"({inversions} inverters) <- {options.port}")
finish()
