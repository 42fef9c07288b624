#!/usr/bin/env python3
# Interface register tables against a register sweep

import argparse
import itertools
import os
import re
import sys

import docutils.nodes

# keep the scripts folder free of a bytecode cache
sys.dont_write_bytecode = True
from check_interface_ports import CheckError, parse_document, section_path, table_rows

# units of the address map, by the text of their Unit cell
MAP_UNITS = {
    "global": r"bridge, global, resets, MDIO",
    "time base": r"time base",
    "feed receive": r"feed port n, receive side",
    "feed sender": r"feed port n, IGMP sender",
    "arbiter": r"line arbiter and decoder of channel c",
    "engine counters": r"engine e counters",
    "map": r"instrument map of channel c, one word per feed ID",
    "bases": r"window base of engine e, one word per slot",
    "builder": r"builder, output port q: subscription mask and counters",
    "output": r"output port q: headers and counters",
    "histograms": r"latency histograms",
}

# Register tables by section titles and first register. A unit whose map
# row gives one word per feed ID or slot has no table and maps every word.
TABLES = [
    (("Host bridge", "Global registers"), "id", "global"),
    (("Card top level", "Time base registers"), "time_low", "time base"),
    (("Card top level", "Engine counter registers"), "messages", "engine counters"),
    (("Feed port", "Registers"), "CONTROL", "feed receive"),
    (("Feed port", "Registers"), "STATION_MAC_HIGH", "feed sender"),
    (("Line arbiter and decoder", "Registers"), "gap_timeout", "arbiter"),
    (("Output port", "Registers"), "DEST_MAC_HIGH", "output"),
    (("Snapshot builder", "Registers"), "MASK0", "builder"),
    (("Snapshot builder", "Registers"), "HIST", "histograms"),
]

# index ranges of the address expressions
INDICES = {
    "n": range(4),   # feed ports
    "c": range(2),   # channels
    "e": range(4),   # engines
    "q": range(2),   # output ports
    "b": range(64),  # histogram bins of a port
}

# Registers whose value follows the card's state. Only the fields that the
# sweep's conditions pin are compared, and a documented reset value is not:
# the sweep runs after the power-up wait for the map clear and the engine
# sweeps, with both PLL locks high, every clock running, no domain in reset,
# every link up at 1000 Mb/s full duplex, no PHY interrupt, no feed traffic,
# no host write after the power-up snapshot and one access at a time. A
# field is named as in the register's status field table, or given by its
# bits where the document has no such table, and ALL is a field of ones.
ALL = -1
LIVE = {
    ("global", "status"): (
        {"tx_lock": 1, "book_lock": 1, "in_reset": 0, "clock_running": ALL, "busy": 0},
        "follows the PLL locks, the domain resets, the clocks and the open accesses"),
    ("global", "phy_int"): ({(5, 0): 0}, "follows the PHY interrupt pins"),
    ("time base", "time_low"): ({}, "counts tx_clk cycles"),
    ("time base", "time_high"): ({}, "counts tx_clk cycles"),
    ("time base", "now_low"): ({}, "counts tx_clk cycles"),
    ("time base", "now_high"): ({}, "counts tx_clk cycles"),
    ("feed receive", "STATUS"): (
        {(0, 0): 1, (2, 1): 2, (3, 3): 1, (4, 4): 1},
        "follows the PHY's in-band status, so its reset value holds only before the first status"),
    # Line up falls after line_timeout of silence and the session fields
    # depend on traffic, so they are not pinned.
    ("arbiter", "status"): (
        {"synchronized": 0, "link_a": 1, "link_b": 1, "host_pending": 0, "map_clearing": 0},
        "follows the links, the line timeouts, the map clear, host writes and the sessions"),
    ("engine counters", "ready"): ({(0, 0): 1}, "follows the engine's reset sweep"),
}

# Units without a table whose words the document's prose clears after
# reset, with the section and the sentence that says so
PROSE_RESET = {
    "map": (("Line arbiter and decoder", "Instrument map and window bases"),
            r"The map and the base copies are cleared after every book-domain reset"),
    "bases": (("Line arbiter and decoder", "Instrument map and window bases"),
              r"A base read returns the last base written .* or zero if there was none"),
    "histograms": (("Snapshot builder", "Reset"), r"The live histograms are cleared by a sweep"),
}

# Answers to an address of a unit's range that no table lists, by the
# sentence of the unit's register section that gives the rule
UNLISTED = [
    (r"not listed read as zero", 0x00, "read as zero"),
    (r"gets no acknowledge", 0x02, "no acknowledge"),
]
BRIDGE_INSIDE = r"Inside a range, an address that no unit answers gives 0x02"
BRIDGE_OUTSIDE = r"Addresses outside these ranges answer 0x02"

ACCESS = ("RO", "RW", "WO")
NO_REGISTER = 0x02


def say(text):
    print(f"interface-registers: {text}", flush=True)


def matches(path, titles):
    position = 0
    for title in path:
        if position < len(titles) and title == titles[position]:
            position += 1
    return position == len(titles) and path[-1] == titles[-1]


def section_text(table):
    section = table.parent
    while not isinstance(section, docutils.nodes.section):
        section = section.parent
    return " ".join(" ".join(child.astext().split()) for child in section.children
                    if isinstance(child, docutils.nodes.paragraph))


# address expressions

def parse_expression(text):
    text = " ".join(text.split())
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+)-(0x[0-9A-Fa-f]+)", text)
    if match:
        return ("range", int(match.group(1), 16), int(match.group(2), 16))
    constant = 0
    terms = []
    for term in text.split("+"):
        term = term.strip()
        match = re.fullmatch(r"(0x[0-9A-Fa-f]+|\d+)?\s*([a-z])?", term)
        if not term or not match or (match.group(1) is None and match.group(2) is None):
            raise CheckError(f"cannot read address expression '{text}'")
        number = int(match.group(1), 0) if match.group(1) else 1
        if match.group(2):
            if match.group(2) not in INDICES:
                raise CheckError(f"cannot read address expression '{text}' (index {match.group(2)})")
            terms.append((number, match.group(2)))
        else:
            constant += number
    return ("sum", constant, terms)


def expand(expression):
    if expression[0] == "range":
        return [({}, expression[1])]
    _, constant, terms = expression
    names = [name for _, name in terms]
    expanded = []
    for values in itertools.product(*(INDICES[name] for name in names)):
        binding = dict(zip(names, values))
        expanded.append((binding, constant + sum(factor * binding[name] for factor, name in terms)))
    return expanded


def parse_number(text, what):
    text = text.strip()
    if text in ("", "-"):
        return None
    cleaned = text.replace(",", "").replace("_", "")
    try:
        return int(cleaned, 0)
    except ValueError:
        raise CheckError(f"cannot read {what} '{text}'")


# document

def read_map(tree):
    rows = None
    for table in tree.findall(docutils.nodes.table):
        header, body = table_rows(table)
        if header == ["Range", "Domain", "Unit"] and matches(section_path(table), ("Register port", "Address map")):
            if rows is not None:
                raise CheckError("two address maps under Register port / Address map")
            rows = body
    if rows is None:
        raise CheckError("no address map under a section titled Register port / Address map")

    units = {}
    for cells in rows:
        unit = [name for name, pattern in MAP_UNITS.items() if re.fullmatch(pattern, cells[2])]
        if len(unit) != 1:
            raise CheckError(f"address map row '{cells[0]}' names no unit the check knows ({cells[2]})")
        expression = parse_expression(cells[0])
        if expression[0] == "sum" and len(expression[2]) > 1:
            raise CheckError(f"cannot read address expression '{cells[0]}' (two indices)")
        instances = []
        if expression[0] == "range":
            instances.append(({}, expression[1], expression[2], cells[2]))
        else:
            size = expression[2][0][0] if expression[2] else 1
            for binding, base in expand(expression):
                label = cells[2]
                for name, value in binding.items():
                    label = re.sub(rf"\b{name}\b", str(value), label)
                instances.append((binding, base, base + size - 1, label))
        units[unit[0]] = {"instances": instances, "whole": "one word per" in cells[2]}
    for unit in MAP_UNITS:
        if unit not in units:
            raise CheckError(f"the address map has no row for {MAP_UNITS[unit]}")
    return units


def read_rows(title, header, rows):
    columns = {name: index for index, name in enumerate(header)}
    address_column = "Offset" if "Offset" in columns else "Address"
    reset_column = next((name for name in ("Reset", "Reset value") if name in columns), None)
    entries = []
    for cells in rows:
        cell = dict((name, cells[index] if index < len(cells) else "") for name, index in columns.items())
        access = cell.get("Access")
        if access is not None and access not in ACCESS + ("",):
            raise CheckError(f"{title}: cannot read access '{access}'")
        entries.append({
            "where": cell[address_column].strip(),
            "name": cell["Name"].strip(),
            "access": access or None,
            "reset": cell.get(reset_column, "") if reset_column else "",
            "meaning": cell.get("Meaning", ""),
        })

    # fill a row of "..." from the rows around it (MASK0 ... MASK15)
    registers = []
    for index, entry in enumerate(entries):
        if entry["where"] != "...":
            registers.append(entry)
            continue
        if index == 0 or index + 1 == len(entries):
            raise CheckError(f"{title}: a row of '...' needs a row on each side")
        before, after = entries[index - 1], entries[index + 1]
        first = re.fullmatch(r"(\w*?)(\d+)", before["name"])
        last = re.fullmatch(r"(\w*?)(\d+)", after["name"])
        if not first or not last or first.group(1) != last.group(1):
            raise CheckError(f"{title}: cannot fill the row of '...' between {before['name']} and {after['name']}")
        start = parse_number(before["where"], "offset")
        for step in range(1, int(last.group(2)) - int(first.group(2))):
            registers.append(dict(before, where=hex(start + step), name=f"{first.group(1)}{int(first.group(2)) + step}"))
    for entry in registers:
        if not entry["name"] or not entry["where"]:
            raise CheckError(f"{title}: row '{entry['where']} {entry['name']}' lacks an address or a name")
        entry["reset_value"] = parse_number(entry["reset"], f"reset value of {entry['name']}")
        span = re.match(r"(\d+) words\b", entry["meaning"])
        entry["span"] = int(span.group(1)) if span else 1
    return address_column, registers


def read_fields(title, rows):
    fields = {}
    for cells in rows:
        match = re.fullmatch(r"(\d+)(?::(\d+))?", cells[0].strip())
        if not match or len(cells) < 2 or not cells[1].strip():
            raise CheckError(f"{title}: cannot read status field row '{' | '.join(cells)}'")
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        fields[cells[1].strip()] = (high, low)
    return fields


def read_tables(tree):
    found = {}
    fields = {}
    for table in tree.findall(docutils.nodes.table):
        header, rows = table_rows(table)
        path = section_path(table)
        if header[:2] in (["Bits", "Status field"], ["Bit", "Status field"]):
            if path in fields:
                raise CheckError(f"two status field tables under {' / '.join(path)}")
            fields[path] = read_fields(" / ".join(path), rows)
            continue
        if header[:1] not in (["Offset"], ["Address"]) or header[1:2] != ["Name"]:
            continue
        first = rows[0][1].strip() if rows and len(rows[0]) > 1 else ""
        known = [entry for entry in TABLES if matches(path, entry[0]) and entry[1] == first]
        if not known:
            raise CheckError(f"register table under {' / '.join(path)} (first {first or 'nothing'}) "
                             "belongs to no unit the check knows")
        unit = known[0][2]
        if unit in found:
            raise CheckError(f"two register tables of {unit}")
        title = " / ".join(path)
        column, registers = read_rows(title, header, rows)
        rules = [(status, label) for pattern, status, label in UNLISTED if re.search(pattern, section_text(table))]
        if len(rules) > 1:
            raise CheckError(f"{title} gives two rules for addresses it does not list")
        found[unit] = {"title": title, "path": path, "column": column, "registers": registers,
                       "unlisted": rules[0] if rules else None}
    for unit in found.values():
        unit["fields"] = fields.get(unit["path"], {})
    return found


# Resolve the pinned fields of each live register to bits.
def live_pins(tables, selected):
    pins = {}
    for (unit, name), (fields, _) in LIVE.items():
        if unit not in selected:
            continue
        if not any(entry["name"] == name for entry in tables[unit]["registers"]):
            raise CheckError(f"live register {name} of {MAP_UNITS[unit]} is not in its table")
        resolved = []
        for field, value in fields.items():
            if isinstance(field, str):
                if field not in tables[unit]["fields"]:
                    raise CheckError(f"{tables[unit]['title']} has no status field {field}")
                high, low = tables[unit]["fields"][field]
            else:
                high, low = field
            width = (1 << (high - low + 1)) - 1
            label = field_text(high, low) if not isinstance(field, str) else f"{field} ({field_text(high, low)})"
            resolved.append((label, high, low, width if value == ALL else value))
        pins[(unit, name)] = resolved
    return pins


def prose(tree, titles):
    text = ""
    for section in tree.findall(docutils.nodes.section):
        if matches(section_path(section), titles):
            text += " ".join(" ".join(child.astext().split()) for child in section.children
                             if isinstance(child, docutils.nodes.paragraph))
    return text


def prose_rules(tree, selected):
    for sentence in (BRIDGE_INSIDE, BRIDGE_OUTSIDE):
        if not re.search(sentence, prose(tree, ("Host bridge", "Address map"))):
            raise CheckError(f"Host bridge / Address map does not say '{sentence}'")
    for unit, (titles, sentence) in PROSE_RESET.items():
        if unit in selected and not re.search(sentence, prose(tree, titles)):
            raise CheckError(f"{' / '.join(titles)} does not say '{sentence}'")


def documented_addresses(units, tables, selected):
    documented = {}
    for unit in selected:
        instances = units[unit]["instances"]
        if units[unit]["whole"]:
            for binding, first, last, label in instances:
                for address in range(first, last + 1):
                    documented[address] = {"unit": unit, "label": label, "name": f"word {address - first}",
                                           "access": None, "reset": None}
                    if unit in PROSE_RESET:
                        documented[address].update(reset=0, reset_text="0 (cleared after reset)")
            continue
        if unit not in tables:
            raise CheckError(f"no register table of {MAP_UNITS[unit]}")
        table = tables[unit]
        for entry in table["registers"]:
            for word in range(entry["span"]):
                name = entry["name"] if entry["span"] == 1 else f"{entry['name']} + {word}"
                if table["column"] == "Offset":
                    offset = parse_number(entry["where"], f"offset of {entry['name']}")
                    if offset is None:
                        raise CheckError(f"{table['title']}: {entry['name']} has no offset")
                    offset += word
                    places = [(label, first + offset, first, last) for _, first, last, label in instances]
                else:
                    places = []
                    for binding, address in expand(parse_expression(entry["where"])):
                        owner = [(label, first, last) for _, first, last, label in instances
                                 if first <= address + word <= last]
                        if not owner:
                            raise CheckError(f"{table['title']}: {entry['name']} at 0x{address + word:04x} "
                                             "is outside its unit's range")
                        suffix = "".join(f", {key} {value}" for key, value in binding.items())
                        places.append((owner[0][0] + suffix, address + word, owner[0][1], owner[0][2]))
                for label, address, first, last in places:
                    if not first <= address <= last:
                        raise CheckError(f"{table['title']}: {name} at 0x{address:04x} is outside {label}")
                    if address in documented:
                        raise CheckError(f"0x{address:04x} is documented twice "
                                         f"({documented[address]['name']} and {name})")
                    documented[address] = {"unit": unit, "label": label, "name": name, "access": entry["access"],
                                           "reset": entry["reset_value"], "reset_text": entry["reset"]}
                    if entry["reset_value"] is None and unit in PROSE_RESET:
                        documented[address].update(reset=0, reset_text="0 (cleared after reset)")
    return documented


# sweep

def read_sweep(path):
    if not os.path.isfile(path):
        raise CheckError(f"no sweep file {path}")
    sweep = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-fA-F]{4}) ([0-9a-fA-F]{2}) ([0-9a-fA-F]{8})", line.strip())
            if not match:
                raise CheckError(f"{path} line {number} is not 'address status data': {line.strip()}")
            address, status, data = (int(group, 16) for group in match.groups())
            if address in sweep and sweep[address] != (status, data):
                raise CheckError(f"{path} reads 0x{address:04x} twice with different answers")
            sweep[address] = (status, data)
    if not sweep:
        raise CheckError(f"{path} holds no read")
    return sweep


# comparison

def field_text(high, low):
    return f"bit {low}" if high == low else f"bits {high}:{low}"


def compare_register(address, entry, answer, pins):
    status, data = answer
    where = f"0x{address:04x} {entry['name']} ({entry['label']})"
    if status != 0x00:
        return [f"{where}: status 0x{status:02x}, documented as a register"]
    live = pins.get((entry["unit"], entry["name"]))
    if live is not None:
        differences = []
        for label, high, low, value in live:
            read = data >> low & ((1 << (high - low + 1)) - 1)
            if read != value:
                differences.append(f"{where}: {label} reads 0x{read:x}, "
                                   f"0x{value:x} under the sweep's conditions")
        return differences
    if entry["access"] == "WO":
        if data != 0:
            return [f"{where}: write-only, which reads as zero, reads 0x{data:08x}"]
        return []
    if entry["reset"] is not None and data != entry["reset"]:
        return [f"{where}: reset value {entry['reset_text']} documented, reads 0x{data:08x}"]
    return []


def check(arguments):
    say(f"reading {arguments.document} and its includes")
    tree, files = parse_document(arguments.document)
    selected = list(MAP_UNITS)
    if arguments.units:
        selected = arguments.units.split(",")
        if any(unit not in MAP_UNITS for unit in selected):
            raise CheckError(f"unknown unit in '{arguments.units}', known: {', '.join(MAP_UNITS)}")
    prose_rules(tree, selected)
    units = read_map(tree)
    tables = read_tables(tree)
    say(f"{len(units)} units in the address map, {len(tables)} register tables in {len(files)} files")
    documented = documented_addresses(units, tables, selected)
    pins = live_pins(tables, selected)

    say(f"reading {arguments.sweep}")
    sweep = read_sweep(arguments.sweep)
    live = sum(1 for entry in documented.values() if (entry["unit"], entry["name"]) in LIVE)
    write_only = sum(1 for entry in documented.values() if entry["access"] == "WO")
    fixed = sum(1 for entry in documented.values() if entry["reset"] is not None and entry["access"] != "WO"
                and (entry["unit"], entry["name"]) not in LIVE)
    say(f"{len(sweep)} reads, {len(documented)} documented addresses: {fixed} with a reset value, "
        f"{write_only} write-only, {live} live, {len(documented) - fixed - write_only - live} by status alone")
    missing = [address for address in sorted(documented) if address not in sweep]
    if missing:
        listed = ", ".join(f"0x{address:04x} {documented[address]['name']} ({documented[address]['label']})"
                           for address in missing[:5])
        more = f" and {len(missing) - 5} more" if len(missing) > 5 else ""
        noun = "address" if len(missing) == 1 else "addresses"
        raise CheckError(f"the sweep has no read of {len(missing)} documented {noun}: {listed}{more}")

    # the unit instance of every read, or none
    owner = {}
    for unit, info in units.items():
        for _, first, last, label in info["instances"]:
            for address in sweep:
                if first <= address <= last:
                    owner[address] = (unit, label)

    passed = failed = 0
    for unit in selected:
        differences = []
        registers = unlisted = 0
        rule = None if units[unit]["whole"] else (tables[unit]["unlisted"] or (NO_REGISTER, "no unit answers"))
        for address in sorted(sweep):
            if owner.get(address, (None,))[0] != unit:
                continue
            if address in documented:
                registers += 1
                differences += compare_register(address, documented[address], sweep[address], pins)
                continue
            unlisted += 1
            status, data = sweep[address]
            if (status, data) != (rule[0], 0):
                differences.append(f"0x{address:04x} ({owner[address][1]}): not listed, {rule[1]} by the "
                                   f"document, answers 0x{status:02x} with 0x{data:08x}")
        if rule is not None and unlisted == 0:
            raise CheckError(f"the sweep reads no unlisted address of {MAP_UNITS[unit]}")
        instances = len(units[unit]["instances"])
        summary = f"{MAP_UNITS[unit]}: {instances} instance{'s' if instances > 1 else ''}, " \
                  f"{registers} register reads, {unlisted} unlisted"
        if differences:
            say(f"{summary}, {len(differences)} difference{'s' if len(differences) > 1 else ''}")
            for difference in differences:
                print(f"    {difference}")
            failed += 1
        else:
            say(f"{summary}, match")
            passed += 1

    # outside every unit, inside a domain range or not
    outside = [address for address in sorted(sweep) if address not in owner]
    if not outside:
        raise CheckError("the sweep reads no address outside every unit")
    differences = [f"0x{address:04x}: outside every unit, answers 0x{sweep[address][0]:02x} "
                   f"with 0x{sweep[address][1]:08x}" for address in outside if sweep[address] != (NO_REGISTER, 0)]
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        say(f"outside every unit: {len(outside)} reads, {len(differences)} {noun}")
        for difference in differences:
            print(f"    {difference}")
        failed += 1
    else:
        say(f"outside every unit: {len(outside)} reads, match")
        passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sweep", help="register sweep of the top-level testbench")
    parser.add_argument("--document", default="doc/interface.rst")
    parser.add_argument("--units", help="comma-separated units of the address map, every unit if not given")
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
