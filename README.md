# shortite-lob price-level book appliance

The card takes two market-data channels, each as an A and a B line of UDP
multicast on four gigabit RGMII feed ports, arbitrates the lines by sequence
number, keeps a price-level book for 512 instruments in four book engines at
90 MHz, and publishes conflated six-level snapshots on two gigabit RGMII
output ports. A host configures it and reads its counters over a USB FIFO
bridge. The device is an LFE5U-85F, speed grade 8, CABGA756, and the design
is Verilog built with Yosys, nextpnr-ecp5 and ecppack.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, formats, every rule verification needs, rate and latency budgets |
| `doc/interface.rst` and `doc/interface/` | ports of the card and of each unit, registers, crossings |
| `doc/pins.rst` | pin and bank plan (fixed) |
| `doc/clocks.rst` | clocks, PLL settings, resets and clock crossings |
| `doc/floorplan.rst` | regions, block RAM sites and what is held where |
| `doc/io_timing.rst` | timing budgets of the external interfaces |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | Murphi models of arbitration, of the engine's message path and of the record read |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It lints every unit, parses the documents, compares the interface document's
port tables with the RTL and its register tables with a register sweep of the card, checks the pin plan against the
package tables, runs the model's unit tests, the engine testbench and the
top-level testbench in their short forms, the top-level case `igmp_leave_link_return` on a card built with a 20-cycle IGMP tick, the builder latency bench, the engine's four-state successor
test, the line arbiter's testbenches, the four-state check, the host
bridge's testbench, proof and planted faults, the Gray crossing proof, the
frame FIFO reset testbench, synthesizes the whole card and packs it for the
device, runs the card's planted faults, and runs the constant-input
flip-flop check and the interface checks on their own good and bad cases. It ends with a line
`N passed, N failed`; from a clean clone of commit 902c22a with an empty HOME it
printed `1039 passed, 0 failed` in 1,163 s, beside a release run.

| Target | What it does | In CI |
|---|---|---|
| `make lint` | Verilator lint of each unit and of the card | yes |
| `make pins` | pin plan against the Trellis package tables | yes |
| `make check-selftest` | the constant-input flip-flop check and the interface port and register checks on their hand-written good and bad cases | yes |
| `make model-test` | model unit tests | yes |
| `make engine-short`, `engine-full` | engine testbench against the model | short |
| `make engine-successor` | four-state successor scan of the engine (Icarus) | yes |
| `make arbiter` | line arbiter testbench: line timeout, link return, session order, exclude bits | yes |
| `make arbiter-cycles` | the line arbiter's documented interface cycle counts | yes |
| `make gray-proof` | one changed bit per source clock on every Gray synchronizer input (SymbiYosys) | yes |
| `make fifo` | frame FIFO resets of either side at random pointers, both clock ratios | yes |
| `make zero-wait-proof` | the frame FIFO's zero wait at an address width of 2 (SymbiYosys, with covers and a self-test on the FIFO without it), about 4 minutes | no |
| `make top-short`, `top-full` | top-level testbench against the model | short |
| `make top-tick` | the top-level case `igmp_leave_link_return` on the card built with `IGMP_TICK_CYCLES` = 20, so that the repeat 1,000 ticks after a link return comes within 160 us | yes |
| `make builder-latency` | the card in Icarus with level sets forced onto two engines: book cycles from the take to each port's commit against the budget row, the read protocol at the engine ports, and transmit and book-domain resets around a grant, at six levels (`LEVELS=5` for five) | yes |
| `make bridge` | host bridge testbench, crossing proof and planted faults | yes |
| `make synth`, `make pack` | Yosys synthesis and nextpnr packing of the card | yes |
| `make faults` | planted faults, each must be caught | yes |
| `make faults-equiv` | formal equivalence of the planted faults listed as equivalent | no |
| `make xcheck` | four-state check of the card's outputs after reset (Icarus) | yes |
| `make docs` | parse every document | yes |
| `make interface-ports` | the interface document's port tables (names, directions, widths) against the elaborated card's top level and six units | yes |
| `make interface-registers` | the interface document's register tables (addresses, reset values, pinned live fields, answers to unlisted addresses) against a register sweep of the top-level testbench (case `register_sweep`) | yes |
| `make coverage` | line coverage of the top-level testbench, 90% bar | no |
| `make netlist-smoke` | block RAM model against Yosys's mapping, receive delay range, smoke case and timed receive capture on the synthesized card | no |
| `make model` | Murphi models (Debian's `rumur`, which `make release` installs when it is missing) | no |
| `make load-study` | table-load study of the level tables | no |
| `make ooc` | each unit out of context in registered ports, at a third above its clock | no |
| `make pnr` | full-size place and route on seeds 1, 2, 3 and 4 (`PNR_SEEDS`), named with the committed seed 1 (`PNR_COMMITTED_SEED`) before any is placed, every seed by the static placer, four hours at most each; passes when the committed seed and one other meet every clock, hold and crossing bound, and copies the committed seed's bitstream to `build/pnr/card.bit` | no |
| `make release` | every full-size result from the committed files | no |

`make release` installs Debian's `rumur` if it is missing, runs synthesis
with the four seeds and the out-of-context runs beside the checks, and ends
with one count of passed and failed targets; the release run of release 1.0 took 4,730 s, that of release 2.0 9,049 s, that of release 3.0 7,390 s, that of release 3.1 6,560 s and that of release 3.2 7,074 s. A seed
whose static legalisation has not ended after 600 s is stopped and reported
as a miss (*Floorplan*, *Placement and seeds*). `build/` holds every generated file. Make it a link
to a folder outside the checkout if you want results to outlive a fresh
clone.

The card publishes six levels per side by default. `LEVELS=5` builds the
engine and top-level testbenches and `flow/synth.sh` at five levels, but
the five-level image is release 1.0: check out commit 01c5248 and run
`make release` there to build it with its own checks.

### Scripts outside the build

These scripts of earlier closure and study runs stay in the tree but are not called by any make target, CI or `make release`. Each was run by hand at the commit given, with the result shown.

| Script | What it does | Runs at | Result there |
|---|---|---|---|
| `runs/arbiter_ooc/fed_run.sh` (with `fed_line_arbiter.v` and `fed_domains.txt`) | the line arbiter behind two receive FIFOs out of context, 120 MHz | 902c22a | met 120 MHz: 127.62 and 124.92 MHz routed on seeds 1 and 2, the figures of 3d4d59d |
| `runs/session_goes_back/restart_cycle_tb.v` | the arbiter alone around the restart cycle rules (`iverilog -g2012 -s restart_cycle_tb` with `rtl/arbiter/*.v`, then `vvp`) | 902c22a | 6 passed, 0 failed |
| `scripts/level_growth.sh` | cache and builder cells at five and six levels | 902c22a | cache LUT4 +13.9%, CCU2C +9.5%, flip-flops +11.2%; builder LUT4 -1.8%, flip-flops +0.2% |
| `scripts/gen_hash.py` | writes the H3 matrices `rtl/engine/hash_matrix.vh` and `model/hash_matrix.h` | 902c22a | both outputs equal the committed files |
| `scripts/rx_clock_delay.py` | nextpnr `--post-route` script that prints the routed receive clock and data delays of every capture register | 902c22a (seed 1, routed again on the release run's netlist) | the figures of runs P9-R1, P9-R3 and D1 on all 20 registers: 0.250 ns pad to clock buffer, 0 to the capture, 0.050 ns data, 0.200 ns clock less data (*External interface timing*); report, configuration and bitstream equal to seed 1 of the release run |
| `scripts/netlist_same.py` | compares two Yosys netlists apart from source positions | 902c22a | a second synthesis equals the release run's netlist (92,012 cells), and the netlist of release 3.1 (92,004 cells) differs |
| `scripts/worst_paths.py`, `scripts/placement_png.py` | worst path of each clock in routed seeds, and the placement picture | 902c22a | the release run's seeds (record of the release runs) |

## Status

Release 3.2 is release 3.1 with one IGMP sender fault mended, at commit 902c22a: a leave command in the cycle in which the sender registers a link return no longer leaves the 1,000 ms repeat timed, and a report that is pending but not started when a leave is commanded is cancelled instead of sent ahead of it (record *IGMP sender: leave around a link return*). The card passes a tick parameter down to the senders so that a testbench can shorten the repeat, and the image is built with the default tick. Its release run is `make release` in a clean clone of that commit with an empty `build/` and an empty HOME (record of the release runs, *Release run of commit 902c22a*). It ended with `23 passed, 0 failed` after 7,074 s, and all four seeds (1 to 4, seed 1 committed, named before any was placed) met every clock, hold and crossing and packed, with no process stopped by hand. The version register reads 0x00030002.

Release 3.1 is commit 75b6c0c, release 3.0 commit 8dbed29, release 2.0 commit 96ab5b9 and release 1.0 commit 01c5248, each with its figures from its own release run. The commits after 902c22a change only the README, the run records and the placement picture. CI from a clean clone of 902c22a with an empty HOME printed `1039 passed, 0 failed`.

### Targets

| Target | Requirement | Release 3.1 (75b6c0c) | Release 3.2 (902c22a) | Source of the release 3.2 figure |
|---|---|---|---|---|
| Published levels per side | five, then six after the change | 6, frames unchanged | 6, frames unchanged | specification, *Publication format* |
| Rated table load | at least 70% of a side's table, 1,434 live levels per engine, with insert failures counted and stale until rebuilt | unchanged, 1,587 levels per side per engine; `make load-study` 31 of 31 runs equal the committed results | unchanged, 1,587 levels per side per engine; `make load-study` 31 of 31 runs equal the committed results | `make load-study`, record *Table load* |
| Engine rate | 12 cycles per message, 7.4 M updates/s per channel | unchanged: 15 of 15 cases, worst 91-message frame 1,092 of 1,107 cycles, no message above 12 cycles | unchanged: 15 of 15 cases, worst 91-message frame 1,092 of 1,107 cycles, no message above 12 cycles | engine testbench, full form |
| Line rate on one instrument | 7.4 M updates/s | 7.394 M/s taken against 7.396 on the wire, oldest record 12.54 us when sent | 7.394 M/s taken against 7.396 on the wire, oldest record 12.54 us when sent | top-level `one_instrument_line_rate`, full form |
| Latency, output idle | at most 1 us | 589.1 ns worst of 40 trials on both ports, 18 of 30 book cycles from the change report | 589.1 ns worst of 40 trials on both ports, 18 of 30 book cycles from the change report | top-level `latency_idle`, full form |
| Builder budget row | 27 book cycles after the engine's 12 in every case | met in every case of `make builder-latency` (195 checks); `builder_latency_two_engines` and `builder_latency_next_message` at most 26 and 18 of 30 cycles from the report | met in every case of `make builder-latency` (195 checks); `builder_latency_two_engines` and `builder_latency_next_message` at most 26 and 18 of 30 cycles from the report | `make builder-latency`, top-level testbench |
| Top-level cases | all pass | 44 of 44 (seed 1), with `igmp_leave_query` and `link_return_in_reset` new | 45 of 45 (seed 1), with `igmp_leave_link_return` new; the same case with a 20-cycle IGMP tick passes (`make top-tick`) | top-level testbench, full form, and `make top-tick` |
| Clocks at full size | every clock on the committed seed and one other of three | all four seeds meet every clock; book_clk 98.88 to 107.69 MHz, tx_clk 139.65 to 150.51 MHz | all four seeds meet every clock; book_clk 104.89 to 108.44 MHz, tx_clk 134.88 to 148.43 MHz | `make pnr`, table below |
| book_clk margin | at least release 2.0's 94.59 MHz on every seed | 98.88 MHz worst of four seeds (seed 4), met on every seed | 104.89 MHz worst of four seeds (seed 1), met on every seed | `make pnr` |
| Seeds | named before placement, each reported | seeds 1 to 4 with seed 1 committed, named in the Makefile before placement; every seed left strict legalisation within 20 to 30 s and is reported | seeds 1 to 4 with seed 1 committed, named in the Makefile before placement; every seed left strict legalisation within 20 to 30 s and is reported | `make pnr` |
| Routing time | about an hour per seed | 1,515 to 1,968 s on the four seeds | 1,838 to 2,390 s on the four seeds, with CI and a second routing of seed 1 beside them | `make pnr` |
| Hold | met | 0.258 ns worst on every seed, skew allowance assumed | 0.258 ns worst on every seed, skew allowance assumed | `scripts/hold_check.py` |
| Crossings | every crossing listed, synchronized and bounded | longest 6.18 to 6.56 ns against 8 ns (a receive or transmit domain to usb_clk); usb_clk to tx_clk 3.96 to 4.13 ns | longest 6.22 to 7.19 ns against 8 ns (a receive domain or tx_clk to usb_clk); usb_clk to tx_clk 3.95 to 3.99 ns | `scripts/timing_summary.py`, `doc/clocks.rst` |
| Gray crossings through resets | one bit per source clock | unchanged, proven again (`make gray-proof` 3 of 3), `make fifo` 204 of 204 | unchanged, proven again (`make gray-proof` 3 of 3), `make fifo` 204 of 204 | release run |
| RGMII receive budget | budget with assumed figures marked | unchanged | unchanged | *External interface timing* |
| RGMII transmit budget | as above | unchanged | unchanged | *External interface timing* |
| USB FIFO budget | as above | unchanged | unchanged | *Interface*, *Host bridge* |
| Line coverage | 90% | 3,122 of 3,297 RTL lines, 94.69%, against 90% (seed 1) | 3,132 of 3,297 RTL lines, 95.00%, against 90% (seed 1) | `make coverage` |
| Netlist smoke | passes on the synthesized netlist | `smoke` passes on the synthesized card (3,633 checks); 20 DELAYF cells loading tap 39 and no DELAYG; timed capture 328 of 328; the block RAM model against Yosys's mapping (144 blocks); least eye-scan margin 0.176 ns | `smoke` passes on the synthesized card (3,633 checks); 20 DELAYF cells loading tap 39 and no DELAYG; timed capture 328 of 328; the block RAM model against Yosys's mapping (144 blocks); least eye-scan margin 0.176 ns | `make netlist-smoke` |
| Four-state outputs after reset | no unknown control output | 21 of 21 | 21 of 21 | `make xcheck` |
| Bitstream packs | all seeds | all four | all four | `make pnr` |
| LUTs | about 47,500 | 45,837 LUT4 and 3,726 CCU2C (53,289 equivalents), missed (known issue 3) | 45,833 LUT4 and 3,726 CCU2C (53,285 equivalents), missed (known issue 3) | `make synth` |
| Block RAMs | about 142 | 144 | 144 | `make synth` |
| Cache and builder growth, five to six levels | less than a tenth | cache LUT4 +13.9%, CCU2C +9.5%, flip-flops +11.2%, missed in LUT4 and flip-flops; builder LUT4 -1.8%, flip-flops +0.2% (measured at 75b6c0c) | cache LUT4 +13.9%, CCU2C +9.5%, flip-flops +11.2%, missed in LUT4 and flip-flops; builder LUT4 -1.8%, flip-flops +0.2% (measured at 902c22a) | `scripts/level_growth.sh`, `runs/six_levels/record.md` |
| Units out of context, a third above their clocks | 120 MHz book_clk units, 167 MHz ports | engine 127.88 and 127.73, line arbiter 125.53 and 126.79, builder 132.93 and 131.20 against 120, as at release 3.0; feed port rx_clk 172.27 and 174.67, tx_clk 208.81 and 218.82, book_clk 187.48 and 192.42 against 167, 167 and 120; output port 180.34 and 181.55 (tx_clk) against 167 | engine 127.88 and 127.73, line arbiter 125.53 and 126.79, builder 132.93 and 131.20 against 120, as at release 3.1; feed port rx_clk 188.01 and 193.95, tx_clk 197.24 and 206.10, book_clk 189.18 and 191.20 against 167, 167 and 120; output port 180.34 and 181.55 (tx_clk) against 167 | `make ooc` in the release run |
| Protocol models | model-checked | 38 of 38 Murphi checks | 38 of 38 Murphi checks | `make model` in the release run |
| Host bridge | proof and testbench | proof and cover pass, testbench and 6 planted faults caught | proof and cover pass, testbench and 6 planted faults caught | `make bridge` |
| Pin plan | fixed before layout | pins and bank plan unchanged, 315 checks | pins and bank plan unchanged, 315 checks | `make pins` |
| CI | about twenty minutes | 1037 passed, 0 failed in 929 s (clean clone of 75b6c0c, empty HOME) | 1039 passed, 0 failed in 1,163 s (clean clone of 902c22a, empty HOME, beside the release run) | `.ci/run` |

Routed MHz of the four seeds in the release run of 902c22a (seed 1 committed), against release 3.1's worst of its four seeds:

| Clock | Target | Release 3.1, worst of four | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rx_clk[0] | 125 | 145.62 | 143.41 | 163.64 | 154.23 | 152.60 |
| rx_clk[1] | 125 | 137.21 | 135.32 | 157.73 | 146.41 | 145.39 |
| rx_clk[2] | 125 | 147.78 | 162.60 | 152.44 | 174.03 | 155.50 |
| rx_clk[3] | 125 | 142.29 | 150.26 | 143.45 | 135.80 | 162.87 |
| tx_clk | 125 | 139.65 | 148.43 | 134.88 | 136.54 | 134.95 |
| book_clk | 90 | 98.88 | 104.89 | 105.60 | 108.44 | 107.30 |
| usb_clk | 60 | 109.35 | 104.29 | 110.44 | 109.36 | 111.35 |
| Router1 (s) | | 1,515 to 1,968 | 2,390 | 2,244 | 1,838 | 2,380 |
| Hold slack (ns) | | 0.258 | 0.258 | 0.258 | 0.258 | 0.258 |

book_clk's worst path runs from engine 1's `base_price` block RAM at row 46 to `search_tick` registers at rows 6 to 12, 17 to 30 columns to its right, on seeds 2, 3 and 4, and from a book-domain fanout copy to the builder's frame length enable on seed 1. tx_clk's worst path lies inside an output port on seeds 1, 2 and 4 and inside feed 1's IGMP sender, in its periodic report timer, on seed 3 (record of the release runs).

### Open

| Item | State |
|---|---|
| Full-size closure | closed: all four seeds of the release run of 902c22a meet every clock, hold and crossing and pack |
| LUT use | about 53,290 LUT equivalents against about 47,500, and 144 block RAMs against about 142 (known issue 3) |
| Cache growth | above a tenth in LUT4 and flip-flops after four attempts (known issue 4) |
| RGMII receive timing | built and simulated, the tap step and the insertion delay have no source (known issue 5) |
| Held record | the record read model covers one message with a gap and a flush, or one message with a book-domain reset; two messages with a reset exceed the check's limit (known issue 21) |
| Design review | 67 rows; rows 23 (unscanned capture) and 43 (cache growth) are open, and the rest pass |

## Known issues

1. **book_clk margin and the crossing bound at full size.** In the release run of 902c22a book_clk met on every seed at 104.89 to 108.44 MHz (release 3.1: 98.88 to 107.69, release 3.0: 102.68 to 108.37, release 2.0: 94.59 to 99.10). The floorplan places only block RAMs, the flip-flops that drive the engines' block RAMs and the pinned registers, so the worst path moves with the placer's choices. On seeds 2, 3 and 4 of 902c22a it runs from an engine 1 block RAM to registers that the placer left 17 to 30 columns away, and on seed 1 from a book-domain fanout copy to the builder's frame length enable, with 8.06 ns of routing. The longest crossing, tx_clk to usb_clk on seed 2, took 7.19 ns of its 8 ns bound. The registers that an engine's block RAMs feed are not held with the engine. The first release run, of dd9a27d, met every clock on all seeds, but the host's transmit reset request took 7.37 to 8.07 ns from the host's register to a transmit reset copy, and 8.07 ns on the committed seed missed the crossing check's 8 ns. The clock plan gives that crossing no bound, but nextpnr reports only the worst path of a clock pair, so the check bounds it by the shorter period. With the request LUTs and their registers pinned near the die's centre it took 3.95 to 3.97 ns. The pins are tile coordinates in the floorplan script.
2. **Placement and routing of the six-level card.** The static placer's strict legalisation stalled on many seeds of release 2.0 (7 of 14 on its final netlist), so its seeds were chosen among those that legalised. Inside stalled processes the legaliser was retrying one lone flip-flop without limit, the book reset copy held in the upper feed region, whose clock and set/reset no tile of that region could take (record of the full-size runs, *L2*). The 581 lone registers that the floorplan held by region are now pinned to free tiles before placement, and seeds 1 to 14 of the release 2.0 netlist legalised in 10 to 30 s. The engines' record buses, which carried 1,536 price and quantity bits each towards the builder, are now one 128-bit beat bus per engine. In the release run of 902c22a every seed left strict legalisation within 20 to 30 s and router1 took 1,838 to 2,390 s a seed with CI and a second routing of seed 1 beside it, against 1,515 to 1,968 s at release 3.1, 2,326 to 2,863 s at release 3.0, 4,345 to 8,142 s at release 2.0 and 1,806 to 2,367 s at release 1.0. Pinning a port's link register with its two reset registers in one tile, in a first fix of the link return (known issue 25), made nextpnr 0.11.1 abort in its annealing placer on every seed tried, so no register was added to the pinned groups. The pinned anchors are tile coordinates written into the floorplan script from the pad tiles, the engine hold matches the book clock's and reset copies' net names, and no script checks after placement that a pinned flip-flop is still on its site (seed 1 was checked by hand).
3. **LUT use and block RAMs are above the requirements' estimates.** The release 3.2 netlist has 45,833 LUT4 and 3,726 CCU2C, about 53,285 LUT equivalents against about 47,500 (release 3.1: 45,837 and 3,726, release 3.0: 45,874 and 3,726, release 2.0: 42,941 and 3,802), and 144 block RAMs against about 142, every site of the four engine regions. The swapping drain and the 16-entry stash cost about 700 LUT4 and 430 flip-flops per engine out of context (record *Engine out of context*), and the beat bus saved about 4,900 flip-flops across the card. The unit figures of release 1.0 (engines about 8,200 packed LUTs each against 6,000, the builder 5,550 LUT4 against 3,500, each arbiter about 3,090 LUT4 against 2,500) were not measured again.
4. **Top-level cache growth.** From five to six levels the top-level cache grows by 13.9% in LUT4, 9.5% in CCU2C and 11.2% in flip-flops against the requirements' tenth, measured with `scripts/level_growth.sh` at commit 902c22a, the figures it gave at a270714 after the record beat bus, against 12.1%, 15.8% and 13.1% at release 2.0 after three restructurings (`runs/six_levels/record.md`). The beat selection adds about 263 LUT4 per level, and the builder shrinks by 1.8% in LUT4 (2.7% at a270714), so the two units together grow by 3.8% in LUT4. Its block RAMs stay at six.
5. **RGMII receive timing rests on assumed figures.** Each receive pin has a DELAYF that loads tap 39 after configuration, the capture of release 1.0, which closes only for an RXC insertion delay between 0.231 and 1.827 ns. The host moves each port's cells through `rx_target` *n* (0x0014 + *n*) and finds the eye with the scan in the specification (*Feed port*, *Receive delay scan*). With a 25 ps tap the scan leaves at least 0.176 ns of margin for any insertion delay, and it needs a tap of at least 23 ps. The tap step and the DELAYF control behaviour come from no measured source, and the port counts its own steps because the cell cannot report its tap.
6. **Eye scan limits.** An RXC stop shorter than about 1 us with no PHY link loss can fall between the host's reads and fail one good setting. A write to `RX_DELAY` is acknowledged and changes nothing. A board reset sets every `rx_target` back to tap 39, so a scanned port needs a new scan, as its PHY does. The scan's cost on a quiet feed was not simulated, the testbench has no partial error rates at the eye's edges, and no test produces an errored frame that passes its FCS. A port outside its eye counts many more `LENGTH_ERRORS` than frames. A receive-domain reset shorter than about 8 us can fall between the host's reads in a dwell and go unseen, and a reset of the other port then costs the packets it cuts. A book-domain reset clears the exclude bits, so the host's scan reads the scanned line's bit in every dwell, aborts when the read fails or shows it clear, sets it again before anything else and configures the book domain again before it scans again (*Specification*, *Scan abort*). In `eye_scan_reset` a reset inside a dwell let no packet of the scanned line through. A reset that ends between two settings left the bit clear past the 46 us map clear, and 11 to 32 packets were taken then, while the map was still empty; a wrongly captured packet that passed its FCS in that stretch could still set the channel's session. `eye_scan_channel1` scans ports 2 and 3 with line arbiter 1's bits, and runs the routine of `rx_eye_scan` through a book-domain reset inside a dwell: it sets the bit again, writes back the kept target, configures the book domain and readmits the line once the kept target measures clean, but stops after that abort instead of waiting the hold-off and scanning again. `eye_scan_failed` fails a scan on a 10-tap eye, where the kept target is written back and the line readmitted, and on a PHY with no eye, where the bit stays set until the kept target measures clean. The routine of `eye_scan_abort` and `eye_scan_reset` has no restore path for a failed scan, the routine of `rx_eye_scan` has no abort on too few frames, and stopping after three aborts and a second book-domain reset during the hold-off are not run. The bench's normal valid window of 2,000 ps has no measured source.
7. **Rated table load.** A side holds 1,587 live levels per engine (77.5% of its 2,048 entries) with the swapping drain and a 16-entry stash. The model ran 2.1 x 10^9 messages at 77.5% and at 80% on three seeds without an insert failure, and 97 per 10^8 failed at 82.5%. At 80% the stash was full after 6 x 10^-9 and 1.1 x 10^-8 of the messages on two seeds without a failed insert, so the margin of the step above the rating is thin, and loads between 80% and 82.5% were not narrowed down. The study mixes no quantity updates or clears into its traffic. A collision that persists no longer fails in every rebuild: in the model's test of a planned collision the rebuild right after the failure placed the level, but a rebuild within a few messages of a failure in a nearly full table can still fail. A group of levels with more members than candidate entries keeps one member walking through the table for good, a bank write and a stash write in every message, which is allowed since the walk depends only on the messages. With eight stash entries the same drain rated 67.5%, so the stash grew to 16.
8. **Older sessions.** A session 1 to 256 behind the current one, or the previous one, is dropped as older and counted in `old_session` or `older_session`. After `gap_timeout` of older packets alone the channel takes a gap, and it restarts on them only when both lines deliver them. A publisher that reuses a session number that a lagging line still carries cannot be told apart. With one line down, a channel whose publisher went back stays stale until that line returns. A restart on older packets gives two gaps. A late copy of a current packet that is taken after the other line's first older packet returns the older-only timer to idle, so on a quiet feed the gap can wait for that line's next older packet or its `line_timeout`. The specification fixes the restart packet by the book cycle in which each packet reaches the arbiter, and the reference times packets by the card's receive FIFO, so `session_goes_back_traffic` compares every record (seeds 1 to 200, full form). The three cycle rules near the limit are checked only by the model's unit test and the arbiter bench of the run record *Session return cases*; copies of the model without them still pass at all 200 seeds. The model discards a dropped packet at once, while the card's reader takes a cycle per word, and no case sends older packets that close together on one line. Both output ports share the builder's rotating pointer, so one instrument's stale record after a gap is not bounded by a number of frames (31.23 us at seed 18 before the testbench fix). The session return cases therefore bound only the first stale record of the channel, while `session_restart` still bounds every instrument's. `session_goes_back` and `session_goes_back_traffic` pass at seeds 1 to 40 in both forms (run records, *Session return cases*), and `session_restart` passed at seeds 1 to 40 in the full form with the testbench of commit f172696. The release run of 96ab5b9 ran them with that fix at seed 1 in the full form.
9. **Line timeout and link return.** A line times out only after `line_timeout` of silence while it holds no packet, and counts as up from its link edge. The feed port holds `rx_link` low while RXC is stopped, and nothing asserts on the timing of that. The flags can stay good for up to `line_timeout` + `gap_timeout` if one line stays up and silent. The top-level case `line_timeout_queued` holds an engine back by clears of an empty slot, and the hold's length depends on the scrubber's phase.
10. **Epoch waits.** While any slot waits for an epoch, a clear for another slot offered to an idle engine is taken three cycles late. The model counts no epoch waits, so that counter is compared only by the engine testbench's own rule.
11. **Late writes name only the last one.** A write that timed out may still be applied when its domain's clock returns; `late_writes` counts it and `late_address` names only the most recent, so after several timeouts the host must read the registers back.
12. **Assumed figures.** The USB FIFO budget, the RGMII skew budgets, the receive insertion delay, the DELAYF tap step and control behaviour, and the hold check's 0.15 ns clock skew are assumed, marked in `doc/io_timing.rst` and the host bridge section of `doc/interface.rst`. The USB data bus enable is not in an I/O register.
13. **book_clk jitter.** The book PLL takes the oscillator over fabric routing.
14. **Top-level testbench limits.** The arbiter model runs faster than the card, so only forced gaps are compared exactly, and `excluded` is not in the model. A record carries no session number, so the order check takes restarts from the feed. Yosys 0.69 ships DP16KD only as a black box, so the netlist smoke test runs on the project's model; `make -C tests/top ram-modes` shows that model returning what the RTL memories hold under Yosys's own mapping of every block RAM shape and all three DP16KD configurations of the card, which is agreement with Yosys, not with the silicon. The 1,000 ms IGMP repeat at the card's own tick is checked only by the full form of `igmp_link_return` (about 40 minutes). `make top-tick` checks the repeat against leaves around a link return on a card whose senders tick every 20 cycles, so that the repeat comes 160 us after the return, and the specification does not say whether a second link return or a drop before the repeat restarts it. `igmp_leave_link_return` takes whether a report had started from the sender's `start` register, since the interface gives no bound at the pins for the start of a link-return report. It loses each link by in-band status with RXC running, never by a stopped RXC or a receive-domain reset, and sweeps no other report trigger (period, query, `COMMAND` bit 0) against a leave.
15. **Planted faults.** `make faults-equiv` proves fault 1 equivalent with Yosys (`equiv_induct`, the engine alone at six levels, three signals left out of the match by hand). Fault 2 was proven equivalent at release 2.0 and is not any more: the 16-entry stash's `lowest16` places `lowest8`'s result under a half-select bit, which the widened result pushes out, so `make faults` now runs it and the engine testbench catches it. Fault 5 is not equivalent: it reads bit 64 of a 64-bit word, which Verilator and Yosys's proof read as zero and synthesis as one, so the engine testbench misses it and the four-state `make engine-successor` catches it. Its row's check now runs both tests. Rows 6 and 7 left the table when the 16-entry stash rewrote their lines, and rows 8 and 9 were drawn on the engine in their place.
16. **Book-domain reset clears the configuration.** A book-domain reset clears the instrument map, masks and window bases and returns the arbiters' registers (`gap_timeout`, `high_water`, `line_timeout`) to their reset values, so the host configures the card again after it; base writes during the 46 us clear are dropped and counted.
17. **Gray pointer resets.** Every frame FIFO and frame queue Gray pointer steps back to zero one bit per cycle while the other side holds, and `make gray-proof` proves one bit per source clock on every synchronizer input of the feed and output ports. Each side ends its handshake only once its copy of the other pointer reads zero. `make zero-wait-proof` proves that no side out of its hold has a copy of the other pointer ahead of that pointer, with every synchronizer allowed to resolve a cycle late, but only for the FIFO at an address width of 2 (three of four tasks also passed at 3). At the card's width of 9 no task finished in 40 minutes, the assertions stop once a pointer has wrapped since its clear, nothing proves that a hold ends, and the output port's length queue copies are not in the proof. The target takes about 4 minutes and is not in CI. `time_gray` still returns to zero in one cycle on a time base reset, which every destination domain's reset covers. The crossing bound equals the source period and leaves no margin for a first stage that resolves late.
18. **Constant-input flip-flops.** The netlist check now covers the whole card. The feed and output ports may have none, and every other flip-flop with a constant data input must belong to a listed group, with what sets and clears it: 8 first stages of reset synchronizers, flags that take both values, and two frame length bits that Yosys loads through the set input. None of the 45 of the release 2.0 netlist only held a constant, so none was removed. The first release 3.0 netlist failed the check on the engines' new read-ahead flags until their group was listed.
19. **Five-level builds.** A five-level build (`LEVELS=5`) is checked only by the short engine and top-level testbenches and the growth script. Release 1.0 is the five-level image.
20. **tx_clk and the IGMP write strobes.** In the run of 680a912 each IGMP sender's write strobes were cleared through their local set/reset input by the address decode of its staged request, and the placer left two strobe flip-flops of a sender 30 to 44 columns from the port, so tx_clk's worst path on seed 7 was that decode (130.68 MHz) and seed 13 missed (123.33 MHz). Each sender now decodes its write enables from the registers of the staged access, with no strobe flip-flop, proven equivalent with Yosys. In the release run of 96ab5b9 tx_clk met on every seed at 138.33 to 147.34 MHz with its worst path inside output port 0. The margin now rests on paths inside output port 0 whose ends the placer put 35 to 41 rows apart.
21. **Held record and read-ahead.** The engine keeps the rows of its last read, reads each reported slot ahead and grants a request for that slot in any cycle of a message; a message for the slot or a gap drops them in its cycle 8, so a record granted in cycles 0 to 7 of such a message shows the state before it (*Builder read slots*). The Murphi model `record_read` checks it on two engines of two slots at two levels, with one message, a gap and a transmit flush, or one message and a book-domain reset, without frames; two messages with a reset did not finish within the five-minute limit. A request still registered in the second cycle after its grant is kept from a second grant only by the grant spacing of `LEVELS` + 1 cycles, so a one-level card would grant it twice (*Protocol models*, *Findings*). The engine testbench's check at every grant, the read-protocol monitor and reset sweeps of `make builder-latency` and the top-level order checker cover the card at full size. A read ahead that the builder never asks for holds the engine's read port for 2 cycles, and nothing counts it. The worst case of the budget row, a same-slot message taken in cycle 13 on the engine read second, commits 38 cycles after the take against 39. The latency bench drives only engines 0 and 1 with level sets, at most three subscribed slots and idle output ports.
22. **Interface document checks.** `make interface-ports` compares every port table with the RTL, but the card module's ports are given as prose differences from `top` and were compared by hand once. `make interface-registers` compares every register table with a read sweep after power-up, so writes, ignored writes, field widths and the arbiter's counter table are not checked, and counters are seen only with no traffic. The engine counter registers have no documented value after configuration, where the sweep reads zero. The check covers the six-level card only.
23. **Protocol model of the engine path.** The base engine path check keeps four keys that never share two banks, so its stash holds one level. Three reduced checks with one entry per bank and one quantity cover the rest: a two-entry stash that fills and whose drain pointer wraps (four keys, so no insert can fail), an insert failure with the stale and rebuild flags on a one-entry stash with snapshots for one slot only, and the drain victim counter on three banks. No single check combines a full two-entry stash with an insert failure, the flags and a counter that chooses, because that did not finish within the five-minute limit. The fourth bank, the snapshot-level flag, gaps, the failure counter beyond one bit and the 4-bit pointer step are not model-checked. The model also lets an idle scrub step still in flight write in cycles 0 to 2 of a message, which the RTL abandons, so the specification's "no bank write in cycles 1 to 4" holds of the RTL only (*Protocol models*).
24. **The reference model does not follow `ENABLE`.** A port with `ENABLE` clear filters every frame of its line in the card, but the top-level testbench's reference model still takes them, so `igmp_leave_query` runs its rounds with heartbeats only. With full traffic kept running through the rounds, records came out stale where the model had them good, and channel 0 counted 2 gaps against the model's 1 on seed 3 (failures on seeds 1 and 3 of 1, 3 and 4). Turning off runts, duplicates and foreign frames as well left seed 1 failing of seeds 1 and 3 to 7, and hiding the port from the model while its `ENABLE` was clear made the model take gaps that the card did not (7 of 8 seeds failed). No cause in the card was found, and none was excluded: the card's arbitration while a port's `ENABLE` changes under traffic is not compared with the model.
25. **Receive-domain resets while RXC is stopped.** The port's receive-domain reset asserts at once, also while RXC is stopped, but the port's rx_clk logic takes it only on the third edge of a returning RXC, through its two reset registers. The book and transmit sides therefore take the reset through synchronizers of their own and hold their link low while it is high, so `rx_link` and the IGMP sender's link rise only after the port has left reset and seen the in-band link (`link_return_in_reset`, 48 returns per run and four board-reset returns). Until the third edge the rest of the port runs on its state from before the stop: the receive FIFO keeps and publishes the frames committed before the stop, which the arbiter still reads (*Feed port operation*, *Receive FIFO*), and the receive MAC takes two more cycles of whatever the PHY sends. A frame could be committed, or a query answered, in those cycles only if its last nibble arrived in them with a good FCS. This follows from the RTL and was not simulated. An asynchronous clear of the link register and preset of the reset registers closes that window, but with the three registers of each port pinned in one tile nextpnr aborted in its annealing placer on every seed tried (record *Feed port: leave after a query, and link return while in reset*).
