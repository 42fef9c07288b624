Card top level
--------------

Module ``top`` holds the pins, the two PLLs, the bidirectional pads and one
instance of ``card``, which holds everything else. Balls and I/O standards
are in *Pin and bank plan*, clocks and resets in *Clock and reset plan*.

=====================  ======  =====  ==================================================
Port                   Dir     Width  Meaning
=====================  ======  =====  ==================================================
clk_25m                in      1      25 MHz board oscillator, reference of both PLLs
board_reset_n          in      1      board reset, low resets every domain
feed_rxc               in      4      RXC of feed PHY *n*, rx_clk[n]
feed_rx_ctl            in      4      RX_CTL of feed PHY *n*
feed_rxd               in      16     RXD of feed PHY *n* in bits 4n+3:4n
feed_txc               out     4      TXC of feed PHY *n*, forwarded tx_clk
feed_tx_ctl            out     4      TX_CTL of feed PHY *n*
feed_txd               out     16     TXD of feed PHY *n* in bits 4n+3:4n
feed_phy_reset_n       out     4      reset of feed PHY *n*, low while ``phy_reset``
                                      bit *n* is set
feed_phy_int_n         in      4      interrupt of feed PHY *n*, low asserted
feed_mdc               out     1      left MDC, 2.5 MHz during a frame, low otherwise
feed_mdio              inout   1      left MDIO
out_txc                out     2      TXC of output PHY *q*, forwarded tx_clk
out_tx_ctl             out     2      TX_CTL of output PHY *q*
out_txd                out     8      TXD of output PHY *q* in bits 4q+3:4q
out_phy_reset_n        out     2      reset of output PHY *q*, low while ``phy_reset``
                                      bit 4 + *q* is set
out_phy_int_n          in      2      interrupt of output PHY *q*, low asserted
out_mdc                out     1      right MDC
out_mdio               inout   1      right MDIO
usb_clkout             in      1      CLKOUT of the USB FIFO, usb_clk
usb_d                  inout   8      USB FIFO data
usb_rxf_n              in      1      RXF#, low when the chip holds a byte for the card
usb_txe_n              in      1      TXE#, low when the chip has room for a byte
usb_rd_n               out     1      RD#
usb_wr_n               out     1      WR#
usb_oe_n               out     1      OE#, low while the chip drives ``usb_d``
usb_siwu_n             out     1      SIWU#, always high
led                    out     8      status LEDs, high lit, see ``led`` register
=====================  ======  =====  ==================================================

The outputs of the bridge have a defined level from configuration on. The
PHY resets are asserted until the host clears ``phy_reset``, the LEDs show
the status display, the USB strobes are high, and the card drives neither
``usb_d`` nor MDIO until it uses them.

Card module
~~~~~~~~~~~

``card`` has the same ports as ``top`` with these differences, so that a
testbench can drive it without PLL or pad models:

* The clocks are inputs: ``rx_clk`` (4), ``tx_clk``, ``book_clk`` and
  ``usb_clk``. A testbench may give each its own period and drift, and may
  stop any of them.
* ``board_reset`` is active high. ``tx_pll_lock`` and ``book_pll_lock`` are
  inputs, and a low lock resets every domain but usb_clk.
* ``feed_rxc`` is not a port, since RXC is ``rx_clk``.
* Each bidirectional pin is a triple: ``usb_d_in``, ``usb_d_out`` and
  ``usb_d_oe`` (one enable for all eight bits), ``feed_mdio_in``,
  ``feed_mdio_out``, ``feed_mdio_oe``, and the same for ``out_mdio``. The
  pin is driven with ``*_out`` while ``*_oe`` is high. A testbench resolves
  the bus itself: it drives ``usb_d_in`` from its FIFO model while
  ``usb_oe_n`` is low and feeds back ``usb_d_out`` while ``usb_d_oe`` is
  high.
* Parameter ``LEVELS`` (6 by default, or 5 for the five-level format of
  release 1.0) is passed to the engines and the builder.
* Parameter ``IGMP_TICK_CYCLES`` (125,000 by default) is the number of
  ``tx_clk`` cycles in each IGMP sender's millisecond tick. A testbench may
  shorten it to see the timed reports sooner; the card is built with the
  default.

To bring the card up, hold ``board_reset`` high for at least 16 cycles of
the slowest running clock with both locks high, then release it. Every
domain leaves reset 16 cycles of its own clock later. The USB FIFO inputs
must idle high (``usb_rxf_n``, ``usb_txe_n``) until the FIFO model is ready.

Time base registers
~~~~~~~~~~~~~~~~~~~

The time base counts tx_clk cycles in 64 bits from the end of its reset. It
answers in the tx_clk domain at 0x0100. Writes are acknowledged and ignored.
Other offsets answer 0x02.

=======  ================  ======  =========================================
Address  Name              Access  Meaning
=======  ================  ======  =========================================
0x0100   ``time_low``      RO      bits 31:0 at the last ``reg_snapshot``
0x0101   ``time_high``     RO      bits 63:32 at the last ``reg_snapshot``
0x0102   ``now_low``       RO      bits 31:0 now, latches bits 63:32
0x0103   ``now_high``      RO      bits 63:32 latched by the last ``now_low``
                                   read
=======  ================  ======  =========================================

Engine counter registers
~~~~~~~~~~~~~~~~~~~~~~~~

The counters of engine *e* answer in the book_clk domain at 0x3000 + 0x40 e.
Each read returns the holding copy made by the last ``reg_snapshot``, except
``ready``, which is read live. Writes are acknowledged and ignored. Other
offsets answer 0x02. The copy
holds each counter as it stands in the cycle of ``reg_snapshot``, so an event
that the engine counts in that cycle or later goes into the next copy
(``stat_messages`` counts a message in the cycle after its take). A book-domain
reset clears the counters but not the copy, so until the next
``reg_snapshot`` a read returns the values from before the reset.

======  =======================  ===========================================
Offset  Name                     Meaning
======  =======================  ===========================================
0x00    ``messages``             ``stat_messages``
0x01    ``out_of_window``        ``stat_out_of_window``
0x02    ``insert_fail``          ``stat_insert_fail``
0x03    ``missing_delete``       ``stat_missing_delete``
0x04    ``displacements``        ``stat_displacements``
0x05    ``stash_peak``           ``stat_stash_peak``, bits 7:0
0x06    ``epoch_waits``          ``stat_epoch_waits``
0x07    ``max_cycles``           ``stat_max_cycles``, bits 7:0
0x08    ``ready``                bit 0, the engine's reset sweep is done
======  =======================  ===========================================

Pipeline stages between units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The units sit far apart on the die (feed side on the left, engines in the
middle, builder and output ports on the right), so ``card`` puts a register
stage on every port that crosses the floorplan. Except for the record stage,
which clears each engine's beat outside its ``rd_valid``, none of them
changes what a unit sees, only when.

=========================================  =================================
Port                                       Stage
=========================================  =================================
arbiter to engine message (``msg_*``)      two-entry skid buffer, ready and
                                           valid both from registers, one
                                           cycle
register port, every unit of every domain  one register each way, kept
                                           apart per unit in the book and
                                           transmit domains, so the answer
                                           comes two cycles later. A
                                           transmit-domain unit also
                                           registers its decode and its
                                           answer, so it acknowledges 5
                                           cycles after ``reg_valid``, and an
                                           IGMP sender, with a stage of its
                                           own as well, 7 cycles after it
engine change report (``changed_*``)       one register
engine record (``rd_valid``, ``rd_data``)  one register, beat zero
                                           outside ``rd_valid``, so the
                                           builder ORs the four engines'
                                           128-bit beats
engine grant (``rd_grant``)                one register, so the builder
                                           holds its request one cycle
                                           longer, which the engine's grant
                                           spacing of at least ``LEVELS`` + 1
                                           cycles absorbs
builder read request (``rd_req``)          registered inside the engine
book and transmit resets                   one copy per group of units,
                                           asserted with the domain's
                                           request and released on one edge
=========================================  =================================

With these stages the arbiter and decoder take 8 of their 9 cycles in the
latency budget. A change reaches the commit of a one-record frame 18 book
cycles after the engine's ``changed_valid``, whether the engine is idle or
takes messages back to back, within the 30 that the budget allows after the
report (*Snapshot builder*, *Latency*). The top-level testbench
measured 685.8 ns from the pins to the pins at six levels against the 1 us
limit (case ``latency_idle``, short form, seed 1, worst of 12 trials on both
ports, run record *Builder latency*).
