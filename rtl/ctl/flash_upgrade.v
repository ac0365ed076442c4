// Configuration flash master through USRMCLK, with the golden region locked.
module flash_upgrade #(
    parameter [23:0] GOLDEN_ADDR   = 24'h400000,
    parameter [23:0] HEAD_BYTES    = 24'h000200,       // pages programmed only after a verify
    parameter [27:0] PROGRAM_LIMIT = 28'd491520,       // busy poll time-out, 8 ms of clk_ctl
    parameter [27:0] ERASE_LIMIT   = 28'd245760000     // 4 s of clk_ctl
) (
    input  wire        clk,
    input  wire        rst,

    // REGISTER SIDE
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [3:0]  reg_offset,    // 0x0010 + offset
    input  wire [31:0] reg_wdata,
    input  wire        reg_commit,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_known,
    output reg         reg_stay,
    output reg         done_event,

    // FLASH PINS
    output reg         flash_cs_n,
    output reg         flash_mosi,
    input  wire        flash_miso
);

    localparam C_READ_PAGE = 3'd1;
    localparam C_PROGRAM   = 3'd2;
    localparam C_ERASE     = 3'd3;
    localparam C_VERIFY    = 3'd4;
    localparam C_READ_ID   = 3'd5;

    localparam OP_WREN  = 8'h06;
    localparam OP_RDSR  = 8'h05;
    localparam OP_READ  = 8'h03;
    localparam OP_PP    = 8'h02;
    localparam OP_BE64  = 8'hD8;
    localparam OP_RDID  = 8'h9F;

    localparam R_CMD      = 4'd0;
    localparam R_STATUS   = 4'd1;
    localparam R_ADDR     = 4'd2;
    localparam R_LENGTH   = 4'd3;
    localparam R_BUF_ADDR = 4'd4;
    localparam R_BUF_DATA = 4'd5;
    localparam R_CRC      = 4'd6;
    localparam R_EXPECT   = 4'd7;
    localparam R_GOLDEN   = 4'd8;
    localparam R_ID       = 4'd9;

    // PARAMETER RANGE
    // An erase takes the whole 64 KiB block of its address, so a golden
    // address off a block boundary would let an erase just below it reach the
    // golden image. Such a value names a missing module and stops elaboration.
    generate
        if (GOLDEN_ADDR[15:0] != 16'd0 || GOLDEN_ADDR <= HEAD_BYTES) begin : golden_range
            flash_golden_address_off_a_block_above_the_head stop ();
        end
    endgenerate

    // FLASH CLOCK
    // SCK is a register at clk_ctl / 4 and leaves through USRMCLK, because
    // the configuration clock pin has no ordinary I/O cell.
    reg sck;

    USRMCLK mclk (.USRMCLKI(sck), .USRMCLKTS(1'b0));

    // BYTE SHIFTER
    reg        sh_start;
    reg  [7:0] sh_tx;
    reg        sh_busy;
    reg        sh_done;
    reg  [1:0] sh_phase;
    reg  [2:0] sh_bit;
    reg  [7:0] sh_out;
    reg  [7:0] sh_in;
    reg        crc_en;
    reg [31:0] crc;

    // CRC-32/MPEG-2, one bit per SCK in arrival order
    function [31:0] crc_bit(input [31:0] value, input data);
        crc_bit = {value[30:0], 1'b0} ^ ((value[31] ^ data) ? 32'h04C11DB7 : 32'd0);
    endfunction

    reg crc_clear;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sh_busy    <= 1'b0;
            sh_done    <= 1'b0;
            sh_phase   <= 2'd0;
            sh_bit     <= 3'd0;
            sh_out     <= 8'd0;
            sh_in      <= 8'd0;
            sck        <= 1'b0;
            flash_mosi <= 1'b0;
            crc        <= 32'hFFFF_FFFF;
        end else begin
            sh_done <= 1'b0;
            if (crc_clear)
                crc <= 32'hFFFF_FFFF;

            if (sh_start && !sh_busy) begin
                sh_busy    <= 1'b1;
                sh_out     <= sh_tx;
                sh_bit     <= 3'd7;
                sh_phase   <= 2'd0;
                flash_mosi <= sh_tx[7];
            end else if (sh_busy) begin
                sh_phase <= sh_phase + 2'd1;
                case (sh_phase)
                    2'd1: sck <= 1'b1;
                    2'd3: begin
                        // Sample MISO at the end of the high phase, a whole
                        // SCK period after the flash launched it.
                        sck   <= 1'b0;
                        sh_in <= {sh_in[6:0], flash_miso};
                        if (crc_en)
                            crc <= crc_bit(crc, flash_miso);
                        if (sh_bit == 3'd0) begin
                            sh_busy <= 1'b0;
                            sh_done <= 1'b1;
                        end else begin
                            sh_bit     <= sh_bit - 3'd1;
                            flash_mosi <= sh_out[sh_bit - 3'd1];
                        end
                    end
                    default: ;
                endcase
            end
        end

    // PAGE BUFFER
    (* ram_style = "block" *)
    reg  [31:0] buffer [0:63];
    reg  [31:0] buf_rdata;
    wire [5:0]  buf_addr;
    wire        buf_we;
    wire [31:0] buf_wdata;

    always @(posedge clk) begin
        if (buf_we)
            buffer[buf_addr] <= buf_wdata;
        buf_rdata <= buffer[buf_addr];
    end

    // SEQUENCER
    localparam S_IDLE     = 4'd0;
    localparam S_WREN     = 4'd1;
    localparam S_WREN_END = 4'd2;
    localparam S_OPCODE   = 4'd3;
    localparam S_ADDRESS  = 4'd4;
    localparam S_DATA_OUT = 4'd5;
    localparam S_DATA_IN  = 4'd6;
    localparam S_END      = 4'd7;
    localparam S_POLL     = 4'd8;
    localparam S_POLL_IN  = 4'd9;
    localparam S_POLL_END = 4'd10;
    localparam S_FINISH   = 4'd11;

    reg [3:0]  state;
    reg        started;           // byte of this step handed to the shifter
    reg        settle;            // buffer read of the next byte under way
    reg [2:0]  gap;
    reg [2:0]  command;
    reg [23:0] address;
    reg [23:0] remaining;
    reg [7:0]  byte_index;
    reg [1:0]  address_byte;
    reg [23:0] word_acc;
    reg [27:0] wait_count;        // clk_ctl cycles since the program or erase ended

    // Host registers
    reg [23:0] host_addr;
    reg [23:0] host_length;
    reg [5:0]  host_ptr;
    reg [31:0] crc_expect;
    reg [31:0] crc_result;
    reg [23:0] flash_id;
    reg [2:0]  last_command;
    reg        done_flag;
    reg        refused_golden;
    reg        refused_first;
    reg        refused_other;
    reg        crc_match;
    reg        unlocked;
    reg        timed_out;
    reg        host_read;

    wire busy = (state != S_IDLE);

    // Register read as a one-hot AND-OR, which maps in fewer LUTs than a case
    wire [31:0] read_value =
        ({32{reg_offset == R_CMD}}      & {29'd0, last_command}) |
        ({32{reg_offset == R_STATUS}}   & {24'd0, timed_out, unlocked, crc_match, refused_other,
                                           refused_first, refused_golden, done_flag, busy}) |
        ({32{reg_offset == R_ADDR}}     & {8'd0, host_addr}) |
        ({32{reg_offset == R_LENGTH}}   & {8'd0, host_length}) |
        ({32{reg_offset == R_BUF_ADDR}} & {26'd0, host_ptr}) |
        ({32{reg_offset == R_CRC}}      & crc_result) |
        ({32{reg_offset == R_EXPECT}}   & crc_expect) |
        ({32{reg_offset == R_GOLDEN}}   & {8'd0, GOLDEN_ADDR}) |
        ({32{reg_offset == R_ID}}       & {8'd0, flash_id});

    wire host_buf_access = reg_req && reg_offset == R_BUF_DATA && !busy;
    wire engine_buf_we   = (state == S_DATA_IN) && (command == C_READ_PAGE) &&
                           sh_done && byte_index[1:0] == 2'd3;

    assign buf_addr  = busy ? byte_index[7:2] : host_ptr;
    assign buf_we    = busy ? engine_buf_we : (host_buf_access && reg_we);
    assign buf_wdata = busy ? {word_acc, sh_in} : reg_wdata;

    wire [7:0] page_byte = buf_rdata[31 - 8*byte_index[1:0] -: 8];

    wire [7:0] opcode = (command == C_PROGRAM) ? OP_PP   :
                        (command == C_ERASE)   ? OP_BE64 :
                        (command == C_READ_ID) ? OP_RDID : OP_READ;

    // Command checks
    wire [2:0] new_command = reg_wdata[2:0];
    wire cmd_write    = reg_req && reg_we && reg_offset == R_CMD;
    wire is_write_cmd = (new_command == C_PROGRAM) || (new_command == C_ERASE);
    wire in_golden    = is_write_cmd && (host_addr >= GOLDEN_ADDR);
    wire cmd_known    = (new_command >= C_READ_PAGE) && (new_command <= C_READ_ID);
    wire unaligned    = (new_command == C_PROGRAM) && (host_addr[7:0] != 8'd0);
    wire in_head      = host_addr < HEAD_BYTES;
    wire first_locked = (new_command == C_PROGRAM) && in_head && !unlocked;

    wire [27:0] wait_limit = (command == C_ERASE) ? ERASE_LIMIT : PROGRAM_LIMIT;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= S_IDLE;
            started        <= 1'b0;
            settle         <= 1'b0;
            gap            <= 3'd0;
            command        <= 3'd0;
            address        <= 24'd0;
            remaining      <= 24'd0;
            byte_index     <= 8'd0;
            address_byte   <= 2'd0;
            word_acc       <= 24'd0;
            wait_count     <= 28'd0;
            flash_cs_n     <= 1'b1;
            sh_start       <= 1'b0;
            sh_tx          <= 8'd0;
            crc_en         <= 1'b0;
            crc_clear      <= 1'b0;
            host_addr      <= 24'd0;
            host_length    <= 24'd0;
            host_ptr       <= 6'd0;
            crc_expect     <= 32'd0;
            crc_result     <= 32'd0;
            flash_id       <= 24'd0;
            last_command   <= 3'd0;
            done_flag      <= 1'b0;
            refused_golden <= 1'b0;
            refused_first  <= 1'b0;
            refused_other  <= 1'b0;
            crc_match      <= 1'b0;
            unlocked       <= 1'b0;
            timed_out      <= 1'b0;
            host_read      <= 1'b0;
            reg_ack        <= 1'b0;
            reg_rdata      <= 32'd0;
            reg_known      <= 1'b0;
            reg_stay       <= 1'b0;
            done_event     <= 1'b0;
        end else begin
            reg_ack    <= 1'b0;
            done_event <= 1'b0;
            sh_start   <= 1'b0;
            crc_clear  <= 1'b0;
            host_read  <= 1'b0;

            // HOST ACCESS
            if (reg_commit && !busy)
                host_ptr <= host_ptr + 6'd1;

            if (host_read) begin
                reg_ack   <= 1'b1;
                reg_rdata <= buf_rdata;
            end

            if (reg_req) begin
                reg_known <= (reg_offset <= R_ID);
                reg_stay  <= (reg_offset == R_BUF_DATA);
                if (reg_offset == R_BUF_DATA && !busy) begin
                    if (reg_we) begin
                        reg_ack  <= 1'b1;
                        host_ptr <= host_ptr + 6'd1;
                    end else
                        host_read <= 1'b1;
                end else begin
                    reg_ack <= 1'b1;
                    reg_rdata <= read_value;
                    if (reg_offset == R_BUF_DATA)
                        refused_other <= 1'b1;
                    if (reg_we)
                        case (reg_offset)
                            R_ADDR:     host_addr   <= reg_wdata[23:0];
                            R_LENGTH:   host_length <= reg_wdata[23:0];
                            R_BUF_ADDR: host_ptr    <= reg_wdata[5:0];
                            R_EXPECT:   crc_expect  <= reg_wdata;
                            default: ;
                        endcase
                end
            end

            // COMMAND START
            if (cmd_write) begin
                if (busy)
                    refused_other <= 1'b1;
                else begin
                    last_command   <= new_command;
                    done_flag      <= 1'b0;
                    refused_golden <= in_golden;
                    refused_first  <= first_locked && !in_golden;
                    refused_other  <= !cmd_known || unaligned;
                    timed_out      <= 1'b0;
                    if (!cmd_known || in_golden || unaligned || first_locked) begin
                        done_flag  <= 1'b1;
                        done_event <= 1'b1;
                    end else begin
                        command    <= new_command;
                        address    <= host_addr;
                        remaining  <= host_length;
                        byte_index <= 8'd0;
                        started    <= 1'b0;
                        if (is_write_cmd) begin
                            if (new_command == C_ERASE || !in_head)
                                unlocked <= 1'b0;
                            state <= S_WREN;
                        end else
                            state <= S_OPCODE;
                        if (new_command == C_VERIFY)
                            crc_clear <= 1'b1;
                    end
                end
            end

            // FLASH STEPS
            if (busy && wait_count != wait_limit)
                wait_count <= wait_count + 28'd1;

            case (state)
                S_WREN: begin
                    flash_cs_n <= 1'b0;
                    if (!started) begin
                        sh_start <= 1'b1;
                        sh_tx    <= OP_WREN;
                        started  <= 1'b1;
                    end else if (sh_done) begin
                        state <= S_WREN_END;
                        gap   <= 3'd7;
                    end
                end

                S_WREN_END: begin
                    flash_cs_n <= 1'b1;
                    started    <= 1'b0;
                    gap        <= gap - 3'd1;
                    if (gap == 3'd0)
                        state <= S_OPCODE;
                end

                S_OPCODE: begin
                    flash_cs_n <= 1'b0;
                    if (!started) begin
                        sh_start <= 1'b1;
                        sh_tx    <= opcode;
                        started  <= 1'b1;
                    end else if (sh_done) begin
                        started      <= 1'b0;
                        address_byte <= 2'd0;
                        state        <= (command == C_READ_ID) ? S_DATA_IN : S_ADDRESS;
                        if (command == C_READ_ID)
                            remaining <= 24'd3;
                    end
                end

                S_ADDRESS: begin
                    if (!started) begin
                        sh_start <= 1'b1;
                        sh_tx    <= (address_byte == 2'd0) ? address[23:16] :
                                    (address_byte == 2'd1) ? address[15:8] : address[7:0];
                        started  <= 1'b1;
                    end else if (sh_done) begin
                        started      <= 1'b0;
                        address_byte <= address_byte + 2'd1;
                        if (address_byte == 2'd2) begin
                            if (command == C_PROGRAM)
                                state <= S_DATA_OUT;
                            else if (command == C_ERASE)
                                state <= S_END;
                            else begin
                                state <= S_DATA_IN;
                                if (command == C_READ_PAGE)
                                    remaining <= 24'd256;
                            end
                        end
                    end
                end

                // Page bytes, with one cycle for the buffer read between bytes
                S_DATA_OUT: begin
                    if (!started) begin
                        if (settle)
                            settle <= 1'b0;
                        else begin
                            sh_start <= 1'b1;
                            sh_tx    <= page_byte;
                            started  <= 1'b1;
                        end
                    end else if (sh_done) begin
                        started    <= 1'b0;
                        settle     <= 1'b1;
                        byte_index <= byte_index + 8'd1;
                        if (byte_index == 8'd255)
                            state <= S_END;
                    end
                end

                S_DATA_IN: begin
                    crc_en <= (command == C_VERIFY);
                    if (remaining == 24'd0) begin
                        crc_en <= 1'b0;
                        state  <= S_END;
                    end else if (!started) begin
                        sh_start <= 1'b1;
                        sh_tx    <= 8'h00;
                        started  <= 1'b1;
                    end else if (sh_done) begin
                        started    <= 1'b0;
                        remaining  <= remaining - 24'd1;
                        byte_index <= byte_index + 8'd1;
                        word_acc   <= {word_acc[15:0], sh_in};
                        if (command == C_READ_ID)
                            flash_id <= {flash_id[15:0], sh_in};
                    end
                end

                S_END: begin
                    flash_cs_n <= 1'b1;
                    crc_en     <= 1'b0;
                    started    <= 1'b0;
                    gap        <= 3'd7;
                    wait_count <= 28'd0;
                    if (command == C_PROGRAM || command == C_ERASE)
                        state <= S_POLL_END;
                    else
                        state <= S_FINISH;
                end

                // Busy poll of the flash status register. The wait count
                // stops at its limit, and a poll that still reads busy then
                // ends the command with the time-out bit. It also locks the
                // head, because the page may be partly written.
                S_POLL: begin
                    flash_cs_n <= 1'b0;
                    if (!started) begin
                        sh_start <= 1'b1;
                        sh_tx    <= OP_RDSR;
                        started  <= 1'b1;
                    end else if (sh_done) begin
                        started <= 1'b0;
                        state   <= S_POLL_IN;
                    end
                end

                S_POLL_IN: begin
                    if (!started) begin
                        sh_start <= 1'b1;
                        sh_tx    <= 8'h00;
                        started  <= 1'b1;
                    end else if (sh_done) begin
                        started    <= 1'b0;
                        flash_cs_n <= 1'b1;
                        gap        <= 3'd7;
                        state      <= (sh_in[0] && wait_count != wait_limit) ? S_POLL_END : S_FINISH;
                        if (sh_in[0] && wait_count == wait_limit) begin
                            timed_out <= 1'b1;
                            unlocked  <= 1'b0;
                        end
                    end
                end

                S_POLL_END: begin
                    flash_cs_n <= 1'b1;
                    gap        <= gap - 3'd1;
                    if (gap == 3'd0)
                        state <= S_POLL;
                end

                S_FINISH: begin
                    flash_cs_n <= 1'b1;
                    state      <= S_IDLE;
                    done_flag  <= 1'b1;
                    done_event <= 1'b1;
                    if (command == C_VERIFY) begin
                        crc_result <= crc;
                        crc_match  <= (crc == crc_expect);
                        unlocked   <= (crc == crc_expect);
                    end
                end

                default: ;
            endcase
        end

endmodule
