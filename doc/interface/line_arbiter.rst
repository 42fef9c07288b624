Line arbiter and decoder
------------------------

Module ``line_arbiter`` serves one channel (parameter ``CHANNEL``) on
book_clk. It reads line A (feed port 2c) and line B (feed port 2c + 1) from
their receive FIFOs, takes each sequence number of the channel once, looks up
each message's feed instrument ID in the channel's instrument map and queues
the message to engine 2c or 2c + 1. Host writes of map entries and window
bases reach the same two queues as messages, in order with the feed. The
rules it follows are those of the *Specification* (*Feed format*, *Receive
FIFO*, *Line arbitration*, *Decoder*). This page gives what you see at its
ports and registers.

Ports
~~~~~

===========================  ===  =====  =====================================
Port                         Dir  Width  Meaning
===========================  ===  =====  =====================================
clk                          in   1      book_clk
rst                          in   1      book-domain reset, synchronous
a_rx_*, b_rx_*               ...         *Receive FIFO, book side* of line A
                                         and line B
e0_msg_*, e1_msg_*           ...         ``msg_*`` ports of the channel's
                                         first and second engine
reg_*                        ...         *Register port* in the book domain
===========================  ===  =====  =====================================

``rx_link`` and ``rx_level`` are taken as book-domain signals. ``rx_pop``
is never asserted while ``rst`` or ``rx_flush`` is high, and ``msg_valid``
is low while ``rst`` is high.

Normal operation
~~~~~~~~~~~~~~~~

Reading packets
^^^^^^^^^^^^^^^

Each line has its own reader. As soon as a frame is committed it takes the
descriptor and the packet header into registers, which leaves the first
message word at the head of the FIFO. A descriptor with a length of zero has
no header word behind it. Its reader still spends the header cycle, with
``rx_pop`` low, and the packet is then sorted as malformed. The header is
sorted against the channel's state, and the arbiter makes at most one
decision per cycle:

==============  ==========================================  =====================
Head            Condition                                   Outcome
==============  ==========================================  =====================
excluded        the line's exclude bit is set, whatever     dropped, counted in
                the header                                  ``excluded``
malformed       no header word, length not 16 + 16 x        dropped, counted
                count, count above 91, or channel byte
                not ``CHANNEL``
old session     older session equal to the previous         dropped, counted in
                session                                     ``old_session``
older session   any other older session                     dropped, counted in
                                                            ``older_session``
duplicate       current session, seq + count <= ``expect``  dropped, counted
usable          current session,                            skip ``expect`` - seq
                seq <= ``expect`` < seq + count             messages, apply the
                                                            rest
ahead           current session, seq > ``expect``           held at the head
new session     newer session, an older session once        gap, adopt, apply
                ``older_restart`` is set, or any packet
                while unsynchronized
==============  ==========================================  =====================

A session is older when its number minus the current session, taken modulo
65,536, is 65,280 to 65,535 (bits 15:8 all set), so 1 to 256 behind, and
newer when the difference is 1 to 65,279 (*Specification*, *Line
arbitration*, *Session restart*). The previous session is always older than
the current one.

A dropped packet is discarded by its own reader at one word per cycle, in
parallel with the other line. A decision needs a cycle in which ``expect``
did not move, so line B starts to discard a duplicate while line A applies
only when line A is held by a full queue. Only one line
applies at a time. When both heads are usable, the one with the lower seq is
applied, line A on a tie.

Messages
^^^^^^^^

The applying line hands over one message word per cycle. Every message from
``expect`` onward advances ``expect`` by one when it is read, whatever its
type, so ``expect`` always names the message after the last one read.

====  ===============  =====================================================
Type  Feed message     Action
====  ===============  =====================================================
1     level set        decoded, ``msg_type`` 0
2     snapshot begin   decoded, ``msg_type`` 1
3     snapshot end     decoded, ``msg_type`` 2
4     heartbeat        nothing further
else  unknown          counted as an unknown type
====  ===============  =====================================================

A decoded message looks up its feed ID in the map. An ID above 4095 or an
entry without its valid bit is counted as unmapped and dropped. Otherwise the
message is queued to the entry's engine with ``msg_slot`` from the entry,
``msg_side`` and ``msg_snapshot`` from flag bits 0 and 1, ``msg_price`` and
``msg_qty`` as received, ``msg_seq`` equal to its sequence number and
``msg_time`` equal to the receive time of the descriptor.

Each engine queue holds 16 messages. When the message at the end of the
decode pipeline does not fit, the applying line stops being read until it
does. A queue entry shares one field between ``msg_qty`` and ``msg_instr``.
A map message carries its ID in ``msg_instr`` and the same 13 bits in
``msg_qty``, and every other type shows the low 13 bits of ``msg_qty`` on
``msg_instr``. Gap, map and base messages are otherwise zero in every field
they do not use, and decoded feed messages carry the feed's fields as
received.

Latency and rate
^^^^^^^^^^^^^^^^

With both queues empty and nothing to skip, ``msg_valid`` rises 7 cycles
after the first cycle in which ``rx_valid`` is high with the descriptor at
the head of an idle line. Every skipped message adds one cycle. The arbiter
reads one word per cycle from the applying line and decodes up to one
message per cycle, so it is never the limit for an engine that takes
12 cycles per message. In a run of 728 messages to one engine pacing itself
at 12 cycles per message, with both lines carrying the same 91-message
packets, the last message is taken 7 + 727 x 12 = 8,731 cycles after the
first cycle in which ``rx_valid`` is high with the descriptor, so the run
spans 8,732 cycles counted from that cycle to the last take inclusive.

Registers
~~~~~~~~~

The registers of channel *c* start at word address 0x2000 + 0x100 c. Every
access is acknowledged 3 cycles after the ``reg_valid`` cycle. A request
that arrives while the previous one of this unit is still open is ignored,
which the register crossing never does. Offsets that are not listed read as
zero and ignore writes.

======  ==============  ======  ======  =========================================
Offset  Name            Access  Reset   Meaning
======  ==============  ======  ======  =========================================
0x00    gap_timeout     RW      2700    bits 15:0, gap timer limit in book
                                        cycles (30 us)
0x01    high_water      RW      372     bits 9:0, FIFO level in words above
                                        which a packet ahead is a gap at once
0x02    line_timeout    RW      90000   bits 23:0, silent book cycles after
                                        which a line is down (1 ms)
0x03    status          RO      \-      see below
0x04    expect_low      RO      0       ``expect`` bits 31:0, holding copy
0x05    expect_high     RO      0       ``expect`` bits 63:32, holding copy
0x06    exclude_a       RW      0       bit 0, line A is excluded from
                                        arbitration, see *Line exclusion*
0x07    exclude_b       RW      0       bit 0, line B is excluded from
                                        arbitration, see *Line exclusion*
0x10    counters        RO      0       16 words, see *Counters*
0x20    older_session   RO      0       bits 31:0, a counter, see *Counters*
0x21    excluded        RO      0       bits 31:0, a counter, see *Counters*
======  ==============  ======  ======  =========================================

=====  ===============  ======================================================
Bit    Status field     Meaning
=====  ===============  ======================================================
0      line_up_a        line A has link and is not timed out
1      line_up_b        line B has link and is not timed out
2      synchronized     a session has been adopted since reset
3      link_a           ``a_rx_link``
4      link_b           ``b_rx_link``
5      previous_valid   a previous session is known
6      host_pending     a host write's messages are not yet all in the
                        engine queues
7      map_clearing     the map and the base copies are being cleared
                        after reset
8      older_restart    the older-only timer has run out and the next
                        older packet at a head is a restart
31:16  session          current session
=====  ===============  ======================================================

Counters
^^^^^^^^

Every counter is 32 bits wide and wraps. A read returns the holding copy made
by the last ``reg_snapshot``, which holds every counter and ``expect`` as
they stood before the events of the snapshot cycle. Counters and copies
return to zero on reset.

======  ================  ====================================================
Offset  Counter           Counts
======  ================  ====================================================
0x10    taken_a           well-formed packets taken from line A while it had
                          link (applied, adopted, duplicate, old session or
                          older session)
0x11    taken_b           the same for line B
0x12    duplicates        duplicate packets
0x13    skipped           messages skipped because they were already applied
0x14    malformed         malformed packets
0x15    gaps              gaps, including the one at start-up and at every
                          restart
0x16    restarts          session restarts
0x17    old_session       packets of the previous session
0x18    down_a            times line A went down
0x19    down_b            times line B went down
0x1A    flushes           ``rx_flush`` pulses of either line
0x1B    unknown_types     messages of an unknown type
0x1C    unmapped          decoded messages without a valid map entry
0x1D    map_writes        map writes accepted
0x1E    base_writes       window base writes accepted
0x1F    writes_dropped    map or base writes dropped (see *Host writes*)
0x20    older_session     packets of a session older than the current one
                          other than the previous session
0x21    excluded          packets dropped because their line was excluded
======  ================  ====================================================

The copies at 0x10 to 0x1F are made by one adder in the 16 cycles after the
snapshot. ``older_session`` and ``excluded`` have their own incrementers, and
their copies are made in the first of those cycles, so they belong to the
same set as the others. A read
of a counter whose copy is not made yet makes it first, so a read is never
delayed and never sees a mixed set. A snapshot that arrives before the
previous copy is complete is taken when it is, and a read in between returns
the previous copy.

Instrument map and window bases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The map of channel *c* is at 0x4000 + 0x1000 c, one word per feed ID. The
window bases of engines 2c and 2c + 1 are at 0x6000 + 0x80 e, one word per
slot, and this unit answers both. A map word holds the fields below, and a
base word holds the base price in ticks, 32 bits in two's complement. Map
each engine slot from one feed ID at most.

======  ======  ===========================================================
Bits    Field   Meaning
======  ======  ===========================================================
8       valid   the ID is mapped
7       engine  0 for engine 2c, 1 for engine 2c + 1
6:0     slot    engine slot
31:9            written as zero, read as zero
======  ======  ===========================================================

A map read returns the entry. A base read returns the last base written to
that slot and accepted (see *Host writes*) since the last book-domain reset,
or zero if there was none. The unit keeps its own copy of every accepted
base in one DP16KD, so a read shows the value as soon as the write is
acknowledged, even while its base message still waits for an engine queue.
A dropped write leaves the copy as it was. Both reads are acknowledged 3
cycles after ``reg_valid``, well inside the endpoint's wait of 16 cycles.

The map and the base copies are cleared after every book-domain reset, which
takes 4,096 cycles (about 46 us) while ``map_clearing`` is set. A map or base
read during the clear returns zero. No FIFO is read during the clear, which
the receive FIFOs can hold for 61 us at line rate. The engines also forget
their bases and feed IDs on that reset, so you must write every map entry
and base again after it, once ``map_clearing`` reads zero.

Host writes
^^^^^^^^^^^

A map write queues up to two map messages (``msg_type`` 4):

* if the old entry was valid and the new one differs from it, one to the
  old engine and slot with ``msg_instr`` zero;
* if the new entry is valid, one to its engine and slot with ``msg_instr``
  set to {1, feed ID}.

The first is queued before the second. A base write queues a base message
(``msg_type`` 3) with the data word as ``msg_price``.

A write takes effect at one point in the stream of feed messages. The map is
looked up as a message leaves its receive FIFO. Every message read up to and
including the cycle of the request uses the old entry and is queued before
the host's messages. No FIFO is read from the next cycle until the host's
messages are in the engine queues, and every message read after that uses
the new entry. Host messages wait until the decode pipeline is empty and
every engine queue they need has room.

Writes are acknowledged at the usual time and kept until their messages are
in the engine queues. Up to 17 writes can wait, one being served and 16
queued behind it. A write that finds no room is dropped and counted in
``writes_dropped``, and so is a map or base write while ``map_clearing`` is
set.
If an engine may be stalled for long, for example during its reset sweep,
poll ``host_pending`` rather than sending more than 17 writes.

Special cases
~~~~~~~~~~~~~

Gaps
^^^^

The arbiter waits while no head can be taken and either line holds a packet
ahead at its head, whether that line is up or down. A line that holds
nothing at its head does not hold the wait off, and neither does a line
whose reader is still taking a header. The gap timer counts the cycles of
the wait. It restarts from zero in every cycle in which a head can be taken
(to apply or adopt it, or to drop it as malformed or a duplicate), in which
a packet is being applied, or in which neither line holds a packet ahead.
Dropping a head of an older session, the previous one included, does not
restart it, and neither does a line that goes down during the wait. For a
packet ahead committed to an idle line at cycle *k*, with nothing to take
on the other line, the wait begins at *k* + 3. After a head is taken at
cycle *t*, a wait can begin again at *t* + 1.

A gap is declared in a cycle in which no head can be taken, each line either
holds a packet ahead at its head or had an idle reader and an empty FIFO in
the cycle before, and one of these holds:

============================================  ================================
Condition                                     Gap at
============================================  ================================
the wait has lasted ``gap_timeout`` cycles    the wait's first cycle +
                                              ``gap_timeout``, so *k* + 3 +
                                              ``gap_timeout`` after the commit
                                              above
either FIFO holds more than ``high_water``    the cycle after ``rx_level`` of
words                                         either line first exceeds
                                              ``high_water``
every line that is up holds a packet ahead    *k* + 3 after the commit of the
and fewer than two lines are up (any line     packet ahead
ahead with both lines down)
============================================  ================================

No gap is declared in a cycle in which either line flushes, a packet is being
applied, the decode stage holds a message or a host write holds the FIFOs.
The gap is then declared in the first cycle without them. A line whose
reader is taking or dropping a packet of an older session holds neither a
packet ahead nor an empty FIFO, so it also defers the gap until it has
discarded the packet, at one word per cycle. When the only packet ahead is on a line that is down and the line that is up holds
nothing, the timer row applies, so the gap comes at *k* + 3 +
``gap_timeout`` whether the line went down before or after the commit.

The gap sets ``expect`` to the lowest seq among the held heads and queues a
gap message (``msg_type`` 5) to both engines, after every message decoded
before it, so it reaches the engines' inputs 3 cycles later if both queues
have room.

Lines
^^^^^

A cycle is silent for a line when ``rx_link`` was high in the cycle before,
``rx_valid`` is low and the line's reader holds no packet (it is not taking
a header, holding a head, applying or discarding a packet). The line's
silence count restarts from zero in every other cycle and counts the silent
cycles in a row. If cycles *c* to *c* + ``line_timeout`` are all silent, the
line is down from cycle *c* + ``line_timeout`` + 1, and ``down_a`` or
``down_b`` counts the change. The line is up again:

* from the cycle after ``rx_valid`` rises, when a frame is committed to a
  line that timed out;
* from the cycle after ``rx_link`` rises, whatever the line did before it
  lost link.

A line is also down from the cycle after ``rx_link`` falls, which
``down_a`` or ``down_b`` counts in the same way. Taking a packet plays no
part in these rules, so a line whose head waits behind a full engine queue,
or behind the other line's packet, stays up however long it waits. After
reset a line is up while its ``rx_link`` is high. A line whose ``rx_link``
has stayed low since the reset is down, and ``down_a`` or ``down_b`` does not
count it. ``line_up_a`` and ``line_up_b`` in ``status``
show the state of the cycle in which the status word is read.

A line that is down is still read as usual, so frames that it committed
before it lost link or fell silent are used, but it is never waited for. A
packet ahead at its head starts the wait like one on a line that is up.

The feed port holds ``rx_link`` low while its receive clock is stopped
(*Feed port*, *Link status*), so a PHY that stops RXC during a link loss
also gives a falling edge, and the line is up from the cycle after RXC and
the link return.

Start-up and restart
^^^^^^^^^^^^^^^^^^^^

After reset the arbiter is unsynchronized. The first well-formed packet it
takes declares a gap, sets the session and ``expect`` to the packet's seq
and is applied. When both lines offer one at once, the lower seq is taken,
line A on a tie. A packet of a newer session is a restart. It is taken only
when no usable packet waits on either line, line A first. The current
session becomes the previous one and the packet is adopted as at start-up.

A packet of an older session is dropped and counted at the head, whatever
its seq, as the table under *Reading packets* gives. It does not change the
session, the previous session, ``expect`` or the gap timer, and no gap
message is queued for it. Each such packet delays a decision on the other
line by at most one cycle, because only one head is decided per cycle, and
its words are then discarded in parallel with the other line.

The older-only timer starts in the cycle after an older packet (the previous
session included) is dropped while the timer is idle, and returns to idle in
the cycle after a packet of the current session is applied, dropped as a
duplicate or adopted, and after reset. Each line has a flag that is set by
an older drop from that line while the timer runs or in the cycle that
starts it, and cleared when the timer returns to idle. ``older_restart`` is
set one cycle after the timer has run for ``gap_timeout`` cycles while both
flags are set. It is cleared by the next adoption. While it is set, an older
head is sorted as a new session and is adopted like one, from the second
cycle after ``older_restart`` rises at the earliest, line A first.

When the timer has run for ``gap_timeout`` cycles and each line has its flag
set or is not up (down by link or timeout, or excluded), a gap message is
queued to both engines in the first cycle in which neither line holds a
sorted head and no packet, flush, host write or decode blocks a decision.
``expect`` and the session are kept, ``gaps`` counts it, and no further gap
of this kind is queued until the timer has returned to idle. With both flags
set this gap usually comes before the adoption, which queues its own gap.

Line exclusion
^^^^^^^^^^^^^^

``exclude_a`` and ``exclude_b`` each hold one bit. A write of 1 to one of
them while the other reads 1 is ignored, so the bit stays clear, and a write
of 0 always clears it. Check the bit by reading it back after the write.
Both bits are clear after reset.

The bit is sorted with the head, so it applies to every head sorted from the
cycle after the write's acknowledge. An excluded line's head is dropped at
one word per cycle like any other dropped head and counted in ``excluded``.
For the gap rules an excluded line is not up and never holds a packet ahead,
and its reader counts as idle with an empty FIFO. ``line_up_a``,
``line_up_b``, ``down_a`` and ``down_b`` follow the link and the timeout
alone and are not changed by the bit.

FIFO flush
^^^^^^^^^^

``rx_flush`` returns the line's reader to its idle state at once. If that line
was applying a packet, the rest of the packet is abandoned, the messages
already read still reach their engines and ``expect`` stays at the message
after the last one read. No decision is made in a cycle in which either line
flushes.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
Both lines commit the same seq in the same  line A is applied, then line B's
cycle                                       packet is a duplicate or is skipped
                                            up to ``expect``
Both lines hold usable heads                lower seq first, line A on a tie
One line drops a packet while the other     the drop starts when the applying
applies                                     line is held, then both are read
                                            in the same cycles
A host map write and a feed message for     the message uses the old entry and
the same ID in the same cycle               is queued before the map messages
A host write while an engine queue is full  acknowledged at the usual time and
                                            kept in the host write queue, and
                                            no FIFO is read until its messages
                                            are queued
A host write while the host write queue     dropped, ``writes_dropped``
is full, or a map write during the clear
A gap while a queue is full                 the gap message waits for room in
                                            both queues, and nothing is read
A base read after a base write to the same  the written value, once the write
slot                                        is acknowledged, even before the
                                            engine has taken its message
A base read and a base write to the same    never in one cycle, since the unit
slot                                        serves one access at a time. A
                                            read returns the last write
                                            acknowledged before it
A base write that is dropped                the copy keeps its old value
A map or base read during the clear         zero
``reg_snapshot`` and a counter event in     the event is not in the copy
the same cycle
A counter read before its copy is made      the copy is made first and returned
Both FIFOs flush in the same cycle          ``flushes`` counts two
A packet of an excluded line at its head    dropped and counted in
                                            ``excluded``, never taken or waited
                                            for
A write of 1 to ``exclude_b`` while         ignored, ``exclude_b`` reads back
``exclude_a`` is set, or the reverse        0
A packet of an older session at one head    the older packet is dropped and
while the other line applies or waits with  counted, the other line's packets
a packet ahead                              are applied as without it, and the
                                            gap timer runs on
A line's head waits longer than             the line stays up and ``down_a``
``line_timeout``, behind a full queue or    or ``down_b`` does not count
the other line's packet
A frame committed to a line that has timed  the line is up from the cycle
out                                         after ``rx_valid`` rises
``rx_link`` returns after a long loss       the line is up from the next
                                            cycle, before any packet
``reg_snapshot`` and an older-session drop  the drop is not in the copy of
in the same cycle                           ``older_session``
A flush while its line is applying          packet abandoned, ``expect`` kept
==========================================  =====================================
