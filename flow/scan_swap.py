# Scan flop swap
#
# Run with: openroad -python flow/scan_swap.py

import os
import sys

import odb
import openroad

folder = os.environ["FLOW_DIR"]
kit = os.environ["KIT_DIR"]
design_name = os.environ["DESIGN"]
swaps = dict(pair.split(":") for pair in os.environ["SCAN_SWAP"].split())

# Read the kit and the netlist
tech = openroad.Tech()
tech.readLef(f"{kit}/asap7_tech.lef")
for vt in ("L", "R", "SL"):
    tech.readLef(f"{kit}/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{kit}/fakeram_256x128.lef")
tech.readLef(f"{kit}/fakeram7_128x64.lef")
design = openroad.Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(f"{folder}/synth.v")
design.link(design_name)
block = design.getBlock()
db = design.getDb()
print(f"scan: {len(block.getInsts())} instances read")

# Find the scan enable
scan_enable = block.findNet("scan_en")
if scan_enable is None or block.findBTerm("scan_en") is None:
    print("scan: FAIL, no scan_en port")
    sys.exit(1)


def scan_twin(master):
    """Name the scan master of a plain flop master, keeping its Vt suffix."""
    base, _, suffix = master.getName().partition("_ASAP7_75t_")
    if base not in swaps:
        return None
    return db.findMaster(f"{swaps[base]}_ASAP7_75t_{suffix}")


# Swap every flop that has a scan twin
swapped = 0
kept = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    twin = scan_twin(master)
    if twin is None:
        if master.isSequential():
            kept[master.getName()] = kept.get(master.getName(), 0) + 1
        continue

    # Note the nets of the old flop
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    name = inst.getName()
    odb.dbInst_destroy(inst)

    # Build the twin in its place
    scan_inst = odb.dbInst_create(block, twin, name)
    for pin in ("CLK", "D"):
        scan_inst.findITerm(pin).connect(nets[pin])
    output = nets.get("QN")
    if output is None:
        output = odb.dbNet_create(block, f"{name}_scan_qn")
    scan_inst.findITerm("QN").connect(output)
    scan_inst.findITerm("SE").connect(scan_enable)

    # SI takes the flop's own QN until the chains are stitched after placement.
    # The placeholder net stays inside the cell, so it does not pull placement.
    scan_inst.findITerm("SI").connect(output)
    swapped += 1

print(f"scan: {swapped} flops swapped to scan twins")
for name, count in sorted(kept.items()):
    print(f"scan: {count} {name} kept without a twin")

# Write the database and netlist
design.writeDb(f"{folder}/scan.odb")
design.evalTclString(f"write_verilog {folder}/scan.v")
print(f"scan: wrote {folder}/scan.odb")
