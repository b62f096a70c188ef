#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_compare.py : test-top slack against the block's budgets
# ----------------------------------------------------------------------

import argparse
import json
import os
import sys

# Largest unexplained gap between the top and the block, ps.
TOLERANCE_PS = 3.0


def load(path):
    if not os.path.exists(path):
        sys.exit("timing_compare: no %s" % path)
    with open(path) as handle:
        return json.load(handle)


def block_figures(block_dir, mode, corner):
    name = "clocks_%s.json" % corner if mode == "func" else "clocks_%s_%s.json" % (mode, corner)
    return load(os.path.join(block_dir, name))


def top_figures(top_dir, view, mode, corner, group):
    """Each pin's figures of a group of copies, and how far they spread."""
    top = load(os.path.join(top_dir, "timing_%s_%s_%s.json" % (view, mode, corner)))
    if len(top["copies"]) != 8:
        sys.exit("timing_compare: %d copies in the %s top, %s %s" % (len(top["copies"]), view, mode, corner))
    missing = [copy for copy in group if copy not in top["copies"]]
    if missing:
        sys.exit("timing_compare: no copy %s in the %s top, %s %s" % (" ".join(missing), view, mode, corner))
    copies = [top["copies"][copy] for copy in group]
    spread = 0.0
    for pin, first in copies[0].items():
        for other in copies[1:]:
            for key in ("setup", "hold"):
                spread = max(spread, abs(other[pin][key] - first[key]))
    return copies[0], spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="folder of the block's clock figures")
    parser.add_argument("--top", required=True, help="folder of the test top's figures")
    parser.add_argument("--modes", default="func bypass shift")
    parser.add_argument("--corners", default="ss ff")
    parser.add_argument("--flat", default="", help="mode and corner of a flat run, as func:ss")
    parser.add_argument("--report", required=True)
    parser.add_argument("--second-block", default="", help="folder of the second version's clock figures")
    parser.add_argument("--second-copies", default="", help="copies of the second version, as \"4 5 6 7\"")
    arguments = parser.parse_args()

    # Each version's copies are judged against its own block run.
    second = arguments.second_copies.split()
    if bool(second) != bool(arguments.second_block):
        sys.exit("timing_compare: --second-block and --second-copies go together")
    groups = [([str(copy) for copy in range(8) if str(copy) not in second], arguments.block)]
    if second:
        groups.append((second, arguments.second_block))

    lines = []
    failures = []
    for group, block_dir in groups:
        tag = ""
        if second:
            if lines:
                lines.append("")
            lines.append("# Copies %s, against the block run of %s" % (" ".join(group), block_dir))
            tag = "copies %s-%s " % (group[0], group[-1])
        compare_group(arguments, group, block_dir, tag, lines, failures)

    lines += ["FAIL " + failure for failure in failures] or ["PASS every neighbour check meets and agrees"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def compare_group(arguments, group, block_dir, tag, lines, failures):
    lines.append("# Neighbour slack at the test top (model view) against the block's own run, ps")
    lines.append("# expected = block + budget -/+ offset - neighbour; credit = clock path credit of the")
    lines.append("# block's run and reference buffer spread, which a top cannot take across model arcs")
    header = "%-6s %-3s %-18s %-6s %8s %8s %8s %9s %8s %7s %7s %7s" % (
        "mode", "cor", "pin", "check", "block", "window", "own", "expected", "top", "diff", "credit", "rest")
    lines.append(header)
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            block = block_figures(block_dir, mode, corner)
            top, spread = top_figures(arguments.top, "model", mode, corner, group)
            if spread > 0.1:
                failures.append("%s%s %s: the copies differ by %.1f ps" % (tag, mode, corner, spread))
            buffer_spread = block["reference_buffer"][1] - block["reference_buffer"][0]
            for pin, figures in block["pins"].items():
                forwarded = block["forwarded"][figures["clock"]]
                register = block["budget_registers"][forwarded["tree"]]
                late_offset = forwarded["late"] - register["late"]
                early_offset = forwarded["early"] - register["early"]
                budget = figures["budget"]
                chip = top[pin]
                rows = []
                if figures["way"] == "input":
                    # A later forwarded clock takes time from the launch.
                    rows.append(("setup", figures["setup"], budget - late_offset,
                                 chip["setup_share"] - figures["setup_drive"], chip["setup"], buffer_spread))
                    rows.append(("hold", figures["hold"], early_offset,
                                 -(chip["hold_share"] - figures["hold_drive"]), chip["hold"], buffer_spread))
                else:
                    # A later forwarded clock gives time to the capture and takes it from hold.
                    rows.append(("setup", figures["setup"], budget + early_offset, chip["setup_share"],
                                 chip["setup"], figures["setup_credit"] + buffer_spread))
                    rows.append(("hold", figures["hold"], -late_offset, chip["hold_share"],
                                 chip["hold"], figures["hold_credit"] + buffer_spread))
                for check, block_slack, window, own, top_slack, credit in rows:
                    expected = block_slack + window - own
                    difference = top_slack - expected
                    rest = difference + credit
                    lines.append("%-6s %-3s %-18s %-6s %8.1f %8.1f %8.1f %9.1f %8.1f %7.1f %7.1f %7.1f" % (
                        mode, corner, pin, check, block_slack, window, own, expected, top_slack,
                        difference, -credit, rest))
                    if top_slack < 0:
                        failures.append("%s%s %s %s %s: top slack %.1f ps" % (tag, mode, corner, pin, check, top_slack))
                    if abs(rest) > TOLERANCE_PS:
                        failures.append("%s%s %s %s %s: %.1f ps from the block beyond its credit"
                                        % (tag, mode, corner, pin, check, rest))

    # Model against flat copies
    if arguments.flat:
        mode, corner = arguments.flat.split(":")
        model, _ = top_figures(arguments.top, "model", mode, corner, group)
        flat, spread = top_figures(arguments.top, "flat", mode, corner, group)
        if spread > 0.1:
            failures.append("%sflat %s %s: the copies differ by %.1f ps" % (tag, mode, corner, spread))
        lines.append("")
        lines.append("# Model view against flat copies with their parasitics, %s mode, corner %s, ps" % (mode, corner))
        lines.append("%-18s %-6s %8s %8s %8s" % ("pin", "check", "model", "flat", "diff"))
        for pin in model:
            for check in ("setup", "hold"):
                lines.append("%-18s %-6s %8.1f %8.1f %8.1f" % (
                    pin, check, model[pin][check], flat[pin][check], model[pin][check] - flat[pin][check]))
                if flat[pin][check] < 0:
                    failures.append("%sflat %s %s: slack %.1f ps" % (tag, pin, check, flat[pin][check]))


if __name__ == "__main__":
    main()
