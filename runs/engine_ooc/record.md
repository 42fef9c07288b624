# Book engine out-of-context timing

The book engine runs on book_clk at 90 MHz. It is timed alone at 120 MHz, a third above its clock, so that it keeps its margin once it shares the die with the rest of the card. Each run synthesizes `rtl/engine` with Yosys (`synth_ecp5 -nowidelut`) and places and routes it out of context with nextpnr-ecp5 on the LFE5U-85F, speed grade 8, CABGA756, with the static placer. Seeds 1 and 2 run side by side. To repeat a run, check out the RTL state by its hash and run:

    SEED=1 flow/ooc.sh book_engine 120 build/engine_ooc/seed1 \
        rtl/engine/book_engine.v rtl/engine/engine_tdp_ram.v rtl/engine/engine_sdp_ram.v

Add `PARAMS="LEVELS=6"` for the six-level change. The script stops with an error when the clock misses its target, so a failing run leaves its log but no pass line.

The RTL state is the SHA-256 of `cat rtl/engine/*.v` in name order. The hash header `rtl/engine/hash_matrix.vh` is not a `.v` file, so its own SHA-256 is listed too, because its matrices set the shape of the hash XOR trees.

## Results

| Run | RTL state | Hash header | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | FF | DP16KD | LUT RAM (DPR16X4) | Result |
|---|---|---|---|---|---|---|---|---|---|
| r1 | 52428c01 | e4e3e87e | 74.77 | 77.08 | 10,739 | 4,722 | 26 | 256 | fail |
| r2 | b7f1e7e9 | e4e3e87e | 95.01 | 92.89 | 10,584 | 5,099 | 26 | 256 | fail |
| r3 | 84d89945 | e4e3e87e | 100.51 | 95.60 | 9,390 | 5,317 | 26 | 256 | fail |
| r4 | e488f97e | e4e3e87e | 112.25 | 103.27 | 9,817 | 5,344 | 26 | 256 | fail |
| r5 | a4fd5db8 | e4e3e87e | 110.99 | 114.59 | 8,943 | 5,426 | 26 | 256 | fail |
| r6 | 591fd5d1 | e4e3e87e | 132.71 | 125.98 | 9,188 | 5,535 | 26 | 256 | pass |
| r7 | 591fd5d1 | 3da3e0b7 | 127.94 | not run | 9,135 | 5,535 | 26 | 256 | pass |
| r7, LEVELS=6 | 591fd5d1 | 3da3e0b7 | 128.85 | not run | 9,505 | 5,830 | 27 | 256 | pass |
| r8 | 5a827065 | 3da3e0b7 | 127.94 | 127.75 | 9,135 | 5,535 | 26 | 256 | pass |
| r8, LEVELS=6 | 5a827065 | 3da3e0b7 | 128.85 | 119.60 | 9,505 | 5,830 | 27 | 256 | fail, seed 2 |
| r9 | 93f81b6a | 3da3e0b7 | 130.24 | 134.21 | 9,150 | 5,536 | 26 | 256 | pass |
| r9, LEVELS=6 | 93f81b6a | 3da3e0b7 | 126.06 | 132.17 | 9,406 | 5,831 | 27 | 256 | pass |
| r10 | 2dd56611 | 3da3e0b7 | 130.24 | 134.21 | 9,150 | 5,536 | 26 | 256 | pass |
| r10, LEVELS=6 | 2dd56611 | 3da3e0b7 | 126.06 | 132.17 | 9,406 | 5,831 | 27 | 256 | pass |

Fmax is the routed figure. LUT4 and FF are from Yosys. nextpnr packs the r10 netlist into 11,418 TRELLIS_COMB (13.7% of the device) and 256 TRELLIS_RAMW. The files `r10_seed1_nextpnr.txt`, `r10_seed2_nextpnr.txt` and `r10_yosys_cells.txt` beside this record hold the report lines of r10.

| State | SHA-256 |
|---|---|
| r1 RTL | 52428c01bc9df4a26fcfd0184b8e527edc43bb38094d88320d2de1cfcaf001d1 |
| r2 RTL | b7f1e7e9b8f48642b61e7fee0b19743ecbc86db5bbecb2a4c02608b17c4cdba2 |
| r3 RTL | 84d899459250c86a8f3fff7f4b2b86dc96f693a8ce3b2ac77946b421bb7eec54 |
| r4 RTL | e488f97e8fac8032a76143263576e213c95628cb413fb3074b50983e3c90dcc8 |
| r5 RTL | a4fd5db8593ed59d7137cde6db54b6e631f83e30d3423d29fe02f747fc085121 |
| r6, r7 RTL | 591fd5d1b385f06f10d97d05f08b513aa95c5aebccc8a3998f3e0d37524466be |
| r8 RTL | 5a82706508f7d2ee1b58ab0619d567e88badbddb0be390307d5d5c11f6e6970c |
| r9 RTL | 93f81b6ab8256babb90356529af2f2bb2fd0cec76acf02d21e2850ee0a10546d |
| r10 RTL, committed | 2dd56611e744f2e98a0f55dc1aa9a40f276edbea708d03e0a0712b8364e148b8 |
| Hash header, r1 to r6 | e4e3e87ed33bc82f9146637ad38422f74022bd9ba2f51e23f05c077d74df5182 |
| Hash header, r7 to r10 | 3da3e0b7cfeb824b1a20ff26536585a5039ee6e7f5c822588e99c87758f5667e |

## Block RAM count

Yosys maps the engine to exactly 26 DP16KD at LEVELS=5: 3 for each of the four level table bank pairs (1024 x 18, true dual port), 8 for the occupancy bitmap (2048 x 9) and 6 for the top-level cache (512 x 36). At LEVELS=6 the cache takes 7, so the engine takes 27.

A synthesis-only run before r1 gave 34 DP16KD, and the cache memory synthesized alone carried 427 flip-flops and 218 LUT4 around its blocks. Yosys could not prove that a read on one port never meets a write to the same address on the other port, so it emulated the collision in fabric, and it could not map the true dual-port shape of the bank pairs on its own. The engine's schedule never reads and writes one address in the same cycle across ports, so both RAM modules now carry `no_rw_check`, and the count fell to 26 with no fabric around the blocks.

## Runs

Each excerpt is the routed critical path of the seed named, with its clock-to-output, logic and setup steps. Routing steps are shown only for the short paths from r5 on, but their delay is always in the running total. The cell names are those Yosys derived from a nearby net, so they point at the logic only roughly.

### r1, the take drove the whole port schedule

```
clk-to-q   0.40   0.40  stale
logic      0.18   1.12  msg_valid
logic      0.18   1.77  msg_valid
logic      0.18   2.27  msg_valid
logic      0.18   3.22  msg_valid
logic      0.18   4.02  msg_valid
logic      0.18   4.96  msg_valid
logic      0.18   6.54  msg_valid
logic      0.18   7.64  take
logic      0.18   9.13  scrub_issue
logic      0.18  10.29  decide_write
logic      0.18  10.83  decide_write
logic      0.18  11.45  decide_write
logic      0.18  12.19  decide_write
setup      0.00  13.37  port_index
2.73 ns logic, 10.64 ns routing
```

The path ran from a slot's stale flag through a 128:1 select on `msg_slot`, the epoch-wait check and `msg_ready` into `take`, and then through the priority `if` chain that loads every level table port address, because the drain write of cycle 0 was loaded in the take cycle. For r2 the epoch-wait check moved to registered stages on a copy of the offered message, the drain write is applied at the RAM pins in cycle 0 from registered drain data, the base is read in the take cycle, the message key got its own hasher and the port registers use parallel one-hot selects.

### r2, a priority chain in the successor's stash lookup

```
clk-to-q   0.40   0.40  successor_tick
logic      0.18   2.13  drain_pick
logic      0.18   2.63  drain_pick
logic      0.18   3.26  drain_pick
logic      0.18   5.20  drain_pick
logic      0.18   6.84  successor_stash_hit
logic      0.18   7.62  successor_stash_hit
logic      0.18   8.36  successor_stash_hit
logic      0.18   9.39  successor_stash_hit
logic      0.18  10.19  successor_stash_hit
logic      0.18  10.41  successor_stash_hit
setup      0.00  10.52  successor_stash_qty
2.19 ns logic, 8.33 ns routing
```

The stash quantity of the successor was picked by a 16-step priority `if` chain behind the key compares. Review of the same netlist found more paths of that depth: the drain pick (rotate, encode, add, key select), the 64-bit successor encoder, the three 128:1 flag selects (seven LUT levels each under `-nowidelut`) and the select of the write index. For r3 the successor compare moved to cycle 6 with a one-hot select in cycle 7, the drain pick uses a mask search, the encoder is split into per-group encodes in cycle 4 and a one-hot group select in cycle 5, each flag select is split over two cycles (8:1, then 16:1) and the row write moved to cycle 8. The successor and both drains now share one one-hot stash read, and every stash quantity is written from one bus, which cut 1,200 LUT4.

### r3, the retirement count was read, incremented and written in one cycle

```
clk-to-q   0.40   0.40  m_slot
logic      0.18   2.54  scrub_index
logic      0.18   3.68  retire.1.5
logic      0.18   4.46  retire.1.5_DO_2
logic      0.18   5.09  retire.1.2_DO_2
logic      0.18   5.65  retire.1.2_DO_2
logic      0.18   6.33  retire.1.2_DO
logic      0.35   7.49  retire.1.2_DO
logic      0.33   7.81  retire.1.2_DO
logic      0.18   8.82  retire.1.2_DO
logic      0.00   9.88  retire.0.22
setup      0.00   9.95  retire.0.22
2.34 ns logic, 7.61 ns routing
```

The clear's read-modify-write of the retirement record went from the address select through the LUT RAM, the pass view and the adder into the write data of the same LUT RAM. For r4 the record is registered one cycle before it is rewritten. r4 also took the F3 fix from the engine testbench, so a clear offered to an idle engine is taken at once while no slot waits for an epoch.

### r4, the stash update enable

```
clk-to-q   0.40   0.40  stash_match
logic      0.18   1.51  op_stash_hit
logic      0.18   2.43  stash_match_now
logic      0.18   3.40  stash_match_now
logic      0.35   5.18  stash_match_now
logic      0.33   5.51  stash_match_now
logic      0.18   7.38  stash_match_now
logic      0.18   8.29  stash_match_now
logic      0.18   8.79  stash_match_now
setup      0.00   8.91  stash_qty
2.16 ns logic, 6.75 ns routing
```

In cycle 6 each stash quantity's enable decoded the hit index from the match vector and tested the quantity for zero. For r5 `qty_zero` is registered in cycle 0 and the one-hot update and release selects in cycle 5. The successor's quantity is chosen in cycle 9, the shared hasher's key is registered a cycle ahead and the message registers load whenever the engine is free, which takes `take` off about 230 clock enables.

### r5, block RAM clock-to-out

```
clk-to-q   4.10   4.10  ask_pair0.mem.0.2.DOA8
routing    1.35   5.44  level_out[314]
logic      0.18   5.62  side_out
routing    0.16   5.79  side_out[98]
logic      0.18   5.97  epoch_addr
routing    0.89   6.86  epoch_addr
logic      0.18   7.04  epoch_addr
routing    1.39   8.43  epoch_addr
logic      0.18   8.61  epoch_addr
routing    0.12   8.73  epoch_addr
setup      0.00   8.73  epoch_addr
4.82 ns logic, 3.91 ns routing
```

Seed 2 showed the rule behind the last changes. A DP16KD read costs 4.1 ns from clock to output, because Yosys does not use the block's output register, so a RAM output can pass at most two LUT levels. The epoch lookup address took RAM data through the side select and an eight-way select. Seed 1 failed on the summary bit, where the tick's 64-bit decode, the OR of the cleared word and the bit select sat in one cycle. For r6 a RAM slot field goes to the lookup address through one 2:1 choice and every other address is staged a cycle earlier, `m_epoch` is read in cycle 2, each stash entry keeps its own epoch so the drain no longer looks it up, the tick's bit is registered in cycle 1 and the word-left flag in cycle 5.

### r6, pass

```
clk-to-q   0.40   0.40  step
routing    1.49   1.89  step[0]
logic      0.18   2.07  ready
routing    0.33   2.40  ready
logic      0.18   2.58  ready
routing    0.71   3.29  ready
logic      0.18   3.47  ready
routing    0.35   3.82  ready
logic      0.18   4.00  ready
routing    1.39   5.39  cache_write_addr
logic      0.18   5.57  ready
routing    1.40   6.97  port_index
logic      0.18   7.15  port_index
routing    0.79   7.94  port_index
setup      0.00   7.94  port_index
1.48 ns logic, 6.46 ns routing
```

Both seeds meet 120 MHz, seed 1 at 132.71 MHz and seed 2 at 125.98 MHz. The worst path of seed 2 now runs from the cycle counter through the take into a port address load, with 0.39 ns of slack.

### r7, new hash matrices

The generator was changed to draw matrices whose nine tick rows have full rank in every bank. r7 times the r6 RTL with the new header. Seed 1 reaches 127.94 MHz, and the six-level build reaches 128.85 MHz with 27 DP16KD. The worst path of the five-level build is a block RAM read into the epoch lookup address, with 0.51 ns of slack.

```
clk-to-q   4.26   4.26  bid_pair1.mem.0.2.DOB8
routing    1.68   5.95  level_out[152]
logic      0.18   6.12  epoch_addr
routing    0.45   6.58  epoch_addr
logic      0.18   6.76  epoch_addr
routing    0.76   7.52  epoch_addr
logic      0.18   7.70  epoch_addr
routing    0.12   7.82  epoch_addr
setup      0.00   7.82  epoch_addr
4.80 ns logic, 3.01 ns routing
```

### r8, comments only

The r8 RTL differs from r6 only in comments, and it was timed again on the new hash header. Seed 1 places and routes exactly as r7, at 127.94 MHz, and seed 2 reaches 127.75 MHz. On both seeds the worst path runs from a block RAM read through the lookup address select into `epoch_addr`, with 0.5 ns of slack.

```
clk-to-q   4.26   4.26  bid_pair0.mem.0.2.DOB5
routing    1.05   5.32  level_out[41]
logic      0.18   5.49  epoch_addr
routing    0.80   6.29  epoch_addr
logic      0.18   6.47  epoch_addr
routing    1.06   7.53  epoch_addr
logic      0.18   7.71  epoch_addr
routing    0.12   7.83  epoch_addr
setup      0.00   7.83  epoch_addr
4.80 ns logic, 3.03 ns routing
```

### r8 at LEVELS=6, the idle state

```
clk-to-q   0.40   0.40  step
routing    0.87   1.27  step[4]
logic      0.18   1.45  bitmap_addr_a
routing    1.28   2.73  bitmap_addr_a
logic      0.18   2.91  ready
routing    1.20   4.11  ready
logic      0.18   4.29  ready
routing    0.17   4.46  ready
logic      0.18   4.64  ready
routing    1.22   5.86  drain_any
logic      0.18   6.04  ready
routing    1.52   7.56  ready
logic      0.18   7.74  port_index
routing    0.62   8.36  port_index
setup      0.00   8.36  port_index
1.48 ns logic, 6.89 ns routing
```

The six-level build missed on seed 2 by 0.03 ns. The path ran from the cycle counter through `busy`, a 12-input OR, and the idle state into the idle scrubber's port loads, and most of it was routing. For r9 the idle state is a register computed from the next cycle counter, so the idle loads start at one flip-flop.

### r9, pass at both sizes

At LEVELS=5, seed 1 reaches 130.24 MHz and seed 2 reaches 134.21 MHz. The worst path of seed 1 is the stash insertion of cycle 11, from the victim's registered entry index to the quantity enables, with 0.65 ns of slack. On seed 2 it is again a block RAM read into `epoch_addr`, with 0.88 ns. At LEVELS=6, seed 1 reaches 126.06 MHz and seed 2 reaches 132.17 MHz, with 27 DP16KD.

```
clk-to-q   0.40   0.40  victim_free
routing    1.10   1.50  victim_free[1]
logic      0.35   1.85  victim_side
routing    0.00   1.85  victim_side
logic      0.29   2.15  victim_side
routing    0.67   2.82  victim_free
logic      0.18   3.00  victim_free
routing    1.03   4.03  victim_free
logic      0.18   4.20  victim_stash
routing    1.54   5.75  victim_stash
logic      0.18   5.93  victim_stash
routing    1.45   7.38  victim_stash
logic      0.18   7.56  victim_stash
routing    0.12   7.68  victim_stash
setup      0.00   7.68  stash_qty
1.76 ns logic, 5.91 ns routing
```

### r10, committed state

The committed files differ from r9 only in a comment of the RAM modules. r10 places and routes exactly as r9 on every seed and size: 130.24 and 134.21 MHz at LEVELS=5, 126.06 and 132.17 MHz at LEVELS=6. The least margin is seed 1 of the six-level build, where a block RAM read into `epoch_addr` leaves 0.40 ns.

```
clk-to-q   4.26   4.26  bid_pair1.mem.0.2.DOB8
routing    1.75   6.01  level_out[152]
logic      0.18   6.19  epoch_addr
routing    0.03   6.23  epoch_addr
logic      0.18   6.41  epoch_addr
routing    1.23   7.64  epoch_addr
logic      0.18   7.82  epoch_addr
routing    0.12   7.93  epoch_addr
setup      0.00   7.93  epoch_addr
4.80 ns logic, 3.13 ns routing
```

## Not checked

Hold time is not reported by nextpnr-ecp5 out of context, so it is unchecked here. Paths from the engine's input ports are not timed out of context. The deepest of them are `msg_slot` into the base LUT RAM and the take (about five LUT levels), `msg_type` and `msg_slot` into the compare with the registered epoch-wait check, and `rd_slot` into the cache read address. Inside the card these start at the decoder queue and the builder, so the full place and route must time them. Only two seeds were run, and no run used the engine's floorplan region.

The logic is 1.5 to 1.9 times the requirement's estimate of 6,000 LUTs per engine. Yosys counts 9,150 LUT4, and nextpnr packs them with the LUT RAM and carry chains into 11,418 TRELLIS_COMB. Four engines would take about 45,700 TRELLIS_COMB of the device's 83,640, against 24,000 in the estimate. Estimated from the structure of the logic, the largest parts are the stash in registers with its searches (about 1,400 LUT4), the cache row update and the record's price adders (about 1,500), the stale and rebuild flags with their split selects (about 800), the LUT RAM read selects (about 900) and the level table port schedule (about 800).

## Area

The r10 engine packed into 11,418 TRELLIS_COMB, so four engines took 55% of the device against the requirement's estimate of 6,000 LUTs each. The area steps a1 to a8 below bring it to 8,158 TRELLIS_COMB at LEVELS=5 and 8,411 at LEVELS=6. The ports, the 12-cycle schedule and the block RAM count (26 and 27 DP16KD) are unchanged. Every step passed the short engine testbench at LEVELS=5 before it was timed, and a7 and a8 passed the short and the full form at both sizes.

To find the area, every LUT4 and carry of the Yosys netlist was shared out among the flip-flops and RAM ports that its output reaches, and the shares were summed by register name. Note that nextpnr counts six TRELLIS_COMB for each TRELLIS_DPR16X4 (four RAM LUTs and two for the write port), so the 256 LUT RAMs of r10 cost 1,536 TRELLIS_COMB, while a flip-flop costs none. In r10 the largest shares were the cache write register with the row update (889), the stash quantities (788), the port indexes with their hashers (419), the 16:1 reads of the stash quantities (about 600), the stale and rebuild flags with their 128:1 selects (about 560) and the record adders and masks (about 480).

### Changes

In a1 the stash quantities moved from 512 flip-flops into a 16 x 32 LUT RAM (8 DPR16X4). Its write port takes the update of cycle 6 and the victim of cycle 11, and its read port serves the successor in cycle 7 and the two drains in cycles 8 and 9. The victim write of `stash_key` used a variable part-select, which Yosys built as a shifter in front of every bit, so each entry now has its own enable. This step alone removed 1,356 TRELLIS_COMB.

In a2 one compare serves the stash search of cycle 1 and the successor search of cycle 6, and one 4:1 bank select serves the victim and the successor quantity. Each record price is a 9-bit add, and the upper 23 bits of the base are incremented once per read. The record quantities are no longer masked by the count, because a level beyond the count is always zero in a cache row. The scan mask is built as a thermometer code, and both sides share one table write word.

In a3 a message other than a clear writes its state row in cycle 6, so `cache_data` keeps the new level row from cycle 7 until the successor fills its last level in cycle 10. The `row_kept` copy and its select are gone. The message side loads one index per bank into the port registers, and the drains read stash keys and epochs from a LUT RAM copy per side instead of two 8:1 selects.

In a4 the new row is built from one-hot picks per level registered in cycle 6, and the state row fields from picks registered a cycle before their load. The stale and rebuild flags are written through a per-slot enable with one shared data bit each, so the slot of every message is rewritten with its new or unchanged flags. The message takes its stale flags from the offer lookup, which reads `stale` for the same slot in cycle 0, and one 128:1 select is gone. The summary bit now gates the bitmap words after their registers. a5 changed comments and names only.

a4 met 120 MHz on both seeds, but seed 1 kept only 0.31 ns of slack on the shared stash compare. The compare took its tick straight from the window subtraction and ended in the entry encoder.

```
clk-to-q   0.40   0.40  difference
routing    2.47   2.87  count_new
logic      0.18   3.05  stash_match_now
routing    0.88   3.92  drain_pick
logic      0.18   4.10  stash_match_now
routing    0.54   4.64  stash_match_now
logic      0.18   4.82  stash_match_now
routing    0.76   5.58  stash_match_now
logic      0.18   5.76  stash_match_now
routing    0.76   6.52  stash_match_now[11]
logic      0.18   6.70  successor_stash_entry
routing    0.45   7.16  successor_stash_entry
logic      0.18   7.34  successor_stash_entry
routing    0.40   7.73  successor_stash_entry
setup      0.29   8.02  successor_stash_entry
1.76 ns logic, 6.26 ns routing
```

For a6 the search tick is a register, loaded in cycle 0 from its own 9-bit subtraction and in cycle 5 with the successor. Seed 2 of a6 then kept only 0.22 ns of slack, on the shared bank select. The path ran from `message_data` through the successor compare and the bank select into `shared_key`, which only the victim uses. Functionally the successor only uses the select in cycle 9, but the timer sees the whole path.

```
clk-to-q   0.40   0.40  message_data
routing    1.10   1.50  message_data[46]
logic      0.18   1.68  match
routing    0.45   2.13  match
logic      0.18   2.31  match
routing    0.88   3.19  live
logic      0.18   3.37  decide_select
routing    1.55   4.91  decide_select
logic      0.18   5.09  decide_select
routing    1.54   6.64  bank_entry
logic      0.18   6.82  bank_entry
routing    0.31   7.13  bank_entry
logic      0.18   7.31  bank_entry
routing    0.51   7.82  bank_entry[44]
logic      0.18   8.00  successor_tick_now
routing    0.12   8.11  successor_tick_now
setup      0.00   8.11  shared_key
1.65 ns logic, 6.46 ns routing
```

For a7 the successor's bank is registered in cycle 9, and the bank select and the quantity choice move to cycle 10, where the row fill takes them. `message_data` still holds the successor's candidates there. On every seed and size of a7 the worst path is again a block RAM read into `epoch_addr`, as in r7 to r10, with at least 0.46 ns of slack. The least is seed 1 at LEVELS=5.

```
clk-to-q   4.10   4.10  ask_pair1.mem.0.2
routing    1.55   5.64  level_out[420]
logic      0.18   5.82  epoch_addr
routing    0.32   6.15  epoch_addr
logic      0.18   6.33  epoch_addr
routing    1.25   7.57  epoch_addr
logic      0.18   7.75  epoch_addr
routing    0.12   7.87  epoch_addr
setup      0.00   7.87  epoch_addr
4.64 ns logic, 3.23 ns routing
```

a7 did not elaborate in Icarus, which the card's four-state check uses. The write of the drains' LUT RAM named `victim_stash` above its declaration, which Verilator and Yosys accept and Icarus rejects. a8 moves that block below the declaration and changes nothing else. ABC maps the result slightly differently, and the worst path of every seed and size is again the block RAM read into `epoch_addr`, with at least 0.48 ns of slack (seed 2 at LEVELS=6).

### Results

| Step | RTL state | TRELLIS_COMB | LUT4 | FF | DPR16X4 | DP16KD | Seed 1 (MHz) | Seed 2 (MHz) | Testbench |
|---|---|---|---|---|---|---|---|---|---|
| r10 | 2dd56611 | 11,418 | 9,150 | 5,536 | 256 | 26 | 130.24 | 134.21 | short |
| a1 | e97386c6 | 10,062 | 7,750 | 5,002 | 264 | 26 | 128.49 | 125.80 | short |
| a2 | 263efe33 | 9,323 | 7,159 | 4,969 | 264 | 26 | not run | not run | short |
| a3 | 7f9e0289 | 8,927 | 6,691 | 4,684 | 276 | 26 | 128.50 | 124.75 | short |
| a4 | 60e8ccd9 | 8,243 | 6,019 | 4,696 | 276 | 26 | 124.72 | 129.53 | short |
| a4, LEVELS=6 | 60e8ccd9 | 8,409 | 6,159 | 4,954 | 276 | 27 | not run | not run | short |
| a5 | f2b07230 | 8,171 | 5,947 | 4,696 | 276 | 26 | not run | not run | short |
| a6 | 11509ae8 | 8,141 | 5,917 | 4,705 | 276 | 26 | 131.41 | 123.23 | short |
| a6, LEVELS=6 | 11509ae8 | 8,371 | 6,121 | 4,963 | 276 | 27 | 127.08 | 126.41 | short |
| a7 | 93ac0286 | 8,175 | 5,951 | 4,677 | 276 | 26 | 127.06 | 128.40 | full |
| a7, LEVELS=6 | 93ac0286 | 8,459 | 6,209 | 4,935 | 276 | 27 | 135.61 | 127.73 | full |
| a8 | 26926aaf | 8,158 | 5,934 | 4,677 | 276 | 26 | 132.68 | 130.98 | full |
| a8, LEVELS=6 | 26926aaf | 8,411 | 6,161 | 4,935 | 276 | 27 | 132.49 | 127.40 | full |

Every timed run passed at 120 MHz. The figures of timed runs come from flow/ooc.sh. Rows without an Fmax come from the same Yosys command and `nextpnr-ecp5 --pack-only`, which packs without placing. The two can differ by up to about 70 TRELLIS_COMB for one RTL state, because ABC does not map identical logic identically when the file paths differ (a4 packed into 8,171 that way). The hash header is 3da3e0b7 for every step. The files `a8_seed1_nextpnr.txt`, `a8_seed2_nextpnr.txt`, `a8_levels6_seed1_nextpnr.txt`, `a8_levels6_seed2_nextpnr.txt`, `a8_yosys_cells.txt` and `a8_levels6_yosys_cells.txt` beside this record hold the report lines of a8, run from `rtl/engine`.

| State | SHA-256 |
|---|---|
| a1 RTL | e97386c6e5146d04fcce722c9a9db0f38ffc01444ec215804c549368b386bf1f |
| a2 RTL | 263efe33f3629ebc0e7ff7f12e158d40f944396f570d6122d81363c19ff56aad |
| a3 RTL | 7f9e0289b6cce7ca34d3eae9f4fa991f5f385152fcb24fe57c699eef7810983c |
| a4 RTL | 60e8ccd9166731a8644b7f7017736bf5b3a36d9cd6de127ef76879d4ecda00ca |
| a5 RTL | f2b0723073715fd7b5ed711bd7e72f3674458808da06893f61e7e0bda5bedf1a |
| a6 RTL | 11509ae81ef68dd07632fdeae8983ca831130f61bdea1fb7f84afb36935f92a8 |
| a7 RTL | 93ac028600ec9008db29ddd29054c0bebb7edba3a48d484d21c3d0b6940ef119 |
| a8 RTL, final | 26926aafdeb4a94a5f0ca8008362590d745f252beebfa923734f64205f81e5c7 |

Two faults were planted in copies of a7 to show that the testbench sees the new logic. With the last level of a deleted row kept instead of zeroed, the short form failed six cases on records that showed a quantity beyond the count. With the rebuild flag kept at a snapshot end, it failed three cases on placement. The builder's record now relies on the zero levels beyond the count.

### Not checked

The whole card was not synthesized or placed again. At 8,158 TRELLIS_COMB per engine the four engines would pack into about 13,000 fewer TRELLIS_COMB than with r10, but this is arithmetic and not a run. The card's four-state Icarus check did run on a8 and passed. Hold time, the input port paths and the engine's floorplan region stay unchecked out of context, as for r10. Steps a2 and a5 were not timed, and a1 to a3 were not built at LEVELS=6. The full form of the testbench ran on a7 and a8 only, with seed 1.

The largest remaining parts of a8 are the cache write register with the row update (about 790 LUT4), the port indexes with the three hashers (about 400), the level table side select (about 200), the base price read (about 190) and the LUT RAMs themselves (1,656 TRELLIS_COMB). A drain could share the shared hasher with one more cycle of the bank read, and the retirement record's second LUT RAM copy could give way to per-slot blocked flags. Neither was tried.

## Intake

The card's routed runs of netlist P9 (run record of the card, section P9) missed or barely met book_clk on every seed (91.42, 89.37 and 89.53 MHz on seeds 1, 3 and 4), and on each seed the worst path was inside an engine's message intake. It started at the card's message stage, compared the offered type and slot with the registered epoch check, went through `msg_ready` into `take` and ended at the synchronous clear of a register that the take restarts. Seed 3, engine 3:

```
clk-to-q   0.40   0.40  card.gen_message_stage[3].stage.main_data
routing    1.86   2.26  card.msg_slot[26]
logic      0.18   2.44  check_valid
logic      0.18   3.07  check_valid
logic      0.18   3.80  check_valid
logic      0.18   4.14  check_type
logic      0.18   4.87  check_type
logic      0.18   5.08  check_blocked
routing    1.67   6.76  check_blocked
logic      0.18   6.93  take
routing    1.40   8.33  step_next[0]
logic      0.18   8.51  ready
routing    2.39  10.90  ready
setup      0.29  11.19  message_cycles (LSR)
2.12 ns logic, 9.07 ns routing
```

The detailed net timings of the same three runs (`report.json`) give the arrival at every engine endpoint. Against the 11.11 ns period the worst of them were:

| Endpoints | Cause | Worst arrival, ns (seed) |
|---|---|---|
| `message_cycles`, `scrub_pipe`, `idle_phase`, `step` (LSR) | the take as a synchronous clear | 10.90 (3) |
| `stat_messages`, `stat_epoch_waits` (CE) | the take and the wait test as 32-bit enables | 10.40 (4) |
| `drain_port`, `drain_armed` | the drain collision compares of cycle 10 | 10.07 (3) |
| `port_index` | the reset and the sweep test in the port select | 9.37 (3) |
| `epoch_addr` | block RAM into the lookup address | 9.32 (3) |
| `bitmap_write`, `port_write` | the stash hit and full tests of cycle 5 | 9.28 (3) |
| `m_side`, `m_snapshot` and the other offer registers (CE) | the reset copy in the load enable | 9.07 (4) |

### Changes

The epoch verdict is now registered as two bits, `check_pass` and `check_stop`, each the lookup stage's result matched with the offer of that cycle. `msg_ready` then uses the verdict one cycle after the compare. This timing exception inside book_clk is exact because an offer is held while `msg_valid` is high and `msg_ready` low (now a rule of the engine's port, *Interface*, section *Book engine*) and because the engine is never free in the cycle after a take. A new or changed offer gets no verdict and waits for its own, as before. The engine testbench checks the exception in every cycle in which the engine is free and a message is offered: the verdict must match the offer exactly when the offer of three cycles earlier was valid with the same type and slot. The whole `msg_ready` is now two LUT levels over `free`, `rst`, `any_blocked`, `check_pass` and `msg_type`, and the take feeds the D inputs of `step[0]`, `free`, `idle_state` and `scrub_cancel` only.

Every take-driven clear and enable went. The cycle counter is a plain shift, because a take comes only in cycle 11 or while idle. `message_cycles` and `stat_messages` restart and count on `step[0]`, and `idle_phase` is no longer cleared by the take, because it is read only while idle. The idle scrub step that a take abandons is cancelled by the registered `scrub_cancel`, which masks the scrubber stages in the next cycle and clears them at its end, so `scrub_live` equals the old `scrub_pipe` in every cycle. `stat_epoch_waits` counts the registered wait a cycle later. The slot counters `blocked_slots` and `full_slots` were only ever tested for zero and are now the flags `any_blocked` and `any_full`.

Further paths were cut the same way. The drain collision test is registered in cycle 10 and the move is armed in cycle 11. The stash hit is registered with the match in cycle 1 and the stash full test in cycle 4. The sweep keeps its next index and its run flag in registers, so the port selects see `rst` through one gate. The offer registers, the stash keys and the drain entry word are loaded outside the reset block, so the reset copy no longer gates their enables.

### Results

| State | RTL state | TRELLIS_COMB | LUT4 | FF | DP16KD | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|---|
| i0, netlist P9 | fe4fe12d | 8,265 | 6,041 | 4,685 | 26 | 134.05 | 126.09 |
| i1 | 5c00494b | 8,191 | 5,977 | 4,677 | 26 | 132.33 | 129.20 |
| i1, LEVELS=6 | 5c00494b | 8,382 | 6,142 | 4,935 | 27 | 132.21 | 136.86 |

Both states were run with flow/ooc.sh as in the Results section above, from `rtl/engine`. i0 was not run at LEVELS=6. On both states and both seeds the worst path out of context is again a block RAM read into `epoch_addr`, because the intake's inputs are ports, and the engine's ports were untimed in these runs. i1, seed 2:

```
clk-to-q   4.10   4.10  ask_pair0.mem.0.2.DOA6
routing    1.00   5.10  epoch_addr_next
logic      0.18   5.28  epoch_addr
routing    0.49   5.77  epoch_addr
logic      0.18   5.95  epoch_addr
routing    1.49   7.44  epoch_addr
logic      0.18   7.62  epoch_addr
routing    0.12   7.74  epoch_addr
setup      0.00   7.74  epoch_addr
4.64 ns logic, 3.10 ns routing
```

The area fell by 74 TRELLIS_COMB, most of it from the two slot counters. No larger saving was found that keeps the block RAM count and the schedule. Holding the base prices in a block RAM read at the take would remove the 128 x 32 LUT RAM and its read select (about 570 TRELLIS_COMB), but it takes a 27th block RAM at five levels and fills the 28 sites of an engine region at six levels, so it was not done.

The short form of the engine testbench passes at LEVELS=5 and LEVELS=6, and its case lines (messages, cycles and reads of every case) are the same as those of i0. The full form passes at LEVELS=5 (3,687,589 messages, 3,904,653 verdicts checked). A lockstep copy of the testbench, built outside the repository, drove i0 and i1 with the same inputs through the short form and found no difference on any output in 2,196,293 cycles, with the two shifted counters compared one cycle apart. The verdict check was seen to fail twice: on an RTL copy that matched the verdict with the offer stage instead of the lookup stage (four cases failed with 303 verdict errors, while every model comparison passed) and on a testbench copy that changed `msg_slot` while the engine was free and the offer was not taken.

### Full size

The whole card was synthesized with `make synth` from the same tree (the P9 netlist with i1 in place of i0) and placed and routed once with `flow/pnr.sh` and `--timing-allow-fail` on seed 1. It packed into 60,136 TRELLIS_COMB and 134 DP16KD, placed with a book_clk estimate of 77.76 MHz (P9 seed 1: 66.59) and routed with router1 in 2,114 s.

| Clock | Target MHz | P9, seed 1 | i1 in the card, seed 1 |
|---|---|---|---|
| book_clk | 90 | 91.42 | 97.68 |
| tx_clk | 125 | 101.20 | 101.22 |
| rx_clk[0] to rx_clk[3] | 125 | 152.37, 122.56, 131.46, 137.84 | 137.02, 125.14, 127.26, 121.49 |
| usb_clk | 60 | 108.94 | 101.76 |

The worst book_clk path is now in a line arbiter (`arbiter1.b_head`, 10.24 ns, a FIFO block RAM read through a carry chain). The latest engine endpoint is `epoch_addr` at 9.15 ns, a block RAM read as out of context. The intake's endpoints arrive by 7.77 ns (`check_pass`), and the take's own sinks by 5.97 ns (`idle_state`), against 11.19 ns at the synchronous clear in P9. The enables of the card's message stage, which `msg_ready` drives, arrive by 7.69 ns against 9.49 ns in P9. The hold check passed (worst slack 0.258 ns). tx_clk and rx_clk[3] miss, in logic outside the engines.

### Not checked

The engine's ports were untimed in the out-of-context runs, so the intake paths from the card's message stage are timed only by the full-size run. Hold time is unchecked out of context, as before, and only seeds 1 and 2 were run there. The full-size run used one seed. A run on seed 3 was stopped after more than an hour in nextpnr's strict legalisation, before any timing figure.

## Drain swap

The drain now swaps a stash entry into a live candidate when all four of its candidates are live (specification, section *Book engine*, *Drain*). The swap needs the displaced level's key, quantity and epoch, which the engine sees only in cycle 5, when the drain's bank read arrives, and both the bank write and the stash write must land in cycle 0 of the next message. The block RAM count stays at 28 and every message still takes at most 12 cycles.

### Changes

The stash's LUT RAM copy of each key and epoch also holds the bank that the level last left, 23 bits instead of 21, in the same 180 DPR16X4. The swap bank is chosen in cycle 3 from the side's drain victim counter and that bank, before the bank data arrives, and the counter advances in cycle 9 whenever all four candidates were read live. In cycle 0 the drain writes the stash entry to the bank as before and the displaced level's key, epoch and bank into the same stash entry. The stash quantities have one write port, so the bid quantity is written in cycle 0 and the ask quantity in cycle 1. Nothing reads a stash quantity before cycle 7. A swap is also cancelled when the message clears the displaced level's slot, which is registered in cycle 8 and applied when the move is armed in cycle 11.

In d1 each side's displaced level was taken straight from the block RAM outputs in cycle 5 through a one-hot 4:1 select of 53 bits. This cost 586 LUT4, and seed 2 dropped to 121.29 MHz on a path from `m_side` through the victim counter's bank select into the cache write data:

```
clk-to-q   0.40   0.40  m_side
logic      0.18   1.28  side_victim
logic      0.18   1.95  decide_select
logic      0.18   3.46  decide_select
logic      0.18   4.22  bank_entry
logic      0.18   5.28  bank_entry
logic      0.18   6.56  cache.ram_ask.write_data
setup      0.18   8.24  cache.ram_ask.mem.0.0.DIA11
1.65 ns logic, 6.59 ns routing
```

In d2 the existing bank select of `message_data`, which serves the victim in cycle 5 and the successor quantity in cycle 10, also picks the two displaced levels. `message_data` loads the message side's drain read in cycle 5 and the other side's in cycle 6, because the other side's ports keep the drain indexes until cycle 7 and nothing reads `message_data` in cycles 6 to 8. The one-hot bank of the select is now a register loaded a cycle ahead, which also takes the victim counter off the path above. The growth fell to 167 LUT4 and 129 FF, of which 106 FF hold the two displaced levels.

### Results

| Run | RTL state | LEVELS | LUT4 | FF | TRELLIS_COMB | DP16KD | DPR16X4 | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| d0, before the swap | 9e7e3834 | 6 | 6,048 | 5,860 | 7,726 | 28 | 180 | 124.33 | 124.19 |
| d1 | c34f40c4 | 6 | 6,634 | 5,989 | 8,312 | 28 | 180 | 126.02 | 121.29 |
| d2 | 256725bf | 6 | 6,215 | 5,989 | 7,893 | 28 | 180 | 127.65 | 132.49 |
| d3, committed | 6271d5d0 | 6 | 6,215 | 5,989 | 7,893 | 28 | 180 | 127.65 | 132.49 |
| d0, before the swap | 9e7e3834 | 5 | 5,868 | 5,547 | 7,520 | 28 | 180 | 129.68 | 127.94 |
| d2 | 256725bf | 5 | 6,025 | 5,676 | 7,677 | 28 | 180 | 128.40 | 119.36, fail |
| d3, committed | 6271d5d0 | 5 | 6,025 | 5,676 | 7,677 | 28 | 180 | 128.40 | 119.36, fail |

d3 differs from d2 in comments only and routes to the same figures. Every run used flow/ooc.sh at 120 MHz with the file list of scripts/ooc_all.sh, so the engine sits in the registered port wrapper and its FF count includes the wrapper's registers. The figures cannot be compared with the rows of the sections above, which predate the wrapper and the move of the bases and summaries into block RAM. d0 at LEVELS=5 was run from a copy of its tree with the same relative file paths. The hash header is 3da3e0b7 throughout. The files `d3_seed1_nextpnr.txt`, `d3_seed2_nextpnr.txt` and `d3_yosys_cells.txt` beside this record hold the report lines of d3 at six levels.

On every run apart from d1 on seed 2, before and after the swap, the worst path is the window subtraction of cycle 0, from the base price block RAM through the 9-bit carry chain and the successor's load select into `search_tick`. The drain is not on it. At LEVELS=5, d2 and d3 miss on seed 2 by 0.05 ns on this path, which took 7.82 ns on seed 2 of d0. Three carry steps of 0.06 ns between the two carry lines are left out:

```
clk-to-q   4.10   4.10  base_price.0.0.DOA1
routing    0.82   4.91  base_price.0.0_DOA1[1]
logic      0.18   5.09  base_price.0.0_DOB1
routing    0.90   6.00  base_price.0.0_DOB1
logic      0.35   6.36  base_price.0.0_DOB1 (carry in)
logic      0.29   6.82  base_price.0.0_DOB1 (carry out)
routing    1.26   8.08  base_price.0.0_DOB1[7]
logic      0.18   8.26  search_tick
routing    0.12   8.38  search_tick
setup      0.00   8.38  search_tick
5.28 ns logic, 3.10 ns routing
```

One attempt on this path was timed and dropped. The successor tick was passed through the subtraction with a zero base (RTL d93e4dfe), so that the load select left the block RAM's path. At LEVELS=5 both seeds then passed, but only at 121.64 and 121.01 MHz. The zero base added a LUT in front of the carry chain on seed 2, and the successor's scan with the carry chain became the worst path on seed 1. It was not run at six levels.

| State | SHA-256 |
|---|---|
| d0 RTL | 9e7e3834504c85d0cec512df72bd1d4a0042156a669faee60cd3610b642fdf56 |
| d1 RTL | c34f40c42a3b4aeff5bb40d5aa7a44fae537b026e1ff60a8b9283ad6785b4cb7 |
| d2 RTL | 256725bf152f87fab8bd75e2aa1be5dc385a5a4ba77810744777dfa6fc72730a |
| d3 RTL, committed | 6271d5d08b0c66eb09e7b7f3ed7ecc3c7058d7fe651ad0c6592358bc2df979f6 |
| Dropped attempt | d93e4dfee76534dfc6a89bbaf1e046a590c56a10dc7df4ccf8c93beb1bc14b49 |

### Tests

The engine testbench ran on d2 with the model's swap merged in, and no case showed a difference between the RTL and the model. The short form passes 10 of its 12 cases at six levels on seeds 1, 2 and 3 and at five levels on seed 1, and the full form passes 11 of 12 on seed 1 (3,685,133 messages). The failing cases fail in their own setup checks, which were written for the old drain. In the short form of `rated_load` the overload no longer fills the stash (peak 6, no insert failure). In `bank_collisions` the drain rounds cannot craft a write to a swap target, which is live (6 to 8 rounds in the short form, 40 in the full form).

Three faults were planted in copies of d2. Without the skip of the bank last left, three cases failed with placement and stash errors. With the drain victim counter held on a cancelled swap, `bank_collisions` failed with 196 placement errors. Without the cancel on a clear of the displaced level's slot, every case passed, so the testbench does not cover that rule. A copy of the testbench with 24 swap rounds (clear the displaced slot, write the displaced level, no cancel), built outside the repository, caught this fault with 181 placement errors and passed on d2.

### Not checked

The miss at LEVELS=5 on seed 2 is open. It lies in the window subtraction, outside the drain, and six levels is the default build. Seeds 3 and 4 were not run, and the whole card was not synthesized or placed with the swap. Hold time and the engine's port paths stay unchecked out of context, as in the sections above.
