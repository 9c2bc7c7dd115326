# SLVT share of rdm

import argparse
import os
import sys

import openroad


# Print a progress line
def say(message):
    print(f"check_slvt: {message}", flush=True)


# Read the options
parser = argparse.ArgumentParser(description="Hold the SLVT share of standard cells to its limit.")
parser.add_argument("database", help="OpenDB database (.odb)")
parser.add_argument("--limit", type=float, default=35.0, help="most SLVT cells in percent (35)")
arguments = parser.parse_args()

passed = False
try:
    # Load the database
    if not os.path.isfile(arguments.database):
        raise RuntimeError(f"{arguments.database} is missing")
    say(f"reading {arguments.database}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{arguments.database} holds no block")

    # Sort the instances
    # Decap cells are CORE SPACER in the kit's LEF like fill, so the names keep them apart.
    left_out = {"macros": 0, "taps": 0, "fill": 0, "decap": 0}
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = master.getType()
        if master.isBlock():
            left_out["macros"] += 1
        elif kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
            left_out["taps"] += 1
        elif name.startswith("DECAP"):
            left_out["decap"] += 1
        elif kind == "CORE_SPACER" or name.startswith("FILLER"):
            left_out["fill"] += 1
        else:
            cells += 1
            if name.endswith("_SL"):
                slvt += 1
    say(", ".join(f"{count} {group}" for group, count in left_out.items()) + " not counted")
    if cells == 0:
        raise RuntimeError("the block has no standard cell")

    # Judge the share
    share = 100.0 * slvt / cells
    say(f"result, {slvt} of {cells} standard cells are SLVT, {share:.1f}%, at most {arguments.limit:g}% wanted")
    passed = share <= arguments.limit
except Exception as problem:
    say(f"cannot check, {problem}")
    passed = False

print("PASS" if passed else "FAIL", flush=True)
if not passed:
    sys.exit(1)
