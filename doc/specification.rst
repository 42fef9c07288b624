Price-level book appliance specification
========================================

The card takes two market-data channels, each as an A line and a B line of
UDP multicast on four gigabit RGMII feed ports. It arbitrates the lines by
sequence number, keeps a price-level book for 512 instruments in four book
engines, and publishes conflated six-level snapshots on two gigabit RGMII
output ports. A host configures the card and reads its counters over a USB
FIFO bridge. The device is an LFE5U-85F, speed grade 8, in the CABGA756
package.

This document gives every rule that you need to verify the card. Ports and
registers are listed in *Interface*, pins in *Pin and bank plan*, clocks and
resets in *Clock and reset plan*.

Data flow
---------

A feed port receives a frame, checks its FCS, filters it by destination group
and UDP port, and writes the UDP payload into its receive FIFO as 16-byte
words. A frame becomes visible to the book clock only when its last word is
committed, so a frame with a bad FCS is never seen. The line arbiter of a
channel reads the A and B FIFOs, takes each message sequence number once from
whichever line has it first, and drops duplicates. The decoder maps the
feed's instrument ID to an engine and an engine slot and queues the message
to that engine. The engine applies the level update and reports the
instrument as changed. The snapshot builder marks it dirty for every output
port that subscribes to it, reads its top levels from the engine, formats
records into a frame and hands the frame to the output port.

=====================  =====  ==========  ====================================
Unit                   Count  Clock       Contents
=====================  =====  ==========  ====================================
Feed port              4      rx_clk[n],  RGMII in and out, MAC, group filter,
                              tx_clk      IGMPv2, 8 KB receive FIFO, counters
Line arbiter, decoder  2      book_clk    A/B arbitration, gap timer,
                                          instrument map, engine queues
Book engine            4      book_clk    level tables, stash, occupancy
                                          bitmap, top-level cache, state
Snapshot builder       1      book_clk    dirty sets, record and frame
                                          assembly
Output port            2      book_clk,   8 KB transmit FIFO, MAC, RGMII out
                              tx_clk
Statistics             1      tx_clk,     time base, latency histograms
                              book_clk
Host bridge            1      usb_clk     USB FIFO protocol, register bus,
                                          two MDIO masters
=====================  =====  ==========  ====================================

Word and byte order
-------------------

Every multi-byte field on the wire is big-endian. Inside the card a 16-byte
word carries byte *k* of the word in bits [127-8k:120-8k], so the first byte
on the wire is the most significant byte of the word.

Feed format
-----------

A feed packet is the payload of a UDP datagram. It holds a 16-byte header and
up to 91 messages of 16 bytes, so its length is exactly 16 + 16 x count
bytes, at most 1,472.

Packet header
~~~~~~~~~~~~~

=====  =====  ===============================================================
Bytes  Field  Meaning
=====  =====  ===============================================================
0      chan   channel, 0 or 1
1      count  number of messages, 0 to 91
2-3    sess   session number
4-7           reserved, sent as zero and ignored
8-15   seq    sequence number of the first message
=====  =====  ===============================================================

Message *i* of the packet has the implicit sequence number seq + i. The
publisher advances the session number by one, modulo 65,536, whenever it
restarts its sequence. It must keep the number across its own restarts and
across a failover, because the card drops a packet of a session up to 256
behind the one it follows (*Line arbitration*, *Session restart*). A
publisher that has lost its number may start on any other one, and the card
then restarts on it.

Message
~~~~~~~

=====  ========  ============================================================
Bytes  Field     Meaning
=====  ========  ============================================================
0      type      1 level set, 2 snapshot begin, 3 snapshot end, 4 heartbeat
1      flags     bit 0 side (0 bid, 1 ask), bit 1 snapshot level
2-3    instr     feed instrument ID, 0 to 4095
4-7    price     price in ticks, two's complement
8-11   qty       quantity, unsigned; zero deletes the level
12-15            reserved, sent as zero and ignored
=====  ========  ============================================================

A level set sets the quantity of one price level, adding the level if it is
new. A heartbeat carries no instrument and only advances the sequence. Any
other type value is counted as unknown and skipped, but its sequence number is
still taken.

Snapshot cycle
~~~~~~~~~~~~~~

The publisher sends, for every instrument in turn, a snapshot begin, one level
set with the snapshot-level flag for each populated level, and a snapshot end.
These messages are in sequence with the incremental ones, and no incremental
message for an instrument falls between its begin and its end. The cycle
repeats without pause, so a stale instrument is rebuilt within one cycle time.

Publisher timing
~~~~~~~~~~~~~~~~

When a line has nothing else to send, the publisher sends a packet with one
heartbeat at least every 100 us. The card's line timeout defaults to 1 ms.

Publication format
------------------

A publication frame is the payload of a UDP datagram. It holds a 16-byte
header and up to 13 records of 112 bytes, so a full frame carries
16 + 13 x 112 = 1,472 bytes, the largest UDP payload of an untagged
1,518-byte Ethernet frame. A fourteenth record would not fit.

Frame header
~~~~~~~~~~~~

=====  =======  =============================================================
Bytes  Field    Meaning
=====  =======  =============================================================
0      port     output port, 0 or 1
1      count    number of records, 1 to 13
2      levels   levels per side in each record, 6
3               reserved, zero
4-7    sent     time base at frame start, 8 ns units
8-15   pubseq   publication sequence number of the port, +1 per frame
=====  =======  =============================================================

The publication sequence number of a port starts at 1 after a book-domain
reset and counts every frame that the builder commits. A frame aborted by a
transmit-domain reset leaves a hole in the numbers.

Record
~~~~~~

======  ========  ===========================================================
Bytes   Field     Meaning
======  ========  ===========================================================
0       chan      channel of the instrument
1       flags     bit 0 stale, bit 1 bid side empty, bit 2 ask side empty
2-3     instr     feed instrument ID
4-7     rxtime    receive time of the frame that carried ``lastseq``,
                  8 ns units
8-15    lastseq   sequence number of the last feed message applied to the
                  instrument
16-63   bids      six bid levels, best (highest price) first
64-111  asks      six ask levels, best (lowest price) first
======  ========  ===========================================================

A level is a price in ticks (4 bytes, two's complement) followed by a quantity
(4 bytes). A level that does not exist is sent as eight zero bytes.

A record's ``lastseq`` and ``rxtime`` are those of the last feed message that
the engine processed for the instrument: a level set (whether applied,
ignored as a snapshot level of a good instrument, or rejected), a snapshot
begin or a snapshot end. Host writes and gaps leave them unchanged. Until the
first such message both are zero.

Five-level frames
~~~~~~~~~~~~~~~~~

Release 1.0 published five levels per side, and a card built with
``LEVELS=5`` still does. You tell the two formats apart by the header's
``levels`` field, never by the frame length: seven five-level records and
six six-level records both make a 688-byte frame. With *L* levels a record is
16 x (1 + *L*) bytes, its bids take bytes 16 to 15 + 8 *L* and its asks the
next 8 *L* bytes, so a consumer that reads ``levels`` first reads both
formats with one rule.

======================  ============  ============
Figure                  ``levels`` 5  ``levels`` 6
======================  ============  ============
record                  96 bytes      112 bytes
records per frame       1 to 14       1 to 13
full frame payload      1,360 bytes   1,472 bytes
======================  ============  ============

A consumer must drop a frame whose ``levels`` is neither 5 nor 6, or whose
length is not 16 plus ``count`` records.

Time base
---------

The time base is a 64-bit count of tx_clk cycles (8 ns). It is copied into
each receive domain and into the book domain as a Gray-coded 32-bit value
through a two-stage synchronizer, so a copy lags the time base by two to three
cycles of its own clock and never tears. A frame's receive time is the copy
in its receive domain at the cycle in which the last FCS byte is taken from
RXD.

Feed port
---------

The receive path captures RXD and RX_CTL on both edges of RXC, strips the
preamble and SFD, checks the FCS and the length, and passes a frame on when
all of these hold:

* the destination MAC is the group's multicast MAC (01:00:5e and the low 23
  bits of the group address);
* the EtherType is IPv4, the header has no options, it is not fragmented, its
  header checksum is right and its destination is the port's group address;
* the protocol is UDP and the destination UDP port is the port's UDP port;
* the UDP length agrees with the IPv4 length, and the frame holds all of it.

Every PHY, on the feed ports and on the output ports, runs in RGMII-ID mode:
it delays RXC against the receive data and TXC against the transmit data by
itself, so the receive data arrive centred on each RXC edge and the card sends
TXC edge-aligned with its data. The card puts an adjustable input delay
cell (DELAYF) in front of each receive register. After configuration every
cell holds tap 39, the delay of the vendor's centred mode that release 1.0
used, and the host can move the five cells of a port together at run time
(*Receive delay scan* below). The scan finds the capture point from live
traffic, so the port does not depend on the RXC insertion delay of the
card's clock tree. Most PHYs take the two delays from strap pins or from
registers of their own, so the host must set both on through MDIO after
each PHY reset (*Interface*, *Feed port*, *PHY mode and set-up*).

A frame that fails a check is dropped and counted by its first failing check.
The UDP checksum is not checked. An IGMP query (IPv4 protocol 2, type 0x11)
to 224.0.0.1 or to the group is answered with an IGMPv2 membership report for
the group after 10 us. The host can also make the port send a report or a
leave group message, and a report is repeated every
``REPORT_INTERVAL`` (default 60 s) while the port is enabled.

Receive FIFO
~~~~~~~~~~~~

The receive FIFO holds 512 words of 16 bytes in four DP16KD blocks. A frame
takes one descriptor word followed by its payload words, the last of them
padded with zeros.

========  ======================================================
Bits      Descriptor field
========  ======================================================
127:112   UDP payload length in bytes
111:80    receive time, 8 ns units
79:0      zero
========  ======================================================

The writer reserves the descriptor word, writes the payload after it, and
writes the descriptor last, at the commit. A frame that does not fit in the
space left is dropped and counted as an overflow. A payload longer than 1,472
bytes (UDP length above 1,480) is counted as a length error, although a frame
within the 1,518-byte limit cannot carry one. A full frame takes 93 words, so
the FIFO holds five. The
commit pointer crosses to book_clk in Gray code.

A reset of the port's receive domain or of the book domain flushes the FIFO
on both sides. The writer drops its frame in progress, the reader sees
``flush`` for one cycle and the FIFO is empty afterwards. Neither side accepts
a word until both sides have left reset.

Receive delay scan
~~~~~~~~~~~~~~~~~~

The host scans one feed port at a time on the feed's own traffic. The
scanned line is excluded from arbitration for the whole scan (*Line
arbitration*, *Line exclusion*), so no frame that it captures reaches an
engine, not even a wrongly captured frame that passes its FCS by chance. The
other line of the channel (port 2c + 1 while port 2c is scanned, and the
reverse) carries the channel alone meanwhile. A packet lost upstream on that
line during the scan is therefore a gap, so scan a channel before it is
mapped or while its instruments are out of service where you can.

The tap and ``SWAP`` that port *n* aims for are kept in the host bridge's
global register ``rx_target`` *n* (address 0x0014 + *n*), in the usb_clk
domain. A write of it therefore always ends with status 0x00, even while the
port's RXC is stopped or its receive domain is in reset, and the port
follows the target whenever its clock runs. The port's own ``RX_DELAY`` is
read only and shows the target that the port has taken, the tap that its
cells hold and whether they are moving.

Before you start, the scanned port and the other port of the channel must
both be enabled for the feed's group and UDP port, and both must show the
in-band link up. Never scan or reset the other port while a scan runs.
Choose the dwell *N* in frames of the other line (32 on a card, at least 8)
and keep the value of ``rx_target`` *n* read before the scan. Set the
scanned line's exclude bit in the channel's arbiter (``exclude_a`` for port
2c, ``exclude_b`` for port 2c + 1) and read it back. If it reads back clear,
the other line of the channel is excluded, for example by a scan in
progress, and you must not scan. Read register 1 of the scanned port's PHY
once through ``mdio_left``, which clears its latched link status. Then:

#. For ``SWAP`` = 0 and then 1, and for ``TAP`` = 0 to 127 in steps of one
   tap, measure the setting:

   a. Write ``rx_target`` *n* with ``TAP`` and ``SWAP``, then read
      ``RX_DELAY`` until its ``TAP`` and ``SWAP`` equal the values written,
      ``MOVING`` is clear and ``CURRENT`` equals ``TAP``.
   b. Wait 25 us, so that a frame captured while the cells moved has ended.
   c. Write ``snapshot`` and read ``FRAMES_GOOD``, ``FCS_ERRORS`` and
      ``LENGTH_ERRORS`` of both ports, the bridge's ``status`` and the
      scanned line's exclude bit.
   d. Repeat c until the other port's ``FRAMES_GOOD`` has risen by at least
      *N* since the first read of this setting.
   e. Read register 1 of the scanned port's PHY through ``mdio_left``.
   f. Judge the setting from the rises of the scanned port's counters
      between the first and the last read of c, *G* for ``FRAMES_GOOD`` and
      *E* for ``FCS_ERRORS`` and ``LENGTH_ERRORS`` together, with *N* / 2
      rounded up:

      ================================  ===============
      Rises                             Setting
      ================================  ===============
      *E* = 0, *G* >= *N* / 2           passes
      *E* >= 1, *G* + *E* >= *N* / 2    fails
      *G* + *E* < *N* / 2               aborts the scan
      ================================  ===============

#. Form runs: a run is a set of passing settings with the same ``SWAP`` and
   consecutive taps. Take the longest run. Of equal runs, take the one with
   ``SWAP`` clear, then the one with the lower taps.
#. If the longest run holds fewer than 12 taps, the scan fails. Otherwise
   write ``rx_target`` *n* with the run's ``SWAP`` and with ``TAP`` at the
   middle of the run, (first + last) / 2 rounded down.
#. Measure that setting once more as in 1. If it fails, the scan fails, and
   if it aborts, the scan aborts.
#. Clear the scanned line's exclude bit. The line then takes part in
   arbitration again.

When a scan fails, write back the value of ``rx_target`` *n* kept before the
scan and report the port. Stop the scan the same way if the other port's
``FRAMES_GOOD`` does not rise by *N* within 100 ms (no traffic), or if the
other port's ``FCS_ERRORS`` or ``LENGTH_ERRORS`` rise during a dwell (the
channel has no clean line). After a failed or stopped scan, keep the exclude
bit set until a measurement of the restored setting as in 1 passes, and
clear it only then. A coarser step of *k* taps in 1 shortens the scan, and
the tap set is then within *k* / 2 of the middle of the eye.

A tap at the edge of the eye passes some frames and fails others. Any error
fails the setting, so a run holds only clean taps. A run that reaches tap 0
or tap 127 is cut off by the range of the cells and the eye continues past
it. It is judged by its measured length, so a whole eye wins over a cut
one, and its middle keeps half the run from the failing taps on the
measured side and more on the cut side.

The 128 taps span less than an RXC period, so each ``SWAP`` pass holds at
most one run. When the delay between RXC and the data at the registers is
near half an RXC period, each edge samples the nibble of the other edge and
the eye shows only with ``SWAP`` set, half a period (4 ns) away from where
it would lie with ``SWAP`` clear. With the assumed tap step the two passes
together always hold a run of at least 16 taps, whatever the insertion
delay (*External interface timing*, *RGMII receive*).

Scan a port again after its PHY is reset or renegotiates. A receive-domain
reset keeps the target and the tap, so it needs no new scan. A book-domain
reset keeps them too, but it clears the exclude bits and the card's
configuration. A scan in progress aborts on it, and you set the bit again
and configure the card before you scan again (*Scan abort*).

Scan abort
^^^^^^^^^^

A setting counts as failing only when the scanned port saw frames and
counted errors in them. A setting with too few frames says nothing about the
eye, and counting it as failing would split the eye into shorter runs and
move the chosen tap towards one of its edges. The scan therefore aborts as
soon as one of these is seen, from the first write of ``rx_target`` *n*
until the end of the final measurement:

* a setting judged in 1f as aborting the scan;
* an access to either port of the channel that ends with a status other
  than 0x00, such as 0x01 (timeout);
* a read of ``status`` with bit 16 + *p* (``clock_running``) clear or bit
  8 + *p* (``in_reset``) set, for either port *p* of the channel;
* a read of the scanned port's PHY register 1 with bit 2 (link status) clear.
  The PHY holds this bit clear from a link loss until it is read, so a drop
  between two reads is still seen;
* a read of the scanned line's exclude bit that ends with a status other
  than 0x00 or shows the bit clear.

The in-band link bit of ``STATUS`` is not used, because it is captured
through the same delay cells as the data and may read wrongly at a failing
tap.

On an abort, write the value of ``rx_target`` *n* kept before the scan. The
write ends at once, and the port moves its cells back as soon as its clock
runs. Then read the scanned port's PHY register 1, the bridge's ``status``
and the scanned line's exclude bit at least once every 1 ms. The link counts
as up from the first of these reads that shows bit 2 of register 1 set, bit
16 + *n* of ``status`` set and bit 8 + *n* clear, and stays up while every
later read shows the same. The first read of register 1 after the abort only
clears the latched bit and does not count. Once the link has been up for the
hold-off *H* (1 s on a card, at least 200 us), read ``RX_DELAY`` until its
``TAP`` and ``SWAP`` equal the kept value and ``MOVING`` is clear, and start
the scan again from the beginning with the same kept value. After three
aborts of one port with no completed scan between them, stop with the kept
value written back and report the port.

Only a book-domain reset (*Clocks and resets*) clears an exclude bit that
you have set, so an abort through the exclude bit means that the book domain
was reset. A reset of the book domain alone keeps the targets, the taps and
the feed ports' registers. It clears both exclude bits of both channels, the
instrument maps, the base copies and the subscription masks, and the
arbiters' registers return to their reset values. Answer such an abort in
this order:

#. Read ``status`` until bit 13 (``in_reset`` of book_clk) and bit 29
   (``busy`` of book_clk) are clear. Then set the scanned line's exclude bit
   and read it back. Repeat both until the read ends with status 0x00 and
   shows the bit set.
#. Write the kept value of ``rx_target`` *n*, as for any abort.
#. Configure the book domain again. Once ``map_clearing`` reads clear in
   both arbiters, write the arbiter registers that you had changed from
   their reset values, every map entry and window base of both channels,
   and the subscription masks of both output ports.
#. Wait for the hold-off and start the scan again as above.

Keep the bit set until the scan is over. If a read of the bit during the
hold-off fails or shows it clear, the book domain was reset again, and you
repeat steps 1 and 3.

No FIFO is read while the arbiters clear their maps, for 4,096 book cycles
(about 46 us) after the reset ends (*Interface*, *Line arbiter*), so a bit
that is set again within that time lets no packet of the scanned line be
taken. The longest stretch without a read of the bit runs from the last
read of 1c of one setting to the first read of 1c of the next. It holds one
MDIO frame (25.6 us), the move of the cells and the wait of 1b (25 us), so
it is longer than the clear, and a reset that ends early in it can let
packets of the scanned line be taken until the next read. Their messages
find the map empty and are dropped as unmapped. You write the map only
after the bit reads back set, so no message of the scanned line reaches an
engine, however long the host takes. A wrongly captured packet that passes
its FCS in that stretch can still set the channel's session and
``expect``.

Line arbitration
----------------

Each channel has one arbiter, which reads line A (feed port 2c) and line B
(feed port 2c + 1). It keeps the session and the next expected sequence
number ``expect`` of its channel.

Normal operation
~~~~~~~~~~~~~~~~

A packet whose header is malformed is dropped and counted: a length that is
not 16 + 16 x count, a count above 91, or a channel byte that is not the
arbiter's channel. A packet whose session is the current one is handled by
its sequence range [seq, seq + count):

* If seq + count <= ``expect``, every message is old, and the packet is
  dropped as a duplicate.
* If seq <= ``expect`` < seq + count, the arbiter skips the first
  ``expect`` - seq messages, applies the rest in order and sets ``expect`` to
  seq + count.
* If seq > ``expect``, the packet is ahead. It stays at the head of its FIFO
  and the arbiter serves the other line.

When both heads are usable the arbiter takes the one with the lower seq, and
line A on a tie. The lines may therefore be packetized differently, and the
same message can arrive on both lines in the same cycle with one of them
applied and the other skipped. Heartbeats advance ``expect`` and are not
passed to an engine.

The arbiter drops at most one head per cycle, line A's first when both lines
have a head to drop, and it starts no packet in a cycle in which a head is to
be dropped.

Gaps
~~~~

No head can be taken when every head present, on either line, is ahead of
``expect``. A head of an older session is dropped as soon as it is seen, but
it is not counted as a head that can be taken here, because it carries
nothing for the current session. The arbiter waits while no head can be
taken and at least one head is ahead, whether its line is up or down. The
gap timer runs while the arbiter waits. It starts again from zero whenever
the wait ends, either because a head can be taken or because no head is
ahead any more. A line that has nothing at its head does not hold the timer
off, a line that goes down during the wait does not restart it, and neither
does a line that only delivers packets of an older session.

A gap is declared while the arbiter waits and one of these holds:

* the wait has lasted ``gap_timeout`` (default 30 us);
* either FIFO holds more than ``high_water`` words (default 372, four full
  frames);
* every line that is up has a packet ahead, and fewer than two lines are up.
  With both lines down any head ahead is enough, and with one line down the
  other is used alone with no waiting.

A packet ahead on a line that is down is therefore timed like one on a line
that is up. When it is the only packet ahead and the line that is up has
nothing at its head, for example because that line's source has stopped
while its link stays up, the gap comes from the timer after
``gap_timeout``, long before the silent line times out.

A gap moves ``expect`` to the lowest seq at the heads and sends a gap
message to both engines of the channel through their normal queues, after
every message applied before the gap and before the first message after it.
The gap makes every instrument of the channel stale. It is counted.

Lines
~~~~~

A line is silent while its port reports link and the line holds no packet,
neither a committed frame in its receive FIFO nor a packet that the arbiter
is reading or holds at its head. A line is up while its port reports link
and it has not been silent for longer than ``line_timeout`` (default 1 ms),
and down otherwise. The silence is measured from the last moment at which
the line held a packet or its link returned, never from the last packet
taken. Therefore:

* a line that holds a packet is never timed out, however long the packet
  waits, for example while a full engine queue holds the arbiter back;
* a line that has timed out is up again as soon as a frame is committed to
  its FIFO, before that frame is read;
* a line whose link returns is up at once, and times out only if it then
  stays silent for ``line_timeout``;
* a line that delivers only packets of an older session is not silent
  while it holds them.

A feed port reports no link while its receive clock is stopped (*Interface*,
*Feed port*). A PHY that stops RXC during a link loss therefore gives the
arbiter the same falling and rising link edges as one that keeps RXC
running, and the line is up again from the rising edge, before its first
frame.

A line that is down is still read, so frames that it committed before the
loss are used, but the arbiter never waits for it. A line that is up is
waited for only through the gap timer, so a line that keeps its link but
whose source has stopped delays a gap by at most ``gap_timeout``, whichever
line holds the packet ahead.

Session restart
~~~~~~~~~~~~~~~

The arbiter starts unsynchronized after a book-domain reset and adopts the
session and seq of the first well-formed packet it takes, declaring a gap.
While unsynchronized, it takes the lower head of either line (line A on a
tie) whatever its session.

Once synchronized, the arbiter classes the session *s* of a packet by its
distance d = (*s* - *c*) mod 65,536 from the current session *c*:

================  ========  ================================================
d                 Session   Outcome
================  ========  ================================================
0                 current   handled by its sequence range (*Normal
                            operation*)
65,280 to 65,535  older     dropped and counted (1 to 256 behind), or
                            a restart under *Older sessions only*
1 to 65,279       newer     restart
================  ========  ================================================

The previous session, the one that the last restart replaced, is older
whatever its distance. With current session 1, for example, sessions 0,
65,535 and 65,281 are older, and 2, 32,768 and 65,280 are newer. A publisher
that steps its session by one per restart is therefore followed across the
wrap from 65,535 to 0, and one that comes back on an unrelated number after
losing its state is taken as a restart at once, whatever the number.

A restart is taken only when no head of the current session is usable. The
arbiter declares a gap, makes the current session the previous one, adopts
the new session, sets ``expect`` to the packet's seq and applies the packet.

A packet of an older session is dropped whatever its seq. It changes neither
the session, nor ``expect``, nor the gap timer, and it is not a gap. It is
counted in ``old_session`` if its session is the previous session, and in
``older_session`` otherwise. With sessions S1, S2 and S3 adopted in turn and
one line still sending S1, each S1 packet taken after the adoption of S3 is
dropped and counted in ``older_session``. Every S3 message of the other line
is applied exactly as if the lagging line carried nothing, except that the
lagging line is not silent and so counts as up. A hole on the other line
therefore gets its gap after ``gap_timeout`` rather than at once. An older
packet that arrives while the arbiter is still on the first session it
adopted after reset has no previous session to match, so it also counts in
``older_session``.

Older sessions only
~~~~~~~~~~~~~~~~~~~

A publisher that comes back up to 256 sessions behind the card, for example
after it restored an old saved state, sends only packets that the card takes
as older. The arbiter restarts on them once both lines carry nothing else:

#. The older-only timer starts at the first packet of an older session that
   the arbiter drops after it last took a packet of the current session.
   Taking a packet of the current session means applying it, dropping it as
   a duplicate, or adopting it.
#. The timer stops and returns to idle whenever the arbiter takes a packet of
   the current session.
#. A line has delivered older packets when the arbiter has dropped at least
   one older packet from it since the timer started. A late copy of a
   packet of the current session on one line, taken after an older packet
   of the other line, returns the timer to idle, so the other line has
   delivered none until it sends another older packet. Line A's head is
   dropped first when both reach their heads in the same cycle, so an older
   packet on line A that meets such a copy on line B leaves line A with no
   older packets delivered.
#. Once the timer has run out (see below) and each line has either
   delivered older packets or is not up (down or excluded), the arbiter
   declares a gap with ``expect`` and the session unchanged, at a moment
   when neither line holds a packet at its head. It declares this gap once
   per run of the timer.
#. If both lines have delivered older packets by then, the next packet of an
   older session at either head (line A first) is also a restart. The
   arbiter declares a gap and adopts it as if it were newer, and the session
   it leaves becomes the previous one. The packet counts as a restart, not
   in ``old_session`` or ``older_session``.

Which packet restarts the channel follows from the book cycles in which
packets reach the arbiter. A packet reaches the arbiter in the cycle in
which the first word of its frame becomes visible in its line's receive
FIFO. A reader that holds no packet takes that word at once and sorts the
header two cycles later. A reader that is still busy with an earlier packet
of its line takes it in the cycle after the earlier packet's last word, so
its header is sorted three cycles after that word. Heads are decided in the
order in which they are sorted. When both heads are sorted in the same
cycle, line A's is decided first, and if it is dropped, line B's head is
sorted again in the next cycle.

Let *t* be the cycle in which the first older packet of a run of the timer
reaches the arbiter, and *T* = *t* + ``gap_timeout`` + 3, the three cycles
being the drop, the start of the timer and its registered flag. The timer
has run out for packets that reach the arbiter in cycle *T* or later. The
older-only gap is declared in the first cycle from *T* on that does not
follow the arrival of a packet, unless a restart is decided first, and it
takes the decision of the cycle after it. With both lines counted, the
restart is chosen as follows:

* An older packet that reaches the arbiter before cycle *T* is dropped and
  counted.
* The first older packet that reaches it in cycle *T* or later is the
  restart, line A's if both arrive in the same cycle.
* A line B packet that arrives in cycle *T* - 1, in the same cycle as a line
  A packet that is dropped, is the restart, because it is sorted again a
  cycle later.
* A line B packet that arrives in the cycle of the older-only gap is decided
  a cycle late, so a line A packet that arrives a cycle after it is the
  restart. The line B packet is then handled by its sequence range.

A restart whose packet arrives in cycle *T* - 1, or in cycle *T* after a
packet that arrived in cycle *T* - 1, is decided before the older-only gap
and counts one gap. Every other restart on older packets counts two.

With ``gap_timeout`` at 2,700, the restart is the first older packet to
arrive 2,703 or more cycles after the first older packet. The older
packets of a busy feed arrive a few microseconds apart, so a single cycle
can decide which of them restarts the channel and which messages the book
takes up from. A check against the card must therefore time each packet by
its arrival at the arbiter, not at the pins, because the frame's path
through the receive clock and the FIFO's synchronizer varies by more than
a cycle.

A restart thus needs older packets from both lines, so a line that lags by
one or more sessions never restarts the channel, even when the other line is
down. While the other line is up, its packets of the current session (the
heartbeat every 100 us included) keep the timer at idle or keep that line
from counting, and once it is down, the gap of 4 makes every instrument of
the channel stale. While every packet that the channel receives is dropped
as older, the channel therefore keeps its good flags for at most
``gap_timeout``, or ``line_timeout`` plus ``gap_timeout`` if one line stays
up and silent.

Line exclusion
~~~~~~~~~~~~~~

The host can exclude each line of a channel from arbitration with its own
bit, ``exclude_a`` or ``exclude_b`` (*Interface*, *Line arbiter*). Every
packet of an excluded line is dropped at its head before any other class is
looked at, whatever its header, and is counted in ``excluded``. It is not
counted as taken, malformed, duplicate or older. For gaps an excluded line
holds nothing at its head and is never up, so a packet ahead on the other
line is a gap at once, as with one line down. An excluded line's own link
and timeout are kept as usual. It delivers no older packets for the
older-only timer, so older packets on the other line give a gap but never a
restart while the bit is set.

At most one line of a channel can be excluded. A write that sets a line's
bit while the other line's bit is set is ignored, and the bit reads back
clear, so the channel always has one line in arbitration. Clearing a bit
and setting it take effect for the next packet at the line's head. A packet
that the line is already applying is applied to its end, and one that the
arbiter has begun to drop is dropped to its end.

FIFO flush
~~~~~~~~~~

A flush of a receive FIFO is a frame abort. If the arbiter is reading a packet
from that FIFO, it abandons the packet at once. It keeps ``expect`` as the
number after the last message it applied, so the other line supplies the rest.

Largest skew
~~~~~~~~~~~~

A line that lags the other by up to 25 us costs no update. When the leading
line loses a packet, its next packet is ahead of ``expect``. The wait starts
no earlier than the cycle in which that packet reaches the head of its FIFO,
which is after the lost packet would have arrived. The lagging line carries
its copy of the lost messages at most 25 us after the leading line would
have, so the copy reaches its head while the 30 us timer still runs, and the
wait ends there because a head can be taken. The timer starts again from zero
each time a head is taken, so a burst of lost packets on the leading line is
filled packet by packet in the same way. A loss on the lagging line needs no
wait at all, because the leading line has already supplied the messages.

The argument is the same when the line that holds the packet ahead is down,
because the timer runs whichever line holds it. A frame held on a down line
was committed before its link dropped, or ends a silence of that line.
Either way it is ahead only if its predecessors were lost on that line, so
the other line's copy of them is due within the same 25 us and ends the wait
before the timer expires.

At line rate a full frame arrives every 12.30 us. While the arbiter waits for
the lagging line, the leading FIFO fills at one frame per 12.30 us and must
not pass the high-water mark of four frames, 49.2 us, and the gap timer of
30 us must not expire. With the engine taking 12 cycles per message, 91 messages
take 12.13 us of the 12.30 us frame time, so the engine drains faster than the
line fills and the arbiter never falls behind by more than one frame. A skew
of 25 us therefore keeps the leading FIFO below three frames (two frames of
skew and one in progress) and within the 30 us timer. The timer in turn must
stay below the time at which the leading FIFO would overflow, 61.5 us for five
frames. At a low rate, such as one packet of one message every 20 us, the
FIFOs hold a few words and the timer alone bounds the wait.

Decoder
-------

The decoder of a channel maps the feed instrument ID (0 to 4095) to an entry
of 9 bits: valid, engine (0 or 1 within the channel) and slot (0 to 127). A
message for an ID with no valid entry is counted and dropped. The map is two
DP16KD blocks per channel.

Each engine has a queue of 16 messages. A message that does not fit waits at
the arbiter, which stops reading its FIFOs until it does.

Host writes of an instrument map entry or of a window base enter the engine
queue as messages, in order with the feed's. A map write that changes or
removes an entry first queues a map message with no ID to the old engine and
slot, and then a map message carrying the feed ID to the engine and slot of
the new entry. Rewriting an entry with its own value queues only the second.
A window write queues a base message with the new base price. A book-domain
reset clears the map, because the engines forget their feed IDs and bases
too, so the host configures the channel again after it.

Book engine
-----------

An engine owns 128 instrument slots. Each slot has a 512-tick window starting
at its base price, an epoch, flags and the state that its records need.

The base price of each slot and its two bitmap summaries (bid and ask, one
16-bit word) sit in two DP16KD blocks. The engine reads both at the offered
slot in every cycle in which it may take a message, into the blocks' output
registers, and writes them only in cycle 6 and in the reset sweep; since it
is never free from the cycle after a take to cycle 10, the registers still
hold the slot's values when cycle 6 writes one summary back beside the
other. An engine holds 28 blocks in all.

Messages
~~~~~~~~

============  ==============================================================
Message       Effect
============  ==============================================================
level set     set the quantity of (slot, side, price); zero deletes
snap begin    if the slot is stale, clear it and set ``rebuild``; else nothing
snap end      if ``rebuild`` is set, clear ``stale``; clear ``rebuild``
base          set the base price, clear the slot, set ``stale``
map           set the feed ID (or none), clear the slot, set ``stale``
gap           set ``stale`` on every slot, clear ``rebuild`` on every slot
============  ==============================================================

A level set with the snapshot-level flag is ignored, apart from updating
``lastseq`` and ``rxtime``, unless ``rebuild`` is set. A level set without the
flag is always applied.

Each of these sets ``stale`` and clears ``rebuild`` of the slot, and is
counted: a price outside the window (tick offset below 0 or above 511), an
insert failure, and a delete of a level that is not in the book. Nothing
else is changed by such a message. A host clear thus cancels a rebuild in
progress, and a later snapshot end leaves the slot stale until a whole
snapshot has followed the host write.

A clear advances the slot's epoch, empties its cache rows and bitmap
summaries and drops its stash entries, in one message. The tick offset is
computed on the full price, so a price far outside the window never wraps
into it. The engine's counters return to zero on a book-domain reset.

Level tables
~~~~~~~~~~~~

Each side has its own table of four banks of 512 entries. An entry holds:

=====  ========  ===========================================================
Bits   Field     Meaning
=====  ========  ===========================================================
53     valid
52:48  epoch     epoch of the slot when written
47:41  slot      engine slot
40:32  tick      tick offset from the base
31:0   qty       quantity
=====  ========  ===========================================================

The key of a level is {slot, tick}, 16 bits. Bank *b* stores a key at index
H3_b(key), the XOR of row *i* of matrix *b* over every set bit *i* of the key.
The matrices are generated by ``scripts/gen_hash.py`` with a fixed seed, and
the RTL and the model include the same generated tables. An entry is *live*
when it is valid and its epoch equals the current epoch of its slot. Any
other entry is empty.

Each side also has a stash of 16 entries in registers, each with a valid
bit, the key, the quantity and the bank that the level last left (2 bits).
Every lookup searches the four banks and the stash.

A level set on (slot, side, tick, qty) does exactly this:

1. If the key is live in a bank or valid in the stash, set its quantity, or
   for qty = 0 invalidate the bank entry or free the stash entry.
2. If the key is absent and qty = 0, it is a delete of a missing level.
3. If the key is absent and qty > 0, write it to the first empty candidate in
   bank order 0, 1, 2, 3.
4. If every candidate is live and the stash has a free entry, displace. The
   victim bank is the side's victim counter, which starts at 0 and advances
   by one (modulo 4) after every displacement. The new key takes the
   victim's entry. The victim goes to the first empty candidate of its own
   key in the other three banks, in ascending bank order, and if all three
   are live, to the stash entry with the lowest free index, with the victim
   bank as the bank it last left.
5. If every candidate is live and the stash is full, the level is not written
   and the insert fails.

Rated load
~~~~~~~~~~

Each side's level table is rated at 1,587 live levels, 77.5% of its 2,048
entries, per engine. At that load the bit-exact model ran 2.1 x 10^9
messages without an insert failure, over three seeds, and the stash
never held more than 13 of its 16 entries. The highest load without a failure
in 2.1 x 10^9 messages was 80%, and one step of margin is taken below it.
Above it the failure rate climbs to 97, 72,354 and 13,248,896 per 10^8
messages at 82.5%, 85% and 90%.

A level is stashed only when its own four candidates and the victim's three
alternates are all live. The drain then walks it through the table one swap
per message until a level it reaches has an empty candidate. Failures come
from bursts of stashing that outrun the drain's one move per message and
side, and the stash is sized to hold those bursts. With eight entries the
same drain was rated at 67.5% (1,382 levels), because the stash overflowed
from 72.5% on. One instrument holding all 512 ticks of a side is placed
without a displacement, because the hash spreads one slot's window over
every index of each bank.

A collision that persists need not fail again when its slot is rebuilt,
because the swaps move the stashed levels on. In the model's test of a
planned collision, a rebuild right after the failure placed the level with
every colliding level still in the book, and the stash emptied 21 messages
after the failure. A rebuild that comes within a few messages of the failure
in a nearly full table can still fail. The study is recorded in the
project's run records under *Table load*.

Drain
~~~~~

The drain moves stash entries back into the banks. It works only inside
messages, so the placement of every level depends only on the sequence of
messages. Each side has a drain pointer and a drain victim counter, both
zero after a book-domain reset.

In cycle 1 of every message, the drain of each side whose stash has an entry
picks the first valid entry at or after the side's drain pointer
(circularly) and moves the pointer past it. The entry's four candidates are
read at the RAM pins in cycle 4. No bank write lands in cycles 1 to 4, so
the read shows the state before the message. The move is chosen from what
was read:

* *Placement.* If one of the four candidates is empty, the first in bank
  order becomes the target.
* *Swap.* If all four are live, the target is the candidate in bank *v*,
  the first bank in the order *d*, *d* + 1, *d* + 2, *d* + 3 (modulo 4)
  that is not the bank the entry last left, where *d* is the side's drain
  victim counter. The counter then advances by one (modulo 4), whether or
  not the swap is later cancelled. The level read from the target, its key
  and quantity, is the displaced level.

In cycle 0 of the next message, the drain writes the stash entry's current
key and quantity to the target. In the same cycle a placement frees the
stash entry, and a swap writes the displaced level's key into the same
stash entry, with *v* as the bank it last left, so the stash keeps its
occupancy and the displaced level is drained in a later message. The
quantity RAM of the stash has one write port for both sides, so a swap's
displaced quantity lands in cycle 0 on the bid side and in cycle 1 on the
ask side. No stash quantity is read before cycle 7, so both are in place
for the next message. The stash thus walks the
table one step per message while an entry has no empty candidate.

The move is cancelled if the message in between wrote the target entry,
freed the stash entry or cleared its slot, or, for a swap, cleared the slot
of the displaced level. A cancelled move changes nothing but the pointer
and the counter. In the model, the target is chosen from the state before
message *k*, and the move is made before message *k* + 1.

Scrubber
~~~~~~~~

The scrubber walks the 512 indexes of all eight banks, one index per step. A
step reads the index in every bank and then invalidates each valid entry
whose epoch differs from its slot's current epoch. The write is cancelled for
a bank whose entry at that index was written by a message or the drain after
the scrubber read it. The scrubber takes a step in every message and in
every 12 cycles while the engine is idle or a clear waits for an epoch. It
changes no live entry, so it does not affect placement.

An epoch value can be given to a slot again only after a whole scrub pass
that started after the value was retired. The engine therefore counts, for
each slot, the epochs retired during the current pass and during the previous
pass. A clear that would take an epoch value retired less than two pass ends
ago waits, with the message at the head of the queue, until the pass ends.
With 32 values this needs 31 clears of one slot within two passes, and it is
counted as an epoch wait.

Occupancy bitmap
~~~~~~~~~~~~~~~~

Each slot and side has a 512-bit map of its live ticks as eight 64-bit words,
word *w* holding ticks 64w to 64w + 63 with tick 64w in bit 0. An 8-bit
summary per slot and side holds one bit per nonzero word. A word whose
summary bit is clear reads as zero, whatever the RAM holds. A clear zeroes
only the summaries.

Top-level cache
~~~~~~~~~~~~~~~

Each slot and side has a row of six levels, best first, each a tick offset
and a quantity, and a count of 0 to 6. For bids a better level has a higher
tick, for asks a lower one. While the count is below six the row holds every
level of the side. A level beyond the count is zero in the row.

* Insert of a tick better than the last (sixth) cached tick, or with fewer
  than six cached: place it in order. If six were cached, the last drops out
  of the row and stays in the table.
* Update of a cached tick: set its quantity in the row.
* Delete of a cached tick: remove it. If six were cached, the successor is
  the best live tick strictly worse than the old last tick, found through the
  bitmap. If it exists, its quantity is looked up in the table and stash and
  it becomes the last level.

The last tick and the count of each row are also kept in LUT RAM for the
cached-range check of cycle 0, and the count for the row compare of cycle 5.

The rows sit in six DP16KD blocks of 512 words by 36 bits, with the level
rows of (side, slot) at word {0, side, slot} and the slot's record state
(base, feed ID, ``lastseq``, ``rxtime``, 141 bits) at word {1, 0, slot}. A
six-level row takes 6 x 41 + 3 = 249 bits and the six blocks give 216, so the
count and the last quantity of each row (35 bits) are kept in the state word
of its slot, in the last two blocks, the bid row's in block 4 and the ask
row's in block 5. The other 214 bits of the row fill its own word. For this
reason the first four blocks have one write address and the last two
another, and each of the last two has its own write enable. A five-level row (208 bits) would fit one word, and a build with
``LEVELS=5`` keeps the same layout with 173 bits in the row's word.

Schedule
~~~~~~~~

Every message takes at most 12 book cycles, so the next message always sees
the result of the previous one without a bypass. The engine starts a message
in the cycle after the previous one ends, or in the cycle after it arrives
when idle.

=====  ==============================  ====================================
Cycle  Insert with displacement        Delete of a cached level
=====  ==============================  ====================================
0      offset, window check, drain     offset, window, cached-range check,
       write                           drain write
1      hash indexes, stash search,     hash indexes, scan start from the
       drain pick                      last cached tick, drain pick
2-4    read four banks, bitmap word,   read banks, cache row, two bitmap
       cache row, scrub read, drain    words, scrub read, drain read (4)
       read (4)
5      match and empty test, victim    hit found, priority-encode the
                                       successor
6      write new entry, bitmap, state  invalidate entry, write bitmap, hash
       word                            the successor key, write state word
7-9    read the victim's three         read banks for the successor's
       alternate entries, scrub        quantity, scrub write, write the
       write, write the cache row (7)  cache row (7) and its count and
       and its count and last          last quantity (8)
       quantity (8)
10     empty test                      match, stash search, write the
                                       successor's tick into the row and
                                       its quantity and the count into the
                                       state word
11     write victim to an entry or     nothing
       the stash
=====  ==============================  ====================================

A clear writes zero level rows in cycles 7 and 8 and the slot's state word,
with both counts zero, in cycle 9. Every cache write lands in the cycle named
here, and none meets a read, which comes only in cycles 2 and 3 of a message
or in a builder read slot.

Builder read slots
~~~~~~~~~~~~~~~~~~

The builder reads a slot's record state only in cycles 0 and 1 of a message,
when the cache read port is idle and the previous message has finished
writing, or in any cycle while the engine is idle. A record therefore shows
the state after a whole number of messages, and reads in cycles 0 and 1 cost
the message path no cycle. A read granted to an idle engine in the cycle in
which a message arrives delays that message by at most two cycles.

The engine keeps the three rows it read and sends the record to the builder
as ``1 + L`` beats of 16 bytes in consecutive cycles, one per word of the
published record: the header fields first, then two levels per beat in the
record's order (bids, then asks). It adds the window base to the two ticks of
each beat as it sends it, so the engine needs two price adders. A read of
the rows comes at least ``L + 2`` cycles after the last grant, because a
record holds the engine's row registers until its last beat.

The rows stay held after the read. The engine reads the slot of each change
report ahead in its next free read slot, and a later request for the held
slot is granted at once, in any cycle of a message, from the held rows. A
message for the held slot, or a gap, drops them in its cycle 8, the cycle of
its change report. The record of a grant therefore shows the slot's state
after every message taken before the grant, except that a grant in cycles 0
to 7 of a message for the slot, or of a gap, may instead show the state
before that message. No other record is allowed.

Such a record is still the state after a whole number of messages, and no
read can return the later state before the rows are dropped, because the
message writes its rows only from cycle 6 and the next free read slot is its
cycle 11. The message's change report comes after the grant, so the builder
marks the slot dirty again and publishes the later state in a later record.
A message that changes only ``lastseq`` and ``rxtime`` reports no change,
and its ``lastseq`` then appears with the slot's next record.

Reset
~~~~~

After a book-domain reset the engine accepts no message until it has
invalidated every entry of its level tables, cleared every summary, count and
stash entry, and set every slot stale with ``rebuild`` clear. This sweep takes
512 cycles. It then reports every slot as changed, so every subscribed
instrument is published stale. Bases, feed IDs and ``lastseq`` return to
zero.

Conflation and output
---------------------

Each output port has a subscription mask and a dirty set of 512 bits, one per
engine slot (engine x 128 + slot). When an engine reports a slot as changed,
its bit is set in the dirty set of every port whose mask has it. An engine
reports a slot as changed after every message that changes its record other than
``lastseq`` and ``rxtime``, and after a gap or a reset for every slot.

A port may start a frame when its dirty set is not empty and its transmit
FIFO holds no committed frame that has not begun to send. At the start the
record count is fixed as the number of dirty bits, at most 13. A frame
started while the port is idle (nothing queued and nothing being sent)
carries exactly one record, to keep the latency path short.

The builder takes dirty instruments in ascending order from a rotating
pointer. It reads each record once, in an engine read slot, and writes it
into the frame of every port that is assembling a frame, has the instrument
dirty, and has room left in its count. It clears those dirty bits when it
reads. A change that arrives after the read sets the bit again, so the latest
state always wins. A write of a port's subscription mask sets that port's
dirty bits for the instruments it adds.

Both ports share the pointer, which moves past every record read for either
port. A port's frame therefore starts wherever the last read left the
pointer, and while more than 13 instruments are dirty for a port, one of
them can miss two or more of that port's frames in a row. The time from a
gap to the stale record of one instrument on a port is not bounded by a
number of frames.

A transmit-domain reset aborts the frames being built and sets each port's
dirty set to its subscription mask, so every instrument is published again.

Order of published states
~~~~~~~~~~~~~~~~~~~~~~~~~

Within one session, a port never publishes a state of an instrument older
than one it has already published. A record's ``lastseq`` never falls, and at
equal ``lastseq`` a record changes only by a host write or a gap, which both
leave it stale, so a good record never follows a stale one of the same
``lastseq`` and two good records of the same ``lastseq`` are identical. The
order starts again in these cases:

* after a book-domain or board reset, when ``lastseq`` restarts from zero;
* after a session restart, when the new session's ``lastseq`` counts as newer
  whatever its value. A record carries no session number, so a subscriber
  that must order records across a restart learns it from the feed;
* after a map write moves the instrument to another slot.

A transmit-domain reset needs no exception, because the records it makes
the ports publish again are read after the reset.

The output port sends the Ethernet, IPv4 and UDP headers from host registers.
The IPv4 header has no options, DF set, identification zero, and a checksum
over the length of the committed frame. The UDP checksum is zero. A frame is
committed to the port's 8 KB transmit FIFO when its last word is written.

Publication rate
~~~~~~~~~~~~~~~~

A frame on the wire takes its payload plus 66 bytes: preamble and SFD (8),
MAC header (14), IPv4 and UDP headers (28), FCS (4) and the inter-frame gap
(12). At 1 Gb/s a byte takes 8 ns.

==============================  ======================  ======================
Figure                          Six levels              Five levels
==============================  ======================  ======================
full frame on the wire          1,472 + 66 = 1,538      1,360 + 66 = 1,426
                                bytes, 12.304 us        bytes, 11.408 us
one-record frame on the wire    128 + 66 = 194 bytes,   112 + 66 = 178 bytes,
                                1.552 us                1.424 us
records per second per port,    13 / 12.304 us =        14 / 11.408 us =
full frames                     1.057 million           1.227 million
one pass over 512 dirty         512 / 1.057 M =         512 / 1.227 M =
instruments                     484 us                  417 us
==============================  ======================  ======================

The engines can report up to 14.8 million changes per second, one per feed
message on each of the two channels at 7.40 million. A port publishes at most
1.057 million records per second, so under load the dirty sets conflate: an
instrument that changes again before it is read is published once, with its
latest state. With all 512 instruments dirty, publishing each of them once
takes a port 484 us, against 417 us at five levels. An instrument that
changes at the full line rate on its own goes out in one-record frames back
to back, one every 1.552 us.

The builder writes one record word per book cycle, so a full frame takes at
least 92 cycles (1.02 us) and the next frame is committed long before the
port finishes the 12.304 us of the previous one. A full frame is
1 + 13 x 7 = 92 words (85 at five levels). A frame starts only with that
much free space and while no committed frame waits to begin, so a transmit
FIFO holds at most the frame being sent and the one being written, 184 of
its 512 words, and at most two of its 16 length entries.

Clocks and resets
-----------------

============  ========  ===============================================
Clock         Freq      Source
============  ========  ===============================================
rx_clk[0..3]  125 MHz   RXC of each feed PHY
tx_clk        125 MHz   PLL on the 25 MHz oscillator
book_clk      90 MHz    second PLL on the same oscillator
usb_clk       60 MHz    CLKOUT of the USB FIFO
============  ========  ===============================================

Each domain has its own reset, asserted asynchronously and released
synchronously. The board reset and PLL lock feed all of them. The host can
reset one feed port's receive domain, the transmit domain or the book domain
alone through the reset register. A reset lasts while its bit is set and at
least 16 cycles of its own clock.

================  =========================================================
Domain reset      Effect
================  =========================================================
rx_clk[n]         port *n*'s receive FIFO flushes on both sides, its frame
                  in progress is dropped, its counters and its receive
                  delay keep their values
book_clk          every receive FIFO and transmit FIFO flushes, engines
                  sweep, arbiters restart unsynchronized and clear both
                  exclude bits, their instrument maps and base copies,
                  their registers return to their reset values, and
                  subscription masks, dirty sets and publication
                  numbers clear
tx_clk            transmit FIFOs flush, builder frames abort, dirty sets are
                  set to the masks, IGMP sender restarts
usb_clk           the bridge drops its command in progress, and its
                  ``reset``, ``scratch``, ``reg_timeout``, ``led``,
                  ``phy_reset`` and ``rx_target`` registers and the counts
                  behind ``timeouts``, ``error_count`` and ``late_writes``
                  return to their reset values
================  =========================================================

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset, or to one whose clock has stopped, ends after
``reg_timeout`` (default 10 us) with a timeout status, and that domain
accepts no new access until its handshake has returned to idle. Every other
domain stays usable.

Rate
----

A full 1,538-byte frame on the wire (preamble, 1,518-byte frame and
inter-frame gap) carries 91 messages and takes 12.304 us at 1 Gb/s, which is
7.40 million messages per second. One engine must keep up when a single
instrument carries its whole channel. At 90 MHz the frame time is 1,107 book
cycles, 12.17 cycles per message. The engine takes at most 12, which leaves
15 cycles per frame.

Latency
-------

The card must take at most 1 us from the last bit of a feed frame at the pins
to the first bit of the destination address of the snapshot frame showing the
frame's first update, with the output idle, on both output ports.

===================================================  ====  ======
Step                                                 ns    cycles
===================================================  ====  ======
RGMII capture, MAC, FCS check and commit             48    6 rx
commit pointer to book_clk                           56    5 book
arbiter and decoder                                  100   9 book
engine                                               133   12 book
next read slot, record read, frame write, commit     300   27 book
commit to tx_clk, preamble and SFD, output register  110   14 tx
total                                                747
===================================================  ====  ======

The engine's row ends 12 cycles after the message is taken, and the next row
counts from there, however early the engine reports the change. The builder's
row therefore ends 39 book cycles after the take. It holds for one change,
whatever the engine takes next, for the second of two changes on one engine,
and for the second of two changes on two engines, also when the second
engine takes another message for the same instrument before the builder's
request reaches it (*Snapshot builder*, *Latency*). The budget
leaves 253 ns for what the plan did not count. A six-level record is one word
longer than a five-level one, so the frame write and the commit take one book
cycle (11 ns) more than at five levels. The top-level testbench measures the
latency on both ports.
