import sys

# M7 STRAPS AND FEED PITCH
# Centre lines of the first strap of each net, in um, and the cluster grid's pitch in both directions.
FIRST_VSS = 2.08
FIRST_VDD = 2.72
PITCH = 21.6
DIE_WIDTH = 231.5
DIE_HEIGHT = 144.7


def points(first_x):
    result = []
    x = first_x
    while x < DIE_WIDTH - 1.0:
        y = PITCH / 2
        while y < DIE_HEIGHT - 1.0:
            result.append(f'["M7", {x:.2f}, {y:.1f}]')
            y += PITCH
        x += PITCH
    return result


def main():
    print("# Written by scripts/feed_points.py.")
    print("[power]")
    for net, first_x in (("VDD", FIRST_VDD), ("VSS", FIRST_VSS)):
        print(f"sources.{net} = [{', '.join(points(first_x))}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
