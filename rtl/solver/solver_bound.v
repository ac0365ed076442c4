// Signs of sum - 2^31 and sum + 2^31 from a carry-save pair, on their own carry chains.
(* keep_hierarchy *)
module solver_bound (
    input  wire [39:0] s,
    input  wire [39:0] c,
    output wire        down_sign,
    output wire        up_sign
);

    // The constant only enters bits 31..39, through a second carry-save level
    // that settles while the carry ripples up the low bits. The hierarchy is
    // kept so that the copies of this unit are not merged by synthesis.
    wire [8:0] s_top  = s[39:31];
    wire [8:0] c_top  = c[39:31];
    wire [8:0] down_s = ~(s_top ^ c_top);                  // + 0x1ff
    wire [8:0] down_c = s_top | c_top;
    wire [8:0] up_s   = s_top ^ c_top ^ 9'h001;            // + 0x001
    wire [8:0] up_c   = (s_top & c_top) | {8'd0, s_top[0] | c_top[0]};

    wire [39:0] sum_down = {down_s, s[30:0]} + {down_c[7:0], 1'b0, c[30:0]};
    wire [39:0] sum_up   = {up_s,   s[30:0]} + {up_c[7:0],   1'b0, c[30:0]};

    assign down_sign = sum_down[39];
    assign up_sign   = sum_up[39];

endmodule
