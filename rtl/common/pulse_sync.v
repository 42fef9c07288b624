// Pulse crossing by toggle

module pulse_sync (
    input  wire src_clk,
    input  wire src_reset,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_reset,
    output wire dst_pulse
);

    reg src_toggle = 1'b0;

    // flip on every source pulse
    always @(posedge src_clk) begin
        if (src_reset)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;
    end

    wire dst_toggle;
    reg  dst_last = 1'b0;

    sync_bits #(.WIDTH(1)) toggle_sync (
        .clk(dst_clk),
        .in(src_toggle),
        .out(dst_toggle)
    );

    // detect each flip
    always @(posedge dst_clk)
        dst_last <= dst_toggle;

    assign dst_pulse = ~dst_reset & (dst_toggle ^ dst_last);

endmodule
