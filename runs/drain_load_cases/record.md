# Drain and insert failure cases

Two engine testbench cases check the swapping drain at the rated load and the stale rule of a failed insert. Both compare the level tables, the stash, the counters and every builder read with the bit-exact model at each take, as the other engine cases do.

| Case | What it does | What it asserts |
|---|---|---|
| `drain_rated_load` | fills side 0 to 1,434 levels (70% of 2,048) over all 128 slots with side 1 thin, then holds it there with inserts, deletes and quantity updates (12,000 messages in the short form, 400,000 in the full form) | at least one displacement, placement and swap, and no insert failure |
| `insert_fail_stale` | rebuilds every slot, then in each round (one in the short form, eight in the full form) fills side 1 until an insert fails (at most 97% of the table), updates and deletes a level of the failed slot, sends a lone snapshot end, brings the side down to 819 levels and rebuilds the slot with the failed level | `stat_insert_fail` reads 1 and the slot alone is stale after the failure, it stays stale through every message up to the snapshot end of its rebuild, then it is good, holds the level and the counter has not moved |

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
## Seen to fail

`insert_fail_stale` was run, short form, seed 1, on three copies of the engine RTL with one change each, built with `RTL_DIR` and `OBJ` pointing at the copy, first on the release 2.0 engine and again, with the same three changes and the same result, on the swapping drain (slot 43 there):

| Change in `book_engine.v` | Result |
|---|---|
| `op_fail` left out of `error_now`, so a failed insert sets no stale flag | FAIL: `slot 83 not stale after its insert failed`, `0 slots stale after one failed insert`, record compares |
| `stat_insert_fail` not incremented | FAIL: `stat_insert_fail: reads 0 after the first failed insert`, counter compares |
| a snapshot end clears `stale` without a rebuild | FAIL: `slot 83 not stale after a snapshot end without a begin`, record compares |
