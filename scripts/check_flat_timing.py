#!/usr/bin/env python3
"""Flat timing and clock skew of troilite_mts across the hierarchy, in OpenSTA.

usage: check_flat_timing.py [--signoff DIR] [--top-netlist FILE] [--part-netlist FILE]
                            [--top-spef CORNER=FILE ...] [--part-spef CORNER=FILE ...]
                            [--no-top-parasitics] [--corner CORNER ...] [--build DIR]
                            [--extra-sdc FILE]

Netlists and parasitics default to what the sign-off command signed: LEVEL/layout/final.v
and LEVEL/parasitics/CORNER.spef under build/signoff, LEVEL being troilite_mts and mts_part
with the revision's suffix (--suffix).
"""
import argparse
import os
import re
import subprocess
import sys
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# MTS_BUILD and MTS_SOURCES name a revision's build folder and sources (make sets them).
BUILD = Path(os.environ.get("MTS_BUILD") or ROOT / "build")
NLDM = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
SKEW_LIMIT_PS = 100.0
CORNERS = {"slow": "SS", "fast": "FF"}
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACROS = ("fakeram_256x128", "fakeram7_64x256")
SIGNOFF = ROOT / "build" / "signoff"


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path


def corner_files(pairs, default):
    files = dict(default)
    for pair in pairs or []:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            raise CannotRun(f"bad parasitics argument {pair}, expected CORNER=FILE with CORNER in {', '.join(CORNERS)}")
        files[corner] = Path(path)
    return files


def corner_libs(corner):
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in CELL_GROUPS:
            found = sorted(NLDM.glob(f"asap7sc7p5t_{group}_{vt}_{CORNERS[corner]}_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {corner} {group} {vt} Liberty in {NLDM}")
            libs.append(found[0])
    return libs + [need(NLDM / f"{macro}.lib") for macro in MACROS]


def partition_instances(netlist):
    names = re.findall(r"^\s*mts_part\s+\\?(\S+)\s*\(", netlist.read_text(), re.M)
    if not names:
        raise CannotRun(f"{netlist}: no mts_part instance")
    return names


def clock_skew(text, clock, log):
    """Worst skew of a clock between related registers, setup or hold, from the latencies
    and the pessimism removal alone: report_clock_skew adds the uncertainty."""
    skews = []
    for check in ("setup", "hold"):
        block = re.search(rf"^SKEW {check}\n(.*?)^SKEW ", text, re.S | re.M)
        section = block and re.search(rf"^Clock {clock}\n(.*?)^\s*-?\d+\.\d+ {check} skew", block.group(1), re.S | re.M)
        if not section:
            raise CannotRun(f"no {check} skew of {clock} in {log}")
        terms = re.findall(r"^\s*(-?\d+\.\d+) (?:source latency|target latency|CRPR)", section.group(1), re.M)
        skews.append(abs(sum(map(float, terms))))
    return max(skews)


# One corner a session, in the func mode of the top's constraints. The partition's netlist
# stands in for every mts_part instance, and its parasitics are read once for each.
def session(corner, top_netlist, part_netlist, top_spef, part_spef, instances, work, extra_sdc=None):
    lines = [f"read_liberty {lib}" for lib in corner_libs(corner)]
    lines += [
        f"read_verilog {part_netlist}",
        f"read_verilog {top_netlist}",
        "link_design troilite_mts",
    ]
    # Parasitics go ahead of the constraints, as the sign-off reads them, so that the ports'
    # reference register is chosen on the extracted clock tree.
    if top_spef:
        lines.append(f"read_spef {top_spef}")
    for instance in instances:
        lines.append(f"read_spef -path {instance} {part_spef}")
    lines += [
        "set ::SIGNOFF_MODE func",
        "set ::clock_tree_built 1",
        f"read_sdc {ROOT / 'constraints/troilite_mts.sdc'}",
        "set_propagated_clock [all_clocks]",
        # The partition's SRAM has a typical view only, and the partition's constraints derate
        # it by 10% where the top's give every cell 5%.
        "set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]",
        "set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]",
    ]
    lines += [
        "report_parasitic_annotation -report_unannotated",
        'puts "SETUP [format %.1f [worst_slack -max]]"',
        'puts "SETUP_TNS [format %.1f [total_negative_slack -max]]"',
        'puts "HOLD [format %.1f [worst_slack -min]]"',
        'puts "HOLD_TNS [format %.1f [total_negative_slack -min]]"',
        'puts "SKEW setup"',
        "report_clock_skew -setup -digits 1",
        'puts "SKEW hold"',
        "report_clock_skew -hold -digits 1",
        'puts "SKEW done"',
        "report_clock_latency -digits 1",
        "report_checks -path_delay max -group_path_count 5 -digits 1",
        "report_checks -path_delay min -group_path_count 5 -digits 1",
        'puts "ARRIVALS"',
        "foreach pin [all_registers -clock clk -clock_pins] {",
        '    puts "ARRIVAL [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"',
        "}",
        'puts "FLAT DONE"',
    ]
    if extra_sdc:
        lines.insert(lines.index("set_propagated_clock [all_clocks]") + 1, f"read_sdc {extra_sdc}")
    script = work / f"flat_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = work / f"flat_{corner}.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=3600, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"sta timed out, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "FLAT DONE" not in text:
        raise CannotRun(f"sta failed at the {corner} corner, see {log}")
    figures = {}
    for name in ("SETUP", "SETUP_TNS", "HOLD", "HOLD_TNS"):
        match = re.search(rf"^{name} (\S+)$", text, re.M)
        if not match:
            raise CannotRun(f"no {name.lower()} slack in {log}")
        figures[name] = float(match.group(1))
    # The checked skew is the spread of clk's arrival over every register and SRAM clock
    # pin of the hierarchy within one analysis, late or early, whichever spreads more.
    # report_clock_latency pits early against late arrivals, so its spread also counts the
    # OCV derate and the library's min and max pin capacitances; that figure is printed
    # beside it, with the worst related pair, which also counts the clock gates' enable
    # checks, whose gates stand at the root on purpose.
    figures["SKEW"] = clock_skew(text, "clk", log)
    figures["SPREAD_DERATED"], _, _ = latency_spread(text, r"^SKEW done\n", log)
    figures["SPREAD"], figures["EARLIEST"], figures["LATEST"] = arrival_spread(text, log)
    listed = re.search(r"^Found \d+ unannotated drivers\.\n((?: \S+\n)*)", text, re.M)
    drivers = listed.group(1).split() if listed else []
    figures["UNANNOTATED"] = [pin for pin in drivers if not dangling(pin, top_netlist, part_netlist, instances)]
    return figures


def latency_spread(text, heading, log):
    """Spread of clk's latency in the report_clock_latency that follows a heading, with
    the pins that arrive first and last."""
    section = re.search(heading + r".*?^Clock clk\n(.*?)(?=^Clock |^FLAT DONE|\Z)", text, re.S | re.M)
    spreads = re.findall(r"^\s+(\d+\.\d+) skew$", section.group(1), re.M) if section else []
    if not spreads:
        raise CannotRun(f"no clk latency in {log}")
    pins = (re.findall(r"network latency (\S+)", section.group(1)) + ["?", "?"])[:2]
    return max(map(float, spreads)), pins[0], pins[1]


def arrival_spread(text, log):
    """Widest spread of clk's arrival over the listed clock pins, late or early, with the
    pins that arrive first and last in that analysis."""
    section = re.search(r"^ARRIVALS\n(.*?)^FLAT DONE", text, re.S | re.M)
    lines = section.group(1).splitlines() if section else []
    late, early = [], []
    for line in lines:
        match = re.fullmatch(r"ARRIVAL (\S+) (-?\d+\.?\d*(?:e[-+]?\d+)?) (-?\d+\.?\d*(?:e[-+]?\d+)?)", line)
        if not match:
            raise CannotRun(f"unparsed arrival line in {log}: {line[:80]}")
        late.append((float(match.group(2)), match.group(1)))
        early.append((float(match.group(3)), match.group(1)))
    if len(late) < 2:
        raise CannotRun(f"no clk arrivals in {log}")
    widest = max((max(values)[0] - min(values)[0], min(values)[1], max(values)[1]) for values in (late, early))
    return widest


def connections(netlist, cache={}):
    """Net of each instance pin, and how many pins each net joins, in a flat netlist."""
    if netlist not in cache:
        text = Path(netlist).read_text()
        pins = {}
        joins = {}
        for instance, body in re.findall(r"^\s*\S+\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                pins[(instance.lstrip("\\"), pin)] = net
                joins[net] = joins.get(net, 0) + 1
        ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M))
        cache[netlist] = (pins, joins, ports)
    return cache[netlist]


def dangling(pin, top_netlist, part_netlist, instances):
    """Whether a driver's pin has no net or a net that nothing else joins: such a net has
    no parasitics to annotate."""
    path = pin.split("/")
    if len(path) < 2:
        # A top port that no cell joins
        pins, joins, ports = connections(top_netlist)
        return joins.get(pin, 0) == 0
    netlist = part_netlist if len(path) == 3 and path[0] in instances else top_netlist
    pins, joins, ports = connections(netlist)
    net = pins.get((path[-2], path[-1]))
    return not net or (joins.get(net, 0) == 1 and net.split("[")[0] not in ports)


def check(args):
    signoff = Path(args.signoff)
    top_level, part_level = signoff / f"troilite_mts{args.suffix}", signoff / f"mts_part{args.suffix}"
    top_netlist = need(args.top_netlist or top_level / "layout/final.v")
    part_netlist = need(args.part_netlist or part_level / "layout/final.v")
    part_spefs = corner_files(args.part_spef, {corner: part_level / f"parasitics/{name}.spef" for corner, name in CORNERS.items()})
    top_spefs = corner_files(args.top_spef, {corner: top_level / f"parasitics/{name}.spef" for corner, name in CORNERS.items()})
    corners = args.corner or list(CORNERS)
    for corner in corners:
        if corner not in CORNERS:
            raise CannotRun(f"unknown corner {corner}")
        need(part_spefs[corner])
        if not args.no_top_parasitics:
            need(top_spefs[corner])
    instances = partition_instances(top_netlist)
    work = Path(args.build or BUILD / "checks" / "flat_timing")
    work.mkdir(parents=True, exist_ok=True)

    def run(corner):
        top_spef = None if args.no_top_parasitics else top_spefs[corner]
        return session(corner, top_netlist, part_netlist, top_spef, part_spefs[corner], instances, work,
                       args.extra_sdc and need(args.extra_sdc).resolve())

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(corners, pool.map(run, corners)))

    print(f"troilite_mts flat with {len(instances)} x mts_part ({', '.join(instances)}), func mode")
    if args.no_top_parasitics:
        print("the top is timed without parasitics: its wires are ideal")
    faults = []
    for corner, figures in results.items():
        print(f"{corner}: setup {figures['SETUP']:.1f} ps (tns {figures['SETUP_TNS']:.1f}), "
              f"hold {figures['HOLD']:.1f} ps (tns {figures['HOLD_TNS']:.1f}), clk latency spread "
              f"{figures['SPREAD']:.1f} ps (early against late {figures['SPREAD_DERATED']:.1f} ps, "
              f"worst related pair {figures['SKEW']:.1f} ps), "
              f"{len(figures['UNANNOTATED'])} loaded drivers without parasitics")
        print(f"{corner}: clk earliest at {figures['EARLIEST']}, latest at {figures['LATEST']}")
        print(f"FIGURE flat_setup_wns_ps_{corner} {figures['SETUP']:.1f}")
        print(f"FIGURE flat_hold_wns_ps_{corner} {figures['HOLD']:.1f}")
        print(f"FIGURE flat_clock_skew_ps_{corner} {figures['SPREAD']:.1f}")
        print(f"FIGURE flat_clock_early_late_spread_ps_{corner} {figures['SPREAD_DERATED']:.1f}")
        print(f"FIGURE flat_clock_pair_skew_ps_{corner} {figures['SKEW']:.1f}")
        if figures["SETUP"] < 0:
            faults.append(f"{corner}: setup slack {figures['SETUP']:.1f} ps")
        if figures["HOLD"] < 0:
            faults.append(f"{corner}: hold slack {figures['HOLD']:.1f} ps")
        if figures["SPREAD"] > SKEW_LIMIT_PS:
            faults.append(f"{corner}: clk latency spreads by {figures['SPREAD']:.1f} ps, over {SKEW_LIMIT_PS:.0f} ps")
        if figures["UNANNOTATED"] and not args.no_top_parasitics:
            faults.append(f"{corner}: {len(figures['UNANNOTATED'])} loaded drivers have no parasitics, such as "
                          + ", ".join(figures["UNANNOTATED"][:3]))
    # Without the top's parasitics the run only tries the scripts on a top that is not
    # routed yet, so it never passes.
    if args.no_top_parasitics:
        faults.append("the top has no parasitics, so these figures do not sign off")
    for fault in faults:
        print(fault)
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default=str(SIGNOFF))
    parser.add_argument("--suffix", default="")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-spef", action="append")
    parser.add_argument("--part-spef", action="append")
    parser.add_argument("--no-top-parasitics", action="store_true")
    parser.add_argument("--corner", action="append")
    parser.add_argument("--build")
    parser.add_argument("--extra-sdc")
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
