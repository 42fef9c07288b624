Pin and bank plan
=================

The card uses 101 of the 365 user I/O of the LFE5U-85F in the CABGA756
package. The feed PHYs sit on the left banks, the output PHYs on the right
banks, both at 2.5 V, and the USB FIFO, the board reset and the status LEDs
on the top banks at 3.3 V. The PHY rails and the connector placement set this
split, and layout starts from this plan, so no ball moves to help timing
closure. The balls come from the package tables of the Trellis database for
the LFE5U-85F.

Banks
-----

=====  ====  =====  ==============================================================
Side   Bank  VCCIO  Contents
=====  ====  =====  ==============================================================
Left   7     2.5 V  feed PHYs 0 and 1 (channel 0), 25 MHz oscillator
Left   6     2.5 V  feed PHYs 2 and 3 (channel 1), left MDC and MDIO
Right  2     2.5 V  output PHY 0
Right  3     2.5 V  output PHY 1, right MDC and MDIO
Top    0     3.3 V  board reset, status LEDs
Top    1     3.3 V  USB FIFO
=====  ====  =====  ==============================================================

Every ball of banks 2, 3, 6 and 7 uses LVCMOS25 and every ball of banks 0
and 1 uses LVCMOS33. Banks 4 and 8 are not used.

Clock balls
-----------

Each receive clock enters on a PCLKT ball of its own bank, so that it reaches
the primary clock network without fabric routing: RXC of feed PHY 0 on
PCLKT7_0, PHY 1 on PCLKT7_1, PHY 2 on PCLKT6_0 and PHY 3 on PCLKT6_1. The
receive group of each PHY (RX_CTL and RXD) takes the PIO rows next to its
RXC ball, and the transmit group follows further up or down the same bank.
The RGMII transmit outputs use a fast slew rate.

The 25 MHz oscillator is on C5, which is ULC_GPLL0T_IN, the dedicated input
of the upper left PLL. The tx_clk PLL is placed there. The book_clk PLL is
placed in the lower left corner and takes the oscillator over fabric routing,
because a ball feeds only one PLL directly.

The USB CLKOUT (usb_clk, 60 MHz) is on A18, which is PCLKT1_0. The USB data
and strobe balls follow it along bank 1.

MDIO and slow signals
---------------------

The left MDC and MDIO balls serve all four feed PHYs from spare balls of
bank 6, and the right pair serves both output PHYs from bank 3. At 2.5 MHz
their position within the bank does not matter. Both MDIO balls and every PHY interrupt input have the
internal pull-up on. You still need the board's pull-up on MDIO, because the
internal one is too weak for the MDIO rise time. The PHY resets and
interrupts take spare balls of their PHY's bank.

Checking the plan
-----------------

``scripts/check_pins.py`` checks ``constraints/card.lpf`` against the ports
of ``rtl/top/top.v``, the package tables and the table below. Run it with
``make pins``. It fails when a port bit has no LOCATE or more than one, when
a port bit has no IO_TYPE, when a ball is not in the package or is used twice,
when a ball is in a bank other than the plan's, when the IO_TYPE does not
match the bank's VCCIO, when a clock input is not on its PCLKT or PLL ball or
lacks its FREQUENCY, and when the table below differs from the LPF. The files
in ``tests/cases/pins/`` each hold one such fault and must fail.

Pins
----

===================  ====  ====  ========  ================================================
Port                 Ball  Bank  IO_TYPE   Reason
===================  ====  ====  ========  ================================================
clk_25m              C5    7     LVCMOS25  ULC_GPLL0T_IN, dedicated input of the tx_clk PLL
board_reset_n        C16   0     LVCMOS33  PIO column 58, slow signal
feed_rxc[0]          P6    7     LVCMOS25  PCLKT7_0, primary clock input
feed_rx_ctl[0]       P7    7     LVCMOS25  PIO row 44, beside RXC
feed_rxd[0]          L7    7     LVCMOS25  PIO row 41, beside RXC
feed_rxd[1]          L6    7     LVCMOS25  PIO row 41, beside RXC
feed_rxd[2]          K5    7     LVCMOS25  PIO row 38, beside RXC
feed_rxd[3]          L4    7     LVCMOS25  PIO row 38, beside RXC
feed_rxc[1]          N6    7     LVCMOS25  PCLKT7_1, primary clock input
feed_rx_ctl[1]       N7    7     LVCMOS25  PIO row 44, beside RXC
feed_rxd[4]          N3    7     LVCMOS25  PIO row 41, beside RXC
feed_rxd[5]          N4    7     LVCMOS25  PIO row 41, beside RXC
feed_rxd[6]          K6    7     LVCMOS25  PIO row 38, beside RXC
feed_rxd[7]          K7    7     LVCMOS25  PIO row 38, beside RXC
feed_rxc[2]          R7    6     LVCMOS25  PCLKT6_0, primary clock input
feed_rx_ctl[2]       T7    6     LVCMOS25  PIO row 47, beside RXC
feed_rxd[8]          U6    6     LVCMOS25  PIO row 50, beside RXC
feed_rxd[9]          U7    6     LVCMOS25  PIO row 50, beside RXC
feed_rxd[10]         T4    6     LVCMOS25  PIO row 53, beside RXC
feed_rxd[11]         U5    6     LVCMOS25  PIO row 53, beside RXC
feed_rxc[3]          P5    6     LVCMOS25  PCLKT6_1, primary clock input
feed_rx_ctl[3]       P4    6     LVCMOS25  PIO row 47, beside RXC
feed_rxd[12]         R6    6     LVCMOS25  PIO row 50, beside RXC
feed_rxd[13]         T6    6     LVCMOS25  PIO row 50, beside RXC
feed_rxd[14]         R4    6     LVCMOS25  PIO row 53, beside RXC
feed_rxd[15]         T5    6     LVCMOS25  PIO row 53, beside RXC
feed_txc[0]          H6    7     LVCMOS25  PIO row 35, transmit group
feed_tx_ctl[0]       H5    7     LVCMOS25  PIO row 35, transmit group
feed_txd[0]          J6    7     LVCMOS25  PIO row 35, transmit group
feed_txd[1]          L2    7     LVCMOS25  PIO row 32, transmit group
feed_txd[2]          L3    7     LVCMOS25  PIO row 32, transmit group
feed_txd[3]          J4    7     LVCMOS25  PIO row 32, transmit group
feed_txc[1]          K4    7     LVCMOS25  PIO row 32, transmit group
feed_tx_ctl[1]       K2    7     LVCMOS25  PIO row 29, transmit group
feed_txd[4]          J1    7     LVCMOS25  PIO row 29, transmit group
feed_txd[5]          K1    7     LVCMOS25  PIO row 29, transmit group
feed_txd[6]          L1    7     LVCMOS25  PIO row 29, transmit group
feed_txd[7]          H2    7     LVCMOS25  PIO row 26, transmit group
feed_txc[2]          U4    6     LVCMOS25  PIO row 56, transmit group
feed_tx_ctl[2]       V6    6     LVCMOS25  PIO row 56, transmit group
feed_txd[8]          V7    6     LVCMOS25  PIO row 56, transmit group
feed_txd[9]          P2    6     LVCMOS25  PIO row 59, transmit group
feed_txd[10]         P3    6     LVCMOS25  PIO row 59, transmit group
feed_txd[11]         R3    6     LVCMOS25  PIO row 59, transmit group
feed_txc[3]          T3    6     LVCMOS25  PIO row 59, transmit group
feed_tx_ctl[3]       N1    6     LVCMOS25  PIO row 62, transmit group
feed_txd[12]         P1    6     LVCMOS25  PIO row 62, transmit group
feed_txd[13]         U2    6     LVCMOS25  PIO row 62, transmit group
feed_txd[14]         U3    6     LVCMOS25  PIO row 62, transmit group
feed_txd[15]         R1    6     LVCMOS25  PIO row 65, transmit group
out_txc[0]           N30   2     LVCMOS25  PIO row 41, transmit group
out_tx_ctl[0]        N29   2     LVCMOS25  PIO row 41, transmit group
out_txd[0]           L26   2     LVCMOS25  PIO row 41, transmit group
out_txd[1]           L27   2     LVCMOS25  PIO row 41, transmit group
out_txd[2]           K27   2     LVCMOS25  PIO row 38, transmit group
out_txd[3]           K26   2     LVCMOS25  PIO row 38, transmit group
out_txc[1]           R27   3     LVCMOS25  PIO row 50, transmit group
out_tx_ctl[1]        T27   3     LVCMOS25  PIO row 50, transmit group
out_txd[4]           U27   3     LVCMOS25  PIO row 50, transmit group
out_txd[5]           U26   3     LVCMOS25  PIO row 50, transmit group
out_txd[6]           R29   3     LVCMOS25  PIO row 53, transmit group
out_txd[7]           T28   3     LVCMOS25  PIO row 53, transmit group
usb_clkout           A18   1     LVCMOS33  PCLKT1_0, primary clock input
usb_d[0]             A19   1     LVCMOS33  PIO column 76, beside CLKOUT
usb_d[1]             B19   1     LVCMOS33  PIO column 76, beside CLKOUT
usb_d[2]             C19   1     LVCMOS33  PIO column 78, beside CLKOUT
usb_d[3]             D19   1     LVCMOS33  PIO column 78, beside CLKOUT
usb_d[4]             E19   1     LVCMOS33  PIO column 80, beside CLKOUT
usb_d[5]             F19   1     LVCMOS33  PIO column 80, beside CLKOUT
usb_d[6]             A20   1     LVCMOS33  PIO column 83, beside CLKOUT
usb_d[7]             C20   1     LVCMOS33  PIO column 83, beside CLKOUT
usb_rxf_n            D20   1     LVCMOS33  PIO column 85, beside CLKOUT
usb_txe_n            F20   1     LVCMOS33  PIO column 85, beside CLKOUT
usb_rd_n             A22   1     LVCMOS33  PIO column 87, beside CLKOUT
usb_wr_n             B22   1     LVCMOS33  PIO column 87, beside CLKOUT
usb_oe_n             C22   1     LVCMOS33  PIO column 89, beside CLKOUT
usb_siwu_n           D22   1     LVCMOS33  PIO column 89, beside CLKOUT
feed_mdc             U1    6     LVCMOS25  PIO row 68, spare ball
feed_mdio            V1    6     LVCMOS25  PIO row 68, spare ball
out_mdc              U29   3     LVCMOS25  PIO row 56, spare ball
out_mdio             V27   3     LVCMOS25  PIO row 56, spare ball
feed_phy_reset_n[0]  H3    7     LVCMOS25  PIO row 26, slow signal
feed_phy_int_n[0]    J3    7     LVCMOS25  PIO row 26, slow signal
feed_phy_reset_n[1]  K3    7     LVCMOS25  PIO row 26, slow signal
feed_phy_int_n[1]    F2    7     LVCMOS25  PIO row 23, slow signal
feed_phy_reset_n[2]  T2    6     LVCMOS25  PIO row 65, slow signal
feed_phy_int_n[2]    W3    6     LVCMOS25  PIO row 65, slow signal
feed_phy_reset_n[3]  Y3    6     LVCMOS25  PIO row 65, slow signal
feed_phy_int_n[3]    T1    6     LVCMOS25  PIO row 68, slow signal
out_phy_reset_n[0]   K28   2     LVCMOS25  PIO row 38, slow signal
out_phy_int_n[0]     L29   2     LVCMOS25  PIO row 38, slow signal
out_phy_reset_n[1]   T29   3     LVCMOS25  PIO row 53, slow signal
out_phy_int_n[1]     U28   3     LVCMOS25  PIO row 53, slow signal
led[0]               B14   0     LVCMOS33  PIO column 49, slow signal
led[1]               A14   0     LVCMOS33  PIO column 49, slow signal
led[2]               F15   0     LVCMOS33  PIO column 51, slow signal
led[3]               D15   0     LVCMOS33  PIO column 51, slow signal
led[4]               C15   0     LVCMOS33  PIO column 54, slow signal
led[5]               A15   0     LVCMOS33  PIO column 54, slow signal
led[6]               F16   0     LVCMOS33  PIO column 56, slow signal
led[7]               E16   0     LVCMOS33  PIO column 56, slow signal
===================  ====  ====  ========  ================================================
