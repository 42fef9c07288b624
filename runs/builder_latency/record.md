# Builder latency

The *Latency* budget gives the builder's row 27 book cycles after the
engine's 12, so a one-record frame on an idle port is due 39 cycles after the
take of the message that changed it (38 at five levels). Release 2.0 missed
this when the engine took its next message in cycle 13 of the reporting one,
when a second change of the same engine was read after a first, and when a
change was read after another engine's change of the same cycle. The
earlier form of this record measured those cases with a testbench that was
not kept. This record measures them again with a bench in the repository,
on release 2.0 and on the changed read path.

## Cause

Three things added up. The engine granted a read only in a cycle in which it
was free to start a message, so a request that reached it one cycle after
its cycle 11 waited 12 cycles. The builder loaded a record whole, 7 cycles
after the grant, and wrote it out in the following 7 cycles. It chose the
next record only after the last one had arrived and raised the request only
when the record store was almost empty, so a second request usually missed
the engine's next free cycle and waited 12 more.

## Fix

The engine now sends the record as `1 + LEVELS` beats of 128 bits, header
first and then two levels a beat in the layout of the publication's level
words, from 4 cycles after the grant. Two price adders serve every beat. The
builder writes each beat into its ports in the cycle after it arrives, looks
for the next record as soon as a read is granted, and raises the next
request `LEVELS` cycles after the last grant, once that grant's first beat
has arrived. The engine keeps the rows it read as a held record, drops them
when a message for their slot or a gap is taken, and reads the slot of each
change report ahead in its next free cycle. A request for the held slot is
granted at once, in any cycle of a message.

## Method

`make builder-latency` (`tests/builder/tb_builder_latency.v`, Icarus 13.0)
runs the card with level sets forced onto the message inputs of engines 0 and
1 behind their skid buffers, and with mask writes forced onto the builder's
register port: port 0 subscribes slot 0 of engine 0, port 1 slot 1 of engine
0 and slot 0 of engine 1. Each case sends its messages on an idle card and
counts book cycles from the take of the reporting message to the watched
port's `tx_commit`, sampled in the middle of each cycle. A case fails above
33 + `LEVELS` cycles. The cases are those of the earlier record, the other
engine taking its next message in cycles 11 to 24 of its reporting one, and
the other engine taking a second message for the same slot in cycles 12 to
24. Messages after the named ones go to slot 5 back to back. The release 2.0
figures come from the same bench with `RTL_DIR` pointing at the RTL of commit
7800451. Each level count takes about 40 seconds.

## Results

Cycles from the take to the commit. The budget is 39 at six levels and 38 at
five.

| Case | Release 2.0, 6 | Now, 6 | Release 2.0, 5 | Now, 5 |
|---|---|---|---|---|
| idle engine | 29 | 27 | 28 | 26 |
| back to back | 38 | 27 | 37 | 26 |
| next message taken in cycle 12 | 39 | 27 | 38 | 26 |
| next message taken in cycle 13 | 40 | 27 | 39 | 26 |
| next message taken in cycle 14 or 15 | 29 | 27 | 28 | 26 |
| same engine read first | 50 | 27 | 49 | 26 |
| other engine read first, both idle | 44 | 38 | 42 | 37 |
| other engine read first, its next message in cycle 11 to 16 | 50 to 55 | 38 | 42 to 53 | 37 |
| other engine read first, its next message in cycle 17 to 24 | 44 to 51 | 38 | 43 to 50 | 37 |
| other engine read first, same slot again in cycle 12 or 13 | 51, 52 | 38 | 50, 51 | 37 |
| other engine read first, same slot again in cycle 14 | 53 | 39 | 52 | 38 |
| other engine read first, same slot again in cycle 15 to 24 | 44 to 55 | 40 to 49 | 42 to 53 | 39 to 48 |

The steps of the six-level cases, in cycles from the take:

| Case | Change report | `rd_req` | Grant at the engine | First beat at the builder | Commit |
|---|---|---|---|---|---|
| idle engine, release 2.0 | 9 | 14 | 15 | 22 (`rd_valid`) | 29 |
| back to back, release 2.0 | 9 | 14 | 24 | 31 (`rd_valid`) | 38 |
| same engine read first, release 2.0 | 9 | 26 | 36 | 43 (`rd_valid`) | 50 |
| any single change, now | 9 | 14 | 15 | 20 | 27 |
| same engine read first, now | 9 | 14 | 15 | 20 | 27 |
| other engine read first, now | 9 | 25 | 26 | 31 | 38 |

The six-level run ends with `25 passed, 10 failed` and the five-level run
with the same counts. The failures are the other engine taking a second
message for the same slot in cycles 15 to 24 of its reporting message, by 1
to 10 cycles. That message drops the held record before the builder's
request arrives in cycle 26, and the engine reads the slot again only in its
cycle 11. The frame then carries the second message too and is committed 24
cycles after its take, but the first message's row runs over. On release
2.0 the bench ends with 5 passed, 30 failed at six levels.

The single-change figures match the earlier record (29, 38, 39 and 40 at six
levels, 50 for the same engine). Its other-engine case, 62 cycles, is not
reproduced. In this bench both engines are idle around the change, and the
release gives 44.

## Top-level testbench

The case `latency_idle` counts book cycles from the change report to the
commit and fails above 24 + `LEVELS`. The cases `builder_latency_two_engines`
and `builder_latency_next_message` (run record *Builder latency cases*) do
the same for two engines reporting in one cycle and for a next message in
cycle 13. On the head of branch `record` (the read path of this record, with
the top-level cases and the new drain merged in), short form, seed 1, six
levels, the top-level testbench ended with `42 passed, 0 failed`:

| Case | Trials | Most cycles, report to commit | Worst, pins to pins |
|---|---|---|---|
| `latency_idle` | 12 | 27 of 30 (6 trials at 18, 6 at 27) | 685.8 ns |
| `builder_latency_two_engines` | 12 | 29 of 30 (port read second) | 707.3 ns |
| `builder_latency_next_message` | 10 | 18 of 30 | 589.5 ns |

At five levels, short form, seed 1, `latency_idle` gave at most 26 of 29
cycles and 677.7 ns, and `builder_latency_two_engines` 28 of 29 cycles and
692.5 ns. The other cases were not run at five levels.

The 27-cycle trials of `latency_idle` are those in which the next message of
the feed frame updates the same instrument back to back, so the held record
is dropped and the read waits for that message's cycle 11. On release 2.0
the same case gave 29 of 30 cycles and 709.8 ns in the release run, and the
two new cases failed with 35 and 31 cycles.

## Seen to fail

On the RTL of release 2.0 the bench fails 30 of its 35 cases at six levels,
among them a next message in cycle 13 (40 cycles) and the same engine case
(50). With `PLUSARGS=+budget=26` on the final RTL it fails all 35. The first
version of the bench noted each take one cycle late, after the engine had
dropped `msg_ready`, and offered every message twice, which showed up as a
change report 3 cycles before its take. It now notes the take at the rising
edge.

The engine testbench checks every record against the model at its grant.
With the held record dropped only by a gap, not by a message for its slot,
its short form failed 10 of 12 cases with records that showed the state
before the last message.

## Not checked

Only engines 0 and 1, level sets and one slot per port were driven, with
both output ports idle. A change during a transmit flush, a mask write or a
`changed_all` sweep, a port with a frame queued and more than two
subscribed slots were not run. The two-engine cases put the second read on
engine 1 only. A read ahead that the builder never asks for, for a slot that
no port subscribes, holds the engine's read slot off for 2 cycles and is not
counted anywhere.
