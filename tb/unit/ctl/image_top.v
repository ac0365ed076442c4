// Small stand-in design whose bitstreams exercise the multiboot image build.
module image_top #(
    parameter [7:0] IMAGE = 8'd0
) (
    input  wire       clk,
    output wire [7:0] led
);

    reg [31:0] count = 32'd0;

    always @(posedge clk)
        count <= count + 1'b1;

    assign led = count[31:24] ^ IMAGE;

endmodule
