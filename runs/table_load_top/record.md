# Table load through the feed

The top-level case `table_load` maps an instrument onto every free slot of engine 0 (125 in the short form, 120 in the full form) and rebuilds them all through the snapshot cycle. It then fills the bid side of engine 0 to 1,434 levels (70% of its 2,048 entries) with 91-message packets of inserts on channel 0, sent at line rate on both lines with the usual faults (losses, bad FCS, receive errors, duplicates, runts, foreign frames, resplit packets, line B 1.5 us behind), while channel 1 runs its own traffic. Inserts, deletes and quantity updates then hold the side at that load, 150 packets in the short form and 2,000 in the full form.

Every published record is checked against the reference model as it arrives, and the last record of every subscribed instrument against the model's final state. At the end the case waits until engine 0 has taken every message that the model has, and compares its `insert_fail`, `displacements`, `missing_delete` and `stash_peak` registers with the model's counters. It also checks that the model holds every level sent during the fill except those whose insert failed.

## Runs

Commit 937edef (release 2.0 engine with the beat stream read port of 4f8f6a0), six levels. The short form takes about 5 s and the full form about 40 s.

| Form, seed | Failed inserts during the fill | Messages at the load | Card and model: insert_fail, displacements, missing_delete, stash_peak | Records checked | Result |
|---|---|---|---|---|---|
| short, 1 | 19 | 13,650 | 611, 419, 276, 8 | 6,598 | pass |
| short, 2 | 9 | 13,650 | 625, 419, 280, 8 | 6,360 | pass |
| short, 3 | 4 | 13,650 | 647, 389, 289, 8 | 6,504 | pass |
| full, 1 | 25 | 182,000 | 10,403, 4,597, 5,640, 8 | 58,414 | pass |
| full, 2 | 29 | 182,000 | 10,374, 4,491, 5,549, 8 | 58,873 | pass |
| full, 3 | 18 | 182,000 | 10,370, 4,502, 5,530, 8 | 58,380 | pass |

On this engine, whose drain only places, the side does not hold 1,434 levels: the stash fills and 4.5 to 5.7% of the messages at the load are inserts that fail (611 of 13,650 in the short form at seed 1, 10,403 of 182,000 in the full form), each counted and leaving its instrument stale, and the card agrees with the model on every record and counter. The case does not require the load to be free of insert failures, because displacement outcomes at full load come from the model.

On the swapping drain (`drainmodel` and `drainrtl` merged at 9020a86) the same runs hold the load without a failed insert:

| Form, seed | Failed inserts | Card and model: displacements, stash_peak | Levels held by the model at the end | Records checked | Result |
|---|---|---|---|---|---|
| short, 1 | 0 | 1,222, 4 | 1,435 of 1,435 | 6,602 | pass |
| short, 2 | 0 | 1,241, 3 | 1,434 of 1,434 | 6,358 | pass |
| short, 3 | 0 | 1,167, 3 | 1,435 of 1,435 | 6,516 | pass |
| full, 1 | 0 | 18,426, 4 | 1,434 of 1,434 | 58,421 | pass |
| full, 2 | 0 | 18,390, 5 | 1,435 of 1,435 | 58,877 | pass |
| full, 3 | 0 | 18,111, 4 | 1,435 of 1,435 | 58,385 | pass |

## At the rated load of the 16-entry stash

With the 16-entry stash the specification rates a side at 1,587 levels (77.5%), and the case now fills to that figure. Runs on the integrated head of commit 17485ae:

| Form, seed | Failed inserts | Card and model: displacements, stash_peak | Levels held by the model at the end | Checks | Result |
|---|---|---|---|---|---|
| short, 1 | 0 | 1,903, 6 | 1,588 of 1,588 | 48,597 | pass |
| short, 2 | 0 | 1,880, 5 | 1,587 of 1,587 | 46,587 | pass |
| short, 3 | 0 | 1,883, 5 | 1,588 of 1,588 | 45,814 | pass |
| full, 1 | 0 | 27,512, 6 | 1,588 of 1,588 | 387,376 | pass |

## Seen to fail

The short form at seed 1 was run on two copies of the RTL with one change each in `book_engine.v`, built with `RTL_DIR` and `OBJ` pointing at the copy:

| Change | Result |
|---|---|
| `op_fail` left out of `error_now`, so a failed insert leaves the instrument good | FAIL at 1,912 us: `port 0 good record chan 0 instr 2012 ... bid level 1 differs from the feed's book` and the model comparisons |
| `stat_insert_fail` not incremented | FAIL: `insert_fail rose by 0, the model by 611` |
