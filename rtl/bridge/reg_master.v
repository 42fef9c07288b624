// Register bus master side of one crossing

module reg_master (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire        cancel,
    input  wire        write,
    input  wire [15:0] addr,
    input  wire [31:0] wdata,
    output wire        answered,
    output wire        pending,

    input  wire        snapshot,

    output reg         request_toggle = 1'b0,
    output reg         request_write = 1'b0,
    output reg  [15:0] request_addr = 16'd0,
    output reg  [31:0] request_wdata = 32'd0,
    output reg         snapshot_toggle = 1'b0,
    input  wire        answer_toggle
);

    wire answer_sync;

    sync_bits #(.WIDTH(1)) answer (
        .clk(clk),
        .in(answer_toggle),
        .out(answer_sync)
    );

    reg waiting = 1'b0;

    assign pending  = request_toggle != answer_sync;
    assign answered = waiting && !pending;

    // flip the snapshot toggle on request
    always @(posedge clk) begin
        if (snapshot)
            snapshot_toggle <= ~snapshot_toggle;
    end

    // A reset leaves request_toggle and the request fields alone. An access
    // still open in the other domain then finishes there, its answer is
    // dropped, and the crossing is idle again without a new request.
    always @(posedge clk) begin
        if (reset || cancel || answered)
            waiting <= 1'b0;

        if (!reset && start && !pending) begin
            request_toggle <= ~request_toggle;
            request_write  <= write;
            request_addr   <= addr;
            request_wdata  <= wdata;
            waiting        <= 1'b1;
        end
    end

`ifdef FORMAL
    // The request fields never change while a request is unanswered, and
    // change only together with the toggle that starts a new one.
    reg        past_valid = 1'b0;
    reg        past_pending = 1'b0;
    reg        past_toggle = 1'b0;
    reg [48:0] past_fields = 49'd0;

    always @(posedge clk) begin
        past_valid   <= 1'b1;
        past_pending <= pending;
        past_toggle  <= request_toggle;
        past_fields  <= {request_write, request_addr, request_wdata};
    end

    always @(*) begin
        if (past_valid && past_pending) begin
            assert (request_toggle == past_toggle);
            assert ({request_write, request_addr, request_wdata} == past_fields);
        end
        if (past_valid && request_toggle == past_toggle)
            assert ({request_write, request_addr, request_wdata} == past_fields);
    end
`endif

endmodule
