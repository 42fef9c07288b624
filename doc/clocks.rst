Clock and reset plan
====================

The card runs on seven clocks. Four come from the feed PHYs, two from PLLs on
the 25 MHz board oscillator and one from the USB FIFO. Each clock has its own
reset, asserted asynchronously and released synchronously, and every signal
that passes between two clocks goes through one of the crossings listed at
the end of this document.

Clocks
------

=============  =======  ===================================  ====================
Clock          Freq     Source                               Logic
=============  =======  ===================================  ====================
rx_clk[0..3]   125 MHz  RXC of feed PHY *n*, PCLKT7_0,       RGMII capture, MAC
                        PCLKT7_1, PCLKT6_0, PCLKT6_1         receive, FIFO write
tx_clk         125 MHz  PLL ``tx_pll`` (upper left corner)   transmit side of all
                                                             six ports, time base
book_clk       90 MHz   PLL ``book_pll`` (lower left         arbiters, engines,
                        corner)                              builder
usb_clk        60 MHz   CLKOUT of the USB FIFO, PCLKT1_0     host bridge, MDIO
=============  =======  ===================================  ====================

Every clock uses a primary clock net. The PHYs run in RGMII-ID mode, so
receive data arrive centre-aligned to RXC and the card forwards TXC
edge-aligned through an ODDRX1F. No clock needs a phase offset.

MDC (2.5 MHz) is not a clock of the card. It is a register in the usb_clk
domain that toggles on a clock enable every 12 cycles, and MDIO changes in
the same domain, so the MDIO port is timed against MDC and needs no
constraint of its own.

PLL settings
------------

Both PLLs are EHXPLLL with feedback from CLKOP. Their output frequency is
f_out = 25 MHz / CLKI_DIV x CLKFB_DIV, the phase detector runs at
25 MHz / CLKI_DIV, which must lie between 3.125 MHz and 400 MHz, and the VCO
runs at f_out x CLKOP_DIV, which must lie between 400 MHz and 800 MHz.

============  ========  =========  =========  ======  =======  ============
PLL           CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD     VCO      Output
============  ========  =========  =========  ======  =======  ============
``tx_pll``    1         5          5          25 MHz  625 MHz  125 MHz
``book_pll``  5         18         7          5 MHz   630 MHz  90 MHz
============  ========  =========  =========  ======  =======  ============

For ``tx_pll``, 125 / 25 = 5, so CLKFB_DIV is 5 with no input division, and
CLKOP_DIV = 5 puts the VCO at 625 MHz, near the middle of its range. For
``book_pll``, 90 / 25 = 18 / 5, so the input is divided by 5 (PFD 5 MHz) and
the feedback multiplies by 18. CLKOP_DIV may be 5 to 8 (VCO 450 to 720 MHz),
and 7 is used. CLKOP_CPHASE is CLKOP_DIV - 1 in both, which gives no phase
shift.

One PLL cannot make both clocks. Every output of an EHXPLLL divides the same
VCO by an integer, so the VCO would have to be a common multiple of 125 MHz
and 90 MHz. The least such multiple is 2,250 MHz, far above 800 MHz.

The oscillator ball (C5, ULC_GPLL0T_IN) is the dedicated input of the upper
left PLL, so ``tx_pll`` is placed there, where its reference has the least
jitter. ``book_pll`` is placed in the lower left corner and takes the same
oscillator through fabric routing. Its jitter is larger, which only costs
setup margin inside the book domain, since no pin is timed against book_clk.
Both placements are fixed by BEL attributes in ``rtl/top/top.v``.

Resets
------

The reset controller (``rtl/top/reset_control.v``) holds one
``reset_sync`` per domain, each 16 stages long, so a reset lasts at least 16
cycles of its own clock after its last cause goes away. The causes are ORed
ahead of the synchronizer. Each is a register output, a pin or a PLL lock,
so the asynchronous input glitches only when a lock does.

================  ========================================================
Domain reset      Causes
================  ========================================================
usb_clk           board reset
rx_clk[n]         board reset, either PLL unlocked, reset register bit *n*
tx_clk            board reset, either PLL unlocked, reset register bit 4
book_clk          board reset, either PLL unlocked, reset register bit 5
time base         board reset, either PLL unlocked
================  ========================================================

The board reset pin (``board_reset_n``, active low) has the internal pull-up
on, so an unconnected pin leaves the card out of reset. The usb_clk domain
ignores the PLL locks, so that you can still read the lock state in the
status register when a PLL fails. The time base runs on tx_clk
but ignores the host's transmit reset, so that receive and send times stay
monotonic across it.

The host resets one feed port's receive domain, the transmit domain or the
book domain by setting its bit in the reset register. The domain stays in
reset while the bit is set. What each domain reset does to its units is
given in the *Specification*, *Clocks and resets*. Note that the rx_clk
synchronizers can only release while RXC runs. A feed port whose PHY gives
no RXC never leaves reset, and its register accesses end with a timeout.

Each synchronizer's output reaches its units through registers of their
own. A feed port takes its receive reset through two registers, the second
held in the port's region, and each frame FIFO takes its read-side reset
through two registers, so that neither the FIFO's hold nor the MAC behind it
pays the distance from the synchronizer. The second register adds a cycle to
the assertion and release of these resets, well inside the 16-cycle minimum;
the FIFO's reset handshake still holds both sides until both have seen it.

The PLL LOCK outputs feed the synchronizers directly. A lock that drops
resets every domain but usb_clk, and the status register shows both locks.

Clock crossings
---------------

Every synchronizer has two stages. The bound of a crossing is the largest
routed delay from the source register to the first destination register that
the method tolerates. A bound of "none" means that the signal is a level that
may be sampled at any time. Multi-bit fields held stable by a handshake are
bounded by the time between their launch and their use. Each request field
of the register bus is written in the same usb_clk cycle as its toggle and
is taken at least two destination cycles after the toggle is seen, which is
16 ns at 125 MHz and 22 ns at 90 MHz.

=======================  ============  ============  =======================  ========
Signal                   From          To            Method                   Bound
=======================  ============  ============  =======================  ========
register request toggle  usb_clk       rx, tx, book  toggle, 2 stages         none
register request fields  usb_clk       rx, tx, book  49 bits held until the   16 ns
                                                     answer
snapshot toggle          usb_clk       rx, tx, book  toggle, 2 stages         none
register answer toggle   rx, tx, book  usb_clk       toggle, 2 stages         none
register answer fields   rx, tx, book  usb_clk       34 bits held until the   33 ns
                                                     next request
domain heartbeat         rx, tx, book  usb_clk       clock / 16, 2 stages     none
domain reset state       rx, tx, book  usb_clk       level, 2 stages          none
PLL locks                PLLs          usb_clk       level, 2 stages          none
reset register bits      usb_clk       rx, tx, book  asynchronous assert,     none
                                                     ``reset_sync`` release
``time_gray``            tx_clk        book_clk      Gray, 32 bits, +1 per    8 ns
                                                     tx cycle
``time_gray``            tx_clk        rx_clk[n]     Gray, 32 bits, in the    8 ns
                                                     feed port
receive commit pointer   rx_clk[n]     book_clk      Gray, 10 bits            8 ns
receive read pointer     book_clk      rx_clk[n]     Gray, 10 bits            11.1 ns
receive FIFO words       rx_clk[n]     book_clk      RAM, read behind the     none
                                                     pointer
receive FIFO reset       rx_clk[n],    book_clk,     four-phase handshakes    none
handshakes               book_clk      rx_clk[n]
link, receive beat and   rx_clk[n]     book_clk      three levels, 2 stages   none
reset for ``rx_link``
delay cell controls      rx_clk[n]     DELAYF cells  registers, DIRECTION     none
                                                     held 4 cycles around
                                                     each MOVE pulse
delay cell CFLAG         DELAYF cells  rx_clk[n]     level, 2 stages          none
receive delay target     usb_clk       rx_clk[n]     8 bits, 2 stages, taken  8 ns
(``rx_target`` *n*)                                  once two samples agree
feed port enable and     rx_clk[n]     tx_clk        33 bits, two samples     none
group                                                agree
IGMP query seen          rx_clk[n]     tx_clk        toggle (``pulse_sync``)  none
link, receive beat and   rx_clk[n]     tx_clk        three levels, 2 stages   none
reset for the IGMP
sender
transmit commit pointer  book_clk      tx_clk        Gray, 10 bits            11.1 ns
transmit read pointer    tx_clk        book_clk      Gray, 10 bits            8 ns
length queue pointers    book_clk,     tx_clk,       Gray, 5 bits             11.1 ns,
                         tx_clk        book_clk                               8 ns
transmit FIFO words and  book_clk      tx_clk        RAM, read behind the     none
lengths                                              pointer
MAC busy                 tx_clk        book_clk      level, 2 stages          none
transmit FIFO reset      book_clk,     tx_clk,       four-phase handshakes    none
handshakes               tx_clk        book_clk
PHY interrupts, MDIO in  pins          usb_clk       level, 2 stages          none
=======================  ============  ============  =======================  ========

The feed port rows come from *Interface*, *Feed port*, and the output port
rows from *Interface*, *Output port*, where each unit describes its own
crossings in more detail. The arbiters, engines and builder run on book_clk
alone and add no crossing. The builder takes the book_clk copy of
``time_gray`` made in the time base.

The DELAYF cells of a feed port have no clock. Their LOADN, MOVE and
DIRECTION inputs are driven straight from rx_clk registers with no logic
after them, so they never glitch. A step raises MOVE for 8 cycles, and
DIRECTION changes only while MOVE is low, at least 4 cycles before MOVE
rises and 4 cycles after it falls, so the cell sees a stable direction at
either edge of the pulse. nextpnr does not time these nets, and none needs a
bound. CFLAG is a level that the port reads through two stages.

nextpnr cannot check a maximum delay on a crossing, so the bounds are checked
on the routed design from the timing report. Until that check runs, the bound
column is a requirement, not a result.

Gray-coded crossings
--------------------

A Gray-coded bus crosses safely only if its source register changes by at
most one bit per source clock, in every mode and across every reset.
Otherwise a destination that samples it during the change can see a value
that is neither the old nor the new one. The table lists each Gray bus of
the card with what a reset of either side does to it. The receive rows apply
to each of the four feed ports, and the transmit and length queue rows to
each of the two output ports.

=========================  ==========  ==========  ====  ==================
Bus                        From        To          Bits  Reset of either
                                                         side
=========================  ==========  ==========  ====  ==================
receive commit pointer     rx_clk[n]   book_clk    10    FIFO clear
receive read pointer       book_clk    rx_clk[n]   10    FIFO clear
transmit commit pointer    book_clk    tx_clk      10    FIFO clear
transmit read pointer      tx_clk      book_clk    10    FIFO clear
length queue write         book_clk    tx_clk      5     FIFO clear
pointer
length queue read pointer  tx_clk      book_clk    5     FIFO clear
``time_gray``              tx_clk      book_clk    32    shared reset cause
``time_gray``              tx_clk      rx_clk[n]   32    shared reset cause
=========================  ==========  ==========  ====  ==================

FIFO clear
~~~~~~~~~~

A reset of either side of a frame FIFO starts its reset handshake, and both
sides hold. A side steps its own Gray pointers back to zero only while the
other side is known to hold: while it answers the other side's request, or
while its own request has been answered. Each step clears the lowest set bit,
so a 10-bit pointer is at zero after at most ten cycles of its own clock and
the length queue pointers after at most five. A side drops its request or
its answer only once its own Gray pointers are zero and its synchronized
copy of the other side's FIFO pointer reads zero. The order in which the
two synchronizers deliver the last pointer step and the fall of a request
is not enough on its own, because either can resolve a cycle late. For the
same reason a side whose handshakes have ended stays held until its
registered copy of the other side's pointer reads zero (flags
``read_left_at_wr`` and ``publish_left_at_rd``), because the last step can still arrive a
cycle after the fall of the other side's answer. The binary
pointers return to zero in the same clear, and outside a clear every Gray
pointer equals the Gray code of its binary pointer.

A request rises only once the answer to the previous request has fallen. A
reset that arrives while that answer is still up is kept as pending and
raises the next request, so an answer is never taken for a later request.
The length queue of each output port clears with its FIFO, because the FIFO
waits for the queue's pointers before it ends its request or answer.

The clear adds at most ten cycles of each clock to a flush. The flush itself
behaves as *Specification*, *Clocks and resets* states.

Shared reset cause
~~~~~~~~~~~~~~~~~~

``time_gray`` counts up by one per tx_clk cycle and returns to zero in the
first tx_clk cycle of a time base reset. That is the only multi-bit change
of a Gray bus in the card. It is allowed because the time base resets only
from the board reset and the PLL locks, and the same causes assert the
reset of every destination domain asynchronously. Every destination is
therefore in reset when the change happens, and it leaves reset at least 16
cycles of its own clock after the cause ends, with a settled copy in its
synchronizer. A reset of a receive domain or the book domain alone does not
touch the time base, and the host's transmit reset does not reach it. The
time base must keep counting from the end of its reset, which rules out
stepping 32 bits back to zero.

Proof
~~~~~

``make gray-proof`` runs SymbiYosys (``formal/gray/gray_crossings.sby``)
with both clocks modelled free and each side's reset free at every step.
Every synchronizer input must change by at most one bit per step of the
global clock, which is one bit per source clock for a register input. Task
``feed`` proves ``frame_fifo`` in the configuration of the feed ports, and
task ``output`` proves ``output_port`` with the FIFO of the output ports and
the length queue, its MAC left free. The FIFO's RAM is left free as well,
since no pointer depends on its data. Both tasks start from the
configuration state, in which every register without an initial value is
zero, and ``abc pdr`` must prove each one for every reachable state within
15 minutes. The target first elaborates the card and fails unless every
``frame_fifo`` and ``output_port`` instance has the proven configuration.
``time_gray`` is not in the proof.
