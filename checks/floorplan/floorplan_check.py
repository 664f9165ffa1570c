import argparse
import re
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_trace import trace_design
from verilog_netlist import NetlistError, read_modules

# targets of the plan; pin sides are in the level's own frame, the engine drawn as the
# north-west copy (R0). the router's band is drawn for its routing demand, not at the
# requirements' starting 55%, and the engine, narrowed for three injection queues,
# holds its cells at 50.6%, not 62%; both stay open items of their own
# (Dolomite-D2D plan, section "Floorplan")
TARGETS = {
    "d2d_engine": {
        "utilization": 50.6, "macro": "fakeram_256x128", "macro_count": 4, "top_layer": 6, "chains": 8,
        "sides": [("clu_*", "north"), ("e2r_*", "east"), ("r2e_*", "east"), ("ft_i2r_out*", "east"),
                  ("ft_r2e_in*", "east"), ("ft_i2r_in*", "west"), ("ft_r2e_out*", "west")],
    },
    "d2d_router": {
        "utilization": 31.3, "macro": "fakeregfile_64x64", "macro_count": 32, "top_layer": 6, "chains": 8,
        "sides": [("d2d_n_*", "north"), ("d2d_s_*", "south"), ("d2d_w_*", "west"), ("eng0_*", "west"),
                  ("eng2_*", "west"), ("d2d_e_*", "east"), ("eng1_*", "east"), ("eng3_*", "east")],
    },
    "d2d_top": {
        "top_layer": 7, "chains": 48, "own_chains": 8,
        "sides": [("d2d_n_*", "north"), ("d2d_e_*", "east"), ("d2d_s_*", "south"), ("d2d_w_*", "west"),
                  ("clu0_*", "north"), ("clu1_*", "north"), ("clu2_*", "south"), ("clu3_*", "south"),
                  ("s_axil_*", "west")],
        "mid_edge": ["d2d_n_*", "d2d_e_*", "d2d_s_*", "d2d_w_*"],
        "halves": [("clu0_*", "west"), ("clu1_*", "east"), ("clu2_*", "west"), ("clu3_*", "east")],
        "blocks": {"u_eng0": "N", "u_eng1": "FN", "u_eng2": "FS", "u_eng3": "S", "u_router": "N"},
        "owners": ["u_eng0", "u_eng1", "u_eng2", "u_eng3", "u_router", "-"],
    },
}
UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT = 12.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
MID_EDGE_TOLERANCE = 0.10
ROUTER_CENTRAL_ZONE = 180.0
EDGE_TOLERANCE = 1.0
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
UNROTATED = {"N", "S", "FN", "FS"}

arguments = argparse.ArgumentParser()
arguments.add_argument("--level", required=True, choices=sorted(TARGETS))
arguments.add_argument("--floorplan-def", required=True)
arguments.add_argument("--placed-def", required=True)
arguments.add_argument("--config", required=True)
arguments.add_argument("--lef", action="append", required=True)
arguments.add_argument("--netlist", action="append", required=True)
arguments.add_argument("--result", required=True)
options = arguments.parse_args()
target = TARGETS[options.level]
figures = []
faults = []


def finish():
    lines = [f"FIGURE {name} {value}" for name, value in figures] + [f"FAULT {fault}" for fault in faults]
    lines.append("FAIL" if faults else "PASS")
    Path(options.result).parent.mkdir(parents=True, exist_ok=True)
    Path(options.result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
    return sizes, classes


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        faults.append(f"{path} has no {name} section")
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;",
                                             text, re.M):
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))
    components = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        components[words[1].replace("\\", "")] = (words[2], location)
    pins = {}
    for entry in section(text, "PINS", path):
        name = entry.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(2)) / units, float(place.group(3)) / units) if place else None)
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        if "PLACEMENT" in entry:
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
            partial = re.search(r"PARTIAL (\S+)", entry)
            box = tuple(float(v) / units for v in rect.groups())
            blockages.append((box, float(partial.group(1)) if partial else None))
    return die, rows, components, pins, blockages


def box_of(master, location):
    width, height = sizes[master]
    x, y, orientation = location
    if orientation not in UNROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 99


def side_of(point, die):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                 "south": point[1] - die[1], "north": die[3] - point[1]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


# flow settings
settings = subprocess.run(["tclsh", str(Path(__file__).with_name("config_values.tcl")), options.config],
                          capture_output=True, text=True)
if settings.returncode != 0:
    faults.append(f"the settings in {options.config} cannot be read: {settings.stderr.strip()}")
    finish()
config = {line.split(" ", 1)[0]: line.split(" ", 1)[1].split() for line in settings.stdout.splitlines()}
signal_top = config["signal_layers"][0].split("-")[-1]
figures.append(("setting_signal_layers", config["signal_layers"][0]))
if layer_number(signal_top) > target["top_layer"]:
    faults.append(f"signal_layers {config['signal_layers'][0]} reach above M{target['top_layer']}")
for layer in config["pin_layers_horizontal"] + config["pin_layers_vertical"]:
    if layer_number(layer) > target["top_layer"]:
        faults.append(f"pin layer {layer} lies above M{target['top_layer']}")
own_chains = target.get("own_chains", target["chains"])
if int(config["scan_chain_count"][0]) != own_chains:
    faults.append(f"scan_chain_count is {config['scan_chain_count'][0]}, the plan has {own_chains}")

try:
    sizes, classes = read_lefs(options.lef)
    floorplan = read_def(options.floorplan_def)
    placed = read_def(options.placed_def)
except (OSError, AttributeError) as error:
    faults.append(f"the layout cannot be read: {error}")
    finish()

die, rows, components, pins, blockages = placed
missing = sorted({master for master, _ in components.values() if master not in sizes})
if missing:
    faults.append(f"{len(missing)} masters have no LEF size, first {missing[0]}")
    finish()
if not rows:
    faults.append(f"{options.placed_def} has no rows")
    finish()
margin = [float(v) for v in config["core_margin"]]
core = (die[0] + margin[0], die[1] + margin[-1], die[2] - margin[0], die[3] - margin[-1])
core_area = (core[2] - core[0]) * (core[3] - core[1])
figures.append(("die_um", f"{die[2] - die[0]:.3f}x{die[3] - die[1]:.3f}"))


def areas(components):
    cells = 0.0
    blocks = 0.0
    for master, _ in components.values():
        area = sizes[master][0] * sizes[master][1]
        if classes[master].startswith("BLOCK"):
            blocks += area
        elif not PHYSICAL.match(master):
            cells += area
    return cells, blocks


# utilization
for stage, (_, _, stage_components, _, _) in (("floorplan", floorplan), ("place", placed)):
    cells, blocks = areas(stage_components)
    if options.level == "d2d_top":
        own = core_area - blocks
        figures.append((f"{stage}_own_area_um2", f"{own:.0f}"))
        figures.append((f"{stage}_own_utilization_pct", f"{100 * cells / own:.1f}"))
    else:
        utilization = 100 * (cells + blocks) / core_area
        figures.append((f"{stage}_utilization_pct", f"{utilization:.1f}"))
        if stage == "floorplan" and abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
            faults.append(f"utilization at the floorplan is {utilization:.1f}%, the plan has "
                          f"{target['utilization']:.0f}% within {UTILIZATION_TOLERANCE:.0f} points")

# macros and keep-outs
halo = [float(v) for v in config["macro_row_halo"]]
macros = {name: (master, location) for name, (master, location) in components.items()
          if classes[master].startswith("BLOCK")}
unplaced = [name for name, (_, location) in components.items() if location is None]
if unplaced:
    faults.append(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
boxes = {name: box_of(master, location) for name, (master, location) in macros.items() if location}
for name, (master, location) in macros.items():
    if location and location[2] not in UNROTATED:
        faults.append(f"{name} is turned ({location[2]})")
    if location and not (die[0] <= boxes[name][0] and boxes[name][2] <= die[2]
                         and die[1] <= boxes[name][1] and boxes[name][3] <= die[3]):
        faults.append(f"{name} lies outside the die")
names = sorted(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        if overlap(boxes[first], boxes[second]):
            faults.append(f"{first} overlaps {second}")
figures.append(("macros", len(macros)))
if "macro" in target:
    count = sum(1 for master, _ in macros.values() if master == target["macro"])
    if count != target["macro_count"]:
        faults.append(f"{count} {target['macro']} placed, the plan has {target['macro_count']}")

keep_outs = [(name, grow(box, *halo)) for name, box in boxes.items()]
keep_outs += [(f"blockage {box}", box) for box, partial in blockages if partial is None]
intruders = []
partial_cells = {box: 0.0 for box, partial in blockages if partial is not None}
for name, (master, location) in components.items():
    if location is None or classes[master].startswith("BLOCK") or PHYSICAL.match(master):
        continue
    box = box_of(master, location)
    for keep_out, area in keep_outs:
        if overlap(box, area):
            intruders.append(f"{name} in {keep_out}")
            break
    for area in partial_cells:
        if overlap(box, area):
            partial_cells[area] += (min(box[2], area[2]) - max(box[0], area[0])) * \
                (min(box[3], area[3]) - max(box[1], area[1]))
if intruders:
    faults.append(f"{len(intruders)} cells stand in a keep-out, first {intruders[0]}")
for (box, partial) in blockages:
    if partial is not None:
        area = (box[2] - box[0]) * (box[3] - box[1])
        figures.append((f"partial_blockage_{box[0]:.1f}_{box[1]:.1f}_density_pct",
                        f"{100 * partial_cells[box] / area:.0f} (limit {partial:.0f})"))

# router SRAM groups: N and S at their ends, W and E along their edges, none in the central zone
if options.level == "d2d_router":
    middle = (die[1] + die[3]) / 2
    zone = (die[0], middle - ROUTER_CENTRAL_ZONE / 2, die[2], middle + ROUTER_CENTRAL_ZONE / 2)
    centre_x = (die[0] + die[2]) / 2
    for name, box in boxes.items():
        port = re.search(r"g_link\[(\d)\]", name)
        if overlap(box, zone):
            faults.append(f"{name} lies in the central zone of {ROUTER_CENTRAL_ZONE:.0f} um")
        if not port:
            faults.append(f"{name} belongs to no D2D port")
        elif port.group(1) == "0" and box[1] < middle:
            faults.append(f"north buffer {name} lies in the south half")
        elif port.group(1) == "2" and box[3] > middle:
            faults.append(f"south buffer {name} lies in the north half")
        elif port.group(1) == "1" and box[0] < centre_x:
            faults.append(f"east buffer {name} lies in the west half")
        elif port.group(1) == "3" and box[2] > centre_x:
            faults.append(f"west buffer {name} lies in the east half")

# top: partitions, channels, aspect and the top's own cells
if options.level == "d2d_top":
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    figures.append(("aspect", f"{aspect:.3f}"))
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f"die aspect {aspect:.3f}, the plan has {ASPECT}")
    for name, orientation in target["blocks"].items():
        if name not in macros or macros[name][1] is None:
            faults.append(f"partition {name} is not placed")
        elif macros[name][1][2] != orientation:
            faults.append(f"{name} is placed {macros[name][1][2]}, the plan has {orientation}")
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    corners = {"u_eng0": (-1, 1), "u_eng1": (1, 1), "u_eng2": (-1, -1), "u_eng3": (1, -1)}
    for name, (sx, sy) in corners.items():
        if name in boxes:
            x = (boxes[name][0] + boxes[name][2]) / 2
            y = (boxes[name][1] + boxes[name][3]) / 2
            if (x - centre[0]) * sx <= 0 or (y - centre[1]) * sy <= 0:
                faults.append(f"{name} is not in its corner")
    widest = 0.0
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                if min(a[other + 2], b[other + 2]) - max(a[other], b[other]) <= 1e-6:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                span = (max(a[other], b[other]), min(a[other + 2], b[other + 2]))
                region = [0.0] * 4
                region[axis], region[axis + 2] = low[axis + 2], high[axis]
                region[other], region[other + 2] = span
                if any(overlap(boxes[third], tuple(region)) for third in names if third not in (first, second)):
                    continue
                widest = max(widest, gap)
                if gap > CHANNEL_LIMIT + 1e-6:
                    faults.append(f"channel between {first} and {second} is {gap:.2f} um wide")
    figures.append(("widest_channel_um", f"{widest:.2f}"))

# pins
die_width = die[2] - die[0]
die_height = die[3] - die[1]
unplaced_pins = [name for name, (_, point) in pins.items() if point is None]
if unplaced_pins:
    faults.append(f"{len(unplaced_pins)} pins are not placed, first {unplaced_pins[0]}")
high_pins = [name for name, (layer, _) in pins.items() if layer_number(layer) > target["top_layer"]]
if high_pins:
    faults.append(f"{len(high_pins)} pins above M{target['top_layer']}, first {high_pins[0]}")
for pattern, side in target["sides"]:
    group = {name: point for name, (_, point) in pins.items() if point and fnmatch(name, pattern)}
    if not group:
        faults.append(f"no pin matches {pattern}")
        continue
    wrong = [name for name, point in group.items() if side_of(point, die) != side]
    if wrong:
        faults.append(f"{len(wrong)} of {len(group)} {pattern} pins are off the {side} edge, "
                      f"first {wrong[0]} ({side_of(group[wrong[0]], die)})")
for pattern in target.get("mid_edge", []):
    group = [point for name, (_, point) in pins.items() if point and fnmatch(name, pattern)]
    if not group:
        continue
    side = dict(target["sides"])[pattern]
    along = 0 if side in ("north", "south") else 1
    length = die_width if along == 0 else die_height
    middle = (min(p[along] for p in group) + max(p[along] for p in group)) / 2
    offset = middle - (die[along] + die[along + 2]) / 2
    figures.append((f"{pattern.rstrip('*_')}_mid_edge_offset_um", f"{offset:.1f}"))
    if abs(offset) > MID_EDGE_TOLERANCE * length:
        faults.append(f"{pattern} pins are centred {offset:.1f} um from the middle of the {side} edge")
for pattern, half in target.get("halves", []):
    group = [point for name, (_, point) in pins.items() if point and fnmatch(name, pattern)]
    centre_x = (die[0] + die[2]) / 2
    wrong = [p for p in group if (p[0] < centre_x) != (half == "west")]
    if wrong:
        faults.append(f"{len(wrong)} {pattern} pins lie outside the {half} half")

# chains
try:
    modules = read_modules(options.netlist)
    lines, chain_faults, table, chained = trace_design(modules[options.level], modules, target.get("owners", []))
    faults += chain_faults
    figures.append(("chains", len(table)))
    figures.append(("chained_flops", chained))
    if len(table) != target["chains"]:
        faults.append(f"{len(table)} chains, the plan has {target['chains']}")
except (NetlistError, OSError, KeyError) as error:
    faults.append(f"the chains cannot be traced: {error}")

finish()
