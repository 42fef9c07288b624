Host bridge
-----------

The host bridge (``host_bridge``, usb_clk) connects the host to the register
bus through a USB FIFO of the FT232H class in synchronous 245 mode. The host
sends commands as byte strings, and the bridge answers each one with a
response. It runs one command at a time, in the order received, and sends the
responses in the same order. It holds the global registers and the two MDIO
masters itself and reaches every other clock domain through its own register
crossing.

USB FIFO bus
~~~~~~~~~~~~

All bus signals are registered on usb_clk, the CLKOUT of the FIFO chip. The
bridge reads while RXF# is low. It pulls OE# low one cycle before RD#, and a
byte is taken at each rising edge at which RD# and RXF# are both low. It
writes while TXE# is low, driving the byte and pulling WR# low for one
cycle. Because TXE# reaches the decision two cycles late, the bridge drives
at most one byte every third cycle (20 MB/s), and every byte that it drives
is taken. SIWU# is held high. Between a read and a write there is at least
one cycle in which neither side drives the data bus.

Commands
~~~~~~~~

Every field is big-endian. Addresses are word addresses.

===========  ====================================  ============================
Command      Bytes from the host                   Response
===========  ====================================  ============================
write        0x01, tag, addr (2), data (4)         0x81, tag, status
read         0x02, tag, addr (2)                   0x82, tag, status, data (4)
block read   0x03, tag, addr (2), count            0x83, tag, count,
                                                   count x data (4), status
other        one byte                              0xFF, the byte, 0x03
===========  ====================================  ============================

======  ===========  ======================================================
Status  Name         Meaning
======  ===========  ======================================================
0x00    done         the access completed
0x01    timeout      the domain is in reset, its clock has stopped, or its
                     handshake is still busy with an earlier access
0x02    no register  no unit answered the address
0x03    bad command  the first byte is not a command, and it is dropped
======  ===========  ======================================================

A block read returns ``count`` words (1 to 255, 0 means 256) from
consecutive addresses, wrapping at 0xFFFF. Its status is that of the first
access that failed. Once an access has failed, the bridge makes no further
access for that command, and the remaining words read as zero. The data of
a failed read is zero, and the data of a write is never returned.

A command whose bytes stop arriving for 2^20 usb_clk cycles (17.5 ms) before
it is complete is dropped without a response and counted in
``error_count``. A usb_clk reset also drops the command in progress. The
count only runs while CLKOUT runs, so after you open the device, wait 20 ms
before the first command. A command left incomplete by an earlier session is
then dropped instead of taking your first bytes as its fields.

Address map
~~~~~~~~~~~

The bridge sends each access to one domain by its address. Addresses outside
these ranges answer 0x02 at once. Inside a range, an address that no unit
answers gives 0x02 after the endpoint's wait.

=====================================  ===========
Range                                  Domain
=====================================  ===========
0x0000-0x00FF                          usb_clk
0x0100-0x01FF, 0x1800-0x18FF,          tx_clk
0x7400-0x77FF
0x1000-0x13FF                          rx_clk[n], n = address bits 9:8
0x2000-0x6FFF, 0x7000-0x73FF,          book_clk
0x7800-0x7FFF
=====================================  ===========

Register crossings
~~~~~~~~~~~~~~~~~~

Each of the six other domains (rx_clk[0..3], tx_clk, book_clk) has its own
crossing, a request toggle from usb_clk and an answer toggle back. The bridge
writes the request fields (write, address, data) in the cycle in which it
flips the request toggle and keeps them until the answer toggle has come
back, so the fields need no synchronizer. The endpoint in the domain sees the
toggle through two stages, takes the fields, and drives ``reg_valid`` for
one cycle. It then waits up to 16 cycles of its clock for ``reg_ack``. It
answers "done" with ``reg_rdata`` on ``reg_ack``, or "no register" when the
16 cycles pass. The answer fields are held in the same way until the next
request. A formal proof (``rtl/bridge/reg_master.sby``) shows that the
request fields never change while a request is open.

The bridge counts ``reg_timeout`` usb_clk cycles (default 600, which is
10 us) from the request. If no answer has come by then, the access ends with
0x01 and the handshake of that domain stays busy. Every later access to that
domain ends with 0x01 at once, without a new request, until the old answer
has come back. The other domains are not affected.

Resets of the two sides restore the handshake as follows:

* While a domain is in reset, its endpoint returns every request at once
  marked as abandoned, including one that was open when the reset began. The
  bridge still ends the access with 0x01 after ``reg_timeout``, so an access
  to a domain in reset always ends after the timeout. The handshake is idle
  again when the domain leaves reset, and the next access is served
  normally.
* A usb_clk reset leaves the request toggle and the request fields as they
  were. An access that was open in a domain still completes there, its answer
  is dropped, and the handshake is then idle. Until then, accesses to that
  domain end with 0x01 at once.

The snapshot register pulses ``reg_snapshot`` once in every domain that is
not in reset. The endpoint never drives ``reg_snapshot`` and ``reg_valid``
in the same cycle, and it drives ``reg_snapshot`` first when both are due.

Global registers
~~~~~~~~~~~~~~~~

The global registers answer in the usb_clk domain at 0x0000-0x00FF.

=======  =====================  ======  ==========  ===========================================
Address  Name                   Access  Reset       Meaning
=======  =====================  ======  ==========  ===========================================
0x0000   ``id``                 RO      0x4C4F4231  card identifier
0x0001   ``version``            RO      0x00010000  bits 31:16 major, 15:0 minor
0x0002   ``scratch``            RW      0           free for the host
0x0003   ``reset``              RW      0           bit *n* feed port *n* receive domain, bit 4
                                                    tx_clk, bit 5 book_clk, each held in reset
                                                    while its bit is set
0x0004   ``status``             RO                  see below
0x0005   ``snapshot``           WO                  any write pulses ``reg_snapshot`` in every
                                                    domain, reads as zero
0x0006   ``reg_timeout``        RW      600         bits 15:0, crossing timeout in usb_clk
                                                    cycles, values below 64 act as 64
0x0007   ``led``                RW      0           bits 7:0 LED values, bit 8 selects them
                                                    instead of the status display
0x0008   ``phy_reset``          RW      0x3F        bit *n* holds feed PHY *n* in reset, bits 4
                                                    and 5 output PHYs 0 and 1
0x0009   ``phy_int``            RO                  bit *n* feed PHY *n* interrupt asserted,
                                                    bits 4 and 5 output PHYs 0 and 1
0x000A   ``timeouts``           RO      0           accesses that ended with 0x01, holding copy
0x000B   ``error_count``        RO      0           bad and dropped commands, holding copy
0x0010   ``mdio_left``          RW      0           left MDIO command, feed PHYs
0x0011   ``mdio_left_status``   RO      0           left MDIO status
0x0012   ``mdio_right``         RW      0           right MDIO command, output PHYs
0x0013   ``mdio_right_status``  RO      0           right MDIO status
=======  =====================  ======  ==========  ===========================================

The PHYs stay in reset after power-up until you clear ``phy_reset``, so you
control the reset pulse width. The two counters keep counting and are copied
to their holding registers on every ``snapshot`` write, like every other
counter of the card.

======  ==============  =====================================================
Bits    Status field    Meaning
======  ==============  =====================================================
0       tx_lock         ``tx_pll`` locked
1       book_lock       ``book_pll`` locked
13:8    in_reset        domain in reset, same bit order as ``reset``
21:16   clock_running   an edge of the domain clock was seen in the last 64
                        usb_clk cycles
29:24   busy            the domain's handshake has an access open
======  ==============  =====================================================

When ``led`` bit 8 is clear, the LEDs show the card's state.

===  ====================================================================
LED  Lit when
===  ====================================================================
0    both PLLs locked
1    tx_clk domain out of reset
2    book_clk domain out of reset
3    a command completed in the last 70 ms, or the USB bus is active
4-7  feed port *n* receive clock running and its domain out of reset
===  ====================================================================

MDIO masters
~~~~~~~~~~~~

Each MDIO master sends clause 22 frames (32-bit preamble, start, op, PHY
address, register, turnaround, 16 data bits) with MDC at 2.5 MHz. MDC idles
low and runs only during a frame. MDIO changes after the falling edge of MDC,
and read data is sampled before the rising edge, 400 ns after the previous
one, which meets the 300 ns of PHY output delay. The master drives MDIO
only from the preamble to the end of the address, and through the data of a
write. You need a pull-up on the board.

=====  ========  ==========================================================
Bits   Field     Meaning
=====  ========  ==========================================================
15:0   data      write data
20:16  register  PHY register
25:21  phy       PHY address
27:26  op        0b01 write, 0b10 read; other values start nothing
=====  ========  ==========================================================

Writing the command register starts a frame. A command written while the
master is busy is ignored, and reading the command register returns the last
command accepted. The status register holds ``busy`` in bit 31 and the data
of the last read in bits 15:0. A frame takes 64 MDC cycles (25.6 us). Poll
``busy`` before reading the data or sending the next command.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A snapshot write and a counter read. The bridge holds the next access for
  four usb_clk cycles after a snapshot write, so a read that follows the
  snapshot write, even in the same USB transfer, returns the copy made by
  that snapshot.
* An access and a reset of its domain. If the reset starts before the
  endpoint has answered, the access ends with 0x01 after ``reg_timeout``.
  A write that ends this way may or may not have been applied, and you
  should read it back. An access that arrives after the reset ends is served
  normally.
* An access to a domain whose clock has stopped ends with 0x01. When the
  clock returns, the open access is completed in that domain. A write that
  timed out this way is applied late, so you should rewrite it once the
  domain answers again.
* A write to ``reset`` takes effect before its response is sent. The
  response is never lost, because the usb_clk domain has no reset bit.
* Two commands in one USB transfer run one after the other. The second one
  starts when the response of the first has been queued.

Interface timing
~~~~~~~~~~~~~~~~

The figures marked as assumed are those of an FT232H-class chip in
synchronous 245 mode and of the board. The release check replaces the
FPGA figures with the routed ones.

=============================================  =========  =============
Item                                           Figure     Source
=============================================  =========  =============
CLKOUT period                                  16.67 ns   assumed
chip output valid after CLKOUT (RXF#, TXE#,    1 to 7.15  assumed
data)                                          ns
chip input setup before CLKOUT (RD#, WR#,      8 ns       assumed
OE#, data)
chip input hold after CLKOUT                   0 ns       assumed
board trace, each way                          1 ns       assumed
=============================================  =========  =============

An input sampled by the card therefore has 16.67 - 7.15 - 1 = 8.5 ns, less
the card's input delay and plus its clock insertion delay. A strobe must
reach the chip within 16.67 - 8 - 1 = 7.7 ns of CLKOUT at the chip, which
must cover the clock insertion delay, the register and the output buffer.
RD#, WR#, OE# and every sampled input (data, RXF#, TXE#) therefore use the
I/O registers of their pins (``syn_useioff``). The data byte of a write is
driven one cycle ahead of WR# and held until the edge that takes it, so it
has a whole extra cycle and can come from a fabric register. The data bus enable only
changes with a cycle to spare on either side of a transfer.
