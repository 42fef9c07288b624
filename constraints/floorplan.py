# Floorplan regions for nextpnr-ecp5 --pre-place
import os
import re

# flow/pnr.sh sets FLOORPLAN_RELAXED=1 when it places a seed again after the
# static placer's strict legalisation stalled with every hold below: the
# receive reset registers are then left free (see the floorplan document)
RELAXED = os.environ.get("FLOORPLAN_RELAXED", "0") == "1"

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

# reset copies, each held to the region of the units it resets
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

# register stages of the transmit bus by unit, each held to its unit's region
# (stage 0 serves the time base, which has no region)
TX_STAGES = {1: "feed_upper", 2: "feed_upper", 3: "feed_lower", 4: "feed_lower",
             5: "output", 6: "output"}

# request registers of one stage: valid, write, address, data, snapshot
STAGE_REQUEST_BITS = 51

# receive reset synchronizers, each held beside its feed port, since the
# placer otherwise leaves them near the bridge that drives their reset input
RX_RESET_CHAINS = [
    (r"card\.resets\.rx_sync\[[01]\]\.sync\.chain", "feed_upper"),
    (r"card\.resets\.rx_sync\[[23]\]\.sync\.chain", "feed_lower"),
]

# the last receive reset register of each port, held in its port's region:
# the release run's seeds left it in the other feed region, beside the
# bridge that drives the merged synchronizer stage
RX_RESET_LOCAL = [
    (r"card\.feed[01]\.rx_reset_local_TRELLIS_FF", "feed_upper"),
    (r"card\.feed[23]\.rx_reset_local_TRELLIS_FF", "feed_lower"),
]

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

# constrain block RAMs by instance path
# Only the RAMs are fixed to regions. Fixing every LUT of an engine to its
# region left the placer with 44% overlap after 2,200 iterations, and the
# logic follows its RAMs anyway.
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

# hold each reset copy near its units
copies = [(re.compile(pattern), region) for pattern, region in RESET_COPIES]
held = 0
for cell_name, cell in ctx.cells:
    for pattern, region in copies:
        if pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            held += 1
            break
print(f"floorplan: {held} reset copies held to their regions")
if held != 13:
    raise RuntimeError(f"floorplan: found {held} reset copies, expected 13")

# hold each receive reset synchronizer beside its port
chains = [(re.compile(pattern), region) for pattern, region in RX_RESET_CHAINS]
chain_port = re.compile(r"rx_sync\[(\d)\]")
chain_flops = {port: 0 for port in range(4)}
for cell_name, cell in ctx.cells:
    for pattern, region in chains:
        if cell.type == "TRELLIS_FF" and pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            chain_flops[int(chain_port.search(cell_name).group(1))] += 1
            break
print(f"floorplan: receive reset synchronizer flip-flops held beside ports 0 to 3: {chain_flops}")
if min(chain_flops.values()) == 0:
    raise RuntimeError("floorplan: a receive reset synchronizer was not found")

# hold each port's last receive reset register in its port's region
locals_found = 0
locals_held = 0
local_patterns = [(re.compile(pattern), region) for pattern, region in RX_RESET_LOCAL]
for cell_name, cell in ctx.cells:
    for pattern, region in local_patterns:
        if cell.type == "TRELLIS_FF" and pattern.search(cell_name):
            locals_found += 1
            if not RELAXED:
                ctx.constrainCellToRegion(cell_name, region)
                locals_held += 1
            break
if locals_found != 4:
    raise RuntimeError(f"floorplan: found {locals_found} receive reset registers, expected 4")
if RELAXED:
    print("floorplan: relaxed after a legalisation stall, the 4 receive reset registers are left free")
else:
    print(f"floorplan: {locals_held} receive reset registers held in their ports' regions")

# Hold the flip-flops of each transmit stage near its unit. LUTs named after
# a stage's nets belong to the unit's decode and are left free. Every stage
# must keep request registers of its own, because stages merged by synthesis
# would leave one set of registers to feed units on both edges of the die.
stage_path = re.compile(r"card\.gen_tx_slice\[(\d+)\]\.stage\.(\w+)")
stage_cells = {number: 0 for number in TX_STAGES}
request_cells = {number: 0 for number in TX_STAGES}
for cell_name, cell in ctx.cells:
    match = stage_path.search(cell_name)
    if cell.type != "TRELLIS_FF" or not match or int(match.group(1)) not in TX_STAGES:
        continue
    number = int(match.group(1))
    ctx.constrainCellToRegion(cell_name, TX_STAGES[number])
    stage_cells[number] += 1
    if match.group(2).startswith("out_"):
        request_cells[number] += 1

for number, region in TX_STAGES.items():
    print(f"floorplan: transmit stage {number} in {region}: {stage_cells[number]} flip-flops, "
          f"{request_cells[number]} of them request registers")
    if request_cells[number] != STAGE_REQUEST_BITS:
        raise RuntimeError(f"floorplan: transmit stage {number} has {request_cells[number]} request "
                           f"registers, expected {STAGE_REQUEST_BITS}")
