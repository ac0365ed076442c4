// Solver of one path with its feed FIFO from clk_cxl and its handoff RAM back to clk_cxl.
module solver_path #(
    parameter TAPS      = 24,
    parameter SCALE_DSP = (TAPS <= 24), // normalization products on MULT18X18D
    parameter LOOKAHEAD = 0             // 1 selects the look-ahead sweep
) (
    input  wire         clk_cxl,
    input  wire         rst_cxl,
    input  wire         clk_slv,
    input  wire         rst_slv,
    input  wire [31:0]  delta,
    input  wire         feed_valid,
    input  wire [31:0]  feed_x,
    input  wire [15:0]  feed_index,
    input  wire [15:0]  entry_index,
    output reg  [337:0] entry
);

    `include "entry.vh"

    // REGULARIZATION
    // delta only changes while the path is in reset, when the feed is empty,
    // so clk_slv reads it without a synchronizer.
    reg [31:0] delta_held;

    always @(posedge clk_cxl)
        if (rst_cxl)
            delta_held <= delta;

    // FEED FIFO
    // Only the low index byte is used, for the entry address and tag.
    wire        feed_full;
    wire        feed_empty;
    wire        feed_pop;
    wire [39:0] feed_word;

    async_fifo #(
        .WIDTH(40),
        .ADDR_WIDTH(4)
    ) feed (
        .wr_clk(clk_cxl),
        .wr_rst(rst_cxl),
        .wr_en(feed_valid),
        .wr_data({feed_index[7:0], feed_x}),
        .wr_full(feed_full),
        .rd_clk(clk_slv),
        .rd_rst(rst_slv),
        .rd_en(feed_pop),
        .rd_data(feed_word),
        .rd_empty(feed_empty)
    );

    // SOLVER
    wire         entry_we;
    wire [3:0]   entry_wa;
    wire [337:0] entry_wd;

    // The look-ahead core closes 123 MHz alone but needs about 3,000 LUT4
    // more than the serial one, which the full device cannot hold beside the
    // other units, so the image builds the serial core.
    generate
        if (LOOKAHEAD) begin : sweep
            solver_core #(
                .TAPS(TAPS),
                .SCALE_DSP(SCALE_DSP)
            ) core (
                .clk(clk_slv),
                .rst(rst_slv),
                .delta(delta_held),
                .in_valid(!feed_empty),
                .in_x(feed_word[31:0]),
                .in_index({8'd0, feed_word[39:32]}),
                .in_pop(feed_pop),
                .out_we(entry_we),
                .out_addr(entry_wa),
                .out_entry(entry_wd)
            );
        end else begin : sweep
            solver_serial #(
                .TAPS(TAPS),
                .SCALE_DSP(SCALE_DSP)
            ) core (
                .clk(clk_slv),
                .rst(rst_slv),
                .delta(delta_held),
                .in_valid(!feed_empty),
                .in_x(feed_word[31:0]),
                .in_index({8'd0, feed_word[39:32]}),
                .in_pop(feed_pop),
                .out_we(entry_we),
                .out_addr(entry_wa),
                .out_entry(entry_wd)
            );
        end
    endgenerate

    // HANDOFF RAM
    // Written in clk_slv and read in clk_cxl without a synchronizer. The
    // feed offset K = 7 writes every entry several samples before it is read
    // and leaves it alone for 16 samples after.
    // Everything below E sits in block RAMs, whose read register is their
    // address, so it reaches the entry in the same cycle as E and the tag.
    // E and the tag stay in distributed RAM, because the canceller takes
    // them through logic in the cycle they arrive.
    localparam BLOCK_W = E_EXP;

    (* ram_style = "block" *)
    reg [BLOCK_W-1:0] handoff_block [0:15];

    // The low four tag bits equal the address, so they are not stored.
    localparam MID_W  = E_TAG - BLOCK_W;        // E
    localparam HIGH_W = ENTRY_W - E_TAG - 4;    // tag[7:4]

    (* ram_style = "distributed" *)
    reg [HIGH_W+MID_W-1:0] handoff [0:15];

    // Power-up contents are zero, as on the device, so that the entries of
    // samples below K, which are read before they are ever written, are
    // known in a four-state simulation.
    integer clean;
    initial
        for (clean = 0; clean < 16; clean = clean + 1) begin
            handoff_block[clean] = {BLOCK_W{1'b0}};
            handoff[clean]       = {(HIGH_W+MID_W){1'b0}};
        end

    always @(posedge clk_slv)
        if (entry_we) begin
            handoff_block[entry_wa] <= entry_wd[BLOCK_W-1:0];
            handoff[entry_wa]       <= {entry_wd[ENTRY_W-1:E_TAG+4], entry_wd[E_TAG-1:BLOCK_W]};
        end

    // HANDOFF TAGS
    // A slot counts as written once its sample has entered the feed FIFO
    // since the path reset. The solver writes the entry within the feed
    // offset, before it is read, so the flags live in clk_cxl and no clk_slv
    // flop is read outside the handoff RAM.
    reg [15:0] fed;

    always @(posedge clk_cxl or posedge rst_cxl)
        if (rst_cxl)
            fed <= 16'd0;
        else if (feed_valid && !feed_full)
            fed[feed_index[3:0]] <= 1'b1;

    wire [3:0]              slot       = entry_index[3:0];
    wire [HIGH_W+MID_W-1:0] entry_read = handoff[slot];

    // An entry not fed since reset returns the inverted index as its tag.
    always @(posedge clk_cxl) begin
        entry[BLOCK_W-1:0]     <= handoff_block[slot];
        entry[E_TAG-1:BLOCK_W] <= entry_read[MID_W-1:0];
        entry[ENTRY_W-1:E_TAG] <= fed[slot] ? {entry_read[HIGH_W+MID_W-1:MID_W], slot} : ~entry_index[7:0];
    end

endmodule
