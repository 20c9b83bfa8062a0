#!/usr/bin/env python3
# ===========================================================================
# make_miter.py  Mutated copy and miter set-up of one mutant
# ===========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from dataclasses import dataclass


@dataclass
class Mutant:
    source: str
    module: str
    clock: str
    resets: tuple
    pattern: str
    replacement: str
    changed: tuple
    depth: int


# Each edit is one operator or condition of the RTL, as the mutant check
# makes it. The changed registers are related by the miter itself. The
# induction closes at depth 4 for the bus mutants and 2 for the pair age.
# The depths are larger so that the base case reaches a whole bus transfer
# or skew check after reset and reports a real difference as a
# counterexample rather than as an open induction.
MUTANTS = {
    "read_address": Mutant(
        source="sre_axi_regs.sv",
        module="sre_axi_regs",
        clock="axi_clk",
        resets=("reset_n", "sync_reset_n"),
        pattern=r"if \(read_transfer\)(\s*begin\s*read_address\s*<=)",
        replacement=r"if (!read_transfer)\1",
        changed=("read_address",),
        depth=8,
    ),
    "request_data": Mutant(
        source="sre_axi_regs.sv",
        module="sre_axi_regs",
        clock="axi_clk",
        resets=("reset_n", "sync_reset_n"),
        pattern=r"if \(write_transfer\)(\s*begin\s*request_address\s*<=)",
        replacement=r"if (!write_transfer)\1",
        changed=("request_address", "request_data", "request_strobe"),
        depth=8,
    ),
    "pair_age": Mutant(
        source="sre_control.sv",
        module="sre_control",
        clock="clk",
        resets=("reset_n", "sync_reset_n"),
        pattern=r"(end\s+else\s+if\s*)\(pair_age > JOIN_CYCLES\)(\s*begin\s*pair_age\s*<=\s*3'd0;)",
        replacement=r"\1(1'b0)\2",
        changed=("pair_age",),
        depth=10,
    ),
}

COVER_DEPTH = 20

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("rtl", help="RTL folder")
parser.add_argument("out", help="folder to write")
parser.add_argument("parameters", nargs="*", help="NAME=VALUE of the design")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

mutant = MUTANTS[args.mutant]
here = os.path.dirname(os.path.abspath(__file__))
os.makedirs(args.out, exist_ok=True)

# ---------------------------------------------------------------------------
# Mutated copy
# ---------------------------------------------------------------------------

source = os.path.join(args.rtl, mutant.source)
text = open(source).read()

edited, count = re.subn(mutant.pattern, mutant.replacement, text)
if count != 1:
    sys.exit(f"FAIL {args.mutant}: the edit matches {count} times in {source}, not once")

edited, count = re.subn(rf"\bmodule\s+{mutant.module}\b", f"module {mutant.module}_mutant", edited)
if count != 1:
    sys.exit(f"FAIL {args.mutant}: module {mutant.module} found {count} times in {source}")

original_file = os.path.join(args.out, "original.sv")
mutant_file = os.path.join(args.out, "mutant.sv")
open(original_file, "w").write(text)
open(mutant_file, "w").write(edited)

# ---------------------------------------------------------------------------
# Ports and registers of the module
# ---------------------------------------------------------------------------

# Only parameters that the module declares are passed on
parameters = []
for setting in args.parameters:
    name, value = setting.split("=", 1)
    if re.search(rf"\bparameter\b[^;]*?\b{name}\b", text):
        parameters.append((name, value))

gate_file = os.path.join(here, "clock_gate_pass.sv")
json_file = os.path.join(args.out, "module.json")
overrides = " ".join(f"-G {name}={value}" for name, value in parameters)
command = (f"read_slang {overrides} --top {mutant.module} {original_file} {gate_file}; "
           f"proc; write_json {json_file}")
result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.out, "module.log"), "-p", command],
                        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if result.returncode != 0:
    sys.exit(f"FAIL {args.mutant}: the RTL does not read, see {args.out}/module.log")

design = json.load(open(json_file))["modules"]
module = next(body for name, body in design.items() if name.split("$")[0] == mutant.module)

inputs = [(name, len(port["bits"])) for name, port in module["ports"].items() if port["direction"] == "input"]
outputs = [(name, len(port["bits"])) for name, port in module["ports"].items() if port["direction"] == "output"]

register_bits = set()
for cell in module["cells"].values():
    if "dff" in cell["type"]:
        register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

registers = sorted(name for name, net in module["netnames"].items()
                   if not net["hide_name"] and name not in module["ports"]
                   and register_bits.intersection(bit for bit in net["bits"] if isinstance(bit, int)))

for name in mutant.changed:
    if name not in registers:
        sys.exit(f"FAIL {args.mutant}: register {name} not found in {mutant.module}")
for name in mutant.resets + (mutant.clock,):
    if name not in dict(inputs):
        sys.exit(f"FAIL {args.mutant}: input {name} not found in {mutant.module}")

# ---------------------------------------------------------------------------
# Both copies
# ---------------------------------------------------------------------------

def declaration(width):
    return f"[{width - 1}:0] " if width > 1 else ""

# The inputs are ports of the miter. An undriven variable would read as x
# and be taken for a constant.
ports = [f"input logic {declaration(width)}{name}" for name, width in inputs]
with open(os.path.join(args.out, "ports.svh"), "w") as include:
    include.write(",\n".join("  " + port for port in ports) + "\n")

lines = []
for name, width in outputs:
    lines.append(f"logic {declaration(width)}original_{name};")
    lines.append(f"logic {declaration(width)}mutant_{name};")
lines.append("")

lines.append("logic started = 1'b0;")
lines.append(f"always_ff @(posedge {mutant.clock}) started <= 1'b1;")
lines.append("")

override = ", ".join(f".{name}({value})" for name, value in parameters)
override = f" #({override})" if override else ""
for copy, module_name in (("original", mutant.module), ("mutant", f"{mutant.module}_mutant")):
    connections = [f".{name}({name})" for name, _ in inputs]
    connections += [f".{name}({copy}_{name})" for name, _ in outputs]
    lines.append(f"{module_name}{override} {copy} (")
    lines += [f"  {connection}," for connection in connections[:-1]]
    lines.append(f"  {connections[-1]}")
    lines.append(");")
    lines.append("")

# Registers without a reset differ between the copies until the first edge.
# Every register outside the edit is held equal too, so that the induction
# closes within a few cycles. A difference in a register that the ports
# show only later would otherwise survive any induction depth.
lines.append("always_comb begin")
lines.append("  if (!started) begin")
for name in mutant.resets:
    lines.append(f"    assume (!{name});")
lines.append("  end else begin")
for name, _ in outputs:
    lines.append(f"    assert (original_{name} == mutant_{name});")
for name in registers:
    if name not in mutant.changed:
        lines.append(f"    assert (original.{name} == mutant.{name});")
lines.append("  end")
lines.append("end")

with open(os.path.join(args.out, "copies.svh"), "w") as include:
    include.write("\n".join("  " + line if line else "" for line in lines) + "\n")

# ---------------------------------------------------------------------------
# Proof job
# ---------------------------------------------------------------------------

miter_file = os.path.join(here, f"{args.mutant}.sv")
sources = [original_file, mutant_file, miter_file, gate_file,
           os.path.join(args.out, "ports.svh"), os.path.join(args.out, "copies.svh")]
sources += [os.path.join(here, name) for name in re.findall(r'`include "(\w+\.svh)"', open(miter_file).read())
            if os.path.exists(os.path.join(here, name))]

# The cover task shows that the edit takes effect under the assumptions, so
# that a proof cannot pass on assumptions that exclude it
with open(os.path.join(args.out, "proof.sby"), "w") as job:
    job.write(f"""[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {mutant.depth}
cover: mode cover
cover: depth {COVER_DEPTH}
timeout {args.timeout}

[engines]
smtbmc z3

[script]
read_slang --top miter original.sv mutant.sv {args.mutant}.sv clock_gate_pass.sv
prep -top miter

[files]
""")
    job.write("".join(f"{os.path.abspath(path)}\n" for path in sources))

print(f"{args.mutant}: {mutant.module}, {len(inputs)} inputs, {len(outputs)} outputs, "
      f"{len(registers)} registers, depth {mutant.depth}")
