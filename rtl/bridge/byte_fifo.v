// Small byte FIFO

module byte_fifo #(
    parameter DEPTH_LOG2 = 4
) (
    input  wire                clk,
    input  wire                reset,

    input  wire                write,
    input  wire [7:0]          write_data,
    input  wire                read,
    output wire [7:0]          read_data,
    output wire [DEPTH_LOG2:0] count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [7:0]          memory [0:DEPTH-1];
    reg [DEPTH_LOG2:0] write_pointer = 0;
    reg [DEPTH_LOG2:0] read_pointer = 0;

    wire full  = count == DEPTH;
    wire empty = count == 0;

    assign count     = write_pointer - read_pointer;
    assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];

    // store on write
    always @(posedge clk) begin
        if (write && !full)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    // move the pointers
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 0;
            read_pointer  <= 0;
        end else begin
            if (write && !full)
                write_pointer <= write_pointer + 1'b1;
            if (read && !empty)
                read_pointer <= read_pointer + 1'b1;
        end
    end

endmodule
