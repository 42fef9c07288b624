// Simple dual-port block RAM

module engine_sdp_ram #(
    parameter WIDTH = 208,
    parameter DEPTH_BITS = 9
) (
    input                       clk,

    input      [DEPTH_BITS-1:0] write_addr,
    input                       write_enable,
    input      [WIDTH-1:0]      write_data,

    input      [DEPTH_BITS-1:0] read_addr,
    output reg [WIDTH-1:0]      read_data
);

    // The engine never reads and writes one address on two ports in the same cycle, so
    // Yosys is told not to build collision logic around the block.
    (* ram_style = "block", no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_BITS)-1];

    always @(posedge clk)
        if (write_enable)
            mem[write_addr] <= write_data;

    always @(posedge clk)
        read_data <= mem[read_addr];

endmodule
