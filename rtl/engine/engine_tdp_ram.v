// True dual-port block RAM

module engine_tdp_ram #(
    parameter WIDTH = 54,
    parameter DEPTH_BITS = 10
) (
    input                       clk,

    input      [DEPTH_BITS-1:0] addr_a,
    input                       we_a,
    input      [WIDTH-1:0]      wdata_a,
    output reg [WIDTH-1:0]      rdata_a,

    input      [DEPTH_BITS-1:0] addr_b,
    input                       we_b,
    input      [WIDTH-1:0]      wdata_b,
    output reg [WIDTH-1:0]      rdata_b
);

    // The engine never reads and writes one address on two ports in the same cycle, so
    // Yosys is told not to build collision logic around the block.
    // verilator lint_off MULTIDRIVEN
    // One process per port, as block RAM inference expects
    (* ram_style = "block", no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_BITS)-1] /* verilator public_flat_rw */;
    // verilator lint_on MULTIDRIVEN

    // Port A
    always @(posedge clk) begin
        if (we_a)
            mem[addr_a] <= wdata_a;
        rdata_a <= mem[addr_a];
    end

    // Port B
    always @(posedge clk) begin
        if (we_b)
            mem[addr_b] <= wdata_b;
        rdata_b <= mem[addr_b];
    end

endmodule
