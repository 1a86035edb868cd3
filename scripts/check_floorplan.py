#!/usr/bin/env python3
"""Check a placed mts_part DEF against the floorplan and scan rules.

usage: check_floorplan.py CONFIG_DIR PLACED_DEF LEF...

CONFIG_DIR is the level's flow folder (config.mk and outline.mk are read from it).
Exits 1 and lists every rule that fails.
"""
import re
import sys
from pathlib import Path

SRAM = "fakeram_256x128"
SRAM_COUNT = 8
CHANNEL_UM = 12.0
KEEPOUT_UM = 2.0
MAX_UTILIZATION = 0.60
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SYNC_FIRST_STAGE = re.compile(r"stage_q\\?\[0\\?\]")
BUFFER = re.compile(r"^(BUF|HB|INV)")


def make_variables(path):
    values = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        pins[name] = {
            "special": "+ SPECIAL" in item,
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    blockages = []
    for match in re.finditer(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        blockages.append([int(v) / units for v in match.groups()])
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    return die, components, pins, blockages, nets


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    config_dir, def_path, lefs = Path(argv[1]), argv[2], argv[3:]
    settings = make_variables(config_dir / "config.mk")
    settings.update(make_variables(config_dir / "outline.mk"))
    masters = read_lefs(lefs)
    die, components, pins, blockages, nets = read_def(def_path)
    failures = []

    def rule(ok, message):
        if not ok:
            failures.append(message)

    # Outline
    die_setting = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    rule(all(abs(a - b) < 1e-3 for a, b in zip(die, die_setting)), f"die {die} is not DIE_AREA {die_setting}")

    # Every instance placed, every master known
    for name, comp in components.items():
        rule(comp["master"] in masters, f"{name}: master {comp['master']} is in no LEF")
        rule(comp["status"] != "UNPLACED", f"{name} is not placed")
    if failures:
        return report(failures, {})

    def box(comp):
        width, height = masters[comp["master"]]["size"]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [comp["x"], comp["y"], comp["x"] + width, comp["y"] + height]

    # SRAM row: facing pairs MY | channel | R0 along the south edge, pairs back to back
    rams = sorted((c for c in components.values() if c["master"] == SRAM), key=lambda c: c["x"])
    rule(len(rams) == SRAM_COUNT, f"{len(rams)} {SRAM} instances, expected {SRAM_COUNT}")
    channels = []
    for index, ram in enumerate(rams):
        want = "FN" if index % 2 == 0 else "N"
        rule(ram["orient"] == want, f"SRAM {index} at x={ram['x']} is {ram['orient']}, expected {want}")
        rule(ram["status"] in ("FIXED", "FIRM"), f"SRAM {index} is {ram['status']}, not fixed")
        rule(abs(ram["y"] - rams[0]["y"]) < 1e-3, f"SRAM {index} is out of the row (y={ram['y']})")
        if index:
            gap = ram["x"] - box(rams[index - 1])[2]
            want_gap = CHANNEL_UM if index % 2 else 0.0
            rule(abs(gap - want_gap) < 1e-3, f"gap of {gap:.3f} um before SRAM {index}, expected {want_gap}")
            if index % 2:
                channels.append([box(rams[index - 1])[2], core[1], ram["x"], box(ram)[3]])
    if rams:
        rule(rams[0]["y"] - core[1] < 0.1, f"SRAM row at y={rams[0]['y']} is not on the south core edge")
        rule(rams[0]["x"] >= core[0] and box(rams[-1])[2] <= core[2], "SRAM row is outside the core")

    # Pin channels blocked for standard cells
    for channel in channels:
        covered = any(b[0] <= channel[0] + 1e-3 and b[2] >= channel[2] - 1e-3 and
                      b[1] <= channel[1] + 1e-3 and b[3] >= channel[3] - 1e-3 for b in blockages)
        rule(covered, f"pin channel {channel} has no placement blockage")

    # Keep-outs and utilization
    keepouts = [[b[0] - KEEPOUT_UM, b[1] - KEEPOUT_UM, b[2] + KEEPOUT_UM, b[3] + KEEPOUT_UM]
                for b in map(box, rams)] + channels
    cell_area = 0.0
    for name, comp in components.items():
        if masters[comp["master"]]["class"] == "BLOCK":
            continue
        cell = box(comp)
        width, height = masters[comp["master"]]["size"]
        cell_area += width * height
        for keepout in keepouts:
            if overlaps(cell, keepout):
                failures.append(f"{name} lies in the keep-out {keepout}")
                break
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    ram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(box, rams))
    channel_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in channels)
    placeable = core_area - ram_area - channel_area
    utilization = cell_area / placeable
    rule(utilization <= MAX_UTILIZATION,
         f"utilization {utilization:.1%} of the placeable area is over {MAX_UTILIZATION:.0%}")

    # Pins: samples at the westmost channel mouth on the south edge, the rest north
    for name, pin in pins.items():
        if pin["special"]:
            rule(pin["layer"] == TOP_LAYER, f"supply pin {name} is on {pin['layer']}, not {TOP_LAYER}")
            continue
        rule(pin["layer"] is not None and LAYERS.index(pin["layer"]) <= LAYERS.index(TOP_LAYER),
             f"pin {name} is on {pin['layer']}, above {TOP_LAYER}")
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if name.startswith("smp_"):
            rule(abs(pin["y"] - die[1]) < 1.0, f"sample pin {name} is not on the south edge")
            if channels:
                rule(channels[0][0] <= pin["x"] <= channels[0][2], f"sample pin {name} at x={pin['x']} "
                     f"is not at the mouth of the channel {channels[0][0]:.2f}-{channels[0][2]:.2f}")
        else:
            rule(abs(pin["y"] - die[3]) < 1.0, f"pin {name} is not on the north edge")
    if "clk" in pins and pins["clk"]["x"] is not None:
        middle = (die[0] + die[2]) / 2
        rule(abs(pins["clk"]["x"] - middle) < 1.0, f"clk at x={pins['clk']['x']} is not mid north edge")

    # Routing layers of the flow
    rule(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
         f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")

    # Scan chains
    chains = check_chains(settings, components, masters, nets, pins, failures)

    return report(failures, {"utilization": utilization, "cell_area_um2": cell_area,
                             "placeable_um2": placeable, "chains": chains})


def check_chains(settings, components, masters, nets, pins, failures):
    loads = {}
    drivers = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    flops = {n for n, c in components.items() if re.match(r"^(DFF|SDF)", c["master"])}
    plain = sorted(n for n in flops if not components[n]["master"].startswith("SDFH"))
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            if "CLK" in masters[components[source]["master"]]["pins"] and not source in flops:
                net = net_of.get((source, "CLK"))
            else:
                net = net_of.get((source, "A"))
        return None

    def next_stage(net):
        """SI pins and the scan output reached from a net through buffers and inverters."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif BUFFER.match(components[inst]["master"]) and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
        return found

    chains = re.findall(r"\{(\S+) (\S+) (\S+)\}", settings.get("SCAN_CHAINS", ""))
    if not chains:
        failures.append("SCAN_CHAINS lists no chain")
    stitched = set()
    lengths = []
    for scan_in, scan_out, clock in chains:
        net = net_of.get(("PIN", scan_in))
        order = []
        while net is not None:
            stages = next_stage(net)
            if len(stages) != 1:
                failures.append(f"chain {scan_in}: {len(stages)} next stages after {order[-1] if order else scan_in}")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                if pin != scan_out:
                    failures.append(f"chain {scan_in} ends at {pin}, expected {scan_out}")
                break
            if inst in order:
                failures.append(f"chain {scan_in} loops at {inst}")
                break
            order.append(inst)
            net = net_of.get((inst, "QN"))
        for inst in order:
            root = clock_root(inst)
            if root != clock:
                failures.append(f"chain {scan_in}: {inst} is clocked from {root}, not {clock}")
                break
        if order and SYNC_FIRST_STAGE.search(order[-1]):
            failures.append(f"chain {scan_in} ends on the synchronizer stage {order[-1]}")
        stitched.update(order)
        lengths.append(len(order))
    missing = sorted(flops - stitched)
    if missing:
        failures.append(f"{len(missing)} flops are in no chain, such as {missing[0]}")
    return lengths


def report(failures, figures):
    for name, value in figures.items():
        print(f"{name}: {value:.4f}" if isinstance(value, float) else f"{name}: {value}")
    if "utilization" in figures:
        print(f"FIGURE partition_utilization_pct {100.0 * figures['utilization']:.2f}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... and {len(failures) - 50} more")
    print("floorplan check: " + ("FAILED" if failures else "passed"))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"cannot run: {error}")
        print("FAIL")
        sys.exit(2)
