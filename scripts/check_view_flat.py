#!/usr/bin/env python3
"""The top's sign-off against flat timing through every partition pin.

usage: check_view_flat.py PINS_JSON

Reads what make flat-pins wrote, and fails where the top's sign-off, timing each partition
by its view, reads more than 2 ps more slack than flat timing on a path between a top
register and a partition register, at SS or FF, setup or hold. Port paths are reported
and not judged, since the top's port budgets count from the top's own registers.
"""
import json
import sys
from pathlib import Path

LIMIT_PS = 2.0


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = Path(sys.argv[1])
    try:
        pins = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 2
    faults = []
    counted = 0
    for corner in ("SS", "FF"):
        for side in ("max", "min"):
            readings = pins.get(corner, {}).get(side)
            if not readings:
                print(f"cannot run: no {side} paths at {corner} in {path}")
                print("FAIL")
                return 2
            worst = {"boundary": None, "port": None}
            for name, reading in readings.items():
                if "flat" not in reading or "top" not in reading:
                    continue
                flat = reading["flat"]
                kind = "boundary" if "/" in flat["start"] and "/" in flat["end"] else "port"
                diff = reading["top"]["slack"] - flat["slack"]
                if kind == "boundary":
                    counted += 1
                    if diff > LIMIT_PS:
                        faults.append(f"{corner} {'setup' if side == 'max' else 'hold'} {name}: top {diff:+.1f} ps "
                                      f"against flat {flat['slack']:.1f} ps")
                if worst[kind] is None or diff > worst[kind]:
                    worst[kind] = diff
            check = "setup" if side == "max" else "hold"
            for kind, value in worst.items():
                if value is not None:
                    print(f"FIGURE view_{kind}_{check}_{corner}_ps {value:+.1f}")
    if not counted:
        print(f"cannot run: no boundary path in {path}")
        print("FAIL")
        return 2
    print(f"{counted} boundary paths read")
    for fault in faults:
        print(fault)
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
