// Register port pipeline stage

module reg_slice #(
    parameter KEEP = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire        in_write,
    input  wire [15:0] in_addr,
    input  wire [31:0] in_wdata,
    input  wire        in_snapshot,
    output reg         in_ack,
    output reg  [31:0] in_rdata,

    output reg         out_valid,
    output reg         out_write,
    output reg  [15:0] out_addr,
    output reg  [31:0] out_wdata,
    output reg         out_snapshot,
    input  wire        out_ack,
    input  wire [31:0] out_rdata
);

    generate
        if (KEEP != 0) begin : gen_kept
            // Stages fed from one bus are identical, and synthesis merges
            // them into one unless they are kept. Keep them when each stage
            // must sit at its own unit.
            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    out_valid <= 1'b0;
                    out_snapshot <= 1'b0;
                end else begin
                    out_valid <= in_valid;
                    out_snapshot <= in_snapshot;
                end
                out_write <= in_write;
                out_addr <= in_addr;
                out_wdata <= in_wdata;
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    in_ack <= 1'b0;
                    in_rdata <= 32'd0;
                end else begin
                    in_ack <= out_ack;
                    in_rdata <= out_rdata;
                end
            end
        end else begin : gen_shared
            // carry the request one cycle towards the unit
            always @(posedge clk) begin
                if (rst) begin
                    out_valid <= 1'b0;
                    out_snapshot <= 1'b0;
                end else begin
                    out_valid <= in_valid;
                    out_snapshot <= in_snapshot;
                end
                out_write <= in_write;
                out_addr <= in_addr;
                out_wdata <= in_wdata;
            end

            // carry the answer one cycle back
            always @(posedge clk) begin
                if (rst) begin
                    in_ack <= 1'b0;
                    in_rdata <= 32'd0;
                end else begin
                    in_ack <= out_ack;
                    in_rdata <= out_rdata;
                end
            end
        end
    endgenerate

endmodule
