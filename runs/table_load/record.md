# Level table load study

The study drives the bit-exact engine model at a steady number of live levels on one side of one engine. The model has the generated H3 matrices, the bank order, the victim counter, the swapping drain and a stash of 16 entries per side, as in the specification. After a fill to the target, every message deletes a random live level when the side is at its target and otherwise inserts a level at a free random tick of one of the 128 instruments. Every message therefore changes the table, and the drain gets the fewest moves per table change that it can get. The method and the rating rule are those of the earlier studies. The results are in `results.txt` (one line per run) and `summary.txt` (derived figures), both written by `run.sh`. At the end of each run the model is checked to hold every level of the reference book exactly once, and all 31 runs passed that check.

## Results

Failures are inserts that found all four candidates live and the stash full, per 10^8 messages. A drain move is a placement into an empty candidate or a swap into a live one, and both are counted per message. The stash figures are sampled after every message, and the highest stash includes the fill.

| Run | Load | Levels | Messages | Displacements per insert | Failures per 10^8 | Mean stash | Highest stash | Placements per message | Swaps per message |
|---|---|---|---|---|---|---|---|---|---|
| uniform | 30% | 614 | 10^8 | 0.0021 | 0 | 0.0003 | 2 | 0.0001 | 0.0001 |
| uniform | 40% | 819 | 10^8 | 0.0145 | 0 | 0.003 | 2 | 0.0009 | 0.0009 |
| uniform | 50% | 1,024 | 10^8 | 0.0495 | 0 | 0.015 | 3 | 0.0047 | 0.0056 |
| uniform | 60% | 1,229 | 10^8 | 0.118 | 0 | 0.060 | 4 | 0.0174 | 0.0247 |
| uniform | 65% | 1,331 | 10^8 | 0.168 | 0 | 0.111 | 5 | 0.0304 | 0.0481 |
| uniform | 67.5% | 1,382 | 10^8 | 0.198 | 0 | 0.150 | 6 | 0.0394 | 0.0665 |
| uniform | 70% | 1,434 | 10^8 | 0.232 | 0 | 0.202 | 6 | 0.0507 | 0.0918 |
| uniform | 72.5% | 1,485 | 10^8 | 0.268 | 0 | 0.273 | 7 | 0.0641 | 0.126 |
| uniform | 75% | 1,536 | 10^8 | 0.309 | 0 | 0.374 | 9 | 0.0805 | 0.173 |
| uniform | 77.5% | 1,587 | 2.1 x 10^9 | 0.353 | 0 | 0.526 | 13 | 0.100 | 0.239 |
| uniform | 80% | 1,638 | 2.1 x 10^9 | 0.402 | 0 | 0.790 | 16 | 0.123 | 0.333 |
| uniform | 82.5% | 1,690 | 1.1 x 10^9 | 0.456 | 97 | 1.40 | 16 | 0.151 | 0.476 |
| uniform | 85% | 1,741 | 10^8 | 0.510 | 72,354 | 3.81 | 16 | 0.181 | 0.674 |
| uniform | 90% | 1,843 | 10^8 | 0.396 | 13,248,896 | 14.6 | 16 | 0.172 | 0.827 |
| uniform | 100% | 2,048 | 10^8 | 0.0214 | 89,661,057 | 16.0 | 16 | 0.0194 | 0.981 |
| both sides | 70% | 1,434 | 10^8 | 0.232 | 0 | 0.098 | 5 | 0.0507 | 0.0919 |
| both sides | 77.5% | 1,587 | 10^8 | 0.353 | 0 | 0.233 | 7 | 0.100 | 0.239 |
| both sides | 80% | 1,638 | 10^8 | 0.402 | 0 | 0.320 | 8 | 0.124 | 0.333 |
| both sides | 85% | 1,741 | 10^8 | 0.515 | 0 | 0.721 | 15 | 0.184 | 0.689 |
| band of 48 ticks | 70% | 1,434 | 10^8 | 0.222 | 0 | 0.198 | 6 | 0.0493 | 0.0904 |
| band of 48 ticks | 77.5% | 1,587 | 10^8 | 0.339 | 0 | 0.518 | 10 | 0.0975 | 0.237 |
| band of 48 ticks | 80% | 1,638 | 10^8 | 0.387 | 0 | 0.782 | 13 | 0.120 | 0.333 |
| band of 32 ticks | 77.5% | 1,587 | 10^8 | 0.308 | 0 | 0.424 | 9 | 0.0855 | 0.198 |
| whole window | 50% | 1,024 | 10^8 | 0.0130 | 0 | 0.003 | 2 | 0.0010 | 0.0011 |
| whole window | 77.5% | 1,587 | 10^8 | 0.235 | 0 | 0.262 | 7 | 0.0594 | 0.125 |
| whole window | 80% | 1,638 | 10^8 | 0.274 | 0 | 0.367 | 8 | 0.0753 | 0.175 |

Rows with more than 10^8 messages add the runs of seeds 1, 2 and 3 (82.5% of seeds 1 and 2), and their other figures are from the 10^9 run with seed 2, except the highest stash, which is the highest of all seeds. In the "both sides" runs the messages alternate at random between the sides and the failures are counted over both. A band run keeps each instrument's levels within a fixed run of ticks, as a real book does near its touch. In a "whole window" run one instrument holds all 512 ticks of side 0 and keeps refilling the ticks it loses, and the other 127 instruments make up the rest of the load. That instrument's 512 levels went in with the stash empty in every run, and none of its inserts failed.

Every run that was also made with eight entries and whose stash never held more than seven (the uniform runs up to 72.5% and the runs of the other kinds at 70% and below) gave the same figures as before, apart from the longer histogram, because the model is deterministic for a seed.

The tail of the stash occupancy, as the fraction of messages after which the side's stash held at least k entries, is:

| Load | Run | k = 1 | k = 2 | k = 4 | k = 8 | k = 12 | k = 16 |
|---|---|---|---|---|---|---|---|
| 70% | 10^8, seed 1 | 0.19 | 0.015 | 4.2e-5 | 0 | 0 | 0 |
| 75% | 10^8, seed 1 | 0.32 | 0.050 | 8.3e-4 | 1.8e-7 | 0 | 0 |
| 77.5% | 10^9, seed 2 | 0.41 | 0.095 | 3.7e-3 | 5.7e-6 | 0 | 0 |
| 80% | 10^9, seed 2 | 0.53 | 0.18 | 0.017 | 1.5e-4 | 1.3e-6 | 6.0e-9 |
| 82.5% | 10^9, seed 2 | 0.69 | 0.36 | 0.089 | 4.9e-3 | 2.4e-4 | 5.9e-6 |

A full table is not a working point. At 100% the fill needed 838 extra attempts to reach 2,048 levels, 95% of the inserts that followed failed (89,661,057 of 94,830,528), the stash was full after 99.6% of messages, and nearly every drain move was a swap that found no empty candidate.

## Why the stash grew

A level is stashed when its four candidates and the three alternates of its victim are all live, and the drain then walks it through the table one swap per message until it meets an empty entry. The drain makes one move per message per side and serves the entries in turn, so a burst of stashes queues behind the walks already in the stash. With eight entries that queue overflowed from 72.5% on, although a walk still took fewer than three moves. The longer queue absorbs those bursts. At 77.5% the stash held eight or more entries after 5.7 x 10^-6 of messages, each of which would have been a full stash with eight entries, and it never held more than 13. Failures now start at 82.5%, where the stash held 12 or more after 2.4 x 10^-4 of messages.

The eight-entry figures below are from `make -C model load-study` at commit 7ec8ea9, the last run with eight entries. That commit also carries the study option `--drain-steps 2`, a second drain move per message that is not in the specification and is not run here.

| Stash | Drain | Rated load | Levels per side | Highest clean load | First failing load | Failures per 10^8 at 75%, 77.5%, 80% |
|---|---|---|---|---|---|---|
| 8 entries | one move per message | 67.5% | 1,382 | 70% | 72.5% (0.2 per 10^8) | 1.3, 25, 1,498 |
| 8 entries | two moves per message | 77.5% | 1,587 | 80% | 82.5% (7.1 per 10^8) | 0, 0, 0 |
| 16 entries | one move per message | 77.5% | 1,587 | 80% | 82.5% (97 per 10^8) | 0, 0, 0 |

The 16-entry stash rates the same as the second drain move, with twice the stash registers instead of a second read and write per message. Above the rated range it fails sooner, because its drain rate is unchanged.

## Rated load

The highest load with no insert failure in at least 10^9 messages is 80% (1,638 levels per side), clean over 2.1 x 10^9 messages at seeds 1, 2 and 3. The rated load is set one step lower, at 77.5% (1,587 levels per side, 12.4 per instrument on average). At 77.5% the model showed no failure in 2.1 x 10^9 messages over three seeds, and the stash held at most 13 entries. This meets the target of 70% (1,434 levels) with 7.5 points to spare. The margin at 80% is thin, because the stash was full after 6 x 10^-9 and 1.1 x 10^-8 of messages at seeds 2 and 3 without an insert arriving in that message. Books banded near the touch, one instrument holding its whole window, and traffic spread over both sides all stayed clean at 77.5% and 80%.

## Rebuild after an insert failure

Release 2.0 listed as a known issue that a collision that persists fails again in every rebuild. That was true of the placement-only drain, whose stash stayed full of levels with all candidates live, and it no longer holds in the unit test of that case. The test `collisions.rebuild_with_fillers_kept` fills all 16 stash entries with planned pushing keys, fails a planned target, and then rebuilds the slot at once (snapshot begin, four snapshot levels, snapshot end) with every filler still in the book. At commit 63b5130 the target was placed and the slot was good again, and without any rebuild the stash emptied 21 messages after the failure (11 with eight entries). On the copy of the model whose drain never swaps (`drain_never_swaps` in `make -C model planted`, same commit), the rebuild failed a second time and the stash was not empty after 100 messages. A rebuild can still fail when it comes within a few messages of the failure in a table so full that the stashed levels find no empty entry.

## Command

Run the study from a clean checkout with `make -C model load-study`. It builds `build/model/load_study`, runs the 31 configurations four at a time, writes each run's output and log to `build/model/table_load/`, and regenerates `results.txt` and `summary.txt` here. The run that produced these files took 637 s of wall time (40.5 min of CPU) on four cores of a shared machine. A run that ends without a result line, or whose final check fails, makes the study fail. This was shown with a copy of the model whose placement leaves the moved entry in the stash. Its runs reported `check=bad` and exited with status 3, and the short pass of `run.sh` with that binary ended with 2 passed and 29 failed (the two fill failures at 90% and 100% count as results). A shorter pass of the script, `run.sh BINARY WORK RESULTS 4 1000`, divides every message count by 1,000.

Lines from `summary.txt` at the edge of the rated range:

```
long-77.5        77.5  1587  1e+09   0.3531        0.0  0.526  3.72e-03  0.00e+00  0.1000  0.2391     1.6     18
long-80          80.0  1638  1e+09   0.4017        0.0  0.790  1.74e-02  6.00e-09  0.1232  0.3334     1.7     24
long-82.5        82.5  1690  1e+09   0.4557       99.3  1.401  8.87e-02  5.85e-06  0.1509  0.4758     2.2     32
```

## Not covered

The study models placement only. A failed insert marks its instrument stale, and the snapshot cycle would then clear the instrument and remove its levels, which here stay in the book. Quantity updates, snapshot clears and the host's window moves were not mixed in, and updates and clears would give the drain more moves per table change. Loads between 80% and 82.5% were not resolved further, and 85% on both sides was run only with 10^8 messages. No RTL run is part of this record, so the agreement of placement with the RTL rests on the engine testbench, which still has to follow the model to 16 entries. The scrubber and epoch waits do not affect placement and are not modelled.
