// Book engine successor scan, four-state

`timescale 1ns / 1ps

module tb_successor;

    localparam LEVELS = 6;
    localparam [2:0] TYPE_LEVEL = 3'd0;
    localparam [2:0] TYPE_BASE  = 3'd3;
    localparam [31:0] BASE = 32'd1000;

    integer passed = 0;
    integer failed = 0;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg         rst = 1'b1;
    reg         msg_valid = 1'b0;
    reg  [2:0]  msg_type = 3'd0;
    reg  [6:0]  msg_slot = 7'd0;
    reg         msg_side = 1'b0;
    reg  [31:0] msg_price = 32'd0;
    reg  [31:0] msg_qty = 32'd0;
    reg  [63:0] msg_seq = 64'd0;
    reg         rd_req = 1'b0;
    reg  [6:0]  rd_slot = 7'd0;

    wire                   ready, msg_ready, rd_grant, rd_valid;
    wire [127:0]           rd_data;

    book_engine #(.LEVELS(LEVELS)) dut (
        .clk(clk),
        .rst(rst),
        .ready(ready),
        .msg_valid(msg_valid),
        .msg_ready(msg_ready),
        .msg_type(msg_type),
        .msg_slot(msg_slot),
        .msg_side(msg_side),
        .msg_snapshot(1'b0),
        .msg_price(msg_price),
        .msg_qty(msg_qty),
        .msg_seq(msg_seq),
        .msg_time(32'd0),
        .msg_instr(13'd0),
        .changed_valid(),
        .changed_slot(),
        .changed_all(),
        .rd_req(rd_req),
        .rd_slot(rd_slot),
        .rd_grant(rd_grant),
        .rd_valid(rd_valid),
        .rd_data(rd_data),
        .stat_messages(),
        .stat_out_of_window(),
        .stat_insert_fail(),
        .stat_missing_delete(),
        .stat_displacements(),
        .stat_stash_peak(),
        .stat_epoch_waits(),
        .stat_max_cycles()
    );

    // offer one message and wait for its take
    task send;
        input [2:0]  kind;
        input        side;
        input [31:0] price;
        input [31:0] qty;
        integer waited;
        begin
            @(negedge clk);
            msg_valid = 1'b1;
            msg_type = kind;
            msg_slot = 7'd9;
            msg_side = side;
            msg_price = price;
            msg_qty = qty;
            msg_seq = msg_seq + 64'd1;
            waited = 0;
            #1;
            while (msg_ready !== 1'b1 && waited < 1000) begin
                @(negedge clk);
                #1;
                waited = waited + 1;
            end
            if (msg_ready !== 1'b1) begin
                failed = failed + 1;
                $display("FAIL: message of type %0d not taken", kind);
            end

            // drop the offer after the taking edge
            @(negedge clk);
            msg_valid = 1'b0;
        end
    endtask

    // read slot 9 and compare one side's levels with the expected prices
    reg [32*LEVELS-1:0] price_seen, qty_seen;

    // levels of the record in beat order, bids then asks
    reg [32*2*LEVELS-1:0] beat_prices, beat_quantities;

    // Sample the read port at the falling edge, where every register has settled. A
    // sample taken at the rising edge can see a register before or after its update.
    task read_record;
        input side;
        integer waited;
        integer beat_index;
        begin
            repeat (20) @(negedge clk);
            rd_req = 1'b1;
            rd_slot = 7'd9;
            waited = 0;

            // rd_grant follows rd_req in the same cycle, so let it settle first
            #1;
            while (rd_grant !== 1'b1 && waited < 1000) begin
                @(negedge clk);
                #1;
                waited = waited + 1;
            end
            if (rd_grant !== 1'b1) begin
                failed = failed + 1;
                $display("FAIL: read of slot 9 not granted");
            end

            // drop the request after the granting edge
            @(negedge clk);
            rd_req = 1'b0;
            while (rd_valid !== 1'b1 && waited < 1000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (rd_valid !== 1'b1) begin
                failed = failed + 1;
                $display("FAIL: no record beat for slot 9");
            end else if (rd_data[63:0] !== msg_seq) begin
                failed = failed + 1;
                $display("FAIL: first beat of slot 9 carries seq %h, the last message had %h", rd_data[63:0], msg_seq);
            end

            // take the level beats, two levels each
            for (beat_index = 1; beat_index <= LEVELS; beat_index = beat_index + 1) begin
                @(negedge clk);
                if (rd_valid !== 1'b1) begin
                    failed = failed + 1;
                    $display("FAIL: beat %0d of slot 9 missing", beat_index);
                end
                beat_prices[32*(2*beat_index-2) +: 32]     = rd_data[127:96];
                beat_quantities[32*(2*beat_index-2) +: 32] = rd_data[95:64];
                beat_prices[32*(2*beat_index-1) +: 32]     = rd_data[63:32];
                beat_quantities[32*(2*beat_index-1) +: 32] = rd_data[31:0];
            end
            @(negedge clk);
            if (rd_valid !== 1'b0) begin
                failed = failed + 1;
                $display("FAIL: rd_valid still high after %0d beats", LEVELS + 1);
            end
            price_seen = beat_prices[32*LEVELS*side +: 32*LEVELS];
            qty_seen = beat_quantities[32*LEVELS*side +: 32*LEVELS];
        end
    endtask

    task expect_levels;
        input [8*48-1:0]    name;
        input [32*LEVELS-1:0] prices;
        input [32*LEVELS-1:0] quantities;
        begin
            if (price_seen === prices && qty_seen === quantities) begin
                passed = passed + 1;
                $display("pass: %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s", name);
                $display("      prices     %h", price_seen);
                $display("      expected   %h", prices);
                $display("      quantities %h", qty_seen);
                $display("      expected   %h", quantities);
            end
        end
    endtask

    integer i;
    reg [32*LEVELS-1:0] prices, quantities;

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        wait (ready === 1'b1);
        $display("engine ready");

        // seven bids in one bitmap word, the best six cached
        $display("case: best bid deleted with a seventh level below the cache");
        send(TYPE_BASE, 1'b0, BASE, 32'd0);
        for (i = 10; i <= 16; i = i + 1)
            send(TYPE_LEVEL, 1'b0, BASE + i, 32'd100 + i);
        read_record(1'b0);
        for (i = 0; i < LEVELS; i = i + 1) begin
            prices[32*i +: 32] = BASE + 16 - i;
            quantities[32*i +: 32] = 32'd116 - i;
        end
        expect_levels("six best bids before the delete", prices, quantities);

        send(TYPE_LEVEL, 1'b0, BASE + 16, 32'd0);
        read_record(1'b0);
        for (i = 0; i < LEVELS; i = i + 1) begin
            prices[32*i +: 32] = BASE + 15 - i;
            quantities[32*i +: 32] = 32'd115 - i;
        end
        expect_levels("successor of the tail taken into the cache", prices, quantities);

        // the same on the ask side, where the word is scanned reversed
        $display("case: best ask deleted with a seventh level above the cache");
        for (i = 70; i <= 76; i = i + 1)
            send(TYPE_LEVEL, 1'b1, BASE + i, 32'd200 + i);
        send(TYPE_LEVEL, 1'b1, BASE + 70, 32'd0);
        read_record(1'b1);
        for (i = 0; i < LEVELS; i = i + 1) begin
            prices[32*i +: 32] = BASE + 71 + i;
            quantities[32*i +: 32] = 32'd271 + i;
        end
        expect_levels("successor of the ask tail", prices, quantities);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
