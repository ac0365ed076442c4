`timescale 1ns/1fs
// Behavioural MULT18X18D for the netlist smoke test.
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE", parameter REG_INPUTA_CE = "CE0", parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE", parameter REG_INPUTB_CE = "CE0", parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE", parameter REG_INPUTC_CE = "CE0", parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE", parameter REG_PIPELINE_CE = "CE0", parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE", parameter REG_OUTPUT_CE = "CE0", parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED", parameter CLK1_DIV = "ENABLED", parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED", parameter HIGHSPEED_CLK = "NONE", parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE", parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED", parameter RESETMODE = "SYNC"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [3:0]  clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0]  enables = {CE3, CE2, CE1, CE0};
    wire [3:0]  resets  = {RST3, RST2, RST1, RST0};

    // The shift cascade, the bypass and asynchronous resets are not
    // modelled, so a netlist that uses them stops the run.
    initial
        if (RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED")
            $fatal(1, "MULT18X18D %m: configuration not modelled");
    always @(SOURCEA or SOURCEB)
        if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
            $fatal(1, "MULT18X18D %m: shift cascade not modelled");

    function integer pick(input [8*8-1:0] name);
        pick = (name == "NONE") ? 0 : name[7:0] - "0";
    endfunction

    // REGISTER SELECTS
    wire clock_a    = clocks[pick(REG_INPUTA_CLK)];
    wire clock_b    = clocks[pick(REG_INPUTB_CLK)];
    wire clock_pipe = clocks[pick(REG_PIPELINE_CLK)];
    wire clock_out  = clocks[pick(REG_OUTPUT_CLK)];

    reg  [17:0] a_reg = 18'd0, b_reg = 18'd0;
    reg  [35:0] pipe_reg = 36'd0, out_reg = 36'd0;

    wire [17:0] a = (REG_INPUTA_CLK == "NONE") ? a_in : a_reg;
    wire [17:0] b = (REG_INPUTB_CLK == "NONE") ? b_in : b_reg;
    wire signed [18:0] a_ext = {SIGNEDA & a[17], a};
    wire signed [18:0] b_ext = {SIGNEDB & b[17], b};
    wire signed [37:0] full = a_ext * b_ext;
    wire [35:0] product  = full[35:0];
    wire [35:0] pipe_out = (REG_PIPELINE_CLK == "NONE") ? product : pipe_reg;
    wire [35:0] result   = (REG_OUTPUT_CLK == "NONE") ? pipe_out : out_reg;

    // REGISTERS
    always @(posedge clock_a)
        if (resets[pick(REG_INPUTA_RST)])
            a_reg <= 18'd0;
        else if (enables[pick(REG_INPUTA_CE)])
            a_reg <= a_in;

    always @(posedge clock_b)
        if (resets[pick(REG_INPUTB_RST)])
            b_reg <= 18'd0;
        else if (enables[pick(REG_INPUTB_CE)])
            b_reg <= b_in;

    always @(posedge clock_pipe)
        if (resets[pick(REG_PIPELINE_RST)])
            pipe_reg <= 36'd0;
        else if (enables[pick(REG_PIPELINE_CE)])
            pipe_reg <= product;

    always @(posedge clock_out)
        if (resets[pick(REG_OUTPUT_RST)])
            out_reg <= 36'd0;
        else if (enables[pick(REG_OUTPUT_CE)])
            out_reg <= pipe_out;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
    assign SIGNEDP = SIGNEDA | SIGNEDB;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = {90{1'b0}};

endmodule

// Behavioural DP16KD for the netlist smoke test, for the widths and modes that
// the netlist uses. The cell of the installed cells_sim.v is an empty blackbox.
module DP16KD #(
    parameter DATA_WIDTH_A = 18, parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG", parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC", parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000", parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL", parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA", parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0, parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0, parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0, parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0, parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0, parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0, parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0, parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0, parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0, parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0, parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0, parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0, parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0, parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0, parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0, parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0, parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // CONFIGURATION CHECKS
    // Output registers, write-through and every output reset other than the
    // synchronous one of the 36-bit read port are not used by the netlist and
    // not modelled, so a netlist that asks for them stops the run.
    function valid_width(input integer width);
        valid_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    initial begin
        if (!valid_width(DATA_WIDTH_A) || !valid_width(DATA_WIDTH_B)
                || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD %m: port widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: output registers not modelled");
        if (WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_B == "WRITETHROUGH")
            $fatal(1, "DP16KD %m: write-through not modelled");
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "READBEFOREWRITE")
                || (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "DP16KD %m: write mode not known");
        if (CLKAMUX != "CLKA" && CLKAMUX != "INV" || CLKBMUX != "CLKB" && CLKBMUX != "INV")
            $fatal(1, "DP16KD %m: clock select not known");
    end

    always @(RSTA or RSTB)
        if (RSTA === 1'b1 || RSTB === 1'b1 && (DATA_WIDTH_B != 36 || RESETMODE != "SYNC"))
            $fatal(1, "DP16KD %m: output reset not modelled");

    // ARRAY
    // The array is 1024 words of 18 bits. Wider and narrower ports see it as
    // in the memory usage guide, and the 1, 2 and 4 bit modes skip bit 8 of
    // every 9-bit byte.
    reg [17:0] array [0:1023];

    function [319:0] initval(input [5:0] row);
        case (row)
            6'h00: initval = INITVAL_00;
            6'h01: initval = INITVAL_01;
            6'h02: initval = INITVAL_02;
            6'h03: initval = INITVAL_03;
            6'h04: initval = INITVAL_04;
            6'h05: initval = INITVAL_05;
            6'h06: initval = INITVAL_06;
            6'h07: initval = INITVAL_07;
            6'h08: initval = INITVAL_08;
            6'h09: initval = INITVAL_09;
            6'h0A: initval = INITVAL_0A;
            6'h0B: initval = INITVAL_0B;
            6'h0C: initval = INITVAL_0C;
            6'h0D: initval = INITVAL_0D;
            6'h0E: initval = INITVAL_0E;
            6'h0F: initval = INITVAL_0F;
            6'h10: initval = INITVAL_10;
            6'h11: initval = INITVAL_11;
            6'h12: initval = INITVAL_12;
            6'h13: initval = INITVAL_13;
            6'h14: initval = INITVAL_14;
            6'h15: initval = INITVAL_15;
            6'h16: initval = INITVAL_16;
            6'h17: initval = INITVAL_17;
            6'h18: initval = INITVAL_18;
            6'h19: initval = INITVAL_19;
            6'h1A: initval = INITVAL_1A;
            6'h1B: initval = INITVAL_1B;
            6'h1C: initval = INITVAL_1C;
            6'h1D: initval = INITVAL_1D;
            6'h1E: initval = INITVAL_1E;
            6'h1F: initval = INITVAL_1F;
            6'h20: initval = INITVAL_20;
            6'h21: initval = INITVAL_21;
            6'h22: initval = INITVAL_22;
            6'h23: initval = INITVAL_23;
            6'h24: initval = INITVAL_24;
            6'h25: initval = INITVAL_25;
            6'h26: initval = INITVAL_26;
            6'h27: initval = INITVAL_27;
            6'h28: initval = INITVAL_28;
            6'h29: initval = INITVAL_29;
            6'h2A: initval = INITVAL_2A;
            6'h2B: initval = INITVAL_2B;
            6'h2C: initval = INITVAL_2C;
            6'h2D: initval = INITVAL_2D;
            6'h2E: initval = INITVAL_2E;
            6'h2F: initval = INITVAL_2F;
            6'h30: initval = INITVAL_30;
            6'h31: initval = INITVAL_31;
            6'h32: initval = INITVAL_32;
            6'h33: initval = INITVAL_33;
            6'h34: initval = INITVAL_34;
            6'h35: initval = INITVAL_35;
            6'h36: initval = INITVAL_36;
            6'h37: initval = INITVAL_37;
            6'h38: initval = INITVAL_38;
            6'h39: initval = INITVAL_39;
            6'h3A: initval = INITVAL_3A;
            6'h3B: initval = INITVAL_3B;
            6'h3C: initval = INITVAL_3C;
            6'h3D: initval = INITVAL_3D;
            6'h3E: initval = INITVAL_3E;
            6'h3F: initval = INITVAL_3F;
        endcase
    endfunction

    integer row, column;
    initial
        for (row = 0; row < 64; row = row + 1)
            for (column = 0; column < 16; column = column + 1)
                array[row * 16 + column] = initval(row[5:0]) >> (column * 20);

    // Bit position of a narrow word inside its 18-bit word
    function integer narrow_offset(input integer width, input [13:0] address);
        integer per_byte, slot;
        begin
            per_byte = 8 / width;
            slot = address[3:0] / width;
            narrow_offset = (slot / per_byte) * 9 + (slot % per_byte) * width;
        end
    endfunction

    function [35:0] read_word(input integer width, input [13:0] address);
        reg [35:0] word;
        begin
            word = 36'd0;
            case (width)
                36: word = {array[{address[13:5], 1'b1}], array[{address[13:5], 1'b0}]};
                18: word[17:0] = array[address[13:4]];
                9:  word[8:0] = array[address[13:4]] >> (address[3] * 9);
                default: word = (array[address[13:4]] >> narrow_offset(width, address)) & ((36'd1 << width) - 1);
            endcase
            read_word = word;
        end
    endfunction

    // Writes go bit by bit through nonblocking updates, so that the other
    // port reads the old word on the same clock edge and a write of the other
    // port into the same 18-bit word is kept.
    task write_word(input integer width, input [13:0] address, input [35:0] data);
        integer bit_index, word_index, offset;
        reg enable;
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
            case (width)
                36: begin
                    word_index = {address[13:5], bit_index >= 18};
                    offset = bit_index % 18;
                    enable = address[bit_index / 9];
                end
                18: begin
                    word_index = address[13:4];
                    offset = bit_index;
                    enable = address[bit_index / 9];
                end
                9: begin
                    word_index = address[13:4];
                    offset = address[3] * 9 + bit_index;
                    enable = 1'b1;
                end
                default: begin
                    word_index = address[13:4];
                    offset = narrow_offset(width, address) + bit_index;
                    enable = 1'b1;
                end
            endcase
            if (enable)
                array[word_index][offset] <= data[bit_index];
        end
    endtask

    function selected(input [8*5-1:0] decode, input [2:0] select);
        selected = select == {decode[16] == 1'b1, decode[8] == 1'b1, decode[0] == 1'b1};
    endfunction

    // PORTS
    // In the 36-bit mode port A writes {DIB, DIA} with byte enables on ADA[3:0]
    // and port B reads {DOB, DOA}.
    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire select_a = selected(CSDECODE_A, {CSA2, CSA1, CSA0});
    wire select_b = selected(CSDECODE_B, {CSB2, CSB1, CSB0});
    reg  [17:0] out_a = 18'd0, out_b = 18'd0;
    reg  [35:0] out_wide = 36'd0;

    generate
        if (DATA_WIDTH_A == 36) begin : wide
            always @(posedge clock_a)
                if (CEA && select_a && WEA)
                    write_word(36, ada, {dib, dia});

            // reset to zero at the clock edge, whatever the clock enable
            always @(posedge clock_b)
                if (RSTB)
                    out_wide <= 36'd0;
                else if (CEB && select_b)
                    out_wide <= read_word(36, adb);

            assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
                    DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_wide;
        end else begin : dual
            always @(posedge clock_a)
                if (CEA && select_a) begin
                    if (WEA)
                        write_word(DATA_WIDTH_A, ada, {18'd0, dia});
                    if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                        out_a <= read_word(DATA_WIDTH_A, ada);
                end

            always @(posedge clock_b)
                if (CEB && select_b) begin
                    if (WEB)
                        write_word(DATA_WIDTH_B, adb, {18'd0, dib});
                    if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                        out_b <= read_word(DATA_WIDTH_B, adb);
                end

            assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
            assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;
        end
    endgenerate

endmodule

// DP16KD stand-in against a plain array, in the modes the netlist uses
module dp16kd_check;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer errors = 0;
    integer plant = 0;
    initial if (!$value$plusargs("plant=%d", plant)) plant = 0;

    // DUAL-PORT WIDTHS
    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : dual
            localparam integer WIDTH = (g == 0) ? 1 : (g == 1) ? 2 : (g == 2) ? 4 : (g == 3) ? 9 : 18;
            localparam integer SHIFT = (g == 0) ? 0 : (g == 1) ? 1 : (g == 2) ? 2 : (g == 3) ? 3 : 4;

            reg  [WIDTH-1:0] expect_mem [0:31];
            reg  [WIDTH-1:0] expect_a, expect_b;
            reg  [4:0]  addr_a, addr_b;
            reg  [17:0] data_a, data_b;
            reg         we_a, we_b;
            reg  [1:0]  bytes_a;
            wire [17:0] do_a, do_b;
            wire [13:0] ada = ({9'd0, addr_a} << SHIFT) | (WIDTH == 18 ? bytes_a : 2'b00);
            wire [13:0] adb = ({9'd0, addr_b} << SHIFT) | (WIDTH == 18 ? 2'b11 : 2'b00);
            integer i, cycle;

            DP16KD #(.DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH),
                     .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("NORMAL"), .RESETMODE("ASYNC"))
            ram (
                .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]), .DIA12(data_a[12]),
                .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
                .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
                .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]), .ADA7(ada[7]),
                .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]), .ADA1(ada[1]), .ADA0(ada[0]),
                .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(we_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .DOA17(do_a[17]), .DOA16(do_a[16]), .DOA15(do_a[15]), .DOA14(do_a[14]), .DOA13(do_a[13]), .DOA12(do_a[12]),
                .DOA11(do_a[11]), .DOA10(do_a[10]), .DOA9(do_a[9]), .DOA8(do_a[8]), .DOA7(do_a[7]), .DOA6(do_a[6]),
                .DOA5(do_a[5]), .DOA4(do_a[4]), .DOA3(do_a[3]), .DOA2(do_a[2]), .DOA1(do_a[1]), .DOA0(do_a[0]),
                .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]), .DIB12(data_b[12]),
                .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]), .DIB7(data_b[7]), .DIB6(data_b[6]),
                .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]), .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
                .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]), .ADB7(adb[7]),
                .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]), .ADB1(adb[1]), .ADB0(adb[0]),
                .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(we_b), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .DOB17(do_b[17]), .DOB16(do_b[16]), .DOB15(do_b[15]), .DOB14(do_b[14]), .DOB13(do_b[13]), .DOB12(do_b[12]),
                .DOB11(do_b[11]), .DOB10(do_b[10]), .DOB9(do_b[9]), .DOB8(do_b[8]), .DOB7(do_b[7]), .DOB6(do_b[6]),
                .DOB5(do_b[5]), .DOB4(do_b[4]), .DOB3(do_b[3]), .DOB2(do_b[2]), .DOB1(do_b[1]), .DOB0(do_b[0])
            );

            // Port A reads the old word while it writes, port B holds its
            // output while it writes, and a read of the word the other port
            // writes on the same edge returns the old word.
            initial begin
                for (i = 0; i < 32; i = i + 1)
                    expect_mem[i] = {WIDTH{1'b0}};
                expect_a = 0;
                expect_b = 0;
                we_a = 0; we_b = 0; addr_a = 0; addr_b = 0; data_a = 0; data_b = 0; bytes_a = 2'b11;
                for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
                    @(negedge clk);
                    if (do_a[WIDTH-1:0] !== expect_a || do_b[WIDTH-1:0] !== expect_b) begin
                        $display("FAIL width %0d cycle %0d: port A %h expected %h, port B %h expected %h",
                                 WIDTH, cycle, do_a[WIDTH-1:0], expect_a, do_b[WIDTH-1:0], expect_b);
                        errors = errors + 1;
                    end
                    we_a = $random;
                    we_b = $random;
                    addr_a = $random;
                    addr_b = $random;
                    if (we_a && we_b && addr_a == addr_b)
                        we_b = 1'b0;
                    data_a = $random;
                    data_b = $random;
                    bytes_a = (cycle % 3 == 0) ? $random : 2'b11;
                    expect_a = expect_mem[addr_a];
                    if (!we_b)
                        expect_b = expect_mem[addr_b];
                    if (we_a)
                        for (i = 0; i < WIDTH; i = i + 1)
                            if (WIDTH != 18 || bytes_a[i / 9])
                                expect_mem[addr_a][i] = data_a[i];
                    if (we_b)
                        expect_mem[addr_b] = data_b[WIDTH-1:0];
                    if (plant == WIDTH && cycle == 1000)
                        expect_a = ~expect_a;
                end
            end
        end
    endgenerate

    // 36-BIT PSEUDO DUAL-PORT AND INITIAL CONTENTS
    // Port A writes {DIB, DIA} with byte enables on ADA[3:0], port B reads
    // {DOB, DOA}. Word 3 starts as INITVAL_00 words 6 and 7.
    reg  [35:0] expect_wide [0:15];
    reg  [35:0] wide_data, wide_expect;
    reg  [3:0]  wide_write, wide_read, wide_bytes;
    reg         wide_reset;
    wire [35:0] wide_out;
    wire [13:0] wide_ada = {5'd0, wide_write, 1'b0, wide_bytes};
    wire [13:0] wide_adb = {5'd0, wide_read, 5'd0};
    integer k, wide_cycle;

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .CLKBMUX("INV"),
             .INITVAL_00({20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0,
                          20'h3cafe, 20'h12345, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0, 20'h0}))
    wide (
        .DIA17(wide_data[17]), .DIA16(wide_data[16]), .DIA15(wide_data[15]), .DIA14(wide_data[14]), .DIA13(wide_data[13]), .DIA12(wide_data[12]),
        .DIA11(wide_data[11]), .DIA10(wide_data[10]), .DIA9(wide_data[9]), .DIA8(wide_data[8]), .DIA7(wide_data[7]), .DIA6(wide_data[6]),
        .DIA5(wide_data[5]), .DIA4(wide_data[4]), .DIA3(wide_data[3]), .DIA2(wide_data[2]), .DIA1(wide_data[1]), .DIA0(wide_data[0]),
        .ADA13(wide_ada[13]), .ADA12(wide_ada[12]), .ADA11(wide_ada[11]), .ADA10(wide_ada[10]), .ADA9(wide_ada[9]), .ADA8(wide_ada[8]), .ADA7(wide_ada[7]),
        .ADA6(wide_ada[6]), .ADA5(wide_ada[5]), .ADA4(wide_ada[4]), .ADA3(wide_ada[3]), .ADA2(wide_ada[2]), .ADA1(wide_ada[1]), .ADA0(wide_ada[0]),
        .CEA(1'b1), .OCEA(1'b0), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(wide_out[17]), .DOA16(wide_out[16]), .DOA15(wide_out[15]), .DOA14(wide_out[14]), .DOA13(wide_out[13]), .DOA12(wide_out[12]),
        .DOA11(wide_out[11]), .DOA10(wide_out[10]), .DOA9(wide_out[9]), .DOA8(wide_out[8]), .DOA7(wide_out[7]), .DOA6(wide_out[6]),
        .DOA5(wide_out[5]), .DOA4(wide_out[4]), .DOA3(wide_out[3]), .DOA2(wide_out[2]), .DOA1(wide_out[1]), .DOA0(wide_out[0]),
        .DIB17(wide_data[35]), .DIB16(wide_data[34]), .DIB15(wide_data[33]), .DIB14(wide_data[32]), .DIB13(wide_data[31]), .DIB12(wide_data[30]),
        .DIB11(wide_data[29]), .DIB10(wide_data[28]), .DIB9(wide_data[27]), .DIB8(wide_data[26]), .DIB7(wide_data[25]), .DIB6(wide_data[24]),
        .DIB5(wide_data[23]), .DIB4(wide_data[22]), .DIB3(wide_data[21]), .DIB2(wide_data[20]), .DIB1(wide_data[19]), .DIB0(wide_data[18]),
        .ADB13(wide_adb[13]), .ADB12(wide_adb[12]), .ADB11(wide_adb[11]), .ADB10(wide_adb[10]), .ADB9(wide_adb[9]), .ADB8(wide_adb[8]), .ADB7(wide_adb[7]),
        .ADB6(wide_adb[6]), .ADB5(wide_adb[5]), .ADB4(wide_adb[4]), .ADB3(wide_adb[3]), .ADB2(wide_adb[2]), .ADB1(wide_adb[1]), .ADB0(wide_adb[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(wide_reset), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(wide_out[35]), .DOB16(wide_out[34]), .DOB15(wide_out[33]), .DOB14(wide_out[32]), .DOB13(wide_out[31]), .DOB12(wide_out[30]),
        .DOB11(wide_out[29]), .DOB10(wide_out[28]), .DOB9(wide_out[27]), .DOB8(wide_out[26]), .DOB7(wide_out[25]), .DOB6(wide_out[24]),
        .DOB5(wide_out[23]), .DOB4(wide_out[22]), .DOB3(wide_out[21]), .DOB2(wide_out[20]), .DOB1(wide_out[19]), .DOB0(wide_out[18])
    );

    // Port B is clocked on the falling edge, so it reads what port A wrote
    // half a cycle earlier. Its reset clears the word it would have read.
    // Plant 37 expects the read word through a reset.
    initial begin
        for (k = 0; k < 16; k = k + 1)
            expect_wide[k] = 36'd0;
        expect_wide[3] = {18'h3cafe & 18'h3ffff, 18'h12345};
        wide_data = 0; wide_write = 4'd8; wide_read = 4'd3; wide_bytes = 4'd0; wide_reset = 1'b0;
        @(posedge clk);
        @(posedge clk);
        if (wide_out !== expect_wide[3]) begin
            $display("FAIL width 36 initial word: %h expected %h", wide_out, expect_wide[3]);
            errors = errors + 1;
        end
        for (wide_cycle = 0; wide_cycle < 2000; wide_cycle = wide_cycle + 1) begin
            @(negedge clk);
            #1;
            wide_expect = (wide_reset && plant != 37) ? 36'd0 : expect_wide[wide_read];
            wide_expect = wide_expect ^ {35'd0, plant == 36 && wide_cycle == 1000};
            if (wide_out !== wide_expect) begin
                $display("FAIL width 36 cycle %0d: word %0d %h expected %h",
                         wide_cycle, wide_read, wide_out, wide_expect);
                errors = errors + 1;
            end
            #1;
            wide_data = {$random, $random};
            wide_write = $random;
            wide_read = $random;
            wide_bytes = (wide_cycle % 4 == 0) ? $random : 4'hf;
            wide_reset = ($random & 7) == 0;
            for (k = 0; k < 36; k = k + 1)
                if (wide_bytes[k / 9])
                    expect_wide[wide_write][k] = wide_data[k];
        end
        #20;
        $display("dp16kd_check: %s, %0d errors", errors ? "FAIL" : "PASS", errors);
        if (errors)
            $fatal(1, "dp16kd_check failed");
        $finish;
    end

endmodule
