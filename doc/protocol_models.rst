Protocol models
===============

Three rules of the card are model-checked in Murphi: the line arbitration
of a channel, the book engine's message path with its stash drain, scrubber
and builder read slot, and the record read between the engines and the
builder with its held rows, read-ahead and beats. Each model is
explored exhaustively by ``rumur`` at the smallest size at which requests
collide. Every property below holds in every reachable state of the model,
and each model is shown to fail on planted faults.

Running the models
------------------

Run the checks from the top of the checkout::

    formal/murphi/run.sh

The script copies each model, or plants a fault in it with ``sed``, into
``build/murphi/``, generates the verifier with ``rumur --threads 2``,
compiles it with ``gcc -O2 -mcx16 -lpthread`` and runs it. The arbiter model
ends in a quiet state, so its deadlock check (``stuck``) flags only a state
with no enabled rule. The engine model never ends, so its check
(``stuttering``) also flags a state whose enabled rules all leave it
unchanged. A model must report no error. A planted fault must be reported
by the named property. A check that cannot generate, compile or run its
verifier, that prints no state count, or that takes more than 300 s fails.
The script prints one line per check and ends with ``N passed, N failed``.
It exits non-zero on any unexpected outcome. The verifier output of each
check is kept in ``build/murphi/<check>.log`` with its error trace.

The checks run outside CI because together they take about 27 minutes on
two cores.

Line arbitration model
----------------------

The model ``formal/murphi/arbiter.m`` holds one channel with its publisher,
lines A and B, their receive FIFOs and the arbiter. It follows the rules of
*Specification, Line arbitration*, with the change described under
*Findings*.

The publisher sends every message of its session on both lines, in packets
of one or two messages. Each line is packetized on its own and advances at
its own pace, so either line can lead by any amount. A packet can be lost on
its line, or duplicated once in the model. The publisher restarts its
sequence twice, each time with the next session number and again at
sequence number 0, below the old ``expect``. Session numbers are three bits
wide in the model and the three sessions are 7, 0 and 1, so the order wraps
as the 16-bit field does at 65,535. A session 1 or 2 behind the current one
is older and any other is newer, which is the window of 256 of
*Specification, Line arbitration, Session restart* scaled to three bits. A
packet that waits in a FIFO while the other line moves on stands for a line
that lags, by up to two sessions.

The older-only timer of *Specification, Line arbitration, Older sessions
only* starts at an older drop and stops when a packet of the current session
is taken. Time is not modelled, so the timer is taken as run out as soon as
it starts. Its gap may occur at any time after that, once each line has
delivered older packets or is down, and with older packets from both lines
the next older head is a restart. In the check
``arbiter_publisher_goes_back`` the publisher may once come back on the
session two behind its own instead of stepping by one, as a publisher that
restored an old state does. It does so only when every packet still in a
FIFO belongs to its current session, which stands for a pause longer than
the skew of the lines.

Each line has a link that can be lost and restored once. A FIFO can be
flushed once, also while the arbiter is part way through its head packet.
Time is not modelled. A timeout is an event that may occur whenever the
specification allows it:

* The line timeout may occur whenever the line is up and its FIFO is empty.
  A line that holds a packet is not silent, and the packet that the arbiter
  is reading stays at the head of its FIFO until its last message, so the
  timeout is never offered with a packet queued or being read. A line that
  has link is brought up when a packet is delivered to it and when its link
  returns.
* Gap timer expiry may occur whenever the arbiter waits, which is when no
  head can be taken and a head is ahead, on a line that is up or down.
* The high-water gap may occur while the arbiter waits and a FIFO is full.
* The one-line gap may occur when no head can be taken, every line that is
  up has a packet ahead and at most one line is up.

A line whose source stops while its link stays up is a line whose later
packets are all lost. Its line timeout is offered but never forced, so the
model reaches every state in which such a silent line is up with an empty
FIFO while the other line, up or down, holds a packet ahead. A cover
property asks for the case with the other line down, and ``rumur`` reports
an error if no reachable state meets it.

The arbiter takes one packet at a time and applies its messages one by one,
advancing ``expect`` after each, so that a flush leaves ``expect`` after the
last applied message. A packet of an older session, the previous one
included, is dropped at once and does not end a wait. The model is started
synchronized on the first session, because an unsynchronized start is
handled by the same adoption as a restart.

=========================  ==============================================
Size                       Value
=========================  ==============================================
Messages                   3 in the first session, 2 in the second and
                           1 in the third
Session numbers            3 bits, the sessions are 7, 0 and 1, and
                           with the publisher coming back 7, 5 and 6
                           or 7, 0 and 6
Packet                     1 or 2 messages
Receive FIFO               2 packets, a full FIFO is above the high-water
                           mark
Faults                     any number of losses, 1 duplicate, 1 flush,
                           1 link loss per line, 2 restarts
Publisher coming back      in ``arbiter_publisher_goes_back`` only, with
                           2 messages in the first session and no
                           duplicate
=========================  ==============================================

The model checks these properties:

=========================================  ===================================
Property                                   Meaning
=========================================  ===================================
``message applied twice or out of order``  applied messages rise strictly in
                                           (session, sequence number)
``message skipped without a gap``          between two applied messages that
                                           are not consecutive, a gap was sent
``message dropped without a gap``          the arbiter never discards a
                                           packet of the current session that
                                           holds messages at or above
                                           ``expect``
``no wait without a running timer``        whenever no head can be taken and
                                           a head is ahead, on a line that is
                                           up or down, the gap timer runs, so
                                           the channel never waits for a line
                                           timeout
``restart to an older session``            a restart adopts only a session
                                           that the publisher started after
                                           the current one
``a line that holds a packet is up``       a line that has link and a packet
                                           in its FIFO is up
``no good flags on older packets alone``   once every packet has been read,
                                           the older-only timer runs, each
                                           line has delivered older packets
                                           or is down and the older-only gap
                                           has had its chance, the arbiter
                                           follows the newest session it has
                                           taken a packet of or a gap is
                                           pending
deadlock                                   the model never reaches a
                                           state with no enabled rule
``arbiter empties both FIFOs``             from every state, a state with both
                                           FIFOs empty and no packet in
                                           progress can be reached
cover ``silent line beside a down line``   some reachable state has no head
                                           that can be taken, a down line with
                                           a packet ahead and an up line with
                                           an empty FIFO
=========================================  ===================================

The two invariants restate the gap rule and the line rule of the model, so
they fail only under the earlier rules (see *Planted faults*). That the channel moves on without
a line timeout is shown by the check
``arbiter_silent_line_beside_down_line``, which takes the line timeout out
of the model. Every line that is up then stays up while it is silent, and
the deadlock check and the liveness property must still pass.

A gap makes the channel stale until the snapshot cycle rebuilds it. The
stale flag is kept by the engine, so the arbiter model checks only that the
gap is sent before the first message after a hole.

The arbiter model leaves out the exclude bits, which act like a line that is
down and delivers nothing, and the receive beat of the feed port, whose
effect is the link edge that the model already has. It also leaves out
malformed packets, heartbeats as a separate
type (a heartbeat is a message that is not passed on), the engine queue
back-pressure, the size of a packet in FIFO words, a third restart, a line
that lags by more than the two packets its FIFO holds, and the counters,
so which of ``old_session`` and ``older_session`` counts a drop is checked
by the model's unit tests only. Because time is not modelled, the model
cannot show that a drop of an older session leaves the gap timer running,
or that a packet held past ``line_timeout`` keeps its line up, which the
unit tests ``arbiter.session_lag_two`` and
``arbiter.line_timeout_with_packet_queued`` check.

Engine message path model
-------------------------

The model ``formal/murphi/engine_path.m`` holds one side of one engine with
its level table, stash, victim counter, slot epochs, occupancy bits and
top-level cache row, the drain, the scrubber and the builder read slot. A
message runs cycle by cycle on the schedule of *Specification, Book engine,
Schedule*. The model adds no stall or bypass, because the specification
states none.

The drain follows *Specification, Book engine, Drain*. Each stash entry
keeps the bank that its level last left, which is the victim bank when a
victim is stashed. The drain picks the first valid entry at or after its
pointer and places it in the first empty candidate. When every candidate
is live, it swaps the entry into the bank that the level did not last
leave, and the level read from that entry is the displaced level. In cycle
0 of the next message the drain writes the entry's current key and
quantity to the target. A placement frees the stash entry, and a swap
writes the displaced level into the same stash entry with the target as
the bank it last left. The move is cancelled when the message in between
writes the target, frees the stash entry or clears its slot, or, for a
swap, clears the slot of the displaced level.

=====  ====================================================================
Cycle  Step in the model
=====  ====================================================================
0      drain write of the placement or swap picked in the previous message,
       builder read
1      drain pick of the next stash entry and read of its candidates and
       of the displaced level, builder read
2      lookup in the banks and stash, bitmap read for the successor
3      scrub read of one index in every bank
6      write of the new entry, update, delete or clear, bitmap, cache row
7      read of the victim's alternate entry and of the successor's quantity
8      scrub write, cancelled per bank by a write since the scrub read
11     victim write to its alternate or the stash, successor to the cache
=====  ====================================================================

While the engine is idle, the scrubber takes a step at any time. A step that
is still in flight when a message starts writes before the message's own
scrub read in cycle 3, so a drain write in cycle 0 can cancel it. A clear
whose next epoch was retired less than two scrub pass ends ago waits at the
head of the queue, and the scrubber keeps stepping while it waits. The
builder may read a record in cycles 0 and 1 of a message and in any idle
cycle. The cycles after 3 run as one step in the model, because no other
rule can act between them. The RTL writes the successor into the cache in
cycle 10 and the model in cycle 11, which that step makes the same.

The RTL picks the stash entry in cycle 1 and reads its candidates at the
RAM pins in cycle 4, while the model reads them in cycle 1. Both reads
return the same entries. Bank writes land in cycle 0 (the drain) and from
cycle 6 on (the message and its scrub step), and a clear changes its slot's
epoch in cycle 6, so the valid bit, epoch, key and quantity of every
candidate are the same in cycles 1 and 4, and so are the live test and the
displaced level. The
stash key, valid bit and bank last left that the pick reads are written
only in cycles 0, 6 and 11. The one bank write that the model lets land
between the two reads is an idle scrub step still in flight, and a scrub
write invalidates only an entry that is not live. The RTL abandons that
step when it takes the message, which the model also reaches as a step not
yet started. In the card the ask side's displaced quantity lands in the
stash in cycle 1, because both sides share one write port. The model has
one side and writes it in cycle 0. Neither the pick nor the lookup reads a
stash quantity, so the difference changes no move.

Neither model depends on the number of published levels. The arbiter model
has no book, and the engine model caches one level, which is the smallest
cache in which a delete of the last cached level needs a successor. Its
states are therefore the same for a five-level and a six-level card.

=====================  ===========================================
Size                   Value
=====================  ===========================================
Slots                  2
Ticks per slot         2, so 4 keys
Quantities             1 and 2, and 0 to delete
Banks                  2 of 2 entries, H3 hash of one bit per bank
Stash                  2 entries (1 used), 1-bit drain pointer
Drain victim counter   none
Epochs                 2
Cached levels          1
Scrub pass             2 steps
=====================  ===========================================

The hash sends each pair of keys to one index in at least one bank, so
every collision that the drain and the scrubber can meet is reached. A clear
stands for a snapshot begin on a stale slot, a base write or a map write.

With four keys and two entries per bank, the stash of this size never holds
more than one level, because no two keys share both candidates. The drain,
its swap and its cancels are therefore checked here on one waiting level,
and the drain victim counter stays at 0, which at two banks gives the same
swap target as the counter would.

Stash configurations
~~~~~~~~~~~~~~~~~~~~

Three more checks run the same model with one entry per bank, so that every
key shares every candidate, and with one quantity. Each turns on one
constant, and only the covers of that constant must be hit.

=========================  =====================  ==================================
Check                      Change to the sizes    What it reaches
=========================  =====================  ==================================
``engine_stash_full``      2 banks of 1 entry,    two stashed levels, a full stash,
                           stash of 2,            the drain search wrapping below its
                           ``FULL_STASH``         pointer, the pointer wrapping past
                                                  a stashed level, a swap made with
                                                  the stash full, and a victim
                                                  filling the last free entry
``engine_stash_failure``   2 banks of 1 entry,    an insert failure on a full stash,
                           stash of 1,            the stale and rebuild flags, a
                           ``STALE_FLAGS``        snapshot begin and end, and a
                                                  rebuild of a slot after its failure
``engine_stash_counter``   3 banks of 1 entry,    the drain victim counter choosing a
                           stash of 1,            swap bank other than bank 0, and
                           ``DRAIN_COUNTER``      skipping the bank just left
=========================  =====================  ==================================

The four keys fill the two banks and the two stash entries of
``engine_stash_full``, so no insert can fail there. An insert failure needs
one key more than the table and stash hold, and a model with two stash
entries and a fifth key, or with all three constants at once, did not finish
within the limit. The failure and the flags are therefore checked with a
stash of one entry, and the counter with three banks. In
``engine_stash_failure`` the flags follow *Specification, Book engine,
Messages*. An insert failure or a delete of a missing level sets ``stale``
and clears ``rebuild``, a snapshot begin on a stale slot clears it and sets
``rebuild``, and a snapshot end clears ``stale`` only while ``rebuild`` is
set. The clear rule stands for a base or map write there, and only slot 0
receives snapshots, so slot 1 stays stale. A slot that lost a level to a
failed insert is marked in the model until its next clear, and the failure
counter is one bit that is set by the first failure. In
``engine_stash_counter`` the counter advances at every swap that the drain
picks, also one that is cancelled later, and the victim goes to the first
empty of its two alternates.

The model checks these properties:

=========================================================  ====================================
Property                                                   Meaning
=========================================================  ====================================
``no level in two places``                                 in every cycle, a key is in at most
                                                           one live bank entry or valid stash
                                                           entry
``every level of the book is placed once``                 between messages, every level of the
                                                           reference book is in exactly one
                                                           place with its quantity, and no
                                                           other key is live
``live entries sit at their hash index``                   a live entry is at its key's index
                                                           in its bank
``bitmap matches the book``                                between messages, the occupancy bits
                                                           equal the reference book
``builder read sees whole messages``                       a builder read returns the best
                                                           level of the reference book, which
                                                           is updated at the end of each
                                                           message
``a drain move loses or doubles no level``                 right after every drain write, the
                                                           table and stash hold the reference
                                                           book as the invariant above requires
``next update sees every move``                            no move picked in an earlier message
                                                           is still pending when a level set
                                                           looks up its key in cycle 2
``swap never returns a level to the bank it last left``    a swap never targets the bank that
                                                           its stash entry last left, which
                                                           restates the swap rule
``a failed insert leaves its slot stale until a rebuild``  a slot that lost a level to a failed
                                                           insert since its last clear has
                                                           ``stale`` set and ``rebuild`` clear
``a failed insert is counted``                             the failure counter is nonzero once
                                                           a slot has lost a level
deadlock                                                   the engine never reaches a state in
                                                           which every enabled rule leaves the
                                                           state unchanged
=========================================================  ====================================

The model also stops with an error if a victim finds the stash full, if the
drain would move a freed stash entry, if a swap that is not cancelled finds
its target no longer holding the displaced level (``swap target changed
without a cancel``), or if a successor taken from the bitmap is missing
from the table.

The engine model leaves out the second side, the fourth bank (the victim
has at most two alternates and a swap at most two targets instead of
three), all but one of the six cached levels, 14 of the 16 stash entries,
the 32 epoch values, the window and its check, the snapshot-level flag of a
level set, gaps, every counter but one bit of the insert failures, and the
reset sweep. No one check has a full stash of two entries together with an
insert failure, the stale flags and a counter that chooses, and a stash
that fills is reached only with one entry per bank and one quantity, so
none of these checks follows a quantity through a swap. The pointer of a
stash of two entries is one bit, so its 4-bit step in the card is not
checked. The builder read takes the best level
from the cache row at once, so the held record of the engine's read port,
its read-ahead of a reported slot and a grant from the held rows in any
cycle of a message are not modelled. The rule that such a grant in cycles
0 to 7 of a message for its slot may show the state before that message is
therefore not checked here. The occupancy bitmap is held as one bit per
tick, so the rule that a word reads as zero while its summary bit is clear
is not checked either. No property asks the stash to empty, so a level
that walks through the table for good is allowed, as the specification
allows it. Every message takes 12 cycles. These parts are checked, where
at all, by the model unit tests and the engine and top-level testbenches.

Record read model
-----------------

The model ``formal/murphi/record_read.m`` holds two engines of two slots
each, the builder and both output ports, and follows the record read of
*Specification, Book engine, Builder read slots* and *Interface, Book
engine* cycle by cycle as the RTL does it. An engine registers ``rd_req``
and ``rd_slot`` at its port, keeps the rows of its last read with their
capture stages, reads the slot of each change report ahead in a free cycle
with no request registered, and drops the held rows in cycle 8 of a message
for their slot or of a gap. A grant from the held rows waits until the
beats of the last grant have left the first ``LEVELS`` stages, and a read
of the rows until they have left the first ``LEVELS`` + 1. The engine sends
``1 + LEVELS`` beats from the held registers, starting    4 cycles after the
grant, and drives zero outside its beats, so the builder ORs the four
buses. The builder raises its next request in the first cycle in which it
may, for any dirty instrument that a port can take, captures every granted
record from its first beat and writes it word by word into the frame of
every port that takes it. It clears the dirty bits of the granted slot at
the grant, before it applies the change reports of the same cycle.

A transmit flush can come at any cycle and takes its port out of every
record granted before it. A book-domain reset clears every engine's hold
and beat valid and the builder's request, runs the engine's sweep, which
may end at any time, and then reports every slot, with the masks written
again. The rows are held as the number of messages applied to the slot,
so a record's header and level beats each carry a version, and a message
may write the state row in cycle 6 and the level rows in cycle 7.

=====================  ===========================================
Size                   Value
=====================  ===========================================
Engines                2 of 2 slots
Ports                  2, port 0 subscribed to both slots of engine
                       0 and port 1 to slot 0 of each engine
Levels                 2, so 3 beats
Message                12 cycles, state row written in cycle 6,
                       level rows in cycle 7, report in cycle 8
Events, main check     1 message, 1 gap, 1 transmit flush
Events, reset check    1 message and 1 book-domain reset
=====================  ===========================================

Every message writes both kinds of row, which the card does not, so that
the beats of a record, which take longer than the writes, can straddle
them. A record counts as taken by a port when its last word is written
into that port's frame. Frames, commits and the transmit FIFO are left out.

The model checks these properties:

========================================================  ====================================
Property                                                  Meaning
========================================================  ====================================
``every grant is for the engine and slot requested``      a grant comes only from the engine
                                                          that the builder's open request
                                                          names, for its slot
``at most one beat on the record bus``                    no two engines drive a beat in the
                                                          same cycle
``every record is the one granted``                       every beat of a record comes from
                                                          the granted engine and slot
``every record shows a whole number of messages``         the header and level beats of a
                                                          record show the same version
``every record shows the state at its grant``             a record shows every message taken
                                                          before its grant, except that a
                                                          grant in cycles 0 to 7 of a message
                                                          for the slot may show the state
                                                          before it
``no port publishes an older state after a newer one``    per port and instrument, versions
                                                          taken never go back
``every granted record is taken``                         liveness: every grant is followed
                                                          by the capture of its last beat
``every change reaches every port``                       liveness: a reported version
                                                          reaches every port subscribed to it
========================================================  ====================================

The covers ``grant from the held rows in cycles 0 to 7 of a message for the
slot``, ``record that no port takes`` and ``flush between the grant and the
last beat`` must be hit in both passing checks.

The model leaves out the engine's message path beyond its row writes and
report (the engine path model above has it), frames and their commits, the
rotating pointer's order, more than one message or any message together
with a gap and a reset in one check, and every level count but two. A
version of the model with two messages and a book-domain reset, and one in
which the builder may delay its request, explored 5 to 19 million states in
90 to 300 s without finishing.

Results
-------

The last run of ``formal/murphi/run.sh`` (``make model``) was made on the
models of commit cf43ce4 on two threads of a shared machine and took 27
minutes. The state counts of the failing checks vary from run to run,
because two threads search in parallel and the first error found is
reported. A cover that is not hit fails its check, so every cover of the
passing checks was hit.

==========================================================  ==========================  =========  ====
Check                                                       Outcome                     States     s
==========================================================  ==========================  =========  ====
``arbiter``                                                 no error                    5,426,047  159
``arbiter_publisher_goes_back``                             no error                    1,545,065  49
``engine_path``                                             no error                    3,172,224  198
``arbiter_keeps_old_session``                               message applied twice or    130,998    0
                                                            out of order
``arbiter_expect_at_packet_start``                          message skipped without a   17,140     0
                                                            gap
``engine_drain_write_cycle_4``                              every level of the book is  924,347    55
                                                            placed once
``engine_drain_move_after_next_lookup``                     next update sees every      1,311,217  87
                                                            move
``engine_drain_move_after_next_lookup_unasserted``          every level of the book is  1,297,916  84
                                                            placed once
``engine_swap_ignores_displaced_clear``                     swap target changed         1,151,174  65
                                                            without a cancel
``engine_swap_frees_entry``                                 a drain move loses or       1,133,405  72
                                                            doubles no level
``engine_scrub_ignores_writes``                             every level of the book is  10,436     1
                                                            placed once
``engine_late_read_slot``                                   builder read sees whole     116        0
                                                            messages
``engine_scrub_stops_in_epoch_wait``                        deadlock                    924        0
``engine_stash_full``                                       no error                    1,125,472  54
``engine_stash_failure``                                    no error                    2,048,880  91
``engine_stash_counter``                                    no error                    2,277,576  122
``engine_stash_victim_overwrites``                          every level of the book is  757        0
                                                            placed once
``engine_stash_full_displaces``                             every level of the book is  4,954      0
                                                            placed once
``engine_stash_failure_not_stale``                          a failed insert leaves its  62,893     2
                                                            slot stale until a rebuild
``engine_stash_failure_keeps_rebuild``                      a failed insert leaves its  67,438     2
                                                            slot stale until a rebuild
``engine_stash_failure_uncounted``                          a failed insert is counted  4,981      0
``engine_stash_swap_to_bank_left``                          swap never returns a level  2,702      0
                                                            to the bank it last left
``arbiter_down_line_unread``                                message dropped without a   15,906     0
                                                            gap
``arbiter_down_line_frozen``                                deadlock                    284,080    1
``arbiter_waits_for_every_up_line``                         no wait without a running   14         0
                                                            timer
``arbiter_waits_for_up_lines``                              no wait without a running   121        0
                                                            timer
``arbiter_silent_line_beside_down_line``                    no error                    4,876,364  124
``arbiter_up_lines_without_timeout``                        deadlock                    510,620    4
``arbiter_session_flapping``                                restart to an older         109,999    0
                                                            session
``arbiter_timeout_with_packet_queued``                      a line that holds a packet  37         0
                                                            is up
``arbiter_older_dropped_for_good``                          no good flags on older      9,581      0
                                                            packets alone
``arbiter_one_line_restart``                                restart to an older         207,489    2
                                                            session
``record_read``                                             no error                    228,351    23
``record_read_book_reset``                                  no error                    74,660     7
``record_read_capture_for_taking_ports``                    every granted record is     228,741    26
                                                            taken
``record_read_beats_from_rows``                             every record shows a whole  14,074     0
                                                            number of messages
``record_read_request_at_grant``                            every grant is for the      332        0
                                                            engine and slot requested
``record_read_ahead_kept``                                  every record shows the      20,307     0
                                                            state at its grant
==========================================================  ==========================  =========  ====

All 38 checks gave their expected outcome. An earlier arbiter model,
with four messages in the first session and a record of every applied
message, explored 48.9 million states in 20 minutes and was cut down to
three messages and a record of the last one. With the publisher allowed to
come back on an older session at full size, the arbiter model explored more
than 25 million states without finishing in five minutes, so that case runs
as its own check with two messages in the first session and no duplicate.
An engine model with three ticks per slot and the stale, rebuild and
snapshot rules did not finish within five minutes and was cut down to the
size above. With the drain victim counter, which cannot change a swap's
target at two banks, the engine model explored 5,079,456 states in 244 s
(the run recorded with commit f07b224), near the limit, so the counter was
taken out.

Findings
--------

The engine model found no counterexample in the rules of *Specification,
Book engine, Drain*, *Scrubber* and *Builder read slots*, the swap of the
drain included. The record read model found no counterexample in the
rules of *Builder read slots* with the timing of *Interface, Book engine*,
which gives the grant spacing and the read-ahead's conditions that the
specification leaves out. It showed one dependence: a request still
registered in the second cycle after its grant is kept from a second grant
only by the guard that holds a grant from the held rows ``LEVELS`` + 1
cycles after the last one, so at one level the builder's next request
would be granted twice for one slot. A copy of the model with that guard
at one cycle and the builder unchanged, run once outside ``run.sh``, failed
``every grant is for the engine and slot requested`` after 342 states. The
card builds only five and six levels. The arbiter model
found one fault in the rules of *Specification, Line arbitration, Lines*,
with a second consequence, and two in the rules of *Gaps*, the second in the
revision made for the first. The version with three sessions found two
more, in the session rule of the specification and the RTL and in the line
rule of the RTL. The engine model found one reading of the epoch
wait that deadlocks.

A down line never comes back up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification says that a down line is not read and that it comes back
up with the next packet taken from it. Together these rules let a down line
return only through the drain of packets that start below ``expect``. When
both lines are down, no line is up, so no gap can be declared, and a packet
that starts at or above ``expect`` stays at the head of each FIFO for good.
The channel stops and is never marked stale. The check
``arbiter_down_line_frozen`` shows it in ten steps. Line A delivers
message 0 and loses messages 1 and 2, line B loses message 0 and delivers 1
and 2, both links drop and come back, and A is flushed before its packet is
read. B's packet then waits ahead of ``expect`` on a down line, no line is
up, and no rule is enabled afterwards. The same stop follows when both lines
time out during a feed outage longer than 1 ms and traffic then resumes.

The proposed rule, which the arbiter model uses (``READ_DOWN_LINES``), is:
a line that is down is still read whenever its FIFO holds a packet, and
being down only means that the arbiter does not wait for that line. A line
comes back up when a packet is taken from it while its port reports link.
The drain of a down line is then no longer needed.

A down line's drain discards messages that only it holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain of a down line removes every packet that starts below
``expect``, including one that runs past it. The check
``arbiter_down_line_unread`` shows it in six steps. Line A loses message 0
and delivers message 1, line B delivers messages 0 and 1 in one packet, and
B's link drops. Because B is no longer read, the gap timer expires with only
A's packet ahead, ``expect`` moves to 1 and B's packet is drained.
Message 0 was held in B's FIFO but is covered by a gap. The channel stays
correct, because a gap is sent, but it goes stale for a message that the
card had received. With the rule above, B's packet is read and no gap is
needed.

A silent line that is up holds off the gap timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier gap rule ran the timer only while every line that is up had a
packet ahead at its head. The check ``arbiter_waits_for_every_up_line``
shows in two steps that a channel can then wait with no timer running. Line
A loses message 0 and delivers message 1, which waits ahead of ``expect``,
while line B is up and has sent nothing. If B's source has stopped, only B's
line timeout ends the wait, and for 1 ms the channel's books are neither
updated nor marked stale. The rule was then revised to run the timer
whenever no head can be taken and a line that is up has a packet ahead,
which left the case below.

A silent line beside a line that is down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revised rule still left one wait to the line timeout. The check
``arbiter_waits_for_up_lines`` brings that rule back and fails the
invariant in three steps in the run below. Line A loses messages 0 and 1,
delivers message 2 and then loses its link. Its packet waits ahead on a
line that is down, line B is up with an empty FIFO, and no line that is up
has a packet ahead, so neither the timer nor the one-line gap applies. The
channel goes on only when B delivers or times out.

The rule of *Specification, Line arbitration, Gaps* now runs the timer
while any head is ahead, whether its line is up or down, and the argument
of *Largest skew* holds for it unchanged. The model passes with it, and
with the line timeout taken out (``arbiter_silent_line_beside_down_line``)
it still reaches a quiet state from every state. Under the revised rule and
without the line timeout, the model stops in the state above
(``arbiter_up_lines_without_timeout``).

A late packet of a skipped session restarts the channel backwards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier rule took any session other than the current and the previous
one as a restart. The check ``arbiter_session_flapping`` brings it back
(``ORDERED_SESSIONS`` false) and fails the assertion ``restart to an older
session`` in seven steps. The arbiter follows session 3. The publisher
restarts twice, line A delivers message 0 of session 0 and line B message
0 of session 1. The arbiter adopts session 1 from B, so session 3 becomes
the previous one and session 0 is never adopted, and B's packet is flushed.
A's packet of session 0 is then neither the current nor the previous
session and restarts the channel back to session 0. A line that lags by two
sessions does the same with every packet it sends. The rule of
*Specification, Line arbitration, Session restart* orders the sessions by
serial-number arithmetic and drops such a packet, counting it in
``older_session``. The model passes with that rule.

A line times out with a packet queued
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL timed a line out ``line_timeout`` after the last packet taken from
it, whatever its FIFO held, and brought it back up only with a packet taken.
The check ``arbiter_timeout_with_packet_queued`` brings that rule back
(``LINE_UP_WITH_PACKET`` false) and fails the invariant ``a line that holds
a packet is up`` in two steps: line A delivers message 0 and times out
before the arbiter takes it. In the card this happens when an engine holds
the arbiter back for longer than ``line_timeout``, and with both lines down
the one-line gap then skips messages that the other line is about to
deliver. The rule of *Specification, Line arbitration, Lines* measures the
silence only while a line holds nothing, and counts a line as up from the
moment its link returns. Time is not modelled, so the model checks the rule
only as the invariant, and the lost messages are shown by the unit test
``arbiter.line_timeout_with_packet_queued`` and the directed case
``arbiter/line_timeout_queued``.

A publisher that comes back on an older session freezes the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the ordered rule, half of the session numbers are older and older
packets are dropped with no gap. The check ``arbiter_older_dropped_for_good``
brings that rule back with the publisher coming back two sessions behind
and fails the invariant ``no good flags on older packets alone`` in five
steps. Line A loses link, line B's packet of the new session is dropped as
older, no head is ever ahead, and the channel keeps its last state with no
gap pending. The rule of
*Specification, Line arbitration, Older sessions only* declares a gap once
the older-only timer has run and restarts on the older packets of both
lines, and the check ``arbiter_publisher_goes_back`` passes with it. The
check ``arbiter_one_line_restart`` lets a line that is down stand in for
one that delivered older packets and fails ``restart to an older session``.
Line A lags one session behind. Line B brings the next session and then
times out, and after the drop of A's first lagging packet its second one
restarts the channel back to the old session. The rule therefore
asks for older packets from both lines before a restart, and gives a line
that is alone only the gap.

A clear waiting for an epoch stops the scrubber
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear whose next epoch was retired less than two pass ends ago waits with
its message at the head of the queue, and the scrubber steps in every message
and every 12 cycles while the engine is idle. If a waiting engine is not
taken as idle, no scrub step runs, the pass never ends and the engine never
takes another message. The check ``engine_scrub_stops_in_epoch_wait`` shows
this as a deadlock. The model keeps the scrubber stepping while a clear
waits, and the specification should say so.

Decisions
---------

These points were not settled by the specification. The models use the
choices below, and the RTL should make the same ones.

Arbitration:

* A line that has link is up whenever it holds a packet and from the moment
  its link returns. Taking a packet plays no part in the line's state.
* A packet of a new session is taken only when no packet of the current
  session is usable at either head, and it is taken without waiting for the
  gap timer, because the restart is a gap anyway.
* A gap moves ``expect`` to the lowest seq among the heads that are read and
  hold a packet ahead.
* ``expect`` advances after every applied message, so that a flush leaves it
  after the last message applied.
* A packet of an older session at the head of a down line is dropped as
  well.
* A drop of an older session does not end a wait, because it carries
  nothing for the current session.

Engine:

* A clear takes effect in cycle 6 of its message.
* The scrubber decides which entries to invalidate when it reads them, by
  the epochs of that cycle. A pass ends with the write of its last index.
* An idle scrub step still in flight when a message starts writes before
  cycle 3 of that message, and the drain write in cycle 0 cancels it for the
  bank it writes.
* The scrubber keeps stepping while a clear waits for an epoch.
* A move is cancelled by any message write to its target, including the
  victim write in cycle 11. A free of the drained stash entry is recorded
  when it happens, so a stash entry that is freed and refilled by a victim in
  the same message still cancels the move.
* The builder read slots in cycles 0 and 1 never delay a message. A read
  granted to an idle engine in the cycle in which a message arrives delays
  that message by up to two cycles, as *Specification, Book engine, Builder
  read slots* and *Interface, Book engine* both state. The model takes such
  a read as a step of its own before the message starts.

Planted faults
--------------

Each planted fault is made by ``run.sh`` from the model text and must be
reported by the named property.

====================================================  ======================================
Check                                                 Change to the model
====================================================  ======================================
``arbiter_keeps_old_session``                         a packet of the previous session is
                                                      handled as one of the current session
``arbiter_expect_at_packet_start``                    ``expect`` is set to the end of the
                                                      packet when the packet is taken
``engine_drain_write_cycle_4``                        the drain writes in cycle 4 of the
                                                      message that read it, instead of in
                                                      cycle 0 of the next
``engine_drain_move_after_next_lookup``               the move of message *k* is made in
                                                      cycle 4 of message *k* + 1, after
                                                      its lookup
``engine_drain_move_after_next_lookup_unasserted``    the same, with the assertion ``next
                                                      update sees every move`` taken out
``engine_swap_ignores_displaced_clear``               a clear of the displaced level's
                                                      slot does not cancel a swap
``engine_swap_frees_entry``                           a swap frees the stash entry instead
                                                      of keeping the displaced level in it
``engine_scrub_ignores_writes``                       the scrub write is not cancelled by a
                                                      write after the scrub read
``engine_late_read_slot``                             the builder may read up to cycle 7
``engine_scrub_stops_in_epoch_wait``                  the scrubber does not step while a
                                                      clear waits for an epoch
``engine_stash_victim_overwrites``                    in ``engine_stash_full``, a victim
                                                      always goes to stash entry 0, over
                                                      a level already stashed there
``engine_stash_full_displaces``                       in ``engine_stash_failure``, an
                                                      insert on a full stash displaces,
                                                      and its victim overwrites entry 0
``engine_stash_failure_not_stale``                    in ``engine_stash_failure``, an
                                                      insert failure leaves ``stale``
                                                      unchanged
``engine_stash_failure_keeps_rebuild``                in ``engine_stash_failure``, an
                                                      insert failure or a missing delete
                                                      leaves ``rebuild`` set
``engine_stash_failure_uncounted``                    in ``engine_stash_failure``, an
                                                      insert failure is not counted
``engine_stash_swap_to_bank_left``                    in ``engine_stash_counter``, a swap
                                                      takes the counter's bank even when
                                                      the entry last left it
``arbiter_down_line_unread``                          the literal rule: a down line is not
                                                      read and is drained of packets that
                                                      start below ``expect``
``arbiter_down_line_frozen``                          the literal rule, with the drain
                                                      limited to duplicates so that the
                                                      stop is reported
``arbiter_waits_for_every_up_line``                   the first gap rule, with the timer
                                                      running only while every line that
                                                      is up has a packet ahead
``arbiter_waits_for_up_lines``                        the revised gap rule, with the timer
                                                      running only while a line that is
                                                      up has a packet ahead
``arbiter_up_lines_without_timeout``                  the revised gap rule and the
                                                      earlier line rule, with the line
                                                      timeout and both invariants taken
                                                      out, so that the stop is reported
                                                      as a deadlock
``arbiter_session_flapping``                          a session other than the current
                                                      and the previous one is a restart
``arbiter_timeout_with_packet_queued``                the earlier line rule of the RTL: a
                                                      line times out whatever its FIFO
                                                      holds and comes back up only with
                                                      a packet taken
``arbiter_older_dropped_for_good``                    the session rule before the older
                                                      window, with the publisher coming
                                                      back: half the session numbers are
                                                      older, and older packets are
                                                      dropped with no gap or restart
``arbiter_one_line_restart``                          a line that is down counts as one
                                                      that delivered older packets, so
                                                      older packets of one line restart
                                                      the channel
``record_read_capture_for_taking_ports``              the builder captures a record only
                                                      while a port still takes it, so a
                                                      flush after the grant leaves the
                                                      record uncaptured
``record_read_beats_from_rows``                       each beat is loaded from the live
                                                      rows of the granted slot, not from
                                                      the held registers
``record_read_request_at_grant``                      the builder raises its next request
                                                      in the cycle in which it sees the
                                                      grant, and the engine's stream guard
                                                      is one cycle
``record_read_ahead_kept``                            a message for the held slot does not
                                                      drop the held rows in cycle 8
====================================================  ======================================

A returning link now brings a line up by itself, so
``arbiter_down_line_frozen`` and ``arbiter_up_lines_without_timeout`` also
bring back the earlier line rule and take out the invariant ``a line that
holds a packet is up``. Without that, the stops that they report are left
by the next ``link restored`` step.

The check ``arbiter_silent_line_beside_down_line`` takes the line timeout
out of the model as well, but under the current rule, and must pass.

In ``engine_drain_write_cycle_4`` the drain chooses an empty candidate in
cycle 1, the message's own lookup in cycle 2 chooses the same entry for a
new key, the drain writes its key there in cycle 4, and the message
overwrites it in cycle 6. This is the lost level that cycle 0 of the next
message avoids. In ``engine_scrub_ignores_writes`` the scrubber reads an
entry of a cleared slot, a message writes a new level into it, and the scrub
write then removes the new level.

In ``engine_swap_ignores_displaced_clear`` a clear of slot 1 picks, in its
own cycle 1, a swap whose displaced level (slot 1, tick 1) belongs to the
slot that it clears. The drain write in cycle 0 of the next message, the
eleventh of the trace, finds the target no longer live. Made anyway, the swap
would stash a level of the cleared slot as a valid level of its rebuilt
book. In ``engine_swap_frees_entry`` the displaced level is lost at the
first swap that is not cancelled, and the assertion fires right after the
drain write.

Directed test cases
-------------------

Each finding is kept as a directed test input. An arbiter case lists one
event per line (``A seq count [session]``, ``B seq count [session]``,
``DOWN A``, ``UP A``, ``FLUSH A``, ``WAIT us``) after a comment header that
gives the expected outcome, and ends with an ``EXPECT`` line that lists the
messages queued to the engine in order, with ``G`` for a gap. ``COUNT name
value`` lines check a counter of the model at the end, and ``CONFIG name
value`` lines before the first event set ``line_timeout_us``,
``gap_timeout_us`` or ``message_ns``, which is otherwise zero. Events are
100 ns apart unless a ``WAIT`` separates them. The model's unit test
``arbiter.directed_cases`` plays every arbiter case through the arbiter
model and fails on a case that it cannot read or that has no ``EXPECT``
line. An engine case uses the message format of the engine testbench, which
plays it.

============================================  =====================================
Case                                          Finding
============================================  =====================================
``arbiter/both_links_lost``                   a down line never comes back up,
                                              after a link loss on both lines
``arbiter/both_lines_timed_out``              a down line never comes back up,
                                              after a line timeout on both lines
``arbiter/down_line_queued_packet``           a down line's drain discards
                                              messages that only it holds
``arbiter/silent_up_line``                    a silent line that is up holds off
                                              the gap timer
``arbiter/silent_line_beside_down_line``      a silent line beside a line that
                                              is down
``arbiter/older_session_after_skipped_one``   a late packet of a skipped session
                                              restarts the channel backwards
``arbiter/session_lag_two``                   the same with a line that lags by
                                              two sessions
``arbiter/line_timeout_queued``               a line times out with a packet
                                              queued
``engine/epoch_wait``                         a clear waiting for an epoch stops
                                              the scrubber
============================================  =====================================

The cases are in ``tests/cases/``, with the suffix ``.txt`` for the arbiter
and ``.msgs`` for the engine.
