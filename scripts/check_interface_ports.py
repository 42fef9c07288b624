#!/usr/bin/env python3
# Interface port tables against the RTL

import argparse
import io
import json
import os
import re
import sys

import docutils.core
import docutils.nodes
import docutils.utils

# port table of each unit, by section title
UNITS = [
    ("top", ("Card top level",)),
    ("book_engine", ("Book engine",)),
    ("feed_port", ("Feed port",)),
    ("output_port", ("Output port",)),
    ("line_arbiter", ("Line arbiter and decoder", "Ports")),
    ("snapshot_builder", ("Snapshot builder", "Ports")),
    ("host_bridge", ("Host bridge", "Ports")),
]

# port tables that several units share
SHARED = ("Receive FIFO, book side", "Transmit FIFO, book side", "Register port")

# A row such as rx_reg_* stands for the ports of another table. Each entry
# gives that table's section, whether the unit is the far end (directions
# reversed), a factor on every width and the indices that replace <n> or
# <q>. The host bridge carries the four receive domains in one group with a
# slice of every field per domain, hence the factor of four.
REFERENCES = {
    ("book_engine", "stat_*"): ("Engine counters", False, 1, None),
    ("feed_port", "rx_*"): ("Receive FIFO, book side", False, 1, None),
    ("feed_port", "rx_reg_*"): ("Register port", False, 1, None),
    ("feed_port", "tx_reg_*"): ("Register port", False, 1, None),
    ("output_port", "tx_*"): ("Transmit FIFO, book side", False, 1, None),
    ("output_port", "reg_*"): ("Register port", False, 1, None),
    ("line_arbiter", "a_rx_*"): ("Receive FIFO, book side", True, 1, None),
    ("line_arbiter", "b_rx_*"): ("Receive FIFO, book side", True, 1, None),
    ("line_arbiter", "e0_msg_*"): ("Book engine", True, 1, None),
    ("line_arbiter", "e1_msg_*"): ("Book engine", True, 1, None),
    ("line_arbiter", "reg_*"): ("Register port", False, 1, None),
    ("snapshot_builder", "e<n>_changed_*"): ("Book engine", True, 1, range(4)),
    ("snapshot_builder", "e<n>_rd_*"): ("Book engine", True, 1, range(4)),
    ("snapshot_builder", "p<q>_tx_*"): ("Transmit FIFO, book side", True, 1, range(2)),
    ("snapshot_builder", "reg_*"): ("Register port", False, 1, None),
    ("host_bridge", "rx_reg_*"): ("Register port", True, 4, None),
    ("host_bridge", "tx_reg_*"): ("Register port", True, 1, None),
    ("host_bridge", "book_reg_*"): ("Register port", True, 1, None),
}

DIRECTIONS = ("in", "out", "inout")
PORT_NAME = re.compile(r"[a-z_][a-z0-9_]*")
PATTERN_NAME = re.compile(r"[a-z_][a-z0-9_<>]*\*")


class CheckError(Exception):
    pass


def say(text):
    print(f"interface-ports: {text}", flush=True)


# width expressions

def evaluate_width(text, symbols):
    tokens = re.findall(r"\d+|[A-Za-z_]\w*|\S", text)
    if not tokens:
        raise CheckError("empty width")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = peek()
        if token is None:
            raise CheckError(f"width '{text}' ends early")
        take()
        if token.isdigit():
            return int(token)
        if token in symbols:
            return symbols[token]
        if token == "(":
            value = expression()
            if peek() != ")":
                raise CheckError(f"width '{text}' has an unbalanced parenthesis")
            take()
            return value
        raise CheckError(f"unknown width expression '{text}' (at '{token}')")

    # A number directly followed by a name or a parenthesis multiplies it (32L).
    def term():
        value = factor()
        while True:
            token = peek()
            if token == "*":
                take()
                value *= factor()
            elif token == "/":
                take()
                divisor = factor()
                if divisor == 0 or value % divisor:
                    raise CheckError(f"width '{text}' does not divide evenly")
                value //= divisor
            elif token == "(" or token in symbols:
                value *= factor()
            elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
                raise CheckError(f"unknown width expression '{text}' (at '{token}')")
            else:
                return value

    def expression():
        value = term()
        while peek() in ("+", "-"):
            if take() == "+":
                value += term()
            else:
                value -= term()
        return value

    value = expression()
    if position != len(tokens):
        raise CheckError(f"unknown width expression '{text}' (at '{tokens[position]}')")
    return value


# document

def parse_document(path):
    if not os.path.isfile(path):
        raise CheckError(f"no document {path}")
    messages = io.StringIO()
    with open(path) as handle:
        source = handle.read()
    try:
        tree = docutils.core.publish_doctree(
            source, source_path=path,
            settings_overrides={"warning_stream": messages, "report_level": 2, "halt_level": 5,
                                "record_dependencies": docutils.utils.DependencyList()})
    except Exception as error:
        raise CheckError(f"{path} does not parse: {error}")
    if messages.getvalue():
        raise CheckError(f"{path} does not parse:\n{messages.getvalue().strip()}")
    return tree, [path] + list(tree.settings.record_dependencies.list)


def section_path(node):
    titles = []
    while node is not None:
        if isinstance(node, docutils.nodes.section):
            titles.insert(0, node[0].astext())
        node = node.parent
    return tuple(titles)


# Docutils attaches an INFO message to a cell that holds only "...", so drop it.
def cell_text(entry):
    entry = entry.deepcopy()
    for message in list(entry.findall(docutils.nodes.system_message)):
        message.parent.remove(message)
    return " ".join(entry.astext().split())


def table_rows(table):
    groups = [child for child in table.children if isinstance(child, docutils.nodes.tgroup)]
    if len(groups) != 1:
        raise CheckError(f"table under {' / '.join(section_path(table))} has no single group")
    head = [part for part in groups[0].children if isinstance(part, docutils.nodes.thead)]
    body = [part for part in groups[0].children if isinstance(part, docutils.nodes.tbody)]
    header = [cell_text(entry) for entry in head[0][0].children] if head and len(head[0]) else []
    rows = []
    for row in body[0].children if body else []:
        rows.append([cell_text(entry) for entry in row.children])
    return header, rows


def read_port_rows(title, rows):
    entries = []
    for cells in rows:
        if len(cells) < 3:
            raise CheckError(f"{title}: row '{' | '.join(cells)}' has no width column")
        names, direction, width = cells[0], cells[1], cells[2]
        if not names:
            raise CheckError(f"{title}: row without a port name ({direction} {width})")
        for name in [part.strip() for part in names.split(",")]:
            if PATTERN_NAME.fullmatch(name):
                if width:
                    raise CheckError(f"{title}: {name} stands for other ports but gives width '{width}'")
                if direction not in DIRECTIONS + ("...", ""):
                    raise CheckError(f"{title}: {name} has direction '{direction}'")
            elif PORT_NAME.fullmatch(name):
                if direction not in DIRECTIONS:
                    raise CheckError(f"{title}: {name} has direction '{direction}'")
                if not width:
                    raise CheckError(f"{title}: {name} has no width")
            else:
                raise CheckError(f"{title}: cannot read port name '{name}'")
            entries.append((name, direction, width))
    return entries


def collect_tables(tree):
    ports = {}
    counters = {}
    for table in tree.findall(docutils.nodes.table):
        path = section_path(table)
        header, rows = table_rows(table)
        if header[:2] == ["Port", "Dir"]:
            if header[2:3] != ["Width"]:
                raise CheckError(f"port table under {' / '.join(path)} has no Width column")
            if path in ports:
                raise CheckError(f"two port tables under {' / '.join(path)}")
            ports[path] = (table, read_port_rows(" / ".join(path), rows))
        elif header[:1] == ["Counter"]:
            counters[path] = (table, rows)
    return ports, counters


def find_section(tables, titles, what):
    found = [path for path in tables if path[-len(titles):] == titles]
    if not found:
        raise CheckError(f"no {what} under a section titled {' / '.join(titles)}")
    if len(found) > 1:
        raise CheckError(f"{what} under {' / '.join(titles)} is ambiguous: "
                         + "; ".join(" / ".join(path) for path in found))
    return found[0]


def names_module(table, titles, module):
    section = table
    for _ in titles:
        section = section.parent
        while not isinstance(section, docutils.nodes.section):
            section = section.parent
    for paragraph in section.children:
        if isinstance(paragraph, docutils.nodes.paragraph):
            for literal in paragraph.findall(docutils.nodes.literal):
                if literal.astext() == module:
                    return True
    return False


def counter_ports(path, table, rows):
    section = table.parent
    default = None
    for paragraph in section.children:
        if isinstance(paragraph, docutils.nodes.paragraph):
            match = re.search(r"Each counter is (\d+) bits", paragraph.astext())
            if match:
                default = int(match.group(1))
    if default is None:
        raise CheckError(f"{' / '.join(path)} does not give the counter width")
    entries = []
    for cells in rows:
        if not PORT_NAME.fullmatch(cells[0]):
            raise CheckError(f"{' / '.join(path)}: cannot read counter name '{cells[0]}'")
        match = re.search(r"\((\d+) bits\)", cells[1] if len(cells) > 1 else "")
        entries.append((cells[0], "out", str(int(match.group(1)) if match else default)))
    return entries


# elaborated RTL

def read_modules(path):
    if not os.path.isfile(path):
        raise CheckError(f"no elaborated design {path}")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = {}
    try:
        for name, body in design["modules"].items():
            attributes = body.get("attributes", {})
            if attributes.get("blackbox") or attributes.get("whitebox"):
                continue
            base = attributes.get("hdlname", name)
            parameters = body.get("parameter_default_values", {})
            label = ", ".join(f"{key}={int(value, 2) if set(value) <= set('01') else value}"
                              for key, value in sorted(parameters.items()))
            ports = {}
            for port, info in body.get("ports", {}).items():
                direction = {"input": "in", "output": "out", "inout": "inout"}[info["direction"]]
                ports[port] = (direction, len(info["bits"]))
            modules.setdefault(base, []).append((label or name, parameters, ports))
    except (AttributeError, KeyError, TypeError) as error:
        raise CheckError(f"{path} is not a Yosys design: {error!r}")
    return modules


def default_levels(modules, path):
    for _, parameters, _ in modules.get("card", []):
        if "LEVELS" in parameters:
            return int(parameters["LEVELS"], 2)
    raise CheckError(f"no LEVELS parameter of card in {path}")


# comparison

def reverse(direction):
    return {"in": "out", "out": "in"}.get(direction, direction)


def expand(module, row, tables, counters, symbols, differences):
    name, direction, _ = row
    rule = REFERENCES.get((module, name))
    if rule is None:
        raise CheckError(f"{module}: no rule for the row {name}, which stands for other ports")
    title, reversed_end, factor, indices = rule
    if any(path[-1] == title for path in counters):
        path = find_section(counters, (title,), "counter table")
        source = counter_ports(path, *counters[path])
    else:
        source = tables[find_section(tables, (title,), "port table")][1]
    expanded = []
    for index in indices if indices is not None else [None]:
        pattern = re.sub(r"<[a-z]>", str(index), name) if index is not None else name
        stem = pattern[:-1]

        # split e0_msg_ into the prefix e0_ and the ports msg_* of the table
        prefix = None
        for cut in [0] + [position + 1 for position, char in enumerate(stem[:-1]) if char == "_"]:
            if any(entry[0].startswith(stem[cut:]) for entry in source if PORT_NAME.fullmatch(entry[0])):
                prefix = cut
                break
        if prefix is None:
            differences.append(f"{pattern}: matches no port of {title}")
            continue
        for other, other_direction, other_width in source:
            if not PORT_NAME.fullmatch(other) or not other.startswith(stem[prefix:]):
                continue
            port_direction = reverse(other_direction) if reversed_end else other_direction
            if direction in DIRECTIONS and direction != port_direction:
                differences.append(f"{stem[:prefix] + other}: {direction} in the row {name}, "
                                   f"{port_direction} by the table {title}")
            width = evaluate_width(other_width, symbols) * factor
            expanded.append((stem[:prefix] + other, port_direction, width, title))
    return expanded


def documented_ports(module, entries, tables, counters, symbols, differences):
    ports = {}
    for row in entries:
        name, direction, width = row
        if name.endswith("*"):
            expanded = expand(module, row, tables, counters, symbols, differences)
        else:
            expanded = [(name, direction, evaluate_width(width, symbols), None)]
        for port, port_direction, port_width, source in expanded:
            if port in ports:
                differences.append(f"{port}: listed twice")
            ports[port] = (port_direction, port_width, source)
    return ports


def compare(documented, actual):
    differences = []
    for port in sorted(set(documented) | set(actual)):
        if port not in actual:
            source = documented[port][2]
            where = f" (from {source})" if source else ""
            differences.append(f"{port}: in the document{where}, not in the RTL")
        elif port not in documented:
            direction, width = actual[port]
            differences.append(f"{port}: in the RTL ({direction}, width {width}), not in the document")
        else:
            direction, width, _ = documented[port]
            if direction != actual[port][0]:
                differences.append(f"{port}: direction {direction} in the document, "
                                   f"{actual[port][0]} in the RTL")
            if width != actual[port][1]:
                differences.append(f"{port}: width {width} in the document, {actual[port][1]} in the RTL")
    return differences


def check(arguments):
    say(f"reading {arguments.document} and its includes")
    tree, files = parse_document(arguments.document)
    tables, counters = collect_tables(tree)
    say(f"{len(tables)} port tables in {len(files)} files")

    # every port table belongs to a unit or is shared
    units = [(module, titles) for module, titles in UNITS
             if not arguments.units or module in arguments.units.split(",")]
    if arguments.units and len(units) != len(arguments.units.split(",")):
        raise CheckError(f"unknown unit in '{arguments.units}'")
    for path in tables:
        known = any(path[-len(titles):] == titles for _, titles in UNITS)
        if not known and path[-1] not in SHARED:
            raise CheckError(f"port table under {' / '.join(path)} belongs to no unit the check knows")
    for module, row_name in REFERENCES:
        if module not in [unit for unit, _ in units]:
            continue
        titles = dict(UNITS)[module]
        entries = tables[find_section(tables, titles, "port table")][1]
        if row_name not in [entry[0] for entry in entries]:
            raise CheckError(f"{module}: the rule for row {row_name} matches no row of its table")

    say(f"reading {arguments.design}")
    modules = read_modules(arguments.design)
    levels = default_levels(modules, arguments.design)
    symbols = {"L": levels, "LEVELS": levels}
    say(f"L = {levels}, the card's default LEVELS")

    passed = failed = 0
    for module, titles in units:
        path = find_section(tables, titles, "port table")
        table, entries = tables[path]
        if not names_module(table, titles, module):
            raise CheckError(f"section {' / '.join(path)} does not name module {module}")
        if module not in modules:
            raise CheckError(f"no module {module} in {arguments.design}")
        document_differences = []
        documented = documented_ports(module, entries, tables, counters, symbols, document_differences)

        # compare every elaboration of the module
        variants = modules[module]
        found = {}
        for label, _, actual in variants:
            for difference in document_differences + compare(documented, actual):
                found.setdefault(difference, []).append(label)
        counts = sorted({len(actual) for _, _, actual in variants})
        rtl_count = " or ".join(str(count) for count in counts)
        plural = f", {len(variants)} elaborations" if len(variants) > 1 else ""
        if found:
            noun = "difference" if len(found) == 1 else "differences"
            say(f"{module}: {len(documented)} documented, {rtl_count} in the RTL{plural}, "
                f"{len(found)} {noun}")
            for difference, labels in found.items():
                where = "" if len(labels) == len(variants) else f" [{'; '.join(labels)}]"
                print(f"    {difference}{where}")
            failed += 1
        else:
            say(f"{module}: {len(documented)} documented, {rtl_count} in the RTL{plural}, match")
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Yosys JSON of the elaborated card")
    parser.add_argument("--document", default="doc/interface.rst")
    parser.add_argument("--units", help="comma-separated modules, every unit if not given")
    arguments = parser.parse_args()
    try:
        passed, failed = check(arguments)
    except CheckError as error:
        say(f"cannot check: {error}")
        return 2
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
