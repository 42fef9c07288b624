// Receive FIFO reader

module line_reader (
    input  wire         clk,
    input  wire         rst,

    input  wire         rx_valid,
    input  wire [127:0] rx_word,
    output wire         rx_pop,
    input  wire         rx_flush,

    input  wire         drop,
    input  wire         apply,
    input  wire         apply_pop,

    output wire         idle,
    output wire         head,
    output wire         applying,
    output reg          header_missing,
    output reg  [15:0]  length,
    output reg  [31:0]  receive_time,
    output reg  [7:0]   channel,
    output reg  [7:0]   count,
    output reg  [15:0]  session,
    output reg  [63:0]  seq
);

    localparam S_IDLE   = 3'd0;
    localparam S_HEADER = 3'd1;
    localparam S_HEAD   = 3'd2;
    localparam S_DROP   = 3'd3;
    localparam S_APPLY  = 3'd4;

    reg [2:0]  state;
    reg [12:0] remaining;

    wire        take = rx_valid & ~rx_flush & ~rst;
    wire [15:0] length_less_one = length - 16'd1;

    assign idle     = (state == S_IDLE);
    assign head     = (state == S_HEAD);
    assign applying = (state == S_APPLY);

    assign rx_pop = take & ((state == S_IDLE) |
                            (state == S_HEADER && !header_missing) |
                            (state == S_DROP && remaining != 13'd0) |
                            (state == S_APPLY && apply_pop));

    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            remaining <= 13'd0;
            header_missing <= 1'b0;
        end else if (rx_flush) begin
            state <= S_IDLE;
        end else begin
            case (state)
                // Take the descriptor into registers only. The block RAM
                // output has no register of its own, so the word count is
                // worked out from the registered length in the header cycle.
                S_IDLE:
                    if (rx_valid) begin
                        length <= rx_word[127:112];
                        receive_time <= rx_word[111:80];
                        header_missing <= (rx_word[127:112] == 16'd0);
                        state <= S_HEADER;
                    end

                // take the packet header, if the packet has one
                S_HEADER: begin
                    remaining <= header_missing ? 13'd0 : {1'b0, length_less_one[15:4]};
                    if (header_missing) begin
                        state <= S_HEAD;
                    end else if (rx_valid) begin
                        channel <= rx_word[127:120];
                        count <= rx_word[119:112];
                        session <= rx_word[111:96];
                        seq <= rx_word[63:0];
                        state <= S_HEAD;
                    end
                end

                // wait for the arbiter
                S_HEAD:
                    if (drop)
                        state <= (remaining == 13'd0) ? S_IDLE : S_DROP;
                    else if (apply)
                        state <= (remaining == 13'd0) ? S_IDLE : S_APPLY;

                // discard the rest of the packet
                S_DROP:
                    if (rx_valid) begin
                        remaining <= remaining - 13'd1;
                        if (remaining == 13'd1)
                            state <= S_IDLE;
                    end

                // hand messages over one by one
                S_APPLY:
                    if (apply_pop) begin
                        remaining <= remaining - 13'd1;
                        if (remaining == 13'd1)
                            state <= S_IDLE;
                    end

                default:
                    state <= S_IDLE;
            endcase
        end
    end

    wire unused = &{1'b0, length_less_one[3:0], rx_word[79:64]};

endmodule
