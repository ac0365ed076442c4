// Setting copies of one path in clk_cxl, fed through their own crossing.
module path_link #(
    parameter SETTINGS = 11
) (
    input  wire         clk_ctl,
    input  wire         rst_ctl,
    input  wire         clk_cxl,
    input  wire         rst_cxl_glob,

    // CLK_CTL SIDE
    input  wire         send_valid,
    input  wire [35:0]  send_word,       // {index[3:0], data[31:0]}
    output wire         send_ready,
    output wire         in_reset,        // path reset as seen in clk_ctl
    output wire         reset_ended,     // one-cycle pulse in clk_ctl

    // PATH SIDE
    output wire [511:0] path_cfg,
    input  wire         path_in_reset
);

    // CROSSING
    wire        copy_valid;
    wire [35:0] copy_word;

    cdc_handshake #(.WIDTH(36)) cfg_cross (
        .src_clk(clk_ctl), .src_rst(rst_ctl),
        .src_valid(send_valid), .src_data(send_word), .src_ready(send_ready),
        .dst_clk(clk_cxl), .dst_rst(rst_cxl_glob),
        .dst_valid(copy_valid), .dst_data(copy_word)
    );

    // SETTING COPIES
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : copies
            if (g < SETTINGS) begin : kept
                reg [31:0] copy;
                always @(posedge clk_cxl or posedge rst_cxl_glob)
                    if (rst_cxl_glob)
                        copy <= 32'd0;
                    else if (copy_valid && copy_word[35:32] == g)
                        copy <= copy_word[31:0];
                assign path_cfg[g*32 +: 32] = copy;
            end else begin : spare
                assign path_cfg[g*32 +: 32] = 32'd0;
            end
        end
    endgenerate

    // PATH RESET END
    // The end of a path reset crosses as a toggle, so a reset shorter than
    // the synchronizer still causes a resend.
    reg reset_seen, end_toggle;

    always @(posedge clk_cxl or posedge rst_cxl_glob)
        if (rst_cxl_glob) begin
            reset_seen <= 1'b0;
            end_toggle <= 1'b0;
        end else begin
            reset_seen <= path_in_reset;
            if (reset_seen && !path_in_reset)
                end_toggle <= ~end_toggle;
        end

    wire end_toggle_s;
    reg  end_toggle_q;

    sync_bit end_sync      (.clk(clk_ctl), .rst(rst_ctl), .d(end_toggle),    .q(end_toggle_s));
    sync_bit in_reset_sync (.clk(clk_ctl), .rst(rst_ctl), .d(path_in_reset), .q(in_reset));

    always @(posedge clk_ctl or posedge rst_ctl)
        if (rst_ctl)
            end_toggle_q <= 1'b0;
        else
            end_toggle_q <= end_toggle_s;

    assign reset_ended = end_toggle_s ^ end_toggle_q;

endmodule
