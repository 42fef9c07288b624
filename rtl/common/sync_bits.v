// Bit synchronizer

module sync_bits #(
    parameter WIDTH = 1,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    (* async_reg = "true" *) reg [WIDTH-1:0] stage [0:STAGES-1];

    integer i;

    // shift through the stages
    always @(posedge clk) begin
        stage[0] <= in;
        for (i = 1; i < STAGES; i = i + 1)
            stage[i] <= stage[i-1];
    end

    assign out = stage[STAGES-1];

endmodule
