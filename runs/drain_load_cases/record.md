# Drain and insert failure cases

Three engine testbench cases check the swapping drain at two loads and the stale rule of a failed insert. Both compare the level tables, the stash, the counters and every builder read with the bit-exact model at each take, as the other engine cases do.

| Case | What it does | What it asserts |
|---|---|---|
| `drain_rated_load` | fills side 0 to the rated load (1,587 levels, 77.5% of 2,048) over all 128 slots with side 1 thin, then holds it there with inserts, deletes and quantity updates (12,000 messages in the short form, 400,000 in the full form) | at least one displacement, placement and swap, and no insert failure |
| `drain_load_70` | the same at 1,434 levels (70%), kept while the rated load is at or above it | the same |
| `insert_fail_stale` | rebuilds every slot, then in each round (one in the short form, eight in the full form) fills side 1 until an insert fails (at most 97% of the table), updates and deletes a level of the failed slot, sends a lone snapshot end, brings the side down to the rated load and rebuilds the slot with the failed level | `stat_insert_fail` reads 1 and the slot alone is stale after the failure, it stays stale through every message up to the snapshot end of its rebuild, then it is good, holds the level and the counter has not moved |

The rated load is read from the specification's *Rated load* section when the testbench is built, and the build fails when the section does not give exactly one figure. Before the 16-entry stash the testbench used 819 levels and the drain case 1,434.

The drain's moves are counted from the RTL's stash and banks (`probe_stash`, `probe_entry`, `probe_epoch`). The move chosen during a message is written in cycles 0 and 1 of the next one, which writes nothing else before cycle 6, so the case reads the stash and each entry's candidates at the take and three cycles later. A stashed key that became live in a bank in between was placed when its target had been empty and swapped when it had been live. Where the model counts its moves, the case requires the two counts to be equal. The stale flag is read from the RTL's `stale` register.

## Runs on the release 2.0 engine

Commit 937edef (release 2.0 engine with the beat stream read port of 4f8f6a0), six levels, short form, seed 1. The drain of this RTL only places, so `drain_rated_load` fails as intended:

```
  drain_rated_load: 13573 messages at 1434 levels, 370 displacements, stash peak 8, 775 insert failures, 99 placements, 0 swaps
  FAIL drain_rated_load, message 13573 (...), drain: no stash entry was swapped into a live candidate
  FAIL drain_rated_load, message 13573 (...), rated load: 775 inserts failed at the rated load of 1434 levels per side
case drain_rated_load: FAIL, 13573 messages, 164951 cycles, 13701 reads, ..., failed checks: drain 1, rated load 1
```

`insert_fail_stale` passes: the first insert failed at 1,382 levels on side 1 (slot 83), and the slot was rebuilt with 9 levels. The whole short form gave `13 passed, 1 failed`. This run counted moves at successive takes, before the count moved to the three-cycle window.

## Runs on the swapping drain

Branches `drainmodel` (bcd4bce) and `drainrtl` (4e6e56f) merged at 9020a86, six levels. The same runs at bfe6bd5, with `drainmodel` at 561a2af, `drainrtl` at 033531c and the held record of the builder branch, gave the same figures, and so did the short forms at 6d4cad9.

| Case, form | Seeds | Result | Figures |
|---|---|---|---|
| `drain_rated_load`, short | 1 to 6 | pass | 0 insert failures, stash peak 2 to 4, 458 to 505 placements and 822 to 910 swaps, equal to the model's counts in every run |
| `drain_rated_load`, full | 1 to 3 | pass | 401,562 messages, 0 insert failures, stash peak 3 or 4, 14,879 to 15,211 placements and 26,713 to 27,526 swaps, equal to the model's, 31 to 46 moves cancelled |
| `insert_fail_stale`, short | 1 | pass | first failure at 1,702 levels |
| `insert_fail_stale`, full | 1 to 3 | pass | 24 rounds, first failure of a round at 1,633 to 1,776 levels (79.7 to 86.7% of the table), stash peak 8 |

In the short form of the engine testbench on this merge, two earlier cases failed in their setup, because they were written for a drain that only places: `rated_load` (`overload did not fill the stash (peak 6, 0 insert failures)` at 85% of the table) and `bank_collisions` (`could not craft 'write the target'` for the drain cancel rounds). The short form gave `12 passed, 2 failed` at both merges. The full form (`make engine-full`, 9 minutes) at 9020a86 gave `13 passed, 1 failed`: `rated_load` fills the stash in its longer overload there, and `bank_collisions` still failed 40 setup checks. The next section repairs both.

## Testbench repairs for the swapping drain

The swapping drain walks a stashed level through the table one move per message, so at 85% of the table the stash of the short form peaked at 6 entries and no insert failed. `rated_load` now overloads each side in turn with new levels until eight inserts have failed on it (at most 99% of the table), then churns there. It still requires a full stash and at least one failed insert, and every take still compares the tables, the stash and the counters with the model.

The drain cancel rounds of `bank_collisions` crafted a write of the target by inserting a key that lands there, which works only for an empty target. A swap's target is live. The rounds now set up a placement or a swap (a swap whose displaced level belongs to another slot than the stashed one) and cancel it with each rule of the specification's *Drain* section alone:

| Message between the choice and the move | Placement | Swap |
|---|---|---|
| write the target | insert that lands on the target | update (even rounds) or delete (odd rounds) of the displaced level |
| free the entry | delete of the stashed level | delete of the stashed level |
| clear the slot | base write of the stashed level's slot | base write of the stashed level's slot |
| clear the displaced slot | none | base write of the displaced level's slot |
| no cancel | update on the other side (even rounds) or a new quantity for the stashed level (odd rounds) | the same |

The short form runs 6 rounds per side (108 rounds), the full form 40 (720). A copy of the model predicts each round, and the round's setup fails if the model does not choose, make or cancel the move as planned. Every take now also compares the bank that each valid stash entry last left, and each side's drain pointer, drain victim counter and displacement victim counter, with the model (check `drain state`).

`make engine-successor` failed 0 of 6 after the record became a stream of beats. Its wait loop sampled `rd_valid` right at the rising edge, before the engine's registers had updated, so it took the header beat for the first level beat and read every level one beat late. The test now samples the read port and `msg_ready` at the falling edge, lets the combinational `rd_grant` settle before it looks at it, checks that the header beat carries the last message's sequence number and that `rd_valid` falls after `1 + L` beats.

The stash probe (`engine_probe.h`) had eight entries per side built into its index. It now takes the number of entries from the depth of the RTL's `stash_qty`, and the testbench does not compile when the RTL and the model differ in it. No other part of the testbench assumed eight entries.

### Runs after the repairs

The testbench of b738c9f ran on the branch's 8-entry RTL and model, and the 8-entry runs of the table were repeated at ee2f5dd (`make engine-short`, `make engine-full`) with the same figures. The testbench also ran on a scratch 16-entry design outside the repository: the `drainrtl` commit 5fdd128 (16 stash entries per side) applied to the branch's RTL, with a model copy whose `kStashEntries` is 16, built with `RTL_DIR`, `MODEL_DIR` and `OBJ` pointing at the copies. `make lint` gave 7 passed, 0 failed at ee2f5dd.

| Run | Design | Result | `rated_load` overload, first insert failure per side |
|---|---|---|---|
| short form, seeds 1 to 4, six levels | 8 entries | 14 passed, 0 failed each | 79.2 to 85.0% of the table, stash peak 8 |
| short form, seed 1, five levels | 8 entries | 14 passed, 0 failed | 81.1 and 84.3% |
| full form, seed 1, six levels (8 minutes) | 8 entries | 14 passed, 0 failed | 83.5 and 79.7%, 19 insert failures, 3 of them in the churn |
| short form, seeds 1 to 4, six levels | 16 entries | 14 passed, 0 failed each | 85.1 to 86.8%, stash peak 16 |
| short form, seed 1, five levels | 16 entries | 14 passed, 0 failed | 85.3 and 86.3% |
| full form, seed 1, six levels | 16 entries | 14 passed, 0 failed | 86.0 and 84.3%, stash peak 16, 17 insert failures, 1 in the churn |
| `make engine-successor` | 8 and 16 entries | 3 passed, 0 failed (before: 0 passed, 6 failed) | |

Before the repairs the short form gave `12 passed, 2 failed` on seed 1. In every run after them, `bank_collisions` ran each cancelling round with the move cancelled and each `no cancel` round with the move made, 12 rounds of each kind in the short form and 80 in the full form, for example:

```
  bank_collisions: swap, 'clear the displaced slot': 0 made, 12 cancelled
  bank_collisions: swap, 'no cancel': 12 made, 0 cancelled
```

The churn of `rated_load` at the overload rarely fails an insert (0 in the short form, 1 to 3 in the full form), so the failures that the case requires come from the overload fill.

## Held record and rated load of the 16-entry stash

The engine keeps the rows of its last read as a held record and drops them in cycle 8 of a message for their slot, or of a gap. The specification's *Builder read slots* section allows a grant in cycles 0 to 7 of such a message to show the state before it, and no other record. The testbench required the state after every message taken before the grant, so on the integrated head (9330ea7) its short form of seed 1 gave `2 passed, 12 failed`, every failure on the `record` check (random_mix 200, bank_collisions 201, errors 28, reset 81, drain_rated_load 2).

At each take the testbench now keeps the message's slot, whether it is a gap, and the record of that slot (of every slot for a gap) before the message. A grant 1 to 8 cycles after the take (cycles 0 to 7 of the message, which start in the cycle after the take) for that slot, or after a gap, may match that record instead of the current one. A grant in the take cycle itself comes before the message and must match the state before it, as before. In a copy of the testbench whose window was one cycle shorter, `bank_collisions` failed 7 record checks and `window_map` 1, so grants in cycle 7 do return the older state. Each case line gives the number of reads that matched the older record.

The `base_price` and `summary_pair` RAMs are built without read-first logic. The testbench fails (check `ram read-write`) in any cycle in which the engine is free, and so reads both, while either RAM is written, whether by its write enables or by a change of its contents.

### Runs

Testbench of 45d8aa1 on the RTL and model of 9330ea7, rated load 1,587 levels per side. The later commits of the testbench change only comments, and the short form of seed 1 was repeated on them with the same figures.

| Run | Result | Reads before the message of their grant | Cycles checked for a RAM read and write | `rated_load` overload, first insert failure per side |
|---|---|---|---|---|
| short form, seed 1, six levels | 15 passed, 0 failed | 3,426 | 652,500 | 83.9 and 87.4% |
| short form, seed 2, six levels | 15 passed, 0 failed | 3,411 | 663,364 | 84.8 and 85.5% |
| short form, seed 3, six levels | 15 passed, 0 failed | 3,504 | 658,008 | 84.6 and 83.7% |
| short form, seed 4, six levels | 15 passed, 0 failed | 3,435 | 672,663 | 86.6 and 84.1% |
| short form, seed 1, five levels | 15 passed, 0 failed | 3,514 | 664,786 | 83.9 and 87.4% |
| full form, seed 1, six levels (`make engine-full`, 9 minutes 37 seconds beside the short forms) | 15 passed, 0 failed | 39,504 | 11,107,774 | 85.6 and 87.1% |
| `make engine-successor` | 3 passed, 0 failed | | | |

| Case, short form, seeds 1 to 4 | Result | Figures |
|---|---|---|
| `rated_load` at 1,587 | pass | 0 insert failures, stash peak 3 or 4 at the load, 16 at the overload |
| `drain_rated_load` at 1,587 | pass | 0 insert failures, stash peak 4 to 6, 880 to 951 placements and 1,996 to 2,293 swaps, equal to the model's |
| `drain_load_70` at 1,434 | pass | 0 insert failures, stash peak 2 or 3, 455 to 493 placements and 787 to 894 swaps, equal to the model's |

In the full form `rated_load` churned 1,000,000 messages at 1,587 levels per side with no insert failure and a stash peak of 5. `drain_rated_load` ran 401,715 messages with no insert failure, a stash peak of 6, 29,766 placements and 69,787 swaps (85 cancelled), and `drain_load_70` ran 401,562 messages with no insert failure, a stash peak of 5, 14,992 placements and 26,897 swaps (45 cancelled), each equal to the model's. The eight rounds of `insert_fail_stale` failed their first insert at 1,735 to 1,787 levels.

`tests/engine/plant_faults.sh` gave `13 caught, 0 missed` on the RTL of 9330ea7, including two new faults:

| Fault | Case | Failed checks | First failure |
|---|---|---|---|
| held rows dropped in cycle 10 (`message_report` from `step[10]`) | `bank_collisions` | record 8 | `slot 48 granted after message 11405: expected ... seq 5008316481 ..., RTL ... seq 5008316480 ...` |
| base and summary writes moved from cycle 6 to cycle 11 | `random_mix` | ram read-write 201 | `base_price written in a cycle that reads slot 1 (written slot 0)` |

`make lint` gave 7 passed, 0 failed. Not run: the full form on other seeds or at five levels.

## Seen to fail

`insert_fail_stale` was run, short form, seed 1, on three copies of the engine RTL with one change each, built with `RTL_DIR` and `OBJ` pointing at the copy, first on the release 2.0 engine and again, with the same three changes and the same result, on the swapping drain (slot 43 there):

| Change in `book_engine.v` | Result |
|---|---|
| `op_fail` left out of `error_now`, so a failed insert sets no stale flag | FAIL: `slot 83 not stale after its insert failed`, `0 slots stale after one failed insert`, record compares |
| `stat_insert_fail` not incremented | FAIL: `stat_insert_fail: reads 0 after the first failed insert`, counter compares |
| a snapshot end clears `stale` without a rebuild | FAIL: `slot 83 not stale after a snapshot end without a begin`, record compares |

The new and changed checks were run on copies of the engine RTL with one fault each, planted and run by `tests/engine/plant_faults.sh` (short form, seed 1, six levels). The script copies the RTL to `build/engine_faults/`, changes one line with a fixed substitution, runs the case named below on the copy, and fails when the line is missing, the copy does not build, or the case passes or fails on another check. On the scratch 16-entry design (`RTL_SOURCE` and `MODEL_DIR` set to the copies) the first seven faults gave `7 caught, 0 missed`, and the last four, added afterwards for the handshake, header and end checks of the successor test, were caught on the branch's RTL, whose ports the 16-entry change leaves alone. On the branch's 8-entry RTL the first three faults and the next two successor faults were caught in the same way. The two stash-size faults were not run there, because their lines are those of the 16-entry RTL.

The figures below are those of the 16-entry run.

| Fault | Case | Failed checks | First failure |
|---|---|---|---|
| no cancel when message k clears the displaced level's slot (`swap_cleared` held at zero) | `bank_collisions` | drain state 14, placement 171, stash 40 | `placement: side 0 bank 0 index 392: expected empty (key 72de ...), RTL live (key 4043 ...)` after a `clear the displaced slot` round |
| drain victim counter held on a cancelled swap | `bank_collisions` | drain state 19, placement 171, stash 51, setup 1 | `drain state: side 0: expected drain pointer 9, drain victim 2, victim 1, RTL 9, 1, 1` |
| a bid swap records bank 0 as the bank the displaced level left | `bank_collisions` | stash 5, placement 202 | `stash: side 0 entry 0 (key 24f7): expected bank 1 as the bank it last left, RTL 0` |
| the message's stash search skips entry 15 of each side | `errors` | stash 70, placement 172, drain state 15 | `stash: side 1 entry 15: expected free key f790 ..., RTL valid key f790 ...` after its delete |
| the stash counts as full with 15 entries | `rated_load` | placement 128, stash 47, counter 37, drain state 18, record 2, changed 1 | `counter: stat_insert_fail expected 0, RTL 1` |
| the successor is never found | `make engine-successor` | 2 of 3 | `FAIL: successor of the tail taken into the cache` |
| `rd_valid` falls one beat early | `make engine-successor` | 3 of 6 | `FAIL: beat 6 of slot 9 missing` |
| `rd_valid` rises one beat late, so the header beat is not flagged | `make engine-successor` | all 3, with 6 handshake failures | `FAIL: first beat of slot 9 carries seq 000003f700000073, the last message had 0000000000000008` |
| `rd_valid` rises one cycle before the header beat | `make engine-successor` | all 3, with 6 handshake failures | `FAIL: rd_valid still high after 7 beats` |
| `msg_ready` tied low | `make engine-successor` | every message | `FAIL: message of type 3 not taken` |
| `rd_grant` tied low | `make engine-successor` | every read | `FAIL: read of slot 9 not granted` |

The testbench of 9ed86fb, before the repairs, was also run on the first fault: `bank_collisions` failed only its 5 setup checks (`could not craft 'write the target'`) and compared equal with the model in every other round, so the old rounds did not cover the cancel on a clear of the displaced slot.

Not run: the full form on other seeds or at five levels, `make engine-successor` at five levels (the test is written for six), and any run against the 16-entry model of the model's own branch, which had not reached 16 entries when these runs ended.
