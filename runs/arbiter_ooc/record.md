# Line arbiter out-of-context timing

The line arbiter and decoder (`line_arbiter`, rtl/arbiter/) was timed alone at 120 MHz, a third above book_clk. Every run synthesizes with `synth_ecp5 -nowidelut` and places with the static placer on one thread unless noted. Runs 1 and 2 called Yosys and nextpnr directly, before `flow/ooc.sh` existed. Runs 3 to 9 used `SEED=n flow/ooc.sh line_arbiter 120 OUT rtl/arbiter/*.v` with seeds 1 and 2. Runs 10 to 13 use the same two commands with `--pre-place` added, for the reason given under *Placer*. Runs 21 and 22 use the registered port wrapper of `flow/ooc.sh`, which times the unit's inputs and outputs as register paths.

## Descriptor length off the block RAM output

In the release run of 96ab5b9 the worst book_clk path of seeds 1, 9 and 13 ran from a receive FIFO's DP16KD output into line arbiter 0's reader state, with 6.16 to 6.29 ns of logic. The FIFO reads its head every cycle without an output register, so 4.26 ns of that is the block's clock to output. In the descriptor cycle the reader rounded the descriptor's length up to words with a 17-bit adder, subtracted one and tested for zero, and the state, `remaining` and `header_missing` all took the result in the same cycle.

The reader now only registers the descriptor's fields and a zero test of its length in that cycle. The word count is worked out from the registered length in the header cycle that follows (`remaining` is (length - 1) / 16, or zero when there is no header), and no state bit depends on the FIFO's word. A descriptor of length zero has no header word, so its reader now spends one cycle in the header state with `rx_pop` low, where it used to go straight to the head. That costs one cycle only on a malformed packet. Every other cycle count at the ports is unchanged, so the first message still reaches `msg_valid` 7 cycles after its descriptor, and the *Latency* step of the specification (9 cycles) and the interface figures stand.

The DP16KD output register was not used. It delays the read data by a cycle, while the FIFO presents the next head in the cycle after a pop, so a reader taking one word per cycle would need a prefetch stage inside `frame_fifo`, whose reset handshake is proven as it stands.

Runs 25 and 26 used `PREPLACE=constraints/ooc_region.py OOC_REGION=0,0,30,47 SEED=n flow/ooc.sh line_arbiter 120 build/ooc_arb/NAME/seedN rtl/arbiter/*.v` on seeds 1 and 2. The registered wrapper of `flow/ooc.sh` feeds the arbiter's FIFO ports from flip-flops, so it never sees the block's 4.26 ns. Runs F1 and F2 therefore time the arbiter behind two receive FIFOs built as in the feed port (`fed_line_arbiter.v` beside this record, with the FIFOs' blocks held to the same region), with `SEED=n runs/arbiter_ooc/fed_run.sh build/fed/NAME/seedN rtl/common/frame_fifo.v rtl/common/sync_bits.v rtl/arbiter/*.v`.

| Run | RTL | Fmax seed 1 | Fmax seed 2 | Total LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|
| 25 | commit 7800451, before the change | 126.86, pass | 123.35, pass | 3,378 | 2,453 | 3 | `expected` into `a_apply_class` (1), `host_change` into `p1_valid` (2) |
| 26 | length registered, word count in the header cycle | 125.53, pass | 126.79, pass | 3,356 | 2,453 | 3 | `host_change` into `p1_valid` (1), `expected` into `b_drop_class` (2) |
| F1 | commit 7800451 behind two FIFOs | 103.34, fail | 106.68, fail | 3,933 | 2,829 | 11 | FIFO B's block through the length adder into `reader_b.state` (both seeds) |
| F2 | run 26 behind two FIFOs | 127.62, pass | 124.92, pass | 3,907 | 2,829 | 11 | `expected` into `a_drop_class` (1), FIFO A's block through the message type into `p1_valid` (2) |

Run 25 gives exactly the figures of the release run, and run 26 timed the RTL with sha256 a173bc341bcde2ab1a927e2c4bf85fda01afd3ff576477b376dcba3c4338d312 of `cat rtl/arbiter/*.v`. The static placer did not stall on any of these runs. F1 shows the card's path with the same logic (6.32 and 6.35 ns against 6.16 to 6.29 ns in the card) and less routing:

```
F1, seed 1
Info:   clk-to-q  4.26  4.26 Source unit.fifo_b.memory.0.3.DOB1
Info:    routing  1.33  5.60 Net unit.b_rx_word[113] (8,46) -> (15,44)
Info:      logic  0.33  8.31 Source unit.unit.b_applying_LUT4_D_Z_CCU2C_S0$CCU2_COMB0.F
Info:      setup  0.00  9.68 Source unit.unit.reader_b.state_TRELLIS_FF_Q.DI
Info: 6.32 ns logic, 3.35 ns routing
Info: Max frequency for clock    'clk': 103.34 MHz (FAIL at 120.00 MHz)

F2, seed 2
Info:   clk-to-q  4.26  4.26 Source unit.fifo_a.memory.0.3.DOB16
Info:    routing  0.91  5.17 Net unit.a_rx_word[127] (19,46) -> (19,45)
Info:      logic  0.18  7.89 Source unit.unit.p1_load_LUT4_Z.F
Info:      setup  0.00  8.01 Source unit.unit.p1_valid_TRELLIS_FF_Q.DI
Info: 4.98 ns logic, 3.02 ns routing
Info: Max frequency for clock    'clk': 124.92 MHz (PASS at 120.00 MHz)
```

The next path from the block is the message type of the word being read. It goes through the line select and the update test (`is_update`) into `p1_load` and `p1_valid`, four LUT levels where the old path had two carry chains and two LUTs. F2's seed 1 ends inside the arbiter, on the sequence compare that limits runs 25 and 26.

### Checks

`make arbiter` (57 passed), `make arbiter-cycles` (29 passed, with the new zero-length case), `make lint` (7 passed), `make top-short` (39 cases passed), `make docs` (8 passed), `make fifo` (204 passed) and `make gray-proof` (3 passed) pass on the new RTL. The FIFO itself did not change, so the last two only confirm that nothing else moved. The zero-length case of `make arbiter-cycles` puts a descriptor of length zero ahead of a one-message packet on line A and checks that exactly that message reaches engine 0 with its sequence number. With the new RTL the message is offered 11 cycles after the zero-length descriptor, one more than the 10 of commit 7800451. With `rx_pop` left high in the header state of a zero-length descriptor, in a copy of the RTL under `build/` run through `RTL_DIR`, the reader took the next descriptor as a header and the run ended with `22 passed, 7 failed`, the zero-length case among them.

### Not checked

The card's full-size book_clk figure with the change is not known. Seed 9 of the card with the change (`flow/pnr.sh 9` on the netlist of `make synth`, md5 6c2250fa...) passed the static placer's strict legalisation with every hold, but had 18,890 arcs left to route after 5,432 s of routing when the run was stopped, so it gave no routed figure. Runs F1 and F2 stand in for the card's path with shorter routing (3.0 to 3.4 ns against 3.8 to 4.4 ns), and on seed 11 of the release run the worst book_clk path was in engine 0, which this change does not touch. Only seeds 1 and 2 were run.

## Line timeout and older sessions

The line rule and the session order of *Specification, Line arbitration* changed the arbiter in three places. The silence count of each line now restarts while the line holds a packet or has no link, instead of when a packet is taken. Each head's session is compared with the current one by a 16-bit subtraction, parallel to the existing equality compares, and its sign joins the drop and adopt classes. A separate 32-bit counter with its copy counts drops of sessions older than the previous one. None of this is on the sequence compare of `a_difference` and `b_difference`, which still feeds `a_apply_class` and `b_apply_class` through the same logic. Every run used `PREPLACE=constraints/ooc_region.py OOC_REGION=0,0,30,47 SEED=n flow/ooc.sh line_arbiter 120 build/ooc/line_arbiter/seedN rtl/arbiter/*.v` on seeds 1 and 2.

| Run | RTL | Fmax seed 1 | Fmax seed 2 | Total LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|
| 22 | commit 03f40a6, before the change (timed again, same figures) | 126.65, pass | 123.18, pass | 3,147 | 2,294 | 3 | as run 22 below |
| 23 | commit 67252cf, new line rule, session order and counter | stalled | 125.33, pass | 3,247 | 2,361 | 3 | `b_applying` through `host_change` into `b_ok` (2) |
| 24 | commit 8ed2c29, the wait's session term taken from the drop reasons | 120.22, pass | 122.73, pass | 3,244 | 2,359 | 3 | `expected` through `a_difference` into `a_apply_class` (1), `host_change` into `b_ok` (2) |

The static placer stalled on seed 1 of run 23 with one block RAM stacked on another, as in runs 1, 9, 16 and 17. It was stopped at 3,743 iterations with `RAM=33.3%` overlap, and an earlier timing of the same logic (commit b76f96d, whose comments were laid out differently, read from a copy of the files) was stopped at 10,456 iterations in the same state. That earlier timing also gave 125.33 MHz on seed 2, and the utilization and seed 2 path of run 23 in the table are taken from it, because the logs of run 23 itself were overwritten by run 24. The heap placer placed the stalled netlist but routed it at 118.19 MHz, so it is no fallback here. Run 24 keeps the same behaviour with two flip-flops fewer, and the static placer did not stall on either seed. The stall depends on the exact netlist and seed, so any later change can bring it back. Run 24 timed the RTL as committed, sha256 29b252881b34ecefc918fbba3718bc8d16164c8a02f83c29a3364f7f5ed7c075 of `cat rtl/arbiter/*.v`.

```
run 24, seed 1
Info:   clk-to-q  0.40  0.40 Source unit.expected_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.32 Source unit.a_apply_class_TRELLIS_FF_Q.DI
Info: 3.32 ns logic, 5.00 ns routing
Info: Max frequency for clock 'clk': 120.22 MHz (PASS at 120.00 MHz)

run 24, seed 2
Info:   clk-to-q  0.40  0.40 Source unit.host_change_TRELLIS_FF_Q.Q
Info: 2.02 ns logic, 6.13 ns routing
Info: Max frequency for clock 'clk': 122.73 MHz (PASS at 120.00 MHz)
```

Seed 1 now ends on the sequence compare into `a_apply_class`, whose logic the change did not touch, with 0.015 ns of margin. The 5.00 ns of routing on that path is a placement outcome, since run 22 placed the same logic shorter. The LUT4 count rose by 97 and the flip-flop count by 65, most of them the new counter and its copy.

### Not checked

Only seeds 1 and 2 were run. Timing inside the whole card, where the worst book_clk path starts at a feed FIFO's block RAM output, was not checked, so the change's effect on that path is argued from the logic above and not measured.

## Registered ports

With every port of the unit registered by the wrapper of `flow/ooc.sh`, the release run of commit 6659ba4 missed 120 MHz on both seeds, at 113.49 and 113.64 MHz. Both worst paths were inside the unit. On seed 1 the host write being served chose its engine from `op_step`, tested that engine queue's room and pushed into the queue in the same cycle, so the fit test ran into the `used` adder of `queue0` (8 LUT levels, 2.57 ns logic, 6.24 ns routing). On seed 2 the visited counter selected its pending count and its total in LUT RAM, and both went through the 32-bit adder of the counter bank in one cycle. Runs 21 and 22 used `PREPLACE=constraints/ooc_region.py OOC_REGION=0,0,30,47 SEED=n flow/ooc.sh line_arbiter 120 build/ooc_arb/NAME/seedN rtl/arbiter/*.v` on seeds 1 and 2.

| Run | RTL | Fmax seed 1 | Fmax seed 2 | Total LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|
| release | commit 6659ba4 | 113.49, fail | 113.64, fail | 3,092 | 2,248 | 3 | host fit test into `queue0.used` (1), counter visit through the adder (2) |
| 21 | host message decided a cycle ahead, counter sum split into two stages | 126.65, pass | 123.18, pass | 3,147 | 2,294 | 3 | `host_change` through the adopt decision into `b_ok` (1), `expected` through `b_difference` into `b_drop_class` (2) |
| 22 | run 21 with two comments reworded | 126.65, pass | 123.18, pass | 3,147 | 2,294 | 3 | as run 21 |

Run 22 timed the RTL as left for commit, sha256 999fc0eeb87b9a0a0dbc0851f48b2ec253261df7c3cae95c77a329912de2a6c0 of `cat rtl/arbiter/*.v`. Its Fmax, utilization and worst paths are the same as those of run 21. The flip-flop count includes the wrapper's port registers. The static placer did not stall on either seed.

### Cause and fix

The host write is now decided one cycle before its message is queued. The decision (`op_issue0` or `op_issue1`, one per engine) is registered, and the queue push reads that register alone. The room seen in the deciding cycle still holds when the message is queued, because no message enters either queue in the deciding cycle. The decode pipeline is empty and the FIFOs are held by `host_block`, and no host message is decided in a cycle in which one is queued. Each host message therefore takes one cycle more, and a map write with two messages takes two. The host path is not on the feed latency path, and the rules of *Line arbiter interface, Host writes* are unchanged.

The counter bank now reads the visited total and takes the addend into registers in one cycle, and adds and writes in the next. A total that is written back in the cycle it is read again is forwarded from the adder, because the sweep and a host request can visit one counter in two cycles in a row. A copy being written in the cycle of a host read is forwarded to `read_value` in the same way, so a counter read is still acknowledged 3 cycles after `reg_valid` and returns the same value. Unlike runs 16 to 18, the visit itself is not moved earlier, so the 16-way select stays behind the `visit` register alone.

```
release, seed 1
Info:      logic  0.18  5.60 Source unit.queue0.push_LUT4_Z.F
Info:      setup  0.00  8.81 Source unit.queue0.used_TRELLIS_FF_Q_4.DI
Info: 2.57 ns logic, 6.24 ns routing
ERROR: Max frequency for clock 'clk': 113.49 MHz (FAIL at 120.00 MHz)

run 22, seed 2
Info:   clk-to-q  0.40  0.40 Source unit.expected_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.12 Source unit.b_drop_class_TRELLIS_FF_Q.DI
Info: 2.79 ns logic, 5.32 ns routing
Info: Max frequency for clock 'clk': 123.18 MHz (PASS at 120.00 MHz)
```

### Checks

After the change `make lint`, `make model-test` (54 passed), `make xcheck` (21 passed) and `make top-short` (24 cases passed) were run and passed. Two Icarus simulations compared the new RTL with the RTL of commit 6659ba4. The first ran both counter banks side by side for 400,000 cycles of random events, snapshots, requests and read indexes and found `read_value` equal in every cycle. With the total forwarding or the read forwarding removed it reported 38,484 and 729 mismatches in 50,000 cycles. The second ran both arbiters with idle feed lines for 300,000 cycles of random map, base and counter accesses while the engines stalled for long stretches. It compared every register answer cycle for cycle and every engine message in order, and flagged any host message written into a full queue. New writes were held back while either unit's host write queue held 12 or more, because the extra cycle per host message changes which writes find that queue full and are dropped, and the two units then drift apart. A first run of 300,000 cycles without that limit drifted in this way and reported 8,044 differences. It found no difference and no write into a full queue in 4,202 and 4,181 engine messages and 37,422 register answers, with an engine queue full in 196,764 of the cycles. Without the `op_issue` term in `op_go`, so that a host message could be decided while one was queued, it reported 216 writes into a full queue and 2,993 differences in 100,000 cycles. Neither simulation is kept in the repository.

### Not checked

Only seeds 1 and 2 were run, and seed 2 has 2.6% of margin. The paths of the host fit test and the counter sum after the change were not extracted from the reports, beyond no longer being the worst path of either seed. Timing inside the whole card was not checked.

## Gap timer on any head ahead

The gap timer of *Specification, Line arbitration, Gaps* now runs while no head can be taken and either line holds a packet ahead, whether that line is up or down, and the lone-line condition no longer needs a line that is up to be ahead. In the RTL this drops the line-up terms from `waiting` and from the high-water and timer conditions of `gap_due`. Run 20 times the change with the same commands as run 15, on seeds 1 and 2.

| Run | RTL | Fmax seed 1 | Fmax seed 2 | Total LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|
| 19 | committed RTL before the change (run 19 below) | 120.24, pass | 121.54, pass | 3,090 | 1,531 | 3 | counter visit to adder to copy RAM (both seeds) |
| 20 | timer runs for a packet ahead on either line | 123.99, pass | 122.61, pass | 3,086 | 1,531 | 3 | counter visit to adder to copy RAM (both seeds) |

Run 20 timed the RTL with sha256 704826971ff2a6bd2484fe3d809453db772a5c11385cc5e433ca973536e2708e of `cat rtl/arbiter/*.v`. One comment was reworded after it, and the committed text (f9ea07537cf9cfcdb42e50ecc3222d7afb0b6f090419264fbf6459e0a797939d) synthesizes to the same Yosys JSON. The placer did not stall on either seed.

```
run 20, seed 1
Info:   clk-to-q  0.40  0.40 Source counters.visit_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  1.28 Source counters.gen_pending[5].count_LUT4_B_Z_LUT4_Z_1.F
Info:      setup  0.00  8.06 Source counters.copy.0.7$DPRAM_COMB1.WD
Info: 2.67 ns logic, 5.39 ns routing
Info: Max frequency for clock 'clk': 123.99 MHz (PASS at 120.00 MHz)
```

The decision logic is on the worst path of neither seed, and the counter path that limits both is unchanged in the RTL, so the higher Fmax is not a shorter gap condition but a different placement of the same counter logic. Only seeds 1 and 2 were run, and timing inside the whole card was not checked.

## Registered head classes, gap rule and base copies

The release run (`runs/ooc_release/record.md`) missed 120 MHz on seed 2 at 119.57 MHz, through the head classification, the tie-break and the adopt decision into the line select. The same RTL gave 124.86 and 119.57 MHz again here (run 14). The revised gap rule of *Specification, Line arbitration, Gaps* and the readable window bases were then added, and the classification was reworked in the same change. Both seeds were run with `PREPLACE=constraints/ooc_region.py OOC_REGION=0,0,30,47 SEED=n flow/ooc.sh line_arbiter 120 build/ooc_arb/... rtl/arbiter/*.v`.

| Run | RTL | Fmax seed 1 | Fmax seed 2 | Total LUT4 | FF | DP16KD | Worst path |
|---|---|---|---|---|---|---|---|
| 14 | release RTL, before the change | 124.86, pass | 119.57, fail | 3,013 | 1,528 | 2 | `a_duplicate` through tie-break and adopt into `skip` (seed 2) |
| 15 | registered head outcomes, new gap rule, base copies | 120.24, pass | 121.54, pass | 3,090 | 1,531 | 3 | counter visit to adder to copy RAM (both seeds) |
| 16 | run 15 with the addend taken a cycle early | stopped | 104.33, fail | | | 3 | host request to next visit to pending clear and count adder |
| 17 | run 16 with the addend taken from the next counts | stopped | 112.74, fail | | | 3 | visit compare, count adder, 16-way select into the addend |
| 18 | run 17 with a one-hot visit | 111.74, fail | stopped | | | 3 | snapshot start, count adder, 16-way select into the addend |
| 19 | run 15 text with two comments reworded | 120.24, pass | 121.54, pass | 3,090 | 1,531 | 3 | as run 15 |

Run 19 synthesizes to the same netlist as run 15 (identical JSON) and is the RTL as committed, sha256 of `cat rtl/arbiter/*.v` 7a74987c1e603d735f441d1660309f783e8c263f1c16d31fd872205272497844.

### Cause and fix

The decision read the raw class bits of each head (`a_ahead`, `a_duplicate`, `a_current` and the like) and combined them into drop, apply and adopt classes after the register, so the tie-break and the adopt choice sat behind two more LUT levels. Each head's outcome is now registered as one bit per class (`a_drop_class`, `a_apply_class`, `a_adopt_class`, `a_held_class`), and the flag that trusts a class (`a_ok`) is a register that also clears when the head leaves. The gap timer compare is made a cycle ahead on the next timer value (`gap_expired`). No cycle was added: a usable packet still reaches `msg_valid` 7 cycles after its descriptor is committed, which a directed Icarus simulation of the arbiter alone confirmed on the old and the new RTL. That simulation is not kept in the repository. The decision no longer appears as the worst path on either seed.

```
run 14, seed 2
Info:      logic  0.18  4.40 Source a_ahead_LUT4_B_Z_LUT4_Z.F
Info:    routing  0.88  5.27 Net a_ahead_LUT4_B_Z[3] (38,30) -> (41,23)
Info:      logic  0.18  5.95 Source adopt_LUT4_Z.F
Info:      setup  0.00  8.36 Source skip_TRELLIS_FF_Q_6.CE
ERROR: Max frequency for clock 'clk': 119.57 MHz (FAIL at 120.00 MHz)

run 19, seed 1
Info:   clk-to-q  0.40  0.40 Source counters.visit_TRELLIS_FF_Q_3.Q
Info:    routing  0.84  8.25 Net counters.sum[31] (18,25) -> (18,24)
Info:      setup  0.00  8.32 Source counters.copy.0.7$DPRAM_COMB3.WD
Info: Max frequency for clock 'clk': 120.24 MHz (PASS at 120.00 MHz)
```

Both seeds now end in the counter bank, the path that limited runs 12 and 13, and seed 1 has 0.02 ns of margin. Runs 16 to 18 tried to take the 16-way select of the pending counts off the adder path by registering the addend a cycle early. Each version matched the original counters in a random simulation of 400,000 cycles, but the select then sat behind either the host request and the next visit (run 16) or the count adders (runs 17 and 18), which was longer. The counter bank was left as it was.

The base copies take one DP16KD (256 words of 32 bits), and the whole change added 77 LUT4. A copy in LUT RAM was synthesized alone for comparison with `synth_ecp5 -nobram -nowidelut` and took 436 LUT4 and 128 DPR16X4, about 1,200 LUT4 in all, so the block RAM was chosen. The arbiter now uses 3 DP16KD per channel against the 2 that the requirements' table gives each of the two units (4 for the pair), while the card's total rises from 134 to 136 of the 142 planned.

### Placer

The static placer stalled again with three block RAMs. Seed 1 of runs 16 and 17 was stopped at about 11,300 iterations with one block stacked on another (`RAM=33.3%` overlap), as in runs 1 and 9. The committed netlist did not stall on either seed, but the stall depends on the netlist and the seed, so a change elsewhere in the arbiter can bring it back.

### Not checked

Only seeds 1 and 2 were run. Timing inside the whole card was not checked. The card floorplan's block count for `feed_upper` and `feed_lower` (10 each) does not yet include the third block per arbiter. The region has 24 sites, so the check there still passes.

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
