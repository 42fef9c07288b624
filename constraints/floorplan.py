# Floorplan regions for nextpnr-ecp5 --pre-place
import re

from nextpnrpy_ecp5 import STRENGTH_USER

# regions as (name, x0, y0, x1, y1) in tiles, inclusive
REGIONS = [
    ("feed_upper", 0, 0, 30, 47),
    ("feed_lower", 0, 48, 30, 94),
    ("engine0", 31, 0, 61, 58),
    ("engine1", 62, 0, 95, 58),
    ("engine2", 31, 59, 61, 94),
    ("engine3", 62, 59, 95, 94),
    ("output", 96, 0, 125, 94),
]

# instance patterns, first match wins
PLACEMENT = [
    (r"(^|\.)engine_?0(\.|$)", "engine0"),
    (r"(^|\.)engine_?1(\.|$)", "engine1"),
    (r"(^|\.)engine_?2(\.|$)", "engine2"),
    (r"(^|\.)engine_?3(\.|$)", "engine3"),
    (r"(^|\.)(feed_?[01]|arbiter_?0)(\.|$)", "feed_upper"),
    (r"(^|\.)(feed_?[23]|arbiter_?1)(\.|$)", "feed_lower"),
    (r"(^|\.)(output_?[01]|builder)(\.|$)", "output"),
]

# cell types held to their region
CONSTRAINED_TYPES = {"DP16KD"}

# reset copies, each in the region of the units it resets
RESET_COPIES = [
    (r"card\.book_fanout\.gen_copy\[0\]\.", "feed_upper"),
    (r"card\.book_fanout\.gen_copy\[1\]\.", "feed_lower"),
    (r"card\.book_fanout\.gen_copy\[2\]\.", "engine0"),
    (r"card\.book_fanout\.gen_copy\[3\]\.", "engine1"),
    (r"card\.book_fanout\.gen_copy\[4\]\.", "engine2"),
    (r"card\.book_fanout\.gen_copy\[5\]\.", "engine3"),
    (r"card\.book_fanout\.gen_copy\[6\]\.", "output"),
    (r"card\.tx_fanout\.gen_copy\[[01]\]\.", "feed_upper"),
    (r"card\.tx_fanout\.gen_copy\[[23]\]\.", "feed_lower"),
    (r"card\.tx_fanout\.gen_copy\[[45]\]\.", "output"),
]

# register stages of the transmit bus by unit, each in its unit's region
# (stage 0 serves the time base, which has no region)
TX_STAGES = {1: "feed_upper", 2: "feed_upper", 3: "feed_lower", 4: "feed_lower",
             5: "output", 6: "output"}

# request registers of one stage: valid, write, address, data, snapshot
STAGE_REQUEST_BITS = 51

# receive reset synchronizers, each in its feed port's region, since the
# placer otherwise leaves them near the bridge that drives their reset input
RX_RESET_CHAINS = [
    (r"card\.resets\.rx_sync\[[01]\]\.sync\.chain", "feed_upper"),
    (r"card\.resets\.rx_sync\[[23]\]\.sync\.chain", "feed_lower"),
]

# the last receive reset register of each port, in its port's region: the
# release run's seeds left it in the other feed region, beside the bridge
# that drives the merged synchronizer stage
RX_RESET_LOCAL = [
    (r"card\.feed[01]\.rx_reset_local_TRELLIS_FF", "feed_upper"),
    (r"card\.feed[23]\.rx_reset_local_TRELLIS_FF", "feed_lower"),
]

# Pinned registers go to the free tiles nearest their region's anchor. The
# feed PHY pads are at column 0, receive rows 38 to 53 and transmit rows 26
# to 65, and the output pads at column 126, rows 38 to 50, so those anchors
# sit beside the pads; an engine's anchor is its region's centre.
ANCHORS = {"feed_upper": (2, 41), "feed_lower": (2, 52), "output": (123, 45),
           "engine0": (46, 29), "engine1": (78, 29), "engine2": (46, 76), "engine3": (78, 76)}

# main clock and reset copy of each engine's flip-flops
ENGINE_COPIES = {"engine0": "card.book_copy[2]", "engine1": "card.book_copy[3]",
                 "engine2": "card.book_copy[4]", "engine3": "card.book_copy[5]"}
ENGINE_CLOCK = "$glbnet$book_clk"

# block sites each region must hold
RAM_NEED = {"engine0": 28, "engine1": 28, "engine2": 28, "engine3": 28,
            "feed_upper": 11, "feed_lower": 11, "output": 16}


# count block RAM sites in a rectangle
def ram_sites(x0, y0, x1, y1):
    count = 0
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                count += 1
    return count


# create the regions and check their block sites
site_count = {}
for name, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    sites = ram_sites(x0, y0, x1, y1)
    site_count[name] = sites
    need = RAM_NEED.get(name, 0)
    print(f"floorplan: region {name} x {x0}-{x1} y {y0}-{y1}: {sites} block sites, {need} needed")
    if sites < need:
        raise RuntimeError(f"floorplan: region {name} has {sites} block sites, needs {need}")

# Hold block RAMs by instance path. The logic follows its RAMs, and holding
# every LUT of an engine left the placer at 44% overlap after 2,200
# iterations.
patterns = [(re.compile(pattern), region) for pattern, region in PLACEMENT]
placed = {region: 0 for _, region in PLACEMENT}
rams = {region: 0 for _, region in PLACEMENT}
for cell_name, cell in ctx.cells:
    if cell.type not in CONSTRAINED_TYPES:
        continue
    for pattern, region in patterns:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            placed[region] += 1
            if cell.type == "DP16KD":
                rams[region] += 1
            break

for region in placed:
    print(f"floorplan: {region}: {placed[region]} cells, {rams[region]} DP16KD")
    if placed[region] == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")
    if rams[region] > site_count[region]:
        raise RuntimeError(f"floorplan: {region} holds {rams[region]} DP16KD on {site_count[region]} sites")


# read a port's net name, or "" when unconnected
def net_name(cell, port):
    try:
        net = cell.ports[port].net
    except KeyError:
        return ""
    return net.name if net is not None else ""


# Pin a group of flip-flops to the free tiles nearest their region's anchor.
# Every flip-flop below shares its tile's clock and set/reset with few others
# of its region (a reset copy, synchronizer or stage register), and the
# static placer's strict legalisation has no attempt limit: once every tile
# of the region holds a flip-flop of another clock or set/reset, a
# region-held cell of this kind is retried for ever. A pinned cell is never
# legalised, and no region is set on it, so that a cell ripped from its
# tile is placed again anywhere.
bounds = {name: (x0, y0, x1, y1) for name, x0, y0, x1, y1 in REGIONS}
flop_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        flop_sites.setdefault((loc.x, loc.y), []).append((loc.z, bel))


def pin_flops(group, region):
    x0, y0, x1, y1 = bounds[region]
    anchor_x, anchor_y = ANCHORS[region]
    tiles = [tile for tile, sites in flop_sites.items()
             if x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1
             and all(ctx.checkBelAvail(bel) for _, bel in sites)]
    tiles.sort(key=lambda tile: (abs(tile[0] - anchor_x) + abs(tile[1] - anchor_y), tile))
    pending = sorted(group, key=lambda item: (net_name(item[1], "LSR"), net_name(item[1], "CE"), item[0]))
    used = set()
    for tile in tiles:
        for _, bel in sorted(flop_sites[tile]):
            if not pending:
                break
            cell_name, cell = pending[0]
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if ctx.isBelLocationValid(bel, False):
                pending.pop(0)
                used.add(tile)
            else:
                ctx.unbindBel(bel)
        if not pending:
            return sorted(used)
    raise RuntimeError(f"floorplan: no free tiles left in {region} for {pending[0][0]}")


# gather the pinned groups: reset copies, receive reset registers, transmit stages
copies = [(re.compile(pattern), region) for pattern, region in RESET_COPIES]
chains = [(re.compile(pattern), region) for pattern, region in RX_RESET_CHAINS]
local_patterns = [(re.compile(pattern), region) for pattern, region in RX_RESET_LOCAL]
chain_port = re.compile(r"rx_sync\[(\d)\]")
stage_path = re.compile(r"card\.gen_tx_slice\[(\d+)\]\.stage\.(\w+)")
groups = {}
copy_count = 0
chain_flops = {port: 0 for port in range(4)}
locals_found = 0
stage_cells = {number: 0 for number in TX_STAGES}
request_cells = {number: 0 for number in TX_STAGES}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    key = None
    for pattern, region in copies:
        if pattern.search(cell_name):
            key = ("reset copies", region)
            copy_count += 1
            break
    for pattern, region in chains:
        if key is None and pattern.search(cell_name):
            port = int(chain_port.search(cell_name).group(1))
            key = (f"receive reset synchronizer {port}", region)
            chain_flops[port] += 1
    for pattern, region in local_patterns:
        if key is None and pattern.search(cell_name):
            key = ("receive reset registers", region)
            locals_found += 1
    match = stage_path.search(cell_name)
    if key is None and match and int(match.group(1)) in TX_STAGES:
        number = int(match.group(1))
        key = (f"transmit stage {number}", TX_STAGES[number])
        stage_cells[number] += 1
        if match.group(2).startswith("out_"):
            request_cells[number] += 1
    if key is not None:
        tile_set = (net_name(cell, "CLK"), net_name(cell, "LSR"))
        groups.setdefault((key, tile_set), []).append((cell_name, cell))

# check each group is complete
print(f"floorplan: {copy_count} reset copies, receive reset synchronizer flip-flops of ports 0 to 3: {chain_flops}")
if copy_count != 13:
    raise RuntimeError(f"floorplan: found {copy_count} reset copies, expected 13")
if min(chain_flops.values()) == 0:
    raise RuntimeError("floorplan: a receive reset synchronizer was not found")
if locals_found != 4:
    raise RuntimeError(f"floorplan: found {locals_found} receive reset registers, expected 4")

# Every transmit stage must keep request registers of its own, because
# stages merged by synthesis would leave one set of registers to feed units
# on both edges of the die.
for number, region in TX_STAGES.items():
    print(f"floorplan: transmit stage {number} in {region}: {stage_cells[number]} flip-flops, "
          f"{request_cells[number]} of them request registers")
    if request_cells[number] != STAGE_REQUEST_BITS:
        raise RuntimeError(f"floorplan: transmit stage {number} has {request_cells[number]} request "
                           f"registers, expected {STAGE_REQUEST_BITS}")

# pin each group, one clock and set/reset to a tile
pinned = 0
for ((label, region), tile_set), group in sorted(groups.items(), key=lambda item: item[0]):
    tiles = pin_flops(group, region)
    pinned += len(group)
    print(f"floorplan: {label} in {region}, set/reset {tile_set[1] or 'none'}: "
          f"{len(group)} flip-flops pinned to tiles {tiles}")
print(f"floorplan: {pinned} flip-flops pinned")

# Hold each engine's flip-flops that feed its block RAMs, directly or through
# one LUT, with the engine. On a routed seed of release 2.0 the placer left
# engine 0's m_side register in engine 1's region, 8.50 ns of routing from
# engine 0's cache block. Only flip-flops on book_clk with no set/reset or
# with the engine's own reset copy are held, for the reason given above
# pin_flops: the rest have a set/reset shared by few cells.
engine_patterns = [(re.compile(pattern), region) for pattern, region in PLACEMENT if region in ENGINE_COPIES]


# name the engine region of a cell, if any
def engine_of(cell_name):
    for pattern, region in engine_patterns:
        if pattern.search(cell_name):
            return region
    return None


# find the flip-flops within one LUT of each engine block RAM input
feeding = {}
for cell_name, cell in ctx.cells:
    region = engine_of(cell_name) if cell.type == "DP16KD" else None
    if region is None:
        continue
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        source = net.driver.cell
        if source.type == "TRELLIS_FF":
            feeding[source.name] = region
        elif source.type == "TRELLIS_COMB":
            for pin in ("A", "B", "C", "D"):
                upstream = source.ports[pin].net if pin in source.ports else None
                if upstream is not None and upstream.driver.cell is not None \
                        and upstream.driver.cell.type == "TRELLIS_FF":
                    feeding[upstream.driver.cell.name] = region

# hold those of the engine's own main clock and set/reset
engine_held = {region: 0 for region in ENGINE_COPIES}
for cell_name, cell in ctx.cells:
    region = feeding.get(cell_name)
    if region is None or engine_of(cell_name) != region:
        continue
    if net_name(cell, "CLK") == ENGINE_CLOCK and net_name(cell, "LSR") in ("", ENGINE_COPIES[region]):
        ctx.constrainCellToRegion(cell_name, region)
        engine_held[region] += 1
for region in ENGINE_COPIES:
    print(f"floorplan: {region}: {engine_held[region]} flip-flops feeding its block RAMs held")
    if engine_held[region] == 0:
        raise RuntimeError(f"floorplan: no flip-flop feeding the block RAMs of {region} found")

# Pin the transmit and book reset request LUTs, each with the host's reset
# register that feeds it, in one free tile near the die's centre. Each LUT
# asserts the reset copies of its domain asynchronously, and those copies sit
# beside the feed pads, the output pads or in every engine. Left free, the
# register and the LUT can land on opposite sides of the die: on seed 1 of
# the first release 3.0 run the register sat at (17, 26) and the LUT at
# (72, 41), and the transmit request took 8.07 ns from the register to a copy
# at (3, 53), over the crossing check's 8 ns. From the centre no copy is more
# than about 60 columns away.
CENTRE = (62, 47)
REQUEST_LUTS = ["card.tx_fanout.async_reset_LUT4_Z", "card.book_fanout.async_reset_LUT4_Z"]
comb_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        loc = ctx.getBelLocation(bel)
        comb_sites.setdefault((loc.x, loc.y), []).append((loc.z, bel))


# bind a cell to the first free bel of a tile that keeps the tile legal
def bind_in_tile(cell, sites):
    for _, bel in sorted(sites):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            return True
        ctx.unbindBel(bel)
    return False


cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell
free_tiles = sorted((tile for tile in comb_sites
                     if tile in flop_sites
                     and all(ctx.checkBelAvail(bel) for _, bel in comb_sites[tile] + flop_sites[tile])),
                    key=lambda tile: (abs(tile[0] - CENTRE[0]) + abs(tile[1] - CENTRE[1]), tile))
for lut_name in REQUEST_LUTS:
    lut = cells.get(lut_name)
    if lut is None:
        raise RuntimeError(f"floorplan: reset request LUT {lut_name} not found")
    register = None
    for pin in ("A", "B", "C", "D"):
        net = lut.ports[pin].net if pin in lut.ports else None
        if net is not None and net.driver.cell is not None and "bridge.reset_request" in net.driver.cell.name:
            register = net.driver.cell
    if register is None:
        raise RuntimeError(f"floorplan: no host reset register drives {lut_name}")
    tile = free_tiles.pop(0)
    if not (bind_in_tile(lut, comb_sites[tile]) and bind_in_tile(register, flop_sites[tile])):
        raise RuntimeError(f"floorplan: {lut_name} and its register do not fit tile {tile}")
    print(f"floorplan: {lut_name} and {register.name} pinned to tile {tile}")
