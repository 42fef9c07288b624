# Line arbiter out-of-context timing

The line arbiter and decoder (`line_arbiter`, rtl/arbiter/) was timed alone at 120 MHz, a third above book_clk. Every run synthesizes with `synth_ecp5 -nowidelut` and places with the static placer on one thread unless noted. Runs 1 and 2 called Yosys and nextpnr directly, before `flow/ooc.sh` existed. Runs 3 to 9 used `SEED=n flow/ooc.sh line_arbiter 120 OUT rtl/arbiter/*.v` with seeds 1 and 2. Runs 10 to 13 use the same two commands with `--pre-place` added, for the reason given under *Placer*.

## Result

| Seed | Fmax | Total LUT4 | logic | carry | LUT RAM | RAM write | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| 1 | 121.45 MHz, pass | 3,035 | 1,611 | 746 | 452 | 226 | 1,530 | 2 |
| 2 | 122.85 MHz, pass | 3,035 | 1,611 | 746 | 452 | 226 | 1,530 | 2 |

Both seeds meet 120 MHz with 1.2% and 2.3% of margin. Packed, this is 3,221 TRELLIS_COMB and 113 TRELLIS_RAMW.

Critical path of seed 1, from the counter being visited through its total in LUT RAM and the shared adder into the copy RAM (RTL state 860e66e1b5103db86f643358e5f16e14a54a47296c33616122c0c7e9edce7226, the sha256 of `cat rtl/arbiter/*.v`):

```
Info:   clk-to-q  0.40  0.40 Source counters.visit_TRELLIS_FF_Q.Q
Info:    routing  1.17  1.56 Net counters.copying_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_1_D[0] (24,38) -> (22,33)
Info:      logic  0.18  1.74 Source counters.total.0.4_DO_2_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_2_D_LUT4_Z.F
Info:      logic  0.18  2.40 Source counters.total.0.4_DO_2_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_2.F
Info:      logic  0.18  3.03 Source counters.total.0.4_DO_2_LUT4_Z_D_LUT4_Z_1.F
Info:    routing  0.98  4.01 Net counters.total.0.4_DO_2_LUT4_Z_D[1] (22,33) -> (33,33)
Info:      logic  0.18  4.19 Source counters.total.0.4_DO_2_LUT4_Z.F
Info:    routing  0.88  5.07 Net counters.total.0.0_DO[1] (33,33) -> (31,32)
Info:      logic  0.18  5.25 Source counters.sum_CCU2C_S1_2_B1_LUT4_Z.F
Info:    routing  0.61  5.86 Net counters.sum_CCU2C_S1_2_B1 (31,32) -> (32,32)
Info:      logic  0.35  6.22 Source counters.sum_CCU2C_S1_2$CCU2_COMB1.FCO
Info:      logic  0.29  7.29 Source counters.sum_CCU2C_S1_8$CCU2_COMB1.F
Info:    routing  0.87  8.17 Net counters.sum[31] (36,32) -> (36,30)
Info:      setup  0.00  8.23 Source counters.copy.0.7$DPRAM_COMB3.WD
Info: 2.73 ns logic, 5.51 ns routing
```

## Runs

| Run | Change before the run | Fmax seed 1 | Fmax seed 2 | LUT4 | DP16KD | Worst path |
|---|---|---|---|---|---|---|
| 1 | first RTL, 32-bit counters in flip-flops | 97.7 (heap) | | 3,464 | 2 | map RAM output to queue push |
| 2 | counters in LUT RAM behind one adder, stage 2 cleared when empty, feed ID in the quantity field | 79.5 | | 3,020 | 2 | counter due bits, priority encoder, RAM address, adder |
| 3 | counter visit registered, map cleared after reset | 93.2 | 101.4 | 3,082 | 2 | map RAM output (4.26 ns) to queue push |
| 4 | map read as a message leaves its FIFO, entry registered in stage 2 | 110.8 | 115.5 | 3,190 | 4 | host write queue read, decode, queue push |
| 5 | host write held in registers, events registered before the counters | 121.3 | 119.4 | 3,081 | 4 | host write decode to queue push |
| 6 | host write decoded on load | 109.4 | 118.8 | 3,066 | 4 | host queue level, FIFO hold, decision, line status |
| 7 | FIFO hold and line status registered | 122.2 | 119.9 | 3,047 | 4 | counter due bit to adder |
| 8 | due bit of the counter visit registered | 122.2 | 123.2 | 3,047 | 4 | gap timer compare (1), pending count to adder (2) |
| 9 | read-during-write check waived on the map | stopped | stopped | 3,016 | 2 | placer did not converge |
| 10 | RAMs held to the card's region (run 9 netlist) | 117.2 | 116.6 | 3,016 | 2 | snapshot start to counter adder |
| 11 | snapshot start registered | 119.9 | 112.4 | 3,041 | 2 | engine queue level, decision, class valid flag |
| 12 | decision waits for an empty stage 1, class valid flag taken from registers | 121.5 | 122.9 | 3,035 | 2 | counter visit to adder to copy RAM |
| 13 | one blank line removed, to time the final text | 121.5 | 122.9 | 3,035 | 2 | as run 12 |

LUT4 is the "Total LUT4s" line of nextpnr, which counts logic, carry, LUT RAM and LUT RAM write-port LUTs. Run 1 used the heap placer because its static run was stopped unconverged, and run 4 left no utilization file, so its DP16KD count is inferred from run 5.

## Cause and fix

The map RAM had no output register, so its 4.26 ns clock-to-output fed the engine selection, the queue push and the queue level adder in one cycle (runs 1 and 3). The map is now read in the cycle in which a message leaves its receive FIFO, and stage 2 registers the entry, so the latency from commit to `msg_valid` stays 7 cycles. The order of host map writes was kept by stopping the FIFO reads from the cycle after a write request until its messages are queued.

```
Info:   clk-to-q  4.26  4.26 Source map.entry.0.1.DOB8
Info:    routing  0.87  5.13 Net map.entry.0.0_DOB8[0] (58,46) -> (55,45)
Info:      logic  0.18  7.86 Source queue1.push_LUT4_Z.F
Info:    routing  1.14  9.01 Net queue1.push (55,36) -> (53,31)
Info:      setup  0.00  9.86 Source queue1.used_TRELLIS_FF_Q_3.DI
```

The 16 counters with their holding copies took about 1,000 LUT4 as flip-flop counters with a 16-way read multiplexer, so they were moved into LUT RAM behind one shared adder. Run 2 then put a priority encoder, the RAM address and the 32-bit adder in one cycle (79.5 MHz). The visited counter, its due bit and the snapshot start are now registered (runs 3, 8 and 11). The remaining counter path is the one above, the multiplexer of the pending counts and the total into the adder.

Run 11 failed on seed 2 (112.4 MHz) through the engine queue level, the stage 1 accept, the decision and the flag that marks a head's class as current. A decision now waits for stage 1 to be empty, which costs no cycle on the latency path, and that flag is taken from registers and the reader's state alone.

Moving the map read to the FIFO side made Yosys duplicate the map into 4 DP16KD (runs 4 to 8), because a feed read and a host write at one address would need the old data across ports. No feed read taken in a cycle with a host write is ever used, so the map carries `(* no_rw_check *)` and is back to 2 DP16KD.

The host path (runs 4 to 6) chained the host write queue's LUT RAM, the decode of the write and both queue pushes. The write being served now sits in registers that are decoded on load, and the flag that holds the FIFOs is a register.

## Placer

With exactly two DP16KD the static placer stalled with both blocks on one site. Run 9 was stopped after about 11,800 iterations at this state, as was the first static run of run 1.

```
Info: iter=11844 steplen=1.844487 a=5924.989746 penalty=[11415.21, 11415.21, 11415.21, 11415.21]
Info: overlap: COMB=0.2%, FF=0.0%, RAM=50.0%, MUL=0.0%
```

From run 10 on, a pre-place script holds the two blocks to the card's `feed_upper` region (x 0 to 30, y 0 to 47), where the card's floorplan puts channel 0's arbiter. `flow/ooc.sh` takes no pre-place argument, so these runs call nextpnr directly with the same options:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static \
    --seed S --threads 1 --pre-place arbiter_region.py --json line_arbiter.json ...
```

```
ctx.createRectangularRegion("feed_upper", 0, 0, 30, 47)
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        ctx.constrainCellToRegion(name, "feed_upper")
```

## Utilization against the budget

The budget is about 2,500 LUTs and 2 DP16KD per channel. The map takes exactly 2 DP16KD. The LUT count is about a fifth over, split as follows (Yosys per module, LUT4 + 2 per CCU2C + 6 per DPR16X4):

| Part | LUT4 equivalent |
|---|---|
| two engine queues, 16 x 172 bits in LUT RAM | 574 |
| host write queue, 16 x 41 bits | 95 |
| counters and holding copies | 788 |
| two line readers | 186 |
| sorting, decision, 64-bit sequence arithmetic, decode, registers | 1,376 |
| map port logic | 41 |

The queues and the counters are set by the specification's 16-entry queues and by the counter list. The 64-bit arithmetic (two 65-bit subtractions, a 64-bit compare and the `expect` incrementer) is about 260 LUT4 of carry logic. No further cut was found that keeps every field and counter.

## Not checked

Only seeds 1 and 2 were run, and the margin on seed 1 is 0.1 ns. Timing inside the whole card, with the card's floorplan and neighbours, was not checked here. The static placer's stall with two block RAMs was not reduced to a smaller case. The LUT budget is missed by about 540 LUT4 per channel, so the two channels take about 1,070 more than the 5,000 of the requirements' table.
