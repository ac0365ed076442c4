// A toggle in one clock sampled on both edges of another, for the pre-route
// clusters of the flow: the samplers are held at a far pad by the placement
// and must end beside the toggle after the cluster step.
module cluster_top (
    input  wire rclk,
    input  wire clk,
    input  wire d,
    input  wire far,
    output reg  q
);

    reg toggle = 1'b0;
    (* async_reg = "true" *) reg at_0, at_180;

    always @(posedge rclk) toggle <= toggle ^ d;
    always @(posedge clk)  at_0   <= toggle;
    always @(negedge clk)  at_180 <= toggle;
    always @(posedge clk)  q      <= at_0 ^ at_180 ^ far;

endmodule
