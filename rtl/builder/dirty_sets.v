// Dirty sets and subscription masks

module dirty_sets (
    input  wire        clk,
    input  wire        rst,

    input  wire [3:0]  changed_valid,
    input  wire [27:0] changed_slot,
    input  wire [3:0]  changed_all,

    input  wire        clear_valid,
    input  wire [8:0]  clear_slot,
    input  wire [1:0]  clear_ports,

    input  wire        mask_valid,
    input  wire        mask_port,
    input  wire [3:0]  mask_word,
    input  wire [31:0] mask_data,
    output reg         mask_done,

    input  wire [1:0]  flush,
    output wire [1:0]  flush_busy,

    input  wire [3:0]  pick_word,
    output wire [63:0] pick_bits,

    input  wire [4:0]  read_address,
    output wire [31:0] read_data,

    output wire [31:0] any,
    output wire [15:0] updated_word,
    output wire [19:0] count,
    output wire [1:0]  count_nonzero
);

    // bits set in each half of a word
    function [9:0] half_counts;
        input [31:0] value;
        integer k;
        begin
            half_counts = 10'd0;
            for (k = 0; k < 16; k = k + 1) begin
                half_counts[4:0] = half_counts[4:0] + {4'd0, value[k]};
                half_counts[9:5] = half_counts[9:5] + {4'd0, value[16+k]};
            end
        end
    endfunction

    function [3:0] index16;
        input [15:0] onehot;
        integer k, m;
        reg [15:0] select;
        begin
            for (m = 0; m < 4; m = m + 1) begin
                for (k = 0; k < 16; k = k + 1)
                    select[k] = k[m];
                index16[m] = |(onehot & select);
            end
        end
    endfunction

    // Changes that could not be applied yet wait here, per engine. Single
    // changes of one engine that wait together, or arrive in consecutive
    // cycles, share one bit vector, so they can mark a few extra
    // instruments dirty, never fewer.
    reg  [15:0]  single_words;
    reg  [127:0] single_bits;
    reg  [15:0]  all_words;

    wire [15:0]  want_single;
    wire [127:0] want_bits;
    wire [127:0] arrival_bits;
    wire [15:0]  want_all;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : gen_engine
            wire [6:0] slot   = changed_slot[7*e +: 7];
            wire       single = changed_valid[e] & ~changed_all[e];
            wire       every  = changed_valid[e] & changed_all[e];

            assign want_single[4*e +: 4]  = single_words[4*e +: 4] | (single ? (4'd1 << slot[6:5]) : 4'd0);
            assign arrival_bits[32*e +: 32] = single ? (32'd1 << slot[4:0]) : 32'd0;
            assign want_bits[32*e +: 32]  = single_bits[32*e +: 32] | arrival_bits[32*e +: 32];
            assign want_all[4*e +: 4]     = all_words[4*e +: 4] | {4{every}};
        end
    endgenerate

    // Serve the lowest pending word. The update port has more cycles than
    // the engines can use, so every word is served within a few cycles.
    // Only the four words of each engine are searched on their own, and the
    // engine is chosen by a plain priority, which keeps a carry chain off the
    // path from the change reports.
    wire [15:0]  pending = want_single | want_all;
    wire [15:0]  first;
    wire [3:0]   change_word = index16(first);
    wire [127:0] engine_set;
    wire [3:0]   engine_pending;
    wire [3:0]   engine_first = engine_pending & ~{engine_pending[2:0], 1'b0} & ~{engine_pending[1:0], 2'b00}
                              & ~{engine_pending[0], 3'b000};

    // Each engine's set bits are ready before the choice, which then only
    // selects among them
    generate
        for (e = 0; e < 4; e = e + 1) begin : gen_serve
            wire [3:0] own    = pending[4*e +: 4];
            wire [3:0] lowest = own & (4'd0 - own);
            wire first_all    = |(lowest & want_all[4*e +: 4]);
            assign engine_pending[e]      = (|single_words[4*e +: 4]) | (|all_words[4*e +: 4]) | changed_valid[e];
            assign first[4*e +: 4]        = lowest & {4{engine_first[e]}};
            assign engine_set[32*e +: 32] = want_bits[32*e +: 32] | {32{first_all}};
        end
    endgenerate

    wire [31:0] change_set = ({32{engine_first[0]}} & engine_set[31:0])
                           | ({32{engine_first[1]}} & engine_set[63:32])
                           | ({32{engine_first[2]}} & engine_set[95:64])
                           | ({32{engine_first[3]}} & engine_set[127:96]);

    // A transmit flush loads each word of the port's dirty set from its mask,
    // one word per cycle in the cycles that nothing else needs.
    reg  [3:0] sweep_word;
    reg  [1:0] sweep_ports;
    wire       sweep_go = |sweep_ports;

    // choose this cycle's word
    reg        mask_taken;
    wire       mask_go = mask_valid & ~mask_taken & ~mask_done & ~clear_valid;
    wire       change_go = (|engine_pending) & ~clear_valid & ~mask_go;
    wire       step_go = sweep_go & ~clear_valid & ~mask_go & ~(|engine_pending);

    wire [15:0] served = change_go ? first : 16'd0;
    wire [3:0]  op_word = clear_valid ? clear_slot[8:5]
                        : mask_go ? mask_word
                        : change_go ? change_word
                        : sweep_word;
    wire        op_go = clear_valid | mask_go | change_go | step_go;
    wire [15:0] single_left = want_single & ~served;

    // Stage the operation, the word is read and written in the next cycle
    reg        stage_go;
    reg [3:0]  stage_word;
    reg [15:0] stage_onehot;
    reg [31:0] stage_set;
    reg [31:0] stage_clear;
    reg [1:0]  stage_clear_ports;
    reg        stage_mask;
    reg        stage_mask_port;
    reg [31:0] stage_mask_data;
    reg [1:0]  stage_load;
    reg        stage_clearing;

    // Clear both memories while reset is held. The specification holds every
    // reset for at least 16 cycles, one per word. The counter has no reset of
    // its own, it starts from its configuration value.
    /* verilator lint_off PROCASSINIT */
    reg [3:0]  reset_word = 4'd0;
    /* verilator lint_on PROCASSINIT */

    integer n;

    always @(posedge clk) begin
        if (rst) begin
            single_words <= 16'd0;
            single_bits  <= 128'd0;
            all_words    <= 16'd0;
            mask_taken   <= 1'b0;
            mask_done    <= 1'b0;
            stage_go     <= 1'b0;
            stage_mask   <= 1'b0;
            stage_load   <= 2'b00;
            sweep_ports  <= 2'b00;
            sweep_word   <= 4'd0;
            reset_word   <= reset_word + 4'd1;
        end else begin
            single_words <= single_left;
            all_words    <= want_all & ~served;
            // Drop an engine's bits a cycle after its last word was served,
            // which keeps this off the choice of word
            for (n = 0; n < 4; n = n + 1)
                single_bits[32*n +: 32] <= (single_words[4*n +: 4] == 4'd0) ? arrival_bits[32*n +: 32]
                                                                          : want_bits[32*n +: 32];


            if (mask_go)
                mask_taken <= 1'b1;
            else if (mask_done)
                mask_taken <= 1'b0;
            mask_done <= stage_mask;

            // A new flush restarts the pass, so it covers every word
            if (flush != 2'b00) begin
                sweep_ports <= sweep_ports | flush;
                sweep_word  <= 4'd0;
            end else if (step_go) begin
                sweep_word <= sweep_word + 4'd1;
                if (sweep_word == 4'd15)
                    sweep_ports <= 2'b00;
            end

            stage_go   <= op_go;
            stage_mask <= mask_go;
            stage_load <= step_go ? sweep_ports : 2'b00;
        end

        stage_word        <= op_word;
        stage_onehot      <= rst ? 16'd0
                           : clear_valid ? (16'd1 << clear_slot[8:5])
                           : mask_go ? (16'd1 << mask_word)
                           : change_go ? first
                           : step_go ? (16'd1 << sweep_word)
                           : 16'd0;
        stage_set         <= change_go ? change_set : 32'd0;
        stage_clear       <= 32'd1 << clear_slot[4:0];
        stage_clear_ports <= clear_valid ? clear_ports : 2'b00;
        stage_clearing    <= clear_valid;
        stage_mask_port   <= mask_port;
        stage_mask_data   <= mask_data;
    end

    // the staged word again, a cycle later
    reg [15:0] delta_onehot;
    always @(posedge clk)
        delta_onehot <= rst ? 16'd0 : stage_onehot;

    // per output port
    wire [63:0] read_words;

    genvar q;
    generate
        for (q = 0; q < 2; q = q + 1) begin : gen_port
            reg  [31:0] dirty_memory [0:15];
            reg  [31:0] mask_memory [0:15];
            reg  [31:0] any_half;
            wire [15:0] any_word;
            reg  [31:0] delta_old;
            reg  [31:0] delta_new;
            reg  [9:0]  dirty_count;
            reg         nonzero;

            // read, modify and write the staged word
            wire [31:0] mask_old   = mask_memory[stage_word];
            wire [31:0] dirty_old  = dirty_memory[stage_word];
            wire        write_mask = stage_mask & (stage_mask_port == q);
            wire [31:0] mask_new   = write_mask ? stage_mask_data : mask_old;
            wire [31:0] clear_bits = stage_clear_ports[q] ? stage_clear : 32'd0;
            wire [31:0] added      = write_mask ? (stage_mask_data & ~mask_old) : 32'd0;
            wire [31:0] dirty_new  = stage_load[q] ? mask_old
                                   : (dirty_old & ~clear_bits) | (mask_new & stage_set) | added;


            // Update the summary a cycle after the word, from the registered
            // new word, so that no path runs from the memory read into it.
            // The picker covers the lag with the words updated since.
            wire [1:0]  any_new = {|delta_new[31:16], |delta_new[15:0]};
            genvar h;
            for (h = 0; h < 16; h = h + 1) begin : gen_half
                always @(posedge clk)
                    if (rst)
                        any_half[2*h +: 2] <= 2'b00;
                    else if (delta_onehot[h])
                        any_half[2*h +: 2] <= any_new;
                assign any_word[h] = any_half[2*h] | any_half[2*h+1];
            end

            always @(posedge clk) begin
                if (rst) begin
                    dirty_memory[reset_word] <= 32'd0;
                    mask_memory[reset_word]  <= 32'd0;
                end else begin
                    if (stage_go)
                        dirty_memory[stage_word] <= dirty_new;
                    if (write_mask)
                        mask_memory[stage_word] <= stage_mask_data;
                end
            end

            // Count the dirty bits three cycles behind, with the counts of
            // the half words in a stage of their own
            reg         delta_stage;
            reg         nibble_stage;
            reg         delta_ready;
            reg  [9:0]  halves_old;
            reg  [9:0]  halves_new;
            reg  [5:0]  count_old;
            reg  [5:0]  count_new;
            reg         load_stage;
            reg         load_nibbles;
            reg         load_ready;
            wire [9:0]  count_next = delta_ready ? dirty_count + {4'd0, count_new} - {4'd0, count_old}
                                                 : dirty_count;

            always @(posedge clk) begin
                if (rst) begin
                    dirty_count <= 10'd0;
                    nonzero     <= 1'b0;
                    delta_stage  <= 1'b0;
                    nibble_stage <= 1'b0;
                    delta_ready  <= 1'b0;
                    load_stage   <= 1'b0;
                    load_nibbles <= 1'b0;
                    load_ready   <= 1'b0;
                end else begin
                    delta_stage  <= stage_go;
                    nibble_stage <= delta_stage;
                    delta_ready  <= nibble_stage;
                    load_stage   <= stage_load[q];
                    load_nibbles <= load_stage;
                    load_ready   <= load_nibbles;
                    dirty_count <= count_next;
                    nonzero     <= count_next != 10'd0;
                end

                delta_old <= dirty_old;
                delta_new <= dirty_new;
                halves_old <= half_counts(delta_old);
                halves_new <= half_counts(delta_new);
                count_old  <= {1'b0, halves_old[9:5]} + {1'b0, halves_old[4:0]};
                count_new  <= {1'b0, halves_new[9:5]} + {1'b0, halves_new[4:0]};
            end

            // picker view of one word
            assign pick_bits[32*q +: 32] = dirty_memory[pick_word];

            // host view of the mask
            reg [31:0] read_word;
            always @(posedge clk)
                read_word <= mask_memory[read_address[3:0]];

            assign read_words[32*q +: 32] = read_word;
            assign any[16*q +: 16]        = any_word;
            assign count[10*q +: 10]      = dirty_count;
            assign count_nonzero[q]       = nonzero;

            // busy until the last loaded word is counted
            assign flush_busy[q]          = sweep_ports[q] | stage_load[q] | load_stage | load_nibbles | load_ready;
        end
    endgenerate

    // Leave a clear out of the words updated. It only removes bits, and
    // counted as an update it would send the picker over the word just
    // emptied, an empty pass that delays the next request by three cycles.
    assign updated_word = stage_clearing ? 16'd0 : stage_onehot;

    reg read_port;
    always @(posedge clk)
        read_port <= read_address[4];

    assign read_data = read_port ? read_words[63:32] : read_words[31:0];

endmodule
