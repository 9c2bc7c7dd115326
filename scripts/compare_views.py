# Comparison of the views with the database

import argparse
import os
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
FIGURES = ["setup", "hold", "output_max", "output_min"]


# Print a progress line
def say(message):
    print(f"check_views_compare: {message}", flush=True)


# Read a file of facts, one a line, the value last
def read_facts(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    facts = {}
    for line in open(path):
        words = line.split()
        if words:
            facts[" ".join(words[:-1])] = words[-1]
    return facts


# Pick the facts whose key starts with a word
def picked(facts, words):
    return {key: value for key, value in facts.items() if key.split()[0] in words}


# Read the options
parser = argparse.ArgumentParser(description="Compare the views' facts with the database's, and the Liberty's port timing with the netlist's.")
parser.add_argument("folder", help="work folder of the view check")
arguments = parser.parse_args()

problems = []
try:
    reference = read_facts(os.path.join(arguments.folder, "reference.txt"))
    instances = reference["instances"]

    # Compare the abstract and each Liberty view with the database
    for corner in CORNERS:
        model = read_facts(os.path.join(arguments.folder, f"model_{corner}.txt"))
        for kind, words in (("LEF", ["size", "pins", "straps"]), (f"rdm_{corner}.lib", ["port"])):
            expected, found = picked(reference, words), picked(model, words)
            wrong = sorted(key for key in expected.keys() | found.keys() if expected.get(key) != found.get(key))
            for key in wrong[:10]:
                problems.append(f"{kind}: {key} is {found.get(key, 'absent')}, the database has {expected.get(key, 'none')}")
            say(f"{kind} at {corner}: {len(expected) - len(wrong)} of {len(expected)} facts agree with the database")
        if model.get("obstructions") != "M1,M2,M3,M4,M5,M6,M7":
            problems.append(f"LEF: obstructions on {model.get('obstructions')}, not on M1 to M7")

    # Check the netlist with supply pins
    supply = read_facts(os.path.join(arguments.folder, "supply.txt"))
    if supply["instances"] != instances:
        problems.append(f"rdm_pg.v: {supply['instances']} instances, the database has {instances}")
    for net in ("VDD", "VSS"):
        if supply[f"supply_pins {net}"] != instances:
            problems.append(f"rdm_pg.v: {supply[f'supply_pins {net}']} supply pins on {net} for {instances} instances")
    for where in ("other", "none"):
        if supply[f"supply_pins {where}"] != "0":
            problems.append(f"rdm_pg.v: {supply[f'supply_pins {where}']} supply pins on {where} net")
    say(f"rdm_pg.v: {supply['instances']} instances, {supply['supply_pins VDD']} on VDD and {supply['supply_pins VSS']} on VSS")

    # Check the netlist, parasitics and constraints as OpenSTA read them
    netlists = {}
    for mode in MODES:
        for corner in CORNERS:
            facts = read_facts(os.path.join(arguments.folder, f"netlist_{mode}_{corner}.txt"))
            netlists[mode, corner] = facts
            if facts["instances"] != instances:
                problems.append(f"rdm.v: {facts['instances']} instances, the database has {instances}")
            for key in ("unknown_cells", "spef_warnings", "unannotated_loaded", "sdc_warnings", "setup_problems"):
                if facts[key] != "0":
                    problems.append(f"{mode} at {corner}: {key.replace('_', ' ')} {facts[key]}")
            say(f"{mode} at {corner}: setup slack {facts['setup_slack']} ps, hold slack {facts['hold_slack']} ps")

    # Tabulate the port timing of the model against the netlist
    lines = []
    for corner in CORNERS:
        model = read_facts(os.path.join(arguments.folder, f"model_{corner}.txt"))
        flat = netlists["func", corner]
        lines.append(f"Port timing in func at {corner} (ps, model less netlist)")
        lines.append(f"{'port':18} {'figure':11} {'model':>8} {'netlist':>8} {'difference':>10}")
        for key in picked(flat, FIGURES):
            figure, port = key.split()
            if key not in model:
                problems.append(f"rdm_{corner}.lib: no {figure} figure for {port}")
                continue
            difference = float(model[key]) - float(flat[key])
            lines.append(f"{port:18} {figure:11} {float(model[key]):8.1f} {float(flat[key]):8.1f} {difference:10.1f}")
        lines.append("")
    with open(os.path.join(arguments.folder, "port_timing.txt"), "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {arguments.folder}/port_timing.txt")
except (RuntimeError, KeyError) as error:
    problems.append(f"cannot compare: {error}")

for problem in problems:
    say(f"FAIL, {problem}")
sys.exit(1 if problems else 0)
