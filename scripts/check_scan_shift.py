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
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Cell outputs
# ---------------------------------------------------------------------------

outputs = {}
module = None
for line in open(args.cells):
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

# ---------------------------------------------------------------------------
# Chains, from each output back to its input
# ---------------------------------------------------------------------------

lengths = []
inverted = []
on_chains = set()
broken = 0
print(f"{'chain':<6} {'flops':>6} {'inverted':>9}  first flop")
for index in range(CHAINS):
    net = f"scan_out[{index}]"
    target = f"scan_in[{index}]"
    flops = []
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
    inverted.append(parity)
    print(f"{index:<6} {len(flops):>6} {parity:>9}  {flops[-1]}")

off_chains = scan_flops - on_chains
if not broken and off_chains:
    print(f"FAIL {len(off_chains)} scan flops lie on no chain, such as {sorted(off_chains)[0]}")
if broken or off_chains:
    sys.exit(1)

with open(args.include, "w") as include:
    include.write(f"localparam int CHAINS = {CHAINS};\n")
    include.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    include.write(f"localparam int LONGEST = {max(lengths)};\n")
    include.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")

print(f"{len(on_chains)} scan flops on {CHAINS} chains")
