#!/usr/bin/env python3
"""Device utilization from a nextpnr-ecp5 log."""
import re
import sys

SHOWN = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "EHXPLLL", "TRELLIS_IO", "IOLOGIC",
         "SIOLOGIC", "DCCA", "MULT18X18D"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilization.py NEXTPNR_LOG")
    text = open(sys.argv[1]).read()
    blocks = text.split("Device utilisation:")
    if len(blocks) < 2:
        print(f"utilization: no 'Device utilisation' section in {sys.argv[1]}")
        print("0 passed, 1 failed")
        return 1

    # take the last table in the log
    used = {}
    for line in blocks[-1].splitlines()[1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if not match:
            break
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    missing = [name for name in SHOWN if name not in used]
    if missing:
        print(f"utilization: section lacks {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    print(f"{'resource':14} {'used':>7} {'of':>7} {'share':>6}")
    for name in SHOWN:
        count, total = used[name]
        print(f"{name:14} {count:7d} {total:7d} {100.0 * count / total:5.1f}%")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
