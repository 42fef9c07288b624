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
