// Line arbiter behind two receive FIFOs

module fed_line_arbiter (
    input  wire         wr_clk,
    input  wire         clk,
    input  wire         rst,

    input  wire         a_wr_reset,
    input  wire         a_wr_write,
    input  wire [15:0]  a_wr_lanes,
    input  wire         a_wr_advance,
    input  wire [127:0] a_wr_data,
    input  wire         a_wr_commit,
    input  wire         a_wr_abort,
    output wire [9:0]   a_wr_free,
    input  wire         a_rx_link,

    input  wire         b_wr_reset,
    input  wire         b_wr_write,
    input  wire [15:0]  b_wr_lanes,
    input  wire         b_wr_advance,
    input  wire [127:0] b_wr_data,
    input  wire         b_wr_commit,
    input  wire         b_wr_abort,
    output wire [9:0]   b_wr_free,
    input  wire         b_rx_link,

    output wire         e0_msg_valid,
    input  wire         e0_msg_ready,
    output wire [2:0]   e0_msg_type,
    output wire [6:0]   e0_msg_slot,
    output wire         e0_msg_side,
    output wire         e0_msg_snapshot,
    output wire [31:0]  e0_msg_price,
    output wire [31:0]  e0_msg_qty,
    output wire [63:0]  e0_msg_seq,
    output wire [31:0]  e0_msg_time,
    output wire [12:0]  e0_msg_instr,

    output wire         e1_msg_valid,
    input  wire         e1_msg_ready,
    output wire [2:0]   e1_msg_type,
    output wire [6:0]   e1_msg_slot,
    output wire         e1_msg_side,
    output wire         e1_msg_snapshot,
    output wire [31:0]  e1_msg_price,
    output wire [31:0]  e1_msg_qty,
    output wire [63:0]  e1_msg_seq,
    output wire [31:0]  e1_msg_time,
    output wire [12:0]  e1_msg_instr,

    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         reg_snapshot
);

    wire         a_rx_valid, b_rx_valid;
    wire [127:0] a_rx_word, b_rx_word;
    wire         a_rx_pop, b_rx_pop;
    wire [9:0]   a_rx_level, b_rx_level;
    wire         a_rx_flush, b_rx_flush;

    // receive FIFOs as in the feed port
    /* verilator lint_off PINMISSING */
    frame_fifo #(.ADDR_BITS(9), .WIDTH(128), .DESCRIPTOR(1)) fifo_a (
        .wr_clk(wr_clk), .wr_reset(a_wr_reset), .wr_write(a_wr_write),
        .wr_lanes(a_wr_lanes), .wr_advance(a_wr_advance), .wr_data(a_wr_data),
        .wr_commit(a_wr_commit), .wr_abort(a_wr_abort), .wr_free(a_wr_free),
        .wr_cleared(1'b1),
        .rd_clk(clk), .rd_reset(rst), .rd_valid(a_rx_valid), .rd_data(a_rx_word),
        .rd_pop(a_rx_pop), .rd_level(a_rx_level), .rd_flush(a_rx_flush),
        .rd_cleared(1'b1)
    );

    frame_fifo #(.ADDR_BITS(9), .WIDTH(128), .DESCRIPTOR(1)) fifo_b (
        .wr_clk(wr_clk), .wr_reset(b_wr_reset), .wr_write(b_wr_write),
        .wr_lanes(b_wr_lanes), .wr_advance(b_wr_advance), .wr_data(b_wr_data),
        .wr_commit(b_wr_commit), .wr_abort(b_wr_abort), .wr_free(b_wr_free),
        .wr_cleared(1'b1),
        .rd_clk(clk), .rd_reset(rst), .rd_valid(b_rx_valid), .rd_data(b_rx_word),
        .rd_pop(b_rx_pop), .rd_level(b_rx_level), .rd_flush(b_rx_flush),
        .rd_cleared(1'b1)
    );
    /* verilator lint_on PINMISSING */

    line_arbiter #(.CHANNEL(0)) unit (
        .clk(clk), .rst(rst),
        .a_rx_valid(a_rx_valid), .a_rx_word(a_rx_word), .a_rx_pop(a_rx_pop),
        .a_rx_level(a_rx_level), .a_rx_flush(a_rx_flush), .a_rx_link(a_rx_link),
        .b_rx_valid(b_rx_valid), .b_rx_word(b_rx_word), .b_rx_pop(b_rx_pop),
        .b_rx_level(b_rx_level), .b_rx_flush(b_rx_flush), .b_rx_link(b_rx_link),
        .e0_msg_valid(e0_msg_valid), .e0_msg_ready(e0_msg_ready), .e0_msg_type(e0_msg_type),
        .e0_msg_slot(e0_msg_slot), .e0_msg_side(e0_msg_side), .e0_msg_snapshot(e0_msg_snapshot),
        .e0_msg_price(e0_msg_price), .e0_msg_qty(e0_msg_qty), .e0_msg_seq(e0_msg_seq),
        .e0_msg_time(e0_msg_time), .e0_msg_instr(e0_msg_instr),
        .e1_msg_valid(e1_msg_valid), .e1_msg_ready(e1_msg_ready), .e1_msg_type(e1_msg_type),
        .e1_msg_slot(e1_msg_slot), .e1_msg_side(e1_msg_side), .e1_msg_snapshot(e1_msg_snapshot),
        .e1_msg_price(e1_msg_price), .e1_msg_qty(e1_msg_qty), .e1_msg_seq(e1_msg_seq),
        .e1_msg_time(e1_msg_time), .e1_msg_instr(e1_msg_instr),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .reg_snapshot(reg_snapshot)
    );

endmodule
