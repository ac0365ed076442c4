// Behavioural SPI NOR flash, mode 0, with page program, 64 KiB erase and status polling.
`timescale 1ps/1ps
module spi_nor_model #(
    parameter SIZE_LOG2    = 18,
    parameter [23:0] JEDEC = 24'hEF4018,
    parameter T_PROGRAM    = 50_000_000,     // ps, shortened for simulation
    parameter T_ERASE      = 200_000_000,
    parameter T_OUT        = 6_000,         // SCK fall to MISO valid
    parameter T_HALF_MIN   = 30_000         // SCK high and low time, two clk_ctl cycles less margin
) (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output reg  miso
);

    localparam SIZE = 1 << SIZE_LOG2;

    reg [7:0] mem [0:SIZE-1];

    reg        wel;
    reg        wip;
    reg [7:0]  opcode;
    reg [23:0] address;
    reg [7:0]  in_byte;
    reg [7:0]  out_byte;
    integer    bit_count;
    integer    byte_count;
    reg [7:0]  page [0:255];
    reg [8:0]  page_fill;
    reg [23:0] page_addr;
    reg        corrupt_next;     // set by the testbench to plant a bad bit
    reg        stuck_busy;       // program and erase never clear WIP

    integer programs, erases, aborted;
    integer clock_faults;
    integer i;
    time    sck_edge;

    initial begin
        for (i = 0; i < SIZE; i = i + 1)
            mem[i] = 8'hFF;
        wel = 0; wip = 0; miso = 0;
        programs = 0; erases = 0; aborted = 0;
        corrupt_next = 0;
        stuck_busy = 0;
        clock_faults = 0;
        sck_edge = 0;
    end

    // CLOCK HALF PERIODS
    // The interface document gives SCK as clk_ctl / 4 with equal halves, so a
    // shorter half inside a frame is counted.
    always @(sck) begin
        if (!cs_n && sck_edge != 0 && $time - sck_edge < T_HALF_MIN)
            clock_faults = clock_faults + 1;
        sck_edge = $time;
    end

    // FRAME START
    always @(negedge cs_n) begin
        bit_count  = 0;
        byte_count = 0;
        page_fill  = 0;
        opcode     = 8'h00;
    end

    // INPUT BITS
    always @(posedge sck) if (!cs_n) begin
        in_byte = {in_byte[6:0], mosi};
        bit_count = bit_count + 1;
        if (bit_count % 8 == 0) begin
            if (byte_count == 0) begin
                opcode = in_byte;
                if (opcode == 8'h06 && !wip)
                    wel = 1;
            end else if (byte_count <= 3)
                address = {address[15:0], in_byte};
            else if (opcode == 8'h02 && page_fill < 256) begin
                page[page_fill] = in_byte;
                page_fill = page_fill + 1;
            end
            byte_count = byte_count + 1;
        end
    end

    // OUTPUT BITS
    function [7:0] out_value(input integer index);
        case (opcode)
            8'h05:   out_value = {6'd0, wel, wip};
            8'h9F:   out_value = JEDEC >> (8 * (2 - (index % 3)));
            8'h03:   out_value = mem[(address + index) % SIZE];
            default: out_value = 8'h00;
        endcase
    endfunction

    always @(negedge sck) if (!cs_n) begin
        if (bit_count % 8 == 0) begin
            if ((opcode == 8'h03 && byte_count >= 4) || (opcode == 8'h05 && byte_count >= 1) ||
                (opcode == 8'h9F && byte_count >= 1))
                out_byte = out_value(opcode == 8'h03 ? byte_count - 4 : byte_count - 1);
            else
                out_byte = 8'h00;
        end
        miso <= #(T_OUT) out_byte[7 - (bit_count % 8)];
    end

    // FRAME END
    always @(posedge cs_n) begin
        if (bit_count % 8 != 0) begin
            if (opcode == 8'h02 || opcode == 8'hD8)
                aborted = aborted + 1;
        end else if (opcode == 8'h02 && wel && !wip && byte_count >= 5) begin
            page_addr = address;
            wel = 0;
            wip = 1;
            programs = programs + 1;
            for (i = 0; i < page_fill; i = i + 1)
                mem[{page_addr[23:8], 8'd0} + ((page_addr[7:0] + i) % 256)] =
                    mem[{page_addr[23:8], 8'd0} + ((page_addr[7:0] + i) % 256)] & page[i];
            if (corrupt_next) begin
                mem[{page_addr[23:8], 8'd0} + 8'd17] = mem[{page_addr[23:8], 8'd0} + 8'd17] ^ 8'h04;
                corrupt_next = 0;
            end
            #(T_PROGRAM) wip = stuck_busy;
        end else if (opcode == 8'hD8 && wel && !wip && byte_count == 4) begin
            wel = 0;
            wip = 1;
            erases = erases + 1;
            for (i = 0; i < 65536; i = i + 1)
                if ({address[23:16], 16'd0} + i < SIZE)
                    mem[{address[23:16], 16'd0} + i] = 8'hFF;
            #(T_ERASE) wip = stuck_busy;
        end else if (opcode == 8'h04)
            wel = 0;
        miso <= 0;
    end

endmodule
