#!/usr/bin/env python3
# ----------------------------------------------------------------------
# carry_table_report.py : verdicts of the carry table proof
# ----------------------------------------------------------------------
"""Write the report of the carry table proof from its eqcheck jobs, and
fail unless every job ended EQUIVALENT with exit 0, every register and
box paired.

usage: carry_table_report.py OUTPUT --release FILES --derivative FILES JOB_DIR...
"""

import argparse
import json
import os
import re
import sys

BOXES = 16


def read_job(folder):
    name = os.path.basename(folder.rstrip("/"))
    row = {"job": name, "verdict": "NO-REPORT", "exit": "-", "points": "-", "outputs": "-",
           "box_pins": "-", "registers": "-", "seconds": "-", "problems": [], "lines": []}

    status_file = os.path.join(folder, "status")
    if os.path.exists(status_file):
        row["exit"] = open(status_file).read().strip()
    else:
        row["problems"].append("no exit status")

    out_file = os.path.join(folder, "eqcheck.out")
    if os.path.exists(out_file):
        for line in open(out_file):
            if re.search(r"Verdict|Found difference|diagnosis", line):
                row["lines"].append(line.rstrip().split("[eqcheck] ", 1)[-1])

    report_file = os.path.join(folder, "report.json")
    if not os.path.exists(report_file):
        row["problems"].append("no report.json")
        return row
    report = json.load(open(report_file))

    counted = report.get("counted", {})
    registers = report.get("registers", {})
    row["verdict"] = report.get("verdict", "NONE")
    row["points"] = report.get("comparison", {}).get("compare_points_compared", "-")
    row["outputs"] = counted.get("outputs_compared", "-")
    row["box_pins"] = counted.get("box_pins_compared", "-")
    row["registers"] = registers.get("paired", "-")
    row["seconds"] = f"{report.get('resources', {}).get('wall_s', 0):.1f}"
    row["claim"] = report.get("claim", "")
    row["golden"] = " ".join(report["designs"][0]["inputs"])
    row["candidate"] = " ".join(report["designs"][1]["inputs"])

    # A pass must also pair every register and box
    if row["verdict"] != "EQUIVALENT" or row["exit"] != "0":
        row["problems"].append(f"verdict {row['verdict']}, exit {row['exit']}")
        return row
    if registers.get("unpaired") != [0, 0]:
        row["problems"].append(f"unpaired registers {registers.get('unpaired')}")
    for design in report["designs"]:
        for kind in ("free_variables", "compare_points"):
            if design[kind].get("one_sided", 0):
                row["problems"].append(f"{design['role']} has one-sided {kind}")
    boxes = re.search(r"boxes, compared at their pins alone: (\d+)", row["claim"])
    if not boxes or int(boxes.group(1)) != BOXES:
        row["problems"].append(f"{boxes.group(1) if boxes else 'no'} boxes compared, not {BOXES}")
    return row


def main():
    parser = argparse.ArgumentParser(description="Report of the carry table proof.")
    parser.add_argument("output")
    parser.add_argument("--release", required=True)
    parser.add_argument("--derivative", required=True)
    parser.add_argument("jobs", nargs="+")
    arguments = parser.parse_args()
    rows = [read_job(folder) for folder in arguments.jobs]
    passed = all(not row["problems"] for row in rows)

    lines = ["Carry table proof", "=================", ""]
    lines.append(f"Release 1.2:  {arguments.release}")
    lines.append(f"Derivative:   {arguments.derivative}")
    lines.append("")
    lines.append("Each 256x128 macro of the derivative is split into two 256x64 boxes under")
    lines.append("release 1.2's instance names, so that every box is compared at its pins.")
    lines.append("")

    header = (f"{'Job':<20}{'Verdict':<16}{'Exit':>5}{'Points':>8}{'Outputs':>9}"
              f"{'Box pins':>10}{'Registers':>11}{'Seconds':>9}")
    lines += [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{row['job']:<20}{row['verdict']:<16}{row['exit']:>5}{row['points']!s:>8}{row['outputs']!s:>9}"
                     f"{row['box_pins']!s:>10}{row['registers']!s:>11}{row['seconds']:>9}")
    lines.append("")

    for row in rows:
        lines.append(f"{row['job']}: golden {row.get('golden', '-')}, candidate {row.get('candidate', '-')}")
        if row.get("claim"):
            lines.append(f"  claim: {row['claim']}")
        for problem in row["problems"]:
            lines.append(f"  problem: {problem}")
        if row["problems"]:
            lines += [f"  {line}" for line in row["lines"][:12]]
    lines += ["", f"carry-table-proof: {'PASS' if passed else 'FAIL'}"]

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
