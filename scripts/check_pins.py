#!/usr/bin/env python3
"""Pin plan check against the package tables"""
import argparse
import json
import os
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# bank supply of the plan and the standard that goes with it
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
IO_TYPE_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5}

# clock inputs and their frequencies in MHz
CLOCKS = {
    "clk_25m": 25.0,
    "feed_rxc[0]": 125.0,
    "feed_rxc[1]": 125.0,
    "feed_rxc[2]": 125.0,
    "feed_rxc[3]": 125.0,
    "usb_clkout": 60.0,
}

# ball functions that a clock input must have
FUNCTIONS = {
    "clk_25m": ["ULC_GPLL0T_IN"],
    "feed_rxc[0]": ["PCLKT7_0"],
    "feed_rxc[1]": ["PCLKT7_1"],
    "feed_rxc[2]": ["PCLKT6_0"],
    "feed_rxc[3]": ["PCLKT6_1"],
    "usb_clkout": ["PCLKT0_0", "PCLKT0_1", "PCLKT1_0", "PCLKT1_1"],
}


# banks that the plan allows for one port bit
def planned_banks(port):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    base, index = match.group(1), match.group(2)
    index = int(index) if index is not None else None
    if base == "clk_25m":
        return {7}
    if base in ("feed_rxd", "feed_txd"):
        return {7} if index // 4 < 2 else {6}
    if base in ("feed_rxc", "feed_rx_ctl", "feed_txc", "feed_tx_ctl",
                "feed_phy_reset_n", "feed_phy_int_n"):
        return {7} if index < 2 else {6}
    if base in ("feed_mdc", "feed_mdio"):
        return {6, 7}
    if base == "out_txd":
        return {2} if index // 4 == 0 else {3}
    if base in ("out_txc", "out_tx_ctl", "out_phy_reset_n", "out_phy_int_n"):
        return {2} if index == 0 else {3}
    if base in ("out_mdc", "out_mdio"):
        return {2, 3}
    if base.startswith("usb_") or base in ("board_reset_n", "led"):
        return {0, 1}
    return None


# expand the port declarations of the top module to single bits
def read_ports(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+top\b[^;]*?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module top header")
    ports = []
    declaration = re.compile(
        r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = declaration.fullmatch(item)
        if not match:
            raise ValueError(f"{path}: unparsed port declaration '{item}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction))
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
    if not ports:
        raise ValueError(f"{path}: module top has no ports")
    return ports


# read LOCATE, IOBUF and FREQUENCY statements
def read_lpf(path):
    locate, iobuf, frequency, errors = {}, {}, {}, []
    patterns = [
        ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')),
        ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;')),
        ("frequency", re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.I)),
    ]
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for kind, pattern in patterns:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            errors.append(f"line {number}: unparsed '{line}'")
            continue
        name = match.group(1)
        if kind == "locate":
            locate.setdefault(name, []).append(match.group(2))
        elif kind == "iobuf":
            settings = dict(part.split("=") for part in match.group(2).split())
            iobuf.setdefault(name, []).append(settings)
        else:
            frequency.setdefault(name, []).append(float(match.group(2)))
    return locate, iobuf, frequency, errors


# read the port, ball, bank and standard columns of the plan table
def read_doc(path):
    rows = {}
    row = re.compile(r"\s*(\w+(?:\[\d+\])?)\s+([A-Z]{1,2}\d{1,2})\s+(\d)\s+(LVCMOS\d\d)\b")
    for line in open(path):
        match = row.match(line)
        if match:
            rows[match.group(1)] = (match.group(2), int(match.group(3)), match.group(4))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("top")
    parser.add_argument("--iodb", default=IODB)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--doc", default=os.path.join(root, "doc", "pins.rst"))
    args = parser.parse_args()

    passed = 0
    failed = 0

    def check(ok, message):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"PASS {message}")
        else:
            failed += 1
            print(f"FAIL {message}")

    def finish():
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

    # load the inputs, every one of them required
    try:
        print(f"reading package {PACKAGE} from {args.iodb}")
        database = json.load(open(args.iodb))
        package = database["packages"][PACKAGE]
        sites = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}
        print(f"reading ports of {args.top}")
        ports = read_ports(args.top)
        print(f"reading {args.lpf}")
        locate, iobuf, frequency, errors = read_lpf(args.lpf)
        print(f"reading {args.doc}")
        documented = read_doc(args.doc)
    except (OSError, KeyError, ValueError) as error:
        check(False, f"input: {error}")
        finish()

    for error in errors:
        check(False, f"lpf {error}")

    port_names = {name for name, _ in ports}
    print(f"{len(ports)} port bits in top, {len(package)} balls in {PACKAGE}")

    # check every port bit against the plan and the package
    used = {}
    for name, direction in ports:
        balls = locate.get(name, [])
        if len(balls) != 1:
            check(False, f"{name}: {len(balls)} LOCATE statements, expected 1")
            continue
        ball = balls[0]
        used.setdefault(ball, []).append(name)
        if ball not in package:
            check(False, f"{name}: ball {ball} is not in {PACKAGE}")
            continue
        location = package[ball]
        site = sites[(location["row"], location["col"], location["pio"])]
        bank = site["bank"]
        function = site.get("function", "")

        banks = planned_banks(name)
        if banks is None:
            check(False, f"{name}: port has no bank in the plan")
            continue
        check(bank in banks, f"{name}: ball {ball} bank {bank}, plan {sorted(banks)}")

        settings = iobuf.get(name, [])
        io_type = settings[0].get("IO_TYPE") if len(settings) == 1 else None
        if io_type is None:
            check(False, f"{name}: {len(settings)} IOBUF statements, expected 1 with IO_TYPE")
        else:
            vccio = BANK_VCCIO.get(bank)
            check(vccio is not None and IO_TYPE_VCCIO.get(io_type) == vccio,
                  f"{name}: IO_TYPE {io_type} in bank {bank} at {vccio} V")

        if name in FUNCTIONS:
            check(function in FUNCTIONS[name],
                  f"{name}: ball {ball} function '{function}', needs {' or '.join(FUNCTIONS[name])}")

        if name in CLOCKS:
            values = frequency.get(name, [])
            check(values == [CLOCKS[name]],
                  f"{name}: FREQUENCY {values} MHz, expected {CLOCKS[name]:g}")

        if name in documented:
            check(documented[name] == (ball, bank, io_type),
                  f"{name}: pin plan table {documented[name]}, lpf {(ball, bank, io_type)}")
        else:
            check(False, f"{name}: missing from the pin plan table")

    # check for balls used twice and for entries naming no port
    for ball, names in sorted(used.items()):
        if len(names) > 1:
            check(False, f"ball {ball} used by {', '.join(names)}")
    for kind, table in (("LOCATE", locate), ("IOBUF", iobuf), ("FREQUENCY", frequency)):
        for name in sorted(set(table) - port_names):
            check(False, f"{kind} for '{name}', which is not a port of top")
    for name in sorted(set(documented) - port_names):
        check(False, f"pin plan table lists '{name}', which is not a port of top")

    print(f"{len(used)} of {len(package)} balls used")
    finish()


if __name__ == "__main__":
    main()
