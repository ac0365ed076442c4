`timescale 1ns/1fs
// Configuration flash, enough for identification, status and reads
module spi_flash (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output reg  miso
);

    reg [7:0]  command;
    reg [31:0] shift;
    reg [7:0]  reply;
    integer    count;

    initial miso = 1'b1;

    always @(negedge cs_n) begin
        count = 0;
        reply = 8'hff;
    end

    always @(posedge cs_n)
        miso = 1'b1;

    always @(posedge sck) if (!cs_n) begin
        shift = {shift[30:0], mosi};
        count = count + 1;
        if (count == 8)
            command = shift[7:0];
        if (count % 8 == 0)
            case (command)
                8'h9f:   reply = (count == 8) ? 8'hef : (count == 16) ? 8'h40 : 8'h18;
                8'h05:   reply = 8'h00;
                default: reply = 8'hff;
            endcase
    end

    always @(negedge sck) if (!cs_n) begin
        miso  = reply[7];
        reply = {reply[6:0], 1'b1};
    end

endmodule
