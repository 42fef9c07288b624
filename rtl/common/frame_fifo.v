// Dual-clock frame FIFO

module frame_fifo #(
    parameter ADDR_BITS = 9,
    parameter WIDTH = 128,
    parameter DESCRIPTOR = 1
) (
    input  wire                 wr_clk,
    input  wire                 wr_reset,
    input  wire                 wr_write,
    input  wire [WIDTH/8-1:0]   wr_lanes,
    input  wire                 wr_advance,
    input  wire [WIDTH-1:0]     wr_data,
    input  wire                 wr_commit,
    input  wire                 wr_abort,
    output reg  [ADDR_BITS:0]   wr_free,
    output wire                 wr_hold,
    output wire                 wr_flush,
    output wire                 wr_clear,
    input  wire                 wr_cleared,

    input  wire                 rd_clk,
    input  wire                 rd_reset,
    output wire                 rd_valid,
    output reg  [WIDTH-1:0]     rd_data,
    input  wire                 rd_pop,
    output wire [ADDR_BITS:0]   rd_level,
    output wire                 rd_hold,
    output wire                 rd_flush,
    output wire                 rd_holding,
    output wire                 rd_clear,
    input  wire                 rd_cleared
);

    localparam DEPTH = 1 << ADDR_BITS;
    localparam [ADDR_BITS:0] DEPTH_COUNT = DEPTH;
    localparam [ADDR_BITS:0] RESERVE = (DESCRIPTOR != 0) ? 1 : 0;

    function [ADDR_BITS:0] to_gray;
        input [ADDR_BITS:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_BITS:0] from_gray;
        input [ADDR_BITS:0] value;
        integer shift;
        begin
            from_gray = value;
            for (shift = 1; shift <= ADDR_BITS; shift = shift * 2)
                from_gray = from_gray ^ (from_gray >> shift);
        end
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // Reset handshakes. Each side raises a request on its own reset and
    // drops it only after the other side has answered, so a short reset is
    // never lost to a slow or stopped clock. A request rises only once the
    // answer to the last one has fallen, and a reset that comes in between
    // waits as pending, so an answer is never taken from an earlier request.
    // Each side holds until both handshakes are back to idle.
    reg  wr_request;
    reg  rd_request;
    reg  wr_answer;
    reg  rd_answer;
    reg  wr_pending;
    reg  rd_pending;
    wire rd_request_at_wr;
    wire wr_answer_at_rd;
    wire wr_request_at_rd;
    wire rd_answer_at_wr;

    sync_bits #(.WIDTH(1)) rd_request_sync (
        .clk(wr_clk), .in(rd_request), .out(rd_request_at_wr)
    );
    sync_bits #(.WIDTH(1)) rd_answer_sync (
        .clk(wr_clk), .in(rd_answer), .out(rd_answer_at_wr)
    );
    sync_bits #(.WIDTH(1)) wr_request_sync (
        .clk(rd_clk), .in(wr_request), .out(wr_request_at_rd)
    );
    sync_bits #(.WIDTH(1)) wr_answer_sync (
        .clk(rd_clk), .in(wr_answer), .out(wr_answer_at_rd)
    );

    // Gray pointers return to zero one bit per cycle, and only while the
    // other side is known to hold: while a side answers, or while its own
    // request has been answered. A side ends its request or its answer only
    // once its own Gray pointers are zero and its copy of the other side's
    // pointer reads zero. The order of the two synchronizers is not enough,
    // because a handshake bit and the last pointer step can resolve a cycle
    // apart, and a side that left its hold first would take the old pointer.
    wire wr_settled;
    wire rd_settled;

    assign wr_clear = wr_answer | (wr_request & rd_answer_at_wr);
    assign rd_clear = rd_answer | (rd_request & wr_answer_at_rd);

    // Set and clear written as one enable with the set term as data, so
    // that no flip-flop takes a constant input: the placer leaves such a
    // flip-flop far from its logic.
    wire wr_request_rise = (wr_reset | wr_pending) & ~rd_answer_at_wr;
    wire wr_request_fall = wr_request & rd_answer_at_wr & wr_settled & ~wr_reset;

    always @(posedge wr_clk) begin
        if (wr_request_rise || wr_request_fall)
            wr_request <= wr_request_rise;
        wr_pending <= ~wr_request & ~wr_request_rise & (wr_pending | wr_reset);
        wr_answer <= rd_request_at_wr | (wr_answer & ~wr_settled);
    end

    // The read side takes its reset through two registers of its own and
    // holds from registers only, so a reset copy from far away never
    // reaches the read pointers or the RAM address through logic. With one
    // register the placer left it between the reset copy and the read
    // side, and the transmit MAC's frame start paid the distance through
    // the hold terms.
    reg rd_reset_early;
    reg rd_reset_local;
    reg rd_held;

    always @(posedge rd_clk) begin
        rd_reset_early <= rd_reset;
        rd_reset_local <= rd_reset_early;
    end

    wire rd_request_rise = (rd_reset_local | rd_pending) & ~wr_answer_at_rd;
    wire rd_request_fall = rd_request & wr_answer_at_rd & rd_settled & ~rd_reset_local;

    always @(posedge rd_clk) begin
        if (rd_request_rise || rd_request_fall)
            rd_request <= rd_request_rise;
        rd_pending <= ~rd_request & ~rd_request_rise & (rd_pending | rd_reset_local);
        rd_answer <= wr_request_at_rd | (rd_answer & ~rd_settled);
    end

    // A side whose handshakes are idle stays held while its registered copy
    // of the other side's pointer is not yet zero. The last pointer step of
    // the other side can resolve a cycle after the fall of its answer.
    wire wr_copy_left;
    wire rd_copy_left;
    reg  wr_hold_last;
    reg  rd_hold_last;

    wire rd_hold_next = rd_reset_local | rd_pending | rd_request | wr_answer_at_rd | rd_answer
                      | (rd_held & rd_copy_left);

    always @(posedge rd_clk)
        rd_held <= rd_hold_next;

    assign wr_hold = wr_reset | wr_pending | wr_request | rd_answer_at_wr | wr_answer
                   | (wr_hold_last & wr_copy_left);
    assign rd_hold = rd_held;

    // A write-side reset is seen here from the cycle its request arrives,
    // before the hold itself, for readers that keep pointers of their own
    assign rd_holding = rd_held | rd_hold_next | wr_request_at_rd;

    // start held so that configuration gives no flush pulse
    initial begin
        wr_request = 1'b1;
        rd_request = 1'b1;
        wr_answer = 1'b1;
        rd_answer = 1'b1;
        wr_pending = 1'b0;
        rd_pending = 1'b0;
        rd_reset_early = 1'b1;
        rd_reset_local = 1'b1;
        rd_held = 1'b1;
        wr_hold_last = 1'b1;
        rd_hold_last = 1'b1;
    end

    // flag the start of each hold
    always @(posedge wr_clk)
        wr_hold_last <= wr_hold;

    always @(posedge rd_clk)
        rd_hold_last <= rd_held;

    assign wr_flush = wr_hold & ~wr_hold_last;
    assign rd_flush = rd_held & ~rd_hold_last;

    // write pointers
    reg  [ADDR_BITS:0] read_ptr;
    reg  [ADDR_BITS:0] read_gray;
    reg  [ADDR_BITS:0] commit_ptr;
    reg  [ADDR_BITS:0] write_ptr;
    reg  [ADDR_BITS:0] publish_ptr;
    reg  [ADDR_BITS:0] publish_gray;
    reg  [ADDR_BITS:0] read_ptr_at_wr;
    wire [ADDR_BITS:0] read_gray_at_wr;
    wire               step = wr_write && wr_advance;
    wire [ADDR_BITS:0] write_end = step ? write_ptr + 1'b1 : write_ptr;
    wire               write_descriptor = (DESCRIPTOR != 0) && wr_commit;

    // A hold drops the frame in progress, and the clear that follows empties
    // the FIFO. The binary pointers return to zero only with their Gray
    // copies, so that the two always agree outside a clear.
    always @(posedge wr_clk) begin
        if (wr_clear) begin
            commit_ptr <= 0;
            write_ptr <= RESERVE;
        end else if (wr_hold) begin
            write_ptr <= commit_ptr + RESERVE;
        end else if (wr_commit) begin
            commit_ptr <= (DESCRIPTOR != 0) ? write_ptr : write_end;
            write_ptr <= (DESCRIPTOR != 0) ? write_ptr + 1'b1 : write_end;
        end else if (wr_abort) begin
            write_ptr <= commit_ptr + RESERVE;
        end else if (step) begin
            write_ptr <= write_ptr + 1'b1;
        end
    end

    // Publish the commit pointer one step per cycle. A frame commit moves
    // it by many words, and a Gray pointer may change only one bit per
    // source cycle to cross safely.
    always @(posedge wr_clk) begin
        if (wr_clear)
            publish_ptr <= 0;
        else if (!wr_hold && publish_ptr != commit_ptr)
            publish_ptr <= publish_ptr + 1'b1;
    end

    always @(posedge wr_clk) begin
        if (wr_clear)
            publish_gray <= publish_gray & (publish_gray - 1'b1);
        else if (!wr_hold && publish_ptr != commit_ptr)
            publish_gray <= to_gray(publish_ptr + 1'b1);
    end

    assign wr_settled = publish_gray == 0 && read_gray_at_wr == 0 && wr_cleared;

    // store payload bytes and descriptors
    wire [WIDTH/8-1:0]   memory_lanes = wr_hold ? {(WIDTH/8){1'b0}}
                                      : write_descriptor ? {(WIDTH/8){1'b1}}
                                      : wr_write ? wr_lanes : {(WIDTH/8){1'b0}};
    wire [ADDR_BITS-1:0] memory_address = write_descriptor ? commit_ptr[ADDR_BITS-1:0]
                                                           : write_ptr[ADDR_BITS-1:0];
    integer lane;

    always @(posedge wr_clk) begin
        for (lane = 0; lane < WIDTH / 8; lane = lane + 1)
            if (memory_lanes[lane])
                memory[memory_address][8*lane +: 8] <= wr_data[8*lane +: 8];
    end

    // free space seen by the writer
    sync_bits #(.WIDTH(ADDR_BITS + 1)) read_gray_sync (
        .clk(wr_clk), .in(read_gray), .out(read_gray_at_wr)
    );

    // flag a read pointer left over, registered beside its binary copy
    reg read_left_at_wr;

    assign wr_copy_left = read_left_at_wr;

    always @(posedge wr_clk) begin
        read_left_at_wr <= read_gray_at_wr != 0;
        read_ptr_at_wr <= from_gray(read_gray_at_wr);
        if (wr_hold)
            wr_free <= 0;
        else if (DESCRIPTOR != 0)
            wr_free <= DEPTH_COUNT - (commit_ptr - read_ptr_at_wr);
        else
            wr_free <= DEPTH_COUNT - (write_ptr - read_ptr_at_wr);
    end

    // read side
    reg  [ADDR_BITS:0] read_plus;
    reg  [ADDR_BITS:0] read_gray_plus;
    reg  [ADDR_BITS:0] publish_at_rd;
    reg                head_valid;
    wire [ADDR_BITS:0] publish_gray_at_rd;

    initial begin
        head_valid = 1'b0;
        publish_gray = 0;
        read_gray = 0;
    end

    sync_bits #(.WIDTH(ADDR_BITS + 1)) publish_gray_sync (
        .clk(rd_clk), .in(publish_gray), .out(publish_gray_at_rd)
    );

    // flag a commit pointer left over, registered beside its binary copy
    reg publish_left_at_rd;

    always @(posedge rd_clk) begin
        publish_left_at_rd <= publish_gray_at_rd != 0;
        publish_at_rd <= from_gray(publish_gray_at_rd);
    end

    assign rd_copy_left = publish_left_at_rd;

    assign rd_valid = head_valid;
    assign rd_level = rd_held ? {(ADDR_BITS+1){1'b0}} : publish_at_rd - read_ptr;

    // Keep the next pointer and its Gray code ready, so that a pop only
    // selects between registers on its way to the RAM address.
    wire                 take = head_valid && rd_pop;
    wire [ADDR_BITS-1:0] read_address = rd_held ? {ADDR_BITS{1'b0}}
                                      : take ? read_plus[ADDR_BITS-1:0] : read_ptr[ADDR_BITS-1:0];
    wire [ADDR_BITS:0]   plus_next = read_plus + 1'b1;

    // compare both candidate heads with the published pointer ahead of the pop
    wire head_stays = read_gray != publish_gray_at_rd;
    wire head_moves = read_gray_plus != publish_gray_at_rd;

    // A pop in the first cycle of a clear is dropped with the rest of the
    // FIFO. No pop comes while the hold register is set.
    always @(posedge rd_clk) begin
        if (rd_clear) begin
            read_ptr <= {(ADDR_BITS+1){1'b0}};
            read_plus <= 1;
            read_gray_plus <= 1;
        end else if (take) begin
            read_ptr <= read_plus;
            read_plus <= plus_next;
            read_gray_plus <= to_gray(plus_next);
        end
    end

    always @(posedge rd_clk) begin
        if (rd_clear)
            read_gray <= read_gray & (read_gray - 1'b1);
        else if (take)
            read_gray <= read_gray_plus;
    end

    assign rd_settled = read_gray == 0 && publish_gray_at_rd == 0 && rd_cleared;

    // The head is first trusted in the second cycle after a hold, once the
    // pointers are back at zero.
    always @(posedge rd_clk)
        head_valid <= !rd_held && !rd_hold_next && (take ? head_moves : head_stays);

    // Read the next head every cycle. A word is only trusted once the
    // published pointer covers it, which is at least one read cycle after
    // its write.
    always @(posedge rd_clk)
        rd_data <= memory[read_address];

`ifdef ZERO_WAIT_PROOF
    // Hold both resets from configuration until each clock has ticked eight
    // times, with neither clock ticking three times between two ticks of the
    // other. Every reset_sync starts asserted and holds for 16 cycles of its
    // domain, and the two clocks of a FIFO run at 125 and 90 MHz. Requests
    // and answers start high over synchronizers that start at zero, and a
    // reset released before they agree pairs a request with a stale answer.
    reg [3:0] wr_ticks = 4'd0;
    reg [3:0] rd_ticks = 4'd0;
    reg       wr_clk_last = 1'b0;
    reg       rd_clk_last = 1'b0;
    reg [1:0] wr_run = 2'd0;
    reg [1:0] rd_run = 2'd0;
    wire      configuring = !wr_ticks[3] || !rd_ticks[3];
    wire      wr_edge = wr_clk && !wr_clk_last;
    wire      rd_edge = rd_clk && !rd_clk_last;

    always @(posedge wr_clk)
        if (!wr_ticks[3])
            wr_ticks <= wr_ticks + 1'b1;

    always @(posedge rd_clk)
        if (!rd_ticks[3])
            rd_ticks <= rd_ticks + 1'b1;

    always @($global_clock) begin
        wr_clk_last <= wr_clk;
        rd_clk_last <= rd_clk;
        if (rd_edge)
            wr_run <= wr_edge;
        else if (wr_edge && wr_run != 2'd3)
            wr_run <= wr_run + 1'b1;
        if (wr_edge)
            rd_run <= rd_edge;
        else if (rd_edge && rd_run != 2'd3)
            rd_run <= rd_run + 1'b1;
    end

    always @* begin
        if (configuring)
            configuration_reset: assume (wr_reset && rd_reset);
        if (configuring)
            configuration_ratio: assume (wr_run < 2'd3 && rd_run < 2'd3);
    end

    // count pops and publishes since each side's last clear
    localparam COUNT_BITS = ADDR_BITS + 2;

    reg [COUNT_BITS-1:0] reads_since_clear = 0;
    reg [COUNT_BITS-1:0] publishes_since_clear = 0;

    always @(posedge rd_clk)
        if (rd_clear)
            reads_since_clear <= 0;
        else if (take && !reads_since_clear[COUNT_BITS-1])
            reads_since_clear <= reads_since_clear + 1'b1;

    always @(posedge wr_clk)
        if (wr_clear)
            publishes_since_clear <= 0;
        else if (!wr_hold && publish_ptr != commit_ptr && !publishes_since_clear[COUNT_BITS-1])
            publishes_since_clear <= publishes_since_clear + 1'b1;

    // While a side is out of its hold, its copy of the other side's pointer
    // must come from after the last clear of that side, so it never runs
    // ahead of the pointer itself. The check stops once the pointer has
    // wrapped since the clear, where the binary compare no longer orders it.
    always @* begin
        if (!wr_hold && !reads_since_clear[COUNT_BITS-1])
            writer_copy_current: assert (read_ptr_at_wr <= read_ptr);
        if (!rd_held && !rd_hold_next && !publishes_since_clear[COUNT_BITS-1])
            reader_copy_current: assert (publish_at_rd <= publish_ptr);
    end

    // reach each side leaving a hold after the other side walked a pointer
    reg read_walked = 1'b0;
    reg publish_walked = 1'b0;

    always @(posedge wr_clk)
        if (wr_clear && publish_gray != 0 && !configuring)
            publish_walked <= 1'b1;

    always @(posedge rd_clk)
        if (rd_clear && read_gray != 0 && !configuring)
            read_walked <= 1'b1;

    always @* begin
        writer_leaves_hold: cover (read_walked && wr_hold_last && !wr_hold);
        reader_leaves_hold: cover (publish_walked && rd_hold_last && !rd_held);
    end

    // reach each side held by its copy alone, after its handshakes ended
    wire writer_handshakes = wr_reset | wr_pending | wr_request | rd_answer_at_wr | wr_answer;
    wire reader_handshakes = rd_reset_local | rd_pending | rd_request | wr_answer_at_rd | rd_answer;

    always @* begin
        writer_held_by_copy: cover (!configuring && wr_hold && !writer_handshakes);
        reader_held_by_copy: cover (!configuring && rd_hold_next && !reader_handshakes);
    end
`endif

endmodule
