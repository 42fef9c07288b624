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
DP16KD.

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

## Size

The plan gives the builder about 3,500 LUTs, plus the histograms' share of the
statistics unit. Run 13 takes 6,813 LUT4 with the histograms, of which 662 are
carry, 256 RAM and 128 RAM-write LUT4. By Yosys, `latency_histogram` has 546
LUT4 and 28 CCU2C, `dirty_sets` 1,493 LUT4, 30 CCU2C and 64 DPR16X4, and
`snapshot_builder` itself 3,727 LUT4 and 273 CCU2C, where the record register
dominates. A record carries 752 variable bits from one of four engines, so each
bit needs a 4:1 selection and the shift towards the output word, three LUT4 per
bit without wide multiplexers, about 2,250 LUT4. The builder is over the plan
for that reason. Engines that drove `rd_*` to zero outside `rd_valid` would
turn the selection into an OR and save about 750 LUT4.

## Not checked

Seeds 3 and 4 were run for run 13 only. Out of context, the paths from the engines'
`changed_*`, `rd_grant` and `rd_valid` into the builder are not timed, since
they start at input ports. In the card they start at engine registers placed
in the engine columns, and they must be read in the placed card.
