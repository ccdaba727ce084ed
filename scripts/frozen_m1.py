#!/usr/bin/env python3
"""Holds a metal-only revision's M1 and V1 to its start: the same M1 wires and patches, and the
same V1 cuts (VIA12 and the power grid's via1 arrays) of the same type at the same points, in
regular and special wiring alike, whichever nets they belong to. A cut that came or went is named
with whether it lands inside an M1 pin shape of a cell.

usage: frozen_m1.py START.def FINAL.def CELLS.lef...
"""
import re
import sys

# VIA12's M1 landing, from the technology LEF, in DEF units (nm)
LANDING = (9, 11)


def read_pins(paths):
    pins = {}
    sizes = {}
    for path in paths:
        macro = None
        layer = None
        in_pin = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == "PIN":
                in_pin = True
            elif macro and words[0] == "OBS":
                in_pin = False
            elif macro and words[0] == "LAYER":
                layer = words[1]
            elif macro and in_pin and words[0] == "RECT" and layer == "M1":
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                pins[macro].append((x0, y0, x1, y1))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins, sizes


def place(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    ox, oy = origin
    width, height = size
    if orient == "N":
        return (ox + x0, oy + y0, ox + x1, oy + y1)
    if orient == "S":
        return (ox + width - x1, oy + height - y1, ox + width - x0, oy + height - y0)
    if orient == "FN":
        return (ox + width - x1, oy + y0, ox + width - x0, oy + y1)
    if orient == "FS":
        return (ox + x0, oy + height - y1, ox + x1, oy + height - y0)
    raise SystemExit(f"frozen_m1: orientation {orient} is not handled")


def read_def(path):
    text = open(path).read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, (int(x), int(y)), orient)
    wires = set()
    vias = set()
    entries = []
    for start, end in (("\nSPECIALNETS", "\nEND SPECIALNETS"), ("\nNETS", "\nEND NETS")):
        if start in text:
            entries += re.split(r"\n\s*- ", text[text.index(start):text.index(end)])[1:]
    for entry in entries:
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            last = None
            for x, y, tail in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*(RECT\s*\([^)]*\)|\w+)?", statement):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if layer == "M1" and last is not None:
                    wires.add(("M1", last, (x, y)))
                if tail.startswith("RECT") and layer == "M1":
                    wires.add(("M1 rect", (x, y), tail))
                elif tail.startswith("VIA12") or tail.startswith("via1_"):
                    vias.add((tail, x, y))
                last = (x, y)
    return components, wires, vias


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    pins, sizes = read_pins(sys.argv[3:])
    start_components, start_wires, start_vias = read_def(sys.argv[1])
    final_components, final_wires, final_vias = read_def(sys.argv[2])

    shapes = []
    for name, (master, origin, orient) in final_components.items():
        if master not in pins:
            continue
        for rect in pins[master]:
            shapes.append(place(rect, origin, orient, sizes[master]))
    shapes.sort()

    def inside_pin(x, y):
        left, bottom, right, top = x - LANDING[0], y - LANDING[1], x + LANDING[0], y + LANDING[1]
        for x0, y0, x1, y1 in shapes:
            if x0 > left:
                break
            if x0 <= left and right <= x1 and y0 <= bottom and top <= y1:
                return True
        return False

    faults = []
    for wire in sorted(start_wires ^ final_wires, key=str):
        faults.append(f"M1 wire {'removed' if wire in start_wires else 'added'}: {wire}")
    changed = start_vias ^ final_vias
    for via in sorted(changed):
        name, x, y = via
        where = "inside an M1 pin shape" if name == "VIA12" and inside_pin(x, y) else "not inside an M1 pin shape"
        faults.append(f"{name} at ({x / 1000:.3f}, {y / 1000:.3f}) {'removed' if via in start_vias else 'added'}, {where}")
    added = len(final_vias - start_vias)
    removed = len(start_vias - final_vias)
    print(f"frozen_m1: {len(final_wires)} M1 wires, {len(start_wires ^ final_wires)} changed; "
          f"{len(final_vias)} V1 cuts, {added} added and {removed} removed; {len(faults)} faults")
    for fault in faults[:20]:
        print(f"frozen_m1: {fault}")
    if faults or not final_components:
        print("frozen_m1: FAIL")
        return 1
    print("frozen_m1: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
