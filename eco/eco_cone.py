#!/usr/bin/env python3
"""ECO cone patch"""
import argparse
import fnmatch
import glob
import hashlib
import os
import re
import subprocess
import sys

import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import Netlist  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# A net whose ones or zeros fall below this share of the patterns is never matched, because
# random patterns cannot tell it from other rare nets (a tag compare reads as constant zero)
RARE = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed base database")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--chains", required=True, help="scan chain list of the base database")
parser.add_argument("--out", required=True, help="ECO folder, with the Liberty views in lib/")
parser.add_argument("--inserted", default="", help="output ports that scan adds after synthesis, as glob patterns")
args = parser.parse_args()
work = f"{args.out}/cone"
os.makedirs(work, exist_ok=True)


def say(message):
    print(f"[eco] {message}", flush=True)


def plain(name):
    """An odb name as the netlist writes it"""
    return name.replace("\\[", "[").replace("\\]", "]")


def odb_name(name):
    """A netlist name as odb keeps it"""
    return name.replace("[", "\\[").replace("]", "\\]")


def register(name):
    """A register's name without the cell type that synthesis appends"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith("fakeram")


def pattern(key):
    """The random value of a free input, the same in both designs"""
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}/{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def informative(value):
    ones = bin(value).count("1")
    return RARE * WIDTH <= ones <= (1 - RARE) * WIDTH


def distance(first, second):
    if first is None or second is None:
        return 1 << 40
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Read every cell's output functions from the SS Liberty
class Cell:
    __slots__ = ("name", "inputs", "outputs", "code")

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.code = {}

    def verilog(self, pin, names):
        """The output's function over the given input names"""
        text = re.sub(r"[A-Za-z_]\w*", lambda m: names[m.group(0)], self.outputs[pin])
        text = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", text))
        return text.replace("!", "~").replace("*", "&").replace("+", "|")


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell is not None:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin is not None:
                if found.group(1) == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif found.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin is not None:
                cell.outputs[pin] = found.group(1)
    for cell in cells.values():
        for pin, function in cell.outputs.items():
            if function is None or not set(re.findall(r"[A-Za-z_]\w*", function)) <= set(cell.inputs):
                continue
            text = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", function)
            text = re.sub(r"\b1\b", "M", text.replace("!", "~").replace("*", "&").replace("+", "|"))
            cell.code[pin] = eval(f"lambda v, M: ({text}) & M")
    return cells


class Logic:
    """Nets, their drivers and the compared endpoints of one design"""

    def __init__(self, cells):
        self.cells = cells
        self.drivers = {}
        self.gates = {}
        self.loads = {}
        self.endpoints = {}
        self.caches = {}

    def add(self, name, master, pins, macro_outputs=None):
        cell = self.cells.get(master)
        self.gates[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if cell is not None and pin in cell.outputs:
                if is_flop(master):
                    self.drivers[net] = ("var", "reg:" + register(name), pin == "QN")
                elif pin in cell.code:
                    self.drivers[net] = ("gate", name, pin)
                else:
                    self.drivers[net] = ("var", f"cell:{plain(name)}/{pin}", False)
            elif macro_outputs is not None and pin in macro_outputs:
                self.drivers[net] = ("var", f"macro:{plain(name)}/{pin}", False)
            else:
                self.loads.setdefault(net, []).append((name, pin))
                if is_flop(master):
                    if pin in ("D", "CLK"):
                        self.endpoints[f"reg:{register(name)}/{pin}"] = net
                elif is_macro(master):
                    self.endpoints[f"macro:{plain(name)}/{pin}"] = net
                elif cell is None or not cell.code:
                    self.endpoints[f"cell:{plain(name)}/{pin}"] = net

    def inputs_of(self, gate):
        master, pins = self.gates[gate]
        return [pins[pin] for pin in self.cells[master].inputs if pins.get(pin) is not None]

    def value(self, net, fixed=None):
        """The net's patterns, with some free inputs held (a key's register state or port value)"""
        cache = self.caches.setdefault(tuple(sorted((fixed or {}).items())), {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in cache:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                cache[top] = 0
            elif driver[0] == "const":
                cache[top] = MASK if driver[1] else 0
            elif driver[0] == "var":
                value = fixed[driver[1]] if fixed and driver[1] in fixed else pattern(driver[1])
                cache[top] = (~value & MASK) if driver[2] else value
            elif driver[0] == "alias":
                if driver[1] not in cache:
                    stack.append(driver[1])
                    continue
                cache[top] = cache[driver[1]]
            else:
                missing = [net for net in self.inputs_of(driver[1]) if net not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                master, pins = self.gates[driver[1]]
                cell = self.cells[master]
                inputs = {pin: cache[pins[pin]] if pins.get(pin) is not None else 0 for pin in cell.inputs}
                cache[top] = cell.code[driver[2]](inputs, MASK)
            stack.pop()
        return cache[net]

    def cone(self, net):
        """Gates behind a net, nearest first, and the free inputs with their depth"""
        gates = []
        free = {}
        seen = {net}
        level = [net]
        depth = 0
        while level:
            following = []
            for top in level:
                driver = self.drivers.get(top)
                if driver is None or driver[0] == "const":
                    continue
                if driver[0] == "var":
                    free.setdefault(driver[1], depth)
                    continue
                if driver[0] == "alias":
                    sources = [driver[1]]
                else:
                    gates.append(driver[1])
                    sources = self.inputs_of(driver[1])
                for source in sources:
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            level = following
            depth += 1
        return gates, free


cells = read_cells(sorted(glob.glob(f"{args.out}/lib/asap7sc7p5t_*.lib")))
if not cells:
    sys.exit(f"no Liberty under {args.out}/lib")

# Read the routed base database with the flow's timing setup, to find the latest patch inputs
tech = Tech()
design = Design(tech)
for command in ("source flow/setup.tcl", f"read_db {args.base}", "flow_settings", "set ::clock_tree_built 1",
                "flow_read_sdc", "estimate_parasitics -placement"):
    design.evalTclString(command)
db = openroad.get_db()
block = db.getChip().getBlock()
base = Logic(cells)
nets = {}
places = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    nets[net.getName()] = net
    if bterm.getIoType() == "INPUT":
        base.drivers[net.getName()] = ("var", f"port:{bterm.getName()}", False)
    else:
        base.endpoints[f"port:{bterm.getName()}"] = net.getName()
instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    pins = {}
    outputs = set()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pins[iterm.getMTerm().getName()] = None if net is None else net.getName()
        if net is not None:
            nets[net.getName()] = net
        if iterm.isOutputSignal():
            outputs.add(iterm.getMTerm().getName())
    if not pins:
        continue
    instances[inst.getName()] = inst
    box = inst.getBBox()
    places[inst.getName()] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    base.add(inst.getName(), master.getName(), pins, outputs if master.isBlock() else None)
say(f"base database {args.base}: {len(instances)} cells with signal pins, {len(base.endpoints)} endpoints")

# The clock-tree stage copies a clock gate for registers placed far from the rest of its
# group (NAME_copyK, with the original's enables). The netlist has the original only, so a
# copy stands for its original where its clock, enable and scan-enable inputs have the
# original's patterns (the repair stages may buffer them apart). Its output then reads as
# the original's, and its inputs are not compared as endpoints of their own.
copies = 0
for name, (master, pins) in list(base.gates.items()):
    match = re.fullmatch(r"(.*)_copy\d+", name)
    if not match or not master.startswith("ICG"):
        continue
    original = base.gates.get(match.group(1))
    if original is None or not original[0].startswith("ICG"):
        sys.exit(f"clock gate copy {plain(name)} has no clock gate {plain(match.group(1))} in the base")
    for pin in ("CLK", "ENA", "SE"):
        if pins.get(pin) is None or base.value(pins[pin]) != base.value(original[1][pin]):
            sys.exit(f"clock gate copy {plain(name)}: {pin} on {pins.get(pin)}, which is not "
                     f"{plain(match.group(1))}'s {pin} on {original[1].get(pin)}")
    base.drivers[pins["GCLK"]] = base.drivers[original[1]["GCLK"]]
    for pin in ("CLK", "ENA", "SE"):
        del base.endpoints[f"cell:{plain(name)}/{pin}"]
    copies += 1
base.caches.clear()
say(f"{copies} clock gate copies read as their originals")

# Read the patched netlist
netlist = Netlist(args.netlist)
patched = Logic(cells)
for port in netlist.ports:
    for bit in netlist.bits(port):
        if netlist.directions[port] == "input":
            patched.drivers[bit] = ("var", f"port:{bit}", False)
        else:
            patched.endpoints[f"port:{bit}"] = bit
for lhs, rhs, _ in netlist.assigns:
    for left, right in zip(lhs, rhs):
        patched.drivers[left] = ("const", right == "'1") if right.startswith("'") else ("alias", right)
for instance in netlist.instances:
    pins = {}
    macro_outputs = set()
    master = db.findMaster(instance.cell)
    if master is None:
        sys.exit(f"no master {instance.cell} for {instance.name}")
    for pin, (bits, _) in instance.pins.items():
        for index, bit in enumerate(bits):
            name = f"{pin}[{len(bits) - 1 - index}]" if master.findMTerm(f"{pin}[0]") is not None else pin
            pins[name] = bit
            if bit.startswith("'"):
                patched.drivers[bit] = ("const", bit == "'1")
            if master.isBlock() and master.findMTerm(name).getIoType() == "OUTPUT":
                macro_outputs.add(name)
    patched.add(instance.name, instance.cell, pins, macro_outputs if master.isBlock() else None)
say(f"patched netlist {args.netlist}: {len(netlist.instances)} cells, {len(patched.endpoints)} endpoints")

# Leave out the ports that scan rewires
for key in [key for key in base.endpoints if key.startswith("port:")]:
    if any(fnmatch.fnmatchcase(key[5:], rule) for rule in args.inserted.split()):
        del base.endpoints[key]
        patched.endpoints.pop(key, None)

# Compare every endpoint; a pattern that differs is a real counterexample
changed = []
added = []
same = 0
for key, net in patched.endpoints.items():
    if key not in base.endpoints:
        added.append(key)
    elif patched.value(net) != base.value(base.endpoints[key]):
        changed.append(key)
    else:
        same += 1
removed = sorted(set(base.endpoints) - set(patched.endpoints))
say(f"endpoints: {same} unchanged, {len(changed)} changed, {len(added)} new, {len(removed)} only in the base")
for label, keys in (("changed", changed), ("new", added), ("only in the base", removed)):
    for key in keys[:40]:
        say(f"  {label} {key}")
if removed:
    sys.exit("the patched netlist drops endpoints of the base; the ECO only adds registers")
for key in changed + added:
    kind, rest = key.split(":", 1)
    if kind != "reg" or (key in changed and rest.endswith("/CLK")):
        sys.exit(f"{key} changed; the ECO edits registers' next state only")

# Hang each new register beside a changed register on the same clock
patched_flops = {register(instance.name): instance for instance in netlist.instances if is_flop(instance.cell)}
base_flops = {register(name): name for name, (master, _) in base.gates.items() if is_flop(master)}
changed_registers = [key[4:-2] for key in changed]
new_registers = sorted({key[4:].rsplit("/", 1)[0] for key in added})
targets = changed_registers + new_registers
anchors = {}
for name in new_registers:
    clock = patched_flops[name].pins["CLK"][0][0]
    partners = [other for other in changed_registers if patched_flops[other].pins["CLK"][0][0] == clock]
    if not partners:
        sys.exit(f"{name} shares its clock with no changed register")
    anchors[name] = base_flops[partners[0]]
for name in changed_registers:
    anchors[name] = base_flops[name]

# Find the register that holds every target in reset. The cone is matched with it out of
# reset, which lets the registers' reset gates in the base stand for the logic behind them,
# and the reset is put back in front of each target.
reset = None
_, first_free = patched.cone(patched.endpoints[f"reg:{targets[0]}/D"])
for key in sorted(first_free, key=lambda key: first_free[key])[:200]:
    for level in (0, MASK):
        values = {}
        for name in targets:
            values[name] = patched.value(patched.endpoints[f"reg:{name}/D"], {key: level})
        if all(value in (0, MASK) for value in values.values()):
            reset = (key, level, {name: value == MASK for name, value in values.items()})
            break
    if reset is not None:
        break
if reset is None:
    sys.exit("no register holds every changed register in reset")
reset_key, reset_level, reset_values = reset
care = {reset_key: ~reset_level & MASK}
say(f"reset: {reset_key} at {int(bool(reset_level))} sets {', '.join(f'{n}={int(v)}' for n, v in reset_values.items())}")

# Index the base's nets by value out of reset
index = {}
for net, driver in base.drivers.items():
    if driver[0] == "var" and driver[1].startswith("cell:"):
        continue
    index.setdefault(base.value(net, care), []).append(net)


def place_of(net):
    driver = base.drivers.get(net)
    if driver is not None and driver[0] == "gate":
        return places[driver[1]]
    if driver is not None and driver[0] == "var" and driver[1].startswith("reg:"):
        return places[base_flops[driver[1][4:]]]
    for load, _ in base.loads.get(net, []):
        return places[load]
    return None


def unwanted(net):
    """Clock nets and hold buffers' outputs are used only when nothing else carries the value"""
    if nets[net].getSigType() == "CLOCK":
        return True
    driver = base.drivers.get(net)
    return driver is not None and driver[0] == "gate" and base.gates[driver[1]][0].startswith("HB")


def candidate(value, anchor, skip):
    for inverted, wanted in ((False, value), (True, ~value & MASK)):
        found = [net for net in index.get(wanted, []) if net not in skip]
        if found:
            found.sort(key=lambda net: (unwanted(net), distance(place_of(net), anchor)))
            return found[0], inverted
    return None, None


# Prove pairs of nets equal with Yosys's SAT solver; each pair is (left design, left net,
# right design, right net, inverted, held inputs)
def prove(pairs, label):
    modules = []
    for number, (left, left_net, right, right_net, inverted, fixed) in enumerate(pairs):
        names = {}
        inputs = []
        lines = []

        def wire(side, design, net):
            if (side, net) in names:
                return names[(side, net)]
            driver = design.drivers.get(net)
            if driver is None:
                text = "1'b0"
            elif driver[0] == "const":
                text = "1'b1" if driver[1] else "1'b0"
            elif driver[0] == "var":
                if driver[1] in fixed:
                    level = fixed[driver[1]] == MASK
                    text = "1'b1" if level != driver[2] else "1'b0"
                else:
                    if ("var", driver[1]) not in names:
                        names[("var", driver[1])] = f"v{len(inputs)}"
                        inputs.append(names[("var", driver[1])])
                    text = f"~{names[('var', driver[1])]}" if driver[2] else names[("var", driver[1])]
            elif driver[0] == "alias":
                text = wire(side, design, driver[1])
            else:
                master, pins = design.gates[driver[1]]
                operands = {pin: f"({wire(side, design, pins[pin])})" if pins.get(pin) is not None else "1'b0"
                            for pin in cells[master].inputs}
                text = f"{side}{len(lines)}"
                lines.append(f"  wire {text} = {cells[master].verilog(driver[2], operands)};")
            names[(side, net)] = text
            return text

        # Build each side nearest the free inputs first, so that no wire runs deep
        for side, design, net in (("l", left, left_net), ("r", right, right_net)):
            gates, _ = design.cone(net)
            for gate in reversed(gates):
                master, pins = design.gates[gate]
                for pin in cells[master].code:
                    if pins.get(pin) is not None:
                        wire(side, design, pins[pin])
        left_text = wire("l", left, left_net)
        right_text = wire("r", right, right_net)
        lines.append(f"  assign miter = ({left_text}) ^ {'~' if inverted else ''}({right_text});")
        ports = ", ".join(inputs + ["miter"])
        declarations = "".join(f"  input {name};\n" for name in inputs)
        modules.append(f"module proof{number} ({ports});\n{declarations}  output miter;\n" + "\n".join(lines) + "\nendmodule\n")
    source = f"{work}/{label}.v"
    with open(source, "w") as file:
        file.write("\n".join(modules))
    script = [f"read_verilog {source}"]
    for number in range(len(pairs)):
        script += [f"log PROOF {number}", f"sat -prove miter 0 proof{number}"]
    result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True, timeout=3600)
    log = f"{work}/{label}.log"
    open(log, "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"the proof did not run, see {log}")
    verdicts = {}
    current = None
    for line in result.stdout.splitlines():
        found = re.match(r"PROOF (\d+)", line)
        if found:
            current = int(found.group(1))
        elif "SAT proof finished" in line and current is not None:
            verdicts[current] = "SUCCESS" in line
            current = None
    if len(verdicts) != len(pairs):
        sys.exit(f"the proof gave {len(verdicts)} verdicts for {len(pairs)} pairs, see {log}")
    return [verdicts[number] for number in range(len(pairs))]


# Name new cells and nets apart from the base's
taken = set(instances) | set(nets)
counter = 0


def fresh(kind):
    global counter
    while True:
        counter += 1
        name = f"eco_{kind}_{counter}"
        if name not in taken:
            taken.add(name)
            return name


flop_names = {name: odb_name(patched_flops[name].name) for name in new_registers}
flop_nets = {name: fresh("net") for name in new_registers}
flop_masters = {}
for name in new_registers:
    found = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", patched_flops[name].cell)
    if not found:
        sys.exit(f"{patched_flops[name].name} is a {patched_flops[name].cell}, which has no scan twin")
    flop_masters[name] = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"

# Walk each target's patched cone back to base nets that carry the same value out of reset;
# the gates in between are the patch. Matches that fail the proof are barred and the walk
# runs again.
banned = set()
for attempt in range(10):
    frontier = {}
    constants = {}
    patch_gates = []
    visited = set()

    def walk(net, anchor):
        if net in visited:
            return
        visited.add(net)
        driver = patched.drivers.get(net)
        if driver is not None and driver[0] == "var" and driver[1][4:] in new_registers:
            if not driver[2]:
                sys.exit(f"{driver[1]} is read from Q; SDFH has only QN")
            frontier[net] = (flop_nets[driver[1][4:]], False)
            return
        value = patched.value(net, care)
        if value in (0, MASK):
            constants[net] = value == MASK
            return
        if informative(value):
            found, inverted = candidate(value, anchor, {b for a, b in banned if a == net})
            if found is not None:
                frontier[net] = (found, inverted)
                return
        if driver is None or driver[0] == "var":
            sys.exit(f"no base net carries {net} of the patched netlist")
        if driver[0] == "alias":
            walk(driver[1], anchor)
            return
        patch_gates.append(driver[1])
        for source in patched.inputs_of(driver[1]):
            walk(source, anchor)

    for name in targets:
        walk(patched.endpoints[f"reg:{name}/D"], places[anchors[name]])
    pairs = [(patched, net, base, found, inverted, care) for net, (found, inverted) in frontier.items()
             if found not in flop_nets.values()]
    verdicts = prove(pairs, f"frontier{attempt + 1}")
    failed = [(pair[1], pair[3]) for pair, proved in zip(pairs, verdicts) if not proved]
    say(f"attempt {attempt + 1}: {len(patch_gates)} patched gates over {len(frontier)} base nets, "
        f"{len(failed)} of them not proved equal out of reset")
    if not failed:
        break
    banned |= set(failed)
else:
    sys.exit("base nets still fail the proof after ten attempts")

# Write the patch as logic over the base nets, with each target's reset in front
state_value = pattern(reset_key)
carriers = [(unwanted(net), distance(place_of(net), places[anchors[targets[0]]]), net, base.value(net) != state_value)
            for net in base.drivers if base.value(net) in (state_value, ~state_value & MASK)]
if not carriers:
    sys.exit(f"no base net carries {reset_key}")
_, _, reset_net, reset_inverted = min(carriers)
say(f"reset taken from {reset_net}{', inverted' if reset_inverted else ''}")
inputs = {}


def input_name(net):
    if net not in inputs:
        inputs[net] = f"in{len(inputs)}"
    return inputs[net]


lines = []
names = {}
for net, (found, inverted) in frontier.items():
    names[net] = f"~{input_name(found)}" if inverted else input_name(found)
for net, level in constants.items():
    names[net] = "1'b1" if level else "1'b0"


def expression(net):
    if net in names:
        return names[net]
    driver = patched.drivers[net]
    if driver[0] == "alias":
        names[net] = expression(driver[1])
        return names[net]
    master, pins = patched.gates[driver[1]]
    operands = {pin: f"({expression(pins[pin])})" for pin in cells[master].inputs if pins.get(pin) is not None}
    text = f"w{len(lines)}"
    lines.append((text, cells[master].verilog(driver[2], operands)))
    names[net] = text
    return text


outputs = []
state = f"~{input_name(reset_net)}" if reset_inverted else input_name(reset_net)
reset_text = f"~{state}" if reset_level == 0 else state
for name in targets:
    body = expression(patched.endpoints[f"reg:{name}/D"])
    output = f"out{len(outputs)}"
    outputs.append(output)
    lines.append((output, f"({reset_text}) | ({body})" if reset_values[name] else f"~({reset_text}) & ({body})"))


# Arrival of each input at SS, the later of rise and fall at its driver; a new flop's output
# is taken to arrive as its neighbour's does
neighbours = {flop_nets[name]: instances[anchors[name]].findITerm("QN").getNet().getName() for name in new_registers}


def arrival(net):
    net = neighbours.get(net, net)
    drivers = [iterm for iterm in nets[net].getITerms() if iterm.isOutputSignal()]
    if drivers:
        pin = f"[get_pins {{{drivers[0].getInst().getName()}/{drivers[0].getMTerm().getName()}}}]"
    else:
        pin = f"[get_ports {{{next(iter(nets[net].getBTerms())).getName()}}}]"
    return max(float(design.evalTclString(f"get_property {pin} arrival_max_{edge}")) for edge in ("rise", "fall"))


arrivals = {name: arrival(net) for net, name in inputs.items()}
for net, name in inputs.items():
    say(f"  patch input {name}: {net}, arriving at {arrivals[name]:.0f} ps")

# Truth tables over the patch inputs
order = list(inputs.values())
if len(order) > 18:
    sys.exit(f"the patch reads {len(order)} base nets, too many for its truth tables")
SIZE = 1 << len(order)
FULL = (1 << SIZE) - 1
columns = {}
for index, name in enumerate(order):
    block_bits = ((1 << (1 << index)) - 1) << (1 << index)
    columns[name] = block_bits * (FULL // ((1 << (1 << (index + 1))) - 1))


def table(output, held):
    """The output's truth table with some inputs held at 0 or 1"""
    values = {name: (FULL if held[name] else 0) if name in held else columns[name] for name in order}
    for name, text in lines:
        python = text.replace("1'b1", "M").replace("1'b0", "0")
        values[name] = eval(python, {"M": FULL}, values) & FULL
        if name == output:
            return values[name]
    raise KeyError(output)


# Bring the latest inputs in last: each is split off by its cofactors, so that the latest
# passes one gate to the register, the next two, and so on. The cofactors are early logic
# for ABC.
LATE_WINDOW_PS = 150
MAX_LATE = 4
latest = max(arrivals.values())
late = sorted((name for name in order if arrivals[name] >= latest - LATE_WINDOW_PS and name != input_name(reset_net)),
              key=lambda name: -arrivals[name])[:MAX_LATE]
say(f"late inputs: {', '.join(late) if late else 'none'}")
tag = "SL" if "SLVT" in os.environ["FLOW_VT"].split() else os.environ["FLOW_PRIMARY_TAG"]
early = {}
chain = []
memo = {}


def early_output(function):
    truth = function_table(function)
    if truth not in early:
        early[truth] = (f"early{len(early)}", function)
    return ("early", early[truth][0])


def function_table(function):
    output, held, negated = function
    truth = table(output, dict(held))
    return ~truth & FULL if negated else truth


def gate(master, pins):
    output = ("gate", len(chain))
    chain.append((f"{master}_ASAP7_75t_{tag}", pins, output))
    return output


def flip(function):
    return function[0], function[1], not function[2]


def realize(function, rest):
    truth = function_table(function)
    key = (truth, tuple(rest))
    if key in memo:
        return memo[key]
    output, held, negated = function
    for position, name in enumerate(rest):
        one = function_table((output, held | {(name, 1)}, negated))
        zero = function_table((output, held | {(name, 0)}, negated))
        if one != zero:
            break
    else:
        memo[key] = early_output(function)
        return memo[key]
    later = rest[position + 1:]
    x = ("input", name)
    high = (output, held | {(name, 1)}, negated)
    low = (output, held | {(name, 0)}, negated)
    if zero == 0:
        result = gate("AND2x2", {"A": x, "B": realize(high, later)})
    elif one == 0:
        result = gate("NOR2x1", {"A": x, "B": realize(flip(low), later)})
    elif one == FULL:
        result = gate("OR2x2", {"A": x, "B": realize(low, later)})
    elif zero == FULL:
        result = gate("NAND2x1", {"A": x, "B": realize(flip(high), later)})
    elif one & ~zero & FULL == 0:
        result = gate("OAI21x1", {"A1": realize(flip(low), later), "A2": x, "B": realize(flip(high), later)})
    elif zero & ~one & FULL == 0:
        result = gate("AO21x1", {"A1": x, "A2": realize(high, later), "B": realize(low, later)})
    else:
        inverse = gate("INVx1", {"A": x})
        result = gate("AO22x1", {"A1": x, "A2": realize(high, later), "B1": inverse, "B2": realize(low, later)})
    memo[key] = result
    return result


results = [realize((output, frozenset(), False), late) for output in outputs]

# Write the early logic: one copy of the patch for each cofactor
early_lines = []
for truth, (label, (output, held, negated)) in early.items():
    held = dict(held)
    local = {name: name for name in order}
    for name in held:
        local[name] = "1'b1" if held[name] else "1'b0"
    for wire, text in lines:
        renamed = re.sub(r"\b(in\d+|w\d+|out\d+)\b", lambda m: local.get(m.group(1), m.group(1)), text)
        local[wire] = f"{wire}_{label}"
        early_lines.append(f"  wire {wire}_{label} = {renamed};")
        if wire == output:
            break
    early_lines.append(f"  assign {label} = {'~' if negated else ''}({local[output]});")
with open(f"{work}/patch.v", "w") as file:
    labels = [label for label, _ in early.values()]
    file.write(f"module eco_patch ({', '.join(order + labels)});\n")
    file.writelines(f"  input {name};\n" for name in order)
    file.writelines(f"  output {label};\n" for label in labels)
    file.write("\n".join(early_lines) + "\nendmodule\n")

# Map the early logic with the flow's script, in every threshold voltage that repair may use,
# since the patch extends paths that the base closed
libs = sorted(path for path in glob.glob(f"{args.out}/lib/asap7sc7p5t_*.lib")
              if any(f"_{vt}_" in os.path.basename(path) for vt in os.environ["FLOW_VT"].split()))
dont_use = " ".join(f"-dont_use {rule}" for rule in os.environ["FLOW_DONT_USE"].split())
liberty = " ".join(f"-liberty {lib}" for lib in libs)
script = "; ".join([
    *(f"read_liberty -lib {lib}" for lib in libs),
    f"read_verilog {work}/patch.v",
    "synth -top eco_patch -flatten",
    f"abc -script {os.environ['FLOW_HOME']}/scripts/abc_area.script {liberty} {dont_use} -D {os.environ['FLOW_PERIOD_PS']}",
    "opt_clean -purge",
    f"hilomap -singleton -hicell TIEHIx1_ASAP7_75t_{os.environ['FLOW_PRIMARY_TAG']} H "
    f"-locell TIELOx1_ASAP7_75t_{os.environ['FLOW_PRIMARY_TAG']} L",
    "check -assert -mapped",
    f"write_verilog -noattr -noexpr -nohex -nodec {work}/patch_mapped.v",
])
result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=600)
open(f"{work}/patch_map.log", "w").write(result.stdout + result.stderr)
if result.returncode != 0:
    sys.exit(f"the patch did not map, see {work}/patch_map.log")
mapped = Netlist(f"{work}/patch_mapped.v")

# Name the patch's nets in the base
port_nets = {name: net for net, name in inputs.items()}
aliases = {}
for lhs, rhs, _ in mapped.assigns:
    for left, right in zip(lhs, rhs):
        aliases[left] = right
new_nets = []
net_names = {}


def base_net(bit):
    bit = aliases.get(bit, bit)
    if bit in port_nets:
        return port_nets[bit]
    if bit not in net_names:
        net_names[bit] = fresh("net")
        new_nets.append(net_names[bit])
    return net_names[bit]


def token_net(token):
    kind, value = token
    if kind == "input":
        return port_nets[value]
    if kind == "early":
        return base_net(value)
    return base_net(f"chain{value}")


patch_cells = []
connections = []
for instance in mapped.instances:
    name = fresh("cell")
    patch_cells.append((name, instance.cell))
    for pin, (bits, _) in instance.pins.items():
        connections.append((name, pin, base_net(bits[0])))
for master, pins, output in chain:
    name = fresh("cell")
    patch_cells.append((name, master))
    for pin, token in pins.items():
        connections.append((name, pin, token_net(token)))
    connections.append((name, "Y", token_net(output)))
target_nets = {name: token_net(result) for name, result in zip(targets, results)}
say(f"patch: {len(patch_gates)} patched gates give {len(patch_cells)} cells over {len(inputs)} base nets, "
    f"{len(chain)} of them for the late inputs")

# Build the base with the patch, and prove every target equal to the patched netlist
after = Logic(cells)
after.drivers = dict(base.drivers)
after.gates = dict(base.gates)
for name in new_registers:
    after.add(flop_names[name], flop_masters[name], {"QN": flop_nets[name]})
for name, master in patch_cells:
    after.add(name, master, {pin: net for cell, pin, net in connections if cell == name})
pairs = [(patched, patched.endpoints[f"reg:{name}/D"], after, target_nets[name], False, {}) for name in targets]
verdicts = prove(pairs, "targets")
for name, proved in zip(targets, verdicts):
    say(f"  {name}: next state {'proved equal to' if proved else 'DIFFERS from'} the patched netlist")
if not all(verdicts):
    sys.exit("the patch does not give the patched netlist's next state")

# Find the gates that die once the targets leave their old drivers
loads = {net: list(entries) for net, entries in base.loads.items()}
for name in changed_registers:
    old = base.gates[base_flops[name]][1]["D"]
    loads[old] = [entry for entry in loads[old] if entry != (base_flops[name], "D")]
used = {net for _, _, net in connections} | set(target_nets.values())
dead = []
dead_nets = []
queue = [base.gates[base_flops[name]][1]["D"] for name in changed_registers]
while queue:
    net = queue.pop()
    if loads.get(net) or net in used or any(True for _ in nets[net].getBTerms()):
        continue
    driver = base.drivers.get(net)
    if driver is None or driver[0] != "gate" or driver[1] in dead:
        continue
    master, pins = base.gates[driver[1]]
    driven = [pins[pin] for pin in cells[master].code if pins.get(pin) is not None]
    if any(loads.get(output) or output in used for output in driven):
        continue
    dead.append(driver[1])
    dead_nets.extend(driven)
    for source in base.inputs_of(driver[1]):
        loads[source] = [entry for entry in loads.get(source, []) if entry[0] != driver[1]]
        queue.append(source)

for name in dead:
    say(f"  dead gate {name} ({base.gates[name][0]})")

# Stitch the new flops between two neighbours of one chain, where the detour is shortest
chains = {}
for line in open(args.chains):
    if line.startswith("#") or not line.strip():
        continue
    chain, position, name = line.split()
    chains.setdefault(int(chain), []).append((int(position), name))
order = {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}
stitch = None
if new_registers:
    home = places[anchors[new_registers[0]]]
    best = None
    for chain, members in order.items():
        for position in range(len(members) - 1):
            first = places[members[position]]
            second = places[members[position + 1]]
            detour = distance(first, home) + distance(home, second) - distance(first, second)
            if best is None or detour < best:
                best = detour
                stitch = (chain, position)
    chain, position = stitch
    follower = order[chain][position + 1]
    say(f"new flops go into chain {chain} after {order[chain][position]}, ahead of {follower}")
    order[chain][position + 1:position + 1] = [flop_names[name] for name in new_registers]

# Start each new cell at the mean of what it connects to: the drivers of the base nets that
# it reads, the registers that it feeds and the other new cells on its nets
points = {flop_names[name]: places[anchors[name]] for name in new_registers}
for name, _ in patch_cells:
    points[name] = places[anchors[targets[0]]]
members = {}
for cell, pin, net in connections:
    members.setdefault(net, set()).add(cell)
for name in new_registers:
    members.setdefault(flop_nets[name], set()).add(flop_names[name])
    members.setdefault(target_nets[name], set()).add(flop_names[name])
fixed_points = {}
for net in members:
    if net in nets and place_of(net) is not None:
        fixed_points[net] = [place_of(net)]
for name in changed_registers:
    fixed_points.setdefault(target_nets[name], []).append(places[base_flops[name]])
for _ in range(20):
    for name in points:
        found = []
        for net, cells_on_net in members.items():
            if name in cells_on_net:
                found += fixed_points.get(net, [])
                found += [points[other] for other in cells_on_net if other != name]
        if found:
            points[name] = (sum(x for x, _ in found) // len(found), sum(y for _, y in found) // len(found))

# Write the patch as Tcl for the routing stage
with open(f"{args.out}/eco_patch.tcl", "w") as patch:
    patch.write("# ECO patch of the routed base, written by eco/eco_cone.py\n\n")
    patch.write("# New nets\n")
    for net in new_nets + list(flop_nets.values()):
        patch.write(f"eco_net {net}\n")
    patch.write("\n# New flops on the clock leaf and scan enable of a changed register\n")
    for name in new_registers:
        anchor = instances[anchors[name]]
        flop = flop_names[name]
        patch.write(f"eco_cell {{{flop}}} {flop_masters[name]} {points[flop][0]} {points[flop][1]}\n")
        patch.write(f"eco_connect {{{flop}}} CLK {{{anchor.findITerm('CLK').getNet().getName()}}}\n")
        patch.write(f"eco_connect {{{flop}}} SE {{{anchor.findITerm('SE').getNet().getName()}}}\n")
        patch.write(f"eco_connect {{{flop}}} QN {flop_nets[name]}\n")
    patch.write("\n# Patch cells\n")
    for name, master in patch_cells:
        patch.write(f"eco_cell {name} {master} {points[name][0]} {points[name][1]}\n")
    for cell, pin, net in connections:
        patch.write(f"eco_connect {cell} {pin} {{{net}}}\n")
    patch.write("\n# Next state of the changed and new registers\n")
    for name in targets:
        flop = flop_names[name] if name in flop_names else base_flops[name]
        if name in changed_registers:
            patch.write(f"eco_disconnect {{{flop}}} D\n")
        patch.write(f"eco_connect {{{flop}}} D {{{target_nets[name]}}}\n")
    if stitch is not None:
        patch.write("\n# Scan chain\n")
        previous = instances[follower].findITerm("SI").getNet().getName()
        for name in new_registers:
            patch.write(f"eco_connect {{{flop_names[name]}}} SI {{{previous}}}\n")
            previous = flop_nets[name]
        patch.write(f"eco_disconnect {{{follower}}} SI\n")
        patch.write(f"eco_connect {{{follower}}} SI {{{previous}}}\n")
    patch.write("\n# Dead gates\n")
    for name in dead:
        patch.write(f"eco_remove {{{name}}}\n")
    for net in dead_nets:
        patch.write(f"eco_remove_net {{{net}}}\n")

# Write the chain list with the new flops in place
with open(f"{args.out}/scan_chains.txt", "w") as listing:
    listing.write("# chain position instance; each QN feeds the next SI, so the value inverts at every flop\n")
    for chain in sorted(order):
        for position, name in enumerate(order[chain]):
            listing.write(f"{chain} {position} {name}\n")

say(f"{len(new_registers)} flops and {len(patch_cells)} patch cells added, {len(dead)} dead gates removed; "
    f"patch in {args.out}/eco_patch.tcl, chains in {args.out}/scan_chains.txt")
