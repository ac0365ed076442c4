// Held-data crossing with a toggle request and a toggle acknowledge.
module cdc_handshake #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    reg             ack_toggle;

    // SOURCE SIDE
    reg             req_toggle;
    reg [WIDTH-1:0] held;
    wire            ack_seen;

    sync_bit ack_sync (.clk(src_clk), .rst(src_rst), .d(ack_toggle), .q(ack_seen));

    assign src_ready = (req_toggle == ack_seen);

    always @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            req_toggle <= 1'b0;
            held       <= {WIDTH{1'b0}};
        end else if (src_valid && src_ready) begin
            req_toggle <= ~req_toggle;
            held       <= src_data;
        end

    // DESTINATION SIDE
    // The held word is stable for at least two destination cycles before the
    // synchronized request changes, so it is sampled without its own synchronizer.
    wire req_seen;

    sync_bit req_sync (.clk(dst_clk), .rst(dst_rst), .d(req_toggle), .q(req_seen));

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            ack_toggle <= 1'b0;
            dst_valid  <= 1'b0;
            dst_data   <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (req_seen != ack_toggle) begin
                ack_toggle <= req_seen;
                dst_valid  <= 1'b1;
                dst_data   <= held;
            end
        end

endmodule
