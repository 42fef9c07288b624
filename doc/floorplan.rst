Floorplan
=========

The floorplan follows the pin plan. The feed PHYs sit on the left banks and
the output PHYs on the right, so the feed ports and arbiters take the left
columns, the builder and output ports the right columns, and the four engines
the middle. Channel 0 and its engines take the upper half of the die and
channel 1 the lower half. The regions are set by ``constraints/floorplan.py``,
which nextpnr runs before placement.

Regions
-------

The DP16KD sites lie in four rows at tile rows 22, 46, 70 and 82, 52 sites
each. Each engine region holds 14 sites in each of its two rows.

===========  =======  =======  ===========  ===========  ================
Region       Columns  Rows     RAM sites    RAMs held    Units
===========  =======  =======  ===========  ===========  ================
feed_upper   0-30     0-47     24           11           feed ports 0 and
                                                         1, arbiter 0
feed_lower   0-30     48-94    24           11           feed ports 2 and
                                                         3, arbiter 1
engine0      31-61    0-58     28           28           engine 0
engine1      62-95    0-58     28           28           engine 1
engine2      31-61    59-94    28           28           engine 2
engine3      62-95    59-94    28           28           engine 3
output       96-125   0-94     48           10           builder, output
                                                         ports
===========  =======  =======  ===========  ===========  ================

At six levels the cache keeps its six blocks (the row count and last
quantity sit beside the slot state), and each engine holds 28 blocks, every
site of its region: the window bases and the bitmap summaries moved from LUT
RAM into two blocks of their own, because the static placer's legalisation
stalled on most seeds of the six-level netlist with 75% of the logic sites
taken (*Placement and seeds* below). The
script counts the sites of every region on the device and stops the run if
a region has fewer sites than the blocks it must hold.

What is held
------------

The script holds these cells to their regions and leaves the rest of the
logic free, since logic follows its RAMs:

* the block RAMs of every unit;
* the 13 book and transmit reset copies, each in the region of the units it
  resets, because a lone flip-flop was otherwise placed next to its
  synchronizer, 4 ns away from its units;
* the flip-flops of the six transmit register stages of the feed and output
  ports, each in its port's region, because one stage serving both edges
  of the die put a register access across the die in one cycle;
* the receive reset synchronizers, each in its feed port's region, because
  the placer left them near the bridge that drives their reset input and
  ``rx_reset[2]`` then crossed half the die;
* the last of the two receive reset registers of each feed port, in its
  port's region, because in three of the four seeds of the release run of
  commit 6659ba4 a port's one register sat in the other feed region and its
  path through the FIFO hold into the receive MAC's write block limited
  rx_clk. This is the one hold that a seed placed again after a
  legalisation stall goes without (*Placement and seeds* below).

Holding every LUT of an engine to its region left the placer at 44% overlap
after 2,200 iterations, because an engine's logic needs more than its
region's share of the die. The script stops the run when a region has fewer
block sites than it must hold, when a reset copy, a receive reset
synchronizer or a port's receive reset register is missing, or when a transmit stage has lost its own request
registers to a merge in synthesis.

Flip-flops with a constant data input are not held but kept out of the
transmit and receive units altogether. The placer left each such flip-flop
(a flag written as set and clear, whose data input Yosys ties to the
constant) 20 to 100 tiles from its logic on every seed of the release run of
commit 6659ba4; the set and clear of each flag are now one enable with the
set term as data, and ``scripts/check_constant_flops.py`` rejects a netlist
that still has one in a feed or output port.

Placement and seeds
-------------------

``flow/pnr.sh`` places with nextpnr's static placer. On some seeds its strict
legalisation does not end, and which seeds stall follows the exact netlist,
constraint set and seed. On the release 1.0 netlist, with 71.0% of the logic
sites taken, seeds 1 and 8 of eight stalled with every hold above. The first
six-level netlist of release 2.0 took 62,744 logic cells, 75.0% of the sites,
above the static placer's spreading target of 70%. Seeds 1 to 10, 13 and 14
stalled, a seed left to legalise for 36 minutes did not finish, and the two
seeds that legalised (11 and 12) still had about 30,000 arcs to route after
100 minutes, where a release 1.0 placement routes in 35 to 42 minutes (run
record of the full-size runs, *Release 2.0*). Each engine's window bases
and bitmap summaries then moved from LUT RAM into two block RAMs, which took
the card to 59,261 logic cells (70.9%). On that netlist seeds 1, 7, 8, 9, 10,
11 and 13 of seeds 1 to 14 legalised, but router1 still needs 1.2 to 2.6 hours
for a seed against release 1.0's 30 to 40 minutes. Router2's congestion map
of seed 7 puts the overuse in the engine regions, nearly half of it on the
nets of the top-level caches, in bands beside the block rows at tile rows 46
and 70 where the engines' record buses run towards the builder.

A seed still legalising after 20 minutes is stopped and reported unplaced,
and a seed still running after four hours is stopped and reported with its
estimates before routing.
``HEAP_FALLBACK=1`` places it again with the heap placer instead, and
``RELAXED_RETRY=1`` first tries a second static placement with the receive
reset registers free (``FLOORPLAN_RELAXED=1``, which the floorplan script
reads). Each seed's ``placement.txt`` names the placement kept.

The first candidate of release 2.0 (commit 680a912) reported seeds 7, 9,
11 and 13, four of the seeds that legalised, chosen for their book_clk and
tx_clk estimates before routing, with seed 7 committed. After the IGMP
senders' write decode changed, seeds 7 and 10 stalled and seeds 1, 8, 9, 11
and 13 legalised, so release 2.0 (commit 96ab5b9) reports seeds 1, 9, 11 and
13 and takes the card's image from seed 9 (``scripts/pnr_seeds.sh``),
copying its bitstream to ``build/pnr/card.bit``. All four met every clock in
its release run. Release 1.0 reported seeds 1 to 4 with seed 2 committed.

The picture of the committed seed's placement in the release run of
release 2.0, taken before routing, with each region outlined, is in the run
record of the full-size runs (``runs/card_pnr/placement.png``). Each tile takes the colour of the unit
with most cells in it. Only the block RAMs and the registers listed above are
held, so logic crosses region edges.
