Feed port operation
~~~~~~~~~~~~~~~~~~~

The feed port takes RXD and RX_CTL on both edges of RXC, strips the preamble
and SFD and checks each frame as it arrives. The UDP payload of a frame that
passes every check is written into the receive FIFO as 16-byte words behind
a descriptor word, and the frame is committed once its FCS has been checked.
Frames that fail are dropped and counted. The port only works at 1000 Mb/s.
On the transmit side the port sends nothing but IGMPv2 reports and leaves
for its group.

A frame is passed on when all of the checks below hold. A frame that fails
is counted once, under the first failing check in the order of the table.

=====  ===================================================  =================
Order  Check                                                Counter
=====  ===================================================  =================
1      FCS right and RX_ER never asserted inside the frame  ``FCS_ERRORS``
2      64 to 1,518 bytes from destination MAC to FCS        ``LENGTH_ERRORS``
3      destination MAC is the group MAC and ``ENABLE`` set  ``MAC_FILTERED``
4      EtherType 0x0800, version 4, IHL 5, MF and fragment  ``IP_FILTERED``
       offset zero, header checksum right, destination
       is ``GROUP``
5      protocol 17 and destination port is ``UDP_PORT``     ``UDP_FILTERED``
6      UDP length 8 to 1,480, equal to the IPv4 total       ``LENGTH_ERRORS``
       length less 20, and the frame holds the whole
       IPv4 datagram
7      the frame fits in the space left, descriptor         ``OVERFLOWS``
       included
=====  ===================================================  =================

A port with ``ENABLE`` clear matches no group, so every frame with a good
FCS and length is counted as filtered by MAC. A burst whose preamble holds
a byte other than 0x55 before the SFD, or that ends before the SFD, is
counted as a length error. Ethernet padding after the UDP datagram is
ignored.

Receive FIFO
^^^^^^^^^^^^

The descriptor word is reserved when a frame starts and written at the
commit, with the UDP payload length in bits 127:112, the receive time in
bits 111:80 and zero below. Payload byte *k* of a word sits in bits
[127-8k:120-8k], and the unused bytes of the last word are zero. The receive
time is the rx-domain copy of the time base held at the RXC rising edge that
samples the low nibble of the last FCS byte. The copy lags the time base by
two to three cycles.

The commit is made 5 rx cycles after that edge. The commit pointer then
crosses to ``book_clk`` one word per rx cycle, descriptor first, so
``rx_valid`` rises for the descriptor within 5 book cycles of the commit.
Later words of the frame are published faster than you can read them, so a
reader taking one word per cycle never finds a gap inside a frame. Note that
``rx_level`` counts published words and can for a short time be lower than
the words of a committed frame.

A reset of ``rx_clk`` or ``book_clk`` flushes both sides. The two sides
exchange their reset state both ways, and each side stays held until it has
seen the other side acknowledge every reset. While a side is held,
``rx_valid`` is low, ``rx_level`` reads zero and the writer drops its frame
in progress. ``rx_flush`` is high for exactly one ``book_clk`` cycle at the
start of every flush, whichever domain was reset, and the FIFO is empty when
``rx_valid`` can next rise. The book side takes ``book_reset`` through two
registers and holds from registers only, so ``rx_valid`` falls and
``rx_flush`` rises three ``book_clk`` cycles after ``book_reset`` rises. After
a hold the receive MAC waits for RX_DV to go low, so a frame cut by the
reset is never taken for a new one. If the other side's clock has stopped, a
side stays held until that clock returns. While RXC is stopped, a
receive-domain reset reaches the FIFO only when RXC returns, and the book
side reads the frames committed before the stop until then. While both
sides hold, each side
steps its Gray pointer back to zero one bit per cycle, which adds at most ten
cycles of each clock to the flush (*Clock and reset plan*, *Gray-coded
crossings*).

Link status
^^^^^^^^^^^

``rx_link`` is high when the last in-band status between frames (RX_DV and
RX_ER low) reported link up at 1000 Mb/s and the receive clock is running.
It falls within 4 ``book_clk`` cycles of the start of a receive-domain
reset, also while RXC is stopped. A reset that begins and ends while
``book_clk`` is stopped leaves ``rx_link`` high. It rises again only after
the port has left reset and seen the link up in-band. Many PHYs stop RXC while their link
is down, which freezes the in-band status at its last value, so the book side
also watches a receive beat (bit 2 of a free-running three-bit count on
``rx_clk``, period 8 ``rx_clk`` cycles). The status, the beat and the
port's receive-domain reset cross to ``book_clk`` through two stages each,
and ``rx_link`` is a register that is low while the synchronized reset is
high or the synchronized beat has not changed for 15 ``book_clk`` cycles in
a row.

===================================  ==========================================
Event                                ``rx_link``
===================================  ==========================================
RXC stops                            low within 0.25 us (4 ``rx_clk`` plus
                                     19 ``book_clk`` cycles)
RXC returns with link up in-band     high within 0.1 us (4 ``rx_clk`` plus
                                     4 ``book_clk`` cycles)
in-band status changes, RXC running  follows within 4 ``book_clk`` cycles
===================================  ==========================================

A PHY that stops RXC during a link loss therefore gives the arbiter the same
falling and rising edges as one that keeps RXC running. After configuration
``rx_link`` is low until the beat has been seen.

IGMP sender
^^^^^^^^^^^

The sender runs on ``tx_clk`` and drives TXD, TX_CTL and a forwarded TXC.
It sends a membership report for ``GROUP`` in these cases:

* when ``ENABLE`` is set, and again after a transmit-domain reset while it
  is set;
* every ``REPORT_INTERVAL`` milliseconds while ``ENABLE`` is set. The
  sender counts a free-running millisecond tick, so the first report comes
  ``REPORT_INTERVAL`` - 1 to ``REPORT_INTERVAL`` ms after the last write of
  ``REPORT_INTERVAL`` or setting of ``ENABLE``;
* when the link returns at 1000 Mb/s while ``ENABLE`` is set, and once more
  999 to 1,000 ms later, because a snooping switch drops the group while the
  link is down. The sender takes the link as down while the port's
  receive-domain reset is asserted and while the receive clock is stopped
  for more than 63 ``tx_clk`` cycles, so a PHY that stops RXC with the link
  down still gives a link return;
* 10 us (1,250 ``tx_clk`` cycles) after a query is received while ``ENABLE``
  is set. From the last bit of the query at the RXD pins to the first nibble
  of the report's destination address at the TXD pins the card takes 10.54
  to 10.57 us. A query that arrives while that delay runs adds no report;
* when you write ``COMMAND`` with bit 0 set.

Writing ``COMMAND`` with bit 1 set sends a leave group message and cancels
every report that has not started, including the answer to an earlier query
and the repeat after a link return. A leave is sent before a pending report. The
port never sends a leave of its own accord, so clear ``ENABLE`` before you
command a leave to stop the periodic reports.

A query is a frame that passes checks 1 and 2 and has EtherType 0x0800,
IHL 5 or 6, no fragment, a right header checksum, protocol 2 and IGMP type
0x11. It is a general query when the destination MAC is 01:00:5e:00:00:01,
the destination is 224.0.0.1 and the group field is zero, and a group query
when the destination MAC and address and the group field all name
``GROUP``. Queries are counted whether or not the port is enabled.

Every IGMP frame is 64 bytes after the SFD, followed by a 12-byte gap.

=======  ========================================================
Bytes    Contents
=======  ========================================================
0-5      report: 01:00:5e and the low 23 bits of ``GROUP``;
         leave: 01:00:5e:00:00:02
6-11     ``STATION_MAC``
12-13    0x0800
14-37    IPv4 header: 0x46, TOS 0xC0, total length 32,
         identification 0, flags and offset 0, TTL 1, protocol 2,
         header checksum, source ``STATION_IP``, destination
         ``GROUP`` (report) or 224.0.0.2 (leave), Router Alert
         option 0x94040000
38-45    IGMP: type 0x16 (report) or 0x17 (leave), max response
         time 0, checksum, ``GROUP``
46-59    zero padding
60-63    FCS
=======  ========================================================

Receive delay
^^^^^^^^^^^^^

Each of the five receive pins (RXD and RX_CTL) passes through its own
DELAYF cell in the pin's IOLOGIC before its IDDRX1F. The five cells of a
port always hold the same tap. You set the tap and ``SWAP`` of port *n* in
the host bridge's global register ``rx_target`` *n* (*Host bridge*, *Global
registers*), which is in the usb_clk domain and answers whether or not
RXC runs. The port takes the value over as a held level and follows it
whenever its clock runs. ``RX_DELAY`` is read only and shows the value that
the port has taken, next to the tap that the cells hold. After
configuration both hold tap 39 with ``SWAP`` clear, the delay that release
1.0 fixed in the vendor's centred mode, so a port that is never scanned
captures as release 1.0 did. A receive-domain reset changes neither the
target nor the tap.

The port takes a new value of ``rx_target`` *n* within 5 ``rx_clk`` cycles
of the write. From then ``TAP`` and ``SWAP`` of ``RX_DELAY`` read the new
value, ``SWAP`` takes effect, and the cells step one tap at a time from
``CURRENT`` towards ``TAP``, one step every 16 ``rx_clk`` cycles. A move of
*n* taps therefore ends within 16 *n* + 25 cycles of the write (about 16 us
for the whole range). A write while the cells move sets a new target, and
the step in progress ends first. ``MOVING`` is set from the cycle after the
port takes a value with a new ``TAP`` until ``CURRENT`` equals ``TAP`` and
the last step has ended. Until the port has taken the value, ``RX_DELAY``
still shows the old one, so wait for ``TAP`` and ``SWAP`` to match what
you wrote before you trust ``MOVING``. While RXC is stopped the write waits
in ``rx_target`` *n*, and the port moves to the value written last when
the clock returns.

Frames on the line while the tap or ``SWAP`` changes are captured with a
moving delay and usually fail their FCS. They are counted as errors like
any other failed frame.

``SWAP`` selects how the two samples of a cycle make a byte. With ``SWAP``
clear, the low nibble and RX_DV come from the rising edge and the high
nibble from the falling edge that follows it. With ``SWAP`` set, the low
nibble and RX_DV come from a falling edge and the high nibble from the
rising edge that follows it, one half RXC period later. ``SWAP`` is needed
when the delay between RXC and the data at the registers is close to half an
RXC period, because each edge then samples the nibble of the other edge. The
in-band status and the receive time refer to the byte as it is assembled,
so with ``SWAP`` set the receive time is the copy held at the rising edge
that samples the high nibble of the last FCS byte.

``LIMIT`` is the CFLAG output of the RX_CTL pin's cell through a two-stage
synchronizer. The cell raises CFLAG when its counter stands at tap 127
after a step up or at tap 0 after a step down. The port never steps outside
0 to 127, so ``LIMIT`` is only a read-back of the cell and is valid once
``MOVING`` has been clear for 4 cycles.

PHY mode and set-up
^^^^^^^^^^^^^^^^^^^

The port needs its PHY in RGMII-ID mode at 1000 Mb/s full duplex, with
both RGMII delays on.

==========================  =========  =======================================
PHY setting                 State      Why
==========================  =========  =======================================
receive clock delay (RXC)   on         tap 39 after configuration captures
                                       each nibble centred on its RXC edge at
                                       the pins (*External interface
                                       timing*, *RGMII receive*)
transmit clock delay (TXC)  on         the card sends TXC edge-aligned with
                                       TXD and TX_CTL
speed and duplex            1000 Mb/s  the port only works at 1000 Mb/s
                            full
==========================  =========  =======================================

The eye scan of the *Specification* (*Feed port*, *Receive delay scan*)
also finds the capture point with the receive clock delay off, but then tap
39 is not a working default, so keep the delay on.

The clause 22 registers of IEEE 802.3 carry no standard bit for either RGMII
delay. Each PHY has its own control for them, in a vendor-specific register
or page, and often a strap pin that sets its value at reset. Take the
register, the bit and any page select from your PHY's data sheet, and check
what the straps on the board select.

After you release a feed PHY from reset (``phy_reset``, *Host bridge*), set
it up through the left MDIO master (``mdio_left``) in this order:

#. Wait for the reset-to-MDIO time of the PHY's data sheet.
#. Read registers 2 and 3 (PHY identifier) and check that they name the PHY
   you expect. A read of 0xFFFF means that no PHY answers at that address.
#. Set the receive clock delay and the transmit clock delay on in the
   PHY's own register, keeping its other bits, and read the register back.
#. Advertise 1000BASE-T full duplex only (register 9 bit 9 set, register 4
   with no 10 or 100 Mb/s ability) and restart auto-negotiation (register 0
   bits 12 and 9 set).
#. Wait for ``STATUS`` to show the in-band link up at 1000 Mb/s full duplex.
#. Once the feed carries traffic, run the eye scan on the port while the
   other line of its channel is up.

A PHY reset or a new auto-negotiation can change the PHY's output timing
slightly, so scan the port again after either. With a delay in the wrong
state, or a tap outside the eye, the port captures the wrong nibbles, which
shows as ``FCS_ERRORS`` and ``LENGTH_ERRORS`` counting up while
``FRAMES_GOOD`` stays still. The in-band status is captured through the same
cells, so ``STATUS`` can then read wrong as well. The output PHYs take the
same set-up through the right MDIO master (``mdio_right``), and their
receive side is unused.

Registers
^^^^^^^^^

Offsets are from 0x1000 + 0x100 *n* in the ``rx_clk`` domain and from
0x1800 + 0x40 *n* in the ``tx_clk`` domain. A write or read of any other
offset in these ranges gets no acknowledge. No register and no counter is
reset by a domain reset. The reset values below are those loaded by
configuration. While a domain is in reset its registers give no acknowledge.

======  ==================  ======  ===========  ===========================
Offset  Name                Access  Reset value  Meaning
======  ==================  ======  ===========  ===========================
0x00    ``CONTROL``         RW      0            bit 0 ``ENABLE``
0x01    ``GROUP``           RW      0            group IPv4 address
0x02    ``UDP_PORT``        RW      0            bits 15:0 UDP destination
                                                 port
0x03    ``STATUS``          RO      0            bit 0 in-band link, bits
                                                 2:1 speed (2 for 1000
                                                 Mb/s), bit 3 full duplex,
                                                 bit 4 link up at 1000
                                                 Mb/s, the level that
                                                 ``rx_link`` carries to
                                                 book_clk
0x04    ``RX_DELAY``        RO      0x0027_0027  receive delay, see below
0x10    ``FRAMES_GOOD``     RO      0            frames committed
0x11    ``FCS_ERRORS``      RO      0            counter
0x12    ``LENGTH_ERRORS``   RO      0            counter
0x13    ``MAC_FILTERED``    RO      0            counter
0x14    ``IP_FILTERED``     RO      0            counter
0x15    ``UDP_FILTERED``    RO      0            counter
0x16    ``OVERFLOWS``       RO      0            counter
0x17    ``FLUSHES``         RO      0            flushes of the receive FIFO
                                                 from either reset, not
                                                 counting the reset at
                                                 configuration. Resets of
                                                 both sides that begin
                                                 together count one flush
0x18    ``QUERIES``         RO      0            IGMP queries received
======  ==================  ======  ===========  ===========================

``RX_DELAY`` is read live, not from a holding copy. A write to it is
acknowledged and changes nothing.

=====  ===========  ======  =====  ==============================================
Bits   Field        Access  Reset  Meaning
=====  ===========  ======  =====  ==============================================
6:0    ``TAP``      RO      39     tap that the five delay cells are moved to,
                                   as taken from ``rx_target`` *n*
8      ``SWAP``     RO      0      take the low nibble and RX_DV from the
                                   falling edge (*Receive delay*), as taken
                                   from ``rx_target`` *n*
22:16  ``CURRENT``  RO      39     tap that the cells hold now
24     ``MOVING``   RO      0      the cells have not yet reached ``TAP``
25     ``LIMIT``    RO      0      CFLAG of the RX_CTL cell, synchronized
=====  ===========  ======  =====  ==============================================

Bits 7, 15:9, 23 and 31:26 read as zero.

The ``tx_clk`` registers of the IGMP sender:

======  ====================  ======  ===========  ==========================
Offset  Name                  Access  Reset value  Meaning
======  ====================  ======  ===========  ==========================
0x00    ``STATION_MAC_HIGH``  RW      0            bits 15:0 are MAC bits
                                                   47:32
0x01    ``STATION_MAC_LOW``   RW      0            MAC bits 31:0
0x02    ``STATION_IP``        RW      0            source IPv4 address
0x03    ``REPORT_INTERVAL``   RW      60,000       bits 23:0, period of the
                                                   reports in ms, 0 for none
0x04    ``COMMAND``           WO      0            bit 0 send a report, bit 1
                                                   send a leave, reads zero
0x10    ``REPORTS_SENT``      RO      0            counter
0x11    ``LEAVES_SENT``       RO      0            counter
======  ====================  ======  ===========  ==========================

Every counter is 32 bits and wraps. A read returns the holding copy made by
the last ``reg_snapshot`` of the counter's own domain. The receive counters
are copied one per cycle, so their copy is complete 12 ``rx_clk`` cycles
after ``reg_snapshot`` and shows a single instant. The sender takes its
register port through a stage of its own, so its copies are made two cycles
after ``reg_snapshot``. It then decodes an access into registers and answers
it four ``tx_clk`` cycles after ``reg_valid``, and a write takes effect in
the cycle before its ``reg_ack``.

Clock crossings
^^^^^^^^^^^^^^^

Each Gray-coded bus changes by at most one bit per source cycle. The bound
is the routed delay from the source register to the first synchronizer
stage, which must stay below the shortest source period (8 ns for
``rx_clk`` and ``tx_clk``, 11.1 ns for ``book_clk``). Every synchronizer has
two stages.

========================  ========  ========  =====================  ==========
Signal                    From      To        Method                 Bound
========================  ========  ========  =====================  ==========
published commit pointer  rx_clk    book_clk  Gray, 10 bits, one     8 ns
                                              step per rx cycle
read pointer              book_clk  rx_clk    Gray, 10 bits          11.1 ns
reset requests and        both      both      four single-bit        none
acknowledges                                  four-phase handshakes
FIFO words                rx_clk    book_clk  RAM, read only once    none
                                              the published pointer
                                              covers them
``time_gray``             tx_clk    rx_clk    Gray, 32 bits, +1 per  8 ns
                                              tx cycle
link, receive beat and    rx_clk    book_clk  three single bits,     none
reset to ``rx_link``                          the beat's period is
                                              8 rx cycles
link, receive beat and    rx_clk    tx_clk    three single bits,     none
reset                                         the beat's period is
                                              8 rx cycles
delay cell controls       rx_clk    DELAYF    LOADN, MOVE and        none
                                              DIRECTION from
                                              registers, DIRECTION
                                              held 4 cycles around
                                              each MOVE pulse
CFLAG                     DELAYF    rx_clk    single bit             none
``rx_target`` *n*         usb_clk   rx_clk    8 bits, taken once     8 ns
                                              two samples agree
``ENABLE`` and ``GROUP``  rx_clk    tx_clk    33 bits, used once     changes
                                              two samples agree      only on a
                                                                     register
                                                                     write
query seen                rx_clk    tx_clk    toggle (pulse_sync)    one per
                                                                     frame
========================  ========  ========  =====================  ==========

``rx_target`` *n* changes only on a host write, and writes are at least one
register access apart, far longer than two ``rx_clk`` cycles. The port
compares each synchronized sample with the one before and takes a value only
when the two agree, so a sample caught while the bits change is never used.
This holds while the routed delays of the 8 bits to the first stage differ
by less than one ``rx_clk`` period, which is the bound in the table. The
port has no reset on the value it has taken, so a receive-domain reset keeps
it.

Where requests meet
^^^^^^^^^^^^^^^^^^^

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
A write of ``CONTROL``, ``GROUP`` or        Each check compares its field with
``UDP_PORT`` while a frame is received      the register while the frame
                                            arrives, ``GROUP`` and ``UDP_PORT``
                                            at the field's bytes and ``ENABLE``
                                            up to the last byte. The frame can
                                            therefore be judged by the old
                                            values, the new ones or a mix, and
                                            every later frame by the new ones.
``reg_snapshot`` and a receive counter      The copy holds the events counted
event                                       before it starts. Events wait in a
                                            pending bit each and are counted one
                                            per cycle, so an event in the cycle
                                            of ``reg_snapshot``, or a few cycles
                                            before it, can go into the next copy
                                            instead.
``reg_snapshot`` and the end of an IGMP     The copy includes every frame that
frame                                       the sender counted up to the cycle
                                            of ``reg_snapshot``. A frame is
                                            counted in the cycle after its gap
                                            ends.
A register write while an IGMP frame is     The frame is loaded when it starts,
sent, or a change of ``ENABLE`` or          so it never changes on the wire. The
``GROUP``                                   next frame takes the new values.
A leave command and a report (command,      Only the leave is sent, and the
period, link return or query) in the same   report is cancelled.
cycle, or ``COMMAND`` with both bits set
A report due while one is pending           One report is sent.
A write of ``rx_target`` *n* while the      The step in progress ends, then the
cells move                                  cells move towards the new ``TAP``.
==========================================  =====================================
