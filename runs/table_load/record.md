# Level table load study

The study drives the bit-exact engine model, with the generated H3 matrices, bank order, victim counter, stash and the swapping drain of the specification, at a steady number of live levels on one side of one engine. After a fill to the target, every message deletes a random live level when the side is at its target and otherwise inserts a level at a free random tick of one of the 128 instruments. Every message therefore changes the table, and the drain gets the fewest moves per table change that it can get. The method and the rating rule are those of the earlier study of the placement-only drain, which rated 40%. The results are in `results.txt` (one line per run) and `summary.txt` (derived figures), both written by `run.sh`. At the end of each run the model is checked to hold every level of the reference book exactly once, and every run passed that check.

## Results

Failures are inserts that found all four candidates live and the stash full, per 10^8 messages. A drain move is a placement into an empty candidate or a swap into a live one, and both are counted per message. The stash figures are sampled after every message, and the highest stash includes the fill.

| Run | Load | Levels | Messages | Displacements per insert | Failures per 10^8 | Mean stash | Highest stash | Placements per message | Swaps per message |
|---|---|---|---|---|---|---|---|---|---|
| uniform | 30% | 614 | 10^8 | 0.0021 | 0 | 0.0003 | 2 | 0.0001 | 0.0001 |
| uniform | 40% | 819 | 10^8 | 0.0145 | 0 | 0.003 | 2 | 0.0009 | 0.0009 |
| uniform | 50% | 1,024 | 10^8 | 0.0495 | 0 | 0.015 | 3 | 0.0047 | 0.0056 |
| uniform | 60% | 1,229 | 10^8 | 0.118 | 0 | 0.060 | 4 | 0.0174 | 0.0247 |
| uniform | 65% | 1,331 | 10^8 | 0.168 | 0 | 0.111 | 5 | 0.0304 | 0.0481 |
| uniform | 67.5% | 1,382 | 2.1 x 10^9 | 0.198 | 0 | 0.150 | 6 | 0.0394 | 0.0664 |
| uniform | 70% | 1,434 | 2.1 x 10^9 | 0.232 | 0 | 0.203 | 7 | 0.0507 | 0.0919 |
| uniform | 72.5% | 1,485 | 1.1 x 10^9 | 0.268 | 0.2 | 0.273 | 8 | 0.0642 | 0.126 |
| uniform | 75% | 1,536 | 1.1 x 10^9 | 0.309 | 1.3 | 0.374 | 8 | 0.0805 | 0.173 |
| uniform | 77.5% | 1,587 | 10^8 | 0.353 | 25 | 0.526 | 8 | 0.100 | 0.239 |
| uniform | 80% | 1,638 | 10^8 | 0.402 | 1,498 | 0.789 | 8 | 0.123 | 0.333 |
| uniform | 85% | 1,741 | 10^8 | 0.495 | 876,459 | 2.93 | 8 | 0.177 | 0.658 |
| uniform | 90% | 1,843 | 10^8 | 0.364 | 16,052,346 | 6.94 | 8 | 0.165 | 0.833 |
| uniform | 100% | 2,048 | 10^8 | 0.0084 | 94,927,427 | 8.00 | 8 | 0.0080 | 0.992 |
| both sides | 65% | 1,331 | 10^8 | 0.168 | 0 | 0.055 | 4 | 0.0304 | 0.0481 |
| both sides | 70% | 1,434 | 10^8 | 0.232 | 0 | 0.098 | 5 | 0.0507 | 0.0919 |
| both sides | 75% | 1,536 | 10^8 | 0.309 | 0 | 0.174 | 6 | 0.0806 | 0.173 |
| band of 48 ticks | 70% | 1,434 | 10^8 | 0.222 | 0 | 0.198 | 6 | 0.0493 | 0.0904 |
| band of 48 ticks | 75% | 1,536 | 10^8 | 0.296 | 0 | 0.367 | 8 | 0.0784 | 0.171 |
| band of 32 ticks | 70% | 1,434 | 10^8 | 0.198 | 0 | 0.165 | 6 | 0.0421 | 0.0745 |
| whole window | 50% | 1,024 | 10^8 | 0.0130 | 0 | 0.003 | 2 | 0.0010 | 0.0011 |
| whole window | 70% | 1,434 | 10^8 | 0.140 | 0 | 0.100 | 5 | 0.0270 | 0.0444 |
| whole window | 75% | 1,536 | 10^8 | 0.200 | 0 | 0.190 | 6 | 0.0463 | 0.0886 |

Rows with more than 10^8 messages add the runs of several seeds, and their other figures are from the 10^9 run with seed 2. In the "both sides" runs the messages alternate at random between the sides and the failures are counted over both. A band run keeps each instrument's levels within a fixed run of ticks, as a real book does near its touch. In a "whole window" run one instrument holds all 512 ticks of side 0 and keeps refilling the ticks it loses, and the other 127 instruments make up the rest of the load. That instrument's 512 levels were placed without a displacement in every run, and none of its inserts failed.

The stash occupancy histogram, as the fraction of messages after which the side's stash held k entries, is:

| Load | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| 67.5% | 0.858 | 0.134 | 7.6e-3 | 2.7e-4 | 8.9e-6 | 3.2e-7 | 1.0e-8 | 0 | 0 |
| 70% | 0.813 | 0.172 | 0.014 | 7.7e-4 | 3.9e-5 | 2.4e-6 | 1.2e-7 | 7.0e-9 | 0 |
| 72.5% | 0.756 | 0.216 | 0.025 | 2.1e-3 | 1.7e-4 | 1.5e-5 | 1.1e-6 | 1.1e-7 | 1.2e-8 |
| 75% | 0.684 | 0.265 | 0.044 | 5.7e-3 | 7.2e-4 | 9.6e-5 | 1.2e-5 | 1.5e-6 | 2.2e-7 |
| 80% | 0.472 | 0.347 | 0.125 | 0.039 | 0.012 | 3.8e-3 | 1.1e-3 | 3.4e-4 | 1.1e-4 |

The rows of 67.5% to 75% are from the 10^9 runs with seed 2, and the row of 80% from the 10^8 run.

A full table is not a working point. At 100% the fill needed 1,128 extra attempts to reach 2,048 levels, 97% of the inserts that followed failed (94,927,427 of 97,463,713), the stash was full after 99.9% of messages, and nearly every drain move was a swap that found no empty candidate.

## Cause

Stashing works as before. A level is stashed when its four candidates and the three alternates of its victim are all live, which happens to roughly a^7 of inserts at load a. What changed is how it leaves. With the placement-only drain it waited for a delete to free one of its own candidates, about N/4 deletes for N live levels. With the swap, every drain move either places the stashed level or trades it for a level with three other candidates, so a stashed level walks the table until it meets an empty entry. At 70% a walk takes 2.8 moves on average (0.092 swaps and 0.051 placements per message), and a level spends 1.4 messages in the stash.

The limit is now the drain's rate. It makes one move per message per side and serves the stash entries in turn, so a burst of stashes queues behind the walks already in the stash. At 72.5% the walks take about 0.19 drain moves per message on average, yet the stash held eight entries after 1.2 x 10^-8 of messages, and two inserts failed in 1.1 x 10^9 messages. The "both sides" rows show the same limit from the other side. Each side's drain moves in every message, whichever side the message writes, so it gets about two moves per change of its own table, and those runs had no failure at 75%.

## Rated load

The highest load with no insert failure in at least 10^9 messages is 70% (1,434 levels per side), clean over 2.1 x 10^9 messages at seeds 1, 2 and 3. The rated load is set one step lower, at 67.5% (1,382 levels per side, 10.8 per instrument on average). At 67.5% the model showed no failure in 2.1 x 10^9 messages over three seeds, the stash held at most 6 entries, and it held 4 or more after 9.2 x 10^-6 of messages. The target of 70% (1,434 levels) is therefore missed by one step. Above 70% the failure rate rises from 0.2 per 10^8 at 72.5% to 1,498 per 10^8 at 80%. Books banded near the touch and one instrument holding its whole window behave as well as uniform ticks at 70%.

| Drain | Rated load | Levels per side | Highest clean load | First failing load |
|---|---|---|---|---|
| placement only (earlier study) | 40% | 819 | 42.5% | 45% (1 per 10^8) |
| swap, one move per message | 67.5% | 1,382 | 70% | 72.5% (0.2 per 10^8) |

## A second drain step per message

The study option `--drain-steps 2` makes one more drain move at the start of every message, chosen and made at once, before the move of the specification is chosen. It stands for a drain that reads and writes two stash entries per message, and it is not in the specification.

| Load | Messages | Failures per 10^8 | Mean stash | Highest stash |
|---|---|---|---|---|
| 75% | 10^8 | 0 | 0.197 | 5 |
| 77.5% | 2.1 x 10^9 | 0 | 0.260 | 7 |
| 80% | 1.1 x 10^9 | 0 | 0.348 | 8 |
| 82.5% | 1.1 x 10^9 | 7.1 | 0.485 | 8 |
| 85% | 10^8 | 522 | 0.732 | 8 |
| 90% | 10^8 | 2,051,176 | 3.63 | 8 |

With two moves the highest clean load over 10^9 messages is 80%, so by the same rule the table would be rated at 77.5% (1,587 levels per side). At 77.5% the two-step model had no failure in 2.1 x 10^9 messages over three seeds, and the stash held at most seven entries. The RTL cycles for a second drain read and write were not looked at.

## Rebuild after an insert failure

With the placement-only drain a collision that persisted failed again in every rebuild, because the stash stayed full of levels whose candidates were all live. The unit test `collisions.rebuild_with_fillers_kept` repeats that case with the swapping drain. It fails a planned target at 207 levels, then rebuilds the slot at once (snapshot begin, four snapshot levels, snapshot end) with every filler still in the book. The target is placed and the slot is good again, and without any rebuild the stash empties 11 messages after the failure. On a copy of the model whose drain never swaps, the same test fails a second time and the stash still holds 8 entries after 100 messages. A rebuild can still fail when it comes within a few messages of the failure in a table so full that the stashed levels find no empty entry.

## Command

Run the study from a clean checkout with `make -C model load-study`. It builds `build/model/load_study`, runs the 39 configurations four at a time, writes each run's output and log to `build/model/table_load/`, and regenerates `results.txt` and `summary.txt` here. The run that produced these files took 999 s on a shared machine. A run that ends without a result line, or whose final check fails, makes the study fail. This was shown with a copy of the model whose placement left the moved entry in the stash, which made the check report `check=bad` and exit with status 3, and the short pass of `run.sh` with that binary ended with 2 passed and 37 failed. A shorter pass of the script, `run.sh BINARY WORK RESULTS 4 1000`, divides every message count by 1,000.

Lines from `summary.txt` at the edge of the rated range:

```
long-67.5        67.5  1382  1e+09   0.1981        0.0  0.150  9.21e-06  0.00e+00  0.0394  0.0664     1.4      8
long-70          70.0  1434  1e+09   0.2318        0.0  0.203  4.19e-05  0.00e+00  0.0507  0.0919     1.4      8
long-72.5        72.5  1485  1e+09   0.2684        0.2  0.273  1.87e-04  1.20e-08  0.0642  0.1260     1.4     10
```

## Not covered

The study models placement only. A failed insert marks its instrument stale, and the snapshot cycle would then clear the instrument and remove its levels, which here stay in the book. Quantity updates, snapshot clears and the host's window moves were not mixed in, and updates and clears would give the drain more moves per table change. Loads between 70% and 72.5% were not resolved further. No RTL run is part of this record, so the agreement of placement with the RTL rests on the engine testbench. The scrubber and epoch waits do not affect placement and are not modelled.
