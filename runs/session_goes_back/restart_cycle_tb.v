// Older-only restart by arrival cycle

`timescale 1ns / 1ps

module restart_cycle_tb;

    localparam [15:0] REG_GAP_TIMEOUT  = 16'h2000;
    localparam [15:0] REG_STATUS       = 16'h2003;
    localparam [15:0] REG_GAPS         = 16'h2015;
    localparam [15:0] REG_OLD_SESSION  = 16'h2017;
    localparam [15:0] REG_OLDER        = 16'h2020;
    localparam [15:0] MAP_INSTRUMENT_7 = 16'h4007;

    localparam [2:0] MSG_LEVEL = 3'd0;
    localparam [2:0] MSG_GAP   = 3'd5;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5.555 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // receive FIFOs, a frame visible from the edge after its commit
    reg  [127:0] a_memory [0:1023];
    reg  [127:0] b_memory [0:1023];
    integer      a_read = 0, a_write = 0;
    integer      b_read = 0, b_write = 0;

    wire         a_pop, b_pop;
    wire         a_valid = (a_read != a_write);
    wire         b_valid = (b_read != b_write);
    wire [9:0]   a_level = a_write - a_read;
    wire [9:0]   b_level = b_write - b_read;

    always @(posedge clk) begin
        if (a_pop) a_read <= a_read + 1;
        if (b_pop) b_read <= b_read + 1;
    end

    // engine 0 messages
    wire         e0_valid;
    wire [2:0]   e0_type;
    wire [63:0]  e0_seq;
    reg  [255:0] seen_text;

    always @(posedge clk)
        if (e0_valid && (e0_type == MSG_LEVEL || e0_type == MSG_GAP))
            seen_text <= (e0_type == MSG_GAP) ? {seen_text, " G"} : {seen_text, " ", 8'd48 + e0_seq[7:0]};

    reg          reg_valid = 1'b0, reg_write = 1'b0, reg_snapshot = 1'b0;
    reg  [15:0]  reg_addr = 16'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    line_arbiter #(.CHANNEL(0)) dut (
        .clk(clk), .rst(rst),
        .a_rx_valid(a_valid), .a_rx_word(a_memory[a_read % 1024]), .a_rx_pop(a_pop), .a_rx_level(a_level),
        .a_rx_flush(1'b0), .a_rx_link(1'b1),
        .b_rx_valid(b_valid), .b_rx_word(b_memory[b_read % 1024]), .b_rx_pop(b_pop), .b_rx_level(b_level),
        .b_rx_flush(1'b0), .b_rx_link(1'b1),
        .e0_msg_valid(e0_valid), .e0_msg_ready(1'b1), .e0_msg_type(e0_type),
        .e0_msg_slot(), .e0_msg_side(), .e0_msg_snapshot(), .e0_msg_price(), .e0_msg_qty(),
        .e0_msg_seq(e0_seq), .e0_msg_time(), .e0_msg_instr(),
        .e1_msg_valid(), .e1_msg_ready(1'b1), .e1_msg_type(),
        .e1_msg_slot(), .e1_msg_side(), .e1_msg_snapshot(), .e1_msg_price(), .e1_msg_qty(),
        .e1_msg_seq(), .e1_msg_time(), .e1_msg_instr(),
        .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_snapshot(reg_snapshot)
    );

    task automatic wait_until(input integer at);
        while (cycle < at) @(posedge clk);
    endtask

    task register_access(input write, input [15:0] address, input [31:0] data, output [31:0] value);
        begin
            @(negedge clk);
            reg_valid = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            @(negedge clk);
            reg_valid = 1'b0;
            while (!reg_ack) @(negedge clk);
            value = reg_rdata;
            @(negedge clk);
        end
    endtask

    task read_counter(input [15:0] address, output [31:0] value);
        begin
            @(negedge clk);
            reg_snapshot = 1'b1;
            @(negedge clk);
            reg_snapshot = 1'b0;
            repeat (24) @(posedge clk);
            register_access(1'b0, address, 32'd0, value);
        end
    endtask

    // Commit a one-message packet so that it is visible from cycle at.
    task automatic send_at(input integer at, input line, input [15:0] session, input [63:0] seq);
        reg [127:0] header, message;
        begin
            wait_until(at - 1);
            @(negedge clk);
            header = {8'd0, 8'd1, session, 32'd0, seq};
            message = {8'd1, 8'd0, 16'd7, 32'd100, seq[31:0], 32'd0};
            if (line) begin
                b_memory[b_write % 1024] = {16'd32, 112'd0};
                b_memory[(b_write + 1) % 1024] = header;
                b_memory[(b_write + 2) % 1024] = message;
                b_write = b_write + 3;
            end else begin
                a_memory[a_write % 1024] = {16'd32, 112'd0};
                a_memory[(a_write + 1) % 1024] = header;
                a_memory[(a_write + 2) % 1024] = message;
                a_write = a_write + 3;
            end
        end
    endtask

    // One run from reset on session 10. The publisher returns on session 7
    // with seq 1 on line A at cycle base and line B 100 cycles later. Seq 2
    // follows on line B at base + delay, and seq 3 on line A a cycle later,
    // or seq 2 on both lines at base + delay. gap_timeout is 300, so the
    // timer has run out for packets that arrive from base + 303.
    task automatic run(input integer delay, input both, input [255:0] want, input integer want_gaps,
                       input integer want_older);
        reg [31:0] value, gaps_before, gaps, older, old_session;
        integer base;
        begin
            @(negedge clk);
            rst = 1'b1;
            a_read = 0; a_write = 0; b_read = 0; b_write = 0;
            repeat (20) @(posedge clk);
            @(negedge clk);
            rst = 1'b0;
            value = 32'h80;
            while (value[7]) begin
                repeat (100) @(posedge clk);
                register_access(1'b0, REG_STATUS, 32'd0, value);
            end
            register_access(1'b1, MAP_INSTRUMENT_7, 32'h103, value);
            register_access(1'b1, REG_GAP_TIMEOUT, 300, value);
            send_at(cycle + 2, 0, 16'd10, 64'd50);
            repeat (40) @(posedge clk);
            read_counter(REG_GAPS, gaps_before);
            seen_text = 256'd0;

            base = cycle + 10;
            send_at(base, 0, 16'd7, 64'd1);
            send_at(base + 100, 1, 16'd7, 64'd1);
            if (both) begin
                send_at(base + delay, 0, 16'd7, 64'd2);
                b_memory[b_write % 1024] = {16'd32, 112'd0};
                b_memory[(b_write + 1) % 1024] = {8'd0, 8'd1, 16'd7, 32'd0, 64'd2};
                b_memory[(b_write + 2) % 1024] = {8'd1, 8'd0, 16'd7, 32'd100, 32'd2, 32'd0};
                b_write = b_write + 3;
            end else begin
                send_at(base + delay, 1, 16'd7, 64'd2);
                send_at(base + delay + 1, 0, 16'd7, 64'd3);
            end
            repeat (60) @(posedge clk);
            read_counter(REG_GAPS, gaps);
            read_counter(REG_OLDER, older);
            read_counter(REG_OLD_SESSION, old_session);
            $display("%0s at +%0d: messages%0s, gaps +%0d, older drops %0d", both ? "both lines" : "line B then A",
                     delay, seen_text, gaps - gaps_before, older + old_session);
            if (seen_text == want && gaps - gaps_before == want_gaps && older + old_session == want_older) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL: expected messages%0s, gaps +%0d, older drops %0d", want, want_gaps, want_older);
            end
        end
    endtask

    initial begin
        run(301, 1'b0, " G", 1, 4);
        run(302, 1'b0, " G 3", 1, 3);
        run(303, 1'b0, " G G 3", 2, 2);
        run(304, 1'b0, " G G 2 3", 2, 2);
        run(302, 1'b1, " G 2", 1, 3);
        run(303, 1'b1, " G G 2", 2, 2);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
