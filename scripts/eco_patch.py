#!/usr/bin/env python3
# ===========================================================================
# eco_patch.py  Functional patch of a routed netlist from new synthesis
# ===========================================================================
"""Compare the netlist of a routed layout with a new synthesis at every
point that equivalence compares, and write the smallest patch that makes the
layout's netlist match: register inputs, clock-gate enables, macro input pins
and output ports. Unchanged gates are kept, new gates are inserted only where
the logic differs, and only cells left without loads are removed."""

import argparse
import re
import sys
import zlib
from collections import defaultdict

import numpy

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function text or None
        self.kind = "comb"         # comb, flop, gate, macro, tie, physical
        self.area = 0.0


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            position = match.end() - 1
            end = position
            while True:
                brace = text.find("{", end + 1)
                close = text.find("}", end + 1)
                if brace != -1 and brace < close:
                    depth += 1
                    end = brace
                else:
                    if depth == 0:
                        end = close
                        break
                    depth -= 1
                    end = close
            body = text[position:end]
            cell = Cell(name)
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\bclock_gating_integrated_cell\b|\blatch\s*\(", body):
                cell.kind = "gate"
            if name.startswith("RM_"):
                cell.kind = "macro"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                start = pin.end()
                chunk = body[start:start + 4000]
                stop = re.search(r"\n\s*pin\s*\(|\n\s*bus\s*\(", chunk)
                if stop:
                    chunk = chunk[:stop.start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction == "input":
                    cell.inputs.append(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", chunk)
                bits = 64
                if width:
                    found = re.search(r"type\s*\(\s*%s\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)" % width.group(1), text)
                    if found:
                        bits = int(found.group(1))
                for bit in range(bits):
                    pin_name = "%s[%d]" % (bus.group(1), bit)
                    if direction and direction.group(1) == "output":
                        cell.outputs[pin_name] = None
                    else:
                        cell.inputs.append(pin_name)
            if cell.kind == "comb" and cell.outputs and all(f in ("0", "1") for f in cell.outputs.values()):
                cell.kind = "tie"
            if not cell.outputs and cell.kind == "comb":
                cell.kind = "physical"
            cells[name] = cell
    return cells


def compile_function(text):
    """Liberty function to a Python expression over pins v[...] and mask M."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&+|^()']|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = "(%s)" % inner
        elif token == "!":
            return "(M^%s)" % atom()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(M^%s)" % result
        return result

    def conjunction():
        terms = [atom()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(atom())
        return "&".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "^".join("(%s)" % t for t in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "|".join("(%s)" % t for t in terms)

    expression = disjunction()
    if peek() is not None:
        raise ValueError(text)
    return expression


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.insts = {}            # name -> (cell, {pin: net})
        self.driver = {}           # net -> (inst, pin) or ("<port>", name)
        self.loads = defaultdict(list)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for port in self.outputs:
            self.loads[port].append(("<port>", port))


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_verilog(path, cells):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    widths = {}
    for kind, rng, names in re.findall(r"\b(input|output|wire)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = clean(name)
            if kind == "wire":
                continue
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                bits = ["%s[%d]" % (name, b) for b in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
    pattern = re.compile(r"\b(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for cell_name, inst, connections in pattern.findall(body):
        if cell_name in ("module", "input", "output", "wire", "assign"):
            continue
        if cell_name not in cells:
            continue
        pins = {}
        for pin, value in pin_pattern.findall(connections):
            value = value.strip()
            if value.startswith("{"):
                bits = [clean(b) for b in value[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = net
            elif value:
                pins[pin] = clean(value)
        netlist.insts[clean(inst)] = (cell_name, pins)
    for match in re.finditer(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", body):
        raise SystemExit("eco_patch: assign statements are not handled (%s)" % match.group(0))
    reindex(netlist, cells)
    return netlist


def reindex(netlist, cells):
    netlist.index()
    for inst, (cell_name, pins) in netlist.insts.items():
        cell = cells[cell_name]
        for pin, net in pins.items():
            if pin in cell.outputs:
                netlist.driver[net] = (inst, pin)
            else:
                netlist.loads[net].append((inst, pin))


# ---------------------------------------------------------------------------
# Random simulation
# ---------------------------------------------------------------------------

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class Simulator:
    """Bit-parallel values of every net, with registers, macro outputs and
    inputs as free variables named so that both netlists share them."""

    def __init__(self, netlist, cells, width, seed, holds):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.holds = holds
        self.values = {}
        self.compiled = {}
        self.buses = {}

    def leaf(self, key):
        """A free variable. Bits of one bus take values drawn together, a
        third of them small counts or their complements, so that decoders
        and end-of-count compares see their rare values."""
        match = re.match(r"(.*?)\[(\d+)\](.*)$", key)
        bus, index = (match.group(1) + "[]" + match.group(3), int(match.group(2))) if match else (key, 0)
        if bus not in self.buses:
            generator = numpy.random.default_rng(zlib.crc32(("%s|%s" % (self.seed, bus)).encode()))
            choice = generator.integers(0, 6, self.width)
            uniform = generator.integers(0, 1 << 62, self.width, dtype=numpy.int64).astype(numpy.uint64)
            small = generator.integers(0, 64, self.width, dtype=numpy.int64).astype(numpy.uint64)
            values = numpy.where(choice < 3, uniform, small)
            values = numpy.where(choice == 4, ~small, values)
            values = numpy.where(choice == 5, ~numpy.uint64(0) * (small & numpy.uint64(1)), values)
            self.buses[bus] = values
        bits = ((self.buses[bus] >> numpy.uint64(index % 62)) & numpy.uint64(1)).astype(numpy.uint8)
        return int.from_bytes(numpy.packbits(bits[::-1]).tobytes(), "big") >> (-self.width % 8)

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            text = self.cells[cell_name].outputs[pin]
            self.compiled[key] = compile(compile_function(text), cell_name, "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        values = self.values
        pending = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if len(stack) > 200000:
                raise SystemExit("eco_patch: combinational loop through %s" % " ".join(stack[-6:]))
            if current in CONSTANT_NETS:
                values[current] = self.mask if CONSTANT_NETS[current] else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "<port>":
                if pin in self.holds:
                    values[current] = self.mask if self.holds[pin] else 0
                else:
                    values[current] = self.leaf("port:" + pin)
                stack.pop()
                continue
            cell_name, pins = self.netlist.insts[inst]
            cell = self.cells[cell_name]
            if cell.kind == "flop":
                values[current] = self.leaf("reg:" + register_key(inst))
                stack.pop()
                continue
            if cell.kind == "macro":
                values[current] = self.leaf("macro:%s/%s" % (inst, pin))
                stack.pop()
                continue
            if cell.kind == "gate":
                values[current] = self.leaf("gclk:" + current)
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            environment = {p: values[pins[p]] if p in pins else 0 for p in cell.inputs}
            values[current] = eval(self.function(cell_name, pin), {"M": self.mask, "v": environment}) & self.mask
            stack.pop()
        return values[net]


def register_key(inst):
    """A register by its name without the cell kind that synthesis appends,
    which changes with the enable and reset style of the same register."""
    return inst.split("$")[0]


# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------


class Structure:
    """Hash of each net's cone by cell function and leaves, blind to buffers,
    drive strength and the order of like pins, so that a cone placed and
    repaired hashes as its synthesis did."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def key(self, net):
        stack = [net]
        memo = self.memo
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in CONSTANT_NETS:
                memo[current] = ("const", current)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                memo[current] = ("undriven",)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "<port>":
                memo[current] = ("port", pin)
                stack.pop()
                continue
            cell_name, pins = self.netlist.insts[inst]
            cell = self.cells[cell_name]
            if cell.kind != "comb":
                memo[current] = (cell.kind, register_key(inst) if cell.kind == "flop" else inst, pin)
                stack.pop()
                continue
            if BUFFER_CELLS.match(cell_name):
                source = pins.get("A")
                if source not in memo:
                    stack.append(source)
                    continue
                memo[current] = memo[source]
                stack.pop()
                continue
            inputs = [p for p in cell.inputs if p in pins]
            missing = [pins[p] for p in inputs if pins[p] not in memo]
            if missing:
                stack.extend(missing)
                continue
            groups = defaultdict(list)
            for p in inputs:
                groups[re.sub(r"\d+$", "", p)].append(memo[pins[p]])
            shape = tuple(sorted((g, tuple(sorted(v, key=repr))) for g, v in groups.items()))
            memo[current] = hash((cell.outputs[pin], shape))
            stack.pop()
        return memo[net]


# ---------------------------------------------------------------------------
# Compare points
# ---------------------------------------------------------------------------


def clock_sinks(netlist, cells, net, seen=None):
    """Registers reached from a clock net through buffers and inverters."""
    sinks = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if inst == "<port>":
                continue
            cell_name, pins = netlist.insts[inst]
            cell = cells[cell_name]
            if cell.kind in ("flop", "gate", "macro"):
                sinks.add(inst)
            elif cell.kind == "comb" and len(cell.outputs) == 1:
                stack.append(pins[list(cell.outputs)[0]])
    return sinks


def points(netlist, cells):
    """Every compared point: (kind, name, pin) -> net."""
    found = {}
    for inst, (cell_name, pins) in netlist.insts.items():
        cell = cells[cell_name]
        if cell.kind == "flop":
            for pin in ("D", "RESET_B"):
                if pin in pins:
                    found[("register", register_key(inst), pin)] = pins[pin]
        elif cell.kind == "macro":
            for pin in cell.inputs:
                if pin in pins and not pin.endswith("CLK"):
                    found[("macro", inst, pin)] = pins[pin]
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port, "")] = port
    return found


def gate_points(netlist, cells):
    """Clock gates by the set of registers that they clock."""
    gates = {}
    for inst, (cell_name, pins) in netlist.insts.items():
        if cells[cell_name].kind == "gate":
            output = [pins[p] for p in cells[cell_name].outputs if p in pins]
            sinks = clock_sinks(netlist, cells, output[0]) if output else set()
            gates[inst] = (pins.get("GATE"), frozenset(sinks))
    return gates


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*")

# Fewer ones or zeros than this in a value's word, and it is rare
RARE = 48

# Distance that one buffer or inverter of a tree is worth, in um, when a
# new gate picks among the copies of a net
TREE_LEVEL_UM = 60.0


class Patch:
    def __init__(self, old, new, cells, old_sim, new_sim, locations, max_fanout, prefix):
        self.old = old
        self.new = new
        self.cells = cells
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.locations = locations
        self.max_fanout = max_fanout
        self.prefix = prefix
        self.added = []            # (inst, cell)
        self.added_nets = []
        self.edits = []            # ("connect", inst, pin, net) / ("disconnect", inst, pin)
        self.made = {}             # new net -> old net
        self.count = 0
        self.old_structure = Structure(old, cells)
        self.new_structure = Structure(new, cells)
        self.risky_memo = {}
        self.old_risky_memo = {}
        self.strict = False
        self.copying = False
        self.by_signature = defaultdict(list)
        self.added_names = set()
        for net in list(old.driver) + list(CONSTANT_NETS):
            if net in old.driver or net in CONSTANT_NETS:
                self.by_signature[old_sim.value(net)].append(net)

    def rare(self, value):
        ones = bin(value).count("1")
        return ones < RARE or ones > self.new_sim.width - RARE

    def risky(self, new_net, netlist=None, sim=None, memo=None):
        """True where the cone of a net holds a value so rarely 0 or 1 that
        random words cannot tell it from another."""
        netlist = netlist or self.new
        sim = sim or self.new_sim
        memo = self.risky_memo if memo is None else memo
        stack = [new_net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "<port>" or current in CONSTANT_NETS:
                memo[current] = False
                stack.pop()
                continue
            cell_name, pins = netlist.insts[driver[0]]
            if self.cells[cell_name].kind != "comb":
                memo[current] = False
                stack.pop()
                continue
            inputs = [pins[p] for p in self.cells[cell_name].inputs if p in pins]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.rare(sim.value(current)) or any(memo[n] for n in inputs)
            stack.pop()
        return memo[new_net]

    def risky_old(self, old_net):
        return self.risky(old_net, self.old, self.old_sim, self.old_risky_memo)

    def same(self, old_net, new_net):
        """Equal values, and inside the changed units equal structure where
        the values are not enough."""
        if self.old_sim.value(old_net) != self.new_sim.value(new_net):
            return False
        if not self.strict or not (self.risky(new_net) or self.risky_old(old_net)):
            return True
        if self.tied(self.old, old_net) and self.tied(self.new, new_net):
            return True
        return self.old_structure.key(old_net) == self.new_structure.key(new_net)

    def tied(self, netlist, net):
        """True for a net that a tie cell drives through buffers and
        inverters only, whose value is constant by its structure."""
        for _ in range(64):
            if net in CONSTANT_NETS:
                return True
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return False
            cell_name, pins = netlist.insts[driver[0]]
            if self.cells[cell_name].kind == "tie":
                return True
            if not (BUFFER_CELLS.match(cell_name) or cell_name.startswith("sg13g2_inv")):
                return False
            net = pins.get("A")
        return False

    # Edits are made on the old netlist as well, so that later lookups see them
    def connect(self, inst, pin, net):
        cell_name, pins = self.old.insts[inst]
        previous = pins.get(pin)
        if previous is not None:
            self.old.loads[previous] = [l for l in self.old.loads[previous] if l != (inst, pin)]
            self.edits.append(("disconnect", inst, pin, previous))
        pins[pin] = net
        self.old.loads[net].append((inst, pin))
        self.edits.append(("connect", inst, pin, net))

    def new_name(self, kind):
        self.count += 1
        return "%s_%s_%d" % (self.prefix, kind, self.count)

    def location(self, inst):
        return self.locations.get(inst)

    def load_count(self, net):
        return len([l for l in self.old.loads.get(net, []) if l[0] != "<port>"])

    def existing(self, signature, near, new_net=None):
        """An old net with this function, the nearest with room for a load."""
        candidates = [n for n in self.by_signature.get(signature, []) if self.live_net(n)]
        # An input port is taken only where no buffered net carries it, since
        # sign-off wants a buffer between a port and its logic
        buffered = [n for n in candidates if self.old.driver[n][0] != "<port>"]
        if buffered:
            candidates = buffered
        # A constant is taken only from a tie cell below the fanout limit, else
        # a new tie is made. A held input is constant too, but is no tie.
        if signature in (0, self.old_sim.mask):
            candidates = [n for n in candidates if self.old.driver[n][0] != "<port>"
                          and self.cells[self.old.insts[self.old.driver[n][0]][0]].kind == "tie"
                          and self.load_count(n) < self.max_fanout]
        if new_net is not None:
            new_risky = self.copying or self.risky(new_net)
            key = self.new_structure.key(new_net)
            candidates = [n for n in candidates
                          if not (new_risky or self.risky_old(n)) or self.old_structure.key(n) == key]
        if not candidates:
            return None
        def distance(net):
            driver = self.old.driver.get(net)
            if near is None or driver is None or driver[0] == "<port>":
                return 0.0
            here = self.location(driver[0])
            if here is None:
                return 0.0
            return abs(here[0] - near[0]) + abs(here[1] - near[1])
        def depth(net):
            # buffers and inverters between the net and the logic that makes it
            count = 0
            while count < 32:
                driver = self.old.driver.get(net)
                if driver is None or driver[0] == "<port>":
                    break
                cell_name, pins = self.old.insts[driver[0]]
                if not (BUFFER_CELLS.match(cell_name) or cell_name.startswith("sg13g2_inv")):
                    break
                net = pins.get("A")
                count += 1
            return count

        # A buffer tree's late leaves cost as much as a long wire
        roomy = [n for n in candidates if n in CONSTANT_NETS or self.load_count(n) < self.max_fanout]
        pool = roomy or candidates
        return min(pool, key=lambda n: (distance(n) + TREE_LEVEL_UM * depth(n), n))

    def live_net(self, net):
        if net in CONSTANT_NETS:
            return False
        driver = self.old.driver.get(net)
        if driver is None:
            return False
        if driver[0] == "<port>":
            return True
        return driver[0] in self.old.insts

    def build(self, new_net, near):
        """An old net carrying the function of new_net, made if need be."""
        signature = self.new_sim.value(new_net)
        if new_net in self.made:
            made = self.made[new_net]
            # a tie serves at most the fanout limit, since the router leaves
            # a constant's fanout as it is
            if made in CONSTANT_NETS or self.load_count(made) < self.max_fanout:
                return made
            if signature not in (0, self.old_sim.mask):
                # A full net of the start takes no more loads where another
                # start net of the same function has room: its driver may
                # be one that the repairs leave alone, as the scan enable
                # tree's are, and a load on a net with room costs no
                # buffer. A full new net is buffered by the repairs.
                driver = self.old.driver.get(made)
                if driver is None or driver[0] == "<port>" or driver[0] in self.added_names:
                    return made
                other = self.existing(signature, near, new_net)
                if other is None or other in CONSTANT_NETS or self.load_count(other) >= self.max_fanout:
                    return made
                self.made[new_net] = other
                return other
        found = self.existing(signature, near, new_net)
        if found is not None:
            self.made[new_net] = found
            return found
        if new_net in CONSTANT_NETS:
            return new_net
        driver = self.new.driver.get(new_net)
        if driver is None or driver[0] == "<port>":
            raise SystemExit("eco_patch: no old net for %s" % new_net)
        inst, pin = driver
        cell_name, pins = self.new.insts[inst]
        cell = self.cells[cell_name]
        if cell.kind not in ("comb", "tie"):
            raise SystemExit("eco_patch: %s needs the %s %s, which the layout lacks" % (new_net, cell.kind, inst))
        if BUFFER_CELLS.match(cell_name):
            net = self.build(pins["A"], near)
            self.made[new_net] = net
            return net
        name = self.new_name("cell")
        net = self.new_name("net")
        self.added.append((name, cell_name))
        self.added_names.add(name)
        self.added_nets.append(net)
        self.old.insts[name] = (cell_name, {})
        self.old.driver[net] = (name, pin)
        self.old.insts[name][1][pin] = net
        self.made[new_net] = net
        self.old_sim.values[net] = signature
        for input_pin in cell.inputs:
            if input_pin in pins:
                self.connect(name, input_pin, self.build(pins[input_pin], near))
        self.by_signature[signature].append(net)
        return net

    def rectify_pin(self, inst, pin, new_net):
        """Make the net at an old input pin carry the function of new_net."""
        net = self.old.insts[inst][1].get(pin)
        if net is not None and self.same(net, new_net):
            return
        near = self.location(inst)
        if net is not None and self.load_count(net) == 1 and self.rectify_net(net, new_net):
            return
        self.connect(inst, pin, self.build(new_net, near))

    def forget(self, net):
        """Take a net whose function changes, and every net after it, out of
        the lookup, so that no later cone takes it for its old function."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            self.old_structure.memo.pop(current, None)
            self.old_risky_memo.pop(current, None)
            signature = self.old_sim.values.pop(current, None)
            if signature is not None and current in self.by_signature.get(signature, []):
                self.by_signature[signature].remove(current)
            for inst, pin in self.old.loads.get(current, []):
                if inst == "<port>" or inst not in self.old.insts:
                    continue
                cell_name, pins = self.old.insts[inst]
                if self.cells[cell_name].kind == "comb":
                    stack.extend(pins[p] for p in self.cells[cell_name].outputs if p in pins)

    def rectify_net(self, net, new_net):
        """Change the logic that drives an old net, keeping every gate of the
        same kind and pin order as the new one's driver. False if it cannot."""
        driver = self.old.driver.get(net)
        new_driver = self.new.driver.get(new_net)
        if driver is None or new_driver is None or driver[0] == "<port>" or new_driver[0] == "<port>":
            return False
        inst, pin = driver
        cell_name, pins = self.old.insts[inst]
        new_cell, new_pins = self.new.insts[new_driver[0]]
        if BUFFER_CELLS.match(cell_name) and not BUFFER_CELLS.match(new_cell):
            # A buffer or hold delay chain stays: the net behind it changes
            # if it serves the chain alone, else the chain's input is taken
            # to a net of the new function, so that the delay that the
            # start's hold repair put ahead of a pin is kept
            input_net = pins.get("A")
            if input_net is None:
                return False
            if self.load_count(input_net) == 1:
                return self.rectify_net(input_net, new_net)
            self.forget(net)
            self.rectify_pin(inst, "A", new_net)
            self.by_signature[self.old_sim.value(net)].append(net)
            return True
        if self.cells[cell_name].kind != "comb" or self.cells[new_cell].kind != "comb":
            return False
        if self.cells[cell_name].outputs.get(pin) != self.cells[new_cell].outputs.get(new_driver[1]):
            return False
        self.forget(net)
        for input_pin in self.cells[new_cell].inputs:
            if input_pin in new_pins:
                self.rectify_pin(inst, input_pin, new_pins[input_pin])
        self.by_signature[self.old_sim.value(net)].append(net)
        return True


def sweep(old, cells, roots_before):
    """Cells that drove a compared point before the patch and drive none now."""
    def live(netlist):
        alive = set()
        stack = []
        for inst, (cell_name, pins) in netlist.insts.items():
            if cells[cell_name].kind in ("flop", "gate", "macro"):
                stack.extend(pins.values())
        for port in netlist.outputs:
            stack.append(port)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            inst = driver[0]
            if inst not in netlist.insts:
                continue
            cell_name, pins = netlist.insts[inst]
            if cells[cell_name].kind != "comb" and cells[cell_name].kind != "tie":
                continue
            if inst not in alive:
                alive.add(inst)
                stack.extend(pins[p] for p in cells[cell_name].inputs if p in pins)
        return alive
    return live


def read_locations(path):
    locations = {}
    if path is None:
        return locations
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return locations


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", help="placement of the routed layout")
    parser.add_argument("--start-synthesis", required=True, help="synthesis that the layout was built from")
    parser.add_argument("--synthesis", required=True, help="new synthesis")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every compare")
    parser.add_argument("--scan-flop", action="append", default=[], help="PLAIN=SCAN flop swap")
    parser.add_argument("--width", type=int, default=3072)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--debug", action="append", default=[])
    parser.add_argument("--copy", action="append", default=[],
                        help="register whose new input cone is copied whole, for points whose rare values random words miss")
    parser.add_argument("--changed", action="append", default=[],
                        help="instances of changed units, * as wildcard: their points also need equal structure where values are rare")
    parser.add_argument("--lanes", default="u_lane", help="register prefix whose cones must be unchanged")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    scan_of = dict(item.split("=") for item in args.scan_flop)

    old = read_verilog(args.layout, cells)
    start = read_verilog(args.start_synthesis, cells)
    new = read_verilog(args.synthesis, cells)
    locations = read_locations(args.def_file)
    report = open(args.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    say("eco_patch: layout %d cells, start synthesis %d, new synthesis %d" % (len(old.insts), len(start.insts), len(new.insts)))

    # Lanes first: their gates must be those of the start netlist
    lane_changes = compare_cones(start, new, cells, args.lanes)
    say("lanes: %d register cones compared, %d differ" % lane_changes)

    old_sim = Simulator(old, cells, args.width, 1, holds)
    new_sim = Simulator(new, cells, args.width, 1, holds)

    # Compare points
    judge = Patch(old, new, cells, old_sim, new_sim, locations, args.max_fanout, args.prefix)

    def in_scope(name):
        return any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name) for pattern in args.changed)

    old_points = points(old, cells)
    new_points = points(new, cells)
    old_registers = {register_key(i): i for i, (c, p) in old.insts.items() if cells[c].kind == "flop"}
    new_registers = {register_key(i): i for i, (c, p) in new.insts.items() if cells[c].kind == "flop"}
    changed = []
    added_registers = []
    for key, net in sorted(new_points.items()):
        kind, inst, pin = key
        if kind == "register" and inst not in old_registers:
            if new_registers[inst] not in added_registers:
                added_registers.append(new_registers[inst])
            continue
        if key not in old_points:
            changed.append((key, None, net))
            continue
        judge.strict = in_scope(inst)
        if (kind == "register" and inst in args.copy and pin == "D") or not judge.same(old_points[key], net):
            changed.append((key, old_points[key], net))
    removed_registers = sorted(i for k, i in old_registers.items() if k not in new_registers)

    old_gates = gate_points(old, cells)
    new_gates = gate_points(new, cells)
    gate_map = {}
    for gate, (enable, sinks) in sorted(new_gates.items()):
        best = None
        for old_gate, (old_enable, old_sinks) in old_gates.items():
            shared = len(sinks & old_sinks)
            if shared and (best is None or shared > best[1]):
                best = (old_gate, shared)
        if best is None:
            raise SystemExit("eco_patch: clock gate %s clocks no register of the layout" % gate)
        gate_map[gate] = best[0]
        judge.strict = in_scope(gate)
        if not judge.same(old_gates[best[0]][0], enable):
            changed.append((("gate", best[0], "GATE"), old_gates[best[0]][0], enable))

    with open(args.report + ".points", "w") as listing:
        for (kind, inst, pin), _, _ in changed:
            listing.write("%s %s %s\n" % (kind, inst, pin))
    say("points: %d compared, %d differ, %d registers added, %d removed" %
        (len(new_points) + len(new_gates), len(changed), len(added_registers), len(removed_registers)))
    by_kind = defaultdict(int)
    for (kind, inst, pin), _, _ in changed:
        by_kind[kind] += 1
    for kind in sorted(by_kind):
        say("  %-10s %5d differ" % (kind, by_kind[kind]))

    live = sweep(old, cells, None)
    alive_before = live(old)

    patch = judge

    # New registers: scan twins of the new synthesis's flops, inputs built later
    for inst in added_registers:
        cell_name, pins = new.insts[inst]
        master = scan_of.get(cell_name, cell_name)
        q_net = pins["Q"]
        old.insts[inst] = (master, {"Q": q_net})
        old.driver[q_net] = (inst, "Q")
        patch.added.append((inst, master))
        patch.added_nets.append(q_net)
        old_sim.values[q_net] = new_sim.value(q_net)
        patch.by_signature[old_sim.values[q_net]].append(q_net)
    for inst in added_registers:
        cell_name, pins = new.insts[inst]
        # the clock comes from the layout's gate that clocks the same registers
        clock_net = pins["CLK"]
        driver = new.driver.get(clock_net)
        if driver is None:
            raise SystemExit("eco_patch: %s has an undriven clock" % inst)
        if driver[0] == "<port>":
            root = "port:" + driver[1]
            near = None
        else:
            gate = gate_map.get(driver[0])
            if gate is None:
                raise SystemExit("eco_patch: no layout gate for %s" % driver[0])
            root = "gate:" + gate
            near = patch.location(gate)
        patch.edits.append(("clock", inst, "CLK", root))
        for pin in ("D", "RESET_B"):
            patch.connect(inst, pin, patch.build(pins[pin], near))

    # Macro input pins keep their nets, which the observation registers also
    # take, so the logic ahead of the net changes. Other points are pins.
    added_by_group = defaultdict(int)
    added_by_group["new registers"] = len(patch.added)
    for (kind, inst, pin), old_net, new_net in changed:
        before = len(patch.added)
        patch.strict = in_scope(inst)
        if kind == "macro":
            if not patch.rectify_net(old_net, new_net) or old_sim.value(old_net) != new_sim.value(new_net):
                patch.rectify_pin(inst, pin, new_net)
            added_by_group[".".join(inst.split(".")[:2]) + ".sram"] += len(patch.added) - before
    for (kind, inst, pin), old_net, new_net in changed:
        before = len(patch.added)
        patch.strict = in_scope(inst)
        group = inst.split(".")[0] if "." in inst else inst
        if ".u_compare." in inst or ".u_sram." in inst:
            group = ".".join(inst.split(".")[:2]) + (".compare" if ".u_compare." in inst else ".sram")
        if kind == "register" and inst in args.copy:
            # the new cone is copied whole, down to nets of equal structure
            patch.copying = True
            patch.made = {}
            patch.connect(old_registers[inst], pin, patch.build(new_net, patch.location(old_registers[inst])))
            patch.copying = False
            patch.made = {}
        elif kind == "register":
            patch.rectify_pin(old_registers[inst], pin, new_net)
        elif kind == "gate":
            patch.rectify_pin(inst, "GATE", new_net)
        elif kind == "port":
            driver = old.driver.get(inst)
            if driver is None or driver[0] == "<port>" or not patch.rectify_net(inst, new_net):
                raise SystemExit("eco_patch: output %s cannot be patched in place" % inst)
        added_by_group[group] += len(patch.added) - before

    # Removed registers leave their scan chain closed behind them
    for inst in removed_registers:
        cell_name, pins = old.insts[inst]
        scan_in = pins.get("SCD")
        for load in list(old.loads.get(pins["Q"], [])):
            if load[0] == "<port>":
                raise SystemExit("eco_patch: removed register %s drives a port" % inst)
            patch.connect(load[0], load[1], scan_in)
        for pin, net in pins.items():
            if pin != "Q":
                old.loads[net] = [l for l in old.loads[net] if l[0] != inst]
        del old.insts[inst]

    # Recompute every value on the patched netlist and compare again
    reindex(old, cells)
    check_sim = Simulator(old, cells, args.width, 2, holds)
    check_new = Simulator(new, cells, args.width, 2, holds)
    patched_points = points(old, cells)
    misses = []
    for key, net in sorted(new_points.items()):
        if key not in patched_points:
            misses.append("%s %s/%s missing" % key)
        elif check_sim.value(patched_points[key]) != check_new.value(net):
            misses.append("%s %s/%s" % key)
    for gate, old_gate in gate_map.items():
        enable = old.insts[old_gate][1].get("GATE")
        if check_sim.value(enable) != check_new.value(new_gates[gate][0]):
            misses.append("gate %s/GATE" % old_gate)

    alive_after = live(old)
    removed = sorted((alive_before - alive_after) & set(old.insts))
    added_names = set(a for a, _ in patch.added)
    removed = [r for r in removed if r not in added_names]

    # Antenna diodes on the removed cells' outputs go with them
    removed_set = set(removed)
    for inst in list(removed):
        cell_name, pins = old.insts[inst]
        for pin in cells[cell_name].outputs:
            for load, load_pin in old.loads.get(pins.get(pin), []):
                if load != "<port>" and cells[old.insts[load][0]].kind == "physical" and load not in removed_set:
                    removed.append(load)
                    removed_set.add(load)
    unused_added = sorted(added_names - alive_after - set(added_registers))

    say("patch: %d cells added (%d registers), %d logic cells removed, %d registers removed, %d nets added" %
        (len(patch.added), len(added_registers), len(removed), len(removed_registers), len(patch.added_nets)))
    cell_kinds = defaultdict(int)
    for _, cell_name in patch.added:
        cell_kinds[cell_name] += 1
    say("added cells: " + ", ".join("%s %d" % (c, n) for c, n in sorted(cell_kinds.items())))
    if unused_added:
        say("added but unused: %d" % len(unused_added))
    for group in sorted(added_by_group):
        say("  added for %-32s %5d" % (group, added_by_group[group]))
    say("check: %d points differ after the patch" % len(misses))
    for miss in misses[:20]:
        say("  " + miss)

    if args.debug:
        wrong = [(n, o) for n, o in patch.made.items() if o in old.driver and check_new.value(n) != check_sim.value(o)]
        print("debug: %d of %d reused or made nets differ at the check" % (len(wrong), len(patch.made)))
        for n, o in sorted(wrong)[:15]:
            print("debug:   new %s pop %d risky %s -> old %s pop %d risky %s, seed 1 equal %s" % (
                n, bin(check_new.value(n)).count("1"), patch.risky(n), o, bin(check_sim.value(o)).count("1"),
                patch.risky_old(o), new_sim.value(n) == old_sim.value(o) if o in old_sim.values else "?"))
        inverse = {o: n for n, o in patch.made.items()}
        for n, o in sorted(wrong)[:3]:
            driver = old.driver.get(o)
            cell_name, pins = old.insts[driver[0]]
            new_driver = new.driver[n]
            new_cell, new_pins = new.insts[new_driver[0]]
            print("debug: old %s %s / new %s %s" % (driver[0], cell_name, new_driver[0], new_cell))
            for p in cells[cell_name].inputs:
                on = pins.get(p)
                nn = new_pins.get(p)
                od = old.driver.get(on)
                print("debug:     %s old %s (%s) pop %d | new %s pop %d | made %s" % (
                    p, on, od, bin(check_sim.value(on)).count("1"), nn, bin(check_new.value(nn)).count("1"),
                    patch.made.get(nn)))
        reverse = defaultdict(list)
        for new_net, old_net in patch.made.items():
            reverse[old_net].append(new_net)
        for miss_key in [k for k in sorted(new_points) if k[1] in args.debug]:
            old_net = patched_points[miss_key]
            new_net = new_points[miss_key]
            print("debug", miss_key, "old", old_net, "new", new_net)
            def walk(netlist, sim, net, depth, tag):
                driver = netlist.driver.get(net)
                value = sim.value(net)
                text = "%s%s %s pop=%d" % ("  " * depth, tag, net, bin(value).count("1"))
                if tag == "old":
                    text += " from=%s" % ",".join(reverse.get(net, [])[:3])
                if driver and driver[0] != "<port>":
                    cell_name, pins = netlist.insts[driver[0]]
                    text += " <- %s %s" % (cell_name, driver[0])
                    print(text)
                    if cells[cell_name].kind == "comb" and depth < 6:
                        for p in cells[cell_name].inputs:
                            if p in pins:
                                walk(netlist, sim, pins[p], depth + 1, tag)
                else:
                    print(text)
            walk(old, check_sim, old_net, 0, "old")
            walk(new, check_new, new_net, 0, "new")

    removed_groups = defaultdict(int)
    for inst in removed:
        removed_groups[inst.split(".")[0] if "." in inst else "(no name)"] += 1
    with open(args.report + ".removed", "w") as listing:
        for inst in removed:
            listing.write("%s %s\n" % (inst, old.insts[inst][0]))
    targets = place_targets(old, cells, patch, added_registers, locations, gate_map, new)

    with open(args.edits, "w") as edits:
        edits.write("# Generated by scripts/eco_patch.py; do not edit\n")
        for inst, cell_name in patch.added:
            edits.write("add_inst\t%s\t%s\n" % (inst, cell_name))
        for net in patch.added_nets:
            edits.write("add_net\t%s\n" % net)
        for inst, cell_name in patch.added:
            for pin, net in sorted(old.insts[inst][1].items()) if inst in old.insts else []:
                if pin in cells[cell_name].outputs:
                    edits.write("connect\t%s\t%s\t%s\n" % (inst, pin, net))
        added_set = set(added_names)
        for edit in patch.edits:
            if edit[0] == "connect":
                _, inst, pin, net = edit
                if inst in old.insts and old.insts[inst][1].get(pin) == net:
                    edits.write("connect\t%s\t%s\t%s\n" % (inst, pin, net))
            elif edit[0] == "clock":
                edits.write("clock\t%s\t%s\t%s\n" % edit[1:])
        for inst in sorted(targets):
            edits.write("place\t%s\t%.2f\t%.2f\n" % ((inst,) + targets[inst]))
        for inst in removed_registers:
            edits.write("remove_inst\t%s\n" % inst)
        for inst in removed:
            edits.write("remove_inst\t%s\n" % inst)
    report.close()
    if misses:
        sys.exit(1)


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def place_targets(old, cells, patch, added_registers, locations, gate_map, new):
    """Where each new cell should go. A gate goes to the middle of the start
    cells that its outputs reach through new gates, so that logic serving
    one unit sits with it. A new register goes to the middle of the start
    registers of its clock gate, or of its unit if it has none, to keep its
    clock wire short. The middle is the median in each axis."""
    added = set(name for name, _ in patch.added)
    targets = {}
    registers = set(added_registers)
    for inst in added_registers:
        root = [e for e in patch.edits if e[0] == "clock" and e[1] == inst][0][3]
        if root.startswith("gate:"):
            gate = root[5:]
            pins = old.insts[gate][1]
            sinks = clock_sinks(old, cells, pins[[p for p in cells[old.insts[gate][0]].outputs][0]])
            places = [locations[s] for s in sinks if s in locations and s not in added]
        else:
            unit = inst.rsplit(".", 1)[0]
            places = [locations[i] for i, (c, _) in old.insts.items()
                      if i.startswith(unit + ".") and cells[c].kind == "flop" and i in locations and i not in added]
        if places:
            targets[inst] = (median(p[0] for p in places), median(p[1] for p in places))
    memo = {}

    def reach(inst):
        """Start cells reached from a new cell's outputs through new cells."""
        if inst in memo:
            return memo[inst]
        memo[inst] = []
        found = []
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell_name, pins = old.insts[current]
            for pin in cells[cell_name].outputs:
                net = pins.get(pin)
                for load, _ in old.loads.get(net, []):
                    if load == "<port>":
                        continue
                    if load in added and load not in registers:
                        stack.append(load)
                    elif load in targets:
                        found.append(targets[load])
                    elif load in locations and cells[old.insts[load][0]].kind != "macro":
                        found.append(locations[load])
        memo[inst] = found
        return found

    for inst in added:
        if inst in registers:
            continue
        places = reach(inst)
        if not places:
            # a gate that feeds only new registers sits by its inputs
            cell_name, pins = old.insts[inst]
            for pin in cells[cell_name].inputs:
                driver = old.driver.get(pins.get(pin))
                if driver and driver[0] in locations:
                    places.append(locations[driver[0]])
        if places:
            targets[inst] = (median(p[0] for p in places), median(p[1] for p in places))

    # The rest sit by whatever placed or targeted cells they connect to
    for _ in range(20):
        missing = [inst for inst in added if inst not in targets]
        if not missing:
            break
        for inst in missing:
            cell_name, pins = old.insts[inst]
            places = []
            for pin, net in pins.items():
                ends = list(old.loads.get(net, [])) + ([old.driver[net]] if net in old.driver else [])
                for other, _ in ends:
                    if other == "<port>" or other == inst:
                        continue
                    if other in targets:
                        places.append(targets[other])
                    elif other in locations and other not in added and cells[old.insts[other][0]].kind != "macro":
                        places.append(locations[other])
            if places:
                targets[inst] = (median(p[0] for p in places), median(p[1] for p in places))
    return targets


def compare_cones(start, new, cells, prefix):
    """Structural hash of each named register's input cone in both netlists."""
    def hasher(netlist):
        memo = {}
        def cone(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    memo[current] = ("const", current)
                    stack.pop()
                    continue
                inst, pin = driver
                if inst == "<port>":
                    memo[current] = ("port", pin)
                    stack.pop()
                    continue
                cell_name, pins = netlist.insts[inst]
                cell = cells[cell_name]
                if cell.kind != "comb":
                    memo[current] = (cell.kind, inst, pin)
                    stack.pop()
                    continue
                inputs = [pins.get(p) for p in cell.inputs]
                missing = [n for n in inputs if n is not None and n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[current] = hash((cell_name, pin) + tuple(memo.get(n) for n in inputs))
                stack.pop()
            return memo[net]
        return cone
    start_cone = hasher(start)
    new_cone = hasher(new)
    compared = 0
    differ = 0
    for inst, (cell_name, pins) in new.insts.items():
        if not inst.startswith(prefix) or cells[cell_name].kind != "flop":
            continue
        compared += 1
        if inst not in start.insts or start_cone(start.insts[inst][1]["D"]) != new_cone(pins["D"]):
            differ += 1
    return compared, differ


if __name__ == "__main__":
    main()
