// Dual-clock FIFO with Gray-coded pointers.
module async_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // WRITE SIDE
    reg  [ADDR_WIDTH:0] wr_bin, wr_gray;
    wire [ADDR_WIDTH:0] rd_gray_seen;
    wire [ADDR_WIDTH:0] wr_bin_next  = wr_bin + 1'b1;
    wire [ADDR_WIDTH:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

    assign wr_full = (wr_gray == {~rd_gray_seen[ADDR_WIDTH:ADDR_WIDTH-1],
                                   rd_gray_seen[ADDR_WIDTH-2:0]});

    always @(posedge wr_clk)
        if (wr_en && !wr_full)
            mem[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_bin  <= 0;
            wr_gray <= 0;
        end else if (wr_en && !wr_full) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_gray_next;
        end

    // READ SIDE
    reg  [ADDR_WIDTH:0] rd_bin, rd_gray;
    wire [ADDR_WIDTH:0] wr_gray_seen;
    wire [ADDR_WIDTH:0] rd_bin_next  = rd_bin + 1'b1;
    wire [ADDR_WIDTH:0] rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

    assign rd_empty = (rd_gray == wr_gray_seen);
    assign rd_data  = mem[rd_bin[ADDR_WIDTH-1:0]];

    always @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_bin  <= 0;
            rd_gray <= 0;
        end else if (rd_en && !rd_empty) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_gray_next;
        end

    // POINTER SYNCHRONIZERS
    genvar i;
    generate
        for (i = 0; i <= ADDR_WIDTH; i = i + 1) begin : ptr_sync
            sync_bit wr_to_rd (.clk(rd_clk), .rst(rd_rst), .d(wr_gray[i]), .q(wr_gray_seen[i]));
            sync_bit rd_to_wr (.clk(wr_clk), .rst(wr_rst), .d(rd_gray[i]), .q(rd_gray_seen[i]));
        end
    endgenerate

endmodule
