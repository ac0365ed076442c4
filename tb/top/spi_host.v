`timescale 1ns/1fs
// Host microcontroller on the SPI target, mode 0
module spi_host (
    output reg  sck,
    output reg  cs_n,
    output reg  mosi,
    input  wire miso
);

`include "stamp.vh"

    real    half_ns = 50.0;          // 10 MHz
    integer log_fd  = 0;
    integer busy    = 0;
    integer hold    = 0;             // hold the decoding edge until resume is set
    reg     resume  = 1'b0;
    reg     holding = 1'b0;

    initial begin
        sck  = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
    end

    // One byte, MSB first. MOSI is set half a period before each rising
    // edge and MISO is taken on the rising edge, as a mode 0 host does.
    task byte_io(input [7:0] out, output [7:0] in, input last);
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                mosi = out[i];
                #(half_ns);
                if (last && i == 0 && hold) begin
                    holding = 1'b1;
                    wait (resume);
                    holding = 1'b0;
                    hold    = 0;
                end
                sck   = 1'b1;
                in[i] = miso;
                #(half_ns);
                sck = 1'b0;
            end
        end
    endtask

    task write_reg(input [15:0] address, input [31:0] value);
        reg [7:0] ignored;
        begin
            wait (!busy);
            busy = 1;
            cs_n = 1'b0;
            byte_io(8'h01, ignored, 0);
            byte_io(address[15:8], ignored, 0);
            byte_io(address[7:0], ignored, 0);
            byte_io(value[31:24], ignored, 0);
            byte_io(value[23:16], ignored, 0);
            byte_io(value[15:8], ignored, 0);
            byte_io(value[7:0], ignored, 1);
            mosi = 1'b0;
            #(half_ns);
            cs_n = 1'b1;
            if (log_fd != 0)
                $fdisplay(log_fd, "H %0.0f write %04h %08h", stamp(0), address, value);
            #(2.0 * half_ns);
            busy = 0;
        end
    endtask

    task read_reg(input [15:0] address, output [31:0] value, output [7:0] status);
        reg [7:0] ignored;
        begin
            wait (!busy);
            busy = 1;
            cs_n = 1'b0;
            byte_io(8'h02, ignored, 0);
            byte_io(address[15:8], ignored, 0);
            byte_io(address[7:0], ignored, 1);
            byte_io(8'h00, status, 0);
            byte_io(8'h00, value[31:24], 0);
            byte_io(8'h00, value[23:16], 0);
            byte_io(8'h00, value[15:8], 0);
            byte_io(8'h00, value[7:0], 0);
            #(half_ns);
            cs_n = 1'b1;
            if (log_fd != 0)
                $fdisplay(log_fd, "H %0.0f read %04h %08h %02h", stamp(0), address, value, status);
            #(2.0 * half_ns);
            busy = 0;
        end
    endtask

endmodule
