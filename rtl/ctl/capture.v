// Receive and residual capture of one path, written in clk_cxl, read in clk_ctl.
module capture (
    input  wire        clk_ctl,
    input  wire        rst_ctl,
    input  wire        cxl_down,
    input  wire        clk_cxl,
    input  wire        rst_cxl_glob,

    // REGISTER SIDE
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [3:0]  reg_offset,    // 0x20 + offset
    input  wire [31:0] reg_wdata,
    input  wire        reg_commit,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_known,
    output reg         reg_stay,
    output reg         done_event,

    // PATH SIDE
    input  wire        cap_strobe,
    input  wire [31:0] cap_rx,
    input  wire [35:0] cap_res,
    input  wire        cap_trigger
);

    localparam DEPTH_LOG2 = 13;

    localparam S_IDLE  = 2'd0;
    localparam S_ARMED = 2'd1;
    localparam S_POST  = 2'd2;
    localparam S_DONE  = 2'd3;

    localparam R_CTRL   = 4'd0;
    localparam R_POST   = 4'd1;
    localparam R_STATUS = 4'd2;
    localparam R_ADDR   = 4'd3;
    localparam R_DATA   = 4'd4;

    // SAMPLE STORE
    // Four arrays of at most 18 bits, each mapped by yosys to eight DP16KD
    // of 1024 x 18.
    reg [15:0] mem_i  [0:(1<<DEPTH_LOG2)-1];
    reg [15:0] mem_q  [0:(1<<DEPTH_LOG2)-1];
    reg [17:0] mem_re [0:(1<<DEPTH_LOG2)-1];
    reg [17:0] mem_im [0:(1<<DEPTH_LOG2)-1];

    // COMMAND CROSSING
    wire        cmd_ready;
    reg         cmd_valid;
    reg  [18:0] cmd_word;           // {seq[1:0], arm, force, stop, ext_en, post[12:0]}
    wire        cmd_seen;
    wire [18:0] cmd_got;

    cdc_handshake #(.WIDTH(19)) cmd_cross (
        .src_clk(clk_ctl), .src_rst(rst_ctl),
        .src_valid(cmd_valid), .src_data(cmd_word), .src_ready(cmd_ready),
        .dst_clk(clk_cxl), .dst_rst(rst_cxl_glob),
        .dst_valid(cmd_seen), .dst_data(cmd_got)
    );

    // RECORDER, CLK_CXL
    reg [1:0]            state;
    reg [1:0]            seq_done;
    reg [DEPTH_LOG2-1:0] wp;
    reg [DEPTH_LOG2:0]   valid;
    reg [12:0]           post;
    reg [12:0]           remain;
    reg                  ext_en;
    reg                  trig_pend;

    // ARM restarts the store, so a strobe that meets it is not recorded.
    // A FORCE that meets a strobe makes that sample the trigger sample.
    wire cmd_arm   = cmd_seen && cmd_got[16];
    wire cmd_force = cmd_seen && !cmd_got[16] && cmd_got[15];
    wire cmd_stop  = cmd_seen && !cmd_got[16] && cmd_got[14];
    wire recording = (state == S_ARMED) || (state == S_POST);
    wire write_en  = !cmd_arm && cap_strobe && recording;
    wire trig_now  = trig_pend || cmd_force || (ext_en && cap_trigger);

    // WRITE STAGE
    // The write enable, address and sample pass one register before the
    // store, so the recorder's state logic drives only that register and
    // not the 32 block RAMs, which lie across a part of the die. A word
    // lands one cycle after the recorder counts it; the host reads only
    // words that the status crossing reported, many cycles later.
    reg                  store_en;
    reg [DEPTH_LOG2-1:0] store_addr;
    reg [31:0]           store_rx;
    reg [35:0]           store_res;

    always @(posedge clk_cxl or posedge rst_cxl_glob)
        if (rst_cxl_glob)
            store_en <= 1'b0;
        else
            store_en <= write_en;

    always @(posedge clk_cxl) begin
        store_addr <= wp;
        store_rx   <= cap_rx;
        store_res  <= cap_res;
    end

    always @(posedge clk_cxl)
        if (store_en) begin
            mem_i[store_addr]  <= store_rx[31:16];
            mem_q[store_addr]  <= store_rx[15:0];
            mem_re[store_addr] <= store_res[35:18];
            mem_im[store_addr] <= store_res[17:0];
        end

    always @(posedge clk_cxl or posedge rst_cxl_glob)
        if (rst_cxl_glob) begin
            state     <= S_IDLE;
            seq_done  <= 2'd0;
            wp        <= {DEPTH_LOG2{1'b0}};
            valid     <= {(DEPTH_LOG2+1){1'b0}};
            post      <= 13'd0;
            remain    <= 13'd0;
            ext_en    <= 1'b0;
            trig_pend <= 1'b0;
        end else begin
            if (state == S_ARMED && ext_en && cap_trigger)
                trig_pend <= 1'b1;

            if (cmd_seen)
                seq_done <= cmd_got[18:17];

            if (cmd_force && state == S_ARMED)
                trig_pend <= 1'b1;

            if (write_en) begin
                wp <= wp + 1'b1;
                if (!valid[DEPTH_LOG2])
                    valid <= valid + 1'b1;

                if (state == S_ARMED) begin
                    if (trig_now) begin
                        trig_pend <= 1'b0;
                        remain    <= post;
                        state     <= (post == 13'd0) ? S_DONE : S_POST;
                    end
                end else begin
                    remain <= remain - 1'b1;
                    if (remain == 13'd1)
                        state <= S_DONE;
                end
            end

            if (cmd_arm) begin
                state     <= S_ARMED;
                valid     <= {(DEPTH_LOG2+1){1'b0}};
                post      <= cmd_got[12:0];
                ext_en    <= cmd_got[13];
                trig_pend <= cmd_got[15];
            end else if (cmd_stop && recording)
                state <= S_DONE;
        end

    // STATUS CROSSING
    wire        sts_ready;
    reg         sts_valid;
    reg  [30:0] sts_word;
    wire        sts_seen;
    wire [30:0] sts_got;

    always @(posedge clk_cxl or posedge rst_cxl_glob)
        if (rst_cxl_glob) begin
            sts_valid <= 1'b0;
            sts_word  <= 31'd0;
        end else begin
            sts_valid <= 1'b0;
            if (sts_ready && !sts_valid) begin
                sts_valid <= 1'b1;
                sts_word  <= {seq_done, state, valid, wp};
            end
        end

    cdc_handshake #(.WIDTH(31)) sts_cross (
        .src_clk(clk_cxl), .src_rst(rst_cxl_glob),
        .src_valid(sts_valid), .src_data(sts_word), .src_ready(sts_ready),
        .dst_clk(clk_ctl), .dst_rst(rst_ctl),
        .dst_valid(sts_seen), .dst_data(sts_got)
    );

    // HOST SIDE, CLK_CTL
    reg [1:0]            seq_sent;
    reg [1:0]            seen_seq;
    reg [1:0]            seen_state;
    reg [DEPTH_LOG2:0]   seen_valid;
    reg [DEPTH_LOG2-1:0] seen_wp;
    reg [2:0]            cmd_pend;          // {arm, force, stop}
    reg                  host_ext_en;
    reg [12:0]           host_post;
    reg [12:0]           rd_offset;
    reg [1:0]            rd_lane;

    reg [DEPTH_LOG2-1:0] rd_addr;
    reg [1:0]            rd_stage;
    reg [15:0]           rd_i, rd_q;
    reg [17:0]           rd_re, rd_im;
    reg [1:0]            rd_lane_q;

    wire pending = (seq_sent != seen_seq) || (|cmd_pend);
    wire launch  = cmd_ready && !cmd_valid && !cxl_down && |cmd_pend;

    always @(posedge clk_ctl) begin
        rd_i  <= mem_i[rd_addr];
        rd_q  <= mem_q[rd_addr];
        rd_re <= mem_re[rd_addr];
        rd_im <= mem_im[rd_addr];
    end

    always @(posedge clk_ctl or posedge rst_ctl)
        if (rst_ctl) begin
            seq_sent    <= 2'd0;
            seen_seq    <= 2'd0;
            seen_state  <= S_IDLE;
            seen_valid  <= {(DEPTH_LOG2+1){1'b0}};
            seen_wp     <= {DEPTH_LOG2{1'b0}};
            cmd_pend    <= 3'd0;
            cmd_valid   <= 1'b0;
            cmd_word    <= 19'd0;
            host_ext_en <= 1'b0;
            host_post   <= 13'd0;
            rd_offset   <= 13'd0;
            rd_lane     <= 2'd0;
            rd_addr     <= {DEPTH_LOG2{1'b0}};
            rd_stage    <= 2'd0;
            rd_lane_q   <= 2'd0;
            reg_ack     <= 1'b0;
            reg_rdata   <= 32'd0;
            reg_known   <= 1'b0;
            reg_stay    <= 1'b0;
            done_event  <= 1'b0;
        end else begin
            reg_ack    <= 1'b0;
            cmd_valid  <= 1'b0;
            done_event <= 1'b0;

            // Status words from the recorder
            if (sts_seen) begin
                seen_seq   <= sts_got[30:29];
                seen_state <= sts_got[28:27];
                seen_valid <= sts_got[26:13];
                seen_wp    <= sts_got[12:0];
                if (sts_got[28:27] == S_DONE && seen_state != S_DONE)
                    done_event <= 1'b1;
            end

            // Commands to the recorder
            if (launch) begin
                cmd_valid <= 1'b1;
                cmd_word  <= {seq_sent + 2'd1, cmd_pend, host_ext_en, host_post};
                seq_sent  <= seq_sent + 2'd1;
                cmd_pend  <= 3'd0;
            end

            // Sample read, three cycles
            rd_stage <= {rd_stage[0], 1'b0};
            if (rd_stage[1]) begin
                reg_ack  <= 1'b1;
                reg_stay <= 1'b1;
                case (rd_lane_q)
                    2'd0:    reg_rdata <= {rd_i, rd_q};
                    2'd1:    reg_rdata <= {{14{rd_re[17]}}, rd_re};
                    2'd2:    reg_rdata <= {{14{rd_im[17]}}, rd_im};
                    default: reg_rdata <= 32'd0;
                endcase
            end

            if (reg_commit) begin
                if (rd_lane >= 2'd2) begin
                    rd_lane   <= 2'd0;
                    rd_offset <= rd_offset + 1'b1;
                end else
                    rd_lane <= rd_lane + 1'b1;
            end

            if (reg_req) begin
                reg_known <= (reg_offset <= R_DATA);
                reg_stay  <= 1'b0;
                if (reg_offset == R_DATA && !reg_we) begin
                    rd_addr   <= seen_wp + rd_offset;
                    rd_lane_q <= rd_lane;
                    rd_stage  <= 2'b01;
                end else begin
                    reg_ack <= 1'b1;
                    case (reg_offset)
                        R_CTRL:   reg_rdata <= {28'd0, host_ext_en, 3'd0};
                        R_POST:   reg_rdata <= {19'd0, host_post};
                        R_STATUS: reg_rdata <= {2'd0, seen_valid, 13'd0, pending, seen_state};
                        R_ADDR:   reg_rdata <= {14'd0, rd_lane, 3'd0, rd_offset};
                        default:  reg_rdata <= 32'd0;
                    endcase
                    if (reg_we)
                        case (reg_offset)
                            R_CTRL: begin
                                host_ext_en <= reg_wdata[3];
                                cmd_pend    <= (launch ? 3'd0 : cmd_pend) |
                                               {reg_wdata[0], reg_wdata[1], reg_wdata[2]};
                            end
                            R_POST:  host_post <= reg_wdata[12:0];
                            R_ADDR: begin
                                rd_offset <= reg_wdata[12:0];
                                rd_lane   <= reg_wdata[17:16];
                            end
                            default: ;
                        endcase
                end
            end
        end

endmodule
