# Full-size place and route of the card

The whole card is synthesized with `flow/synth.sh` (Yosys `synth_ecp5 -nowidelut`) and placed and routed with `flow/pnr.sh` (nextpnr-ecp5 `--85k --package CABGA756 --speed 8`, the committed LPF and the floorplan script). The exploration runs below add `--timing-allow-fail` so that a run that misses still reports; the release target `make pnr` does not. Seeds run side by side, one core each.

## Runs P1 to P5: first netlist, 85% of the LUTs

The first netlist (all units as first written) packed into 71,740 TRELLIS_COMB (85%), 40,828 TRELLIS_FF (48%), 1,394 TRELLIS_RAMW and 138 DP16KD (66%). Yosys gave 53,946 LUT4 and 3,780 CCU2C against the requirements' estimate of about 47,500 LUTs. The engines were the largest part at 11,418 packed LUTs each against an estimate of 6,000, and the builder took 6,813 LUT4 against 3,500.

| Run | Placer | Floorplan | Router | Placement | Outcome |
|---|---|---|---|---|---|
| P0 | static | every engine LUT in its region | none | stopped after 30 min | stuck at 44% LUT overlap after 2,200 iterations |
| P1 | static | block RAMs only | router1 | 10 min | 31,000 arcs left unrouted after 84 min, count rising, stopped |
| P2 | static, seeds 1 and 2 | block RAMs only | router2 | 14 min | overuse fell to 9,400 and rose again to 17,000, stopped |
| P3 | static | none | router2 | 11 min | overuse stuck near 22,000, stopped |
| P4 | heap, beta 0.75 | block RAMs only | router1 | 13 min | 270,000 arcs left after 4 min, stopped |

Because no run routed, the figures are nextpnr's estimates after placement, in MHz:

| Clock | Target | P1 | P2 | P3 | P4 |
|---|---|---|---|---|---|
| book_clk | 90 | 47.20 | 50.45 | 47.76 | 48.67 |
| tx_clk | 125 | 70.03 | 67.37 | 56.87 | 38.81 |
| rx_clk[0] | 125 | 110.39 | 115.06 | 91.01 | 76.65 |
| rx_clk[1] | 125 | 107.45 | 122.93 | 82.62 | 76.29 |
| rx_clk[2] | 125 | 120.08 | 110.91 | 76.00 | 64.93 |
| rx_clk[3] | 125 | 111.83 | 106.59 | 76.72 | 62.61 |
| usb_clk | 60 | 78.73 | 75.26 | 96.28 | 89.02 |

P1's router1 progress, from its log:

```
Info:       1000 |       15        984 |   15   984 |    329307|      11.31      11.31|
Info:     301000 |    39290     260914 |  219   754 |    126346|       2.79    1221.57|
Info:     601000 |   135678     461774 |  403   597 |     32318|      24.67    3598.52|
```

Two causes were found. The first is density: at 85% the router cannot resolve congestion, and fixing every engine LUT to its region (P0) did not even legalize. The floorplan script therefore holds only the block RAMs to their regions, and the engine's area was cut (run record of the engine, section Area) from 11,418 to 8,158 packed LUTs.

The second is the paths between units. Every unit met its own target out of context, yet book_clk placed at under 51 MHz, and every unit with a register port or a handshake to a far unit was slow. A 50 MHz book_clk path is about 20 ns, which is two traversals of the die in one cycle. Three such loops were found by reading the RTL: the arbiter's queue output feeds the engine's `msg_ready`, which returns as the queue's pop; the builder's `rd_req` feeds the engine's `rd_grant`, which returns into the builder's state; and every register port fans out from one endpoint near the top edge to units on both sides, with the answers ORed back. The card now puts a register stage on each of them (Interface, Card top level, Pipeline stages between units). The top-level testbench passes with the stages, and the idle latency rose from 670 to 692 ns.

Not checked in P1 to P5: no run routed, so no routed Fmax, hold check or crossing bound exists for this netlist.

## Runs P6 to P8: smaller engines, unit stages, reset copies

| Run | Netlist | TRELLIS_COMB | Seeds | Placement estimate, book_clk / tx_clk MHz | Routing |
|---|---|---|---|---|---|
| P6 | engines cut to 8,158 packed LUTs | 59,454 (71%) | 1, 2 | 48.91 / 66.08 (seed 1) | stopped for P7 |
| P7 | P6 with the unit pipeline stages | 60,108 (71%) | 1 to 4 | 46.16 / 61.49 (seed 1), 46.16 / 57.95 (seed 3) | seeds 1, 2 and 4 stopped above 130,000 arcs left after 12 min; seed 3 reached about 10,000 arcs left after 40 min and stalled there |
| P8 | P7 with the reset copies | 59,996 (71%) | 1, 2 | 50.18 / 70.92 (seed 1), 50.18 / 66.63 (seed 2) | seed 1 routed in 24.6 min (below); seed 2 still routing when this record was written |

Neither fix moved the book_clk placement estimate. Within one netlist that estimate is the same on every seed (46.16 MHz for P7, 50.18 MHz for P8) while every other clock varies, so it comes from a path whose ends the seed does not move. The routed figures below are far better than the estimates.

## P8 seed 1: the first routed run

P8 seed 1 placed in 10 min and routed with router1 in 1,478 s. `scripts/timing_summary.py`, `scripts/hold_check.py` and `scripts/utilization.py` read its report and log. ecppack packed the bitstream (the script's own ecppack step failed because `flow/pnr.sh` was edited while the run read it, and was repeated by hand).

| Clock | Target MHz | Routed Fmax MHz | Result |
|---|---|---|---|
| rx_clk[0] | 125 | 132.33 | met |
| rx_clk[1] | 125 | 131.10 | met |
| rx_clk[2] | 125 | 132.63 | met |
| rx_clk[3] | 125 | 135.32 | met |
| tx_clk | 125 | 99.00 | missed |
| book_clk | 90 | 73.32 | missed |
| usb_clk | 60 | 114.50 | met |

The hold check passed on 27,899 same-clock arrivals at slice and block RAM inputs, the worst slack 0.258 ns at an engine bitmap address, with the speed grade's hold times and an assumed 0.15 ns of clock skew. Every clock crossing met its bound (the shorter of the two periods); the longest was 6.15 ns from rx_clk[2] into usb_clk against 8 ns. Utilization was 59,996 TRELLIS_COMB (71.7%), 42,754 TRELLIS_FF (51.1%), 1,474 TRELLIS_RAMW, 134 DP16KD (64.4%), 2 EHXPLLL, 101 I/O, 56 IOLOGIC and 13 SIOLOGIC.

Both worst paths start at a reset copy that the placer had left beside its synchronizer at tile (23,21) or (18,20), 4 ns from the units it resets, because each copy is a single flip-flop pulled towards its source. The book_clk path then runs through the engine's grant into the builder:

```
Info:   clk-to-q  0.40  0.40 Source card.book_fanout.gen_copy[5].stage.Q
Info:    routing  4.39  4.78 Net card.book_copy[5] (23,21) -> (77,71)
Info:      logic  0.18  4.97 Source card.engine3.check_valid_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z.F
Info:    routing  1.53  7.68 Net card.engine3.request_held_LUT4_C_Z_LUT4_C_Z[2] (93,71) -> (93,49)
Info:      logic  0.18  8.20 Source card.builder.granted_LUT4_Z.F
Info:    routing  2.51 13.35 Net card.builder.record_TRELLIS_FF_Q_2_LSR (86,64) -> (119,79)
Info: 1.76 ns logic, 11.88 ns routing
```

The tx_clk path runs from the output ports' shared copy into the transmit FIFO's read logic:

```
Info:   clk-to-q  0.40  0.40 Source card.tx_fanout.gen_copy[2].stage.Q
Info:    routing  3.82  4.21 Net card.tx_copy[2] (18,20) -> (112,20)
Info:      logic  0.18  4.39 Source card.output1.fifo.rd_hold_LUT4_Z.F
Info:    routing  2.00  6.39 Net card.output1.send_hold (112,20) -> (112,52)
```

The fixes that followed: the engine's grant passes a register on its way to the builder, as the record already did; every feed and output port has its own transmit reset copy; and the floorplan script holds each reset copy inside the region of its units. The top-level testbench passes with them. The netlist with these fixes is P9.

`placement.png` beside this record shows this placement, one colour per unit: engines 0 to 3 red, orange, blue and cyan, feed ports and arbiters green, builder and output ports purple, bridge grey, shared logic light grey.

Not checked for P6, P7 and P8 seed 2: routed Fmax, hold and crossing bounds, since they did not route within their time.

## P9: registered grant, reset copy per port, copies held in their regions

The P9 netlist packs into the same share of the device. The floorplan script held all 13 reset copies to their regions. Its placement estimates on four seeds, in MHz, against the P8 estimates of 50.18 for book_clk:

| Seed | book_clk | tx_clk | rx_clk[0] | rx_clk[1] | rx_clk[2] | rx_clk[3] | usb_clk |
|---|---|---|---|---|---|---|---|
| 1 | 66.59 | 65.54 | 145.01 | 100.66 | 101.17 | 118.40 | 90.64 |
| 2 | 75.61 | 67.18 | 128.60 | 117.37 | 113.25 | 108.67 | 94.35 |
| 3 | 66.81 | 66.63 | 127.58 | 121.80 | 112.61 | 115.69 | 90.64 |
| 4 | 71.93 | 69.20 | 118.32 | 108.67 | 108.67 | 107.94 | 91.67 |

The book_clk estimate now varies with the seed and rose by a third, so the fixed-site path of P7 and P8 is gone. In P8 the routed figures were well above the estimates (book_clk 73.3 routed against 50.2 estimated).

P9 routed on seeds 1, 3 and 4 in about 25 minutes each; seed 2 was still routing when this record was written. The hold check passed on every routed seed (worst slack 0.258 ns), every crossing met its bound, and each bitstream packed.

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| book_clk | 90 | 91.42 | 89.37 | 89.53 |
| tx_clk | 125 | 101.20 | 102.53 | 102.70 |
| rx_clk[0] | 125 | 152.37 | 146.99 | 135.24 |
| rx_clk[1] | 125 | 122.56 | 142.92 | 129.27 |
| rx_clk[2] | 125 | 131.46 | 127.60 | 145.41 |
| rx_clk[3] | 125 | 137.84 | 135.69 | 136.78 |
| usb_clk | 60 | 108.94 | 105.91 | 105.52 |

book_clk rose from 73.3 to 89.4 to 91.4 MHz and meets its clock on seed 1. tx_clk still misses on every seed. Its worst path still starts at an output port's reset copy, now inside the output region, and runs through the transmit FIFO's read logic, 1.94 ns of logic and 7.94 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source card.tx_fanout.gen_copy[4].stage.Q
Info:    routing  1.94  2.34 Net card.tx_copy[4] (96,17) -> (118,26)
Info:      logic  0.18  2.52 Source card.output0.fifo.rd_hold_LUT4_Z.F
Info:    routing  1.00  3.52 Net card.output0.send_hold (118,26) -> (123,29)
```

The next step is to take the reset out of that read path (a registered reset inside the FIFO's read side), and to give book_clk margin beyond one seed. `placement.png` now shows P9 seed 1. Not checked: seed 2, and the release run without `--timing-allow-fail`, which would fail on tx_clk.

## Routed checks of the P9 netlist with other options

The P9 netlist was routed again on seeds 1 and 3 (P9-R1, P9-R3) with `scripts/rx_clock_delay.py` after routing, to read the receive clock delays. Both gave exactly the P9 figures, so a run of one netlist, seed and script set is repeatable. The same netlist with a DELAYG on every receive data pin (D1, seed 1) gave rx_clk[0] to [3] 128.93, 133.60, 121.74 and 142.39 MHz, tx_clk 102.87, book_clk 95.56 and usb_clk 103.14 MHz. nextpnr gave 0.250 ns from each RXC pad to its clock buffer, 0 ns from the buffer to every IDDRX1F and 0.050 ns from each data pad to its IDDRX1F, on all three runs. The zero is nextpnr's model of the primary clock network, not a figure of the device, so the receive capture budget keeps its insertion delay unsourced (*External interface timing*, *RGMII receive*).

## F: transmit reset and register bus off the tx_clk paths

The transmit fixes (reset through local registers in the FIFO read side, the MAC and the IGMP senders, a kept register stage per transmit unit held near it, registered address decode) were routed on the P9 engine and builder, seeds 1, 3 and 4. tx_clk rose from 101.2 to 102.7 MHz to 134.88, 136.11 and 125.34 MHz. Yosys had merged the seven identical transmit stages into one set of registers in `gen_tx_slice[0]`, which served decoders on both edges of the die; `reg_slice` now has a `KEEP` parameter and the floorplan script checks that each stage keeps 51 request registers of its own. The receive clocks lost margin (rx_clk[2] 118.68, 122.87 and 123.20 MHz), on the receive MAC's SFD and fill logic, which had not changed. The full table is in the record of the port runs (*Full-size check*).

## R1: every change merged

R1 is the netlist with the engine's intake fix, the transmit fixes, the smaller builder, the arbiter's base RAM and new gap rule, the bridge's late-write count and the receive delay cells, before the SFD decode, the receive reset hold and the output port fix. It packs into 59,116 TRELLIS_COMB (70.7%), 43,392 TRELLIS_FF and 136 DP16KD.

The static placer's strict legalisation did not end on seeds 1, 2, 3, 6 and 7: each sat at `Strict legalising 67411 cells...` for 15 to 25 minutes and was stopped, while seeds 4 and 5 passed it at once. The placer's overlap before legalising was about 10% of the LUTs on every seed. The engine's own runs on its intake fix alone stalled the same way on one of two seeds, and the transmit runs, without that fix, on none of six, so the stall follows the netlist and not the floorplan. `flow/pnr.sh` now stops a run that is still legalising after 15 minutes and places the seed again with the heap placer; a test with a 60 s limit on seed 6 switched as intended.

Seeds 4 and 5 routed with router1 in about 50 minutes each (seed 5 in 3,014 s):

| Clock | Target MHz | R1 seed 4 | R1 seed 5 | P9 seed 1 |
|---|---|---|---|---|
| rx_clk[0] | 125 | 133.10 | 144.63 | 152.37 |
| rx_clk[1] | 125 | 139.14 | 138.14 | 122.56 |
| rx_clk[2] | 125 | 120.98 | 128.22 | 131.46 |
| rx_clk[3] | 125 | 117.51 | 144.40 | 137.84 |
| tx_clk | 125 | 130.91 | 128.44 | 101.20 |
| book_clk | 90 | 97.01 | 98.20 | 91.42 |
| usb_clk | 60 | 116.80 | 115.04 | 108.94 |

Seed 5 is the first routed run that meets all seven clocks. book_clk now has 8 to 9% margin and tx_clk 3 to 5%. The hold check passed on both seeds (worst slack 0.258 ns, skew allowance assumed because nextpnr gives zero delay on every primary clock load), every crossing met its bound, and both bitstreams packed (these exploration runs use `--timing-allow-fail`). The receive misses of seed 4 start at the bridge endpoint's reset register, with which synthesis had merged the last stage of the receive reset synchronizer, 3 ns from the feed port:

```
Info:   clk-to-q  0.40  0.40 Source card.bridge.crossing[3].endpoint.reset_TRELLIS_FF_Q.Q
Info:    routing  3.09  3.48 Net card.rx_reset[3] (18,16) -> (8,63)
Info:      logic  0.18  3.66 Source card.feed3.fifo.wr_hold_LUT4_Z.F
Info:    routing  1.09  4.75 Net card.feed3.fifo_hold (8,63) -> (9,73)
Info: 1.76 ns logic, 6.75 ns routing
```

The fixes that followed: each feed port registers rx_reset beside its logic, the receive reset synchronizers are held in the feed regions, the receive MAC decodes the preamble and SFD bytes with the capture (the SFD compare had been four of nine LUT levels on the F runs), the book-domain register stages are kept apart like the transmit stages, and the feed port's IGMP configuration compare is registered. The release netlist carries them.

A heap-placed seed 2 still had 119,623 arcs to route after 21 minutes of routing, where the static seeds had about 60,000 at that point, and was stopped. Not checked for R1: seeds 1, 2, 3, 6 and 7, whose placement stalled.

## Release run

The release run of commit 6659ba4 (record of the release run) carries every fix above. All four seeds passed legalisation and routed in 45 to 50 minutes. Seed 1 meets every clock, hold and crossing and packs; seeds 2 to 4 each miss one or two clocks by 0.6 to 5.6%. Before and after, in MHz:

| Clock | Target | P9 seed 1 | R1 seed 5 | Release seed 1 | Release seeds 2 to 4, worst |
|---|---|---|---|---|---|
| book_clk | 90 | 91.42 | 98.20 | 103.14 | 101.86 |
| tx_clk | 125 | 101.20 | 128.44 | 142.09 | 120.64 |
| rx_clk, worst port | 125 | 122.56 | 128.22 | 127.13 | 118.05 |
| usb_clk | 60 | 108.94 | 115.04 | 110.94 | 111.40 |

`placement.png` beside this record now shows seed 1 of the release run.

## C1: receive write from registered flags, no constant-input flip-flops, two-register resets

The release run of commit 6659ba4 met every clock on seed 1 only. Its routed reports (`nextpnr.log` and `placement.csv` of each seed) gave two causes.

- rx_clk, seeds 3 and 4: the receive MAC's FIFO write block. The FIFO byte register took its enable and synchronous clear from a priority chain (start of frame, header position, payload byte, fill, frame end, FIFO hold) of six or seven LUT levels, 1.76 to 2.12 ns of logic and 5 to 6.4 ns of routing. On three seeds of four a port's last receive reset register sat in the other feed region (feed port 3's at tile (27,30), its port at rows 55 to 75), and its path ran through the FIFO's write hold into that chain. The receive time copy's Gray decode added 2.02 ns of logic on one seed.
- tx_clk, seeds 2 and 4: one phase flag of feed port 2's IGMP sender, `in_preamble`, placed at (37,15) and (34,12) while its port sat at (2,55) to (2,57); the path is the two 3.4 to 3.7 ns hops quoted under *Release run* above. Yosys maps a flag written as "set, else clear" to a flip-flop whose data input is the constant, steered by its clock enable and local reset. Measured on the placements of that run, flip-flops with a constant data input and a clock enable and local reset of their own sat a median 22 tiles from the cells they connect to, 62% of them further than 20 tiles, where the other flip-flops sat a median 3 to 7 tiles away; the netlist check below counts 46 of them in the feed and output ports of that netlist. The next tx_clk path on those seeds ran from an output FIFO's read reset register at (104..110, 38..41) through the read hold and frame-ready logic to the next byte, 1.84 to 2.02 ns of logic.

The fixes, in commit 979953b:

- the receive MAC registers its framing state, the payload lane flags and the fill decision, so the FIFO byte and write strobe load from registered flags in one or two LUT levels; the Gray decode of the time copy is split over its two synchronizer stages;
- every flag of the feed and output ports (IGMP phases, busy, transmit enable, FIFO requests) is written as one enable with its set term as data, and one output MAC checksum bit that could only hold zero is gone; `flow/synth.sh` runs `scripts/check_constant_flops.py` on the netlist and stops on any constant-input flip-flop in those ports (46 on the netlist of 6659ba4, 0 now; its hand-written cases run in CI as `make check-selftest`);
- each FIFO's read reset and each feed port's receive reset pass through two registers, the last held in the port's region by the floorplan script.

The release run of commit 88e4444 (record of the release runs) carries these fixes and the arbiter change of commit a478cbc; the same netlist was also placed and routed on seeds 5 to 8 with `--timing-allow-fail`, so that a miss would still report. Before and after, routed MHz:

| Clock | Target | 6659ba4 seed 1 | 6659ba4 seeds 2 to 4, worst | 88e4444 seeds 2 to 7 (six static placements), worst | best |
|---|---|---|---|---|---|
| book_clk | 90 | 103.14 | 101.86 | 95.85 | 100.67 |
| tx_clk | 125 | 142.09 | 120.64 | 129.85 | 143.00 |
| rx_clk, worst port | 125 | 127.13 | 118.05 | 135.06 | 156.27 |
| usb_clk | 60 | 110.94 | 111.40 | 108.93 | 117.44 |

Seeds 1 and 8 did not leave the static placer's strict legalisation (`Strict legalising 67937 cells...`) within 15 minutes, so `flow/pnr.sh` placed them again with the heap placer. The heap placements estimated far lower figures (seed 1: book_clk 76.85, tx_clk 98.73, rx_clk 65.79 to 88.53 MHz; seed 8: book_clk 60.89 MHz) and their routing did not converge: seed 1 still had 35,889 arcs to route after 3,377 s of routing when the release run's time limit stopped it, and seed 8 had 86,401 after 3,408 s when it was stopped, where every static seed routed completely in 1,806 to 2,062 s.

To find whether the newest hold, that of the four receive reset registers, causes the stall, the same netlist was placed on seed 1 with that hold removed (run L-a) and with only the block RAMs held (run L-b): both legalised. L-a was then run on seeds 2, 3 and 4, which legalise with the hold: all three sat in strict legalisation for 10 minutes and were stopped. Which seeds stall therefore follows the exact netlist, constraint set and seed rather than one constraint. nextpnr 0.11.1 prints nothing while it legalises (`--debug-placer` added no line) and its binary has no symbols, so the cell it cannot place was not found. In the static placer's public source as read (not checked to be that of version 0.11.1), strict legalisation retries one cell or carry chain until it finds a legal site, with no limit inside that loop, and a site is legal only if the other flip-flops of its slice share its clock and set/reset, so a cell whose control set no reachable slice can take would loop in this way; this was not confirmed on the card. The committed seed is now seed 2, the lowest of the four reported seeds that legalised, and seed 1 stays among the reported seeds as a miss (commit 304ce56).

Every seed that the static placer legalised meets all seven clocks, hold and every crossing bound, and packs. The worst receive clock over the six seeds rose from 118.05 to 135.06 MHz. The worst paths of rx_clk[0] and rx_clk[2] on seeds 2 to 4 start at a port's reset register, a receive register stage or the receive window register and end at the FIFO byte, lane or group registers, 0.94 to 1.65 ns of logic and 4.6 to 5.6 ns of routing; the other receive clocks' paths were not read. tx_clk now ends at an IGMP sender's write strobe decoded from a transmit register stage, 1.58 ns of logic and 5.4 to 6.1 ns of routing. book_clk lost 2 to 6% against the previous netlist and still has 6.5% margin on the worst seed; its worst path on seeds 2 to 4 starts at a feed FIFO's block RAM output (4.26 ns clock to output, no output register) and runs through the line reader's two sequence compares into the arbiter's head register:

```
Info:   clk-to-q  4.26  4.26 Source card.feed0.fifo.memory.0.3.DOB0
Info:    routing  1.86  6.12 Net card.line_word[112] (13,46) -> (31,49)
Info:      logic  0.33  8.78 Source card.arbiter0.a_applying_LUT4_D_Z_CCU2C_S0$CCU2_COMB0.F
Info:      setup  0.00  10.14 Source card.arbiter0.a_head_TRELLIS_FF_Q.DI
Info: 6.32 ns logic, 3.81 ns routing
```

That path belongs to the arbiter, which the six-level change leaves as it is; a block RAM output register there would give book_clk about 3 ns if margin is needed later.

Every seed that legalised routed with router1 in 1,806 to 2,062 s, against 2,729 to 3,002 s in the release run of 6659ba4. The per-seed figures, hold and crossings of seeds 1 to 4 are in the record of the release runs; seeds 5 to 7, in MHz:

| Clock | Target | Seed 5 | Seed 6 | Seed 7 |
|---|---|---|---|---|
| rx_clk[0] | 125 | 168.32 | 160.90 | 135.06 |
| rx_clk[1] | 125 | 149.93 | 141.22 | 161.06 |
| rx_clk[2] | 125 | 147.28 | 163.96 | 149.32 |
| rx_clk[3] | 125 | 175.65 | 177.12 | 155.91 |
| tx_clk | 125 | 137.74 | 135.17 | 137.16 |
| book_clk | 90 | 99.41 | 98.83 | 95.85 |
| usb_clk | 60 | 111.72 | 108.93 | 111.01 |

Hold passed on seeds 5 to 7 (worst slack 0.258 ns, skew allowance assumed), every crossing met its bound (longest 6.17, 6.45 and 6.14 ns against 8 ns, usb_clk to tx_clk), and each bitstream packed. These exploration runs used `--timing-allow-fail`, which no seed needed.

`placement.png` beside this record now shows seed 2 of the release run of commit 01c5248, the committed seed, with the seven floorplan regions outlined (`scripts/placement_png.py PLACEMENT_CSV OUT_PNG constraints/floorplan.py`). Only the block RAMs and a few registers are held, so logic crosses region edges: engine 2's logic reaches into the lower feed region and that of the builder and output ports into engine 1's.

Run L-a on seed 1 was routed to the end (2,407 s, beside the release run of commit 304ce56): it met every clock (rx_clk 162.63, 145.31, 131.91 and 164.20 MHz, tx_clk 142.78, book_clk 100.88, usb_clk 113.80), hold (0.258 ns) and every crossing bound. Without the hold the placer put the receive reset registers of ports 2 and 3 in the upper feed region again, at (27,29) and (25,38), as in the release run of 6659ba4, yet rx_clk[2] kept 5.5% margin, since the FIFO write now loads from registered flags. So `flow/pnr.sh` (commit 01c5248) now places a seed whose legalisation stalls again with the receive reset registers free (`FLOORPLAN_RELAXED=1`, read by the floorplan script), and uses the heap placer only if that stalls too; each seed's `placement.txt` names the placement kept. A test with a 60 s limit on seed 1 switched as intended and legalised.

Not checked: the heap placements of seeds 1 and 8 were not routed to the end, so no routed figure exists for them, and seed 8 was not placed with the receive reset registers free.

## Release 1.0

The release run of commit 01c5248 (record of the release runs) used that flow on the same netlist. Seed 1 stalled with every hold, was placed again with the receive reset registers free and gave exactly the figures of run L-a; seeds 2 to 4 gave exactly their figures of the runs of 88e4444 and 304ce56. All four seeds meet every clock, hold and crossing and pack, so `make pnr` and `make release` pass. From P9 to release 1.0, routed MHz:

| Clock | Target | P9 seed 1 | 6659ba4, worst of 4 seeds | 01c5248, worst of 4 seeds | 01c5248, best |
|---|---|---|---|---|---|
| book_clk | 90 | 91.42 | 101.86 | 98.67 | 100.88 |
| tx_clk | 125 | 101.20 | 120.64 | 129.85 | 143.00 |
| rx_clk, worst port | 125 | 122.56 | 118.05 | 131.91 | 162.26 |
| usb_clk | 60 | 108.94 | 110.94 | 112.44 | 117.44 |

Seed 1's worst receive path is the one the hold was made for: port 2's reset register in the upper feed region, one 2.98 ns hop to the port, and it still meets with 5.5% margin:

```
Info:   clk-to-q  0.40  0.40 Source card.feed2.rx_reset_local_TRELLIS_FF_Q.Q
Info:    routing  2.98  3.37 Net card.feed2.rx_reset_local (27,29) -> (12,68)
Info:      setup  0.00  7.58 Source card.feed2.receive.fifo_lanes_TRELLIS_FF_Q_7.DI
Info: 1.65 ns logic, 5.93 ns routing
```

Not checked at release 1.0: the card at six levels, and any seed beyond 1 to 8.

## Release 2.0: six levels and the review fixes

The six-level netlists were placed at full size on the same pins, regions and holds as release 1.0, with one change to the holds: the flip-flops of each IGMP sender were held in their port's region in S1 and left free again from S2, where the sender takes its register port through a kept stage of its own instead (commit 83f339b). The runs, in order:

| Run | Netlist | LUT4 | Static legalisation | Routed result |
|---|---|---|---|---|
| S1 | 03f40a6, six levels, IGMP senders held | 42,643 | stalled on seeds 1, 2 and 4 with every hold; seed 3 legalised. Relaxed, seeds 1 and 2 legalised and seed 4 stalled again | seed 3 meets every clock, hold and crossing; seeds 1 and 2 relaxed had not finished routing at the 90-minute limit |
| S2 | 83f339b, IGMP register stage, no IGMP hold | about 42,700 | stalled on seeds 2 and 4; relaxed, seed 2 stalled and seed 4 legalised | stopped when S3 started |
| S3 | after the arbiter, receive delay and Gray changes were merged | 43,395 | stalled on seeds 1 to 4 with every hold and again relaxed | heap placements stopped before routing |
| S4 | 1e4037d, the release 2.0 RTL | 44,162 | stalled on seeds 1 to 10, 13 and 14 with every hold, and on seeds 1 to 4 again relaxed; seeds 11 and 12 legalised | heap placements of seeds 1 to 4 and 7 had not finished routing after 73 to 97 minutes (record of the release runs); seeds 11 and 12, see below |

S1 seed 3 is the one routed six-level placement before the release run. Routed MHz against release 1.0's seed 3:

| Clock | Target | 01c5248 seed 3 | S1 seed 3 |
|---|---|---|---|
| rx_clk[0] | 125 | 158.20 | 166.72 |
| rx_clk[1] | 125 | 174.86 | 170.50 |
| rx_clk[2] | 125 | 156.27 | 159.16 |
| rx_clk[3] | 125 | 167.25 | 173.91 |
| tx_clk | 125 | 143.00 | 138.64 |
| book_clk | 90 | 100.67 | 98.51 |
| usb_clk | 60 | 112.44 | 116.85 |

Hold passed with 0.258 ns and every crossing stayed within its bound. The worst book_clk path is the same block RAM to line reader path as at release 1.0, and tx_clk no longer ends in an IGMP sender (`scripts/worst_paths.py`):

```
book_clk: 10.15 ns (98.51 MHz), logic 6.09 ns, routing 4.06 ns in 17 hops
      from card.feed1.fifo.memory.0.3 at (19, 46)
      to   card.arbiter0.reader_b.remaining_TRELLIS_FF_Q_4.DI at (37, 53)
tx_clk: 7.21 ns (138.64 MHz), logic 1.84 ns, routing 5.38 ns in 9 hops
      from card.output0.queue_read_gray_TRELLIS_FF_Q_3 at (119, 45)
      to   card.output0.mac.next_byte_TRELLIS_FF_Q_7.DI at (119, 29)
```

Release 1.0's worst tx_clk path on every seed ended at an IGMP sender's write strobe, a flip-flop the placer had left 30 to 33 columns from its port, whose reset input the write decode drove (3.00 ns into its LSR on seed 2). Holding the senders' flip-flops in S1 removed that path, but three of four seeds then stalled in legalisation, so the hold was dropped for the register stage, after which the hop from the port's held transmit stage ends at a register.

Two checks were made on the stalls of S3. With the four receive reset registers fixed to single sites by a BEL attribute instead of held in a region, seeds 1 and 2 were still legalising after 7 minutes. Seed 5 placed relaxed without a time limit was still legalising after 20 minutes, and seed 5 of S4 with every hold after 36 minutes. The holds are therefore not the cause, and the growth of the netlist (LUT4 from 41,669 to 44,162) is the likely one. The pre-route estimate of a heap placement of S3 (book_clk 70.84 MHz) was close to that of static placements that later met (72.70 MHz for S1 seed 3, 77.25 MHz for release 1.0's seed 2), so the release run of commit 70ec09d placed its stalled seeds with the heap placer. Those placements routed too slowly to finish (record of the release runs), while seeds 11 and 12 of S4 legalised with every hold, so `make pnr` now reports seeds 11 to 14 with seed 11 committed and stops a seed that stalls.

Seeds 11 and 12 of S4 legalised in a few minutes with every hold, and the release run of commit a4d143f reports seeds 11 to 14 (record of the release runs). The same two seeds were also placed and routed outside the release target, started 12 minutes earlier on the same netlist, and gave the same placement (the same wire length at every placer iteration). Router1 routes them far more slowly than the six-level placement of S1 seed 3, which had about 11,000 arcs left after 2,700 s and finished in 3,151 s:

Arcs left to route by router1 at the given routing times (`Info` lines of each seed's log):

| Run | 1,200 s | 2,400 s | 3,000 s | 4,100 s |
|---|---|---|---|---|
| S1 seed 3, static, 03f40a6 | 39,038 | 14,053 | 9,059 | routed in 3,151 s |
| S4 seed 11, static | 93,357 | 61,579 | 52,861 | 39,395 |
| S4 seed 12, static | 97,897 | 64,124 | 56,230 | 49,970 |
| 70ec09d seed 1, heap | 184,738 | 141,656 | 119,573 | 93,913 |
| 70ec09d seed 3, heap | 143,721 | 99,104 | 86,555 | 73,412 |

Seed 11 went on to 30,954 arcs at 5,665 s, about 1,000 arcs a minute, and in the release run seeds 11 and 12 had 29,279 and 32,609 arcs left at 5,987 and 5,925 s when the session's runs ended, so neither was routed.

`placement.png` beside this record now shows seed 11 of the release run of commit a4d143f before routing, with the seven floorplan regions outlined. The engines' logic spreads beyond their regions: engine 2 (blue) reaches into the lower feed region, and engines 1 and 3 (orange, cyan) into the output region. Not done: a routed seed of the release 2.0 netlist, so its hold, crossings and worst paths are not known.

## Release 2.0: logic sites and the cache

The static placer spreads every cell group towards a utilisation of 70% by adding spacer cells, and adds none to a group already above it. The logs show where the six-level netlists stood:

```
release 1.0, 01c5248:  TRELLIS_COMB:   59379/  83640    70%
                       group COMB pre-spacer utilisation 70.99% (target 70.00%)
release 2.0, a4d143f:  TRELLIS_COMB:   62744/  83640    75%
                       group COMB pre-spacer utilisation 75.02% (target 70.00%)
```

A LUT RAM of 16 words by 4 bits takes six logic cells (four for the RAM and two for its write port), so the 276 LUT RAMs of each engine held 1,656 of them. The window bases (128 x 32 bits) and the bid and ask bitmap summaries (two of 128 x 8) were read only into registers or in cycle 0, from slot numbers that are known one cycle earlier. Both moved into block RAM: the bases into one block and the two summaries into one 16-bit word per slot in another, read at the offered slot in every cycle in which the engine may take a message (specification, *Book engine*). Each engine now holds 28 blocks, every site of its region. From the same synthesis flow:

| Netlist | LUT4 | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | Logic cells placed |
|---|---|---|---|---|---|
| book_engine alone, a4d143f | 6,390 | 276 | 5,778 | 26 | |
| book_engine alone, 3117869 | 6,048 | 180 | 5,860 | 28 | |
| card, a4d143f | 44,162 | 1,478 | 44,816 | 136 | 62,744 (75.0%) |
| card, 3117869 | 42,983 | 1,094 | 45,144 | 144 | 59,261 (70.9%) |

Yosys keeps read-before-write logic beside each new block (the added flip-flops), so the engine was timed alone again: 124.33 and 124.19 MHz against 120 on seeds 1 and 2, from 132.52 and 128.88. Its worst path now starts at the bases block (4.10 ns clock to output) and runs through the window subtraction. Engine-full passed 12 of 12 and top-short 35 of 35 before the commit.

### Legalisation

The netlist of commit 3117869 (md5 02a97bd7..., the same as the release run's) was placed on seeds 1 to 14 with every hold, the seeds side by side. Seeds 1, 7, 8, 9, 10, 11 and 13 legalised; seeds 2 to 6 were still legalising after 15 minutes and were stopped, and seeds 12 and 14 were stopped by hand while still legalising, before that limit. Estimates before routing, in MHz:

| Seed | book_clk | tx_clk | worst rx_clk |
|---|---|---|---|
| 1 | 67.83 | 87.89 | 105.36 |
| 7 | 77.62 | 105.06 | 114.40 |
| 8 | 72.72 | 90.35 | 112.38 |
| 9 | 75.06 | 93.44 | 106.45 |
| 11 | 81.93 | 89.35 | 113.97 |
| 13 | 70.19 | 94.59 | 122.64 |

Release 1.0's seeds 2 and 3 were estimated at 77.25 and 79.39 MHz for book_clk and 101.69 and 112.16 for tx_clk. `make pnr` now reports seeds 7, 9, 11 and 13 with seed 7 committed, and a seed may legalise for 20 minutes.

### Routing

Legalisation recovered, but router1 still routes these placements more slowly than release 1.0's. Arcs left to route by router1 iteration:

| Run | 200,000 | 400,000 | 600,000 | 800,000 | Routed at |
|---|---|---|---|---|---|
| 01c5248 seed 2 (release 1.0) | 152,552 | 57,078 | 13,403 | | 652,817 |
| 03f40a6 seed 3 (S1) | 158,091 | 63,477 | 21,787 | | 741,487 |
| a4d143f seed 11 | 179,423 | 104,919 | 58,791 | 30,836 | not routed |
| 680a912 seed 7 | 165,749 | 93,276 | 44,589 | 13,516 | 883,417 |
| 680a912 seed 9 | 165,204 | 90,721 | 47,834 | 15,694 | 882,755 |
| 680a912 seed 11 | 173,547 | 105,199 | 61,277 | | |
| 680a912 seed 13 | 160,429 | 88,097 | 43,577 | | |

The last 13,000 arcs of seed 7 took about 3,000 s. The same seed, placed and routed outside the release target on the same netlist, took the same path and routed in 8,423 s, where release 1.0's seeds routed in 1,806 to 2,367 s.

Router2 was run on the placement of seed 7 with its congestion maps. Its overuse fell from 110,976 wires to 17,665 by the ninth iteration and rose again after it, as in runs P2 and P3. The map of its eighth iteration (17,798 overused wires) puts the congestion in the engines and the cache:

| Where | Overuse |
|---|---|
| engine1 region | 10,142 |
| engine3 region | 9,125 |
| engine0 region | 7,100 |
| engine2 region | 4,173 |
| output region | 2,841 |
| feed regions | 1,891 |
| nets of the four caches (4,998 nets) | 16,324 of 35,272 |

The worst tiles lie in two bands, rows 40 to 52 and 61 to 72, from column 50 to 95, next to the block rows at 46 and 70, and the nets with most overuse are the cache's read stages (`read_stage[2]` and `[3]`, the enables of the record registers), `rd_valid`, the write data of the wide block and the state-keep selects. Each engine's cache drives a record of 12 prices and 12 quantities (768 bits at six levels) through the card's record stage to the builder on the far side of the die, and the engines of the left column send theirs across the engines of the right column. A heap placement of seed 7 with a maximum density of 0.75 (`--placer-heap-beta 0.75`) still had 176,171 arcs at 400,000 iterations and was stopped.

### Release run of commit 680a912

The release run reported seeds 7, 9, 11 and 13 on this netlist, and each legalised with every hold. Router1 routed seed 9 in 6,882 s, seed 7 in 8,484 s and seed 13 in 9,314 s, the last two after their time limit had been suspended by hand, and seed 11 was stopped at its limit with 45,738 arcs left. Seeds 7 and 9 met every clock, hold and crossing, so `make pnr` and `make release` passed with seed 7 committed, and seed 13 missed tx_clk at 123.33 MHz. The figures, the worst paths and the cause of seed 13's miss (an IGMP sender's write strobe 44 columns from its port) are in the record of the release runs.

`placement.png` beside this record now shows seed 7 of that run, the committed seed, with the seven floorplan regions outlined. Engines 1 and 3 (orange and cyan) reach into the output region, and engine 2 (blue) into the lower feed region.

### A narrower record bus, as a probe

To test whether the record buses drive the congestion, a copy of the netlist was built with each engine's ask record taken from its bid record in the card's record stage, so that Yosys removed the ask half of every record bus (768 of 1,536 price and quantity bits per engine) with its registers. The netlist is not a working card and was only placed and routed. It had 42,157 LUT4 and 41,688 flip-flops, which nextpnr placed as 58,435 logic cells (69.9%), and seeds 1, 7, 8 and 9 all legalised. Arcs left by router1 iteration:

| Run | 200,000 | 400,000 |
|---|---|---|
| 01c5248 seed 2 (release 1.0) | 152,552 | 57,078 |
| 680a912 seeds 7, 9, 11 and 13 | 160,429 to 173,547 | 88,097 to 105,199 |
| probe, seeds 1, 7, 8 and 9 | 143,779 to 149,961 | 64,233 to 72,236 |

Halving the record buses brought routing most of the way back to release 1.0's pace, and probe seed 7 routed completely in 4,372 s (674,553 iterations) beside eleven other runs, where the release netlist's seed 7 needed 8,484 s (883,417). The record can cross to the builder as a bid half and then an ask half on one bus, since the cache already forms the two sides in consecutive cycles and the engine grants a read at most every fourth cycle. That change and its tests are not made, and the other probe seeds were not routed to the end.

### IGMP write strobes after release 2.0

Seed 13 of the release run missed tx_clk on a path from an IGMP sender's register stage, through the write decode, into the clear of a write strobe flip-flop 44 columns from its port (record of the release runs). Each sender now decodes its write enables from the registers that already hold the staged access (`access`, `access_write`, `access_offset`), so no strobe flip-flop is left for the placer to strand, and the enables reach the station registers in the same cycle as before. Yosys proves the new sender equivalent to that of 680a912 (`equiv_make`, `equiv_simple -seq 4` and `equiv_induct`, 1,407 of 1,407 cells), and the same proof leaves one cell unproven on a copy whose decode stops at offset 3. Run on the change:

| Check | Result |
|---|---|
| `make lint`, `make top-short`, `make xcheck` | 7, 35 (the `igmp` case 706 checks) and 21 passed, none failed |
| `flow/ooc.sh feed_port`, seeds 1 and 2 | rx_clk 188.25 and 202.43, tx_clk 194.14 and 202.02, book_clk 189.29 and 192.46 MHz against 167, 167 and 120 |
| `flow/synth.sh` | 42,941 LUT4, 45,124 flip-flops, 0 constant-input flip-flops in the ports |

Full-size runs of this netlist (md5 6090ac55...) on seeds 1, 7, 8, 9, 10, 11 and 13 were started at 19:32 beside this record, with a four-hour limit each. Seeds 7 and 10 were still legalising after 20 minutes and were stopped, so `make pnr` now reports seeds 1, 9, 11 and 13 with seed 9 committed, chosen before any was routed. The estimates before routing of the seeds that legalised, in MHz:

| Seed | book_clk | tx_clk |
|---|---|---|
| 1 | 78.72 | 114.90 |
| 8 | 78.80 | 110.19 |
| 9 | 81.10 | 106.25 |
| 11 | 75.19 | 118.69 |
| 13 | 76.98 | 119.15 |

The tx_clk estimates lie above those of the release netlist's seeds (87.89 to 105.06). Seeds 8, 9, 11 and 13 routed in 5,202 to 6,030 s beside each other, and each met every clock, hold (0.258 ns) and crossing (longest 6.31 to 7.01 ns against 8 ns) and packed; seed 1 was still routing when this was written. Routed MHz:

| Clock | Target | Seed 8 | Seed 9 | Seed 11 | Seed 13 |
|---|---|---|---|---|---|
| rx_clk[0] | 125 | 157.01 | 144.11 | 144.47 | 157.63 |
| rx_clk[1] | 125 | 173.13 | 161.94 | 160.10 | 147.62 |
| rx_clk[2] | 125 | 164.37 | 164.99 | 171.17 | 168.10 |
| rx_clk[3] | 125 | 154.99 | 155.62 | 156.20 | 164.91 |
| tx_clk | 125 | 148.96 | 144.26 | 142.37 | 147.34 |
| book_clk | 90 | 100.68 | 94.59 | 95.56 | 98.59 |
| usb_clk | 60 | 115.26 | 109.76 | 105.17 | 112.36 |

tx_clk gained 12 to 24 MHz on every seed against the release run's 123.33 to 130.68, and its worst path no longer touches an IGMP sender:

```
seed 9  tx_clk: 6.93 ns (144.26 MHz), logic 1.95 ns, routing 4.98 ns in 14 hops
      from card.output0.queue_read_TRELLIS_FF_Q_3 at (115, 53)
      to   card.output0.mac.frame_bytes_TRELLIS_FF_Q_4.LSR at (124, 12)
seed 13 tx_clk: 6.79 ns (147.34 MHz), logic 1.95 ns, routing 4.84 ns in 14 hops
      from card.output0.queue_read_TRELLIS_FF_Q_1 at (117, 53)
      to   card.output0.mac.frame_bytes_TRELLIS_FF_Q_9.LSR at (118, 18)
```

These runs are not a release run: they were started by hand with `flow/pnr.sh` on the netlist of commit 2b75c5e, and seed 9's book_clk margin (94.59 MHz) is the smallest of any routed six-level seed.

### Release run of commit 96ab5b9

The release run of commit 96ab5b9 synthesized the same netlist (md5 6090ac55...) and reported seeds 1, 9, 11 and 13 with seed 9 committed, each with a four-hour limit and no process stopped by hand. All four legalised with every hold, and router1 routed seed 11 in 4,345 s, seed 13 in 4,740 s, seed 9 in 5,113 s and seed 1 in 8,142 s. Seeds 9, 11 and 13 gave the same figures as the runs above. Seed 1, which had not finished there, met every clock too:

| Clock | Target | Seed 1 |
|---|---|---|
| rx_clk[0] to rx_clk[3] | 125 | 166.50, 154.58, 150.06, 164.04 |
| tx_clk | 125 | 138.33 |
| book_clk | 90 | 99.10 |
| usb_clk | 60 | 107.56 |

Every seed met every clock, hold (0.258 ns) and crossing (longest 5.88 to 7.01 ns against 8 ns) and packed, so release 2.0 is closed on all four seeds, with book_clk at 94.59 to 99.10 MHz and tx_clk at 138.33 to 147.34 MHz. The worst paths of each seed are in the record of the release runs. Seed 1 still needed its last 2,000 s of routing for about 12,000 arcs, so routing time remains the weak point of the six-level card (README, known issue 2).

`placement.png` beside this record now shows seed 9 of that run, the committed seed, with the seven floorplan regions outlined. As in the run of 680a912, engines 1 and 3 (orange and cyan) reach into the output region and engine 2 (blue) into the lower feed region.

## L2: the static legaliser's stalls, pinned registers and engine holds

These runs use the head's netlist (commit 7800451), which Yosys maps to 42,941 LUT4, 45,124 flip-flops, 1,094 TRELLIS_DPR16X4 and 144 DP16KD, as for the release 2.0 run, and which nextpnr packs into 59,219 TRELLIS_COMB (70%) and 45,111 TRELLIS_FF (53%). Its placement of seed 1 with the release 2.0 floorplan gave exactly the estimates that the release 2.0 netlist gave on seed 1 (book_clk 78.72, tx_clk 114.90 MHz). Every seed ran on one core (`--threads 1`) beside the other engineers' runs, with the machine's load near 20, so the times below are longer than on an idle machine.

### Cause

nextpnr's static placer (public source, strict legalisation) places the largest clusters first and lone cells last. For each cell it tries random sites in a radius around the placer's solution that grows to the whole die, skips sites outside the cell's region, and keeps a site only if the whole tile is still legal afterwards. Past a small radius it may rip up one lone cell from the site it tries. The loop for one cell has no attempt limit, where the heap placer has one (`--placer-heap-cell-placement-timeout`). The ECP5 rule it checks is that all eight flip-flops of a logic tile share one clock and one set/reset signal, and the two of a slice one clock enable. Two stored versions of that source had the same loop, and the installed 0.11.1 binary prints the same messages and has no such limit option for the static placer, but the exact commit of the binary was not matched.

The release 2.0 floorplan was placed on seeds 1 to 6 side by side. Seeds 1, 4 and 6 passed logic legalisation in 10 to 20 s; seeds 2, 3 and 5 were still at `Strict legalising 70072 cells...` after 20 minutes. gdb was attached to each stalled process and ran Python inside nextpnr (`PyRun_SimpleString` on the floorplan script's `ctx`) to list the unplaced cells and the flip-flops of every tile, once at 8 minutes and again at 20. Seed 7, placed later and probed at 170 and 180 s, stalled the same way. All four seeds had stopped at the same place in the queue: 4,406 cells unplaced, 4,403 of them the arbiters' cells that follow, and the cell being placed was the book reset copy held in the upper feed region:

```
card.book_fanout.gen_copy[0].stage: TRELLIS_FF, clock book_clk, async set/reset card.book_request
region feed_upper: 1,218 logic tiles, 0 without a flip-flop,
0 whose flip-flops share its clock and set/reset with a free flip-flop site
```

The clock and set/reset of that copy are shared by 24 flip-flops of the card, so it can only go into a tile with no other flip-flop, and once the upper feed region had none, no site was legal and the cell was retried for ever. At 20 minutes the probe caught it provisionally bound in a tile beside other clocks' flip-flops, about to be rejected again. Which seeds stall depends on whether a tile of the region is still free of flip-flops when the copy's turn comes, which is why it changed with every netlist and constraint set. Every cell the release floorplan held by region, apart from the block RAMs, is a lone flip-flop, and most share their clock and set/reset with few cells:

| Held group | Flip-flops | Clock and set/reset shared by (whole card) |
|---|---|---|
| book reset copies (7 regions) | 7 | 24 |
| transmit reset copies | 6 | 23 |
| receive reset synchronizers, per port | 15 | 16 |
| transmit stage registers with set/reset, per stage | 35 | 35 |
| transmit stage registers without set/reset, per stage | 49 | 5,205 (tx_clk logic of every port) |
| last receive reset register, per port | 1 | 772 (four receive clocks) |

### Fix

The floorplan script now pins those 581 flip-flops to sites before placement, each group into free tiles nearest an anchor beside its unit's pads (feed regions at (2, 41) and (2, 52), output region at (123, 45)) or at the centre of its engine's region, one clock and set/reset to a tile. Pinned cells are never legalised (`Strict legalising 69491 cells...`, 581 fewer) and carry no region, so a pinned cell ripped up by another is placed again anywhere instead of stalling. The pnr flow no longer places a stalled seed again relaxed or with the heap placer, and stops a seed still legalising after 600 s.

A first version pinned the groups at the centre of their regions. The feed pads sit at column 0, rows 26 to 65, so the receive reset registers of ports 2 and 3 went 15 columns and 20 rows from their ports, and the estimates of rx_clk[2] and rx_clk[3] fell to 100 to 125 MHz. With the anchors beside the pads, seed 1's rx_clk[2] estimate rose from 100.13 to 122.96 MHz, while rx_clk[3] stayed low at 108.60 (table below).

### Engine registers

Holding every engine flip-flop on book_clk with no set/reset or with the engine's own reset copy (4,304 to 4,310 per engine) legalised on seeds 1 to 5 and 9, but the wire length after legalisation rose from 584,763 to 600,866 (release 2.0 floorplan, seeds 1, 4 and 6) to 693,457 to 725,972. The script therefore holds only the engine's flip-flops that feed its block RAMs directly or through one LUT, with the same clock and set/reset rule: 346 per engine, `m_side` of each engine among them, which kept the wire length at 597,590 to 625,270 on seeds 1 to 14. Estimates before routing, in MHz (tx_clk, the four receive clocks, usb_clk, book_clk), and the wire length after legalisation:

| Floorplan | Seed | tx | rx0 | rx1 | rx2 | rx3 | usb | book | Wire length |
|---|---|---|---|---|---|---|---|---|---|
| release 2.0 | 1 | 114.90 | 125.50 | 127.93 | 131.54 | 133.73 | 90.46 | 78.72 | 584,763 |
| pinned at centres, every engine flip-flop held | 1 | 107.98 | 122.29 | 137.25 | 100.13 | 102.62 | 91.71 | 65.36 | 702,311 |
| pinned at anchors, every engine flip-flop held | 1 | 110.19 | 113.44 | 128.12 | 122.64 | 114.78 | 90.86 | 76.99 | 725,972 |
| pinned at anchors, block RAM feeders held | 1 | 110.19 | 111.87 | 112.88 | 122.96 | 108.60 | 98.17 | 72.56 | 607,086 |
| as above, feed transmit registers beside the transmit pads | 1 | 94.67 | 119.32 | 127.93 | 109.34 | 126.92 | 91.49 | 74.92 | 583,285 |
| pinned at anchors, block RAM feeders held | 2 | 113.29 | 114.25 | 100.88 | 122.64 | 120.21 | 98.17 | 70.22 | 601,159 |
| pinned at anchors, block RAM feeders held | 3 | 98.36 | 108.85 | 104.13 | 111.17 | 116.97 | 98.17 | 82.07 | 604,939 |
| release 2.0, netlist of 2b75c5e (above) | 9 | 106.25 | | | | | | 81.10 | |
| pinned at centres, no engine hold | 9 | 107.98 | 141.38 | 146.52 | 110.34 | 130.94 | 91.49 | 71.46 | 600,718 |
| pinned at centres, every engine flip-flop held | 9 | 111.10 | 120.80 | 106.45 | 115.06 | 103.94 | 93.30 | 67.83 | 707,123 |
| pinned at anchors, block RAM feeders held | 9 | 110.95 | 136.59 | 106.19 | 133.42 | 112.38 | 96.99 | 79.35 | 597,590 |

### Legalisation

Logic legalisation by seed, each seed placed once beside the others (`--no-route`, times to the 10 s poll of the log):

| Seed | Release 2.0 floorplan | This floorplan |
|---|---|---|
| 1 | 10 s | legalised |
| 2 | stalled, stopped after 20 min | legalised |
| 3 | stalled, stopped after 20 min | legalised |
| 4 | 20 s | 10 s |
| 5 | stalled, stopped after 20 min | 30 s |
| 6 | 20 s | 20 s |
| 7 | stalled, stopped after 3 min | 10 s |
| 8 | 10 s | 10 s |
| 9 | not run here; legalised on the netlist of 2b75c5e | legalised |
| 10 | not run here; stalled on the netlist of 2b75c5e | 10 s |
| 11 | not run here; legalised on the netlist of 2b75c5e | 30 s |
| 12 | not run here | 10 s |
| 13 | not run here; legalised on the netlist of 2b75c5e | 10 s |
| 14 | not run here | 20 s |

The times of seeds 1 to 3 and 9 with this floorplan were not recorded, because the watching script was edited while they ran; their logs show both legalisation steps ended. The variants with every engine flip-flop held legalised on seeds 1 to 5 and 9 as well, in 10 to 20 s where timed.

`make pnr` now names seeds 1, 2, 3 and 4 with seed 1 committed (`PNR_SEEDS` and `PNR_COMMITTED_SEED` in the Makefile), chosen before any was placed, and every seed is placed by the static placer; `flow/pnr.sh` no longer has the relaxed or heap fallbacks. Seen to fail: `flow/pnr.sh` with the release 2.0 floorplan on seed 2 and `LEGALISE_LIMIT=60` printed `pnr: seed 2 still legalising after 60 s, stopped unplaced`, wrote `static legalisation stalled, not placed` to `placement.txt`, left no nextpnr process and exited 1; `scripts/pnr_seeds.sh 5 1 2 3 4` stops because the committed seed is not among the seeds; the floorplan script stops with `no free tiles left in feed_upper` when the upper feed region is cut to 4 by 4 tiles, and with `no flip-flop feeding the block RAMs of engine0 found` when the engine clock is given as tx_clk.

### Routing

Router1 arcs left at the given iteration, against the table of *Release 2.0* above:

| Run | 200,000 | 400,000 | 600,000 | Routed at |
|---|---|---|---|---|
| 680a912 seeds 7, 9, 11 and 13 (release 2.0 floorplan) | 160,429 to 173,547 | 88,097 to 105,199 | 43,577 to 61,277 | 882,755 to 883,417 (seeds 7 and 9) |
| seed 1, pinned at centres, every engine flip-flop held | 172,184 | stopped | | |
| seed 1, this floorplan | 160,518 | 89,837 | 44,960 (2,696 s) | still routing: 36,452 arcs at 652,000 (3,202 s) |
| seed 9, this floorplan | 168,050 | 98,731 | | still routing: 58,117 arcs at 578,000 (2,485 s) |

Router1 reduces arcs at the pace of the release 2.0 floorplan's seeds, so routing time is not worse, but neither seed had finished when this record was written, and their runs were left going outside the record (`--timing-allow-fail`, logs in `build/probe/fin`).

### Open points

The estimates before routing of this floorplan are lower than those of the release 2.0 floorplan on the same netlist: book_clk 70.22 to 82.07 MHz on seeds 1 to 3 against 78.72 on seed 1, and the receive clocks 100.88 to 122.96 MHz against 125.50 to 133.73. book_clk's estimate ran 13 to 25 MHz below its routed figure on the earlier netlists (release 2.0: 75.19 to 81.10 MHz estimated, 94.59 to 100.68 routed), but placements of one netlist compare fairly, and there this floorplan is lower. The transmit stage registers of the feed ports take about 24 tiles beside the receive pads in each feed region, where the receive capture logic sits. Moving them and the feed ports' transmit reset copies beside the transmit pads ((2, 31) and (2, 60)) on seed 1 lowered the wire length after legalisation from 607,086 to 583,285 and raised two receive estimates, but took tx_clk's estimate from 110.19 to 94.67 MHz, so that variant was not kept. Which placement routes better is open until seeds are routed.

Not checked: no seed of this floorplan was routed to the end within the session, so its routed Fmax, hold, crossings, bitstream and router1 time are not known, and the engine hold was not judged by routed book_clk paths. `make pnr` and `make release` were not run. Seeds 1 to 4, with seed 1 committed, are simply the first four seeds: every seed tried legalised, so no choice among them was made. No script checks after placement that a pinned flip-flop was not ripped from its tile; on seed 1 all 581 were still at their sites in the pre-route `placement.csv`, compared by hand with the tiles the floorplan script printed.

## Release 3.0: the record beat bus at full size

Run T1 placed and routed the netlist of commit d33453f, the first form of the record beat bus with the eight-entry swapping drain merged, with the pinned floorplan of commit b7837cd, on seeds 1 and 2 side by side, outside any release. Yosys mapped it to 45,206 LUT4 and 40,745 flip-flops, and nextpnr packed 61,260 TRELLIS_COMB (73%). Both seeds left strict legalisation within 20 s and routed completely:

| Run | Seed | Router1 | book_clk | tx_clk | rx_clk | usb_clk | Hold |
|---|---|---|---|---|---|---|---|
| release 2.0 (96ab5b9) | 1, 9, 11, 13 | 4,345 to 8,142 s | 94.59 to 99.10 | 138.33 to 147.34 | 144.11 to 171.17 | 105.17 to 112.36 | 0.258 ns |
| T1 (d33453f) | 1 | 1,914 s | 101.86 | 136.61 | 141.78 to 164.10 | 111.20 | 0.258 ns |
| T1 (d33453f) | 2 | 2,140 s | 98.69 | 139.53 | 134.93 to 155.33 | 118.13 | 0.258 ns |

Every clock, hold and crossing was met on both seeds (`scripts/timing_summary.py` and `scripts/hold_check.py`, `1 passed, 0 failed` each). With one 128-bit beat bus per engine in place of the whole record, router1 took about a third of its release 2.0 time, at release 1.0's pace (1,806 to 2,367 s), on a netlist with 2,265 more LUT4 than release 2.0's and 4,379 fewer flip-flops.

Run T2 placed the release netlist (commit 9330ea7, the 16-entry stash and every later RTL change; md5 4e314c14...) on seeds 1 to 4 with `scripts/pnr_seeds.sh`. Every seed left strict legalisation within 30 to 40 s. The run was stopped after about 1,100 s of routing, with 47,404 to 65,429 arcs left, when the release run started on the same netlist and flow, so its routed figures are those of the release run.
