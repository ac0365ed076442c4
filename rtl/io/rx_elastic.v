// Sixteen-sample elastic buffer from a receive clock into clk_cxl.
module rx_elastic (
    input  wire        wr_clk,
    input  wire        wr_rst,
    input  wire        wr_en,
    input  wire [31:0] wr_data,
    output wire        sample_toggle,        // flips with every write
    input  wire        rd_clk,
    input  wire        rd_rst,
    input  wire [3:0]  rd_addr,
    output wire [31:0] rd_data,
    output reg  [4:0]  wr_count_seen         // write pointer as seen in rd_clk
);

    reg [31:0] mem [0:15];

    // WRITE SIDE
    reg [4:0] wr_bin;
    reg [4:0] wr_gray;
    wire [4:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk)
        if (wr_en)
            mem[wr_bin[3:0]] <= wr_data;

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_bin  <= 5'd0;
            wr_gray <= 5'd0;
        end else if (wr_en) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end

    // The arrival samplers of rx_align take a flop of their own rather than
    // wr_bin[0], which the RAM's write logic pulls away from them. Their
    // delay from it is bounded by a quarter of clk_cxl, and the flow's pad
    // groups could keep them beside the receive clock pad, but the static
    // placer stalls with them, so placement alone decides that delay.
    (* keep *) reg arrival_toggle;

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            arrival_toggle <= 1'b0;
        else if (wr_en)
            arrival_toggle <= ~arrival_toggle;

    assign sample_toggle = arrival_toggle;

    // READ SIDE
    // The read address always trails the write pointer by at least one sample,
    // so the asynchronous read sees a word that settled cycles ago.
    assign rd_data = mem[rd_addr];

    wire [4:0] gray_seen;
    wire [4:0] bin_seen;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : ptr_sync
            sync_bit wr_to_rd (.clk(rd_clk), .rst(rd_rst), .d(wr_gray[i]), .q(gray_seen[i]));
            assign bin_seen[i] = ^gray_seen[4:i];
        end
    endgenerate

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            wr_count_seen <= 5'd0;
        else
            wr_count_seen <= bin_seen;

endmodule
