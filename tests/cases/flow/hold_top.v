// Clock delayed through LUTs, so that a same-source path breaks hold.
module hold_top (
    input  wire clk,
    input  wire d,
    output wire q,
    output wire q_back
);

    // LATE CLOCK
    wire [8:0] chain;

    assign chain[0] = clk;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1])
            );
        end
    endgenerate

    // EARLY LAUNCH, LATE CAPTURE AND BACK
    reg launch, capture, back, settled;

    always @(posedge clk) launch <= d;
    always @(posedge chain[8]) capture <= launch;

    always @(posedge clk) begin
        back    <= capture;
        settled <= back;
    end

    assign q      = capture;
    assign q_back = settled;

endmodule
