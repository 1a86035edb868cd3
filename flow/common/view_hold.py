#!/usr/bin/env python3
"""Hold checks of a partition's timing view without its input pins' inner wires.

usage: view_hold.py spef IN OUT            the SPEF without the nets of the input ports but clk
       view_hold.py merge VIEW HOLD OUT    VIEW with each input pin's hold checks taken from HOLD

A view gives each input pin its whole inner net as one capacitance, which slows the top's
driver, and its hold check also carries that net's wire delay, so the top reads more hold
slack than flat timing where the net is long (5.8 ps on cfg_wdata[2] at SS). Hold checks
written with those nets ideal leave the wire delay out, which the slower driver never
makes up.
"""
import re
import sys
from pathlib import Path


def drop_input_nets(source, target):
    parts = Path(source).read_text().split("\n*D_NET")
    kept = [parts[0]]
    for net in parts[1:]:
        inputs = re.findall(r"^\*P (\S+) I\b", net, re.M)
        if inputs and "clk" not in inputs:
            continue
        kept.append("*D_NET" + net)
    dropped = len(parts) - len(kept)
    if not dropped:
        raise SystemExit(f"{source}: no input port net")
    Path(target).write_text("\n".join(kept))
    print(f"{dropped} input port nets left ideal")


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def pins(text):
    found = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        found[match.group(1)] = (match.start(), group_end(text, match.start()))
    return found


def hold_groups(text, start, end):
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        begin = start + match.start()
        finish = group_end(text, begin)
        if re.search(r"timing_type : hold_(rising|falling);", text[begin:finish]):
            groups.append((begin, finish))
    return groups


def merge(view, hold, target):
    text = Path(view).read_text()
    other = Path(hold).read_text()
    other_pins = pins(other)
    edits = []
    for name, (start, end) in pins(text).items():
        if not re.search(r"direction : input;", text[start:end]):
            continue
        mine = hold_groups(text, start, end)
        if not mine:
            continue
        if name not in other_pins:
            raise SystemExit(f"{hold}: no pin {name}")
        theirs = hold_groups(other, *other_pins[name])
        if len(theirs) != len(mine):
            raise SystemExit(f"{name}: {len(mine)} hold checks in {view}, {len(theirs)} in {hold}")
        edits += [(begin, finish, other[a:b]) for (begin, finish), (a, b) in zip(mine, theirs)]
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]
    Path(target).write_text(text)
    print(f"{len(edits)} hold checks taken from {hold}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "spef":
        drop_input_nets(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "merge":
        merge(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        print(__doc__)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
