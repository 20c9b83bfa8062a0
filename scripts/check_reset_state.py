#!/usr/bin/env python3
# ===========================================================================
# check_reset_state.py  Testbench task listing registers still unknown
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("include", help="SystemVerilog include to write")
args = parser.parse_args()

text = open(args.netlist).read()

# Every instance with a clock pin and a Q output is a register
registers = []
for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);\s*$", text, re.M | re.S):
    if re.search(r"\.CLK\(", pins) and re.search(r"\.Q\(", pins):
        registers.append(name.strip())
if not registers:
    sys.exit("FAIL no registers in the netlist")

# Escaped names need their trailing blank in a hierarchical reference
def reference(name):
    return f"dut.{name} .Q" if name.startswith("\\") else f"dut.{name}.Q"

# Bits of one register are counted together
groups = {}
for name in registers:
    base = re.sub(r"(\[\d+\])?\$_\w+$", "", name.lstrip("\\"))
    groups.setdefault(base, []).append(name)

with open(args.include, "w") as include:
    include.write("task automatic report_unknown_registers();\n")
    include.write("  int bits;\n")
    include.write("  int unknown = 0;\n")
    for base, names in groups.items():
        include.write("  bits = 0;\n")
        for name in names:
            include.write(f"  if ($isunknown({reference(name)})) bits++;\n")
        include.write("  if (bits > 0) begin\n")
        include.write(f"    $display(\"unknown register {base}: %0d of {len(names)} bits\", bits);\n")
        include.write("    unknown += bits;\n")
        include.write("  end\n")
    include.write(f"  $display(\"%0d of {len(registers)} register bits unknown\", unknown);\n")
    include.write("endtask\n")

print(f"{len(registers)} registers")
