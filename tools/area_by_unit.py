#!/usr/bin/env python3
"""Cells, registers, clock gates and area of each kept module, from a synthesis log with
report_cell_usage by module (tools/synth.tcl under KEEP_MODULES). Macros are left out.

usage: area_by_unit.py SYNTH_LOG
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    sections = re.split(r"\n=== (\S+) ===\n", text)
    if len(sections) < 3:
        sys.exit(f"{sys.argv[1]}: no report by module")
    rows = []
    for name, body in zip(sections[1::2], sections[2::2]):
        if "Chip area for" not in body:
            sys.exit(f"{sys.argv[1]}: module {name} has no area line")
        body = body.split("Chip area for")[0]
        cells = registers = gates = 0
        area = register_area = 0.0
        for match in re.finditer(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", body, re.M):
            count, cell_area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            if cell == "cells" or cell.startswith("fakeram"):
                continue
            cells += count
            area += cell_area
            if cell.startswith(("DFF", "SDF")):
                registers += count
                register_area += cell_area
            if cell.startswith("ICG"):
                gates += count
        rows.append((name, cells, registers, gates, area, register_area))

    # The first section is the whole design. Each kept module counts one instance, and the
    # top's own section counts only what lies outside the kept modules.
    print(f"{'module':28s} {'cells':>7s} {'regs':>6s} {'gates':>6s} {'area':>9s} {'reg area':>9s}")
    for index, (name, cells, registers, gates, area, register_area) in enumerate(rows):
        label = "all" if index == 0 else name
        print(f"{label:28s} {cells:7d} {registers:6d} {gates:6d} {area:9.1f} {register_area:9.1f}")


if __name__ == "__main__":
    main()
