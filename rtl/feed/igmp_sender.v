// IGMPv2 sender

module igmp_sender #(
    parameter PORT = 0,
    parameter TICK_CYCLES = 125000
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         enable,
    input  wire [31:0]  group,
    input  wire         query,
    input  wire         link,

    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         reg_snapshot,

    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd
);

    localparam [15:0] BASE = 16'h1800 + 16'h0040 * PORT;
    localparam [16:0] MS_CYCLES = TICK_CYCLES;
    localparam [10:0] QUERY_DELAY = 11'd1250;
    localparam [9:0]  REPEAT_DELAY = 10'd1000;

    // registers
    reg [47:0] station_mac;
    reg [31:0] station_ip;
    reg [23:0] report_interval;
    reg [31:0] reports_sent;
    reg [31:0] leaves_sent;
    reg [31:0] reports_held;
    reg [31:0] leaves_held;

    // Configuration and counters have no reset, so they survive a
    // transmit-domain reset.
    initial begin
        station_mac = 48'd0;
        station_ip = 32'd0;
        report_interval = 24'd60000;
        reports_sent = 32'd0;
        leaves_sent = 32'd0;
        reports_held = 32'd0;
        leaves_held = 32'd0;
    end

    // Take the transmit reset through a register of its own, placed with
    // the sender, so that the reset copy reaches no logic directly.
    reg reset_local = 1'b1;

    always @(posedge clk)
        reset_local <= reset;

    // Take the register port through a stage of its own first. The
    // transmit stage that drives it is held in the port's region and the
    // sender's logic is not, so the long hop between them must end at a
    // register and never at the decode below.
    wire        port_valid;
    wire        port_write;
    wire [15:0] port_addr;
    wire [31:0] port_wdata;
    wire        port_snapshot;
    reg         port_ack;
    reg  [31:0] port_rdata;

    reg_slice #(
        .KEEP(1)
    ) port_stage (
        .clk(clk),
        .rst(reset_local),
        .in_valid(reg_valid),
        .in_write(reg_write),
        .in_addr(reg_addr),
        .in_wdata(reg_wdata),
        .in_snapshot(reg_snapshot),
        .in_ack(reg_ack),
        .in_rdata(reg_rdata),
        .out_valid(port_valid),
        .out_write(port_write),
        .out_addr(port_addr),
        .out_wdata(port_wdata),
        .out_snapshot(port_snapshot),
        .out_ack(port_ack),
        .out_rdata(port_rdata)
    );

    // Decode the register port into registers first and answer a cycle
    // later, so that no address decode sits between two units. The write
    // enables come from those registers through one decode and no strobe
    // flip-flop of their own, because the placer left such strobes 30 to 44
    // columns from the port, and their clear then limited tx_clk.
    wire [5:0] offset = port_addr[5:0];
    wire       hit = port_valid && !reset_local && port_addr[15:6] == BASE[15:6];
    reg        access = 1'b0;
    reg        access_write;
    reg        access_known;
    reg [5:0]  access_offset;
    reg [31:0] access_data;
    reg [31:0] read_value;
    reg        command_report;
    reg        command_leave;
    reg        interval_written;

    always @(posedge clk) begin
        access <= hit;
        access_write <= port_write;
        access_known <= (offset <= 6'h04) || (offset == 6'h10) || (offset == 6'h11);
        access_offset <= offset;
        access_data <= port_wdata;
    end

    always @(*) begin
        case (access_offset)
            6'h00: read_value = {16'd0, station_mac[47:32]};
            6'h01: read_value = station_mac[31:0];
            6'h02: read_value = station_ip;
            6'h03: read_value = {8'd0, report_interval};
            6'h10: read_value = reports_held;
            6'h11: read_value = leaves_held;
            default: read_value = 32'd0;
        endcase
    end

    wire       answer = access && access_known && !reset_local;
    wire       writing = access && access_write && access_offset <= 6'h04 && !reset_local;
    wire [4:0] write_now = writing ? 5'd1 << access_offset[2:0] : 5'd0;

    always @(posedge clk) begin
        port_ack <= answer;
        port_rdata <= (answer && !access_write) ? read_value : 32'd0;
        if (write_now[0])
            station_mac[47:32] <= access_data[15:0];
        if (write_now[1])
            station_mac[31:0] <= access_data;
        if (write_now[2])
            station_ip <= access_data;
        if (write_now[3])
            report_interval <= access_data[23:0];
        command_report <= write_now[4] && access_data[0];
        command_leave <= write_now[4] && access_data[1];
        interval_written <= write_now[3];
        if (port_snapshot) begin
            reports_held <= reports_sent;
            leaves_held <= leaves_sent;
        end
    end

    // millisecond tick
    reg [16:0] prescale;
    reg        tick;

    always @(posedge clk) begin
        tick <= 1'b0;
        if (reset_local) begin
            prescale <= 17'd0;
        end else if (prescale == MS_CYCLES - 1'b1) begin
            prescale <= 17'd0;
            tick <= 1'b1;
        end else begin
            prescale <= prescale + 1'b1;
        end
    end

    // decide when to send
    reg        busy;
    reg        done = 1'b0;
    reg        enable_last;
    reg        link_last;
    reg        link_rose;
    reg [9:0]  repeat_left;
    reg        repeat_due;
    reg [23:0] interval_left;
    reg        interval_due;
    reg [10:0] query_count;
    reg        report_pending;
    reg        leave_pending;
    reg        start;
    reg        sending_leave;
    wire       query_due = query_count == 11'd1;

    always @(posedge clk) begin
        start <= 1'b0;
        if (reset_local) begin
            enable_last <= 1'b0;
            link_last <= 1'b0;
            link_rose <= 1'b0;
            repeat_left <= 10'd0;
            repeat_due <= 1'b0;
            interval_left <= 24'd0;
            interval_due <= 1'b0;
            query_count <= 11'd0;
            report_pending <= 1'b0;
            leave_pending <= 1'b0;
        end else begin
            enable_last <= enable;

            // A snooping switch forgets the group while the link is down,
            // so report when the link returns and once more a second later
            // in case the first report met a port that was not forwarding yet.
            link_last <= link;
            link_rose <= enable && link && !link_last && !command_leave;
            repeat_due <= enable && tick && repeat_left == 10'd1 && !command_leave;
            if (command_leave || !enable || !link)
                repeat_left <= 10'd0;
            else if (link_rose)
                repeat_left <= REPEAT_DELAY;
            else if (tick && repeat_left != 10'd0)
                repeat_left <= repeat_left - 1'b1;

            // time the periodic report
            interval_due <= enable && tick && interval_left == 24'd1 && !command_leave;
            if (!enable || interval_written || (tick && interval_left <= 24'd1))
                interval_left <= report_interval;
            else if (tick)
                interval_left <= interval_left - 1'b1;

            // delay the answer to a query, and drop it on a leave
            if (command_leave)
                query_count <= 11'd0;
            else if (query && enable && query_count == 11'd0)
                query_count <= QUERY_DELAY;
            else if (query_count != 11'd0)
                query_count <= query_count - 1'b1;

            // queue the requests
            if (command_leave)
                report_pending <= 1'b0;
            else if ((enable && !enable_last) || link_rose || repeat_due || interval_due || query_due
                     || command_report)
                report_pending <= 1'b1;
            if (command_leave)
                leave_pending <= 1'b1;

            // Start one, a leave first. A leave command takes priority over
            // every report trigger of its cycle above, and over the start of a
            // report that is only pending here.
            if (!busy && !start && !command_leave && (leave_pending || report_pending)) begin
                start <= 1'b1;
                sending_leave <= leave_pending;
                if (leave_pending)
                    leave_pending <= 1'b0;
                else
                    report_pending <= 1'b0;
            end
        end
    end

    // count the frames sent
    always @(posedge clk) begin
        if (done && sending_leave)
            leaves_sent <= leaves_sent + 1'b1;
        if (done && !sending_leave)
            reports_sent <= reports_sent + 1'b1;
    end

    // Hold the 46 bytes ahead of the padding in a shift register. It is
    // rotated once through the checksum adders before the preamble, and
    // shifts in zeros as padding while it is sent.
    reg  [367:0] frame;
    wire [47:0]  destination_mac = sending_leave ? 48'h01005E000002
                                                 : {24'h01005E, 1'b0, group[22:0]};
    wire [31:0]  destination_ip = sending_leave ? 32'hE0000002 : group;
    wire [7:0]   igmp_type = sending_leave ? 8'h17 : 8'h16;

    reg          preparing;
    reg  [5:0]   step;
    reg          rotating = 1'b0;
    reg          in_ip;
    reg          in_igmp;
    reg          checksum_due = 1'b0;
    reg  [16:0]  ip_sum;
    reg  [16:0]  igmp_sum;
    wire [7:0]   head = frame[367:360];
    wire [15:0]  term = step[0] ? {8'd0, head} : {head, 8'd0};

    // byte sequence
    reg  [6:0]  index;
    reg         in_preamble = 1'b0;
    reg         in_data = 1'b0;
    reg         in_fcs = 1'b0;
    reg         in_gap = 1'b0;
    reg  [31:0] crc;
    reg         tx_enable;
    reg  [7:0]  tx_data;
    wire [31:0] crc_next;

    crc32_byte fcs_gen (
        .crc(crc),
        .data(head),
        .next(crc_next)
    );

    // Sum with the carry folded back one step late. The steps after the
    // last byte add only the carries.
    always @(posedge clk) begin
        if (start) begin
            ip_sum <= 17'd0;
            igmp_sum <= 17'd0;
        end else if (preparing) begin
            ip_sum <= {1'b0, ip_sum[15:0]} + {1'b0, in_ip ? term : 16'd0} + {16'd0, ip_sum[16]};
            igmp_sum <= {1'b0, igmp_sum[15:0]} + {1'b0, in_igmp ? term : 16'd0}
                        + {16'd0, igmp_sum[16]};
        end
    end

    // step through the rotation
    always @(posedge clk) begin
        checksum_due <= 1'b0;
        if (reset_local) begin
            preparing <= 1'b0;
            rotating <= 1'b0;
        end else if (start) begin
            preparing <= 1'b1;
            step <= 6'd0;
            rotating <= 1'b1;
            in_ip <= 1'b0;
            in_igmp <= 1'b0;
        end else if (preparing) begin
            step <= step + 1'b1;
            if (step == 6'd13)
                in_ip <= 1'b1;
            if (step == 6'd37) begin
                in_ip <= 1'b0;
                in_igmp <= 1'b1;
            end
            if (step == 6'd45) begin
                in_igmp <= 1'b0;
                rotating <= 1'b0;
            end
            if (step == 6'd48)
                checksum_due <= 1'b1;
            if (step == 6'd49)
                preparing <= 1'b0;
        end
    end

    // The frame register is steered by single flags only, because its
    // enable reaches all 368 bits.
    always @(posedge clk) begin
        if (start)
            frame <= {destination_mac, station_mac, 16'h0800,
                      8'h46, 8'hC0, 16'd32, 16'd0, 16'd0, 8'd1, 8'd2, 16'd0,
                      station_ip, destination_ip, 32'h94040000,
                      igmp_type, 8'd0, 16'd0, group};
        else if (rotating || in_data)
            frame <= {frame[359:0], rotating ? head : 8'd0};
        else if (checksum_due) begin
            frame[175:160] <= ~ip_sum[15:0];
            frame[47:32] <= ~igmp_sum[15:0];
        end
    end

    // send the preamble, the frame, the FCS and the gap
    //
    // Each phase flag is written as one enable with its set term as data,
    // so that no flag takes a constant input. The placer leaves a flip-flop
    // with a constant input far from its logic, and these flags steer the
    // FCS and the frame register.
    wire preamble_ends = in_preamble && index == 7'd7;
    wire data_ends = in_data && index == 7'd67;
    wire fcs_ends = in_fcs && index == 7'd71;
    wire gap_ends = in_gap && index == 7'd83;

    always @(posedge clk) begin
        done <= 1'b0;
        if (reset_local) begin
            busy <= 1'b0;
            in_preamble <= 1'b0;
            in_data <= 1'b0;
            in_fcs <= 1'b0;
            in_gap <= 1'b0;
            tx_enable <= 1'b0;
            tx_data <= 8'd0;
        end else begin
            if (start || gap_ends)
                busy <= start;

            // count the bytes from the first preamble byte
            if (checksum_due) begin
                index <= 7'd0;
            end else if (in_preamble || in_data || in_fcs || in_gap) begin
                index <= index + 1'b1;
            end

            if (in_preamble || in_gap)
                tx_enable <= in_preamble;
            if (in_preamble)
                tx_data <= index == 7'd7 ? 8'hD5 : 8'h55;
            if (in_data)
                tx_data <= head;
            if (in_fcs)
                tx_data <= ~crc[7:0];
            if (in_gap)
                tx_data <= 8'd0;

            // step the phases
            if (checksum_due || preamble_ends)
                in_preamble <= checksum_due;
            if (preamble_ends || data_ends)
                in_data <= preamble_ends;
            if (data_ends || fcs_ends)
                in_fcs <= data_ends;
            if (fcs_ends || gap_ends)
                in_gap <= fcs_ends;
            if (gap_ends)
                done <= 1'b1;
        end
    end

    // running FCS, with zeros shifted in as padding
    always @(posedge clk) begin
        if (in_preamble)
            crc <= 32'hFFFFFFFF;
        else if (in_data)
            crc <= crc_next;
        else if (in_fcs)
            crc <= {8'd0, crc[31:8]};
    end

    rgmii_tx pads (
        .clk(clk),
        .enable(tx_enable),
        .error(1'b0),
        .data(tx_data),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd)
    );

endmodule
