# Builder latency

The *Latency* table of the snapshot builder's interface page assumed an engine that granted in the cycle of the builder's `rd_req`, read in 5 cycles and reported a change in cycle 7 of its message. The card registers the request inside the engine, puts one register on the change report, the grant and the record, and the engine reads in 6 cycles and reports in cycle 8. The table was measured again on the card as built.

## Method

An Icarus 13.0 testbench instantiated `card` at commit e0c634f, with the clocks of the four-state check (book_clk at 90 MHz). It forced level sets onto the engines' message inputs behind the skid buffers and two mask writes onto the builder's register port, port 0 subscribing slot 0 and port 1 slot 128 (later also slot 1). Every level set updates the quantity at one price, so each one changes the slot's published row. Signals were sampled in the middle of each book_clk cycle. The run is deterministic and takes about 7 seconds per level count. The testbench is not in the repository.

The top-level testbench's case `latency_idle` was then run with three signals of `card` made readable to it (`engine_changed_valid`, `engine_changed_slot`, `out_commit`) and a count of book cycles from the change report of the frame's first update to each port's commit. That copy of the testbench is not in the repository either.

## Results

Cycles from the engine's `changed_valid`, at six levels. The take of the reporting message is cycle -9 in every case.

| Step | Idle engine | Back to back | Next message taken in cycle 12 | In cycle 13 | Same engine read first | Other engine read first |
|---|---|---|---|---|---|---|
| `changed_valid` at the builder, update staged | 1 | 1 | 1 | 1 | 1 | 1, staged 2 |
| dirty word written, word chosen | 2 | 2 | 2 | 2 | 2, chosen 11 | 3, chosen 23 |
| chosen word read | 3 | 3 | 3 | 3 | 12 | 24 |
| record chosen | 4 | 4 | 4 | 4 | 13 | 25 |
| `rd_req` | 5 | 5 | 5 | 5 | 17 | 29 |
| request registered in the engine | 6 | 6 | 6 | 6 | 18 | 30 |
| frame start, header written | 5, 6 | 5, 6 | 5, 6 | 5, 6 | 14, 15 | 26, 27 |
| `rd_grant` at the engine | 6 | 15 | 16 | 17 | 27 | 39 |
| `rd_grant` at the builder | 7 | 16 | 17 | 18 | 28 | 40 |
| `rd_valid` at the engine | 12 | 21 | 22 | 23 | 33 | 45 |
| `rd_valid` at the builder | 13 | 22 | 23 | 24 | 34 | 46 |
| record words | 14 to 20 | 23 to 29 | 24 to 30 | 25 to 31 | 35 to 41 | 47 to 53 |
| `tx_commit` | 20 | 29 | 30 | 31 | 41 | 53 |

With the next message taken in cycle 14 or 15 of the reporting message the commit came in cycle 20, as with an idle engine. In cycle 14 the grant and the take of that message fell in the same cycle, and the message, offered in that cycle, was taken in it. Every trial had exactly one engine grant per record read, so the request that the builder holds one cycle longer was not granted twice. At five levels each commit came one cycle earlier (19, 28, 29, 30, 40 and 52). The late requests of the last two cases were raised one cycle earlier too, because the record before them is one word shorter, and they still met the same grants. Every other step came in the same cycle as at six levels.

In the same engine case, slot 0 was changed in one message and slot 1 in the next, both back to back. The builder chose slot 1's word only after slot 0's record arrived and raised the request when that record was almost written out, so the request reached the engine 3 cycles after the engine's next grant cycle. In the other engine case, engines 0 and 1 reported in the same cycle, and engine 1's record waited for engine 0's.

In `latency_idle`, full form, seeds 1 to 20 at six levels, each of the 1,600 commits (40 trials, two ports) came 20 or 29 cycles after the change report: 380 at 20 cycles, with 595.5 to 613.4 ns from the pins to the pins, and 1,220 at 29 cycles, with 694.6 to 713.2 ns. The worst trial of seed 1, 709.8 ns, is a 29-cycle trial and equals the figure of the release run. At five levels, seed 1, the counts were 19 and 28 cycles, worst 702.2 ns.

The *Specification*'s budget gives the engine 12 cycles from the take and the read slot, record read, frame write and commit 27 more, 39 cycles from the take in all. The six cases took 29, 38, 39, 40, 50 and 62 cycles from the take, so the idle engine, back to back and a next message in cycle 12 are within the budget, and a next message in cycle 13 and the two late requests exceed it by 1, 11 and 23 cycles. The specification now says that the builder's row counts from the end of the engine's 12 cycles.

## Seen to fail

With the top-level check's limit set to 28 cycles instead of 31, `latency_idle`, short form, seed 1, failed with 12 failed checks (`0 passed, 1 failed`). The testbench's own limits failed twice while it was written, once at 29 cycles for a next message taken in cycle 12 (30 measured) and once at 41 cycles for the other engine case (53 measured).

## Not checked

Only engines 0 and 1 and only level sets were driven. A change during a transmit flush, a mask write or a `changed_all` sweep, a port with a frame queued or being sent, and more than two subscribed slots were not run.

## Check in the top-level testbench

`latency_idle` now counts book cycles from the engine's `changed_valid` for the frame's first update to each port's `tx_commit`, through three signals of `card` made readable in `probes.vlt`, and fails a trial above the budget, 24 cycles plus the level count (30 at six levels). In the full form at seeds 1 and 2 the most was 29 of 30 cycles in 40 trials, worst latency 709.8 and 712.0 ns. In the short form at five levels, seed 1, it was 28 of 29. With the budget lowered by two cycles the short form at seed 1 failed every 29-cycle trial (`trial 0: port 0 committed 29 book cycles after the change report, budget 28`). A build without the probes fails the check rather than skipping it.
