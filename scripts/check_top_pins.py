#!/usr/bin/env python3
"""Check the sides of the top's signal pins in a DEF against the floorplan.

usage: check_top_pins.py DEF

Sample streams and the firing strobe stand on the south edge, the beamformer link on the
north edge, and APB, clocks, resets and scan on the west edge. Exits 1 and lists every pin
on the wrong side, or 2 if the DEF cannot be read.
"""
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

SIDES = [
    ("smp*", "south"),
    ("fire", "south"),
    ("bf_*", "north"),
    ("apb_*", "west"),
    ("clk", "west"),
    ("pclk", "west"),
    ("rst_n", "west"),
    ("preset_n", "west"),
    ("scan_*", "west"),
]
EDGE_UM = 1.0


def cannot_run(message):
    print(f"cannot run: {message}")
    print("FAIL")
    sys.exit(2)


def read_pins(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        cannot_run("no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = None if place is None else (int(place.group(1)) / scale, int(place.group(2)) / scale)
    return outline, pins


def side_of(point, outline):
    x, y = point
    distances = {
        "west": abs(x - outline[0]),
        "south": abs(y - outline[1]),
        "east": abs(x - outline[2]),
        "north": abs(y - outline[3]),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] < EDGE_UM else "inside"


def main():
    if len(sys.argv) != 2:
        cannot_run("usage: check_top_pins.py DEF")
    path = Path(sys.argv[1])
    if not path.is_file():
        cannot_run(f"{path} is missing")
    outline, pins = read_pins(path.read_text())
    if not pins:
        cannot_run(f"{path} has no signal pins")

    failures = []
    counts = {}
    for name, point in sorted(pins.items()):
        wanted = next((side for pattern, side in SIDES if fnmatch(name, pattern)), None)
        if wanted is None:
            failures.append(f"pin {name} has no side in the floorplan's rules")
            continue
        if point is None:
            failures.append(f"pin {name} is not placed")
            continue
        side = side_of(point, outline)
        counts[side] = counts.get(side, 0) + 1
        if side != wanted:
            failures.append(f"pin {name} at ({point[0]:.3f}, {point[1]:.3f}) is on the {side} edge, "
                            f"not the {wanted}")

    for side in ("south", "north", "west", "east", "inside"):
        print(f"FIGURE top_pins_{side} {counts.get(side, 0)}")
    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
