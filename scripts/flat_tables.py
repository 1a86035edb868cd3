#!/usr/bin/env python3
"""Tables of flat_paths.py's results, in reStructuredText.

usage: flat_tables.py paths DIR     the recorded paths, flat against each level's sign-off set-up
       flat_tables.py parts DIR     every difference over 2 ps, part by part
       flat_tables.py budgets DIR   the partition's port budgets against the routed top
       flat_tables.py measured BUDGETS.sdc DIR...   the budgets that the routed tops present
       flat_tables.py clocks DIR    clk at each partition, flat and alone
       flat_tables.py pins DIR      every partition pin's worst path, top against flat
"""
import json
import math
import re
import sys
from pathlib import Path

LIMIT_PS = 2.0
# The partition's budgets, from its constraints: half the period on every registered port,
# 150 ps on seq_clk_en, and 0 for hold
PERIODS = {"func": 888.8, "shift": 10000.0}


def short(name, width=44):
    name = re.sub(r"\$_\w+?_(/\w+)$", r"\1", name)
    name = re.sub(r"\$_\w+$", "", name)
    return name if len(name) <= width else "..." + name[-(width - 3):]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def in_part(name):
    return re.match(r"^u_part\d+/", name) is not None


def normal(reading, start, end, side):
    """One reading in parts that both readings share: the top's clocks, the top's data, the
    crossing wire, the partition's share (its view arc, or in flat the same span of the
    partition's own clock tree, cells and check), CRPR, uncertainty and the top's check."""
    data = reading.get("data", {})
    parts = {"launch": 0.0, "clock to output": 0.0, "top data": data.get("top", 0.0),
             "crossing": reading.get("crossing", 0.0), "partition": 0.0, "capture": 0.0,
             "CRPR": reading.get("crpr", 0.0), "uncertainty": reading.get("uncertainty", 0.0), "check": 0.0,
             "edge": reading.get("edge", 888.8 if side == "max" else 0.0)}
    flat = "partition" in data or (reading.get("launch_boundary") is not None) or (reading.get("capture_boundary") is not None)
    if in_part(start):
        if flat:
            parts["launch"] = reading["launch_boundary"]
            parts["partition"] += (reading["launch_clock"] - reading["launch_boundary"]) + reading["clock_to_output"] \
                + data.get("partition", 0.0)
        else:
            parts["launch"] = reading["launch_clock"]
            parts["partition"] += reading["clock_to_output"]
    else:
        parts["launch"] = reading["launch_clock"] + reading.get("input_delay", 0.0)
        parts["clock to output"] = reading["clock_to_output"]
    if in_part(end):
        # The partition's share of the required time, as the row that the view's check gives
        if flat and reading.get("capture_boundary") is not None:
            parts["capture"] = reading["capture_boundary"]
            share = (reading["capture_clock"] - reading["capture_boundary"]) + reading["check"] - data.get("partition", 0.0)
        else:
            parts["capture"] = reading["capture_clock"]
            share = reading["check"]
        parts["partition"] -= share
    else:
        parts["capture"] = reading["capture_clock"]
        parts["check"] = reading["check"]
    return parts


def slack_of(parts, side):
    arrival = parts["launch"] + parts["clock to output"] + parts["top data"] + parts["crossing"]
    required = parts["edge"] + parts["capture"] + parts["CRPR"] + parts["uncertainty"] + parts["check"]
    if side == "max":
        return required - arrival - parts["partition"]
    return arrival + parts["partition"] - required


def level_reading(path, kind):
    return path["readings"].get("partition" if kind == "partition" else "top")


def paths_table(result):
    out = []
    for corner, kinds in result["paths"].items():
        side = "setup" if corner == "SS" else "hold"
        rows = []
        for kind, paths in kinds.items():
            for path in paths:
                flat = path["readings"].get("flat") or {}
                level = level_reading(path, kind) or {}
                part = path["readings"].get("partition") or {}
                flat_slack = flat.get("slack")
                level_slack = level.get("slack")
                diff = "" if flat_slack is None or level_slack is None else f"{level_slack - flat_slack:+.1f}"
                rows.append([kind, short(path["start"]), short(path["end"]),
                             "" if flat_slack is None else f"{flat_slack:.1f}",
                             "" if level_slack is None else f"{level_slack:.1f}", diff,
                             f"{part['slack']:.1f}" if kind in ("boundary", "port") and "slack" in part else ""])
        out.append(f"{side.capitalize()} at {corner}\n\n" + table(
            ["kind", "start", "end", "flat", "level", "level-flat", "partition budget"], rows))
    return "\n\n".join(out)


def parts_table(result):
    out = []
    for corner, kinds in result["paths"].items():
        side = "max" if corner == "SS" else "min"
        for kind, paths in kinds.items():
            for path in paths:
                flat = path["readings"].get("flat")
                level = level_reading(path, kind)
                if not flat or not level or "slack" not in flat or "slack" not in level:
                    continue
                if abs(level["slack"] - flat["slack"]) <= LIMIT_PS:
                    continue
                if kind == "partition":
                    names = ("launch_clock", "clock_to_output", "capture_clock", "crpr", "uncertainty", "check")
                    rows = [[name, f"{flat.get(name) or 0:.1f}", f"{level.get(name) or 0:.1f}"] for name in names]
                    rows.append(["data", f"{sum(flat['data'].values()):.1f}", f"{sum(level['data'].values()):.1f}"])
                else:
                    a = normal(flat, path["start"], path["end"], side)
                    b = normal(level, path["start"], path["end"], side)
                    rows = [[name, f"{a[name]:.1f}", f"{b[name]:.1f}", f"{b[name] - a[name]:+.1f}"] for name in a
                            if name != "edge"]
                    rows.append(["slack from the parts", f"{slack_of(a, side):.1f}", f"{slack_of(b, side):.1f}",
                                 f"{slack_of(b, side) - slack_of(a, side):+.1f}"])
                rows.append(["slack reported", f"{flat['slack']:.1f}", f"{level['slack']:.1f}",
                             f"{level['slack'] - flat['slack']:+.1f}"])
                title = f"{path['tag']} at {corner}: {short(path['start'], 70)} to {short(path['end'], 70)}"
                if path.get("port"):
                    title += f" through {path['port']}"
                out.append(title + "\n\n" + table(["part", "flat", "level", "level-flat"], rows))
    return "\n\n".join(out) if out else "No recorded path differs by more than 2 ps."


def times(fields):
    values = [float(value) if value not in ("nan", "") else math.nan for value in fields]
    return values


def group_of(port):
    return re.sub(r"\[\d+\]$", "", re.sub(r"^u_part\d+/", "", port))


def budget_of(group, mode):
    half = PERIODS[mode] / 2.0
    return 150.0 if group == "seq_clk_en" else half


SLOTS = (("max", "SS"), ("max", "TT"), ("max", "FF"), ("min", "SS"), ("min", "TT"), ("min", "FF"))
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}


def budget_margins(budgets):
    """{(mode, group, direction): {(side, corner): (margin, pin)}}, the worst over pins."""
    groups = {}
    for key, readings in budgets.items():
        mode, corner = key.split("_")
        alone = {}
        for kind, rest in readings["alone"]:
            if kind != "BOUNDARY":
                continue
            fields = rest.split()
            if fields[1] == "-":
                continue
            port, leaf, direction = fields[:3]
            alone[(port, leaf)] = (direction, times(fields[3:11]))
        for kind, rest in readings["flat"]:
            if kind != "BOUNDARY":
                continue
            fields = rest.split()
            if fields[1] == "-":
                continue
            port = re.sub(r"^u_part\d+/", "", fields[0])
            leaf = re.sub(r"^u_part\d+/", "", fields[1])
            if port == "clk" or (port, leaf) not in alone:
                continue
            direction, own = alone[(port, leaf)]
            flat = times(fields[3:11])
            # Slack at the pin: the worse of rise and fall, late and early
            margins = {}
            for side, index in (("max", 4), ("min", 6)):
                flat_slack = min(flat[index], flat[index + 1])
                own_slack = min(own[index], own[index + 1])
                if math.isnan(flat_slack) or math.isnan(own_slack) or abs(flat_slack) > 1e6 or abs(own_slack) > 1e6:
                    continue
                margins[side] = flat_slack - own_slack
            entry = groups.setdefault((mode, group_of(port), "in" if direction == "input" else "out"), {})
            for side, margin in margins.items():
                slot = (side, corner)
                if slot not in entry or margin < entry[slot][0]:
                    entry[slot] = (margin, fields[0])
    return groups


def budgets_table(budgets):
    out = []
    groups = budget_margins(budgets)
    for mode in PERIODS:
        rows = []
        for (group_mode, group, direction), entry in sorted(groups.items()):
            if group_mode != mode:
                continue
            row = [group, direction, f"{budget_of(group, mode):.1f} / 0"]
            for slot in SLOTS:
                row.append(f"{entry[slot][0]:+.1f}" if slot in entry else "untimed")
            rows.append(row)
        out.append(f"Mode {mode}\n\n" + table(
            ["port group", "dir", "budget max / min"] + [f"{'setup' if side == 'max' else 'hold'} {corner}"
                                                          for side, corner in SLOTS], rows))
    return "\n\n".join(out)


def clocks_table(budgets):
    """clk at each partition: the arrival at its clock pin's first cell, late at SS and
    early at FF, and the mean arrival over its registers, against the partition alone."""
    rows = []
    for corner, index, label in (("SS", 0, "late"), ("FF", 2, "early")):
        readings = budgets[f"func_{corner}"]
        own = [float(rest.split()[1 if index == 0 else 2]) for kind, rest in readings["alone"] if kind == "CLOCKPIN"]
        own_mean = sum(own) / len(own)
        pins = {}
        registers = {}
        for kind, rest in readings["flat"]:
            fields = rest.split()
            instance = fields[0].split("/")[0]
            if kind == "BOUNDARY" and fields[0].endswith("/clk") and fields[1] != "-":
                pins.setdefault(instance, []).append(float(fields[3 + index]))
            elif kind == "CLOCKPIN":
                registers.setdefault(instance, []).append(float(fields[1 if index == 0 else 2]))
        for instance in sorted(registers):
            pin = min(pins.get(instance, [math.nan]))
            mean = sum(registers[instance]) / len(registers[instance])
            rows.append([instance, f"{corner} {label}", f"{pin:.1f}", f"{mean:.1f}", f"{mean - pin:.1f}",
                         f"{own_mean:.1f}"])
    return table(["partition", "corner", "at its clock pin", "register mean, flat", "inside, flat",
                  "register mean, alone"], rows)


def pins_table(pins):
    """Top less flat on each partition pin's worst path: the most optimistic and how many
    pins exceed 2 ps, on paths between registers and on paths from or to a top port."""
    rows = []
    over = []
    for corner in ("SS", "FF"):
        for side in ("max", "min"):
            for kind in ("boundary", "port"):
                diffs = []
                for name, readings in pins.get(corner, {}).get(side, {}).items():
                    if "flat" not in readings or "top" not in readings:
                        continue
                    flat = readings["flat"]
                    registers = "/" in flat["start"] and "/" in flat["end"]
                    if registers != (kind == "boundary"):
                        continue
                    diff = readings["top"]["slack"] - flat["slack"]
                    diffs.append((diff, name, flat["slack"]))
                    if kind == "boundary" and diff > LIMIT_PS:
                        over.append((corner, side, name, diff, flat["slack"]))
                if diffs:
                    rows.append([f"{'setup' if side == 'max' else 'hold'} {corner}", kind, str(len(diffs)),
                                 f"{max(diffs)[0]:+.1f}", f"{min(diffs)[0]:+.1f}",
                                 str(sum(diff > LIMIT_PS for diff, _, _ in diffs))])
    text = table(["check", "paths", "pins", "top less flat, most", "least", "over 2 ps"], rows)
    if over:
        text += "\n\nBoundary pins where the top reads over 2 ps more than flat:\n\n" + table(
            ["corner", "check", "pin", "top less flat", "flat"],
            [[corner, "setup" if side == "max" else "hold", name, f"{diff:+.1f}", f"{flat:.1f}"]
             for corner, side, name, diff, flat in sorted(over, key=lambda row: -row[3])])
    return text


def current_budgets(path):
    """The sign-off modes' budgets in force: {(mode, role, group, side): value}."""
    body = re.search(r"^set measured \{\n(.*?)^\}", Path(path).read_text(), re.M | re.S).group(1)
    budgets = {}
    for line in body.splitlines():
        mode, role, group, side, value = line.split()
        budgets[(mode, role, group, side)] = float(value)
    return budgets


def measured_budgets(budget_file, folders):
    """The budgets that the routed tops present, where they are tighter than the constraints':
    the worst over both revisions, every pin of a group and each corner role. The margins
    were read with the budgets of budget_file in force, so each value is that budget moved by
    the margin. In scan shift the typical role takes the slow role's setup lines."""
    current = current_budgets(budget_file)
    worst = {}
    for folder in folders:
        for (mode, group, _), entry in budget_margins(json.loads((Path(folder) / "budgets.json").read_text())).items():
            for (side, corner), (margin, pin) in entry.items():
                key = (mode, ROLES[corner], group, side)
                if key not in worst or margin < worst[key]:
                    worst[key] = margin
    values = {}
    for (mode, role, group, side), margin in worst.items():
        if side == "max":
            value = math.ceil(current.get((mode, role, group, side), budget_of(group, mode)) - margin)
            if value > budget_of(group, mode):
                values[(mode, role, group, side)] = value
        else:
            value = math.floor(current.get((mode, role, group, side), 0.0) + margin)
            if value < 0:
                values[(mode, role, group, side)] = value
    for (mode, role, group, side), value in list(values.items()):
        if mode == "shift" and role == "slow" and side == "max":
            values[(mode, "typical", group, side)] = value
        elif mode == "shift" and role == "typical" and side == "max" and (mode, "slow", group, side) not in values:
            del values[(mode, role, group, side)]
    order = {"func": 0, "shift": 1, "slow": 0, "typical": 1, "fast": 2, "max": 0, "min": 1}
    lines = [f"    {mode} {role} {group} {side} {value}" for (mode, role, group, side), value in
             sorted(values.items(), key=lambda item: (order[item[0][0]], item[0][2], order[item[0][3]], order[item[0][1]]))]
    return "\n".join(lines)


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "measured":
        print(measured_budgets(sys.argv[2], sys.argv[3:]))
        return 0
    if len(sys.argv) == 3 and sys.argv[1] == "pins":
        print(pins_table(json.loads((Path(sys.argv[2]) / "pins.json").read_text())))
        return 0
    if len(sys.argv) == 3 and sys.argv[1] == "clocks":
        print(clocks_table(json.loads((Path(sys.argv[2]) / "budgets.json").read_text())))
        return 0
    if len(sys.argv) != 3 or sys.argv[1] not in ("paths", "parts", "budgets"):
        print(__doc__)
        return 2
    folder = Path(sys.argv[2])
    if sys.argv[1] == "budgets":
        print(budgets_table(json.loads((folder / "budgets.json").read_text())))
    else:
        result = json.loads((folder / "paths.json").read_text())
        print(paths_table(result) if sys.argv[1] == "paths" else parts_table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
