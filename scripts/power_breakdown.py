#!/usr/bin/env python3
# ===========================================================================
# power_breakdown.py  Power and cell analysis of a sign-off output folder
# ===========================================================================
# Usage: power_breakdown.py SIGNOFF_DIR [--pnr DIR] [--liberty LIB] [--delay D] [-o OUT]
#        power_breakdown.py schedule --level NAME --workload DIR --memory-test DIR [-o OUT]
#
# The power engine takes the SRAM enables as independent; the report gives
# the macros' power under the line store's schedule beside it.

import argparse
import itertools
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

SCRIPT = "scripts/power_breakdown.py"


class InputError(Exception):
    pass


def fail(msg):
    sys.stderr.write("power_breakdown: error: %s\n" % msg)
    sys.exit(2)


# ---------------------------------------------------------------------------
# Liberty: a small reader of groups and attributes
# ---------------------------------------------------------------------------

_LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        for g in self.groups:
            if g.kind == kind and (name is None or (g.args and g.args[0] == name)):
                yield g


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as e:
        raise InputError("cannot read Liberty %s: %s" % (path, e))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    toks = _LIB_TOKEN.findall(text)
    pos = 0
    root = Group("root", [])
    stack = [root]
    n = len(toks)
    while pos < n:
        t = toks[pos]
        if t == "}":
            pos += 1
            if len(stack) > 1:
                stack.pop()
            if len(stack) == 1 and root.groups:
                break   # the library group is closed; the kit's files may trail text
            if pos < n and toks[pos] == ";":
                pos += 1
            continue
        if t == ";":
            pos += 1
            continue
        name = t
        pos += 1
        if pos >= n:
            break
        if toks[pos] == ":":
            pos += 1
            # a simple attribute has one value; the kit's files leave out
            # some semicolons, so the value ends at its token
            val = toks[pos] if pos < n else ""
            pos += 1
            if pos < n and toks[pos] == ";":
                pos += 1
            stack[-1].attrs[name] = val.strip('"')
        elif toks[pos] == "(":
            pos += 1
            args = []
            while pos < n and toks[pos] != ")":
                if toks[pos] != ",":
                    args.append(toks[pos].strip('"'))
                pos += 1
            pos += 1
            if pos < n and toks[pos] == "{":
                g = Group(name, args)
                stack[-1].groups.append(g)
                stack.append(g)
                pos += 1
            else:
                stack[-1].attrs.setdefault(name, args)
                if pos < n and toks[pos] == ";":
                    pos += 1
        else:
            pos += 1
    if len(stack) != 1:
        raise InputError("Liberty %s ends inside a group" % path)
    libs = list(root.find("library"))
    if not libs:
        raise InputError("Liberty %s holds no library group" % path)
    return libs[0]


def lib_cells(lib):
    cells = {}
    for c in lib.find("cell"):
        cells[c.args[0]] = c
    return cells


def cell_pins(cell):
    """Map pin name -> pin group, with bus pins expanded by their bus name."""
    pins = {}
    for p in cell.find("pin"):
        for a in p.args:
            pins[a] = p
    for b in cell.find("bus"):
        pins[b.args[0]] = b
    return pins


def table_values(g):
    vals = []
    v = g.attrs.get("values")
    if v is None:
        return None, None, None
    for row in v:
        vals.append([float(x) for x in row.replace(",", " ").split()])
    i1 = g.attrs.get("index_1")
    i2 = g.attrs.get("index_2")
    i1 = [float(x) for x in i1[0].replace(",", " ").split()] if i1 else None
    i2 = [float(x) for x in i2[0].replace(",", " ").split()] if i2 else None
    return i1, i2, vals


def _interp1(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    if x <= xs[0]:
        k = 0
    elif x >= xs[-1]:
        k = len(xs) - 2
    else:
        k = max(i for i in range(len(xs) - 1) if xs[i] <= x)
    x0, x1 = xs[k], xs[k + 1]
    return ys[k] + (ys[k + 1] - ys[k]) * (x - x0) / (x1 - x0)


def table_lookup(g, slew, load):
    """Value of a Liberty table at input slew and load (1-D tables by slew
    or by load, as their template gives)."""
    i1, i2, vals = table_values(g)
    if vals is None:
        return 0.0
    flat = [x for row in vals for x in row]
    if i1 is None:
        return flat[0]
    if i2 is None:
        return _interp1(i1, flat, slew if len(flat) == len(i1) else load)
    col = [_interp1(i2, row, load) for row in vals]
    return _interp1(i1, col, slew)


# ---------------------------------------------------------------------------
# Boolean "when" expressions, duty under independent inputs (as the engine)
# ---------------------------------------------------------------------------

def when_duty(expr, duty_of):
    """Probability that a Liberty when expression is true, taking every pin
    as independent: AND multiplies, OR adds less the product, NOT is 1 - p.
    This is how the power engine evaluates when conditions."""
    toks = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*&|+^']", expr)
    pos = [0]

    def peek():
        return toks[pos[0]] if pos[0] < len(toks) else None

    def take():
        t = toks[pos[0]]
        pos[0] += 1
        return t

    def atom():
        t = take()
        if t == "!":
            return 1.0 - atom()
        if t == "(":
            v = orx()
            take()
            p = v
        else:
            p = duty_of(t)
        while peek() == "'":
            take()
            p = 1.0 - p
        return p

    def andx():
        v = atom()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("|", "+", ")", "^")):
            if peek() in ("*", "&"):
                take()
            v *= atom()
        return v

    def orx():
        v = andx()
        while peek() in ("|", "+"):
            take()
            w = andx()
            v = v + w - v * w
        return v

    return orx()


# ---------------------------------------------------------------------------
# Inputs of the sign-off folder
# ---------------------------------------------------------------------------

TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    try:
        f = open(path)
    except OSError as e:
        raise InputError("cannot read %s: %s" % (path, e))
    with f:
        header = f.readline().rstrip("\n").split("\t")
        if header != TSV_COLUMNS:
            missing = [c for c in TSV_COLUMNS if c not in header]
            raise InputError("%s: header %s is not %s%s" % (
                path, "\t".join(header), "\t".join(TSV_COLUMNS),
                (", missing column(s) " + ", ".join(missing)) if missing else ""))
        rows = {}
        for n, line in enumerate(f, 2):
            if not line.endswith("\n"):
                raise InputError("%s: line %d is cut off (no line end): the file is truncated" % (path, n))
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                raise InputError("%s: line %d has %d fields, not 6" % (path, n, len(parts)))
            try:
                vals = [float(x) for x in parts[2:]]
            except ValueError:
                raise InputError("%s: line %d has a power that is not a number" % (path, n))
            if abs(vals[0] + vals[1] + vals[2] - vals[3]) > 1e-9 + 1e-6 * abs(vals[3]):
                raise InputError("%s: line %d: internal + switching + leakage differ from total" % (path, n))
            if parts[0] in rows:
                raise InputError("%s: instance %s is listed twice" % (path, parts[0]))
            rows[parts[0]] = (parts[1], vals[0], vals[1], vals[2], vals[3])
    if not rows:
        raise InputError("%s holds no instance" % path)
    return rows


_ACT = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    act = {}
    try:
        f = open(path)
    except OSError as e:
        raise InputError("cannot read %s: %s" % (path, e))
    with f:
        trailer = False
        for n, line in enumerate(f, 1):
            if not line.endswith("\n"):
                raise InputError("%s: line %d is cut off (no line end): the file is truncated" % (path, n))
            if not line.startswith('set "::so::activity('):
                # the Tcl that applies the table follows it
                trailer = trailer or line.startswith("foreach")
                continue
            if trailer:
                raise InputError("%s: line %d: activity after the code that applies it" % (path, n))
            m = _ACT.match(line)
            if not m:
                raise InputError("%s: line %d is not an activity: %s" % (path, n, line.strip()[:80]))
            name = re.sub(r"\\(.)", r"\1", m.group(1))
            act[name] = (float(m.group(2)), float(m.group(3)))
        if not trailer:
            raise InputError("%s ends before the code that applies the activity: truncated" % path)
    if "clk" not in act:
        raise InputError("%s gives no activity for the clk port" % path)
    return act


_INST = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def _net_name(s):
    s = s.strip()
    if s.startswith("\\"):
        s = s[1:]
    return s.strip()


def _split_conn(body):
    """Split '.A(x), .B({a, b})' into [(pin, [nets])]; bus nets MSB first."""
    out = []
    i = 0
    n = len(body)
    while i < n:
        j = body.find(".", i)
        if j < 0:
            break
        k = body.find("(", j)
        pin = body[j + 1:k].strip()
        depth = 0
        m = k
        while m < n:
            ch = body[m]
            if ch == "\\":
                # escaped identifier: runs to the next white space
                while m < n and not body[m].isspace():
                    m += 1
                continue
            if ch == "(":
                depth += 1
            elif ch == ")":
                depth -= 1
                if depth == 0:
                    break
            m += 1
        expr = body[k + 1:m].strip()
        if expr.startswith("{"):
            nets = [_net_name(x) for x in expr[1:-1].split(",")]
        elif expr:
            nets = [_net_name(expr)]
        else:
            nets = []
        out.append((pin, nets))
        i = m + 1
    return out


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as e:
        raise InputError("cannot read %s: %s" % (path, e))
    if "endmodule" not in text:
        raise InputError("%s has no endmodule: the netlist is truncated" % path)
    insts = {}
    ports = {}
    stmt = None
    for line in text.split("\n"):
        if stmt is not None:
            stmt.append(line)
            if line.rstrip().endswith(");"):
                cell, name = stmt_head
                body = "\n".join(stmt)
                body = body[body.find("(") + 1:body.rfind(")")]
                insts[name] = (cell, _split_conn(body))
                stmt = None
            continue
        m = _PORT.match(line)
        if m:
            d, hi, lo, name = m.groups()
            if hi is None:
                ports[name] = d
            else:
                for b in range(min(int(hi), int(lo)), max(int(hi), int(lo)) + 1):
                    ports["%s[%d]" % (name, b)] = d
            continue
        m = _INST.match(line)
        if m and m.group(1) not in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            stmt_head = (m.group(1), _net_name(m.group(2)))
            stmt = [line[line.find("(", m.end(2)):]]
            if line.rstrip().endswith(");"):
                cell, name = stmt_head
                body = line[m.end(2):]
                body = body[body.find("(") + 1:body.rfind(")")]
                insts[name] = (cell, _split_conn(body))
                stmt = None
    if stmt is not None:
        raise InputError("%s ends inside an instance" % path)
    return insts, ports


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

CLOCK_TREE = re.compile(r"^(clkbuf_|clk_root|axi_clk_root|axi_clk_delay)")
REPAIR = [
    ("setup repair (rebuffer*)", re.compile(r"^rebuffer\d+$")),
    ("hold buffers (hold*)", re.compile(r"^hold\d+$")),
    ("fanout repair (fanout*)", re.compile(r"^fanout\d+$")),
    ("slew repair (load_slew*)", re.compile(r"^load_slew\d+$")),
    ("capacitance repair (max_cap*)", re.compile(r"^max_cap\d+$")),
    ("input port buffers (input*)", re.compile(r"^input\d+$")),
    ("output port buffers (output*)", re.compile(r"^output\d+$")),
    ("scan-enable tree", re.compile(r"^scan_enable_(tree_\d+|inverter)$")),
]
SYNTH_COMB = re.compile(r"^(_\d+_|remap\d+)$")

UNITS = [
    ("input", re.compile(r"^u_input\.")),
    ("line store T0 (u_trail0)", re.compile(r"^u_line_store\.u_trail0\.(?!u_compare)")),
    ("line store T1 (u_trail1)", re.compile(r"^u_line_store\.u_trail1\.(?!u_compare)")),
    ("line store L0 (u_lead0)", re.compile(r"^u_line_store\.u_lead0\.(?!u_compare)")),
    ("line store L1 (u_lead1)", re.compile(r"^u_line_store\.u_lead1\.(?!u_compare)")),
    ("line store L2 (u_lead2)", re.compile(r"^u_line_store\.u_lead2\.(?!u_compare)")),
    ("line store schedule", re.compile(r"^u_line_store\.[^.]*$")),
    ("align and window", re.compile(r"^u_align\.")),
    ("lane 0", re.compile(r"^u_lane0\.")),
    ("lane 1", re.compile(r"^u_lane1\.")),
    ("lane clock gate", re.compile(r"^u_lane_gate\.")),
    ("coefficient bank", re.compile(r"^u_coeff_bank\.")),
    ("control", re.compile(r"^u_control\.")),
    ("output", re.compile(r"^u_output\.")),
    ("register file", re.compile(r"^u_axi_regs\.")),
    ("memory test", re.compile(r"^(u_mbist\.|u_line_store\.u_[a-z]+\d\.u_compare\.)")),
    ("reset synchronizers", re.compile(r"^u_(core|axi)_reset\.")),
]
PORT_UNIT = [
    (re.compile(r"^s_axi_|^irq$"), "register file"),
    (re.compile(r"^out_"), "output"),
    (re.compile(r"^pix_"), "input"),
]


def named_unit(name):
    for unit, rx in UNITS:
        if rx.search(name):
            return unit
    return None


class Design:
    def __init__(self, folder, liberty_path):
        self.folder = folder
        p = lambda *a: os.path.join(folder, *a)
        for need in ("report.json", "power/instances.tsv", "power/macro0.lib",
                     "activity/activity.tcl", "layout/final.v"):
            if not os.path.isfile(p(need)):
                raise InputError("%s is missing in %s" % (need, folder))
        try:
            self.report = json.load(open(p("report.json")))
        except ValueError as e:
            raise InputError("report.json is not JSON: %s" % e)
        self.fig = self.report.get("figures", {})
        self.power = read_instances(p("power/instances.tsv"))
        self.act = read_activity(p("activity/activity.tcl"))
        self.insts, self.ports = read_verilog(p("layout/final.v"))
        self.lib = read_liberty(liberty_path)
        self.cells = lib_cells(self.lib)
        self.mlib = read_liberty(p("power/macro0.lib"))
        self.cells.update(lib_cells(self.mlib))
        self.liberty_path = liberty_path
        self.check_sets()
        self.build_nets()
        self.classify()

    # every placed cell of the netlist has a power line and the reverse
    def check_sets(self):
        placed = set(self.insts)
        listed = set(self.power)
        missing = sorted(placed - listed)
        if missing:
            raise InputError("power/instances.tsv lacks %d instance(s) of layout/final.v, e.g. %s "
                             "(truncated or of another layout)" % (len(missing), ", ".join(missing[:3])))
        extra = [n for n in listed - placed
                 if not re.match(r"^(DECAP|FILLER|TAP|PHY)_", n)]
        if extra:
            raise InputError("power/instances.tsv has %d instance(s) that are not in layout/final.v, "
                             "e.g. %s" % (len(extra), ", ".join(sorted(extra)[:3])))
        for n, (cell, _) in self.insts.items():
            if cell not in self.cells:
                raise InputError("cell %s of instance %s is in no Liberty read" % (cell, n))
            if self.power[n][0] != cell:
                raise InputError("instance %s is %s in final.v and %s in instances.tsv" % (n, cell, self.power[n][0]))

    def pin_dir(self, cell, pin):
        pins = cell_pins(self.cells[cell])
        g = pins.get(pin)
        if g is None:
            raise InputError("pin %s of cell %s is not in the Liberty" % (pin, cell))
        return g.attrs.get("direction", "input")

    def build_nets(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        dircache = {}
        for name, (cell, conns) in self.insts.items():
            for pin, nets in conns:
                key = (cell, pin)
                if key not in dircache:
                    dircache[key] = self.pin_dir(cell, pin)
                d = dircache[key]
                width = len(nets)
                for i, net in enumerate(nets):
                    bitpin = pin if width == 1 else "%s[%d]" % (pin, width - 1 - i)
                    if not net or net.startswith("1'b") or net.startswith("1'h"):
                        continue
                    if d == "output":
                        self.driver[net] = (name, bitpin)
                    else:
                        self.sinks[net].append((name, bitpin))
        for port, d in self.ports.items():
            if d == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.sinks[port].append(("<port>", port))
        self.out_nets = defaultdict(list)
        self.in_nets = defaultdict(list)
        for net, (inst, pin) in self.driver.items():
            self.out_nets[inst].append(net)
        for net, lst in self.sinks.items():
            for inst, pin in lst:
                self.in_nets[inst].append((net, pin))

    def is_seq(self, cell):
        c = self.cells[cell]
        if c.attrs.get("clock_gating_integrated_cell"):
            return False
        return any(True for _ in c.find("ff")) or any(True for _ in c.find("latch"))

    def classify(self):
        """kind: macro, clock tree, clock gate, register, tie, repair:<row>,
        synth comb, named comb, decap, filler. Anything else stops the run."""
        self.kind = {}
        self.unit = {}
        unknown = []
        for name, (cell, _vals) in ((n, (v[0], v)) for n, v in self.power.items()):
            if name.startswith("DECAP_") or cell.startswith("sg13g2_decap"):
                self.kind[name] = "decap"
                self.unit[name] = "decap"
                continue
            if name.startswith("FILLER_") or cell.startswith("sg13g2_fill"):
                self.kind[name] = "filler"
                self.unit[name] = "filler"
                continue
            if name not in self.insts:
                unknown.append(name)
                continue
            if cell.startswith("RM_IHPSG13"):
                k = "macro"
            elif cell.startswith("sg13g2_tie"):
                k = "tie"
            elif self.cells[cell].attrs.get("clock_gating_integrated_cell"):
                k = "clock gate"
            elif CLOCK_TREE.match(name):
                k = "clock tree"
            elif self.is_seq(cell):
                k = "register"
            else:
                k = None
                for row, rx in REPAIR:
                    if rx.match(name):
                        k = "repair:" + row
                        break
                if k is None:
                    if SYNTH_COMB.match(name):
                        k = "synth comb"
                    elif named_unit(name):
                        k = "named comb"
            if k is None:
                unknown.append(name)
                continue
            self.kind[name] = k
            if k in ("macro", "register", "clock gate", "named comb"):
                u = named_unit(name)
                if u is None and k == "clock gate":
                    # a gate of synthesis joins the unit of its registers below
                    self.unit[name] = None
                    continue
                if u is None:
                    unknown.append(name)
                    continue
                self.unit[name] = u if k != "macro" else u + ", SRAM"
            elif k == "tie":
                self.unit[name] = "tie cells"
            elif k == "clock tree":
                self.unit[name] = "clock tree"
            elif k.startswith("repair:"):
                self.unit[name] = "repair: " + k[7:]
        if unknown:
            raise InputError("%d instance(s) fit no class, e.g. %s; extend the rules in %s "
                             "rather than drop them" % (len(unknown), ", ".join(sorted(unknown)[:5]), SCRIPT))
        unnamed = [n for n, u in self.unit.items() if u is None]
        if unnamed:
            domain, _ = trace_clocks(self)
            for gate in unnamed:
                units = Counter(self.unit[r] for r, g in domain.items()
                                if g == gate and self.kind[r] == "register")
                if not units:
                    raise InputError("clock gate %s clocks no register with a unit" % gate)
                self.unit[gate] = units.most_common(1)[0][0]
        self.attribute()

    # ------------------------------------------------------------------
    # Attribution of synthesized combinational cells by connectivity
    # ------------------------------------------------------------------
    THROUGH = ("synth comb",)
    PASS = ("repair:setup repair (rebuffer*)", "repair:hold buffers (hold*)",
            "repair:fanout repair (fanout*)", "repair:slew repair (load_slew*)",
            "repair:capacitance repair (max_cap*)", "repair:input port buffers (input*)",
            "repair:output port buffers (output*)")

    def _sink_unit(self, inst, pin, memo, state):
        if inst == "<port>":
            for rx, u in PORT_UNIT:
                if rx.search(pin):
                    return u
            return None
        k = self.kind[inst]
        if k in ("register", "clock gate", "named comb", "macro"):
            return self.unit[inst].replace(", SRAM", "")
        if k == "synth comb" or k in self.PASS:
            return self._forward(inst, memo, state)
        return None

    def _forward(self, inst, memo, state):
        # iterative to stay clear of the recursion limit on deep cones
        if inst in memo:
            return memo[inst]
        stack = [inst]
        while stack:
            cur = stack[-1]
            if cur in memo:
                stack.pop()
                continue
            pending = []
            if state.get(cur) != "open":
                state[cur] = "open"
                for net in self.out_nets.get(cur, ()):
                    for s, p in self.sinks.get(net, ()):
                        if s != "<port>" and (self.kind[s] == "synth comb" or self.kind[s] in self.PASS) \
                                and s not in memo and state.get(s) != "open":
                            pending.append(s)
                if pending:
                    stack.extend(pending)
                    continue
            votes = Counter()
            for net in self.out_nets.get(cur, ()):
                for s, p in self.sinks.get(net, ()):
                    if s == "<port>":
                        u = self._sink_unit(s, p, memo, state)
                    else:
                        k = self.kind[s]
                        if k in ("register", "clock gate", "named comb", "macro"):
                            u = self.unit[s].replace(", SRAM", "")
                        elif k == "synth comb" or k in self.PASS:
                            u = memo.get(s)
                        else:
                            u = None
                    if u:
                        votes[u] += 1
            memo[cur] = max(sorted(votes), key=lambda u: votes[u]) if votes else None
            stack.pop()
        return memo[inst]

    def _backward(self, inst, seen=None, depth=0):
        if seen is None:
            seen = set()
        votes = Counter()
        frontier = [inst]
        for _ in range(64):
            nxt = []
            for cur in frontier:
                for net, pin in self.in_nets.get(cur, ()):
                    d = self.driver.get(net)
                    if d is None:
                        continue
                    s, p = d
                    if s == "<port>":
                        for rx, u in PORT_UNIT:
                            if rx.search(p):
                                votes[u] += 1
                        continue
                    if s in seen:
                        continue
                    seen.add(s)
                    k = self.kind[s]
                    if k in ("register", "clock gate", "named comb", "macro"):
                        votes[self.unit[s].replace(", SRAM", "")] += 1
                    elif k == "synth comb" or k in self.PASS:
                        nxt.append(s)
            if votes:
                return max(sorted(votes), key=lambda u: votes[u])
            if not nxt:
                return None
            frontier = nxt
        return None

    def attribute(self):
        memo = {}
        state = {}
        self.attr_rule = Counter()
        for name, k in self.kind.items():
            if k != "synth comb":
                continue
            u = self._forward(name, memo, state)
            if u:
                self.attr_rule["output cone"] += 1
            else:
                u = self._backward(name)
                self.attr_rule["input cone" if u else "none"] += 1
            self.unit[name] = u if u else "unattributed"


# ---------------------------------------------------------------------------
# Report formatting
# ---------------------------------------------------------------------------

def table(headers, rows, align=None):
    cols = len(headers)
    align = align or (["l"] + ["r"] * (cols - 1))
    w = [len(h) for h in headers]
    for r in rows:
        if r is None:
            continue
        for i, c in enumerate(r):
            w[i] = max(w[i], len(str(c)))
    sep = "  ".join("-" * x for x in w)

    def fmt(r):
        return "  ".join((str(c).ljust(w[i]) if align[i] == "l" else str(c).rjust(w[i]))
                         for i, c in enumerate(r)).rstrip()
    out = [fmt(headers), sep]
    for r in rows:
        out.append(sep if r is None else fmt(r))
    return "\n".join(out)


def mw(x):
    return "%.3f" % (x * 1e3)


def pct(x, tot):
    return "%.1f%%" % (100.0 * x / tot) if tot else "-"


# ---------------------------------------------------------------------------
# Analyses
# ---------------------------------------------------------------------------

def pin_act(d, inst, pin):
    return d.act.get("%s.%s" % (inst, pin))


def flop_clock_pin_power(d, name, slew):
    """Internal power of a register's CLK pin (W), from the Liberty's CLK
    internal_power groups, each weighted by its when duty under independent
    pins, at the given input slew, times the CLK pin's transition density.
    This is the share of the register's internal power that the clock pin
    draws, which the engine books under sequential."""
    cell = d.insts[name][0]
    pins = cell_pins(d.cells[cell])
    clkpin = None
    for pn, g in pins.items():
        if g.attrs.get("clock") == "true" and g.attrs.get("direction") == "input":
            clkpin = pn
            g_clk = g
            break
    if clkpin is None:
        return 0.0
    a = pin_act(d, name, clkpin)
    if a is None:
        return 0.0
    dens = a[0]

    def duty_of(pin):
        x = pin_act(d, name, pin)
        return x[1] if x else 0.5

    e = 0.0
    for ip in g_clk.find("internal_power"):
        w = ip.attrs.get("when")
        dt = when_duty(w, duty_of) if w else 1.0
        es = []
        for rf in ("rise_power", "fall_power"):
            for t in ip.find(rf):
                es.append(table_lookup(t, slew, 0.0))
        if es:
            e += dt * sum(es) / len(es)
    unit = energy_unit(d.lib)
    return e * unit * dens


def energy_unit(lib):
    cap = lib.attrs.get("capacitive_load_unit", ["1", "pf"])
    scale = float(cap[0]) * {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}[cap[1].strip().lower()]
    v = lib.attrs.get("voltage_unit", "1V").strip('"')
    vs = float(re.match(r"([\d.]+)", v).group(1)) * (1e-3 if "mV" in v else 1.0)
    return scale * vs * vs


def trace_clocks(d):
    """Assign every register and macro clock pin to the clock gate, or the
    free clk or axi_clk root, that drives it through buffers and inverters."""
    domain = {}
    gate_children = defaultdict(list)
    buf_like = lambda cell: re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None

    def walk(net, dom):
        stack = [net]
        seen = set()
        while stack:
            n = stack.pop()
            if n in seen:
                continue
            seen.add(n)
            for s, p in d.sinks.get(n, ()):
                if s == "<port>":
                    continue
                k = d.kind[s]
                cell = d.insts[s][0]
                if k == "clock gate" and p == "CLK":
                    gate_children[dom].append(s)
                    continue
                if k in ("register", "macro") and p in ("CLK", "A_CLK"):
                    domain[s] = dom
                    continue
                if buf_like(cell) and p == "A":
                    stack.extend(d.out_nets.get(s, ()))
    for root in ("clk", "axi_clk"):
        if root in d.ports:
            walk(root, root)
    for g, k in d.kind.items():
        if k == "clock gate":
            for net, pin in ((n, p) for n, p in [(n, None) for n in d.out_nets.get(g, ())]):
                walk(net, g)
    return domain, gate_children


# ---------------------------------------------------------------------------
# SRAM clock pin under independent enables and under the schedule
# ---------------------------------------------------------------------------

ENABLES = ("A_MEN", "A_REN", "A_WEN")


def aclk_conditions(cell):
    clk = cell_pins(cell).get("A_CLK")
    if clk is None:
        raise InputError("macro0.lib has no A_CLK pin")
    conds = []
    for ip in clk.find("internal_power"):
        rise = fall = 0.0
        for t in ip.find("rise_power"):
            rise = table_lookup(t, 0.1, 0.0)
        for t in ip.find("fall_power"):
            fall = table_lookup(t, 0.1, 0.0)
        conds.append((ip.attrs.get("when", ""), rise, fall))
    if not conds:
        raise InputError("A_CLK of macro0.lib has no internal power")
    return conds


def when_literals(when):
    levels = {}
    if not when.strip():
        return levels
    for term in re.split(r"[&*]", when):
        m = re.match(r"^\s*(!?)\s*([A-Za-z_]\w*)\s*$", term)
        if not m or m.group(2) not in ENABLES:
            raise InputError("A_CLK condition '%s' is not a product of %s" % (when, ", ".join(ENABLES)))
        levels[m.group(2)] = m.group(1) != "!"
    return levels


def matches(levels, combo):
    return all(levels.get(pin, level) == level for pin, level in zip(ENABLES, combo))


# The schedule model sums each condition over the enable patterns that it
# matches, so a pattern left out or matched twice would misprice the macro.
def check_conditions(conds):
    for combo in itertools.product((True, False), repeat=3):
        hits = sum(1 for w, _, _ in conds if matches(when_literals(w), combo))
        if hits != 1:
            raise InputError("A_CLK conditions match %s %d times, not once" % (
                " ".join(("" if level else "!") + pin for pin, level in zip(ENABLES, combo)), hits))


def aclk_power_engine(conds, unit, density, men, ren, wen):
    duty = {"A_MEN": men, "A_REN": ren, "A_WEN": wen}

    def duty_of(pin):
        if pin not in duty:
            raise InputError("A_CLK condition names %s, which is not an enable" % pin)
        return duty[pin]
    return sum(when_duty(w, duty_of) * (r + f) / 2.0 for w, r, f in conds) * unit * density


def aclk_power_schedule(conds, unit, density, men, ren, wen):
    # a read or a write, never both, each with MEN; MEN alone is the rest of its duty
    joint = {(True, True, False): ren, (True, False, True): wen, (True, False, False): max(0.0, men - ren - wen)}
    joint[(False, False, False)] = 1.0 - sum(joint.values())
    energy = 0.0
    for w, r, f in conds:
        levels = when_literals(w)
        for combo, share in joint.items():
            if matches(levels, combo):
                energy += share * (r + f) / 2.0
    return energy * unit * density


def sram_section(d, delay):
    lines = []
    macros = sorted(n for n, k in d.kind.items() if k == "macro")
    conds = aclk_conditions(d.cells[d.insts[macros[0]][0]])
    eu = energy_unit(d.mlib)
    density = d.act["clk"][0]

    def clk_power_indep(men, ren, wen):
        return aclk_power_engine(conds, eu, density, men, ren, wen)

    def clk_power_sched(men, ren, wen):
        return aclk_power_schedule(conds, eu, density, men, ren, wen)

    lines.append("A_CLK internal energy of macro0.lib by when condition (pJ a rising edge):")
    lines.append("")
    lines.append(table(["when", "rise", "fall"],
                       [(w, "%.4f" % (r * eu * 1e12), "%.4f" % (f * eu * 1e12)) for w, r, f in conds]))
    lines.append("")
    rows = []
    per = {}
    for m in macros:
        men = pin_act(d, m, "A_MEN")
        ren = pin_act(d, m, "A_REN")
        wen = pin_act(d, m, "A_WEN")
        if None in (men, ren, wen):
            raise InputError("activity lacks A_MEN/A_REN/A_WEN of %s" % m)
        cell, it, sw, lk, tot = d.power[m]
        pin = clk_power_indep(men[1], ren[1], wen[1])
        psc = clk_power_sched(men[1], ren[1], wen[1])
        per[m] = (men[1], ren[1], wen[1], it, sw, lk, tot, pin, psc)
        rows.append((m.split(".")[1], "%.4f" % men[1], "%.4f" % ren[1], "%.4f" % wen[1],
                     "%.4f" % (men[1] - ren[1] - wen[1]), mw(it), mw(sw), mw(lk), mw(tot), mw(pin), mw(psc)))
    tot = [sum(v[i] for v in per.values()) for i in range(3, 9)]
    rows.append(None)
    rows.append(("all five", "", "", "", "", mw(tot[0]), mw(tot[1]), mw(tot[2]), mw(tot[3]), mw(tot[4]), mw(tot[5])))
    lines.append("Duty of the enables on the workload, macro power from instances.tsv (mW), and the")
    lines.append("A_CLK power recomputed from the when conditions two ways: 'engine' takes MEN, REN and")
    lines.append("WEN as independent, as the power engine does; 'schedule' takes the accesses as the")
    lines.append("line store makes them: a read or a write, never both, each with MEN.")
    lines.append("")
    lines.append(table(["strip", "MEN", "REN", "WEN", "MEN-REN-WEN", "internal", "switching", "leakage",
                        "total", "A_CLK engine", "A_CLK schedule"], rows))
    lines.append("")
    m0 = macros[0]
    men, ren, wen = per[m0][0:3]
    lines.append("Joint probabilities of %s under the engine's independence, against the schedule:" % m0.split(".")[1])
    lines.append("")
    jr = []
    for w, r, f in conds:
        du = {"A_MEN": men, "A_REN": ren, "A_WEN": wen}
        pi = when_duty(w, lambda p: du[p])
        lv = when_literals(w)
        sched = {(True, True, False): ren, (True, False, True): wen,
                 (True, False, False): max(0.0, men - ren - wen)}
        ps = sched.get((lv.get("A_MEN"), lv.get("A_REN"), lv.get("A_WEN")), 0.0)
        if not (lv.get("A_MEN") or lv.get("A_REN") or lv.get("A_WEN")):
            ps = 1.0 - men
        jr.append((w, "%.4f" % pi, "%.4f" % ps, "%.3f" % (pi * r * eu * 1e12), "%.3f" % (ps * r * eu * 1e12)))
    lines.append(table(["when", "P engine", "P schedule", "pJ/cycle engine", "pJ/cycle schedule"], jr))
    lines.append("")
    # reads that no window row and no cascade write uses
    trail = set(range(0, 5))                 # window trailing rows n-4..n: ages 0..4
    lead = set(range(d_lo := delay, delay + 5))  # leading rows n-d-4..n-d: ages d..d+4
    strips = {"u_trail0": ("T", (1, 2), 2), "u_trail1": ("T", (3, 4), None),
              "u_lead0": ("L", (1, 2), 2), "u_lead1": ("L", (3, 4), 4), "u_lead2": ("L", (5, 6), None)}
    lines.append("Reads of each strip with d = %d: window leading rows n-%d..n-%d, trailing rows n-4..n." % (
        delay, delay + 4, delay))
    lines.append("A read is needed if its line is a window row or feeds the next strip's write.")
    lines.append("")
    # A strip that reads both of its lines sets the full read duty; the share
    # of a strip's own reads that is not needed comes from its read duty
    full = max(per[m][1] for m in macros)
    rr = []
    waste = {}
    need_share = {}
    for m in macros:
        key = m.split(".")[1]
        arr, ages, casc = strips[key]
        rows_used = trail if arr == "T" else lead
        need = [a for a in ages if a in rows_used or a == casc]
        idle = [a for a in ages if a not in need]
        need_share[m] = len(need) / 2.0
        ren = per[m][1]
        waste[m] = max(0.0, ren - full * need_share[m]) / ren if ren else 0.0
        rr.append((key, ", ".join("n-%d" % a for a in ages), ", ".join("n-%d" % a for a in need) or "-",
                   ", ".join("n-%d" % a for a in idle) or "-", "%.4f" % ren,
                   "%.0f%%" % (100 * waste[m])))
    lines.append(table(["strip", "lines", "needed", "not needed", "REN duty", "reads not needed"], rr))
    lines.append("")

    def saving(frac):
        e_engine = e_sched = 0.0
        skipped = 0.0
        for m in macros:
            men, ren, wen = per[m][0:3]
            cut = ren * frac[m]
            skipped += cut
            e_engine += clk_power_indep(men, ren, wen) - clk_power_indep(men - cut, ren - cut, wen)
            e_sched += clk_power_sched(men, ren, wen) - clk_power_sched(men - cut, ren - cut, wen)
        return skipped, e_engine, e_sched

    sk, se, ss = saving(waste)
    res = {"steady": (sk, se, ss)}
    lines.append("Skipping the reads that are not needed, in every line:")
    lines.append("  access cycles saved: %.4f macro-cycles per clk cycle (%.0f a line of 2,144 cycles)"
                 % (sk, sk * 2144))
    lines.append("  saving, engine model (what report.json would show): %s mW" % mw(se))
    lines.append("  saving, schedule model (one access a cycle):        %s mW" % mw(ss))
    # the workload's first lines make no output, so their window reads feed nothing
    runlog = os.path.join(d.folder, "activity", "run.log")
    outl = None
    if os.path.isfile(runlog):
        m_ = re.search(r"(\d+) output lines", open(runlog).read())
        outl = int(m_.group(1)) if m_ else None
    lines_total = round(full * d.act["clk"][0] / 2.0 * d.fig.get("workload_ns", 0) * 1e-9 / 1024)
    if outl is not None and lines_total and 0 <= outl <= lines_total:
        prim = lines_total - outl
        frac2 = {}
        for m in macros:
            key = m.split(".")[1]
            arr, ages, casc = strips[key]
            casc_share = len([a for a in ages if a == casc]) / 2.0
            needed = full * (prim * casc_share + outl * need_share[m]) / lines_total
            ren = per[m][1]
            frac2[m] = max(0.0, ren - needed) / ren if ren else 0.0
        sk2, se2, ss2 = saving(frac2)
        res["workload"] = (sk2, se2, ss2, lines_total, outl)
        lines.append("")
        lines.append("On this workload %d lines pass the line store and %d make an output line" % (lines_total, outl))
        lines.append("(activity/run.log). In the %d lines before the history is full, only the reads" % prim)
        lines.append("that feed a cascade write are needed. Skipping those reads too:")
        lines.append("  share of reads not needed: %.1f%%" % (100 * sum(frac2[m] * per[m][1] for m in macros)
                                                        / sum(per[m][1] for m in macros)))
        lines.append("  saving, engine model:   %s mW" % mw(se2))
        lines.append("  saving, schedule model: %s mW" % mw(ss2))
    lines.append("")
    lines.append("MEN is high in %s of the cycles in which neither REN nor WEN is: no macro is enabled"
                 % ("none" if all(abs(v[0] - v[1] - v[2]) < 1e-4 for v in per.values()) else "some"))
    lines.append("without an access.")
    return lines, res, per


def leaf_buffers(d, slew, target_tr):
    """Power of the clock tree's leaf buffers and an estimate with the
    smallest buffer that keeps the output transition at its load within
    target_tr (typical corner)."""
    eu = energy_unit(d.lib)
    cand = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]

    def cinfo(cell):
        c = d.cells[cell]
        pins = cell_pins(c)
        a = pins["A"]
        x = pins["X"]
        cap = float(a.attrs.get("capacitance", 0))
        return c, a, x, cap

    def int_energy(cell, load):
        c, a, x, cap = cinfo(cell)
        es = []
        for ip in x.find("internal_power"):
            for rf in ("rise_power", "fall_power"):
                for t in ip.find(rf):
                    es.append(table_lookup(t, slew, load))
        return sum(es) / len(es) * eu if es else 0.0

    def trans(cell, load):
        c, a, x, cap = cinfo(cell)
        tr = 0.0
        for tg in x.find("timing"):
            for rf in ("rise_transition", "fall_transition"):
                for t in tg.find(rf):
                    tr = max(tr, table_lookup(t, slew, load))
        return tr

    def leak(cell):
        return float(d.cells[cell].attrs.get("cell_leakage_power", 0)) * 1e-12

    leaves = [n for n, k in d.kind.items() if k == "clock tree" and n.startswith("clkbuf_leaf_")]
    vdd = 1.2
    now = Counter()
    tot = [0.0, 0.0, 0.0, 0.0]
    est = [0.0, 0.0, 0.0]
    newcell = Counter()
    model = 0.0
    loads = []
    trs = []
    for n in leaves:
        cell, it, sw, lk, t = d.power[n]
        now[cell] += 1
        tot[0] += it
        tot[1] += sw
        tot[2] += lk
        tot[3] += t
        ax = pin_act(d, n, "X")
        aa = pin_act(d, n, "A")
        dens = ax[0] if ax else d.act["clk"][0]
        load = 2.0 * sw / (vdd * vdd * dens) * 1e12 if dens else 0.0   # pF
        pick = cell
        for c in cand:
            if trans(c, load) <= target_tr:
                pick = c
                break
        if cand.index(pick) > cand.index(cell):
            pick = cell
        newcell[pick] += 1
        loads.append(load)
        trs.append(trans(cell, load))
        e_old = int_energy(cell, load)
        e_new = int_energy(pick, load)
        model += e_old * dens
        # internal scales with the table ratio; the parent net loses the input cap difference
        it_new = it * (e_new / e_old) if e_old else it
        dcap = (cinfo(cell)[3] - cinfo(pick)[3]) * 1e-12
        dsw_parent = 0.5 * dcap * vdd * vdd * (aa[0] if aa else dens)
        est[0] += it - it_new
        est[1] += dsw_parent
        est[2] += leak(cell) - leak(pick)
    return {"count": len(leaves), "cells": now, "power": tot, "model_internal": model,
            "saving": est, "new": newcell, "target": target_tr,
            "loads": sorted(loads), "trans": sorted(trs)}


def pnr_stages(pnr):
    """Where the setup repair buffers come from: the flow's logs and the
    rebuffer names in each stage's database."""
    out = []
    if not pnr or not os.path.isdir(pnr):
        return ["(no --pnr folder given: stages of the setup repair buffers not read)"], None
    rows = []
    for f in sorted(os.listdir(pnr)):
        if f.endswith(".odb") and re.match(r"^\d_\d_", f):
            data = open(os.path.join(pnr, f), "rb").read()
            names = set(re.findall(rb"rebuffer\d+", data))
            holds = set(re.findall(rb"(?<![a-z_])hold\d+", data))
            rows.append((f, len(names), len(holds)))
    out.append("Names in each stage database (distinct strings, a count of the names that the")
    out.append("database holds, so it may include names of removed cells or of their nets):")
    out.append("")
    out.append(table(["stage database", "rebuffer* names", "hold* names"], rows))
    out.append("")
    facts = {}
    for log, pats in (("3_1_global_place.log", [r"repair_design delta area: .*", r"Timing-driven: worst slack .*",
                                                 r"^worst slack max .*"]),
                      ("3_3_repair.log", [r"Inserted \d+ buffers in \d+ nets.*", r"No setup violations found",
                                          r"^\s+(?:0|final) \|.*\|\s+[-\d.]+ \|\s+[-\d.]+ \|.*", r"^worst slack max .*"]),
                      ("3_4_detail_place.log", [r"No setup violations found", r"Removed \d+ buffers\.",
                                                r"Inserted \d+ buffers\.",
                                                r"^\s+(?:0|2b|final) \|.*\|\s+[-\d.]+ \|\s+[-\d.]+ \|.*"])):
        p = os.path.join(pnr, log)
        if not os.path.isfile(p):
            continue
        t = open(p).read()
        hits = []
        for pat in pats:
            for m in re.finditer(pat, t, flags=re.M):
                hits.append((m.start(), m.group(0).strip()))
        facts[log] = [("", h) for _, h in sorted(hits)]
    out.append("Log lines on setup repair:")
    out.append("")
    for log, items in facts.items():
        for pat, s in items:
            out.append("  %-22s %s" % (log, re.sub(r"\s+", " ", s)[:100]))
    return out, rows


# ---------------------------------------------------------------------------
# Block power with the SRAMs priced by their schedule
# ---------------------------------------------------------------------------

SLACK_DUTY = 1e-3


def read_run_report(path):
    try:
        with open(path) as f:
            rep = json.load(f)
    except OSError as e:
        raise InputError("cannot read %s: %s" % (path, e))
    except ValueError as e:
        raise InputError("%s is not JSON (%s): the file is truncated" % (path, e))
    check = rep.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise InputError("%s holds no power check: the run left it out" % path)
    items = dict((i.get("name"), i.get("status")) for i in check.get("items", []))
    if items.get("annotated") != "pass":
        raise InputError("%s: the power check's annotation is %s, not pass" % (path, items.get("annotated")))
    fig = rep.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(fig.get(key), (int, float)):
            raise InputError("%s gives no %s" % (path, key))
    defs = dict((k, v) for k, v in rep.get("inputs", {}).items() if k.endswith(".def"))
    if not defs:
        raise InputError("%s names no DEF input" % path)
    return rep, defs


_TCL_SET = re.compile(r'^set ::so::(\w+) "(.*)"\s*$')


def tcl_settings(path):
    try:
        with open(path) as f:
            lines = f.read().split("\n")
    except OSError as e:
        raise InputError("cannot read %s: %s" % (path, e))
    values = {}
    for line in lines:
        if line.startswith("if {[catch"):
            break
        m = _TCL_SET.match(line)
        if m:
            values[m.group(1)] = m.group(2)
    return values


def path_tail(path, tail):
    parts = os.path.normpath(path).split(os.sep)
    want = os.path.normpath(tail).split(os.sep)
    return len(want) <= len(parts) and parts[-len(want):] == want


def power_layout(folder, defs):
    """The DEF input of the run that its power engine read."""
    power_tcl = os.path.join(folder, "power", "power.tcl")
    database = tcl_settings(power_tcl).get("odb", "")
    # The build folder can move after a run, so the database is matched by
    # the run's folder name and not by its absolute path.
    own = os.path.join(os.path.basename(os.path.normpath(folder)), "layout", "final.odb")
    if not database or not path_tail(database, own):
        raise InputError("%s reads the database %s, not %s: the layout of the power cannot be told"
                         % (power_tcl, database or "(none)", own))
    export_tcl = os.path.join(folder, "layout", "export.tcl")
    export = tcl_settings(export_tcl)
    source = export.get("def", "")
    if export.get("odb") or "netlist" in export or not source:
        raise InputError("%s does not build the layout from one DEF: the layout of the power cannot be told"
                         % export_tcl)
    hits = sorted(k for k in defs if path_tail(source, k))
    if len(hits) != 1:
        raise InputError("the layout of the power is %s (%s), which matches %d of the DEF inputs %s"
                         % (source, export_tcl, len(hits), ", ".join(sorted(defs))))
    return hits[0]


def schedule_case(label, folder):
    if not os.path.isdir(folder):
        raise InputError("%s: %s is not a folder" % (label, folder))
    path = lambda *a: os.path.join(folder, *a)
    rep, defs = read_run_report(path("report.json"))
    def_path = power_layout(folder, defs)
    def_sum = defs[def_path]
    fig = rep["figures"]
    power = read_instances(path("power", "instances.tsv"))
    act = read_activity(path("activity", "activity.tcl"))
    mlib = read_liberty(path("power", "macro0.lib"))
    unit = energy_unit(mlib)
    mcells = lib_cells(mlib)

    # A table cut at a line end still parses, so its sums must give the report's.
    block = sum(v[4] for v in power.values()) * 1e3
    if abs(block - fig["power_mw"]) > 1e-7:
        raise InputError("%s sums to %.6f mW, report.json gives %.6f mW: the table is cut short "
                         "or of another run" % (path("power", "instances.tsv"), block, fig["power_mw"]))
    macros = sorted(n for n, v in power.items() if v[0] in mcells)
    if not macros:
        raise InputError("%s lists no instance of a macro0.lib cell" % path("power", "instances.tsv"))
    engine_macros = sum(power[m][4] for m in macros) * 1e3
    if abs(engine_macros - fig["macro_power_mw"]) > 1e-7:
        raise InputError("the macros of instances.tsv draw %.6f mW, report.json gives %.6f mW" % (
            engine_macros, fig["macro_power_mw"]))

    rows = []
    conds_of = {}
    for m in macros:
        cell, internal, _, _, total = power[m]
        if cell not in conds_of:
            conds_of[cell] = aclk_conditions(mcells[cell])
            check_conditions(conds_of[cell])
        acts = {}
        for pin in ("A_CLK",) + ENABLES:
            a = act.get("%s.%s" % (m, pin))
            if a is None:
                raise InputError("%s gives no activity for %s.%s" % (path("activity", "activity.tcl"), m, pin))
            acts[pin] = a
        men, ren, wen = (acts[pin][1] for pin in ENABLES)
        if ren + wen > men + SLACK_DUTY:
            raise InputError("%s: %s has REN %.4f plus WEN %.4f above MEN %.4f, so its accesses do not "
                             "follow the schedule" % (label, m, ren, wen, men))
        density = acts["A_CLK"][0]
        engine = aclk_power_engine(conds_of[cell], unit, density, men, ren, wen)
        sched = aclk_power_schedule(conds_of[cell], unit, density, men, ren, wen)
        # the engine's A_CLK power lies within the macro's internal power
        if engine > internal * (1 + 1e-6):
            raise InputError("%s: A_CLK of %s recomputes to %.3f mW, above the macro's internal %.3f mW" % (
                label, m, engine * 1e3, internal * 1e3))
        rows.append((m, men, ren, wen, total * 1e3, engine * 1e3, sched * 1e3))
    aclk_engine = sum(r[5] for r in rows)
    aclk_sched = sum(r[6] for r in rows)
    extra = aclk_sched - aclk_engine
    return {"label": label, "folder": folder, "name": rep.get("name", "?"), "def": def_sum,
            "def_path": def_path, "other_defs": sorted(k for k in defs if k != def_path),
            "block": fig["power_mw"], "macros": engine_macros, "rows": rows,
            "aclk_engine": aclk_engine, "aclk_sched": aclk_sched,
            "macros_sched": engine_macros + extra, "block_sched": fig["power_mw"] + extra}


def schedule_report(level, cases):
    out = []
    out.append("power_schedule: level %s, layout %s, sha256 %s" % (level, cases[0]["def_path"], cases[0]["def"]))
    out.append("")
    out.append("Sign-off runs read:")
    out.append("")
    out.append(table(["case", "run", "folder", "layout DEF"],
                     [(c["label"], c["name"], c["folder"], c["def_path"]) for c in cases],
                     ["l", "l", "l", "l"]))
    out.append("")
    others = sorted(set(k for c in cases for k in c["other_defs"]))
    if others:
        out.append("DEF inputs that the power was not computed on: %s." % ", ".join(others))
        out.append("")
    out.append("Enable duties and SRAM power (mW), A_CLK under independent enables and under the schedule:")
    out.append("")
    rows = []
    for c in cases:
        for m, men, ren, wen, total, engine, sched in c["rows"]:
            rows.append((c["label"], m.split(".")[1], "%.4f" % men, "%.4f" % ren, "%.4f" % wen,
                         "%.3f" % total, "%.3f" % engine, "%.3f" % sched, "%.3f" % (total - engine + sched)))
    out.append(table(["case", "strip", "MEN", "REN", "WEN", "macro engine", "A_CLK engine", "A_CLK schedule",
                      "macro schedule"], rows, ["l", "l"] + ["r"] * 7))
    out.append("")
    out.append("Block power (mW):")
    out.append("")
    rows = []
    for c in cases:
        rows.append((c["label"], "%.3f" % c["aclk_engine"], "%.3f" % c["aclk_sched"], "%.3f" % c["macros"],
                     "%.3f" % c["macros_sched"], "%.3f" % c["block"], "%.3f" % c["block_sched"],
                     "%+.3f" % (c["block_sched"] - c["block"])))
    out.append(table(["case", "A_CLK engine", "A_CLK schedule", "SRAMs engine", "SRAMs schedule",
                      "block engine", "block schedule", "difference"], rows))
    out.append("")
    for c in cases:
        out.append("power_schedule: %-12s engine %8.3f mW  schedule %8.3f mW" % (
            c["label"], c["block"], c["block_sched"]))
    return "\n".join(out) + "\n"


def main_schedule(argv):
    ap = argparse.ArgumentParser(prog="power_breakdown.py schedule",
                                 description="Block power with the SRAMs priced by their schedule")
    ap.add_argument("--level", required=True, help="name of the sign-off run of the workload")
    ap.add_argument("--workload", required=True, help="sign-off output folder of the level")
    ap.add_argument("--memory-test", required=True, help="output folder of the memory test's power run")
    ap.add_argument("-o", "--output", default=None)
    a = ap.parse_args(argv)
    try:
        cases = [schedule_case("workload", a.workload), schedule_case("memory test", a.memory_test)]
        if cases[0]["name"] != a.level:
            raise InputError("workload: %s is the run %s, not %s" % (a.workload, cases[0]["name"], a.level))
        if cases[0]["def"] != cases[1]["def"]:
            raise InputError("the workload and the memory test were run on different layouts (DEF %s and %s)"
                             % (cases[0]["def"][:12], cases[1]["def"][:12]))
        text = schedule_report(a.level, cases)
    except InputError as e:
        fail(str(e))
    if a.output:
        with open(a.output, "w") as f:
            f.write(text)
    else:
        sys.stdout.write(text)


# ---------------------------------------------------------------------------
# Main report
# ---------------------------------------------------------------------------

def main(argv):
    if argv[:1] == ["schedule"]:
        return main_schedule(argv[1:])
    ap = argparse.ArgumentParser(description="Power and cell analysis of a sign-off output folder")
    ap.add_argument("signoff_dir")
    ap.add_argument("--pnr", default=None, help="flow pnr folder of the same layout (logs, stage databases)")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    ap.add_argument("--liberty", default=os.path.join(
        pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    ap.add_argument("--delay", type=int, default=2, help="delay d of the workload (0 to 2)")
    ap.add_argument("--slew", type=float, default=0.1, help="input slew for Liberty look-ups, ns")
    ap.add_argument("--leaf-transition", type=float, default=0.08,
                    help="output transition a resized leaf buffer must keep, ns (typ)")
    ap.add_argument("-o", "--output", default=None)
    a = ap.parse_args(argv)
    if not os.path.isdir(a.signoff_dir):
        fail("%s is not a folder" % a.signoff_dir)
    try:
        d = Design(a.signoff_dir, a.liberty)
        text = report(d, a)
    except InputError as e:
        fail(str(e))
    if a.output:
        with open(a.output, "w") as f:
            f.write(text)
    else:
        sys.stdout.write(text)


def report(d, a):
    L = []
    fig = d.fig
    L.append("# Generated by %s from %s" % (SCRIPT, d.folder))
    L.append("# inputs: report.json, power/instances.tsv, power/macro0.lib, activity/activity.tcl,")
    L.append("#         layout/final.v; Liberty %s" % a.liberty)
    if a.pnr:
        L.append("#         flow logs and stage databases of %s" % a.pnr)
    L.append("# Do not edit: run the script again.")
    L.append("")
    placed = [n for n in d.insts if d.kind[n] != "macro"]
    total = sum(v[4] for v in d.power.values())
    L.append("Layout %s, %d placed cells, %d macros, workload power %s mW (report.json %s mW)" % (
        d.report.get("name", "?"), len(placed), sum(1 for k in d.kind.values() if k == "macro"),
        mw(total), "%.3f" % fig.get("power_mw", float("nan"))))
    L.append("")

    # 1 ---------------------------------------------------------------
    L.append("1 Power by class")
    L.append("================")
    L.append("")
    cls = {"clock": "clock", "sequential": "sequential", "combinational": "combinational", "macro": "macro"}

    def klass(n):
        k = d.kind[n]
        if k == "macro":
            return "macro"
        if k in ("clock tree", "clock gate"):
            return "clock"
        if k == "register":
            return "sequential"
        return "combinational"
    agg = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for n, (cell, it, sw, lk, t) in d.power.items():
        r = agg[klass(n)]
        r[0] += 1
        r[1] += it
        r[2] += sw
        r[3] += lk
        r[4] += t
    clkpin = {}
    for n, k in d.kind.items():
        if k == "register":
            clkpin[n] = flop_clock_pin_power(d, n, a.slew)
    cp = sum(clkpin.values())
    rows = []
    for c in ("clock", "sequential", "combinational", "macro"):
        r = agg[c]
        rep = fig.get(c + "_power_mw")
        rows.append((c, r[0], mw(r[1]), mw(r[2]), mw(r[3]), mw(r[4]),
                     "%.3f" % rep if rep is not None else "-",
                     "%+.3f" % (r[4] * 1e3 - rep) if rep is not None else "-"))
    t4 = [sum(agg[c][i] for c in agg) for i in range(5)]
    rows.append(None)
    rows.append(("total", t4[0], mw(t4[1]), mw(t4[2]), mw(t4[3]), mw(t4[4]), "%.3f" % fig.get("power_mw", 0),
                 "%+.3f" % (t4[4] * 1e3 - fig.get("power_mw", 0))))
    L.append("Classes as the engine books them (mW): clock is the clock-tree buffers and the clock")
    L.append("gates; sequential is the registers with their clock pins; combinational is every other")
    L.append("standard cell, decap leakage included. The last columns are report.json's figures.")
    L.append("")
    L.append(table(["class", "cells", "internal", "switching", "leakage", "total", "report.json", "difference"], rows))
    L.append("")
    rep_int = fig.get("internal_power_mw", 0)
    rep_sw = fig.get("switching_power_mw", 0)
    rep_lk = fig.get("leakage_power_mw", 0)
    L.append("report.json internal %.3f, switching %.3f, leakage %.3f mW; this table %s, %s, %s mW." % (
        rep_int, rep_sw, rep_lk, mw(t4[1]), mw(t4[2]), mw(t4[3])))
    L.append("")
    L.append("The clock pin power of the registers lies in their internal power. It is split off")
    L.append("here from the Liberty: for each register, each internal_power group of its CLK pin,")
    L.append("averaged over rise and fall at %.2f ns input slew, weighted by the duty of its when" % a.slew)
    L.append("condition (pins independent, duties from the activity), times the CLK pin's")
    L.append("transition density. Moved to the clock class it gives:")
    L.append("")
    seq_it = agg["sequential"][1]
    rows = [("clock tree and gates", mw(agg["clock"][4]), mw(agg["clock"][4] + cp)),
            ("registers' clock pins", "(in sequential)", mw(cp)),
            ("sequential", mw(agg["sequential"][4]), mw(agg["sequential"][4] - cp)),
            ("  of which clock pins / rest of internal", "", "%s / %s" % (mw(cp), mw(seq_it - cp)))]
    L.append(table(["class", "engine booking", "clock pins as clock"], rows))
    L.append("")
    L.append("Clock power, tree + gates + register clock pins: %s mW, %s of the total." % (
        mw(agg["clock"][4] + cp), pct(agg["clock"][4] + cp, total)))
    L.append("")

    # 2 ---------------------------------------------------------------
    L.append("2 Power by unit")
    L.append("===============")
    L.append("")
    L.append("Registers, clock gates and macros keep their hierarchical names. A synthesized")
    L.append("combinational cell (_NNNNN_, or remapN from the repair's rebuilt logic) takes the unit")
    L.append("that most of its loads belong to; a load that is itself such a cell, or a setup, hold,")
    L.append("fanout, slew or port buffer, counts with the unit found for it, so a cell goes with the")
    L.append("unit whose registers its output cone enters first. An output port counts for the unit")
    L.append("that owns it. A cell whose cone reaches no unit takes the majority unit of the")
    L.append("registers behind its inputs, and failing that stays unattributed. Repair buffers,")
    L.append("tie cells, clock tree and decap keep their own rows.")
    L.append("")
    ua = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
    for n, (cell, it, sw, lk, t) in d.power.items():
        u = d.unit[n]
        r = ua[u]
        r[0] += 1
        r[1] += it
        r[2] += sw
        r[3] += lk
        r[4] += t
        if d.kind[n] == "synth comb":
            r[5] += 1
            r[6] += t
    order = [u for u, _ in UNITS]
    macro_units = sorted(u for u in ua if u.endswith(", SRAM"))
    rep_units = sorted(u for u in ua if u.startswith("repair: "))
    rest = ["clock tree", "tie cells", "decap", "filler", "unattributed"]
    rows = []
    for group in (order, macro_units, rep_units, rest):
        for u in group:
            if u not in ua:
                continue
            r = ua[u]
            rows.append((u, r[0], r[5], mw(r[1]), mw(r[2]), mw(r[3]), mw(r[4]), pct(r[4], total)))
        rows.append(None)
    rows.append(("total", sum(r[0] for r in ua.values()), sum(r[5] for r in ua.values()),
                 mw(t4[1]), mw(t4[2]), mw(t4[3]), mw(t4[4]), "100.0%"))
    L.append(table(["unit", "cells", "of which by cone", "internal", "switching", "leakage", "total", "share"], rows))
    L.append("")
    nsc = sum(1 for k in d.kind.values() if k == "synth comb")
    un = ua.get("unattributed", [0, 0, 0, 0, 0.0, 0, 0.0])
    L.append("Synthesized combinational cells: %d; by output cone %d, by input cone %d, unattributed %d"
             % (nsc, d.attr_rule["output cone"], d.attr_rule["input cone"], d.attr_rule["none"]))
    L.append("(%s mW, %s of the total)." % (mw(un[4]), pct(un[4], total)))
    L.append("")
    # grouped by unit
    grp = [("input", ["input"]),
           ("line store: strips' logic", [u for u in order if u.startswith("line store ") and "schedule" not in u]),
           ("line store: schedule", ["line store schedule"]),
           ("line store: SRAMs", macro_units),
           ("align and window", ["align and window"]),
           ("lanes", ["lane 0", "lane 1", "lane clock gate"]),
           ("coefficient bank", ["coefficient bank"]),
           ("control and output", ["control", "output", "reset synchronizers"]),
           ("register file", ["register file"]),
           ("memory test", ["memory test"]),
           ("clock tree", ["clock tree"]),
           ("repair buffers", rep_units),
           ("tie cells", ["tie cells"]),
           ("decap", ["decap"]),
           ("unattributed", ["unattributed"])]
    rows = []
    for g, us in grp:
        t = sum(ua[u][4] for u in us if u in ua)
        c = sum(ua[u][0] for u in us if u in ua)
        rows.append((g, c, mw(t), pct(t, total)))
    L.append("Summary:")
    L.append("")
    L.append(table(["unit group", "cells", "total mW", "share"], rows))
    L.append("")

    # 3 ---------------------------------------------------------------
    L.append("3 Registers behind clock gates and on the free clocks")
    L.append("=====================================================")
    L.append("")
    domain, children = trace_clocks(d)
    regs = [n for n, k in d.kind.items() if k == "register"]
    lost = [n for n in regs if n not in domain]
    byd = defaultdict(list)
    for n in regs:
        byd[domain.get(n, "untraced")].append(n)
    gates = sorted(n for n, k in d.kind.items() if k == "clock gate")
    rows = []
    for g in gates:
        ga = pin_act(d, g, "GATE")
        gc = pin_act(d, g, "GCLK")
        rl = byd.get(g, [])
        macros_g = [m for m, dm in domain.items() if dm == g and d.kind[m] == "macro"]
        rows.append((g, len(rl) + (0 if not macros_g else 0), "%.4f" % ga[1] if ga else "-",
                     "%.4f" % (gc[0] / d.act["clk"][0]) if gc else "-",
                     mw(sum(d.power[n][4] for n in rl)), mw(sum(clkpin[n] for n in rl)),
                     ", ".join(children.get(g, [])) or ""))
    L.append("Each clock gate (sg13g2_slgcp_1), the registers whose clock its GCLK reaches through")
    L.append("buffers, the duty of its GATE pin on the workload, its GCLK transitions per clk")
    L.append("transition, the registers' total power and their clock pins' share (mW):")
    L.append("")
    L.append(table(["clock gate", "registers", "GATE duty", "GCLK rate", "reg. power", "clock pins", "gates behind"], rows))
    L.append("")
    rows = []
    for root in ("clk", "axi_clk"):
        rl = byd.get(root, [])
        rows.append(("%s, no gate" % root, len(rl), mw(sum(d.power[n][4] for n in rl)), mw(sum(clkpin[n] for n in rl))))
    gl = [n for g in gates for n in byd.get(g, [])]
    rows.append(("behind a gate", len(gl), mw(sum(d.power[n][4] for n in gl)), mw(sum(clkpin[n] for n in gl))))
    if lost:
        rows.append(("untraced", len(lost), mw(sum(d.power[n][4] for n in lost)), mw(sum(clkpin[n] for n in lost))))
    L.append(table(["clock", "registers", "power", "clock pins"], rows))
    L.append("")
    # free-clock registers by unit with their data activity
    L.append("Registers on the free clocks by unit, with the mean Q transitions per cycle of their clock and the")
    L.append("registers whose Q changes in fewer than 1 of 8 cycles (candidates for a gate whose")
    L.append("enable is that rare; their clock pins' power is what a gate would save at most):")
    L.append("")
    fc = defaultdict(list)
    for root in ("clk", "axi_clk"):
        for n in byd.get(root, []):
            fc[(d.unit[n], root)].append(n)
    rows = []
    cand_save = 0.0
    for key in sorted(fc, key=lambda u: -sum(d.power[n][4] for n in fc[u])):
        rl = fc[key]
        u = "%s (%s)" % key
        cyc = d.act[key[1]][0] / 2.0
        qs = []
        for n in rl:
            q = pin_act(d, n, "Q")
            qs.append(q[0] / cyc if q else 0.0)
        low = [n for n, q in zip(rl, qs) if q < 0.125]
        cand_save += sum(clkpin[n] for n in low)
        rows.append((u, len(rl), mw(sum(d.power[n][4] for n in rl)), "%.3f" % (sum(qs) / len(qs)),
                     len(low), mw(sum(clkpin[n] for n in low))))
    L.append(table(["unit", "registers", "power", "Q per cycle", "Q < 1/8", "their clock pins"], rows))
    L.append("")
    L.append("Clock pin power of the free-clock registers whose Q changes in fewer than 1 of 8 cycles: %s mW." % mw(cand_save))
    # capture gates that never close: enable them with the read of the cycle before
    cap_save = 0.0
    crow = []
    for g in gates:
        ga = pin_act(d, g, "GATE")
        m = re.match(r"^(u_line_store\.u_[a-z]+\d)\.u_capture_gate\.", g)
        if not (m and ga):
            continue
        mac = m.group(1) + ".u_sram.u_macro"
        ren = pin_act(d, mac, "A_REN")
        if not ren:
            continue
        cpw = sum(clkpin[n] for n in byd.get(g, []))
        sv = cpw * max(0.0, ga[1] - ren[1]) / ga[1] if ga[1] else 0.0
        cap_save += sv
        crow.append((g, "%.4f" % ga[1], "%.4f" % ren[1], mw(cpw), mw(sv)))
    if crow:
        L.append("")
        L.append("The capture gates are open in every cycle, though a macro reads in fewer. Opened")
        L.append("only in the cycle after a read, their registers' clock pins would draw in proportion:")
        L.append("")
        L.append(table(["capture gate", "GATE duty", "A_REN duty", "clock pins", "saving"], crow))
        L.append("")
        L.append("Saving of capture gates opened by the read: %s mW." % mw(cap_save))
    L.append("")

    # 4 ---------------------------------------------------------------
    L.append("4 SRAM accesses")
    L.append("===============")
    L.append("")
    sl, sres, sper = sram_section(d, a.delay)
    L.extend(sl)
    L.append("")

    # 5 ---------------------------------------------------------------
    L.append("5 Cells of the layout by class")
    L.append("==============================")
    L.append("")
    area = {}
    for c, g in d.cells.items():
        try:
            area[c] = float(g.attrs.get("area", 0))
        except ValueError:
            area[c] = 0.0

    def cclass(n):
        k = d.kind[n]
        if k in ("register", "named comb", "clock gate"):
            return "logic and registers from synthesis"
        if k == "synth comb":
            return "rebuilt logic (remap*)" if n.startswith("remap") else "logic and registers from synthesis"
        if k == "tie":
            return "tie cells"
        if k == "clock tree":
            return "clock tree buffers"
        if k.startswith("repair:"):
            return k[7:]
        return k
    cc = defaultdict(lambda: [0, 0.0, 0.0])
    for n in placed:
        r = cc[cclass(n)]
        r[0] += 1
        r[1] += area[d.insts[n][0]]
        r[2] += d.power[n][4]
    order5 = ["logic and registers from synthesis", "tie cells", "setup repair (rebuffer*)", "hold buffers (hold*)",
              "clock tree buffers", "scan-enable tree", "fanout repair (fanout*)", "slew repair (load_slew*)",
              "capacitance repair (max_cap*)", "rebuilt logic (remap*)", "input port buffers (input*)",
              "output port buffers (output*)"]
    rows = []
    for c in order5 + sorted(set(cc) - set(order5)):
        if c in cc:
            r = cc[c]
            rows.append((c, r[0], "%.0f" % r[1], mw(r[2])))
    rows.append(None)
    rows.append(("placed cells", sum(r[0] for r in cc.values()), "%.0f" % sum(r[1] for r in cc.values()),
                 mw(sum(r[2] for r in cc.values()))))
    L.append("Placed cells (decap, filler and macros not counted), area in um2 from the Liberty, power")
    L.append("in mW. The spec's row 'slew, capacitance and fanout repair' is fanout + slew + capacitance")
    L.append("+ rebuilt logic here.")
    L.append("")
    L.append(table(["class", "cells", "area um2", "power mW"], rows))
    L.append("")
    # cell types of some classes
    for c in ("setup repair (rebuffer*)", "hold buffers (hold*)", "clock tree buffers", "tie cells"):
        ty = Counter(d.insts[n][0] for n in placed if cclass(n) == c)
        L.append("%s: %s" % (c, ", ".join("%s %d" % kv for kv in ty.most_common())))
    L.append("")
    # tie cells and the pins they drive
    ties = [n for n in placed if d.kind[n] == "tie"]
    pins_by = defaultdict(lambda: [0, 0, set()])
    fan = Counter()
    per_macro_pol = Counter()
    for t in ties:
        pol = "1" if "tiehi" in d.insts[t][0] else "0"
        nsk = 0
        for net in d.out_nets.get(t, ()):
            for s, p in d.sinks.get(net, ()):
                nsk += 1
                if s != "<port>" and d.kind[s] == "macro":
                    base = re.sub(r"\[\d+\]$", "", p)
                    if base.startswith("A_BIST_"):
                        base = base
                    key = (base, pol)
                    per_macro_pol[(s, pol)] += 1
                else:
                    key = ("%s (%s)" % (d.kind.get(s, "port") if s != "<port>" else "port", p), pol)
                    per_macro_pol[("other", pol)] += 1
                pins_by[key][0] += 1
                pins_by[key][2].add(t)
        fan[nsk] += 1
    rows = []
    for (base, pol), r in sorted(pins_by.items(), key=lambda kv: (-kv[1][0], kv[0])):
        rows.append((base, "tie" + ("hi" if pol == "1" else "lo"), r[0], len(r[2])))
    L.append("Tie cells (%d) and the pins they drive, by macro pin name and polarity:" % len(ties))
    L.append("")
    L.append(table(["pin", "cell", "pins", "tie cells"], rows))
    L.append("")
    L.append("Pins a tie cell drives: %s." % ", ".join("%d: %d cells" % kv for kv in sorted(fan.items())))
    need8 = sum(math.ceil(v / 8.0) for v in per_macro_pol.values())
    L.append("Shared up to a fanout of 8 within each macro and polarity, %d tie cells would do: %d fewer." % (
        need8, len(ties) - need8))
    L.append("")
    pl, stagerows = pnr_stages(a.pnr)
    L.extend(pl)
    L.append("")

    # 6 ---------------------------------------------------------------
    L.append("6 Setup repair buffers and slack")
    L.append("================================")
    L.append("")
    reb = [n for n in placed if d.kind[n] == "repair:setup repair (rebuffer*)"]
    rp = sum(d.power[n][4] for n in reb)
    L.append("Setup repair buffers in the layout: %d, %s mW, %.0f um2." % (
        len(reb), mw(rp), sum(area[d.insts[n][0]] for n in reb)))
    drv = Counter()
    for n in reb:
        for net, pin in d.in_nets.get(n, ()):
            dd = d.driver.get(net)
            if dd:
                drv[d.kind.get(dd[0], "port") if dd[0] != "<port>" else "port"] += 1
    L.append("Their drivers: %s." % ", ".join("%s %d" % kv for kv in drv.most_common()))
    L.append("Whether their paths met setup before the buffers went in cannot be read from the")
    L.append("sign-off folder; the flow logs above give the slack after each repair only (see the")
    L.append("run record for what they establish).")
    L.append("")

    # 7 ---------------------------------------------------------------
    L.append("7 Clock tree leaf buffers")
    L.append("=========================")
    L.append("")
    lb = leaf_buffers(d, a.slew, a.leaf_transition)
    p = lb["power"]
    L.append("Leaf buffers (clkbuf_leaf_*): %d, %s; internal %s, switching %s, leakage %s, total %s mW." % (
        lb["count"], ", ".join("%s %d" % kv for kv in lb["cells"].most_common()), mw(p[0]), mw(p[1]), mw(p[2]), mw(p[3])))
    L.append("Internal power of the same buffers from the Liberty tables at the load their switching")
    L.append("power implies (C = 2 P / (V^2 density)): %s mW." % mw(lb["model_internal"]))
    lo = lb["loads"]
    tr = lb["trans"]
    if lo:
        L.append("Their loads from the switching power: min %.4f, median %.4f, max %.4f pF; their typical" % (
            lo[0], lo[len(lo) // 2], lo[-1]))
        L.append("output transition at that load now: median %.3f ns, max %.3f ns." % (tr[len(tr) // 2], tr[-1]))
    s = lb["saving"]
    L.append("With the smallest buffer whose typical output transition stays within %.2f ns at its" % lb["target"])
    L.append("load (%s), the estimate saves %s mW internal, %s mW on the nets that drive them and %s mW" % (
        ", ".join("%s %d" % kv for kv in lb["new"].most_common()), mw(s[0]), mw(s[1]), mw(s[2])))
    L.append("leakage: %s mW in all. Skew and latency are not estimated." % mw(sum(s)))
    L.append("")

    # summary of savings -----------------------------------------------
    L.append("8 Savings")
    L.append("=========")
    L.append("")
    rows = []
    st = sres["steady"]
    rows.append(("skip SRAM reads no window uses (every line)", mw(st[1]), mw(st[2]), 0))
    if "workload" in sres:
        w = sres["workload"]
        rows.append(("  and the window reads before the history is full", mw(w[1]), mw(w[2]), 0))
    rows.append(("leaf clock buffers sized to their load", mw(sum(s)), mw(sum(s)), 0))
    rows.append(("capture gates opened by the read only", mw(cap_save), mw(cap_save), 0))
    rows.append(("clock gates for free-clock registers with Q < 1/8", "<= " + mw(cand_save), "<= " + mw(cand_save), 0))
    rows.append(("remove the setup repair buffers", mw(rp), mw(rp), len(reb)))
    rows.append(("share tie cells up to fanout 8", mw(sum(d.power[n][4] for n in ties)), "-", len(ties) - need8))
    L.append(table(["fix", "saving mW, engine", "saving mW, schedule", "cells saved"], rows))
    L.append("")
    return "\n".join(L) + "\n"


if __name__ == "__main__":
    main(sys.argv[1:])
