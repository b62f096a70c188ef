#!/usr/bin/env python3
# ----------------------------------------------------------------------
# carry_table_boxes.py : derivative macro halves under release names
# ----------------------------------------------------------------------
"""Rename the 256x64 halves of the derivative's carry macros to the
instance names of release 1.2's macros, so that the equivalence checker
pairs each half with its release macro.

usage: carry_table_boxes.py NETLIST OUTPUT
"""

import re
import sys

SETS = 2
WAYS = 4
HALVES = ("high", "low")


def fail(message):
    sys.exit(f"carry_table_boxes: {message}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:]

    with open(source) as handle:
        text = handle.read()

    # Instance lines only
    pattern = re.compile(r"^(\s*fakeram_256x64\s+)\\u_(set\d+_way\d+)\.u_macro\.u_(high|low)(\s)", re.M)
    found = [(match.group(2), match.group(3)) for match in pattern.finditer(text)]
    expected = [(f"set{set_}_way{way}", half)
                for set_ in range(SETS) for way in range(WAYS) for half in HALVES]
    if sorted(found) != sorted(expected):
        fail(f"{source} holds {len(found)} macro halves, not the {len(expected)} expected")

    text = pattern.sub(r"\1\\u_\2_\3.u_macro\4", text)
    if re.search(r"\.u_macro\.u_(high|low)\b", text):
        fail(f"{source} names a macro half outside an instance line")

    with open(target, "w") as handle:
        handle.write(text)
    print(f"carry_table_boxes: {target} with {len(found)} halves renamed")


if __name__ == "__main__":
    main()
