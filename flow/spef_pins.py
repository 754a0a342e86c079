#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_pins.py : moves pins of an extracted SPEF onto the cells that took
#                their place
# ---------------------------------------------------------------------------
#
# An ECO that puts a buffer in front of a cell's input leaves the routed
# wire of the input's net unchanged, and the buffer's input stands where the
# cell's input stood. The net's extracted parasitics therefore still hold,
# with the cell's pin renamed to the buffer's. OpenROAD drops the
# parasitics of any net whose pins change, so the ECO writes the renames
# here and reads the renamed file again.
#
# A net whose wire the ECO rebuilds is instead dropped from the file, with
# the coupling capacitances that other nets have to it, so that it keeps the
# parasitics estimated before the file is read.
#
# Usage: spef_pins.py IN.spef MAP OUT.spef
#   MAP has one line per pin: old_instance old_pin new_instance new_pin
#   new_master, or per dropped net: drop net_name,
#   instance names as the database gives them. Names are compared without
#   their escapes, which the SPEF puts before dots and brackets and the
#   database before brackets alone.
#
# Fails if a mapped instance is not in the file's name map or a mapped pin
# is never seen, so that a rename that did nothing cannot pass.

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_pins.py IN.spef MAP OUT.spef")
    source, map_file, target = sys.argv[1:]

    renames = {}
    drops = set()
    with open(map_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and fields[0] == "drop":
                drops.add(fields[1].replace("\\", ""))
                continue
            if len(fields) != 5:
                sys.exit(f"spef_pins: {map_file}:{number}: expected five fields")
            renames[fields[0].replace("\\", "")] = tuple(fields[1:])

    with open(source) as handle:
        text = handle.read()

    map_start = text.find("*NAME_MAP")
    map_end = text.find("\n*PORTS")
    if map_end < 0:
        map_end = text.find("\n*D_NET")
    if map_start < 0 or map_end < 0:
        sys.exit("spef_pins: no name map in " + source)

    replacements = {}
    masters = {}
    dropped = set()
    for line in text[map_start:map_end].splitlines()[1:]:
        fields = line.split(None, 1)
        name = fields[1].strip().replace("\\", "") if len(fields) == 2 else None
        if name in drops:
            dropped.add(fields[0])
        if name in renames:
            old_pin, new_instance, new_pin, new_master = renames[name]
            replacements[f"{fields[0]}:{old_pin}"] = f"{new_instance}:{new_pin}"
            masters[f"{new_instance}:{new_pin}"] = new_master
    missing = len(renames) - len(replacements)
    if missing:
        sys.exit(f"spef_pins: {missing} mapped instances not in the name map")
    if len(dropped) != len(drops):
        sys.exit(f"spef_pins: {len(drops) - len(dropped)} dropped nets not in the name map")

    body = text[map_end:]
    if dropped:
        kept = []
        skipping = False
        removed = 0
        for line in body.split("\n"):
            fields = line.split()
            if line.startswith("*D_NET "):
                skipping = fields[1] in dropped
                removed += skipping
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if len(fields) == 4 and any(field.split(":")[0] in dropped for field in fields[1:3]):
                continue
            kept.append(line)
        if removed != len(dropped):
            sys.exit(f"spef_pins: {len(dropped) - removed} dropped nets have no D_NET section")
        body = "\n".join(kept)

    seen = set()

    def swap(match):
        token = match.group(0)
        new = replacements.get(token)
        if new is None:
            return token
        seen.add(token)
        return new

    body = re.sub(r"\*\d+:\w+", swap, body)
    # The connection line names the pin's cell, which is now the new one
    body = re.sub(r"^(\*I (\S+) I \*D )\S+",
                  lambda match: match.group(1) + masters.get(match.group(2), match.group(0)[len(match.group(1)):]),
                  body, flags=re.MULTILINE)
    if len(seen) != len(replacements):
        sys.exit(f"spef_pins: {len(replacements) - len(seen)} mapped pins not found")

    with open(target, "w") as handle:
        handle.write(text[:map_end])
        handle.write(body)
    print(f"spef_pins: {len(seen)} pins renamed, {len(dropped)} nets dropped")


if __name__ == "__main__":
    main()
