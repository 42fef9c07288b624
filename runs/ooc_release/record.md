# Units out of context on the final RTL

`make ooc` (`scripts/ooc_all.sh`) times every unit alone with `flow/ooc.sh` on seeds 1 and 2, at a third above its clock: 120 MHz for the book_clk units and 167 MHz for the 125 MHz ports. The arbiter's block RAMs are held to the card's feed region and the builder's to its output region, as the card floorplan does, because the static placer otherwise stacks a unit's few RAMs on one site. The ports are read with `-nosynthesis`, since their DDR registers cannot be packed without pads. The run took the RTL after the engine's registered read request and the card's pipeline stages, with `make ooc` reporting `7 passed, 3 failed`.

| Unit | Target MHz | Seed 1 routed | Seed 2 routed | Result |
|---|---|---|---|---|
| book_engine | 120 | 134.05 | 126.09 | met |
| line_arbiter | 120 | 124.86 | 119.57 | seed 2 misses by 0.43 MHz |
| snapshot_builder | 120 | 115.02 | 117.01 | missed on both seeds |
| feed_port, rx_clk | 167 | 196.23 | 199.20 | met |
| feed_port, tx_clk | 167 | 185.94 | 204.79 | met |
| feed_port, book_clk | 167 | 194.67 | 193.01 | met |
| output_port, tx_clk | 167 | 171.26 | 179.18 | met |
| output_port, book_clk | 167 | 180.12 | 187.72 | met |

The arbiter's seed 2 path runs from the head classification (`a_ahead`) through the tie-break and the adopt decision into the line select, five LUT levels with 1 ns hops. The builder's worst path ends in the dirty-set word summary (`dirty.any_half`), 1.65 ns of logic and 7.04 ns of routing. Both units met 120 MHz in their own earlier runs on some seeds (arbiter 121.5 and 122.9, builder 122.7 and 126.0 on seeds 1 and 4), so their margin depends on placement, and neither is closed. The engine's input paths, its reset and the builder's inputs are still untimed in these runs, because nextpnr does not time the ports of an out-of-context design.

Excerpt of the arbiter's seed 2 path:

```
Info:    routing  0.88  5.27 Net a_ahead_LUT4_B_Z[3] (38,30) -> (41,23)
Info:      logic  0.18  5.45 Source a_first_LUT4_B_Z_LUT4_A_C_LUT4_C.F
Info:    routing  0.32  5.78 Net a_first_LUT4_B_Z_LUT4_A_C_LUT4_C_Z[1] (41,23) -> (41,23)
Info:      logic  0.18  5.95 Source adopt_LUT4_Z.F
Info:    routing  1.01  6.97 Net a_first_LUT4_A_Z[2] (41,23) -> (40,31)
```
