// Two flops of equal type and inputs in two units: yosys merges them
// in apart_merged. In apart_kept the unit's flop takes a synchronous reset,
// which keeps it a flop of its own.
module apart_unit #(
    parameter SYNC = 0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q
);

    (* keep *) reg a;

    generate
        if (SYNC) begin : sync_reset
            always @(posedge clk)
                if (rst) a <= 1'b0;
                else     a <= d;
        end else begin : async_reset
            always @(posedge clk or posedge rst)
                if (rst) a <= 1'b0;
                else     a <= d;
        end
    endgenerate

    always @(posedge clk) q <= ~a;

endmodule

module apart_other (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q
);

    reg b;

    always @(posedge clk or posedge rst)
        if (rst) b <= 1'b0;
        else     b <= d;

    always @(posedge clk) q <= b;

endmodule

module apart_merged (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q1,
    output wire q2
);

    apart_other o (.clk(clk), .rst(rst), .d(d), .q(q1));
    apart_unit #(.SYNC(0)) g (.clk(clk), .rst(rst), .d(d), .q(q2));

endmodule

module apart_kept (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q1,
    output wire q2
);

    apart_other o (.clk(clk), .rst(rst), .d(d), .q(q1));
    apart_unit #(.SYNC(1)) g (.clk(clk), .rst(rst), .d(d), .q(q2));

endmodule
