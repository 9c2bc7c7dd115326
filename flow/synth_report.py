#!/usr/bin/env python3
# Synthesis cell count

import json
import os
import re
import sys

folder = os.environ.get("FLOW_DIR", "build/flow")
limit = float(os.environ.get("SLVT_LIMIT_PCT", "35"))

# Read the statistics of the top
with open(os.path.join(folder, "synth_stat.json")) as handle:
    text = handle.read()
stat = json.loads(text[text.index("{"):])
top = stat["modules"][f"\\{os.environ.get('DESIGN', 'rdm')}"]
counts = top["num_cells_by_type"]

# Sort cells into kinds
kinds = {"flops": 0, "clock gates": 0, "ties": 0, "buffers": 0, "logic": 0, "macros": 0}
flavours = {"L": 0, "R": 0, "SL": 0}
for cell, number in counts.items():
    if cell.startswith("fake"):
        kinds["macros"] += number
        continue
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        kinds["flops"] += number
    elif cell.startswith("ICG"):
        kinds["clock gates"] += number
    elif cell.startswith("TIE"):
        kinds["ties"] += number
    elif re.match(r"(BUF|HB)", cell):
        kinds["buffers"] += number
    else:
        kinds["logic"] += number
    flavour = cell.rsplit("_", 1)[-1]
    flavours[flavour] = flavours.get(flavour, 0) + number

cells = sum(number for kind, number in kinds.items() if kind != "macros")
macro_area = 0.0
for cell, number in counts.items():
    if cell.startswith("fake"):
        macro_area += number * {"fakeram_256x128": 16.72 * 84.0, "fakeram7_128x64": 16.72 * 21.6}[cell]
total_area = float(top.get("area", 0.0))
cell_area = total_area - macro_area
slvt_pct = 100.0 * flavours.get("SL", 0) / cells if cells else 0.0

# Write the report
lines = [f"Synthesis of {os.environ.get('DESIGN', 'rdm')} at SS, {os.environ.get('SYNTH_PERIOD_PS', '943')} ps",
         f"standard cells       {cells:8d}"]
lines += [f"  {kind:18s} {number:8d}" for kind, number in kinds.items() if kind != "macros"]
lines += [f"macros               {kinds['macros']:8d}",
          f"cell area um2        {cell_area:10.1f}",
          f"macro area um2       {macro_area:10.1f}",
          "Vt share of cells    " + ", ".join(f"{name}VT {100.0 * number / max(cells, 1):.1f}%"
                                          for name, number in flavours.items())]
report = "\n".join(lines) + "\n"
with open(os.path.join(folder, "synth_cells.txt"), "w") as handle:
    handle.write(report)
with open(os.path.join(folder, "synth_area.json"), "w") as handle:
    json.dump({"cells": cells, "flops": kinds["flops"], "cell_area_um2": cell_area,
               "macro_area_um2": macro_area, "slvt_pct": slvt_pct}, handle, indent=1)
print(report, end="")

# Hold the SLVT share
if slvt_pct > limit:
    print(f"synth: FAIL, SLVT is {slvt_pct:.1f}% of cells, above {limit:.0f}%")
    sys.exit(1)
