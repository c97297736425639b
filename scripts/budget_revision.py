#!/usr/bin/env python3
"""Port budget revision of pb_partition from the first flat run.

For each port bus, the outside delay that the top actually presents is the budget plus the partition's own
slack less the flat slack (worst over the four instances). The revised maximum is that plus the margin,
rounded up to 10 ps, but never above the old maximum: where the top presents more than its budget, the top's
own paths are over their share, and the partition keeps its room while the top is repaired. The revised
minimum is the presented minimum less the margin, rounded down, and at least 0. Writes a CSV and a
reStructuredText table.
"""
import argparse
import csv
import math
import re
import sys


def read_slack(path, check=None):
    table = {}
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows):
        if check is not None and row["check"] != check:
            continue
        value = row["worst_ps"]
        table[row["port"]] = (row["direction"], float(value) if value not in ("", None) else None,
                              row.get("worst_instance", ""))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part-slow", required=True, help="partition alone, setup (port_slack CSV)")
    parser.add_argument("--part-fast", required=True, help="partition alone, hold (port_slack CSV)")
    parser.add_argument("--flat-slow", required=True, help="flat func slow (flat_timing CSV)")
    parser.add_argument("--flat-fast", required=True, help="flat func fast (flat_timing CSV)")
    parser.add_argument("--sdc", required=True, help="partition SDC whose budgets table is revised")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--run", required=True, help="name of the flat run, for the table's caption")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    part_setup = read_slack(args.part_slow)
    part_hold = read_slack(args.part_fast)
    flat_setup = read_slack(args.flat_slow, "setup")
    flat_hold = read_slack(args.flat_fast, "hold")
    with open(args.sdc) as stream:
        text = stream.read()
    table = re.search(r"^set budgets \{\n(.*?)^\}", text, re.M | re.S)
    if not table:
        sys.exit(f"budget_revision: no budgets table in {args.sdc}")
    budgets = {}
    for line in table.group(1).splitlines():
        match = re.fullmatch(r"\s*(\S+)\s+\{(\d+) (\d+)\}\s*", line)
        if not match:
            sys.exit(f"budget_revision: unparsed budget line '{line}'")
        pattern = match.group(1)
        port = pattern[:-1] + "[*]" if pattern.endswith("*") else pattern
        budgets[port] = (float(match.group(2)), float(match.group(3)))

    rows = []
    missing = []
    for port, (old_max, old_min) in sorted(budgets.items()):
        entries = [part_setup.get(port), part_hold.get(port), flat_setup.get(port), flat_hold.get(port)]
        if any(entry is None for entry in entries):
            missing.append(port)
            continue
        if any(entry[1] is None for entry in entries):
            # No path through the port in one of the runs (test_mode, or scan_en under case analysis): the
            # budget stays and the table says why.
            rows.append(dict(port=port, direction=entries[0][0], old_max=old_max, old_min=old_min,
                             part_setup=None, flat_setup=None, flat_setup_at="", part_hold=None,
                             flat_hold=None, flat_hold_at="", used_max=None, used_min=None,
                             new_max=old_max, new_min=old_min, capped=""))
            continue
        direction = entries[0][0]
        s_part, h_part = entries[0][1], entries[1][1]
        s_flat, h_flat = entries[2][1], entries[3][1]
        used_max = old_max + s_part - s_flat
        used_min = old_min + h_flat - h_part
        new_max = 10 * math.ceil((used_max + args.margin) / 10)
        capped = new_max > old_max
        if capped:
            new_max = old_max
        new_min = max(0, 10 * math.floor((used_min - args.margin) / 10))
        rows.append(dict(port=port, direction=direction, old_max=old_max, old_min=old_min,
                         part_setup=s_part, flat_setup=s_flat, flat_setup_at=entries[2][2],
                         part_hold=h_part, flat_hold=h_flat, flat_hold_at=entries[3][2],
                         used_max=used_max, used_min=used_min, new_max=new_max, new_min=new_min,
                         capped="top over budget" if capped else ""))
    if missing:
        sys.exit(f"budget_revision: no slack for {', '.join(missing)}")

    fields = ["port", "direction", "old_max", "old_min", "part_setup", "flat_setup", "flat_setup_at",
              "part_hold", "flat_hold", "flat_hold_at", "used_max", "used_min", "new_max", "new_min", "capped"]
    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/budget_revision.py from flat run {args.run}; times in ps\n")
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) else
                                   ("" if value is None else value)) for key, value in row.items()})

    with open(args.rst, "w") as stream:
        stream.write(".. Generated by scripts/budget_revision.py; edit the inputs, not this file.\n\n")
        stream.write(f".. list-table:: Partition port budgets before and after the revision (flat run {args.run}, ps)\n")
        stream.write("   :header-rows: 1\n\n")
        header = ["Port", "Budget before (max / min)", "Worst flat slack (setup / hold)",
                  "Slack alone (setup / hold)", "Budget after (max / min)"]
        stream.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(header)))
        for row in rows:
            if row["flat_setup"] is None:
                cells = [f"``{row['port']}``", f"{row['old_max']:.0f} / {row['old_min']:.0f}",
                         "no path timed", "no path timed", f"{row['new_max']:.0f} / {row['new_min']:.0f} (kept)"]
                stream.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(cells)))
                continue
            cells = [f"``{row['port']}``",
                     f"{row['old_max']:.0f} / {row['old_min']:.0f}",
                     f"{row['flat_setup']:.1f} ({row['flat_setup_at']}) / {row['flat_hold']:.1f} ({row['flat_hold_at']})",
                     f"{row['part_setup']:.1f} / {row['part_hold']:.1f}",
                     f"{row['new_max']:.0f} / {row['new_min']:.0f}"
                     + (f" (maximum kept: the top presents {row['used_max']:.0f})" if row["capped"] else "")]
            stream.write("".join(f"   {'*' if i == 0 else ' '} - {cell}\n" for i, cell in enumerate(cells)))
    print(f"budget_revision: {len(rows)} port buses, {args.csv} and {args.rst}")


if __name__ == "__main__":
    main()
