// Unknown control outputs after reset

`timescale 1ps / 10fs

module tb_xcheck;

    // clocks at slightly different rates, so that no two domains lock in phase
    reg [3:0] rx_clk = 4'd0;
    reg       tx_clk = 1'b0;
    reg       book_clk = 1'b0;
    reg       usb_clk = 1'b0;

    always #4000 tx_clk = ~tx_clk;
    always #4000.4 rx_clk[0] = ~rx_clk[0];
    always #3999.6 rx_clk[1] = ~rx_clk[1];
    always #4000.2 rx_clk[2] = ~rx_clk[2];
    always #3999.8 rx_clk[3] = ~rx_clk[3];
    always #5555.6 book_clk = ~book_clk;
    always #8333.3 usb_clk = ~usb_clk;

    reg board_reset = 1'b1;

    wire [3:0]  feed_txc;
    wire [3:0]  feed_tx_ctl;
    wire [15:0] feed_txd;
    wire [3:0]  feed_phy_reset_n;
    wire        feed_mdc;
    wire        feed_mdio_out;
    wire        feed_mdio_oe;
    wire [1:0]  out_txc;
    wire [1:0]  out_tx_ctl;
    wire [7:0]  out_txd;
    wire [1:0]  out_phy_reset_n;
    wire        out_mdc;
    wire        out_mdio_out;
    wire        out_mdio_oe;
    wire [7:0]  usb_d_out;
    wire        usb_d_oe;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;
    wire        usb_siwu_n;
    wire [7:0]  led;

    // idle feed lines report link up, the USB FIFO stays idle
    card dut (
        .rx_clk(rx_clk),
        .tx_clk(tx_clk),
        .book_clk(book_clk),
        .usb_clk(usb_clk),
        .board_reset(board_reset),
        .tx_pll_lock(1'b1),
        .book_pll_lock(1'b1),
        .feed_rx_ctl(4'b0000),
        .feed_rxd(16'hDDDD),
        .feed_txc(feed_txc),
        .feed_tx_ctl(feed_tx_ctl),
        .feed_txd(feed_txd),
        .feed_phy_reset_n(feed_phy_reset_n),
        .feed_phy_int_n(4'hF),
        .feed_mdc(feed_mdc),
        .feed_mdio_out(feed_mdio_out),
        .feed_mdio_oe(feed_mdio_oe),
        .feed_mdio_in(1'b1),
        .out_txc(out_txc),
        .out_tx_ctl(out_tx_ctl),
        .out_txd(out_txd),
        .out_phy_reset_n(out_phy_reset_n),
        .out_phy_int_n(2'b11),
        .out_mdc(out_mdc),
        .out_mdio_out(out_mdio_out),
        .out_mdio_oe(out_mdio_oe),
        .out_mdio_in(1'b1),
        .usb_d_in(8'hFF),
        .usb_d_out(usb_d_out),
        .usb_d_oe(usb_d_oe),
        .usb_rxf_n(1'b1),
        .usb_txe_n(1'b1),
        .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n),
        .led(led)
    );

    // one entry per control output, counting samples with an unknown bit
    localparam SIGNALS = 21;
    integer unknown [0:SIGNALS-1];
    integer samples;
    integer i;
    integer passed = 0;
    integer failed = 0;
    reg checking = 1'b0;

    // data buses count only while their enables are high
    task sample;
        begin
            samples = samples + 1;
            if (^feed_txc === 1'bx) unknown[0] = unknown[0] + 1;
            if (^feed_tx_ctl === 1'bx) unknown[1] = unknown[1] + 1;
            for (i = 0; i < 4; i = i + 1)
                if (feed_tx_ctl[i] === 1'b1 && ^feed_txd[4*i +: 4] === 1'bx) unknown[2] = unknown[2] + 1;
            if (^feed_phy_reset_n === 1'bx) unknown[3] = unknown[3] + 1;
            if (feed_mdc === 1'bx || feed_mdc === 1'bz) unknown[4] = unknown[4] + 1;
            if (feed_mdio_oe === 1'bx || feed_mdio_oe === 1'bz) unknown[5] = unknown[5] + 1;
            if (feed_mdio_oe === 1'b1 && (feed_mdio_out === 1'bx || feed_mdio_out === 1'bz)) unknown[6] = unknown[6] + 1;
            if (^out_txc === 1'bx) unknown[7] = unknown[7] + 1;
            if (^out_tx_ctl === 1'bx) unknown[8] = unknown[8] + 1;
            for (i = 0; i < 2; i = i + 1)
                if (out_tx_ctl[i] === 1'b1 && ^out_txd[4*i +: 4] === 1'bx) unknown[9] = unknown[9] + 1;
            if (^out_phy_reset_n === 1'bx) unknown[10] = unknown[10] + 1;
            if (out_mdc === 1'bx || out_mdc === 1'bz) unknown[11] = unknown[11] + 1;
            if (out_mdio_oe === 1'bx || out_mdio_oe === 1'bz) unknown[12] = unknown[12] + 1;
            if (out_mdio_oe === 1'b1 && (out_mdio_out === 1'bx || out_mdio_out === 1'bz)) unknown[13] = unknown[13] + 1;
            if (usb_d_oe === 1'bx || usb_d_oe === 1'bz) unknown[14] = unknown[14] + 1;
            if (usb_d_oe === 1'b1 && ^usb_d_out === 1'bx) unknown[15] = unknown[15] + 1;
            if (usb_rd_n === 1'bx || usb_rd_n === 1'bz) unknown[16] = unknown[16] + 1;
            if (usb_wr_n === 1'bx || usb_wr_n === 1'bz) unknown[17] = unknown[17] + 1;
            if (usb_oe_n === 1'bx || usb_oe_n === 1'bz) unknown[18] = unknown[18] + 1;
            if (usb_siwu_n === 1'bx || usb_siwu_n === 1'bz) unknown[19] = unknown[19] + 1;
            if (^led === 1'bx) unknown[20] = unknown[20] + 1;
        end
    endtask

    // sample on both edges of tx_clk, which clocks the forwarded TXC pins
    always @(tx_clk) if (checking) #100 sample;
    always @(posedge usb_clk) if (checking) #100 sample;

    task report;
        input integer index;
        input [8*16-1:0] name;
        begin
            if (unknown[index] == 0) begin
                $display("  %0s: known in every sample", name);
                passed = passed + 1;
            end else begin
                $display("  %0s: FAIL, unknown in %0d of %0d samples", name, unknown[index], samples);
                failed = failed + 1;
            end
        end
    endtask

    initial begin
        samples = 0;
        for (i = 0; i < SIGNALS; i = i + 1) unknown[i] = 0;

        // hold the board reset for 2 us, well over 16 cycles of usb_clk
        $display("xcheck: board reset for 2 us");
        #2000000 board_reset = 1'b0;

        // every domain leaves reset within 16 cycles of its clock
        repeat (20) @(posedge usb_clk);
        $display("xcheck: checking control outputs for 40 us after reset");
        checking = 1'b1;
        #40000000 checking = 1'b0;

        $display("xcheck: %0d samples", samples);
        report(0, "feed_txc");
        report(1, "feed_tx_ctl");
        report(2, "feed_txd");
        report(3, "feed_phy_reset_n");
        report(4, "feed_mdc");
        report(5, "feed_mdio_oe");
        report(6, "feed_mdio_out");
        report(7, "out_txc");
        report(8, "out_tx_ctl");
        report(9, "out_txd");
        report(10, "out_phy_reset_n");
        report(11, "out_mdc");
        report(12, "out_mdio_oe");
        report(13, "out_mdio_out");
        report(14, "usb_d_oe");
        report(15, "usb_d_out");
        report(16, "usb_rd_n");
        report(17, "usb_wr_n");
        report(18, "usb_oe_n");
        report(19, "usb_siwu_n");
        report(20, "led");
        if (samples == 0) failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
