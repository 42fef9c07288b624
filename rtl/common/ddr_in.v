// DDR input capture

module ddr_in #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] pad,
    output wire [WIDTH-1:0] rise,
    output wire [WIDTH-1:0] fall
);

`ifdef SYNTHESIS
    genvar i;

    // capture each pin in its IOLOGIC
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : gen_bit
            IDDRX1F capture (
                .D(pad[i]),
                .SCLK(clk),
                .RST(1'b0),
                .Q0(rise[i]),
                .Q1(fall[i])
            );
        end
    endgenerate
`else
    reg [WIDTH-1:0] rise_edge;
    reg [WIDTH-1:0] fall_edge;
    reg [WIDTH-1:0] rise_out;
    reg [WIDTH-1:0] fall_out;

    // sample both edges
    always @(posedge clk)
        rise_edge <= pad;

    always @(negedge clk)
        fall_edge <= pad;

    // present both on the rising edge as IDDRX1F does
    always @(posedge clk) begin
        rise_out <= rise_edge;
        fall_out <= fall_edge;
    end

    assign rise = rise_out;
    assign fall = fall_out;
`endif

endmodule
