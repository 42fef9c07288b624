Output port operation
~~~~~~~~~~~~~~~~~~~~~

The output port takes UDP payloads from the builder in the ``book_clk``
domain, holds them in its 8 KB transmit FIFO (512 words of 16 bytes in four
DP16KD blocks) and sends each one on ``tx_clk`` as a complete Ethernet frame
with IPv4 and UDP headers built from its registers. Payload lengths travel
beside the FIFO in a queue of 16 entries, so a commit never competes with a
payload write.

Writing a frame
^^^^^^^^^^^^^^^

You write the payload words in order with ``tx_write``, byte *k* of the
payload in bits [127-8k:120-8k] of its word, and then assert ``tx_commit``
with the payload length on ``tx_length``. The commit may come in the same
cycle as the last ``tx_write``, in which case that word belongs to the
committed frame. A frame without a commit stays invisible to the transmit
side. These rules apply:

* ``tx_space`` counts free words, with uncommitted words counted as used.
  Write only while it is above zero.
* ``tx_length`` must be at most 1,472. The port sends exactly ``tx_length``
  payload bytes. If fewer words were written than the length needs, the
  missing bytes are sent as zeros, and words beyond the length are dropped,
  so a wrong length never shifts the next frame.
* At most 16 committed frames can wait. While 16 wait, ``tx_space`` reads
  zero, and a commit in that state is dropped together with its words.

``tx_queued`` is high from the cycle after a commit until the transmit side
starts that frame, plus 2 to 3 ``book_clk`` cycles for the crossing. ``tx_idle`` is high when nothing is
queued and the MAC is neither sending a frame nor in the gap after it. The
busy flag crosses one cycle ahead of the queue pointer, so ``tx_idle`` never
rises between a frame leaving the queue and the MAC reporting it busy.

From the ``book_clk`` edge that takes the commit, the first bit of the
destination address leaves on TXD after 12 to 14 ``tx_clk`` cycles (two to
three for the synchronizer, one to start, eight bytes of preamble and SFD,
two output registers).

Frame format
^^^^^^^^^^^^

=======  ===========================================================
Bytes    Contents
=======  ===========================================================
0-5      ``DEST_MAC``
6-11     ``SOURCE_MAC``
12-13    0x0800
14-33    IPv4 header: 0x45, TOS 0, total length (28 + length),
         identification 0, flags 0x4000 (DF), ``TTL``, protocol 17,
         header checksum, ``SOURCE_IP``, ``DEST_IP``
34-41    UDP header: source port and destination port from
         ``UDP_PORTS``, length (8 + length), checksum 0
42-      payload, then zeros up to byte 59 when the payload is
         shorter than 18 bytes
last 4   FCS
=======  ===========================================================

The header registers are sampled when a frame starts, so a register write
never changes a frame on the wire. Frames are separated by at least 12 idle
bytes, and by exactly 12 when the next frame is already queued.

Flush
^^^^^

A reset of ``book_clk`` or ``tx_clk`` flushes both sides of the FIFO and the
length queue, with the same two-way handshake as the receive FIFO. The Gray
pointers of the FIFO and of the length queue step back to zero one bit per
cycle while both sides hold, and the handshake ends only once they are zero.
``tx_flush`` is high for exactly one ``book_clk`` cycle at the start of every
flush, and the frame being written is gone. The transmit side takes
``tx_reset`` through two registers and holds from registers only, so its
hold begins three ``tx_clk`` cycles after ``tx_reset`` rises. During the
flush ``tx_space`` reads zero and ``tx_queued`` and ``tx_idle`` are low, so
the builder cannot write. A frame on the wire is cut short by dropping
TX_EN, and the receiving station drops it by its FCS or length. While
book_clk is stopped, a book-domain reset reaches the FIFO only when the
clock returns, and the transmit side sends the frames already queued until
then.

Registers
^^^^^^^^^

Offsets are from 0x7400 + 0x40 *q* in the ``tx_clk`` domain. A write or read
of any other offset in the range gets no acknowledge, and no register
answers while the transmit domain is in reset. No register and no counter
is reset by a domain reset. The reset values below are those loaded by
configuration.

======  ===================  ======  ===========  ==========================
Offset  Name                 Access  Reset value  Meaning
======  ===================  ======  ===========  ==========================
0x00    ``DEST_MAC_HIGH``    RW      0            bits 15:0 are MAC bits
                                                  47:32
0x01    ``DEST_MAC_LOW``     RW      0            MAC bits 31:0
0x02    ``SOURCE_MAC_HIGH``  RW      0            bits 15:0 are MAC bits
                                                  47:32
0x03    ``SOURCE_MAC_LOW``   RW      0            MAC bits 31:0
0x04    ``SOURCE_IP``        RW      0            IPv4 source address
0x05    ``DEST_IP``          RW      0            IPv4 destination address
0x06    ``UDP_PORTS``        RW      0            bits 31:16 source port,
                                                  bits 15:0 destination port
0x07    ``TTL``              RW      64           bits 7:0
0x10    ``FRAMES``           RO      0            frames sent in full
0x11    ``BYTES``            RO      0            bytes of those frames from
                                                  destination MAC to FCS
0x12    ``FLUSHES``          RO      0            flushes from either reset,
                                                  not counting the reset at
                                                  configuration. Resets of
                                                  both sides that begin
                                                  together count one flush
======  ===================  ======  ===========  ==========================

Each counter is 32 bits and wraps. A read returns the holding copy made in
the cycle after the last ``reg_snapshot``. The port decodes an access into
registers first and answers it two ``tx_clk`` cycles after ``reg_valid``,
and a write takes effect in the same cycle as its ``reg_ack``.

Clock crossings
^^^^^^^^^^^^^^^

Each Gray-coded bus changes by at most one bit per source cycle, and its
bound is the routed delay from the source register to the first
synchronizer stage. Every synchronizer has two stages.

==========================  ========  ========  ======================  =======
Signal                      From      To        Method                  Bound
==========================  ========  ========  ======================  =======
published commit pointer    book_clk  tx_clk    Gray, 10 bits, one      11.1 ns
                                                step per book cycle
read pointer                tx_clk    book_clk  Gray, 10 bits           8 ns
length queue write pointer  book_clk  tx_clk    Gray, 5 bits            11.1 ns
length queue read pointer   tx_clk    book_clk  Gray, 5 bits            8 ns
length queue entries        book_clk  tx_clk    LUT RAM, read only      none
                                                once the write pointer
                                                covers them
FIFO words                  book_clk  tx_clk    RAM, read only once     none
                                                the published pointer
                                                covers them
MAC busy                    tx_clk    book_clk  single bit              none
reset requests and          both      both      four single-bit         none
acknowledges                                    four-phase handshakes
==========================  ========  ========  ======================  =======

The words of a frame are published one per ``book_clk`` cycle from its
commit, while the MAC needs its first payload word 50 ``tx_clk`` cycles
after the start and one word per 16 cycles after that, so the MAC never
waits for a word of a committed frame.
