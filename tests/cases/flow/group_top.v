// A toggle in one clock sampled on both edges of another, for the pad groups
// of the floorplan: the three flops must land beside the rclk pad.
module group_top (
    input  wire rclk,
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg toggle = 1'b0;
    (* async_reg = "true" *) reg at_0, at_180;

    always @(posedge rclk) toggle <= toggle ^ d;
    always @(posedge clk)  at_0   <= toggle;
    always @(negedge clk)  at_180 <= toggle;
    always @(posedge clk)  q      <= at_0 ^ at_180;

endmodule
