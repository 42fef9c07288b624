// Engine counter registers

module engine_counters #(
    parameter [15:0] BASE = 16'h3000
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        ready,
    input  wire [31:0] stat_messages,
    input  wire [31:0] stat_out_of_window,
    input  wire [31:0] stat_insert_fail,
    input  wire [31:0] stat_missing_delete,
    input  wire [31:0] stat_displacements,
    input  wire [7:0]  stat_stash_peak,
    input  wire [31:0] stat_epoch_waits,
    input  wire [7:0]  stat_max_cycles,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack = 1'b0,
    output reg  [31:0] reg_rdata = 32'd0,
    input  wire        reg_snapshot
);

    reg [255:0] held = 256'd0;

    // copy on snapshot
    always @(posedge clk) begin
        if (reg_snapshot)
            held <= {24'd0, stat_max_cycles, stat_epoch_waits, 24'd0, stat_stash_peak,
                     stat_displacements, stat_missing_delete, stat_insert_fail,
                     stat_out_of_window, stat_messages};
    end

    // answer offsets 0x00 to 0x08
    wire hit = reg_valid && reg_addr[15:4] == BASE[15:4] && reg_addr[3:0] <= 4'd8;

    always @(posedge clk) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
        if (hit && !reset) begin
            reg_ack <= 1'b1;
            if (!reg_write)
                reg_rdata <= reg_addr[3] ? {31'd0, ready} : held[32*reg_addr[2:0] +: 32];
        end
    end

    wire unused = &{1'b0, reg_wdata};

endmodule
