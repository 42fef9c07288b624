// Engine message queue

module message_queue #(
    parameter WIDTH = 185
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             write,
    input  wire [WIDTH-1:0] write_data,
    output wire             room,

    output wire             valid,
    input  wire             ready,
    output wire [WIDTH-1:0] data
);

    reg [WIDTH-1:0] entry [0:15];
    reg [3:0]       write_pointer;
    reg [3:0]       read_pointer;
    reg [4:0]       used;

    integer i;

    // start cleared so that the outputs are never unknown
    initial
        for (i = 0; i < 16; i = i + 1)
            entry[i] = {WIDTH{1'b0}};

    wire pop  = valid & ready;
    wire push = write & room;

    always @(posedge clk)
        if (push)
            entry[write_pointer] <= write_data;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            used <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            used <= used + {4'd0, push} - {4'd0, pop};
        end
    end

    assign room  = ~used[4];
    assign valid = (used != 5'd0) & ~rst;
    assign data  = entry[read_pointer];

endmodule
