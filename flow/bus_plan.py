import argparse
import re
from collections import defaultdict

arguments = argparse.ArgumentParser()
arguments.add_argument("--table", required=True, help="the table that flow/bus_plan.tcl writes")
arguments.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
arguments.add_argument("--label", required=True, help="the run that made the layout")
arguments.add_argument("--out", required=True)
options = arguments.parse_args()

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

rows = []
wanted = {}
with open(options.table) as table:
    header = table.readline().rstrip("\n").split("\t")
    for line in table:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        row["nets"] = [net.replace("\\", "") for net in row["nets"].split()]
        rows.append(row)
        for net in row["nets"]:
            wanted[net] = True
if not rows:
    raise SystemExit("bus plan: the table has no bus")

# routed length by layer of each wanted net, from its wire segments in the DEF
length = defaultdict(lambda: defaultdict(int))
segment = re.compile(r"(?:ROUTED|NEW) (M\d)(?: \d+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
with open(options.def_file) as design:
    units = 1000
    in_nets = False
    net = None
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            net = name if name in wanted else None
            continue
        if net is None:
            continue
        found = segment.search(stripped)
        if not found:
            continue
        layer, x0, y0, x1, y1 = found.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        length[net][layer] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))

missing = [net for net in wanted if net not in length]
for row in rows:
    by_layer = defaultdict(int)
    for net in row["nets"]:
        for layer, value in length.get(net, {}).items():
            by_layer[layer] += value
    total = sum(by_layer.values())
    row["total_um"] = total / units
    row["layers"] = ", ".join(f"{layer} {100 * by_layer[layer] / total:.0f}%"
                              for layer in LAYERS if total and by_layer[layer] >= 0.05 * total) or "none"
    drivers = row["drivers"].split()
    ends = {re.sub(r"\..*", "", pattern.split("/")[0]) + "." + pattern.split(".")[1]
            for pattern in row["end_pins"].split() if pattern.startswith("u_station_")}
    starts = {".".join(d.split(".")[:2]) for d in drivers if d.startswith("u_station_")}
    row["stations"] = ", ".join(sorted(starts | ends)) or "none"
    row["feedthrough"] = ", ".join(sorted({d.split("/")[0] for d in drivers if "/ft_" in d})) or "none"


def cell(text):
    return text.replace("_", "\\_")


lines = [
    "Bus plan",
    "========",
    "",
    "This file is written by ``make bus-plan`` (flow/bus_plan.tcl and flow/bus_plan.py)",
    f"from the routed top of {options.label}; do not edit it.",
    "",
    "Each bus runs in segments between registers, ports and partition pins. For each",
    "segment the table gives the top's station registers that drive or take it, the",
    "partitions whose feedthroughs it passes (such a segment starts at the partition's",
    "feedthrough pins), the buffers and inverters on its nets (repeaters, the hold",
    "buffers among them), its routed wire by layer (the layers that carry at least 5%",
    "of it), and the worst setup slack (slow corner) and hold slack (fast corner) at its ends",
    "in the functional mode, on the flow's own extraction of the routed top with the",
    "partitions' timing views. Segments inside a partition are the partition's own.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Bus",
    "     - Segment",
    "     - Ends",
    "     - Stations",
    "     - Feedthrough",
    "     - Repeaters",
    "     - Wire (um) and layers",
    "     - Setup (ps)",
    "     - Hold (ps)",
]
for row in rows:
    lines += [
        f"   * - {row['bus']}",
        f"     - {row['segment']}",
        f"     - {row['ends']}",
        f"     - {cell(row['stations'])}",
        f"     - {cell(row['feedthrough'])}",
        f"     - {row['repeaters']}",
        f"     - {row['total_um']:,.0f}: {row['layers']}",
        f"     - {row['setup_ps']}",
        f"     - {row['hold_ps']}",
    ]
if missing:
    lines += ["", f"{len(missing)} of the {len(wanted)} nets have no routed wire in the DEF."]
with open(options.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"bus plan: {len(rows)} segments, {len(wanted)} nets, {len(missing)} without wire")
