// Status words of the four paths, sent in turn from clk_cxl to clk_ctl.
module status_link #(
    parameter STATUSES = 6
) (
    input  wire          clk_cxl,
    input  wire          rst_cxl_glob,
    input  wire [2047:0] path_sts,

    input  wire          clk_ctl,
    input  wire          rst_ctl,
    output wire          sts_we,
    output wire [4:0]    sts_index,      // {path[1:0], word[2:0]}
    output wire [31:0]   sts_data
);

    reg  [1:0]  path;
    reg  [2:0]  word;

    // WORD SELECT
    // The word of each path is picked by a one-hot AND-OR and registered,
    // which yosys maps in fewer LUTs than a case. The word counter only moves
    // when a word is sent, at least five cycles before the next send, and the
    // select takes two.
    reg [5:0]  pick;
    reg [31:0] gathered [0:3];
    reg [31:0] path_word [0:3];
    integer    q, w, r;

    always @* begin
        for (q = 0; q < 4; q = q + 1) begin
            gathered[q] = 32'd0;
            for (w = 0; w < STATUSES; w = w + 1)
                gathered[q] = gathered[q] | (path_sts[q*512 + w*32 +: 32] & {32{pick[w]}});
        end
    end

    always @(posedge clk_cxl) begin
        pick <= 6'd1 << word;
        for (r = 0; r < 4; r = r + 1)
            path_word[r] <= gathered[r];
    end

    reg         send_valid;
    reg  [36:0] send_word;
    wire        send_ready;
    wire [36:0] got;

    always @(posedge clk_cxl or posedge rst_cxl_glob)
        if (rst_cxl_glob) begin
            path       <= 2'd0;
            word       <= 3'd0;
            send_valid <= 1'b0;
            send_word  <= 37'd0;
        end else begin
            send_valid <= 1'b0;
            if (send_ready && !send_valid) begin
                send_valid <= 1'b1;
                send_word  <= {path, word, path_word[path]};
                if (word == STATUSES - 1) begin
                    word <= 3'd0;
                    path <= path + 2'd1;
                end else
                    word <= word + 3'd1;
            end
        end

    cdc_handshake #(.WIDTH(37)) sts_cross (
        .src_clk(clk_cxl), .src_rst(rst_cxl_glob),
        .src_valid(send_valid), .src_data(send_word), .src_ready(send_ready),
        .dst_clk(clk_ctl), .dst_rst(rst_ctl),
        .dst_valid(sts_we), .dst_data(got)
    );

    assign sts_index = got[36:32];
    assign sts_data  = got[31:0];

endmodule
