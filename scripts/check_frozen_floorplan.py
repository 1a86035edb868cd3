#!/usr/bin/env python3
"""Check that a later layout keeps the frozen floorplan of the base revision.

usage: check_frozen_floorplan.py FROZEN_DEF LATER_DEF
"""
import re
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

SHOWN = 5
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TAP = re.compile(r"tap", re.I)

# Attributes that are read past, with their number of values (None where it varies)
COMPONENT_EXTRAS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "REGION": None,
                    "GENERATE": None, "FOREIGN": None, "HALO": None, "ROUTEHALO": 3, "PROPERTY": None}
PIN_EXTRAS = {"SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1, "NETEXPR": None}
SPECIAL_EXTRAS = {"USE": 1, "VOLTAGE": 1, "SOURCE": 1, "FIXEDBUMP": 0, "ORIGINAL": 1, "PATTERN": 1,
                  "ESTCAP": 1, "WEIGHT": 1, "PROPERTY": None}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}
FIGURES = ["die_changed", "rows_missing", "rows_added", "pins_missing", "pins_added", "pins_changed",
           "macros_missing", "macros_moved", "macros_added", "taps_missing", "taps_moved", "taps_added",
           "grid_shapes_missing", "grid_shapes_added", "grid_vias_changed"]


class CannotRun(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CannotRun(f"missing {self.path}")
        try:
            self.text = self.path.read_bytes().decode("latin-1")
        except OSError as error:
            raise CannotRun(f"cannot read {self.path}: {error}")
        design = re.search(r"^DESIGN (\S+) ;", self.text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA ([^;]*);", self.text, re.M)
        if not design or not units or not die:
            raise CannotRun(f"{self.path}: no DESIGN, UNITS or DIEAREA")
        self.design = design.group(1)
        self.units = int(units.group(1))
        self.die = self.statement(die.group(1), "DIEAREA", lambda tokens: tuple(points(tokens)))
        self.rows = Counter(self.statement(match.group(1), "ROW", row)
                            for match in re.finditer(r"^ROW ([^;]*);", self.text, re.M))

    def unreadable(self, statement, section, reason=""):
        offset = self.text.find(statement)
        line = self.text.count("\n", 0, offset) + 1 + len(statement) - len(statement.lstrip("\n"))
        excerpt = " ".join(statement.split()[:6])
        return CannotRun(f"{self.path}:{line}: cannot read the {section} statement that starts here "
                         f"({excerpt} ...) {reason}")

    def statement(self, text, section, parse):
        try:
            return parse(text.split())
        except (IndexError, ValueError, KeyError) as error:
            raise self.unreadable(text, section, f"at {error}") from None

    def section(self, name, required=True):
        start = re.search(rf"^{name} (\d+) ;", self.text, re.M)
        if not start:
            if required:
                raise CannotRun(f"{self.path}: no {name} section")
            return []
        end = self.text.find(f"\nEND {name}", start.end())
        if end < 0:
            raise CannotRun(f"{self.path}: {name} section is not closed")
        statements = self.text[start.end():end].split(";")
        if statements.pop().strip():
            raise CannotRun(f"{self.path}: {name} section ends inside a statement")
        if len(statements) != int(start.group(1)):
            raise CannotRun(f"{self.path}: {len(statements)} {name} statements read, {start.group(1)} declared")
        return statements

    def components(self, names=None, masters=None):
        found = {}
        for text in self.section("COMPONENTS"):
            head = text.split(None, 3)
            if len(head) < 3 or head[0] != "-":
                raise self.unreadable(text, "COMPONENTS")
            if names is not None and head[1] not in names and head[2] not in masters:
                continue
            found[head[1]] = self.statement(text, "COMPONENTS", component)
        return found

    def pins(self):
        found = {}
        for text in self.section("PINS"):
            name, record = self.statement(text, "PINS", pin)
            found[name] = record
        return found

    def special_nets(self):
        nets = {}
        for text in self.section("SPECIALNETS"):
            name, use, shapes, vias = self.statement(text, "SPECIALNETS", special_net)
            nets[name] = (use, shapes, vias)
        return nets

    def via_definitions(self):
        definitions = {}
        for text in self.section("VIAS", required=False):
            tokens = text.split()
            if len(tokens) < 2 or tokens[0] != "-":
                raise self.unreadable(text, "VIAS")
            definitions[tokens[1]] = tuple(tokens[2:])
        return definitions


# Statement readers
def points(tokens):
    values = []
    last = None
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise ValueError(tokens[index])
        close = tokens.index(")", index)
        coordinates = tokens[index + 1:close]
        if len(coordinates) not in (2, 3) or (last is None and "*" in coordinates[:2]):
            raise ValueError(coordinates)
        x = last[0] if coordinates[0] == "*" else int(coordinates[0])
        y = last[1] if coordinates[1] == "*" else int(coordinates[1])
        last = (x, y)
        values.append(last + tuple(int(value) for value in coordinates[2:]))
        index = close + 1
    return values


def placement(tokens, index):
    if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
        raise ValueError(tokens[index:index + 6])
    return (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])


def row(tokens):
    site, x, y, orient = tokens[1], int(tokens[2]), int(tokens[3]), tokens[4]
    if orient not in ORIENTS:
        raise ValueError(orient)
    count = (1, 1)
    step = (0, 0)
    rest = tokens[5:]
    if rest[:1] == ["DO"]:
        if rest[2] != "BY":
            raise ValueError(rest)
        count = (int(rest[1]), int(rest[3]))
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            step = (int(rest[1]), int(rest[2]))
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise ValueError(rest)
    return (site, x, y, orient) + count + step


def component(tokens):
    if tokens[0] != "-":
        raise ValueError(tokens[0])
    master = tokens[2]
    status, place = "UNPLACED", None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(tokens[index])
        keyword = tokens[index + 1]
        if keyword in PLACED:
            status, place = keyword, placement(tokens, index + 1)
            index += 7
        elif keyword == "UNPLACED":
            status, place = keyword, None
            index += 2
        elif keyword in COMPONENT_EXTRAS:
            index = skip(tokens, index + 2, COMPONENT_EXTRAS[keyword])
        else:
            raise ValueError(keyword)
    return master, status, place


def skip(tokens, index, values):
    """Index of the next '+' after an attribute's values."""
    end = index
    while end < len(tokens) and tokens[end] != "+":
        end += 1
    if values is not None and end - index != values:
        raise ValueError(tokens[index - 1:end])
    return end


def items(tokens, start):
    """Split '+ KEYWORD ...' items from start on."""
    found = []
    for token in tokens[start:]:
        if token == "+":
            found.append([])
        elif found:
            found[-1].append(token)
        else:
            raise ValueError(token)
    return found


def pin(tokens):
    if tokens[0] != "-":
        raise ValueError(tokens[0])
    fields = {"NET": None, "SPECIAL": False, "DIRECTION": None, "USE": None}
    ports = []
    for item in items(tokens, 2):
        keyword = item[0]
        if keyword in ("NET", "DIRECTION", "USE"):
            fields[keyword] = item[1]
        elif keyword == "SPECIAL":
            fields[keyword] = True
        elif keyword in PIN_EXTRAS:
            skip(item, 1, PIN_EXTRAS[keyword])
        elif keyword.startswith("ANTENNA"):
            continue
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACED:
            if not ports:
                ports.append({"shapes": [], "place": None})
            if keyword in PLACED:
                ports[-1]["place"] = ("placed",) + placement(item, 0)
            else:
                ports[-1]["shapes"].append(tuple(item))
        else:
            raise ValueError(keyword)
    ports = tuple(sorted((tuple(sorted(port["shapes"])), port["place"] or ()) for port in ports))
    return tokens[1], (fields["NET"], fields["SPECIAL"], fields["DIRECTION"], fields["USE"], ports)


def special_net(tokens):
    if tokens[0] != "-":
        raise ValueError(tokens[0])
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    use = None
    shapes = []
    vias = set()
    count = len(tokens)
    while index < count:
        if tokens[index] != "+":
            raise ValueError(tokens[index])
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            if keyword == "SHIELD":
                index += 1
            while True:
                index = segment(tokens, index, shapes, vias)
                if index < count and tokens[index] == "NEW":
                    index += 1
                else:
                    break
        elif keyword in ("RECT", "POLYGON", "VIA"):
            start = index
            while index < count and not (tokens[index] == "+" and tokens[index + 1] not in SEGMENT_OPTIONS):
                index += 1
            shapes.append(" ".join([keyword] + tokens[start:index]))
            if keyword == "VIA":
                vias.add(tokens[start])
        elif keyword in SPECIAL_EXTRAS:
            if keyword == "USE":
                use = tokens[index]
            index = skip(tokens, index, SPECIAL_EXTRAS[keyword])
        else:
            raise ValueError(keyword)
    return name, use, Counter(shapes), vias


def segment(tokens, index, shapes, vias):
    """One wire or via path of special wiring, kept as its text with every '*' filled in."""
    count = len(tokens)
    layer, width = tokens[index], tokens[index + 1]
    if layer in ("(", "+", "NEW"):
        raise ValueError(layer)
    int(width)
    parts = [layer, width]
    index += 2
    while index < count and tokens[index] == "+" and tokens[index + 1] in SEGMENT_OPTIONS:
        parts += tokens[index + 1:index + 3]
        index += 3
    steps = len(parts)
    x = y = None
    while index < count:
        token = tokens[index]
        if token == "(":
            if tokens[index + 3] == ")":
                close = index + 3
            elif tokens[index + 4] == ")":
                close = index + 4
                int(tokens[index + 3])
            else:
                raise ValueError(tokens[index:index + 5])
            if tokens[index + 1] != "*":
                x = tokens[index + 1]
                int(x)
            if tokens[index + 2] != "*":
                y = tokens[index + 2]
                int(y)
            if x is None or y is None:
                raise ValueError(tokens[index:close])
            parts += ["(", x, y] + tokens[index + 3:close] + [")"]
            index = close + 1
        elif token == "MASK":
            parts += tokens[index:index + 2]
            index += 2
        elif token in ("NEW", "+"):
            break
        else:
            parts.append(token)
            vias.add(token)
            index += 1
            if index < count and tokens[index] in ORIENTS:
                parts.append(tokens[index])
                index += 1
            if index < count and tokens[index] == "DO":
                array = tokens[index:index + 7]
                if len(array) != 7 or array[2] != "BY" or array[4] != "STEP":
                    raise ValueError(array)
                parts += array
                index += 7
    if len(parts) == steps:
        raise ValueError(layer)
    shapes.append(" ".join(parts))
    return index


# Comparison
class Differences:
    def __init__(self):
        self.counts = Counter()
        self.examples = {figure: [] for figure in FIGURES}

    def note(self, figure, text, count=1):
        self.counts[figure] += count
        if len(self.examples[figure]) < SHOWN:
            self.examples[figure].append(text)


def compare(base, later):
    if base.design != later.design:
        raise CannotRun(f"{base.path} is {base.design}, {later.path} is {later.design}")
    if base.units != later.units:
        raise CannotRun(f"DEF units differ: {base.units} and {later.units}")
    differences = Differences()
    units = base.units

    def at(place):
        if not place:
            return "unplaced"
        return f"({place[0] / units:.3f}, {place[1] / units:.3f}) {place[2]}"

    # Outline and rows
    if base.die != later.die:
        differences.note("die_changed", f"DIEAREA {base.die} -> {later.die}")

    # Rows are matched by site, origin, orientation, count and step. Their names only
    # number them, so a renamed row still matches.
    for figure, rows in (("rows_missing", base.rows - later.rows), ("rows_added", later.rows - base.rows)):
        for key, count in rows.items():
            site, x, y, orient, columns, lines, step_x, step_y = key
            differences.note(figure, f"{site} at ({x / units:.3f}, {y / units:.3f}) {orient} "
                                     f"DO {columns} BY {lines} STEP {step_x} {step_y}", count)

    # Pins
    base_pins = base.pins()
    later_pins = later.pins()
    for name, record in base_pins.items():
        other = later_pins.get(name)
        if other is None:
            differences.note("pins_missing", name)
        elif other != record:
            places = [port[1][1:] for port in record[4]], [port[1][1:] for port in other[4]]
            if record[:4] != other[:4]:
                detail = f"net, direction or use {record[:4]} -> {other[:4]}"
            elif places[0] != places[1]:
                detail = f"{', '.join(map(at, places[0]))} -> {', '.join(map(at, places[1]))}"
            else:
                detail = "layer or shape changed"
            differences.note("pins_changed", f"{name}: {detail}")
    for name in sorted(later_pins.keys() - base_pins.keys()):
        differences.note("pins_added", name)

    # Macros and taps, by instance name. FIXED, FIRM, PLACED and COVER all count as placed.
    base_components = base.components()
    masters = {master for master, _, _ in base_components.values()}
    later_components = later.components(base_components.keys(), masters)
    for name, (master, status, place) in base_components.items():
        kind = "taps" if TAP.search(master) else "macros"
        other = later_components.get(name)
        if other is None:
            differences.note(f"{kind}_missing", f"{name} ({master})")
            continue
        other_master, other_status, other_place = other
        if other_master != master:
            differences.note(f"{kind}_moved", f"{name}: master {master} -> {other_master}")
        elif (status in PLACED) != (other_status in PLACED) or place != other_place:
            differences.note(f"{kind}_moved", f"{name}: {status} {at(place)} -> {other_status} {at(other_place)}")
    for name, (master, _, place) in later_components.items():
        if name not in base_components:
            kind = "taps" if TAP.search(master) else "macros"
            differences.note(f"{kind}_added", f"{name} ({master}) at {at(place)}")

    # Power grid, as exact shapes per net
    base_nets = base.special_nets()
    later_nets = later.special_nets()
    if not any(shapes for _, shapes, _ in base_nets.values()):
        raise CannotRun(f"{base.path}: no special wiring, so there is no grid to compare")
    used_vias = set()
    grid_shapes = 0
    for name, (use, shapes, vias) in base_nets.items():
        other = later_nets.get(name, (None, Counter(), set()))[1]
        used_vias |= vias
        grid_shapes += sum(shapes.values())
        for shape, count in (shapes - other).items():
            differences.note("grid_shapes_missing", f"{name}: {shape}", count)
        for shape, count in (other - shapes).items():
            differences.note("grid_shapes_added", f"{name}: {shape}", count)
    for name, (use, shapes, _) in later_nets.items():
        if name not in base_nets and use in ("POWER", "GROUND"):
            for shape, count in shapes.items():
                differences.note("grid_shapes_added", f"{name}: {shape}", count)

    # Generated vias of the grid must keep their definition
    base_vias = base.via_definitions()
    later_vias = later.via_definitions()
    for name in sorted(used_vias & base_vias.keys()):
        if later_vias.get(name) != base_vias[name]:
            differences.note("grid_vias_changed", f"{name} is defined differently or not at all")

    print(f"frozen: {base.path} ({base.design}), {len(base_components)} macros and taps, "
          f"{len(base_pins)} pins, {sum(base.rows.values())} rows, {grid_shapes} grid shapes")
    print(f"later:  {later.path} ({later.design}), {len(later_pins)} pins, "
          f"{sum(later.rows.values())} rows")
    return differences


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        print("FAIL")
        return 2
    started = time.monotonic()
    try:
        differences = compare(Layout(argv[1]), Layout(argv[2]))
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"cannot run: {type(error).__name__}: {error}")
        print("FAIL")
        return 2

    for figure in FIGURES:
        print(f"FIGURE frozen_{figure} {differences.counts[figure]}")
    for figure in FIGURES:
        count = differences.counts[figure]
        for text in differences.examples[figure]:
            print(f"{figure}: {text}")
        if count > len(differences.examples[figure]):
            print(f"{figure}: ... {count - len(differences.examples[figure])} more")
    print(f"compared in {time.monotonic() - started:.1f} s")
    failed = sum(differences.counts.values()) > 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
