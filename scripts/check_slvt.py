#!/usr/bin/env python3
"""Share of SLVT cells in each level's DEF and in all levels together.

usage: check_slvt.py DEF [DEF...]
"""
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CannotRun(Exception):
    pass


# Logic cells only: taps, fill and decap are left out, and masters without a Vt suffix
# are macros or blocks.
def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise CannotRun(f"{path}: no DESIGN or COMPONENTS")
    masters = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    cells = Counter()
    blocks = Counter()
    for _, master in masters:
        flavour = CELL.search(master)
        if flavour:
            if not PHYSICAL.match(master):
                cells[FLAVOURS[flavour.group(1)]] += 1
        else:
            blocks[master] += 1
    return design.group(1), cells, blocks


def line(name, cells):
    total = sum(cells.values())
    if total == 0:
        raise CannotRun(f"{name}: no logic cells")
    share = 100.0 * cells["SLVT"] / total
    counts = ", ".join(f"{flavour} {cells[flavour]}" for flavour in ("SLVT", "LVT", "RVT"))
    print(f"{name}: {total} cells ({counts}), SLVT {share:.2f}%")
    return share


def check(paths):
    levels = {}
    for path in paths:
        name, cells, blocks = read_def(path)
        levels[name] = (cells, blocks)

    shares = {}
    for name, (cells, _) in levels.items():
        shares[name] = line(name, cells)
        print(f"FIGURE slvt_pct_{name} {shares[name]:.2f}")

    def flattened(name, depth=0):
        if depth > 8:
            raise CannotRun(f"{name}: blocks nest too deep")
        cells, blocks = levels[name]
        total = Counter(cells)
        for block, count in blocks.items():
            if block in levels:
                for flavour, number in flattened(block, depth + 1).items():
                    total[flavour] += count * number
        return total

    # The top is the level that no other level places. A block that has its own
    # description under designs/ is a hardened level, and counts once for each instance.
    placed = {block for _, blocks in levels.values() for block in blocks}
    tops = [name for name in levels if name not in placed]
    if len(tops) != 1:
        raise CannotRun(f"no single top among {', '.join(levels)}")
    top = tops[0]
    missing = sorted(block for block in levels[top][1]
                     if (ROOT / "designs" / f"{block}.json").is_file() and block not in levels)
    if missing:
        raise CannotRun(f"{top} places {', '.join(missing)}, whose DEF was not given")
    if len(levels) > 1:
        blocks = ", ".join(f"{count} x {block}" for block, count in levels[top][1].items() if block in levels)
        shares["all_levels"] = line(f"all levels ({top} with {blocks})", flattened(top))
        print(f"FIGURE slvt_pct_all_levels {shares['all_levels']:.2f}")

    over = [name for name, share in shares.items() if share > LIMIT_PCT]
    for name in over:
        print(f"{name}: SLVT share {shares[name]:.2f}% is over {LIMIT_PCT:.0f}%")
    return not over


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        print("FAIL")
        return 2
    try:
        ok = check(argv[1:])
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
