#!/usr/bin/env python3
"""Planted faults in copies of the design."""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]

# fixed operator list, tried in this order on a drawn line
RTL_OPERATORS = [
    ("invert-condition", re.compile(r"\bif\s*\((.*)\)\s*(begin)?\s*$"),
     lambda m: m.string[:m.start()] + "if (!(" + m.group(1) + "))" + (" begin" if m.group(2) else "")),
    ("swap-equality", re.compile(r"==(?!=)"), lambda m: m.string[:m.start()] + "!=" + m.string[m.end():]),
    ("swap-logic-and", re.compile(r"&&"), lambda m: m.string[:m.start()] + "||" + m.string[m.end():]),
    ("swap-plus-minus", re.compile(r"(?<=[\w\)\]]) \+ (?=[\w\(])"),
     lambda m: m.string[:m.start()] + " - " + m.string[m.end():]),
    ("constant-off-by-one", re.compile(r"(?<![\w'.])(\d+)(?![\w'])(?=\s*[;:\)\]])"),
     lambda m: m.string[:m.start()] + str(int(m.group(1)) + 1) + m.string[m.end():]),
]

LPF_OPERATORS = [
    ("swap-io-standard", re.compile(r"LVCMOS25"), lambda m: m.string[:m.start()] + "LVCMOS33" + m.string[m.end():]),
    ("swap-io-standard", re.compile(r"LVCMOS33"), lambda m: m.string[:m.start()] + "LVCMOS25" + m.string[m.end():]),
    ("halve-frequency", re.compile(r"FREQUENCY\s+PORT\s+\"?[\w\[\]]+\"?\s+([\d.]+)"),
     lambda m: m.string[:m.start(1)] + f"{float(m.group(1)) / 2:g}" + m.string[m.end(1):]),
]

CHECKS = {
    ".v": "make -s engine-short",
    ".lpf": "make -s pins",
}

SKIP = re.compile(r"^\s*(//|`|module|endmodule|input|output|parameter|localparam|wire|reg|integer|genvar|\)|\(|$)")


# apply the first operator that matches a line
def mutate(text, operators):
    for name, pattern, change in operators:
        match = pattern.search(text)
        if match:
            mutated = change(match)
            if mutated != text:
                return name, mutated
    return None, None


# draw new rows without touching the old ones
def draw(args):
    rows = read_table(args.table) if os.path.exists(args.table) else []
    taken = {(r["file"], r["line"]) for r in rows}
    rng = random.Random(args.seed)
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    added = 0

    for path in args.files:
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        check = CHECKS[os.path.splitext(path)[1]]
        lines = open(path).read().split("\n")
        order = list(range(len(lines)))
        rng.shuffle(order)
        for index in order:
            if (path, str(index + 1)) in taken or SKIP.match(lines[index]):
                continue
            name, mutated = mutate(lines[index], operators)
            if name is None:
                continue
            rows.append({"id": str(next_id), "file": path, "line": str(index + 1), "operator": name,
                         "original": lines[index].strip(), "mutated": mutated.strip(),
                         "check": check, "note": ""})
            print(f"draw: fault {next_id} {path}:{index + 1} {name}")
            taken.add((path, str(index + 1)))
            next_id += 1
            added += 1
            break

    write_table(args.table, rows)
    print(f"draw: {added} rows added, {len(rows)} in the table")


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


# copy the tree a check needs
def make_copy(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    ignore = shutil.ignore_patterns("build", ".git")
    os.makedirs(destination)
    for item in os.listdir("."):
        if item in ("build", ".git"):
            continue
        source = os.path.join(".", item)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(destination, item), ignore=ignore)
        else:
            shutil.copy2(source, destination)
    os.makedirs(os.path.join(destination, "build"))


# run every row and expect its check to fail
def run(args):
    rows = read_table(args.table)
    caught = missed = 0
    root = os.path.abspath(os.path.join("build", "faults"))

    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"fault {row['id']}: listed as {row['note']}, not run")
            continue
        lines = open(row["file"]).read().split("\n")
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            # follow a line that only moved
            found = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
            if len(found) != 1:
                print(f"fault {row['id']}: line {row['file']}:{row['line']} is gone, missed")
                missed += 1
                continue
            index = found[0]
            print(f"fault {row['id']}: line moved to {row['file']}:{index + 1}")

        copy = os.path.join(root, row["id"])
        make_copy(copy)
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        target = os.path.join(copy, row["file"])
        mutated = open(target).read().split("\n")
        mutated[index] = indent + row["mutated"]
        open(target, "w").write("\n".join(mutated))

        print(f"fault {row['id']}: {row['operator']} at {row['file']}:{index + 1}, running '{row['check']}'",
              flush=True)
        started = time.time()
        log = os.path.join(copy, "check.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(row["check"], shell=True, cwd=copy, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"fault {row['id']}: MISSED, the check timed out after {args.timeout} s (log {log})")
            missed += 1
            continue
        seconds = time.time() - started
        if result.returncode != 0:
            print(f"fault {row['id']}: caught in {seconds:.0f} s")
            caught += 1
        else:
            print(f"fault {row['id']}: MISSED, the check passed in {seconds:.0f} s (log {log})")
            missed += 1

    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("table")
    run_parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
