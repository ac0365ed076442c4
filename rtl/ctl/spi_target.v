// SPI mode 0 target, SCK oversampled in clk_ctl.
module spi_target (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output reg         bus_req,
    output reg         bus_we,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire [1:0]  bus_status,
    input  wire        bus_stay,     // address does not advance in a burst
    output reg         bus_commit    // host has clocked the first bit of a read word
);

    localparam CMD_WRITE = 8'h01;
    localparam CMD_READ  = 8'h02;

    localparam ST_IDLE   = 3'd0;
    localparam ST_HEADER = 3'd1;
    localparam ST_STATUS = 3'd2;
    localparam ST_WDATA  = 3'd3;
    localparam ST_RDATA  = 3'd4;
    localparam ST_IGNORE = 3'd5;

    // PIN SYNCHRONIZERS
    // These flops and the edge history carry no reset, so that a CS_N edge
    // that falls just after the control reset ends is still seen as an edge.
    wire sck_s, cs_s, mosi_s;
    reg  sck_prev, cs_prev;

    sync_bit sck_sync  (.clk(clk), .rst(1'b0), .d(spi_sck),   .q(sck_s));
    sync_bit cs_sync   (.clk(clk), .rst(1'b0), .d(~spi_cs_n), .q(cs_s));
    sync_bit mosi_sync (.clk(clk), .rst(1'b0), .d(spi_mosi),  .q(mosi_s));

    always @(posedge clk) begin
        sck_prev <= sck_s;
        cs_prev  <= cs_s;
    end

    wire rise  = sck_s & ~sck_prev;
    wire start = cs_s & ~cs_prev;

    // FRAME STATE
    reg  [2:0]  state;
    reg  [4:0]  count;           // bit within the header, status byte or word
    reg  [31:0] shift_in;
    reg  [7:0]  status_byte;
    reg  [31:0] word_now;        // word being shifted out
    reg  [31:0] word_next;       // word fetched for the next 32 bits
    reg         read_pending;

    wire [31:0] shift_next = {shift_in[30:0], mosi_s};

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= ST_IDLE;
            count        <= 5'd0;
            shift_in     <= 32'd0;
            status_byte  <= 8'd0;
            word_now     <= 32'd0;
            word_next    <= 32'd0;
            read_pending <= 1'b0;
            spi_miso     <= 1'b0;
            bus_req      <= 1'b0;
            bus_we       <= 1'b0;
            bus_addr     <= 16'd0;
            bus_wdata    <= 32'd0;
            bus_commit   <= 1'b0;
        end else begin
            bus_req    <= 1'b0;
            bus_commit <= 1'b0;

            // BUS RESPONSE
            if (bus_ack) begin
                if (read_pending) begin
                    word_next    <= bus_rdata;
                    read_pending <= 1'b0;
                    if (state == ST_STATUS)
                        status_byte <= {6'd0, bus_status};
                end
                if (!bus_stay)
                    bus_addr <= bus_addr + 16'd1;
            end

            if (!cs_s) begin
                state    <= ST_IDLE;
                spi_miso <= 1'b0;
            end else if (start) begin
                state       <= ST_HEADER;
                count       <= 5'd0;
                status_byte <= 8'd0;
                spi_miso    <= 1'b0;
            end else if (rise) begin
                shift_in <= shift_next;
                count    <= count + 5'd1;

                case (state)
                    // COMMAND AND ADDRESS
                    ST_HEADER: begin
                        spi_miso <= 1'b0;
                        if (count == 5'd23) begin
                            count    <= 5'd0;
                            bus_addr <= shift_next[15:0];
                            if (shift_next[23:16] == CMD_READ) begin
                                state        <= ST_STATUS;
                                bus_req      <= 1'b1;
                                bus_we       <= 1'b0;
                                read_pending <= 1'b1;
                            end else if (shift_next[23:16] == CMD_WRITE)
                                state <= ST_WDATA;
                            else
                                state <= ST_IGNORE;
                        end
                    end

                    // ACCESS STATUS BYTE
                    ST_STATUS: begin
                        if (count == 5'd7) begin
                            state      <= ST_RDATA;
                            count      <= 5'd0;
                            word_now   <= word_next;
                            spi_miso   <= word_next[31];
                        end else
                            spi_miso <= status_byte[6 - count[2:0]];
                    end

                    // READ WORDS
                    ST_RDATA: begin
                        if (count == 5'd0)
                            bus_commit <= 1'b1;
                        if (count == 5'd23) begin
                            bus_req      <= 1'b1;
                            bus_we       <= 1'b0;
                            read_pending <= 1'b1;
                        end
                        if (count == 5'd31) begin
                            word_now   <= word_next;
                            spi_miso   <= word_next[31];
                        end else
                            spi_miso <= word_now[30 - count];
                    end

                    // WRITE WORDS
                    ST_WDATA: begin
                        spi_miso <= 1'b0;
                        if (count == 5'd31) begin
                            bus_req   <= 1'b1;
                            bus_we    <= 1'b1;
                            bus_wdata <= shift_next;
                        end
                    end

                    default:
                        spi_miso <= 1'b0;
                endcase
            end
        end

endmodule
