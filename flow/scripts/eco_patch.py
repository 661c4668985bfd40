#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch of a placed netlist from a new synthesis
# ============================================================================
"""Finds the edits that give the base netlist the function of a new one.

Both netlists are simulated on random register states and port values, with
registers matched by name. The new registers are first held at the values
for which the new netlist behaves exactly as the base, so that each base net
finds the new net of the same function. Base nets whose counterparts change
once the new registers run free are the patch points. Where a register's
output reaches the changed logic through a net that the new synthesis kept
(a masked copy of it, say), its loads in that logic move to a copy of the
kept net's cone. Any other first difference is driven from a copy of its new
cone. Cones are copied only down to nets that the base already has. New
registers join the base beside a scan flop of their unit, gates left without
loads are removed, and the patched netlist must then equal the new one on
fresh patterns at every register, macro input and output port.
"""

import argparse
import itertools
import random
import re
import sys
from collections import Counter, defaultdict

CLOCK_PINS = {"CLK", "GATE_N", "GATE", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}
CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}
BUFFER = "sky130_fd_sc_hd__buf_2"
INVERTER = "sky130_fd_sc_hd__inv_2"
CONFIRM_SEEDS = (3, 4, 5, 101, 102, 103, 104)
CHECK_SEEDS = (2, 6, 7, 105, 106, 107, 108)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class PatchError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None

    def compile(self):
        self.evaluators = {}
        for pin, function in self.outputs.items():
            if function is None or self.sequential:
                continue
            self.evaluators[pin] = compile_function(function)
        self.next_evaluator = compile_function(self.next_state) if self.next_state else None
        self.combinational = not self.sequential and bool(self.evaluators) and bool(self.inputs)


def compile_function(function):
    names = sorted(set(WORD.findall(function)))
    text = function.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"(?<![A-Za-z0-9_])1(?![A-Za-z0-9_])", "MASK", text)
    # Liberty's implicit AND between juxtaposed terms
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z_(~])", r"\1 & ", text)
    code = eval("lambda MASK, %s: (%s) & MASK" % (", ".join(names) or "_unused", text))
    return names, code


def read_liberty(paths):
    cells = {}
    opener = re.compile(r'([A-Za-z_]+)\s*\(\s*"?([^",)]*)"?(?:\s*,\s*"?([^",)]*)"?)?\s*\)\s*\{')
    attribute = re.compile(r'([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise PatchError("cannot read Liberty %s: %s" % (path, error))
        stack = []
        cell = None
        pin = None
        with handle:
            for line in handle:
                line = line.strip()
                opened = opener.match(line)
                if opened:
                    kind, arg, second = opened.groups()
                    depth = len(stack)
                    stack.append(kind)
                    if kind == "cell" and depth == 1:
                        cell = Cell(arg)
                        cells[arg] = cell
                    elif cell and depth == 2 and kind in ("pin", "bus"):
                        pin = arg
                    elif cell and depth == 2 and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                        if kind == "ff":
                            cell.state = (arg, second)
                    if line.endswith("}"):
                        stack.pop()
                    continue
                if line.startswith("}"):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                    continue
                if cell is None or len(stack) != 3:
                    continue
                found = attribute.match(line)
                if not found:
                    continue
                key, value = found.groups()
                group = stack[2]
                if group == "ff" and key == "next_state":
                    cell.next_state = value
                elif group == "ff" and key == "clear":
                    cell.clear = value
                elif group == "ff" and key == "preset":
                    cell.preset = value
                elif group == "bus" and key == "direction":
                    cell.buses[pin] = value
                elif group == "pin" and key == "direction":
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.setdefault(pin, None)
                elif group == "pin" and key == "function":
                    cell.outputs[pin] = value
    if not cells:
        raise PatchError("no cells in %s" % " ".join(paths))
    for cell in cells.values():
        cell.compile()
    return cells


# ============================================================================
# Netlists
# ============================================================================
def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return REGISTER_SUFFIX.sub("", plain(name))


class Netlist:
    """Instances with their pin nets, ports, and for a database the places."""

    def __init__(self, label):
        self.label = label
        self.insts = {}
        self.places = {}
        self.inputs = []
        self.outputs = []

    def index(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.inputs:
            self.driver[net] = ("<port>", port)
        self.output_nets = {net for _, net in self.outputs}


def direction(cell, pin):
    if cell is None:
        return "input"
    if pin in cell.outputs:
        return "output"
    if cell.buses.get(pin.split("[")[0]) == "output":
        return "output"
    return "input"


def read_dump(path):
    netlist = Netlist("base")
    try:
        handle = open(path)
    except OSError as error:
        raise PatchError("cannot read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 4:
                _, name, io, net = fields
                if not net:
                    continue
                (netlist.inputs if io == "INPUT" else netlist.outputs).append((name, net))
            elif fields[0] == "inst" and len(fields) >= 6 and len(fields) % 2 == 0:
                name, master = fields[1], fields[2]
                netlist.places[name] = (float(fields[3]), float(fields[4]), fields[5])
                netlist.insts[name] = (master, dict(zip(fields[6::2], fields[7::2])))
            else:
                raise PatchError("%s line %d: unparsed: %s" % (path, number, line.strip()[:80]))
    if not netlist.insts:
        raise PatchError("%s holds no instance" % path)
    return netlist


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PatchError("cannot read %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"\bassign\b", text):
        raise PatchError("%s has assign statements, which are not read" % path)
    ident = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    netlist = Netlist("new")
    for kind, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                (netlist.inputs if kind == "input" else netlist.outputs).append((bit, bit))

    def net_name(token):
        token = token.strip()
        return token[1:] if token.startswith("\\") else token

    cell_re = re.compile(r"(%s)\s+(%s)\s*\((.*?)\);" % (ident, ident), re.S)
    for master, name, body in cell_re.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(%s)\s*\(([^()]*)\)" % ident, body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part for part in re.split(r"\s*,\s*", value.strip("{} ")) if part]
                for i, part in enumerate(parts):
                    pins["%s[%d]" % (pin, len(parts) - 1 - i)] = net_name(part)
            else:
                pins[pin] = net_name(value)
        netlist.insts[net_name(name)] = (master, pins)
    if not netlist.insts:
        raise PatchError("%s holds no instance" % path)
    return netlist


# ============================================================================
# Simulation
# ============================================================================
class Simulation:
    """Values of every net over width random patterns. Register outputs,
    ports and cells without a function are sources, keyed by name, so both
    netlists see the same values at matching registers and ports."""

    def __init__(self, netlist, cells, width, seed, zero_ports, held=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.zero_ports = zero_ports
        self.held = held or {}
        self.values = {}
        self.order = self.levelize()
        self.run()

    def random_value(self, key):
        # Seeds from 100 up give every source mostly zeros (odd) or mostly
        # ones (even), which reaches states that even odds rarely give.
        generator = random.Random("%d:%s" % (self.seed, key))
        value = generator.getrandbits(self.width)
        if self.seed >= 100:
            value &= generator.getrandbits(self.width) & generator.getrandbits(self.width)
            if self.seed % 2 == 0:
                value ^= self.mask
        return value

    def register_value(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        return self.random_value("reg:" + key)

    def levelize(self):
        netlist = self.netlist
        cells = self.cells
        pending = {}
        waiting = defaultdict(list)
        ready = []
        known = set(CONSTANTS)
        for _, net in netlist.inputs:
            known.add(net)
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None or not cell.combinational:
                for pin, net in pins.items():
                    if direction(cell, pin) == "output":
                        known.add(net)
        driven = set(netlist.driver)
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None or not cell.combinational:
                continue
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None and net not in known and net in driven:
                    waiting[net].append(name)
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.insts[name]
            for pin in cells[master].evaluators:
                net = pins.get(pin)
                for other in waiting.pop(net, ()):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise PatchError("%s: %d cells on combinational loops, for example %s"
                             % (netlist.label, len(stuck), plain(stuck[0])))
        return order

    def run(self):
        netlist = self.netlist
        values = self.values
        mask = self.mask
        for net, constant in CONSTANTS.items():
            values[net] = mask * constant
        for port, net in netlist.inputs:
            values[net] = 0 if plain(port) in self.zero_ports else self.random_value("port:" + plain(port))
        for name, (master, pins) in netlist.insts.items():
            cell = self.cells.get(master)
            if cell is not None and cell.combinational:
                continue
            for pin, net in pins.items():
                if direction(cell, pin) != "output":
                    continue
                if cell is not None and cell.sequential and cell.state:
                    value = self.register_value(register_key(name))
                    if cell.outputs.get(pin) == cell.state[1]:
                        value ^= mask
                    values[net] = value
                elif cell is not None and not cell.inputs and cell.evaluators.get(pin):
                    values[net] = cell.evaluators[pin][1](mask, 0)
                else:
                    values[net] = self.random_value("src:%s:%s" % (plain(name), pin))
        get = values.get
        for name in self.order:
            master, pins = netlist.insts[name]
            for pin, (names, function) in self.cells[master].evaluators.items():
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = function(mask, *[self.input_value(pins.get(n)) for n in names])

    def input_value(self, net):
        if net is None:
            return 0
        value = self.values.get(net)
        if value is None:
            value = self.random_value("float:" + plain(net))
            self.values[net] = value
        return value

    def endpoints(self):
        """Next state and asynchronous controls of every register, inputs of
        other cells without a function (macros, clock gates) and output
        ports, keyed by names that both netlists share."""
        result = {}
        mask = self.mask
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.cells.get(master)
            if cell is not None and cell.combinational:
                continue
            if cell is not None and cell.sequential and cell.state and cell.next_evaluator:
                key = register_key(name)
                state = self.register_value(key)
                names, function = cell.next_evaluator
                args = []
                for n in names:
                    if n == cell.state[0]:
                        args.append(state)
                    elif n == cell.state[1]:
                        args.append(state ^ mask)
                    else:
                        args.append(self.input_value(pins.get(n)))
                result["reg:" + key] = function(mask, *args)
                for control in (cell.clear, cell.preset):
                    if control:
                        pin = WORD.findall(control)[0]
                        result["ctl:%s:%s" % (key, pin)] = self.input_value(pins.get(pin))
                continue
            if cell is not None and not cell.inputs and not cell.buses:
                continue
            for pin, net in pins.items():
                if direction(cell, pin) == "input" and pin not in CLOCK_PINS and pin not in SCAN_PINS:
                    result["pin:%s:%s" % (plain(name), pin)] = self.input_value(net)
        for name, net in self.netlist.outputs:
            if plain(name).startswith("scan_out"):
                continue
            result["out:" + plain(name)] = self.input_value(net)
        return result


def registers(netlist, cells):
    found = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is not None and cell.sequential and cell.state:
            found[register_key(name)] = name
    return found


def informative(value, width, least=None):
    """Signatures with almost no ones or zeros match too many nets by chance."""
    ones = bin(value).count("1")
    least = least or max(8, width // 512)
    return least <= ones <= width - least


def reusable_value(value, width):
    """A base net stands in for a new one only where their values leave
    little room for a difference on inputs that the patterns missed. A rarer
    value gets its gate copied instead (signoff's equiv once found a reused
    net that differed in one rare state)."""
    return informative(value, width, width // 64)


# ============================================================================
# Patch
# ============================================================================
class Patch:
    def __init__(self, base, new, cells, args):
        self.base = base
        self.new = new
        self.cells = cells
        self.args = args
        self.width = args.width
        self.zero = set(args.zero)
        self.edits = []
        self.added_cells = []
        self.counter = Counter()

    def say(self, text):
        print(text)

    def fresh(self, kind):
        self.counter[kind] += 1
        return "%s_%s_%d" % (self.args.prefix, kind, self.counter[kind])

    # ---- base model edits, mirrored into the edit list
    def add_cell(self, master, pins, name=None):
        name = name or self.fresh("cell")
        self.base.insts[name] = (master, dict(pins))
        self.edits.append(("cell", name, master))
        for pin, net in pins.items():
            self.edits.append(("connect", name, pin, net))
        self.added_cells.append(name)
        return name

    def add_net(self):
        name = self.fresh("net")
        self.edits.append(("net", name))
        return name

    def connect(self, inst, pin, net):
        self.base.insts[inst][1][pin] = net
        self.edits.append(("connect", inst, pin, net))

    # ------------------------------------------------------------------------
    def run(self):
        base, new, cells = self.base, self.new, self.cells
        base.index(cells)
        new.index(cells)
        for netlist in (base, new):
            unknown = Counter(m for m, _ in netlist.insts.values() if m not in cells)
            if unknown:
                self.say("%s: masters without Liberty, taken as sources: %s"
                         % (netlist.label, ", ".join("%s %d" % item for item in sorted(unknown.items()))))
        self.say("base: %d instances, new: %d instances" % (len(base.insts), len(new.insts)))

        base_regs = registers(base, cells)
        new_regs = registers(new, cells)
        self.added = sorted(set(new_regs) - set(base_regs))
        missing = sorted(set(base_regs) - set(new_regs))
        if missing:
            raise PatchError("%d registers of the base are not in the new netlist, for example %s"
                             % (len(missing), missing[0]))
        if len(self.added) > self.args.max_added_registers:
            raise PatchError("%d new registers, more than %d" % (len(self.added), self.args.max_added_registers))
        self.say("registers: %d in the base, %d new: %s" % (len(base_regs), len(self.added), " ".join(self.added)))

        # ---- the new registers' values that give the base function
        base_sim = Simulation(base, cells, self.width, 1, self.zero)
        base_end = base_sim.endpoints()
        held = None
        for values in itertools.product((0, 1), repeat=len(self.added)):
            trial = dict(zip(self.added, values))
            trial_end = Simulation(new, cells, self.width, 1, self.zero, trial).endpoints()
            differ = [k for k in base_end if k in trial_end and base_end[k] != trial_end[k]]
            if not differ:
                held = trial
                break
        if held is None:
            raise PatchError("no value of the new registers gives the base function")
        self.say("base function with the new registers held at %s"
                 % " ".join("%s=%d" % item for item in sorted(held.items())))
        held_sim = Simulation(new, cells, self.width, 1, self.zero, held)
        new_sim = Simulation(new, cells, self.width, 1, self.zero)
        new_end = new_sim.endpoints()
        self.new_sim = new_sim
        changed_ends = sorted(k for k in base_end if k in new_end and base_end[k] != new_end[k])
        self.say("endpoints: %d of %d change" % (len(changed_ends), len(base_end)))
        if not changed_ends and not self.added:
            raise PatchError("the new netlist has the base function")

        # ---- counterparts: base net -> function it must take
        mask = base_sim.mask
        by_held = defaultdict(set)
        for net, value in held_sim.values.items():
            if informative(value, self.width):
                by_held[value].add(new_sim.values[net])
        target = {}
        for net, value in base_sim.values.items():
            if net in CONSTANTS or not informative(value, self.width):
                continue
            full = by_held.get(value)
            if full is None:
                inverse = by_held.get(value ^ mask)
                if inverse is None or len(inverse) != 1:
                    continue
                target[net] = next(iter(inverse)) ^ mask
            elif len(full) == 1:
                target[net] = next(iter(full))
        # A register output whose value the new netlist also passes through
        # new logic (a kept net) hands its loads in the changed logic over.
        source_target = {}
        for net, value in base_sim.values.items():
            driver = base.driver.get(net)
            if driver is None or driver[0] == "<port>" or not informative(value, self.width):
                continue
            cell = cells.get(base.insts[driver[0]][0])
            if cell is None or not cell.sequential:
                continue
            changed = {full for full in by_held.get(value, ()) if full != value}
            if len(changed) == 1:
                source_target[net] = next(iter(changed))
        self.say("counterparts: %d base nets, %d register outputs with a changed use"
                 % (len(target), len(source_target)))
        new_by_value = {}
        for net, value in new_sim.values.items():
            new_by_value.setdefault(value, net)
        self.new_by_value = new_by_value

        # ---- new registers as sources in the base
        self.twins = self.scan_twins(base_regs, new_regs)
        self.flop_names = {}
        for key in self.added:
            name = new_regs[key]
            master, pins = new.insts[name]
            twin = self.twins.get(master)
            if twin is None:
                raise PatchError("no base register shows the scan twin of %s" % master)
            db_name = name.replace("[", "\\[").replace("]", "\\]")
            outputs = {}
            for pin, net in pins.items():
                if direction(cells[master], pin) == "output":
                    outputs[pin] = self.add_net()
            self.add_cell(twin, outputs, db_name)
            self.flop_names[key] = db_name
        base.index(cells)

        # ---- patch points, in rounds
        points = {}
        driven = set()
        for round_number in range(1, self.args.rounds + 1):
            sim = Simulation(base, cells, self.width, 1, self.zero)
            ends = sim.endpoints()
            wrong = [k for k in changed_ends if ends.get(k) != new_end[k]]
            if not wrong:
                break
            wrong_nets = {net for net, value in sim.values.items() if net in target and target[net] != value}
            cone = self.fanin(base, self.endpoint_nets(base, wrong))
            handovers = {}
            for net in cone & set(source_target):
                moved = [(inst, pin) for inst, pin in base.loads.get(net, ())
                         if self.feeds(inst, cone)]
                if moved:
                    handovers[net] = moved
            # Handovers come first, since they change what lies below them.
            first = []
            for net in (cone & wrong_nets) if not handovers else ():
                driver = base.driver.get(net)
                if driver is None or driver[0] == "<port>":
                    continue
                master, pins = base.insts[driver[0]]
                cell = cells.get(master)
                if cell is None or not cell.combinational:
                    continue
                if not any(pins.get(pin) in wrong_nets or pins.get(pin) in handovers for pin in cell.inputs):
                    first.append(net)
            if not first and not handovers:
                raise PatchError("round %d: %d endpoints still differ, and no base net can be given "
                                 "the function they need, for example %s" % (round_number, len(wrong), wrong[0]))
            moved_outputs = set()
            for loads in handovers.values():
                for inst, _ in loads:
                    master, pins = base.insts[inst]
                    moved_outputs.update(pins[pin] for pin in cells[master].outputs if pin in pins)
            blocked = self.fanout(base, first) | self.fanout(base, moved_outputs) | set(driven)
            reuse = self.reusable(sim, blocked)
            self.confirm_with(CONFIRM_SEEDS)
            built = {}
            for net in sorted(handovers):
                value = source_target[net]
                source = self.new_by_value.get(value)
                if source is None:
                    raise PatchError("no new net has the function that the loads of %s need" % net)
                turned = self.build(source, value, reuse, built)
                for inst, pin in handovers[net]:
                    self.connect(inst, pin, turned)
                points[net] = value
            for net in sorted(first):
                self.redrive(net, target[net], reuse, built)
                points[net] = target[net]
                driven.add(net)
            base.index(cells)
            self.say("round %d: %d endpoints differ, %d register outputs handed over, %d nets driven anew"
                     % (round_number, len(wrong), len(handovers), len(first)))
        else:
            sim = Simulation(base, cells, self.width, 1, self.zero)
            ends = sim.endpoints()
            wrong = [k for k in changed_ends if ends.get(k) != new_end[k]]
            if wrong:
                raise PatchError("%d endpoints still differ after %d rounds" % (len(wrong), self.args.rounds))
        self.points = points

        # ---- inputs of the new registers, on the patched base
        sim = Simulation(base, cells, self.width, 1, self.zero)
        reuse = self.reusable(sim, set())
        self.confirm_with(CONFIRM_SEEDS)
        built = {}
        for key in self.added:
            name = new_regs[key]
            master, pins = new.insts[name]
            db_name = self.flop_names[key]
            neighbour = self.join_chain(db_name)
            for pin, net in pins.items():
                if direction(cells[master], pin) == "output" or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                value = new_sim.input_value(net)
                near = self.nearest_branch(neighbour, pin, value, sim) if pin != "D" else None
                self.connect(db_name, pin, near or self.build(net, value, reuse, built))
        base.index(cells)

        # ---- sweep and check
        removed = self.sweep()
        base.index(cells)
        wrong = set()
        for seed in CHECK_SEEDS:
            check_new = Simulation(new, cells, self.width, seed, self.zero).endpoints()
            check_base = Simulation(base, cells, self.width, seed, self.zero).endpoints()
            wrong |= {k for k in check_new if check_base.get(k) != check_new[k]}
        wrong = sorted(wrong)
        self.say("patch: %d points, %d cells added (%d registers), %d cells removed"
                 % (len(points), len(self.added_cells), len(self.added), len(removed)))
        self.say("check on %d fresh seeds: %d of %d endpoints differ" % (len(CHECK_SEEDS), len(wrong), len(check_new)))
        for key in wrong[:20]:
            self.say("  differs: %s" % key)
        if wrong:
            raise PatchError("the patched netlist does not equal the new one")

    # ------------------------------------------------------------------------
    def join_chain(self, name):
        """Puts a new register before the nearest scan flop of its unit, on
        that flop's clock, scan enable and scan input."""
        base = self.base
        if not hasattr(self, "unit_flops"):
            self.unit_flops = []
            for other, (master, pins) in base.insts.items():
                if other in self.added_cells or not re.search(r"__s(e?df)", master):
                    continue
                if not plain(other).startswith(self.args.unit) or other not in base.places:
                    continue
                if re.search(r"\.u_stage[12]$", plain(other)):
                    continue
                if all(pin in pins for pin in ("CLK", "SCD", "SCE")):
                    self.unit_flops.append(other)
            if not self.unit_flops:
                raise PatchError("no scan flop of %s in the base" % self.args.unit)
        pins = base.insts[name][1]
        near = []
        for net in set(pins.values()) | set(self.points):
            for other, _ in base.loads.get(net, []) + [base.driver.get(net, ("<port>", ""))]:
                if other in base.places and base.places[other][2] != "NONE":
                    near.append(base.places[other][:2])
        if near:
            x = sum(p[0] for p in near) / len(near)
            y = sum(p[1] for p in near) / len(near)
        else:
            x, y = base.places[self.unit_flops[0]][:2]
        before = min(self.unit_flops, key=lambda f: abs(base.places[f][0] - x) + abs(base.places[f][1] - y))
        before_pins = base.insts[before][1]
        self.connect(name, "CLK", before_pins["CLK"])
        self.connect(name, "SCE", before_pins["SCE"])
        self.connect(name, "SCD", before_pins["SCD"])
        q_pin = "Q" if "Q" in pins else sorted(p for p in pins if p.startswith("Q"))[0]
        self.connect(before, "SCD", pins[q_pin])
        self.edits.append(("chain", name, before))
        self.say("register %s: before %s on clock net %s" % (plain(name), plain(before), plain(before_pins["CLK"])))
        return before

    def nearest_branch(self, neighbour, pin, value, sim):
        """The net on this pin of the unit's flop nearest the neighbour that
        carries the value, so that a reset or set comes from a nearby
        branch of its tree rather than from the root."""
        base = self.base
        x, y = base.places[neighbour][:2]
        best = None
        for flop in self.unit_flops:
            net = base.insts[flop][1].get(pin)
            if net is None or sim.values.get(net) != value:
                continue
            fx, fy = base.places[flop][:2]
            distance = abs(fx - x) + abs(fy - y)
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1] if best else None

    def scan_twins(self, base_regs, new_regs):
        votes = Counter()
        for key, name in new_regs.items():
            if key in base_regs:
                votes[(self.new.insts[name][0], self.base.insts[base_regs[key]][0])] += 1
        twins = {}
        for (new_master, base_master), _ in votes.most_common():
            twins.setdefault(new_master, base_master)
        return twins

    def feeds(self, inst, cone):
        master, pins = self.base.insts[inst]
        cell = self.cells.get(master)
        if cell is None or not cell.combinational:
            return False
        return any(pins.get(pin) in cone for pin in cell.outputs)

    def endpoint_nets(self, netlist, keys):
        keys = set(keys)
        nets = []
        for name, (master, pins) in netlist.insts.items():
            cell = self.cells.get(master)
            if cell is not None and cell.combinational:
                continue
            key = register_key(name)
            for pin, net in pins.items():
                if direction(cell, pin) != "input" or pin in CLOCK_PINS:
                    continue
                if ("reg:" + key) in keys or ("ctl:%s:%s" % (key, pin)) in keys \
                        or ("pin:%s:%s" % (plain(name), pin)) in keys:
                    nets.append(net)
        for name, net in netlist.outputs:
            if "out:" + plain(name) in keys:
                nets.append(net)
        return nets

    def fanin(self, netlist, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            master, pins = netlist.insts[driver[0]]
            cell = self.cells.get(master)
            if cell is None or not cell.combinational:
                continue
            stack.extend(pins[pin] for pin in cell.inputs if pins.get(pin) is not None)
        return seen

    def fanout(self, netlist, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _ in netlist.loads.get(net, ()):
                master, pins = netlist.insts[name]
                cell = self.cells.get(master)
                if cell is None or not cell.combinational:
                    continue
                stack.extend(pins[pin] for pin in cell.outputs if pins.get(pin) is not None)
        return seen

    def confirm_with(self, seeds):
        """Simulations of the base as it now stands and of the new netlist on
        more seeds, which every reuse of a base net must also pass. Gates
        that synthesis simplified for their own loads (observability don't
        cares) equal a new net on nearly every pattern but not all."""
        self.confirm_base = [Simulation(self.base, self.cells, self.width, seed, self.zero) for seed in seeds]
        if not hasattr(self, "confirm_new"):
            self.confirm_new = [Simulation(self.new, self.cells, self.width, seed, self.zero) for seed in seeds]

    def confirmed(self, base_net, new_net, inverted):
        mask = (1 << self.width) - 1
        for base_sim, new_sim in zip(self.confirm_base, self.confirm_new):
            value = new_sim.input_value(new_net) ^ (mask if inverted else 0)
            if base_sim.values.get(base_net) != value:
                return False
        return True

    def reusable(self, sim, blocked):
        """Base nets by value, preferring those driven by logic over buffers
        and leaving out clocks and the fan-out of the patch points."""
        clock_nets = set()
        for name, (master, pins) in self.base.insts.items():
            for pin in CLOCK_PINS:
                if pin in pins:
                    clock_nets.add(pins[pin])
            if re.search(r"__clk(buf|inv)|__dlclkp|__sdlclkp", master):
                clock_nets.update(pins[p] for p in self.cells[master].outputs if p in pins)
        found = {}
        for net, value in sim.values.items():
            if net in blocked or net in clock_nets or net in CONSTANTS:
                continue
            driver = self.base.driver.get(net)
            if driver is None:
                continue
            rank = 0
            if driver[0] != "<port>" and re.search(r"__(buf|dlygate|dlymetal|inv)", self.base.insts[driver[0]][0]):
                rank = 1
            if value not in found or rank < found[value][0]:
                found[value] = (rank, net)
        return {value: net for value, (_, net) in found.items()}

    def build(self, net, value, reuse, built):
        """A base net with the value of new net net, copying its cone."""
        if net in built:
            return built[net]
        mask = (1 << self.width) - 1
        if net in CONSTANTS:
            raise PatchError("constant %s in a new cone" % net)
        trusted = reusable_value(value, self.width)
        if trusted and value in reuse and self.confirmed(reuse[value], net, False):
            built[net] = reuse[value]
            return reuse[value]
        if trusted and (value ^ mask) in reuse and self.confirmed(reuse[value ^ mask], net, True):
            out = self.add_net()
            self.add_cell(INVERTER, {"A": reuse[value ^ mask], "Y": out})
            built[net] = out
            return out
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "<port>":
            raise PatchError("no base net carries port or source %s" % net)
        master, pins = self.new.insts[driver[0]]
        cell = self.cells[master]
        if not cell.combinational:
            flop = self.flop_names.get(register_key(driver[0]))
            if flop is None:
                raise PatchError("the cone of %s reaches %s (%s), which the base lacks"
                                 % (net, plain(driver[0]), master))
            built[net] = self.base.insts[flop][1][driver[1]]
            return built[net]
        out = self.add_net()
        built[net] = out
        self.add_cell(master, self.gate_inputs(master, pins, reuse, built, driver[1], out))
        return out

    def gate_inputs(self, master, pins, reuse, built, output, out):
        inputs = {}
        for pin in self.cells[master].inputs:
            source = pins.get(pin)
            if source is None:
                continue
            if source in CONSTANTS:
                raise PatchError("input %s of a %s is tied to %s" % (pin, master, source))
            inputs[pin] = self.build(source, self.new_sim.values[source], reuse, built)
        inputs[output] = out
        return inputs

    def redrive(self, net, value, reuse, built):
        """Drives base net net with value, from a copy of the new cone that
        has it, or from a base net that already has it."""
        mask = (1 << self.width) - 1
        driver = self.base.driver[net]
        self.edits.append(("disconnect", driver[0], driver[1]))
        del self.base.insts[driver[0]][1][driver[1]]
        source = self.new_by_value.get(value)
        inverted = source is None
        if inverted:
            source = self.new_by_value.get(value ^ mask)
        if source is None:
            raise PatchError("no new net has the function that %s needs" % net)
        if reusable_value(value, self.width) and value in reuse \
                and self.confirmed(reuse[value], source, inverted):
            self.add_cell(BUFFER, {"A": reuse[value], "X": net})
            return
        new_driver = self.new.driver.get(source)
        combinational = False
        if new_driver is not None and new_driver[0] != "<port>":
            master, pins = self.new.insts[new_driver[0]]
            combinational = self.cells[master].combinational
        if inverted or not combinational:
            built_net = self.build(source, self.new_sim.values[source], reuse, built)
            if inverted:
                self.add_cell(INVERTER, {"A": built_net, "Y": net})
            else:
                self.add_cell(BUFFER, {"A": built_net, "X": net})
            return
        self.add_cell(master, self.gate_inputs(master, pins, reuse, built, new_driver[1], net))

    def sweep(self):
        """Combinational cells whose outputs reach nothing, removed until no
        more go, except those that had no load before the patch."""
        base = self.base
        removed = []
        idle = set(self.idle)
        while True:
            loads = Counter()
            for name, (master, pins) in base.insts.items():
                cell = self.cells.get(master)
                for pin, net in pins.items():
                    if direction(cell, pin) == "input":
                        loads[net] += 1
            ports = {net for _, net in base.outputs}
            gone = []
            for name, (master, pins) in base.insts.items():
                cell = self.cells.get(master)
                if cell is None or not cell.combinational or name in idle:
                    continue
                outputs = [pins.get(pin) for pin in cell.outputs if pins.get(pin) is not None]
                if all(loads[net] == 0 and net not in ports for net in outputs):
                    gone.append(name)
            if not gone:
                break
            for name in gone:
                del base.insts[name]
                if name in self.added_cells:
                    self.added_cells.remove(name)
                    self.edits = [e for e in self.edits if not (e[0] in ("cell", "connect") and e[1] == name)]
                else:
                    self.edits.append(("remove", name))
                    removed.append(name)
        return removed


def idle_cells(netlist, cells):
    loads = Counter()
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if direction(cell, pin) == "input":
                loads[net] += 1
    ports = {net for _, net in netlist.outputs}
    idle = set()
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None or not cell.combinational:
            continue
        outputs = [pins.get(pin) for pin in cell.outputs if pins.get(pin) is not None]
        if all(loads[net] == 0 and net not in ports for net in outputs):
            idle.add(name)
    return idle


# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist dump of the base database (eco_dump.tcl)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list for eco.tcl")
    parser.add_argument("--zero", nargs="*", default=["scan_en", "test_mode"],
                        help="input ports held at 0 (functional mode)")
    parser.add_argument("--width", type=int, default=2048, help="random patterns per simulation")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--unit", default="u_merge.", help="name prefix of the flops that new registers join")
    parser.add_argument("--max-added-registers", type=int, default=8)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        base = read_dump(args.base)
        new = read_verilog(args.new)
        patch = Patch(base, new, cells, args)
        base.index(cells)
        patch.idle = idle_cells(base, cells)
        patch.run()
    except PatchError as error:
        print("eco_patch: FAIL %s" % error)
        return 1

    with open(args.edits, "w") as handle:
        for edit in patch.edits:
            handle.write("\t".join(edit) + "\n")
    print("eco_patch: %d edits written to %s" % (len(patch.edits), args.edits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
