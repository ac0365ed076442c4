// Two-flop synchronizer for a level signal.
module sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    (* async_reg = "true" *) reg [1:0] stage;

    always @(posedge clk or posedge rst)
        if (rst)
            stage <= {2{RESET_VALUE}};
        else
            stage <= {stage[0], d};

    assign q = stage[1];

endmodule
