// Two receive lanes on opposite edges, for the pinned flop sites.
module site_top (
    input  wire [1:0] rx_clk,
    input  wire       clk,
    input  wire       clear,
    input  wire [1:0] d,
    output wire [1:0] q
);

    genvar path;
    generate
        for (path = 0; path < 2; path = path + 1) begin : lane
            reg toggle = 1'b0;
            reg at_0, held;

            always @(posedge rx_clk[path]) toggle <= toggle ^ d[path];
            always @(posedge clk) at_0 <= toggle;

            always @(posedge clk or posedge clear)
                if (clear) held <= 1'b0;
                else       held <= at_0;

            assign q[path] = held;
        end
    endgenerate

endmodule
