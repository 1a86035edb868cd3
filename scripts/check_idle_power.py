#!/usr/bin/env python3
"""Idle standard-cell power of a level against its power on the sustained workload.

usage: check_idle_power.py LEVEL [--netlist FILE] [--spef FILE] [--part-netlist FILE]
                           [--part-spef FILE] [--rtl DIR] [--build DIR]
"""
import argparse
import os
import json
import re
import subprocess
import sys
import traceback
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# MTS_BUILD and MTS_SOURCES name a revision's build folder and sources (make sets them).
BUILD = Path(os.environ.get("MTS_BUILD") or ROOT / "build")
SOURCES = Path(os.environ.get("MTS_SOURCES") or ROOT)
FLOW_HOME = Path("/opt/orfs/flow")
LIMIT_PCT = 15.0
PERIOD_NS = 0.8888
WINDOWS = ("sustained", "idle")
FINAL = "results/asap7/{level}/base/6_final.{suffix}"
BENCH = ["tb/mts_ref_pkg.sv", "tb/troilite_mts_tb.sv"]
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} timed out, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def typical_libs(level):
    nldm = FLOW_HOME / "platforms/asap7/lib/NLDM"
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in CELL_GROUPS:
            found = sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no typical {group} {vt} Liberty in {nldm}")
            libs.append(found[0])
    macros = json.loads(need(ROOT / "designs" / f"{level}.json").read_text())["macros"]
    for macro in macros:
        if macro == "mts_part":
            libs.append(need(BUILD / "mts_part/signoff_views/mts_part_typical.lib"))
        else:
            libs.append(need(nldm / f"{macro}.lib"))
    return libs


def build_bench(work, rtl_dir, netlists, traced, untraced):
    """Verilator model of the testbench with the given netlists in place of their RTL, which
    traces the scope `traced` without the scopes `untraced`."""
    replaced = set().union(*(modules(netlist) for netlist in netlists))
    rtl = [path for path in sorted(rtl_dir.glob("*.sv")) if not modules(path) & replaced]
    models = sorted((ROOT / "sim/models").glob("fakeram*.sv"))
    cells = work / "asap7_cells.v"
    run(["bash", str(ROOT / "scripts/cell_models.sh"), str(cells)], work / "cells.log", 600)
    config = work / "trace.vlt"
    config.write_text("`verilator_config\n" + 'tracing_off -scope "*"\n'
                      + f'tracing_on -scope "{traced}.*"\n'
                      + "".join(f'tracing_off -scope "{scope}.*"\n' for scope in untraced))
    objects = work / "obj"
    # -fno-gate: with the final revision's 32 coefficient clock gates on pclk traced, the
    # simulator's gate optimisation stops with an internal error (V3Localize, "AstVarRef not
    # under function"); the option leaves the model's behaviour as it is.
    run(["verilator", "--cc", "--exe", "--build", "--timing", "-fno-gate", "-j", "8",
         "--top-module", "troilite_mts_tb",
         "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--Mdir", str(objects), "-o", "workload", str(config),
         str(cells), *map(str, models), *map(str, rtl), *map(str, netlists), *(str(SOURCES / f) for f in BENCH),
         str(ROOT / "scripts/saif_window.cpp")],
        work / "build.log", 5400)
    return objects / "workload"


def bench_windows(text, log):
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CannotRun(f"the workload run did not pass, see {log}")
    windows = {}
    for window in WINDOWS:
        try:
            windows[window] = (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"]))
        except KeyError:
            raise CannotRun(f"the bench gave no {window} window, see {log}")
    return windows


def saif_scope(path, instance):
    """SAIF path of the scope whose last name is `instance`."""
    chain = []
    with open(path) as saif:
        for text in saif:
            match = re.match(r"^(\s*)\(INSTANCE (\S+)", text)
            if match:
                chain = chain[:len(match.group(1)) - 1] + [match.group(2)]
                if match.group(2) == instance:
                    return "/".join(chain)
    raise CannotRun(f"{path}: no scope {instance}")


def window_saif(opening, recorded, out, opened):
    """The window's activity alone. Verilator's SAIF counts time from zero and counts a
    toggle for every bit that is 1 when the trace opens. A trace closed as soon as it
    opened holds exactly those toggles, so they are taken off, and the time before the
    window is taken off T0 and the duration."""
    number = re.compile(r"\((DURATION|T0|TC) (\d+)\)")
    any_number = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB|TC) \d+\)")
    with open(opening) as first, open(recorded) as second, open(out, "w") as merged:
        for left, right in zip_longest(first, second):
            if left is None or right is None or any_number.sub("", left) != any_number.sub("", right):
                raise CannotRun(f"{opening} and {recorded} differ in their nets")

            lefts = dict(number.findall(left))

            def shift(match):
                value = int(match.group(2))
                if match.group(1) in ("DURATION", "T0"):
                    value -= opened
                else:
                    value -= int(lefts["TC"])
                if value < 0:
                    raise CannotRun(f"{recorded}: negative {match.group(1)} in the window")
                return f"({match.group(1)} {value})"

            merged.write(number.sub(shift, right))


def power_script(level, netlist, spef, libs, saif, scopes, report):
    lines = [f"read_liberty {lib}" for lib in libs]
    lines += [
        f"read_verilog {netlist}",
        f"link_design {level}",
        "set ::SIGNOFF_MODE func",
        "set ::clock_tree_built 1",
        f"read_sdc {ROOT / 'constraints' / (level + '.sdc')}",
        f"read_spef {spef}",
    ]
    for scope in scopes:
        lines += [
            f'puts "SCOPE {scope}"',
            f"read_saif -scope {scope} {saif}",
            "report_activity_annotation",
            "report_power -digits 6",
        ]
    lines.append('puts "POWER DONE"')
    report.write_text("\n".join(lines) + "\n")


def standard_cell_power(text, log):
    """{scope: (standard-cell watts, annotated pins in %)} from the power reports."""
    results = {}
    for scope, body in re.findall(r"^SCOPE (\S+)\n(.*?)(?=^SCOPE |^POWER DONE)", text, re.S | re.M):
        groups = {}
        for group, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                       body, re.M):
            groups[group] = float(total)
        if "Total" not in groups:
            raise CannotRun(f"no power report for {scope}, see {log}")
        sources = dict(re.findall(r"^(\w+)\s+(\d+)$", body.split("Group")[0], re.M))
        pins = sum(map(int, sources.values()))
        share = 100.0 * (pins - int(sources.get("unannotated", 0))) / pins if pins else None
        results[scope] = (groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0), share)
    if not results:
        raise CannotRun(f"no power report in {log}")
    return results


def check(args):
    level = args.level
    part_netlist = need(args.part_netlist or BUILD / "mts_part" / FINAL.format(level="mts_part", suffix="v"))
    part_spef = need(args.part_spef or BUILD / "mts_part" / FINAL.format(level="mts_part", suffix="spef"))
    # The bench runs the workload in Verilator with the level's final netlist in place of its
    # RTL, and OpenSTA gives the power of each window at the typical corner, macros left out.
    if level == "troilite_mts":
        # The top's power is the block's: its own cells and every partition's.
        netlist = need(args.netlist or BUILD / level / FINAL.format(level=level, suffix="v"))
        spef = need(args.spef or BUILD / level / FINAL.format(level=level, suffix="spef"))
        netlists = [netlist, part_netlist]
        traced = "dut"
        parts = re.findall(r"^\s*mts_part\s+\\?(\S+)\s*\(", netlist.read_text(), re.M)
        if not parts:
            raise CannotRun(f"{netlist}: no mts_part instance")
        sessions = [("troilite_mts", netlist, spef, ["dut"]),
                    ("mts_part", part_netlist, part_spef, [f"dut.{part}" for part in parts])]
    else:
        # The partition's power is that of the instance that its sign-off names.
        netlist = need(args.netlist or part_netlist)
        spef = need(args.spef or part_spef)
        netlists = [netlist]
        traced = json.loads(need(ROOT / "designs/mts_part.json").read_text())["bench"]["instance"]
        sessions = [("mts_part", netlist, spef, [traced])]
    libs = {name: typical_libs(name) for name, _, _, _ in sessions}
    for path in BENCH:
        need(ROOT / path)

    work = Path(args.build or BUILD / "checks" / f"idle_power_{level}")
    work.mkdir(parents=True, exist_ok=True)
    rtl_dir = Path(args.rtl or SOURCES / "rtl")
    need(rtl_dir / "troilite_mts.sv")
    model = build_bench(work, rtl_dir, netlists, f"troilite_mts_tb.{traced}", [])
    plain = work / "workload.log"
    windows = bench_windows(run([str(model), "+test=workload", f"+period_ns={PERIOD_NS}"], plain, 1800), plain)

    def trace(name, start, end):
        saif = work / f"{name}.saif"
        log = work / f"{name}.log"
        text = run([str(model), "+test=workload", f"+period_ns={PERIOD_NS}", f"+saif_file={saif}",
                    f"+saif_from_ns={start}", f"+saif_to_ns={end}"], log, 3600)
        opened = re.search(r"^SAIF OPEN (\d+)$", text, re.M)
        closed = re.search(r"^SAIF CLOSE (\d+)$", text, re.M)
        if not opened or not closed:
            raise CannotRun(f"no window recorded, see {log}")
        return saif, int(opened.group(1)), int(closed.group(1))

    def report(window, saif, session):
        name, session_netlist, session_spef, instances = session
        scopes = {saif_scope(saif, instance.split(".")[-1]): instance for instance in instances}
        script = work / f"{window}_{name}_power.tcl"
        power_script(name, session_netlist, session_spef, libs[name], saif, list(scopes), script)
        log = work / f"{window}_{name}_power.log"
        power = standard_cell_power(run(["sta", "-no_init", "-no_splash", "-exit", str(script)], log, 1800), log)
        return {scopes[scope]: figures for scope, figures in power.items()}

    def record(window):
        start, end = windows[window]
        with ThreadPoolExecutor(max_workers=2) as pool:
            opening = pool.submit(trace, f"{window}_open", start, start)
            recorded = pool.submit(trace, f"{window}_raw", start, end)
            (opening_saif, opened, _), (recorded_saif, recorded_open, closed) = opening.result(), recorded.result()
        if opened != recorded_open:
            raise CannotRun(f"the {window} traces opened at {opened} and {recorded_open}")
        saif = work / f"{window}.saif"
        window_saif(opening_saif, recorded_saif, saif, opened)
        power = {}
        with ThreadPoolExecutor(max_workers=len(sessions)) as pool:
            for result in pool.map(lambda session: report(window, saif, session), sessions):
                power.update(result)
        return power, (closed - opened) / 1000.0

    with ThreadPoolExecutor(max_workers=2) as pool:
        measured = dict(zip(WINDOWS, pool.map(record, WINDOWS)))

    totals = {}
    for window in WINDOWS:
        power, span = measured[window]
        totals[window] = sum(watts for watts, _ in power.values())
        start, _ = windows[window]
        print(f"{window}: {start:.1f} ns for {span:.1f} ns, standard cells {totals[window] * 1e3:.4f} mW")
        for instance, (watts, annotated) in power.items():
            share = f", {annotated:.1f}% of pins annotated" if annotated is not None else ""
            print(f"    {instance}: {watts * 1e3:.4f} mW{share}")
        print(f"FIGURE {window}_stdcell_mw {totals[window] * 1e3:.4f}")
    if min(totals.values()) < 0.0 or totals["sustained"] == 0.0:
        raise CannotRun("no sustained power")
    ratio = 100.0 * totals["idle"] / totals["sustained"]
    print(f"{level}: idle power is {ratio:.2f}% of the sustained power")
    if level == "troilite_mts":
        own = 100.0 * measured["idle"][0]["dut"][0] / measured["sustained"][0]["dut"][0]
        print(f"the top's own cells: idle power is {own:.2f}% of their sustained power")
        print(f"FIGURE idle_power_pct_top_cells {own:.2f}")
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    if ratio > LIMIT_PCT:
        print(f"idle power is over {LIMIT_PCT:.0f}% of the sustained power")
    return ratio <= LIMIT_PCT


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["mts_part", "troilite_mts"])
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-spef")
    parser.add_argument("--rtl")
    parser.add_argument("--build")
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
