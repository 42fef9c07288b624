# Gray crossings across resets

A Gray pointer crosses between clocks safely only if its source register
changes by at most one bit per source clock. At release 1.0 a reset of
either side of a frame FIFO zeroed its Gray pointers in one cycle, so a
pointer such as 0000000011 fell to zero with two bits changing at once while
the other side could still sample it. The output port's length queue did
the same with its 5-bit pointers. Only the order of the reset request and
the sampled pointer kept the transmit side from taking a torn value, and no
proof covered it.

## Fix

Each side of a frame FIFO now steps its own Gray pointers back to zero one
bit per cycle (clearing the lowest set bit), and only while the other side is
known to hold: while it answers the other side's reset request, or while its
own request has been answered. A side ends its request or answer only once
its pointers are zero, and a request rises only once the answer to the
previous request has fallen, with a reset in between kept as pending. The
binary pointers return to zero in the same clear. The output port's length
queue pointers step back with the FIFO, which waits for them through its new
`wr_cleared` and `rd_cleared` inputs. The feed ports tie both inputs high.
`time_gray` keeps its jump to zero on a time base reset, because that reset
is shared by every destination domain (*Clock and reset plan*, *Gray-coded
crossings*). It is not in the proof.

## Proof

`make gray-proof` elaborates the card, checks that every `frame_fifo` and
`output_port` instance has the proven configuration, and runs two SymbiYosys
tasks with `abc pdr`, both clocks free and both resets free at every step.
The property sits in `sync_bits` and asserts that the input changes by at
most one bit per step of the global clock. The FIFO's RAM is cut free and
the output port's MAC is left as a free black box. Each task must report
PASS within its 900 s limit.

The same proof was run on the release 1.0 design, checked out with
`git worktree add /tmp/gray-r10 01c5248` and removed afterwards, by
`OUT=build/gray_proof_r10 RTL_DIR=/tmp/gray-r10/rtl scripts/gray_proof.sh`.
That takes `frame_fifo.v`, `output_port.v` and `output_mac.v` from the
release and the synchronizer with its check from this commit. The release's
`sync_bits.v` is the same module without the check.

```
[build/gray_proof_r10/run_feed] summary:   failed assertion frame_fifo.publish_gray_sync.one_bit_step at sync_bits.v:41.13-41.73 step 31
[build/gray_proof_r10/run_output] summary:   failed assertion output_port.fifo.publish_gray_sync.one_bit_step at sync_bits.v:41.13-41.73 step 34
[build/gray_proof_r10/run_output] summary:   failed assertion output_port.queue_write_sync.one_bit_step at sync_bits.v:41.13-41.73 step 34
```

The two counterexamples are:

| Task | Pointer | Reset | Change in one source cycle |
|---|---|---|---|
| `feed` | published commit pointer (`publish_gray`, rx_clk side) | receive-domain reset (`wr_reset`) after two words were committed | 0000000011 to 0000000000, bits 1 and 0 |
| `output` | published commit pointer of the transmit FIFO (book_clk side) | transmit-domain reset: the book side zeroes its pointers in the cycle it answers the transmit side's request | 0000000011 to 0000000000, bits 1 and 0 |
| `output` | length queue write pointer (`queue_write_gray`, book_clk side) | the same transmit-domain reset, after four frame commits | 00110 to 00000, bits 2 and 1 |

A book-domain reset zeroes the same two book_clk pointers through the FIFO's
hold, which is the case that the design review describes. The solver found
the transmit-domain case first.

Results:

| Run | `feed` | `output` | Instance check |
|---|---|---|---|
| release 1.0 (01c5248) | FAIL at step 31, 1 s | FAIL at step 34, 1 s | 8 instances proven configuration |
| this commit | PASS, 86 s | PASS, 90 s | 8 instances proven configuration |
| this commit, every register without an initial value free at the start | PASS, 126 s | PASS, 160 s | not run |

The last row was run before `setundef -zero -init` was added to the script,
so the proof also holds from any start state of the uninitialized registers.
With that start the release design fails already in step 1, because its
pointers are zeroed in the first hold, so the committed proof starts from
the configuration state in which these registers are zero.

Two runs show that the target cannot pass by mistake. A first version of the
script counted `$assert` cells, which this Yosys names `$check`, and failed
every task with `selection contains 0 elements instead of the asserted 6`.
A copy of the job with a 5 s limit ended `DONE (TIMEOUT, rc=8)`, and the
script passes only on a status of PASS.

## Timing

Out of context in the registered wrappers, port clocks at 167 MHz and the
book_clk side at 120 MHz, with the commands of `scripts/ooc_all.sh`. Before
is commit 03f40a6, whose port RTL equals release 1.0. Routed MHz:

| Unit, clock | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| feed port, rx_clk | 202.96 | 202.59 | 192.20 | 202.18 |
| feed port, tx_clk | 202.02 | 192.57 | 220.70 | 198.73 |
| feed port, book_clk | 190.66 | 185.12 | 187.23 | 189.25 |
| output port, tx_clk | 181.49 | 180.05 | 183.05 | 179.95 |
| output port, book_clk | 165.07 | 158.63 | 187.83 | 180.44 |

Every run meets its targets. The feed port grows from 1,292 to 1,342 LUT4
and from 2,274 to 2,278 flip-flops, and the output port from 1,074 to 1,121
LUT4 and from 1,607 to 1,612 flip-flops (seed 1 synthesis).

## Tests

| Check | Result |
|---|---|
| `make top-short`, seed 1 | 24 of 24 cases pass: `reset_feed_mid_packet` 5,946 checks, `reset_book_mid_frame` 3,688, `reset_tx_quiet_instrument` 4,845, `window_base_readback` 11,043 |
| `make -C tests/top short SEED=2` | 24 of 24 cases pass: `reset_feed_mid_packet` 5,216 checks, `reset_book_mid_frame` 3,858, `reset_tx_quiet_instrument` 5,399 |
| `make xcheck` | 21 of 21 control outputs known |
| `make bridge` | testbench 2,220 checks, proof and cover pass, 6 of 6 planted faults caught |
| `make synth`, `make pack` | pass, no constant-input flip-flop among 10,334 in the ports |
| `make lint`, `make docs` | 7 of 7, 8 of 8 |

## Not checked

The proof shows only that no synchronizer input tears. That the reader
never trusts a pointer while the other side clears it is covered by the
top-level reset cases, not by a property. `time_gray` is not proven, and
its reset jump rests on the shared reset cause. The card was not placed and
routed at full size with this change.

# Stale pointers around a FIFO reset

The design review found that a write-side reset could let the reader take
an old word (row 37). At release 1.0 the published commit pointer fell to
zero with the reset request, and an empty FIFO at 300 looked 724 words
full for one cycle before the flush. The one-bit walk above already starts
only after the source has seen the other side's answer, so the destination
is held by then. What it did not do was make the destination wait for its
own copy of the pointer. A side left its hold once the other side's request
or answer had fallen, and it relied on the pointer's last step arriving no
later than that fall.

## Testbench

`make fifo` runs `tests/fifo/tb_frame_fifo.v` in Icarus in the feed
configuration (`DESCRIPTOR` 1, 125 MHz writer, 90 MHz reader) and the
output configuration (`DESCRIPTOR` 0, 90 MHz writer, 125 MHz reader), both
clocks drifting by up to 0.2%. Each run has 100 resets of alternating
sides at random pointer values. Every other reset finds the FIFO empty, a
fifth of them overlap a reset of the other side, and every reset lasts at
least 16 cycles except in race episodes. The synchronizer model
(`tests/fifo/sync_bits_late.v`) routes each bus with one delay below
7.5 ns, and a bit that arrives within 5 ns of an edge resolves a cycle late
at random. In a race episode the reset lasts one to three cycles, the
resetting side's pointer bus takes the whole 7.5 ns and resolves late
whenever it can, and every other bus is fast, so that the request can fall
at the destination ahead of the pointer's last step.

The testbench checks every word under `rd_valid` against the order of
commits since the last `rd_flush`, one changed bit per source cycle on
`publish_gray` and `read_gray`, that `wr_free` never counts an unread word,
that no write is taken and `rd_valid` is low in the first cycle after a
16-cycle reset, and that both sides leave their holds and pass a new word
after each reset. It also counts the races it reached and fails if there
were none.

```
feed: fifo: 67082 words committed, 67082 read
feed: fifo: handshake ended ahead of the pointer 0 times at the reader, 3 at the writer
output: fifo: handshake ended ahead of the pointer 1 times at the reader, 0 at the writer
204 passed, 0 failed
```

Before the fix the output configuration failed in a race episode:

```
output: fifo: 580796.9 ns: wr_free counts unread words (255)
output: fifo: episode 39 (read-side reset) FAILED
```

The read pointer's last step reached the writer a cycle after the fall of
the read side's request. The writer dropped its answer, left its hold, and
computed `wr_free` from a read pointer of 255, so it offered 767 words in a
512-word FIFO for two cycles. The reader did not take a stale word in any
run, because it leaves its hold through two registers after the handshake
falls, which covers a pointer one cycle late.

## Fix

`wr_settled` and `rd_settled` now also require the synchronized copy of the
other side's pointer (`read_gray_at_wr`, `publish_gray_at_rd`) to read
zero, so no side ends its request or its answer before its copy is zero.

That alone left the last step of a handshake open, which a proof attempt
(below) found. The requesting side leaves its hold when the answer falls, and the
answering side takes its last pointer step at least one cycle before it
drops the answer, but the two can still resolve a cycle apart at the
requester. The trace shows a read-side reset in which the reader's
`publish_at_rd` still held 2 when its hold ended, after the writer had
walked back to zero. A side whose handshakes are idle now also stays held
while its registered copy of the other pointer is not zero
(`read_left_at_wr`, `publish_left_at_rd`).
This cannot stall, because the other side publishes nothing new until at
least two of its cycles after its answer falls, while its pointer has been
zero since before the fall.

| Run | `make fifo` | Failures |
|---|---|---|
| release 1.0 frame_fifo (01c5248), seed 1 | 3 passed, 199 failed | both Gray buses jump, words 512 behind the read pointer under `rd_valid` (18 feed, 21 output), `wr_free` |
| frame_fifo at 72e2049, seed 1 | 193 passed, 11 failed | `wr_free` counts up to 511 unread words after a race |
| zero wait in the handshake only, seeds 1, 2 and 3 | 204 passed, 0 failed each | none |
| both parts of the fix, seed 1 | 204 passed, 0 failed | none |

The release 1.0 run takes the file with
`git show 01c5248:rtl/common/frame_fifo.v` into the build folder and
compiles the testbench with `DEFINES=-DRELEASE_PORTS`, because that version
has no clear ports.

## Timing of the zero wait

Out of context with the commands of `scripts/ooc_all.sh`, port clocks at
167 MHz and the book_clk side at 120 MHz. Before is the RTL of 72e2049,
after is the FIFO with both parts of the fix. Routed MHz:

| Unit, clock | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| feed port, rx_clk | 208.68 | 200.56 | 185.67 | 194.40 |
| feed port, tx_clk | 193.65 | 191.13 | 185.22 | 190.48 |
| feed port, book_clk | 187.16 | 189.47 | 189.04 | 189.68 |
| output port, tx_clk | 183.05 | 179.95 | 180.34 | 181.55 |
| output port, book_clk | 187.83 | 180.44 | 211.69 | 160.31 |

Every run meets its target. A first version of the hold compared
`read_ptr_at_wr` with zero inside `wr_hold`, and that compare set the feed
port's worst rx_clk path on seed 1 (179.57 MHz, from `read_ptr_at_wr`
through `wr_hold` into the receive MAC). The flags `read_left_at_wr` and
`publish_left_at_rd` are now registered from the Gray copies beside the
binary copies, which gives the same value in the same cycle. With them the
worst rx_clk path on seed 1 is the register port decode, as before the
change, and the remaining spread is between placements. The feed port grows
from 1,411 to 1,421 LUT4 and from 2,420 to 2,422 flip-flops, the output
port from 1,121 to 1,132 LUT4 and from 1,612 to 1,614 flip-flops (seed 1
synthesis). The card was not placed with this change.

## Proof of the zero wait

Commit 515e0a3 added a late first stage to `sync_bits` under `GRAY_PROOF`
(a one-step change may be taken a cycle late, chosen freely, never twice in
a row) and two assertions to `frame_fifo`. `writer_leaves_clean` requires
`read_ptr_at_wr` to be zero in the writer's first cycle out of a hold, and
`reader_leaves_clean` requires `publish_at_rd` to be no larger than
`publish_ptr` at the edge that ends the reader's hold. Two assumptions were
needed. The resets are held from configuration until each clock has ticked
eight times, with neither clock ticking three times between two ticks of
the other, because the requests and answers start high over synchronizers
that start at zero. Without that, the solver released a reset at once and
paired a request with an answer from configuration. A check of the reader
in every state of its first cycle also failed, because with free clocks the
writer can start and finish another clear inside that one read cycle while
`head_valid` is still low, so the check was moved to the edge.

| Version | `feed` | `output` |
|---|---|---|
| zero wait in the handshake only, resets held for four ticks | FAIL at step 31, request paired with a configuration answer | not run |
| zero wait in the handshake only, both assumptions | FAIL, `reader_leaves_clean` at step 61 | stopped |
| with the hold on the registered copy, reader checked in the whole cycle | FAIL at step 51, the case above | stopped |
| with the hold, reader checked at the edge | no result after 10 min, stopped | no result after 10 min, stopped |

The step 61 trace is the read-side reset described under *Fix*. The last
version was stopped at about frame 26 of `abc pdr` to leave time for the
other checks, so the zero wait is covered by the testbench only.
`make gray-proof` runs the one-bit proof as before, without the late stage
and the two assertions. On the final FIFO `make gray-proof` passes with
`3 passed, 0 failed`: 8 instances in the proven configuration, `feed` in
77 s and `output` in 60 s.

## Checks of the final FIFO

| Check | Result |
|---|---|
| `make fifo`, seed 1 | 204 passed, 0 failed, 3 races at the writer in the feed configuration and 1 at the reader in the output configuration |
| `make top-short`, seed 1 | 27 of 27 cases pass: `reset_feed_mid_packet` 5,946 checks, `reset_book_mid_frame` 3,688, `reset_tx_quiet_instrument` 4,845 |
| `make xcheck` | 21 of 21 control outputs known |
| `make gray-proof` | 3 passed, 0 failed |
| `make lint`, `make docs` | 7 of 7, 8 of 8 |

## Not checked

The testbench does not check `rd_level`, so it passes on the version with
the zero wait in the handshake only, in which `publish_at_rd` could keep a
pointer from before the clear for the reader's first cycle out of its hold.
Only the proof attempt found that case. No run of this change showed that
the hold on the registered copy removes it, which *Zero wait proof* below
now shows for the FIFO at `ADDR_BITS` 2. The race at the writer is reached
only in race episodes, in which one synchronizer takes the whole crossing bound and
the others none of it. `make bridge`, `make faults`, `make synth` and the
full-size placement were not run with this change.

# Zero wait proof

`make zero-wait-proof` proves the zero wait on `frame_fifo` alone, in the
feed configuration (`DESCRIPTOR` 1) and the output configuration
(`DESCRIPTOR` 0). The property is that a side out of its hold never has a
copy of the other side's pointer that is ahead of that pointer. Only a
value left over from before the other side's clear can be ahead, and such
a value made `wr_free` count unread words in the race of *Stale pointers
around a FIFO reset*. A copy that lags behind the pointer is normal.

| Assertion | Checked while | Requires |
|---|---|---|
| `writer_copy_current` | `wr_hold` is low | `read_ptr_at_wr <= read_ptr` |
| `reader_copy_current` | `rd_held` and `rd_hold_next` are low | `publish_at_rd <= publish_ptr` |

Both stop once the pointer has wrapped since its clear (2^(ADDR_BITS+1)
pops or publishes, counted by proof-only registers), because the binary
compare no longer orders the two values after a wrap. The assertions and
the late first stage of `sync_bits` sit under `ZERO_WAIT_PROOF`, so
`make gray-proof`, lint and synthesis see the RTL as before.

## Model

The job file is `formal/zero_wait/zero_wait.sby` and the script
`scripts/zero_wait_proof.sh`. Both clocks, both resets and every input are
free at every step of the global clock once configuration is over,
including `wr_cleared` and `rd_cleared`, so the output port's length queue
may clear in any order. The RAM is cut free. Registers without an initial
value start at zero (`setundef -zero -init`), as in `make gray-proof`. Every
synchronizer may take a one-bit change of its input a cycle late, chosen
freely and independently of the other synchronizers, but never twice in a
row. This is the late first stage of commit 515e0a3, moved from
`GRAY_PROOF` to its own define.

Two assumptions hold only during configuration, until each clock has ticked
eight times:

| Assumption | Requires | Source |
|---|---|---|
| `configuration_reset` | `wr_reset` and `rd_reset` high | *Clock and reset plan*, *Resets*: every `reset_sync` starts asserted and holds its domain in reset for at least 16 cycles |
| `configuration_ratio` | neither clock ticks three times between two ticks of the other | *Clock and reset plan*, *Clocks*: the two sides of every FIFO run at 125 MHz and 90 MHz |

Without them the solver releases a reset at once and pairs a request with
an answer from configuration, because requests and answers start high over
synchronizers that start at zero. After configuration a reset may last one
cycle and either clock may tick any number of times between two ticks of
the other, so the race episodes of `make fifo` and faster ones are inside
the model.

The target runs at `ADDR_BITS` 2 and `WIDTH` 8 (3-bit pointers, one byte
lane). The handshake and the hold terms do not depend on either parameter.
The memory is cut free, so `WIDTH` changes only the lane inputs, and
`ADDR_BITS` sets the pointer width and the length of a walk (at most
`ADDR_BITS` + 1 steps). Runs at `ADDR_BITS` 3 and 9
used a copy of the job file with that value, which is what
`ADDR_BITS=n scripts/zero_wait_proof.sh` writes.

## The assertions of commit 515e0a3

Commit 3d6eeb2 removed `writer_leaves_clean`, `reader_leaves_clean`, the
two assumptions and the late stage from the RTL. They were not put back as
they were. Since commit dcadebf, `read_left_at_wr` and `read_ptr_at_wr` are
registered from the same Gray copy in the same cycle, and the hold term
`wr_hold_last & read_left_at_wr` keeps the writer held while that copy is
not zero. A writer in its first cycle out of a hold therefore has
`read_ptr_at_wr` at zero by construction, and `writer_leaves_clean` cannot
fail while the hold term is there, whatever the handshake does.
`reader_leaves_clean` looked only at the reader's first cycle out of the
hold, so a step from before the clear arriving a cycle later would pass.
The two assertions above replace them and hold in every cycle out of the
hold.

## Results

Yosys 0.69 (git sha1 v0.69), SBY v0.68, the ABC built with Yosys and
Yices 2.7.0. The proofs use `abc pdr`, the covers and the self-test
`smtbmc yices` to depth 80. Each task has a limit of 2,400 s, and a task
whose status is not the expected one (a timeout included) counts as
failed. `make zero-wait-proof` runs three tasks at a time and took
3 min 47 s at commit ad28dc0, so it is not in `make ci`:

```
zero-wait-proof: zero_wait output_cover PASS, as expected
[build/zero_wait_proof/broken_feed_writer_bmc] summary:   failed assertion frame_fifo.writer_copy_current at frame_fifo.v:414.13-414.69 step 52
[build/zero_wait_proof/handshake_only_feed_reader_bmc] summary:   failed assertion frame_fifo.reader_copy_current at frame_fifo.v:416.13-416.71 step 51
12 passed, 0 failed
```

| Task | Configuration | Result at ad28dc0 | Result at 021b97b |
|---|---|---|---|
| `feed_writer` | feed | PASS, 74 s | PASS, 53 s |
| `feed_reader` | feed | PASS, 36 s | PASS, 18 s |
| `output_writer` | output | PASS, 33 s | PASS, 224 s |
| `output_reader` | output | PASS, 21 s | PASS, 61 s |
| `feed_cover` | feed | 4 of 4 reached, 78 s | 2 of 2 reached, 23 s |
| `output_cover` | output | 4 of 4 reached, 83 s | 2 of 2 reached, 24 s |

The spread in time between the two commits comes from `abc pdr` on
netlists that differ only in the cover cells. The covers reach each side
leaving its hold after the other side walked a nonzero pointer (writer at
step 52, reader at step 42), and each side held by its copy alone after its
handshakes had ended (writer at step 64, reader at step 35). The second pair
shows that the race the hold term exists for is inside the model and not
removed by the assumptions.

Larger pointers, each task alone with the same 2,400 s limit, on the FIFO
of commit 021b97b:

| Task | `ADDR_BITS` 3 | `ADDR_BITS` 9 (the card) |
|---|---|---|
| `feed_writer` | PASS, 89 s | TIMEOUT at 2,401 s |
| `feed_reader` | PASS, 70 s | TIMEOUT at 2,401 s |
| `output_writer` | TIMEOUT at 2,401 s | not run |
| `output_reader` | PASS, 90 s | TIMEOUT at 2,401 s |

With the proof code at ad28dc0 the other checks of the FIFO still pass:

| Check | Result |
|---|---|
| `make gray-proof` | 3 passed, 0 failed (`feed` 73 s, `output` 56 s) |
| `make fifo`, seed 1 | 204 passed, 0 failed |
| `make lint`, `make docs` | 7 of 7, 8 of 8 |

## Self-test

The script makes two broken copies of the FIFO in the build folder and
checks that `sed` changed the expected number of lines. The first drops
both parts of the zero wait (the zero compares in `wr_settled` and
`rd_settled` and both hold terms on the registered copies), the second
drops only the hold terms. Each must fail in BMC on its own assertion:

| Copy | Task | Failure |
|---|---|---|
| no zero wait | `feed_writer_bmc` | `writer_copy_current` at step 52 |
| no zero wait | `feed_reader_bmc` | `reader_copy_current` at step 51 |
| no zero wait | `output_writer_bmc` | `writer_copy_current` at step 52 |
| no zero wait | `output_reader_bmc` | `reader_copy_current` at step 51 |
| handshake zero wait only | `feed_writer_bmc` | `writer_copy_current` at step 64 |
| handshake zero wait only | `feed_reader_bmc` | `reader_copy_current` at step 51 |

In the step 64 trace the reader pops a word after a write-side reset and
before the writer's request reaches it. The writer's request ends on a copy
that still reads zero, because the pop's Gray step resolves a cycle late.
The step then arrives and the reader's walk follows it, so the writer
leaves its hold in the cycle after `read_gray_at_wr` returns to zero, with
`read_ptr_at_wr` still at 1 and `read_ptr` at 0. This is the case that the
hold on the registered copy closes. `make fifo` passed on the FIFO with the
handshake zero wait only (*Stale pointers around a FIFO reset*, *Fix*), and this copy was not
run in it.

Two runs show that the target fails when it should. With `TIMEOUT=5` every
task timed out and the script ended `0 passed, 7 failed` with status 1. With
`RTL_DIR` pointing at a copy of the FIFO without the zero wait, `abc pdr`
found `writer_copy_current` failing at step 84 and `reader_copy_current` at
step 57, the two `sed` checks failed because the copy had nothing left to
remove, and the script ended `6 passed, 4 failed`.

## Not checked

The proof holds for the FIFO at `ADDR_BITS` 2, and three of the four tasks
at `ADDR_BITS` 3. At the card's `ADDR_BITS` 9 no task finished within
2,400 s, and `output_writer` was not run there, so the card's configuration
rests on the argument that the handshake and hold logic do not depend on
the pointer width, not on a run. k-induction (`smtbmc yices`, depth 40)
without helper invariants failed its induction step on `feed_writer` and
`feed_reader` at `ADDR_BITS` 2 within 2 s, and no helper invariants were
written. The late first stage delays a one-bit difference against the value
the first stage already holds, so a value that the first stage skipped is
never taken late. That matters only when the source ticks twice within one
destination cycle. Both assertions stop once the pointer has wrapped since
its clear. The length queue of the output port is not in the model, so its
own pointer copies (`queue_read_at_book`, `queue_write_gray_seen`) are not
covered, and no property says that a hold ends. The covers show that both
holds can end, and `make fifo` checks that every reset ends.
