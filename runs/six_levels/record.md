# Six levels per side

Release 2.0 publishes six levels per side: a 112-byte record, up to 13 records
in a frame, and `levels` = 6 in the frame header. The engine, the builder and
the card build at six levels unless `LEVELS=5` is given. This record covers
the growth of the top-level cache and the snapshot builder, the
out-of-context runs of both units at six levels and the full forms of the
engine and top-level testbenches. The card was not placed and routed at six
levels in this work.

## Growth of the cache and the builder

`scripts/level_growth.sh` synthesizes the engine and the builder at
`LEVELS=5` and `LEVELS=6` with `synth_ecp5 -nowidelut`, as `flow/synth.sh`
and `flow/ooc.sh` do, and reads Yosys `stat`. The builder is synthesized as
its own top. The cache is synthesized inside its engine with the hierarchy
of `level_cache` kept, so its figure holds exactly that module: the cache
RAM, the row compare, the row assembly and its writes, the tail LUT RAM
(last tick and count of each row) and the record read port up to the
`rd_*` registers. Nothing else of the engine is counted, and no
optimization crosses the module's boundary.

To measure the cache alone, its logic was first moved unchanged from
`book_engine` into `level_cache` (commit a360730). That state is the
baseline below. The figures of each attempt come from running the script on
that attempt's commit.

| State | LUT4 5 / 6 | CCU2C 5 / 6 | TRELLIS_FF 5 / 6 | DP16KD 5 / 6 |
|---|---|---|---|---|
| baseline (a360730) | 1,501 / 1,703, +13.5% | 57 / 66, +15.8% | 1,789 / 2,047, +14.4% | 6 / 7, +16.7% |
| attempt 1, split row (57cbc26) | 1,816 / 2,018, +11.1% | 57 / 66, +15.8% | 1,836 / 2,094, +14.1% | 6 / 6, 0% |
| attempt 2, no write and quantity registers (committed) | 1,622 / 1,818, +12.1% | 57 / 66, +15.8% | 1,413 / 1,598, +13.1% | 6 / 6, 0% |
| attempt 3, one quantity compare (not kept) | 1,584 / 1,790, +13.0% | 57 / 66, +15.8% | 1,441 / 1,625, +12.8% | 6 / 6, 0% |

The builder did not need a change for its size. After the word search change
below it gives:

| Unit | LUT4 5 / 6 | CCU2C 5 / 6 | TRELLIS_FF 5 / 6 | DP16KD 5 / 6 |
|---|---|---|---|---|
| snapshot_builder | 4,482 / 4,689, +4.6% | 346 / 346, 0% | 2,652 / 2,785, +5.0% | 2 / 2, 0% |

The TRELLIS_DPR16X4 count stays at 48 in the cache and 68 in the builder. For
the whole engine with the committed cache, the same runs give 6,053 and
6,262 LUT4 (+3.5%), 216 and 225 CCU2C, 4,301 and 4,486 TRELLIS_FF (+4.3%)
and 26 DP16KD at both sizes.

### What the bar measures

A row of the cache holds six levels of 41 bits instead of five, so its level
fields grow by a fifth of their five-level size, and so do the compare, the
shift and the record register of each level. The bar of a tenth can
therefore only be met by structure that does not grow with the level count.
The block RAM count can be kept, because six blocks hold 216 bits per word
and the cache has 2 x 249 + 141 = 639 bits of each slot to store in three
words of 216. The logic can not be kept in the same way: in the committed
cache about 196 LUT4, 9 CCU2C and 185 flip-flops belong to each level,
against roughly 640 LUT4 and 490 flip-flops that do not.

Attempt 1 keeps the RAM. A six-level row is 249 bits and six DP16KD in
512 x 36 mode give 216, so the baseline took a seventh block, 27 per engine.
The count and last quantity of each row (35 bits) now sit in the slot's state
word, the bid row's in block 4 and the ask row's in block 5, and the side
block is written one cycle after the row. The cycle 5 compare takes the
count from the tail LUT RAM, and only the last quantity waits for cycle 6.
It cost about 315 LUT4 for the write data selects of the three RAM parts.

Attempt 2 removes registers whose data already sits elsewhere. The write
data register (249 bits at six levels) goes, since the picks now hold from
cycle 6 to the end of the message and every write takes its data in the
cycle it lands. The record's quantities load straight from the RAM output
into the read port, and only the ticks wait for the price adders. This cut
449 flip-flops at six levels and took the LUT4 back below attempt 1.

Attempt 3 replaced the per-level 32-bit quantity compare with one compare of
the matching level's quantity in cycle 7. It saved 38 LUT4 at five levels
and 28 at six but added 28 and 27 flip-flops, and the per-level share of the
select kept the LUT4 growth at 13.0%, so it was not kept. Two experiments on
copies of the cache, not committed, showed where the per-level logic is:
removing the record price select and mask saves about 31 LUT4 per level and
removing the shift terms of the row assembly about 46.

LUT4, CCU2C and flip-flops of the cache therefore still grow by more than a
tenth. The cause is the per-level work of the 12-cycle schedule and the
record port: each level has its own tick compare (a carry chain), its own
four-way row select, its own price adder and select, and 128 record
flip-flops, because the port presents both sides of the record whole in the
cycle of `rd_valid`. The block RAMs are kept at six, the builder is below a
tenth on every cell type, and the engine as a whole grows by 3.5% in LUT4.

## Out of context at six levels

The two units ran with the commands of `scripts/ooc_all.sh` (registered
wrapper, 120 MHz, seeds 1 and 2), after the last RTL change.

| Unit | Seed 1 | Seed 2 | DP16KD |
|---|---|---|---|
| book_engine | 132.52 | 128.88 | 26 |
| snapshot_builder | 127.86 | 133.51 | 2 |

The builder first missed on seed 2:

```
ERROR: Max frequency for clock 'clk': 119.25 MHz (FAIL at 120.00 MHz)
```

The path ran from `eligible_seen` through the candidate word select into a
32-bit carry chain that searched a doubled vector for the next dirty word,
and through the encode into `pick_word`, 8.39 ns with 6.3 ns of routing.
The builder's LUTs grew by about 260 at six levels, which spread the placement.
The search now runs as two 16-bit searches, the words at or after the
pointer and all words, and the choice is made after the encode, as the bit
search already did. The result is the same word in every case. Seed 2 then
ends at the same `pick_word` register with 7.49 ns.

The engine's worst path on seed 1 runs from `epoch_addr` into the bank live
test, as in release 1.0. On seed 2 it runs from `victim_counter` through the
shared bank select and the successor quantity into the data input of the
cache's bid side block, 7.76 ns:

```
Info: Max frequency for clock 'clk': 128.88 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source unit.victim_counter_TRELLIS_FF_Q_2.Q
Info:      setup  0.18  7.76 Source unit.cache.ram_bid.mem.0.0.DIA5
```

That path exists because the cache writes its data in the cycle it is
computed. The bank select takes the victim in cycle 5 and the successor in
cycle 10, and the fill write uses it only in cycle 10, so the victim branch
is never taken by a write. It is timed all the same and meets 120 MHz. The
engine takes 26 DP16KD at six levels, one fewer than before the split row.

## Full forms at six levels

| Run | Result |
|---|---|
| `make engine-full` | 12 of 12 cases, 3,687,589 messages bit-exact against the model, 3,904,653 epoch verdicts checked |
| engine rate | worst 91-message frame 1,092 of 1,107 book cycles, so 7.50 M messages/s against the 7.40 M of the wire; no message above 12 cycles |
| `make top-full` | 24 of 24 cases, seed 1, 334,512 checks; 22 of the 23 cases that publish decoded full 13-record frames (`one_instrument_line_rate` at most 4 records) |
| latency, output idle (`latency_idle`) | 712.4 ns worst of 40 trials on both ports, against 1 us |
| line rate on one instrument (`one_instrument_line_rate`) | engine 0 took 7.394 M messages/s against 7.396 on the wire, `max_cycles` 12, oldest record 12.46 us when sent |
| `make coverage` (full form, seed 1, 24 of 24 cases) | 2,826 of 3,064 RTL lines, 92.23%, against 90%; `verilator_coverage` lists no unexecuted line in `level_cache.v` |
| `make netlist-smoke` | `smoke` passes on the synthesized six-level card (3,500 checks), 20 delay cells in centred mode on 20 receive pins, timed capture sweeps 92 of 92 (RTL model) and 90 of 90 (cell models) |

The latency rose from 701.1 ns in the release 1.0 run to 712.4 ns, which is
one book cycle for the seventh record word. The *Specification*'s latency
budget now counts 27 cycles for the builder's step, 724 ns in all.

## Card and CI at six levels

`make ci` on commit 03f15b8 ended with `457 passed, 0 failed`, with every
planted fault caught (`faults`: 4 passed, three listed as equivalent and not
run). Its synthesis of the card at six levels gave 43,157 LUT4, 3,520 CCU2C,
43,720 TRELLIS_FF and 136 DP16KD, which pack into 60,975 TRELLIS_COMB (72.9%),
against 41,669 LUT4 and 59,379 TRELLIS_COMB (71.0%) for release 1.0 at five
levels. The card keeps 136 block RAMs because each engine keeps 26.

## Five levels

`make engine-short LEVELS=5` passed 12 of 12 cases on every attempt and on
the final RTL. `make top-short LEVELS=5` passed 24 of 24 cases with 698.3 ns
idle latency (short form, 12 trials) and decoded a 14-record frame. That
run showed that the top-level testbench had reused the six-level binary on
an earlier `LEVELS=5` run, because it built into one folder whatever the
level count; it now builds into a folder per level count. `flow/synth.sh`
takes `LEVELS=5` for the card, which was checked only as far as Yosys
elaboration (every engine and the builder derived with `LEVELS=5`). The
growth script synthesizes the five-level cache and builder. The full forms
and the out-of-context runs were not run at five levels.

## Record beats

The engine now sends its record to the builder as `1 + LEVELS` beats of 128
bits, with two price adders instead of two per level, and the builder writes
each beat as it arrives instead of loading the record whole (run record
*Builder latency*). The engine also keeps the rows of its last read and
reads the slot of each change report ahead. `scripts/level_growth.sh` was run
again on the head of branch `record` after that change (the cache and the
builder are those of commit a270714; the merge that followed changed only
`book_engine.v`).

| Unit | Cell | Before (attempt 2) 5 / 6 | Record beats 5 / 6 |
|---|---|---|---|
| cache | LUT4 | 1,622 / 1,818, +12.1% | 1,888 / 2,151, +13.9% |
| cache | CCU2C | 57 / 66, +15.8% | 42 / 46, +9.5% |
| cache | TRELLIS_FF | 1,413 / 1,598, +13.1% | 1,174 / 1,305, +11.2% |
| cache | DP16KD | 6 / 6, 0% | 6 / 6, 0% |
| builder | LUT4 | 4,482 / 4,689, +4.6% | 3,424 / 3,332, -2.7% |
| builder | CCU2C | 346 / 346, 0% | 346 / 346, 0% |
| builder | TRELLIS_FF | 2,652 / 2,785, +5.0% | 2,065 / 2,070, +0.2% |
| builder | DP16KD | 2 / 2, 0% | 2 / 2, 0% |

The builder no longer grows with the level count, because it holds one beat
instead of the record. The cache's flip-flops and carry cells now grow less,
but its LUT4 grow more: each level adds one input to both beat multiplexers
(41 bits each, select by the beat stage) and the capture enables of its
rows, about 263 LUT4 per level against about 196 before. The cache at six
levels holds 333 LUT4 more and 293 flip-flops fewer than before. The cache
therefore still misses the bar of a tenth in LUT4 and flip-flops, and the
builder meets it. Summed, the two units grow by 3.2% in LUT4 (5,312 to
5,483) against 6.6% before.

Both units were timed out of context with the commands of
`scripts/ooc_all.sh` (registered wrapper, 120 MHz, seeds 1 and 2). The
engine ran on commit a270714, before the merge of the new drain, and the
builder's files are those of every later commit (`cat rtl/builder/*.v |
sha256sum`, 9a7f97ab).

| Unit | Release 2.0 seed 1 / 2 (MHz) | Record beats seed 1 / 2 (MHz) | LUT4 before packing | FF | DP16KD |
|---|---|---|---|---|---|
| book_engine | 124.33 / 124.19 | 122.31 / 129.90 | 7,924 | 4,815 | 28 |
| snapshot_builder | 127.86 / 133.51 | 141.78 / 143.74 | 4,373 | 3,043 | 2 |

The FF column includes the wrapper registers (544 port bits of the engine,
1,014 of the builder, which had 3,470 before). The engine's worst path on
both seeds is the base price block RAM read into `search_tick`, outside the
read port:

```
Info: Max frequency for clock 'clk': 122.31 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  4.10  4.10 Source unit.base_price.0.0.DOA1
Info: 5.20 ns logic, 2.98 ns routing
```

The builder's worst path runs on seed 1 from a change report into the dirty
sets' staged word and on seed 2 through the bit search into `chosen_ports`,
7.05 and 6.96 ns.

The whole card was synthesized with `flow/synth.sh` (the script of `make
synth`) on commit a270714, which holds the record beats on the engine and
drain of release 2.0, and on the head of branch `record`, which also holds
the new drain merged from branch `tests`. Release 2.0's figures are those of
its release run.

| Cell | Release 2.0 (96ab5b9) | a270714 | Head with the new drain |
|---|---|---|---|
| LUT4 | 42,941 | 42,986 | 45,206 |
| CCU2C | 3,802 | 3,722 | 3,722 |
| LUT equivalents (LUT4 + 2 CCU2C) | 50,545 | 50,430 | 52,650 |
| TRELLIS_FF | 45,124 | 40,229 | 40,745 |
| TRELLIS_DPR16X4 | 1,094 | 1,094 | 1,094 |
| DP16KD | 144 | 144 | 144 |

The record beats leave the LUT count where it was, because the cache's
added beat multiplexers (about 330 LUT4 per engine) cancel the builder's
record store, and remove 4,895 flip-flops: the card's record stage shrinks
from 3,520 to 512 bits, the builder's record store goes, and each engine
holds its rows and one beat instead of a whole record. The 2,220 LUT4 and
516 flip-flops between a270714 and the head belong to the merged drain. Both
runs passed the constant-input flip-flop check (0 of 11,034). The card was
not placed or routed, so the routing congestion that the narrower bus was
meant to relieve is not measured.

## Not checked

The card was not placed and routed at six levels here. Hold time and the
engine's input ports are not timed out of context. The Murphi models were
not run again. Neither Murphi model
carries the level count: the arbiter model has no book, and the engine model
caches one level.
