// Card top level

module top (
    input  wire        clk_25m,
    input  wire        board_reset_n,

    input  wire [3:0]  feed_rxc,
    input  wire [3:0]  feed_rx_ctl,
    input  wire [15:0] feed_rxd,
    output wire [3:0]  feed_txc,
    output wire [3:0]  feed_tx_ctl,
    output wire [15:0] feed_txd,
    output wire [3:0]  feed_phy_reset_n,
    input  wire [3:0]  feed_phy_int_n,
    output wire        feed_mdc,
    inout  wire        feed_mdio,

    output wire [1:0]  out_txc,
    output wire [1:0]  out_tx_ctl,
    output wire [7:0]  out_txd,
    output wire [1:0]  out_phy_reset_n,
    input  wire [1:0]  out_phy_int_n,
    output wire        out_mdc,
    inout  wire        out_mdio,

    input  wire        usb_clkout,
    inout  wire [7:0]  usb_d,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,

    output wire [7:0]  led
);

    // only CLKOP and LOCK of each PLL are used
    /* verilator lint_off PINCONNECTEMPTY */

    // tx_clk, 25 MHz / 1 x 5 = 125 MHz, VCO 625 MHz
    wire tx_clk;
    wire tx_pll_lock;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) tx_pll (
        .CLKI(clk_25m),
        .CLKFB(tx_clk),
        .CLKOP(tx_clk),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(tx_pll_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0)
    );

    // book_clk, 25 MHz / 5 x 18 = 90 MHz, VCO 630 MHz
    wire book_clk;
    wire book_pll_lock;

    // This PLL sits in the lower left corner and takes the oscillator over
    // fabric routing, because the ball is the dedicated input of the upper
    // left PLL only.
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .CLKOP_DIV(7),
        .CLKOP_CPHASE(6),
        .CLKOP_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) book_pll (
        .CLKI(clk_25m),
        .CLKFB(book_clk),
        .CLKOP(book_clk),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(book_pll_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // USB data bus
    wire [7:0] usb_d_in;
    wire [7:0] usb_d_out;
    wire       usb_d_oe;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : usb_bus
            BB pad (
                .I(usb_d_out[i]),
                .T(~usb_d_oe),
                .O(usb_d_in[i]),
                .B(usb_d[i])
            );
        end
    endgenerate

    // MDIO pads
    wire feed_mdio_in;
    wire feed_mdio_out;
    wire feed_mdio_oe;
    wire out_mdio_in;
    wire out_mdio_out;
    wire out_mdio_oe;

    BB feed_mdio_pad (
        .I(feed_mdio_out),
        .T(~feed_mdio_oe),
        .O(feed_mdio_in),
        .B(feed_mdio)
    );

    BB out_mdio_pad (
        .I(out_mdio_out),
        .T(~out_mdio_oe),
        .O(out_mdio_in),
        .B(out_mdio)
    );

    // card logic
    card card (
        .rx_clk(feed_rxc),
        .tx_clk(tx_clk),
        .book_clk(book_clk),
        .usb_clk(usb_clkout),
        .board_reset(~board_reset_n),
        .tx_pll_lock(tx_pll_lock),
        .book_pll_lock(book_pll_lock),
        .feed_rx_ctl(feed_rx_ctl),
        .feed_rxd(feed_rxd),
        .feed_txc(feed_txc),
        .feed_tx_ctl(feed_tx_ctl),
        .feed_txd(feed_txd),
        .feed_phy_reset_n(feed_phy_reset_n),
        .feed_phy_int_n(feed_phy_int_n),
        .feed_mdc(feed_mdc),
        .feed_mdio_out(feed_mdio_out),
        .feed_mdio_oe(feed_mdio_oe),
        .feed_mdio_in(feed_mdio_in),
        .out_txc(out_txc),
        .out_tx_ctl(out_tx_ctl),
        .out_txd(out_txd),
        .out_phy_reset_n(out_phy_reset_n),
        .out_phy_int_n(out_phy_int_n),
        .out_mdc(out_mdc),
        .out_mdio_out(out_mdio_out),
        .out_mdio_oe(out_mdio_oe),
        .out_mdio_in(out_mdio_in),
        .usb_d_in(usb_d_in),
        .usb_d_out(usb_d_out),
        .usb_d_oe(usb_d_oe),
        .usb_rxf_n(usb_rxf_n),
        .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n),
        .led(led)
    );

endmodule
