# shortite-lob price-level book appliance

The card takes two market-data channels, each as an A and a B line of UDP
multicast on four gigabit RGMII feed ports, arbitrates the lines by sequence
number, keeps a price-level book for 512 instruments in four book engines at
90 MHz, and publishes conflated five-level snapshots on two gigabit RGMII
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

It lints every unit, parses the documents, checks the pin plan against the
package tables, runs the model's unit tests, the engine testbench and the
top-level testbench in their short forms and the four-state check,
synthesizes the whole card and packs it for the device, and runs the planted
faults. It ends with a line `N passed, N failed`; from a clean clone with an
empty HOME it printed `431 passed, 0 failed` in about 8 minutes.

| Target | What it does | In CI |
|---|---|---|
| `make lint` | Verilator lint of each unit and of the card | yes |
| `make pins` | pin plan against the Trellis package tables | yes |
| `make model-test` | model unit tests | yes |
| `make engine-short`, `engine-full` | engine testbench against the model | short |
| `make top-short`, `top-full` | top-level testbench against the model | short |
| `make synth`, `make pack` | Yosys synthesis and nextpnr packing of the card | yes |
| `make faults` | planted faults, each must be caught | yes |
| `make xcheck` | four-state check of the card's outputs after reset (Icarus) | yes |
| `make docs` | parse every document | yes |
| `make coverage` | line coverage of the top-level testbench, 90% bar | no |
| `make netlist-smoke` | smoke case on the synthesized card | no |
| `make model` | Murphi models | no |
| `make load-study` | table-load study of the level tables | no |
| `make ooc` | each unit out of context at a third above its clock | no |
| `make pnr` | full-size place and route on four seeds | no |
| `make release` | every full-size result from the committed files | no |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results to outlive a fresh clone.

## Status

Each figure below names the run that made it. Unless a row says otherwise,
the testbench figures come from the RTL at the commit that carries this
README.

### Met

| Item | Result | Source |
|---|---|---|
| Engine rate | every message within 12 book cycles, the worst 91-message frame in 1,092 of 1,107 cycles | engine testbench, short and full forms |
| Engine bit-exact against the model | placement, stash, records, counters, 12 cases | engine testbench, 3.7 M messages in the full form |
| Line rate on one instrument | 7.394 M messages/s taken against 7.396 on the wire, FIFO level flat, oldest record 12.4 us against 24.6 | top-level testbench `one_instrument_line_rate`, long form |
| Latency, output idle | 693 ns worst on both ports against 1 us | top-level testbench `latency_idle`, long form |
| Top-level cases | 16 of 16 pass on seed 1 in both forms | top-level testbench |
| Four-state outputs after reset | 21 of 21 control outputs known | `make xcheck` |
| Netlist smoke | `smoke` passes on the synthesized card, 3,029 checks | `make netlist-smoke` |
| Line coverage of the RTL | 90.77% (2,519 of 2,775 lines) against 90% | `make coverage`, long form |
| Design review | 17 findings, each with a passing test, site count for row 11 | `doc/design_review.rst` |
| Protocol models | both Murphi models pass, 8 planted faults caught | `make model` |
| Pin plan | 101 of 365 balls, 315 checks pass, four bad plans rejected | `make pins` |
| Units out of context | engine 134.1 and 126.1 MHz against 120, feed port and output port above 167 MHz on both seeds | `runs/ooc_release/record.md` |
| Block RAMs | 134 DP16KD (26 per engine, 27 at six levels) | `make synth` |
| Rated table load | 819 levels per side per engine with no insert failure in 2.1 x 10^9 operations | `runs/table_load/record.md` |

### Open

| Item | State |
|---|---|
| Full-size timing closure | Not met. The latest routed runs (P9, seeds 1, 3 and 4) give book_clk 91.42, 89.37 and 89.53 MHz against 90 (met on seed 1 only) and tx_clk 101.2 to 102.7 MHz against 125; the receive clocks meet on seeds 3 and 4 (122.6 MHz on one port of seed 1) and usb_clk meets. Hold and every crossing bound pass. See `runs/card_pnr/record.md`. |
| Four-seed release run | Not met: tx_clk misses on every routed seed, so `make pnr` (without `--timing-allow-fail`) would fail. Seed 2 of P9 did not finish routing in the session. |
| Builder and arbiter out of context | The builder reaches 115.0 and 117.0 MHz against 120 in `make ooc`, the arbiter 124.9 and 119.6 (`runs/ooc_release/record.md`). |
| RGMII receive capture | The budget closes only if the RXC insertion delay is below 0.85 ns, which the open timing data does not give (`doc/io_timing.rst`). |
| Six-level change | The engine passes at six levels; the card has not been run or placed at six levels. |

## Known issues

1. **Full-size timing is not closed.** The first netlist packed into 85% of the LUTs and did not route; the engine's area was cut from 11,418 to 8,158 packed LUTs, register stages were put on every port between far units and the book and transmit resets were split into copies, and the card now packs into 71.7%. The first routed run (P8 seed 1) gave book_clk 73.3 MHz and tx_clk 99.0 MHz, both limited by reset copies placed far from their units. With a registered grant, a reset copy per port and the copies held to their regions (P9), book_clk reaches 89.4 to 91.4 MHz (met on one seed of three) and tx_clk 101.2 to 102.7 MHz, still limited by the output port's reset in the transmit FIFO's read logic. See `runs/card_pnr/record.md`.
2. **Routing time.** At 71% router1 needs about 25 minutes on a good seed, and other seeds stalled with thousands of arcs unrouted after 40 minutes.
3. **LUT use is above the requirements' estimates.** Engines take about 8,160 packed LUTs each against 6,000, the builder 6,813 LUT4 against 3,500 (2,250 of them select a record from one of four engines), and each arbiter 3,035 against 2,500.
4. **RGMII receive timing is unproven.** See `doc/io_timing.rst`. An input delay (DELAYF) per data pin, set per port, is the planned remedy and is not built.
5. **Rated table load is 40%.** With one displacement step and an eight-entry stash a side holds 819 levels per engine (6.4 per instrument on average) without insert failures; at 45% failures start (1 per 10^8 operations).
6. **Session flapping.** With sessions S1, S2 and S3 in turn and one line still sending S1, an S1 packet is neither the current nor the previous session and is taken as a new restart.
7. **Slow gap on a silent line.** A line that is up but sends nothing holds off the gap timer, so a gap then waits for the line timeout (1 ms) or the high-water mark.
8. **Epoch waits.** While any slot waits for an epoch, a clear for another slot offered to an idle engine is taken three cycles late. The model counts no epoch waits, so that counter is compared only by the engine testbench's own rule.
9. **Late writes to a stopped domain.** A register write that timed out against a stopped clock is applied when the clock returns; the host should write it again.
10. **Assumed figures.** The USB FIFO budget, the RGMII skew budgets and the hold check's 0.15 ns clock skew use assumed figures, marked in `doc/io_timing.rst` and the host bridge section of `doc/interface.rst`. The USB data bus enable is not in an I/O register.
11. **book_clk jitter.** The book PLL takes the oscillator over fabric routing.
12. **Top-level testbench limits.** The arbiter model runs faster than the card, so only forced gaps are compared exactly. The order of conflated states is not checked. The engine's stash, insert-failure and epoch-wait paths are not reached from the top level (the engine testbench covers them). The DP16KD simulation model's 36-bit layout is an assumption.
13. **Equivalent faults by reasoning.** Three of the seven drawn planted faults are listed as equivalent from a reading of the RTL, not from a formal equivalence check.
14. **Window bases are write-only** (they read as zero) and a book-domain reset clears the instrument map, masks and bases, so the host configures the card again after it.
