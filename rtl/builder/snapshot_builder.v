// Conflation and snapshot builder

module snapshot_builder #(
    parameter integer LEVELS = 6
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 e0_changed_valid,
    input  wire [6:0]           e0_changed_slot,
    input  wire                 e0_changed_all,
    output wire                 e0_rd_req,
    output wire [6:0]           e0_rd_slot,
    input  wire                 e0_rd_grant,
    input  wire                 e0_rd_valid,
    input  wire [127:0]         e0_rd_data,

    input  wire                 e1_changed_valid,
    input  wire [6:0]           e1_changed_slot,
    input  wire                 e1_changed_all,
    output wire                 e1_rd_req,
    output wire [6:0]           e1_rd_slot,
    input  wire                 e1_rd_grant,
    input  wire                 e1_rd_valid,
    input  wire [127:0]         e1_rd_data,

    input  wire                 e2_changed_valid,
    input  wire [6:0]           e2_changed_slot,
    input  wire                 e2_changed_all,
    output wire                 e2_rd_req,
    output wire [6:0]           e2_rd_slot,
    input  wire                 e2_rd_grant,
    input  wire                 e2_rd_valid,
    input  wire [127:0]         e2_rd_data,

    input  wire                 e3_changed_valid,
    input  wire [6:0]           e3_changed_slot,
    input  wire                 e3_changed_all,
    output wire                 e3_rd_req,
    output wire [6:0]           e3_rd_slot,
    input  wire                 e3_rd_grant,
    input  wire                 e3_rd_valid,
    input  wire [127:0]         e3_rd_data,

    output wire                 p0_tx_write,
    output wire [127:0]         p0_tx_word,
    output wire                 p0_tx_commit,
    output wire [10:0]          p0_tx_length,
    input  wire [9:0]           p0_tx_space,
    input  wire                 p0_tx_queued,
    input  wire                 p0_tx_idle,
    input  wire                 p0_tx_flush,

    output wire                 p1_tx_write,
    output wire [127:0]         p1_tx_word,
    output wire                 p1_tx_commit,
    output wire [10:0]          p1_tx_length,
    input  wire [9:0]           p1_tx_space,
    input  wire                 p1_tx_queued,
    input  wire                 p1_tx_idle,
    input  wire                 p1_tx_flush,

    input  wire [31:0]          time_gray,

    input  wire                 reg_valid,
    input  wire                 reg_write,
    input  wire [15:0]          reg_addr,
    input  wire [31:0]          reg_wdata,
    output reg                  reg_ack,
    output reg  [31:0]          reg_rdata,
    input  wire                 reg_snapshot
);

    localparam integer RECORD_WORDS = 1 + LEVELS;
    localparam integer RECORD_BYTES = 16 * RECORD_WORDS;
    localparam integer MAX_RECORDS  = (LEVELS == 5) ? 14 : 13;
    localparam integer FRAME_WORDS  = 1 + MAX_RECORDS * RECORD_WORDS;

    localparam [7:0]  LEVELS_BYTE   = LEVELS[7:0];
    localparam [3:0]  RECORDS_LIMIT = MAX_RECORDS[3:0];
    localparam [10:0] BYTES_LIMIT   = RECORD_BYTES[10:0];
    localparam [9:0]  SPACE_NEEDED  = FRAME_WORDS[9:0];

    // index of the set bit of a one-hot vector
    function [4:0] index32;
        input [31:0] onehot;
        integer k, m;
        reg [31:0] select;
        begin
            for (m = 0; m < 5; m = m + 1) begin
                for (k = 0; k < 32; k = k + 1)
                    select[k] = k[m];
                index32[m] = |(onehot & select);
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

    function [10:0] length_of;
        input [3:0] records;
        integer k;
        begin
            length_of = 11'd16;
            for (k = 1; k <= MAX_RECORDS; k = k + 1)
                if (records == k[3:0])
                    length_of = 11'd16 + k[3:0] * BYTES_LIMIT;
        end
    endfunction

    // gather the engine ports
    wire [3:0]  changed_valid = {e3_changed_valid, e2_changed_valid, e1_changed_valid, e0_changed_valid};
    wire [27:0] changed_slot  = {e3_changed_slot, e2_changed_slot, e1_changed_slot, e0_changed_slot};
    wire [3:0]  changed_all   = {e3_changed_all, e2_changed_all, e1_changed_all, e0_changed_all};
    wire [3:0]  rd_grant      = {e3_rd_grant, e2_rd_grant, e1_rd_grant, e0_rd_grant};
    wire [3:0]  rd_valid      = {e3_rd_valid, e2_rd_valid, e1_rd_valid, e0_rd_valid};

    wire [1:0]  tx_queued = {p1_tx_queued, p0_tx_queued};
    wire [1:0]  tx_idle   = {p1_tx_idle, p0_tx_idle};
    wire [1:0]  tx_flush  = {p1_tx_flush, p0_tx_flush};
    wire [19:0] tx_space  = {p1_tx_space, p0_tx_space};

    // time base to binary
    reg [31:0] time_now;
    integer b;
    always @(posedge clk)
        for (b = 0; b < 32; b = b + 1)
            time_now[b] <= ^(time_gray >> b);

    // dirty sets
    reg         clear_valid;
    reg  [8:0]  clear_slot;
    reg  [1:0]  clear_ports;
    reg         mask_valid;
    reg         mask_port;
    reg  [3:0]  mask_word;
    reg  [31:0] mask_data;
    wire        mask_done;
    wire [1:0]  flush_busy;
    reg  [3:0]  pick_word;
    wire [63:0] pick_bits;
    reg  [4:0]  mask_read_address;
    wire [31:0] mask_read_data;
    wire [31:0] any;
    wire [15:0] updated_word;
    wire [19:0] count;
    wire [1:0]  count_nonzero;

    dirty_sets dirty (
        .clk(clk),
        .rst(rst),
        .changed_valid(changed_valid),
        .changed_slot(changed_slot),
        .changed_all(changed_all),
        .clear_valid(clear_valid),
        .clear_slot(clear_slot),
        .clear_ports(clear_ports),
        .mask_valid(mask_valid),
        .mask_port(mask_port),
        .mask_word(mask_word),
        .mask_data(mask_data),
        .mask_done(mask_done),
        .flush(tx_flush),
        .flush_busy(flush_busy),
        .pick_word(pick_word),
        .pick_bits(pick_bits),
        .read_address(mask_read_address),
        .read_data(mask_read_data),
        .any(any),
        .updated_word(updated_word),
        .count(count),
        .count_nonzero(count_nonzero)
    );

    // frame state per port
    reg  [1:0]  assembling;
    reg  [1:0]  header_due;
    reg  [7:0]  remaining;
    reg  [7:0]  frame_records;
    reg  [63:0] sent;
    reg  [127:0] pubseq;
    reg  [21:0] frame_length;

    wire [1:0]  start;
    wire [1:0]  start_ready;
    reg  [7:0]  start_records;
    reg  [21:0] start_length;
    reg  [1:0]  start_sized;
    wire [1:0]  open_frame;
    wire [1:0]  eligible;
    wire [1:0]  commit;

    // Take the port status a cycle late, and hold a new start off for two
    // cycles after a commit so that tx_queued has had time to rise.
    reg  [1:0]  queued_seen;
    reg  [1:0]  idle_seen;
    reg  [1:0]  room_seen;
    reg  [3:0]  commit_hold;

    always @(posedge clk) begin
        queued_seen <= tx_queued;
        idle_seen   <= tx_idle;
        room_seen   <= {tx_space[19:10] >= SPACE_NEEDED, tx_space[9:0] >= SPACE_NEEDED};
        commit_hold <= rst ? 4'd0 : {commit_hold[1:0], commit};
    end

    // picker and read port
    localparam PICK_WORD    = 3'd0;
    localparam PICK_READ    = 3'd1;
    localparam PICK_BIT     = 3'd2;
    localparam PICK_REQUEST = 3'd3;
    localparam PICK_MOVE    = 3'd4;

    reg  [2:0]  pick_state;
    reg  [1:0]  pick_ports;
    reg  [1:0]  chosen_ports;

    genvar q;
    generate
        for (q = 0; q < 2; q = q + 1) begin : gen_start
            wire [9:0] dirty_count = count[10*q +: 10];

            // Size the next frame a cycle ahead, so that a start only loads
            // it. An idle port gets one record so the first update leaves at
            // once.
            wire [3:0] records_next = idle_seen[q] ? 4'd1
                                    : (dirty_count >= {6'd0, RECORDS_LIMIT}) ? RECORDS_LIMIT
                                    : dirty_count[3:0];

            always @(posedge clk) begin
                start_records[4*q +: 4]  <= records_next;
                start_length[11*q +: 11] <= length_of(records_next);
                start_sized[q]           <= idle_seen[q] | count_nonzero[q];
            end

            assign start_ready[q] = ~assembling[q] & ~commit_hold[q] & ~commit_hold[2+q] & ~tx_flush[q]
                                  & ~flush_busy[q] & ~queued_seen[q] & room_seen[q] & start_sized[q];

            // A port that may start is searched too. It starts its frame
            // with the first record found for it, so a start never waits on
            // the word summary and never finds its dirty set empty.
            assign open_frame[q] = assembling[q] & (remaining[4*q +: 4] != 4'd0);
            assign eligible[q]   = open_frame[q] | start_ready[q];
            assign start[q]      = (pick_state == PICK_REQUEST) & chosen_ports[q] & pick_ports[q] & start_ready[q];
        end
    endgenerate

    reg  [8:0]  pointer;
    reg  [8:0]  request_index;
    wire [1:0]  request_ports;
    reg  [1:0]  wait_ports;

    reg  [1:0]  record_ports;
    reg  [RECORD_WORDS-1:0] word_select;

    // Candidate words are taken a cycle early, from the word summary, the
    // eligibility and the words updated then and in the cycle before, since
    // the summary lags the dirty sets by a cycle. The word being written this
    // cycle is added too, so it is chosen at once. The superset costs one
    // pass when it guesses wrong, and never moves the pointer past a real
    // candidate.
    reg  [15:0] updated_prev;
    reg  [1:0]  eligible_seen;
    reg  [15:0] pointer_word;
    reg  [15:0] earlier;
    reg  [15:0] earlier_ahead;
    reg  [15:0] updated_ahead;
    wire [15:0] candidates = earlier | (updated_word & {16{|eligible_seen}});
    wire [15:0] word_ahead = earlier_ahead | (updated_word & updated_ahead);

    // Search the words at or after the pointer and all the words apart, and
    // take the first search when it finds one, so the next candidate is
    // found in circular order. Two short carry chains and a choice after the
    // encode keep this path within 120 MHz at six levels.
    wire [15:0] first_ahead = word_ahead & (16'd0 - word_ahead);
    wire [15:0] first_any   = candidates & (16'd0 - candidates);
    wire [3:0]  word_index  = (|word_ahead) ? index16(first_ahead) : index16(first_any);
    wire        word_found  = |candidates;

    // Read the chosen word. Wrap inside the pointer's word at once when no
    // other word has a candidate.
    reg         at_pointer;
    reg  [1:0]  pick_seen;
    wire [31:0] bit_ahead = 32'hffffffff << pointer[4:0];
    // The bits are gated with the registered eligibility, and the exact set
    // of taking ports is applied when the request is made
    wire [1:0]  seen_now = pick_seen & ~tx_flush;
    wire [31:0] bits0 = pick_bits[31:0] & {32{seen_now[0]}};
    wire [31:0] bits1 = pick_bits[63:32] & {32{seen_now[1]}};
    wire [15:0] other_words = ((any[15:0] & {16{pick_seen[0]}}) | (any[31:16] & {16{pick_seen[1]}})
                              | (updated_prev & {16{|pick_seen}})) & ~pointer_word;
    wire        single_word = at_pointer & (other_words == 16'd0);

    reg  [31:0] above;
    reg  [31:0] wrap;
    reg  [63:0] chosen_bits;

    // Encode both searches and pick one after, which keeps the choice off
    // the carry chains
    wire [31:0] first_above = above & (32'd0 - above);
    wire [31:0] first_wrap  = wrap & (32'd0 - wrap);
    wire        above_found = |above;
    wire [4:0]  bit_index   = above_found ? index32(first_above) : index32(first_wrap);
    wire [1:0]  ports_above = {|(first_above & chosen_bits[63:32]), |(first_above & chosen_bits[31:0])};
    wire [1:0]  ports_wrap  = {|(first_wrap & chosen_bits[63:32]), |(first_wrap & chosen_bits[31:0])};
    wire        bit_found   = above_found | (|wrap);

    // The ports that take the record, fixed at the grant
    assign request_ports = chosen_ports & pick_ports & (open_frame | start);

    // Every engine sends its beats at the same distance from its grant, so a
    // request raised LEVELS cycles after the last grant cannot bring its
    // first beat before the last beat of the record before it. The request
    // also waits for that record's first beat, which frees wait_ports.
    reg  [3:0]  request_engines;
    wire [1:0]  request_engine = request_index[8:7];
    reg  [3:0]  grant_age;
    reg         record_due;
    reg         wait_channel;
    wire        spaced = (grant_age >= LEVELS[3:0]) & ~record_due;
    wire        requesting = (pick_state == PICK_REQUEST) & spaced;
    wire [3:0]  rd_req = requesting ? request_engines : 4'd0;
    wire        granted = requesting & |(rd_grant & request_engines);

    // A beat that follows one of the record being written continues it, any
    // other beat starts the record that is due
    wire         beat_valid = |rd_valid;
    wire [127:0] beat = e0_rd_data | e1_rd_data | e2_rd_data | e3_rd_data;
    wire         capture = record_due & beat_valid & ~|word_select[RECORD_WORDS-2:0];
    wire [1:0]   capture_ports = wait_ports & ~tx_flush;

    // A change reported in the cycle of the read keeps its dirty bits, so
    // the instrument is read once more rather than possibly missed.
    wire [6:0]  request_changed_slot = changed_slot[7*request_engine +: 7];
    wire        change_at_read = changed_valid[request_engine]
                               & (changed_all[request_engine] | (request_changed_slot == request_index[6:0]));

    assign {e3_rd_req, e2_rd_req, e1_rd_req, e0_rd_req} = rd_req;
    assign e0_rd_slot = request_index[6:0];
    assign e1_rd_slot = request_index[6:0];
    assign e2_rd_slot = request_index[6:0];
    assign e3_rd_slot = request_index[6:0];

    // A grant never comes in the first cycle of a request, so the slot after
    // the request and its word masks can be registered from the request.
    reg  [8:0]  request_next;
    reg  [15:0] request_word;
    reg  [15:0] request_ahead;
    wire [8:0]  request_after = request_index + 9'd1;

    always @(posedge clk) begin
        request_next  <= request_after;
        request_word  <= 16'd1 << request_after[8:5];
        request_ahead <= 16'hffff << request_after[8:5];
    end

    // Keep the word masks in step with the pointer. A miss moves the pointer
    // and waits a cycle for the masks.
    wire [15:0] ahead_next = rst ? 16'hffff : granted ? request_ahead : (16'hffff << pointer[8:5]);
    wire [15:0] dirty_words = (any[15:0] & {16{eligible[0]}}) | (any[31:16] & {16{eligible[1]}})
                            | ((updated_word | updated_prev) & {16{|eligible}});

    always @(posedge clk) begin
        updated_prev  <= rst ? 16'd0 : updated_word;
        eligible_seen <= eligible;
        pointer_word  <= rst ? 16'd1 : granted ? request_word : (16'd1 << pointer[8:5]);
        earlier       <= dirty_words;
        earlier_ahead <= dirty_words & ahead_next;
        updated_ahead <= ahead_next & {16{|eligible}};

        if (rst) begin
            pick_state  <= PICK_WORD;
            pointer     <= 9'd0;
            clear_valid <= 1'b0;
            wait_ports  <= 2'b00;
            pick_ports  <= 2'b00;
            record_due  <= 1'b0;
            grant_age   <= 4'hf;
        end else begin
            clear_valid <= granted;
            pick_ports  <= pick_ports & ~tx_flush;
            wait_ports  <= granted ? request_ports & ~tx_flush : wait_ports & ~tx_flush;
            record_due  <= granted | (record_due & ~capture);
            grant_age   <= granted ? 4'd1 : (grant_age == 4'hf) ? 4'hf : grant_age + 4'd1;

            case (pick_state)
                PICK_WORD: begin
                    // Skip while a clear is on its way, its word is read next
                    if (word_found & ~clear_valid) begin
                        pick_word  <= word_index;
                        pick_seen  <= eligible_seen;
                        at_pointer <= |(candidates & pointer_word);
                        pick_state <= PICK_READ;
                    end
                end
                PICK_READ: begin
                    above       <= (bits0 | bits1) & (at_pointer ? bit_ahead : 32'hffffffff);
                    wrap        <= (bits0 | bits1) & {32{single_word}};
                    chosen_bits <= {bits1, bits0};
                    pick_ports  <= eligible & ~tx_flush;

                    // Choose again if a port joined or left after the word
                    // was chosen
                    pick_state  <= ((eligible & ~tx_flush) != pick_seen) ? PICK_WORD : PICK_BIT;
                end
                PICK_BIT: begin
                    chosen_ports <= above_found ? ports_above : ports_wrap;
                    if (bit_found) begin
                        request_index   <= {pick_word, bit_index};
                        request_engines <= 4'd1 << pick_word[3:2];
                        pick_state    <= PICK_REQUEST;
                    end else begin
                        // Only an empty pointer word moves the pointer, a
                        // wrong guess elsewhere just chooses again
                        if (at_pointer) begin
                            pointer    <= {pick_word + 4'd1, 5'd0};
                            pick_state <= PICK_MOVE;
                        end else begin
                            pick_state <= PICK_WORD;
                        end
                    end
                end
                PICK_REQUEST: begin
                    if (granted) begin
                        pointer    <= request_next;
                        pick_state <= PICK_WORD;
                    end
                end
                default: begin
                    pick_state <= PICK_WORD;
                end
            endcase
        end

        if (granted)
            wait_channel <= request_engine[1];
        clear_slot  <= request_index;
        clear_ports <= request_ports & ~tx_flush & ~{2{change_at_read}};
    end

    // Write each beat in the cycle after it arrives. The card forces every
    // engine's beats to zero outside its rd_valid, and only the engine being
    // read sends, so the four streams are simply ORed.
    reg  [127:0] record_word;
    reg  [31:0]  record_time;
    reg          record_unset;

    always @(posedge clk) begin
        if (capture) begin
            record_word  <= {7'd0, wait_channel, 5'd0, beat[114:112],
                             beat[108] ? {4'd0, beat[107:96]} : 16'hffff, beat[95:0]};
            record_time  <= beat[95:64];
            record_unset <= (beat[95:0] == 96'd0);
        end else begin
            record_word  <= beat;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            record_ports <= 2'b00;
            word_select  <= {RECORD_WORDS{1'b0}};
        end else if (capture) begin
            record_ports <= capture_ports;
            word_select  <= {{(RECORD_WORDS-1){1'b0}}, 1'b1};
        end else begin
            record_ports <= record_ports & ~tx_flush;
            word_select  <= word_select << 1;
        end
    end

    wire         writing_word = |word_select;
    wire         last_word = word_select[RECORD_WORDS-1];

    // histogram bins, a cycle after the capture
    reg         capture_seen;
    reg  [1:0]  bin_valid;
    reg  [11:0] bin;

    generate
        for (q = 0; q < 2; q = q + 1) begin : gen_bin
            // Bins are two time units wide, so the lowest bit of the age is unused
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] age = sent[32*q +: 32] - record_time;
            /* verilator lint_on UNUSEDSIGNAL */

            // A record newer than its frame's send time falls in bin 0
            always @(posedge clk)
                bin[6*q +: 6] <= age[31] ? 6'd0 : (|age[30:7]) ? 6'd63 : age[6:1];
        end
    endgenerate

    always @(posedge clk) begin
        capture_seen <= ~rst & capture;
        bin_valid    <= (capture_seen & ~record_unset & ~rst) ? record_ports : 2'b00;
    end

    // frames

    generate
        for (q = 0; q < 2; q = q + 1) begin : gen_frame
            wire writing_record = writing_word & record_ports[q];
            wire record_pending = record_due & wait_ports[q];
            wire granted_here = granted & request_ports[q] & ~tx_flush[q];

            // Commit with the last word of the last record
            assign commit[q] = assembling[q] & ~header_due[q] & (remaining[4*q +: 4] == 4'd0)
                             & ~record_pending & (~writing_record | last_word) & ~tx_flush[q];

            always @(posedge clk) begin
                if (rst) begin
                    assembling[q]       <= 1'b0;
                    header_due[q]       <= 1'b0;
                    remaining[4*q +: 4] <= 4'd0;
                    pubseq[64*q +: 64]  <= 64'd0;
                end else if (tx_flush[q]) begin
                    assembling[q]       <= 1'b0;
                    header_due[q]       <= 1'b0;
                    remaining[4*q +: 4] <= 4'd0;
                end else begin
                    header_due[q] <= start[q];
                    if (start[q]) begin
                        assembling[q]            <= 1'b1;
                        remaining[4*q +: 4]      <= start_records[4*q +: 4] - {3'd0, granted_here};
                        frame_records[4*q +: 4]  <= start_records[4*q +: 4];
                        frame_length[11*q +: 11] <= start_length[11*q +: 11];
                        sent[32*q +: 32]         <= time_now;
                        pubseq[64*q +: 64]       <= pubseq[64*q +: 64] + 64'd1;
                    end else if (granted_here) begin
                        remaining[4*q +: 4] <= remaining[4*q +: 4] - 4'd1;
                    end
                    if (commit[q])
                        assembling[q] <= 1'b0;
                end
            end
        end
    endgenerate

    wire [1:0] writing = record_ports & {2{writing_word}};

    assign p0_tx_write  = (header_due[0] | writing[0]) & ~tx_flush[0];
    assign p1_tx_write  = (header_due[1] | writing[1]) & ~tx_flush[1];
    assign p0_tx_word   = header_due[0] ? {8'd0, 4'd0, frame_records[3:0], LEVELS_BYTE, 8'd0,
                                           sent[31:0], pubseq[63:0]} : record_word;
    assign p1_tx_word   = header_due[1] ? {8'd1, 4'd0, frame_records[7:4], LEVELS_BYTE, 8'd0,
                                           sent[63:32], pubseq[127:64]} : record_word;
    assign p0_tx_commit = commit[0];
    assign p1_tx_commit = commit[1];
    assign p0_tx_length = frame_length[10:0];
    assign p1_tx_length = frame_length[21:11];

    // counters
    reg [63:0] frames;
    reg [63:0] records;
    reg [19:0] dirty_peak;
    reg [63:0] aborted;
    reg [63:0] frames_held;
    reg [63:0] records_held;
    reg [19:0] dirty_peak_held;
    reg [63:0] aborted_held;

    generate
        for (q = 0; q < 2; q = q + 1) begin : gen_count
            always @(posedge clk) begin
                if (rst) begin
                    frames[32*q +: 32]     <= 32'd0;
                    records[32*q +: 32]    <= 32'd0;
                    dirty_peak[10*q +: 10] <= 10'd0;
                    aborted[32*q +: 32]    <= 32'd0;
                end else begin
                    if (commit[q])
                        frames[32*q +: 32] <= frames[32*q +: 32] + 32'd1;
                    if (capture & capture_ports[q])
                        records[32*q +: 32] <= records[32*q +: 32] + 32'd1;
                    if (count[10*q +: 10] > dirty_peak[10*q +: 10])
                        dirty_peak[10*q +: 10] <= count[10*q +: 10];
                    if (tx_flush[q] & assembling[q])
                        aborted[32*q +: 32] <= aborted[32*q +: 32] + 32'd1;
                end

                if (rst) begin
                    frames_held[32*q +: 32]     <= 32'd0;
                    records_held[32*q +: 32]    <= 32'd0;
                    dirty_peak_held[10*q +: 10] <= 10'd0;
                    aborted_held[32*q +: 32]    <= 32'd0;
                end else if (reg_snapshot) begin
                    frames_held[32*q +: 32]     <= frames[32*q +: 32];
                    records_held[32*q +: 32]    <= records[32*q +: 32];
                    dirty_peak_held[10*q +: 10] <= dirty_peak[10*q +: 10];
                    aborted_held[32*q +: 32]    <= aborted[32*q +: 32];
                end
            end
        end
    endgenerate

    // histograms
    reg         histogram_read;
    reg  [6:0]  histogram_address;
    wire        histogram_done;
    wire [31:0] histogram_data;

    latency_histogram histogram (
        .clk(clk),
        .rst(rst),
        .event_valid(bin_valid),
        .event_bin(bin),
        .snapshot(reg_snapshot),
        .read_valid(histogram_read),
        .read_address(histogram_address),
        .read_done(histogram_done),
        .read_data(histogram_data)
    );

    // register port
    wire       port_space = reg_addr[15:9] == 7'b0111_000;
    wire [7:0] offset = reg_addr[7:0];
    wire       hit_mask = port_space & (offset[7:4] == 4'h0);
    wire       hit_counter = port_space & (offset[7:2] == 6'b000100);
    wire       hit_histogram = reg_addr[15:7] == 9'b0111_1000_0;

    localparam ACCESS_NONE      = 3'd0;
    localparam ACCESS_MASK      = 3'd1;
    localparam ACCESS_MASK_READ = 3'd2;
    localparam ACCESS_COUNTER   = 3'd3;
    localparam ACCESS_HISTOGRAM = 3'd4;
    localparam ACCESS_IGNORED   = 3'd5;

    reg [2:0] access;
    reg [1:0] access_wait;
    reg [2:0] counter_select;

    always @(posedge clk) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;

        if (rst) begin
            access         <= ACCESS_NONE;
            mask_valid     <= 1'b0;
            histogram_read <= 1'b0;
        end else begin
            case (access)
                ACCESS_NONE: begin
                    if (reg_valid & (hit_mask | hit_counter | hit_histogram)) begin
                        mask_port         <= reg_addr[8];
                        mask_word         <= offset[3:0];
                        mask_data         <= reg_wdata;
                        mask_read_address <= {reg_addr[8], offset[3:0]};
                        counter_select    <= {reg_addr[8], offset[1:0]};
                        histogram_address <= reg_addr[6:0];
                        access_wait       <= 2'd2;
                        if (reg_write & hit_mask) begin
                            mask_valid <= 1'b1;
                            access     <= ACCESS_MASK;
                        end else if (reg_write) begin
                            access <= ACCESS_IGNORED;
                        end else if (hit_mask) begin
                            access <= ACCESS_MASK_READ;
                        end else if (hit_counter) begin
                            access <= ACCESS_COUNTER;
                        end else begin
                            histogram_read <= 1'b1;
                            access         <= ACCESS_HISTOGRAM;
                        end
                    end
                end
                ACCESS_MASK: begin
                    if (mask_done) begin
                        mask_valid <= 1'b0;
                        reg_ack    <= 1'b1;
                        access     <= ACCESS_NONE;
                    end
                end
                ACCESS_MASK_READ: begin
                    access_wait <= access_wait - 2'd1;
                    if (access_wait == 2'd1) begin
                        reg_ack   <= 1'b1;
                        reg_rdata <= mask_read_data;
                        access    <= ACCESS_NONE;
                    end
                end
                ACCESS_COUNTER: begin
                    reg_ack <= 1'b1;
                    case (counter_select[1:0])
                        2'd0: reg_rdata <= frames_held[32*counter_select[2] +: 32];
                        2'd1: reg_rdata <= records_held[32*counter_select[2] +: 32];
                        2'd2: reg_rdata <= {22'd0, dirty_peak_held[10*counter_select[2] +: 10]};
                        default: reg_rdata <= aborted_held[32*counter_select[2] +: 32];
                    endcase
                    access <= ACCESS_NONE;
                end
                ACCESS_HISTOGRAM: begin
                    if (histogram_done) begin
                        histogram_read <= 1'b0;
                        reg_ack        <= 1'b1;
                        reg_rdata      <= histogram_data;
                        access         <= ACCESS_NONE;
                    end
                end
                default: begin
                    reg_ack <= 1'b1;
                    access  <= ACCESS_NONE;
                end
            endcase
        end
    end

endmodule
