#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_plan.py : functional patch from two synthesis netlists
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake|channel_pll)")

# ======================================================================
# Netlists and pin directions
# ======================================================================


def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                for bit in self.expand(name, width):
                    (self.inputs if kind == "input" else self.outputs).add(bit)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if not value:
                    continue
                if value.startswith("{"):
                    items = [item.strip() for item in value.strip("{} ").split(",")]
                    width = len(items)
                    for offset, net in enumerate(items):
                        pins[f"{pin}[{width - 1 - offset}]"] = net.lstrip("\\")
                else:
                    pins[pin] = value.lstrip("\\")
            if master not in directions:
                raise SystemExit(f"eco_plan: no LEF pin directions for {master}")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_plan: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    @staticmethod
    def expand(name, width):
        if not width:
            return [name]
        high, low = (int(value) for value in width[1:-1].split(":"))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def input_pins(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[master][pin] != "OUTPUT")


# ======================================================================
# Cones of the added registers
# ======================================================================

# Every added register comes with the gates between it and the nearest
# registers or ports, which keep their names from one synthesis to the
# next. Gate and net names do not, so nothing else is matched.
def copy_cones(new, old_registers, added):
    cells = {}
    nets = {}

    def source(net):
        if net in nets:
            return nets[net]
        if net in new.inputs:
            nets[net] = ["port", net]
            return nets[net]
        if net not in new.drivers:
            raise SystemExit(f"eco_plan: net {net} has no driver")
        name, pin = new.drivers[net]
        if new.is_sequential(name):
            if name in old_registers:
                nets[net] = ["pin", name, pin]
            elif name in added:
                nets[net] = ["new", net]
            else:
                raise SystemExit(f"eco_plan: {name} is neither kept nor added")
            return nets[net]
        nets[net] = ["new", net]
        master, pins = new.instances[name]
        connections = []
        for pin_name, pin_net in sorted(pins.items()):
            if new.directions[master][pin_name] == "OUTPUT":
                nets[pin_net] = ["new", pin_net]
                connections.append([pin_name, ["new", pin_net]])
        for pin_name, pin_net in sorted(pins.items()):
            if new.directions[master][pin_name] != "OUTPUT":
                connections.append([pin_name, source(pin_net)])
        cells[f"eco_cell_{len(cells)}"] = (master, connections)
        return nets[net]

    registers = []
    for name in sorted(added):
        master, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.directions[master][pin] == "OUTPUT":
                nets[net] = ["new", net]
                connections.append([pin, ["new", net]])
        for pin, net in sorted(pins.items()):
            if new.directions[master][pin] == "OUTPUT":
                continue
            connections.append([pin, ["clock", name] if pin == "CLK" else source(net)])
        registers.append((name, master, connections))
    return registers, cells


# ======================================================================
# Rewired loads
# ======================================================================

def register_named(netlist, base):
    found = [name for name in netlist.instances
             if netlist.is_sequential(name) and (name == base or name.startswith(base + "$"))]
    if len(found) != 1:
        raise SystemExit(f"eco_plan: {len(found)} registers named {base}")
    return found[0]


def output_net(netlist, name):
    master, pins = netlist.instances[name]
    for pin in ("QN", "Q"):
        if pin in pins:
            return pins[pin], 1 if pin == "QN" else 0
    raise SystemExit(f"eco_plan: {name} has no connected output")


# Endpoints that a load pin reaches through gates, as register names
def reached(netlist, name, memo):
    if name in memo:
        return memo[name]
    memo[name] = set()
    result = set()
    master, pins = netlist.instances[name]
    for pin, net in pins.items():
        if netlist.directions[master][pin] != "OUTPUT":
            continue
        for load, load_pin in netlist.loads.get(net, []):
            if netlist.is_sequential(load):
                result.add(f"{load}/{load_pin}")
            else:
                result |= reached(netlist, load, memo)
        if net in netlist.outputs:
            result.add(f"port {net}")
    memo[name] = result
    return result


# A rule moves the loads of an old register that lie in the cone of the
# named registers to the new one, through buffers and inverters of the
# layout. A gate that also feeds other endpoints would need a copy, so it
# stops the plan.
def plan_rewires(old, new, rules):
    rewires = []
    memo = {}
    for old_base, new_base, pattern in rules:
        old_register = register_named(old, old_base)
        new_register = register_named(new, new_base)
        start, inversions = output_net(old, old_register)
        queue = [(start, inversions)]
        moved = 0
        while queue:
            net, inversions = queue.pop()
            for load, pin in old.loads.get(net, []):
                master = old.instances[load][0]
                if re.match(r"^(BUF|HB)", master):
                    queue.append((old.instances[load][1]["Y"], inversions))
                    continue
                if re.match(r"^INV", master):
                    queue.append((old.instances[load][1]["Y"], inversions + 1))
                    continue
                if old.is_sequential(load):
                    endpoints = {f"{load}/{pin}"}
                else:
                    endpoints = reached(old, load, memo)
                inside = {point for point in endpoints if fnmatch.fnmatchcase(point.split("/")[0], pattern)}
                if not inside:
                    continue
                if inside != endpoints:
                    raise SystemExit(f"eco_plan: {load}/{pin} feeds {pattern} and {sorted(endpoints - inside)[:3]}")
                rewires.append([load, pin, new_register, inversions % 2])
                moved += 1
        if moved == 0:
            raise SystemExit(f"eco_plan: no load of {old_base} lies in the cone of {pattern}")
    return rewires


# ======================================================================
# Plan
# ======================================================================

def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--base-synth", required=True, help="synthesis netlist of the routed database")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    old_registers = {name for name in old.instances if old.is_sequential(name)}
    new_registers = {name for name in new.instances if new.is_sequential(name)}
    # Clock gate copies and lockup latches of the layout were never in a
    # synthesis netlist, so removal is judged against the base's.
    base = Netlist(args.base_synth, directions)
    removed = sorted(name for name in base.instances
                     if base.is_sequential(name) and name not in new_registers)
    added = sorted(new_registers - old_registers)

    rules = []
    for line in open(args.rules):
        words = line.split("#")[0].split()
        if words:
            if len(words) != 3:
                raise SystemExit(f"eco_plan: bad rule: {line.strip()}")
            rules.append(words)

    registers, cells = copy_cones(new, old_registers, set(added))

    # Kept registers on the same clock net, whose leaf buffers the added
    # registers may share in the layout
    twins = {}
    for name in added:
        clock = new.instances[name][1].get("CLK")
        twins[name] = sorted(load for load, pin in new.loads.get(clock, [])
                             if pin == "CLK" and load in old_registers)
        if not twins[name]:
            raise SystemExit(f"eco_plan: no kept register shares the clock of {name}")
    rewires = plan_rewires(old, new, rules)

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/eco_plan.py\n")
        handle.write("set eco_registers {\n")
        for name, master, connections in registers:
            handle.write(f"  {tcl([name, master, connections, twins[name]])}\n")
        handle.write("}\nset eco_cells {\n")
        for cell, (master, connections) in cells.items():
            handle.write(f"  {tcl([cell, master, connections])}\n")
        handle.write("}\nset eco_rewires {\n")
        for rewire in rewires:
            handle.write(f"  {tcl(rewire)}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write("# Generated by flow/eco_plan.py\n")
        handle.write(f"registers added    {len(added)}\n")
        handle.write(f"registers removed  {len(removed)}\n")
        handle.write(f"gates copied       {len(cells)}\n")
        handle.write(f"loads rewired      {len(rewires)}\n")
        for name in added:
            handle.write(f"added    {name}\n")
        for name in removed:
            handle.write(f"removed  {name}\n")
        for load, pin, register, inverted in rewires:
            handle.write(f"rewired  {load}/{pin} to {register} {'QN' if inverted else 'Q'}\n")
    if removed:
        raise SystemExit(f"eco_plan: {len(removed)} registers of the base synthesis are not in the new netlist")


if __name__ == "__main__":
    main()
