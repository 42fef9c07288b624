// DDR output

module ddr_out #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] rise,
    input  wire [WIDTH-1:0] fall,
    output wire [WIDTH-1:0] pad
);

`ifdef SYNTHESIS
    genvar i;

    // drive each pin from its IOLOGIC
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : gen_bit
            ODDRX1F drive (
                .D0(rise[i]),
                .D1(fall[i]),
                .SCLK(clk),
                .RST(1'b0),
                .Q(pad[i])
            );
        end
    endgenerate
`else
    reg [WIDTH-1:0] rise_hold;
    reg [WIDTH-1:0] fall_hold;

    // register both halves on the rising edge
    always @(posedge clk) begin
        rise_hold <= rise;
        fall_hold <= fall;
    end

    assign pad = clk ? rise_hold : fall_hold;
`endif

endmodule
