#!/usr/bin/env python3
"""Paths of troilite_mts read flat and by each level's own sign-off set-up, part by part.

usage: flat_paths.py --revision base|final --out DIR [--signoff DIR] [--views DIR] [--jobs N] [--pins]

Every level's netlist, database and parasitics come from the sign-off command's output
(build/signoff/NAME/layout and parasitics). The flat reading runs in sta with both
levels' netlists; the top and the partition alone run in openroad from their sign-off
databases with their own constraints, as the sign-off reads them, the top with the
partition's timing views. The result is DIR/paths.json and DIR/budgets.json, and the
tables that flat_tables.py writes from them. With --pins it reads instead the worst path
through every partition pin, flat and in the top's sign-off set-up, into DIR/pins.json.
"""
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NLDM = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CORNERS = {"SS": "slow", "FF": "fast"}
# The port budgets are read at the typical corner too, whose sign-off role is typical.
ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")
# Boundary paths run from a top register to a partition register or back; port paths from
# a top port to a partition register or back.
COUNTS = {"boundary": 20, "port": 10, "partition": 10, "top": 10}


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path


# The sequential cells come from the copy whose clock gates time with SE held at 1 (the
# Makefile's TIMING_LIBS), as the sign-off's scan shift mode needs.
SEQ_LIBS = ROOT / "build" / "liberty"


def cell_libs(corner):
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in CELL_GROUPS:
            folder = SEQ_LIBS if group == "SEQ" else NLDM
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no {corner} {group} {vt} Liberty in {folder}")
            libs.append(found[0])
    return libs + [need(NLDM / "fakeram_256x128.lib"), need(NLDM / "fakeram7_64x256.lib")]


# Tcl shared by every session: the enumeration of paths and the report of one path
COMMON = r"""
proc pin_name {pin} { get_full_name $pin }
proc ends {args} {
    set found {}
    foreach end [find_timing_paths {*}$args] {
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        set through {}
        set previous {}
        foreach point [get_property $end points] {
            set name [get_full_name [get_property $point pin]]
            if {$previous ne "" && [regexp {^u_part\d+/} $name] != [regexp {^u_part\d+/} $previous]} {
                set through [expr {[regexp {^u_part\d+/} $name] ? $name : $previous}]
                break
            }
            set previous $name
        }
        lappend found [list $start $through $stop [get_property $end slack]]
    }
    return $found
}
proc report_one {tag side args} {
    puts "PATH BEGIN $tag"
    if {[catch {report_checks -path_delay $side {*}$args -format full_clock_expanded -fields {input_pins} -digits 2} error]} {
        puts "PATH ERROR $error"
    }
    puts "PATH END $tag"
}
"""


def run_tool(tool, script, log, timeout=3600):
    command = {"sta": ["sta", "-no_init", "-no_splash", "-exit", str(script)],
               "openroad": ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)]}[tool]
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{tool} timed out, see {log}")
    text = Path(log).read_text()
    if result.returncode != 0 or "SESSION DONE" not in text:
        raise CannotRun(f"{tool} failed, see {log}")
    return text


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def flat_session(args, corner, mode, work):
    """Flat: both netlists, every level's sign-off parasitics, the top's constraints."""
    signoff = Path(args.signoff)
    suffix = "" if args.revision == "base" else "_final"
    top, part = signoff / f"troilite_mts{suffix}", signoff / f"mts_part{suffix}"
    lines = [f"read_liberty {lib}" for lib in cell_libs(corner)]
    lines += [
        f"read_verilog {need(part / 'layout/final.v')}",
        f"read_verilog {need(top / 'layout/final.v')}",
        "link_design troilite_mts",
        f"read_spef {need(top / 'parasitics' / (corner + '.spef'))}",
    ]
    lines += [f"read_spef -path {inst} {need(part / 'parasitics' / (corner + '.spef'))}" for inst in PARTS]
    lines += [
        f"set ::SIGNOFF_MODE {mode}",
        "set ::clock_tree_built 1",
        f"read_sdc {ROOT / 'constraints/troilite_mts.sdc'}",
        # The partition's SRAM has a typical view only, and its own constraints derate it by 10%.
        "set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]",
        "set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]",
        COMMON,
        'puts "WORST [worst_slack -max] [worst_slack -min]"',
    ]
    lines.append(FLAT_BODY.format(side="min" if corner == "FF" else "max", count=max(COUNTS.values()) * 8, crossing=800,
                                  boundary=COUNTS["boundary"], inside=COUNTS["partition"]))
    lines.append(BUDGET_PINS)
    lines.append('puts "SESSION DONE"')
    script = work / f"flat_{mode}_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return run_tool("sta", script, work / f"flat_{mode}_{corner}.log")


FLAT_BODY = r"""
set side {side}
set part_cells {{}}
set top_cells {{}}
foreach cell [all_registers -cells] {{
    if {{[regexp {{^u_part\d+/}} [get_full_name $cell]]}} {{ lappend part_cells $cell }} else {{ lappend top_cells $cell }}
}}
set ins {{}}
set outs {{}}
foreach inst {{u_part0 u_part1 u_part2 u_part3}} {{
    foreach pin [get_pins $inst/*] {{
        set name [get_full_name $pin]
        if {{[regexp {{/(clk|scan_en)$}} $name]}} continue
        if {{[get_property $pin direction] eq "input"}} {{ lappend ins $pin }} else {{ lappend outs $pin }}
    }}
}}
set lists {{}}
# The sample streams' port paths come first at SS, so the lists through the partitions' pins
# run long enough to hold the worst paths between registers too.
if {{[llength $ins]}} {{ dict set lists boundary_in [ends -path_delay $side -through $ins -group_path_count {crossing} -endpoint_path_count 1 -sort_by_slack] }}
if {{[llength $outs]}} {{ dict set lists boundary_out [ends -path_delay $side -through $outs -group_path_count {crossing} -endpoint_path_count 1 -sort_by_slack] }}
dict set lists partition [ends -path_delay $side -from $part_cells -to $part_cells -group_path_count {count} -endpoint_path_count 1 -sort_by_slack]
dict set lists top [ends -path_delay $side -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]] -group_path_count {count} -endpoint_path_count 1 -sort_by_slack]
dict for {{kind found}} $lists {{
    foreach item $found {{
        puts "LIST $kind [join $item |]"
    }}
}}
"""

# Arrival and required times at the partition's boundary cells, for the port budgets
BUDGET_PINS = r"""
proc pin_times {pin} {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $pin $property]
        lappend values [expr {$value eq "" ? "nan" : $value}]
    }
    return $values
}
foreach inst {u_part0 u_part1 u_part2 u_part3} {
    foreach hier [get_pins $inst/*] {
        set name [get_full_name $hier]
        # The partition's own net keeps the port's name.
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            puts "BOUNDARY $name - none"
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            set leaf [get_full_name $pin]
            if {[string first "$inst/" $leaf] != 0 || $leaf eq $name} continue
            puts "BOUNDARY $name $leaf [get_property $pin direction] [pin_times $pin]"
        }
    }
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^u_part\d+/} $name]} {
        puts "CLOCKPIN $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
}
"""


def level_session(args, level, corner, mode, requests, work, budgets=False):
    """One level alone, from its sign-off database, parasitics and constraints."""
    signoff = Path(args.signoff)
    suffix = "" if args.revision == "base" else "_final"
    name = level + suffix
    libs = cell_libs(corner)
    if level == "troilite_mts":
        libs.append(need(Path(args.views) / f"mts_part_{CORNERS[corner]}.lib"))
    spef = need(signoff / name / "parasitics" / f"{corner}.spef")
    lines = [f"read_liberty {lib}" for lib in libs]
    lines += [
        f"read_db {need(signoff / name / 'layout/final.odb')}",
        f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]",
        f"read_spef {spef}",
        "sta::set_path_divider /",
        f"set ::SIGNOFF_MODE {mode}",
        f"set ::SIGNOFF_ROLE {ROLES[corner]}",
        "set ::clock_tree_built 1",
        f"read_sdc {ROOT / 'constraints' / (level + '.sdc')}",
        COMMON,
        'puts "WORST [worst_slack -max] [worst_slack -min]"',
    ]
    for tag, side, options in requests:
        lines.append(f"report_one {tag} {side} {options}")
    if budgets:
        lines.append(ALONE_BUDGET_PINS)
    lines.append('puts "SESSION DONE"')
    script = work / f"{level}_{mode}_{corner}.tcl"
    script.write_text("\n".join(lines) + "\n")
    return run_tool("openroad", script, work / f"{level}_{mode}_{corner}.log")


ALONE_BUDGET_PINS = r"""
proc pin_times {pin} {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $pin $property]
        lappend values [expr {$value eq "" ? "nan" : $value}]
    }
    return $values
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "BOUNDARY $name - none"
        continue
    }
    foreach pin [get_pins -of_objects $net] {
        puts "BOUNDARY $name [get_full_name $pin] [get_property $pin direction] [pin_times $pin]"
    }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "REFERENCE $key [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
foreach pin [all_registers -clock_pins] {
    puts "CLOCKPIN [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
"""


# The worst path through each partition pin: an input through the partition's own loads in
# flat and through the view's pin alone, an output through the top's loads in both
PINS_BODY = r"""
proc boundary_slacks {flat} {
    foreach inst {u_part0 u_part1 u_part2 u_part3} {
        foreach hier [get_pins $inst/*] {
            set name [get_full_name $hier]
            if {[regexp {/clk$} $name]} continue
            set through {}
            if {[get_property $hier direction] eq "output"} {
                foreach pin [get_pins -of_objects [get_nets -of_objects $hier]] {
                    if {[string first "$inst/" [get_full_name $pin]] == 0} continue
                    if {[get_property $pin direction] eq "input"} { lappend through $pin }
                }
            } elseif {$flat} {
                set net [get_nets -quiet $name]
                if {$net ne ""} {
                    foreach pin [get_pins -of_objects $net] {
                        set leaf [get_full_name $pin]
                        if {[string first "$inst/" $leaf] == 0 && $leaf ne $name && [get_property $pin direction] eq "input"} {
                            lappend through $pin
                        }
                    }
                }
            } else {
                set through [list $hier]
            }
            if {![llength $through]} {
                puts "PIN $name none"
                continue
            }
            foreach side {max min} {
                set ends [find_timing_paths -path_delay $side -through $through -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    puts "PIN $name $side untimed"
                    continue
                }
                set end [lindex $ends 0]
                puts "PIN $name $side [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
            }
        }
    }
}
"""


def pin_sessions(args, work):
    """Flat and the top alone at SS and FF, each pin's worst path in each."""
    signoff = Path(args.signoff)
    suffix = "" if args.revision == "base" else "_final"
    top, part = signoff / f"troilite_mts{suffix}", signoff / f"mts_part{suffix}"

    def flat(corner):
        lines = [f"read_liberty {lib}" for lib in cell_libs(corner)]
        lines += [f"read_verilog {need(part / 'layout/final.v')}", f"read_verilog {need(top / 'layout/final.v')}",
                  "link_design troilite_mts", f"read_spef {need(top / 'parasitics' / (corner + '.spef'))}"]
        lines += [f"read_spef -path {inst} {need(part / 'parasitics' / (corner + '.spef'))}" for inst in PARTS]
        lines += ["set ::SIGNOFF_MODE func", "set ::clock_tree_built 1",
                  f"read_sdc {ROOT / 'constraints/troilite_mts.sdc'}",
                  "set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]",
                  "set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]",
                  PINS_BODY, "boundary_slacks 1", 'puts "SESSION DONE"']
        script = work / f"pins_flat_{corner}.tcl"
        script.write_text("\n".join(lines) + "\n")
        return run_tool("sta", script, work / f"pins_flat_{corner}.log", timeout=5400)

    def alone(corner):
        spef = need(top / "parasitics" / f"{corner}.spef")
        lines = [f"read_liberty {lib}" for lib in cell_libs(corner)]
        lines.append(f"read_liberty {need(Path(args.views) / f'mts_part_{CORNERS[corner]}.lib')}")
        lines += [f"read_db {need(top / 'layout/final.odb')}",
                  f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]", f"read_spef {spef}",
                  "sta::set_path_divider /", "set ::SIGNOFF_MODE func", f"set ::SIGNOFF_ROLE {CORNERS[corner]}",
                  "set ::clock_tree_built 1", f"read_sdc {ROOT / 'constraints/troilite_mts.sdc'}",
                  PINS_BODY, "boundary_slacks 0", 'puts "SESSION DONE"']
        script = work / f"pins_top_{corner}.tcl"
        script.write_text("\n".join(lines) + "\n")
        return run_tool("openroad", script, work / f"pins_top_{corner}.log", timeout=5400)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {(reading, corner): pool.submit(flat if reading == "flat" else alone, corner)
                for reading in ("flat", "top") for corner in CORNERS}
        logs = {key: job.result() for key, job in jobs.items()}
    result = {}
    for (reading, corner), text in logs.items():
        for name, side, rest in re.findall(r"^PIN (\S+) (max|min) (.*)$", text, re.M):
            fields = rest.split()
            if fields[0] == "untimed":
                continue
            slot = result.setdefault(corner, {}).setdefault(side, {}).setdefault(name, {})
            slot[reading] = {"slack": float(fields[0]), "start": fields[1], "end": fields[2]}
    (Path(args.out) / "pins.json").write_text(json.dumps(result, indent=1))
    print(f"wrote {Path(args.out) / 'pins.json'}")


# Parsing of one report_checks path into its parts
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(.*?)\s*$")
TIME_ONLY = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
PIN = re.compile(r"^(\S+) \((.*)\)$")


def level_of(pin):
    match = re.match(r"^(u_part\d+)/", pin)
    return match.group(1) if match else "top"


def parse_path(text):
    """Parts of one path: clock arrivals, clock to output, data by level, the check, CRPR."""
    head = {}
    for key in ("Startpoint", "Endpoint"):
        match = re.search(rf"^{key}: (\S+)", text, re.M)
        if not match:
            raise CannotRun(f"no {key.lower()} in a path report:\n{text[:400]}")
        head[key.lower()] = match.group(1)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack:
        raise CannotRun(f"no slack in a path report:\n{text[:400]}")
    body = text[text.index("Description"):]
    arrival_part, _, required_part = body.partition("data arrival time")
    rows = []
    for line in arrival_part.splitlines()[2:]:
        match = LINE.match(line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(4)))
    cap_rows = []
    for line in required_part.splitlines()[1:]:
        if "data required time" in line:
            break
        match = LINE.match(line)
        if match:
            cap_rows.append((float(match.group(1)), float(match.group(2)), match.group(4)))
    parts = {"slack": float(slack.group(1)), "startpoint": head["startpoint"], "endpoint": head["endpoint"]}
    parts.update(split_launch(rows, head["startpoint"]))
    parts.update(split_capture(cap_rows))
    return parts


def clock_boundary(rows):
    """Time at which a clock path enters a partition: the first partition pin after a top pin."""
    seen_top = False
    for delay, time, text in rows:
        pin = PIN.match(text)
        if not pin:
            continue
        if level_of(pin.group(1)) == "top":
            seen_top = True
        elif seen_top:
            return time
    return None


def split_launch(rows, startpoint):
    """Launch clock, clock to output, external input delay and the data path by level."""
    parts = {"launch_clock": None, "launch_boundary": None, "input_delay": 0.0, "clock_to_output": 0.0,
             "launch_cell": None, "data": {}, "crossing": 0.0, "arrival": rows[-1][1] if rows else None}
    edge = rows[0][1]
    start = None
    for index, (delay, time, text) in enumerate(rows):
        if text == "input external delay":
            parts["input_delay"] = delay
            parts["launch_clock"] = rows[index - 1][1] - edge
            start = index + 1
            break
    if start is None:
        # The clock path ends at the startpoint cell's first pin; the next line is its output.
        for index, (delay, time, text) in enumerate(rows):
            pin = PIN.match(text)
            if pin and pin.group(1).rsplit("/", 1)[0] == startpoint:
                break
        else:
            raise CannotRun(f"no clock pin of {startpoint} in a path report")
        parts["launch_clock"] = rows[index][1] - edge
        parts["launch_boundary"] = None if clock_boundary(rows[:index + 1]) is None \
            else clock_boundary(rows[:index + 1]) - edge
        parts["clock_to_output"] = rows[index + 1][0]
        parts["launch_cell"] = PIN.match(rows[index + 1][2]).group(2)
        start = index + 1
    first = PIN.match(rows[start][2])
    previous = level_of(first.group(1)) if first else "top"
    if first and start > 0 and rows[start - 1][2] == "input external delay":
        parts["data"]["top"] = rows[start][0]
    for delay, time, text in rows[start + 1:]:
        pin = PIN.match(text)
        if not pin:
            continue
        level = level_of(pin.group(1))
        if level != previous:
            parts["crossing"] += delay
            parts["crossing_pin"] = pin.group(1)
        else:
            key = "top" if level == "top" else "partition"
            parts["data"][key] = parts["data"].get(key, 0.0) + delay
        previous = level
    return parts


def split_capture(rows):
    parts = {"capture_clock": None, "capture_boundary": None, "uncertainty": 0.0, "crpr": 0.0,
             "check": 0.0, "check_kind": None, "output_delay": 0.0, "path_delay": None}
    if not rows:
        return parts
    edge = rows[0][1]
    parts["edge"] = edge
    clock_end = None
    for index, (delay, time, text) in enumerate(rows):
        if text == "clock uncertainty":
            parts["uncertainty"] = delay
        elif text == "clock reconvergence pessimism":
            parts["crpr"] = delay
        elif text.startswith("library ") or text.startswith("macro "):
            parts["check"] = delay
            parts["check_kind"] = text
        elif text == "output external delay":
            parts["output_delay"] = delay
        elif text in ("max_delay", "min_delay"):
            parts["path_delay"] = delay
        elif PIN.match(text):
            clock_end = (index, time)
    if clock_end:
        parts["capture_clock"] = clock_end[1] - edge
        boundary = clock_boundary(rows[:clock_end[0] + 1])
        parts["capture_boundary"] = None if boundary is None else boundary - edge
    return parts


def reports(text):
    found = {}
    for match in re.finditer(r"^PATH BEGIN (\S+)\n(.*?)^PATH END \1$", text, re.S | re.M):
        tag, body = match.group(1), match.group(2)
        if "PATH ERROR" in body or "No paths found" in body or "slack (" not in body:
            found[tag] = {"error": body.strip()[:300]}
        else:
            found[tag] = parse_path(body)
            found[tag]["text"] = body
    return found


def strip_part(name):
    return re.sub(r"^u_part\d+/", "", name)


def pin_or_port(name):
    return f"[get_pins {{{name}}}]" if "/" in name else f"[get_ports {{{name}}}]"


def start_of(name):
    """A startpoint by its cell, since the timer names a register's output pin."""
    return f"[get_cells {{{name.rsplit('/', 1)[0]}}}]" if "/" in name else f"[get_ports {{{name}}}]"


def analyse(args):
    out = Path(args.out)
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)

    def flat(key):
        mode, corner = key
        return key, flat_session(args, corner, mode, work)

    keys = [(mode, corner) for mode in ("func", "shift") for corner in ROLES]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        flat_logs = dict(pool.map(flat, keys))

    # The listed paths of the func mode, each boundary path with the partition pin it passes
    chosen = {}
    ports = {}
    for line in re.findall(r"^BOUNDARY (\S+) (\S+) ", flat_logs[("func", "SS")], re.M):
        ports[line[1]] = line[0]
    for corner, side in (("SS", "max"), ("FF", "min")):
        text = flat_logs[("func", corner)]
        lists = {}
        for kind, item in re.findall(r"^LIST (\S+) (.*)$", text, re.M):
            start, through, stop, slack = item.split("|")
            if through and through not in ports:
                raise CannotRun(f"{through} is on no partition pin's net")
            lists.setdefault(kind, []).append({"start": start, "through": through, "port": ports.get(through, ""),
                                               "end": stop, "flat_slack_ps": float(slack)})
        def worst(paths, count):
            return sorted(paths, key=lambda path: path["flat_slack_ps"])[:count]
        crossing = lists.get("boundary_in", []) + lists.get("boundary_out", [])
        registers = [path for path in crossing if "/" in path["start"] and "/" in path["end"]]
        at_ports = [path for path in crossing if path not in registers]
        chosen[corner] = {"boundary": worst(registers, COUNTS["boundary"]),
                          "port": worst(at_ports, COUNTS["port"]),
                          "partition": worst(lists.get("partition", []), COUNTS["partition"]),
                          "top": worst(lists.get("top", []), COUNTS["top"])}

    # Requests for each reading
    flat_requests = {corner: [] for corner in CORNERS}
    top_requests = {corner: [] for corner in CORNERS}
    part_requests = {corner: [] for corner in CORNERS}
    for corner, side in (("SS", "max"), ("FF", "min")):
        for kind, paths in chosen[corner].items():
            for index, path in enumerate(paths):
                tag = f"{kind}{index}"
                path["tag"] = tag
                start, through, end, port = path["start"], path["through"], path["end"], path["port"]
                through_option = f"-through {pin_or_port(through)}" if through else ""
                flat_requests[corner].append((tag, side, f"-from {start_of(start)} {through_option} -to {pin_or_port(end)}"))
                if kind == "top":
                    top_requests[corner].append((tag, side, f"-from {start_of(start)} -to {pin_or_port(end)}"))
                elif kind == "partition":
                    part_requests[corner].append((tag, side, f"-from {start_of(strip_part(start))} -to {pin_or_port(strip_part(end))}"))
                elif level_of(end) != "top":
                    # Into a partition: the top ends at the partition's pin, the partition starts at its port.
                    top_requests[corner].append((tag, side, f"-from {start_of(start)} -to {pin_or_port(port)}"))
                    part_requests[corner].append((tag, side, f"-from [get_ports {{{strip_part(port)}}}] -to {pin_or_port(strip_part(end))}"))
                else:
                    top_requests[corner].append((tag, side, f"-through {pin_or_port(port)} -to {pin_or_port(end)}"))
                    part_requests[corner].append((tag, side, f"-from {start_of(strip_part(start))} -to [get_ports {{{strip_part(port)}}}]"))

    def flat_reports(corner):
        signoff = Path(args.signoff)
        suffix = "" if args.revision == "base" else "_final"
        top, part = signoff / f"troilite_mts{suffix}", signoff / f"mts_part{suffix}"
        lines = [f"read_liberty {lib}" for lib in cell_libs(corner)]
        lines += [f"read_verilog {part / 'layout/final.v'}", f"read_verilog {top / 'layout/final.v'}",
                  "link_design troilite_mts", f"read_spef {top / 'parasitics' / (corner + '.spef')}"]
        lines += [f"read_spef -path {inst} {part / 'parasitics' / (corner + '.spef')}" for inst in PARTS]
        lines += ["set ::SIGNOFF_MODE func", "set ::clock_tree_built 1",
                  f"read_sdc {ROOT / 'constraints/troilite_mts.sdc'}",
                  "set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]",
                  "set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]", COMMON]
        lines += [f"report_one {tag} {side} {options}" for tag, side, options in flat_requests[corner]]
        lines.append('puts "SESSION DONE"')
        script = work / f"flat_paths_{corner}.tcl"
        script.write_text("\n".join(lines) + "\n")
        return run_tool("sta", script, work / f"flat_paths_{corner}.log")

    jobs = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in CORNERS:
            jobs.append((("flat", "func", corner), pool.submit(flat_reports, corner)))
            jobs.append((("troilite_mts", "func", corner),
                         pool.submit(level_session, args, "troilite_mts", corner, "func", top_requests[corner], work)))
            for mode in ("func", "shift"):
                jobs.append((("mts_part", mode, corner),
                             pool.submit(level_session, args, "mts_part", corner, mode,
                                         part_requests[corner] if mode == "func" else [], work, True)))
        for mode in ("func", "shift"):
            jobs.append((("mts_part", mode, "TT"), pool.submit(level_session, args, "mts_part", "TT", mode, [], work, True)))
        logs = {key: job.result() for key, job in jobs}

    result = {"revision": args.revision, "paths": {}}
    for corner in CORNERS:
        readings = {"flat": reports(logs[("flat", "func", corner)]),
                    "top": reports(logs[("troilite_mts", "func", corner)]),
                    "partition": reports(logs[("mts_part", "func", corner)])}
        for kind, paths in chosen[corner].items():
            for path in paths:
                path["readings"] = {name: found.get(path["tag"]) for name, found in readings.items()
                                    if path["tag"] in found}
        result["paths"][corner] = chosen[corner]
    budgets = {}
    for mode in ("func", "shift"):
        for corner in ROLES:
            budgets[f"{mode}_{corner}"] = {
                "flat": re.findall(r"^(BOUNDARY|CLOCKPIN) (.*)$", flat_logs[(mode, corner)], re.M),
                "alone": re.findall(r"^(BOUNDARY|CLOCKPIN|REFERENCE) (.*)$", logs[("mts_part", mode, corner)], re.M),
            }
    (out / "paths.json").write_text(json.dumps(result, indent=1))
    (out / "budgets.json").write_text(json.dumps(budgets))
    print(f"wrote {out / 'paths.json'} and {out / 'budgets.json'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", choices=("base", "final"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff"))
    parser.add_argument("--views")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--pins", action="store_true")
    args = parser.parse_args()
    if not args.views:
        args.views = str(ROOT / "build" / ("" if args.revision == "base" else "final") / "mts_part/signoff_views")
    try:
        if args.pins:
            work = Path(args.out) / "work"
            work.mkdir(parents=True, exist_ok=True)
            pin_sessions(args, work)
        else:
            analyse(args)
    except CannotRun as error:
        print(f"cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
