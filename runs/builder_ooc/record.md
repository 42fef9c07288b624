# Snapshot builder, out-of-context timing

The snapshot builder runs on book_clk at 90 MHz and is timed alone at 120 MHz, a
third above, with the project flow:

```
SEED=1 flow/ooc.sh snapshot_builder 120 build/builder/ooc/runN \
    rtl/builder/dirty_sets.v rtl/builder/latency_histogram.v rtl/builder/snapshot_builder.v
```

From run 6 on, seed 2 was run beside seed 1. Each run is identified by the first
eight hex digits of the sha256 of the three files concatenated in that order
(`cat rtl/builder/*.v | sha256sum`). Utilization is nextpnr's count before
packing. LUT4 includes the carry, RAM and RAM-write LUTs, and every run used 2
DP16KD. Runs 1 to 13 used the flow before it registered the unit's ports, so
their inputs and outputs were not timed. From run 14 on, `flow/ooc.sh` places
the unit in its registered wrapper (see *Runs 14 to 21*).

| Run | RTL | Seed | Fmax (MHz) | LUT4 | Carry LUT4 | FF | DPR16X4 | Critical path |
|---|---|---|---|---|---|---|---|---|
| 1 | c35c62f2 | 1 | 51.57 | 6,813 | 626 | 2,592 | 80 | bit search priority encoder |
| 2 | 5cd570c0 | 1 | 75.04 | 6,861 | 722 | 2,765 | 80 | word flag multiplexers before the bit search |
| 3 | 7ae6047d | 1 | 82.16 | 6,408 | 668 | 2,547 | 64 | frame start conditions into the word search |
| 4 | d6fca45c | 1 | 82.96 | 6,585 | 666 | 2,580 | 64 | waiting-change bookkeeping |
| 5 | 98bcf455 | 1 | 95.67 | 6,584 | 666 | 2,584 | 64 | waiting-change bookkeeping |
| 6 | 1976e9d5 | 1 / 2 | 101.33 / 99.92 | 6,667 | 664 | 2,584 | 64 | updated-word decode into the word search |
| 7 | c10970f3 | 1 / 2 | 96.67 / 89.67 | 6,660 | 668 | 2,600 | 64 | round-robin grant into the staged word |
| 8 | b5b62ba5 | 1 / 2 | 111.36 / 115.87 | 6,642 | 684 | 2,598 | 64 | dirty count delta / word search |
| 9 | 85a2e14c | 1 / 2 | 127.83 / 119.23 | 6,755 | 668 | 2,641 | 64 | dirty word update into the word summary |
| 10 | 19e7761b | 1 / 2 | 115.77 / 121.14 | 6,897 | 662 | 2,641 | 64 | word summary / record capture select |
| 11 | 05c2c586 | 1 / 2 | 126.57 / 111.93 | 6,740 | 662 | 2,645 | 64 | word summary / frame start into the bit read |
| 12 | c540e181 | 1 / 2 | 119.86 / 126.39 | 6,776 | 662 | 2,645 | 64 | word summary |
| 13 | b8c263ec | 1 / 2 / 3 / 4 | 122.73 / 113.53 / 116.73 / 125.96 | 6,813 | 662 | 2,677 | 64 | frame start into the frame length / word summary |

## Run 1

The first placement reached 51.6 MHz. Its critical path ran from `pick_word`
through a 16:1 multiplexer of per-word flags and the LUT RAM read of the dirty
word into a priority encoder that Yosys had built as a chain, because the
encoder was written as a loop that overwrote its result:

```
clk-to-q  0.40  0.40 Source pick_word_TRELLIS_FF_Q_3.Q
routing   0.97  1.37 Net clear_staged_LUT4_B_Z_LUT4_D_Z[0] (84,59) -> (84,53)
...
routing   0.47 10.00 Net bit_index_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_...
routing   0.72 10.90 Net bit_index_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_...
...
routing   0.12 19.39 Net request_ports_TRELLIS_FF_Q_DI[0] (80,63) -> (80,63)
setup     0.00 19.39 Source request_ports_TRELLIS_FF_Q.DI
4.89 ns logic, 14.50 ns routing
ERROR: Max frequency for clock 'clk': 51.57 MHz (FAIL at 120.00 MHz)
```

The encoders now isolate the lowest set bit on the carry chain
(`x & (~x + 1)`) and encode the one-hot result with OR trees, and the search
masks are registered with the word. Run 2 reached 75 MHz.

## Runs 2 and 3

Run 2 still spent five LUT levels on the 16:1 multiplexers of the flags that
made a word read as zero after reset or as its mask after a transmit flush.
Those flags were removed. Reset now clears both memories one word per cycle
while `rst` is held, which the specification's 16-cycle minimum covers, and a
flush loads the port's words from the mask through the update port. This also
removed the mask count and its popcounts.

Run 3 failed in the word search, fed by the frame start conditions. The picker
was split into a word stage, a read stage and a bit stage. To keep `rd_req`
in cycle 4 after a change report, which is what meets the engine's grant in
cycle 11 of a busy message, the word being written in the update port counts
as a candidate in the same cycle, and a wrong guess costs one pass. The
testbench then caught the word mask lagging the pointer by a cycle after a
miss, which broke the ascending order. The masks now follow the pointer's
next value.

## Runs 4 to 8

These runs moved the critical path between the bookkeeping of waiting change
reports and the word search, and every path was dominated by routing (run 7,
seed 2, below). The bit vector shared by an engine's waiting changes is now
dropped a cycle after its last word is served (run 6), the one-hot of the
updated word is registered instead of decoded (run 7), and the round-robin
choice among engines was replaced by the lowest pending word on the carry
chain (run 8). The update port takes one word per cycle, far more than the
engines report, so the fixed order starves nothing.

```
clk-to-q  0.40  0.40 Source dirty.single_words_TRELLIS_FF_Q_4.Q
...
routing   1.30  8.85 Net dirty.op_word_LUT4_Z_1_D[3] (52,56) -> (53,41)
routing   1.43 10.46 Net dirty.op_word[1] (53,41) -> (63,48)
routing   0.51 11.15 Net dirty.stage_onehot_TRELLIS_FF_Q_DI[4] (63,48) -> (62,48)
setup     0.00 11.15 Source dirty.stage_onehot_TRELLIS_FF_Q_10.M
2.56 ns logic, 8.60 ns routing
ERROR: Max frequency for clock 'clk': 89.67 MHz (FAIL at 120.00 MHz)
```

Run 8 reached 111 and 116 MHz. Seed 1 failed in the dirty count, where two
32-bit popcounts and their difference sat in one cycle, and seed 2 in the word
search from `eligible_seen`. The popcounts got a register of their own, with
the difference folded into the count update, so the count still lags by two
cycles. The word search now takes its candidates from registers loaded a cycle
early with the dirty words, the word updated in that cycle and the pointer
mask, a superset of the true candidates.

## Runs 9 to 13

Run 9 met 120 MHz on seed 1 (127.8 MHz) and missed it by 0.5 ns on seed 2.
From here on each seed's worst path was one of three, seven or eight LUT
levels with three quarters of the delay in routing, so they passed or failed
with the placement: the new dirty word into its word summary (`any_word`),
the request register through the engine-select multiplexers of `rd_grant` and
`rd_valid`, and the frame start conditions into the masking of the word read
for the bit search.

```
clk-to-q  0.40  0.40 Source dirty.stage_word_TRELLIS_FF_Q_1.Q
routing   1.27  1.66 Net dirty.stage_word[3] (52,57) -> (53,61)
routing   0.86  2.70 Net dirty.gen_port[1].dirty_old[1] (53,61) -> (51,60)
routing   0.54  3.92 Net dirty.gen_port[1].dirty_new[1] (51,60) -> (51,61)
routing   1.45  7.14 Net dirty.gen_port[1].any_word_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D[2] (50,57) -> (57,48)
routing   0.12  8.39 Net dirty.gen_port[1].any_word_TRELLIS_FF_Q_DI[6] (56,45) -> (56,45)
setup     0.00  8.39 Source dirty.gen_port[1].any_word_TRELLIS_FF_Q_5.DI
1.84 ns logic, 6.55 ns routing
ERROR: Max frequency for clock 'clk': 119.23 MHz (FAIL at 120.00 MHz)
```

Run 10 reduced each term of the new word on its own before the summary, and
ABC merged the terms back, so that change was undone in run 11. Run 11 writes
the summary with the registered one-hot word as its enable and selects the
engine being read with a registered one-hot vector. Run 12 masks the word read
for the bit search with the eligibility registered at the word stage, and
applies the exact set of taking ports at the request. Run 13 keeps the summary
per half word, which takes one OR level off the update path.

Run 13 is the state handed over (the files differ from it in two comments
only, sha256 74262271). It meets 120 MHz with the flow's default seed
(122.7 MHz) and with seed 4 (126.0 MHz), and misses it with seed 3 (116.7 MHz,
in the bit search from `above` through the carry chain) and seed 2. Seed 2
misses by 0.7 ns in the word summary path, with 7.2 of its 8.8 ns in routing:

```
clk-to-q  0.40  0.40 Source dirty.stage_word_TRELLIS_FF_Q_2.Q
routing   1.40  1.79 Net dirty.stage_word[1] (67,51) -> (78,52)
routing   1.06  3.03 Net dirty.gen_port[1].dirty_old[25] (78,52) -> (75,51)
routing   0.68  4.92 Net dirty.gen_port[1].dirty_new[25] (74,50) -> (74,52)
routing   1.28  7.28 Net dirty.gen_port[1].any_half_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_Z_D[1] (73,53) -> (64,57)
routing   0.12  8.81 Net dirty.gen_port[1].any_half_TRELLIS_FF_Q_DI[27] (61,60) -> (61,60)
setup     0.00  8.81 Source dirty.gen_port[1].any_half_TRELLIS_FF_Q_25.DI
1.65 ns logic, 7.15 ns routing
ERROR: Max frequency for clock 'clk': 113.53 MHz (FAIL at 120.00 MHz)
```

The next step would take this summary out of the update cycle. It cannot
simply move a cycle later, because the frame start reads it in cycle 2 of the
latency path. A summary set from the staged word and its set bits before the
RAM read, and cleared only when a read empties the word, would remove the
path. Pinning the update port and the summary together in the card's
floorplan would also shorten the nets. Against the 90 MHz book clock, every
seed of runs 8 to 13 has at least 24% of margin.

## Runs 14 to 21: registered wrapper

From run 14 on, `flow/ooc.sh` generates a wrapper that registers every input
and every output of the unit in its own clock domain (`scripts/ooc_wrapper.py`,
`flow/ooc_domains.txt`), so the paths from the engines' change reports, grants
and records into the builder, and from the builder to the transmit FIFOs, are
timed as they are in the card from the stage registers. The FF column now
includes about 3,470 wrapper registers. Each run used seeds 1 and 2 with the
DP16KD region of `scripts/ooc_all.sh`.

| Run | RTL | Fmax seed 1 / 2 (MHz) | LUT4 | Carry LUT4 | RAM LUT4 | FF | Critical path |
|---|---|---|---|---|---|---|---|
| 14 | 74262271 | 110.55 / 109.58 | 6,809 | 662 | 256 | 6,148 | request state through the grant and the record capture into `record_ports` |
| 15 | c1e7d937 | 113.70 / 114.22 | 5,710 | 662 | 256 | 6,136 | word summary into the frame start (1), bit search into `request_index` (2) |
| 16 | 0799e6e8 | 115.13 / 120.90 | 5,814 | 662 | 256 | 6,122 | bit search into the pointer masks (1), bit search into the taking ports (2) |
| 17 | e2e21019 | 123.20 / 125.47 | 5,766 | 662 | 256 | 6,162 | change report through the word choice into `stage_set` |
| 18 | d0b2209c | 121.97 / 127.63 | 5,849 | 646 | 256 | 6,162 | port status into the frame start and the frame length (1), word search (2) |
| 19 | f28cfd22 | 121.77 / 126.55 | 5,463 | 644 | 272 | 6,080 | popcount of the dirty count |
| 20 | ef8a1f16 | 129.00 / 133.44 | 5,493 | 692 | 272 | 6,123 | grant into the pointer masks (1), word search (2) |
| 21 | 8fdd9b9b | 131.44 / 133.00 | 5,550 | 692 | 272 | 6,123 | bit search into the taking ports |
| 22 | 9a7f97ab | 141.78 / 143.74 | 4,373 | 692 | 272 | 3,043 | change report into the dirty sets' staged word (1), bit search into the taking ports (2) |

Run 14 is the RTL of run 13 in the wrapper. It missed on both seeds by more
than the open flow had shown, because the grant and the record now arrive from
registers that the placer can put anywhere, and the capture signal, which also
selected the input of all 768 record bits, ran across the unit:

```
clk-to-q  0.40  0.40 Source unit.words_left_TRELLIS_FF_Q.Q
routing   2.00  4.45 Net e2_rd_valid_in_LUT4_D_Z[3] (85,48) -> (52,47)
routing   1.51  6.14 Net e3_rd_flags_in_LUT4_D_Z[3] (52,47) -> (83,47)
routing   1.50  7.83 Net unit.wait_ports_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_D_Z[1] (83,47) -> (98,37)
setup     0.00  9.13 Source unit.record_ports_TRELLIS_FF_Q.DI
1.65 ns logic, 7.47 ns routing
ERROR: Max frequency for clock 'clk': 109.58 MHz (FAIL at 120.00 MHz)
```

Run 15 loads the record whole into a store that is enabled by any `rd_valid`
and ORs the four engines' records, since the card now clears each engine's
record outside its `rd_valid`. A one-hot word select replaces the shift, and
the record is loaded at least a cycle after the grant, so the capture no
longer depends on the grant. The worst paths moved to the word summary and the
bit search.

The word summary (`dirty.any_half`) was the cause named in the release run.
Its path ran from the staged word through the LUT RAM read and the new dirty
word into 32 flip-flops spread over the unit. Run 16 updates the summary a
cycle later from the registered new word, which removes the memory read from
the path. Its only exact user was the frame start, which could then start a
frame on a word that had just emptied. A port now starts its frame with the
first record requested for it, from the ports registered with the chosen bit,
so a start needs no summary and never meets an empty dirty set. The word and
bit searches cover the lag by adding the word updated in the cycle before.
The request still goes out in cycle 4 after the change report.

Run 17 writes each lowest-bit search as `x & (0 - x)`, which Yosys maps
without an inverter LUT in front of the carry chain, encodes the two bit
searches side by side and chooses after, registers the word masks of the slot
after the request, and lets a miss at the pointer wait one cycle for its masks.
Run 18 chooses the engine of the next change by a plain priority instead of a
16-bit carry chain. Run 19 sizes the next frame a cycle ahead, so a start only
loads its count and length. Run 20 puts the counts of the half words in a
stage of their own, which makes the dirty count three cycles late instead of
two. Run 21 is the state handed over. It differs from run 20 in comments and
in one declaration moved before its first use, which Icarus requires, and
comes from the final `make ooc` (*Units out of context on the final RTL*). The worst path
of run 20, seed 1:

```
clk-to-q  0.40  0.40 Source unit.word_select_TRELLIS_FF_Q_4.Q
routing   1.00  3.37 Net e2_rd_grant_in_LUT4_D_Z_LUT4_Z_D[1] (76,42) -> (88,44)
routing   0.91  4.97 Net unit.dirty_words_LUT4_Z_3_D_LUT4_C_Z_LUT4_Z_10_C[1] (88,44) -> (87,53)
setup     0.00  7.75 Source unit.updated_ahead_TRELLIS_FF_Q_15.DI
1.84 ns logic, 5.92 ns routing
Info: Max frequency for clock 'clk': 129.00 MHz (PASS at 120.00 MHz)
```

The top-level testbench passed 16 of 16 short cases on seed 1 after each of
runs 15 to 21, with the idle latency at 691.5 ns on both ports. With
`LEVELS=6` it passed 16 of 16 with 701.8 ns, and the builder of run 20 placed
with `PARAMS="LEVELS=6"` reached 127.21 and 126.92 MHz on seeds 1 and 2 with
5,672 LUT4, which leaves room for the six-level change.

## Size

The plan gives the builder about 3,500 LUTs, plus the histograms' share of the
statistics unit. Before run 15 the builder took 6,813 LUT4 by nextpnr's count
(run 13), of which about 2,250 selected a record from one of four engines and
shifted it towards the output word, three LUT4 per bit. The record store now
takes one LUT4 per bit for the OR of the engines and four per output bit for
the word select. The histograms' 128 copy flags moved from flip-flops, with a
decoder and two 128-to-1 multiplexers, into LUT RAM with one valid bit per
eight flags.

Yosys `stat` of the builder alone (`synth_ecp5 -nowidelut`, flattened):

| Cell | Run 13 | Run 21 |
|---|---|---|
| LUT4 | 5,767 | 4,375 |
| CCU2C | 331 | 346 |
| TRELLIS_DPR16X4 | 64 | 68 |
| TRELLIS_FF | 2,677 | 2,652 |
| nextpnr LUT4 before packing | 6,813 | 5,550 |

The whole card, by `make synth` and by `nextpnr-ecp5 --pack-only` read with
`scripts/utilization.py`, before (commit 7f2f337) and after (run 21 with the
card's record stage that clears each record outside `rd_valid`):

| Cell | Before | After |
|---|---|---|
| LUT4 (Yosys) | 42,456 | 41,019 |
| CCU2C (Yosys) | 3,482 | 3,494 |
| TRELLIS_DPR16X4 (Yosys) | 1,474 | 1,478 |
| TRELLIS_FF (Yosys) | 42,774 | 42,749 |
| TRELLIS_COMB (packed) | 60,126 (71.9%) | 58,761 (70.3%) |

By module (`-noflatten`), `snapshot_builder` went from 3,727 to 2,780 LUT4,
`latency_histogram` from 546 to 206 LUT4 and 4 DPR16X4, and `dirty_sets` from
1,493 to 1,459 LUT4 with 46 CCU2C instead of 30. The builder is still 59%
above the plan. What is left is mostly required function: the record OR and
word select (about 1,260 LUT4), the two header multiplexers, the 64-bit
publication numbers and six 32-bit counters, and the dirty sets with their
popcounts. A flush load in two passes, which first empties each word and then
ORs its mask in, lets one popcount per port count every operation. It was
tried, saved only 60 LUT4 and made the load take 32 steps instead of 16, so it
was not kept.

## Run 22: record beats

Run 22 takes the record as `1 + LEVELS` beats of 128 bits on `e<n>_rd_data`
instead of a whole record per engine, writes each beat in the cycle after it
arrives and raises the next request a fixed number of cycles after the last
grant (run record *Builder latency*). The record store and its word select
are gone, and the wrapper registers 1,014 port bits instead of about 3,470.
Both seeds meet 120 MHz with more margin than run 21:

```
Info: Max frequency for clock 'clk': 141.78 MHz (PASS at 120.00 MHz)
Info: 1.65 ns logic, 5.40 ns routing
Info: Max frequency for clock 'clk': 143.74 MHz (PASS at 120.00 MHz)
Info: 2.43 ns logic, 4.53 ns routing
```

Yosys `stat` of the builder alone at six levels (`scripts/level_growth.sh`)
went from 4,689 to 3,332 LUT4 and from 2,785 to 2,070 TRELLIS_FF, with 346
CCU2C and 68 TRELLIS_DPR16X4 as before (run record *Six levels per side*).

## Not checked

Seeds 3 and 4 were not run for runs 14 to 21. The paths from the card's stage
registers into the builder are timed out of context only against wrapper
registers that the placer puts next to the unit, and must still be read in the
placed card, where the engines sit far away. The card was not placed with the
new builder.
