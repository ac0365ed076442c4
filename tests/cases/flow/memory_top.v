// Three block RAM stores and a counter without one, for the memory rows of the floorplan.
module memory_store (
    input  wire        clk,
    input  wire [9:0]  address,
    input  wire [17:0] data,
    output reg  [17:0] q
);

    reg [17:0] words [0:1023];

    always @(posedge clk) begin
        words[address] <= data;
        q <= words[~address];
    end

endmodule

module memory_count (
    input  wire        clk,
    input  wire [17:0] data,
    output reg  [17:0] total = 18'd0
);

    always @(posedge clk) total <= total + data;

endmodule

module memory_top (
    input  wire clk,
    input  wire d,
    output reg  q
);

    reg  [17:0] shift = 18'd1;
    wire [17:0] first_q, second_q, third_q, total;

    always @(posedge clk) shift <= {shift[16:0], shift[17] ^ shift[10] ^ d};

    memory_store first  (.clk(clk), .address(shift[9:0]), .data(shift), .q(first_q));
    memory_store second (.clk(clk), .address(shift[17:8]), .data(~shift), .q(second_q));
    memory_store third  (.clk(clk), .address(shift[13:4]), .data({shift[8:0], shift[17:9]}), .q(third_q));
    memory_count count  (.clk(clk), .data(first_q), .total(total));

    always @(posedge clk) q <= ^(second_q ^ third_q ^ total);

endmodule
