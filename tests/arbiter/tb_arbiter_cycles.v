// Line arbiter cycle counts

`timescale 1ns / 1ps

module tb_arbiter_cycles;

    // documented figures, each can be overridden to see the check fail
    parameter integer LATENCY      = 7;
    parameter integer GAP_TO_QUEUE = 3;
    parameter integer WAIT_START   = 3;
    parameter integer ACK          = 3;
    parameter integer CLEAR        = 4096;
    parameter integer RUN_CYCLES   = 8732;
    parameter integer BUDGET       = 9;
    parameter integer ENGINE_PACE  = 12;
    parameter integer GAP_TIMEOUT  = 2700;
    parameter integer HIGH_WATER   = 372;

    localparam [15:0] REG_GAP_TIMEOUT = 16'h2000;
    localparam [15:0] REG_HIGH_WATER  = 16'h2001;
    localparam [15:0] REG_STATUS      = 16'h2003;
    localparam [15:0] REG_SKIPPED     = 16'h2013;
    localparam [15:0] MAP_BASE        = 16'h4000;

    localparam [11:0] ID_ENGINE0 = 12'd17;
    localparam [11:0] ID_ENGINE1 = 12'd42;

    localparam [2:0] TYPE_LEVEL = 3'd0;
    localparam [2:0] TYPE_MAP   = 3'd4;
    localparam [2:0] TYPE_GAP   = 3'd5;

    integer passed = 0;
    integer failed = 0;

    // book_clk
    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg     rst = 1'b1;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // receive FIFOs, book side, with every pushed word published at once
    reg  [127:0] a_words [0:16383];
    reg  [127:0] b_words [0:16383];
    integer      a_head = 0, a_tail = 0;
    integer      b_head = 0, b_tail = 0;
    integer      a_pop_cycle [0:16383];
    integer      b_pop_cycle [0:16383];
    reg          a_link = 1'b1, b_link = 1'b1;

    wire         a_rx_valid = a_head < a_tail;
    wire         b_rx_valid = b_head < b_tail;
    wire [127:0] a_rx_word = a_words[a_head];
    wire [127:0] b_rx_word = b_words[b_head];
    wire [9:0]   a_rx_level = (a_tail - a_head > 1023) ? 10'd1023 : a_tail - a_head;
    wire [9:0]   b_rx_level = (b_tail - b_head > 1023) ? 10'd1023 : b_tail - b_head;
    wire         a_rx_pop, b_rx_pop;

    always @(posedge clk) begin
        if (a_rx_pop) begin
            a_pop_cycle[a_head] <= cycle;
            a_head <= a_head + 1;
        end
        if (b_rx_pop) begin
            b_pop_cycle[b_head] <= cycle;
            b_head <= b_head + 1;
        end
    end

    // engines, either always ready or taking one message per ENGINE_PACE cycles
    wire         e0_msg_valid, e1_msg_valid;
    wire [2:0]   e0_msg_type, e1_msg_type;
    wire [63:0]  e0_msg_seq, e1_msg_seq;
    reg          e0_stop = 1'b0, e1_stop = 1'b0;
    reg          e0_paced = 1'b0, e1_paced = 1'b0;
    integer      e0_ready_at = 0, e1_ready_at = 0;

    wire e0_msg_ready = ~e0_stop & (cycle >= e0_ready_at);
    wire e1_msg_ready = ~e1_stop & (cycle >= e1_ready_at);

    // log each message with the cycle it was first offered and taken
    integer      e0_count = 0, e1_count = 0;
    reg          e0_open = 1'b0, e1_open = 1'b0;
    integer      e0_offered = 0, e1_offered = 0;
    integer      e0_offer [0:4095];
    integer      e0_take [0:4095];
    reg  [2:0]   e0_type [0:4095];
    reg  [63:0]  e0_seq [0:4095];
    integer      e1_offer [0:4095];
    integer      e1_take [0:4095];
    reg  [2:0]   e1_type [0:4095];
    reg  [63:0]  e1_seq [0:4095];

    always @(posedge clk) begin
        if (e0_msg_valid & ~e0_open) begin
            e0_open = 1'b1;
            e0_offered = cycle;
        end
        if (e0_msg_valid & e0_msg_ready) begin
            e0_offer[e0_count] = e0_offered;
            e0_take[e0_count] = cycle;
            e0_type[e0_count] = e0_msg_type;
            e0_seq[e0_count] = e0_msg_seq;
            e0_count = e0_count + 1;
            e0_open = 1'b0;
            if (e0_paced)
                e0_ready_at <= cycle + ENGINE_PACE;
        end
    end

    always @(posedge clk) begin
        if (e1_msg_valid & ~e1_open) begin
            e1_open = 1'b1;
            e1_offered = cycle;
        end
        if (e1_msg_valid & e1_msg_ready) begin
            e1_offer[e1_count] = e1_offered;
            e1_take[e1_count] = cycle;
            e1_type[e1_count] = e1_msg_type;
            e1_seq[e1_count] = e1_msg_seq;
            e1_count = e1_count + 1;
            e1_open = 1'b0;
            if (e1_paced)
                e1_ready_at <= cycle + ENGINE_PACE;
        end
    end

    // register port
    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         reg_snapshot = 1'b0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    line_arbiter #(.CHANNEL(0)) dut (
        .clk(clk),
        .rst(rst),
        .a_rx_valid(a_rx_valid),
        .a_rx_word(a_rx_word),
        .a_rx_pop(a_rx_pop),
        .a_rx_level(a_rx_level),
        .a_rx_flush(1'b0),
        .a_rx_link(a_link),
        .b_rx_valid(b_rx_valid),
        .b_rx_word(b_rx_word),
        .b_rx_pop(b_rx_pop),
        .b_rx_level(b_rx_level),
        .b_rx_flush(1'b0),
        .b_rx_link(b_link),
        .e0_msg_valid(e0_msg_valid),
        .e0_msg_ready(e0_msg_ready),
        .e0_msg_type(e0_msg_type),
        .e0_msg_slot(),
        .e0_msg_side(),
        .e0_msg_snapshot(),
        .e0_msg_price(),
        .e0_msg_qty(),
        .e0_msg_seq(e0_msg_seq),
        .e0_msg_time(),
        .e0_msg_instr(),
        .e1_msg_valid(e1_msg_valid),
        .e1_msg_ready(e1_msg_ready),
        .e1_msg_type(e1_msg_type),
        .e1_msg_slot(),
        .e1_msg_side(),
        .e1_msg_snapshot(),
        .e1_msg_price(),
        .e1_msg_qty(),
        .e1_msg_seq(e1_msg_seq),
        .e1_msg_time(),
        .e1_msg_instr(),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_snapshot(reg_snapshot)
    );

    // compare one measured count with its documented figure
    task check;
        input [8*48-1:0] name;
        input integer    measured;
        input integer    expected;
        begin
            if (measured == expected) begin
                passed = passed + 1;
                $display("pass: %0s: %0d cycles", name, measured);
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s: %0d cycles, documented %0d", name, measured, expected);
            end
        end
    endtask

    task check_count;
        input [8*48-1:0] name;
        input integer    measured;
        input integer    expected;
        begin
            if (measured == expected) begin
                passed = passed + 1;
                $display("pass: %0s: %0d", name, measured);
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s: %0d, expected %0d", name, measured, expected);
            end
        end
    endtask

    task check_true;
        input [8*48-1:0] name;
        input            condition;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("pass: %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s", name);
            end
        end
    endtask

    // step to the next cycle, with inputs changed just after the edge
    task next;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task idle;
        input integer cycles;
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                next;
        end
    endtask

    // one register access, acknowledged ACK cycles after reg_valid
    integer ack_worst = 0;
    integer ack_best = 1 << 30;
    integer accesses = 0;

    task access;
        input         write;
        input  [15:0] address;
        input  [31:0] data;
        output [31:0] value;
        integer start;
        begin
            start = cycle;
            reg_valid = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            next;
            reg_valid = 1'b0;
            while (!reg_ack && cycle < start + 64)
                next;
            value = reg_rdata;
            accesses = accesses + 1;
            if (cycle - start > ack_worst)
                ack_worst = cycle - start;
            if (cycle - start < ack_best)
                ack_best = cycle - start;
        end
    endtask

    reg [31:0] scratch;

    // push a packet whose messages all go to one feed ID
    task push_packet;
        input         line_b;
        input  [15:0] session;
        input  [63:0] seq;
        input  [7:0]  count;
        input  [11:0] feed_id;
        reg [127:0] word;
        integer i;
        begin
            word = 128'd0;
            word[127:112] = 16'd16 + 16 * count;
            word[111:80] = cycle;
            if (line_b) begin b_words[b_tail] = word; b_tail = b_tail + 1; end
            else        begin a_words[a_tail] = word; a_tail = a_tail + 1; end

            word = 128'd0;
            word[127:120] = 8'd0;
            word[119:112] = count;
            word[111:96] = session;
            word[63:0] = seq;
            if (line_b) begin b_words[b_tail] = word; b_tail = b_tail + 1; end
            else        begin a_words[a_tail] = word; a_tail = a_tail + 1; end

            for (i = 0; i < count; i = i + 1) begin
                word = 128'd0;
                word[127:120] = 8'd1;
                word[107:96] = feed_id;
                word[95:64] = seq + i;
                word[63:32] = 32'd100 + i;
                if (line_b) begin b_words[b_tail] = word; b_tail = b_tail + 1; end
                else        begin a_words[a_tail] = word; a_tail = a_tail + 1; end
            end
        end
    endtask

    // run until both FIFOs are read and both queues stay empty
    task drain;
        input integer limit;
        integer start, quiet;
        begin
            start = cycle;
            quiet = 0;
            while (quiet < 8 && cycle < start + limit) begin
                if (a_rx_valid || b_rx_valid || e0_msg_valid || e1_msg_valid)
                    quiet = 0;
                else
                    quiet = quiet + 1;
                next;
            end
        end
    endtask

    // first message of a type offered to an engine at or after a log index
    function integer offered_at;
        input         engine1;
        input integer from;
        input [2:0]   kind;
        integer i;
        begin
            offered_at = -1;
            if (engine1) begin
                for (i = e1_count - 1; i >= from; i = i - 1)
                    if (e1_type[i] == kind) offered_at = e1_offer[i];
            end else begin
                for (i = e0_count - 1; i >= from; i = i - 1)
                    if (e0_type[i] == kind) offered_at = e0_offer[i];
            end
        end
    endfunction

    // longest run of pops in consecutive cycles over words first to last
    function integer pops_in_a_row;
        input         line_b;
        input integer first;
        input integer last;
        integer i, run, best;
        begin
            run = 1;
            best = 1;
            for (i = first + 1; i <= last; i = i + 1) begin
                if ((line_b ? b_pop_cycle[i] - b_pop_cycle[i - 1] : a_pop_cycle[i] - a_pop_cycle[i - 1]) == 1)
                    run = run + 1;
                else
                    run = 1;
                if (run > best)
                    best = run;
            end
            pops_in_a_row = best;
        end
    endfunction

    integer released, last_set, first_clear;
    integer commit, index0, index1, first, k;
    integer expect;
    integer a_first_word, b_first_word;

    // reset the arbiter, time the map clear and map the two test IDs
    task start;
        begin
            rst = 1'b1;
            e0_stop = 1'b0;
            e1_stop = 1'b0;
            e0_paced = 1'b0;
            e1_paced = 1'b0;
            a_link = 1'b1;
            b_link = 1'b1;
            a_tail = a_head;
            b_tail = b_head;
            e0_ready_at = 0;
            e1_ready_at = 0;
            idle(8);
            rst = 1'b0;
            released = cycle;

            last_set = -1;
            first_clear = -1;
            while (first_clear < 0 && cycle < released + 2 * CLEAR) begin
                access(1'b0, REG_STATUS, 32'd0, scratch);
                if (scratch[7])
                    last_set = cycle - ACK;
                else
                    first_clear = cycle - ACK;
            end

            access(1'b1, MAP_BASE + ID_ENGINE0, {23'd0, 1'b1, 1'b0, 7'd3}, scratch);
            access(1'b1, MAP_BASE + ID_ENGINE1, {23'd0, 1'b1, 1'b1, 7'd5}, scratch);
            drain(200);
        end
    endtask

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("arbiter_cycles.vcd");
            $dumpvars(0, tb_arbiter_cycles);
        end

        // map clear after reset
        $display("case: map clear after reset");
        start;
        // The status is sampled somewhere inside the access, so the clear is
        // timed to within the ACK - 1 cycles after each request.
        check_true("map clear ends in the window of the polls",
                   last_set >= 0 && first_clear >= 0 && last_set - released < CLEAR &&
                   CLEAR <= first_clear - released + ACK - 1);
        $display("      map_clearing read set at %0d and clear at %0d cycles after reset",
                 last_set - released, first_clear - released);

        // start-up packet, adopted with a gap
        $display("case: start-up packet on line A");
        index0 = e0_count;
        index1 = e1_count;
        commit = cycle;
        push_packet(1'b0, 16'd7, 64'd1000, 8'd4, ID_ENGINE0);
        drain(500);
        check("start-up gap to engine 0", offered_at(1'b0, index0, TYPE_GAP) - commit, WAIT_START + GAP_TO_QUEUE);
        check("start-up gap to engine 1", offered_at(1'b1, index1, TYPE_GAP) - commit, WAIT_START + GAP_TO_QUEUE);
        check("start-up first message", offered_at(1'b0, index0, TYPE_LEVEL) - commit, LATENCY);
        expect = 1004;

        // usable packet on an idle line, each line and each engine
        $display("case: usable packet, line A to engine 0");
        index0 = e0_count;
        commit = cycle;
        push_packet(1'b0, 16'd7, expect, 8'd1, ID_ENGINE0);
        drain(500);
        check("latency, line A to engine 0", offered_at(1'b0, index0, TYPE_LEVEL) - commit, LATENCY);
        check_true("latency within the specification's arbiter step",
                   offered_at(1'b0, index0, TYPE_LEVEL) - commit <= BUDGET);
        expect = expect + 1;

        $display("case: usable packet, line B to engine 1");
        index1 = e1_count;
        commit = cycle;
        push_packet(1'b1, 16'd7, expect, 8'd1, ID_ENGINE1);
        drain(500);
        check("latency, line B to engine 1", offered_at(1'b1, index1, TYPE_LEVEL) - commit, LATENCY);
        expect = expect + 1;

        // every skipped message adds a cycle
        $display("case: skipped messages");
        for (k = 1; k <= 90; k = k + 89) begin
            index0 = e0_count;
            commit = cycle;
            push_packet(1'b0, 16'd7, expect - k, k + 1, ID_ENGINE0);
            drain(500);
            check(k == 1 ? "latency with 1 message skipped" : "latency with 90 messages skipped",
                  offered_at(1'b0, index0, TYPE_LEVEL) - commit, LATENCY + k);
            expect = expect + 1;
        end
        index0 = e0_count;
        commit = cycle;
        push_packet(1'b1, 16'd7, expect - 10, 8'd12, ID_ENGINE0);
        drain(500);
        check("latency with 10 skipped on line B", offered_at(1'b0, index0, TYPE_LEVEL) - commit, LATENCY + 10);
        expect = expect + 2;

        // a descriptor of length zero has no header word to take
        $display("case: zero-length descriptor ahead of a usable packet");
        index0 = e0_count;
        commit = cycle;
        a_words[a_tail] = {16'd0, 32'd0, 80'd0};
        a_tail = a_tail + 1;
        push_packet(1'b0, 16'd7, expect, 8'd1, ID_ENGINE0);
        drain(500);
        check_count("messages behind a zero-length descriptor", e0_count - index0, 1);
        check_true("packet behind a zero-length descriptor applied",
                   e0_count > index0 && e0_type[index0] == TYPE_LEVEL && e0_seq[index0] == expect);
        $display("      first message %0d cycles after the zero-length descriptor",
                 offered_at(1'b0, index0, TYPE_LEVEL) - commit);
        expect = expect + 1;

        // one word read and one message decoded per cycle
        $display("case: full packet, one word per cycle");
        index0 = e0_count;
        a_first_word = a_tail + 2;
        push_packet(1'b0, 16'd7, expect, 8'd91, ID_ENGINE0);
        drain(1000);
        check("message words read in a row", pops_in_a_row(1'b0, a_first_word, a_first_word + 90), 91);
        check("messages queued in a row", e0_take[index0 + 90] - e0_take[index0] + 1, 91);
        expect = expect + 91;

        // a duplicate is discarded at one word per cycle
        $display("case: duplicate discarded");
        b_first_word = b_tail + 2;
        push_packet(1'b1, 16'd7, expect - 91, 8'd91, ID_ENGINE0);
        drain(1000);
        check("duplicate words discarded in a row", pops_in_a_row(1'b1, b_first_word, b_first_word + 90), 91);

        // a discard beside a line held by a full queue
        $display("case: discard beside a held line");
        e0_stop = 1'b1;
        index0 = e0_count;
        a_first_word = a_tail + 2;
        push_packet(1'b0, 16'd7, expect, 8'd91, ID_ENGINE0);
        idle(40);
        b_first_word = b_tail + 2;
        push_packet(1'b1, 16'd7, expect - 91, 8'd91, ID_ENGINE0);
        idle(200);
        check("discard beside a held line, words in a row", pops_in_a_row(1'b1, b_first_word, b_first_word + 90), 91);
        check_true("line A held during the discard", a_head < a_first_word + 91 &&
                   (a_head == a_first_word || a_pop_cycle[a_head - 1] < b_pop_cycle[b_first_word]));
        e0_stop = 1'b0;
        drain(1000);
        expect = expect + 91;

        // 728 messages to an engine that paces itself
        $display("case: 728 messages to a paced engine, both lines");
        e0_paced = 1'b1;
        index0 = e0_count;
        commit = cycle;
        first = expect;
        for (k = 0; k < 8; k = k + 1) begin
            push_packet(1'b0, 16'd7, first + 91 * k, 8'd91, ID_ENGINE0);
            push_packet(1'b1, 16'd7, first + 91 * k, 8'd91, ID_ENGINE0);
        end
        drain(20000);
        check_count("messages taken", e0_count - index0, 728);
        check("728-message run, first word to last take", e0_take[index0 + 727] - commit + 1, RUN_CYCLES);
        check("paced takes in a row", e0_take[index0 + 727] - e0_take[index0], 727 * ENGINE_PACE);
        e0_paced = 1'b0;
        expect = expect + 728;

        // gap timer
        $display("case: packet ahead, gap by the timer");
        index0 = e0_count;
        index1 = e1_count;
        commit = cycle;
        push_packet(1'b0, 16'd7, expect + 5, 8'd1, ID_ENGINE0);
        drain(4000);
        check("timer gap to engine 0", offered_at(1'b0, index0, TYPE_GAP) - commit, WAIT_START + GAP_TIMEOUT + GAP_TO_QUEUE);
        check("timer gap to engine 1", offered_at(1'b1, index1, TYPE_GAP) - commit, WAIT_START + GAP_TIMEOUT + GAP_TO_QUEUE);
        expect = expect + 6;

        access(1'b1, REG_GAP_TIMEOUT, 32'd300, scratch);
        drain(100);
        index0 = e0_count;
        commit = cycle;
        push_packet(1'b1, 16'd7, expect + 3, 8'd1, ID_ENGINE1);
        drain(4000);
        check("timer gap at 300 cycles, line B", offered_at(1'b0, index0, TYPE_GAP) - commit, WAIT_START + 300 + GAP_TO_QUEUE);
        expect = expect + 4;

        // high-water gap
        $display("case: packet ahead, gap at the high-water mark");
        index0 = e0_count;
        push_packet(1'b0, 16'd7, expect + 2, 8'd1, ID_ENGINE0);
        idle(20);
        for (k = 0; k < 4; k = k + 1)
            push_packet(1'b0, 16'd7, expect + 3 + 91 * k, 8'd91, ID_ENGINE0);
        commit = cycle;
        check_true("level above high_water", a_tail - a_head > HIGH_WATER);
        drain(4000);
        check("high-water gap to engine 0", offered_at(1'b0, index0, TYPE_GAP) - commit, 1 + GAP_TO_QUEUE);
        expect = expect + 3 + 364;

        // one line up
        $display("case: packet ahead with line B down");
        b_link = 1'b0;
        idle(4);
        index0 = e0_count;
        commit = cycle;
        push_packet(1'b0, 16'd7, expect + 4, 8'd1, ID_ENGINE0);
        drain(4000);
        check("gap with one line up", offered_at(1'b0, index0, TYPE_GAP) - commit, WAIT_START + GAP_TO_QUEUE);
        b_link = 1'b1;
        expect = expect + 5;

        // register acknowledge, also just after a snapshot
        $display("case: register acknowledge");
        reg_snapshot = 1'b1;
        next;
        reg_snapshot = 1'b0;
        access(1'b0, REG_SKIPPED, 32'd0, scratch);
        check("counter read after a snapshot", ack_worst, ACK);
        $display("      skipped reads %0d", scratch);
        access(1'b0, REG_HIGH_WATER, 32'd0, scratch);
        check("fastest of every access", ack_best, ACK);
        check("slowest of every access", ack_worst, ACK);
        $display("      %0d accesses", accesses);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // stop a run that hangs
    initial begin
        #20_000_000;
        $display("timeout at cycle %0d", cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
