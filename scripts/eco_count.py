#!/usr/bin/env python3
# ============================================================================
# eco_count.py : cells added, removed, resized and moved by an ECO
# ============================================================================
"""Compares the COMPONENTS of two DEF files, the base and the ECO, and fails
when more cells changed than the limit allows."""

import argparse
import re
import sys

# Fill, taps and decap carry no logic, and the ECO places its fill again.
PHYSICAL_ONLY = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+[A-Z]+(?:\s+[^+\s][^+]*)?)*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([NSEW]|F[NSEW]))?")


class CountError(Exception):
    pass


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError("cannot read %s: %s" % (path, error))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CountError("%s has no COMPONENTS section" % path)
    declared = int(section.group(1))
    start_line = text[:section.start(2)].count("\n") + 1
    components = {}
    line = start_line
    for statement in section.group(2).split(";"):
        indent = len(statement) - len(statement.lstrip())
        first = line + statement[:indent].count("\n")
        line += statement.count("\n")
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = COMPONENT.match(statement)
        if not found:
            raise CountError("%s line %d: unparsed component: %s" % (path, first, statement[:100]))
        name, master, options = found.groups()
        placement = PLACEMENT.search(options)
        if placement is None:
            raise CountError("%s line %d: component %s has no placement" % (path, first, name))
        status, x, y, orient = placement.groups()
        if status != "UNPLACED" and x is None:
            raise CountError("%s line %d: unparsed placement of %s: %s" % (path, first, name, statement[:100]))
        if status == "UNPLACED":
            raise CountError("%s line %d: component %s is not placed" % (path, first, name))
        if name in components:
            raise CountError("%s line %d: component %s appears twice" % (path, first, name))
        components[name] = (master, int(x), int(y), orient)
    if len(components) != declared:
        raise CountError("%s: COMPONENTS declares %d, lists %d" % (path, declared, len(components)))
    if not components:
        raise CountError("%s: empty design" % path)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base database")
    parser.add_argument("eco", help="DEF of the ECO database")
    parser.add_argument("--limit", type=int, default=300, help="most cells that may change")
    parser.add_argument("--list", type=int, default=20, help="cells listed of each kind")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except CountError as error:
        print("FAIL eco_count: %s" % error)
        return 1

    def logic(components):
        return {name: value for name, value in components.items() if not PHYSICAL_ONLY.search(value[0])}

    base_logic = logic(base)
    eco_logic = logic(eco)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    resized = []
    moved = []
    for name in sorted(set(base_logic) & set(eco_logic)):
        before, after = base_logic[name], eco_logic[name]
        if before[0] != after[0]:
            resized.append(name)
        if before[1:] != after[1:]:
            moved.append(name)
    changed = len(set(added) | set(removed) | set(resized) | set(moved))

    print("%-10s %8s" % ("cells", "count"))
    print("%-10s %8d" % ("base", len(base_logic)))
    print("%-10s %8d" % ("eco", len(eco_logic)))
    print("%-10s %8d" % ("added", len(added)))
    print("%-10s %8d" % ("removed", len(removed)))
    print("%-10s %8d" % ("resized", len(resized)))
    print("%-10s %8d" % ("moved", len(moved)))
    print("%-10s %8d" % ("changed", changed))
    print("%-10s %8d" % ("limit", args.limit))
    print("physical-only cells (fill, taps, decap): %d in the base, %d in the ECO"
          % (len(base) - len(base_logic), len(eco) - len(eco_logic)))
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:args.list]:
            print("%-8s %s" % (label, name))
        if len(names) > args.list:
            print("%-8s ... %d more" % (label, len(names) - args.list))
    if changed > args.limit:
        print("FAIL eco_count: %d cells changed, more than %d" % (changed, args.limit))
        return 1
    print("PASS eco_count: %d cells changed, at most %d" % (changed, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
