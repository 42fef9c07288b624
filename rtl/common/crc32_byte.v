// Ethernet CRC-32, one byte

module crc32_byte (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] next
);

    integer i;

    // shift in each bit, least significant first
    always @(*) begin
        next = crc;
        for (i = 0; i < 8; i = i + 1)
            next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end

endmodule
