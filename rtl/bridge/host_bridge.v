// Host bridge

module host_bridge #(
    parameter [31:0] VERSION = 32'h0003_0002,
    parameter [31:0] FEATURES = 32'h0000_0006
) (
    input  wire         usb_clk,
    input  wire         usb_reset,

    input  wire [7:0]   usb_d_in,
    output wire [7:0]   usb_d_out,
    output wire         usb_d_oe,
    input  wire         usb_rxf_n,
    input  wire         usb_txe_n,
    output wire         usb_rd_n,
    output wire         usb_wr_n,
    output wire         usb_oe_n,
    output wire         usb_siwu_n,

    input  wire [3:0]   rx_clk,
    input  wire [3:0]   rx_reset,
    input  wire         tx_clk,
    input  wire         tx_reset,
    input  wire         book_clk,
    input  wire         book_reset,

    output wire [3:0]   rx_reg_valid,
    output wire [3:0]   rx_reg_write,
    output wire [63:0]  rx_reg_addr,
    output wire [127:0] rx_reg_wdata,
    input  wire [3:0]   rx_reg_ack,
    input  wire [127:0] rx_reg_rdata,
    output wire [3:0]   rx_reg_snapshot,

    output wire         tx_reg_valid,
    output wire         tx_reg_write,
    output wire [15:0]  tx_reg_addr,
    output wire [31:0]  tx_reg_wdata,
    input  wire         tx_reg_ack,
    input  wire [31:0]  tx_reg_rdata,
    output wire         tx_reg_snapshot,

    output wire         book_reg_valid,
    output wire         book_reg_write,
    output wire [15:0]  book_reg_addr,
    output wire [31:0]  book_reg_wdata,
    input  wire         book_reg_ack,
    input  wire [31:0]  book_reg_rdata,
    output wire         book_reg_snapshot,

    input  wire         tx_pll_lock,
    input  wire         book_pll_lock,
    output reg  [5:0]   reset_request = 6'd0,
    output wire [7:0]   led,
    output wire [3:0]   feed_phy_reset_n,
    input  wire [3:0]   feed_phy_int_n,
    output wire [1:0]   out_phy_reset_n,
    output reg  [31:0]  rx_target = {4{8'h27}},
    input  wire [1:0]   out_phy_int_n,

    output wire         feed_mdc,
    output wire         feed_mdio_out,
    output wire         feed_mdio_oe,
    input  wire         feed_mdio_in,
    output wire         out_mdc,
    output wire         out_mdio_out,
    output wire         out_mdio_oe,
    input  wire         out_mdio_in
);

    localparam [31:0] IDENTITY = 32'h4C4F_4231;

    localparam DOMAIN_TX    = 3'd4;
    localparam DOMAIN_BOOK  = 3'd5;
    localparam DOMAIN_LOCAL = 3'd6;
    localparam DOMAIN_NONE  = 3'd7;

    localparam STATUS_DONE        = 8'h00;
    localparam STATUS_TIMEOUT     = 8'h01;
    localparam STATUS_NO_REGISTER = 8'h02;
    localparam STATUS_BAD_COMMAND = 8'h03;

    // USB FIFO
    wire       rx_valid;
    wire [7:0] rx_data;
    wire       rx_take;
    wire       tx_valid;
    wire [7:0] tx_data;
    wire       tx_ready;
    wire       bus_active;

    usb_fifo fifo (
        .clk(usb_clk),
        .reset(usb_reset),
        .d_in(usb_d_in),
        .d_out(usb_d_out),
        .d_oe(usb_d_oe),
        .rxf_n(usb_rxf_n),
        .txe_n(usb_txe_n),
        .rd_n(usb_rd_n),
        .wr_n(usb_wr_n),
        .oe_n(usb_oe_n),
        .siwu_n(usb_siwu_n),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .rx_ready(rx_take),
        .tx_valid(tx_valid),
        .tx_data(tx_data),
        .tx_ready(tx_ready),
        .active(bus_active)
    );

    // Crossings, index 0 to 3 for rx_clk[n], 4 for tx_clk, 5 for book_clk
    wire [5:0]   domain_clk   = {book_clk, tx_clk, rx_clk};
    wire [5:0]   domain_reset = {book_reset, tx_reset, rx_reset};
    wire [5:0]   reg_valid_all;
    wire [5:0]   reg_write_all;
    wire [95:0]  reg_addr_all;
    wire [191:0] reg_wdata_all;
    wire [5:0]   reg_ack_all   = {book_reg_ack, tx_reg_ack, rx_reg_ack};
    wire [191:0] reg_rdata_all = {book_reg_rdata, tx_reg_rdata, rx_reg_rdata};
    wire [5:0]   reg_snapshot_all;

    reg  [5:0]   master_start = 6'd0;
    reg  [5:0]   master_cancel = 6'd0;
    reg          access_write = 1'b0;
    reg  [15:0]  access_addr = 16'd0;
    reg  [31:0]  access_wdata = 32'd0;
    reg          snapshot_pulse = 1'b0;
    wire [5:0]   master_answered;
    wire [5:0]   master_pending;
    wire [5:0]   master_late_write;
    wire [95:0]  request_addr_all;
    wire [11:0]  answer_status_all;
    wire [191:0] answer_rdata_all;
    wire [5:0]   heartbeat;

    genvar d;

    generate
        for (d = 0; d < 6; d = d + 1) begin : crossing
            wire        request_toggle;
            wire        request_write;
            wire [15:0] request_addr;
            wire [31:0] request_wdata;
            wire        snapshot_toggle;
            wire        answer_toggle;
            wire [1:0]  answer_status;
            wire [31:0] answer_rdata;

            reg_master master (
                .clk(usb_clk),
                .reset(usb_reset),
                .start(master_start[d]),
                .cancel(master_cancel[d]),
                .write(access_write),
                .addr(access_addr),
                .wdata(access_wdata),
                .answered(master_answered[d]),
                .pending(master_pending[d]),
                .late_write(master_late_write[d]),
                .snapshot(snapshot_pulse),
                .request_toggle(request_toggle),
                .request_write(request_write),
                .request_addr(request_addr),
                .request_wdata(request_wdata),
                .snapshot_toggle(snapshot_toggle),
                .answer_toggle(answer_toggle),
                .answer_done(answer_status == 2'd0)
            );

            assign answer_status_all[2*d +: 2]  = answer_status;
            assign answer_rdata_all[32*d +: 32] = answer_rdata;
            assign request_addr_all[16*d +: 16] = request_addr;

            reg_endpoint endpoint (
                .clk(domain_clk[d]),
                .reset(domain_reset[d]),
                .request_toggle(request_toggle),
                .request_write(request_write),
                .request_addr(request_addr),
                .request_wdata(request_wdata),
                .snapshot_toggle(snapshot_toggle),
                .answer_toggle(answer_toggle),
                .answer_status(answer_status),
                .answer_rdata(answer_rdata),
                .heartbeat(heartbeat[d]),
                .reg_valid(reg_valid_all[d]),
                .reg_write(reg_write_all[d]),
                .reg_addr(reg_addr_all[16*d +: 16]),
                .reg_wdata(reg_wdata_all[32*d +: 32]),
                .reg_ack(reg_ack_all[d]),
                .reg_rdata(reg_rdata_all[32*d +: 32]),
                .reg_snapshot(reg_snapshot_all[d])
            );
        end
    endgenerate

    assign rx_reg_valid      = reg_valid_all[3:0];
    assign rx_reg_write      = reg_write_all[3:0];
    assign rx_reg_addr       = reg_addr_all[63:0];
    assign rx_reg_wdata      = reg_wdata_all[127:0];
    assign rx_reg_snapshot   = reg_snapshot_all[3:0];
    assign tx_reg_valid      = reg_valid_all[4];
    assign tx_reg_write      = reg_write_all[4];
    assign tx_reg_addr       = reg_addr_all[79:64];
    assign tx_reg_wdata      = reg_wdata_all[159:128];
    assign tx_reg_snapshot   = reg_snapshot_all[4];
    assign book_reg_valid    = reg_valid_all[5];
    assign book_reg_write    = reg_write_all[5];
    assign book_reg_addr     = reg_addr_all[95:80];
    assign book_reg_wdata    = reg_wdata_all[191:160];
    assign book_reg_snapshot = reg_snapshot_all[5];

    // map an address to its domain
    function [2:0] domain_of;
        input [15:0] address;
        begin
            casez (address)
                16'b0000_0000_????_????: domain_of = DOMAIN_LOCAL;
                16'b0000_0001_????_????: domain_of = DOMAIN_TX;
                16'b0001_00??_????_????: domain_of = {1'b0, address[9:8]};
                16'b0001_1000_????_????: domain_of = DOMAIN_TX;
                16'b0010_????_????_????: domain_of = DOMAIN_BOOK;
                16'b0011_????_????_????: domain_of = DOMAIN_BOOK;
                16'b010?_????_????_????: domain_of = DOMAIN_BOOK;
                16'b0110_????_????_????: domain_of = DOMAIN_BOOK;
                16'b0111_00??_????_????: domain_of = DOMAIN_BOOK;
                16'b0111_01??_????_????: domain_of = DOMAIN_TX;
                16'b0111_1???_????_????: domain_of = DOMAIN_BOOK;
                default:                 domain_of = DOMAIN_NONE;
            endcase
        end
    endfunction

    // status inputs into usb_clk
    wire [7:0] status_sync;
    wire [5:0] interrupt_sync;
    wire [5:0] heartbeat_sync;

    sync_bits #(.WIDTH(8)) status_inputs (
        .clk(usb_clk),
        .in({domain_reset, book_pll_lock, tx_pll_lock}),
        .out(status_sync)
    );

    sync_bits #(.WIDTH(6)) interrupt_inputs (
        .clk(usb_clk),
        .in(~{out_phy_int_n, feed_phy_int_n}),
        .out(interrupt_sync)
    );

    sync_bits #(.WIDTH(6)) heartbeat_inputs (
        .clk(usb_clk),
        .in(heartbeat),
        .out(heartbeat_sync)
    );

    wire [1:0] pll_locked   = status_sync[1:0];
    wire [5:0] domain_held  = status_sync[7:2];

    // watch each domain clock for edges
    reg [5:0] heartbeat_last = 6'd0;
    reg [5:0] clock_running = 6'd0;

    generate
        for (d = 0; d < 6; d = d + 1) begin : presence
            reg [6:0] silence = 7'd0;

            always @(posedge usb_clk) begin
                heartbeat_last[d] <= heartbeat_sync[d];
                if (heartbeat_sync[d] != heartbeat_last[d]) begin
                    silence          <= 7'd0;
                    clock_running[d] <= 1'b1;
                end else if (silence == 7'd64) begin
                    clock_running[d] <= 1'b0;
                end else begin
                    silence <= silence + 1'b1;
                end
            end
        end
    endgenerate

    // MDIO masters
    reg         mdio_start_left = 1'b0;
    reg         mdio_start_right = 1'b0;
    reg  [27:0] mdio_command_left = 28'd0;
    reg  [27:0] mdio_command_right = 28'd0;
    wire        mdio_busy_left;
    wire        mdio_busy_right;
    wire [15:0] mdio_data_left;
    wire [15:0] mdio_data_right;

    mdio_master mdio_left (
        .clk(usb_clk),
        .reset(usb_reset),
        .start(mdio_start_left),
        .op(mdio_command_left[27:26]),
        .phy(mdio_command_left[25:21]),
        .phy_register(mdio_command_left[20:16]),
        .data(mdio_command_left[15:0]),
        .busy(mdio_busy_left),
        .read_data(mdio_data_left),
        .mdc(feed_mdc),
        .mdio_out(feed_mdio_out),
        .mdio_oe(feed_mdio_oe),
        .mdio_in(feed_mdio_in)
    );

    mdio_master mdio_right (
        .clk(usb_clk),
        .reset(usb_reset),
        .start(mdio_start_right),
        .op(mdio_command_right[27:26]),
        .phy(mdio_command_right[25:21]),
        .phy_register(mdio_command_right[20:16]),
        .data(mdio_command_right[15:0]),
        .busy(mdio_busy_right),
        .read_data(mdio_data_right),
        .mdc(out_mdc),
        .mdio_out(out_mdio_out),
        .mdio_oe(out_mdio_oe),
        .mdio_in(out_mdio_in)
    );

    // global registers
    reg [31:0] scratch = 32'd0;
    reg [8:0]  led_control = 9'd0;
    reg [5:0]  phy_reset = 6'h3F;
    reg [31:0] timeout_count = 32'd0;
    reg [31:0] error_count = 32'd0;
    reg [31:0] timeout_count_held = 32'd0;
    reg [31:0] error_count_held = 32'd0;
    reg [15:0] reg_timeout = 16'd600;
    reg [31:0] late_writes = 32'd0;
    reg        late_recorded = 1'b0;
    reg [15:0] late_address = 16'd0;

    wire [31:0] status_word = {2'd0, master_pending, 2'd0, clock_running,
                               2'd0, domain_held, 6'd0, pll_locked};

    reg        local_hit;
    reg [31:0] local_rdata;

    // read the global registers
    always @(*) begin
        local_hit   = 1'b1;
        local_rdata = 32'd0;
        case (access_addr[7:0])
            8'h00: local_rdata = IDENTITY;
            8'h01: local_rdata = VERSION;
            8'h02: local_rdata = scratch;
            8'h03: local_rdata = {26'd0, reset_request};
            8'h04: local_rdata = status_word;
            8'h05: local_rdata = 32'd0;
            8'h06: local_rdata = {16'd0, reg_timeout};
            8'h07: local_rdata = {23'd0, led_control};
            8'h08: local_rdata = {26'd0, phy_reset};
            8'h09: local_rdata = {26'd0, interrupt_sync};
            8'h0A: local_rdata = timeout_count_held;
            8'h0B: local_rdata = error_count_held;
            8'h0C: local_rdata = late_writes;
            8'h0D: local_rdata = {late_recorded, 15'd0, late_address};
            8'h0E: local_rdata = FEATURES;
            8'h10: local_rdata = {4'd0, mdio_command_left};
            8'h11: local_rdata = {mdio_busy_left, 15'd0, mdio_data_left};
            8'h12: local_rdata = {4'd0, mdio_command_right};
            8'h13: local_rdata = {mdio_busy_right, 15'd0, mdio_data_right};
            8'h14, 8'h15, 8'h16, 8'h17:
                local_rdata = {23'd0, rx_target[8*access_addr[1:0] + 7], 1'b0,
                               rx_target[8*access_addr[1:0] +: 7]};
            default: local_hit = 1'b0;
        endcase
    end

    // command sequencer
    localparam S_OP       = 4'd0;
    localparam S_PARAM    = 4'd1;
    localparam S_DISPATCH = 4'd2;
    localparam S_ACCESS   = 4'd3;
    localparam S_LOCAL    = 4'd4;
    localparam S_REMOTE   = 4'd5;
    localparam S_ANSWER   = 4'd6;
    localparam S_BLOCK    = 4'd7;
    localparam S_SEND     = 4'd8;
    localparam S_HOLD     = 4'd9;

    localparam ANSWER_DONE      = 2'd0;
    localparam ANSWER_ABANDONED = 2'd3;

    localparam OP_WRITE = 8'h01;
    localparam OP_READ  = 8'h02;
    localparam OP_BLOCK = 8'h03;

    reg [3:0]  state = S_OP;
    reg [3:0]  after_send = S_OP;
    reg [7:0]  op = 8'd0;
    reg [55:0] params = 56'd0;
    reg [2:0]  params_left = 3'd0;
    reg [19:0] silence = 20'd0;
    reg [55:0] send_bytes = 56'd0;
    reg [2:0]  send_left = 3'd0;
    reg [2:0]  domain = 3'd0;
    reg [7:0]  access_status = 8'd0;
    reg [31:0] access_rdata = 32'd0;
    reg [8:0]  words_left = 9'd0;
    reg [7:0]  block_status = 8'd0;
    reg [2:0]  settle = 3'd0;
    reg [21:0] activity = 22'd0;
    reg [15:0] elapsed = 16'd0;

    wire [15:0] timeout_cycles = reg_timeout < 16'd64 ? 16'd64 : reg_timeout;
    wire        expired        = elapsed >= timeout_cycles;
    wire [1:0]  answer_status = answer_status_all[2*domain +: 2];
    wire [31:0] answer_rdata  = answer_rdata_all[32*domain +: 32];

    assign rx_take  = rx_valid && (state == S_OP || state == S_PARAM);
    assign tx_valid = state == S_SEND && tx_ready;
    assign tx_data  = send_bytes[55:48];

    wire [7:0]  tag         = op == OP_WRITE ? params[55:48] :
                              op == OP_READ  ? params[23:16] : params[31:24];
    wire [7:0]  block_count = params[7:0];

    always @(posedge usb_clk) begin
        master_start     <= 6'd0;
        master_cancel    <= 6'd0;
        snapshot_pulse   <= 1'b0;
        mdio_start_left  <= 1'b0;
        mdio_start_right <= 1'b0;
        if (activity != 22'd0)
            activity <= activity - 1'b1;

        if (usb_reset) begin
            state         <= S_OP;
            reset_request <= 6'd0;
            scratch       <= 32'd0;
            reg_timeout   <= 16'd600;
            led_control   <= 9'd0;
            phy_reset     <= 6'h3F;
            rx_target     <= {4{8'h27}};
            timeout_count <= 32'd0;
            error_count   <= 32'd0;
        end else begin
            case (state)
                // take the first byte of a command
                S_OP: begin
                    if (rx_take) begin
                        op      <= rx_data;
                        silence <= 20'd0;
                        case (rx_data)
                            OP_WRITE: begin params_left <= 3'd7; state <= S_PARAM; end
                            OP_READ:  begin params_left <= 3'd3; state <= S_PARAM; end
                            OP_BLOCK: begin params_left <= 3'd4; state <= S_PARAM; end
                            default: begin
                                error_count <= error_count + 1'b1;
                                send_bytes  <= {8'hFF, rx_data, STATUS_BAD_COMMAND, 32'd0};
                                send_left   <= 3'd3;
                                after_send  <= S_OP;
                                state       <= S_SEND;
                            end
                        endcase
                    end
                end

                // collect the fields, dropping a command that stalls part-way
                S_PARAM: begin
                    if (rx_take) begin
                        params      <= {params[47:0], rx_data};
                        params_left <= params_left - 1'b1;
                        silence     <= 20'd0;
                        if (params_left == 3'd1)
                            state <= S_DISPATCH;
                    end else if (silence == 20'hFFFFF) begin
                        error_count <= error_count + 1'b1;
                        state       <= S_OP;
                    end else begin
                        silence <= silence + 1'b1;
                    end
                end

                // decode the command
                S_DISPATCH: begin
                    case (op)
                        OP_WRITE: begin
                            access_write <= 1'b1;
                            access_addr  <= params[47:32];
                            access_wdata <= params[31:0];
                            state        <= S_ACCESS;
                        end
                        OP_READ: begin
                            access_write <= 1'b0;
                            access_addr  <= params[15:0];
                            state        <= S_ACCESS;
                        end
                        default: begin
                            access_write <= 1'b0;
                            access_addr  <= params[23:8];
                            words_left   <= block_count == 8'd0 ? 9'd256 : {1'b0, block_count};
                            block_status <= STATUS_DONE;
                            send_bytes   <= {8'h83, tag, block_count, 32'd0};
                            send_left    <= 3'd3;
                            after_send   <= S_BLOCK;
                            state        <= S_SEND;
                        end
                    endcase
                end

                // start one register access
                S_ACCESS: begin
                    domain <= domain_of(access_addr);
                    case (domain_of(access_addr))
                        DOMAIN_LOCAL: begin
                            access_status <= local_hit ? STATUS_DONE : STATUS_NO_REGISTER;
                            access_rdata  <= access_write || !local_hit ? 32'd0 : local_rdata;
                            settle        <= 3'd0;
                            state         <= S_LOCAL;
                            if (access_write && local_hit) begin
                                case (access_addr[7:0])
                                    8'h02: scratch       <= access_wdata;
                                    8'h03: reset_request <= access_wdata[5:0];
                                    8'h05: begin
                                        snapshot_pulse     <= 1'b1;
                                        timeout_count_held <= timeout_count;
                                        error_count_held   <= error_count;
                                        settle             <= 3'd4;
                                    end
                                    8'h06: reg_timeout   <= access_wdata[15:0];
                                    8'h07: led_control   <= access_wdata[8:0];
                                    8'h08: phy_reset     <= access_wdata[5:0];
                                    8'h10: if (!mdio_busy_left) begin
                                        mdio_command_left <= access_wdata[27:0];
                                        mdio_start_left   <= 1'b1;
                                    end
                                    8'h12: if (!mdio_busy_right) begin
                                        mdio_command_right <= access_wdata[27:0];
                                        mdio_start_right   <= 1'b1;
                                    end
                                    8'h14, 8'h15, 8'h16, 8'h17:
                                        rx_target[8*access_addr[1:0] +: 8] <= {access_wdata[8],
                                                                                access_wdata[6:0]};
                                    default: ;
                                endcase
                            end
                        end
                        DOMAIN_NONE: begin
                            access_status <= STATUS_NO_REGISTER;
                            access_rdata  <= 32'd0;
                            state         <= S_ANSWER;
                        end
                        default: begin
                            elapsed <= 16'd0;
                            if (master_pending[domain_of(access_addr)]) begin
                                timeout_count <= timeout_count + 1'b1;
                                access_status <= STATUS_TIMEOUT;
                                access_rdata  <= 32'd0;
                                state         <= S_ANSWER;
                            end else begin
                                master_start[domain_of(access_addr)] <= 1'b1;
                                state <= S_REMOTE;
                            end
                        end
                    endcase
                end

                // Hold the sequencer a few cycles after a snapshot write, so the
                // snapshot pulse reaches every domain ahead of the next access.
                S_LOCAL: begin
                    if (settle == 3'd0)
                        state <= S_ANSWER;
                    else
                        settle <= settle - 1'b1;
                end

                // Wait for the crossing. An answer abandoned by a domain reset
                // still ends with a timeout, at the usual time.
                S_REMOTE: begin
                    elapsed <= elapsed + 1'b1;
                    if (master_answered[domain] && answer_status == ANSWER_ABANDONED) begin
                        state <= S_HOLD;
                    end else if (master_answered[domain]) begin
                        access_status <= {6'd0, answer_status};
                        access_rdata  <= answer_status == ANSWER_DONE ? answer_rdata : 32'd0;
                        state         <= S_ANSWER;
                    end else if (expired) begin
                        master_cancel[domain] <= 1'b1;
                        timeout_count <= timeout_count + 1'b1;
                        access_status <= STATUS_TIMEOUT;
                        access_rdata  <= 32'd0;
                        state         <= S_ANSWER;
                    end
                end

                S_HOLD: begin
                    elapsed <= elapsed + 1'b1;
                    if (expired) begin
                        timeout_count <= timeout_count + 1'b1;
                        access_status <= STATUS_TIMEOUT;
                        access_rdata  <= 32'd0;
                        state         <= S_ANSWER;
                    end
                end

                // queue the response of the access
                S_ANSWER: begin
                    activity <= 22'h3FFFFF;
                    case (op)
                        OP_WRITE: begin
                            send_bytes <= {8'h81, tag, access_status, 32'd0};
                            send_left  <= 3'd3;
                            after_send <= S_OP;
                            state      <= S_SEND;
                        end
                        OP_READ: begin
                            send_bytes <= {8'h82, tag, access_status, access_rdata};
                            send_left  <= 3'd7;
                            after_send <= S_OP;
                            state      <= S_SEND;
                        end
                        default: begin
                            if (block_status == STATUS_DONE)
                                block_status <= access_status;
                            send_bytes  <= {access_status == STATUS_DONE ? access_rdata : 32'd0, 24'd0};
                            send_left   <= 3'd4;
                            after_send  <= S_BLOCK;
                            state       <= S_SEND;
                            access_addr <= access_addr + 1'b1;
                            words_left  <= words_left - 1'b1;
                        end
                    endcase
                end

                // next word of a block read, zero after the first error
                S_BLOCK: begin
                    if (words_left == 9'd0) begin
                        send_bytes <= {block_status, 48'd0};
                        send_left  <= 3'd1;
                        after_send <= S_OP;
                        state      <= S_SEND;
                    end else if (block_status != STATUS_DONE) begin
                        send_bytes  <= 56'd0;
                        send_left   <= 3'd4;
                        after_send  <= S_BLOCK;
                        state       <= S_SEND;
                        access_addr <= access_addr + 1'b1;
                        words_left  <= words_left - 1'b1;
                    end else begin
                        state <= S_ACCESS;
                    end
                end

                // push the response bytes
                S_SEND: begin
                    if (tx_ready) begin
                        send_bytes <= {send_bytes[47:0], 8'd0};
                        send_left  <= send_left - 1'b1;
                        if (send_left == 3'd1)
                            state <= after_send;
                    end
                end

                default: state <= S_OP;
            endcase
        end
    end

    // Register the late answers before counting them, so the crossing from
    // the answer fields stays short. The request fields still hold in the
    // next cycle, because no request starts in the cycle its answer arrives.
    reg [5:0] late_seen = 6'd0;

    always @(posedge usb_clk)
        late_seen <= master_late_write;

    // Count every write that a domain applied after its access had ended
    // with a timeout. When answers of several domains meet in one cycle, the
    // highest domain number names the address. A new record wins over a read
    // of late_address that clears bit 31 in the same cycle.
    wire late_address_read = state == S_ACCESS && !access_write && access_addr == 16'h000D;

    wire [2:0] late_arrivals = {2'd0, late_seen[0]} + {2'd0, late_seen[1]} + {2'd0, late_seen[2]} +
                               {2'd0, late_seen[3]} + {2'd0, late_seen[4]} + {2'd0, late_seen[5]};
    integer    j;

    always @(posedge usb_clk) begin
        if (usb_reset) begin
            late_writes   <= 32'd0;
            late_recorded <= 1'b0;
            late_address  <= 16'd0;
        end else begin
            late_writes <= late_writes + {29'd0, late_arrivals};
            if (late_address_read)
                late_recorded <= 1'b0;
            for (j = 0; j < 6; j = j + 1) begin
                if (late_seen[j]) begin
                    late_recorded <= 1'b1;
                    late_address  <= request_addr_all[16*j +: 16];
                end
            end
        end
    end

    // outputs to the board
    wire [7:0] led_status = {clock_running[3:0] & ~domain_held[3:0],
                             activity != 22'd0 || bus_active,
                             ~domain_held[5], ~domain_held[4], &pll_locked};

    assign led              = led_control[8] ? led_control[7:0] : led_status;
    assign feed_phy_reset_n = ~phy_reset[3:0];
    assign out_phy_reset_n  = ~phy_reset[5:4];

endmodule
