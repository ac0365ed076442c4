// Reset asserted asynchronously and released on the clock after two flops.
module reset_sync (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* async_reg = "true" *) reg [1:0] stage;

    always @(posedge clk or posedge rst_in)
        if (rst_in)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};

    assign rst_out = stage[1];

endmodule
