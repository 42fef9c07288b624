#!/usr/bin/env python3
"""Line coverage of the RTL against the release bar."""
import re
import sys

BAR = 0.90


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: coverage_check.py VERILATOR_COVERAGE_SUMMARY")
    text = open(sys.argv[1]).read()
    match = re.search(r"Total coverage \((\d+)/(\d+)\)", text)
    if not match or int(match.group(2)) == 0:
        print(f"coverage: no total in {sys.argv[1]}")
        print("0 passed, 1 failed")
        return 1
    hit, total = int(match.group(1)), int(match.group(2))
    share = hit / total
    print(f"coverage: {hit} of {total} RTL lines, {100 * share:.2f}%, bar {100 * BAR:.0f}%")
    ok = share >= BAR
    print("1 passed, 0 failed" if ok else "0 passed, 1 failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
