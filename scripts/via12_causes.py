#!/usr/bin/env python3
"""Sorts the VIA12 cuts that differ between a metal-only revision and its start by cause.

Each VIA12 (the V1 cut between M1 and M2) that is in one DEF and not in the other, by type and
point, is placed in the M1 pin shape of the cell pin that it lands on, and that pin's net in the
start and in the final layout names the cause:

  kept net      the pin is on a net of the same name in both
  changed net   the pin moved from one net to another (a spare input leaving its tie, or an
                existing pin rewired)
  new net       the pin had no net in the start (a spare cell's output)
  lost net      the pin has no net in the final layout
  no pin        the cut lands in no cell pin (a fault)

It prints a table of cuts added and removed and nets touched for each cause. With --require-none
it fails unless no cut changed.

usage: via12_causes.py [--require-none] [--details] START.def FINAL.def CELLS.lef...
"""
import re
import sys
from collections import defaultdict

CAUSES = ["kept net", "changed net: spare input from its tie", "changed net: other pin",
          "new net: spare output", "new net: other pin", "lost net", "no pin"]


def read_lef_pins(paths):
    """M1 rectangles of each pin of each macro, in nm, and each macro's size."""
    pins = {}
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = defaultdict(list)
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "M1":
                pins[macro][pin].append(tuple(round(float(value) * 1000) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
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
    raise SystemExit(f"via12_causes: orientation {orient} is not handled")


def read_def(path):
    """Components, the net of each cell pin, and the VIA12 cuts with their nets."""
    text = open(path).read()
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, (int(x), int(y)), orient)
    if not components:
        raise SystemExit(f"via12_causes: no components read from {path}")
    pin_net = {}
    vias = {}
    for start, end in (("\nSPECIALNETS", "\nEND SPECIALNETS"), ("\nNETS", "\nEND NETS")):
        if start not in text:
            continue
        section = text[text.index(start):text.index(end)]
        for entry in re.split(r"\n\s*- ", section)[1:]:
            name = entry.split()[0]
            head = re.split(r"\+", entry, maxsplit=1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst != "PIN" and inst != "*":
                    pin_net[(inst, pin)] = name
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", entry)[1:]:
                last = None
                for x, y, tail in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*(RECT\s*\([^)]*\)|\w+)?", statement):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if tail == "VIA12":
                        vias[(tail, x, y)] = name
                    last = (x, y)
    return components, pin_net, vias


def main():
    args = sys.argv[1:]
    require_none = "--require-none" in args
    details = "--details" in args
    args = [arg for arg in args if not arg.startswith("--")]
    if len(args) < 3:
        raise SystemExit(__doc__)
    pins, sizes = read_lef_pins(args[2:])
    start_components, start_nets, start_vias = read_def(args[0])
    final_components, final_nets, final_vias = read_def(args[1])

    # A spare flop that the final layout takes is renamed after its register: it is found in the
    # start by master and place.
    by_place = {(master, origin): inst for inst, (master, origin, orient) in start_components.items()}
    start_name = {}
    for inst, (master, origin, orient) in final_components.items():
        start_name[inst] = inst if inst in start_components else by_place.get((master, origin))

    # Every M1 pin shape of the final layout, sorted by left edge, with its cell and pin.
    shapes = []
    for inst, (master, origin, orient) in final_components.items():
        for pin, rects in pins.get(master, {}).items():
            for rect in rects:
                shapes.append((place(rect, origin, orient, sizes[master]), inst, pin))
    shapes.sort()
    lefts = [shape[0][0] for shape in shapes]

    def pin_at(x, y):
        import bisect
        for index in range(bisect.bisect_right(lefts, x) - 1, -1, -1):
            (x0, y0, x1, y1), inst, pin = shapes[index]
            if x0 < x - 2000:
                break
            if x0 <= x <= x1 and y0 <= y <= y1:
                return inst, pin
        return None

    table = {cause: {"added": 0, "removed": 0, "nets": set()} for cause in CAUSES}
    rows = []
    for key in sorted(set(start_vias) ^ set(final_vias)):
        added = key in final_vias
        net = final_vias[key] if added else start_vias[key]
        found = pin_at(key[1], key[2])
        if found is None:
            cause = "no pin"
        else:
            inst, pin = found
            before = start_nets.get((start_name[inst], pin))
            after = final_nets.get((inst, pin))
            if before is None and after is not None:
                spare = (start_name[inst] or "").startswith("spare_")
                cause = "new net: spare output" if spare else "new net: other pin"
            elif before is not None and after is None:
                cause = "lost net"
            elif before == after:
                cause = "kept net"
            elif re.search(r"spare.*_low_", before or ""):
                cause = "changed net: spare input from its tie"
            else:
                cause = "changed net: other pin"
        row = table[cause]
        row["added" if added else "removed"] += 1
        row["nets"].add(net)
        rows.append((cause, "added" if added else "removed", key[1] / 1000, key[2] / 1000,
                        found[0] if found else "-", found[1] if found else "-", net))

    print(f"{'cause':40s} {'added':>6s} {'removed':>8s} {'nets':>5s}")
    total_added = total_removed = 0
    nets = set()
    for cause in CAUSES:
        row = table[cause]
        total_added += row["added"]
        total_removed += row["removed"]
        nets |= row["nets"]
        print(f"{cause:40s} {row['added']:6d} {row['removed']:8d} {len(row['nets']):5d}")
    print(f"{'all':40s} {total_added:6d} {total_removed:8d} {len(nets):5d}")
    if details:
        for row in rows:
            print("via12_causes: %s %s at (%.3f, %.3f) pin %s/%s net %s" % row)
    if table["no pin"]["added"] or table["no pin"]["removed"]:
        print("via12_causes: FAIL, cuts outside cell pins")
        return 1
    if require_none and (total_added or total_removed):
        print("via12_causes: FAIL, VIA12 cuts changed")
        return 1
    print("via12_causes: PASS" if require_none else "via12_causes: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
