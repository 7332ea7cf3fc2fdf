#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from itertools import product

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GROUPS = ["arr", "ins", "ld", "st", "ring", "scan"]
MODES = ["func", "shift"]
CORNERS = {"slow": ("SS", "WC"), "fast": ("FF", "BC")}

# The model and the flat paths come from the same database and timer, so they differ only where the model
# simplifies: an output arc is a table over the load, where the flat path sees the port's net as extracted.
TOLERANCE_PS = 3.0
# An output has one clock-to-output arc a view: its latest arrival in the slow view, for setup, and its earliest in
# the fast view, for hold. The other side is shown and not judged.
OUTPUT_ARCS = {("slow", "setup"), ("fast", "hold")}
# The resolved constraints must time every group as the reference-pin form did, to within the rounding of the
# written figures.
SLACK_TOLERANCE_PS = 0.5


class Fault(Exception):
    pass


# LIBERTY
GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def read_liberty(path, faults):
    """Arcs by (pin, related pin, timing type): {table name: (index, values)}. Lines that fit no form are faults."""
    arcs = {}
    name = os.path.basename(path)
    stack = []
    pin = None
    timing = None
    table = None
    with open(path) as liberty:
        for number, raw in enumerate(liberty, 1):
            line = raw.strip()
            if not line:
                continue
            opened = GROUP_OPEN.match(line)
            simple = SIMPLE.match(line)
            complex_ = COMPLEX.match(line)
            if opened:
                kind, argument = opened.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = argument
                elif kind == "timing":
                    timing = {"related_pin": None, "timing_type": None, "tables": {}}
                elif timing is not None:
                    table = {"name": kind, "index": None, "values": None}
            elif line == "}":
                if not stack:
                    faults.append(f"{name}:{number}: unmatched }}")
                    continue
                kind = stack.pop()
                if table is not None and kind == table["name"]:
                    timing["tables"][kind] = (table["index"], table["values"])
                    table = None
                elif kind == "timing":
                    key = (pin, timing["related_pin"], timing["timing_type"])
                    arcs.setdefault(key, {}).update(timing["tables"])
                    timing = None
                elif kind == "pin":
                    pin = None
            elif simple:
                attribute, value = simple.groups()
                if timing is not None and table is None and attribute in ("related_pin", "timing_type"):
                    timing[attribute] = value
            elif complex_:
                attribute, value = complex_.groups()
                if table is not None and attribute in ("index_1", "values"):
                    numbers = [float(item) for item in re.findall(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", value)]
                    table["index" if attribute == "index_1" else "values"] = numbers
            else:
                faults.append(f"{name}:{number}: unparsed line: {line[:60]}")
    if stack:
        faults.append(f"{name}: {len(stack)} groups left open")
    return arcs


def table_value(table, load):
    index, values = table
    if index is None:
        if values is None or len(values) != 1:
            raise Fault("a scalar table without exactly one value")
        return values[0]
    if values is None or len(values) != len(index):
        raise Fault("a table whose values do not match its index")
    # Linear between the two nearest loads, and beyond the ends along the last segment.
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    share = (load - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


# CONSTRAINTS
PORT_DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\].* -(max|min) "
                        r"\[get_ports \{([^}]+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load (-?[0-9.]+) \[get_ports \{([^}]+)\}\]$")
SDC_COMMANDS = {"current_design", "set_units", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path", "set_case_analysis",
                "set_timing_derate", "set_load", "set_driving_cell", "set_clock_groups", "set_multicycle_path",
                "set_disable_timing", "set_input_transition"}


def read_constraints(path, faults):
    """Port delays by (port, side) and loads by port. The file must name its writer and use only SDC commands."""
    delays = {}
    loads = {}
    with open(path) as sdc:
        lines = sdc.read().split("\n")
    if not lines[0].startswith("# Written by "):
        faults.append(f"{os.path.basename(path)}: the first line does not name the script that wrote it")
    continued = False
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continued = False
            continue
        if not continued:
            command = line.split()[0]
            if command not in SDC_COMMANDS:
                faults.append(f"{os.path.basename(path)}:{number}: {command} is no SDC command")
            if "-reference_pin" in line:
                faults.append(f"{os.path.basename(path)}:{number}: a delay still counts from a reference pin")
        continued = line.endswith("\\")
        delay = PORT_DELAY.match(line)
        if delay:
            direction, value, clock, side, port = delay.groups()
            delays[(port, side)] = (float(value), clock)
        load = LOAD.match(line)
        if load:
            loads[load.group(2)] = float(load.group(1))
    return delays, loads


# FLAT TIMING
def libraries(corner):
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = f"{flow}/platforms/asap7/config.mk"
    script = (f"include {ROOT}/flow/common/synth.mk\nFLOW_HOME = {flow}\n"
              f"PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7\ninclude {platform}\n"
              f"libraries: ; @echo $({CORNERS[corner][1]}_NLDM_LIB_FILES)\n")
    found = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "libraries"], input=script,
                           capture_output=True, text=True, cwd=ROOT)
    if found.returncode or not found.stdout.split():
        raise Fault(f"cannot read the platform's Liberty list for {corner}")
    return found.stdout.split()


def time_flat(args, mode, corner):
    log = os.path.join(args.flat, f"msq_{mode}_{corner}.log")
    environment = dict(os.environ)
    environment.update({
        "MSQ_LIBS": " ".join(libraries(corner) + [os.path.join(args.bank, f"msq_bank_{corner}.lib")]),
        "MSQ_NETLIST": os.path.join(args.views, "msq.v"),
        "MSQ_SPEF": os.path.join(args.views, "msq.spef"),
        "MSQ_SDC": os.path.join(args.views, f"msq_{mode}_{corner}.sdc"),
        "MSQ_MODE": mode,
    })
    with open(log, "w") as out:
        subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "liberty_check.tcl")],
                       stdout=out, stderr=subprocess.STDOUT, env=environment)
    return log


# In shift mode the clock gates' SE pins are left unknown ahead of the constraints, which then set them to 1.
GATE_ENABLE = re.compile(r"propagated logic value 1 differs from constraint value of X on pin \S+/SE\.$")


def read_flat(log, faults):
    slacks = {}
    paths = {}
    reading = False
    ended = False
    with open(log) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith("CONSTRAINTS BEGIN"):
                reading = True
                continue
            if line.startswith("CONSTRAINTS END"):
                reading = False
                continue
            if reading and line.strip() and not GATE_ENABLE.search(line):
                faults.append(f"{os.path.basename(log)}: reading the constraints printed: {line[:100]}")
            if line.startswith("SLACK "):
                _, group, check, value = line.split()
                slacks[(group, check)] = value
            elif line.startswith("PATH "):
                fields = line.split()
                if len(fields) == 5 and fields[4] == "none":
                    paths[(fields[1], fields[2], fields[3], "-")] = None
                elif len(fields) == 7 and fields[6] == "none":
                    paths[(fields[1], fields[2], fields[3], fields[5])] = None
                elif len(fields) == 11:
                    _, group, direction, check, port, edge, clock, arrival, clock_delay, margin, other = fields
                    paths[(group, direction, check, edge)] = {
                        "port": port, "edge": edge, "clock": clock, "arrival": float(arrival),
                        "clock_delay": float(clock_delay), "margin": float(margin), "other": other}
                else:
                    faults.append(f"{os.path.basename(log)}: unparsed path line: {line[:100]}")
            elif line == "PATHS END":
                ended = True
    if not ended:
        faults.append(f"{os.path.basename(log)}: the flat session did not finish")
    return slacks, paths


# COMPARISON
def compare(args, mode, corner, rows, faults, compared):
    label = f"{mode} {CORNERS[corner][0]}"
    local = []
    arcs = read_liberty(os.path.join(args.libs, f"msq_{mode}_{corner}.lib"), local)
    delays, loads = read_constraints(os.path.join(args.views, f"msq_{mode}_{corner}.sdc"), local)
    slacks, paths = read_flat(os.path.join(args.flat, f"msq_{mode}_{corner}.log"), local)
    faults.extend(f"{label}: {fault}" for fault in local)

    # Slacks of the resolved constraints against those of the reference-pin form
    record = os.path.join(args.record, f"msq_{mode}_{corner}.slack")
    if not os.path.exists(record):
        faults.append(f"{label}: no slack record {record} from the views session")
    else:
        with open(record) as text:
            for line in text:
                group, check, value = line.split()
                flat = slacks.get((group, check))
                compared[0] += 1
                if flat is None:
                    faults.append(f"{label}: {group} {check}: no slack from the resolved constraints")
                elif (value == "none") != (flat == "none") or (
                        value != "none" and abs(float(value) - float(flat)) > SLACK_TOLERANCE_PS):
                    faults.append(f"{label}: {group} {check}: slack {flat} ps with the resolved constraints, "
                                  f"{value} ps with the reference-pin form")

    for group, direction, check, edge in product(GROUPS, ("input", "output"), ("setup", "hold"), ("-", "rise", "fall")):
        key = (group, direction, check, edge)
        if key in paths:
            judge(args, mode, corner, key, paths[key], arcs, delays, loads, rows, faults)


def judge(args, mode, corner, key, path, arcs, delays, loads, rows, faults):
    group, direction, check, edge = key
    name = f"{mode} {CORNERS[corner][0]}: {group} {direction} {check}"
    row = (mode, CORNERS[corner][0], group, direction, check)
    if path is None:
        rows.append(row + (edge, None, None, None, "no path"))
        return
    port = path["port"]
    if direction == "input":
        timing_type = "setup_rising" if check == "setup" else "hold_rising"
        table_name = f"{edge}_constraint"
        side = "max" if check == "setup" else "min"
        if (port, side) not in delays:
            faults.append(f"{name}: {port} has no -{side} input delay in the constraints")
            return
        data = path["arrival"] - delays[(port, side)][0]
        if check == "setup":
            flat = data - path["clock_delay"] + path["margin"]
        else:
            flat = path["clock_delay"] - data + path["margin"]
        load = 0.0
    else:
        timing_type = "rising_edge"
        table_name = f"cell_{edge}"
        flat = path["arrival"]
        if port not in loads:
            faults.append(f"{name}: {port} has no load in the constraints")
            return
        load = loads[port]

    arc = arcs.get((port, path["clock"], timing_type))
    missing = None
    if arc is None:
        missing = f"no {timing_type} arc from {path['clock']} at {port}"
    elif table_name not in arc:
        missing = f"no {table_name} table in the {timing_type} arc from {path['clock']} at {port}"
    if missing:
        faults.append(f"{name}: {edge}: {missing}")
        rows.append(row + (f"{port} {edge}", flat, None, None, "no arc"))
        return
    try:
        model = table_value(arc[table_name], load)
    except Fault as fault:
        faults.append(f"{name}: {port}: {fault}")
        return

    difference = model - flat
    verdict = "ok"
    if direction == "output" and (corner, check) not in OUTPUT_ARCS:
        verdict = "not modelled"
    elif abs(difference) > args.tolerance:
        verdict = "FAIL"
        faults.append(f"{name}: {port} {edge} model {model:.1f} ps, flat {flat:.1f} ps, "
                      f"{difference:+.1f} ps beyond {args.tolerance:.1f}")
    rows.append(row + (f"{port} {edge}", flat, model, difference, verdict))


def main():
    parser = argparse.ArgumentParser(description="The top's Liberty views against flat timing of the same paths")
    parser.add_argument("--views", required=True, help="the hand-off views: msq.v, msq.spef, msq_MODE_CORNER.sdc")
    parser.add_argument("--libs", help="the Liberty models to check, msq_MODE_CORNER.lib (default: --views)")
    parser.add_argument("--bank", required=True, help="the bank's Liberty views, msq_bank_CORNER.lib")
    parser.add_argument("--record", required=True, help="the views session's slacks, msq_MODE_CORNER.slack")
    parser.add_argument("--flat", required=True, help="folder for the flat sessions' logs")
    parser.add_argument("--reuse", action="store_true", help="take the flat logs already in --flat")
    parser.add_argument("--jobs", type=int, default=2, help="flat sessions at once, one thread each")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    args = parser.parse_args()
    args.libs = args.libs or args.views

    faults = []
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    os.makedirs(args.flat, exist_ok=True)
    if not args.reuse:
        try:
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                list(pool.map(lambda session: time_flat(args, *session), sessions))
        except Fault as fault:
            print(f"liberty_check: FAIL: {fault}")
            return 1

    rows = []
    compared = [0]
    for mode, corner in sessions:
        try:
            compare(args, mode, corner, rows, faults, compared)
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")

    print(f"{'mode':5} {'corner':6} {'group':5} {'port':6} {'check':5} {'worst path':24} "
          f"{'flat':>8} {'model':>8} {'diff':>6}")
    for mode, corner, group, direction, check, port, flat, model, difference, verdict in rows:
        figures = [f"{value:8.1f}" if value is not None else f"{'-':>8}" for value in (flat, model)]
        figures.append(f"{difference:+6.1f}" if difference is not None else f"{'-':>6}")
        print(f"{mode:5} {corner:6} {group:5} {direction[:3]:6} {check:5} {port:24} {' '.join(figures)}  {verdict}")
    for fault in faults:
        print(f"FAIL {fault}")
    judged = sum(1 for row in rows if row[9] in ("ok", "FAIL"))
    shown = sum(1 for row in rows if row[9] == "not modelled")
    print(f"liberty_check: {judged} paths judged within {args.tolerance:.1f} ps and {shown} shown, "
          f"{compared[0]} group slacks held to the reference-pin form within {SLACK_TOLERANCE_PS:.1f} ps, "
          f"{len(faults)} faults")
    return 1 if faults or not judged else 0


if __name__ == "__main__":
    sys.exit(main())
