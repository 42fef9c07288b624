// Instrument map

module instrument_map (
    input  wire        clk,

    input  wire        clear,
    input  wire [11:0] clear_index,

    input  wire        feed_enable,
    input  wire [11:0] feed_id,
    output reg  [8:0]  feed_entry,

    input  wire [11:0] host_id,
    input  wire        host_write,
    input  wire [8:0]  host_data,
    output reg  [8:0]  host_entry
);

    // Waive the read-during-write check, or the RAM is duplicated to give
    // the feed port old data. The arbiter never uses a feed read taken in a
    // cycle in which the host port writes.
    (* no_rw_check *) reg [8:0] entry [0:4095];

    integer i;

    // match the block RAM contents after configuration
    initial
        for (i = 0; i < 4096; i = i + 1)
            entry[i] = 9'd0;

    wire [11:0] host_address = clear ? clear_index : host_id;

    always @(posedge clk)
        if (feed_enable)
            feed_entry <= entry[feed_id];

    always @(posedge clk) begin
        if (clear || host_write)
            entry[host_address] <= clear ? 9'd0 : host_data;
        host_entry <= entry[host_address];
    end

endmodule
