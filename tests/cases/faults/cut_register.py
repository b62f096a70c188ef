#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_register.py : deliberate netlist bug, one queue register cut
# ----------------------------------------------------------------------

import pathlib
import re
import sys

NETLIST  = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/kanpur_sst_1280/final.v")
REGISTER = r"\u_output_queue0.head_q[5]$_DFF_P_"

# The head register feeds trap_out0_data[5], so every run that moves a
# figure through lane 0 sees the bit stuck at 0.
text = NETLIST.read_text()
cell = re.search(r"^\s*\w+\s+" + re.escape(REGISTER) + r"\s*\((.*?)\);", text, re.M | re.S)
if not cell:
    sys.exit(f"no {REGISTER} in {NETLIST}")
pins, cut = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", cell.group(1))
if cut != 1:
    sys.exit(f"{REGISTER} has no D connection in {NETLIST}")
NETLIST.write_text(text[:cell.start(1)] + pins + text[cell.end(1):])
print(f"D of {REGISTER} tied low in {NETLIST}")
