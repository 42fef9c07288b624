#!/usr/bin/env python3
"""Clock and crossing summary of routed nextpnr-ecp5 runs."""
import json
import os
import re
import sys

# the card's seven clocks, matched on nextpnr's clock net names
CLOCKS = [
    ("rx_clk[0]", r"feed_rxc\[0\]", 125.0),
    ("rx_clk[1]", r"feed_rxc\[1\]", 125.0),
    ("rx_clk[2]", r"feed_rxc\[2\]", 125.0),
    ("rx_clk[3]", r"feed_rxc\[3\]", 125.0),
    ("tx_clk", r"tx_clk", 125.0),
    ("book_clk", r"book_clk", 90.0),
    ("usb_clk", r"usb_clk", 60.0),
]


def clock_of(net):
    for name, pattern, _ in CLOCKS:
        if re.search(pattern, net):
            return name
    return None


def edge_clock(text):
    if text == "<async>":
        return "async"
    return clock_of(text) or text


# summarize one run folder
def summarize(folder):
    report_path = os.path.join(folder, "report.json")
    problems = []
    if not os.path.exists(report_path):
        return None, [f"{folder}: no report.json"]
    report = json.load(open(report_path))
    if "fmax" not in report or "critical_paths" not in report:
        return None, [f"{folder}: report.json lacks fmax or critical_paths"]

    fmax = {}
    for net, figures in report["fmax"].items():
        name = clock_of(net)
        if name is None:
            problems.append(f"{folder}: clock net {net} matches none of the card's clocks")
            continue
        fmax[name] = (figures["achieved"], figures["constraint"])

    rows = []
    for name, _, target in CLOCKS:
        if name not in fmax:
            problems.append(f"{folder}: no Fmax for {name}")
            rows.append((name, target, None))
            continue
        achieved, constraint = fmax[name]
        if abs(constraint - target) > 0.5:
            problems.append(f"{folder}: {name} constrained at {constraint:.2f} MHz, plan {target:.2f}")
        if achieved < target:
            problems.append(f"{folder}: {name} reaches {achieved:.2f} MHz, below {target:.2f}")
        rows.append((name, target, achieved))

    # worst routed delay of each clock crossing
    crossings = []
    periods = {name: 1000.0 / target for name, _, target in CLOCKS}
    for path in report["critical_paths"]:
        source = edge_clock(path["from"])
        sink = edge_clock(path["to"])
        if source == sink or "async" in (source, sink):
            continue
        delay = sum(step["delay"] for step in path["path"])
        bound = min(periods.get(source, 1e9), periods.get(sink, 1e9))
        crossings.append((source, sink, delay, bound))
        if delay > bound:
            problems.append(f"{folder}: crossing {source} -> {sink} takes {delay:.2f} ns, bound {bound:.2f} ns")
    return (rows, crossings), problems


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_summary.py RUN_FOLDER...")
    all_problems = []
    passed = failed = 0
    for folder in sys.argv[1:]:
        summary, problems = summarize(folder)
        print(f"## {folder}")
        if summary:
            rows, crossings = summary
            print("| Clock | Target MHz | Routed Fmax MHz | Result |")
            print("|---|---|---|---|")
            for name, target, achieved in rows:
                result = "missing" if achieved is None else ("met" if achieved >= target else "missed")
                shown = "-" if achieved is None else f"{achieved:.2f}"
                print(f"| {name} | {target:.0f} | {shown} | {result} |")
            print()
            print("| Crossing | Worst routed delay ns | Bound ns |")
            print("|---|---|---|")
            for source, sink, delay, bound in sorted(crossings):
                print(f"| {source} -> {sink} | {delay:.2f} | {bound:.2f} |")
            print()
        for problem in problems:
            print(f"problem: {problem}")
        if problems:
            failed += 1
        else:
            passed += 1
        all_problems += problems
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
