// USB FIFO, synchronous 245 mode

module usb_fifo (
    input  wire       clk,
    input  wire       reset,

    input  wire [7:0] d_in,
    output reg  [7:0] d_out = 8'h00,
    output reg        d_oe = 1'b0,
    input  wire       rxf_n,
    input  wire       txe_n,
    (* syn_useioff *)
    output reg        rd_n = 1'b1,
    (* syn_useioff *)
    output reg        wr_n = 1'b1,
    (* syn_useioff *)
    output reg        oe_n = 1'b1,
    output wire       siwu_n,

    output wire       rx_valid,
    output wire [7:0] rx_data,
    input  wire       rx_ready,

    input  wire       tx_valid,
    input  wire [7:0] tx_data,
    output wire       tx_ready,

    output wire       active
);

    localparam IDLE       = 3'd0;
    localparam READ_OPEN  = 3'd1;
    localparam READ       = 3'd2;
    localparam READ_CLOSE = 3'd3;
    localparam WRITE      = 3'd4;

    reg [2:0] state = IDLE;

    // Sample the pins in their I/O registers. A byte was taken at the last
    // edge when RD# was low before it and RXF# was low at it.
    (* syn_useioff *) reg [7:0] d_sample = 8'h00;
    (* syn_useioff *) reg       rxf_sample = 1'b1;
    (* syn_useioff *) reg       txe_sample = 1'b1;
    reg                         rd_was_low = 1'b0;

    always @(posedge clk) begin
        d_sample   <= d_in;
        rxf_sample <= rxf_n;
        txe_sample <= txe_n;
        rd_was_low <= state == READ;
    end

    wire byte_taken = rd_was_low & ~rxf_sample & ~reset;

    // receive bytes
    wire [4:0] rx_count;

    byte_fifo #(.DEPTH_LOG2(4)) receive (
        .clk(clk),
        .reset(reset),
        .write(byte_taken),
        .write_data(d_sample),
        .read(rx_ready),
        .read_data(rx_data),
        .count(rx_count)
    );

    assign rx_valid = rx_count != 5'd0;

    // Allow RD# only with room for four more bytes. Two bytes can still be
    // in flight after RD# rises, one in the pins and one in d_sample.
    wire rx_room = rx_count <= 5'd12;

    // TXE# reaches the decision two cycles late through the input and output
    // registers, so a byte is presented at most every third cycle. The chip
    // then has room for every byte presented and none is lost. The data is
    // set up a cycle ahead of WR#, which leaves it a whole cycle of output
    // delay outside the I/O registers.
    reg [1:0] write_gap = 2'd0;
    reg       wr_low = 1'b0;
    reg       data_ready = 1'b0;
    wire      present;

    // transmit bytes
    wire [4:0] tx_count;
    wire [7:0] tx_head;
    wire       tx_empty = tx_count == 5'd0;

    byte_fifo #(.DEPTH_LOG2(4)) transmit (
        .clk(clk),
        .reset(reset),
        .write(tx_valid),
        .write_data(tx_data),
        .read(present),
        .read_data(tx_head),
        .count(tx_count)
    );

    assign tx_ready = tx_count != 5'd16;
    assign present  = state == WRITE && !wr_low && write_gap == 2'd0 && !txe_sample && data_ready;

    // choose the next bus state
    reg [2:0] next_state;

    always @(*) begin
        next_state = state;
        case (state)
            IDLE:
                if (!tx_empty && !txe_sample)
                    next_state = WRITE;
                else if (!rxf_sample && rx_room)
                    next_state = READ_OPEN;
            READ_OPEN:
                next_state = READ;
            READ:
                if (rxf_sample || !rx_room || !tx_empty)
                    next_state = READ_CLOSE;
            READ_CLOSE:
                next_state = IDLE;
            WRITE:
                if (!present && !wr_low && tx_empty && write_gap == 2'd0)
                    next_state = IDLE;
            default:
                next_state = IDLE;
        endcase
    end

    // The strobes are registered twice, once in the I/O register that drives
    // the pin and once in the fabric for the logic, because an I/O register
    // can drive nothing but its pin.
    always @(posedge clk) begin
        if (reset) begin
            state      <= IDLE;
            rd_n       <= 1'b1;
            wr_n       <= 1'b1;
            wr_low     <= 1'b0;
            oe_n       <= 1'b1;
            d_oe       <= 1'b0;
            write_gap  <= 2'd0;
            data_ready <= 1'b0;
        end else begin
            state  <= next_state;
            rd_n   <= next_state != READ;
            oe_n   <= next_state != READ_OPEN && next_state != READ && next_state != READ_CLOSE;
            d_oe   <= next_state == WRITE;
            wr_n   <= ~present;
            wr_low <= present;

            if (!present) begin
                d_out      <= tx_head;
                data_ready <= !tx_empty;
            end else begin
                data_ready <= 1'b0;
            end

            if (present)
                write_gap <= 2'd2;
            else if (write_gap != 2'd0)
                write_gap <= write_gap - 1'b1;
        end
    end

    assign siwu_n = 1'b1;
    assign active = state != IDLE;

endmodule
