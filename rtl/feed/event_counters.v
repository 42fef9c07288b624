// Event counters in LUT RAM

module event_counters #(
    parameter COUNT = 9
) (
    input  wire             clk,
    input  wire [COUNT-1:0] events,
    input  wire             snapshot,
    input  wire [3:0]       read_index,
    output wire [31:0]      read_value
);

    reg [31:0]      live [0:15];
    reg [31:0]      held [0:15];
    reg [COUNT-1:0] pending;
    reg             copying;
    reg [3:0]       copy_index;
    reg [3:0]       slot;
    reg             slot_count;
    reg             slot_copy;

    integer i;

    // start from zero at configuration, with no reset afterwards
    initial begin
        for (i = 0; i < 16; i = i + 1) begin
            live[i] = 32'd0;
            held[i] = 32'd0;
        end
        pending = {COUNT{1'b0}};
        slot = 4'd0;
        slot_count = 1'b0;
        slot_copy = 1'b0;
        copying = 1'b0;
        copy_index = 4'd0;
    end

    // pick the lowest pending event
    reg [3:0]       chosen;
    reg [COUNT-1:0] chosen_mask;

    always @(*) begin
        chosen = 4'd0;
        chosen_mask = {COUNT{1'b0}};
        for (i = COUNT - 1; i >= 0; i = i - 1) begin
            if (pending[i]) begin
                chosen = i[3:0];
                chosen_mask = {{(COUNT-1){1'b0}}, 1'b1} << i;
            end
        end
    end

    // Count one event per cycle by read-modify-write, with the choice made
    // a cycle ahead. Counting stops while the holding copy is taken, so
    // every copy shows one instant and the events of those cycles wait in
    // their pending bits. A source must not fire twice within COUNT + 2
    // cycles, which frame ends and flushes never do.
    wire        count_now = !copying && pending != {COUNT{1'b0}};
    wire [31:0] current = live[slot];

    always @(posedge clk) begin
        slot_count <= count_now;
        slot_copy <= copying;
        slot <= copying ? copy_index : chosen;
        pending <= (pending & ~(count_now ? chosen_mask : {COUNT{1'b0}})) | events;
    end

    always @(posedge clk) begin
        if (slot_count)
            live[slot] <= current + 1'b1;
        if (slot_copy)
            held[slot] <= current;
    end

    // copy every counter on a snapshot
    always @(posedge clk) begin
        if (snapshot) begin
            copying <= 1'b1;
            copy_index <= 4'd0;
        end else if (copying) begin
            copy_index <= copy_index + 1'b1;
            if (copy_index == COUNT - 1)
                copying <= 1'b0;
        end
    end

    assign read_value = held[read_index];

endmodule
