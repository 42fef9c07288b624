// Book engine

module book_engine #(
    parameter LEVELS = 6
) (
    input                           clk,
    input                           rst,
    output reg                      ready,

    input                           msg_valid,
    output                          msg_ready,
    input      [2:0]                msg_type,
    input      [6:0]                msg_slot,
    input                           msg_side,
    input                           msg_snapshot,
    input      [31:0]               msg_price,
    input      [31:0]               msg_qty,
    input      [63:0]               msg_seq,
    input      [31:0]               msg_time,
    input      [12:0]               msg_instr,

    output reg                      changed_valid,
    output reg [6:0]                changed_slot,
    output reg                      changed_all,

    input                           rd_req,
    input      [6:0]                rd_slot,
    output                          rd_grant,
    output                          rd_valid,
    output     [127:0]              rd_data,

    output reg [31:0]               stat_messages,
    output reg [31:0]               stat_out_of_window,
    output reg [31:0]               stat_insert_fail,
    output reg [31:0]               stat_missing_delete,
    output reg [31:0]               stat_displacements,
    output reg [7:0]                stat_stash_peak,
    output reg [31:0]               stat_epoch_waits,
    output reg [7:0]                stat_max_cycles
);

`include "hash_matrix.vh"

    localparam [2:0] TYPE_LEVEL = 3'd0;
    localparam [2:0] TYPE_BEGIN = 3'd1;
    localparam [2:0] TYPE_END   = 3'd2;
    localparam [2:0] TYPE_BASE  = 3'd3;
    localparam [2:0] TYPE_MAP   = 3'd4;
    localparam [2:0] TYPE_GAP   = 3'd5;

    // ------------------------------------------------------------------
    // Helpers

    // hash one key into one bank
    function [8:0] h3;
        input [143:0] matrix;
        input [15:0]  key;
        integer bit_index;
        begin
            h3 = 9'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                if (key[bit_index])
                    h3 = h3 ^ matrix[9*bit_index +: 9];
        end
    endfunction

    // find the highest set bit of a byte
    function [2:0] highest8;
        input [7:0] v;
        begin
            casez (v)
                8'b1???????: highest8 = 3'd7;
                8'b01??????: highest8 = 3'd6;
                8'b001?????: highest8 = 3'd5;
                8'b0001????: highest8 = 3'd4;
                8'b00001???: highest8 = 3'd3;
                8'b000001??: highest8 = 3'd2;
                8'b0000001?: highest8 = 3'd1;
                default:     highest8 = 3'd0;
            endcase
        end
    endfunction

    // reverse a word so that asks scan like bids
    function [63:0] reverse64;
        input [63:0] w;
        integer r;
        for (r = 0; r < 64; r = r + 1)
            reverse64[r] = w[63-r];
    endfunction

    function [7:0] reverse8;
        input [7:0] v;
        integer r;
        for (r = 0; r < 8; r = r + 1)
            reverse8[r] = v[7-r];
    endfunction

    // select one field by a small index
    function [8:0] pick9;
        input [35:0] v;
        input [1:0]  s;
        case (s)
            2'd0:    pick9 = v[8:0];
            2'd1:    pick9 = v[17:9];
            2'd2:    pick9 = v[26:18];
            default: pick9 = v[35:27];
        endcase
    endfunction

    // view retirement counts in the current pass, {current, previous}
    function [9:0] retire_view;
        input [10:0] record;
        input        pass;
        retire_view = (record[10] == pass) ? record[9:0] : {5'd0, record[9:5]};
    endfunction

    // find the lowest set bit of a byte
    function [2:0] lowest8;
        input [7:0] v;
        begin
            casez (v)
                8'b???????1: lowest8 = 3'd0;
                8'b??????10: lowest8 = 3'd1;
                8'b?????100: lowest8 = 3'd2;
                8'b????1000: lowest8 = 3'd3;
                8'b???10000: lowest8 = 3'd4;
                8'b??100000: lowest8 = 3'd5;
                8'b?1000000: lowest8 = 3'd6;
                default:     lowest8 = 3'd7;
            endcase
        end
    endfunction

    // take one flag of every group of eight, the first half of a 128:1 select
    function [15:0] flag_groups;
        input [127:0] flags;
        input [2:0]   low;
        integer g;
        for (g = 0; g < 16; g = g + 1)
            flag_groups[g] = flags[{g[3:0], low}];
    endfunction

    // finish a word scan from per-group results, {any, group, bit}
    function [6:0] group_scan;
        input [7:0]  any;
        input [23:0] position;
        reg   [7:0]  top;
        reg          higher;
        integer g;
        integer h;
        begin
            for (g = 0; g < 8; g = g + 1) begin
                higher = 1'b0;
                for (h = g + 1; h < 8; h = h + 1)
                    higher = higher | any[h];
                top[g] = any[g] & ~higher;
            end
            group_scan = {|any, 6'd0};
            for (g = 0; g < 8; g = g + 1)
                group_scan[5:0] = group_scan[5:0] | ({6{top[g]}} & {g[2:0], position[3*g +: 3]});
        end
    endfunction

    // encode a one-hot stash match
    function [3:0] encode16;
        input [15:0] v;
        integer e;
        begin
            encode16 = 4'd0;
            for (e = 0; e < 16; e = e + 1)
                if (v[e])
                    encode16 = encode16 | e[3:0];
        end
    endfunction

    // pick the first bank of a set
    function [3:0] first4;
        input [3:0] v;
        first4 = v & ~{v[2:0], 1'b0} & ~{v[1:0], 2'b0} & ~{v[0], 3'b0};
    endfunction

    // ------------------------------------------------------------------
    // Sequencer state

    reg  [11:0] step;
    wire        busy = |step;
    reg         free;
    reg         sweeping;
    reg  [8:0]  sweep_index;
    // Keep the sweep's next index and its run flag (sweeping below index 511) in registers,
    // so the port selects see rst through one gate only.
    reg  [8:0]  sweep_ahead;
    reg         sweep_run;
    wire        sweep_last = sweeping & ~sweep_run;
    wire        sweep_load = rst | sweep_run;
    wire [8:0]  sweep_next = {9{~rst}} & sweep_ahead;
    wire        sweep_lut = sweeping & (sweep_index[8:7] == 2'd0);
    reg  [3:0]  idle_phase;
    reg         idle_state;
    wire        idle = idle_state & ~rst;

    // message registers
    reg  [2:0]  m_type;
    reg  [6:0]  m_slot;
    reg         m_side;
    reg         m_snapshot;
    reg  [31:0] m_price;
    reg  [31:0] m_qty;
    reg  [63:0] m_seq;
    reg  [31:0] m_time;
    reg  [12:0] m_instr;

    // Load the offer whenever a message may start, so neither the take nor the reset drives
    // these enables. Nothing reads them in cycle 11 or while idle.
    always @(posedge clk)
        if (free) begin
            m_type     <= msg_type;
            m_slot     <= msg_slot;
            m_side     <= msg_side;
            m_snapshot <= msg_snapshot;
            m_price    <= msg_price;
            m_qty      <= msg_qty;
            m_seq      <= msg_seq;
            m_time     <= msg_time;
            m_instr    <= msg_instr;
        end

    wire is_level = (m_type == TYPE_LEVEL);
    wire is_begin = (m_type == TYPE_BEGIN);
    wire is_end   = (m_type == TYPE_END);
    wire is_base  = (m_type == TYPE_BASE);
    wire is_map   = (m_type == TYPE_MAP);
    wire is_gap   = (m_type == TYPE_GAP);
    wire is_feed  = is_level | is_begin | is_end;

    // ------------------------------------------------------------------
    // Slot state in LUT RAM and registers

    // The window bases take one block RAM: they are read only into base_value, a
    // register, so the block's own output register is that register.
    (* ram_style = "block" *) reg [31:0] base_price [0:127];
    (* ram_style = "distributed" *) reg [4:0]  epoch [0:127] /* verilator public_flat_rw */;
    (* ram_style = "distributed" *) reg [10:0] retire [0:127];
    // The bid and ask summaries of a slot share one block RAM word, {ask, bid}.
    (* ram_style = "block" *) reg [15:0] summary_pair [0:127];

    reg  [127:0] stale;
    reg  [127:0] rebuild;

    // stash entries, index 8 * side + entry
    reg  [15:0]  stash_valid /* verilator public_flat_rw */;
    reg  [255:0] stash_key   /* verilator public_flat_rw */;
    (* ram_style = "distributed" *) reg [31:0] stash_qty [0:15] /* verilator public_flat_rw */;

    // A second copy of each stash key, with its epoch and the bank it last left, serves the
    // drain reads, {bank, epoch, key}. A stash entry always carries its slot's current epoch,
    // because a clear drops it.
    (* ram_style = "distributed" *) reg [22:0] stash_info_bid [0:7];
    (* ram_style = "distributed" *) reg [22:0] stash_info_ask [0:7];

    reg          pass;
    reg  [8:0]   scrub_index;
    reg  [3:0]   victim_counter;

    // ------------------------------------------------------------------
    // Message acceptance

    // Note whether any slot's clears must wait, and whether any slot has 31 clears in the
    // current pass, which makes its clears wait from the next pass end. While no slot waits,
    // every clear is taken at once.
    reg        any_blocked;
    reg        any_full;

    // While a slot waits, a possible clear is checked against the epoch rule in three
    // registered stages (copy of the offer, slot lookup, verdict), so the lookups stay off
    // msg_ready.
    reg        offer_valid;
    reg  [2:0] offer_type;
    reg  [6:0] offer_slot;
    reg        lookup_valid;
    reg  [2:0] lookup_type;
    reg  [6:0] lookup_slot;
    reg  [15:0] lookup_stale;
    reg  [10:0] lookup_retire;
    reg        check_pass;
    reg        check_stop;

    wire [9:0] lookup_view = retire_view(lookup_retire, pass);
    wire [5:0] lookup_retired = {1'b0, lookup_view[9:5]} + {1'b0, lookup_view[4:0]};
    wire       lookup_clear = (lookup_type == TYPE_BASE) | (lookup_type == TYPE_MAP)
                            | ((lookup_type == TYPE_BEGIN) & lookup_stale[lookup_slot[6:3]]);
    wire       lookup_blocked = lookup_clear & (lookup_retired >= 6'd31);

    // The verdict is matched with the offer one cycle before its use, to keep the compare off
    // msg_ready. This is exact because an offer is held while msg_valid is high and msg_ready
    // low, and because the engine is never free in the cycle after a take. A changed or new
    // offer gets no verdict and waits for its own.
    wire       lookup_match = msg_valid & lookup_valid & (lookup_type == msg_type) & (lookup_slot == msg_slot);

    always @(posedge clk) begin
        offer_valid   <= msg_valid;
        offer_type    <= msg_type;
        offer_slot    <= msg_slot;
        lookup_valid  <= offer_valid;
        lookup_type   <= offer_type;
        lookup_slot   <= offer_slot;
        lookup_stale  <= flag_groups(stale, offer_slot[2:0]);
        lookup_retire <= retire[offer_slot];
        check_pass    <= lookup_match & ~lookup_blocked;
        check_stop    <= lookup_match & lookup_blocked;
    end

    wire maybe_clear = (msg_type == TYPE_BASE) | (msg_type == TYPE_MAP) | (msg_type == TYPE_BEGIN);

    assign msg_ready = free & ~rst & (~maybe_clear | ~any_blocked | check_pass);
    wire   take = msg_valid & msg_ready;

    // A clear that waits is counted one cycle after it is first seen waiting
    reg    waiting;
    reg    waiting_seen;

    // ------------------------------------------------------------------
    // Level table RAMs, port k = 4 * side + bank

    reg  [71:0]  port_index;
    reg  [7:0]   port_write;
    reg  [53:0]  write_entry;
    wire [431:0] level_out;

    // drain move of cycle 0, applied at the RAM pins
    reg  [1:0]   drain_armed;
    reg  [7:0]   drain_port;
    reg  [17:0]  drain_target;
    reg  [107:0] drain_entry_word;

    wire [7:0]   pin_drain = {8{step[0]}} & drain_port;
    // Drop any other write in cycle 0. Only an abandoned idle scrub step can load one, and the
    // write data of a side carries the drain entry in that cycle.
    wire [7:0]   pin_write = (port_write & ~{8{step[0]}}) | pin_drain;
    reg  [71:0]  pin_index;
    wire [107:0] pin_entry = {(step[0] & drain_armed[1]) ? drain_entry_word[107:54] : write_entry,
                              (step[0] & drain_armed[0]) ? drain_entry_word[53:0]   : write_entry};

    always @* begin : pin_select
        integer k;
        for (k = 0; k < 8; k = k + 1)
            pin_index[9*k +: 9] = pin_drain[k] ? drain_target[9*k[2] +: 9] : port_index[9*k +: 9];
    end

    engine_tdp_ram #(.WIDTH(54), .DEPTH_BITS(10)) bid_pair0 (
        .clk(clk),
        .addr_a({1'b0, pin_index[0 +: 9]}),  .we_a(pin_write[0]), .wdata_a(pin_entry[0 +: 54]),  .rdata_a(level_out[0 +: 54]),
        .addr_b({1'b1, pin_index[9 +: 9]}),  .we_b(pin_write[1]), .wdata_b(pin_entry[0 +: 54]),  .rdata_b(level_out[54 +: 54]));

    engine_tdp_ram #(.WIDTH(54), .DEPTH_BITS(10)) bid_pair1 (
        .clk(clk),
        .addr_a({1'b0, pin_index[18 +: 9]}), .we_a(pin_write[2]), .wdata_a(pin_entry[0 +: 54]),  .rdata_a(level_out[108 +: 54]),
        .addr_b({1'b1, pin_index[27 +: 9]}), .we_b(pin_write[3]), .wdata_b(pin_entry[0 +: 54]),  .rdata_b(level_out[162 +: 54]));

    engine_tdp_ram #(.WIDTH(54), .DEPTH_BITS(10)) ask_pair0 (
        .clk(clk),
        .addr_a({1'b0, pin_index[36 +: 9]}), .we_a(pin_write[4]), .wdata_a(pin_entry[54 +: 54]), .rdata_a(level_out[216 +: 54]),
        .addr_b({1'b1, pin_index[45 +: 9]}), .we_b(pin_write[5]), .wdata_b(pin_entry[54 +: 54]), .rdata_b(level_out[270 +: 54]));

    engine_tdp_ram #(.WIDTH(54), .DEPTH_BITS(10)) ask_pair1 (
        .clk(clk),
        .addr_a({1'b0, pin_index[54 +: 9]}), .we_a(pin_write[6]), .wdata_a(pin_entry[54 +: 54]), .rdata_a(level_out[324 +: 54]),
        .addr_b({1'b1, pin_index[63 +: 9]}), .we_b(pin_write[7]), .wdata_b(pin_entry[54 +: 54]), .rdata_b(level_out[378 +: 54]));

    // select the message side, or the other side's drain read in cycle 6
    wire [215:0] side_out = (m_side ^ step[6]) ? level_out[216 +: 216] : level_out[0 +: 216];

    // ------------------------------------------------------------------
    // Occupancy bitmap RAM, address {side, slot, word}

    reg  [10:0] bitmap_addr_a;
    reg         bitmap_write;
    reg  [63:0] bitmap_data;
    wire [63:0] bitmap_out_a;
    reg  [10:0] bitmap_addr_b;
    wire [63:0] bitmap_out_b;

    engine_tdp_ram #(.WIDTH(64), .DEPTH_BITS(11)) bitmap (
        .clk(clk),
        .addr_a(bitmap_addr_a), .we_a(bitmap_write), .wdata_a(bitmap_data), .rdata_a(bitmap_out_a),
        .addr_b(bitmap_addr_b), .we_b(1'b0),         .wdata_b(64'd0),       .rdata_b(bitmap_out_b));

    // ------------------------------------------------------------------
    // Epoch lookups, four read ports with registered addresses

    reg  [27:0] epoch_addr;
    wire [19:0] epoch_read;

    assign epoch_read[0  +: 5] = epoch[epoch_addr[0  +: 7]];
    assign epoch_read[5  +: 5] = epoch[epoch_addr[7  +: 7]];
    assign epoch_read[10 +: 5] = epoch[epoch_addr[14 +: 7]];
    assign epoch_read[15 +: 5] = epoch[epoch_addr[21 +: 7]];

    // ------------------------------------------------------------------
    // Window offset and slot state in cycle 0

    reg  [31:0] base_value;
    reg  [32:0] difference;
    reg  [15:0] rebuild_groups;
    reg         stale_now;
    reg         rebuild_now;
    reg  [8:0]  fifth;
    reg  [2:0]  scan_word;
    reg         any_cached;
    reg         clear_op;
    reg  [7:0]  summary;
    reg  [7:0]  scan_summary_bits;

    wire [8:0]  tail_read;
    wire        tail_any;
    // Both block RAMs are read into their output registers whenever a message may start,
    // like the message registers. The engine is never free from the cycle after a take
    // to cycle 10 and writes them only in cycle 6 and in the sweep, so summary_word still
    // holds the slot's pair when cycle 6 writes one side back beside the other.
    reg  [15:0] summary_word;
    wire [7:0]  summary_read = m_side ? summary_word[15:8] : summary_word[7:0];

    always @(posedge clk) begin
        if (free) begin
            base_value   <= base_price[msg_slot];
            summary_word <= summary_pair[msg_slot];
        end
        if (step[0]) begin
            difference        <= {m_price[31], m_price} - {base_value[31], base_value};
            rebuild_groups    <= flag_groups(rebuild, m_slot[2:0]);
            fifth             <= tail_read[8:0];
            scan_word         <= m_side ? ~tail_read[8:6] : tail_read[8:6];
            any_cached        <= tail_any;
            summary           <= summary_read;
            scan_summary_bits <= m_side ? reverse8(summary_read) : summary_read;
        end
        if (step[1]) begin
            // The offer lookup of cycle 0 has read the stale flags of m_slot
            stale_now   <= lookup_stale[m_slot[6:3]];
            rebuild_now <= rebuild_groups[m_slot[6:3]];
            clear_op    <= is_base | is_map | (is_begin & lookup_stale[m_slot[6:3]]);
        end
    end

    // ------------------------------------------------------------------
    // Hash, stash search and drain pick in cycle 1

    wire [8:0]  tick = difference[8:0];
    wire        in_window = (difference[32:9] == 24'd0);
    wire        applied = is_level & ~(m_snapshot & ~rebuild_now);
    wire [15:0] key = {m_slot, tick};
    reg         qty_zero;
    always @(posedge clk)
        if (step[0])
            qty_zero <= (m_qty == 32'd0);

    reg         level_op;
    reg         window_error;
    reg  [4:0]  m_epoch;

    // message hasher
    wire [35:0] message_hash = {h3(H3_BANK3, key), h3(H3_BANK2, key), h3(H3_BANK1, key), h3(H3_BANK0, key)};

    // drain, victim and successor keys
    reg  [15:0] drain_key0;
    reg  [15:0] drain_key1;
    reg  [15:0] victim_key;
    reg  [8:0]  successor_tick;
    wire [15:0] successor_key = {m_slot, successor_tick};

    // shared hasher for drains, victims and successors
    reg  [15:0] shared_key;
    wire [35:0] shared_hash = {h3(H3_BANK3, shared_key), h3(H3_BANK2, shared_key),
                               h3(H3_BANK1, shared_key), h3(H3_BANK0, shared_key)};
    wire [35:0] drain_hash1 = {h3(H3_BANK3, drain_key1), h3(H3_BANK2, drain_key1),
                               h3(H3_BANK1, drain_key1), h3(H3_BANK0, drain_key1)};

    reg  [35:0] message_index;
    reg  [35:0] drain_index0;
    reg  [35:0] drain_index1;
    reg  [35:0] alternate_index;

    always @(posedge clk) begin
        if (step[1])
            message_index <= message_hash;
        if (step[2])
            m_epoch <= epoch_read[0 +: 5];
        if (step[3]) begin
            drain_index0 <= shared_hash;
            drain_index1 <= drain_hash1;
        end
        if (step[6])
            alternate_index <= shared_hash;
    end

    // stash search on the message side
    wire [7:0]  side_stash_valid = m_side ? stash_valid[15:8] : stash_valid[7:0];

    // One compare serves the message key in cycle 1 and the successor in cycle 6. Its tick is
    // registered, so the compare does not start behind the window subtraction.
    reg  [15:0] stash_match_now;
    reg  [15:0] stash_slot_equal;
    reg  [8:0]  search_tick;
    always @* begin : stash_search
        integer i;
        for (i = 0; i < 16; i = i + 1) begin
            stash_slot_equal[i] = (stash_key[16*i + 9 +: 7] == m_slot);
            stash_match_now[i]  = stash_valid[i] & (i[3] == m_side) & stash_slot_equal[i]
                                & (stash_key[16*i +: 9] == search_tick);
        end
    end

    reg  [15:0] stash_match;
    reg         stash_hit;

    // successor scan start from the fifth cached tick
    wire [2:0] fifth_word = fifth[8:6];
    wire [7:0] scan_summary = scan_summary_bits & ((8'd1 << scan_word) - 8'd1);
    wire [2:0] next_scan = highest8(scan_summary);
    wire [2:0] next_word_now = m_side ? ~next_scan : next_scan;
    wire [5:0] scan_position = m_side ? ~fifth[5:0] : fifth[5:0];

    reg  [2:0]  next_word;
    reg         next_any;
    reg  [63:0] scan_mask;

    // set every bit below the scan position
    reg  [63:0] scan_below;
    always @* begin : scan_thermometer
        integer j;
        for (j = 0; j < 64; j = j + 1)
            scan_below[j] = (j[5:3] < scan_position[5:3])
                          | ((j[5:3] == scan_position[5:3]) & (j[2:0] < scan_position[2:0]));
    end

    always @(posedge clk) begin
        if (step[1]) begin
            stash_match     <= stash_match_now;
            stash_hit       <= |stash_match_now;
            next_word       <= next_word_now;
            next_any        <= |scan_summary;
            scan_mask       <= scan_below;
        end
        if (step[2]) begin
            level_op     <= applied & in_window;
            window_error <= applied & ~in_window;
        end
    end

    // drain picks, first valid entry at or after the pointer
    reg  [5:0] drain_pointer;
    reg  [1:0] pick_valid;
    reg  [5:0] pick_index;
    reg  [1:0] drain_pick;
    reg  [5:0] drain_entry;
    reg  [1:0] drain_cancel;
    reg  [9:0] drain_epoch;
    reg  [3:0] drain_last;
    reg  [3:0] drain_victim;
    reg  [3:0] drain_bank;
    reg  [1:0] drain_any;

    always @* begin : drain_pick_search
        integer k;
        reg [7:0] valid;
        reg [7:0] ahead;
        for (k = 0; k < 2; k = k + 1) begin
            valid = stash_valid[8*k +: 8];
            ahead = valid & (8'hff << drain_pointer[3*k +: 3]);
            pick_valid[k]        = |valid;
            pick_index[3*k +: 3] = (|ahead) ? lowest8(ahead) : lowest8(valid);
        end
    end

    wire [22:0] drain_info0 = stash_info_bid[drain_entry[2:0]];
    wire [22:0] drain_info1 = stash_info_ask[drain_entry[5:3]];
    wire [15:0] drain_key_now0 = drain_info0[15:0];
    wire [15:0] drain_key_now1 = drain_info1[15:0];

    always @(posedge clk) begin
        if (step[1]) begin
            drain_pick  <= pick_valid;
            drain_entry <= pick_index;
        end
        if (step[2]) begin
            drain_key0  <= drain_key_now0;
            drain_key1  <= drain_key_now1;
            drain_epoch <= {drain_info1[20:16], drain_info0[20:16]};
            drain_last  <= {drain_info1[22:21], drain_info0[22:21]};
        end
    end

    // Choose the swap bank before the bank data arrives. It is the drain victim counter, or
    // the bank after it when the entry last left that bank.
    reg  [3:0] swap_bank;
    reg  [7:0] swap_select;
    always @(posedge clk) begin : swap_choice
        integer k;
        reg [1:0] bank;
        if (step[3])
            for (k = 0; k < 2; k = k + 1) begin
                bank = drain_victim[2*k +: 2] + {1'b0, drain_victim[2*k +: 2] == drain_last[2*k +: 2]};
                swap_bank[2*k +: 2]   <= bank;
                swap_select[4*k +: 4] <= 4'd1 << bank;
            end
    end

    // ------------------------------------------------------------------
    // RAM data of cycles 2 to 5

    reg  [215:0] message_data;
    reg  [103:0] scrub_entry;
    reg  [103:0] drain_entry_data;
    reg  [63:0]  tick_word;
    reg          tick_word_live;
    reg  [63:0]  fifth_word_bits;
    reg  [63:0]  next_word_bits;
    reg  [31:0]  fifth_groups;
    reg  [31:0]  next_groups;

    wire [63:0] side_bitmap_a = m_side ? reverse64(bitmap_out_a) : bitmap_out_a;
    wire [63:0] side_bitmap_b = m_side ? reverse64(bitmap_out_b) : bitmap_out_b;

    always @(posedge clk) begin : ram_data
        integer i;
        if (step[3] | step[5] | step[6] | step[8])
            message_data <= side_out;
        if (step[3]) begin
            fifth_word_bits <= side_bitmap_a & scan_mask;
            next_word_bits  <= side_bitmap_b & {64{next_any}};
        end
        if (step[4]) begin
            tick_word        <= bitmap_out_a;
            tick_word_live   <= summary[tick[8:6]];
            for (i = 0; i < 8; i = i + 1) begin
                fifth_groups[i]          <= summary[fifth_word] & (|fifth_word_bits[8*i +: 8]);
                fifth_groups[8+3*i +: 3] <= highest8(fifth_word_bits[8*i +: 8]);
                next_groups[i]           <= |next_word_bits[8*i +: 8];
                next_groups[8+3*i +: 3]  <= highest8(next_word_bits[8*i +: 8]);
            end
        end
        if (step[5]) begin
            for (i = 0; i < 8; i = i + 1)
                drain_entry_data[13*i +: 13] <= level_out[54*i + 41 +: 13];
        end
    end

    // ------------------------------------------------------------------
    // Live and match test in cycle 4

    reg  [3:0] live;
    reg  [3:0] match;

    always @(posedge clk) begin : bank_test
        integer i;
        if (step[4])
            for (i = 0; i < 4; i = i + 1) begin
                live[i]  <= message_data[54*i + 53] & (message_data[54*i + 48 +: 5] == epoch_read[5*i +: 5]);
                match[i] <= message_data[54*i + 53] & (message_data[54*i + 48 +: 5] == epoch_read[5*i +: 5])
                          & (message_data[54*i + 32 +: 16] == key);
            end
    end

    // ------------------------------------------------------------------
    // Placement decision in cycle 5

    wire [3:0] empty = ~live;
    wire       has_empty = |empty;
    wire       found_bank = |match;
    wire       found = found_bank | stash_hit;
    // Register the full test in cycle 4, because the stash changes only in cycles 0, 6 and 11
    reg        stash_full;
    always @(posedge clk)
        if (step[4])
            stash_full <= &side_stash_valid;
    wire [1:0] side_victim = victim_counter[2*m_side +: 2];
    wire [3:0] victim_select = 4'd1 << side_victim;

    // One bank select serves the victim in cycle 5, the two drain swaps in cycles 6 and 7 and
    // the successor quantity in cycle 10. Its one-hot bank is registered a cycle ahead, to keep
    // the victim counter and the successor compare off its paths.
    // verilator lint_off UNUSEDSIGNAL
    // The victim and the displaced levels are live, so their valid bits are not needed
    reg  [53:0] bank_entry;
    reg  [3:0]  bank_choice;
    always @* begin : bank_select
        integer i;
        bank_entry = 54'd0;
        for (i = 0; i < 4; i = i + 1)
            bank_entry = bank_entry | ({54{bank_choice[i]}} & message_data[54*i +: 54]);
    end
    // verilator lint_on UNUSEDSIGNAL

    reg  [3:0]  successor_match;
    always @(posedge clk)
        if (step[4])
            bank_choice <= victim_select;
        else if (step[5])
            bank_choice <= m_side ? swap_select[7:4] : swap_select[3:0];
        else if (step[6])
            bank_choice <= m_side ? swap_select[3:0] : swap_select[7:4];
        else if (step[9])
            bank_choice <= successor_match;

    // take each side's displaced level, the message side first
    reg  [105:0] swap_entry;
    always @(posedge clk) begin
        if ((step[6] & ~m_side) | (step[7] & m_side))
            swap_entry[0 +: 53] <= bank_entry[52:0];
        if ((step[6] & m_side) | (step[7] & ~m_side))
            swap_entry[53 +: 53] <= bank_entry[52:0];
    end

    wire decide_insert   = level_op & ~found & ~qty_zero;
    wire decide_empty    = decide_insert & has_empty;
    wire decide_displace = decide_insert & ~has_empty & ~stash_full;
    wire decide_fail     = decide_insert & ~has_empty & stash_full;
    wire [3:0] decide_select = found_bank ? (level_op ? first4(match) : 4'd0)
                             : decide_empty ? first4(empty)
                             : decide_displace ? victim_select : 4'd0;
    wire [1:0] decide_bank = decide_select[1] ? 2'd1 : decide_select[2] ? 2'd2 : decide_select[3] ? 2'd3 : 2'd0;
    wire [53:0] new_entry = (qty_zero & found) ? 54'd0 : {1'b1, m_epoch, key, m_qty};

    reg op_displace;
    reg op_fail;
    reg op_missing;
    reg        stash_update;
    reg [3:0]  stash_update_entry;
    reg [15:0] stash_release;
    reg op_bitmap;

    reg       write6_valid;
    reg [1:0] write6_bank;
    reg [8:0] write6_index;

    reg [1:0]  victim_bank;
    reg [31:0] victim_qty;
    reg [4:0]  victim_epoch;

    wire             row_change;
    reg [3:0]        write6_select;

    // successor from the two scanned words
    wire [6:0] fifth_scan = group_scan(fifth_groups[7:0], fifth_groups[31:8]);
    wire [6:0] next_scan_result = group_scan(next_groups[7:0], next_groups[31:8]);
    wire [5:0] scan_pick = fifth_scan[6] ? fifth_scan[5:0] : next_scan_result[5:0];
    wire [8:0] successor_tick_now = {fifth_scan[6] ? fifth_word : next_word, m_side ? ~scan_pick : scan_pick};

    // load the search tick for cycles 1 and 6
    always @(posedge clk)
        if (step[0])
            search_tick <= m_price[8:0] - base_value[8:0];
        else if (step[5])
            search_tick <= successor_tick_now;

    // bitmap update
    reg  [63:0] tick_bit;
    always @(posedge clk)
        if (step[1])
            tick_bit <= 64'd1 << tick[5:0];
    wire [63:0] live_word = tick_word & {64{tick_word_live}};
    wire [63:0] set_word = live_word | tick_bit;
    wire [63:0] clear_word = live_word & ~tick_bit;
    reg         word_left;
    reg  [7:0]  summary_new;
    always @* begin
        summary_new = summary;
        summary_new[tick[8:6]] = ~qty_zero | word_left;
    end
    reg         successor_any;

    always @(posedge clk)
        if (rst | step[10])
            write6_valid <= 1'b0;
        else if (step[5])
            write6_valid <= |decide_select;

    // finish the write address one cycle later
    always @(posedge clk)
        if (step[6]) begin
            write6_index   <= ({9{write6_select[0]}} & message_index[8:0])
                            | ({9{write6_select[1]}} & message_index[17:9])
                            | ({9{write6_select[2]}} & message_index[26:18])
                            | ({9{write6_select[3]}} & message_index[35:27]);
        end

    always @(posedge clk)
        if (step[5]) begin
            op_displace  <= decide_displace;
            op_fail      <= decide_fail;
            op_missing   <= level_op & ~found & qty_zero;
            stash_update  <= level_op & ~qty_zero & stash_hit;
            stash_update_entry <= encode16(stash_match);
            stash_release <= {16{level_op &  qty_zero}} & stash_match;
            op_bitmap    <= decide_empty | decide_displace | (level_op & found & qty_zero);

            write6_bank   <= decide_bank;
            write6_select <= decide_select;

            victim_bank  <= side_victim;
            victim_key   <= bank_entry[47:32];
            victim_qty   <= bank_entry[31:0];
            victim_epoch <= bank_entry[52:48];


            successor_tick <= successor_tick_now;
            successor_any  <= fifth_scan[6] | next_scan_result[6];

            word_left <= tick_word_live & (|(tick_word & ~tick_bit));
        end

    // load the shared key a cycle ahead
    always @(posedge clk)
        if (step[2])
            shared_key <= drain_key_now0;
        else if (step[5])
            shared_key <= qty_zero ? {m_slot, successor_tick_now} : bank_entry[47:32];

    // ------------------------------------------------------------------
    // Victim target and successor quantity

    reg [3:0]  alternate_empty;
    reg        successor_stash_any;
    reg [3:0]  successor_stash_entry;
    reg        successor_stash_hit;
    reg [31:0] successor_stash_qty;

    // read the successor (cycle 7) and the two drains (cycles 8 and 9)
    wire [3:0]  stash_read_entry = step[7] ? successor_stash_entry
                                 : step[8] ? {1'b0, drain_entry[2:0]} : {1'b1, drain_entry[5:3]};
    wire [31:0] stash_read_qty = stash_qty[stash_read_entry];

    always @(posedge clk) begin
        if (step[6]) begin
            successor_stash_any   <= |stash_match_now;
            successor_stash_entry <= encode16(stash_match_now);
        end
        if (step[7]) begin
            successor_stash_hit <= successor_stash_any;
            successor_stash_qty <= stash_read_qty;
        end
    end

    always @(posedge clk)
        if (step[9]) begin : victim_scan
            integer i;
            for (i = 0; i < 4; i = i + 1)
                alternate_empty[i] <= ~(message_data[54*i + 53] & (message_data[54*i + 48 +: 5] == epoch_read[5*i +: 5]))
                                    & (victim_bank != i[1:0]);
        end

    wire [3:0] victim_place = first4(alternate_empty);
    wire       victim_to_bank = |alternate_empty;
    wire [7:0] side_free = ~side_stash_valid;
    wire [2:0] lowest_free = 3'd7 - highest8(reverse8(side_free));

    // successor quantity from the banks or the stash, matched in cycle 9
    always @* begin : successor_test
        integer i;
        for (i = 0; i < 4; i = i + 1)
            successor_match[i] = message_data[54*i + 53] & (message_data[54*i + 48 +: 5] == m_epoch)
                               & (message_data[54*i + 32 +: 16] == successor_key);
    end

    reg          successor_found;
    always @(posedge clk)
        if (step[9]) begin
            successor_found <= (|successor_match) | successor_stash_hit;
        end
    wire [31:0]  successor_qty = (|bank_choice) ? bank_entry[31:0] : successor_stash_qty;

    // fill the last level from the successor
    wire successor_fill = successor_any & successor_found;

    reg       victim_stash;
    reg [2:0] victim_free;
    reg       victim_side;
    reg [3:0] victim_occupancy;
    always @(posedge clk)
        if (step[10]) begin
            victim_stash     <= op_displace & ~victim_to_bank;
            victim_free      <= lowest_free;
            victim_side      <= m_side;
            victim_occupancy <= popcount8(side_stash_valid) + 4'd1;
        end

    // write the displaced level of a swap
    wire [1:0]  swap_write = {2{step[0]}} & drain_armed & ~drain_any;
    reg         swap_write_ask;
    always @(posedge clk)
        swap_write_ask <= swap_write[1];

    // One write port serves the update of cycle 6, the victim of cycle 11 and the swaps. Both
    // sides can swap in one cycle 0, so the ask quantity is written in cycle 1. Nothing reads
    // a stash quantity before cycle 7.
    reg [31:0] stash_write_qty;
    wire [3:0] stash_write_entry = step[11] ? {victim_side, victim_free}
                                 : step[0] ? {1'b0, drain_entry[2:0]}
                                 : step[1] ? {1'b1, drain_entry[5:3]} : stash_update_entry;
    wire       stash_write = (step[6] & stash_update) | (step[11] & victim_stash)
                           | swap_write[0] | (step[1] & swap_write_ask);

    always @(posedge clk)
        if (stash_write)
            stash_qty[stash_write_entry] <= stash_write_qty;

    // write the victim's or the displaced level's key, and a copy for the drains
    wire [31:0] stash_key_in = {swap_write[1] ? swap_entry[53 + 32 +: 16] : victim_key,
                                swap_write[0] ? swap_entry[32 +: 16] : victim_key};

    always @(posedge clk) begin : stash_key_write
        integer k;
        for (k = 0; k < 16; k = k + 1)
            if ((step[11] & victim_stash & ({victim_side, victim_free} == k[3:0]))
                    | (swap_write[k / 8] & (drain_entry[3*(k / 8) +: 3] == k[2:0])))
                stash_key[16*k +: 16] <= stash_key_in[16*(k / 8) +: 16];
    end

    always @(posedge clk) begin
        if (step[11] & victim_stash & ~victim_side)
            stash_info_bid[victim_free] <= {victim_bank, victim_epoch, victim_key};
        else if (swap_write[0])
            stash_info_bid[drain_entry[2:0]] <= {drain_bank[1:0], swap_entry[48 +: 5], swap_entry[32 +: 16]};
        if (step[11] & victim_stash & victim_side)
            stash_info_ask[victim_free] <= {victim_bank, victim_epoch, victim_key};
        else if (swap_write[1])
            stash_info_ask[drain_entry[5:3]] <= {drain_bank[3:2], swap_entry[53 + 48 +: 5], swap_entry[53 + 32 +: 16]};
    end

    always @(posedge clk)
        if (step[5])
            stash_write_qty <= m_qty;
        else if (step[10])
            stash_write_qty <= victim_qty;
        else if (step[11])
            stash_write_qty <= swap_entry[0 +: 32];
        else if (step[0])
            stash_write_qty <= swap_entry[53 +: 32];

    // ------------------------------------------------------------------
    // Scrubber pipeline (issue, data, look side 0, look side 1, load write, commit)

    // A message taken while idle abandons the idle step in flight. The take only registers
    // scrub_cancel, which masks the stages in the next cycle and clears them at its end, so
    // scrub_live is what a clear in the cycle of the take would have left.
    reg  [4:0] scrub_pipe;
    reg        scrub_cancel;
    wire [4:0] scrub_live = scrub_pipe & {5{~scrub_cancel}};
    wire       scrub_issue = step[3] | (idle & (idle_phase == 4'd3));
    reg  [7:0] scrub_invalid;

    always @(posedge clk) begin : scrub_stage
        integer i;
        if (rst | scrub_cancel)
            scrub_pipe <= 5'd0;
        else
            scrub_pipe <= {scrub_pipe[3:0], scrub_issue};

        if (scrub_live[0])
            for (i = 0; i < 8; i = i + 1)
                scrub_entry[13*i +: 13] <= level_out[54*i + 41 +: 13];
        if (scrub_live[1])
            for (i = 0; i < 4; i = i + 1)
                scrub_invalid[i] <= scrub_entry[13*i + 12] & (scrub_entry[13*i + 7 +: 5] != epoch_read[5*i +: 5]);
        if (scrub_live[2])
            for (i = 0; i < 4; i = i + 1)
                scrub_invalid[4+i] <= scrub_entry[13*(4+i) + 12] & (scrub_entry[13*(4+i) + 7 +: 5] != epoch_read[5*i +: 5]);
    end

    // ------------------------------------------------------------------
    // Drain target, chosen from the state before the message

    reg  [7:0]  drain_empty;
    reg  [63:0] drain_qty;

    always @(posedge clk) begin : drain_test
        integer i;
        if (step[7])
            for (i = 0; i < 4; i = i + 1)
                drain_empty[i] <= ~(drain_entry_data[13*i + 12] & (drain_entry_data[13*i + 7 +: 5] == epoch_read[5*i +: 5]));
        if (step[8])
            for (i = 0; i < 4; i = i + 1)
                drain_empty[4+i] <= ~(drain_entry_data[13*(4+i) + 12] & (drain_entry_data[13*(4+i) + 7 +: 5] == epoch_read[5*i +: 5]));
    end

    // place in the first empty candidate, or swap when all four are live
    wire [1:0] drain_bank0 = drain_empty[0] ? 2'd0 : drain_empty[1] ? 2'd1 : drain_empty[2] ? 2'd2
                           : drain_empty[3] ? 2'd3 : swap_bank[1:0];
    wire [1:0] drain_bank1 = drain_empty[4] ? 2'd0 : drain_empty[5] ? 2'd1 : drain_empty[6] ? 2'd2
                           : drain_empty[7] ? 2'd3 : swap_bank[3:2];

    always @(posedge clk)
        if (step[8])
            drain_qty[31:0] <= stash_read_qty;

    always @(posedge clk)
        if (step[9]) begin
            drain_bank          <= {drain_bank1, drain_bank0};
            drain_any           <= {|drain_empty[7:4], |drain_empty[3:0]};
            drain_target        <= {pick9(drain_index1, drain_bank1), pick9(drain_index0, drain_bank0)};
            drain_qty[63:32]    <= stash_read_qty;
        end

    // A message write after the drain read takes the target. So does the victim write of cycle 11.
    // The test is registered in cycle 10 and the move armed in cycle 11.
    reg  [1:0] drain_taken;
    reg  [1:0] drain_lost;
    always @* begin : drain_collision
        integer d;
        integer b;
        for (d = 0; d < 2; d = d + 1) begin
            drain_taken[d] = write6_valid & (m_side == d[0]) & (write6_bank == drain_bank[2*d +: 2])
                           & (write6_index == drain_target[9*d +: 9]);
            for (b = 0; b < 4; b = b + 1)
                if ((m_side == d[0]) & op_displace & victim_place[b] & (drain_bank[2*d +: 2] == b[1:0])
                        & (alternate_index[9*b +: 9] == drain_target[9*d +: 9]))
                    drain_taken[d] = 1'b1;
        end
    end

    always @(posedge clk)
        if (step[10])
            drain_lost <= drain_taken;

    always @(posedge clk) begin : drain_word
        integer k;
        if (step[10])
            for (k = 0; k < 2; k = k + 1)
                drain_entry_word[54*k +: 54] <= {1'b1, drain_epoch[5*k +: 5],
                                                 k[0] ? drain_key1 : drain_key0, drain_qty[32*k +: 32]};
    end

    // A swap is also cancelled when the message clears the displaced level's slot
    reg  [1:0] swap_cleared;
    always @(posedge clk)
        if (step[8])
            swap_cleared <= {2{clear_op}} & {swap_entry[53 + 41 +: 7] == m_slot, swap_entry[41 +: 7] == m_slot};

    // stash entries freed by the message
    wire [15:0] stash_dropped;
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : drop
            assign stash_dropped[g] = clear_op & stash_valid[g] & stash_slot_equal[g];
        end
    endgenerate
    wire [15:0] stash_freed = stash_dropped | stash_release;

    // ------------------------------------------------------------------
    // Level table port schedule

    wire idle_read_load  = idle & (idle_phase == 4'd2);
    wire idle_write_load = idle & scrub_live[3];

    reg [35:0] own_index;
    always @* begin : message_side_index
        integer b;
        for (b = 0; b < 4; b = b + 1)
            own_index[9*b +: 9] = ({9{step[1]}}  & message_hash[9*b +: 9])
                                | ({9{step[5]}}  & message_index[9*b +: 9])
                                | ({9{step[6]}}  & shared_hash[9*b +: 9])
                                | ({9{step[10]}} & alternate_index[9*b +: 9]);
    end

    always @(posedge clk) begin : port_schedule
        integer k;
        reg       own;
        for (k = 0; k < 8; k = k + 1) begin
            own = (m_side == k[2]);
            if ((step[1] | step[5] | step[6] | step[10]) & own)
                port_index[9*k +: 9] <= own_index[9*k[1:0] +: 9];
            else if (step[3])
                port_index[9*k +: 9] <= k[2] ? drain_hash1[9*k[1:0] +: 9] : shared_hash[9*k[1:0] +: 9];
            else if (sweep_load | step[2] | step[7] | idle_read_load | idle_write_load)
                port_index[9*k +: 9] <= sweep_load ? sweep_next : scrub_index;
            port_write[k] <= sweep_load
                           | (step[5] & own & decide_select[k[1:0]])
                           | ((step[7] | idle_write_load) & scrub_invalid[k]
                              & ~(write6_valid & own & (write6_bank == k[1:0]) & (write6_index == scrub_index)))
                           | (step[10] & own & op_displace & victim_place[k[1:0]]);
        end
    end

    // Only the message side writes from this word, so both sides share it
    always @(posedge clk)
        if (sweep_load | step[7] | idle_write_load)
            write_entry <= 54'd0;
        else if (step[5])
            write_entry <= new_entry;
        else if (step[10])
            write_entry <= {1'b1, victim_epoch, victim_key, victim_qty};

    // ------------------------------------------------------------------
    // Epoch lookup addresses

    // A block RAM output leaves only two LUT levels at 120 MHz, so a RAM slot field goes
    // straight to the lookup address, and every other address is staged a cycle earlier.
    reg  [27:0] epoch_addr_next;
    wire        epoch_from_ram = step[3] | step[8] | scrub_live[0];
    wire        epoch_ram_ask = m_side & (step[3] | step[8]);

    always @(posedge clk) begin : epoch_lookup
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            if (epoch_from_ram | step[1] | scrub_live[1] | step[6] | step[7])
                epoch_addr[7*i +: 7] <= !epoch_from_ram ? epoch_addr_next[7*i +: 7]
                                      : epoch_ram_ask ? level_out[54*(4+i) + 41 +: 7] : level_out[54*i + 41 +: 7];
            if (step[0] | scrub_live[0] | step[5] | step[6])
                epoch_addr_next[7*i +: 7] <= ({7{step[0]}}        & m_slot)
                                           | ({7{scrub_live[0]}}  & level_out[54*(4+i) + 41 +: 7])
                                           | ({7{step[5]}}        & level_out[54*i + 41 +: 7])
                                           | ({7{step[6]}}        & drain_entry_data[13*(4+i) +: 7]);
        end
    end

    // ------------------------------------------------------------------
    // Bitmap port schedule

    always @(posedge clk) begin
        bitmap_write <= 1'b0;
        if (step[1]) begin
            bitmap_addr_a <= {m_side, m_slot, fifth_word};
            bitmap_addr_b <= {m_side, m_slot, next_word_now};
        end
        if (step[2])
            bitmap_addr_a <= {m_side, m_slot, tick[8:6]};
        if (step[5]) begin
            bitmap_write <= decide_empty | decide_displace | (level_op & found & qty_zero);
            bitmap_data  <= qty_zero ? clear_word : set_word;
        end
    end

    // ------------------------------------------------------------------
    // Top-level cache and builder reads

    level_cache #(.LEVELS(LEVELS)) cache (
        .clk(clk), .rst(rst), .step(step[10:2]), .free(free),
        .sweeping(sweeping), .sweep_lut(sweep_lut), .sweep_index(sweep_index),
        .m_side(m_side), .m_slot(m_slot), .tick(tick), .m_price(m_price), .m_qty(m_qty),
        .m_seq(m_seq), .m_time(m_time), .m_instr(m_instr),
        .is_base(is_base), .is_map(is_map), .is_feed(is_feed), .clear_op(clear_op), .qty_zero(qty_zero),
        .decide_placed(decide_empty | decide_displace), .decide_found(level_op & found),
        .successor_tick(successor_tick), .successor_qty(successor_qty), .successor_fill(successor_fill),
        .tail_read(tail_read), .tail_any(tail_any), .row_change(row_change),
        .stale(stale), .changed_valid(changed_valid), .changed_slot(changed_slot), .changed_all(changed_all),
        .message_start(step[0]), .message_gap(m_type == TYPE_GAP),
        .rd_req(rd_req), .rd_slot(rd_slot), .rd_grant(rd_grant), .rd_valid(rd_valid), .rd_data(rd_data));

    // ------------------------------------------------------------------
    // LUT RAM writes

    // Read the retirement record one cycle before it is rewritten, in cycle 5 for a clear
    // and one stage before the commit for a scrub refresh, to keep the increment short.
    reg  [10:0] retire_record;
    always @(posedge clk)
        if (step[5] | scrub_live[3])
            retire_record <= retire[scrub_live[3] ? scrub_index[6:0] : m_slot];
    wire [9:0]  retire_now = retire_view(retire_record, pass);

    always @(posedge clk) begin
        if (sweep_lut) begin
            base_price[sweep_index[6:0]]  <= 32'd0;
            epoch[sweep_index[6:0]]       <= 5'd0;
            summary_pair[sweep_index[6:0]] <= 16'd0;
        end else if (step[6]) begin
            if (is_base)
                base_price[m_slot] <= m_price;
            if (clear_op)
                summary_pair[m_slot] <= 16'd0;
            else if (op_bitmap)
                summary_pair[m_slot] <= m_side ? {summary_new, summary_word[7:0]}
                                               : {summary_word[15:8], summary_new};
        end else if (step[10] & clear_op) begin
            epoch[m_slot] <= m_epoch + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (sweep_lut)
            retire[sweep_index[6:0]] <= 11'd0;
        else if (scrub_live[4])
            retire[scrub_index[6:0]] <= {pass, retire_now};
        else if (step[6] & clear_op)
            retire[m_slot] <= {pass, retire_now[9:5] + 5'd1, retire_now[4:0]};
    end

    // ------------------------------------------------------------------
    // Control, stash, flags and counters

    wire        error_now = window_error | op_fail | op_missing;
    wire        stale_new = error_now | clear_op | (is_end ? (stale_now & ~rebuild_now) : stale_now);
    wire        rebuild_new = ~(error_now | is_base | is_map) & (clear_op | (~is_end & rebuild_now));
    wire        ready_next = ready | sweep_last;
    reg  [7:0]  message_cycles;

    function [3:0] popcount8;
        input [7:0] v;
        integer p;
        begin
            popcount8 = 4'd0;
            for (p = 0; p < 8; p = p + 1)
                popcount8 = popcount8 + {3'd0, v[p]};
        end
    endfunction

    always @(posedge clk) begin : control
        integer k;
        if (rst) begin
            step           <= 12'd0;
            free           <= 1'b0;
            idle_state     <= 1'b0;
            sweeping       <= 1'b1;
            sweep_index    <= 9'd0;
            sweep_ahead    <= 9'd1;
            sweep_run      <= 1'b1;
            ready          <= 1'b0;
            idle_phase     <= 4'd0;
            stale          <= {128{1'b1}};
            rebuild        <= 128'd0;
            stash_valid    <= 16'd0;
            pass           <= 1'b0;
            scrub_index    <= 9'd0;
            victim_counter <= 4'd0;
            drain_pointer  <= 6'd0;
            drain_victim   <= 4'd0;
            drain_armed    <= 2'd0;
            drain_port     <= 8'd0;
            drain_cancel   <= 2'd0;
            waiting        <= 1'b0;
            waiting_seen   <= 1'b0;
            any_blocked    <= 1'b0;
            scrub_cancel   <= 1'b0;
            any_full       <= 1'b0;
            changed_valid  <= 1'b0;
            changed_all    <= 1'b0;
            changed_slot   <= 7'd0;
            stat_messages       <= 32'd0;
            stat_out_of_window  <= 32'd0;
            stat_insert_fail    <= 32'd0;
            stat_missing_delete <= 32'd0;
            stat_displacements  <= 32'd0;
            stat_stash_peak     <= 8'd0;
            stat_epoch_waits    <= 32'd0;
            stat_max_cycles     <= 8'd0;
            message_cycles      <= 8'd0;
        end else begin
            // advance the sweep
            if (sweeping) begin
                sweep_index <= sweep_index + 9'd1;
                sweep_ahead <= sweep_ahead + 9'd1;
                sweep_run   <= sweep_run & (sweep_ahead != 9'd511);
                if (sweep_last) begin
                    sweeping <= 1'b0;
                    ready    <= 1'b1;
                end
            end

            // Advance the message cycle. A take comes only in cycle 11 or while idle, so the
            // shift needs no clear.
            step         <= {step[10:0], take};
            free         <= ready_next & ~take & (step[9:0] == 10'd0);
            idle_state   <= ready_next & ~take & (step[10:0] == 11'd0);
            scrub_cancel <= take & ~busy;

            // The idle phase is read only while idle, which a take ends at once
            if (busy | sweeping)
                idle_phase <= 4'd0;
            else
                idle_phase <= (idle_phase == 4'd11) ? 4'd0 : idle_phase + 4'd1;
            message_cycles <= step[0] ? 8'd1 : message_cycles + 8'd1;
            if (step[0])
                stat_messages <= stat_messages + 32'd1;

            // count clears that wait for an epoch
            waiting      <= msg_valid & free & maybe_clear & any_blocked & check_stop;
            waiting_seen <= waiting;
            if (waiting & ~waiting_seen)
                stat_epoch_waits <= stat_epoch_waits + 32'd1;

            // commit a scrub step, and at a pass end move the flags on
            if (scrub_live[4]) begin
                scrub_index <= scrub_index + 9'd1;
                if (scrub_index == 9'd511) begin
                    pass        <= ~pass;
                    any_blocked <= any_full;
                    any_full    <= 1'b0;
                end
            end

            // note a slot that reaches the limit with this clear
            if (step[6] & clear_op) begin
                if (retire_now[9:5] + retire_now[4:0] == 5'd30)
                    any_blocked <= 1'b1;
                if (retire_now[9:5] == 5'd30)
                    any_full <= 1'b1;
            end

            // finish the drain move of cycle 0, where a swap keeps its stash entry
            if (step[0]) begin
                for (k = 0; k < 2; k = k + 1)
                    if (drain_armed[k] & drain_any[k])
                        stash_valid[{k[0], drain_entry[3*k +: 3]}] <= 1'b0;
                drain_port  <= 8'd0;
            end
            if (step[1])
                drain_armed <= 2'd0;

            // advance the drain victim counter on every swap chosen, even one cancelled later
            if (step[9])
                for (k = 0; k < 2; k = k + 1)
                    if (drain_pick[k] & ~|drain_empty[4*k +: 4])
                        drain_victim[2*k +: 2] <= drain_victim[2*k +: 2] + 2'd1;

            // pick the next drain entry
            if (step[1]) begin
                for (k = 0; k < 2; k = k + 1)
                    if (pick_valid[k])
                        drain_pointer[3*k +: 3] <= pick_index[3*k +: 3] + 3'd1;
                drain_cancel <= 2'd0;
            end

            // apply the message to stash, flags and counters
            if (step[6]) begin
                stash_valid <= stash_valid & ~stash_freed;
                for (k = 0; k < 2; k = k + 1)
                    if (drain_pick[k] & stash_freed[{k[0], drain_entry[3*k +: 3]}])
                        drain_cancel[k] <= 1'b1;

                // Write the slot's flags even when they keep their value, so every flag shares one data bit
                for (k = 0; k < 128; k = k + 1)
                    if (is_gap | (m_slot == k[6:0])) begin
                        stale[k]   <= is_gap | stale_new;
                        rebuild[k] <= ~is_gap & rebuild_new;
                    end

                if (op_displace)
                    victim_counter[2*m_side +: 2] <= side_victim + 2'd1;
                if (window_error)
                    stat_out_of_window <= stat_out_of_window + 32'd1;
                if (op_fail)
                    stat_insert_fail <= stat_insert_fail + 32'd1;
                if (op_missing)
                    stat_missing_delete <= stat_missing_delete + 32'd1;
                if (op_displace)
                    stat_displacements <= stat_displacements + 32'd1;
            end

            // report the change of published state
            if (step[7]) begin
                changed_valid <= is_gap | (stale_new != stale_now) | row_change | (clear_op & any_cached);
                changed_all   <= is_gap;
                changed_slot  <= m_slot;
            end else if (sweep_last) begin
                changed_valid <= 1'b1;
                changed_all   <= 1'b1;
            end else begin
                changed_valid <= 1'b0;
                changed_all   <= 1'b0;
            end

            // arm the drain move for cycle 0 of the next message
            if (step[11]) begin
                for (k = 0; k < 2; k = k + 1) begin
                    drain_armed[k] <= drain_pick[k] & (drain_any[k] | ~swap_cleared[k]) & ~drain_cancel[k]
                                    & ~drain_lost[k];
                    drain_port[4*k +: 4] <= {4{drain_pick[k] & (drain_any[k] | ~swap_cleared[k]) & ~drain_cancel[k]
                                               & ~drain_lost[k]}}
                                          & (4'd1 << drain_bank[2*k +: 2]);
                end
            end

            // place the victim in the stash
            if (step[11]) begin
                if (victim_stash) begin
                    stash_valid[{victim_side, victim_free}] <= 1'b1;
                    if ({4'd0, victim_occupancy} > stat_stash_peak)
                        stat_stash_peak <= {4'd0, victim_occupancy};
                end
                if (message_cycles + 8'd1 > stat_max_cycles)
                    stat_max_cycles <= message_cycles + 8'd1;
            end
        end
    end

endmodule
