// Builder latency of the card

`timescale 1ps / 10fs

module tb_builder_latency;

    parameter LEVELS = 6;

    // Budget from the take of the reporting message to the commit, 39 cycles
    // at six levels and one less at five. A plusarg can lower it to see the
    // check fail.
    integer budget = 33 + LEVELS;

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

    card #(.LEVELS(LEVELS)) dut (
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

    // book cycle count, sampled in the middle of each cycle
    integer cycle = 0;
    always @(posedge book_clk) cycle <= cycle + 1;

    // Message drivers on engines 0 and 1, behind the skid buffers. Each
    // script entry is a level set on a slot, offered `gap` + 1 cycles after
    // the take of the entry before it (0 offers it at once).
    localparam SCRIPT = 16;

    reg  [1:0]   drive_valid = 2'b00;
    reg  [13:0]  drive_slot = 14'd0;
    reg  [63:0]  drive_price = 64'd0;
    reg  [63:0]  drive_qty = 64'd0;
    reg  [127:0] drive_seq = 128'd0;

    reg  [6:0]  script_slot [0:1][0:SCRIPT-1];
    integer     script_gap [0:1][0:SCRIPT-1];
    integer     script_length [0:1];
    integer     script_index [0:1];
    integer     offer_at [0:1];
    integer     take_cycle [0:1][0:SCRIPT-1];

    wire [1:0] engine_ready_now = {dut.engine1.msg_ready, dut.engine0.msg_ready};

    initial begin
        script_length[0] = 0;
        script_length[1] = 0;
        script_index[0] = 0;
        script_index[1] = 0;
    end

    // nets for the forced inputs, since a forced expression is evaluated only once
    wire        force_engine0_msg_valid = drive_valid[0];
    wire [6:0]  force_engine0_msg_slot = drive_slot[6:0];
    wire [31:0] force_engine0_msg_price = drive_price[31:0];
    wire [31:0] force_engine0_msg_qty = drive_qty[31:0];
    wire [63:0] force_engine0_msg_seq = drive_seq[63:0];
    wire        force_engine1_msg_valid = drive_valid[1];
    wire [6:0]  force_engine1_msg_slot = drive_slot[13:7];
    wire [31:0] force_engine1_msg_price = drive_price[63:32];
    wire [31:0] force_engine1_msg_qty = drive_qty[63:32];
    wire [63:0] force_engine1_msg_seq = drive_seq[127:64];

    // override the engines' message inputs
    initial begin
        force dut.engine0.msg_valid = force_engine0_msg_valid;
        force dut.engine0.msg_type     = 3'd0;
        force dut.engine0.msg_slot = force_engine0_msg_slot;
        force dut.engine0.msg_side     = 1'b0;
        force dut.engine0.msg_snapshot = 1'b0;
        force dut.engine0.msg_price = force_engine0_msg_price;
        force dut.engine0.msg_qty = force_engine0_msg_qty;
        force dut.engine0.msg_seq = force_engine0_msg_seq;
        force dut.engine0.msg_time     = 32'd100;
        force dut.engine0.msg_instr    = 13'd0;
        force dut.engine1.msg_valid = force_engine1_msg_valid;
        force dut.engine1.msg_type     = 3'd0;
        force dut.engine1.msg_slot = force_engine1_msg_slot;
        force dut.engine1.msg_side     = 1'b0;
        force dut.engine1.msg_snapshot = 1'b0;
        force dut.engine1.msg_price = force_engine1_msg_price;
        force dut.engine1.msg_qty = force_engine1_msg_qty;
        force dut.engine1.msg_seq = force_engine1_msg_seq;
        force dut.engine1.msg_time     = 32'd100;
        force dut.engine1.msg_instr    = 13'd0;
    end

    // Note each take at the rising edge, where the offer and msg_ready of
    // the ending cycle are still in place
    reg [1:0] taken = 2'b00;
    always @(posedge book_clk) begin
        if (drive_valid[0] && engine_ready_now[0]) begin
            take_cycle[0][script_index[0]] = cycle;
            taken[0] = 1'b1;
        end
        if (drive_valid[1] && engine_ready_now[1]) begin
            take_cycle[1][script_index[1]] = cycle;
            taken[1] = 1'b1;
        end
    end

    // Advance the scripts and offer at the falling edge, so every input is
    // steady at the next rising edge
    integer e;
    always @(negedge book_clk) begin
        for (e = 0; e < 2; e = e + 1) begin
            if (taken[e]) begin
                taken[e] = 1'b0;
                drive_valid[e] = 1'b0;
                script_index[e] = script_index[e] + 1;
                if (script_index[e] < script_length[e])
                    offer_at[e] = take_cycle[e][script_index[e] - 1] + 1 + script_gap[e][script_index[e]];
            end
            if (!drive_valid[e] && script_index[e] < script_length[e] && cycle >= offer_at[e]) begin
                drive_valid[e] = 1'b1;
                drive_slot[7*e +: 7]    = script_slot[e][script_index[e]];
                drive_price[32*e +: 32] = 32'd200 + {25'd0, script_slot[e][script_index[e]]};
                drive_qty[32*e +: 32]   = drive_qty[32*e +: 32] + 32'd1;
                drive_seq[64*e +: 64]   = drive_seq[64*e +: 64] + 64'd1;
            end
        end
    end

    integer passed = 0;
    integer failed = 0;

    // Builder register port, driven directly for the mask writes
    reg         reg_valid = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;

    wire        force_builder_reg_valid = reg_valid;
    wire [15:0] force_builder_reg_addr = reg_addr;
    wire [31:0] force_builder_reg_wdata = reg_wdata;

    initial begin
        force dut.builder.reg_valid = force_builder_reg_valid;
        force dut.builder.reg_write    = 1'b1;
        force dut.builder.reg_addr = force_builder_reg_addr;
        force dut.builder.reg_wdata = force_builder_reg_wdata;
        force dut.builder.reg_snapshot = 1'b0;
    end

    task mask_write;
        input [15:0] address;
        input [31:0] data;
        integer waited;
        begin
            @(negedge book_clk);
            reg_addr  = address;
            reg_wdata = data;
            reg_valid = 1'b1;
            @(negedge book_clk);
            reg_valid = 1'b0;
            waited = 0;
            while (dut.builder.reg_ack !== 1'b1 && waited < 100) begin
                @(negedge book_clk);
                waited = waited + 1;
            end
            if (waited >= 100) begin
                $display("FAIL: mask write 0x%04x not acknowledged", address);
                failed = failed + 1;
            end
        end
    endtask

    // Steps of one port's record: the change report of its slot, the read
    // request, the engine's grant, the first beat at the builder and the commit
    integer watch_engine;
    integer watch_slot;
    integer watch_port;
    integer watch_from;
    integer seen_changed;
    integer seen_request;
    integer seen_grant;
    integer seen_beat;
    integer seen_commit;
    reg     watching = 1'b0;
    reg     requested = 1'b0;

    always @(negedge book_clk) begin
        if (watching) begin
            if (seen_changed < 0 && dut.engine_changed_valid[watch_engine]
                && dut.engine_changed_slot[7*watch_engine +: 7] == watch_slot[6:0])
                seen_changed = cycle;
            if (seen_changed >= 0 && seen_request < 0 && dut.rd_req[watch_engine]
                && dut.rd_slot[7*watch_engine +: 7] == watch_slot[6:0]) begin
                seen_request = cycle;
                requested = 1'b1;
            end
            if (requested && seen_grant < 0 && dut.engine_rd_grant[watch_engine])
                seen_grant = cycle;
            if (seen_grant >= 0 && seen_beat < 0 && dut.rd_valid[watch_engine])
                seen_beat = cycle;
            if (seen_changed >= 0 && seen_commit < 0 && dut.out_commit[watch_port])
                seen_commit = cycle;
        end
    end

    // Run one case and judge the watched port's commit against the budget
    task run_case;
        input [8*64-1:0] name;
        input integer    engine;
        input integer    slot;
        input integer    port;
        input integer    entry;
        integer waited;
        integer take;
        integer latency;
        begin
            watch_engine = engine;
            watch_slot   = slot;
            watch_port   = port;
            seen_changed = -1;
            seen_request = -1;
            seen_grant   = -1;
            seen_beat    = -1;
            seen_commit  = -1;
            requested    = 1'b0;
            watching     = 1'b1;

            @(negedge book_clk);
            offer_at[0] = cycle;
            offer_at[1] = cycle;
            script_index[0] = 0;
            script_index[1] = 0;

            waited = 0;
            while ((seen_commit < 0 || script_index[0] < script_length[0] || script_index[1] < script_length[1])
                   && waited < 2000) begin
                @(negedge book_clk);
                waited = waited + 1;
            end
            watching = 1'b0;

            take = take_cycle[engine][entry];
            latency = seen_commit - take;
            if (seen_commit < 0) begin
                $display("FAIL: %0s: no commit on port %0d", name, port);
                failed = failed + 1;
            end else begin
                $display("%0s: take 0, changed_valid %0d, rd_req %0d, grant at the engine %0d, first beat at the builder %0d, commit %0d",
                         name, seen_changed - take, seen_request - take, seen_grant - take, seen_beat - take, latency);
                if (latency <= budget) begin
                    $display("pass: %0s, %0d cycles from the take, budget %0d", name, latency, budget);
                    passed = passed + 1;
                end else begin
                    $display("FAIL: %0s, %0d cycles from the take, budget %0d", name, latency, budget);
                    failed = failed + 1;
                end
            end

            // let both ports send and the builder settle
            repeat (800) @(negedge book_clk);
            script_length[0] = 0;
            script_length[1] = 0;
        end
    endtask

    task script;
        input integer engine;
        input integer index;
        input integer slot;
        input integer gap;
        begin
            script_slot[engine][index] = slot[6:0];
            script_gap[engine][index]  = gap;
            if (script_length[engine] < index + 1)
                script_length[engine] = index + 1;
        end
    endtask

    // fill engine 0's script from an index on with back-to-back messages on slot 5
    task busy_tail;
        input integer engine;
        input integer from;
        integer k;
        begin
            for (k = from; k < from + 6; k = k + 1)
                script(engine, k, 5, 0);
        end
    endtask

    integer gap;
    integer worst;
    integer worst_gap;
    reg [8*64-1:0] label;

    initial begin
        if ($value$plusargs("budget=%d", budget))
            $display("builder latency: budget set to %0d cycles", budget);
        $display("builder latency: LEVELS=%0d, budget %0d book cycles from the take to the commit", LEVELS, budget);

        #200000 board_reset = 1'b0;
        wait (dut.engine_ready === 4'hF);
        repeat (200) @(negedge book_clk);

        // Port 0 subscribes slot 0 of engine 0, port 1 slot 1 of engine 0 and
        // slot 0 of engine 1
        mask_write(16'h7000, 32'h0000_0001);
        mask_write(16'h7100, 32'h0000_0002);
        mask_write(16'h7104, 32'h0000_0001);
        repeat (3000) @(negedge book_clk);
        $display("builder latency: masks written, engines ready at cycle %0d", cycle);

        script(0, 0, 0, 0);
        run_case("idle engine", 0, 0, 0, 0);

        script(0, 0, 0, 0);
        busy_tail(0, 1);
        run_case("back to back", 0, 0, 0, 0);

        for (gap = 12; gap <= 15; gap = gap + 1) begin
            script(0, 0, 0, 0);
            script(0, 1, 5, gap);
            busy_tail(0, 2);
            $sformat(label, "next message taken in cycle %0d", gap);
            run_case(label, 0, 0, 0, 0);
        end

        script(0, 0, 0, 0);
        script(0, 1, 1, 0);
        busy_tail(0, 2);
        run_case("same engine read first", 0, 1, 1, 1);

        script(0, 0, 0, 0);
        script(1, 0, 0, 0);
        run_case("other engine read first", 1, 0, 1, 0);

        script(0, 0, 0, 0);
        script(1, 0, 0, 0);
        busy_tail(1, 1);
        run_case("other engine read first, back to back", 1, 0, 1, 0);

        // the other engine takes its next message in cycle 12 to 24
        for (gap = 12; gap <= 24; gap = gap + 1) begin
            script(0, 0, 0, 0);
            script(1, 0, 0, 0);
            script(1, 1, 5, gap);
            busy_tail(1, 2);
            $sformat(label, "other engine read first, next in cycle %0d", gap);
            run_case(label, 1, 0, 1, 0);
        end

        // the other engine takes its next message for the same slot in cycle 12 to 24
        for (gap = 12; gap <= 24; gap = gap + 1) begin
            script(0, 0, 0, 0);
            script(1, 0, 0, 0);
            script(1, 1, 0, gap);
            busy_tail(1, 2);
            $sformat(label, "other engine read first, same slot again in cycle %0d", gap);
            run_case(label, 1, 0, 1, 0);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
