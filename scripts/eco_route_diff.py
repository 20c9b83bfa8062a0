#!/usr/bin/env python3
# ===========================================================================
# eco_route_diff.py  Wires that the router changed beyond the ECO's nets
# ===========================================================================
"""Compares the routed wires of every signal net of the ECO's final DEF with
those of the start DEF. A net counts as asked for when the ECO routed it on
purpose: it is in the list of nets that the patch stage gave to the router,
or a pin of it sits on a cell that the ECO added or resized. Every other net
whose wires differ was changed by the router on its own, as it cleared the
way for the ECO's wires. Metal fill and special nets are left out. Fails if
either DEF has no routed net, or if a net of the start is missing from the
ECO's DEF without a removed cell to explain it."""

import argparse
import hashlib
import re
import sys


def read_def(path):
    """Masters by instance, and per net its pins and a digest of its wires"""
    masters = {}
    nets = {}
    section = None
    current = None
    text = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = component.match(line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                stripped = line.strip()
                if current is None and stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
                if current is not None and stripped.endswith(";"):
                    body = " ".join(text)
                    head, _, wires = body.partition("+ ROUTED")
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    # The segments as a set, since the DEF's order of them
                    # carries no meaning
                    segments = sorted(" ".join(part.split()) for part in wires.rstrip(" ;").split(" NEW "))
                    digest = hashlib.sha256("\n".join(segments).encode()).hexdigest() if wires else None
                    nets[current] = (pins, digest)
                    current = None
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="start DEF (release 1.3's final DEF)")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("asked", help="nets that the patch stage gave to the router, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start_masters, start_nets = read_def(args.start)
    final_masters, final_nets = read_def(args.final)
    routed_start = sum(1 for pins, digest in start_nets.values() if digest)
    routed_final = sum(1 for pins, digest in final_nets.values() if digest)
    if routed_start == 0 or routed_final == 0:
        sys.exit("eco_route_diff: FAIL, no routed net in %s" % (args.start if routed_start == 0 else args.final))

    with open(args.asked) as source:
        asked = {line.strip() for line in source if line.strip()}

    changed_cells = {name for name, master in final_masters.items()
                     if start_masters.get(name) != master}
    removed_cells = {name for name in start_masters if name not in final_masters}

    def on_changed_cell(pins):
        return any(inst in changed_cells or inst in removed_cells for inst, _ in pins)

    unasked = []
    asked_changed = 0
    unchanged = 0
    gone = []
    for name, (pins, digest) in start_nets.items():
        if digest is None:
            continue
        if name not in final_nets:
            if not any(inst in removed_cells for inst, _ in pins):
                gone.append(name)
            continue
        final_pins, final_digest = final_nets[name]
        if final_digest == digest:
            unchanged += 1
        elif name in asked or on_changed_cell(final_pins) or on_changed_cell(pins):
            asked_changed += 1
        else:
            unasked.append(name)
    new_nets = sum(1 for name, (pins, digest) in final_nets.items() if name not in start_nets and digest)

    lines = [
        "eco_route_diff: %s against %s" % (args.final, args.start),
        "routed nets of the start        %d" % routed_start,
        "unchanged                       %d" % unchanged,
        "changed, asked for by the ECO   %d" % asked_changed,
        "changed by the router alone     %d" % len(unasked),
        "new nets                        %d" % new_nets,
        "start nets gone without a removed cell: %d" % len(gone),
    ]
    lines += ["unasked %s" % name for name in sorted(unasked)]
    lines += ["gone %s" % name for name in sorted(gone)]
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    if gone:
        sys.exit("eco_route_diff: FAIL, %d start nets are missing from the ECO's DEF" % len(gone))
    print("eco_route_diff: done, list in %s" % args.output)


if __name__ == "__main__":
    main()
