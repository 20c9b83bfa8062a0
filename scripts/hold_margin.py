#!/usr/bin/env python3
# ===========================================================================
# hold_margin.py  Flow hold slack against sign-off, by endpoint class
# ===========================================================================

import glob
import os
import re
import statistics
import sys

# A repair margin acts on the ends whose slack in the flow lies under it:
# the difference is read over the ends under twice the margin in use
WINDOW_NS = 0.2
GUARD_NS  = 0.02
SRAM_PIN = re.compile(r"/A_[A-Z_]+(\[\d+\])?$")


def endpoint_class(pin, launch, capture):
    if pin.endswith("/SCD") or pin.startswith("scan_out"):
        return "scan shift"
    if SRAM_PIN.search(pin):
        return "SRAM inputs"
    if "-" not in (launch, capture) and launch != capture:
        return "clk and axi_clk"
    return "rest"


def read_flow(path):
    views = {}
    with open(path) as file:
        for line in file:
            view, corner, slack, pin, launch, capture = line.rstrip("\n").split("\t")
            ends = views.setdefault(view, {})
            slack = float(slack)
            if pin not in ends or slack < ends[pin][0]:
                ends[pin] = (slack, launch, capture)
    return views


def read_signoff(folder):
    reports = sorted(glob.glob(os.path.join(folder, "*", "*", "sta.tsv")))
    if not reports:
        sys.exit(f"hold_margin: no sign-off endpoint list under {folder}")
    ends = {}
    for report in reports:
        count = 0
        with open(report) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) < 6:
                    sys.exit(f"hold_margin: unparsed line in {report}: {line.strip()}")
                slack, pin = float(fields[4]), fields[5]
                ends[pin] = min(slack, ends.get(pin, slack))
                count += 1
        if count == 0:
            sys.exit(f"hold_margin: no hold endpoints in {report}")
        print(f"sign-off: {count} hold endpoints in {os.path.relpath(report, folder)}")
    return ends


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_margin.py FLOW_TSV SIGNOFF_TIMING_FOLDER")
    views = read_flow(sys.argv[1])
    signoff = read_signoff(sys.argv[2])
    classes = ["scan shift", "SRAM inputs", "clk and axi_clk", "rest"]

    worst_near = None
    for view in ("placement", "extracted", "final"):
        if view not in views:
            sys.exit(f"hold_margin: view {view} missing from the flow's list")
        flow = views[view]
        missing = [pin for pin in flow if pin not in signoff]
        print(f"\n{view}: {len(flow)} endpoints, {len(missing)} not in sign-off's list")
        print(f"  {'class':16} {'ends':>6} {'worst d':>8} {'p99 d':>8} {'mean d':>8} "
              f"{'near':>5} {'worst d near':>12} {'flow min':>9} {'s/o min':>8}")
        for name in classes:
            diffs, near, flows, signs = [], [], [], []
            for pin, (slack, launch, capture) in flow.items():
                if pin not in signoff or endpoint_class(pin, launch, capture) != name:
                    continue
                difference = slack - signoff[pin]
                diffs.append(difference)
                flows.append(slack)
                signs.append(signoff[pin])
                if slack < WINDOW_NS:
                    near.append(difference)
            if not diffs:
                print(f"  {name:16} {0:6d}")
                continue
            diffs.sort()
            p99 = diffs[min(len(diffs) - 1, int(0.99 * len(diffs)))]
            near_worst = max(near) if near else float("nan")
            print(f"  {name:16} {len(diffs):6d} {diffs[-1]:8.3f} {p99:8.3f} {statistics.mean(diffs):8.3f} "
                  f"{len(near):5d} {near_worst:12.3f} {min(flows):9.3f} {min(signs):8.3f}")
            if view == "extracted" and near:
                worst_near = near_worst if worst_near is None else max(worst_near, near_worst)

    print("\nd is the flow's slack less the sign-off's (ns); near counts the ends under "
          f"{WINDOW_NS} ns in the flow's view")
    if worst_near is None:
        sys.exit("hold_margin: no endpoint near the hold limit in the extracted view")
    print(f"worst d near the limit, extracted view: {worst_near:.3f} ns")
    print(f"repair margin: {worst_near:.3f} + guard {GUARD_NS:.3f} = {worst_near + GUARD_NS:.3f} ns")


if __name__ == "__main__":
    main()
