// Position of the leading one of a 40-bit word, searched in groups of eight.
module guard_msb (
    input  wire [39:0] value,
    output wire [5:0]  msb,
    output wire        nonzero
);

    function [2:0] msb8(input [7:0] v);
        casez (v)
            8'b1???????: msb8 = 3'd7;
            8'b01??????: msb8 = 3'd6;
            8'b001?????: msb8 = 3'd5;
            8'b0001????: msb8 = 3'd4;
            8'b00001???: msb8 = 3'd3;
            8'b000001??: msb8 = 3'd2;
            8'b0000001?: msb8 = 3'd1;
            default:     msb8 = 3'd0;
        endcase
    endfunction

    wire [4:0] group_nz;
    wire [2:0] local_msb [0:4];

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : groups
            assign group_nz[g]  = |value[8*g +: 8];
            assign local_msb[g] = msb8(value[8*g +: 8]);
        end
    endgenerate

    wire [2:0] group = group_nz[4] ? 3'd4 : group_nz[3] ? 3'd3 : group_nz[2] ? 3'd2
                     : group_nz[1] ? 3'd1 : 3'd0;

    assign msb     = {group, local_msb[group]};
    assign nonzero = |group_nz;

endmodule
