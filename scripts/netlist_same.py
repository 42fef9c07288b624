#!/usr/bin/env python3
# Compare two Yosys JSON netlists apart from source positions

import hashlib
import json
import re
import sys


# drop what moves when only comments or proof-only code change: the src
# attributes, the line numbers inside automatic names and their serial numbers
def fingerprint(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"netlist-same: cannot read {path}: {error}")
    text = re.sub(r"\.v:\d+(\.\d+-\d+\.\d+)?", ".v:L", text)
    text = re.sub(r"\$\d+", "$N", text)
    try:
        design = json.loads(text)
    except json.JSONDecodeError as error:
        sys.exit(f"netlist-same: {path} is not a JSON netlist: {error}")
    if "modules" not in design:
        sys.exit(f"netlist-same: {path} has no modules")

    def clean(node):
        if isinstance(node, dict):
            return {key: clean(value) for key, value in node.items() if key != "src"}
        if isinstance(node, list):
            return [clean(item) for item in node]
        return node

    cells = sum(len(module.get("cells", {})) for module in design["modules"].values())
    digest = hashlib.md5(json.dumps(clean(design), sort_keys=True).encode()).hexdigest()
    return digest, cells


if len(sys.argv) != 3:
    sys.exit("usage: netlist_same.py NETLIST.json NETLIST.json")

first = fingerprint(sys.argv[1])
second = fingerprint(sys.argv[2])
print(f"netlist-same: {sys.argv[1]}: {first[1]} cells, {first[0]}")
print(f"netlist-same: {sys.argv[2]}: {second[1]} cells, {second[0]}")
if first[0] == second[0]:
    print("netlist-same: the netlists are the same apart from source positions")
    print("1 passed, 0 failed")
else:
    print("netlist-same: the netlists differ")
    print("0 passed, 1 failed")
    sys.exit(1)
