// Valid and ready pipeline stage

module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    // Both ready and valid leave from registers, so neither side sees the
    // other's logic in the same cycle.
    assign in_ready  = ~spare_valid & ~rst;
    assign out_valid = main_valid;
    assign out_data  = main_data;

    // refill the output, park a word that arrives while the output waits
    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_ready | ~main_valid) begin
            if (spare_valid) begin
                main_valid <= 1'b1;
                main_data <= spare_data;
                spare_valid <= 1'b0;
            end else begin
                main_valid <= in_valid;
                main_data <= in_data;
            end
        end else if (in_valid & ~spare_valid) begin
            spare_valid <= 1'b1;
            spare_data <= in_data;
        end
    end

endmodule
