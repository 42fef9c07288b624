// MDIO master, clause 22

module mdio_master #(
    parameter HALF_PERIOD = 12
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire [1:0]  op,
    input  wire [4:0]  phy,
    input  wire [4:0]  phy_register,
    input  wire [15:0] data,
    output reg         busy = 1'b0,
    output reg  [15:0] read_data = 16'd0,

    output reg         mdc = 1'b0,
    output wire        mdio_out,
    output reg         mdio_oe = 1'b0,
    input  wire        mdio_in
);

    localparam OP_WRITE = 2'b01;
    localparam OP_READ  = 2'b10;

    wire mdio_sync;

    sync_bits #(.WIDTH(1)) sample (
        .clk(clk),
        .in(mdio_in),
        .out(mdio_sync)
    );

    reg [4:0]  divider = 5'd0;
    reg [5:0]  bit_index = 6'd0;
    reg [63:0] frame = {64{1'b1}};
    reg        reading = 1'b0;

    wire tick = divider == HALF_PERIOD - 1;

    assign mdio_out = frame[63];

    // Shift each bit out after the falling edge of MDC and sample read data
    // just before the rising edge, 400 ns after the previous one.
    always @(posedge clk) begin
        if (reset) begin
            busy    <= 1'b0;
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            divider <= 5'd0;
            frame   <= {64{1'b1}};
        end else if (!busy) begin
            divider <= 5'd0;
            mdc     <= 1'b0;
            if (start && (op == OP_WRITE || op == OP_READ)) begin
                busy      <= 1'b1;
                reading   <= op == OP_READ;
                bit_index <= 6'd0;
                mdio_oe   <= 1'b1;
                frame     <= {32'hFFFF_FFFF, 2'b01, op, phy, phy_register,
                              op == OP_READ ? 18'h3FFFF : {2'b10, data}};
            end
        end else begin
            divider <= tick ? 5'd0 : divider + 1'b1;
            if (tick && !mdc) begin
                mdc <= 1'b1;
                if (reading && bit_index >= 6'd48)
                    read_data <= {read_data[14:0], mdio_sync};
            end else if (tick) begin
                mdc <= 1'b0;
                if (bit_index == 6'd63) begin
                    busy    <= 1'b0;
                    mdio_oe <= 1'b0;
                    frame   <= {64{1'b1}};
                end else begin
                    bit_index <= bit_index + 1'b1;
                    frame     <= {frame[62:0], 1'b1};
                    mdio_oe   <= !(reading && bit_index >= 6'd45);
                end
            end
        end
    end

endmodule
