External interface timing
=========================

Each external interface of the card has a timing budget below. Figures of
the device come from the Trellis timing database for speed grade 8, read by
the project's scripts and not copied here. Figures marked *assumed* are those
of the parts on the other side of the pins or of the board, or device figures
that the open database does not give. Each must be confirmed against the
chosen PHY, USB FIFO and board before release.

The USB FIFO budget is in *Interface*, section *Host bridge*, under *Interface timing*.

RGMII transmit
--------------

Every transmit port (the four feed ports for IGMP and the two output ports)
drives TXD and TX_CTL from ODDRX1F registers and forwards TXC through an
ODDRX1F of the same clock, so data leave edge-aligned with the clock. The PHY
runs in RGMII-ID mode and delays TXC internally, so the budget only has to
hold the skew between TXC and the data at the PHY pins.

======================================================  ==========  =========
Item                                                    ns          Source
======================================================  ==========  =========
ODDRX1F clock to output, spread between sites           0.004       database
LVCMOS25 output buffer, spread between pins             0.030       database
primary clock arrival spread between I/O sites          0.150       assumed
board trace mismatch, TXC against any data pin          0.100       assumed
worst skew at the PHY pins                              0.284
skew the PHY accepts before its internal delay          0.500       assumed
margin                                                  0.216
======================================================  ==========  =========

RGMII receive
-------------

RXD and RX_CTL are captured by IDDRX1F registers in the I/O cells, clocked by
RXC through its PCLKT pin and a primary clock net. The PHY in RGMII-ID mode
presents the data centred on each RXC edge.

======================================================  ==========  =========
Item                                                    ns          Source
======================================================  ==========  =========
data valid before each RXC edge at the PHY pins         1.200       assumed
data valid after each RXC edge at the PHY pins          1.200       assumed
board trace mismatch, RXC against any data pin          0.100       assumed
LVCMOS25 input buffer, data and clock, spread           0.050       database
IDDRX1F setup                                           0.305       database
IDDRX1F hold                                            0.197       database
RXC insertion delay, input buffer to the IDDRX1F        T           not given
======================================================  ==========  =========

The clock reaches the capture registers T later than the data, where T is the
delay of the PCLKT input path and the primary clock tree. The setup margin is
1.200 - 0.100 - 0.050 - 0.305 + T = 0.745 + T ns, which is always positive.
The hold margin is 1.200 - 0.100 - 0.050 - 0.197 - T = 0.853 - T ns, so the
capture holds only while T stays below 0.85 ns. The open timing database does
not give T, and a primary clock tree usually takes longer than that, so the
receive capture is not shown to close. It is listed as open in the known
issues. The remedy is an input delay (DELAYF) on each data pin, set to delay
the data by about T so that the window is centred again, with its value set
per port from a measurement or from the vendor's timing model.

MDIO
----

MDC runs at 2.5 MHz, made in the usb_clk domain by a clock enable and leaving
through a register, so each half period is 200 ns. The master changes MDIO
on the falling edge of MDC and samples read data 400 ns after each rising
edge, just before the next one.

=====================================================  ===========  ==========
Item                                                   ns           Source
=====================================================  ===========  ==========
MDIO setup and hold the PHY needs around MDC rising    10 and 10    IEEE 802.3
MDIO output valid after MDC rising, from the PHY       0 to 300     IEEE 802.3
card's MDIO against MDC, both from usb_clk registers   below 5      estimate
setup and hold at the PHY                              195 and 195
read sampling after the PHY's latest output            100
=====================================================  ===========  ==========

Static pins
-----------

The PHY resets, interrupts, board reset and LEDs are static or slow. The
interrupts and the board reset pass through the synchronizers of the domain
that reads them, and need no budget.
