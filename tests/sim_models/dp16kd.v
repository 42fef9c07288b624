// DP16KD block RAM model

`timescale 1ns / 1ps

// Widths of 1, 2, 4, 9 and 18 bits per port, as Yosys maps them. At 18 bits
// the two low address bits are the byte write enables. A width of 36 is the
// pseudo dual-port mode: port A writes {DIB, DIA} with byte enables in
// ADA[3:0], and port B reads onto {DOB, DOA}.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter CEAMUX = "CEA";
    parameter CEBMUX = "CEB";
    parameter WEAMUX = "WEA";
    parameter WEBMUX = "WEB";
    parameter RSTAMUX = "RSTA";
    parameter RSTBMUX = "RSTB";
    parameter OCEAMUX = "OCEA";
    parameter OCEBMUX = "OCEB";
    parameter GSR = "ENABLED";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    // physical rows of two 9-bit bytes
    reg [17:0] rows [0:1023];

    // load sixteen rows from a 320-bit INITVAL word of 20-bit fields
    task load;
        input integer block;
        input [319:0] value;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                rows[block * 16 + i] = value[i * 20 +: 18];
        end
    endtask

    // bit of a row that holds data bit b of a 1, 2 or 4 bit port
    function integer position;
        input integer b;
        begin
            position = (b % 16) < 8 ? (b % 16) : (b % 16) + 1;
        end
    endfunction

    function integer shift;
        input integer width;
        begin
            shift = width == 4 ? 2 : width == 2 ? 1 : 0;
        end
    endfunction

    function [2:0] chip_select;
        input [8*5-1:0] text;
        begin
            chip_select = {text[16], text[8], text[0]};
        end
    endfunction

    function [17:0] read_word;
        input integer width;
        input [13:0] address;
        integer j, b;
        begin
            read_word = 18'd0;
            if (width == 18) begin
                read_word = rows[address[13:4]];
            end else if (width == 9) begin
                read_word[8:0] = address[3] ? rows[address[13:4]][17:9] : rows[address[13:4]][8:0];
            end else begin
                for (j = 0; j < width; j = j + 1) begin
                    b = (address >> shift(width)) * width + j;
                    read_word[j] = rows[b / 16][position(b)];
                end
            end
        end
    endfunction

    task write_word;
        input integer width;
        input [13:0] address;
        input [17:0] data;
        integer j, b;
        reg [17:0] row;
        begin
            if (width == 18) begin
                row = rows[address[13:4]];
                if (address[0]) row[8:0] = data[8:0];
                if (address[1]) row[17:9] = data[17:9];
                rows[address[13:4]] = row;
            end else if (width == 9) begin
                row = rows[address[13:4]];
                if (address[3]) row[17:9] = data[8:0];
                else row[8:0] = data[8:0];
                rows[address[13:4]] = row;
            end else begin
                for (j = 0; j < width; j = j + 1) begin
                    b = (address >> shift(width)) * width + j;
                    row = rows[b / 16];
                    row[position(b)] = data[j];
                    rows[b / 16] = row;
                end
            end
        end
    endtask

    // 36-bit write, low half in the even row
    task write_wide;
        input [13:0] address;
        input [35:0] data;
        reg [17:0] low;
        reg [17:0] high;
        begin
            low = rows[{address[13:5], 1'b0}];
            high = rows[{address[13:5], 1'b1}];
            if (address[0]) low[8:0] = data[8:0];
            if (address[1]) low[17:9] = data[17:9];
            if (address[2]) high[8:0] = data[26:18];
            if (address[3]) high[17:9] = data[35:27];
            rows[{address[13:5], 1'b0}] = low;
            rows[{address[13:5], 1'b1}] = high;
        end
    endtask

    // initial contents
    initial begin
        load(0, INITVAL_00);
        load(1, INITVAL_01);
        load(2, INITVAL_02);
        load(3, INITVAL_03);
        load(4, INITVAL_04);
        load(5, INITVAL_05);
        load(6, INITVAL_06);
        load(7, INITVAL_07);
        load(8, INITVAL_08);
        load(9, INITVAL_09);
        load(10, INITVAL_0A);
        load(11, INITVAL_0B);
        load(12, INITVAL_0C);
        load(13, INITVAL_0D);
        load(14, INITVAL_0E);
        load(15, INITVAL_0F);
        load(16, INITVAL_10);
        load(17, INITVAL_11);
        load(18, INITVAL_12);
        load(19, INITVAL_13);
        load(20, INITVAL_14);
        load(21, INITVAL_15);
        load(22, INITVAL_16);
        load(23, INITVAL_17);
        load(24, INITVAL_18);
        load(25, INITVAL_19);
        load(26, INITVAL_1A);
        load(27, INITVAL_1B);
        load(28, INITVAL_1C);
        load(29, INITVAL_1D);
        load(30, INITVAL_1E);
        load(31, INITVAL_1F);
        load(32, INITVAL_20);
        load(33, INITVAL_21);
        load(34, INITVAL_22);
        load(35, INITVAL_23);
        load(36, INITVAL_24);
        load(37, INITVAL_25);
        load(38, INITVAL_26);
        load(39, INITVAL_27);
        load(40, INITVAL_28);
        load(41, INITVAL_29);
        load(42, INITVAL_2A);
        load(43, INITVAL_2B);
        load(44, INITVAL_2C);
        load(45, INITVAL_2D);
        load(46, INITVAL_2E);
        load(47, INITVAL_2F);
        load(48, INITVAL_30);
        load(49, INITVAL_31);
        load(50, INITVAL_32);
        load(51, INITVAL_33);
        load(52, INITVAL_34);
        load(53, INITVAL_35);
        load(54, INITVAL_36);
        load(55, INITVAL_37);
        load(56, INITVAL_38);
        load(57, INITVAL_39);
        load(58, INITVAL_3A);
        load(59, INITVAL_3B);
        load(60, INITVAL_3C);
        load(61, INITVAL_3D);
        load(62, INITVAL_3E);
        load(63, INITVAL_3F);
    end

    // ports
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] out_a;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [17:0] out_b;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // port A
    wire       clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire       async_a = RESETMODE == "ASYNC" && RSTA;
    wire       sync_a = RESETMODE != "ASYNC" && RSTA;
    wire       select_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
    reg [17:0] latch_a = 18'd0;
    reg [17:0] hold_a = 18'd0;

    reg [35:0] wide_b = 36'd0;

    assign out_a = DATA_WIDTH_B == 36 ? wide_b[17:0] : REGMODE_A == "OUTREG" ? hold_a : latch_a;

    // A reset clears the output and blocks the write of that edge.
    always @(posedge clock_a or posedge async_a) begin
        if (async_a || sync_a) begin
            latch_a <= 18'd0;
            hold_a <= 18'd0;
        end else begin
            if (DATA_WIDTH_A == 36) begin
                if (CEA && select_a && WEA)
                    write_wide(address_a, {data_b, data_a});
            end else if (CEA && select_a) begin
                if (WEA) begin
                    if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= read_word(DATA_WIDTH_A, address_a);
                    write_word(DATA_WIDTH_A, address_a, data_a);
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= read_word(DATA_WIDTH_A, address_a);
                end else begin
                    latch_a <= read_word(DATA_WIDTH_A, address_a);
                end
            end
            if (OCEA)
                hold_a <= latch_a;
        end
    end

    // port B
    wire       clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire       async_b = RESETMODE == "ASYNC" && RSTB;
    wire       sync_b = RESETMODE != "ASYNC" && RSTB;
    wire       select_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
    reg [17:0] latch_b = 18'd0;
    reg [17:0] hold_b = 18'd0;

    assign out_b = DATA_WIDTH_B == 36 ? wide_b[35:18] : REGMODE_B == "OUTREG" ? hold_b : latch_b;

    // A reset clears the output and blocks the write of that edge.
    always @(posedge clock_b or posedge async_b) begin
        if (async_b || sync_b) begin
            wide_b <= 36'd0;
            latch_b <= 18'd0;
            hold_b <= 18'd0;
        end else begin
            if (DATA_WIDTH_B == 36) begin
                if (CEB && select_b)
                    wide_b <= {rows[{address_b[13:5], 1'b1}], rows[{address_b[13:5], 1'b0}]};
            end else if (CEB && select_b) begin
                if (WEB) begin
                    if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= read_word(DATA_WIDTH_B, address_b);
                    write_word(DATA_WIDTH_B, address_b, data_b);
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= read_word(DATA_WIDTH_B, address_b);
                end else begin
                    latch_b <= read_word(DATA_WIDTH_B, address_b);
                end
            end
            if (OCEB)
                hold_b <= latch_b;
        end
    end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
