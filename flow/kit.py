#!/usr/bin/env python3
# Seven-layer ASAP7 kit set-up

import argparse
import gzip
import os
import re
import shutil
import sys

REMOVED = ("M8", "M9", "V7", "V8")
REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

VT_FLAVOURS = ("L", "R", "SL")
CORNERS = ("SS", "TT", "FF")
LIBERTY_GROUPS = (
    ("AO", "211120", True),
    ("INVBUF", "220122", True),
    ("OA", "211120", True),
    ("SEQ", "220123", False),
    ("SIMPLE", "211120", True),
)
MACROS = ("fakeram_256x128", "fakeram7_128x64")


def layer_of(line):
    match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    return match.group(1) if match else None


def strip_lef(text):
    """Drop the removed layers, every via or via rule that draws on them, and their pin and obstruction shapes."""
    lines = text.splitlines(keepends=True)
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        block = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", line)

        # Skip a whole top-level block that is or uses a removed layer
        if block and not line.startswith((" ", "\t")):
            name = block.group(2)
            end = index + 1
            while end < len(lines) and not re.match(r"END\s+" + re.escape(name) + r"\b", lines[end]):
                end += 1
            body = lines[index:end + 1]
            uses_removed = any(layer_of(part) in REMOVED for part in body)
            if (block.group(1) == "LAYER" and name in REMOVED) or (block.group(1) != "LAYER" and uses_removed):
                index = end + 1
                continue
            kept.extend(body)
            index = end + 1
            continue

        # Skip shapes drawn on a removed layer inside a macro
        if layer_of(line) in REMOVED:
            index += 1
            while index < len(lines) and not re.match(r"\s*(LAYER|END)\b", lines[index]):
                index += 1
            continue

        kept.append(line)
        index += 1
    return "".join(kept)


def strip_layer_map(text):
    """Drop the removed layers from a KLayout technology file's layer maps, symbols and connections."""
    def keep_entry(entry):
        name = entry.strip("'").split(":")[0].strip().split(".")[0]
        return name not in REMOVED

    def rewrite_map(match):
        entries = [entry for entry in match.group(1).split(";") if entry]
        return "layer_map(" + ";".join(entry for entry in entries if keep_entry(entry)) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", rewrite_map, text)
    lines = text.splitlines(keepends=True)
    return "".join(line for line in lines
                   if not (re.search(r"<(connection|symbols)>", line) and REMOVED_WORD.search(line)))


def leftovers(path):
    """Return the lines of a LEF or layer map that still name a removed layer."""
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#")[0] if path.endswith(".lef") else line
            if path.endswith(".tcl"):
                hit = REMOVED_WORD.search(code.split("#")[0])
            elif path.endswith(".lef"):
                hit = layer_of(code) in REMOVED or re.match(r"\s*(LAYER|VIA|VIARULE)\s+(M8|M9|V7|V8)\b", code)
            else:
                hit = REMOVED_WORD.search(code)
            if hit:
                found.append(f"{path}:{number}: {line.strip()[:80]}")
    return found


def check(folder):
    print(f"kit: checking {folder} for {', '.join(REMOVED)}")
    names = sorted(name for name in os.listdir(folder) if name.endswith((".lef", ".lyt", ".tcl")))
    if not names:
        print("kit: FAIL, no LEF or layer map to check")
        return 1
    found = []
    for name in names:
        found += leftovers(os.path.join(folder, name))
    for line in found[:20]:
        print(line)
    if found:
        print(f"kit: FAIL, {len(found)} lines still name a removed layer in {len(names)} files")
        return 1
    print(f"kit: pass, {len(names)} files hold no {', '.join(REMOVED)}")
    return 0


def copy_liberty(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as read, open(target, "w") as write:
        shutil.copyfileobj(read, write)


def build(folder):
    os.makedirs(folder, exist_ok=True)

    # Strip the technology LEF
    tech = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
    with open(tech) as handle:
        text = handle.read()
    with open(os.path.join(folder, "asap7_tech.lef"), "w") as handle:
        handle.write(strip_lef(text))
    print(f"kit: technology LEF without {', '.join(REMOVED)}")

    # Copy cell and macro LEFs
    lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_FLAVOURS] + [f"{name}.lef" for name in MACROS]
    for name in lefs:
        with open(os.path.join(PLATFORM, "lef", name)) as handle:
            text = handle.read()
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(strip_lef(text))
    print(f"kit: {len(lefs)} cell and macro LEFs")

    # Unpack Liberty views
    count = 0
    for vt in VT_FLAVOURS:
        for corner in CORNERS:
            for group, stamp, packed in LIBERTY_GROUPS:
                name = f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{stamp}.lib"
                copy_liberty(os.path.join(PLATFORM, "lib", "NLDM", name + (".gz" if packed else "")),
                             os.path.join(folder, name))
                count += 1
    for name in MACROS:
        shutil.copyfile(os.path.join(PLATFORM, "lib", "NLDM", f"{name}.lib"), os.path.join(folder, f"{name}.lib"))
        count += 1
    print(f"kit: {count} Liberty files")

    # Strip the layer map
    with open(os.path.join(PLATFORM, "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    with open(os.path.join(folder, "asap7.lyt"), "w") as handle:
        handle.write(strip_layer_map(text))
    print("kit: layer map")

    # Drop the removed vias from the wire resistance settings
    with open(os.path.join(PLATFORM, "setRC.tcl")) as handle:
        lines = handle.readlines()
    with open(os.path.join(folder, "setRC.tcl"), "w") as handle:
        handle.writelines(line for line in lines if not REMOVED_WORD.search(line))
    print("kit: wire resistance settings")

    return check(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run-time kit folder")
    parser.add_argument("--check", action="store_true", help="only check a folder")
    arguments = parser.parse_args()
    sys.exit(check(arguments.folder) if arguments.check else build(arguments.folder))


if __name__ == "__main__":
    main()
