#!/usr/bin/env python3
# ===========================================================================
# check_scan_shift.py  Scan chain lengths traced through a netlist
# ===========================================================================

import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("cells", help="cell models, for the pin directions")
parser.add_argument("include", help="SystemVerilog include to write")
parser.add_argument("--chains", help="chain list to compare the trace with")
parser.add_argument("--model", action="append", default=[],
                    help="more cell models, such as the clock gate's, which Liberty gives no function")
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Cell outputs
# ---------------------------------------------------------------------------

outputs = {}
module = None
for line in (line for path in [args.cells] + args.model for line in open(path)):
    found = re.match(r"\s*module\s+(\w+)", line)
    if found:
        module = found.group(1)
        outputs[module] = set()
    found = re.match(r"\s*output\s+(\w+)\s*;", line)
    if found and module:
        outputs[module].add(found.group(1))

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Escaped names end at white space; the trailing blank is dropped
def net_name(text):
    return text.strip()

text = open(args.netlist).read()
body = text[text.index(");") + 2:]

instances = {}
driver = {}
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", pins)}
    instances[name] = (cell, connections)
    for pin in outputs.get(cell, ()):
        if pin in connections:
            driver[connections[pin]] = (name, pin)

for left, right in re.findall(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |[^;\s]+)\s*;", body, re.M):
    driver[net_name(left)] = ("assign", net_name(right))

scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
if not scan_flops:
    sys.exit("FAIL no scan flops in the netlist")

# Input ports, which end a clock trace
ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))


# Clock port and edge of a clock net, through buffers, inverters and clock
# gates, whose CLK pin passes the edge unchanged
def clock_of(net):
    parity = 0
    for _ in range(64):
        if net in ports:
            return f"{net} {'falling' if parity else 'rising'}"
        source = driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if "CLK" in pins:
            net = pins["CLK"]
        elif re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", cell):
            parity ^= cell.startswith("sg13g2_inv")
            net = pins["A"]
        else:
            return None
    return None


# ---------------------------------------------------------------------------
# Chains, from each output back to its input
# ---------------------------------------------------------------------------

lengths = []
inverted = []
traced = {}
on_chains = set()
broken = 0
print(f"{'chain':<6} {'flops':>6} {'inverted':>9}  first flop")
for index in range(CHAINS):
    net = f"scan_out[{index}]"
    target = f"scan_in[{index}]"
    flops = []
    # Inversion after each flop's Q, up to the next SCD or the output
    after = []
    parity = 0
    fault = None
    seen = set()
    while net != target:
        if net in seen:
            fault = f"loop at {net}"
            break
        seen.add(net)
        source = driver.get(net)
        if source is None:
            reader = flops[-1] if flops else f"scan_out[{index}]"
            fault = f"{reader} reads {net}, which no cell drives"
            break
        name, pin = source
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if name in scan_flops:
            flops.append(name)
            after.append(parity)
            parity = 0
            net = pins["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", cell):
            parity ^= cell.startswith("sg13g2_inv")
            net = pins["A"]
        else:
            fault = f"{net} comes from {cell} {name}"
            break
    if not fault and not flops:
        fault = "the input reaches the output through no flop"
    if fault:
        broken += 1
        print(f"FAIL chain {index} broken after {len(flops)} flops from the output: {fault}")
        continue
    on_chains.update(flops)
    lengths.append(len(flops))
    total = parity
    for value in after:
        total ^= value
    inverted.append(total)
    # From the input on, each flop with the inversion ahead of its SCD
    order = flops[::-1]
    ahead = [parity] + after[::-1][:-1]
    clocks = {clock_of(instances[name][1].get("CLK", "")) for name in order}
    traced[index] = {
        "scan_in": target, "scan_out": f"scan_out[{index}]",
        "clock": clocks.pop() if len(clocks) == 1 else f"mixed {sorted(map(str, clocks))}",
        "length": len(flops), "inverted": total,
        "cells": list(zip(ahead, order)), "out": after[0],
    }
    print(f"{index:<6} {len(flops):>6} {total:>9}  {flops[-1]}")

off_chains = scan_flops - on_chains
if not broken and off_chains:
    print(f"FAIL {len(off_chains)} scan flops lie on no chain, such as {sorted(off_chains)[0]}")
if broken or off_chains:
    sys.exit(1)

# ---------------------------------------------------------------------------
# Chain list to compare with
# ---------------------------------------------------------------------------

def read_chains(path):
    listed = {}
    header = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split() if not line.lstrip().startswith("#") else []
        if not words:
            continue
        key = words[0]
        if chain is None:
            if key == "chain":
                chain = {"cells": [], "line": number}
                listed[int(words[1])] = chain
            elif key == "mode":
                header[words[1]] = " ".join(words[2:])
            else:
                header[key] = " ".join(words[1:])
        elif key == "end":
            chain = None
        elif key == "cell":
            chain["cells"].append((int(words[1]), int(words[2]), words[3]))
        elif key in ("length", "inverted", "out"):
            chain[key] = int(words[1])
        else:
            chain[key] = " ".join(words[1:])
    return header, listed


differences = []
if args.chains:
    header, listed = read_chains(args.chains)
    for mode, values in (("shift", "test_mode 1 scan_en 1"), ("capture", "test_mode 1 scan_en 0")):
        if header.get(mode) != values:
            differences.append(f"{mode} mode reads '{header.get(mode)}', not '{values}'")
    if header.get("chains") != str(CHAINS) or sorted(listed) != list(range(CHAINS)):
        differences.append(f"the list has chains {sorted(listed)}, the netlist {CHAINS}")
    for index, trace in traced.items():
        entry = listed.get(index)
        if entry is None:
            continue
        for key in ("scan_in", "scan_out", "clock", "length", "inverted", "out"):
            if entry.get(key) != trace[key]:
                differences.append(f"chain {index}: {key} is {entry.get(key)} in the list, "
                                   f"{trace[key]} in the netlist")
        cells = entry["cells"]
        if [position for position, _, _ in cells] != list(range(1, len(cells) + 1)):
            differences.append(f"chain {index}: the positions of the list do not run from 1")
        for position, ((listed_inv, listed_name), (inv, name)) in enumerate(
                zip([(c[1], c[2]) for c in cells], trace["cells"]), 1):
            if listed_name != name:
                differences.append(f"chain {index} position {position}: {listed_name} in the list, "
                                   f"{name} in the netlist")
            elif listed_inv != inv:
                differences.append(f"chain {index} position {position}: inversion {listed_inv} "
                                   f"in the list, {inv} in the netlist")
        if len(cells) != len(trace["cells"]):
            differences.append(f"chain {index}: {len(cells)} cells in the list, "
                               f"{len(trace['cells'])} in the netlist")
    for difference in differences[:12]:
        print(f"FAIL {difference}")
    if len(differences) > 12:
        print(f"FAIL and {len(differences) - 12} differences more")
    if differences:
        print(f"FAIL the netlist's chains differ from {args.chains} in {len(differences)} places")
        sys.exit(1)
    print(f"chain list: {args.chains} equal to the netlist's trace, "
          f"{sum(lengths)} registers in order, clocks and inversions")

with open(args.include, "w") as include:
    include.write(f"localparam int CHAINS = {CHAINS};\n")
    include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    include.write(f"localparam int LONGEST = {max(lengths)};\n")
    include.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")

print(f"{len(on_chains)} scan flops on {CHAINS} chains")
