#!/usr/bin/env python3
"""Scan shift through every chain of a level's netlist, in Verilator.

usage: check_scan_shift.py LEVEL [--netlist FILE] [--part-netlist FILE] [--build DIR] [--seed N]
"""
import argparse
import os
import random
import re
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# MTS_BUILD and MTS_SOURCES name a revision's build folder and sources (make sets them).
BUILD = Path(os.environ.get("MTS_BUILD") or ROOT / "build")
PERIOD_NS = 10.0
TAIL = 256
STITCH_LOG = "logs/asap7/{level}/base/3_1_place_gp_skip_io.log"
FINAL_NETLIST = "results/asap7/{level}/base/6_final.v"
CHAIN_LINE = re.compile(r"^Scan chain (scan_in\[(\d+)\]) -> (scan_out\[(\d+)\]) on (\w+): (\d+) flops", re.M)
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
RESETS = ("rst_n", "preset_n")


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path


def stitched_chains(level):
    """{chain index: (length, clock)} from the flow's scan stitch report of a level."""
    log = need(BUILD / level / STITCH_LOG.format(level=level))
    chains = {}
    for match in CHAIN_LINE.finditer(log.read_text()):
        if match.group(2) != match.group(4):
            raise CannotRun(f"{log}: {match.group(1)} ends at {match.group(3)}")
        chains[int(match.group(2))] = (int(match.group(6)), match.group(5))
    if not chains:
        raise CannotRun(f"{log}: no scan chain reported")
    return chains


def module_ports(netlist, name):
    text = netlist.read_text()
    start = re.search(rf"^module {name}\s*\(", text, re.M)
    if not start:
        raise CannotRun(f"{netlist}: no module {name}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in PORT_LINE.finditer(body):
        width = 1 if match.group(2) is None else int(match.group(2)) - int(match.group(3)) + 1
        ports[match.group(4)] = (match.group(1), width)
    if not ports:
        raise CannotRun(f"{netlist}: module {name} has no ports")
    return ports


def chain_table(level, netlist):
    """Expected chains of the level: {scan_in bit: (length, clock port)}."""
    chains = stitched_chains(level)
    if level == "troilite_mts":
        # Partition N carries chains 4N to 4N + 3 of the top, on clk.
        part = stitched_chains("mts_part")
        instances = re.findall(r"^\s*mts_part\s+\\?u_part(\d+)\s", netlist.read_text(), re.M)
        if not instances:
            raise CannotRun(f"{netlist}: no mts_part instance")
        for number in map(int, instances):
            for index, (length, clock) in part.items():
                chains[4 * number + index] = (length, clock)
    return dict(sorted(chains.items()))


def write_bench(path, level, ports, chains, shifts):
    clocks = sorted({clock for _, clock in chains.values()})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "'1" if name in RESETS else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append(f"  bit [{shifts - 1}:0] pattern [{max(chains) + 1}];")
    lines.append(f"  bit [{shifts - 1}:0] captured [{max(chains) + 1}];")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {level} dut (\n    {connections}\n  );")
    half = PERIOD_NS / 2.0
    lines += [
        "  initial begin",
        "    scan_en = 1'b1;",
        f"    for (int chain = 0; chain <= {max(chains)}; chain++)",
        f"      for (int shift = 0; shift < {shifts}; shift++) pattern[chain][shift] = $urandom() % 2;",
        f"    for (int shift = 0; shift < {shifts}; shift++) begin",
    ]
    for index in chains:
        lines.append(f"      scan_in[{index}] = pattern[{index}][shift];")
    lines.append(f"      #{half - 1.0:.1f};")
    for index in chains:
        lines.append(f"      captured[{index}][shift] = scan_out[{index}];")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{half:.1f};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["      #1.0;", "    end"]
    for index in chains:
        lines.append(f'    $display("PATTERN {index} %b", pattern[{index}]);')
        lines.append(f'    $display("CAPTURED {index} %b", captured[{index}]);')
    lines += ['    $display("SHIFT DONE");', "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


def alignment(pattern, captured):
    """Fewest shifts after which the output repeats the input, and whether it is inverted."""
    inverse = pattern.translate(str.maketrans("01", "10"))
    for shifts in range(len(pattern) - TAIL + 1):
        tail = captured[shifts:]
        if tail == pattern[:len(tail)]:
            return shifts, False
        if tail == inverse[:len(tail)]:
            return shifts, True
    return None, None


def check(args):
    level = args.level
    level_build = BUILD / level
    netlist = need(args.netlist or level_build / FINAL_NETLIST.format(level=level))
    sources = [netlist]
    if level == "troilite_mts":
        sources.append(need(args.part_netlist or BUILD / "mts_part" / FINAL_NETLIST.format(level="mts_part")))
    chains = chain_table(level, netlist)
    ports = module_ports(netlist, level)
    for name in ("scan_en", "scan_in", "scan_out") + tuple({clock for _, clock in chains.values()}):
        if name not in ports:
            raise CannotRun(f"{netlist}: no port {name}")
    shifts = max(length for length, _ in chains.values()) + TAIL

    work = Path(args.build or BUILD / "checks" / f"scan_{level}")
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "asap7_cells.v"
    run(["bash", str(ROOT / "scripts/cell_models.sh"), str(cells)], work / "cells.log", 600)
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, level, ports, chains, shifts)
    models = sorted(str(p) for p in (ROOT / "sim/models").glob("fakeram*.sv"))
    objects = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", "8", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         "--Mdir", str(objects), "-o", "scan_shift", str(cells), *models, *map(str, sources), str(bench)],
        work / "build.log", 3600)
    seed = args.seed if args.seed is not None else random.randrange(1, 1 << 30)
    log = work / "run.log"
    run([str(objects / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, 1800)

    text = log.read_text()
    if "SHIFT DONE" not in text:
        raise CannotRun(f"the shift run did not finish, see {log}")
    vectors = {}
    for kind, index, bits in re.findall(r"^(PATTERN|CAPTURED) (\d+) ([01]+)$", text, re.M):
        vectors[(kind, int(index))] = bits[::-1]
    print(f"{level}: {len(chains)} chains, {shifts} shifts at {1000.0 / PERIOD_NS:.0f} MHz, seed {seed}")
    failing = 0
    for index, (length, clock) in chains.items():
        pattern = vectors.get(("PATTERN", index))
        captured = vectors.get(("CAPTURED", index))
        if pattern is None or captured is None:
            raise CannotRun(f"chain {index} missing from {log}")
        measured, inverted = alignment(pattern, captured)
        # SDFH has only QN, so a chain of odd length returns the pattern inverted.
        invert = length % 2 == 1
        ok = measured == length and inverted == invert
        failing += not ok
        if measured is None:
            seen = "the pattern never came out"
        else:
            seen = f"out after {measured} shifts, {'inverted' if inverted else 'true'}"
        want = f"{length} flops on {clock}, {'inverted' if invert else 'true'}"
        print(f"chain scan_in[{index}] -> scan_out[{index}]: {want}; {seen}{'' if ok else '  <- FAIL'}")
        print(f"FIGURE scan_chain_{index}_shifts {measured if measured is not None else -1}")
    print(f"FIGURE scan_chains_failing {failing}")
    return failing == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["mts_part", "troilite_mts"])
    parser.add_argument("--netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--build")
    parser.add_argument("--seed", type=int)
    args = parser.parse_args()
    try:
        ok = check(args)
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
    sys.exit(main())
