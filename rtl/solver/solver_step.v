// One part of a Gauss-Seidel step, part + ~first + (second ^ flip), with its saturation flags.
module solver_step (
    input  wire signed [39:0] part,
    input  wire signed [35:0] first,
    input  wire signed [35:0] second,
    input  wire               flip,
    output wire        [16:0] middle,    // sum[30:14]
    output wire               sign,
    output wire               above,     // sum >= 2^31
    output wire               below      // sum < -2^31
);

    // CARRY-SAVE
    wire [39:0] x = ~{{4{first[35]}}, first};
    wire [39:0] y = {{4{second[35]}}, second} ^ {40{flip}};
    wire [39:0] s = part ^ x ^ y;
    wire [39:0] c = {(part[38:0] & x[38:0]) | (part[38:0] & y[38:0]) | (x[38:0] & y[38:0]), 1'b0};

    // SUM AND ITS BOUNDS
    // sum - 2^31 and sum + 2^31 run on their own carry chains beside the sum.
    // The constant only enters bits 31..39, through a second carry-save level
    // that settles while the carry ripples up the low bits.
    wire [8:0] s_top = s[39:31];
    wire [8:0] c_top = c[39:31];
    wire [8:0] down_s = ~(s_top ^ c_top);                  // + 0x1ff
    wire [8:0] down_c = s_top | c_top;
    wire [8:0] up_s   = s_top ^ c_top ^ 9'h001;            // + 0x001
    wire [8:0] up_c   = (s_top & c_top) | {8'd0, s_top[0] | c_top[0]};

    wire [39:0] sum      = s + c;
    wire [39:0] sum_down = {down_s, s[30:0]} + {down_c[7:0], 1'b0, c[30:0]};
    wire [39:0] sum_up   = {up_s,   s[30:0]} + {up_c[7:0],   1'b0, c[30:0]};

    assign middle = sum[30:14];
    assign sign   = sum[39];
    assign above  = !sum_down[39];
    assign below  = sum_up[39];

endmodule
