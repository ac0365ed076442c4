// Signs of sum - 2^31 and sum + 2^31 from a carry-save pair, on their own carry chains.
module solver_bound #(
    parameter WIDTH = 40
) (
    input  wire [WIDTH-1:0] s,
    input  wire [WIDTH-1:0] c,
    output wire        down_sign,
    output wire        up_sign
);

    // TOP CARRY-SAVE LEVEL
    // The constant only enters bits 31 and up, through a second carry-save
    // level that settles while the carry ripples up the low bits. Its LUT4
    // cells are placed by hand, like the carry-save level of the step.
    localparam TOP = WIDTH - 31;

    wire [TOP-1:0] s_top = s[WIDTH-1:31];
    wire [TOP-1:0] c_top = c[WIDTH-1:31];
    wire [TOP-1:0] down_s, down_c, up_s, up_c;

    genvar j;
    generate
        for (j = 0; j < TOP; j = j + 1) begin : top
`ifdef SYNTHESIS
            // - 2^31 adds ones to every top bit, + 2^31 a one to bit 31 only
            LUT4 #(.INIT(16'h9999)) down_sum (.A(s_top[j]), .B(c_top[j]), .C(1'b0), .D(1'b0), .Z(down_s[j]));
            LUT4 #(.INIT(16'heeee)) down_carry (.A(s_top[j]), .B(c_top[j]), .C(1'b0), .D(1'b0), .Z(down_c[j]));
            LUT4 #(.INIT(j == 0 ? 16'h9999 : 16'h6666)) up_sum (.A(s_top[j]), .B(c_top[j]), .C(1'b0), .D(1'b0), .Z(up_s[j]));
            LUT4 #(.INIT(j == 0 ? 16'heeee : 16'h8888)) up_carry (.A(s_top[j]), .B(c_top[j]), .C(1'b0), .D(1'b0), .Z(up_c[j]));
`else
            assign down_s[j] = !(s_top[j] ^ c_top[j]);
            assign down_c[j] = s_top[j] | c_top[j];
            assign up_s[j]   = (j == 0) ? !(s_top[j] ^ c_top[j]) : s_top[j] ^ c_top[j];
            assign up_c[j]   = (j == 0) ? (s_top[j] | c_top[j]) : (s_top[j] & c_top[j]);
`endif
        end
    endgenerate

    // BOUND CHAINS
    wire [WIDTH-1:0] sum_down = {down_s, s[30:0]} + {down_c[TOP-2:0], 1'b0, c[30:0]};
    wire [WIDTH-1:0] sum_up   = {up_s,   s[30:0]} + {up_c[TOP-2:0],   1'b0, c[30:0]};

    assign down_sign = sum_down[WIDTH-1];
    assign up_sign   = sum_up[WIDTH-1];

endmodule
