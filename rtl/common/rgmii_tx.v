// RGMII transmit pads

module rgmii_tx (
    input  wire       clk,
    input  wire       enable,
    input  wire       error,
    input  wire [7:0] data,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    // send the low nibble on the rising edge
    ddr_out #(.WIDTH(5)) data_out (
        .clk(clk),
        .rise({enable, data[3:0]}),
        .fall({enable ^ error, data[7:4]}),
        .pad({rgmii_tx_ctl, rgmii_txd})
    );

    // Forward TXC from an output register of its own, edge-aligned with
    // the data. The PHY adds the clock delay in RGMII-ID mode.
    ddr_out #(.WIDTH(1)) clock_out (
        .clk(clk),
        .rise(1'b1),
        .fall(1'b0),
        .pad(rgmii_txc)
    );

endmodule
