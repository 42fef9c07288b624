// Feed port

module feed_port #(
    parameter PORT = 0,
    parameter IGMP_TICK_CYCLES = 125000
) (
    input  wire         rx_clk,
    input  wire         rx_reset,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,

    input  wire         tx_clk,
    input  wire         tx_reset,
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,

    input  wire         book_clk,
    input  wire         book_reset,
    input  wire [31:0]  time_gray,

    output wire         rx_valid,
    output wire [127:0] rx_word,
    input  wire         rx_pop,
    output wire [9:0]   rx_level,
    output wire         rx_flush,
    output wire         rx_link,
    input  wire [7:0]   delay_setting,

    input  wire         rx_reg_valid,
    input  wire         rx_reg_write,
    input  wire [15:0]  rx_reg_addr,
    input  wire [31:0]  rx_reg_wdata,
    output reg          rx_reg_ack,
    output reg  [31:0]  rx_reg_rdata,
    input  wire         rx_reg_snapshot,

    input  wire         tx_reg_valid,
    input  wire         tx_reg_write,
    input  wire [15:0]  tx_reg_addr,
    input  wire [31:0]  tx_reg_wdata,
    output wire         tx_reg_ack,
    output wire [31:0]  tx_reg_rdata,
    input  wire         tx_reg_snapshot
);

    localparam [15:0] BASE = 16'h1000 + 16'h0100 * PORT;
    localparam COUNTERS = 9;

    // receive registers
    reg        enable;
    reg [31:0] group;
    reg [15:0] udp_port;

    // Configuration and counters have no reset, so they survive a
    // receive-domain reset.
    initial begin
        enable = 1'b0;
        group = 32'd0;
        udp_port = 16'd0;
    end

    // Take the delay target over from the bridge once two samples agree. It
    // lives in usb_clk, so a write never waits for RXC, and it has no reset
    // here, so a receive-domain reset keeps the tap. The stages start at the
    // configuration value to avoid a false target before the first samples.
    (* async_reg = "true" *) reg [7:0] setting_meta = 8'h27;
    (* async_reg = "true" *) reg [7:0] setting_sync = 8'h27;
    reg [7:0] setting_last = 8'h27;
    reg [6:0] delay_target = 7'd39;
    reg       swap = 1'b0;

    always @(posedge rx_clk) begin
        setting_meta <= delay_setting;
        setting_sync <= setting_meta;
        setting_last <= setting_sync;
        if (setting_sync == setting_last)
            {swap, delay_target} <= setting_last;
    end

    // receive delay cells
    wire [6:0] delay_current;
    wire       delay_moving;
    // LOADN is an asynchronous load of the cells, driven from a register
    /* verilator lint_off SYNCASYNCNET */
    wire       delay_loadn;
    /* verilator lint_on SYNCASYNCNET */
    wire       delay_move;
    wire       delay_direction;
    wire       delay_limit;
    wire       delay_limit_sync;

    rx_delay_control #(
        .DEFAULT_TAP(39)
    ) delay_control (
        .clk(rx_clk),
        .target(delay_target),
        .current(delay_current),
        .moving(delay_moving),
        .loadn(delay_loadn),
        .move(delay_move),
        .direction(delay_direction)
    );

    sync_bits #(.WIDTH(1)) limit_sync (
        .clk(rx_clk),
        .in(delay_limit),
        .out(delay_limit_sync)
    );

    // receive MAC
    wire         fifo_write;
    wire [15:0]  fifo_lanes;
    wire         fifo_advance;
    wire [7:0]   fifo_byte;
    wire         fifo_commit;
    wire         fifo_abort;
    wire [47:0]  fifo_descriptor;
    wire [9:0]   fifo_free;
    wire         fifo_hold;
    wire         fifo_flush;
    wire [3:0]   link_status;
    wire [COUNTERS-1:0] events;

    // Take the receive reset through two registers on its way to the port.
    // Synthesis merges the synchronizer's last stage with the bridge
    // endpoint's reset register, which sits by the bridge, half the die
    // away; with one register the placer left it midway, and its fan-out
    // into the FIFO hold and the write path paid the rest of the distance.
    // The second register is held beside the port by the floorplan.
    reg rx_reset_early = 1'b1;
    reg rx_reset_local = 1'b1;

    always @(posedge rx_clk) begin
        rx_reset_early <= rx_reset;
        rx_reset_local <= rx_reset_early;
    end

    feed_rx receive (
        .clk(rx_clk),
        .reset(rx_reset_local),
        .hold(fifo_hold),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .time_gray(time_gray),
        .enable(enable),
        .group(group),
        .udp_port(udp_port),
        .swap(swap),
        .delay_loadn(delay_loadn),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .delay_limit(delay_limit),
        .fifo_write(fifo_write),
        .fifo_lanes(fifo_lanes),
        .fifo_advance(fifo_advance),
        .fifo_byte(fifo_byte),
        .fifo_commit(fifo_commit),
        .fifo_abort(fifo_abort),
        .fifo_descriptor(fifo_descriptor),
        .fifo_free(fifo_free),
        .link_status(link_status),
        .count_good(events[0]),
        .count_fcs(events[1]),
        .count_length(events[2]),
        .count_mac(events[3]),
        .count_ip(events[4]),
        .count_udp(events[5]),
        .count_overflow(events[6]),
        .query_seen(events[8])
    );

    assign events[7] = fifo_flush;

    // receive FIFO
    /* verilator lint_off PINMISSING */
    // read-side hold unused here
    frame_fifo #(
        .ADDR_BITS(9),
        .WIDTH(128),
        .DESCRIPTOR(1)
    ) fifo (
        .wr_clk(rx_clk),
        .wr_reset(rx_reset_local),
        .wr_write(fifo_write),
        .wr_lanes(fifo_lanes),
        .wr_advance(fifo_advance),
        .wr_data({fifo_commit ? fifo_descriptor : {6{fifo_byte}}, {10{fifo_byte}}}),
        .wr_commit(fifo_commit),
        .wr_abort(fifo_abort),
        .wr_free(fifo_free),
        .wr_hold(fifo_hold),
        .wr_flush(fifo_flush),
        .wr_cleared(1'b1),
        .rd_clk(book_clk),
        .rd_reset(book_reset),
        .rd_valid(rx_valid),
        .rd_data(rx_word),
        .rd_pop(rx_pop),
        .rd_level(rx_level),
        .rd_flush(rx_flush),
        .rd_cleared(1'b1)
    );
    /* verilator lint_on PINMISSING */

    // link at 1000 Mb/s
    reg link_up;

    always @(posedge rx_clk)
        link_up <= link_status[0] && link_status[2:1] == 2'b10;

    // Take the link as live only while the receive clock runs, since a PHY
    // may stop RXC with the link down and leave link_up frozen high. The
    // beat bit toggles every 4 rx_clk cycles.
    reg  [2:0] rx_beat = 3'd0;

    // Pass the link to the arbiter while the beat moves and the port is out
    // of reset. The reset is taken here as well because it asserts while RXC
    // may be stopped, and the first edges of a returning RXC move the beat
    // before the reset has cleared link_up.
    wire [2:0] link_at_book;
    reg        book_beat_last = 1'b0;
    reg  [3:0] book_beat_quiet = 4'd15;
    reg        book_link = 1'b0;

    sync_bits #(.WIDTH(3)) link_sync (
        .clk(book_clk),
        .in({rx_reset, link_up, rx_beat[2]}),
        .out(link_at_book)
    );

    always @(posedge book_clk) begin
        book_beat_last <= link_at_book[0];
        if (link_at_book[0] != book_beat_last)
            book_beat_quiet <= 4'd0;
        else if (book_beat_quiet != 4'd15)
            book_beat_quiet <= book_beat_quiet + 1'b1;
        book_link <= link_at_book[1] && !link_at_book[2] && book_beat_quiet != 4'd15;
    end

    assign rx_link = book_link;

    // pass the link to the IGMP sender the same way
    wire [2:0] link_at_tx;
    reg        beat_last = 1'b0;
    reg  [5:0] beat_quiet = 6'd63;
    reg        tx_link = 1'b0;

    always @(posedge rx_clk)
        rx_beat <= rx_beat + 1'b1;

    sync_bits #(.WIDTH(3)) tx_link_sync (
        .clk(tx_clk),
        .in({rx_reset, link_up, rx_beat[2]}),
        .out(link_at_tx)
    );

    always @(posedge tx_clk) begin
        beat_last <= link_at_tx[0];
        if (link_at_tx[0] != beat_last)
            beat_quiet <= 6'd0;
        else if (beat_quiet != 6'd63)
            beat_quiet <= beat_quiet + 1'b1;
        tx_link <= link_at_tx[1] && !link_at_tx[2] && beat_quiet != 6'd63;
    end

    // counters and their holding copies
    wire [31:0] counter_value;

    event_counters #(
        .COUNT(COUNTERS)
    ) counters (
        .clk(rx_clk),
        .events(events),
        .snapshot(rx_reg_snapshot),
        .read_index(rx_reg_addr[3:0]),
        .read_value(counter_value)
    );

    // receive register port
    wire [7:0] offset = rx_reg_addr[7:0];
    wire       selected = rx_reg_valid && !rx_reset_local && rx_reg_addr[15:8] == BASE[15:8];
    reg        known;
    reg [31:0] read_value;

    always @(*) begin
        known = 1'b1;
        read_value = 32'd0;
        case (offset)
            8'h00: read_value = {31'd0, enable};
            8'h01: read_value = group;
            8'h02: read_value = {16'd0, udp_port};
            8'h03: read_value = {27'd0, link_up, link_status};
            8'h04: read_value = {6'd0, delay_limit_sync, delay_moving, 1'b0, delay_current,
                                 7'd0, swap, 1'b0, delay_target};
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18:
                read_value = counter_value;
            default: known = 1'b0;
        endcase
    end

    always @(posedge rx_clk) begin
        rx_reg_ack <= selected && known;
        rx_reg_rdata <= (selected && known && !rx_reg_write) ? read_value : 32'd0;
        if (selected && rx_reg_write) begin
            case (offset)
                8'h00: enable <= rx_reg_wdata[0];
                8'h01: group <= rx_reg_wdata;
                8'h02: udp_port <= rx_reg_wdata[15:0];
                default: ;
            endcase
        end
    end

    // Carry enable and group to the transmit domain. Both change only on a
    // register write, so a sample is taken once it has held for two cycles
    // and a word caught mid-change is never used.
    wire [32:0] config_at_tx;
    reg  [32:0] config_last;
    reg  [32:0] config_held;
    reg         config_same;
    reg  [32:0] config_stable;

    initial
        config_stable = 33'd0;

    sync_bits #(.WIDTH(33)) config_sync (
        .clk(tx_clk),
        .in({enable, group}),
        .out(config_at_tx)
    );

    // compare in one cycle and load in the next, to keep the compare off the enables
    always @(posedge tx_clk) begin
        config_last <= config_at_tx;
        config_held <= config_last;
        config_same <= config_last == config_at_tx;
        if (config_same)
            config_stable <= config_held;
    end

    // Carry queries to the sender. The source toggle is never reset,
    // because clearing it in a receive reset would send a false query.
    wire query_at_tx;

    pulse_sync query_sync (
        .src_clk(rx_clk),
        .src_reset(1'b0),
        .src_pulse(events[8]),
        .dst_clk(tx_clk),
        .dst_reset(tx_reset),
        .dst_pulse(query_at_tx)
    );

    igmp_sender #(
        .PORT(PORT),
        .TICK_CYCLES(IGMP_TICK_CYCLES)
    ) igmp (
        .clk(tx_clk),
        .reset(tx_reset),
        .enable(config_stable[32]),
        .group(config_stable[31:0]),
        .query(query_at_tx),
        .link(tx_link),
        .reg_valid(tx_reg_valid),
        .reg_write(tx_reg_write),
        .reg_addr(tx_reg_addr),
        .reg_wdata(tx_reg_wdata),
        .reg_ack(tx_reg_ack),
        .reg_rdata(tx_reg_rdata),
        .reg_snapshot(tx_reg_snapshot),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd)
    );

endmodule
