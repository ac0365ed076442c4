// Receive port: DDR capture, frame lock and sample assembly in the port's own clock.
module rx_port #(
    parameter INPUT_DELAY = 0                // DELAYG taps on data and frame, 0 bypasses
) (
    input  wire        rx_clk,
    input  wire        rst_rx,
    input  wire        frame_pin,
    input  wire [1:0]  data_pin,
    output reg         wr_en,
    output reg  [31:0] wr_data,
    output reg         locked,
    output reg         frame_error,
    output wire        loss_toggle
);

    // INPUT DELAY AND DDR CAPTURE
    // Lane 2 is the frame, captured like the data so that it sees the same delay.
    wire [2:0] pad_in = {frame_pin, data_pin};
    wire [2:0] delayed;
    wire [2:0] iddr_rise, iddr_fall;

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : lanes
            if (INPUT_DELAY > 0) begin : with_delay
                DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY))
                    delay (.A(pad_in[lane]), .Z(delayed[lane]));
            end else begin : no_delay
                assign delayed[lane] = pad_in[lane];
            end
            IDDRX1F iddr (.D(delayed[lane]), .SCLK(rx_clk), .RST(1'b0),
                          .Q0(iddr_rise[lane]), .Q1(iddr_fall[lane]));
        end
    endgenerate

    // The port logic can be placed far from its IOLOGIC, so the DDR outputs
    // are registered once before any logic.
    reg [2:0] rise_bit, fall_bit;

    always @(posedge rx_clk) begin
        rise_bit <= iddr_rise;
        fall_bit <= iddr_fall;
    end

    // CLOCK-LOSS TOGGLE
    // Free running and never reset, because the monitor in clk_cxl must see it
    // while this domain is held in reset after a clock loss.
    reg [1:0] divider = 2'b00;

    always @(posedge rx_clk)
        divider <= divider + 1'b1;

    assign loss_toggle = divider[1];

    // FRAME LOCK
    reg        frame_seen;
    reg [2:0]  cycle;                        // c of the nibble now in the IDDR outputs
    reg [1:0]  good_samples;
    reg [27:0] shift;

    wire [3:0] nibble      = {rise_bit[0], rise_bit[1], fall_bit[0], fall_bit[1]};
    wire       frame_now   = rise_bit[2];
    wire       frame_start = frame_now && !frame_seen;
    wire [2:0] cycle_now   = frame_start ? 3'd0 : cycle + 1'b1;
    wire       frame_ok    = (rise_bit[2] == fall_bit[2]) && (frame_now == (cycle_now < 3'd4));

    always @(posedge rx_clk or posedge rst_rx)
        if (rst_rx) begin
            frame_seen   <= 1'b0;
            cycle        <= 3'd7;
            good_samples <= 2'd0;
            locked       <= 1'b0;
            frame_error  <= 1'b0;
        end else begin
            frame_seen  <= frame_now;
            frame_error <= 1'b0;
            if (locked) begin
                cycle <= cycle + 1'b1;
                if (!frame_ok || (frame_start && cycle != 3'd7)) begin
                    locked       <= 1'b0;
                    good_samples <= 2'd0;
                    frame_error  <= 1'b1;
                end
            end else begin
                cycle <= cycle_now;
                if (!frame_ok)
                    good_samples <= 2'd0;
                else if (cycle_now == 3'd7) begin
                    if (good_samples == 2'd3)
                        locked <= 1'b1;
                    else
                        good_samples <= good_samples + 1'b1;
                end
            end
        end

    // SAMPLE ASSEMBLY
    always @(posedge rx_clk)
        shift <= {shift[23:0], nibble};

    always @(posedge rx_clk or posedge rst_rx)
        if (rst_rx) begin
            wr_en   <= 1'b0;
            wr_data <= 32'd0;
        end else begin
            wr_en <= locked && frame_ok && cycle == 3'd6;
            if (cycle_now == 3'd7)
                wr_data <= {shift, nibble};
        end

endmodule
