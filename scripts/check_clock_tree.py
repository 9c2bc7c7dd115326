# Clock tree insertion delay and skew of rdm

import argparse
import os
import sys

import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAMS = ["fakeram_256x128", "fakeram7_128x64"]

# List each sink's clock and arrival in ps, one line per sink and clock
MEASURE = r"""
set sinks [all_registers -edge_triggered -clock_pins]
foreach master {%s} {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $cells]} {
        set sinks [concat $sinks [get_pins -of_objects $cells -filter "name == clk"]]
    }
}
set lines {}
foreach pin [lsort -unique $sinks] {
    # A vertex offers no paths until a query has brought its arrivals up to date.
    get_property $pin arrival_max_rise
    set latest {}
    foreach transition {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
            set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            if {![dict exists $latest $clock] || $arrival > [lindex [dict get $latest $clock] 0]} {
                dict set latest $clock [list $arrival $kind]
            }
        }
        $paths finish
    }
    if {![dict size $latest]} {
        lappend lines "- [get_full_name $pin] 0 none"
    }
    dict for {clock found} $latest {
        lappend lines "$clock [get_full_name $pin] [lindex $found 0] [lindex $found 1]"
    }
}
join $lines "\n"
"""


# Print a progress line
def say(message):
    print(f"check_clock_tree: {message}", flush=True)


# Run a Tcl command and stop on its error
def tcl(design, command):
    wrapped = f"if {{[catch {{{command}}} result]}} {{set result \"error: $result\"}} else {{set result}}"
    result = design.evalTclString(wrapped)
    if result.startswith("error: "):
        raise RuntimeError(f"{command.split()[0]} failed, {result[7:]}")
    return result


# Read the options
parser = argparse.ArgumentParser(description="Measure clock arrival at every sink and hold the insertion delay.")
parser.add_argument("database", help="OpenDB database (.odb) after clock tree synthesis")
parser.add_argument("--spef", help="parasitics to read instead of the placement estimate")
parser.add_argument("--limit", type=float, default=350.0, help="most insertion delay in ps (350)")
parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "rdm.sdc"), help="constraints (flow/rdm.sdc)")
parser.add_argument("--mode", default="func", help="constraint mode (func)")
arguments = parser.parse_args()

passed = False
try:
    # Check the inputs
    kit = os.environ.get("KIT_DIR", "build/flow/kit")
    kit = kit if os.path.isabs(kit) else os.path.join(ROOT, kit)
    inputs = [arguments.database, arguments.sdc, os.path.join(kit, "setRC.tcl")]
    for path in inputs + ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")
    os.environ["KIT_DIR"] = kit

    # Load the database and the SS views
    say(f"reading {arguments.database}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{arguments.database} holds no block")
    srams = sum(1 for inst in block.getInsts() if inst.getMaster().getName() in SRAMS)
    if srams == 0:
        raise RuntimeError(f"{arguments.database} holds no {' or '.join(SRAMS)}")
    say(f"{srams} SRAM clock pins among the sinks")
    say("reading the SS views")
    tcl(design, f"source {os.path.join(ROOT, 'flow', 'kit.tcl')}")
    tcl(design, "read_kit_corner SS")
    tcl(design, f"source {os.path.join(kit, 'setRC.tcl')}")

    # Read the constraints with the tree propagated
    say(f"reading {arguments.sdc} in mode {arguments.mode}")
    tcl(design, f"set ::SIGNOFF_MODE {arguments.mode}")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {arguments.sdc}")

    # Load or estimate the parasitics
    # Clock wires are estimated on M5, as flow/cts.tcl estimates them.
    if arguments.spef:
        say(f"reading {arguments.spef}")
        tcl(design, f"read_spef {arguments.spef}")
    else:
        say("estimating parasitics from placement, clock wires on M5")
        tcl(design, "set_wire_rc -clock -layer M5")
        tcl(design, "estimate_parasitics -placement")

    # Measure the sinks
    say("measuring clock arrival at register and SRAM clock pins")
    arrivals = {}
    unclocked = []
    ideal = set()
    for line in tcl(design, MEASURE % " ".join(SRAMS)).splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise RuntimeError(f"unparsed measurement line '{line}'")
        clock, pin, arrival, kind = fields
        if clock == "-":
            unclocked.append(pin)
            continue
        if kind != "prop":
            ideal.add(clock)
        arrivals.setdefault(clock, []).append(float(arrival))
    if unclocked:
        say(f"{len(unclocked)} sinks reached by no clock, such as {unclocked[0]}")
    if ideal:
        raise RuntimeError(f"{', '.join(sorted(ideal))} still ideal, the tree is not propagated")
    if not arrivals:
        raise RuntimeError("no sink is reached by a clock")
    clocks = tcl(design, "lmap clock [all_clocks] {get_property $clock name}").split()
    missing = [name for name in clocks if name not in arrivals]
    if missing:
        raise RuntimeError(f"{', '.join(missing)} reaches no sink")

    # Report each clock
    worst = 0.0
    for clock, values in sorted(arrivals.items()):
        low, high, mean = min(values), max(values), sum(values) / len(values)
        worst = max(worst, high)
        say(f"{clock}: {len(values)} sinks, arrival min {low:.1f} max {high:.1f} mean {mean:.1f} ps, "
            f"skew {high - low:.1f} ps, insertion delay {high:.1f} ps")

    # Judge the insertion delay
    passed = worst <= arguments.limit
    say(f"result, worst insertion delay {worst:.1f} ps, at most {arguments.limit:g} ps wanted")
except Exception as problem:
    say(f"cannot check, {problem}")
    passed = False

print("PASS" if passed else "FAIL", flush=True)
if not passed:
    sys.exit(1)
