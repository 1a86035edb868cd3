#!/usr/bin/env python3
"""Standard-cell area of a layout by what put each cell there, against its synthesized netlist.

usage: area_by_cause.py NETLIST DEF LEF..
"""
import re
import sys
from collections import defaultdict

# Names the flow gives to the cells it adds
ADDED = [
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$")),
    ("repair remaps", re.compile(r"remap\d+$")),
    ("port buffers", re.compile(r"(input|output|port_buffer)\d+$")),
    ("clock tree", re.compile(r"(clkbuf|clkload|cts|delaybuf)")),
    ("taps and row ends", re.compile(r"(TAP_|PHY_EDGE_ROW)")),
]


def lef_sizes(paths):
    sizes, classes, name = {}, {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "CLASS" and name:
                classes[name] = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def netlist_masters(path):
    masters = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", open(path).read(), re.M):
        cell, instance = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        masters[instance.lstrip("\\")] = cell
    return masters


def def_components(path):
    text = open(path).read()
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)", block, re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sizes, classes = lef_sizes(sys.argv[3:])
    synthesized = netlist_masters(sys.argv[1])
    rows = defaultdict(lambda: [0, 0.0])
    unread = []
    for name, master in def_components(sys.argv[2]):
        if master not in sizes:
            unread.append(master)
            continue
        if classes.get(master) == "BLOCK" or re.match(r"(FILLER|DECAP)", master):
            continue
        area = sizes[master]
        if name in synthesized:
            before = synthesized[name]
            if before not in sizes:
                unread.append(before)
                continue
            rows["synthesized cells, as synthesized"][0] += 1
            rows["synthesized cells, as synthesized"][1] += sizes[before]
            if master != before:
                kind = "scan flops" if master.startswith("SDF") and before.startswith("DFF") \
                    else "resized cells"
                rows[kind + ", growth"][0] += 1
                rows[kind + ", growth"][1] += area - sizes[before]
            continue
        for kind, pattern in ADDED:
            if pattern.match(name):
                break
        else:
            kind = "other added cells"
        rows[kind][0] += 1
        rows[kind][1] += area
    if unread:
        sys.exit(f"masters without a LEF size: {sorted(set(unread))[:5]}")
    total = sum(area for _, area in rows.values())
    for kind, (count, area) in sorted(rows.items()):
        print(f"{kind:40s} {count:7d} {area:10.1f}")
    print(f"{'standard-cell area in all':40s} {'':7s} {total:10.1f}")


if __name__ == "__main__":
    main()
