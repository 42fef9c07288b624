Snapshot builder
----------------

Module ``snapshot_builder`` (book_clk, parameter ``LEVELS``, 6, or 5 for the
five-level format of release 1.0) turns the
engines' change reports into publication frames for the two output ports. It
keeps a subscription mask and a dirty set of 512 bits for each port, reads
each dirty instrument's record through the engine's read port once, and
writes it into the frame of every port that wants it. It also holds the
latency histograms. The rules it follows are those of the *Specification*
(*Conflation and output*, *Publication format*, *Time base*, *Latency*). This
page gives what you see at its ports and registers.

Instrument slot *s* (0 to 511) is engine ``s / 128``, engine slot
``s % 128``. Engine *e* belongs to channel ``e / 2``.

Ports
~~~~~

=====================  ===  =====  ==============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==============================================
clk                    in   1      book_clk
rst                    in   1      book-domain reset, synchronous, held for at
                                   least 16 cycles
e<n>_changed_*         in          ``changed_*`` of engine *n* (0 to 3)
e<n>_rd_*              ...         read port of engine *n*, see *Book engine*
p<q>_tx_*              ...         *Transmit FIFO, book side* of output port *q*
time_gray              in   32     time base in Gray code, already synchronized
                                   into book_clk
reg_*                  ...         *Register port* in the book domain
=====================  ===  =====  ==============================================

All four ``e<n>_rd_slot`` carry the same value. Only the ``e<n>_rd_req`` of
the engine being read is high.

Each engine sends a record as ``1 + LEVELS`` beats of 128 bits on
``e<n>_rd_data``, header first, in the layout of *Book engine*. The builder
ORs the four engines' beats instead of selecting one, so each engine's
``e<n>_rd_data`` must be zero in every cycle in which its ``e<n>_rd_valid``
is low. ``rd_grant`` must come at least one cycle after ``rd_req`` rises. The
first beat must come at least one cycle after ``rd_grant``, at the same
distance from the grant for every engine, and the other beats in the cycles
right after it. The card gives all of these: its stage on the engine record
clears each engine's beat register in every cycle without that engine's
``rd_valid``, the engine registers the request at its port, and it sends the
first beat 4 cycles after its grant. The grant and the beats pass one
register each, so at the builder's ports ``rd_grant`` comes at least 2 cycles
after ``rd_req`` and the first beat 4 cycles after ``rd_grant``.

Sizes
~~~~~

=========================  =================================  ================
Store                      Organization                       Resource
=========================  =================================  ================
dirty sets                 2 ports x 16 words x 32 bits       LUT RAM, 2 read
                                                              ports each
subscription masks         2 ports x 16 words x 32 bits       LUT RAM, 3 read
                                                              ports each
word summary               one bit per port and half word,    64 flip-flops
                           set when it has a dirty bit, one
                           cycle behind the dirty sets
record word                one beat of 128 bits, with the     flip-flops
                           record's receive time and a flag
                           for the histogram
histograms                 256 x 32 bits, live and held       2 DP16KD
histogram copy flags       128 bits in 16 words of 8, and a   LUT RAM, 2 read
                           valid bit per word                 ports, and 16
                                                              flip-flops
=========================  =================================  ================

A record is ``16 x (1 + LEVELS)`` bytes, 112 at six levels, and a frame
holds up to 13 of them, so a full frame is 1 + 13 x 7 = 92 words of 16 bytes.
At five levels a record is 96 bytes, a frame holds up to 14 and a full frame
is 1 + 14 x 6 = 85 words.

Dirty sets
~~~~~~~~~~

An engine's change report sets the instrument's dirty bit in every port whose
mask has it. ``changed_all`` does this for all 128 slots of the engine, one
32-bit word per cycle. The update port of the dirty sets applies one word per
cycle to both ports. A change reported in cycle *t* is in the dirty set from
cycle *t* + 2, when nothing else claims the update port.

Reports that find the update port busy wait, one entry per engine, and the
lowest waiting word is served first. A clear from a read and a mask write go
before any report. The engines report far fewer words than the update port
can take, so a report waits only behind those in front of it, at most 16
cycles when every engine reports ``changed_all`` at once as after reset.
Single reports of one engine that wait together, or arrive in consecutive
cycles, share one bit vector across the words they touch. They can then mark
a few further instruments of the same engine dirty, and such an instrument is
published once more. No report is ever lost.

Each port also keeps the number of its dirty bits, three cycles behind the
dirty set. Its highest value since reset is the ``DIRTY_PEAK`` counter.

Frames
~~~~~~

A port starts a frame with the first record that the builder requests for it
(see *Reads*), in a cycle of that request up to its grant in which all of
these hold:

* the port has the requested instrument dirty, as read when it was chosen;
* ``tx_queued`` was low in the previous cycle, and no commit of this port
  happened in the last two cycles;
* ``tx_space`` was at least 92 words (85 at five levels) in the previous
  cycle, so the whole frame fits before it is written;
* ``tx_idle`` was high two cycles before, or the port's dirty count was not
  zero in the previous cycle;
* no transmit flush of the port is being applied.

A start therefore never finds the port's dirty set empty, and it does not
wait for the word summary. The record count is fixed at the start. It is 1 if
``tx_idle`` was high two cycles before, otherwise the port's dirty count in
the previous cycle, at most 13 (14 at five levels). The count runs behind the dirty set, so
it never exceeds the dirty bits that the port can read. The header word is
written in the cycle after the start. Its ``sent`` field is the time base at
the start, converted from ``time_gray``, and its ``pubseq`` is the port's
previous number plus one, starting at 1 after reset.

The records follow as ``1 + LEVELS`` words each. ``tx_commit`` is asserted
together with the ``tx_write`` of the last word of the last record, and
``tx_length`` is ``16 + count x 16 x (1 + LEVELS)``. The payload bytes are
those of the *Publication format*, with these choices where the engine port
leaves room:

* ``instr`` is the feed ID when bit 108 of the header beat is set, and 0xFFFF
  for a slot with no feed ID;
* ``flags`` is bits 114:112 of the header beat (bit 0 stale, bit 1 bid side
  empty, bit 2 ask side empty);
* ``chan`` is the engine number divided by two.

Reads
~~~~~

The builder requests one record at a time. It takes the first dirty instrument
at or after a rotating pointer, over the union of the ports that are
assembling a frame and still have room and the ports that may start one, and
wraps around past slot 511. The pointer then moves to the slot after the one
read. A port takes the record if it has the instrument dirty at the time of
the choice and, at the grant, is assembling a frame with room or starts one
with this record.

``rd_req`` is held with ``rd_slot`` until ``rd_grant``. At the grant the
dirty bits of the taking ports are cleared, and each taking port's remaining
count drops by one. The picker then looks for the next record at once. Each
beat of the record is written into every taking port in the cycle after it
arrives, the header beat with the ``chan`` field added and the feed ID
replaced as described in *Frames*.

The next request is raised at the earliest ``LEVELS`` cycles after the last
grant, and only after the first beat of that grant's record has arrived.
Because every engine sends its first beat at the same distance from its
grant, two records then never overlap, and the engine's read latency needs
no parameter.

Latency
~~~~~~~

A change report reaches the engine's read port in four cycles, through the
dirty set and the picker. The table counts book_clk cycles from the cycle in
which ``e<n>_changed_valid`` is high at the builder's input, for a port with
nothing queued or being sent, while the update port and the picker are free.

=========  ===========================================================
Cycle      Step
=========  ===========================================================
0          ``changed_valid``, update staged
1          dirty word read, modified and written, word chosen
2          chosen word read
3          record chosen
4          ``rd_req`` raised, frame started
5          header written
*v*        first beat at the builder
*v* + 1    first record word written
*v* + 7    last record word written with ``tx_commit``
=========  ===========================================================

The engine sets *v*. It grants at the earliest in the cycle after the request
and sends the first beat 4 cycles after the grant (*Book engine*). At five
levels the record is one word shorter and the commit comes one cycle
earlier.

In the card the change report, the grant and the beats each pass one
register, while ``rd_req`` goes straight to the engine (*Card top level*,
*Pipeline stages between units*). The engine raises ``changed_valid`` in cycle
8 of its message, 9 cycles after the take, and reads the reported slot ahead
in cycle 11. Counted from the report, a one-record frame on an idle port is
committed as follows, at six levels.

==================================  =====
Step                                Cycle
==================================  =====
``changed_valid`` at the engine     0
``changed_valid`` at the builder    1
engine reads the slot ahead         3
``rd_req`` and frame start          5
request registered, header written  6
``rd_grant`` at the engine          6
``rd_grant`` at the builder         7
first beat at the builder           11
``tx_commit``                       18
==================================  =====

The request finds the slot held, so the grant does not wait for the engine's
next free cycle, whatever message the engine takes after the report. Without
the read ahead, a request that found a message in progress waited for its
cycle 11, and the commit came in cycle 27 to 29.

When two records are due, the second request waits for the first grant, for
a pass of the picker and for the spacing of ``LEVELS`` cycles. A change
reported one message after another change of the same engine, with messages
back to back, is committed in cycle 18 of its own report. When engines 0 and
1 report in the same cycle and engine 0 is read first, engine 1's request is
raised in cycle 16, finds engine 1's record held and is committed in cycle
29. If engine 1 takes another message for the same slot before the request
arrives, the held record is dropped, and the request waits until engine 1
has read the slot again or is free. The commit then comes in cycle 29 to 40
of the first report, with the later message's change in the same record.

The *Specification*'s latency budget gives the engine 12 book cycles from
the take and the next read slot, the record read, the frame write and the
commit 27 more, so the commit is due 39 cycles after the take, which is
cycle 30 of the table. Every case of a single change is within the budget,
and so is the second of two changes, on one engine or on two. The case of
the last paragraph exceeds it by 1 to 10 cycles when the second engine takes
the message for the same slot in cycle 15 to 24 of its reporting message.
The figures come from the latency bench of the card (``make
builder-latency``, run record *Builder latency*).

Latency histograms
~~~~~~~~~~~~~~~~~~

Each port has a histogram of 64 bins. Every record that a port takes is
counted in the port's histogram, with its age taken as the frame's ``sent``
minus the record's ``rxtime``, in 8 ns units and modulo 2^32. Bin *b* counts
ages from 2b to 2b + 1, so each bin is 16 ns wide. Bin 63 also counts every
larger age. An age that is negative as a signed 32-bit number goes into bin 0,
which happens when a record read late in a frame carries a message received
after the frame started. A record whose ``lastseq`` and ``rxtime`` are both
zero is not counted, since its instrument has seen no feed message.

Registers
~~~~~~~~~

The registers of port *q* start at word address 0x7000 + 0x100 *q*, and the
histograms sit at 0x7800 to 0x787F. An access to any other address in these
ranges gets no acknowledge. No register answers while the book domain is in
reset.

======  ==============  ======  =====  ==========================================
Offset  Name            Access  Reset  Meaning
======  ==============  ======  =====  ==========================================
0x00    ``MASK0``       RW      0      bit *i* of ``MASKw`` subscribes slot
...                                    32w + i
0x0F    ``MASK15``      RW      0
0x10    ``FRAMES``      RO      0      frames committed
0x11    ``RECORDS``     RO      0      records taken, including those of frames
                                       later aborted
0x12    ``DIRTY_PEAK``  RO      0      bits 9:0, highest number of dirty bits
0x13    ``ABORTED``     RO      0      frames aborted by a transmit flush
======  ==============  ======  =====  ==========================================

============================  ==========  ======  =====================================
Address                       Name        Access  Meaning
============================  ==========  ======  =====================================
0x7800 + 0x40 *q* + *b*       ``HIST``    RO      bin *b* of port *q*
============================  ==========  ======  =====================================

A write of a mask word is acknowledged after the dirty set has been updated,
4 to 5 cycles after ``reg_valid``. A write to a read-only register is
acknowledged and has no effect. A mask read is answered in 3 cycles, a counter
read in 2, a histogram read in 5 to 7.

Every counter and every bin is 32 bits and wraps. A read returns the holding
copy made by the last ``reg_snapshot`` or reset, so all counters and both
histograms read after one snapshot are consistent with each other. The bins
are held by copy on write. The first increment of a bin after a snapshot
saves the old value, and a bin not yet incremented reads its live value,
which has not moved. A snapshot in the same cycle as an increment includes
the increment.

Mask writes
~~~~~~~~~~~

A mask write replaces the word and sets the dirty bits of the slots it adds.
Bits it removes from the mask leave any dirty bit in place, so an instrument
removed while dirty is published once more. A frame's count therefore never
exceeds the dirty bits that its port can still read.

Transmit flush
~~~~~~~~~~~~~~

A ``tx_flush`` pulse aborts the port's frame at once. From the flush cycle on,
the builder writes nothing into that port and gives no commit, and
``ABORTED`` counts the frame if one was being assembled. Its ``pubseq`` is not
used again, so the published numbers show a hole.

The port's dirty set is then loaded from its mask, one word in every cycle in
which the update port has nothing else to do, so every subscribed instrument
is published again. No frame starts on the port until all 16 words are loaded
and counted, at least 21 cycles after the pulse, and the output port reports
space again. A second flush during the load restarts it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================  ==========================================
Requests                                   Outcome
=========================================  ==========================================
An engine reports a change of the slot     The dirty bits stay set. The record is
(or ``changed_all``) in the cycle of the   still written, and the slot is read again
``rd_grant`` that reads it                 for a later frame.
A change report in the same cycle as the   The change is filtered by the mask before
``reg_valid`` of a mask write              the write if it is applied first, by the
                                           new mask if it is still waiting. Either
                                           way an added slot becomes dirty, and a
                                           removed slot is published at most once
                                           more.
Both ports want the same record            It is read once and written into both
                                           frames in the same cycles. Both dirty
                                           bits are cleared at the grant, and each
                                           port's histogram counts it. A port that
                                           could not start or had no room when the
                                           word was chosen does not take it.
``tx_flush`` during a frame                See *Transmit flush*. A record being read
                                           is still written to the other port if it
                                           takes it.
``tx_flush`` in the cycle of a commit      The commit is withheld, and the frame
                                           counts as aborted.
``reg_snapshot`` in the cycle of a         The holding copy includes the increment.
histogram increment                        The copy flags of all bins clear at
                                           once.
A mask write while a transmit flush is     The write is applied first. A word not
loading the same port                      yet loaded then takes the new mask.
A grant's clear and a mask write due in    The clear is applied first and the
the same cycle                             mask write in a later cycle, so a slot
                                           that the write adds is dirty again.
=========================================  ==========================================

Reset
~~~~~

A book-domain reset clears the masks and dirty sets (one word per cycle while
``rst`` is high, which is why it must last 16 cycles), the counters and their
holding copies, and the publication numbers. The live histograms are cleared
by a sweep of 128 cycles after reset, during which an unswept bin reads as
zero. A register access in the first cycle after reset is answered normally.
