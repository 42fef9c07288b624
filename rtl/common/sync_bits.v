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

`ifdef ZERO_WAIT_PROOF
    // Let the first stage take a one-bit change a cycle late, never twice in
    // a row and each synchronizer on its own. This models a bit that meets
    // the crossing bound but resolves late, so that a handshake bit can
    // arrive a cycle ahead of a pointer step that was launched before it.
    (* anyseq *) wire late_pick;
    wire [WIDTH-1:0] capture;
    reg              late_last = 1'b0;
    wire [WIDTH-1:0] arriving = in ^ stage[0];
    wire             one_step = arriving != 0 && (arriving & (arriving - 1'b1)) == 0;
    wire             late = late_pick && one_step && !late_last;

    assign capture = late ? stage[0] : in;

    always @(posedge clk)
        late_last <= late;
`endif

    integer i;

    // shift through the stages
    always @(posedge clk) begin
`ifdef ZERO_WAIT_PROOF
        stage[0] <= capture;
`else
        stage[0] <= in;
`endif
        for (i = 1; i < STAGES; i = i + 1)
            stage[i] <= stage[i-1];
    end

    assign out = stage[STAGES-1];

`ifdef GRAY_PROOF
    // Compare the input across each step of the global clock. The input is
    // a register of its source domain, so a step holds at most one of its
    // edges, and one bit per step is one bit per source clock.
    reg [WIDTH-1:0] in_last;
    reg             in_seen = 1'b0;

    always @($global_clock) begin
        in_last <= in;
        in_seen <= 1'b1;
    end

    wire [WIDTH-1:0] in_change = in ^ in_last;

    always @*
        if (in_seen)
            one_bit_step: assert ((in_change & (in_change - 1'b1)) == 0);
`endif

endmodule
