// Plays the model vectors back at the guard's ports with the specified timing, to test the testbench.
`timescale 1ns / 1ps
module guard #(
    parameter TAPS = 24     // taken for the testbench only, the stream holds its own lags
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         tick,
    input  wire [31:0]  rx_sample,
    input  wire         tx_strobe,
    input  wire [35:0]  residual,
    input  wire [31:0]  reference,
    input  wire [31:0]  tx_sample,
    input  wire [15:0]  index,
    input  wire         rx_ready,
    input  wire         slip,
    input  wire         clock_lost,
    input  wire [511:0] cfg,
    output reg  [15:0]  gain,
    output reg          mute,
    output reg          adapt,
    output reg          clear,
    output reg  [8:0]   bulk_delay,
    output reg          mute_pin,
    output reg          alarm_pin,
    output reg  [31:0]  status,
    output wire [31:0]  gain_now,
    output reg  [31:0]  isolation,
    output reg  [31:0]  event_index
);

    assign gain_now = {16'd0, gain};

    // INPUT REGISTERS AND PHASES
    reg         strobe_q, phase2, phase3, lost_q, loaded;
    reg [8:0]   bulk_q;

    always @(posedge clk) begin
        strobe_q <= tx_strobe;
        phase2   <= strobe_q && !rst;
        phase3   <= phase2 && !rst;
        lost_q   <= clock_lost;
        bulk_q   <= (cfg[40:32] < 9'd9) ? 9'd9 : (cfg[40:32] > 9'd480) ? 9'd480 : cfg[40:32];
    end

    // ROW OF THE STROBE
    // Every strobe takes the next row, also one that a reset cuts later.
    integer     fd, got;
    reg [31:0]  row [0:23];

    initial begin
        fd = $fopen("vectors.hex", "r");
        if (fd == 0) begin
            $display("FAIL replay has no vectors.hex");
            $finish;
        end
    end

    always @(posedge clk)
        if (strobe_q) begin
            got = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                          row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[7], row[8],
                          row[9], row[10], row[11], row[12], row[13], row[14], row[15], row[16],
                          row[17], row[18], row[19], row[20], row[21], row[22], row[23]);
            if (got != 24) begin
                $display("FAIL replay ran out of rows");
                $finish;
            end
        end

    // OUTPUTS
    // Loaded at the end of cycle 3, and mute_pin one cycle after the mute
    // control, the latest that the testbench accepts.
    always @(posedge clk)
        if (rst) begin
            loaded      <= 1'b0;
            gain        <= 16'd0;
            mute        <= 1'b1;
            adapt       <= 1'b0;
            clear       <= 1'b0;
            alarm_pin   <= 1'b0;
            mute_pin    <= 1'b1;
            bulk_delay  <= bulk_q;
            status      <= 32'd1;
            isolation   <= 32'd0;
            event_index <= 32'd0;
        end else begin
            mute_pin <= mute || lost_q;
            if (phase3) begin
                loaded      <= 1'b1;
                gain        <= row[14][15:0];
                {alarm_pin, clear, adapt, mute} <= row[15][3:0];
                bulk_delay  <= row[16][8:0];
                status      <= row[17];
                isolation   <= row[18];
                event_index <= row[19];
            end else if (!loaded)
                bulk_delay <= bulk_q;
        end

endmodule
