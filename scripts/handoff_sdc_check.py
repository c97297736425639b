#!/usr/bin/env python3
"""Checks of the hand-off SDC: that it is plain SDC, and that it times as the flow's SDC does.

plain FILE...   fails unless every statement is an SDC command and every bracket an object query
compare --dir D fails unless each flow_MODE_CORNER.csv in D and its handoff_MODE_CORNER.csv agree, group by group
"""
import argparse
import csv
import glob
import os
import re
import sys

COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units", "set_wire_load_model",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}

# Slack agrees within a thousandth of a picosecond, which is what write_sdc keeps at six digits in ns.
TOLERANCE_PS = 0.001


def statements(path):
    """Logical statements of an SDC file with their first line: comments dropped, continuation lines joined."""
    found = []
    pending = ""
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = (pending + line).strip()
            pending = ""
            if line and not line.startswith("#"):
                found.append((start, line))
    return found


def plain(paths):
    faults = []
    for path in paths:
        if not os.path.isfile(path):
            faults.append(f"{path}: no such file")
            continue
        before = len(faults)
        found = statements(path)
        for number, line in found:
            words = line.split()
            if words[0] not in COMMANDS:
                faults.append(f"{path}:{number}: '{words[0]}' is not an SDC command")
            # Braces quote names (a '$' or '[' inside them is part of the name), so only what is outside counts.
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            for query in re.findall(r"\[\s*([^\s\[\]]+)", bare):
                if query not in QUERIES:
                    faults.append(f"{path}:{number}: '[{query}' is not an object query")
            if "$" in bare or "env(" in bare:
                faults.append(f"{path}:{number}: a variable outside braces")
        if not found:
            faults.append(f"{path}: no statement")
        elif len(faults) == before:
            print(f"handoff_sdc_check: {path}: {len(found)} statements, plain SDC")
    for fault in faults[:20]:
        print(f"handoff_sdc_check: {fault}")
    if faults:
        print(f"handoff_sdc_check: FAIL, {len(faults)} faults")
    return 1 if faults else 0


def read_slack(path):
    rows = {}
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows[(row["group"], row["check"])] = row
    if not rows:
        raise SystemExit(f"handoff_sdc_check: {path} holds no row")
    return rows


def number(text):
    return None if text in ("", None) else float(text)


def compare(directory, table_path, level):
    pairs = sorted(glob.glob(os.path.join(directory, "flow_*.csv")))
    if not pairs:
        print(f"handoff_sdc_check: no flow_*.csv in {directory}")
        return 1
    faults = []
    table = []
    for flow_path in pairs:
        name = os.path.basename(flow_path)[len("flow_"):-len(".csv")]
        mode, corner = name.split("_")
        handoff_path = os.path.join(directory, f"handoff_{name}.csv")
        if not os.path.isfile(handoff_path):
            faults.append(f"{name}: no {handoff_path}")
            continue
        flow = read_slack(flow_path)
        handoff = read_slack(handoff_path)
        for key in sorted(set(flow) | set(handoff), key=lambda item: (item[1] != "setup", item[0] != "*", item[0])):
            group, check = key
            if key not in flow or key not in handoff:
                faults.append(f"{name}: group {group} {check} is in one file only")
                continue
            for field in ("worst_ps", "tns_ps", "failing"):
                left, right = number(flow[key][field]), number(handoff[key][field])
                if (left is None) != (right is None) or (left is not None and abs(left - right) > TOLERANCE_PS):
                    faults.append(f"{name}: group {group} {check} {field}: flow {flow[key][field] or '-'}, "
                                  f"hand-off {handoff[key][field] or '-'}")
            table.append((mode, corner, group, check, flow[key], handoff[key]))
    if table_path:
        write_table(table_path, table, level)
    for fault in faults:
        print(f"handoff_sdc_check: DIFFERS {fault}")
    print(f"handoff_sdc_check: {len(pairs)} mode and corner pairs, {len(table)} group rows, "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def write_table(path, table, level):
    """Side by side, setup and hold of each path group that has a path, the whole design first."""
    merged = {}
    for mode, corner, group, check, left, right in table:
        merged.setdefault((mode, corner, group), {})[check] = (left, right)
    corners = {"slow": 0, "typ": 1, "fast": 2}
    lines = [
        ".. Generated by scripts/handoff_sdc_check.py compare.",
        "",
        f".. list-table:: {level} worst slack by path group, the flow's SDC against the hand-off SDC (ps)".rstrip(),
        "   :header-rows: 1",
        "",
        "   * - Mode", "     - Corner", "     - Group", "     - Setup, flow", "     - Setup, hand-off",
        "     - Hold, flow", "     - Hold, hand-off",
    ]
    for (mode, corner, group), checks in sorted(merged.items(), key=lambda item: (
            item[0][0], corners.get(item[0][1], 3), item[0][2] != "*", item[0][2])):
        values = [checks.get(check, ({}, {})) for check in ("setup", "hold")]
        if all(not side.get("worst_ps") for pair in values for side in pair):
            continue
        cells = []
        for left, right in values:
            cells += [show(left.get("worst_ps")), show(right.get("worst_ps"))]
        name = "whole design" if group == "*" else f"``{group}``"
        lines += [f"   * - {mode}", f"     - {corner}", f"     - {name}"] + [f"     - {cell}" for cell in cells]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_sdc_check: table in {path}")


def show(text):
    return "no path" if text in ("", None) else f"{float(text):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    plain_parser = commands.add_parser("plain")
    plain_parser.add_argument("files", nargs="+")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--dir", required=True)
    compare_parser.add_argument("--table")
    compare_parser.add_argument("--level", default="", help="design name, for the table's caption")
    args = parser.parse_args()
    if args.command == "plain":
        return plain(args.files)
    return compare(args.dir, args.table, args.level)


if __name__ == "__main__":
    sys.exit(main())
