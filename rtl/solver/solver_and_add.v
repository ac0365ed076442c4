// Sum of two gated words on one carry chain, (a & m) + (c & n) + carry_in.
module solver_and_add #(
    parameter WIDTH = 20    // even
) (
    input  wire [WIDTH-1:0] a,
    input  wire             m,
    input  wire [WIDTH-1:0] c,
    input  wire             n,
    input  wire             carry_in,   // constant
    output wire [WIDTH-1:0] s
);

`ifdef SYNTHESIS
    // The CCU2C LUT forms the propagate (a & m) ^ (c & n) itself, and its
    // generate is the LUT at c = n = 0, which is a & m. That is exactly the
    // carry of the two gated bits, so the gates cost no LUT of their own.
    wire [WIDTH/2:0] carry;

    assign carry[0] = carry_in;

    genvar i;
    generate
        for (i = 0; i < WIDTH / 2; i = i + 1) begin : pair
            CCU2C #(
                .INIT0(16'h7888), .INIT1(16'h7888),
                .INJECT1_0("NO"), .INJECT1_1("NO")
            ) slice (
                .CIN(carry[i]),
                .A0(a[2*i]),   .B0(m), .C0(c[2*i]),   .D0(n),
                .A1(a[2*i+1]), .B1(m), .C1(c[2*i+1]), .D1(n),
                .S0(s[2*i]), .S1(s[2*i+1]), .COUT(carry[i+1])
            );
        end
    endgenerate
`else
    assign s = (a & {WIDTH{m}}) + (c & {WIDTH{n}}) + carry_in;
`endif

endmodule
