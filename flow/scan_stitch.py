# Scan chain stitching by placement
#
# Run with: openroad -python flow/scan_stitch.py

import math
import os
import sys

import odb
import openroad

folder = os.environ["FLOW_DIR"]
design_name = os.environ["DESIGN"]
chain_limit = int(os.environ["SCAN_CHAIN_LIMIT"])
fabric_clock = os.environ.get("SCAN_FABRIC_CLOCK", "hclk")
buffer_master_name = "BUFx2_ASAP7_75t_R"

# Read the placed design
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{folder}/placed.odb")
block = design.getBlock()
db = design.getDb()
buffer_master = db.findMaster(buffer_master_name)
print(f"stitch: {len(block.getInsts())} instances read")


def clock_root(net, depth=0):
    """Follow a clock net back through buffers, inverters and clock gates to its port."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            return clock_root(inst.findITerm("CLK").getNet(), depth + 1)
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) == 1:
            return clock_root(inputs[0].getNet(), depth + 1)
    return None


# Sort the scan flops by clock domain
domains = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    root = clock_root(inst.findITerm("CLK").getNet())
    if root is None:
        print(f"stitch: FAIL, no clock port found for {inst.getName()}")
        sys.exit(1)
    domains.setdefault(root, []).append(inst)
for root, flops in sorted(domains.items()):
    print(f"stitch: {len(flops)} scan flops on {root}")

# Count the chains from the scan ports
chain_count = len([b for b in block.getBTerms() if b.getName().startswith("scan_in")])
if set(domains) != {"clk", fabric_clock}:
    print(f"stitch: FAIL, expected scan flops on clk and {fabric_clock} only")
    sys.exit(1)
core_chains = chain_count - 1
print(f"stitch: {chain_count} chains, {core_chains} on clk and 1 on {fabric_clock}")


def location(inst):
    x, y = inst.getLocation()
    return x, y


def split(items, parts, key):
    """Split items into parts of nearly equal count, in order of key."""
    ordered = sorted(items, key=key)
    bounds = [round(i * len(ordered) / parts) for i in range(parts + 1)]
    return [ordered[bounds[i]:bounds[i + 1]] for i in range(parts)]


def snake(flops):
    """Order flops row by row, alternating direction."""
    rows = {}
    for inst in flops:
        x, y = location(inst)
        rows.setdefault(y, []).append(inst)
    order = []
    for index, y in enumerate(sorted(rows)):
        row = sorted(rows[y], key=lambda inst: location(inst)[0], reverse=bool(index % 2))
        order.extend(row)
    return order


# Cut the core flops into a grid of regions, one chain each
core = block.getCoreArea()
aspect = core.dx() / core.dy()
columns = max(d for d in range(1, core_chains + 1)
              if core_chains % d == 0 and d <= math.sqrt(core_chains * aspect) + 0.5)
rows = core_chains // columns
print(f"stitch: core chains in {columns} columns of {rows} regions")
chains = []
for strip in split(domains["clk"], columns, lambda inst: location(inst)[0]):
    for region in split(strip, rows, lambda inst: location(inst)[1]):
        chains.append(snake(region))
chains.append(snake(domains[fabric_clock]))


def first_sync_stage(inst):
    name = inst.getName()
    return "sync.data_stage" in name


# Keep a synchronizer's first stage off the end of a chain
for order in chains:
    position = len(order) - 1
    while position > 0 and first_sync_stage(order[position]):
        position -= 1
    if position != len(order) - 1:
        order.append(order.pop(position))
        if first_sync_stage(order[-1]):
            print("stitch: FAIL, a chain holds only synchronizer first stages")
            sys.exit(1)

# Check the chain lengths
longest = max(len(order) for order in chains)
if longest > chain_limit:
    print(f"stitch: FAIL, a chain of {longest} flops is over the limit of {chain_limit}")
    sys.exit(1)
print(f"stitch: chains of {min(len(o) for o in chains)} to {longest} flops")


def port_buffer(name, port_net, inside_net, direction):
    """Put a buffer between a scan port and the chain, at the port's pin."""
    bterm = block.findBTerm(port_net.getName())
    found, x, y = bterm.getFirstPinLocation()
    buffer = odb.dbInst_create(block, buffer_master, name)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    if direction == "in":
        buffer.findITerm("A").connect(port_net)
        buffer.findITerm("Y").connect(inside_net)
    else:
        buffer.findITerm("A").connect(inside_net)
        buffer.findITerm("Y").connect(port_net)


def remove_unloaded(inst):
    """Remove a tie or buffer that drives nothing, and a tie that it leaves without loads."""
    master = inst.getMaster().getName()
    if master.startswith("TIE"):
        removed.append(inst.getName())
        odb.dbInst_destroy(inst)
        return
    if not master.startswith("BUF"):
        return

    # Synthesis drives each tied output port through a buffer of its own, all from one tie.
    # Left in place, those buffers keep a long tie net that misses the slew limit (signoff-3).
    source = inst.findITerm("A").getNet()
    removed.append(inst.getName())
    odb.dbInst_destroy(inst)
    if source is None or source.getBTerms():
        return
    drivers = [term for term in source.getITerms() if term.isOutputSignal()]
    loads = [term for term in source.getITerms() if term.isInputSignal()]
    if not loads and len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIE"):
        removed.append(drivers[0].getInst().getName())
        odb.dbInst_destroy(drivers[0].getInst())
        odb.dbNet_destroy(source)


# Stitch each chain
removed = []
for index, order in enumerate(chains):
    scan_in = block.findNet(f"scan_in[{index}]")
    scan_out = block.findNet(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        print(f"stitch: FAIL, no scan ports for chain {index}")
        sys.exit(1)

    # Free the output port from its tie cell or tied buffer
    for iterm in list(scan_out.getITerms()):
        inst = iterm.getInst()
        iterm.disconnect()
        if all(term.getNet() is None for term in inst.getITerms() if term.isOutputSignal()):
            remove_unloaded(inst)

    # Feed the first flop from the input port
    head = odb.dbNet_create(block, f"scan_head_{index}")
    port_buffer(f"scan_in_buffer_{index}", scan_in, head, "in")
    previous = head

    # Join each flop's SI to the previous flop's QN
    for inst in order:
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = inst.findITerm("QN").getNet()

    # Drive the output port from the last flop
    port_buffer(f"scan_out_buffer_{index}", scan_out, previous, "out")

print(f"stitch: {sum(len(o) for o in chains)} flops in {len(chains)} chains")
print(f"stitch: {len(removed)} tie and buffer cells left without loads removed")

# Record the chains for the shift simulation
with open(f"{folder}/scan_chains.txt", "w") as handle:
    for index, order in enumerate(chains):
        handle.write(f"chain {index} {len(order)}\n")
        for inst in order:
            handle.write(f"{inst.getName()}\n")

design.writeDb(f"{folder}/stitched.odb")
print(f"stitch: wrote {folder}/stitched.odb")
