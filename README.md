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
| `doc/protocol_models.rst` | Murphi models of arbitration and of the engine's message path |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It lints every unit, parses the documents, compares the interface document's
port tables with the RTL and its register tables with a register sweep of the card, checks the pin plan against the
package tables, runs the model's unit tests, the engine testbench and the
top-level testbench in their short forms, the engine's four-state successor
test, the line arbiter's testbenches, the four-state check, the host
bridge's testbench, proof and planted faults, the Gray crossing proof, the
frame FIFO reset testbench, synthesizes the whole card and packs it for the
device, runs the card's planted faults, and runs the constant-input
flip-flop check and the interface checks on their own good and bad cases. It ends with a line
`N passed, N failed`; from a clean clone of commit dd998ad with an empty HOME it
printed `817 passed, 0 failed` in 507 s.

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
| `make pnr` | full-size place and route on seeds 1, 9, 11 and 13, four hours at most each; passes when the committed seed 9 and one other meet every clock and hold, and copies seed 9's bitstream to `build/pnr/card.bit` | no |
| `make release` | every full-size result from the committed files | no |

`make release` installs Debian's `rumur` if it is missing, runs synthesis
with the four seeds and the out-of-context runs beside the checks, and ends
with one count of passed and failed targets; the release run of release 1.0 took 4,730 s and that of release 2.0 9,049 s. A seed whose
static placement stalls is placed again as the floorplan document describes
(*Placement and seeds*). `build/` holds every generated file. Make it a link
to a folder outside the checkout if you want results to outlive a fresh
clone.

The card publishes six levels per side by default. `LEVELS=5` builds the
engine and top-level testbenches and `flow/synth.sh` at five levels, but
the five-level image is release 1.0: check out commit 01c5248 and run
`make release` there to build it with its own checks.

## Status

Release 2.0 is the six-level card with the fixes of the release 1.0 review, at commit 96ab5b9. Its release run is `make release` in a clean clone of that commit with an empty `build/` and an empty HOME (record of the release runs). It ended with `21 passed, 0 failed` after 9,049 s: every check passed, and all four reported seeds (1, 9, 11 and 13, seed 9 committed) met every clock, hold and crossing and packed, with no process stopped by hand. An earlier candidate, commit 680a912, passed its own release run only by the release rule, with seed 13's tx_clk missed, seed 11 not routed and time limits suspended by hand. The IGMP write decode of commit 2b75c5e is the RTL difference between the two. Release 1.0 is commit 01c5248, and its figures come from its own release run. Figures that name another run say so.

The commits after 96ab5b9 change the documents, run records, the top-level testbench (cases `eye_scan_reset`, `eye_scan_channel1`, `eye_scan_failed` and `register_sweep`, the host's exclude-bit rule in the eye-scan cases and a cycle count in `latency_idle`) and the CI sequence (`make interface-ports` and `make interface-registers`), and add `make zero-wait-proof`. They change no constraint or flow script, and in the RTL they add only proof code under a define that synthesis does not set (`ZERO_WAIT_PROOF`). The head's synthesized netlist is the release's apart from source positions in its names (`scripts/netlist_same.py` on the two netlists, run at b9687d9 against the release run's, and seen to fail against the netlist of 680a912), so the head of `main` builds the image of 96ab5b9.

### Targets

| Target | Requirement | Release 1.0 (01c5248) | Release 2.0 (96ab5b9) | Source of the release 2.0 figure |
|---|---|---|---|---|
| Published levels per side | five, then six after the change | 5 | 6 (112-byte records, 13 per frame) | specification, *Publication format* |
| Engine rate | 12 cycles per message, 7.4 M updates/s per channel | worst 91-message frame 1,092 of 1,107 cycles | 12 of 12 cases, 3.69 M messages bit-exact against the model, worst 91-message frame 1,092 of 1,107 cycles, no message above 12 cycles | engine testbench, full form |
| Line rate on one instrument | 7.4 M updates/s | 7.394 M/s taken against 7.396 on the wire | 7.394 M/s taken against 7.396 on the wire, oldest record 12.44 us when sent | top-level `one_instrument_line_rate`, full form |
| Latency, output idle | at most 1 us | 701.1 ns worst of 40 trials | 709.8 ns worst of 40 trials on both ports | top-level `latency_idle`, full form |
| Top-level cases | all pass | 24 of 24 | 35 of 35 (seed 1); after the release, `eye_scan_reset`, `register_sweep`, `eye_scan_channel1`, `eye_scan_failed` and the new checks pass in the short form (39 of 39) | top-level testbench, full form |
| Clocks at full size | every clock on the committed seed and one other of three | all four seeds meet every clock | all four seeds meet every clock, book_clk 94.59 to 99.10 MHz, tx_clk 138.33 to 147.34 MHz | `make pnr`, table below |
| Hold | met | 0.258 ns worst, all four seeds | 0.258 ns worst, all four seeds, skew allowance assumed | `scripts/hold_check.py` |
| Crossings | every crossing listed, synchronized and bounded | longest 6.08 to 6.69 ns against 8 ns | longest 5.88 to 7.01 ns against 8 ns, usb_clk and book_clk 5.80 to 7.28 ns against 11.11 ns | `scripts/timing_summary.py`, `doc/clocks.rst` |
| Gray crossings through resets | one bit per source clock | not proven, a multi-bit jump on a book-domain reset | proven for every FIFO and frame queue pointer (`make gray-proof` 3 of 3), and the reset testbench `make fifo` 204 of 204 | release run |
| RGMII receive budget | budget with assumed figures marked | closes only for an insertion delay of 0.231 to 1.828 ns, fixed tap | the host's eye scan leaves at least 0.176 ns for any insertion delay with an assumed 25 ps tap | *External interface timing*, *Range of the eye scan* |
| RGMII transmit budget | as above | 0.216 ns margin at the PHY pins | 0.216 ns (transmit path unchanged) | *External interface timing*, *RGMII transmit* |
| USB FIFO budget | as above | I/O registers on every strobe and sampled input | unchanged | *Interface*, *Host bridge* |
| Line coverage | 90% | 92.14% | 92.42% (2,998 of 3,244 lines), seed 1 | `make coverage` |
| Netlist smoke | passes on the synthesized netlist | passes, 3,579 checks | `smoke` passes on the synthesized card (3,500 checks); 20 DELAYF cells loading tap 39 and no DELAYG; timed capture 328 of 328 on the RTL and the cell models; the block RAM model against Yosys's mapping in all 3 DP16KD configurations of the card (144 blocks); least eye-scan margin 0.176 ns | `make netlist-smoke` |
| Four-state outputs after reset | no unknown control output | 21 of 21 | 21 of 21 | `make xcheck` |
| Bitstream packs | all seeds | all four | all four | `make pnr` |
| LUTs | about 47,500 | 41,669 LUT4 and 3,484 CCU2C (48,637 LUT equivalents) | 42,941 LUT4 and 3,802 CCU2C (50,545), missed (known issue 3) | `make synth` |
| Block RAMs | about 142 | 136 | 144, every site of the engine regions (known issue 3) | `make synth` |
| Cache and builder growth, five to six levels | less than a tenth | not built | cache LUT4 +12.1%, CCU2C +15.8%, flip-flops +13.1%, block RAMs 6 to 6, missed after three attempts; builder LUT4 +4.6%, flip-flops +5.0%, block RAMs 2 to 2 | `scripts/level_growth.sh`, `runs/six_levels/record.md` |
| Rated table load | insert failures counted, stale until rebuilt | 819 levels per side per engine, no failure in 2.1 x 10^9 operations | 28 of 28; 819 levels per side per engine without insert failures (the level tables did not change) | `make load-study` |
| Units out of context, a third above their clocks | 120 MHz book_clk units, 167 MHz ports | all met on both seeds | engine 124.33 and 124.19, line arbiter 126.86 and 123.35, builder 127.86 and 133.51 against 120; feed port rx 188.25 and 202.43, tx 194.14 and 202.02, book_clk side 189.29 and 192.46; output port tx 180.34 and 181.55, book_clk side 211.69 and 160.31 against 167 and 120 | `make ooc` in the release run |
| Protocol models | model-checked | 14 of 14 Murphi checks | 19 of 19 Murphi checks, planted and earlier rules caught | `make model` |
| Host bridge | proof and testbench | proof passes, 2,220 checks, 6 faults caught | proof and cover pass, testbench 2,237 checks, 6 planted faults caught | `make bridge` |
| Pin plan | fixed before layout | 101 of 365 balls, 315 checks | unchanged pins and bank plan, 315 checks | `make pins` |
| CI | about twenty minutes | 457 passed, 0 failed, about 6 minutes | 817 passed, 0 failed in 507 s (clean clone of dd998ad, after the release, empty HOME; 8fa987a, with the release's RTL, 774 passed, 0 failed in about 12 minutes) | `.ci/run` |

Routed MHz of the four reported seeds in the release run of 96ab5b9 (seed 9 committed), against release 1.0's worst of its four seeds:

| Clock | Target | Release 1.0, worst of four | Seed 1 | Seed 9 | Seed 11 | Seed 13 |
|---|---|---|---|---|---|---|
| rx_clk[0] | 125 | 152.58 | 166.50 | 144.11 | 144.47 | 157.63 |
| rx_clk[1] | 125 | 145.31 | 154.58 | 161.94 | 160.10 | 147.62 |
| rx_clk[2] | 125 | 131.91 | 150.06 | 164.99 | 171.17 | 168.10 |
| rx_clk[3] | 125 | 162.26 | 164.04 | 155.62 | 156.20 | 164.91 |
| tx_clk | 125 | 129.85 | 138.33 | 144.26 | 142.37 | 147.34 |
| book_clk | 90 | 98.67 | 99.10 | 94.59 | 95.56 | 98.59 |
| usb_clk | 60 | 112.44 | 107.56 | 109.76 | 105.17 | 112.36 |

The worst book_clk and tx_clk paths of every seed, before and after, are in the record of the release runs. tx_clk's worst path now lies inside output port 0 on every seed, and book_clk's runs from a feed FIFO's block into line arbiter 0 on seeds 1, 9 and 13 and into engine 0's cache on seed 11.

### Open

| Item | State |
|---|---|
| Full-size closure at six levels | closed: all four seeds of the release run meet every clock, hold and crossing |
| Routing time | router1 takes 4,345 to 8,142 s for a seed of the six-level card against 1,806 to 2,367 s at release 1.0, with the congestion in the engines' caches and record buses (known issue 2) |
| LUT use | about 50,550 LUT equivalents against about 47,500, and 144 block RAMs against about 142 (known issue 3) |
| Cache growth | above a tenth in LUT4, CCU2C and flip-flops after three attempts (known issue 4) |
| Builder latency | within the budget in `latency_idle`, which now checks it; a next message in cycle 13 of the reporting one or a change read after another change exceeds the budget by 1 to 23 cycles (known issue 21) |
| RGMII receive timing | built and simulated, the tap step and the insertion delay have no source (known issue 5) |
| Design review | 46 rows; rows 23 (unscanned capture) and 43 (cache growth) are open, row 45 passes in part (routing time), and the rest pass |

## Known issues

1. **book_clk margin at full size.** All four seeds of the release run of 96ab5b9 meet book_clk, at 94.59 to 99.10 MHz, and the committed seed 9 has the least margin (5.1% above 90 MHz). Its worst path runs from a feed FIFO's block RAM through line arbiter 0's head compare, as at release 1.0, and on seed 11 from engine 0's message side into its cache's block RAM (record of the release runs). The earlier candidate 680a912 closed only by the release rule, with the time limits of three seeds suspended by hand, seed 11 not routed and seed 13's tx_clk missed.
2. **Placement and routing of the six-level card.** The static placer spreads cells towards 70% of the logic sites and adds no spacers to a group above it. The first release 2.0 netlist took 75.0% of the sites, and its strict legalisation stalled on 12 of 14 seeds. With the window bases and bitmap summaries in block RAM the card takes 70.9%, and seeds 1, 7, 8, 9, 10, 11 and 13 of 1 to 14 legalise; seeds 2 to 6 stalled for 15 minutes and seeds 12 and 14 were stopped by hand while still legalising. On the netlist after the IGMP change seeds 7 and 10 stalled as well, and `make pnr` reports seeds 1, 9, 11 and 13, chosen among those that legalised, with seed 9 committed before any was routed. The rule that the committed seed and one other meet therefore rests on seeds picked after placement. Router1 needed 4,345 to 8,142 s for a seed in the release run of 96ab5b9 and 6,882 to 9,314 s in that of 680a912, against 1,806 to 2,367 s at release 1.0, and seed 1 needed its last 2,000 s for about 12,000 arcs and ended about 1.5 hours inside the four-hour limit. Router2's congestion map of seed 7 puts nearly half the overuse on the nets of the four top-level caches, in bands beside the block rows at tile rows 46 and 70, where the engines' record buses (1,536 price and quantity bits each) cross towards the builder. A probe netlist with the ask half of each record bus removed routed most of the way back to release 1.0's pace (64,233 to 72,236 arcs left at 400,000 iterations, against 88,097 to 105,199), so the planned fix is to send a record's bid and ask halves over one bus in consecutive cycles. That change is not made (record of the full-size runs, *Release 2.0: logic sites and the cache*). Router2 does not converge on these placements, and heap placements route more slowly than static ones.
3. **LUT use and block RAMs are above the requirements' estimates.** The release 2.0 netlist has 42,941 LUT4 and 3,802 CCU2C, about 50,550 LUT equivalents against about 47,500 (release 1.0: 41,669 and 3,484), and 144 block RAMs against about 142, every site of the four engine regions. The unit figures of release 1.0 (engines about 8,200 packed LUTs each against 6,000, the builder 5,550 LUT4 against 3,500, each arbiter about 3,090 LUT4 against 2,500) were not measured again.
4. **Top-level cache growth.** From five to six levels the top-level cache grows by 12.1% in LUT4, 15.8% in CCU2C and 13.1% in flip-flops against the requirements' tenth, after three restructurings (`runs/six_levels/record.md`). Each level carries its own tick compare, row update, price adder and 128 record flip-flops, and only about 640 LUT4 and 490 flip-flops are shared. Its block RAMs stay at six and the builder grows by 4.6% in LUT4 and 5.0% in flip-flops, so those are within the bar.
5. **RGMII receive timing rests on assumed figures.** Each receive pin has a DELAYF that loads tap 39 after configuration, the capture of release 1.0, which closes only for an RXC insertion delay between 0.231 and 1.827 ns. The host moves each port's cells through `rx_target` *n* (0x0014 + *n*) and finds the eye with the scan in the specification (*Feed port*, *Receive delay scan*). With a 25 ps tap the scan leaves at least 0.176 ns of margin for any insertion delay, and it needs a tap of at least 23 ps. The tap step and the DELAYF control behaviour come from no measured source, and the port counts its own steps because the cell cannot report its tap.
6. **Eye scan limits.** An RXC stop shorter than about 1 us with no PHY link loss can fall between the host's reads and fail one good setting. A write to `RX_DELAY` is acknowledged and changes nothing. A board reset sets every `rx_target` back to tap 39, so a scanned port needs a new scan, as its PHY does. The scan's cost on a quiet feed was not simulated, the testbench has no partial error rates at the eye's edges, and no test produces an errored frame that passes its FCS. A port outside its eye counts many more `LENGTH_ERRORS` than frames. A receive-domain reset shorter than about 8 us can fall between the host's reads in a dwell and go unseen, and a reset of the other port then costs the packets it cuts. A book-domain reset clears the exclude bits, so the host's scan reads the scanned line's bit in every dwell, aborts when the read fails or shows it clear, sets it again before anything else and configures the book domain again before it scans again (*Specification*, *Scan abort*). In `eye_scan_reset` a reset inside a dwell let no packet of the scanned line through. A reset that ends between two settings left the bit clear past the 46 us map clear, and 11 to 32 packets were taken then, while the map was still empty; a wrongly captured packet that passed its FCS in that stretch could still set the channel's session. `eye_scan_channel1` scans ports 2 and 3 with line arbiter 1's bits, and runs the routine of `rx_eye_scan` through a book-domain reset inside a dwell: it sets the bit again, writes back the kept target, configures the book domain and readmits the line once the kept target measures clean, but stops after that abort instead of waiting the hold-off and scanning again. `eye_scan_failed` fails a scan on a 10-tap eye, where the kept target is written back and the line readmitted, and on a PHY with no eye, where the bit stays set until the kept target measures clean. The routine of `eye_scan_abort` and `eye_scan_reset` has no restore path for a failed scan, the routine of `rx_eye_scan` has no abort on too few frames, and stopping after three aborts and a second book-domain reset during the hold-off are not run. The bench's normal valid window of 2,000 ps has no measured source.
7. **Rated table load is 40%.** With one displacement step and an eight-entry stash a side holds 819 levels per engine (6.4 per instrument on average) without insert failures; at 45% failures start (1 per 10^8 operations). A collision that persists fails again in every rebuild, so the instrument stays stale until its book shrinks.
8. **Older sessions.** A session 1 to 256 behind the current one, or the previous one, is dropped as older and counted in `old_session` or `older_session`. After `gap_timeout` of older packets alone the channel takes a gap, and it restarts on them only when both lines deliver them. A publisher that reuses a session number that a lagging line still carries cannot be told apart. With one line down, a channel whose publisher went back stays stale until that line returns. A restart on older packets gives two gaps. A late copy of a current packet that is taken after the other line's first older packet returns the older-only timer to idle, so on a quiet feed the gap can wait for that line's next older packet or its `line_timeout`. The specification fixes the restart only against the arbiter's own timer and heads, so with older traffic every 2.5 us the card and the model can adopt different packets, and `session_goes_back_traffic` does not compare the stale records between that restart and the rebuild (35 differ at seed 18). Both output ports share the builder's rotating pointer, so one instrument's stale record after a gap is not bounded by a number of frames (31.23 us at seed 18 before the testbench fix). The session return cases therefore bound only the first stale record of the channel, while `session_restart` still bounds every instrument's. `session_goes_back` and `session_goes_back_traffic` pass at seeds 1 to 40 in both forms (run records, *Session return cases*), and `session_restart` passed at seeds 1 to 40 in the full form with the testbench of commit f172696. The release run of 96ab5b9 ran them with that fix at seed 1 in the full form.
9. **Line timeout and link return.** A line times out only after `line_timeout` of silence while it holds no packet, and counts as up from its link edge. The feed port holds `rx_link` low while RXC is stopped, and nothing asserts on the timing of that. The flags can stay good for up to `line_timeout` + `gap_timeout` if one line stays up and silent. The top-level case `line_timeout_queued` holds an engine back by clears of an empty slot, and the hold's length depends on the scrubber's phase.
10. **Epoch waits.** While any slot waits for an epoch, a clear for another slot offered to an idle engine is taken three cycles late. The model counts no epoch waits, so that counter is compared only by the engine testbench's own rule.
11. **Late writes name only the last one.** A write that timed out may still be applied when its domain's clock returns; `late_writes` counts it and `late_address` names only the most recent, so after several timeouts the host must read the registers back.
12. **Assumed figures.** The USB FIFO budget, the RGMII skew budgets, the receive insertion delay, the DELAYF tap step and control behaviour, and the hold check's 0.15 ns clock skew are assumed, marked in `doc/io_timing.rst` and the host bridge section of `doc/interface.rst`. The USB data bus enable is not in an I/O register.
13. **book_clk jitter.** The book PLL takes the oscillator over fabric routing.
14. **Top-level testbench limits.** The arbiter model runs faster than the card, so only forced gaps are compared exactly, and `excluded` is not in the model. A record carries no session number, so the order check takes restarts from the feed. Yosys 0.69 ships DP16KD only as a black box, so the netlist smoke test runs on the project's model; `make -C tests/top ram-modes` shows that model returning what the RTL memories hold under Yosys's own mapping of every block RAM shape and all three DP16KD configurations of the card, which is agreement with Yosys, not with the silicon. The 1,000 ms IGMP repeat is checked only by the full form of `igmp_link_return` (about 40 minutes), and the specification does not say whether a second link return or a drop before the repeat restarts it.
15. **Planted faults.** `make faults-equiv` proves faults 1 and 2 equivalent with Yosys (`equiv_induct`, the engine alone at six levels, three signals of fault 1 left out of the match by hand). Fault 5 is not equivalent: it reads bit 64 of a 64-bit word, which Verilator and Yosys's proof read as zero and synthesis as one, so the engine testbench misses it and the four-state `make engine-successor` catches it. Its row's check now runs both tests.
16. **Book-domain reset clears the configuration.** A book-domain reset clears the instrument map, masks and window bases and returns the arbiters' registers (`gap_timeout`, `high_water`, `line_timeout`) to their reset values, so the host configures the card again after it; base writes during the 46 us clear are dropped and counted.
17. **Gray pointer resets.** Every frame FIFO and frame queue Gray pointer steps back to zero one bit per cycle while the other side holds, and `make gray-proof` proves one bit per source clock on every synchronizer input of the feed and output ports. Each side ends its handshake only once its copy of the other pointer reads zero. `make zero-wait-proof` proves that no side out of its hold has a copy of the other pointer ahead of that pointer, with every synchronizer allowed to resolve a cycle late, but only for the FIFO at an address width of 2 (three of four tasks also passed at 3). At the card's width of 9 no task finished in 40 minutes, the assertions stop once a pointer has wrapped since its clear, nothing proves that a hold ends, and the output port's length queue copies are not in the proof. The target takes about 4 minutes and is not in CI. `time_gray` still returns to zero in one cycle on a time base reset, which every destination domain's reset covers. The crossing bound equals the source period and leaves no margin for a first stage that resolves late.
18. **Constant-input flip-flops outside the ports.** The netlist check covers only the feed and output ports. The release 2.0 netlist has 45 flip-flops with a constant data input elsewhere (release 1.0: 37), 8 of them the first stages of reset synchronizers. None is an end point of the worst path of any clock on seeds 1, 9, 11 and 13 of the release run (`scripts/worst_paths.py` read against the check's list of the whole card).
19. **Five-level builds.** A five-level build (`LEVELS=5`) is checked only by the short engine and top-level testbenches and the growth script. Release 1.0 is the five-level image.
20. **tx_clk and the IGMP write strobes.** In the run of 680a912 each IGMP sender's write strobes were cleared through their local set/reset input by the address decode of its staged request, and the placer left two strobe flip-flops of a sender 30 to 44 columns from the port, so tx_clk's worst path on seed 7 was that decode (130.68 MHz) and seed 13 missed (123.33 MHz). Each sender now decodes its write enables from the registers of the staged access, with no strobe flip-flop, proven equivalent with Yosys. In the release run of 96ab5b9 tx_clk met on every seed at 138.33 to 147.34 MHz with its worst path inside output port 0. The margin now rests on paths inside output port 0 whose ends the placer put 35 to 41 rows apart.
21. **Builder latency beyond the budget row.** Measured on the card, a change commits a one-record frame 20 book cycles after the engine's `changed_valid` with an idle engine and 29 with messages back to back, within the budget's 39 cycles from the take (*Specification*, *Latency*). A next message taken in cycle 13 of the reporting one, and a change read after another change of the same or another engine, took 1, 11 and 23 cycles more than the budget row (run record *Builder latency*), because the builder raises its next request only when the record before it is almost written, and a request that misses the engine's grant waits 12 cycles. The 1 us limit is still met: `latency_idle` saw only the 20- and 29-cycle cases (seeds 1 to 20, worst 713.2 ns, outside a release run), and it now fails a trial whose commit comes later than the budget allows (30 cycles after the report at six levels). The Icarus bench that measured the other cases is not in the repository.
22. **Interface document checks.** `make interface-ports` compares every port table with the RTL, but the card module's ports are given as prose differences from `top` and were compared by hand once. `make interface-registers` compares every register table with a read sweep after power-up, so writes, ignored writes, field widths and the arbiter's counter table are not checked, and counters are seen only with no traffic. The engine counter registers have no documented value after configuration, where the sweep reads zero. The check covers the six-level card only.
