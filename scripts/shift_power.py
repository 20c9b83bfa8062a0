#!/usr/bin/env python3
# ===========================================================================
# shift_power.py  Report of the scan shift's power, charge and static drop
# ===========================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

SUPPLY = 1.2            # V
FREQUENCY = 25e6        # Hz, both clocks in shift
PERIOD_NS = 40.0
DROP_SHARE = 0.2        # % of the supply, the block's share (integration notes, section 4)
DECAP_RATIO = 10        # decap of ten times the capacitance switched in a cycle

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--spef", required=True, help="parasitics that the power was computed with")
parser.add_argument("--chains", required=True, help="scan chain list of the netlist")
parser.add_argument("--min-annotated", type=float, default=95.0)
parser.add_argument("--decap", required=True, help="the decap capacitance of the final rows")
args = parser.parse_args()

folder = Path(args.folder)
failures = []
figures = {}


def figure(name, value):
    if value is None or (isinstance(value, float) and not math.isfinite(value)):
        failures.append(f"no figure for {name}")
    figures[name] = value
    return value


def read_tsv(path):
    lines = path.read_text().splitlines()
    head = lines[0].split("\t")
    return [dict(zip(head, line.split("\t"))) for line in lines[1:] if line]


def need(name):
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        failures.append(f"{name} is missing or empty")
        return None
    return path


# ---------------------------------------------------------------------------
# Simulation: window and SRAM accesses
# ---------------------------------------------------------------------------

window_from = float((folder / "window_from_ns").read_text()) if need("window_from_ns") else None
accesses = {}
if need("shift.log"):
    for line in (folder / "shift.log").read_text().splitlines():
        found = re.match(r"shift_power: macro (\S+) edges (\d+) accesses (\d+) writes (\d+) reads (\d+) unknown (\d+)", line)
        if found:
            name = re.sub(r"^shift_power_tb\.dut\.|\.monitor$", "", found.group(1))
            accesses[name] = dict(zip(("edges", "accesses", "writes", "reads", "unknown"),
                                      map(int, found.groups()[1:])))

# ---------------------------------------------------------------------------
# Activity of the run, by instance and pin
# ---------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


duration_ps = None
pins = {}            # instance -> {pin: (T0, T1, TX, TC)}
top_nets = {}
if need("activity.saif"):
    stack = []
    for line in open(folder / "activity.saif"):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration_ps = float(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE "):
            stack.append(unescape(text.split(None, 1)[1]))
        elif text == "(NET":
            stack.append(None)
        elif text == ")":
            if stack:
                stack.pop()
        elif text.startswith("(") and stack and stack[-1] is None:
            found = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", text)
            if not found:
                continue
            values = tuple(int(v) for v in found.groups()[1:])
            path = [item for item in stack if item is not None]
            if len(path) == 2:
                top_nets[unescape(found.group(1))] = values
            elif len(path) == 3:
                pins.setdefault(path[2], {})[unescape(found.group(1))] = values

cycles = figure("window cycles", duration_ps / (PERIOD_NS * 1000.0) if duration_ps else None)

# Registers of the chains
chain_flops = []
for line in open(args.chains):
    words = line.split()
    if words[:1] == ["cell"]:
        chain_flops.append(unescape(words[3]))

netlist_cells = {}
if need("instances.tsv"):
    instances = read_tsv(folder / "instances.tsv")
    for row in instances:
        row["instance"] = unescape(row["instance"])
        netlist_cells[row["instance"]] = row["cell"]
else:
    instances = []

flops = [name for name, cell in netlist_cells.items() if re.match(r"sg13g2_s?dfrbp", cell)]
flop_toggles = {name: pins.get(name, {}).get("Q", (0, 0, 0, None))[3] for name in flops}
missing_flops = [name for name, toggles in flop_toggles.items() if toggles is None]
toggling_flops = [name for name, toggles in flop_toggles.items() if toggles]
x_time = sum(pins.get(name, {}).get("Q", (0, 0, 0, 0))[2] for name in flops)
gates = [name for name, cell in netlist_cells.items() if cell.startswith("sg13g2_slgcp")]
open_gates = [name for name in gates if pins.get(name, {}).get("GCLK", (0, 0, 0, 0))[3]]

# Every logic cell whose output changes
outputs = ("Q", "Y", "X", "GCLK", "L_HI", "L_LO")
logic = [name for name, cell in netlist_cells.items()
         if not re.match(r"sg13g2_(decap|fill|antenna)|RM_IHPSG13", cell)]
toggling_cells = [name for name in logic
                  if any(pins.get(name, {}).get(pin, (0, 0, 0, 0))[3] for pin in outputs)]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

groups = {}
if need("power.json"):
    groups = json.loads((folder / "power.json").read_text())
total = figure("total power", groups.get("Total", {}).get("total"))

origins = {}
if need("annotation.tsv"):
    origins = {row["origin"]: int(row["pins"]) for row in read_tsv(folder / "annotation.tsv")}
pin_count = sum(origins.values())
annotated = origins.get("saif", 0) + origins.get("user", 0)
coverage = figure("annotated pins", 100.0 * annotated / pin_count if pin_count else None)

drops = {}
if need("power.log"):
    net = None
    for line in (folder / "power.log").read_text().splitlines():
        found = re.match(r"Net\s*:\s*(\S+)", line)
        if found:
            net = found.group(1)
        found = re.match(r"Worstcase IR drop\s*:\s*(\S+) V", line)
        if found and net:
            drops[net] = float(found.group(1))
for net in ("VDD", "VSS"):
    figure(f"drop {net}", drops.get(net))

# SRAMs: power as simulated and with the enables held low
srams = [row for row in instances if row["cell"].startswith("RM_IHPSG13")]
idle = {unescape(row["instance"]): row for row in read_tsv(folder / "srams_idle.tsv")} if need("srams_idle.tsv") else {}
sram_pins = read_tsv(folder / "sram_pins.tsv") if need("sram_pins.tsv") else []
for row in sram_pins:
    row["pin"] = unescape(row["pin"])


def sram_pin(instance, pattern):
    rows = [row for row in sram_pins
            if row["pin"].startswith(instance + "/") and re.fullmatch(pattern, row["pin"].split("/")[-1])]
    return [(float(row["per_second"]), float(row["duty"])) for row in rows]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

out = print
out("shift power: scan shift at 25 MHz, test_mode 1, scan_en 1, random data through every chain")
if window_from is not None and cycles:
    out(f"window: from {window_from:.0f} ns (the end of the first fill), {cycles:.1f} cycles of 40 ns")
out(f"corner: typical, {SUPPLY} V, 25 C; parasitics {args.spef}")
out(f"activity: {annotated} of {pin_count} pins from the run ({coverage:.2f}%, at least {args.min_annotated:g}%): "
    f"{origins.get('saif', 0)} read, {origins.get('user', 0)} SRAM pins from their nets; "
    f"{origins.get('clock', 0)} clock pins at their SDC clock, "
    f"{pin_count - annotated - origins.get('clock', 0)} other (unannotated.txt)"
    if coverage is not None else "activity: no pin count")
out("")
out(f"{'group':<14} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (mW)")
for group in ("Macro", "Sequential", "Combinational", "Clock", "Pad", "Total"):
    values = groups.get(group)
    if values is None:
        failures.append(f"no power of group {group}")
        continue
    out(f"{group.lower():<14} " + " ".join(f"{1e3 * values[k]:>10.3f}" for k in ("internal", "switching", "leakage", "total")))

placed = None
try:
    found = re.search(r"^capacitance\s+([\d.]+) nF", Path(args.decap).read_text(), re.M)
    placed = float(found.group(1)) if found else None
except OSError:
    pass
if placed is None:
    failures.append(f"no decap capacitance in {args.decap}")

if total:
    charge = figure("charge", total / (SUPPLY * FREQUENCY) * 1e9)          # nC
    capacitance = figure("capacitance", charge / SUPPLY)                     # nF
    out("")
    out(f"charge per shift cycle from VDD: {charge:.3f} nC (P / (1.2 V x 25 MHz))")
    if placed is not None:
        out(f"equivalent switched capacitance: {capacitance:.3f} nF; the decap rule "
            f"({DECAP_RATIO} times) asks {DECAP_RATIO * capacitance:.2f} nF, "
            f"{placed:.2f} nF placed ({placed / capacitance:.1f} times)")
        if placed < DECAP_RATIO * capacitance:
            failures.append(f"the decap rule asks {DECAP_RATIO * capacitance:.2f} nF for the shift, "
                            f"{placed:.2f} nF placed")

out("")
for net in ("VDD", "VSS"):
    if net in drops:
        percent = 100.0 * drops[net] / SUPPLY
        out(f"static drop {net}: {1e3 * drops[net]:.3f} mV, {percent:.3f}% of 1.2 V "
            f"({'within' if percent <= DROP_SHARE else 'OVER'} the block's {DROP_SHARE}%), fed at the TopMetal1 pins")

out("")
out(f"registers: {len(toggling_flops)} of {len(flops)} toggle "
    f"({len(chain_flops)} on the chains), {sum(t or 0 for t in flop_toggles.values()) / max(1, len(flops)) / (cycles or 1):.3f} "
    f"Q transitions a cycle each on average; Q unknown for {x_time / max(1, len(flops)) / (duration_ps or 1) * 100:.2f}% of the window")
if missing_flops:
    out(f"  {len(missing_flops)} registers have no activity in the run, such as {missing_flops[0]}")
unknown_nets = [name for name, values in top_nets.items() if values[2]]
net_time = sum(sum(values[:3]) for values in top_nets.values())
out(f"nets: {len(unknown_nets)} of {len(top_nets)} unknown for part of the window, "
    f"{100.0 * sum(values[2] for values in top_nets.values()) / max(1, net_time):.2f}% of all net time "
    f"(the SRAMs' read data, after reads of words not yet written)")
out(f"clock gates: {len(open_gates)} of {len(gates)} pass the clock")
out(f"logic cells: {len(toggling_cells)} of {len(logic)} change an output")

out("")
out(f"{'SRAM':<38} {'access':>7} {'write':>6} {'read':>6} {'A_MEN':>6} {'A_WEN':>6} {'A_REN':>6} {'A_DIN':>6} {'mW':>7} {'idle':>7}")
saving = 0.0
access_share = []
for row in srams:
    name = row["instance"]
    count = accesses.get(name)
    if count is None or not count["edges"]:
        failures.append(f"no access count of {name}")
        continue
    edges = count["edges"]
    share = count["accesses"] / edges
    access_share.append(share)
    duty = {pin: sram_pin(name, pin) for pin in ("A_MEN", "A_WEN", "A_REN")}
    din = sram_pin(name, r"A_DIN\[(\d|[1-4]\d|5[0-5])\]")
    din_rate = sum(rate for rate, _ in din) / max(1, len(din)) / FREQUENCY
    power = float(row["total_w"]) * 1e3
    held = float(idle[name]["total_w"]) * 1e3 if name in idle else float("nan")
    saving += power - held
    out(f"{name:<38} {share:>7.1%} {count['writes'] / edges:>6.1%} {count['reads'] / edges:>6.1%} "
        + " ".join(f"{duty[pin][0][1] if duty[pin] else float('nan'):>6.3f}" for pin in ("A_MEN", "A_WEN", "A_REN"))
        + f" {din_rate:>6.3f} {power:>7.3f} {held:>7.3f}")
    if count["unknown"]:
        out(f"  {name}: enables unknown at {count['unknown']} of {edges} edges")
out("  access: share of the clock edges with A_MEN and A_WEN or A_REN high; write, read likewise;")
out("  A_MEN to A_REN: share of time high; A_DIN: transitions a cycle of each of bits [55:0];")
out("  idle: the macro's power with A_MEN, A_WEN and A_REN held low, its other pins as simulated")
if access_share and total:
    figure("SRAM saving", saving)
    mean = sum(access_share) / len(access_share)
    out(f"SRAMs accessed at {mean:.1%} of the shift edges on average; held idle while scan_en is high they "
        f"would draw {saving:.3f} mW less, {100 * saving / (1e3 * total):.1f}% of the shift power")

out("")
for name in sorted(figures):
    if figures[name] is None:
        out(f"FAIL no figure: {name}")
if coverage is not None and coverage < args.min_annotated:
    failures.append(f"the run's activity covers {coverage:.2f}% of the pins, less than {args.min_annotated:g}%")
if missing_flops:
    failures.append(f"{len(missing_flops)} registers without activity")
for failure in dict.fromkeys(failures):
    out(f"FAIL {failure}")
if failures:
    sys.exit(1)
out(f"shift_power: PASS, {1e3 * total:.2f} mW, {figures['charge']:.3f} nC a cycle, "
    f"drop VDD {1e3 * drops['VDD']:.3f} mV, VSS {1e3 * drops['VSS']:.3f} mV")
