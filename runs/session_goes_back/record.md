# Session return cases

The top-level case `session_goes_back` passed at seed 1 in both forms but failed in the full form at seeds 4, 32 and 33, where no record of channel 0 went stale after the publisher returned on session 0x3F00, and at seed 18, where instrument 655 went stale 31.23 us after the first frame of session 0x0001 against a bound of 29.61 us. Both failures came from the testbench. The card follows *Line arbitration* (*Older sessions only*) and *Conflation and output* of the specification in each of them. The runs below are `make -C tests/top full CASE=session_goes_back SEED=n`, about 8 s each, with the testbench traced through the line arbiter's internal signals in a copy under `build/`.

## Seeds 4, 32 and 33

Before each return the testbench paused channel 0, waited until both line drivers were empty and waited 2 us more. The pause starts heartbeats of the old session, and the first of them can leave after the drivers first run empty. At seed 4 line A's copy of that heartbeat (seq 9000000584) was applied at 1482.82 us, and line B's copy, 1.5 us behind, reached its head at 1484.33 us in the same cycle as line A's heartbeat of session 0x3F00. The arbiter drops line A's head first, which started the older-only timer with line A counted. Line B's heartbeat was dropped a cycle later as a duplicate of the current session, which returned the timer to idle. Line B's own 0x3F00 heartbeat at 1485.84 us started the timer again with only line B counted. Line A was up and silent, so no gap was due before its `line_timeout` of 1 ms, long after the case's wait. When traffic resumed, line A's first packet of session 0x3F00 was dropped as older at 1564.95 us, after which both lines counted and the older-only gap and the restart followed. The card therefore counted 3 older drops, and the model, which paces its reads differently, counted 2.

The testbench now waits until the drivers are empty and the card's receive FIFOs of both lines read zero words, and again if they are no longer empty 2 us later. A packet at a reader's head keeps its message words in the FIFO, so empty FIFOs mean that the arbiter has taken every packet of the old session. The wait is checked, and it fails the case if the lines do not drain.

## Seed 18

The session restarted at once at 681.80 us. Port 0 had built frame 167 before the gap reached the engines, and frames 168 (687.81 us) and 169 (700.12 us) each took 13 dirty records from the builder's rotating pointer. Frame 169 started at instrument 1285 of channel 1, so reads for port 1 between the two frames had moved the shared pointer past the last slots of engine 1, and both port 0 frames filled before reaching instrument 655, and its stale record went out first in frame 170 at 712.42 us. The specification bounds no single instrument's stale record by a number of frames, so the case now applies its upper bound (`gap_timeout` plus two frames and 5 us for an older return, two frames and 5 us for a newer one) to the first stale record of the channel. Every instrument must still be published stale, none before the lower bound, within one pass of a port over 512 dirty instruments. The specification now says that both ports share the pointer.

## Results

The runs before the fix used the testbench of 680a912, and those after it the testbench of ad79f26, both on the same RTL.

| Run | Before | After |
|---|---|---|
| `session_goes_back`, full form, seeds 1 to 40 | 36 passed, 4 failed (4, 18, 32, 33) | 40 passed, 0 failed |
| `session_goes_back_traffic`, full form, seeds 1 to 40 | not run here | 40 passed, 0 failed |
| `session_goes_back` and `session_goes_back_traffic`, short form, seeds 1 to 40 | not run here | 40 and 40 passed |
| `session_lag_two`, full form, seeds 1 to 10 | not run here | 10 passed, 0 failed |
| `make top-short`, seed 1 | not run here | 35 passed, 0 failed |

In `session_goes_back` over the 40 full-form seeds, the first stale record came 0.59 to 11.36 us after the first frame for the newer sessions 0x0001 and 0x3DFF (bound 29.61 us) and 30.61 to 34.24 us for the older sessions 0x4000 and 0x3F00 (bounds 30.00 to 59.61 us). The latest stale record of one instrument came at most 24.56 us after the first frame for 0x0001, 21.52 us for 0x3DFF, 46.54 us for 0x4000 and 45.43 us for 0x3F00. With the old wait and the new bounds, seed 18 passes with its 31.23 us noted and seed 4 still fails, so each change answers its own failure.

## Seen to fail

In a copy of the RTL whose older-only timer expires at half of `gap_timeout`, seed 1 fails on the lower bound (instruments stale 17.35 us after the first frame of session 0x4000, 32 checks failed). With the timer at twice `gap_timeout`, seed 1 fails on the upper bound (first stale record 60.61 us after the first frame of sessions 0x4000 and 0x3F00, 2 checks failed). A copy of the testbench whose drain condition can never hold fails the drain check before each of the four returns.

## Not checked

The case `session_restart` still waits only for the drivers before its restart and still bounds every instrument's stale record, at 30 us plus two frames. Its session is newer, so the older-only timer plays no part, but its per-instrument bound rests on the builder's pointer in the same way and was not swept over seeds here.

# Restart packet under traffic

With older traffic every 2.5 us, the card and the model could restart `session_goes_back_traffic` on different packets of the older session, so the case compared neither the stale records between that restart and the rebuild nor the older drops. Commit f2a23ae makes the case compare every record and the drop count in both forms, and on the model of that commit it failed at 6 of 40 seeds in the full form. The RTL is unchanged throughout.

## Cause

The card decides by book cycles at its line readers, and the model decided by the time at which the testbench saw each frame leave the wire. The card's older-only timer starts the cycle after the first older drop, which comes a cycle after that head is sorted, and its compare and restart flag are registered. A head is therefore a restart when it is sorted `gap_timeout` + 3 cycles or more after the first older head. The model restarted on the first older packet 30,000 ns after the first one, counted from the wire. A frame becomes visible in the receive FIFO 70 to 82 ns after it leaves the wire (3,593 frames at seed 18, full form), depending on the phases of the receive and book clocks, so the two disagreed whenever an older packet came within a few cycles of the limit. At seed 18 the first packet of session 0x3F00 was dropped at 1549.059 us. Line B's packet with seq 37 left the wire at 1578.965 us, 13 ns after the model's limit, and the model adopted it. The card sorted it at 1579.058 us, 2,701 cycles after the first head, dropped it, and adopted line A's seq 44 at 1580.447 us. The model thus applied messages 37 to 43, which the card never took, and 35 stale records differed. At seed 17 it went the other way: line A's seq 42 left the wire 3 ns after the model's limit, and the card dropped it and adopted line B's seq 41, a message the model never applied.

A bench of the arbiter alone (`restart_cycle_tb.v` here) showed three more cycle rules near the limit, which no seed of the top-level sweeps reached. Line B's head, sorted in the same cycle as a line A head that is dropped, is sorted again a cycle later. A head decided in the cycle before holds the older-only gap off a cycle, and a restart decided first replaces that gap. The gap takes the decision of the cycle after it, so a line B packet arriving in the gap's cycle loses to a line A packet arriving a cycle later, and is then a duplicate.

## Fix

The specification (*Line arbitration*, *Older sessions only*) now fixes the restart by the cycle in which each packet reaches the arbiter, the cycle in which its frame's first word becomes visible in the receive FIFO, with the rules above. The model takes a book cycle length (`book_cycle_ns`) and follows those rules from arrival times, with its limit half a cycle before `gap_timeout` + 3 cycles so that the clock's 50 ppm drift and the rounding to ns cannot move a packet across it. The top-level reference holds each packet from its last byte on the wire until the book cycle in which the card's receive FIFO level first rises for it, and then passes it to the arbiter model. The level is the arbiter's own input, so the card's decisions play no part in that timing. A packet that has not shown up after 2 us is passed on anyway, as before. The netlist smoke build has no probes and keeps the wire times.

## Results

The "before" runs used commit f2a23ae and the "after" runs commit f6f92d8. Each run is the test binary of `make -C tests/top full CASE=... SEED=n` (or `short`), run four at a time with a findings file of its own.

| Run | Before | After |
|---|---|---|
| `session_goes_back_traffic`, full form, seeds 1 to 40 | 34 passed, 6 failed (9, 10, 17, 18, 38, 39) | 40 passed, 0 failed |
| `session_goes_back_traffic`, full form, seeds 41 to 200 | not run | 160 passed, 0 failed |
| `session_goes_back`, full form, seeds 1 to 40 | 40 passed, 0 failed | 40 passed, 0 failed |
| `session_goes_back` and `session_goes_back_traffic`, short form, seeds 1 to 40 | not run | 40 and 40 passed |
| `make top-short`, seed 1 | not run | 39 passed, 0 failed |
| every top-level case but `igmp_link_return`, full form, seed 1 | not run | 38 passed, 0 failed |
| `session_restart`, full form, seeds 1 to 40, and `session_lag_two`, seeds 1 to 10 | not run | 40 and 10 passed, 0 failed (commit 694c4ec) |
| `make model-test` | `arbiter.older_restart_cycle` failed 5 checks, run in a copy of the model | 66 passed, 0 failed |
| `make arbiter` | not run | 57 passed, 0 failed |
| `restart_cycle_tb.v` on the RTL | not run | 6 passed, 0 failed |

The failing seeds failed with these counts of failed checks: 1 at seeds 9 and 10, where the two sides adopted copies of one sequence number and only the drop count differed by one, 5 at seed 17, 36 at seed 18 (35 records and the drop count), 19 at seed 38 and 22 at seed 39. The bench runs with `iverilog -g2012 -s restart_cycle_tb runs/session_goes_back/restart_cycle_tb.v rtl/arbiter/*.v`, then `vvp`. It also gave 6 passed on the arbiter RTL of branch `timing` at f0c912b, whose line reader registers the descriptor.

## Seen to fail

In copies of the model, a limit a cycle early or a cycle late failed `session_goes_back_traffic` at 2 and 3 of seeds 1 to 200 in the full form (seeds 130 and 142, and 33, 61 and 193). The model test `arbiter.older_restart_cycle` failed on each of five planted models (limit a cycle early, a cycle late, no second sort of line B, no hold of the older-only gap, no late decision of line B after the gap) and on the model of f2a23ae. `restart_cycle_tb.v` failed 4 of its 6 runs on a copy of the RTL whose older-only timer runs out a cycle early.

## Not checked

The three rules of the bench near the limit are checked only by the model test and the bench. Copies of the model without each of them still passed `session_goes_back_traffic` at all 200 seeds, so no top-level seed reached them. The model discards a dropped packet at once, while the card's reader takes one cycle per word, so a packet that arrives while its reader is still discarding the one before is sorted later in the card than in the model. No case sends older packets that close together on one line. With the reference's arrival timing, every top-level case but `igmp_link_return` passed in the full form at seed 1 (38 of 38, commit f6f92d8), and the short forms at seed 1 (39 of 39). Other seeds of the other cases, `igmp_link_return`, the netlist smoke test and the coverage build were not run. The netlist smoke build has no probes, so it keeps the wire times and its compile was not tried. In a traced copy of the testbench, a packet was passed on by the 2 us limit only once in the short forms at seed 1 (a frame lost to the feed port reset of `reset_feed_mid_packet`) and never in the full forms, and no arrival ever found two packets of one line waiting.
