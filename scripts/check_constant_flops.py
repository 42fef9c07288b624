#!/usr/bin/env python3
"""Flag flip-flops with a constant data input in the synthesized card.

Yosys maps a flag written as "if (set) x <= 1; else if (clear) x <= 0;" to a
TRELLIS_FF whose data input is the constant, with the set and clear terms on
its clock enable and local set/reset. In the release run of the card the
static placer left such flip-flops 20 to 100 tiles from their logic on every
seed, and two of them limited tx_clk. The transmit and receive units run at
125 MHz, so no such flip-flop may be left in them: each flag is written as one
enable with its set term as data instead. A register bit that can only hold
zero is flagged too: one such bit of the output MAC's checksum sum was left
about 100 tiles from its adder.

Outside the ports a flip-flop that only holds a constant is removed from the
RTL. A flag that takes both values, and the first stage of a reset
synchronizer, may keep a constant data input, but each must match a line of
ALLOWED below, which names the register bits of one group and what sets and
clears them. A constant-input flip-flop that no line names fails the check,
so that a new one is either removed or listed.

Usage: check_constant_flops.py NETLIST.json [--strict REGEX]
"""
import argparse
import json
import re
import sys

CONSTANTS = ("0", "1", "x", "z")

# group, register bits (full match), reason
ALLOWED = [
    ("reset synchronizer first stages",
     r"card\.resets\.(usb_sync|tx_sync|book_sync|time_sync|rx_sync\[[0-3]\]\.sync)\.chain\[0\]",
     "D is tied low by design: the asynchronous preset asserts the chain and "
     "each clock shifts the release in"),
    ("line arbiter line flags",
     r"card\.arbiter[01]\.[ab]_alive\[0\]",
     "set by reset, link loss or a held packet and cleared by the line timeout"),
    ("line arbiter session flags",
     r"card\.arbiter[01]\.(synced|previous_valid)\[0\]",
     "cleared by reset and set by the first adopted session, or the second"),
    ("line arbiter older-session timer flags",
     r"card\.arbiter[01]\.(older_active|older_seen_a|older_seen_b|older_gap_done)\[0\]",
     "set by an older drop or an older gap and cleared by a current take"),
    ("line arbiter host write step",
     r"card\.arbiter[01]\.op_step\[0\]",
     "set once a host write's message to its old engine is queued, cleared when the write leaves"),
    ("engine message stage spare flags",
     r"card\.gen_message_stage\[[0-3]\]\.stage\.spare_valid\[0\]",
     "set when a message is parked in the skid buffer, cleared when it moves on"),
    ("register master overdue flags",
     r"card\.bridge\.crossing\[[0-5]\]\.master\.overdue\[0\]",
     "set when a waiting access times out, cleared once no request is pending"),
    ("engine ready flags",
     r"card\.engine[0-3]\.ready\[0\]",
     "cleared by reset and set when the clearing sweep after it ends"),
    ("engine read-ahead flags",
     r"card\.engine[0-3]\.cache\.prefetch_pending\[0\]",
     "set by a change report of one slot, cleared when its read ahead starts, by a report of every slot or by reset"),
    ("snapshot builder frame flags",
     r"card\.builder\.(assembling\[[01]\]|histogram\.read_busy\[0\])",
     "set when a frame or a histogram read starts, cleared when it ends"),
    ("snapshot builder frame length bits",
     r"card\.builder\.start_length\[(10|21)\]",
     "bit 10 of a port's next frame length is one only for 9 records or more "
     "(11 at five levels), and Yosys loads it through the local set input"),
]


def bit_names(module):
    """Name each net bit after a register, preferring names without a $."""
    names = {}
    for name, net in module.get("netnames", {}).items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net.get("bits", [])):
            names.setdefault(bit, []).append(f"{name}[{index}]")
    return names


def register_bit(cell_name, cell, names):
    """The register bit a flip-flop holds, as named in the RTL where possible."""
    base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
    candidates = names.get(cell.get("connections", {}).get("Q", [None])[0], [])
    for candidate in candidates:
        if candidate.startswith(base + "["):
            return candidate
    return cell_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--strict", default=r"^card\.(feed|output)\d+\.",
                        help="instance paths of the units where no constant flip-flop is allowed")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"constant-flops: cannot read {args.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1

    strict = re.compile(args.strict)
    allowed = [(group, re.compile(pattern), reason) for group, pattern, reason in ALLOWED]

    # sort each constant-input flip-flop into strict, listed or unlisted
    flops = 0
    in_strict = 0
    strict_found = []
    unlisted = []
    listed = {group: [] for group, _, _ in ALLOWED}
    for module in design.get("modules", {}).values():
        names = bit_names(module)
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") != "TRELLIS_FF":
                continue
            flops += 1
            is_strict = bool(strict.search(name))
            in_strict += is_strict
            connections = cell.get("connections", {})
            data = connections.get("DI", ["x"])[0]
            if data not in CONSTANTS:
                continue
            steered = [port for port in ("CE", "LSR")
                       if port in connections and connections[port][0] not in CONSTANTS]
            how = "+".join(steered) or "no CE or LSR: a constant register"
            bit = register_bit(name, cell, names)
            entry = (bit, name, data, how)
            if is_strict:
                strict_found.append(entry)
                continue
            groups = [group for group, pattern, _ in allowed if pattern.fullmatch(bit)]
            if groups:
                listed[groups[0]].append(entry)
            else:
                unlisted.append(entry)

    if flops == 0 or in_strict == 0:
        print(f"constant-flops: no flip-flops found ({flops} in the netlist, {in_strict} in the strict units)")
        print("0 passed, 1 failed")
        return 1

    total = len(strict_found) + len(unlisted) + sum(len(found) for found in listed.values())
    print(f"constant-flops: {flops} flip-flops, {in_strict} in the strict units, "
          f"{total} with a constant data input")

    # report the listed groups
    for group, _, reason in ALLOWED:
        found = listed[group]
        if found:
            print(f"constant-flops: listed, {group}: {len(found)} ({reason})")
            for bit, name, data, how in sorted(found):
                print(f"constant-flops:     {bit}: DI={data}, {how}")
        else:
            print(f"constant-flops: listed, {group}: none in this netlist")

    # report the failures
    for bit, name, data, how in sorted(strict_found):
        print(f"constant-flops: in a strict unit: {name}: DI={data}, {how}")
    for bit, name, data, how in sorted(unlisted):
        print(f"constant-flops: not listed: {bit} ({name}): DI={data}, {how}")

    if strict_found or unlisted:
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
