# Builder latency cases

Two top-level cases check the *Latency* budget where the builder is known to be slow. Each trial counts book cycles from the engine's `changed_valid` for the frame's first update to each port's `tx_commit`, through the probes of `latency_idle`, and fails a port above 30 cycles at six levels (the engine's 12 cycles and the builder's 27 from the take, with the report 9 cycles after the take). It also measures the time from the last FCS bit at the feed pins to the first destination address bit on each output port and fails it above 1 us.

| Case | Trial |
|---|---|
| `builder_latency_two_engines` | port 0 subscribes two instruments of channel 0 (engines 0 and 1), port 1 two of channel 1 (engines 2 and 3); one update is sent on each channel, timed so that the two engines report in the same cycle |
| `builder_latency_next_message` | both ports subscribe one instrument of engine 0; a packet carries its update, then heartbeats, then four updates of another instrument of engine 0, so that the engine takes the next message in cycle 13 of the reporting one and the rest back to back |

A send starts on the next edge of its receive clock, so the first case steers the offset between the channels by the report difference of the trial before and needs at least a third of its trials in one cycle. The second steers the heartbeat count by the spacing of the two reports, and its full form also runs the next message in cycles 11, 12, 14 and 15. The engine takes a message in the cycle before its cycle 0, so a next message in cycle 13 is taken 14 cycles after the reporting one.

## Run on the release 2.0 RTL

Commit 7800451 (RTL of release 2.0), six levels, `Vcard --short` and `--full`, seeds 1 to 3. Both cases fail in both forms at every seed.

```
case builder_latency_two_engines (short, seed 1)
  [   216.18 us] FAIL trial 0: port 1 committed 35 book cycles after the change report, budget 30 (Latency)
case builder_latency_two_engines: FAIL, 1420 checks, 12 failed, 595.3 us simulated
case builder_latency_next_message (short, seed 1)
  [   248.11 us] FAIL trial 1: port 0 committed 31 book cycles after the change report, budget 30 (Latency)
case builder_latency_next_message: FAIL, 1127 checks, 18 failed, 583.3 us simulated
```

Full form, seeds 1 to 3, cycles from the change report to the commit on every trial of that kind:

| Trial | Port | Trials | Cycles | Pins to pins |
|---|---|---|---|---|
| both reports in one cycle | 0 | 75 | 20 | 596.4 to 612.5 ns |
| both reports in one cycle | 1 | 75 | 35 | 762.4 to 778.3 ns |
| channel 1 reported one cycle first | 0 | 21 | 34 | 753.0 to 766.1 ns |
| channel 0 reported one cycle first | 1 | 21 | 34 | 753.0 to 765.7 ns |
| next message in cycle 11 (back to back) | both | 12 | 29 | 700.3 to 712.0 ns |
| next message in cycle 12 | both | 15 | 30 | 708.1 to 722.5 ns |
| next message in cycle 13 | both | 69 | 31 | 717.1 to 733.7 ns |
| next message in cycle 14 or 15 | both | 24 | 20 | 597.4 to 609.4 ns |

The port whose record is read second misses the budget by 4 or 5 cycles, and a next message in cycle 13 misses it by one, as the record *Builder latency* found for the second. Every trial met the 1 us limit, worst 778.3 ns. Of the two-engine trials, 23 to 27 of 40 reported in one cycle, and a trial whose frame queued behind a heartbeat reported 33 to 48 cycles apart and met the budget on both ports. The next-message case reached cycle 13 in 23 of its 24 aimed trials at each seed, the first trial of each seed landing in cycle 12.

## Run on the beat stream builder

Commit 4f8f6a0 sends the record to the builder as 128-bit beats and raises the builder's next request a fixed number of cycles after its last grant. Merged into the head of the cases, both cases pass in both forms at seeds 1 to 3, and the whole top-level testbench passes in the short form at seed 1 (`41 passed, 0 failed`).

| Trial | Port | Release 2.0 | 4f8f6a0 | Pins to pins at 4f8f6a0 |
|---|---|---|---|---|
| both reports in one cycle, port read first | 0 | 20 | 18 | 573.1 to 589.7 ns |
| both reports in one cycle, port read second | 1 | 35 | 29 | 696.9 to 709.1 ns |
| reports one cycle apart, later port | either | 34 | 28 | 689.6 to 702.2 ns |
| next message in cycle 11 (back to back) | both | 29 | 27 | 673.6 to 688.0 ns |
| next message in cycle 12 | both | 30 | 28 | 686.4 to 699.7 ns |
| next message in cycle 13 | both | 31 | 29 | 696.8 to 713.1 ns |
| next message in cycle 14 or 15 | both | 20 | 18 | 575.9 to 590.2 ns |

The largest count is 29 of the 30 cycles, so the budget now holds with one cycle to spare in these trials. Of the two-engine trials, 26 to 36 of 40 reported in one cycle.

## Run on the held record

Commit a270714 makes the engine hold the record it read last and read ahead the slot of its last change report in a free cycle. Merged with the later drain commits at bfe6bd5, both cases pass in both forms at seeds 1 to 3, and the whole top-level testbench passes in the short form at seed 1 (`42 passed, 0 failed`).

| Trial | Port | 4f8f6a0 | a270714 |
|---|---|---|---|
| both reports in one cycle, port read first | 0 | 18 | 18 |
| both reports in one cycle, port read second | 1 | 29 | 29 |
| reports one cycle apart, later port | either | 28 | 28 |
| next message in cycles 11 to 15 | both | 18 to 29 | 18 |

The next-message case now commits 18 cycles after the report whatever the spacing (573.5 to 589.2 ns), while the two-engine case is unchanged, 29 of 30 cycles and at most 709.1 ns. The short forms at 6d4cad9, after the later builder and drain commits, gave the same counts, and the top-level short form again `42 passed, 0 failed`.

## Not checked

Only level sets on instruments already populated are sent, engines 0 to 3 each hold the reported slot at a fixed position, and both outputs are idle. The 1 us check was not seen to fail in these cases, because no trial came near it; it is the check of `latency_idle`.
