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

What is held and pinned
-----------------------

The script constrains cells in two ways. A held cell is given its region and
placed by nextpnr anywhere inside it. A pinned flip-flop is bound to one site
before placement, so that the placer never legalises or moves it.

These cells are held, and the rest of the logic is left free, since logic
follows its RAMs:

* the block RAMs of every unit;
* the flip-flops of each engine that feed its block RAMs, directly or through
  one LUT, on book_clk with no set/reset or with the engine's own reset copy
  (346 per engine on the release 2.0 netlist, ``m_side`` among them), because
  on a routed seed of release 2.0 the placer left engine 0's ``m_side`` at
  column 66, in engine 1's region, and book_clk's worst path then took 8.50 ns
  of routing in 9 hops to engine 0's cache block.

These flip-flops are pinned, each group to the free tiles nearest its
region's anchor, one clock and set/reset to a tile:

======================================  =====  ===========================================
Group                                   Count  Why it stays beside its units
======================================  =====  ===========================================
Book and transmit reset copies          13     A free copy was placed next to its
                                               synchronizer, 4 ns from its units.
Receive reset synchronizers             60     The placer left them near the bridge that
                                               drives their reset, and ``rx_reset[2]``
                                               crossed half the die.
Last receive reset register per port    4      On three of four seeds of commit 6659ba4
                                               a port's register sat in the other feed
                                               region and limited rx_clk.
Transmit register stages 1 to 6         504    One stage serving both edges of the die
                                               put a register access across it in one
                                               cycle.
======================================  =====  ===========================================

=============  ==============  ============================================
Region         Anchor tile     Reason
=============  ==============  ============================================
feed_upper     (2, 41)         receive pads of ports 0 and 1, rows 38 to 44
feed_lower     (2, 52)         receive pads of ports 2 and 3, rows 47 to 53
output         (123, 45)       output pads, rows 38 to 50
engine0 to 3   region centre   a reset copy serves the whole region
=============  ==============  ============================================

These registers are pinned rather than held because of how the static
placer legalises. In an ECP5 logic tile all eight flip-flops share one clock
and one set/reset signal (and each slice's two flip-flops one clock enable),
and nextpnr's static placer places cells one at a time with no limit on the
attempts for one cell. Clusters of a LUT and its flip-flop are placed before
lone flip-flops. Every register above is a lone flip-flop whose clock and
set/reset are rare in its region, so it needs a tile with no flip-flop or
only flip-flops of its own kind. When its turn
comes after the region is full, no site of the region is legal and the
placer retries the cell for ever (run record of the full-size runs,
*L2: the static legaliser's stalls, pinned registers and engine holds*). A pinned flip-flop has no region, so
that if another cell rips it from its tile, it is placed again anywhere
rather than stalling.

The transmit and book reset request LUTs, each with the host's reset
register that drives it, are pinned together in one free tile near the
die's centre, (62, 47) and (61, 47). Each LUT asserts its domain's reset
copies asynchronously, and those copies sit beside the feed pads, the output
pads and in every engine. Left free, the register and the LUT can land on
opposite sides of the die: on seed 1 of the first release 3.0 run the
transmit request took 8.07 ns from the register at (17, 26) through the LUT
at (72, 41) to a copy at (3, 53), over the crossing check's 8 ns. From the
centre no copy is more than about 60 columns away.

Holding every LUT of an engine to its region left the placer at 44% overlap
after 2,200 iterations, because an engine's logic needs more than its
region's share of the die. Holding every engine flip-flop on the engine's
main clock and set/reset (4,304 to 4,310 per engine) legalised, but raised
the wire length after legalisation by a fifth (from 585,000 to 600,000 to
693,000 to 726,000 on the seeds tried), against 598,000 to 625,000 on
seeds 1 to 14 with only the flip-flops that feed the block RAMs held, so
only those are held. The script stops the run when a region
has fewer block sites than it must hold, when a reset copy, a receive reset
synchronizer or a port's receive reset register is missing, when a transmit
stage has lost its own request registers to a merge in synthesis, when a
pinned group finds no free tile, when no flip-flop feeding an engine's
block RAMs is found, or when a reset request LUT or the host register that
drives it is missing.

Flip-flops with a constant data input are not held but kept out of the
transmit and receive units altogether. The placer left each such flip-flop
(a flag written as set and clear, whose data input Yosys ties to the
constant) 20 to 100 tiles from its logic on every seed of the release run of
commit 6659ba4; the set and clear of each flag are now one enable with the
set term as data, and ``scripts/check_constant_flops.py`` rejects a netlist
that still has one in a feed or output port.

Placement and seeds
-------------------

``flow/pnr.sh`` places every seed with nextpnr's static placer on one core
and routes it with router1. The placer's logic legalisation takes 10 to
30 s when it can end at all, and it prints nothing while it runs. A seed
still legalising after 600 s (``LEGALISE_LIMIT``) is stopped and reported
unplaced, and ``placement.txt`` in the seed's folder records the outcome.

``make pnr`` runs the seeds named in the Makefile, ``PNR_SEEDS`` (1, 2, 3
and 4), side by side, and takes the card's image from ``PNR_COMMITTED_SEED``
(1), copying its bitstream to ``build/pnr/card.bit``. Both are set before
any seed is placed. A seed that stalls in legalisation or is still routing
at the four-hour limit is reported as a miss and is never replaced by
another seed. The target passes when the committed seed and at least one
other meet every clock and hold.

Before the registers of the table above were pinned, the legalisation of
some seeds never ended, and which seeds stalled changed with every netlist
and constraint set: seeds 1 and 8 of eight on the release 1.0 netlist,
seeds 2 to 6 of fourteen on the candidate netlist of release 2.0, and seeds
7 and 10 on its final netlist. On the release 2.0 netlist synthesized again,
seeds 2, 3, 5 and 7 of seeds 1 to 8 stalled on the book reset copy of the
upper feed region, while every tile of that region held a flip-flop of
another clock or set/reset. With the registers pinned, seeds 1 to 14 all
legalised on that netlist, in 10 to 30 s where timed. Release 1.0 reported
seeds 1 to 4 with seed 2 committed, and release 2.0 seeds 1, 9, 11 and 13
with seed 9 committed, each chosen among the seeds that had legalised.

The picture of the committed seed's placement in the release run of
release 2.0, taken before routing, with each region outlined, is in the run
record of the full-size runs (``runs/card_pnr/placement.png``). Each tile takes the colour of the unit
with most cells in it. Only the block RAMs and the registers listed above are
held or pinned, so logic crosses region edges.
