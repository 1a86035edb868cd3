#!/usr/bin/env python3
"""Channels between neighbouring partitions in the top's DEF.

usage: check_channels.py TOP_DEF BLOCK_LEF [BLOCK_LEF...]
"""
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_UM = 10.0


class CannotRun(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path.read_text()


def block_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", read(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# Partitions are the instances of a block that has its own description under designs/.
def partitions(def_path, sizes):
    text = read(def_path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CannotRun(f"{def_path}: no UNITS or COMPONENTS")
    units = int(units.group(1))
    found = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        if not (ROOT / "designs" / f"{master}.json").is_file():
            continue
        if master not in sizes:
            raise CannotRun(f"no LEF given for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        found.append((name, left, bottom, left + width, bottom + height))
    unplaced = re.findall(r"^\s*- (\S+) (\S+)(?: \+ UNPLACED)? ;", section.group(1), re.M)
    for name, master in unplaced:
        if (ROOT / "designs" / f"{master}.json").is_file():
            raise CannotRun(f"{name} ({master}) is not placed")
    return found


def check(def_path, lefs):
    parts = sorted(partitions(def_path, block_sizes(lefs)), key=lambda part: part[1])
    if len(parts) < 2:
        raise CannotRun(f"{def_path}: {len(parts)} partition instances, no channel to measure")
    print(f"{len(parts)} partitions: " + ", ".join(f"{p[0]} at x {p[1]:.3f} to {p[3]:.3f}" for p in parts))
    widths = []
    faults = []
    # Neighbours stand side by side in one row, so their spans in y overlap.
    for west, east in zip(parts, parts[1:]):
        if west[2] >= east[4] or east[2] >= west[4]:
            faults.append(f"{west[0]} and {east[0]} do not stand in one row")
            continue
        width = east[1] - west[3]
        widths.append(width)
        print(f"channel {west[0]} | {east[0]}: {width:.3f} um")
        if width < 0:
            faults.append(f"{west[0]} and {east[0]} overlap by {-width:.3f} um")
        elif width > LIMIT_UM:
            faults.append(f"channel {west[0]} | {east[0]} is {width:.3f} um, over {LIMIT_UM:.0f} um")
    if widths:
        print(f"FIGURE channel_max_um {max(widths):.3f}")
        print(f"FIGURE channel_min_um {min(widths):.3f}")
    for fault in faults:
        print(fault)
    return not faults


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        print("FAIL")
        return 2
    try:
        ok = check(argv[1], argv[2:])
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"cannot run: {type(error).__name__}: {error}")
        print("FAIL")
        return 2
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
