import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUTPUT_FOLDER")
output = Path(sys.argv[1])
library_folder = output / "lib"
library_folder.mkdir(parents=True, exist_ok=True)
kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"

# slow-corner libraries of every flavour; the functions do not differ by corner
libraries = []
for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
    for flavour in ("RVT", "LVT", "SLVT"):
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*"))
        if not found:
            sys.exit(f"no {group} {flavour} library in {kit}")
        source = found[0]
        target = library_folder / source.name.removesuffix(".gz")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as text:
            target.write_text(text.read())
        libraries.append(target)

# combinational cells and flops from their functions
cells = output / "asap7_cells.v"
script = f"read_liberty -ignore_miss_func {' '.join(str(p) for p in libraries)}; write_verilog -noattr {cells}"
subprocess.run(["yosys", "-q", "-p", script], check=True)
modules = set(re.findall(r"^module (\S+?)\s*\(", cells.read_text(), re.M))

# clock gates have no function in Liberty, so their latch is written here
gates = []
for library in libraries:
    gates += re.findall(r"cell \((ICG\w+)\)", library.read_text())
with cells.open("a") as out:
    for gate in gates:
        out.write(ICG_MODEL.format(name=gate))
modules.update(gates)

# physical cells (taps, fillers, decaps) have no logic, and appear in netlists with no pins
lef_folder = kit.parent.parent / "lef"
physical = []
for flavour in ("R", "L", "SL"):
    lef = lef_folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
    physical += re.findall(r"^MACRO ((?:DECAP|FILLER|TAPCELL)\S*)", lef.read_text(), re.M)
with cells.open("a") as out:
    for name in physical:
        out.write(f"module {name} ();\nendmodule\n")
modules.update(physical)

for needed in ("SDFHx1_ASAP7_75t_R", "SDFLx1_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_R",
               "BUFx2_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"):
    if needed not in modules:
        sys.exit(f"cell model {needed} is missing from {cells}")
print(f"{len(modules)} cell models in {cells}")
