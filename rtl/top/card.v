// Card logic below the clocks

module card #(
    parameter LEVELS = 6,
    // tx_clk cycles of the IGMP senders' millisecond tick
    parameter IGMP_TICK_CYCLES = 125000
) (
    input  wire [3:0]  rx_clk,
    input  wire        tx_clk,
    input  wire        book_clk,
    input  wire        usb_clk,

    input  wire        board_reset,
    input  wire        tx_pll_lock,
    input  wire        book_pll_lock,

    input  wire [3:0]  feed_rx_ctl,
    input  wire [15:0] feed_rxd,
    output wire [3:0]  feed_txc,
    output wire [3:0]  feed_tx_ctl,
    output wire [15:0] feed_txd,
    output wire [3:0]  feed_phy_reset_n,
    input  wire [3:0]  feed_phy_int_n,
    output wire        feed_mdc,
    output wire        feed_mdio_out,
    output wire        feed_mdio_oe,
    input  wire        feed_mdio_in,

    output wire [1:0]  out_txc,
    output wire [1:0]  out_tx_ctl,
    output wire [7:0]  out_txd,
    output wire [1:0]  out_phy_reset_n,
    input  wire [1:0]  out_phy_int_n,
    output wire        out_mdc,
    output wire        out_mdio_out,
    output wire        out_mdio_oe,
    input  wire        out_mdio_in,

    input  wire [7:0]  usb_d_in,
    output wire [7:0]  usb_d_out,
    output wire        usb_d_oe,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,

    output wire [7:0]  led
);


    // resets
    wire       usb_reset;
    wire [3:0] rx_reset;
    wire       tx_reset;
    wire       book_reset;
    wire       tx_request;
    wire       book_request;
    wire       time_reset;
    wire [5:0] reset_request;

    reset_control resets (
        .board_reset(board_reset),
        .tx_pll_lock(tx_pll_lock),
        .book_pll_lock(book_pll_lock),
        .reset_request(reset_request),
        .usb_clk(usb_clk),
        .rx_clk(rx_clk),
        .tx_clk(tx_clk),
        .book_clk(book_clk),
        .usb_reset(usb_reset),
        .rx_reset(rx_reset),
        .tx_reset(tx_reset),
        .book_reset(book_reset),
        .time_reset(time_reset),
        .tx_request(tx_request),
        .book_request(book_request)
    );

    // one reset copy per group of units
    wire [6:0] tx_copy;
    wire [7:0] book_copy;

    reset_fanout #(.COPIES(7)) tx_fanout (
        .clk(tx_clk),
        .async_reset(tx_request),
        .reset(tx_reset),
        .copy(tx_copy)
    );

    reset_fanout #(.COPIES(8)) book_fanout (
        .clk(book_clk),
        .async_reset(book_request),
        .reset(book_reset),
        .copy(book_copy)
    );

    // register ports of every domain
    wire [3:0]   rx_reg_valid;
    wire [3:0]   rx_reg_write;
    wire [63:0]  rx_reg_addr;
    wire [127:0] rx_reg_wdata;
    wire [3:0]   rx_reg_ack;
    wire [127:0] rx_reg_rdata;
    wire [3:0]   rx_reg_snapshot;

    wire         tx_reg_valid;
    wire         tx_reg_write;
    wire [15:0]  tx_reg_addr;
    wire [31:0]  tx_reg_wdata;
    wire         tx_reg_snapshot;
    wire [6:0]   tx_ack;
    wire [223:0] tx_rdata;

    wire         book_reg_valid;
    wire         book_reg_write;
    wire [15:0]  book_reg_addr;
    wire [31:0]  book_reg_wdata;
    wire         book_reg_snapshot;
    wire [6:0]   book_ack;
    wire [223:0] book_rdata;

    // OR the answers of each domain
    reg        tx_any_ack;
    reg [31:0] tx_any_rdata;
    reg        book_reg_ack;
    reg [31:0] book_reg_rdata;

    integer i;

    always @(*) begin
        tx_any_ack     = |tx_ack;
        book_reg_ack   = |book_ack;
        tx_any_rdata   = 32'd0;
        book_reg_rdata = 32'd0;
        for (i = 0; i < 7; i = i + 1) begin
            tx_any_rdata   = tx_any_rdata | tx_rdata[32*i +: 32];
            book_reg_rdata = book_reg_rdata | book_rdata[32*i +: 32];
        end
    end

    // The transmit stages sit at both edges of the die, so the OR of their
    // answers is registered once more on its way to the bridge.
    reg        tx_reg_ack = 1'b0;
    reg [31:0] tx_reg_rdata = 32'd0;

    always @(posedge tx_clk) begin
        tx_reg_ack   <= tx_any_ack;
        tx_reg_rdata <= tx_any_rdata;
    end

    // register pipeline stages, one per unit, so that no bus path crosses the die in one cycle
    wire [3:0]   rx_unit_valid;
    wire [3:0]   rx_unit_write;
    wire [63:0]  rx_unit_addr;
    wire [127:0] rx_unit_wdata;
    wire [3:0]   rx_unit_snapshot;
    wire [3:0]   rx_unit_ack;
    wire [127:0] rx_unit_rdata;

    wire [6:0]   tx_slice_reset = {tx_copy[5:0], tx_copy[6]};
    wire [6:0]   tx_unit_valid;
    wire [6:0]   tx_unit_write;
    wire [111:0] tx_unit_addr;
    wire [223:0] tx_unit_wdata;
    wire [6:0]   tx_unit_snapshot;
    wire [6:0]   tx_unit_ack;
    wire [223:0] tx_unit_rdata;

    wire [6:0]   book_unit_valid;
    wire [6:0]   book_unit_write;
    wire [111:0] book_unit_addr;
    wire [223:0] book_unit_wdata;
    wire [6:0]   book_unit_snapshot;
    wire [6:0]   book_unit_ack;
    wire [223:0] book_unit_rdata;

    genvar unit;

    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : gen_rx_slice
            reg_slice stage (
                .clk(rx_clk[unit]),
                .rst(rx_reset[unit]),
                .in_valid(rx_reg_valid[unit]),
                .in_write(rx_reg_write[unit]),
                .in_addr(rx_reg_addr[16*unit +: 16]),
                .in_wdata(rx_reg_wdata[32*unit +: 32]),
                .in_snapshot(rx_reg_snapshot[unit]),
                .in_ack(rx_reg_ack[unit]),
                .in_rdata(rx_reg_rdata[32*unit +: 32]),
                .out_valid(rx_unit_valid[unit]),
                .out_write(rx_unit_write[unit]),
                .out_addr(rx_unit_addr[16*unit +: 16]),
                .out_wdata(rx_unit_wdata[32*unit +: 32]),
                .out_snapshot(rx_unit_snapshot[unit]),
                .out_ack(rx_unit_ack[unit]),
                .out_rdata(rx_unit_rdata[32*unit +: 32])
            );
        end

        // Each transmit stage is kept apart and takes the reset copy of its
        // unit, so that it can be placed beside the unit.
        for (unit = 0; unit < 7; unit = unit + 1) begin : gen_tx_slice
            reg_slice #(.KEEP(1)) stage (
                .clk(tx_clk),
                .rst(tx_slice_reset[unit]),
                .in_valid(tx_reg_valid),
                .in_write(tx_reg_write),
                .in_addr(tx_reg_addr),
                .in_wdata(tx_reg_wdata),
                .in_snapshot(tx_reg_snapshot),
                .in_ack(tx_ack[unit]),
                .in_rdata(tx_rdata[32*unit +: 32]),
                .out_valid(tx_unit_valid[unit]),
                .out_write(tx_unit_write[unit]),
                .out_addr(tx_unit_addr[16*unit +: 16]),
                .out_wdata(tx_unit_wdata[32*unit +: 32]),
                .out_snapshot(tx_unit_snapshot[unit]),
                .out_ack(tx_unit_ack[unit]),
                .out_rdata(tx_unit_rdata[32*unit +: 32])
            );
        end

        for (unit = 0; unit < 7; unit = unit + 1) begin : gen_book_slice
            reg_slice #(.KEEP(1)) stage (
                .clk(book_clk),
                .rst(book_copy[7]),
                .in_valid(book_reg_valid),
                .in_write(book_reg_write),
                .in_addr(book_reg_addr),
                .in_wdata(book_reg_wdata),
                .in_snapshot(book_reg_snapshot),
                .in_ack(book_ack[unit]),
                .in_rdata(book_rdata[32*unit +: 32]),
                .out_valid(book_unit_valid[unit]),
                .out_write(book_unit_write[unit]),
                .out_addr(book_unit_addr[16*unit +: 16]),
                .out_wdata(book_unit_wdata[32*unit +: 32]),
                .out_snapshot(book_unit_snapshot[unit]),
                .out_ack(book_unit_ack[unit]),
                .out_rdata(book_unit_rdata[32*unit +: 32])
            );
        end
    endgenerate

    // host bridge
    wire [31:0] rx_target;

    host_bridge #(
        .VERSION(32'h0003_0002),
        .FEATURES({28'd0, LEVELS[3:0]})
    ) bridge (
        .usb_clk(usb_clk),
        .usb_reset(usb_reset),
        .usb_d_in(usb_d_in),
        .usb_d_out(usb_d_out),
        .usb_d_oe(usb_d_oe),
        .usb_rxf_n(usb_rxf_n),
        .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n),
        .rx_clk(rx_clk),
        .rx_reset(rx_reset),
        .tx_clk(tx_clk),
        .tx_reset(tx_copy[6]),
        .book_clk(book_clk),
        .book_reset(book_copy[7]),
        .rx_reg_valid(rx_reg_valid),
        .rx_reg_write(rx_reg_write),
        .rx_reg_addr(rx_reg_addr),
        .rx_reg_wdata(rx_reg_wdata),
        .rx_reg_ack(rx_reg_ack),
        .rx_reg_rdata(rx_reg_rdata),
        .rx_reg_snapshot(rx_reg_snapshot),
        .tx_reg_valid(tx_reg_valid),
        .tx_reg_write(tx_reg_write),
        .tx_reg_addr(tx_reg_addr),
        .tx_reg_wdata(tx_reg_wdata),
        .tx_reg_ack(tx_reg_ack),
        .tx_reg_rdata(tx_reg_rdata),
        .tx_reg_snapshot(tx_reg_snapshot),
        .book_reg_valid(book_reg_valid),
        .book_reg_write(book_reg_write),
        .book_reg_addr(book_reg_addr),
        .book_reg_wdata(book_reg_wdata),
        .book_reg_ack(book_reg_ack),
        .book_reg_rdata(book_reg_rdata),
        .book_reg_snapshot(book_reg_snapshot),
        .tx_pll_lock(tx_pll_lock),
        .book_pll_lock(book_pll_lock),
        .reset_request(reset_request),
        .led(led),
        .feed_phy_reset_n(feed_phy_reset_n),
        .feed_phy_int_n(feed_phy_int_n),
        .out_phy_reset_n(out_phy_reset_n),
        .out_phy_int_n(out_phy_int_n),
        .rx_target(rx_target),
        .feed_mdc(feed_mdc),
        .feed_mdio_out(feed_mdio_out),
        .feed_mdio_oe(feed_mdio_oe),
        .feed_mdio_in(feed_mdio_in),
        .out_mdc(out_mdc),
        .out_mdio_out(out_mdio_out),
        .out_mdio_oe(out_mdio_oe),
        .out_mdio_in(out_mdio_in)
    );

    // time base
    wire [31:0] time_gray;
    wire [31:0] book_time_gray;

    time_base timer (
        .tx_clk(tx_clk),
        .reset(time_reset),
        .book_clk(book_clk),
        .time_gray(time_gray),
        .book_time_gray(book_time_gray),
        .reg_valid(tx_unit_valid[0]),
        .reg_write(tx_unit_write[0]),
        .reg_addr(tx_unit_addr[0 +: 16]),
        .reg_wdata(tx_unit_wdata[0 +: 32]),
        .reg_ack(tx_unit_ack[0]),
        .reg_rdata(tx_unit_rdata[0 +: 32]),
        .reg_snapshot(tx_unit_snapshot[0])
    );

    // feed ports, lines 2c and 2c + 1 of channel c
    wire [3:0]   line_valid;
    wire [511:0] line_word;
    wire [3:0]   line_pop;
    wire [39:0]  line_level;
    wire [3:0]   line_flush;
    wire [3:0]   line_link;

    feed_port #(.PORT(0), .IGMP_TICK_CYCLES(IGMP_TICK_CYCLES)) feed0 (
        .rx_clk(rx_clk[0]),
        .rx_reset(rx_reset[0]),
        .rgmii_rx_ctl(feed_rx_ctl[0]),
        .rgmii_rxd(feed_rxd[3:0]),
        .tx_clk(tx_clk),
        .tx_reset(tx_copy[0]),
        .rgmii_txc(feed_txc[0]),
        .rgmii_tx_ctl(feed_tx_ctl[0]),
        .rgmii_txd(feed_txd[3:0]),
        .book_clk(book_clk),
        .book_reset(book_copy[0]),
        .time_gray(time_gray),
        .rx_valid(line_valid[0]),
        .rx_word(line_word[127:0]),
        .rx_pop(line_pop[0]),
        .rx_level(line_level[9:0]),
        .rx_flush(line_flush[0]),
        .rx_link(line_link[0]),
        .delay_setting(rx_target[0 +: 8]),
        .rx_reg_valid(rx_unit_valid[0]),
        .rx_reg_write(rx_unit_write[0]),
        .rx_reg_addr(rx_unit_addr[0 +: 16]),
        .rx_reg_wdata(rx_unit_wdata[0 +: 32]),
        .rx_reg_ack(rx_unit_ack[0]),
        .rx_reg_rdata(rx_unit_rdata[0 +: 32]),
        .rx_reg_snapshot(rx_unit_snapshot[0]),
        .tx_reg_valid(tx_unit_valid[1]),
        .tx_reg_write(tx_unit_write[1]),
        .tx_reg_addr(tx_unit_addr[16 +: 16]),
        .tx_reg_wdata(tx_unit_wdata[32 +: 32]),
        .tx_reg_ack(tx_unit_ack[1]),
        .tx_reg_rdata(tx_unit_rdata[32 +: 32]),
        .tx_reg_snapshot(tx_unit_snapshot[1])
    );

    feed_port #(.PORT(1), .IGMP_TICK_CYCLES(IGMP_TICK_CYCLES)) feed1 (
        .rx_clk(rx_clk[1]),
        .rx_reset(rx_reset[1]),
        .rgmii_rx_ctl(feed_rx_ctl[1]),
        .rgmii_rxd(feed_rxd[7:4]),
        .tx_clk(tx_clk),
        .tx_reset(tx_copy[1]),
        .rgmii_txc(feed_txc[1]),
        .rgmii_tx_ctl(feed_tx_ctl[1]),
        .rgmii_txd(feed_txd[7:4]),
        .book_clk(book_clk),
        .book_reset(book_copy[0]),
        .time_gray(time_gray),
        .rx_valid(line_valid[1]),
        .rx_word(line_word[255:128]),
        .rx_pop(line_pop[1]),
        .rx_level(line_level[19:10]),
        .rx_flush(line_flush[1]),
        .rx_link(line_link[1]),
        .delay_setting(rx_target[8 +: 8]),
        .rx_reg_valid(rx_unit_valid[1]),
        .rx_reg_write(rx_unit_write[1]),
        .rx_reg_addr(rx_unit_addr[16 +: 16]),
        .rx_reg_wdata(rx_unit_wdata[32 +: 32]),
        .rx_reg_ack(rx_unit_ack[1]),
        .rx_reg_rdata(rx_unit_rdata[32 +: 32]),
        .rx_reg_snapshot(rx_unit_snapshot[1]),
        .tx_reg_valid(tx_unit_valid[2]),
        .tx_reg_write(tx_unit_write[2]),
        .tx_reg_addr(tx_unit_addr[32 +: 16]),
        .tx_reg_wdata(tx_unit_wdata[64 +: 32]),
        .tx_reg_ack(tx_unit_ack[2]),
        .tx_reg_rdata(tx_unit_rdata[64 +: 32]),
        .tx_reg_snapshot(tx_unit_snapshot[2])
    );

    feed_port #(.PORT(2), .IGMP_TICK_CYCLES(IGMP_TICK_CYCLES)) feed2 (
        .rx_clk(rx_clk[2]),
        .rx_reset(rx_reset[2]),
        .rgmii_rx_ctl(feed_rx_ctl[2]),
        .rgmii_rxd(feed_rxd[11:8]),
        .tx_clk(tx_clk),
        .tx_reset(tx_copy[2]),
        .rgmii_txc(feed_txc[2]),
        .rgmii_tx_ctl(feed_tx_ctl[2]),
        .rgmii_txd(feed_txd[11:8]),
        .book_clk(book_clk),
        .book_reset(book_copy[1]),
        .time_gray(time_gray),
        .rx_valid(line_valid[2]),
        .rx_word(line_word[383:256]),
        .rx_pop(line_pop[2]),
        .rx_level(line_level[29:20]),
        .rx_flush(line_flush[2]),
        .rx_link(line_link[2]),
        .delay_setting(rx_target[16 +: 8]),
        .rx_reg_valid(rx_unit_valid[2]),
        .rx_reg_write(rx_unit_write[2]),
        .rx_reg_addr(rx_unit_addr[32 +: 16]),
        .rx_reg_wdata(rx_unit_wdata[64 +: 32]),
        .rx_reg_ack(rx_unit_ack[2]),
        .rx_reg_rdata(rx_unit_rdata[64 +: 32]),
        .rx_reg_snapshot(rx_unit_snapshot[2]),
        .tx_reg_valid(tx_unit_valid[3]),
        .tx_reg_write(tx_unit_write[3]),
        .tx_reg_addr(tx_unit_addr[48 +: 16]),
        .tx_reg_wdata(tx_unit_wdata[96 +: 32]),
        .tx_reg_ack(tx_unit_ack[3]),
        .tx_reg_rdata(tx_unit_rdata[96 +: 32]),
        .tx_reg_snapshot(tx_unit_snapshot[3])
    );

    feed_port #(.PORT(3), .IGMP_TICK_CYCLES(IGMP_TICK_CYCLES)) feed3 (
        .rx_clk(rx_clk[3]),
        .rx_reset(rx_reset[3]),
        .rgmii_rx_ctl(feed_rx_ctl[3]),
        .rgmii_rxd(feed_rxd[15:12]),
        .tx_clk(tx_clk),
        .tx_reset(tx_copy[3]),
        .rgmii_txc(feed_txc[3]),
        .rgmii_tx_ctl(feed_tx_ctl[3]),
        .rgmii_txd(feed_txd[15:12]),
        .book_clk(book_clk),
        .book_reset(book_copy[1]),
        .time_gray(time_gray),
        .rx_valid(line_valid[3]),
        .rx_word(line_word[511:384]),
        .rx_pop(line_pop[3]),
        .rx_level(line_level[39:30]),
        .rx_flush(line_flush[3]),
        .rx_link(line_link[3]),
        .delay_setting(rx_target[24 +: 8]),
        .rx_reg_valid(rx_unit_valid[3]),
        .rx_reg_write(rx_unit_write[3]),
        .rx_reg_addr(rx_unit_addr[48 +: 16]),
        .rx_reg_wdata(rx_unit_wdata[96 +: 32]),
        .rx_reg_ack(rx_unit_ack[3]),
        .rx_reg_rdata(rx_unit_rdata[96 +: 32]),
        .rx_reg_snapshot(rx_unit_snapshot[3]),
        .tx_reg_valid(tx_unit_valid[4]),
        .tx_reg_write(tx_unit_write[4]),
        .tx_reg_addr(tx_unit_addr[64 +: 16]),
        .tx_reg_wdata(tx_unit_wdata[128 +: 32]),
        .tx_reg_ack(tx_unit_ack[4]),
        .tx_reg_rdata(tx_unit_rdata[128 +: 32]),
        .tx_reg_snapshot(tx_unit_snapshot[4])
    );

    // engine message ports
    wire [3:0]   msg_valid;
    wire [3:0]   msg_ready;
    wire [11:0]  msg_type;
    wire [27:0]  msg_slot;
    wire [3:0]   msg_side;
    wire [3:0]   msg_snapshot;
    wire [127:0] msg_price;
    wire [127:0] msg_qty;
    wire [255:0] msg_seq;
    wire [127:0] msg_time;
    wire [51:0]  msg_instr;

    // arbiter side of each engine queue
    wire [3:0]   arb_msg_valid;
    wire [3:0]   arb_msg_ready;
    wire [11:0]  arb_msg_type;
    wire [27:0]  arb_msg_slot;
    wire [3:0]   arb_msg_side;
    wire [3:0]   arb_msg_snapshot;
    wire [127:0] arb_msg_price;
    wire [127:0] arb_msg_qty;
    wire [255:0] arb_msg_seq;
    wire [127:0] arb_msg_time;
    wire [51:0]  arb_msg_instr;

    genvar lane;

    // Each message passes one pipeline stage between its arbiter and its
    // engine, because the engine's msg_ready depends on the offered message.
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_message_stage
            skid_buffer #(.WIDTH(185)) stage (
                .clk(book_clk),
                .rst(book_copy[2 + lane]),
                .in_valid(arb_msg_valid[lane]),
                .in_ready(arb_msg_ready[lane]),
                .in_data({arb_msg_type[3*lane +: 3], arb_msg_slot[7*lane +: 7], arb_msg_side[lane],
                          arb_msg_snapshot[lane], arb_msg_price[32*lane +: 32], arb_msg_qty[32*lane +: 32],
                          arb_msg_seq[64*lane +: 64], arb_msg_time[32*lane +: 32], arb_msg_instr[13*lane +: 13]}),
                .out_valid(msg_valid[lane]),
                .out_ready(msg_ready[lane]),
                .out_data({msg_type[3*lane +: 3], msg_slot[7*lane +: 7], msg_side[lane],
                           msg_snapshot[lane], msg_price[32*lane +: 32], msg_qty[32*lane +: 32],
                           msg_seq[64*lane +: 64], msg_time[32*lane +: 32], msg_instr[13*lane +: 13]})
            );
        end
    endgenerate

    // line arbiters, engines 2c and 2c + 1 of channel c
    line_arbiter #(.CHANNEL(0)) arbiter0 (
        .clk(book_clk),
        .rst(book_copy[0]),
        .a_rx_valid(line_valid[0]),
        .a_rx_word(line_word[127:0]),
        .a_rx_pop(line_pop[0]),
        .a_rx_level(line_level[9:0]),
        .a_rx_flush(line_flush[0]),
        .a_rx_link(line_link[0]),
        .b_rx_valid(line_valid[1]),
        .b_rx_word(line_word[255:128]),
        .b_rx_pop(line_pop[1]),
        .b_rx_level(line_level[19:10]),
        .b_rx_flush(line_flush[1]),
        .b_rx_link(line_link[1]),
        .e0_msg_valid(arb_msg_valid[0]),
        .e0_msg_ready(arb_msg_ready[0]),
        .e0_msg_type(arb_msg_type[2:0]),
        .e0_msg_slot(arb_msg_slot[6:0]),
        .e0_msg_side(arb_msg_side[0]),
        .e0_msg_snapshot(arb_msg_snapshot[0]),
        .e0_msg_price(arb_msg_price[31:0]),
        .e0_msg_qty(arb_msg_qty[31:0]),
        .e0_msg_seq(arb_msg_seq[63:0]),
        .e0_msg_time(arb_msg_time[31:0]),
        .e0_msg_instr(arb_msg_instr[12:0]),
        .e1_msg_valid(arb_msg_valid[1]),
        .e1_msg_ready(arb_msg_ready[1]),
        .e1_msg_type(arb_msg_type[5:3]),
        .e1_msg_slot(arb_msg_slot[13:7]),
        .e1_msg_side(arb_msg_side[1]),
        .e1_msg_snapshot(arb_msg_snapshot[1]),
        .e1_msg_price(arb_msg_price[63:32]),
        .e1_msg_qty(arb_msg_qty[63:32]),
        .e1_msg_seq(arb_msg_seq[127:64]),
        .e1_msg_time(arb_msg_time[63:32]),
        .e1_msg_instr(arb_msg_instr[25:13]),
        .reg_valid(book_unit_valid[0]),
        .reg_write(book_unit_write[0]),
        .reg_addr(book_unit_addr[0 +: 16]),
        .reg_wdata(book_unit_wdata[0 +: 32]),
        .reg_ack(book_unit_ack[0]),
        .reg_rdata(book_unit_rdata[0 +: 32]),
        .reg_snapshot(book_unit_snapshot[0])
    );

    line_arbiter #(.CHANNEL(1)) arbiter1 (
        .clk(book_clk),
        .rst(book_copy[1]),
        .a_rx_valid(line_valid[2]),
        .a_rx_word(line_word[383:256]),
        .a_rx_pop(line_pop[2]),
        .a_rx_level(line_level[29:20]),
        .a_rx_flush(line_flush[2]),
        .a_rx_link(line_link[2]),
        .b_rx_valid(line_valid[3]),
        .b_rx_word(line_word[511:384]),
        .b_rx_pop(line_pop[3]),
        .b_rx_level(line_level[39:30]),
        .b_rx_flush(line_flush[3]),
        .b_rx_link(line_link[3]),
        .e0_msg_valid(arb_msg_valid[2]),
        .e0_msg_ready(arb_msg_ready[2]),
        .e0_msg_type(arb_msg_type[8:6]),
        .e0_msg_slot(arb_msg_slot[20:14]),
        .e0_msg_side(arb_msg_side[2]),
        .e0_msg_snapshot(arb_msg_snapshot[2]),
        .e0_msg_price(arb_msg_price[95:64]),
        .e0_msg_qty(arb_msg_qty[95:64]),
        .e0_msg_seq(arb_msg_seq[191:128]),
        .e0_msg_time(arb_msg_time[95:64]),
        .e0_msg_instr(arb_msg_instr[38:26]),
        .e1_msg_valid(arb_msg_valid[3]),
        .e1_msg_ready(arb_msg_ready[3]),
        .e1_msg_type(arb_msg_type[11:9]),
        .e1_msg_slot(arb_msg_slot[27:21]),
        .e1_msg_side(arb_msg_side[3]),
        .e1_msg_snapshot(arb_msg_snapshot[3]),
        .e1_msg_price(arb_msg_price[127:96]),
        .e1_msg_qty(arb_msg_qty[127:96]),
        .e1_msg_seq(arb_msg_seq[255:192]),
        .e1_msg_time(arb_msg_time[127:96]),
        .e1_msg_instr(arb_msg_instr[51:39]),
        .reg_valid(book_unit_valid[1]),
        .reg_write(book_unit_write[1]),
        .reg_addr(book_unit_addr[16 +: 16]),
        .reg_wdata(book_unit_wdata[32 +: 32]),
        .reg_ack(book_unit_ack[1]),
        .reg_rdata(book_unit_rdata[32 +: 32]),
        .reg_snapshot(book_unit_snapshot[1])
    );

    // book engines and their counters
    wire [3:0]              engine_ready;
    wire [3:0]              changed_valid;
    wire [27:0]             changed_slot;
    wire [3:0]              changed_all;
    wire [3:0]              rd_req;
    wire [27:0]             rd_slot;
    wire [3:0]              rd_grant;
    wire [3:0]              rd_valid;
    wire [511:0]            rd_data;
    wire [127:0]            stat_messages;
    wire [127:0]            stat_out_of_window;
    wire [127:0]            stat_insert_fail;
    wire [127:0]            stat_missing_delete;
    wire [127:0]            stat_displacements;
    wire [31:0]             stat_stash_peak;
    wire [127:0]            stat_epoch_waits;
    wire [31:0]             stat_max_cycles;

    // engine side of the change and record ports
    wire [3:0]              engine_changed_valid;
    wire [27:0]             engine_changed_slot;
    wire [3:0]              engine_changed_all;
    wire [3:0]              engine_rd_valid;
    wire [3:0]              engine_rd_grant;
    wire [511:0]            engine_rd_data;

    reg  [3:0]              changed_valid_stage;
    reg  [27:0]             changed_slot_stage;
    reg  [3:0]              changed_all_stage;
    reg  [3:0]              rd_valid_stage;
    reg  [3:0]              rd_grant_stage;
    reg  [511:0]            rd_data_stage;

    // Delay every change report, grant and record beat by one cycle on its
    // way to the builder, which sits at the far side of the die. The engine
    // never grants again within LEVELS + 1 cycles, so the request that the
    // builder holds one cycle longer is not granted twice.
    always @(posedge book_clk) begin
        if (book_copy[6]) begin
            changed_valid_stage <= 4'd0;
            changed_all_stage <= 4'd0;
            rd_valid_stage <= 4'd0;
            rd_grant_stage <= 4'd0;
        end else begin
            changed_valid_stage <= engine_changed_valid;
            changed_all_stage <= engine_changed_all;
            rd_valid_stage <= engine_rd_valid;
            rd_grant_stage <= engine_rd_grant;
        end
        changed_slot_stage <= engine_changed_slot;
    end

    // Force each engine's beat to zero outside its rd_valid, so the builder
    // can OR the four streams instead of selecting one. The clear uses the
    // flip-flops' own synchronous reset and costs no LUT per bit.
    genvar record_engine;
    generate
        for (record_engine = 0; record_engine < 4; record_engine = record_engine + 1) begin : gen_record_stage
            always @(posedge book_clk) begin
                if (engine_rd_valid[record_engine])
                    rd_data_stage[128*record_engine +: 128] <= engine_rd_data[128*record_engine +: 128];
                else
                    rd_data_stage[128*record_engine +: 128] <= 128'd0;
            end
        end
    endgenerate

    assign changed_valid = changed_valid_stage;
    assign changed_slot = changed_slot_stage;
    assign changed_all = changed_all_stage;
    assign rd_valid = rd_valid_stage;
    assign rd_grant = rd_grant_stage;
    assign rd_data = rd_data_stage;

    book_engine #(.LEVELS(LEVELS)) engine0 (
        .clk(book_clk),
        .rst(book_copy[2]),
        .ready(engine_ready[0]),
        .msg_valid(msg_valid[0]),
        .msg_ready(msg_ready[0]),
        .msg_type(msg_type[2:0]),
        .msg_slot(msg_slot[6:0]),
        .msg_side(msg_side[0]),
        .msg_snapshot(msg_snapshot[0]),
        .msg_price(msg_price[31:0]),
        .msg_qty(msg_qty[31:0]),
        .msg_seq(msg_seq[63:0]),
        .msg_time(msg_time[31:0]),
        .msg_instr(msg_instr[12:0]),
        .changed_valid(engine_changed_valid[0]),
        .changed_slot(engine_changed_slot[6:0]),
        .changed_all(engine_changed_all[0]),
        .rd_req(rd_req[0]),
        .rd_slot(rd_slot[6:0]),
        .rd_grant(engine_rd_grant[0]),
        .rd_valid(engine_rd_valid[0]),
        .rd_data(engine_rd_data[127:0]),
        .stat_messages(stat_messages[31:0]),
        .stat_out_of_window(stat_out_of_window[31:0]),
        .stat_insert_fail(stat_insert_fail[31:0]),
        .stat_missing_delete(stat_missing_delete[31:0]),
        .stat_displacements(stat_displacements[31:0]),
        .stat_stash_peak(stat_stash_peak[7:0]),
        .stat_epoch_waits(stat_epoch_waits[31:0]),
        .stat_max_cycles(stat_max_cycles[7:0])
    );

    engine_counters #(.BASE(16'h3000)) counters0 (
        .clk(book_clk),
        .reset(book_copy[2]),
        .ready(engine_ready[0]),
        .stat_messages(stat_messages[31:0]),
        .stat_out_of_window(stat_out_of_window[31:0]),
        .stat_insert_fail(stat_insert_fail[31:0]),
        .stat_missing_delete(stat_missing_delete[31:0]),
        .stat_displacements(stat_displacements[31:0]),
        .stat_stash_peak(stat_stash_peak[7:0]),
        .stat_epoch_waits(stat_epoch_waits[31:0]),
        .stat_max_cycles(stat_max_cycles[7:0]),
        .reg_valid(book_unit_valid[3]),
        .reg_write(book_unit_write[3]),
        .reg_addr(book_unit_addr[48 +: 16]),
        .reg_wdata(book_unit_wdata[96 +: 32]),
        .reg_ack(book_unit_ack[3]),
        .reg_rdata(book_unit_rdata[96 +: 32]),
        .reg_snapshot(book_unit_snapshot[3])
    );

    book_engine #(.LEVELS(LEVELS)) engine1 (
        .clk(book_clk),
        .rst(book_copy[3]),
        .ready(engine_ready[1]),
        .msg_valid(msg_valid[1]),
        .msg_ready(msg_ready[1]),
        .msg_type(msg_type[5:3]),
        .msg_slot(msg_slot[13:7]),
        .msg_side(msg_side[1]),
        .msg_snapshot(msg_snapshot[1]),
        .msg_price(msg_price[63:32]),
        .msg_qty(msg_qty[63:32]),
        .msg_seq(msg_seq[127:64]),
        .msg_time(msg_time[63:32]),
        .msg_instr(msg_instr[25:13]),
        .changed_valid(engine_changed_valid[1]),
        .changed_slot(engine_changed_slot[13:7]),
        .changed_all(engine_changed_all[1]),
        .rd_req(rd_req[1]),
        .rd_slot(rd_slot[13:7]),
        .rd_grant(engine_rd_grant[1]),
        .rd_valid(engine_rd_valid[1]),
        .rd_data(engine_rd_data[255:128]),
        .stat_messages(stat_messages[63:32]),
        .stat_out_of_window(stat_out_of_window[63:32]),
        .stat_insert_fail(stat_insert_fail[63:32]),
        .stat_missing_delete(stat_missing_delete[63:32]),
        .stat_displacements(stat_displacements[63:32]),
        .stat_stash_peak(stat_stash_peak[15:8]),
        .stat_epoch_waits(stat_epoch_waits[63:32]),
        .stat_max_cycles(stat_max_cycles[15:8])
    );

    engine_counters #(.BASE(16'h3040)) counters1 (
        .clk(book_clk),
        .reset(book_copy[3]),
        .ready(engine_ready[1]),
        .stat_messages(stat_messages[63:32]),
        .stat_out_of_window(stat_out_of_window[63:32]),
        .stat_insert_fail(stat_insert_fail[63:32]),
        .stat_missing_delete(stat_missing_delete[63:32]),
        .stat_displacements(stat_displacements[63:32]),
        .stat_stash_peak(stat_stash_peak[15:8]),
        .stat_epoch_waits(stat_epoch_waits[63:32]),
        .stat_max_cycles(stat_max_cycles[15:8]),
        .reg_valid(book_unit_valid[4]),
        .reg_write(book_unit_write[4]),
        .reg_addr(book_unit_addr[64 +: 16]),
        .reg_wdata(book_unit_wdata[128 +: 32]),
        .reg_ack(book_unit_ack[4]),
        .reg_rdata(book_unit_rdata[128 +: 32]),
        .reg_snapshot(book_unit_snapshot[4])
    );

    book_engine #(.LEVELS(LEVELS)) engine2 (
        .clk(book_clk),
        .rst(book_copy[4]),
        .ready(engine_ready[2]),
        .msg_valid(msg_valid[2]),
        .msg_ready(msg_ready[2]),
        .msg_type(msg_type[8:6]),
        .msg_slot(msg_slot[20:14]),
        .msg_side(msg_side[2]),
        .msg_snapshot(msg_snapshot[2]),
        .msg_price(msg_price[95:64]),
        .msg_qty(msg_qty[95:64]),
        .msg_seq(msg_seq[191:128]),
        .msg_time(msg_time[95:64]),
        .msg_instr(msg_instr[38:26]),
        .changed_valid(engine_changed_valid[2]),
        .changed_slot(engine_changed_slot[20:14]),
        .changed_all(engine_changed_all[2]),
        .rd_req(rd_req[2]),
        .rd_slot(rd_slot[20:14]),
        .rd_grant(engine_rd_grant[2]),
        .rd_valid(engine_rd_valid[2]),
        .rd_data(engine_rd_data[383:256]),
        .stat_messages(stat_messages[95:64]),
        .stat_out_of_window(stat_out_of_window[95:64]),
        .stat_insert_fail(stat_insert_fail[95:64]),
        .stat_missing_delete(stat_missing_delete[95:64]),
        .stat_displacements(stat_displacements[95:64]),
        .stat_stash_peak(stat_stash_peak[23:16]),
        .stat_epoch_waits(stat_epoch_waits[95:64]),
        .stat_max_cycles(stat_max_cycles[23:16])
    );

    engine_counters #(.BASE(16'h3080)) counters2 (
        .clk(book_clk),
        .reset(book_copy[4]),
        .ready(engine_ready[2]),
        .stat_messages(stat_messages[95:64]),
        .stat_out_of_window(stat_out_of_window[95:64]),
        .stat_insert_fail(stat_insert_fail[95:64]),
        .stat_missing_delete(stat_missing_delete[95:64]),
        .stat_displacements(stat_displacements[95:64]),
        .stat_stash_peak(stat_stash_peak[23:16]),
        .stat_epoch_waits(stat_epoch_waits[95:64]),
        .stat_max_cycles(stat_max_cycles[23:16]),
        .reg_valid(book_unit_valid[5]),
        .reg_write(book_unit_write[5]),
        .reg_addr(book_unit_addr[80 +: 16]),
        .reg_wdata(book_unit_wdata[160 +: 32]),
        .reg_ack(book_unit_ack[5]),
        .reg_rdata(book_unit_rdata[160 +: 32]),
        .reg_snapshot(book_unit_snapshot[5])
    );

    book_engine #(.LEVELS(LEVELS)) engine3 (
        .clk(book_clk),
        .rst(book_copy[5]),
        .ready(engine_ready[3]),
        .msg_valid(msg_valid[3]),
        .msg_ready(msg_ready[3]),
        .msg_type(msg_type[11:9]),
        .msg_slot(msg_slot[27:21]),
        .msg_side(msg_side[3]),
        .msg_snapshot(msg_snapshot[3]),
        .msg_price(msg_price[127:96]),
        .msg_qty(msg_qty[127:96]),
        .msg_seq(msg_seq[255:192]),
        .msg_time(msg_time[127:96]),
        .msg_instr(msg_instr[51:39]),
        .changed_valid(engine_changed_valid[3]),
        .changed_slot(engine_changed_slot[27:21]),
        .changed_all(engine_changed_all[3]),
        .rd_req(rd_req[3]),
        .rd_slot(rd_slot[27:21]),
        .rd_grant(engine_rd_grant[3]),
        .rd_valid(engine_rd_valid[3]),
        .rd_data(engine_rd_data[511:384]),
        .stat_messages(stat_messages[127:96]),
        .stat_out_of_window(stat_out_of_window[127:96]),
        .stat_insert_fail(stat_insert_fail[127:96]),
        .stat_missing_delete(stat_missing_delete[127:96]),
        .stat_displacements(stat_displacements[127:96]),
        .stat_stash_peak(stat_stash_peak[31:24]),
        .stat_epoch_waits(stat_epoch_waits[127:96]),
        .stat_max_cycles(stat_max_cycles[31:24])
    );

    engine_counters #(.BASE(16'h30C0)) counters3 (
        .clk(book_clk),
        .reset(book_copy[5]),
        .ready(engine_ready[3]),
        .stat_messages(stat_messages[127:96]),
        .stat_out_of_window(stat_out_of_window[127:96]),
        .stat_insert_fail(stat_insert_fail[127:96]),
        .stat_missing_delete(stat_missing_delete[127:96]),
        .stat_displacements(stat_displacements[127:96]),
        .stat_stash_peak(stat_stash_peak[31:24]),
        .stat_epoch_waits(stat_epoch_waits[127:96]),
        .stat_max_cycles(stat_max_cycles[31:24]),
        .reg_valid(book_unit_valid[6]),
        .reg_write(book_unit_write[6]),
        .reg_addr(book_unit_addr[96 +: 16]),
        .reg_wdata(book_unit_wdata[192 +: 32]),
        .reg_ack(book_unit_ack[6]),
        .reg_rdata(book_unit_rdata[192 +: 32]),
        .reg_snapshot(book_unit_snapshot[6])
    );

    // snapshot builder and the transmit FIFOs of the output ports
    wire [1:0]   out_write;
    wire [255:0] out_word;
    wire [1:0]   out_commit;
    wire [21:0]  out_length;
    wire [19:0]  out_space;
    wire [1:0]   out_queued;
    wire [1:0]   out_idle;
    wire [1:0]   out_flush;

    snapshot_builder #(.LEVELS(LEVELS)) builder (
        .clk(book_clk),
        .rst(book_copy[6]),
        .e0_changed_valid(changed_valid[0]),
        .e0_changed_slot(changed_slot[6:0]),
        .e0_changed_all(changed_all[0]),
        .e0_rd_req(rd_req[0]),
        .e0_rd_slot(rd_slot[6:0]),
        .e0_rd_grant(rd_grant[0]),
        .e0_rd_valid(rd_valid[0]),
        .e0_rd_data(rd_data[127:0]),
        .e1_changed_valid(changed_valid[1]),
        .e1_changed_slot(changed_slot[13:7]),
        .e1_changed_all(changed_all[1]),
        .e1_rd_req(rd_req[1]),
        .e1_rd_slot(rd_slot[13:7]),
        .e1_rd_grant(rd_grant[1]),
        .e1_rd_valid(rd_valid[1]),
        .e1_rd_data(rd_data[255:128]),
        .e2_changed_valid(changed_valid[2]),
        .e2_changed_slot(changed_slot[20:14]),
        .e2_changed_all(changed_all[2]),
        .e2_rd_req(rd_req[2]),
        .e2_rd_slot(rd_slot[20:14]),
        .e2_rd_grant(rd_grant[2]),
        .e2_rd_valid(rd_valid[2]),
        .e2_rd_data(rd_data[383:256]),
        .e3_changed_valid(changed_valid[3]),
        .e3_changed_slot(changed_slot[27:21]),
        .e3_changed_all(changed_all[3]),
        .e3_rd_req(rd_req[3]),
        .e3_rd_slot(rd_slot[27:21]),
        .e3_rd_grant(rd_grant[3]),
        .e3_rd_valid(rd_valid[3]),
        .e3_rd_data(rd_data[511:384]),
        .p0_tx_write(out_write[0]),
        .p0_tx_word(out_word[127:0]),
        .p0_tx_commit(out_commit[0]),
        .p0_tx_length(out_length[10:0]),
        .p0_tx_space(out_space[9:0]),
        .p0_tx_queued(out_queued[0]),
        .p0_tx_idle(out_idle[0]),
        .p0_tx_flush(out_flush[0]),
        .p1_tx_write(out_write[1]),
        .p1_tx_word(out_word[255:128]),
        .p1_tx_commit(out_commit[1]),
        .p1_tx_length(out_length[21:11]),
        .p1_tx_space(out_space[19:10]),
        .p1_tx_queued(out_queued[1]),
        .p1_tx_idle(out_idle[1]),
        .p1_tx_flush(out_flush[1]),
        .time_gray(book_time_gray),
        .reg_valid(book_unit_valid[2]),
        .reg_write(book_unit_write[2]),
        .reg_addr(book_unit_addr[32 +: 16]),
        .reg_wdata(book_unit_wdata[64 +: 32]),
        .reg_ack(book_unit_ack[2]),
        .reg_rdata(book_unit_rdata[64 +: 32]),
        .reg_snapshot(book_unit_snapshot[2])
    );

    // output ports
    output_port #(.PORT(0)) output0 (
        .book_clk(book_clk),
        .book_reset(book_copy[6]),
        .tx_write(out_write[0]),
        .tx_word(out_word[127:0]),
        .tx_commit(out_commit[0]),
        .tx_length(out_length[10:0]),
        .tx_space(out_space[9:0]),
        .tx_queued(out_queued[0]),
        .tx_idle(out_idle[0]),
        .tx_flush(out_flush[0]),
        .tx_clk(tx_clk),
        .tx_reset(tx_copy[4]),
        .rgmii_txc(out_txc[0]),
        .rgmii_tx_ctl(out_tx_ctl[0]),
        .rgmii_txd(out_txd[3:0]),
        .reg_valid(tx_unit_valid[5]),
        .reg_write(tx_unit_write[5]),
        .reg_addr(tx_unit_addr[80 +: 16]),
        .reg_wdata(tx_unit_wdata[160 +: 32]),
        .reg_ack(tx_unit_ack[5]),
        .reg_rdata(tx_unit_rdata[160 +: 32]),
        .reg_snapshot(tx_unit_snapshot[5])
    );

    output_port #(.PORT(1)) output1 (
        .book_clk(book_clk),
        .book_reset(book_copy[6]),
        .tx_write(out_write[1]),
        .tx_word(out_word[255:128]),
        .tx_commit(out_commit[1]),
        .tx_length(out_length[21:11]),
        .tx_space(out_space[19:10]),
        .tx_queued(out_queued[1]),
        .tx_idle(out_idle[1]),
        .tx_flush(out_flush[1]),
        .tx_clk(tx_clk),
        .tx_reset(tx_copy[5]),
        .rgmii_txc(out_txc[1]),
        .rgmii_tx_ctl(out_tx_ctl[1]),
        .rgmii_txd(out_txd[7:4]),
        .reg_valid(tx_unit_valid[6]),
        .reg_write(tx_unit_write[6]),
        .reg_addr(tx_unit_addr[96 +: 16]),
        .reg_wdata(tx_unit_wdata[192 +: 32]),
        .reg_ack(tx_unit_ack[6]),
        .reg_rdata(tx_unit_rdata[192 +: 32]),
        .reg_snapshot(tx_unit_snapshot[6])
    );

endmodule
