// Register bus endpoint in a clock domain

module reg_endpoint (
    input  wire        clk,
    input  wire        reset,

    input  wire        request_toggle,
    input  wire        request_write,
    input  wire [15:0] request_addr,
    input  wire [31:0] request_wdata,
    input  wire        snapshot_toggle,

    output reg         answer_toggle = 1'b0,
    output reg  [1:0]  answer_status = 2'd0,
    output reg  [31:0] answer_rdata = 32'd0,
    output wire        heartbeat,

    output reg         reg_valid = 1'b0,
    output reg         reg_write = 1'b0,
    output reg  [15:0] reg_addr = 16'd0,
    output reg  [31:0] reg_wdata = 32'd0,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    output reg         reg_snapshot = 1'b0
);

    localparam DONE        = 2'd0;
    localparam NO_REGISTER = 2'd2;
    localparam ABANDONED   = 2'd3;

    // synchronize both toggles
    wire request_sync;
    wire snapshot_sync;

    sync_bits #(.WIDTH(2)) toggles (
        .clk(clk),
        .in({request_toggle, snapshot_toggle}),
        .out({request_sync, snapshot_sync})
    );

    reg       snapshot_seen = 1'b0;
    reg       busy = 1'b0;
    reg [3:0] wait_count = 4'd0;

    wire snapshot_due = snapshot_sync != snapshot_seen;
    wire request_due  = request_sync != answer_toggle;

    // pulse reg_snapshot, never in the same cycle as reg_valid
    always @(posedge clk) begin
        reg_snapshot  <= snapshot_due & ~reset;
        snapshot_seen <= snapshot_sync;
    end

    // The request fields come straight from the usb_clk domain without a
    // synchronizer. They are held from the toggle until the answer is seen
    // there, so they are settled when request_due rises two cycles later.
    always @(posedge clk) begin
        reg_valid <= 1'b0;

        if (reset) begin
            busy <= 1'b0;
            if (request_due) begin
                answer_toggle <= request_sync;
                answer_status <= ABANDONED;
            end
        end else if (busy) begin
            if (reg_ack) begin
                busy          <= 1'b0;
                answer_toggle <= request_sync;
                answer_status <= DONE;
                answer_rdata  <= reg_rdata;
            end else if (wait_count == 4'd15) begin
                busy          <= 1'b0;
                answer_toggle <= request_sync;
                answer_status <= NO_REGISTER;
            end else begin
                wait_count <= wait_count + 1'b1;
            end
        end else if (request_due && !snapshot_due) begin
            busy       <= 1'b1;
            wait_count <= 4'd0;
            reg_valid  <= 1'b1;
            reg_write  <= request_write;
            reg_addr   <= request_addr;
            reg_wdata  <= request_wdata;
        end
    end

    // divide the clock for the presence check
    reg [3:0] beat = 4'd0;

    always @(posedge clk)
        beat <= beat + 1'b1;

    assign heartbeat = beat[3];

endmodule
