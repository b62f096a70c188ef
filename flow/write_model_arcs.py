#!/usr/bin/env python3
# ----------------------------------------------------------------------
# write_model_arcs.py : measured clock arcs into a block model
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

# ======================================================================
# Modes
# ======================================================================

CLOCKS = {
    "func": ("pll_ref_clk takes the {reference} MHz line reference. The PLL multiplies it by 8 "
             "for the core clock (trapezoid ports, trap_in_clk, trap_out_clk), and the "
             "control divider halves the core clock, which gives 4 times the reference "
             "(AXI4-Lite ports, axi_clk). Time each copy with clocks generated on its "
             "pll_ref_clk pin with -multiply_by 8 and -multiply_by 4, as "
             "kanpur_sst_chip.sdc does, and keep the {reference} MHz clock at the chip."),
    "bypass": ("pll_ref_clk runs the core tree through the bypass multiplexer, and the "
               "control divider halves it (AXI4-Lite ports, axi_clk). Time each copy with "
               "clocks generated on its pll_ref_clk pin with -divide_by 1 and -divide_by 2, "
               "as kanpur_sst_chip.sdc does."),
    "shift": ("scan_clk runs every tree, and every port and forwarded clock counts from "
              "it. Time each copy with one clock generated on its scan_clk pin with "
              "-divide_by 1, as kanpur_sst_chip.sdc does."),
}

PLL_NOTE = ("arcs through the PLL take clk_out in phase with ref_clk. The PLL view "
            "gives no such arc, so every arc from pll_ref_clk is an estimate.")

FORWARDED = ("trap_in_clk", "trap_out_clk", "axi_clk")

# Largest gap between a writer's arc and the measured arrivals.
AGREEMENT_PS = 2.0

# ======================================================================
# Liberty text
# ======================================================================


def closing_brace(text, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1) + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError("unbalanced braces")


def pin_groups(text):
    """{pin name: (start of body, end of body)} for every pin group."""
    groups = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        end = closing_brace(text, match.end() - 1)
        groups[match.group(1)] = (match.end(), end)
    return groups


def timing_groups(body):
    """Text of each timing group of a pin body."""
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        end = closing_brace(body, match.end() - 1)
        groups.append(body[match.end():end])
    return groups


def attribute(group, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, group)
    return match.group(1).strip() if match else None


def templates(text):
    """{template name: [index_1, index_2]} of the library."""
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        indexes = []
        for number in (1, 2):
            index = re.search(r'index_%d\s*\(\s*"([^"]*)"' % number, match.group(2))
            indexes.append([float(value) for value in index.group(1).split(",")] if index else None)
        found[match.group(1)] = indexes
    return found


def table(group, name, library_templates):
    """(index_1, index_2, rows) of one table in a timing group."""
    match = re.search(r"\b%s\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}" % name, group, re.S)
    if not match:
        return None
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]+)"', match.group(2).split("values", 1)[1])]
    index_1, index_2 = library_templates[match.group(1)]
    return index_1, index_2, rows


def interpolate(points, values, x):
    if x <= points[0]:
        low = 0
    elif x >= points[-1]:
        low = len(points) - 2
    else:
        low = max(i for i in range(len(points) - 1) if points[i] <= x)
    share = (x - points[low]) / (points[low + 1] - points[low])
    return values[low] + share * (values[low + 1] - values[low])


def lookup(found, slew, load):
    index_1, index_2, rows = found
    across = [interpolate(index_2, row, load) for row in rows]
    return interpolate(index_1, across, slew)


def numbers(values):
    return ",".join("%.2f" % value for value in values)


# ======================================================================
# Measured arcs
# ======================================================================


def measured_arcs(port, reference, points, slews, loads, capacitance, note):
    """Late and early timing groups of one forwarded clock."""
    by_point = {(point[0], point[1]): point for point in points}
    rows = {}
    for column, name in ((2, "rise_early"), (3, "rise_late"), (4, "fall_early"), (5, "fall_late")):
        rows[name] = ['"%s"' % numbers([by_point[(slew, load)][column] for load in loads]) for slew in slews]
    rise_slew = numbers([by_point[(slews[0], load)][6] for load in loads])
    fall_slew = numbers([by_point[(slews[0], load)][7] for load in loads])
    separator = ", \\\n"
    text = ""
    for side in ("late", "early"):
        condition = '        sdf_cond : "1\'b1";\n' if side == "early" else ""
        text += (
            "      /* %s */\n"
            "      timing() {\n"
            '        related_pin : "%s";\n'
            "        timing_sense : positive_unate;\n"
            "        timing_type : combinational;\n"
            "%s"
            "        cell_rise(measured_delay_%s) {\n"
            " values(%s);\n"
            "        }\n"
            "        rise_transition(measured_transition_%s) {\n"
            ' values("%s");\n'
            "        }\n"
            "        cell_fall(measured_delay_%s) {\n"
            " values(%s);\n"
            "        }\n"
            "        fall_transition(measured_transition_%s) {\n"
            ' values("%s");\n'
            "        }\n"
            "      }\n"
        ) % (note, reference, condition, port, separator.join(rows["rise_" + side]), port, rise_slew,
             port, separator.join(rows["fall_" + side]), port, fall_slew)
    return text


def measured_templates(port, slews, loads, capacitance):
    totals = numbers([capacitance + load for load in loads])
    return (
        "  lu_table_template(measured_delay_%s) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        '    index_1("%s");\n'
        '    index_2("%s");\n'
        "  }\n"
        "  lu_table_template(measured_transition_%s) {\n"
        "    variable_1 : total_output_net_capacitance;\n"
        '    index_1("%s");\n'
        "  }\n"
    ) % (port, numbers(slews), totals, port, totals)


# ======================================================================
# Model
# ======================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draft", help="the model writer's Liberty file")
    parser.add_argument("measured", help="arrivals of the forwarded clocks")
    parser.add_argument("model", help="Liberty file to write")
    parser.add_argument("report", help="list of the arcs and who wrote them")
    parser.add_argument("--reference-mhz", default="144", help="line reference of the chip")
    arguments = parser.parse_args()

    with open(arguments.draft) as handle:
        text = handle.read()
    with open(arguments.measured) as handle:
        measured = json.load(handle)
    mode, corner, reference = measured["mode"], measured["corner"], measured["reference"]
    slews, loads = measured["slews"], measured["loads"]
    library_templates = templates(text)
    groups = pin_groups(text)
    errors = []

    # Writer's forwarded clock arcs against the measured arrivals
    insertions = []
    new_templates = ""
    agreement = {}
    added = []
    for port in FORWARDED:
        start, end = groups[port]
        body = text[start:end]
        capacitance = float(attribute(body, "capacitance"))
        arcs = [group for group in timing_groups(body)
                if attribute(group, "related_pin") == reference
                and attribute(group, "timing_type") == "combinational"]
        points = measured["arrivals"][port]
        if arcs:
            worst = 0.0
            for group in arcs:
                side = "early" if attribute(group, "sdf_cond") else "late"
                for edge, column in (("rise", 2), ("fall", 4)):
                    found = table(group, "cell_" + edge, library_templates)
                    for point in points:
                        value = point[column + (1 if side == "late" else 0)]
                        worst = max(worst, abs(lookup(found, point[0], capacitance + point[1]) - value))
            agreement[port] = worst
            if worst > AGREEMENT_PS:
                errors.append("%s: the writer's arc is %.1f ps from the measured arrivals" % (port, worst))
            continue
        note = ("estimate: measured on the routed block with the sign-off extraction "
                "(%s, %s), nominal, not written by the model writer" % (mode, corner.upper()))
        insertions.append((end, measured_arcs(port, reference, points, slews, loads, capacitance, note)))
        new_templates += measured_templates(port, slews, loads, capacitance)
        added.append(port)

    # Measured arcs in place
    for end, arcs in sorted(insertions, reverse=True):
        line_start = text.rindex("\n", 0, end) + 1
        text = text[:line_start] + arcs + text[line_start:]
    if new_templates:
        cell = re.search(r"\n\s*cell\s*\(", text)
        text = text[:cell.start() + 1] + new_templates + text[cell.start() + 1:]

    # Every timed port with an arc from the reference
    groups = pin_groups(text)
    for names, kind in ((measured["timed_inputs"], "setup_rising"), (measured["timed_outputs"], "rising_edge")):
        for name in names:
            if name not in groups:
                errors.append("%s: no pin in the model" % name)
                continue
            start, end = groups[name]
            if not any(attribute(group, "related_pin") == reference and attribute(group, "timing_type") == kind
                       for group in timing_groups(text[start:end])):
                errors.append("%s: timed in the block, but no %s arc from %s" % (name, kind, reference))

    # Header
    written = ", ".join(port for port in FORWARDED if port not in added) or "none"
    header = [
        "/* kanpur_sst model, %s mode, corner %s, from the routed block with the sign-off extraction. */"
        % (mode, corner.upper()),
        "/* Clocks: %s */" % CLOCKS[mode].format(reference=arguments.reference_mhz),
    ]
    if mode == "func":
        header.append("/* Estimates: %s */" % PLL_NOTE)
    header += [
        "/* Forwarded clock arcs from %s: written by the model writer for %s; measured for %s "
        "(the writer cannot follow a clock through the control divider). */"
        % (reference, written, ", ".join(added) or "none"),
        "/* Delay arcs are nominal and take the block's 5% OCV derates at the chip; the checks "
        "already hold them. */",
    ]
    # The writer's first line names its own build, so the project's
    # header takes its place and the view stays the same across rebuilds.
    if text.startswith("/* generated-by:"):
        text = text[text.index("\n") + 1:]
    model_name = arguments.model.split("/")[-1]
    banner = [
        "/* %s : block timing model, %s mode, corner %s */" % (model_name, mode, corner.upper()),
        "/* Generated by make handoff (flow/write_timing_model.tcl, flow/write_model_arcs.py). Do not edit. */",
    ]
    text = "\n".join(banner + header) + "\n" + text

    if errors:
        for error in errors:
            print("write_model_arcs: " + error, file=sys.stderr)
        sys.exit(1)

    with open(arguments.model, "w") as handle:
        handle.write(text)

    # Arc list
    counts = {}
    for name, (start, end) in pin_groups(text).items():
        base = re.sub(r"\[\d+\]$", "", name)
        for group in timing_groups(text[start:end]):
            kind = attribute(group, "timing_type") or "combinational"
            if kind == "combinational" and attribute(group, "sdf_cond"):
                kind = "combinational, early"
            elif kind == "rising_edge" and attribute(group, "sdf_cond"):
                kind = "rising_edge, early"
            source = "measured" if "estimate: measured" in text[start:end] and name in added else "writer"
            key = (base, attribute(group, "related_pin") or "-", kind, source)
            counts[key] = counts.get(key, 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write("# Arcs of %s, %s mode, corner %s\n" % (arguments.model.split("/")[-1], mode, corner.upper()))
        handle.write("%-18s %-12s %-24s %6s  %s\n" % ("pins", "related", "type", "arcs", "written by"))
        for (base, related, kind, source), count in sorted(counts.items()):
            handle.write("%-18s %-12s %-24s %6d  %s\n" % (base, related, kind, count, source))
        for port, worst in agreement.items():
            handle.write("# %s: writer's arc within %.2f ps of the measured arrivals\n" % (port, worst))
    print("write_model_arcs: %s, measured %s" % (arguments.model, ", ".join(added) or "none"))


if __name__ == "__main__":
    main()
