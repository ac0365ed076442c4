// Register decode, global registers and host interrupt.
module reg_file #(
    parameter [7:0] TAPS  = 8'd24,
    parameter [7:0] IMAGE = 8'd0
) (
    input  wire           clk,
    input  wire           rst,

    // SPI TARGET
    input  wire           bus_req,
    input  wire           bus_we,
    input  wire [15:0]    bus_addr,
    input  wire [31:0]    bus_wdata,
    output reg            bus_ack,
    output reg  [31:0]    bus_rdata,
    output reg  [1:0]     bus_status,
    output reg            bus_stay,
    input  wire           bus_commit,

    input  wire [31:0]    gstatus,
    output wire           host_irq,

    // PATH LINKS
    input  wire           cxl_down,
    input  wire [3:0]     in_reset,
    input  wire [3:0]     reset_ended,
    output reg  [3:0]     send_valid,
    output wire [4*36-1:0] send_word,
    input  wire [3:0]     send_ready,
    output wire [3:0]     resend_busy,
    input  wire           sts_we,
    input  wire [4:0]     sts_index,
    input  wire [31:0]    sts_data,

    // CAPTURES
    output reg  [3:0]     cap_req,
    output reg  [3:0]     cap_commit,
    output reg            sub_we,
    output reg  [3:0]     sub_offset,
    output reg  [31:0]    sub_wdata,
    input  wire [3:0]     cap_ack,
    input  wire [4*32-1:0] cap_rdata,
    input  wire [3:0]     cap_known,
    input  wire [3:0]     cap_stay,
    input  wire [3:0]     cap_done,

    // FLASH
    output reg            flash_req,
    output reg            flash_commit,
    input  wire           flash_ack,
    input  wire [31:0]    flash_rdata,
    input  wire           flash_known,
    input  wire           flash_stay,
    input  wire           flash_done
);

    localparam ID = 32'h4A52_4301;

    localparam SETTINGS = 8'h0B;
    localparam STATUSES = 8'h16;

    // Field masks of the settings
    function [31:0] field_mask(input [3:0] index);
        case (index)
            4'd0:             field_mask = 32'h0000_0007;   // CTRL
            4'd1:             field_mask = 32'h0000_01FF;   // BULK_DELAY
            4'd2:             field_mask = 32'h0000_7FFF;   // MU_SHIFT
            4'd4, 4'd5, 4'd6,
            4'd7, 4'd8:       field_mask = 32'h0000_FFFF;   // gains, ISO_MARGIN, TX_LIMIT
            4'd10:            field_mask = 32'h0000_000F;   // ALIGN_CFG
            default:          field_mask = 32'hFFFF_FFFF;   // DELTA, TRIP_CFG
        endcase
    endfunction

    // ADDRESS DECODE
    wire [7:0] block  = bus_addr[15:8];
    wire [7:0] offset = bus_addr[7:0];
    wire       is_global = (block == 8'd0);
    wire       is_path   = (block >= 8'd1) && (block <= 8'd4);
    wire [1:0] path      = block[1:0] - 2'd1;

    wire is_flash    = is_global && offset[7:4] == 4'h1;
    wire is_setting  = is_path && offset < SETTINGS;
    wire is_status   = is_path && offset >= 8'h10 && offset < STATUSES;
    wire is_capture  = is_path && offset[7:4] == 4'h2;

    // GLOBAL REGISTERS
    reg  [4:0] irq_status;
    reg  [4:0] irq_enable;
    reg  [2:0] access_status;      // [0] path in reset, [1] unknown address, [2] read-only write

    assign host_irq = |(irq_status & irq_enable);

    // SETTING AND STATUS STORES
    // Both stores sit in block RAM, indexed {path, offset}. They cannot be
    // reset, so they are cleared by a sweep of 64 cycles after the control
    // reset, which ends long before the first SPI access can land (24 SCK
    // periods). Each store reads only in cycles in which it is not written,
    // so that a read never meets a write on the other port, whose result the
    // DP16KD leaves undefined.
    (* ram_style = "block" *) reg [31:0] settings [0:63];
    (* ram_style = "block" *) reg [31:0] status   [0:31];
    reg  [6:0]  sweep;
    wire        sweeping = !sweep[6];

    reg  [5:0]  set_read;
    reg  [31:0] set_word;          // registered read of settings
    reg  [31:0] status_word;       // registered read of status

    wire set_write    = sweeping || (bus_req && bus_we && is_setting);
    wire status_write = sweeping || sts_we;

    // Host read of a store
    // The read is taken in the request cycle, or in the next cycle in which
    // its store is not written, and acknowledged one cycle after it. bus_addr
    // holds until the acknowledge, so the decode stays valid while it waits.
    reg  store_wait;               // read blocked by a write, taken again
    reg  store_valid;              // read data on the store output
    wire store_read  = (bus_req && !bus_we && (is_setting || is_status)) || store_wait;
    wire store_taken = store_read && !(is_status ? status_write : set_write);

    // Path events, from STATUS bit 1 (alarm) and bit 5 (clock lost)
    reg  [3:0] alarm_q, lost_q;
    wire       sts_head = sts_we && sts_index[2:0] == 3'd0;
    wire [3:0] sts_path = 4'd1 << sts_index[4:3];
    wire [3:0] alarm_rise = sts_head ? sts_path & {4{ sts_data[1] & ~alarm_q[sts_index[4:3]]}} : 4'd0;
    wire [3:0] lost_rise  = sts_head ? sts_path & {4{ sts_data[5] & ~lost_q[sts_index[4:3]]}}  : 4'd0;
    wire [3:0] path_event = cap_done | alarm_rise | lost_rise;

    // Setting sender, one path per cycle in turn
    reg  [10:0] dirty [0:3];
    reg  [35:0] word_out [0:3];
    reg  [1:0]  turn;
    reg  [3:0]  pick;
    integer     k;

    wire [10:0] turn_dirty = dirty[turn];

    always @* begin
        pick = 4'd0;
        for (k = 10; k >= 0; k = k - 1)
            if (turn_dirty[k])
                pick = k[3:0];
    end

    wire launch = !sweeping && !cxl_down && !bus_req && !store_wait && |turn_dirty &&
                  send_ready[turn] && !send_valid[turn];

    // The word of a launch is read in its cycle and sent in the next one
    reg        sending;
    reg  [1:0] send_path;
    reg  [3:0] send_index;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : sender
            assign resend_busy[g]         = |dirty[g] || !send_ready[g] || send_valid[g] ||
                                            (sending && send_path == g);
            assign send_word[g*36 +: 36]  = word_out[g];
        end
    endgenerate

    // Access outcome
    reg        waiting;
    reg        wait_path;
    reg        wait_flash;
    reg  [1:0] wait_index;
    reg        wait_write;

    reg        outcome_valid;
    reg  [2:0] outcome;
    reg  [2:0] read_outcome;       // applied when the read word is shifted out
    reg  [3:0] read_cap;
    reg        read_flash;

    // Only CAP_DATA and FLASH_BUF_DATA move a pointer when read, and the
    // status, CRC, golden, identity and sample words are read-only.
    wire sub_pointer = wait_flash ? sub_offset == 4'h5 : sub_offset == 4'h4;
    wire sub_ro      = wait_flash ? (sub_offset == 4'h1 || sub_offset == 4'h6 ||
                                     sub_offset == 4'h8 || sub_offset == 4'h9)
                                  : (sub_offset == 4'h2 || sub_offset == 4'h4);

    reg  [31:0] local_rdata;
    reg         local_known;
    reg         local_ro;

    always @* begin
        local_rdata = 32'd0;
        local_known = 1'b1;
        local_ro    = 1'b0;
        if (is_global)
            case (offset)
                8'h00: begin local_rdata = ID;                       local_ro = 1'b1; end
                8'h01: begin local_rdata = {16'd0, IMAGE, TAPS};     local_ro = 1'b1; end
                8'h02: begin local_rdata = gstatus;                  local_ro = 1'b1; end
                8'h03:       local_rdata = {27'd0, irq_status};
                8'h04:       local_rdata = {27'd0, irq_enable};
                8'h05:       local_rdata = {29'd0, access_status};
                default:     local_known = 1'b0;
            endcase
        else if (is_setting)
            local_rdata = set_word;
        else if (is_status) begin
            local_rdata = status_word;
            local_ro    = 1'b1;
        end else
            local_known = 1'b0;
    end

    always @* begin
        set_read = {turn, pick};
        if (bus_req || store_wait)
            set_read = {path, offset[3:0]};
    end

    always @(posedge clk) begin
        if (sweeping)
            settings[sweep[5:0]] <= 32'd0;
        else if (bus_req && bus_we && is_setting)
            settings[{path, offset[3:0]}] <= bus_wdata & field_mask(offset[3:0]);
        else
            set_word <= settings[set_read];

        if (sweeping)
            status[sweep[4:0]] <= 32'd0;
        else if (sts_we)
            status[sts_index] <= sts_data;
        else
            status_word <= status[{path, offset[2:0]}];
    end

    integer p;
    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_ack       <= 1'b0;
            bus_rdata     <= 32'd0;
            bus_status    <= 2'd0;
            bus_stay      <= 1'b0;
            irq_status    <= 5'd0;
            irq_enable    <= 5'd0;
            access_status <= 3'd0;
            alarm_q       <= 4'd0;
            lost_q        <= 4'd0;
            waiting       <= 1'b0;
            wait_path     <= 1'b0;
            wait_flash    <= 1'b0;
            wait_index    <= 2'd0;
            wait_write    <= 1'b0;
            outcome_valid <= 1'b0;
            outcome       <= 3'd0;
            read_outcome  <= 3'd0;
            read_cap      <= 4'd0;
            read_flash    <= 1'b0;
            cap_commit    <= 4'd0;
            flash_commit  <= 1'b0;
            sweep         <= 7'd0;
            for (p = 0; p < 4; p = p + 1) begin
                dirty[p]    <= 11'h7FF;
                word_out[p] <= 36'd0;
            end
            turn          <= 2'd0;
            sending       <= 1'b0;
            send_path     <= 2'd0;
            send_index    <= 4'd0;
            store_wait    <= 1'b0;
            store_valid   <= 1'b0;
            send_valid    <= 4'd0;
            cap_req       <= 4'd0;
            flash_req     <= 1'b0;
            sub_we        <= 1'b0;
            sub_offset    <= 4'd0;
            sub_wdata     <= 32'd0;
        end else begin
            bus_ack       <= 1'b0;
            send_valid    <= 4'd0;
            cap_req       <= 4'd0;
            flash_req     <= 1'b0;
            cap_commit    <= 4'd0;
            flash_commit  <= 1'b0;
            outcome_valid <= 1'b0;
            if (sweeping)
                sweep <= sweep + 7'd1;

            if (sts_head) begin
                alarm_q[sts_index[4:3]] <= sts_data[1];
                lost_q[sts_index[4:3]]  <= sts_data[5];
            end

            // SETTING SENDER
            // A write that lands after its word was read sets the dirty bit
            // again, so the copy ends with the last write. A clk_cxl reset in
            // the cycle after the launch drops the word, since every setting
            // goes again anyway.
            turn    <= turn + 2'd1;
            sending <= launch;
            if (launch) begin
                send_path   <= turn;
                send_index  <= pick;
                dirty[turn] <= turn_dirty & ~(11'd1 << pick);
            end

            if (sending && !cxl_down) begin
                send_valid[send_path] <= 1'b1;
                word_out[send_path]   <= {send_index, set_word};
            end

            // STORE READ
            store_wait  <= store_read && !store_taken;
            store_valid <= store_taken;

            // NEW ACCESS
            if (bus_req) begin
                sub_we     <= bus_we;
                sub_offset <= offset[3:0];
                sub_wdata  <= bus_wdata;
                wait_path  <= is_path;
                wait_index <= path;
                wait_write <= bus_we;

                if (is_capture) begin
                    cap_req[path] <= 1'b1;
                    waiting       <= 1'b1;
                    wait_flash    <= 1'b0;
                end else if (is_flash) begin
                    flash_req  <= 1'b1;
                    waiting    <= 1'b1;
                    wait_flash <= 1'b1;
                end else begin
                    bus_ack       <= !store_read;
                    bus_rdata     <= bus_we ? 32'd0 : local_rdata;
                    bus_stay      <= 1'b0;
                    bus_status    <= {!local_known, is_path && (in_reset[path] || cxl_down)};
                    outcome_valid <= bus_we;
                    outcome       <= {local_known && local_ro, !local_known,
                                      is_path && (in_reset[path] || cxl_down)};
                    read_outcome  <= {1'b0, !local_known, is_path && (in_reset[path] || cxl_down)};
                    read_cap      <= 4'd0;
                    read_flash    <= 1'b0;

                    if (bus_we && is_setting)
                        dirty[path] <= dirty[path] | (11'd1 << offset[3:0]);
                end
            end

            if (store_valid) begin
                bus_ack   <= 1'b1;
                bus_rdata <= local_rdata;
            end

            // SUB-BLOCK RESPONSE
            if (waiting && (wait_flash ? flash_ack : cap_ack[wait_index])) begin
                waiting       <= 1'b0;
                bus_ack       <= 1'b1;
                bus_rdata     <= wait_write ? 32'd0 :
                                 wait_flash ? flash_rdata : cap_rdata[wait_index*32 +: 32];
                bus_stay      <= wait_flash ? flash_stay : cap_stay[wait_index];
                bus_status    <= {wait_flash ? !flash_known : !cap_known[wait_index],
                                  wait_path && (in_reset[wait_index] || cxl_down)};
                outcome_valid <= wait_write;
                outcome       <= {sub_ro, wait_flash ? !flash_known : !cap_known[wait_index],
                                  wait_path && (in_reset[wait_index] || cxl_down)};
                read_outcome  <= {1'b0, wait_flash ? !flash_known : !cap_known[wait_index],
                                  wait_path && (in_reset[wait_index] || cxl_down)};
                read_cap      <= (wait_flash || wait_write || !sub_pointer) ? 4'd0 : (4'd1 << wait_index);
                read_flash    <= wait_flash && !wait_write && sub_pointer;
            end

            // READ COMMIT
            // A read counts once its first bit is shifted out, so the word
            // fetched ahead at the end of a burst has no side effect.
            if (bus_commit) begin
                outcome_valid <= 1'b1;
                outcome       <= read_outcome;
                cap_commit    <= read_cap;
                flash_commit  <= read_flash;
            end

            // Every setting goes again after a path reset or a clk_cxl reset
            for (p = 0; p < 4; p = p + 1)
                if (cxl_down || reset_ended[p])
                    dirty[p] <= 11'h7FF;

            // INTERRUPTS AND ACCESS STATUS
            // An event in the same cycle as the host's clear keeps its bit set.
            if (bus_req && bus_we && is_global && offset == 8'h03)
                irq_status <= (irq_status & ~bus_wdata[4:0]) | {flash_done, path_event};
            else
                irq_status <= irq_status | {flash_done, path_event};

            if (bus_req && bus_we && is_global && offset == 8'h04)
                irq_enable <= bus_wdata[4:0];

            if (bus_req && bus_we && is_global && offset == 8'h05)
                access_status <= (access_status & ~bus_wdata[2:0]) |
                                 (outcome_valid ? outcome : 3'd0);
            else if (outcome_valid)
                access_status <= access_status | outcome;
        end

endmodule
