# Level table load study

The study drives the bit-exact engine model, with the generated H3 matrices, bank order, victim counter, stash and drain of the RTL, at a steady number of live levels on one side of one engine. After a fill to the target, every message deletes a random live level when the side is at its target and otherwise inserts a level at a free random tick of one of the 128 instruments. Every message therefore changes the table, and each stashed level gets the fewest drain attempts per table change. The results are in `results.txt` (one line per run) and `summary.txt` (derived figures), both written by `run.sh`. At the end of each run the model is checked to hold every level of the reference book exactly once, and every run passed that check.

## Matrices

The figures here come from the hash matrices now in the tree, whose nine tick rows have full rank in every bank, so one slot's 512 ticks reach all 512 indexes of each bank. An earlier pass of the same 28 runs with the first matrices, whose tick rows had rank 8, 7, 8 and 8, gave the same rating. Its failure rates agreed within their counting noise (40% clean in 2.1 x 10^9, 1.5 per 10^8 at 45%), and only the whole-window runs differ, where the new matrices stash about a tenth as often.

## Results

Failures are inserts that found all four candidates live and the stash full, per 10^8 messages. The stash figures are sampled after every message. Time in stash is counted in messages, from the displacement that put a level there to the drain move or delete that took it out.

| Run | Load | Levels | Messages | Displacements per insert | Failures per 10^8 | Mean stash | Highest stash | Mean time in stash |
|---|---|---|---|---|---|---|---|---|
| uniform | 30% | 614 | 10^8 | 0.0021 | 0 | 0.0223 | 2 | 246 |
| uniform | 35% | 717 | 1.1 x 10^9 | 0.0063 | 0 | 0.0896 | 4 | 288 |
| uniform | 40% | 819 | 2.1 x 10^9 | 0.0145 | 0 | 0.286 | 6 | 329 |
| uniform | 42.5% | 870 | 1.1 x 10^9 | 0.0206 | 0 | 0.48 | 8 | 349 |
| uniform | 45% | 922 | 1.1 x 10^9 | 0.0284 | 1 | 0.788 | 8 | 371 |
| uniform | 47.5% | 973 | 10^8 | 0.0378 | 51 | 1.24 | 8 | 392 |
| uniform | 50% | 1,024 | 10^8 | 0.0490 | 1,203 | 1.89 | 8 | 414 |
| uniform | 55% | 1,126 | 10^8 | 0.0749 | 126,952 | 3.99 | 8 | 459 |
| uniform | 60% | 1,229 | 10^8 | 0.0857 | 1,508,577 | 6.22 | 8 | 510 |
| uniform | 70% | 1,434 | 10^8 | 0.0558 | 9,327,984 | 7.67 | 8 | 647 |
| uniform | 80% | 1,638 | 10^8 | 0.0281 | 22,495,755 | 7.92 | 8 | 861 |
| uniform | 90% | 1,843 | 10^8 | 0.0109 | 45,934,575 | 7.98 | 8 | 1,384 |
| uniform | 100% | 2,048 | 10^8 | 0.0004 | 96,467,453 | 8 | 8 | 23,324 |
| both sides | 40% | 819 | 10^8 | 0.0145 | 0 | 0.285 | 5 | 656 |
| both sides | 45% | 922 | 10^8 | 0.0284 | 3 | 0.786 | 8 | 741 |
| both sides | 50% | 1,024 | 10^8 | 0.0490 | 1,292 | 1.89 | 8 | 823 |
| band of 48 ticks | 40% | 819 | 10^8 | 0.0141 | 0 | 0.287 | 5 | 331 |
| band of 48 ticks | 45% | 922 | 10^8 | 0.0275 | 2 | 0.784 | 8 | 370 |
| band of 32 ticks | 40% | 819 | 10^8 | 0.0118 | 0 | 0.23 | 6 | 328 |
| whole window | 25% | 512 | 10^8 | 0.0000 | 0 | 0 | 0 | none |
| whole window | 35% | 717 | 10^8 | 0.0001 | 0 | 0.00141 | 1 | 368 |
| whole window | 40% | 819 | 10^8 | 0.0010 | 0 | 0.0207 | 2 | 413 |
| whole window | 45% | 922 | 10^8 | 0.0045 | 0 | 0.13 | 4 | 458 |

Rows with more than 10^8 messages add the runs of several seeds. In the "both sides" runs the messages alternate at random between the sides and the failures are counted over both. A band run keeps each instrument's levels within a fixed run of ticks, as a real book does near its touch. In a "whole window" run one instrument holds all 512 ticks of side 0 and keeps refilling the ticks it loses, and the other 127 instruments make up the rest of the load. That instrument's 512 levels were placed without a displacement in every run, and none of its inserts failed.

The stash occupancy histogram, as the fraction of messages after which the side's stash held k entries, is:

| Load | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| 35% | 0.913 | 0.085 | 2.2e-3 | 3.8e-5 | 6.5e-7 | 0 | 0 | 0 | 0 |
| 40% | 0.746 | 0.225 | 0.027 | 2.0e-3 | 1.1e-4 | 4.3e-6 | 6.4e-7 | 0 | 0 |
| 42.5% | 0.611 | 0.310 | 0.069 | 9.5e-3 | 9.5e-4 | 7.0e-5 | 5.5e-6 | 4.1e-7 | 1.0e-9 |
| 45% | 0.446 | 0.371 | 0.142 | 0.035 | 6.0e-3 | 8.5e-4 | 9.2e-5 | 9.8e-6 | 7.9e-7 |
| 50% | 0.143 | 0.287 | 0.276 | 0.173 | 0.080 | 0.029 | 8.6e-3 | 2.2e-3 | 4.8e-4 |
| 60% | 3.7e-4 | 3.3e-3 | 0.015 | 0.042 | 0.089 | 0.149 | 0.206 | 0.242 | 0.254 |

The rows of 35%, 40%, 42.5% and 45% are from the 10^9 runs with seed 2.

## Cause

A level is stashed only when its four candidates and the three alternates of its victim are all live, which happens to roughly a^7 of inserts at load a. It then stays in the stash until a delete frees one of its four candidates, which takes about N/4 deletes for N live levels. The drain looks at each stash entry every few messages, so it is not the limit, and traffic on the other side or quantity updates do not change the outcome (compare the "both sides" rows). The mean occupancy is therefore close to 512 a^8, which gives 0.34 at 40%, 2.0 at 50% and 8.6 at 60% against the measured 0.29, 1.9 and a saturated 6.2. The failure rate grows about 25 times for every 2.5 points of load above 42.5%. A fill from an empty table with no deletes lasts longer, to about 68% (1,397 levels in the model's unit test), because nothing is stashed until the table is well filled.

A full table is not a working point. At 100% the fill itself needed 1,682 extra attempts to reach 2,048 levels, and then 96% of inserts failed.

| Load per side | Levels | Failures per 10^8 | Highest stash | Fraction of time with 4 or more stashed |
|---|---|---|---|---|
| 100% (table size) | 2,048 | 96,467,453 | 8 | 1.0 |
| 40% (rated) | 819 | 0 in 2.1 x 10^9 | 6 | 1.1e-4 |

## Rated load

The highest load with no insert failure in at least 10^8 messages is 42.5% (870 levels per side), clean over 1.1 x 10^9 messages. The rated load is set one step lower, at 40% (819 levels per side, 6.4 per instrument on average), because zero failures in 1.1 x 10^9 messages only bound the rate at 42.5% below about 0.3 per 10^8 (95% confidence), and the rate rises about 25 times per 2.5 points just above it. At 40% the model showed no failure in 2.1 x 10^9 messages over three seeds, the stash held at most 6 entries, and it held 4 or more after 1.1 x 10^-4 of messages. At 42.5% the stash filled once in 10^9 messages without a failure. Books banded near the touch and one instrument holding its whole window both behave as well as uniform ticks at this load.

## Command

Run the study from a clean checkout with `make -C model load-study`. It builds `build/model/load_study`, runs the 28 configurations six at a time (about 20 minutes), writes each run's output and log to `build/model/table_load/`, and regenerates `results.txt` and `summary.txt` here. A run that ends without a result line, or whose final check fails, makes the study fail. This was shown with a copy of the model whose drain left the moved entry in the stash, which made the check report `check=bad` and exit with status 3. A shorter pass of the script, `run.sh BINARY WORK RESULTS 2 1000`, divides every message count by 1,000.

Lines from `summary.txt` at the edge of the rated range:

```
long-40          40.0   819  1e+09   0.0145        0.0  0.286  1.12e-04  0.00e+00   0.003     329   4851
long-42.5        42.5   870  1e+09   0.0206        0.0  0.480  1.02e-03  1.00e-09   0.003     349   5023
long-45          45.0   922  1e+09   0.0284        1.0  0.788  6.99e-03  7.91e-07   0.003     371   5141
```

## Not covered

The study models placement only. A failed insert marks its instrument stale, and the snapshot cycle would then clear the instrument and remove its levels, which here stay in the book. Quantity updates, snapshot clears and the host's window moves were not mixed in, and clears would help because they empty entries at once. Loads between 42.5% and 45% were not resolved further. No RTL run is part of this record, so the agreement of placement with the RTL rests on the engine testbench. The scrubber and epoch waits do not affect placement and are not modelled.
