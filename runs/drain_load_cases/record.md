# Drain and insert failure cases

Two engine testbench cases check the swapping drain at the rated load and the stale rule of a failed insert. Both compare the level tables, the stash, the counters and every builder read with the bit-exact model at each take, as the other engine cases do.

| Case | What it does | What it asserts |
|---|---|---|
| `drain_rated_load` | fills side 0 to 1,434 levels (70% of 2,048) over all 128 slots with side 1 thin, then holds it there with inserts, deletes and quantity updates (12,000 messages in the short form, 400,000 in the full form) | at least one displacement, placement and swap, and no insert failure |
| `insert_fail_stale` | rebuilds every slot, fills side 1 until an insert fails (at most 97% of the table), then updates and deletes a level of the failed slot, sends a lone snapshot end, brings the side down to 819 levels and rebuilds the slot with the failed level | `stat_insert_fail` reads 1 and the slot alone is stale after the failure, it stays stale through every message up to the snapshot end of its rebuild, then it is good, holds the level and the counter has not moved |

The drain's moves are counted from the RTL's stash and banks at each take (`probe_stash`, `probe_entry`, `probe_epoch`). A stashed key that is live in a bank at the next take was moved by the drain, since a message never inserts a key that it finds. The move counts as a swap when its target was live at the take before and as a placement otherwise. The stale flag is read from the RTL's `stale` register.

## Runs on the release 2.0 engine

Commit 937edef (release 2.0 engine with the beat stream read port of 4f8f6a0), six levels, short form, seed 1. The drain of this RTL only places, so `drain_rated_load` fails as intended:

```
  drain_rated_load: 13573 messages at 1434 levels, 370 displacements, stash peak 8, 775 insert failures, 99 placements, 0 swaps
  FAIL drain_rated_load, message 13573 (...), drain: no stash entry was swapped into a live candidate
  FAIL drain_rated_load, message 13573 (...), rated load: 775 inserts failed at the rated load of 1434 levels per side
case drain_rated_load: FAIL, 13573 messages, 164951 cycles, 13701 reads, ..., failed checks: drain 1, rated load 1
```

`insert_fail_stale` passes: the first insert failed at 1,382 levels on side 1 (slot 83), and the slot was rebuilt with 9 levels. The whole short form gave `13 passed, 1 failed`.

## Seen to fail

`insert_fail_stale` was run, short form, seed 1, on three copies of the engine RTL with one change each, built with `RTL_DIR` and `OBJ` pointing at the copy:

| Change in `book_engine.v` | Result |
|---|---|
| `op_fail` left out of `error_now`, so a failed insert sets no stale flag | FAIL: `slot 83 not stale after its insert failed`, `0 slots stale after one failed insert`, record compares |
| `stat_insert_fail` not incremented | FAIL: `stat_insert_fail: reads 0 after the first failed insert`, counter compares |
| a snapshot end clears `stale` without a rebuild | FAIL: `slot 83 not stale after a snapshot end without a begin`, record compares |
