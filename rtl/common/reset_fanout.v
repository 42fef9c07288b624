// Reset copies for far units

module reset_fanout #(
    parameter COPIES = 4
) (
    input  wire              clk,
    input  wire              async_reset,
    input  wire              reset,
    output wire [COPIES-1:0] copy
);

    genvar i;

    // Each copy asserts at once with the domain's reset request and releases
    // one cycle after the synchronized reset, all on the same edge. The
    // copies are kept apart in synthesis so that each can be placed near its
    // own unit instead of one net reaching every flip-flop of the domain.
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : gen_copy
`ifdef SYNTHESIS
            (* keep *) FD1S3BX stage (
                .CK(clk),
                .PD(async_reset),
                .D(reset),
                .Q(copy[i])
            );
`else
            reg stage = 1'b1;

            always @(posedge clk or posedge async_reset)
                if (async_reset)
                    stage <= 1'b1;
                else
                    stage <= reset;

            assign copy[i] = stage;
`endif
        end
    endgenerate

endmodule
