Host bridge
-----------

The host bridge (``host_bridge``, usb_clk) connects the host to the register
bus through a high-speed USB FIFO chip in its synchronous FIFO mode. The host
sends commands as byte strings, and the bridge answers each one with a
response. It runs one command at a time, in the order received, and sends the
responses in the same order. It holds the global registers and the two MDIO
masters itself and reaches every other clock domain through its own register
crossing.

Ports
~~~~~

Parameters ``VERSION`` and ``FEATURES`` give the values of the ``version``
and ``features`` registers, which the card sets to 0x00030002 and to its
level count. Each ``*_reg_*`` group is the master end of a *Register port*,
so its directions are the reverse of that table's. The four receive domains
share one group, in which domain *n* takes slice *n* of every field (bit
*n* of ``rx_reg_valid``, bits 16n+15:16n of ``rx_reg_addr``, bits
32n+31:32n of ``rx_reg_wdata`` and ``rx_reg_rdata``).

=============================  ===  =====  =========================================
Port                           Dir  Width  Meaning
=============================  ===  =====  =========================================
usb_clk                        in   1      CLKOUT of the USB FIFO
usb_reset                      in   1      usb_clk domain reset
usb_d_in                       in   8      data bus from its pads
usb_d_out                      out  8      data bus to its pads
usb_d_oe                       out  1      drive ``usb_d_out`` onto the bus
usb_rxf_n, usb_txe_n           in   1      RXF# and TXE#
usb_rd_n, usb_wr_n             out  1      RD# and WR#
usb_oe_n, usb_siwu_n           out  1      OE# and SIWU#
rx_clk, rx_reset               in   4      clock and reset of receive domain *n*
                                           in bit *n*
tx_clk, tx_reset               in   1      transmit domain
book_clk, book_reset           in   1      book domain
rx_reg_*                       ...         register ports of the receive domains
tx_reg_*                       ...         register port of the transmit domain
book_reg_*                     ...         register port of the book domain
tx_pll_lock, book_pll_lock     in   1      PLL locks, read in ``status``
reset_request                  out  6      the ``reset`` register, to the reset
                                           controller
led                            out  8      LED pins
feed_phy_reset_n               out  4      feed PHY resets, low while
                                           ``phy_reset`` bit *n* is set
feed_phy_int_n                 in   4      feed PHY interrupts, low asserted
out_phy_reset_n                out  2      output PHY resets, low while
                                           ``phy_reset`` bit 4 + *q* is set
out_phy_int_n                  in   2      output PHY interrupts, low asserted
rx_target                      out  32     ``rx_target`` *n* in bits 8n+7:8n, to
                                           ``delay_setting`` of feed port *n*
feed_mdc, out_mdc              out  1      left and right MDC
feed_mdio_out, feed_mdio_oe    out  1      left MDIO data and enable
feed_mdio_in                   in   1      left MDIO from its pad
out_mdio_out, out_mdio_oe      out  1      right MDIO data and enable
out_mdio_in                    in   1      right MDIO from its pad
=============================  ===  =====  =========================================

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
answers "done" with ``reg_rdata`` on ``reg_ack``, "no register" when the
16 cycles pass, or "abandoned" while its domain is in reset. The answer
fields are held in the same way until the next request.

The bridge counts ``reg_timeout`` usb_clk cycles (default 600, which is
10 us) from the request. If no answer has come by then, the access ends with
0x01 and the handshake of that domain stays busy. Every later access to that
domain ends with 0x01 at once, without a new request, until the old answer
has come back. The other domains are not affected. When the old answer
arrives, the bridge drops it unless it is a "done" answer to a write. That
write has taken effect after its access ended, and the bridge counts it in
``late_writes`` and records its address in ``late_address``. An answer that
arrives in the cycle after the timeout, while the crossing is being
released, is treated in the same way.

A formal proof (``rtl/bridge/reg_master.sby``) shows that the request
fields never change while a request is open, and that every answer is
either taken by the access that waits for it or, once that access has timed
out, reported as late, never both and never neither. The bridge testbench
(``tests/bridge``) compares ``late_writes`` with the writes that its
register units applied after a 0x01 response, with clocks that stop, slow
down and reset at random and answers that meet the timeout.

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
  domain end with 0x01 at once. A write that had already ended with 0x01
  before the reset is still counted in ``late_writes`` if its domain applies
  it after the reset. In the card a usb_clk reset comes only with a board
  reset, which also resets every domain, so such a write is abandoned.

The snapshot register pulses ``reg_snapshot`` once in every domain that is
not in reset. The endpoint never drives ``reg_snapshot`` and ``reg_valid``
in the same cycle, and it drives ``reg_snapshot`` first when both are due.

Global registers
~~~~~~~~~~~~~~~~

The global registers answer in the usb_clk domain at 0x0000-0x00FF.
Other offsets answer 0x02.

=======  =====================  ======  ==========  ===========================================
Address  Name                   Access  Reset       Meaning
=======  =====================  ======  ==========  ===========================================
0x0000   ``id``                 RO      0x4C4F4231  card identifier
0x0001   ``version``            RO      0x00030002  bits 31:16 major, 15:0 minor; release
                                                    3.1 reads 0x00030001, release 3.0
                                                    0x00030000, release 2.0
                                                    0x00020000, and release 1.0
                                                    0x00010000 and has no ``features``
                                                    register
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
0x000C   ``late_writes``        RO      0           writes applied after they had ended with
                                                    0x01, live count, wraps at 2^32
0x000D   ``late_address``       RO      0           bits 15:0 address of the most recent late
                                                    write, bit 31 set when a late write has
                                                    been recorded since the last read of
                                                    ``late_address``, which clears it
0x000E   ``features``           RO      0x00000006  bits 3:0 levels per side in each
                                                    published record
0x0010   ``mdio_left``          RW      0           left MDIO command, feed PHYs
0x0011   ``mdio_left_status``   RO      0           left MDIO status
0x0012   ``mdio_right``         RW      0           right MDIO command, output PHYs
0x0013   ``mdio_right_status``  RO      0           right MDIO status
0x0014   ``rx_target0``         RW      0x00000027  bits 6:0 ``TAP``, bit 8 ``SWAP`` of the receive
                                                    delay of feed port 0
0x0015   ``rx_target1``         RW      0x00000027  the same for feed port 1
0x0016   ``rx_target2``         RW      0x00000027  the same for feed port 2
0x0017   ``rx_target3``         RW      0x00000027  the same for feed port 3
=======  =====================  ======  ==========  ===========================================

The PHYs stay in reset after power-up until you clear ``phy_reset``, so you
control the reset pulse width. ``timeouts`` and ``error_count`` keep counting
and are copied to their holding registers on every ``snapshot`` write, like
every other counter of the card. ``late_writes`` is read live, so you can
read it straight after a timeout without a snapshot. Reading ``late_address``
clears only bit 31, and bits 15:0 keep the last address recorded. Writes to
both registers are ignored.

``rx_target`` *n* holds the tap and ``SWAP`` that feed port *n* moves its
receive delay cells to (*Feed port*, *Receive delay*). Because it answers in
the usb_clk domain, a write ends with 0x00 even while the port's RXC is
stopped or its receive domain is in reset, and the port takes the value when
its clock runs. Other bits are written as zero and read as zero. The feed
port's ``RX_DELAY`` shows the value that the port has taken.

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
  The endpoint answers it as abandoned, so it is never counted in
  ``late_writes``. A write that ends this way may still have reached its
  unit just before the reset, so read it back. An access that arrives after
  the reset ends is served normally.
* A write to a domain whose clock has stopped, or runs so slowly that its
  answer comes after ``reg_timeout``. The access ends with 0x01 but stays
  open in the domain. A write that ended with 0x01 may be applied when the
  domain's clock returns. If it is, ``late_writes`` increments and
  ``late_address`` names it. A write whose answer meets the timeout ends
  either with 0x00 or with 0x01 and a count, depending on the phase of the
  two clocks, and is never both done and counted. A late answer to a read is dropped and not counted. A write to
  a domain that is still busy ends with 0x01 at once, is never sent, and so
  never takes effect and is never counted.
* Late answers of several domains in one usb_clk cycle. Each is counted,
  and ``late_address`` names the write of the highest domain number
  (book_clk, then tx_clk, then rx_clk[3] down to rx_clk[0]).
* A late write and a read of ``late_address`` in the same cycle. The read
  returns the value before the write, and bit 31 is set again after it, so
  the next read reports the write.
* A write to ``reset`` takes effect before its response is sent. The
  response is never lost, because the usb_clk domain has no reset bit.
* Two commands in one USB transfer run one after the other. The second one
  starts when the response of the first has been queued.

After a write that ended with 0x01, proceed as follows:

1. Keep the value of ``late_writes`` from before the write. The count is
   live, so a write whose answer met the timeout is already counted when its
   0x01 response arrives.
2. Wait until the domain's ``busy`` bit in ``status`` clears. While it is
   set, the write is still open in the domain and may yet be applied, and
   every access to that domain ends with 0x01 at once.
3. Read ``late_writes`` and ``late_address``. If the count has grown and
   ``late_address`` names the register, the write was applied late.
   Otherwise it never took effect. If several writes timed out, the count
   tells how many of them were applied, and ``late_address`` names only the
   last one.
4. Rewrite the register or read it back before you rely on its value.

Interface timing
~~~~~~~~~~~~~~~~

The figures marked as assumed are those of a high-speed USB FIFO chip in
its synchronous FIFO mode, which drives the 60 MHz CLKOUT, and of the
board. The release check replaces the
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
