# Builder latency

The *Latency* budget gives the builder's row 27 book cycles after the
engine's 12, so a one-record frame on an idle port is due 39 cycles after the
take of the message that changed it (38 at five levels). Release 2.0 missed
this when the engine took its next message in cycle 13 of the reporting one,
when a second change of the same engine was read after a first, and when a
change was read after another engine's change of the same cycle. This record
measures those cases with a bench in the repository, on release 2.0, on the
first form of the changed read path and on the present one.

## Cause

Three things added up in release 2.0. The engine granted a read only in a
cycle in which it was free to start a message, so a request that reached it
one cycle after its cycle 11 waited 12 cycles. The builder loaded a record
whole, 7 cycles after the grant, and wrote it out in the following 7 cycles.
It chose the next record only after the last one had arrived and raised the
request only when the record store was almost empty, so a second request
usually missed the engine's next free cycle and waited 12 more.

The first form of the fix (commit d33453f) left one case over the budget.
Engines 0 and 1 report in the same cycle, engine 0 is read first, and engine
1 takes another message for the same slot before the builder's request
arrives. That message dropped the held record at its take, and the request
waited for its cycle 11. The request itself came 3 cycles later than the
spacing allows, because the dirty sets passed the grant's clear to the picker
as an updated word, and the picker made an empty pass over the word it had
just emptied.

## Fix

The engine sends the record as `1 + LEVELS` beats of 128 bits, header first,
from 4 cycles after the grant, and the builder writes each beat in the cycle
after it arrives. The engine keeps the rows it read as a held record, reads
the slot of each change report ahead in its next free cycle, and grants a
request for the held slot at once, in any cycle of a message.

A message for the held slot, or a gap, now drops the held record in its cycle
8, the cycle of its change report, instead of at its take. A grant in cycles
0 to 7 of that message shows the state before it. That is still the state
after a whole number of messages, no read can return the later state before
the drop, and the change report after the grant makes the slot dirty again,
so the later state goes out in the next frame. The *Specification* states the
rule in *Builder read slots*. The dirty sets no longer count a clear as an
updated word, which brings engine 1's request forward from cycle 25 to 22
after the take.

## Method

`make builder-latency` (`tests/builder/tb_builder_latency.v`, Icarus 13.0)
runs the card with level sets forced onto the message inputs of engines 0 and
1 behind their skid buffers, and with mask writes forced onto the builder's
register port: port 0 subscribes slot 0 of engine 0, port 1 slot 1 of engine
0 and slot 0 of engine 1. Each latency case counts book cycles from the take
of the reporting message to the watched port's `tx_commit` and fails above
33 + `LEVELS`. The cases are those of the earlier record, the other engine
taking its next message in cycles 12 to 24 of its reporting one, and the
other engine taking a second message for the same slot back to back and in
cycles 12 to 24. The reset cases and the read protocol check are described
below. Each level count takes about 4 minutes.

## Results

Cycles from the take to the commit. The budget is 39 at six levels and 38 at
five. Release 2.0 is commit 7800451, run through `RTL_DIR`. The first form of
the fix is commit d33453f at six levels and commit 7b4d913 at five (the same
RTL), the present form commit 2960c60 (RTL of commit 7b79d06).

| Case | Release 2.0, 6 | First form, 6 | Now, 6 | Release 2.0, 5 | First form, 5 | Now, 5 |
|---|---|---|---|---|---|---|
| idle engine | 29 | 27 | 27 | 28 | 26 | 26 |
| back to back | 38 | 27 | 27 | 37 | 26 | 26 |
| next message taken in cycle 12 | 39 | 27 | 27 | 38 | 26 | 26 |
| next message taken in cycle 13 | 40 | 27 | 27 | 39 | 26 | 26 |
| next message taken in cycle 14 or 15 | 29 | 27 | 27 | 28 | 26 | 26 |
| same engine read first | 50 | 27 | 27 | 49 | 26 | 26 |
| other engine read first, both idle | 44 | 38 | 35 | 42 | 37 | 33 |
| other engine read first, its next message in cycle 12 to 24 | 44 to 55 | 38 | 35 | 42 to 53 | 37 | 33 |
| other engine read first, same slot again back to back | 50 | not run | 36 | not run | not run | 35 |
| other engine read first, same slot again in cycle 12 or 13 | 51, 52 | 38 | 37, 38 | 50, 51 | 37 | 36, 33 |
| other engine read first, same slot again in cycle 14 | 53 | 39 | 35 | 52 | 38 | 33 |
| other engine read first, same slot again in cycle 15 to 24 | 44 to 55 | 40 to 49 | 35 | 42 to 53 | 39 to 48 | 33 |

The steps of the six-level two-engine cases, in cycles from the take:

| Case | Change report | `rd_req` | Grant at the engine | First beat at the builder | Commit |
|---|---|---|---|---|---|
| other engine read first, first form | 9 | 25 | 26 | 31 | 38 |
| other engine read first, now | 9 | 22 | 23 | 28 | 35 |
| same slot again in cycle 13, now | 9 | 22 | 26 | 31 | 38 |
| same slot again in cycle 14, now | 9 | 22 | 23 | 28 | 35 |

In the cycle 12 and 13 cases the later message reaches its cycle 8 before the
request and drops the held record, so the grant waits for its cycle 11 and
the record carries that message too. From cycle 14 on the request is granted
from the held record.

The six-level run ends with `195 passed, 0 failed`, and so does the
five-level run. The 36 latency cases pass at both level counts, against 25
passed and 10 failed at both counts for the first form.

## Resets and read protocol

Each flush case forces the transmit reset of output port 1 for 24 transmit
cycles at a chosen half book cycle after the take of a change of engine 1,
slot 0. The flush reaches the builder from 3 cycles before the builder sees
the grant to 13 cycles after it, so it lands on the grant, before the first
beat, on every beat and after the commit. The case passes when port 1 reads
slots 1 and 128 again and commits after the flush, and, in the second sweep
where port 0 also subscribes slot 128, when port 0 commits the record. A
latency case after each flush checks that engine 1 still grants (27 cycles at
six levels, 26 at five, in all 64 runs).

Each book reset case forces the book-domain reset request for 20 cycles at a
chosen cycle after the take of the same change. Engine 1 enters reset from
before its grant to 12 cycles after it, so the reset meets the grant, the
gap before the first beat, every beat and the time after the last. The case
passes when no read protocol error is seen. The masks are then written
again, and a change of engine 1 must be committed within the budget (27
cycles at six levels and 26 at five in all 15 runs).

A monitor checks over every case that each engine grant answers the
builder's open request for that engine and slot once, that at most one
engine sends beats in a cycle, that the first beat comes 4 cycles after its
grant, that every record has `1 + LEVELS` beats and that every grant seen by
the builder is followed by the capture of its record. It starts again at
each book reset. At six levels it saw 406 grants and 401 records with no
error, the 5 records missing being those whose grant a reset overtook.

## Top-level testbench

The case `latency_idle` counts book cycles from the change report to the
commit and fails above 24 + `LEVELS`. The cases `builder_latency_two_engines`
and `builder_latency_next_message` do the same for two engines reporting in
one cycle and for a next message in cycle 13. `make top-short` (seed 1, six
levels) ended with `42 passed, 0 failed` on both forms.

| Case | Most cycles, first form | Worst, first form | Most cycles, now | Worst, now |
|---|---|---|---|---|
| `latency_idle` | 27 of 30 | 685.8 ns | 18 of 30 | 589.0 ns |
| `builder_latency_two_engines` | 29 of 30 | 707.3 ns | 26 of 30 | 674.3 ns |
| `builder_latency_next_message` | 18 of 30 | 589.5 ns | 18 of 30 | 589.5 ns |

The 27-cycle trials of `latency_idle` in the first form were those in which
the next message of the feed frame updated the same instrument back to back.
The held record now survives that message's take, so every trial takes 18
cycles. At five levels `make top-short LEVELS=5` also ended with `42 passed,
0 failed`, with at most 17 of 29 cycles and 578.4 ns in `latency_idle`, 24 of
29 and 655.9 ns in `builder_latency_two_engines`, and 17 of 29 and 573.5 ns
in `builder_latency_next_message`. The three cases in the full form (seed 1,
six levels, 40 trials each) passed with at most 18, 26 and 18 cycles and
589.1, 677.4 and 588.7 ns. The short form at seed 2 ended with `42 passed,
0 failed` and the same 18, 26 and 18 cycles. `make top-full` (seed 1, six
levels) ended with `42 passed, 0 failed`, its order checker included.

## Seen to fail

On the RTL of release 2.0 the 35 latency cases of the first bench gave 5
passed and 30 failed at six levels, and the same counts at five. The five
that pass there (idle engine, back to back, next message in cycles 12, 14 and
15) fail with `PLUSARGS=+budget=26`, which fails every latency case on the
present RTL. Five faults planted in copies of the present RTL:

| Planted fault | Result |
|---|---|
| held record dropped at the take again | 28 passed, 7 failed, same slot again in cycles 15 to 21, 40 to 46 cycles |
| clear counted as an updated word again | 34 passed, 2 failed, same slot again in cycles 15 and 16, 40 and 41 cycles |
| builder captures a record only while a port takes it | the first flush case (flush 3 cycles before the grant, port 1 the only taker) fails, the builder stays stuck, and the 13 flush cases and 13 latency cases after it fail too (run stopped there) |
| engine grants from the held rows while a record streams | 164 passed, 1 failed, read protocol: 666 grants, 334 records, grants the builder did not ask for |
| builder keeps its record flag through a book reset | 57 passed, 10 failed, the builder stays stuck from the reset 3 cycles after the grant on, no commit after any later reset |

The first ran on the 35 latency cases of the first bench, the second on the
36 of the second, the next two on the bench with the flush cases and the
last on the reset cases alone. The bench with the flush cases gave 133
passed and 32 failed on release 2.0 at six levels: 31 of the 36 latency
cases and the read protocol check, whose records there are not
`1 + LEVELS` beats. All its flush cases passed.

The engine testbench checks every record against the model at its grant. Unchanged, it rejects the new rule (`make engine-short`,
12 of 14 cases fail with records that show the state before the message in
progress). With its check widened to also accept the state before the
message for a grant in cycles 0 to 7 of a message for the slot or of a gap,
the short form passed 12 of 14 at six and at five levels, the two misses
being the known setup failures of `rated_load` and `bank_collisions`. With
the drop moved two cycles later, to cycle 10, the widened check failed
`random_mix` and `bank_collisions` on record mismatches. The widened check
is not in this branch.

## Not checked

Only engines 0 and 1, level sets and at most three subscribed slots were
driven, with the output ports idle at each change. A change during a mask
write or a `changed_all` sweep and a port with a frame queued were not run
in this bench, and no request was placed in the first cycle after a reset.
The two-engine cases put the second read on engine 1 only. The flush was
placed by a transmit reset of one output port, never of both at once. A read
ahead that the builder never asks for holds the engine's read slot off for 2
cycles and is not counted anywhere. The top-level full form was run at six
levels and seed 1 only.
