#!/usr/bin/env python3
"""Wire of the ECO's rerouted nets in the channel between the slice rows of a routed top DEF.

    eco_channel.py DEF NETS_ROUTED [SLICE_HEIGHT_UM [HOT_X0_UM HOT_X1_UM]]

The channel runs from the top edge of u_slice0 to the bottom edge of u_slice2; HOT_X0 to HOT_X1
is the stretch of it that carries the global-route overflow.
"""
import re
import sys


def placement(text, instance):
    match = re.search(r"\n\s*- %s \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(instance), text)
    if not match:
        sys.exit(f"eco_channel: {instance} is not placed in the DEF")
    return int(match.group(1)), int(match.group(2))


def main():
    if len(sys.argv) not in (3, 4, 6):
        sys.exit(__doc__)
    def_path, list_path = sys.argv[1:3]
    height = float(sys.argv[3]) if len(sys.argv) > 3 else 52.92
    hot = (float(sys.argv[4]), float(sys.argv[5])) if len(sys.argv) == 6 else (135.0, 148.0)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wanted = {line.strip() for line in open(list_path) if line.strip()}
    bottom = placement(text, "u_slice0")[1] + round(height * units)
    top = placement(text, "u_slice2")[1]
    if top <= bottom:
        sys.exit("eco_channel: u_slice2 does not stand above u_slice0")
    hot_x0, hot_x1 = (round(value * units) for value in hot)

    section = text[text.index("\nNETS "):text.index("END NETS")]
    found = 0
    nets = hot_nets = 0
    length = hot_length = 0
    segment = re.compile(r"(?:NEW|ROUTED)\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in wanted:
            continue
        found += 1
        inside = inside_hot = 0
        for match in segment.finditer(entry):
            x0, y0 = int(match.group(1)), int(match.group(2))
            x1 = x0 if match.group(3) == "*" else int(match.group(3))
            y1 = y0 if match.group(4) == "*" else int(match.group(4))
            if y0 == y1:
                if bottom <= y0 <= top:
                    inside += abs(x1 - x0)
                    low, high = sorted((x0, x1))
                    inside_hot += max(0, min(high, hot_x1) - max(low, hot_x0))
            else:
                low, high = sorted((y0, y1))
                overlap = max(0, min(high, top) - max(low, bottom))
                inside += overlap
                if hot_x0 <= x0 <= hot_x1:
                    inside_hot += overlap
        if inside:
            nets += 1
            length += inside
        if inside_hot:
            hot_nets += 1
            hot_length += inside_hot
    if found != len(wanted):
        sys.exit(f"eco_channel: {len(wanted) - found} of {len(wanted)} listed nets are not in the DEF")
    print(f"eco_channel: {found} nets; {nets} run in the channel at y = {bottom / units:.2f} to {top / units:.2f} um, "
          f"{length / units:.0f} um; {hot_nets} in x = {hot[0]:g} to {hot[1]:g} um, {hot_length / units:.0f} um")


if __name__ == "__main__":
    main()
