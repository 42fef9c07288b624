// Top-level cache of the book engine

module level_cache #(
    parameter LEVELS = 6
) (
    input                       clk,
    input                       rst,
    input      [10:2]           step,
    input                       free,

    input                       sweeping,
    input                       sweep_lut,
    input      [8:0]            sweep_index,

    input                       m_side,
    input      [6:0]            m_slot,
    input      [8:0]            tick,
    input      [31:0]           m_price,
    input      [31:0]           m_qty,
    input      [63:0]           m_seq,
    input      [31:0]           m_time,
    input      [12:0]           m_instr,
    input                       is_base,
    input                       is_map,
    input                       is_feed,
    input                       clear_op,
    input                       qty_zero,
    input                       decide_placed,
    input                       decide_found,
    input      [8:0]            successor_tick,
    input      [31:0]           successor_qty,
    input                       successor_fill,

    output     [8:0]            tail_read,
    output                      tail_any,
    output reg                  row_change,

    input      [127:0]          stale,
    input                       changed_valid,
    input      [6:0]            changed_slot,
    input                       changed_all,
    input                       message_start,
    input                       message_gap,
    input                       rd_req,
    input      [6:0]            rd_slot,
    output                      rd_grant,
    output reg                  rd_valid,
    output reg [127:0]          rd_data
);

    localparam ROW_BITS  = 41 * LEVELS + 3;
    localparam COUNT_LSB = 41 * LEVELS;
    localparam LAST      = LEVELS - 1;
    localparam [2:0] FULL_COUNT = LEVELS[2:0];
    localparam MAIN_BITS = 41 * LAST + 9;

    // compare two ticks on one side
    function better;
        input       ask;
        input [8:0] a;
        input [8:0] b;
        better = ask ? (a < b) : (a > b);
    endfunction

    // Lay out the main part of a row, the last level's tick at the bottom and the other
    // levels above it
    function [214:0] main_of;
        input [ROW_BITS-1:0] r;
        integer i;
        begin
            main_of = 215'd0;
            main_of[8:0] = r[41*LAST + 32 +: 9];
            for (i = 0; i < LAST; i = i + 1)
                main_of[9 + 41*i +: 41] = r[41*i +: 41];
        end
    endfunction

    // take one flag of every group of eight, the first half of a 128:1 select
    function [15:0] stale_groups;
        input [127:0] flags;
        input [2:0]   low;
        integer g;
        for (g = 0; g < 16; g = g + 1)
            stale_groups[g] = flags[{g[3:0], low}];
    endfunction

    // ------------------------------------------------------------------
    // Last tick and count of each row, for the cached-range check of cycle 0

    (* ram_style = "distributed" *) reg [11:0] tail_bid [0:127];
    (* ram_style = "distributed" *) reg [11:0] tail_ask [0:127];

    wire [11:0] tail_bid_read = tail_bid[m_slot];
    wire [11:0] tail_ask_read = tail_ask[m_slot];
    assign tail_read = m_side ? tail_ask_read[8:0] : tail_bid_read[8:0];
    assign tail_any  = (tail_bid_read[11:9] != 3'd0) | (tail_ask_read[11:9] != 3'd0);

    // ------------------------------------------------------------------
    // Cache RAM, level rows at {0, side, slot}, state rows at {1, 0, slot}

    // A six-level row does not fit the 216 bits of six blocks, so each level row keeps its
    // count and last quantity in the state row of its slot, in the block of its side. The
    // wide part and the two side blocks have their own write ports for that reason.
    wire [214:0] cache_out;
    reg  [8:0]   cache_read_addr;

    wire [MAIN_BITS-1:0] out_main = cache_out[MAIN_BITS-1:0];
    wire [34:0]          out_bid_tail = cache_out[178:144];
    wire [34:0]          out_ask_tail = cache_out[214:180];

    // ------------------------------------------------------------------
    // Row compare in cycle 5

    reg  [MAIN_BITS-1:0] row_main;
    reg  [31:0]          last_qty;
    reg  [2:0]           row_count;
    reg  [140:0]         state_row;

    // The tail RAM gives the count in cycle 4, and the last quantity arrives with the state
    // row in cycle 5, so only the last level's quantity test waits for cycle 6.
    always @(posedge clk) begin
        if (step[4]) begin
            row_main  <= out_main;
            row_count <= m_side ? tail_ask_read[11:9] : tail_bid_read[11:9];
        end
        if (step[5]) begin
            state_row <= cache_out[140:0];
            last_qty  <= m_side ? out_ask_tail[31:0] : out_bid_tail[31:0];
        end
    end

    reg  [ROW_BITS-1:0] row;
    always @* begin : row_view
        integer i;
        for (i = 0; i < LAST; i = i + 1)
            row[41*i +: 41] = row_main[9 + 41*i +: 41];
        row[41*LAST +: 41]  = {row_main[8:0], last_qty};
        row[COUNT_LSB +: 3] = row_count;
    end

    reg [LEVELS-1:0] level_better;
    reg [LEVELS-1:0] level_equal;
    reg [LEVELS-1:0] level_qty_differs;
    always @* begin : row_compare
        integer i;
        for (i = 0; i < LEVELS; i = i + 1) begin
            level_better[i]      = (i < row_count) & better(m_side, row[41*i + 32 +: 9], tick);
            level_equal[i]       = (i < row_count) & (row[41*i + 32 +: 9] == tick);
            level_qty_differs[i] = (i != LAST) & (row[41*i +: 32] != m_qty);
        end
    end

    reg              op_placed;
    reg              op_found;
    reg [LEVELS-1:0] row_better;
    reg [LEVELS-1:0] row_equal;
    reg [LEVELS-1:0] row_qty_differs;
    reg              row_full;
    reg              row_insert;
    reg              row_update;
    reg              row_delete;
    reg              need_successor;

    always @(posedge clk)
        if (step[5]) begin
            op_placed       <= decide_placed;
            op_found        <= decide_found;
            row_better      <= level_better;
            row_equal       <= level_equal;
            row_qty_differs <= level_qty_differs;
            row_full        <= (row_count == FULL_COUNT);
        end

    // finish the row decision one cycle later
    always @(posedge clk)
        if (step[6]) begin
            row_insert     <= op_placed & ~row_better[LAST];
            row_update     <= op_found & ~qty_zero & (|row_equal);
            row_delete     <= op_found & qty_zero & (|row_equal);
            row_change     <= (op_placed & ~row_better[LAST]) | (op_found & qty_zero & (|row_equal))
                            | (op_found & ~qty_zero & (|(row_equal & row_qty_differs)))
                            | (op_found & ~qty_zero & row_equal[LAST] & (last_qty != m_qty));
            need_successor <= op_found & qty_zero & (|row_equal) & row_full;
        end

    // ------------------------------------------------------------------
    // New row from cycle 7

    reg [ROW_BITS-1:0] row_new;

    // Choose each level of the new row in cycle 6 and hold the choice to the end of the
    // message, so row_new serves the level row, its side block and the successor fill. The
    // picks are zero for a clear and after a reset, so the clear and the sweep write zeros.
    reg [LEVELS-1:0] pick_new;
    reg [LEVELS-1:0] pick_above;
    reg [LEVELS-1:0] pick_below;
    reg [LEVELS-1:0] pick_keep;
    reg [2:0]        count_new;

    always @(posedge clk) begin : row_picks
        integer i;
        reg insert;
        reg remove;
        reg first;
        if (rst) begin
            pick_new   <= {LEVELS{1'b0}};
            pick_above <= {LEVELS{1'b0}};
            pick_below <= {LEVELS{1'b0}};
            pick_keep  <= {LEVELS{1'b0}};
            count_new  <= 3'd0;
        end else if (step[6]) begin
            for (i = 0; i < LEVELS; i = i + 1) begin
                insert = op_placed & ~row_better[LAST] & ~row_better[i];
                remove = op_found & qty_zero & (|row_equal) & ~row_better[i];
                first  = (i == 0) || row_better[(i == 0) ? 0 : i-1];
                pick_new[i]   <= (insert & first) | (op_found & ~qty_zero & row_equal[i]);
                pick_above[i] <= insert & ~first;
                pick_below[i] <= remove & (i != LAST);
                pick_keep[i]  <= ~clear_op & ~insert & ~remove & ~(op_found & ~qty_zero & row_equal[i]);
            end
            count_new <= clear_op ? 3'd0
                       : (op_placed & ~row_better[LAST] & (row_count != FULL_COUNT)) ? row_count + 3'd1
                       : (op_found & qty_zero & (|row_equal)) ? row_count - 3'd1
                       : row_count;
        end
    end

    always @* begin : row_assembly
        integer i;
        for (i = 0; i < LEVELS; i = i + 1)
            row_new[41*i +: 41] = ({41{pick_new[i]}}   & {tick, m_qty})
                                | ({41{pick_above[i]}} & row[41*((i == 0) ? 0 : i-1) +: 41])
                                | ({41{pick_below[i]}} & row[41*((i == LAST) ? LAST : i+1) +: 41])
                                | ({41{pick_keep[i]}}  & row[41*i +: 41]);
        row_new[COUNT_LSB +: 3] = count_new;
    end

    // ------------------------------------------------------------------
    // Port schedule and builder reads

    reg  [3:0]   read_stage;
    reg  [LEVELS+2:0] beat_stage;
    reg  [6:0]   read_slot;
    reg  [140:0] read_state;
    reg  [15:0]  read_stale_groups;
    reg          read_stale;
    reg  [5:0]   read_counts;

    // Register the request at the port, because the builder sits across the die and the grant goes back to it.
    reg          request_held;
    reg  [6:0]   request_slot;

    always @(posedge clk) begin
        request_held <= rd_req & ~rd_grant & ~rst;
        request_slot <= rd_slot;
    end

    // The rows read last stay valid as a held record until a message for their slot, or a
    // gap, is taken. A request for the held slot is then granted at once, even while the
    // engine is busy, and streams from the registers.
    reg          held_valid;
    reg          prefetch_pending;
    reg  [6:0]   prefetch_slot;

    wire touched = message_start & (message_gap | (m_slot == read_slot));
    wire hit     = held_valid & ~touched & (request_slot == read_slot);

    // A new read waits until the last beat has left the rows it overwrites, and a new stream
    // until the beats before it have been loaded.
    wire read_ready   = ~rst & free & ~read_stage[0] & ~read_stage[1] & ~|beat_stage[LEVELS:0];
    wire stream_ready = ~rst & ~|beat_stage[LEVELS-1:0];
    wire grant_held   = request_held & hit & stream_ready;
    wire grant_read   = request_held & ~hit & read_ready;

    // Read the slot of the last change report in a free cycle that no request claims, so
    // that the builder's request finds it held. A prefetched record is kept from the next
    // prefetch until it is read or 16 cycles old, because a request of the builder within
    // the latency budget comes by then.
    reg          held_fresh;
    reg  [3:0]   held_age;
    wire prefetch   = prefetch_pending & ~held_fresh & ~request_held & read_ready;
    wire read_start = grant_read | prefetch;
    wire [6:0] start_slot = grant_read ? request_slot : prefetch_slot;

    assign rd_grant = grant_held | grant_read;

    always @(posedge clk) begin
        if (rst | prefetch | (changed_valid & changed_all))
            prefetch_pending <= 1'b0;
        else if (changed_valid)
            prefetch_pending <= 1'b1;
        if (changed_valid)
            prefetch_slot <= changed_slot;

        if (rst)
            held_valid <= 1'b0;
        else if (read_start)
            held_valid <= 1'b1;
        else if (touched)
            held_valid <= 1'b0;

        held_age <= prefetch ? 4'd0 : held_age + 4'd1;
        if (rst | rd_grant | touched)
            held_fresh <= 1'b0;
        else if (prefetch)
            held_fresh <= 1'b1;
        else if (held_age == 4'd15)
            held_fresh <= 1'b0;
    end

    // Pick the state row fields one cycle ahead of their write in cycle 6 or 9
    reg [2:0] state_take;
    reg [2:0] state_keep;
    always @(posedge clk) begin
        state_take <= {3{(step[5] & ~clear_op) | (step[8] & clear_op)}} & {is_base, is_map, is_feed};
        state_keep <= {3{(step[5] & ~clear_op) | (step[8] & clear_op)}} & ~{is_base, is_map, is_feed};
    end

    wire [140:0] state_new = {({32{state_take[2]}} & m_price)         | ({32{state_keep[2]}} & state_row[140:109]),
                              ({13{state_take[1]}} & m_instr)         | ({13{state_keep[1]}} & state_row[108:96]),
                              ({96{state_take[0]}} & {m_seq, m_time}) | ({96{state_keep[0]}} & state_row[95:0])};

    // The writes take their data from row_new and state_new in the cycle that they land. A
    // message writes its state row in cycle 6, a changed level row in cycle 7 and the row's
    // side block at the state address in cycle 8. A clear writes zero level rows in cycles 7
    // and 8 and its state row with zero side blocks in cycle 9. The successor fill writes the
    // wide part with the last tick and the side block with the count and last quantity at
    // their two addresses in cycle 10. Reads land only in cycles 0 to 4, so none meets a write.
    wire row_write   = row_insert | row_update | row_delete;
    wire fill_write  = step[10] & need_successor & successor_fill;
    wire state_early = step[6] & ~clear_op & is_feed;
    wire state_late  = step[9] & clear_op;
    wire zero_row    = (step[7] | step[8]) & clear_op;
    wire level_write = zero_row | (step[7] & row_write);
    wire tail_write  = (step[8] & row_write) | fill_write;
    wire sweep_write = rst | sweeping;

    wire       wide_enable = sweep_write | state_early | state_late | level_write | fill_write;
    wire [1:0] side_enable = {2{sweep_write | state_late | level_write}} | ({2{tail_write}} & {m_side, ~m_side});

    wire [8:0] level_addr = {1'b0, step[8] | (~clear_op & m_side), m_slot};
    wire [8:0] state_addr = {2'b10, m_slot};
    wire [8:0] wide_addr  = sweep_write ? sweep_index : (state_early | state_late) ? state_addr : level_addr;
    wire [8:0] side_addr  = sweep_write ? sweep_index : (state_late | tail_write) ? state_addr : level_addr;

    wire [214:0] new_main = main_of(row_new);
    wire [8:0]   new_last_tick = step[10] ? successor_tick : new_main[8:0];
    wire [34:0]  new_tail = step[10] ? {FULL_COUNT, successor_qty} : {count_new, row_new[41*LAST +: 32]};

    wire [143:0] wide_data = (state_early | state_late) ? {3'd0, state_new} : {new_main[143:9], new_last_tick};
    wire [35:0]  bid_data  = (state_late | tail_write) ? {1'b0, new_tail} : new_main[179:144];
    wire [34:0]  ask_data  = (state_late | tail_write) ? new_tail : new_main[214:180];

    engine_sdp_ram #(.WIDTH(144), .DEPTH_BITS(9)) ram_wide (
        .clk(clk),
        .write_addr(wide_addr),       .write_enable(wide_enable), .write_data(wide_data),
        .read_addr(cache_read_addr),  .read_data(cache_out[143:0]));

    engine_sdp_ram #(.WIDTH(36), .DEPTH_BITS(9)) ram_bid (
        .clk(clk),
        .write_addr(side_addr),       .write_enable(side_enable[0]), .write_data(bid_data),
        .read_addr(cache_read_addr),  .read_data(cache_out[179:144]));

    engine_sdp_ram #(.WIDTH(35), .DEPTH_BITS(9)) ram_ask (
        .clk(clk),
        .write_addr(side_addr),       .write_enable(side_enable[1]), .write_data(ask_data),
        .read_addr(cache_read_addr),  .read_data(cache_out[214:180]));

    always @(posedge clk)
        if (read_start | read_stage[0] | read_stage[1] | step[2] | step[3])
            cache_read_addr <= ({9{read_start}}    & {2'b10, start_slot})
                             | ({9{read_stage[0]}} & {2'b00, read_slot})
                             | ({9{read_stage[1]}} & {2'b01, read_slot})
                             | ({9{step[2]}}       & {1'b0, m_side, m_slot})
                             | ({9{step[3]}}       & {2'b10, m_slot});

    // Builder record, sent as beats. The state row brings the header fields, the base, the
    // counts and both last quantities, and each level row its ticks and the other quantities.
    // The levels are held in record order, bids then asks, and each beat adds the base to two
    // of them.
    localparam SEQUENCE = 2 * LEVELS;

    wire [31:0] read_base = read_state[140:109];
    reg  [22:0] read_base_next;
    reg  [41*SEQUENCE-1:0] read_levels;
    reg  [SEQUENCE-1:0]    read_live;

    always @* begin : level_live
        integer j;
        for (j = 0; j < LEVELS; j = j + 1) begin
            read_live[j]        = (j < read_counts[2:0]);
            read_live[LEVELS+j] = (j < read_counts[5:3]);
        end
    end

    // select the two levels of the beat being loaded
    reg  [40:0] lane_first;
    reg  [40:0] lane_second;
    reg         live_first;
    reg         live_second;

    always @* begin : beat_lanes
        integer k;
        lane_first  = 41'd0;
        lane_second = 41'd0;
        live_first  = 1'b0;
        live_second = 1'b0;
        for (k = 1; k <= LEVELS; k = k + 1) begin
            lane_first  = lane_first  | ({41{beat_stage[2+k]}} & read_levels[41*(2*k-2) +: 41]);
            lane_second = lane_second | ({41{beat_stage[2+k]}} & read_levels[41*(2*k-1) +: 41]);
            live_first  = live_first  | (beat_stage[2+k] & read_live[2*k-2]);
            live_second = live_second | (beat_stage[2+k] & read_live[2*k-1]);
        end
    end

    function [31:0] price_of;
        input [31:0] base;
        input [22:0] base_next;
        input [8:0]  offset;
        input        present;
        reg   [9:0]  low;
        begin
            low = {1'b0, base[8:0]} + {1'b0, offset};
            price_of = present ? {low[9] ? base_next : base[31:9], low[8:0]} : 32'd0;
        end
    endfunction

    wire [31:0] price_first  = price_of(read_base, read_base_next, lane_first[40:32], live_first);
    wire [31:0] price_second = price_of(read_base, read_base_next, lane_second[40:32], live_second);

    // capture the rows
    always @(posedge clk) begin : record_rows
        integer i;
        if (rst) begin
            read_stage <= 4'd0;
            beat_stage <= {(LEVELS+3){1'b0}};
        end else begin
            read_stage <= {read_stage[2:0], read_start};
            beat_stage <= {beat_stage[LEVELS+1:0], rd_grant};
        end

        if (read_start)
            read_slot <= start_slot;
        if (read_stage[0])
            read_stale_groups <= stale_groups(stale, read_slot[2:0]);
        if (read_stage[1]) begin
            read_stale  <= read_stale_groups[read_slot[6:3]];
            read_state  <= cache_out[140:0];
            read_counts <= {out_ask_tail[34:32], out_bid_tail[34:32]};
            read_levels[41*LAST +: 32]          <= out_bid_tail[31:0];
            read_levels[41*(LEVELS+LAST) +: 32] <= out_ask_tail[31:0];
        end
        if (read_stage[2])
            read_base_next <= read_base[31:9] + 23'd1;

        // A level beyond the count is zero in the row, so the quantities need no mask
        for (i = 0; i < LAST; i = i + 1) begin
            if (read_stage[2])
                read_levels[41*i +: 41] <= out_main[9 + 41*i +: 41];
            if (read_stage[3])
                read_levels[41*(LEVELS+i) +: 41] <= out_main[9 + 41*i +: 41];
        end
        if (read_stage[2])
            read_levels[41*LAST + 32 +: 9] <= out_main[8:0];
        if (read_stage[3])
            read_levels[41*(LEVELS+LAST) + 32 +: 9] <= out_main[8:0];
    end

    // Load the header beat, then one beat of two levels per cycle
    always @(posedge clk) begin
        rd_valid <= ~rst & (|beat_stage[LEVELS+2:2]);
        if (beat_stage[2])
            rd_data <= {13'd0, read_counts[5:3] == 3'd0, read_counts[2:0] == 3'd0, read_stale,
                        3'd0, read_state[108:96], read_state[31:0], read_state[95:32]};
        else
            rd_data <= {price_first, lane_first[31:0], price_second, lane_second[31:0]};
    end

    // ------------------------------------------------------------------
    // Tail writes

    wire [11:0] tail_new = {count_new, row_new[41*LAST + 32 +: 9]};
    wire [11:0] tail_final = successor_fill ? {FULL_COUNT, successor_tick} : tail_new;

    always @(posedge clk) begin
        if (sweep_lut) begin
            tail_bid[sweep_index[6:0]] <= 12'd0;
            tail_ask[sweep_index[6:0]] <= 12'd0;
        end else if (step[6] & clear_op) begin
            tail_bid[m_slot] <= 12'd0;
            tail_ask[m_slot] <= 12'd0;
        end else if (step[7] & row_write & ~need_successor) begin
            if (m_side)
                tail_ask[m_slot] <= tail_new;
            else
                tail_bid[m_slot] <= tail_new;
        end else if (step[10] & need_successor) begin
            if (m_side)
                tail_ask[m_slot] <= tail_final;
            else
                tail_bid[m_slot] <= tail_final;
        end
    end

endmodule
